# Floorplan, wiring and scan check of a placed or routed level, run by OpenROAD on its DEF

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}
set passes 0
set skips {}

proc fail {check message} {
  lappend ::failures "$check: $message"
  puts "FAIL $check: $message"
}
proc pass {check message} {
  incr ::passes
  puts "pass $check: $message"
}
proc skip {check message} {
  lappend ::skips $check
  puts "SKIP $check: $message"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

# the modules whose first flop no scan chain may end on
set synchronizer_files {rtl/phmm_sync2.sv rtl/phmm_reset_sync.sv}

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
  if {![regexp -line {^top_supply_layer\s*=\s*"M(\d+)"} $text -> supply_limit]} {
    error "no top_supply_layer in $limits_file"
  }

  check_outline $block $die $core $dbu
  check_pins $block $die $limit
  check_wires $block $limit $supply_limit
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
  figure utilization_pct [format %.2f $utilization]
  figure utilization_with_added_cells_pct [format %.2f $placed]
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
}

# wires and vias
# The metal number of a layer: M1 is 1, a routing layer above M9 (Pad) counts
# as 99, and anything else as 0.
proc metal_level {layer} {
  if {[regexp {^M(\d+)$} [$layer getName] -> number]} {
    return $number
  }
  if {[$layer getType] eq "ROUTING"} {
    return 99
  }
  return 0
}

proc level_name {level} {
  return [expr {$level == 99 ? "a layer above M9" : "M$level"}]
}

proc wire_top {decoder wire} {
  set top 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set level [metal_level [[$decoder getTechVia] getTopLayer]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set level [metal_level [[$decoder getVia] getTopLayer]]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [metal_level [$decoder getLayer]]
    } else {
      continue
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

proc special_wire_top {net} {
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [metal_level [$via getTopLayer]]
      } else {
        set level [metal_level [$box getTechLayer]]
      }
      set top [expr {max($top, $level)}]
    }
  }
  return $top
}

# Nets with routing in the DEF's NETS section, counted in the text, so that
# routing that the reader dropped cannot pass as an unrouted layout.
proc routed_in_def {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    return 0
  }
  set stop [string first "\nEND NETS" $text $start]
  if {$stop < 0} {
    error "no END NETS in $path"
  }
  return [regexp -all {\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s} [string range $text $start $stop]]
}

proc check_wires {block limit supply_limit} {
  set decoder [odb::dbWireDecoder]
  set routed 0
  set high {}
  set high_supply {}
  foreach net [$block getNets] {
    set top [special_wire_top $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      set top [expr {max($top, [wire_top $decoder $wire])}]
    }
    if {[$net getSigType] in {POWER GROUND}} {
      if {$top > $supply_limit} {
        lappend high_supply "[$net getName] up to [level_name $top]"
      }
    } elseif {$top > $limit} {
      lappend high "[$net getName] ([string tolower [$net getSigType]]) up to [level_name $top]"
    }
  }
  set written [routed_in_def $::env(CHECK_DEF)]
  if {$written != $routed} {
    fail wires "the DEF routes $written nets, but $routed were read with wires"
  } elseif {!$routed} {
    skip wires "the layout has no routed nets yet, so only the pins' layers were checked"
  } elseif {[llength $high]} {
    fail wires "[llength $high] signal or clock nets above M$limit, such as [lrange $high 0 4]"
  } else {
    pass wires "all $routed routed signal and clock nets on M$limit or below"
  }
  if {[llength $high_supply]} {
    fail supply "[llength $high_supply] supply nets above M$supply_limit: $high_supply"
  } else {
    pass supply "supply wiring on M$supply_limit or below"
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
      set narrowest [expr {[info exists narrowest] ? min($narrowest, $gap) : $gap}]
      if {$gap <= 0 || $gap > $::max_channel} {
        lappend faults [format "%.3f um between %s and %s" $gap [lindex $row [expr {$i - 1}] 2] [lindex $row $i 2]]
      }
    }
  }
  if {[info exists narrowest]} {
    figure channel_max_um [format %.3f $widest]
    figure channel_min_um [format %.3f $narrowest]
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
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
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

  set stages [synchronizer_stages $block]
  set main [expr {[info exists ::scan_main_clock] ? $::scan_main_clock : ""}]
  set seen [dict create]
  set traced [dict create]
  set complete 0
  set ends {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail scan "chain $chain has no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set segments {}
    set elements {}
    set domain ""
    set after_latch 0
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
        lappend elements [list latch [plain_name [$object getName]] D Q $domain]
        set net [[$object findITerm Q] getNet]
        continue
      }
      if {$kind eq "block"} {
        lassign $object inst segment
        set key "[$inst getName]/$segment"
        set here [lindex [net_root [[$inst findITerm clk] getNet]] 0]
        set next [[$inst findITerm "scan_out\[$segment\]"] getNet]
        lappend segments $key
        lappend elements [list block [plain_name [$inst getName]] "scan_in\[$segment\]" "scan_out\[$segment\]" $here]
      } else {
        set inst $object
        set key [$inst getName]
        set here [lindex [net_root [[$inst findITerm CLK] getNet]] 0]
        set next [[$inst findITerm QN] getNet]
        lappend elements [list flop [plain_name $key] SI QN $here]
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
    incr complete
    dict set traced $chain $elements
    puts "chain $chain: $length flops, tile segments {$segments}"

    # the last element before scan_out
    lassign [lindex $elements end] kind name in_pin out_pin clock
    if {$kind ne "flop"} {
      lappend ends "chain $chain ends on the $kind $name"
    } elseif {[dict exists $stages $name]} {
      lappend ends "chain $chain ends on $name, the first stage of [dict get $stages $name]"
    } elseif {$main ne "" && $clock ne $main} {
      lappend ends "chain $chain ends on $name of $clock, not of $main"
    }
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

  if {[llength $ends]} {
    fail chain_end [join $ends {; }]
  } elseif {$complete} {
    set rule [expr {$main ne "" ? "a $main flop" : "a flop"}]
    pass chain_end "each of $complete chains ends on $rule, none on a synchronizer's first stage"
  }
  check_chain_record $traced
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# First stages of the level's synchronizers: the flop of each synchronizer
# module that its input port feeds, in every instance that the level's RTL
# makes of the module. Returns the flops found, each with its instance.
proc synchronizer_stages {block} {
  set first {}
  foreach file $::synchronizer_files {
    set channel [open $::root/$file]
    set text [read $channel]
    close $channel
    if {![regexp {\mmodule\s+(\w+)} $text -> module]} {
      error "no module in $file"
    }
    set inputs {}
    foreach {match name} [regexp -all -inline {\minput\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)} $text] {
      lappend inputs $name
    }
    foreach {match register source} [regexp -all -inline {(\w+)\s*<=\s*~?\s*(\w+)\s*;} $text] {
      if {$source in $inputs && $source ne "clk"} {
        dict lappend first $module $register
      }
    }
    if {![dict exists $first $module]} {
      error "no flop in $file takes an input port"
    }
  }

  set design $::root/designs/$::block_name.json
  set channel [open $design]
  set text [read $channel]
  close $channel
  set instances {}
  foreach {match file} [regexp -all -inline {"(rtl/[^"]+\.sv)"} $text] {
    set channel [open $::root/$file]
    set source [read $channel]
    close $channel
    dict for {module registers} $first {
      foreach {match instance} [regexp -all -inline "\\m$module\\s+(\\w+)\\s*\\(" $source] {
        foreach register $registers {
          lappend instances [list $module $instance $register]
        }
      }
    }
  }
  if {![llength $instances]} {
    pass synchronizers "the RTL of this level has no synchronizers"
    return {}
  }

  set flop_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
      lappend flop_names [plain_name [$inst getName]]
    }
  }
  set stages [dict create]
  set missing {}
  foreach entry $instances {
    lassign $entry module instance register
    set pattern "(^|\\.)${instance}\\.${register}(\\\$|\\\[|_reg|\$)"
    set found 0
    foreach name $flop_names {
      if {[regexp $pattern $name]} {
        dict set stages $name "$module $instance"
        incr found
      }
    }
    if {!$found} {
      lappend missing "$instance.$register"
    }
  }
  if {[llength $missing]} {
    fail synchronizers "no flop in the layout for the first stage of [join $missing {, }], so the chain ends cannot be judged"
  } else {
    pass synchronizers "[dict size $stages] first-stage flops of the [llength $instances] synchronizer instances in the RTL"
  }
  return $stages
}

