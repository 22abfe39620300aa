# phmm_top layout settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {platform checks pins scan timing} {
  source $flow_dir/common/$library.tcl
}
set block_dir $flow_dir/phmm_top

# views
set corner SS
set macro_names {fakeram_256x64 fakeram7_64x256}
set tile_views $::env(TILE_VIEWS)
set tile_lef $tile_views/phmm_tile.lef
set tile_lib [dict get {SS slow TT typical FF fast} $corner]
set tile_lib $tile_views/phmm_tile_$tile_lib.lib

# outline
# Tiles are placed on a 0.144 um step, the common pitch of M3 (0.036) and M5
# (0.048), so their pins stay on the top's tracks. The placed tile is 98.496 by
# 82.08 um (684 steps wide). Columns stand 104.544 um apart (6.048 um
# channels) with 3.024 um at the west and east edges: 836.352 um wide. Rows
# are 82.08 um tall with 2.16 um at the north and south edges and a spine of
# 334 rows (90.18 um) between them: 258.66 um tall. The spine carries every
# horizontal wire of the top, since the tiles close M1 to M6 and M7 runs
# north-south. At 223 rows (60.21 um) the first global route overflowed over
# the SRAMs, which close M1 to M4 over 42 to 47 um of the spine's height.
set tile_master phmm_tile
set tile_columns 8
set tile_width 98.496
set tile_height 82.08
set tile_channel 6.048
set edge_x 3.024
set edge_y 2.16
set spine_height 90.18
set die_width [expr {2 * $edge_x + $tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set die_height [expr {2 * $edge_y + 2 * $tile_height + $spine_height}]
set spine_bottom [expr {$edge_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set max_channel 10.0

# Rows fill the spine only, 1.08 um (4 rows) clear of the tiles' pin edges.
set row_gap 1.08
set core_x 0.216

# memories
# The pulse SRAMs stand in two facing pairs between spine groups 0 and 1, pins
# toward a 24 um channel of ring logic and hold buffers. The entry SRAMs face
# each other across the spine centre, 60 um apart, since each brings some 530
# pins to its facing edge: with 20 um between them the first global route of
# the top overflowed by up to seven times the tracks around them. Both sit
# mid-spine, which leaves 24 um (pulse) and 21.7 um (entry) above and below
# for the tile buses and the spine's east-west wires.
set macro_halo 2.0
set macro_orientations {
  *u_pulse_ram_0*  MY
  *u_pulse_ram_1*  R0
  *u_pulse_ram_2*  MY
  *u_pulse_ram_3*  R0
  *u_entry_ram_0*  MY
  *u_entry_ram_1*  R0
  u_tile_[0-7]     R0
  u_tile_*         MX
}
set pulse_left 140.0
set pulse_pair_channel 24.0
set pulse_pair_gap 8.0
set entry_channel 60.0

# spine groups and sections
# Group g is fenced over the channel between tile columns 2g and 2g+1, 30 um
# wide over the spine rows. The units are fenced into the five sections
# between and beside the groups, west to east: links and candidate buffer,
# pulse ring and pulse-cost stage, scheduler with the entry column and the
# spine centre, result stage, score link and APB. Unfenced, the placer spread
# the result stage over 500 um of spine, after the tile pins. The committed
# configuration sets are apb_clk registers that the core reads within one clk
# period, so they stand beside their readers (pulse-cost stage, scheduler) and
# the APB's 5 ns period covers the way from the east edge.
set group_width 30.0
set region_type EXCLUSIVE
# Fences close their area to every other cell, so the sections leave 30 rows
# (8.1 um) free at each tile edge for the tiles' own glue, the scan buffers
# and the buffers that repair adds.
set section_margin 8.1
# The APB reset starts beside the APB registers.
set spine_sections {
  {u_pulse_link.* u_cand_link.* u_pulse_deframer.* u_cand_deframer.* u_cand_buffer.*}
  {u_pulse_ring.* u_pulse_cost.* u_apb.u_registers.commit_pulse_q*}
  {u_scheduler.* u_entry.* u_spine.* u_clock_reset.u_core_reset.meta_q* u_clock_reset.u_core_reset.sync_q*
   u_clock_reset.u_core_reset.g_third.copy_q*0* u_clock_reset.u_core_reset.g_bypass*0*
   u_apb.u_registers.commit_trans_q*}
  {u_result.*}
  {u_score_link.* u_apb.* u_clock_reset.u_core_reset.g_third.* u_clock_reset.u_core_reset.g_bypass*
   u_clock_reset.u_apb_reset.*}
}

# reset copies
# The core reset's west and east copies gate the link ports at those edges.
# They stay fenced in a small box at the middle of each edge through every
# stage: released with the sections, the placer drew each copy and its
# bypass cell to the reset and scan_mode pins at the south centre, and the
# west copy's port path missed by 64 ps after routing. Each entry: name,
# x range in um, patterns.
set reset_fences {
  reset_west {0.5 6.5} {u_clock_reset.u_core_reset.g_third.copy_q*1* u_clock_reset.u_core_reset.g_bypass*1*}
  reset_east {829.8 835.8} {u_clock_reset.u_core_reset.g_third.copy_q*2* u_clock_reset.u_core_reset.g_bypass*2*}
}
set reset_fence_height 6.0

# pins
set pin_length 0.2
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M7}
set south_pin_pitch 0.128

# routing
set signal_layers M2-M7
# Clock nets that reach no register (the trunk and the trees' upper levels)
# keep to M5 to M7, whose resistance is a third to a quarter of M2's.
set clock_layers M5-M7
set max_signal_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
# The reset synchronizers (u_clock_reset holds the two phmm_reset_sync
# instances and nothing else) stay out of the chains.
set scan_exclude {u_clock_reset.*}
set scan_chains 16
set scan_main_clock clk
set scan_side_chains 4
set scan_end_flops 2
set scan_lanes 2
set scan_lockup DLLx1_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set place_seed 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# corners of the repairs after placement, with the tile's view of each
set repair_corners {slow SS fast FF}

proc read_views {} {
  set libs {}
  foreach {name corner} $::repair_corners {
    set view [dict get {SS slow TT typical FF fast} $corner]
    dict set libs $name [list $::tile_views/phmm_tile_$view.lib]
  }
  read_platform_corners $::repair_corners $::macro_names [list $::tile_lef] $libs
}

# clock tree
# The clock enters mid-south and must reach tiles up to 420 um away within
# 300 ps, with the spine registers clocked with the tiles' registers behind
# the tiles' own trees. The stock tree builder, given every sink at once,
# built 20 levels and reached the tiles after 450 ps. So a balanced trunk
# runs in the spine's south band from a root above the clk pin to a tap at
# each column centre, and the tree builder works only below the taps. The
# trees below are then padded at their roots until they meet the tiles'
# registers at both corners. The SRAMs leave the clock while the trees are
# built, and then each is clocked from the root of the nearest free-running
# tree, ahead of its registers.
set clock_port clk
set apb_clock_port apb_clk
set trunk_y 86.94
set trunk_step 105.0
set trunk_repeater BUFx16f_ASAP7_75t_L
set trunk_branch_buffer BUFx24_ASAP7_75t_L
set trunk_ndr_scale *2
set spine_clock_buffer BUFx12f_ASAP7_75t_L
# more clock gates than this on one tap go behind a buffer of their own
set tap_gate_limit 16
set gate_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_estimate_layer M5
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 25

# root balance
# The roots are padded against the tiles' registers at SS and FF. At SS no
# root may stay more than 12 ps before the tile's latest register, which
# protects the setup of the paths out of the tiles. At FF
# the aim is the middle of the tile's registers (about 110 to 129 ps behind
# its pin), because the hold of the tiles' outputs starts at its earliest
# ones. The pads are RVT: an RVT BUFx8 loses 47% of its SS delay at FF, an
# LVT one 41%, about as the tile's tree does, so RVT pads bring the roots
# some 6 ps earlier at FF for the same place at SS. Delays are those of a
# second pad on a root at each corner.
set pad_buffer BUFx8_ASAP7_75t_R
set pad_delays {slow 31.0 fast 16.5}
set balance_samples 24
set balance_tolerances {slow 12 fast 8}
set balance_tile_points {slow max fast middle}
set balance_rounds 8
set memory_masters {fakeram_256x64 fakeram7_64x256}
set memory_clock_pin clk

# SRAM clocks
# Every SRAM input must meet hold at FF by this margin before repair, with no
# hold buffer: the 8 ps that hold repair keeps and 12 ps for the routed wires,
# which in L13 moved an SRAM's clock up to 9 ps later against its registers.
set memory_hold_margin 20
# The skew through the hierarchy may reach 100 ps. The SRAMs keep within
# 80 ps of the latest register at SS, and 20 ps stay for the routed wires,
# which in L15 put u_entry_ram_1 13 ps earlier than the clock tree stage.
set memory_skew_window 80
set memory_register_samples 400
# An SRAM's clock pin takes 25 fF, as much as forty register clock pins, so
# it gets the tree's largest buffer. A pad buffer there took 48 ps at FF.
set memory_clock_buffer BUFx16f_ASAP7_75t_L

# ports that the functional constraints hold at 0
set functional_holds {scan_en scan_mode}

# ports held at 0 while setup is repaired after the clock tree
# A free scan_mode makes the reset bypass a path into every register, and a
# free scan_en a path into every tile's clock gates at the full clock rate;
# repair would else chase both. Shift runs at a tenth of that rate.
set setup_repair_held {scan_en scan_mode}

# timing repair margins (ps)
set setup_margin 10
set hold_margin 8

# global routing
# Capacity held back for the detailed router. With the tile's share (M2 0.5,
# M3 0.35, the rest 0.3) the top's global route left 5,625 congestion markers
# before repair and its detours cost up to 330 ps at the spine's centre; at
# these values it left 122 and met the clock.
set route_adjustments {M2 0.35 M3 0.2 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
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

# routed ECO margins (ps)
# Design repair stays out of the top's ECO. On the extracted wires it found
# 215 slew limits that the sign-off does not hold against the top, and its
# 830 buffers left the router with 4,907 violations that it could not close.
set eco_design_repair 0
set eco_setup_margin 0
set eco_hold_margin 2
# Flat timing counts the input ports from the mean clock arrival of all
# registers, the tiles' included, which at FF lies up to 13 ps before that of
# the top's own registers (L12: -8.0 ps flat against +4.9 ps alone, from
# scan_in[5]). This session, with both corners loaded, reads the same path
# another 19 ps better (+23.7 ps), so the scan inputs get 40 ps more here.
# The link and score inputs get none: trial ECOs with 40 and 20 ps more put
# up to 1,102 hold buffers on them and left setup at -1.1 and +1.0 ps, since
# their input delays leave them little room.
set eco_port_hold_margins {scan_in[*] 40}
set eco_setup_limit -50
