Release 1.0
===========

Release 1.0 is made from commit a410392. Its figures come from one
uninterrupted ``make signoff`` on a clean checkout of that commit, followed
by the sign-off command's release run of each level on the same build. The
layouts are the tile's T5 and the top's L13 again: the rebuilt final DEFs of
both levels are byte for byte those of T5 and L13 (same checksums), so the
flow repeated exactly from the committed files.

The command
-----------

A fresh clone of the repository, with ``build/`` an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record

from 06:02 to 11:08 UTC on 2026-12-25 (5 h 6 min). It ended with ``make
signoff: every step passed`` and exit 0. ``--record`` makes each level's
whole sign-off write its figures into ``runs/signoff.csv``, which the
release runs then compare against. Each whole sign-off ran with 14 cores
(``SIGNOFF_JOBS``); the layout steps ran with 8 threads as always. Three
other runs shared the machine: the tile's release run (06:28 to 06:44, 6
cores) beside the end of the top's layout steps and the start of its whole
sign-off, the top's release run (07:34 to 08:41, 10 cores) beside the first
project checks, and one CI run of the same commit (08:41 to 08:53, passed,
12 of 12 steps) beside ``flat-timing-bad``. None of the steps of ``make
signoff`` was restarted.

Outcome:

- ``make signoff``: every step passed. The tile's whole sign-off gives
  ``SIGNOFF PASS``, the top's ``SIGNOFF OPEN`` on the mutant row of
  ``signoff/pending`` (the make step counts that as passed, since the
  command ends with 0 when every miss is listed), and every project check
  passes and fails its bad cases as it must.
- Release runs: the tile gives ``SIGNOFF PASS``; the top gives ``SIGNOFF
  FAIL`` on the mutant bar alone.

So release 1.0 signs off the tile and not the top.

Whole sign-off of each level
----------------------------

Both whole runs used version 1.6d of the sign-off command.

The tile, T5 (751 s)::

   SIGNOFF PASS phmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27638 die_area_um2=8084.6 core_area_um2=8084.6 cell_area_um2=5400.2
            wire_length_um=2.2521e+05 power_mw=10.061 period_ns=1.0667 setup_slack_ns=0.063877
            hold_slack_ns=0.011721 timed_endpoints=34874 exceptions=2 excepted_endpoints=0

Record is not applicable because the run wrote its figures; they are the
same as the row that T5's earlier run had written, so ``signoff.csv`` did
not change for the tile.

The top, L13 (3451 s, the deck the last check to end)::

   OPEN  mutants      1 of 2 items passed, 1054 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3451 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 437 of the die's 2184 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN phmm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=40648 die_area_um2=2.1633e+05 core_area_um2=73578 cell_area_um2=13345
            wire_length_um=1.8057e+06 power_mw=226.15 period_ns=1.0667 setup_slack_ns=0.07172
            hold_slack_ns=0.009362 timed_endpoints=62206 exceptions=14 excepted_endpoints=2770

This is the first whole run of L13 that ended: the earlier one stopped at
its two-hour time-out inside the deck (``closure.rst``). Levels and goals
now passed on L13 as well, and its figures replaced L11's in
``signoff.csv``. The survivors are the same five (9, 12, 14, 18 and 21) as
in every run of this draw; the row in ``signoff/pending`` stands, with the
third attempt that it names.

Figures of both runs, as the reports give them:

