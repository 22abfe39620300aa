# Checks that stop a stage

# check_setup also lists endpoints that lack only a hold check, such as the
# first stage of a reset synchronizer under a written hold exception. Only an
# endpoint that no setup check reaches either stops the flow.
proc stop_on_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set listed {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
      puts $line
    } elseif {[regexp {^\S+$} $line]} {
      lappend listed $line
    } else {
      error "unconstrained endpoints: cannot read the line '$line' of $report"
    }
  }
  set open {}
  foreach name $listed {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $escaped]
    } else {
      set object [get_ports -quiet $escaped]
    }
    if {![llength $object]} {
      error "unconstrained endpoints: $name of $report is not in the design"
    }
    if {![llength [find_timing_paths -to $object -path_delay max]]} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "[llength $open] endpoints have no setup check, such as [lrange $open 0 9] (see $report)"
  }
  puts "endpoints: every one has a setup check ([llength $listed] without a hold check, listed in $report)"
}

# Every supply pin of every instance must be on a net of its own kind.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 9]"
  }
  puts "supply pins: all connected"
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart.
proc check_macro_placement {{spacing_um 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set dbu [$tech getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set space [expr {round($spacing_um * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] + $space && [$b xMin] < [$a xMax] + $space &&
          [$a yMin] < [$b yMax] + $space && [$b yMin] < [$a yMax] + $space} {
        lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than $spacing_um um"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc report_utilization {label} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: cells %.1f um2, taps %.1f um2, core %.1f um2, utilization %.2f%% (%.2f%% with taps)" \
          $label $cells $taps $core_area [expr {100 * $cells / $core_area}] \
          [expr {100 * ($cells + $taps) / $core_area}]]
}
