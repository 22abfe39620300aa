# phmm_tile floorplan: outline, pins, taps, scan flops, clock gates, grid

source [file join [file dirname [info script]] setup.tcl]

read_platform $corner $macro_names
read_verilog $::env(SYNTH_NETLIST)
link_design phmm_tile
read_constraints $::env(SDC_FILE)
stop_on_unconstrained $::env(BUILD_DIR)/reports/synth.unconstrained.rpt

# outline
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins
source $block_dir/pin_order.tcl
block_strap_tracks M5 x {*}$m5_straps $width $strap_clearance
set middle [expr {$width / 2}]
place_pins_along north $pin_order_west $pin_layers $pin_margin [expr {$middle - $pin_gap}] $pin_length
place_pins_along north [list $pin_anchor] M5 [expr {$middle - 0.1}] [expr {$middle + 0.1}] $pin_length
place_pins_along north $pin_order_east $pin_layers [expr {$middle + $pin_gap}] [expr {$width - $pin_margin}] $pin_length
check_pins_placed

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# scan flops
scan_swap $scan_exclude
report_utilization "scan netlist"

# clock gates
# The gates go into the top rows, centred under the clk pin, and are fixed
# there before placement so that the ungated trunk stays short.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_masters [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
set rows [lsort -decreasing -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set per_row [expr {int(ceil([llength $gates] / double($clock_gate_rows)))}]
set placed 0
foreach entry [lrange $rows 0 [expr {$clock_gate_rows - 1}]] {
  set row [lindex $entry 1]
  set row_box [$row getBBox]
  set site_dbu [[$row getSite] getWidth]
  set members [lrange $gates $placed [expr {$placed + $per_row - 1}]]
  set span 0
  foreach gate $members {
    incr span [[$gate getMaster] getWidth]
  }
  set x [expr {$clk_x - $span / 2}]
  foreach gate $members {
    set gate_width [[$gate getMaster] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    foreach tap $taps {
      if {[$tap yMin] == [$row_box yMin] && $x < [$tap xMax] && $x + $gate_width > [$tap xMin]} {
        set x [$tap xMax]
      }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    incr x $gate_width
    incr placed
  }
}
if {$placed != [llength $gates]} {
  error "clock gates: placed $placed of [llength $gates]"
}
puts "clock gates: $placed in the top $clock_gate_rows rows at x = [expr {$clk_x / double($dbu)}] um"

# top row
# The VSS rail along the north edge meets the M5 straps at two via stacks
# only, since the straps stop short of the pins there. The cells of the top
# row drew their current along 50 um of that rail and dropped 7.8 mV (1.12%)
# at its east end, so the row keeps its clock gates and takes no other cell.
set top_row_box [[lindex [lindex $rows 0] 1] getBBox]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    if {[$box yMin] == [$top_row_box yMin]} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
}
set x [$top_row_box xMin]
set blocked 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span from to
  if {$from > $x} {
    odb::dbBlockage_create $block $x [$top_row_box yMin] $from [$top_row_box yMax]
    incr blocked [expr {$from - $x}]
  }
  set x [expr {max($x, $to)}]
}
if {$x < [$top_row_box xMax]} {
  odb::dbBlockage_create $block $x [$top_row_box yMin] [$top_row_box xMax] [$top_row_box yMax]
  incr blocked [expr {[$top_row_box xMax] - $x}]
}
puts [format "rows: %.1f um of the top row kept free of placement, beside %d fixed cells" [expr {$blocked / double($dbu)}] [llength $fixed]]

# grid
source $block_dir/pdn.tcl

# pin edge
# The top reaches the M5 pins with via pads on M6 that land over the pins,
# inside the tile, where the tile's own M6 wires near its edge left the
# top's first routes with about 180 shorts. The tile keeps its M6 wires out
# of a band along the north edge; the abstract for the top is written
# without this blockage, so the band stays open there. Closing M4 as well
# left the tile's own route with 14 violations at its M3 pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer $pin_edge_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 [expr {round(($height - $pin_edge_band) * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}
puts "pins: [join $pin_edge_layers {, }] kept free of the tile's wires within $pin_edge_band um of the north edge"

# checks
check_supply_pins
check_macro_placement

save_stage floorplan 1
