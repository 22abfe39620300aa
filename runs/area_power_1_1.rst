Area and power recovery for release 1.1
=======================================

Release 1.0 (commit a410392) signs off the tile (T5) and leaves the top
(L13) open on its mutant row. This record covers the work toward release
1.1: storage that serves no function comes out, the top's quiet tables get
clock gates, hold buffers move back to their causes, and thin margins get
widened where that pays. The function at the ports is unchanged, and the
testbench, the reference model and the tile's cases are the locked ones.
The layouts are the tile T6, made at commit 4fc2286, and the top L16, made
at commit f04f130, whose changes after 4fc2286 touch only the top's files,
both with 8 layout threads. Every change below was reviewed before it
was made (design review X1, Y1 and Y2).

Power of release 1.0 by kind of cell
------------------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) splits the
sign-off's power run of each level by kind of cell. Every instance falls
into exactly one group, and the groups add up to the sign-off's own clock
and sequential figures. On the release 1.0 runs of T5 and L13, and on the
whole sign-off runs of T6 and L16 described below:

==============================  ========  ========  ========  ========
group, workload power (mW)      tile T5   top L13   tile T6   top L16
==============================  ========  ========  ========  ========
clock trunk, taps, pads         n/a       0.83      n/a       0.88
clock tree buffers              2.52      4.26      2.68      2.74
clock gates                     0.01      0.03      0.01      0.05
registers                       4.97      6.49      4.98      3.26
spine record registers          n/a       0.68      n/a       0.72
combinational logic             1.63      0.28      1.57      0.54
hold buffers                    0.06      0.12      0.03      0.11
spine repeaters                 n/a       1.13      n/a       0.45
other repair and port buffers   0.88      1.43      0.94      0.72
SRAMs (Liberty)                 n/a       15.93     n/a       15.93
all                             10.06     31.18     10.22     25.39
==============================  ========  ========  ========  ========

The top's sign-off figure of 226.2 mW adds sixteen times the tile's run
and the specification's fixed 34 mW for the six SRAMs, so the top alone is
65.2 mW, of which 15.25 mW are standard cells. Almost all of that is
clock: 12.2 mW go into the clock network and the registers' clock pins,
against 0.28 mW of logic. Of the top's registers on the free-running
clock, 3,343 never switched in the workload and 6,240 switched in under
one cycle in a hundred. Most are tables and wide buffers that load a few
times per job and took their load enable as a multiplexer in front of the
flop (``u_pulse_cost``, ``u_cand_buffer``, ``u_apb.u_registers``,
``u_pulse_ring``, ``u_cand_deframer``, ``u_scheduler``). Their clock pins
and leaf buffers took about 6.5 mW, the largest part that served no
function (an estimate, since each leaf buffer's power was shared among its
loads by count). The tile was already gated: only 9 of its 8,661 registers never
switched. Hold buffers cost area and routing more than power (about 1 mW
in the whole block).

Changes
-------

Storage. The tile keeps TG only for the homopolymer contexts AA, CC, GG and
TT, which are the only columns where the band cell adds a merge cost. A
beat of the table holds the five other costs of its four contexts and the
TG of its homopolymer context (168 bits instead of 192), and the column
feeder looks TG up by the column's last base. The tile has 8,565 registers
instead of 8,661. A reading of both levels' RTL for further bits that no
output can use found the I half of exit slot 0 (it is on the tile's
read-back beats), the committed and record copies of the other twelve TG
bytes (the table-write record carries them), descriptor bits and op bits
that are constant (fields of the 320-bit record), the result stage's upper
index bits and two scheduler bits. Only the two scheduler bits were taken
out, and the reasons for the rest are in the design review (Y1, Y2).

Clock gates. The quiet tables of the top now sit behind ``phmm_clock_gate``
with their load conditions as enables and ``scan_en`` as test enable: the
pulse-cost working copy (reset or load), each of the two candidate sets,
each of the deframer's seven words, the well and tag of each of the 32
windows, the record's table slice (table writes), and in ``apb_clk`` the
APB write and committed sets. The groups of the first five modules were
proved to load in exactly the cycles they loaded before, with a latch model
of the gate. The record's table slice was gated after that proof, and only
the testbenches cover it. The crossing check of the whole sign-off takes
the committed set into the pulse-cost copy as qualified under its gate.

