# Timing ECO on the routed database of every level: repairs on the extracted
# wires, then only the touched nets are routed again

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

read_views
load_stage route
read_constraints_built $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_functional_timing eco_before
# Setup is judged in functional mode, where the scan ports are held at 0;
# shift runs at a tenth of the clock's rate. Hold is judged in both.
foreach port $functional_holds {
  set_case_analysis 0 [get_ports $port]
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
foreach port $functional_holds {
  unset_case_analysis [get_ports $port]
}

# port hold margins
# A level may ask for more hold on the paths from some input ports than its
# own budgets give, where a wider view counts the ports from another clock
# reference. Their minimum input delay is lowered by the margin while hold is
# repaired, and the constraints are read again after.
set port_margins [expr {[info exists eco_port_hold_margins] ? $eco_port_hold_margins : {}}]
foreach {ports margin} $port_margins {
  set_input_delay {*}$::core -min [expr {-$margin}] [get_ports $ports]
  puts "eco: hold of the paths from $ports repaired with $margin ps more"
}
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: routed functional setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"

# repairs
# An ECO is for the last few misses. A larger setup miss goes back to the
# stages before routing: on the top such a round rerouted for over 15
# minutes and left more violations than it started with.
if {$setup_slack < $eco_setup_limit} {
  puts "eco: the setup miss is beyond an ECO ([format %.1f $setup_slack] ps against $eco_setup_limit ps), nothing repaired"
} elseif {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {![info exists eco_design_repair] || $eco_design_repair} {
    repair_design
  }
  foreach port $setup_repair_held {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  foreach port $setup_repair_held {
    unset_case_analysis [get_ports $port]
  }
  repair_hold $eco_hold_margin
  if {[llength $port_margins]} {
    read_constraints_built $::env(SDC_FILE)
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/eco.drc.rpt -or_seed $route_seed -verbose 1
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  puts "eco: nothing to repair"
}

# checks
check_placement
global_connect
check_supply_pins
save_stage eco 1

report_clock_tree_summary eco
report_mode_timing eco [list extract_parasitics -for_timing -ext_model_file $rules]