=====================================  ===================  ===================
figure                                 tile T5              top L13
=====================================  ===================  ===================
setup at SS, func                      +63.9 ps             +71.7 ps
hold at FF, func                       +11.7 ps             +9.4 ps
hold at SS, func and shift             +29.2 ps             +26.5 ps
static IR drop, VDD / VSS              0.13% / 0.75%        1.36% / 1.33%
clock slew at TT                       25.3 ps              23.7 ps
port skew of clk at SS (limit 53.3)    4.1 ps               29.2 ps
power on the workload, TT              10.06 mW             226.2 mW
synthesized cells (sign-off's count)   27,638               40,648
=====================================  ===================  ===================

The release runs
----------------

``signoff run --release`` ran on each level in the same checkout, each with
an output folder of its own, so that the project checks kept reading the
whole runs' extraction.

The tile (``-j 6``, 15 min 52 s)::

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS phmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (``-j 10``, 66 min 51 s)::

   FAIL  mutants      1 of 2 items passed, 1786 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL phmm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

At a release an open row fails, so the top's mutant bar, open in the whole
run, is a failure there. Every other check of the top passed at the release
bars, record included (its 20 figures within 2% of those the whole run had
just written). The tile passes its release bars.

Project checks
--------------

Each step of ``make signoff`` after the two whole runs, in its order:

=====================================  ========  ====================================================
step                                   result    figure or note
=====================================  ========  ====================================================
equivalence (placed tile)              pass      equivalent, with scan_en held at 0
check-floorplan-final, tile            pass      13 checks; utilization 62.09% of the core for the
                                                 scan netlist
check-floorplan-final, top             pass      14 checks; widest channel between tiles 6.05 um
check-floorplan-bad, -bad-top          pass      fail on their listed rules, as they must
scan-shift-tile, scan-shift-top        pass      4 tile chains of 2,165 or 2,166 flops; 16 top chains
scan-shift-bad                         pass      all four cases fail on their chains
flat-timing, SS                        pass      setup +63.9 ps, hold +26.5 ps
flat-timing, FF                        pass      setup +277.8 ps, hold +0.5 ps (across the tile
                                                 boundary +13.1 ps)
flat-timing-bad                        pass      all six cases fail as they must
clock-hierarchy, SS / TT / FF          pass      insertion 534.8 / 404.5 / 332.4 ps, skew
                                                 71.2 / 56.5 / 49.5 ps, 148,782 sinks
clock-hierarchy-bad                    pass      the added clock chain fails
stall-power                            pass      10.44%: 30.3 mW held in stall against 290.4 mW at
                                                 full load, standard cells at TT on the sign-off's
                                                 extraction; SRAMs 15.9 mW apart
stall-power-bad                        pass      full-load activity in the stall: 100%, fails
slvt-share, slvt-share-bad             pass      6.86% (tile 5.39%, top 13.41%); bad case 32.67%
reset-xcheck, reset-xcheck-bad         pass      no unknown control output; planted fault fails
stall-latency, stall-latency-bad       pass      3 cycles (drain 6) in simulation; planted fault 5
reset-sweep, reset-sweep-bad           pass      13 runs, 168 s; planted fault fails its run
handoff, handoff-bad                   pass      30 files and the manifest; both damaged files fail
=====================================  ========  ====================================================

These are the same results as the separate runs of the same targets on T5
and L13 (``closure.rst``), except that the reset sweep took 168 s here
against 378 s there, on a less loaded machine.

Against the README
------------------

Every figure in the README's targets table was taken from this release and
names it. Against the README as it stood before (figures of the separate
runs on T5 and L13), nothing moved but three entries:

- The top's synthesized cells are now given as the sign-off's count,
  40,648; the synthesis log's own count of the same netlist is 40,670,
  which also counts the buffers that it leaves to layout.
- The tile's utilization reads 62.09% in the floorplan check on the routed
  tile. The README's 62.3% dated from its first version, and no recorded
  run was found that gives it.
- The top's figures in ``signoff.csv`` are now L13's in place of L11's,
  since this is the first whole run of L13 that ended.

Still open after the release, each stated in the README and in the
integration notes: the top's mutant bar (25 of 30 against 26), the thin
hold margin at FF on the top's link input ports in flat timing (+0.5 ps at
``pulse_valid``, +2.7 ps at ``cand_valid``), the hand-off SPEF's higher
wire capacitance than the sign-off's extraction, the shift mode that
OpenSTA cannot time with the hand-off SDC, the typical-only SRAM models
under every timing figure of the top, and the 96 unread TG flops a tile.
The reset sweep's second APB reset inside a copy has no planted fault of
its own; its one planted fault removes the APB reset's hold on the copy
request.
