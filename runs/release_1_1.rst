Release 1.1
===========

Release 1.1 is made from commit 46bdbaf. It is the block's area and power
release: the tile stores TG only where the recurrence reads it, the top's
quiet tables sit behind clock gates, and the hold buffers, rails and repair
settings of both levels were taken to their causes
(``area_power_1_1.rst``). The function at the ports is that of release 1.0,
and the testbench, the reference model and the tile's cases are the locked
ones. The commits after 46bdbaf change only the run records, the
integration notes, ``tb/KNOWN_MISSES.rst``, the layout pictures and the
README.
The layouts are the tile's T6 and the top's L16 again: the rebuilt final
DEFs of both levels are byte for byte those of T6 and L16 (MD5 98c74f7b...
and d08b7620...).

The command
-----------

A fresh clone of the repository, with ``build/`` an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record

from 22:06 on 2026-12-25 to 00:45 UTC on 2026-12-26 (2 h 39 min). It ended
with ``make signoff: every step passed`` and exit 0. Each whole sign-off ran
with 14 cores, the layout steps with 8 threads, and the project checks in
five lanes. Other runs shared the machine: the tile's release run (22:20 to
22:44, 6 cores) beside the top's layout and the start of its whole sign-off,
one CI run of commit 0053caf (22:52 to 23:12, passed, 12 of 12 steps), and
the top's release run (23:42 to 01:37, 6 cores) beside the project
checks. None of the steps of ``make signoff`` was restarted.

Outcome:

- ``make signoff``: every step passed. Both whole sign-offs give ``SIGNOFF
  PASS``, and every project check passes and fails its bad cases as it
  must.
- Release runs: the tile and the top both give ``SIGNOFF PASS``.

So release 1.1 signs off both levels, where release 1.0 signed off only
the tile.

Whole sign-off of each level
----------------------------

Both whole runs used version 1.6d of the sign-off command. Their figures
equal those that T6's and L16's earlier whole runs had written, so
``signoff.csv`` did not change.

The tile, T6 (591 s for its longest check)::

   SIGNOFF PASS phmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27556 die_area_um2=8084.6 core_area_um2=8084.6 cell_area_um2=5314
            wire_length_um=2.2439e+05 power_mw=10.22 period_ns=1.0667 setup_slack_ns=0.062539
            hold_slack_ns=0.00791 timed_endpoints=34490 exceptions=2 excepted_endpoints=0

The top, L16 (4,112 s, the deck the last check to end)::

   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 4112 s
   SIGNOFF PASS phmm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=35372 die_area_um2=2.1633e+05 core_area_um2=73578 cell_area_um2=9118
            wire_length_um=1.6555e+06 power_mw=222.91 period_ns=1.0667 setup_slack_ns=0.078819
            hold_slack_ns=0.003266 timed_endpoints=62312 exceptions=14 excepted_endpoints=2770

The mutant check catches 26 of 30 over all modules (bar 26) and 14 of 20 in
control logic (bar 14) on the top, with the same survivors as L16's
earlier run (``tb/KNOWN_MISSES.rst``), and 26 of 30 and 18 of 20 on the
tile.

The release runs
----------------

``signoff run --release`` ran on each level in the same checkout, each with
an output folder of its own, so that the project checks kept reading the
whole runs' extraction.

The tile (``-j 6``, 23 min)::

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS phmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (``-j 6``, 1 h 55 min)::

   PASS  mutants      2 of 2 items passed, 3908 s
   PASS  drc          3 of 3 items passed, 6861 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phmm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares each figure with the row that the whole run had
just written (within 2%), and at the release bars nothing may be open: the
pending list is empty, so no row was judged.

Project checks
--------------

Each step of ``make signoff`` after the two whole runs, by lane:

=====================================  ========  ====================================================
step                                   result    figure or note
=====================================  ========  ====================================================
equivalence (placed tile)              pass      equivalent, with scan_en held at 0
check-floorplan-final, tile            pass      13 checks; utilization 61.57% of the core for the
                                                 scan netlist
check-floorplan-final, top             pass      14 checks; widest channel between tiles 6.05 um
check-floorplan-bad, -bad-top          pass      fail on their listed rules, as they must
scan-shift-tile, scan-shift-top        pass      4 tile chains of 2,141 or 2,142 flops; 16 top chains
                                                 (29,685 shift cycles)
