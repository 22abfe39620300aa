# Detailed routing of every level

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

read_views
load_stage grt
read_constraints_built $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global routes again, as the database keeps no guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(BUILD_DIR)/reports
global_route -congestion_report_file $reports/route.congestion.rpt

# detailed routes
detailed_route -output_drc $reports/route.drc.rpt -or_seed $route_seed -verbose 1
detailed_route -check_only -output_drc $reports/route_check.drc.rpt
save_stage route 1

# timing on the extracted wires
set extraction [list extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
eval $extraction
report_clock_tree_summary route
report_mode_timing route $extraction