# The chain record, beside the DEF as NAME.scan_chains.tsv or in the DEF's
# folder as scan_chains.tsv, must list each traced chain exactly.
proc check_chain_record {traced} {
  if {[info exists ::env(CHECK_CHAINS)]} {
    set path $::env(CHECK_CHAINS)
  } else {
    set path "[file rootname $::env(CHECK_DEF)].scan_chains.tsv"
    if {![file exists $path]} {
      set path [file join [file dirname $::env(CHECK_DEF)] scan_chains.tsv]
    }
  }
  if {![file exists $path]} {
    fail record "no chain record at $path"
    return
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set record [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is integer -strict [lindex $fields 0]]} {
      fail record "line $number of $path cannot be read: $line"
      return
    }
    lassign $fields chain position kind instance in_pin out_pin inverting clock
    if {![dict exists $record $chain]} {
      dict set record $chain {}
    }
    if {$position != [llength [dict get $record $chain]]} {
      fail record "line $number of $path is position $position of chain $chain, out of order"
      return
    }
    dict lappend record $chain [list $kind $instance $in_pin $out_pin $clock]
  }
  set faults {}
  foreach chain [dict keys $record] {
    if {$chain < 0 || $chain >= $::scan_chains} {
      lappend faults "the record has a chain $chain, which this level lacks"
    }
  }
  dict for {chain elements} $traced {
    if {![dict exists $record $chain]} {
      lappend faults "chain $chain is not in the record"
      continue
    }
    set listed [dict get $record $chain]
    for {set position 0} {$position < max([llength $elements], [llength $listed])} {incr position} {
      if {[lindex $elements $position] ne [lindex $listed $position]} {
        lappend faults "chain $chain at position $position is {[lindex $elements $position]} in the layout, {[lindex $listed $position]} in the record"
        break
      }
    }
  }
  if {[llength $faults]} {
    fail record "[llength $faults] differences from $path: [join [lrange $faults 0 4] {; }]"
  } else {
    pass record "all [dict size $traced] traced chains as in $path"
  }
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan could not run: $message"
  exit 2
}
set skipped [expr {[llength $skips] ? ", [llength $skips] skipped ([join $skips {, }])" : ""}]
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures, $passes checks passed$skipped"
  exit 1
}
puts "check_floorplan: all $passes checks passed$skipped"
exit 0
