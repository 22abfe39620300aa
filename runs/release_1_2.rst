Release 1.2
===========

Release 1.2 is made from commit 72103ff. It mends release 1.1's loss of
score words when a candidate set discarded alone came in the cycle after a
job's first step, and lays out the top again as L18 with the tiles' early
derate removed and the SRAM clock window counting the tiles' registers
(``result_room.rst``). The tile's RTL, constraints and flow are those of
release 1.1, and its layout is T6 again: the rebuilt final DEF is byte for
byte T6's (MD5 98c74f7b...). L18's final DEF (MD5 b1ce7c03...) is the one
that the layout flow made from the same files in the working tree before
the commit. The commits after 72103ff change only the run records, the
integration notes, the layout picture and the README.

The command
-----------

A fresh clone of the repository, with ``build/`` an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record

from 09:26 to 10:38 UTC on 2026-12-26 (1 h 12 min). It ended with ``make
signoff: every step passed`` and exit 0. Each whole sign-off ran with 14
cores, the layout steps with 8 threads, and the project checks in five
lanes. The tile's release run (09:47 to 09:59, 4 cores) ran beside the
top's layout, and the top's release run (10:07 to 11:14, 6 cores) beside
the project checks. One CI run of commit 380d3e3 (10:42 to 10:51, passed,
12 of 12 steps) ran beside the top's release run. None of the steps of
``make signoff`` was restarted.

Outcome:

- ``make signoff``: every step passed. Both whole sign-offs give ``SIGNOFF
  PASS``, and every project check passes and fails its bad cases as it
  must.
- Release runs: the tile and the top both give ``SIGNOFF PASS``.

Whole sign-off of each level
----------------------------

Both whole runs used version 1.6d of the sign-off command and wrote their
figures into ``signoff.csv``. The tile's figures are T6's as before, and
the top's row now holds L18's.

The tile, T6 (362 s for its longest check)::

   SIGNOFF PASS phmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27556 die_area_um2=8084.6 core_area_um2=8084.6 cell_area_um2=5314
            wire_length_um=2.2439e+05 power_mw=10.22 period_ns=1.0667 setup_slack_ns=0.062539
            hold_slack_ns=0.00791 timed_endpoints=34490 exceptions=2 excepted_endpoints=0

The top, L18 (1,680 s, the deck the last check to end)::

   PASS  mutants      2 of 2 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1680 s
   SIGNOFF PASS phmm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=35482 die_area_um2=2.1633e+05 core_area_um2=73578 cell_area_um2=9327.8
            wire_length_um=1.6677e+06 power_mw=222.95 period_ns=1.0667 setup_slack_ns=0.086929
            hold_slack_ns=0.000763 timed_endpoints=62304 exceptions=14 excepted_endpoints=2770

The mutant check catches 26 of 30 over all modules (bar 26) and 14 of 20 in
control logic (bar 14) on the top, with the same survivors as release 1.1
(``tb/KNOWN_MISSES.rst``), and 26 of 30 and 18 of 20 on the tile. The top's
bench now has eleven runs.

The release runs
----------------

``signoff run --release`` ran on each level in the same checkout, each with
an output folder of its own, so that the project checks kept reading the
whole runs' extraction.

The tile (``-j 4``, 12 min)::

   SIGNOFF PASS phmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (``-j 6``, 1 h 6 min)::

   PASS  mutants      2 of 2 items passed, 2499 s
   PASS  drc          3 of 3 items passed, 3977 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS phmm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares each figure with the row that the whole run had
just written (within 2%), and at the release bars nothing may be open: the
pending list is empty, so no row was judged.

Project checks
--------------

Each step of ``make signoff`` after the two whole runs:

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
stall-latency, stall-latency-bad       pass      3 cycles in simulation; planted fault 5
reset-sweep, reset-sweep-bad           pass      13 runs; planted fault fails its run
handoff, handoff-bad                   pass      30 files and the manifest; both damaged files fail
flat-timing, SS                        pass      setup +62.5 ps, hold +17.4 ps (across the tile
                                                 boundary +206.7 / +70.1 ps)
