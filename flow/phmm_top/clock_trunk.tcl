# phmm_top clock trunk: a balanced buffer tree from the clk pin to one tap per
# tile column, which then drives that column's two tiles and the spine logic
# beside them

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

proc new_clock_buffer {name master x y input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_cells $name
  return $inst
}

# A straight run from x0 to x1 with repeaters no more than a step apart; the
# last buffer stands at x1. Returns the nets that leave its buffers in order.
proc trunk_run {prefix input_net x0 x1 y step repeater end_master} {
  set pieces [expr {int(ceil(abs($x1 - $x0) / $step))}]
  set net $input_net
  set nets {}
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set master [expr {$piece == $pieces ? $end_master : $repeater}]
    set output [new_clock_net ${prefix}_$piece]
    new_clock_buffer ${prefix}_buffer_$piece $master $x $y $net $output
    set net $output
    lappend nets $net
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cells {}
set trunk_nets {}
set clock_port_net [[$block findBTerm $clock_port] getNet]

proc column_of {x_dbu} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {$::tile_width + $::tile_channel}]
  set column [expr {int(floor(($x_dbu / double($dbu) - $::edge_x + $::tile_channel / 2) / $pitch))}]
  return [expr {max(0, min($::tile_columns - 1, $column))}]
}

# clock gates by column
# The spine's one-cycle hops spread a gate's registers over up to 600 um of
# spine, and one tree over that span came 250 ps late. Each column that
# holds registers of a gate gets a copy of the gate, on the same enable and
# test enable, beside them.
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_column {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      dict lappend by_column [column_of $x] $load
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set home [column_of $gate_x]
  dict for {column loads} $by_column {
    if {$column == $home} {
      continue
    }
    set name [$inst getName]_column_$column
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set x_sum 0
    set y_sum 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [new_clock_net ${name}_clk]
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    incr copies
  }
}
puts "clock trunk: $copies copies of clock gates, one for each further column"

# sinks by column
set column_tiles {}
set column_sinks {}
set column_gates {}
foreach load [$clock_port_net getITerms] {
  set inst [$load getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set column [column_of $x]
  if {$master eq $tile_master} {
    dict lappend column_tiles $column $load
  } elseif {[string match ICG* $master]} {
    dict lappend column_gates $column $load
  } else {
    dict lappend column_sinks $column $load
  }
  $load disconnect
}

# trunk
# The root stands in the spine's south band above the clk pin, clear of the
# memories, and the run splits in two at the centre, at the quarters and at
# the eighths, so that every tap sees the same buffers and wire.
set centre [expr {$die_width / 2}]
set root_net [new_clock_net clock_trunk_root]
new_clock_buffer clock_trunk_root_buffer $trunk_branch_buffer $centre $trunk_y $clock_port_net $root_net
set ends [list [list $root_net $centre [list $root_net]]]
set half [expr {$die_width / 4}]
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach end $ends {
    lassign $end net x path
    foreach side {-1 1} {
      set target [expr {$x + $side * $half}]
      set name clock_trunk_[expr {int($target * 1000)}]
      set nets [trunk_run $name $net $x $target $trunk_y $trunk_step $trunk_repeater $trunk_branch_buffer]
      lappend next [list [lindex $nets end] $target [concat $path $nets]]
    }
  }
  set ends $next
  set half [expr {$half / 2}]
}

# taps
# A tap drives its column's two tile pins, its clock gates, and the spine
# registers through a buffer whose net the tree builder takes on.
set tap_nets {}
set ends [lsort -real -index 1 $ends]
for {set column 0} {$column < $tile_columns} {incr column} {
  lassign [lindex $ends $column] tap_net x
  foreach load [dict get $column_tiles $column] {
    $load connect $tap_net
  }
  if {[dict exists $column_gates $column]} {
    set gates [dict get $column_gates $column]
    set gate_net $tap_net
    # A column with many gates has them behind a buffer of their own at
    # their centre. The 32 window gates of the pulse ring on one tap slowed
    # its edge to 0.38 ns at SS, over the 0.32 ns limit, at the tile pins too.
    if {[llength $gates] > $tap_gate_limit} {
      set sum_x 0
      set sum_y 0
      foreach load $gates {
        lassign [[$load getInst] getLocation] gate_x gate_y
        set sum_x [expr {$sum_x + $gate_x}]
        set sum_y [expr {$sum_y + $gate_y}]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set centre_x [expr {$sum_x / double([llength $gates]) / $dbu}]
      set centre_y [expr {$sum_y / double([llength $gates]) / $dbu}]
      set gate_net [new_clock_net clock_gates_$column]
      new_clock_buffer clock_gate_buffer_$column $gate_clock_buffer $centre_x $centre_y $tap_net $gate_net
      puts "clock trunk: column $column drives its [llength $gates] clock gates through a buffer at ([format %.1f $centre_x], [format %.1f $centre_y]) um"
    }
    foreach load $gates {
      $load connect $gate_net
    }
  }
  set net [new_clock_net clock_spine_$column]
  new_clock_buffer clock_spine_buffer_$column $spine_clock_buffer $x [expr {$trunk_y + 0.54}] $tap_net $net
  foreach load [dict get $column_sinks $column] {
    $load connect $net
  }
  lappend tap_nets clock_spine_$column
}
# The trunk's runs are wired at twice the width and spacing.
create_ndr -name clock_trunk -width $trunk_ndr_scale -spacing $trunk_ndr_scale
foreach name [concat [list [$clock_port_net getName]] $trunk_nets] {
  if {$name eq [$clock_port_net getName] || [string match clock_trunk_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}
puts "clock trunk: [llength $trunk_cells] buffers, taps at x = [lmap end $ends {format %.1f [lindex $end 1]}] um"
