# phmm_top power grid: rails and M5 to M6 straps in the spine, M7 over the tiles, M8 and M9 on top

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the grid analysis, so
# they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# straps
# M7 straps run the whole height, over the tiles, where they meet the tiles'
# M6 pin straps. They take 0.544 of every 20 um of M7, which leaves that
# layer to the clock, reset and scan wires that cross the tiles. M8 ties them
# in the spine, and M9 carries the supply pins. No signal runs on M8 or M9,
# so both stand at a 10 um pitch: at 20 and 40 um the SRAMs' current crossed
# up to 20 um of M8, and the first routed top dropped 2.94% at the pulse
# SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 20.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules of the kit, so the
# cuts get an explicit pitch (V6 and V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells phmm_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# memories
# The SRAMs' supply pins are M4 straps across each macro, which the spine's
# M5 straps cross. M7 straps of their own over each SRAM take its current
# straight down from M8. With only the core's M7, at a 20 um pitch, a pulse
# SRAM's current ran up to 8 um along the M6 straps over it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -halo 2.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.5 -pitch 8.0 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# M5 straps off the tiles' pin edges
# The spine's M5 straps ran down to the tiles' edges, over the pins that the
# tiles placed clear of their own straps but not of the spine's. A pin wire
# under a strap must then jog over the pin on M6, inside the tile, which the
# first routes of the top showed as shorts at about 350 pins a row. The
# straps over the tiles' columns now end at the first row, which leaves the
# band below it for jogs; those in the channels run on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_low [expr {round(($spine_bottom + $row_gap) * $dbu)}]
set strap_high [expr {round(($spine_top - $row_gap) * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$y1 >= $strap_low && $y2 <= $strap_high} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $edge_x}]
      set column_offset [expr {fmod($x, $tile_width + $tile_channel)}]
      if {$column_offset < 0 || $column_offset > $tile_width} {
        continue
      }
      set new_y1 [expr {max($y1, $strap_low)}]
      set new_y2 [expr {min($y2, $strap_high)}]
      if {$new_y2 > $new_y1} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $new_y1 [$box xMax] $new_y2 [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "grid: $trimmed M5 straps end at the first spine row"

# M6 straps outside the spine
# The core grid also draws M6 straps in the channels between the tiles,
# which lead nowhere and were stretched over the tiles to the nearest M7
# strap. Their vias there met those of the tiles' grid 1 nm apart (56 cut
# spacing markers on the first routed tops), so they are taken out with
# every via on them.
set spine_low [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
set removed {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$box yMin] < $spine_high && [$box yMax] > $spine_low} {
        continue
      }
      lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
    }
  }
}
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach strap $removed {
        lassign $strap x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "grid: [llength $removed] M6 straps outside the spine taken out, with $removed_vias vias"

# rails to M5 at every other strap pair
# Each rail met every M5 strap of its net in a stack of three vias and an M3
# patch, whose M4 pads close the M4 track at the rail under the strap. With a
# strap pair every 5.4 um that took about 3% of the spine's M4 tracks, where
# every east-west wire of the top runs, and the first global route of L13
# ended over capacity above and below the entry SRAMs. Each rail now meets
# its straps at every other pair, 10.8 um apart, which adds well under 1 mV
# of rail drop at the spine's cell density. A rail segment that would meet no
# even pair keeps all its stacks.
set stacks [dict create]
set columns [dict create VDD {} VSS {}]
set rails [dict create]
set patches [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![$box isVia]} {
        switch [[$box getTechLayer] getName] {
          M2 {dict lappend rails [list $net_name $y] [list [$box xMin] [$box xMax]]}
          M3 {dict lappend patches [list $net_name $y $x] $box}
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName]]} {
        continue
      }
      dict lappend stacks [list $net_name $y $x] $box
      dict lappend columns $net_name $x
    }
  }
}
foreach net_name {VDD VSS} {
  dict set columns $net_name [lsort -integer -unique [dict get $columns $net_name]]
  set index 0
  foreach x [dict get $columns $net_name] {
    set stack_column($net_name,$x) $index
    incr index
  }
}
set kept_stacks 0
set removed_stacks 0
dict for {key segments} $rails {
  lassign $key net_name y
  foreach segment $segments {
    lassign $segment x1 x2
    set even {}
    set odd {}
    foreach x [dict get $columns $net_name] {
      if {$x < $x1 || $x > $x2 || ![dict exists $stacks [list $net_name $y $x]]} {
        continue
      }
      if {$stack_column($net_name,$x) % 2 == 0} {
        lappend even $x
      } else {
        lappend odd $x
      }
    }
    if {![llength $even]} {
      incr kept_stacks [llength $odd]
      continue
    }
    incr kept_stacks [llength $even]
    foreach x $odd {
      set stack [list $net_name $y $x]
      set boxes [dict get $stacks $stack]
      if {[dict exists $patches $stack]} {
        lappend boxes {*}[dict get $patches $stack]
      }
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      dict unset stacks $stack
      incr removed_stacks
    }
  }
}
puts "grid: $removed_stacks rail to M5 stacks taken out, $kept_stacks kept"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/reports/grid_$net.rpt
}
