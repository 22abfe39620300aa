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

# power straps on M5: width, spacing, pitch and offset (um)
# Pins on M5 keep 0.1 um from them, because the wide straps need more than
# the layer's plain spacing.
set m5_straps {0.12 0.072 2.7 0.3}
set strap_clearance 0.1

# pins
set pin_edge north
set pin_layers {M5 M3}
set pin_margin 1.0
set pin_gap 0.5
set pin_length 0.2
set pin_edge_layers {M6}
set pin_edge_band 0.34

# routing
set signal_layers M2-M6
set clock_layers M2-M6
set max_signal_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R

# The top row, kept free of placement, is filled at the end.
set fill_blocked_rows 1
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
set port_buffer BUFx2_ASAP7_75t_R
set place_seed 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# corners of the repairs after placement
set repair_corners {slow SS fast FF}

# clock tree
# The tree starts at the thirteen gates in the top rows and must reach every
# register within 200 ps at SS. Estimates use M5's resistance, since the
# platform's default for clock wires (51 ohm/um) is nearly three times what
# the upper layers give.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_estimate_layer M5
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 20

# ports that the functional constraints hold at 0
set functional_holds {scan_en}

# ports held at 0 while setup is repaired after the clock tree
set setup_repair_held {}

# timing repair margins (ps)
# Hold in the tile read 4 to 6 ps worse in flat timing than in the block
# alone, so the tile keeps 10 ps.
set setup_margin 10
set hold_margin 10

# Hold repairs stop at the margin. Padding past it, the repair after global
# routing of T5 put 94 buffers on functional paths that met the margin by 1.5
# to 17 ps, where T4 had buffered one of them: the scan reorder had taken away
# most misses and left the repair room to pad.
set hold_to_margin 1

proc read_views {} {
  read_platform_corners $::repair_corners $::macro_names
}

# global routing
# Capacity kept back on each layer for the detailed router: M2 loses most to
# the rail vias and pin access.
set route_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.3 M6 0.3}
set route_seed 0
# Fillers of each threshold voltage, since a gap takes the implant of its row.
set filler_cells {}
foreach vt {R L SL} {
  foreach size {xp5 {} } {
    lappend filler_cells FILLER${size}_ASAP7_75t_$vt
  }
  foreach size {x1 x2 x4 x6 x10} {
    lappend filler_cells DECAP${size}_ASAP7_75t_$vt
  }
}

# routed ECO margins (ps): the ECO runs when the extracted wires miss these
# With the repairs stopping at their margin, hold at FF fell from 10 ps on
# the global routes to 5.6 ps on the extracted wires. The ECO keeps the
# tile's 10 ps for flat timing on the routed wires too.
set eco_setup_margin 0
set eco_hold_margin 10
set eco_setup_limit -50
