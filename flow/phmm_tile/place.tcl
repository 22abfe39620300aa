# phmm_tile placement: first placement, scan stitch, timing-driven placement

source [file join [file dirname [info script]] setup.tcl]

read_platform $corner $macro_names
load_stage floorplan
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# first placement
global_placement -density $place_density -random_seed $place_seed

# scan stitch
source $block_dir/scan.tcl
write_chain_record $::env(BUILD_DIR)/scan_chains.tsv [stitch_tile_chains]
stop_on_unconstrained $::env(BUILD_DIR)/reports/place.unconstrained.rpt

# placement
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# port buffers
# A few spine inputs (bc_op, bc_stall) feed logic beside their pin registers,
# and every switching port needs a cell of its own at the pin.
buffer_ports -inputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_utilization "placed"

# checks
global_connect
check_supply_pins
save_stage place 1

# timing
estimate_parasitics -placement
report_mode_timing place {estimate_parasitics -placement}
