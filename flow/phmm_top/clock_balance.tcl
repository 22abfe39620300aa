# Balancing of the trees below the taps against the tiles' registers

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

# late arrival of clk at a pin at the slow corner, in ps
proc clock_arrival {pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {![llength $pin]} {
    error "clock balance: no pin $pin_name"
  }
  with_output_to_variable text {report_arrival -scene $::balance_scene -digits 1 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no clk arrival at $pin_name"
  }
  return $late
}

proc mean_arrival {pins samples} {
  set step [expr {max(1, [llength $pins] / $samples)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [clock_arrival [lindex $pins $index]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tile's own tree, from its slow view: the latest arrival at its
# registers for the middle input slew of the table.
proc tile_tree_latency {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    error "clock balance: $lib has no max_clock_tree_path"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc tile_register_target {tile_pins tile_latency} {
  set total 0.0
  foreach pin $tile_pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $tile_pins] + $tile_latency}]
}

# Pads each root whose registers come early with buffers at the root, as
# many a round as the gap holds pad steps, until every group is within the
# tolerance of the tiles' registers.
proc balance_clock_roots {roots tile_pins tile_latency samples tolerance pad_buffer pad_step rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [tile_register_target $tile_pins $tile_latency]
    set padded 0
    set lines {}
    foreach root $roots {
      set net [$block findNet $root]
      set sinks [clock_sinks_below $net]
      if {![llength $sinks]} {
        continue
      }
      set mean [mean_arrival $sinks $samples]
      lappend lines [format "%-48s %5d sinks %7.1f ps" $root [llength $sinks] $mean]
      if {$mean < $target - $tolerance} {
        set count [expr {max(1, int(($target - $mean) / $pad_step))}]
        for {set index 1} {$index <= $count} {incr index} {
          set name [string map {. _ [ _ ] _ \\ {}} $root]_pad${round}_$index
          set pad [insert_buffer -buffer_cell $pad_buffer -net $root -buffer_name $name -net_name ${name}_net]
          lappend ::trunk_cells [get_full_name $pad]
        }
        incr padded
      }
    }
    puts "clock balance round $round: tile registers at [format %.1f $target] ps, $padded roots padded"
    foreach line $lines {
      puts "  $line"
    }
    if {$padded == 0} {
      return
    }
  }
  puts "clock balance: stopped after $rounds rounds with roots still early"
}
