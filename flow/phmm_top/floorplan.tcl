# phmm_top floorplan: outline, tiles, memories, spine groups, pins, taps, scan flops, grid

source [file join [file dirname [info script]] setup.tcl]

read_platform $corner $macro_names [list $tile_lef] [list $tile_lib]
read_verilog $::env(SYNTH_NETLIST)
link_design phmm_top
read_constraints $::env(SDC_FILE)
stop_on_unconstrained $::env(BUILD_DIR)/reports/synth.unconstrained.rpt

# outline
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x 0 [expr {$die_width - $core_x}] $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core spans the die, so that the grid does, and rows are kept in the
# spine alone.
set low [expr {round(($spine_bottom + $row_gap) * $dbu)}]
set high [expr {round(($spine_top - $row_gap) * $dbu)}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts "rows: $kept in the spine"

proc orientation_of {name} {
  dict for {pattern orient} $::macro_orientations {
    if {[string match $pattern $name]} {
      return $orient
    }
  }
  error "no orientation is set for $name"
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# tiles
# u_tile_n is found by its number: 0 to 7 in the south row, 8 to 15 in the
# north row, west to east. The north row is mirrored (MX) so that every tile's
# pins face the spine.
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> number]} {
    error "tile instance [$inst getName] has no number"
  }
  set column [expr {$number % $tile_columns}]
  set x [expr {$edge_x + $column * ($tile_width + $tile_channel)}]
  set y [expr {$number < $tile_columns ? $edge_y : $spine_top}]
  place_fixed $inst $x $y [orientation_of [$inst getName]]
  incr tiles
}
if {$tiles != 2 * $tile_columns} {
  error "found $tiles tiles, not [expr {2 * $tile_columns}]"
}

# memories
proc find_macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set pulse_width 16.72
set pulse_y [snap [expr {$spine_bottom + ($spine_height - 42.0) / 2}] 0.048]
set x $pulse_left
foreach pair {{0 1} {2 3}} {
  lassign $pair first second
  set inst [find_macro *u_pulse_ram_${first}*u_macro]
  place_fixed $inst [snap $x 0.054] $pulse_y [orientation_of [$inst getName]]
  set x [expr {$x + $pulse_width + $pulse_pair_channel}]
  set inst [find_macro *u_pulse_ram_${second}*u_macro]
  place_fixed $inst [snap $x 0.054] $pulse_y [orientation_of [$inst getName]]
  set x [expr {$x + $pulse_width + $pulse_pair_gap}]
}
set entry_width 33.25
set entry_y [snap [expr {$spine_bottom + ($spine_height - 46.8) / 2}] 0.048]
set middle [expr {$die_width / 2}]
set inst [find_macro *u_entry_ram_0*u_macro]
place_fixed $inst [snap [expr {$middle - $entry_channel / 2 - $entry_width}] 0.054] $entry_y [orientation_of [$inst getName]]
set inst [find_macro *u_entry_ram_1*u_macro]
place_fixed $inst [snap [expr {$middle + $entry_channel / 2}] 0.054] $entry_y [orientation_of [$inst getName]]
check_macro_placement $macro_halo

# spine groups and sections
proc fence {name box patterns exclude} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::region_type
  odb::dbBox_create $region {*}$box
  set members [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $exclude $inst_name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $members addInst $inst
        lappend ::fenced $inst_name
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "fence $name holds no cells"
  }
  return $count
}
set fenced {}
set low [expr {round(($spine_bottom + $row_gap) * $dbu)}]
set high [expr {round(($spine_top - $row_gap) * $dbu)}]
set west [expr {round($core_x * $dbu)}]
for {set group 0} {$group < 4} {incr group} {
  set centre [expr {$edge_x + (2 * $group + 1) * ($tile_width + $tile_channel) - $tile_channel / 2}]
  set left [expr {round(($centre - $group_width / 2) * $dbu)}]
  set right [expr {round(($centre + $group_width / 2) * $dbu)}]
  set count [fence spine_group_$group [list $left $low $right $high] [list "u_spine.u_group_$group.*"] {}]
  puts "spine group $group: $count cells fenced at x = $centre um"
  lappend section_edges $west $left
  set west $right
}
lappend section_edges $west [expr {round(($die_width - $core_x) * $dbu)}]

# reset copies, fenced before the sections so that these keep them
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
foreach {name range patterns} $reset_fences {
  lassign $range from to
  set box [list [expr {round($from * $dbu)}] [expr {round(($middle_y - $reset_fence_height / 2) * $dbu)}] \
             [expr {round($to * $dbu)}] [expr {round(($middle_y + $reset_fence_height / 2) * $dbu)}]]
  set count [fence $name $box $patterns {}]
  puts "reset fence $name: $count cells"
}

set section 0
foreach patterns $spine_sections {
  lassign [lrange $section_edges [expr {2 * $section}] [expr {2 * $section + 1}]] left right
  set box [list $left [expr {$low + round($section_margin * $dbu)}] $right [expr {$high - round($section_margin * $dbu)}]]
  set count [fence spine_section_$section $box $patterns $fenced]
  puts "spine section $section: $count cells fenced from x = [expr {$left / double($dbu)}] to [expr {$right / double($dbu)}] um"
  incr section
}

# Synthesis optimises across unit borders, so many of a unit's gates carry
# top-level names. Each such gate joins the fence that most of its
# neighbours (over nets of up to 16 pins) are in, in two rounds.
proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : $group}]
}
for {set round 0} {$round < 2} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [fence_of $inst] ne "" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set group [fence_of [$other getInst]]
        if {$group ne ""} {
          dict incr votes $group
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      $best addInst $inst
      incr joined
    }
  }
  puts "spine sections: $joined top-level gates joined their neighbours' fence in round $round"
}

# pins
source $block_dir/pin_order.tcl
set low [expr {$spine_bottom + $row_gap}]
set high [expr {$spine_top - $row_gap}]
place_pins_along west $pins_west $west_layers $low $high $pin_length
place_pins_along east $pins_east $east_layers $low $high $pin_length
set span [expr {[llength $pins_south] * $south_pin_pitch / 2}]
place_pins_along south $pins_south $south_layers [expr {$middle - $span}] [expr {$middle + $span}] $pin_length
check_pins_placed

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
scan_swap $scan_exclude
report_utilization "scan netlist"

# grid
source $block_dir/pdn.tcl

# checks
check_supply_pins
check_macro_placement $macro_halo

save_stage floorplan 1
