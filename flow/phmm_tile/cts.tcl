# phmm_tile clock tree and the repairs behind it

source [file join [file dirname [info script]] setup.tcl]

read_views
load_stage place
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# scan order by leaf clock net
# The stitch after placement crossed leaf nets at nearly every hop, and hold
# repair then put about 2,900 buffers on those hops. The placed order stays
# beside the placed DEF for the floorplan check of that stage.
source $flow_dir/common/scan_reorder.tcl
set build $::env(BUILD_DIR)
lassign [reorder_scan_chains $build/scan_chains.tsv] placed_rows reordered_rows
write_chain_record $build/place.scan_chains.tsv $placed_rows
write_chain_record $build/scan_chains.tsv $reordered_rows "after the reorder by leaf clock net"

read_constraints_built $::env(SDC_FILE)
estimate_parasitics -placement
report_functional_timing cts_tree

# repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
report_utilization "after the clock tree"

# checks
global_connect
check_supply_pins
save_stage cts 1

# timing
estimate_parasitics -placement
report_clock_tree_summary cts
report_mode_timing cts {estimate_parasitics -placement}
