# phmm_top views for the chip: the abstract LEF, or the timing view of one corner

source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEW_DIR)
file mkdir $views
set view_corner $::env(VIEW_CORNER)

if {$view_corner eq "none"} {
  read_platform $corner $macro_names [list $tile_lef] [list $tile_lib]
  load_stage final

  # M8 straps as supply pins
  # The grid makes pins of its M9 straps only. The M8 straps below them join
  # the same pins, so that the chip sees both layers of the grid as VDD and VSS.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set pin [lindex [[$block findBTerm $net_name] getBPins] 0]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "$net_name has no M8 strap"
    }
    puts "supply pins: $net_name takes $straps M8 straps"
  }

  write_abstract_lef $views/phmm_top.lef
  exit
}

# One corner a session, from the SDC without its driving cell, as for the
# tile. The tiles are read as their timing views of the same corner.
set liberty_corner [dict get {slow SS typical TT fast FF} $view_corner]
read_platform $liberty_corner $macro_names [list $tile_lef] [list $tile_views/phmm_tile_$view_corner.lib]
load_stage final
read_constraints_built $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set library $views/phmm_top_$view_corner.lib
write_timing_model -library_name phmm_top_$view_corner -cell_name phmm_top $library

# estimate mark
# The SRAMs have a typical view only, which every corner reuses, so each of
# the top's views is an estimate. The mark goes into the library's comment.
set channel [open $library]
set text [read $channel]
close $channel
set note "Estimate: the six SRAM macros inside have only a typical Liberty view, which the $liberty_corner corner reuses."
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
  error "no empty comment in $library to take the estimate mark"
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts "timing view: $library, marked as an estimate"
