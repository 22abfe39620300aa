# Fillers and the final database, DEF and netlist of every level

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

read_views
load_stage eco

# Rows that placement had to leave free still take fillers, for their wells
# and implants.
if {[info exists fill_blocked_rows] && $fill_blocked_rows} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $filler_cells
global_connect
check_placement
check_supply_pins
report_utilization "final"

set build $::env(BUILD_DIR)
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
puts "saved stage final in $build"
