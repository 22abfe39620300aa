# Scan flops, clock domains and chain stitching, in odb

# Swaps every DFFHQN for the SDFH of the same drive and threshold voltage,
# with SE on scan_en and SI left open for the stitch. Both have QN only. Flops whose names match an exclusion
# pattern stay plain.
proc scan_swap {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend kept $name
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    foreach pin {D CLK QN} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    # The scan flop takes the place of the flop in its fence too: a new
    # instance belongs to no group, and the top's first layouts lost every
    # register of their fences so.
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach pin {D CLK QN} {
      if {$net($pin) ne "NULL"} {
        [$scan findITerm $pin] connect $net($pin)
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] &&
        ![string match ICG* [$master getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"
  return $kept
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The port at the root of a clock pin, through clock gates, buffers and
# inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    if {[info exists ::scan_clock_root([$net getName])]} {
      return $::scan_clock_root([$net getName])
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return unclocked
    }
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
      set ::scan_clock_root([$net getName]) $root
      return $root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "unknown:[$inst getName]"
    }
  }
  return unknown
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders cells in a serpentine over an even number of lanes: down the first
# lane, up the second and so on, so that the order starts and ends at the top.
proc serpentine {insts lanes} {
  if {![llength $insts]} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [inst_center $inst] 0]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members($lane) {}
  }
  foreach inst $insts x $xs {
    set lane [expr {int(($x - $low) * $lanes / ($high - $low))}]
    lappend members($lane) [list $inst {*}[inst_center $inst]]
  }
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set sorted [lsort -integer -index 2 $members($lane)]
    if {$lane % 2 == 0} {
      set sorted [lreverse $sorted]
    }
    foreach member $sorted {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Splits cells into the given number of groups of equal size by x.
proc split_by_x {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list $inst {*}[inst_center $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set groups {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set group {}
    foreach member [lrange $keyed $first $last] {
      lappend group [lindex $member 0]
    }
    lappend groups $group
  }
  return $groups
}

# A synchronizer's first stage: a flop whose D comes straight from a flop of
# another clock. A chain must not end there.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  for {set depth 0} {$depth < 4 && $driver ne "NULL" && ![string match *dbBTerm* $driver]} {incr depth} {
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$master isSequential]} {
      return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set driver [net_driver [[$source findITerm A] getNet]]
  }
  return 0
}

# Whether a flop's output reaches a port through buffers and inverters alone.
# A chain that ends there makes the block's scan output an exact copy of a
# functional output, which the block's timing view then states, and the
# parent's optimiser may take the one for the other.
proc drives_port {inst pin} {
  set nets [list [[$inst findITerm $pin] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Moves the last flop of an order that must not end a chain to the end of the
# ones that may, keeping the order otherwise.
proc fit_chain_end {order rule} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![{*}$rule [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "no flop of the chain may end it"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Deletes a cell that drives nothing any more, then its drivers in turn.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set kind [$net getSigType]
      if {$kind eq "SIGNAL" && [$iterm isInputSignal]} {
        lappend inputs $net
      } elseif {$kind eq "SIGNAL"} {
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        remove_dead [$driver getInst]
      }
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Moves an input pin onto a net; a tie or buffer left without loads goes.
proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      remove_dead [[net_driver $old] getInst]
    }
  }
  $iterm connect $net
}

# Drives an output port from a net by a buffer, after taking the port off
# whatever drove it. Where the chain's last output already drives the port
# (the RTL may join them), that output moves to a net of its own first.
proc drive_port {port_name net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$net eq $port_net} {
    set net [odb::dbNet_create $block "scan_end_[regsub -all {[^A-Za-z0-9]} $port_name _]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_dead $inst
    }
  }
  set name "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} $port_name _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# Stitches one chain. Each element is {instance in_pin out_pin}; a flop of
# another clock than the one before it gets a lockup latch in between, clocked
# by the earlier flop's clock. Returns the rows of the chain record.
proc stitch_chain {chain in_port out_port elements lockup_master buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set rows {}
  set position 0
  set domain ""
  set last_clock NULL
  set last_inst NULL
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set here [clock_root $clock_pin]
    } else {
      set here [lindex $element 3]
    }
    if {$domain ne "" && $here ne $domain} {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $last_clock
      set net [output_net $latch Q]
      place_beside $latch $last_inst
      lappend rows [list $chain $position latch $name D Q 0 $domain]
      incr position
    }
    connect_input [$inst findITerm $in_pin] $net
    set net [output_net $inst $out_pin]
    if {[llength [$net getBTerms]]} {
      # The RTL may join a segment's output straight to a scan port; the
      # segment gets a net of its own, and the port its buffer at the end.
      set own [odb::dbNet_create $block "scan_[regsub -all {[^A-Za-z0-9]} [$inst getName]_$out_pin _]"]
      set iterm [$inst findITerm $out_pin]
      $iterm disconnect
      $iterm connect $own
      set net $own
    }
    set inverting [expr {$out_pin eq "QN"}]
    set kind [expr {[[$inst getMaster] isBlock] ? "block" : "flop"}]
    lappend rows [list $chain $position $kind [$inst getName] $in_pin $out_pin $inverting $here]
    incr position
    set domain $here
    if {$clock_pin ne "NULL"} {
      set last_clock [$clock_pin getNet]
    } else {
      set last_clock [[$inst findITerm [lindex $element 4]] getNet]
    }
    set last_inst $inst
  }
  set buffer [drive_port $out_port $net $buffer_master]
  place_beside $buffer $last_inst
  return $rows
}

proc place_beside {inst neighbour} {
  if {$neighbour eq "NULL" || [$neighbour getPlacementStatus] eq "NONE"} {
    return
  }
  lassign [inst_center $neighbour] x y
  if {[[$neighbour getMaster] isBlock]} {
    set y [[$neighbour getBBox] yMax]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A new stitch drops the copy of the placed order that the clock tree stage
# leaves beside the placed DEF, since the floorplan check of the placed
# layout would read that copy first.
proc write_chain_record {path chains_rows {when "after the stitch"}} {
  if {$when eq "after the stitch"} {
    file delete [file join [file dirname $path] place.scan_chains.tsv]
  }
  set channel [open $path w]
  puts $channel "# scan chains in shift order, written by the layout flow $when"
  puts $channel "# chain\tposition\tkind\tinstance\tin_pin\tout_pin\tinverting\tclock"
  foreach rows $chains_rows {
    foreach row $rows {
      lset row 3 [string map {\\ {}} [lindex $row 3]]
      puts $channel [join $row \t]
    }
  }
  close $channel
}
