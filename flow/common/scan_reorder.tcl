# Scan chain order after the clock tree

# The one scan input that a net reaches through buffers and inverters, clock
# cells among them since repair also uses those on data, as
# {flop INST}, {latch INST}, {block INST SEGMENT} or {port NAME}.
proc scan_sink {net} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend sinks [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          lappend sinks [list flop $inst]
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
          lappend sinks [list latch $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
          lappend sinks [list block $inst $segment]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]] && $pin eq "A"} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $sinks] != 1} {
    error "scan reorder: [$net getName] reaches [llength $sinks] scan inputs, not 1"
  }
  return [lindex $sinks 0]
}

# Kinds, instance names and scan inputs of a chain as it is wired, from its scan input to
# its scan output.
proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_sink $net] kind object segment
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} {
          error "scan reorder: chain $chain ends at $object"
        }
        return $traced
      }
      flop {
        set in_pin SI
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set in_pin D
        set net [[$object findITerm Q] getNet]
      }
      block {
        set in_pin "scan_in\[$segment\]"
        set net [[$object findITerm "scan_out\[$segment\]"] getNet]
      }
    }
    lappend traced [list $kind [string map {\\ {}} [$object getName]] $in_pin]
    if {$net eq "NULL"} {
      error "scan reorder: chain $chain stops at [$object getName]"
    }
  }
  error "scan reorder: chain $chain does not end"
}

proc read_chain_record {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set chains {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set row [split $line \t]
    if {[llength $row] != 8} {
      error "scan reorder: cannot read '$line' in $path"
    }
    dict lappend chains [lindex $row 0] $row
  }
  return $chains
}

proc inst_distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Orders a run of flops of one clock so that it visits each leaf clock net's
# flops in one go, nearest first within a leaf. Leaves follow the old order by
# the mean position of their flops. The first and last flop keep their place,
# so the run's neighbours and the chain's ends stay as the stitch chose them.
proc leaf_order {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  set leaves {}
  set position 0
  foreach inst [lrange $run 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    dict incr rank_sum $leaf [incr position]
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set keyed {}
  dict for {leaf members} $leaves {
    set key [expr {double([dict get $rank_sum $leaf]) / [llength $members]}]
    if {$leaf eq $first_leaf} {
      set key -1
    } elseif {$leaf eq $last_leaf} {
      set key [expr {$position + 1}]
    }
    lappend keyed [list $leaf $key]
  }

  set order [list $first]
  set here $first
  foreach entry [lsort -real -index 1 $keyed] {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance [inst_distance $here [lindex $left 0]]
      for {set index 1} {$index < [llength $left]} {incr index} {
        set gap [inst_distance $here [lindex $left $index]]
        if {$gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
      }
      set here [lindex $left $best]
      lappend order $here
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  return $order
}

# Removes buffers and inverters that drive nothing any more, up to the cell
# that is not one.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc leaf_hops {insts} {
  set hops 0
  foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}

# Reorders every run of flops in the chains as they are wired, rewires their
# scan inputs and returns the rows of the chain record before and after. The
# record gives each element's pins and clock; the order comes from the layout,
# so that a record written by an earlier run of this stage serves as well.
# Chains, their lengths, the lockup latches, the blocks and both ends of each
# run stay as they were.
proc reorder_scan_chains {record_path} {
  set block [ord::get_db_block]
  set fields {}
  dict for {chain rows} [read_chain_record $record_path] {
    foreach row $rows {
      dict set fields $chain [lrange $row 2 4] $row
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set before_rows {}
  set after_rows {}
  set before 0
  set after 0
  set old_nets {}
  foreach chain [lsort -integer [dict keys $fields]] {
    set rows {}
    foreach element [trace_scan_chain $chain] {
      if {![dict exists $fields $chain $element]} {
        error "scan reorder: {$element} of chain $chain is not in $record_path"
      }
      lappend rows [dict get $fields $chain $element]
    }
    set listed [dict size [dict get $fields $chain]]
    if {$listed != [llength $rows]} {
      error "scan reorder: chain $chain has [llength $rows] elements in the layout, $listed in $record_path"
    }

    set runs {}
    set run {}
    foreach row $rows {
      if {[lindex $row 2] eq "flop"} {
        lappend run $row
      } else {
        lappend runs $run [list $row]
        set run {}
      }
    }
    lappend runs $run

    set new_rows {}
    foreach run $runs {
      if {[llength $run] < 4 || [lindex $run 0 2] ne "flop"} {
        lappend new_rows {*}$run
        continue
      }
      set insts [lmap row $run {dict get $flops [lindex $row 3]}]
      set order [leaf_order $insts]
      incr before [leaf_hops $insts]
      incr after [leaf_hops $order]
      foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        set pin [$inst findITerm SI]
        set net [output_net $previous QN]
        if {[$pin getNet] ne $net} {
          lappend old_nets [[$pin getNet] getName]
          $pin disconnect
          $pin connect $net
        }
      }
      foreach inst $order {
        lappend new_rows [dict get $fields $chain [list flop [string map {\\ {}} [$inst getName]] SI]]
      }
    }
    lappend before_rows [number_rows $rows]
    lappend after_rows [number_rows $new_rows]
  }

  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_idle_buffers $net
    }
  }
  foreach rows $after_rows {
    set chain [lindex $rows 0 0]
    if {[trace_scan_chain $chain] ne [lmap row $rows {lrange $row 2 4}]} {
      error "scan reorder: chain $chain is not wired as reordered"
    }
  }
  puts "scan: [llength $after_rows] chains reordered, hops between leaf clock nets $before before, $after after"
  return [list $before_rows $after_rows]
}

proc number_rows {rows} {
  set position 0
  set numbered {}
  foreach row $rows {
    lappend numbered [lreplace $row 1 1 $position]
    incr position
  }
  return $numbered
}