Hold at its cause. In T5 the tile's hold repair after global routing had
padded paths that already met its margin (``tile_hold_margin.rst``). The
tile's hold repairs now stop at the margin, and its ECO keeps 10 ps on the
routed wires. At the top, each SRAM's clock pin is taken from an earlier
point of its register tree, so that its inputs meet hold with the tree
(``sram_clock.rst``). The lead is bounded by the skew through the
hierarchy at SS, so ``u_entry_ram_1`` still needs some buffers.

Margins. The top's global route ended with gcell edges over the held-back
capacity in every layout from L3 on. They sat in the spine's bands beside
the entry SRAMs, where the rails' via stacks to every M5 strap and the
router's crosstalk buffers (42,881 at L13, which no limit asks for) took
the tracks. The rails now meet every other strap pair, and the top turns
the crosstalk buffering off (``top_congestion.rst``). The stage reports
now print each stage in the sign-off's two modes, so that the flow no
longer prints the -2.5 ns of paths that neither mode has.

The input ports' hold in flat timing at FF was not widened. Giving the link
and score inputs 40 ps, then 20 ps, of extra margin in the routed ECO put
1,102 and 889 hold buffers on them and left setup at -1.1 ps and +1.0 ps
(hold -0.1 ps); repairing 20 ps at global routing already left setup at
-17.8 ps. Their input delays (580 ps on the pulse link) leave them too
little room, so only the scan inputs keep their 40 ps, and the ports' flat
hold is recorded below as measured.

Two faults found on the way
---------------------------

The tile's whole sign-off with the changes above (T6a) failed IR: 1.12% on
VSS (7.8 mV, limit 0.8%) at the east end of the VSS rail along the north
edge, where T5 had 0.75%. Every other band of the tile stayed under
0.9 mV. That rail meets the M5 straps at two via stacks only (x = 0.3 and
48.9 um), because the straps stop short of the north-edge pins, and the
top row's cells drew their current along up to 50 um of it. Running the M5
straps to the die's edge (T6b) made it worse, 5.73%, since the extended
straps got no via at the edge and the stack at 48.9 um went too. T6 keeps
the grid of T5 and keeps the top row free of cells but its clock gates and
taps, and fills it at the end: 0.15% on VSS.

The top's first whole sign-off with the gated tables (L14) failed the clock
slew limit on 33 pins at every corner::

    fail slew/func/SS: 33 pins over; worst u_tile_10/clk 0.3799 ns (at most 0.3191),
      u_pulse_ring.g_window[14].u_gate_window.u_cell/CLK 0.3762 ns (at most 0.32)

The 32 window gates of the pulse ring hung on one tap with the two tile pins
of that column. A column with more than 16 gates now drives them through a
buffer of its own at their centre (column 2, 37 gates), and L15 passes the
slew limit. L15 then failed the skew through the hierarchy at SS, 143.1 ps
from ``u_entry_ram_1`` to ``u_pulse_ram_2``, because the SRAM clocks were
placed for hold alone. L16 keeps each SRAM clock within 80 ps of the latest
of the top's registers (``sram_clock.rst``).

Whole sign-off of T6 and L16
----------------------------

