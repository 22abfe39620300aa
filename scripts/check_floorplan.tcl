# Floorplan and scan check of a placed level, run by OpenROAD on its DEF

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}
set passes 0

proc fail {check message} {
  lappend ::failures "$check: $message"
  puts "FAIL $check: $message"
}
proc pass {check message} {
  incr ::passes
  puts "pass $check: $message"
}

if {[catch {
  set block_name $::env(CHECK_BLOCK)
  source $root/flow/$block_name/setup.tcl
} message]} {
  puts "FAIL check_floorplan could not read the layout settings: $message"
  exit 2
}

proc run_checks {} {
  global block_name root

  # views and layout
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # limits
  set limits_file $root/signoff/$block_name.limits.toml
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^top_layer\s*=\s*"M(\d+)"} $text -> limit]} {
    error "no top_layer in $limits_file"
  }

  check_outline $block $die $core $dbu
  check_pins $block $die $limit
  check_macros $block $dbu
  check_scan $block
}

# outline
proc check_outline {block die core dbu} {
  if {![info exists ::target_aspect]} {
    pass outline "no aspect or utilization is set for this level"
    return
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $::target_aspect) > 0.01} {
    fail aspect [format "width over height is %.3f, not %.2f" $aspect $::target_aspect]
  } else {
    pass aspect [format "%.3f (%.3f by %.3f um)" $aspect [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  }
  # The size holds for the scan netlist, so the cells that placement added
  # (buffers and the like) are left out: only those named in the floorplan's
  # DEF count, at their placed size.
  set channel [open $::env(CHECK_SIZE_DEF)]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set stop [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $stop < 0} {
    error "no COMPONENTS in $::env(CHECK_SIZE_DEF)"
  }
  set sized [dict create]
  foreach {match name} [regexp -all -inline -line {^\s*-\s+(\S+)\s+\S+} [string range $text $start $stop]] {
    dict set sized $name 1
  }
  set cells 0.0
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $sized [$inst getName]]} {
      set cells [expr {$cells + $area}]
    } else {
      set added [expr {$added + $area}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set utilization [expr {100.0 * $cells / $core_area}]
  set placed [expr {100.0 * ($cells + $added) / $core_area}]
  if {abs($utilization - $::target_utilization) > $::utilization_tolerance} {
    fail utilization [format "%.2f%% of the core for the scan netlist, not %.1f%% within %.1f points" $utilization $::target_utilization $::utilization_tolerance]
  } else {
    pass utilization [format "%.2f%% of the core for the scan netlist (%.1f%% within %.1f points), %.2f%% with the cells that placement added" \
                        $utilization $::target_utilization $::utilization_tolerance $placed]
  }
}

proc pin_edges {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

# pins and layers
proc check_pins {block die limit} {
  if {[info exists ::pin_edge]} {
    set wanted {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set wanted [$bterm getName] $::pin_edge
      }
    }
  } else {
    uplevel #0 [list source $::block_dir/pin_order.tcl]
    set wanted {}
    foreach {edge entries} [list west $::pins_west east $::pins_east south $::pins_south] {
      foreach entry $entries {
        foreach name [expand_pin_entry $entry] {
          dict set wanted $name $edge
        }
      }
    }
  }
  set misplaced {}
  set high {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    if {![dict exists $wanted $name]} {
      lappend misplaced "$name (no edge is set for it)"
      continue
    }
    set edges [pin_edges $bterm $die]
    if {$edges ne [list [dict get $wanted $name]]} {
      lappend misplaced "$name on {$edges}, not [dict get $wanted $name]"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![regexp {^M(\d+)$} $layer -> number] || $number > $limit} {
          lappend high "$name on $layer"
        }
      }
    }
  }
  if {[llength $misplaced]} {
    fail pins "[llength $misplaced] of $count signal pins off their edge, such as [lrange $misplaced 0 4]"
  } else {
    pass pins "all $count signal pins on their edges"
  }
  if {[llength $high]} {
    fail layers "[llength $high] signal pins above M$limit, such as [lrange $high 0 4]"
  } else {
    pass layers "every signal pin on M$limit or below"
  }
  regexp {M(\d+)$} $::max_signal_layer -> setting
  if {$setting > $limit} {
    fail layers "the flow routes signals up to $::max_signal_layer, above M$limit"
  } else {
    pass layers "the flow routes signals up to $::max_signal_layer"
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired} {
    fail layers "$wired signal nets have wires, whose layers this check does not read yet"
  } else {
    pass layers "no signal wires in this layout"
  }
}

