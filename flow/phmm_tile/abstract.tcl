# phmm_tile views for the top: the abstract LEF, or the timing view of one corner

source [file join [file dirname [info script]] setup.tcl]

set views $::env(TILE_VIEWS)
file mkdir $views
set view_corner $::env(VIEW_CORNER)

if {$view_corner eq "none"} {
  read_platform $corner $macro_names
  load_stage final
  # The pin edge's blockage keeps the tile's own wires away; the top may use
  # that band for its via pads over the pins.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $views/phmm_tile.lef
  exit
}

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The SDC is read without its driving cell (the
# environment sets PHMM_TIMING_VIEWS), which the view would else count into
# every arc. The view carries the routed tile's clock tree and wires.
set liberty_corner [dict get {slow SS typical TT fast FF} $view_corner]
read_platform $liberty_corner $macro_names
load_stage final
read_constraints_built $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name phmm_tile_$view_corner -cell_name phmm_tile $views/phmm_tile_$view_corner.lib
