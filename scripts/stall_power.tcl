# Standard-cell power of one level at TT for each SAIF scope and interval

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common platform.tcl]

set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set activity $::env(POWER_ACTIVITY)
set scopes $::env(POWER_SCOPES)
set clock_gate_masters {ICGx*}
file mkdir $out

# views and netlist
if {$level eq "phmm_top"} {
  set tile_views $::env(TILE_VIEWS)
  read_platform TT {fakeram_256x64 fakeram7_64x256} \
    [list $tile_views/phmm_tile.lef] [list $tile_views/phmm_tile_typical.lib]
} else {
  read_platform TT
}
read_def $::env(POWER_DEF)

# macro outputs
# The power analysis never takes activity from a macro's output pin, so the
# logic that a tile or an SRAM drives would count as idle. In this session only,
# each net that a macro drives is moved to an input port of its own, which takes
# the pin's simulated activity. The port is named as scripts/stall_power.py
# names it. The net's switching power was the macro's and stays out of the
# standard cells either way.
set block [ord::get_db_block]
set macros [dict create]
set macro_ports 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  dict set macros $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set port [string map {\\ "" [ . ] ""} "$name.[[$iterm getMTerm] getName]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
    } else {
      $iterm disconnect
    }
    [odb::dbBTerm_create $net $port] setIoType INPUT
    incr macro_ports
  }
}

# The functional SDC holds scan_en at 0. Clocks are propagated where a tree is built.
if {$::env(POWER_CLOCK_TREE)} {
  read_constraints_built $::env(POWER_SDC)
} else {
  read_constraints $::env(POWER_SDC)
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set wires "extracted $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# sequential outputs and input ports that the simulation must give
set sequential_pins {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name=~[join $clock_gate_masters |]"]] {
  if {[dict exists $macros [get_full_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    lappend sequential_pins $pin
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_pins {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend input_pins $port
  }
}
set driver_pins {}
foreach pin [get_pins -quiet -hierarchical * -filter "direction==output"] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend driver_pins $pin
  }
}
if {![llength $sequential_pins] || ![llength $input_pins] || ![llength $driver_pins]} {
  error "$level: no sequential outputs, input ports or cell outputs found"
}

# constant drivers
# The activity propagation does not apply a tie cell's constant function and
# would give its output the default input activity, so the constant is set here.
set ties 0
foreach pin $driver_pins {
  set port [$pin liberty_port]
  if {$port ne "NULL" && [lsearch -exact {0 1} [$port function]] >= 0} {
    set_power_activity -pins $pin -density 0 -duty [$port function]
    incr ties
  }
}

proc origin {object} {
  return [lindex [get_property $object activity] 2]
}

proc without_simulation {objects} {
  set missing {}
  foreach object $objects {
    if {[lsearch -exact {saif constant} [origin $object]] < 0} {
      lappend missing [get_full_name $object]
    }
  }
  return $missing
}

# A net lacks activity when the analysis could neither take it from the SAIF
# or a clock nor propagate it. This depends only on the netlist and on which
# pins the SAIF annotates, so it is counted once a session.
proc without_activity {objects} {
  set missing {}
  foreach object $objects {
    if {[lsearch -exact {unknown input defaulted global} [origin $object]] >= 0} {
      lappend missing [get_full_name $object]
    }
  }
  return $missing
}

set results [open $out/$level.[lindex $scopes 0 0].tsv w]
puts $results "source\t$level\t$::env(POWER_ORIGIN)\t$wires\t$macro_ports"
set nets_counted 0
foreach entry $scopes {
  lassign $entry label scope
  foreach interval {full_load stall} {
    set saif $activity/$interval.$level.saif
    if {![file exists $saif]} {
      error "missing activity $saif"
    }
    # The command runs inside a proc, so it is handed over with its values.
    set result [with_output_to_variable message [list read_saif -scope $scope $saif]]
    if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
      error "read_saif of $saif for $scope said: $message $result"
    }
    set report $out/$level.$label.$interval.json
    report_power -format json -digits 6 > $report
    set missing_sequential [without_simulation $sequential_pins]
    set missing_inputs [without_simulation $input_pins]
    puts $results [join [list annotation $level $label $interval $annotated \
                           [llength $sequential_pins] [llength $missing_sequential] \
                           [llength $input_pins] [llength $missing_inputs] \
                           [lrange [concat $missing_sequential $missing_inputs] 0 9]] \t]
    if {!$nets_counted} {
      set missing_nets [without_activity $driver_pins]
      puts $results [join [list nets $level [llength $driver_pins] [llength $missing_nets] \
                             [lrange $missing_nets 0 9]] \t]
      puts "$level: $ties tie cell outputs held constant, [llength $missing_nets] of [llength $driver_pins]\
            cell outputs without activity"
      set nets_counted 1
    }
    puts $results [join [list power $level $label $interval $report] \t]
    flush $results
    puts "$level $label $interval: $annotated pins annotated, [llength $missing_sequential] of\
          [llength $sequential_pins] sequential outputs and [llength $missing_inputs] of\
          [llength $input_pins] inputs without simulated activity"
  }
}
close $results
