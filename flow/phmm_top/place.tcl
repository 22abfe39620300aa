# phmm_top placement: first placement, scan stitch, timing-driven placement

source [file join [file dirname [info script]] setup.tcl]

read_platform $corner $macro_names [list $tile_lef] [list $tile_lib]
load_stage floorplan

# The router's own settings for this level come from tools/ and stay in the
# database for the later stages.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# first placement
global_placement -density $place_density -random_seed $place_seed

# scan stitch
source $block_dir/scan.tcl
write_chain_record $::env(BUILD_DIR)/scan_chains.tsv [stitch_top_chains]
stop_on_unconstrained $::env(BUILD_DIR)/reports/place.unconstrained.rpt

# section fences off
# The sections order the units along the spine in the first placement. They
# are released before the timing-driven pass, because a fence closes its area
# to the buffers that repair adds, which then crowd the tile edges. On the
# first top netlist the worst functional slack at placement was -615 ps with
# the fences kept and -210 ps with them released.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match spine_section_* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# port buffers
# Five inputs (four APB address bits and score_ready) met logic straight
# from the pin on the first routed top, as repair buffers only the ports it
# has to. Without the crosstalk buffering three outputs (cand_ready,
# pulse_ready, score_valid) came straight from a gate as well. Every
# switching port gets a cell of its own at the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# placement
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design

# The spine's one-cycle hops run 200 to 300 um, whose repeaters repair_design
# sizes for slew alone, so setup repair comes before the clock tree here. It
# runs with scan_mode held at 0: a free scan_mode makes the reset bypass a
# path into every register, which repair would else chase.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup

# functional repair
# The pass above is led by scan_en to the tiles' scan_en pins, which is out of
# reach at the clk period and stops it short of functional ends that it could
# close. A second pass with scan_en held at 0 as well takes those.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
detailed_placement
check_placement
check_macro_placement $macro_halo
report_utilization "placed"

# checks
global_connect
check_supply_pins
save_stage place 1

# timing
estimate_parasitics -placement
report_mode_timing place {estimate_parasitics -placement}