# macros, keep-outs and channels
proc check_macros {block dbu} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![info exists ::macro_orientations]} {
    if {[llength $macros]} {
      fail macros "[llength $macros] macros, where this level has none"
    } else {
      pass macros "none, as this level has none"
    }
    return
  }
  set wrong {}
  foreach inst $macros {
    set expected ""
    dict for {pattern orient} $::macro_orientations {
      if {$expected eq "" && [string match $pattern [$inst getName]]} {
        set expected $orient
      }
    }
    if {$expected eq ""} {
      lappend wrong "[$inst getName] has no orientation set"
    } elseif {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] is [$inst getOrient], not $expected"
    }
  }
  if {[llength $wrong]} {
    fail orientation [join $wrong {; }]
  } else {
    pass orientation "all [llength $macros] macros as set"
  }

  set halo [expr {round($::macro_halo * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {![string match fakeram* [[$macro getMaster] getName]]} {
        continue
      }
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
          [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
        lappend intruders "[$inst getName] by [$macro getName]"
      }
    }
  }
  if {[llength $intruders]} {
    fail keepout "[llength $intruders] cells within $::macro_halo um of a memory, such as [lrange $intruders 0 4]"
  } else {
    pass keepout "no cell within $::macro_halo um of a memory"
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail overlap "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # channels between neighbouring tiles of a row
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  set widest 0
  set faults {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [expr {([lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]) / double($dbu)}]
      set widest [expr {max($widest, $gap)}]
      if {$gap <= 0 || $gap > $::max_channel} {
        lappend faults [format "%.3f um between %s and %s" $gap [lindex $row [expr {$i - 1}] 2] [lindex $row $i 2]]
      }
    }
  }
  if {[dict size $rows] != 2} {
    fail channels "tiles stand in [dict size $rows] rows, not 2"
  } elseif {[llength $faults]} {
    fail channels [join $faults {; }]
  } else {
    pass channels [format "widest %.3f um, limit %.1f um" $widest $::max_channel]
  }
}

# Follows a net through buffers and inverters to its scan sinks: SI of a scan
# flop, D of a lockup latch, a tile's scan input or a scan output port.
proc scan_sinks {net depth inverted} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend sinks [list latch $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
      lappend sinks [list block [list $inst $segment] $inverted]
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lappend sinks {*}[scan_sinks $out [expr {$depth + 1}] $flip]
      }
    }
  }
  return $sinks
}

# The port or gate pin at the root of a net, through buffers and inverters,
# with the number of inversions on the way.
proc net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list unknown $inversions]
}

# scan chains
proc check_scan {block} {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      lappend flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] &&
              !([string match DLL* [$master getName]] && [string match scan_lockup* [$inst getName]])} {
      set excluded 0
      foreach pattern $::scan_exclude {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend plain [$inst getName]
      }
    }
  }
  if {[llength $plain]} {
    fail scan "[llength $plain] flops are neither scan flops nor excluded, such as [lrange $plain 0 4]"
  }

  set bad_enable {}
  foreach inst $flops {
    lassign [net_root [[$inst findITerm SE] getNet]] root inversions
    if {$root ne "scan_en" || $inversions % 2} {
      lappend bad_enable "[$inst getName] ($root, $inversions inversions)"
    }
  }
  if {[llength $bad_enable]} {
    fail scan_en "[llength $bad_enable] scan flops without scan_en on SE, such as [lrange $bad_enable 0 4]"
  } else {
    pass scan_en "SE of all [llength $flops] scan flops comes from scan_en"
  }

  set seen [dict create]
  set complete 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail scan "chain $chain has no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set segments {}
    set domain ""
    set after_latch 0
    set last_flop ""
    set last_kind ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      set sinks [scan_sinks $net 0 0]
      if {[llength $sinks] != 1} {
        fail scan "chain $chain: [llength $sinks] scan sinks after $length flops, not 1"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail scan "chain $chain ends at $object"
        } else {
          set ended 1
        }
        break
      }
      if {$kind eq "latch"} {
        set after_latch 1
        set last_kind latch
        set net [[$object findITerm Q] getNet]
        continue
      }
      if {$kind eq "block"} {
        lassign $object inst segment
        set key "[$inst getName]/$segment"
        set here [lindex [net_root [[$inst findITerm clk] getNet]] 0]
        set next [[$inst findITerm "scan_out\[$segment\]"] getNet]
        lappend segments $key
        set last_kind block
      } else {
        set inst $object
        set key [$inst getName]
        set here [lindex [net_root [[$inst findITerm CLK] getNet]] 0]
        set next [[$inst findITerm QN] getNet]
        set last_flop $inst
        set last_kind flop
        incr length
      }
      if {[dict exists $seen $key]} {
        fail scan "chain $chain passes $key a second time"
        break
      }
      dict set seen $key $chain
      if {$domain ne "" && $here ne $domain && !$after_latch} {
        fail scan "chain $chain goes from $domain to $here at $key without a lockup latch"
      }
      set domain $here
      set after_latch 0
      if {$next eq "NULL"} {
        fail scan "chain $chain stops at $key, whose output is open"
        break
      }
      set net $next
    }
    if {!$ended} {
      continue
    }
    if {$last_kind eq "flop" && [first_sync_stage $last_flop]} {
      fail scan "chain $chain ends on the synchronizer stage [$last_flop getName]"
    }
    incr complete
    puts "chain $chain: $length flops, tile segments {$segments}"
  }
  set unchained {}
  foreach inst $flops {
    if {![dict exists $seen [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  if {[llength $unchained]} {
    fail scan "[llength $unchained] scan flops on no chain, such as [lrange $unchained 0 4]"
  }
  if {$complete == $::scan_chains && ![llength $unchained]} {
    pass scan "all $::scan_chains chains complete, every one of [llength $flops] scan flops on one"
  }
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan could not run: $message"
  exit 2
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures, $passes checks passed"
  exit 1
}
puts "check_floorplan: all $passes checks passed"
exit 0