flat-timing, FF                        pass      setup +261.5 ps, hold +0.8 ps (across the tile
                                                 boundary +330.9 / +33.3 ps); every boundary net
                                                 carries both halves' wire capacitance
clock-hierarchy                        pass      insertion 568.5 / 443.3 / 374.0 ps, skew 84.6 /
                                                 76.5 / 73.3 ps at SS / TT / FF
clock-hierarchy-bad                    pass      the added clock chain fails
flat-timing-bad                        pass      all seven cases fail as they must
stall-power, stall-power-bad           pass      9.75% (27.8 of 285.2 mW in cells); bad case fails
slvt-share, slvt-share-bad             pass      6.35% (tile 6.58%, top 4.54%); bad case fails
=====================================  ========  ====================================================

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of ``release_1_1.rst`` (T6, L16). Hold
buffers come from ``make power-breakdown`` on the whole sign-off runs.
Workload power is at TT on each run's own activity. The tile's figures
are unchanged and left out.

=================================================  =====================  =====================
figure                                             release 1.1 (T6, L16)  release 1.2 (T6, L18)
=================================================  =====================  =====================
synthesized cells / registers, top                 35,372 / 12,967        35,482 / 12,967
routed cells, top                                  60,620                 61,648
cell area, top (um2)                               9,118                  9,328
hold buffers, top (into SRAM inputs)               4,988 (not counted)    5,618 (1,689)
hold buffers, 16 tiles and the top                 14,508                 15,138
workload power, block (mW)                         222.9                  223.0
stall-held share of standard cells                 9.74%                  9.75%
SLVT share, overall (tile / top)                   6.21% (6.58 / 3.23)    6.35% (6.58 / 4.54)
top setup at SS, func (ps)                         +78.8                  +86.9
top hold at FF, func (ps)                          +3.3                   +0.8
static IR drop, top                                1.39%                  1.36%
insertion, latest at SS / TT / FF (ps)             556.8 / 431.2 / 363.6  568.5 / 443.3 / 374.0
skew through the hierarchy, SS / TT / FF (ps)      80.1 / 71.7 / 69.8     84.6 / 76.5 / 73.3
flat timing, setup SS / hold SS (ps)               +62.5 / +20.4          +62.5 / +17.4
flat timing, setup FF / hold FF (ps)               +245.5 / +3.3          +261.5 / +0.8
flat hold across the tiles' edges, FF (ps)         +14.2                  +33.3
global route, edges over after repair, top         39                     84
=================================================  =====================  =====================

What got worse, and why:

- The top's hold buffers rose by 630 and its cell area by 210 um2.
  ``u_entry_ram_1`` is now clocked one net lower in its tree (536.9 ps at
  SS in the clock tree stage, hold -22.3 ps at FF before repair), because
  the net above it lies before the window that now counts the tiles'
  registers. The hold buffers into SRAM inputs went from 284 on L17 to
  1,689 on L18, which we take to come mostly from that move; their split
  between the SRAMs was not counted, and release 1.1's count of them was
  not kept.
- The top's hold at FF is +0.8 ps, against +3.3 ps, on the same kind of
  path as before: ``apb_pwdata[11]`` into the APB write set. The routed
  repair gives those inputs its 2 ps margin, which the sign-off's reading
  takes 1 ps below the layout's own.
- Insertion and skew through the hierarchy rose by 3 to 12 ps. The latest
  sink is now a tile register, and the earliest too, where on L16 an
  entry SRAM was the earliest.
- The top's SLVT share rose from 3.23% to 4.54%, and the global route left
  more edges over the held capacity. Neither was looked into.

Against the README
------------------

The README's targets table gives this release's figures, each naming
release 1.2. Nothing in it differs from the whole runs of T6 and L18 and
the project checks above.

Still open after the release, each stated in the README and the
integration notes: the typical-only SRAM models under every timing figure
of the top, the IR drop with the chip's bumps, the shift mode in OpenSTA,
the top's hold repair past its margin, mutant 102 of the top's control
draw, and the result stage giving up a job's place at the score word
register rather than when its last word has been taken (read from the
RTL, not tested).