The tile T6 (1,444 s at 6 cores, beside the top's layout runs)::

   SIGNOFF PASS phmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27556 die_area_um2=8084.6 core_area_um2=8084.6 cell_area_um2=5314
            wire_length_um=2.2439e+05 power_mw=10.22 period_ns=1.0667 setup_slack_ns=0.062539
            hold_slack_ns=0.00791 timed_endpoints=34490 exceptions=2 excepted_endpoints=0

The top L16 (73 min at 12 cores, beside the project checks)::

   PASS  mutants      2 of 2 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 4361 s
   SIGNOFF PASS phmm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=35372 die_area_um2=2.1633e+05 core_area_um2=73578 cell_area_um2=9118
            wire_length_um=1.6555e+06 power_mw=222.91 period_ns=1.0667 setup_slack_ns=0.078819
            hold_slack_ns=0.003266 timed_endpoints=62312 exceptions=14 excepted_endpoints=2770

Both runs were made with ``--record``, so ``signoff.csv`` now holds T6's
and L16's figures. The top's mutant check catches 26 of 30 on the new RTL
and meets its bar, so its pending row was removed (``tb/KNOWN_MISSES.rst``).

Project checks on T6 and L16
----------------------------

Each was run by its make target on the layouts and the whole sign-off runs
above, in the four lanes that ``make signoff`` then used. Flat timing and
the clock check at SS were run again after the fix of their boundary
reading (``flat_boundary.rst``); both readings are given.

=====================================  ========  ====================================================
step                                   result    figure or note
=====================================  ========  ====================================================
equivalence (placed tile)              pass      equivalent, with scan_en held at 0
check-floorplan-final, tile and top    pass      13 and 14 checks; tile utilization 61.57% of the
                                                 core for the scan netlist
check-floorplan-bad, -bad-top          pass      fail on their listed rules, as they must
scan-shift-tile, scan-shift-top        pass      4 tile chains of 2,141 or 2,142 flops; 16 top chains
scan-shift-bad                         pass      all four cases fail on their chains
flat-timing, SS                        pass      setup +62.5 ps, hold +16.8 ps; after the
                                                 boundary fix hold +20.4 ps
flat-timing, FF                        FAIL      setup +254.4 ps; hold -3.6 ps on 30 endpoints
                                                 (-40.5 ps in total), all from the tiles'
                                                 rt_score outputs into the spine's score_data.
                                                 After the boundary fix: pass, setup
                                                 +245.5 ps, hold +3.3 ps (+14.2 ps across the
                                                 tile boundary)
flat-timing-bad                        pass      all six cases fail as they must (the seventh,
                                                 boundary_reread, came with the fix and
                                                 fails as it must)
clock-hierarchy, SS / TT / FF          pass      insertion 554.9 / 422.9 / 347.7 ps, skew
                                                 84.9 / 70.6 / 61.4 ps, 147,244 sinks; at SS
                                                 after the boundary fix 556.8 ps, 80.1 ps
clock-hierarchy-bad                    not run   started at 20:50 UTC and not ended when this
                                                 was written
stall-power                            pass      9.74%: 27.8 mW held in stall against 285.1 mW at
                                                 full load; SRAMs 15.9 mW apart
stall-power-bad                        pass      full-load activity in the stall: 100%, fails
slvt-share, slvt-share-bad             pass      6.21% (tile 6.58%, top 3.23%); bad case 33.89%
reset-xcheck, reset-xcheck-bad         pass      no unknown control output; planted fault fails
stall-latency, stall-latency-bad       pass      3 cycles in simulation; planted fault 5
reset-sweep, reset-sweep-bad           pass      13 runs; planted fault fails its run
handoff, handoff-bad                   pass      30 files and the manifest; both damaged files fail
=====================================  ========  ====================================================

Release 1.0 against these layouts
---------------------------------

Release 1.0 figures are those of ``release_1_0.rst`` (T5, L13). Hold
buffers and the power split come from ``make power-breakdown`` on both
pairs of whole sign-off runs, which counts the cells that hold repair named
(it counts 4,130 at the top of L13, where ``hold_at_cause.rst`` traced
4,025 to their pins). Workload power is at TT on each run's own activity.

=================================================  =====================  ====================
figure                                             release 1.0 (T5, L13)  T6, L16
=================================================  =====================  ====================
synthesized cells / registers, tile                27,638 / 8,661         27,556 / 8,565
synthesized cells / registers, top                 40,648 / 12,969        35,372 / 12,967
routed cells, tile / top                           31,143 / 111,032       30,509 / 60,620
cell area, tile / top (um2)                        5,400 / 13,345         5,314 / 9,118
hold buffers, tile / top                           1,095 / 4,130          595 / 4,988
hold buffers, 16 tiles and the top                 21,650                 14,508
workload power, tile (mW)                          10.06                  10.22
workload power, top cells / SRAMs (mW)             15.25 / 49.9           9.46 / 49.9
workload power, block (mW)                         226.2                  222.9
stall-held share of standard cells                 10.44%                 9.74%
SLVT share, overall (tile / top)                   6.86% (5.39 / 13.41)   6.21% (6.58 / 3.23)
tile setup at SS, func / shift (ps)                +63.9 / +5680.3        +62.5 / +5674.3
tile hold at FF, func / shift (ps)                 +11.7 / +11.7          +7.9 / +7.9
top setup at SS, func / shift (ps)                 +71.7 / +1285.5        +78.8 / +1256.8
top hold at FF, func / shift (ps)                  +9.4 / +9.4            +3.3 / +3.3
static IR drop, tile / top                         0.75% / 1.36%          0.15% / 1.39%
insertion, latest at SS / TT / FF (ps)             534.8 / 404.5 / 332.4  554.9 / 422.9 / 347.7
skew through the hierarchy, SS / TT / FF (ps)      71.2 / 56.5 / 49.5     84.9 / 70.6 / 61.4
flat timing, setup SS / hold SS (ps)               +63.9 / +26.5          +62.5 / +16.8
flat timing, setup FF / hold FF (ps)               +277.8 / +0.5          +254.4 / -3.6
global route, edges over after repair, tile / top  3 / 931                3 / 39
=================================================  =====================  ====================

What got worse, and why:

- The tile's workload power rose from 10.06 to 10.22 mW, all of it in its
  clock tree (578 to 643 buffers, 2.52 to 2.68 mW). A tile laid out with the
  TG change alone, before the top row was kept free, built 569 buffers with
  472 leaf buffers; with the top row blocked the tree took 544 leaf buffers.
  That is the price of the IR fix (0.75% to 0.15%). The TG flops saved
  almost no power, since the table's beats were already on gated clocks.
- The tile's hold at FF is +7.9 ps against +11.7 ps, because its repairs no
  longer pad past the 10 ps margin. Inside the tiles, flat timing still
  reads +9.8 ps at FF.
- Flat timing failed hold at FF by 3.6 ps on 30 paths from the tiles'
  ``rt_score`` outputs into the spine's ``score_data`` registers (L13:
  +0.5 ps on a link input, +13.1 ps across the tile boundary). The cause
  was the flat check's reading, which left the nets across the tiles'
  edges without their wires (``flat_boundary.rst``). With that fixed, the
  same layouts give +3.3 ps at FF (+14.2 ps across the boundary), and the
  row in ``signoff/pending`` was removed. Release 1.0's flat figures in the
  table came from the check before the fix and were not measured again,
  since that run's extraction is no longer kept.
