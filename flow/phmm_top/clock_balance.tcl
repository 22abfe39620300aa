# Balancing of the trees below the taps against the tiles' registers, at the
# slow and the fast corner together

# register clock pins below a clock net, through the tree's buffers
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} {
        lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# late arrival of clk at a pin in one scene (slow or fast), in ps
proc clock_arrival {pin_name scene} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {![llength $pin]} {
    error "clock balance: no pin $pin_name"
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no clk arrival at $pin_name in $scene"
  }
  return $late
}

proc mean_arrival {pins samples scene} {
  set step [expr {max(1, [llength $pins] / $samples)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [clock_arrival [lindex $pins $index] $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tile's own tree from one of its views: the arrival at its earliest
# (min), latest (max) or a middle register, from its clock tree path tables
# at the middle input slew.
proc tile_tree_latency {lib point} {
  if {$point eq "middle"} {
    return [expr {([tile_tree_latency $lib min] + [tile_tree_latency $lib max]) / 2.0}]
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern [string map [list TYPE ${point}_clock_tree_path] {timing_type : TYPE;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> values]} {
    error "clock balance: $lib has no ${point}_clock_tree_path"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc tile_register_target {tile_pins tile_latency scene} {
  set total 0.0
  foreach pin $tile_pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $tile_pins] + $tile_latency}]
}

# Pads each root whose registers come early with buffers at the root. The
# slow corner sets a floor: no root stays more than its tolerance before the
# tiles' registers there, which keeps the setup of the paths out of the
# tiles. Of the pad counts that clear the floor, a root takes the one that
# brings it nearest the tiles' registers at both corners at once, each miss
# counted in its corner's tolerance. A pad does not scale between the corners
# as the tiles' trees do, so the fast corner mostly stops a root from taking
# a pad more than the floor needs. A root's first pad also relieves the gate
# or buffer that drove the root's wire, so it gains less than the pad's own
# delay: the counts come from that delay and fall short rather than over,
# and the next round makes up the rest.
#
# latencies, tolerances and pad_delays are dicts by scene (slow, fast), in ps;
# the first scene is the one that sets the floor.
proc balance_clock_roots {roots tile_pins latencies tolerances samples pad_buffer pad_delays rounds} {
  set block [ord::get_db_block]
  set scenes [dict keys $latencies]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set targets {}
    foreach scene $scenes {
      dict set targets $scene [tile_register_target $tile_pins [dict get $latencies $scene] $scene]
    }

    set arrivals {}
    set padded 0
    set lines {}
    foreach root $roots {
      set net [$block findNet $root]
      set sinks [clock_sinks_below $net]
      if {![llength $sinks]} {
        continue
      }
      set line [format "%-48s %5d sinks" $root [llength $sinks]]
      foreach scene $scenes {
        set mean [mean_arrival $sinks $samples $scene]
        dict set arrivals $root $scene $mean
        append line [format "  %s %6.1f ps (%+5.1f)" $scene $mean [expr {$mean - [dict get $targets $scene]}]]
      }
      lappend lines $line

      set floor_scene [lindex $scenes 0]
      set best -1
      set best_cost 0.0
      for {set pads 0} {$pads <= 16} {incr pads} {
        set cost 0.0
        foreach scene $scenes {
          set miss [expr {[dict get $arrivals $root $scene] + $pads * [dict get $pad_delays $scene] - [dict get $targets $scene]}]
          if {$scene eq $floor_scene && $miss < -[dict get $tolerances $scene]} {
            set cost Inf
            break
          }
          set cost [expr {max($cost, abs($miss) / [dict get $tolerances $scene])}]
        }
        if {$cost ne "Inf" && ($best < 0 || $cost < $best_cost)} {
          set best $pads
          set best_cost $cost
        }
      }
      if {$best <= 0} {
        continue
      }
      for {set index 1} {$index <= $best} {incr index} {
        set name [string map {. _ [ _ ] _ \\ {}} $root]_pad${round}_$index
        set pad [insert_buffer -buffer_cell $pad_buffer -net $root -buffer_name $name -net_name ${name}_net]
        lappend ::trunk_cells [get_full_name $pad]
      }
      incr padded
    }
    set summary {}
    foreach scene $scenes {
      lappend summary [format "%s %.1f ps" $scene [dict get $targets $scene]]
    }
    puts "clock balance round $round: tile registers at [join $summary {, }], $padded roots padded"
    foreach line $lines {
      puts "  $line"
    }
    if {$padded == 0} {
      return
    }
  }
  puts "clock balance: stopped after $rounds rounds with roots still to pad"
}