scan-shift-bad                         pass      all four cases fail on their chains
reset-xcheck, reset-xcheck-bad         pass      no unknown control output; planted fault fails
stall-latency, stall-latency-bad       pass      3 cycles (drain 6) in simulation; planted fault 5
reset-sweep, reset-sweep-bad           pass      13 runs; planted fault fails its run
handoff, handoff-bad                   pass      30 files and the manifest; both damaged files fail
flat-timing, SS                        pass      setup +62.5 ps, hold +20.4 ps (across the tile
                                                 boundary +193.7 / +43.3 ps)
flat-timing, FF                        pass      setup +245.5 ps, hold +3.3 ps (across the tile
                                                 boundary +357.3 / +14.2 ps); every boundary net
                                                 carries both halves' wire capacitance
clock-hierarchy-bad                    pass      the added clock chain fails
flat-timing-bad                        pass      all seven cases fail as they must
clock-hierarchy, SS / TT / FF          pass      insertion 556.8 / 431.2 / 363.6 ps, skew
                                                 80.1 / 71.7 / 69.8 ps, 147,244 sinks
stall-power                            pass      9.74%: 27.8 mW held in stall against 285.1 mW at
                                                 full load, standard cells at TT on the sign-off's
                                                 extraction; SRAMs 15.9 mW apart
stall-power-bad                        pass      full-load activity in the stall: 100%, fails
slvt-share, slvt-share-bad             pass      6.21% (tile 6.58%, top 3.23%); bad case 33.89%
=====================================  ========  ====================================================

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of ``release_1_0.rst`` (T5, L13). Hold
buffers come from ``make power-breakdown`` on each release's whole
sign-off runs (run again on this build after ``make signoff``). Workload
power is at TT on each run's own activity.

=================================================  =====================  =====================
figure                                             release 1.0 (T5, L13)  release 1.1 (T6, L16)
=================================================  =====================  =====================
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
insertion, latest at SS / TT / FF (ps)             534.8 / 404.5 / 332.4  556.8 / 431.2 / 363.6
skew through the hierarchy, SS / TT / FF (ps)      71.2 / 56.5 / 49.5     80.1 / 71.7 / 69.8
flat timing, setup SS / hold SS (ps)               +63.9 / +26.5          +62.5 / +20.4
flat timing, setup FF / hold FF (ps)               +277.8 / +0.5          +245.5 / +3.3
global route, edges over after repair, tile / top  3 / 931                3 / 39
=================================================  =====================  =====================

Release 1.0's insertion, skew and flat timing were read by the flat checks
before their fix, which left the nets across the tiles' edges without
their wires (``flat_boundary.rst``). Release 1.0's extraction is no longer
kept, so those figures were not measured again; on L16 the fix moved the
latest insertion at SS by +1.9 ps, its skew by -4.8 ps and flat hold at FF
by +6.9 ps.

Every figure that got worse stays within its limit, and
``area_power_1_1.rst`` explains each. In short:

- The tile's power (+0.16 mW) and clock buffers rose with its top row kept
  free of cells, the price of its IR drop falling from 0.75% to 0.15%.
- The tile's hold at FF (+7.9 ps) is thinner because its repair now stops
  at its margin. The top's (+3.3 ps) now ends in the APB write set from
  ``apb_pwdata``, whose registers sit behind their new clock gate.
- The top's hold buffers rose from 4,130 to 4,988 while the block's fell
  from 21,650 to 14,508. The top does not stop its hold repair at its
  margin, and how much of the rise is padding was not measured.
- Insertion and skew through the hierarchy rose because the SRAMs are
  clocked ahead of their registers, within an 80 ps window of the latest
  register (``sram_clock.rst``).
- The tile's SLVT share rose from 5.39% to 6.58%, which was not looked
  into; the block's share fell.
- Flat setup at FF fell from +277.8 to +245.5 ps, 8.9 ps of it from the
  boundary wires that the fixed check now counts, and flat hold at SS from
  +26.5 to +20.4 ps. The rest of both changes was not traced.

Against the README
------------------

The README's targets table now gives this release's figures, each naming
release 1.1. Nothing in it differs from the whole runs of T6 and L16 and
the project checks that ``area_power_1_1.rst`` and ``flat_boundary.rst``
record on the same layouts.

Still open after the release, each stated in the README and the
integration notes: the typical-only SRAM models under every timing figure
of the top, the IR drop with the chip's bumps, the shift mode that OpenSTA
cannot time with the hand-off SDC, the hand-off SPEF's higher wire
capacitance than the sign-off's extraction (last measured on L11 and T4),
the layout's 5% early derate on the tiles' arcs whose reason came from the
flat reading before its fix, the top's hold repair past its margin, and
mutant 102, which the bench's APB reset run makes but does not judge
(``tb/KNOWN_MISSES.rst``).