- The top's hold buffers rose from 4,130 to 4,988. Those at the SRAM inputs
  fell from 2,472 to 961, but those between the top's own cells rose from
  400 to 1,617, into scan inputs from 487 to 907, after tile outputs from
  125 to 525, and before the output ports, which are now buffered, from 18
  to 358. The top does not stop its hold repair at its margin as the tile
  now does, and with 55 more clock gates its trees have more branches that
  part early. Which share of the rise is padding past the margin was not
  measured. The block as a whole carries 14,508 hold buffers against
  21,650.
- The top's worst hold at FF in the sign-off is +3.3 ps, on the APB write
  set from ``apb_pwdata``, whose registers now sit behind their clock gate.
- The skew through the hierarchy at SS rose from 71.2 to 84.9 ps, because
  the entry SRAMs are clocked ahead of the registers, within the window
  that keeps it under 100 ps. The latest insertion rose from 534.8 to
  554.9 ps: the tile's deeper tree puts its registers about 15 ps later
  behind their pin, and the top's roots are padded to them (balance pads
  171 to 314).
- The top's static drop rose from 1.36% to 1.39%, with its rails tapped at
  every other M5 strap pair.
- The tile's SLVT share rose from 5.39% to 6.58%, and its cause was not
  looked into. The overall share fell to 6.21% and the top's from 13.41% to
  3.23%, with about 45,700 fewer repair buffers at the top; which Vt those
  buffers had was not counted.

Not run, and open
-----------------

- Flat timing failed hold at FF by 3.6 ps (above) until its reading was
  fixed. The bad case of the clock through the hierarchy had not ended on
  these layouts when this was written.
- No release run (``signoff run --release``) and no uninterrupted ``make
  signoff`` on a clean checkout had been made of these layouts when this
  was written. Both levels' layouts were made from the committed flow, the
  tile at commit 4fc2286 and the top at f04f130, whose later changes touch
  only the top's files. ``release_1_1.rst`` records both runs, which
  rebuilt the same layouts.
- The top's hold repair does not stop at its margin yet; the tile's fix was
  not tried at the top, since flat timing of the ports relies on the
  padding (+0.5 ps at ``pulse_valid`` in L13).
- The input ports' hold margin in flat timing at FF was not widened (see
  Margins). On L16 the worst hold inside the top at FF, input ports
  included, is +3.3 ps (L13: +0.5 ps from ``pulse_valid``).
- About 40 markers remain at the top's global route, in the bands beside
  the entry SRAMs (``top_congestion.rst``).
- The six control survivors of the new mutant draw had no reading yet
  (they now have, in ``tb/KNOWN_MISSES.rst``).
- Registers that hold a constant were kept (design review Y2).
