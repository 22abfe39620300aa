# phmm_tile layout settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {platform checks pins scan timing} {
  source $flow_dir/common/$library.tcl
}
set block_dir $flow_dir/phmm_tile

# views
set corner SS
set macro_names {}

# outline
# The core is sized from the scan netlist at 62% and an aspect of 1.2 (width
# over height), in whole rows of 0.27 um and sites of 0.054 um. The first
# synthesized tile has 4402.3 um2 of cells with 8661 flops, and the swap to
# SDFH adds 0.0729 um2 a flop (631.4 um2), so 5033.7 um2 of scan netlist need
# 8118.8 um2 of core: 82.25 um by 98.70 um. An even 304 rows (82.08 um) by 1824
# sites (98.496 um) gives 62.26%.
set core_rows 304
set core_sites 1824
set target_utilization 62.0
set utilization_tolerance 1.0
set target_aspect 1.2

# pins
set pin_edge north
set pin_layers {M5 M3}
set pin_margin 1.0
set pin_gap 0.5
set pin_length 0.2

# routing
set signal_layers M2-M6
set clock_layers M2-M6
set max_signal_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# clock gates
set clock_gate_masters ICGx1_ASAP7_75t_*
set clock_gate_rows 4

# scan
set scan_exclude {}
set scan_chains 4
set scan_lanes 8
set scan_lockup DLLx1_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.68
set place_seed 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
