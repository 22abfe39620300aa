# Global routing and the repairs on its wires, for every level

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

read_views
load_stage cts
read_constraints_built $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global routes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(BUILD_DIR)/reports
global_route -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing
report_functional_timing grt_routed

# repairs
global_route -start_incremental
repair_design
foreach port $setup_repair_held {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
foreach port $setup_repair_held {
  unset_case_analysis [get_ports $port]
}
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_repaired.congestion.rpt
check_placement

# checks
global_connect
check_supply_pins
save_stage grt 1

# timing
estimate_parasitics -global_routing
report_clock_tree_summary grt
report_mode_timing grt {estimate_parasitics -global_routing}
