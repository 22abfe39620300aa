Runs
====

Every run that decided something, failed ones too. Slacks are at SS (0.63 V,
100 C) with 5% derates and 32 ps setup uncertainty; placed figures use
estimated parasitics and ideal clocks, so hold is only indicative. The first
pass of both levels to GDS and sign-off is in ``tile_first_pass.rst`` and
``top_first_pass.rst``; its rows below are summaries (routed figures are the
layout's own extraction unless marked sign-off). ``handoff.rst`` records the
first hand-off of both levels' views, made from T4 and L11, and
``release_1_0.rst`` the release run R1.0: ``make signoff`` as one command on
a clean checkout of commit a410392, and the release run of each level.
``sram_clock.rst`` records C1, which clocks the SRAMs ahead of their input
registers (routed ECO, no sign-off). ``tile_hold_margin.rst`` and
``top_congestion.rst`` record the hold repair to its margin and the global
route's markers, and ``area_power_1_1.rst`` the layouts after release 1.0
(T6a to T6, L14 to L16) with their before-and-after table.
``release_1_1.rst`` records the release run R1.1: ``make signoff`` as one
command on a clean checkout of commit 46bdbaf, and the release run of each
level, with the before-and-after table against release 1.0.
``flat_boundary.rst`` records the fix of the flat checks' reading of the
nets across the tiles' edges: L16's flat hold at FF read -3.6 ps before it
and +3.3 ps after. ``result_room.rst`` records the scheduler's fix for a
lone discard, the removal of the tiles' early derate and the SRAM clock
window, with the layouts L17 and L18, and ``release_1_2.rst`` the release
run R1.2 on commit 72103ff. ``stall_latency.rst`` records the stall-latency
check counted from the scheduler's decision register (4 cycles), one stage
earlier than the count of 3 in the release records, and
``interface_ports.rst`` what was read and run for the interface figures
corrected after release 1.2.

======  ==========  ==================  ===========  =========  ========  ========  ========  ==================
run     level       stage reached       WNS (ps)     TNS (ps)   hold      overflow  DRC       area
======  ==========  ==================  ===========  =========  ========  ========  ========  ==================
S1      tile        synthesis           -29.7        -437.5     n/a       n/a       n/a       4,402 um2 cells
S1      top         synthesis           -17.8        -271.6     n/a       n/a       n/a       11,599 um2 cells
P1      tile        global placement    +101.9       0          -7.1      n/a       n/a       98.5 x 82.1 um
P1      top         global placement    -165.2       -9,570     +5.0      n/a       n/a       836.4 x 228.7 um
P2      top         global placement    -175.3       -5,034     -5.4      n/a       n/a       836.4 x 228.7 um
P3      top         global placement    -67.1        -111.4     +17.6     n/a       n/a       836.4 x 228.7 um
P4      top         global placement    +8.2         0          +13.7     n/a       n/a       836.4 x 228.7 um
T1      tile        GDS                 +44.3        0          +9.2      0         9         5,570 um2 cells
T2      tile        sign-off            +59.0        0          +6.8      0         0         sign-off FAIL: ir
T3      tile        sign-off            +62.6        0          +6.6      0         0         SIGNOFF PASS
T4      tile        sign-off            +55.2        0          +7.7      0         0         SIGNOFF PASS
L1      top         clock tree          -152.3       -2,419     +4.6      n/a       n/a       836.4 x 228.7 um
L2      top         global route        failed       n/a        n/a       711%      n/a       836.4 x 228.7 um
L3      top         global route        -249.5       -59,049    +4.3      33,112    n/a       836.4 x 258.7 um
L4      top         global route        -141.0       -382       +11.3     yes       n/a       836.4 x 258.7 um
L5      top         detailed route      -21.6        -40        -4.3      yes       12,216    836.4 x 258.7 um
L6      top         detailed route      -63.6        -992       +5.5      yes       815       836.4 x 258.7 um
L7      top         detailed route      +35.2        0          +5.3      yes       266       836.4 x 258.7 um
L8      top         detailed route      +12.6        0          +4.9      yes       270       836.4 x 258.7 um
L9      top         GDS                 -240.8       -11,858    +8.8      yes       56        836.4 x 258.7 um
L10     top         GDS                 +54.1        0          +6.7      1,231     56        836.4 x 258.7 um
L11     top         sign-off            +44.8        0          +3.8      yes       0         sign-off OPEN: mutants, drc
T5      tile        sign-off            +63.9        0          +11.7     0         0         SIGNOFF PASS
L12     top         GDS                 +71.7        0          +4.9      yes       0         flat hold -8.0 ps at FF
L13     top         sign-off            +71.7        0          +9.4      931       0         deck cut by time-out
R1.0    tile        release             +63.9        0          +11.7     0         0         SIGNOFF PASS (T5)
R1.0    top         release             +71.7        0          +9.4      931       0         sign-off OPEN: mutants (L13)
G1      top         fillers             +22.7        0          +9.0      535       0         836.4 x 258.7 um
G2      top         fillers             +71.8        0          +9.6      61        0         836.4 x 258.7 um
G3      top         fillers             +41.5        0          +13.0     111       0         sign-off +35.7 / +12.9
C1      top         routed ECO          +66.3        0          +9.3      yes       0         SRAM clocks ahead, 329 SRAM hold buffers
T6a     tile        sign-off            +72.9        0          +9.7      not kept  0         sign-off FAIL: ir 1.12%
T6b     tile        sign-off            +54.1        0          +9.1      not kept  0         sign-off FAIL: ir 5.73%
T6      tile        sign-off            +62.5        0          +7.9      3         0         SIGNOFF PASS
L14     top         sign-off            +28.9        0          +13.0     not kept  0         stopped: clock slew 0.38 ns
L15     top         sign-off            +71.5        0          +13.1     not kept  0         flat clock skew 143.1 ps
L16     top         sign-off            +78.8        0          +3.3      39        0         SIGNOFF PASS; flat hold +3.3 ps
R1.1    tile        release             +62.5        0          +7.9      3         0         SIGNOFF PASS (T6)
R1.1    top         release             +78.8        0          +3.3      39        0         SIGNOFF PASS (L16)
L17     top         sign-off            +68.0        0          +2.3      53        0         flat clock skew 100.8 ps
L18     top         sign-off            +86.9        0          +0.8      84        0         SIGNOFF PASS; flat skew 84.6 ps
R1.2    tile        release             +62.5        0          +7.9      3         0         SIGNOFF PASS (T6)
R1.2    top         release             +86.9        0          +0.8      84        0         SIGNOFF PASS (L18)
======  ==========  ==================  ===========  =========  ========  ========  ========  ==================

T4 is the tile with its M6 band on the pin edge (commit 4a37644), which L9
reads. L11's whole sign-off stays open only on the items in
``signoff/pending`` (the top's mutant bar and the kit's deck inside the
pulse SRAMs' abstract). The overflow column counts the gcell edges over
the capacity that the global router holds back, at the end of the global
route stage. "yes" stands where that stage's log is lost, and every such run
ended global routing with edges over that capacity, which the detailed
router then resolved. ``top_congestion.rst`` has the counts of each global
route, where they sit and the layouts G1 to G3, which take out two of
their causes (G3 is the one to carry on).

RTL freeze
----------

The RTL is frozen at commit 35f73be, which gave the core reset its third
stage after layout run L5. T4 and L11 were made from that RTL. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded here with the run that shows it.

Release 1.1 changes the RTL twice, with no change at any port. The tile
keeps TG only for its four homopolymer contexts, because the band cell adds
the merge cost nowhere else (design review W5: 96 flops a tile that the
synthesis could not drop, ``closure.rst``). The top's quiet tables (the
pulse-cost working copy, the candidate sets and words, the window tags, the
APB write and committed sets and the record's table slice) get clock gates
with their load conditions as enables, because the power breakdown of
release 1.0's sign-off run put about 6.5 mW of the top's 15 mW of
standard-cell power into their clocks (``area_power_1_1.rst``). Both
changes were reviewed before they were made (design review X1, Y1, Y2).

Release 1.2 changes the scheduler once (commit ed481ae), because two new
runs of the top bench, ``lost_set_room`` and ``lost_set_held``, failed on
the RTL before it: a set discarded alone in the cycle after a job's first
step took the result stage's last place as well, and the oldest job lost
its last score word (``result_room.rst``).

Sign-off figures
----------------

``signoff.csv`` is generated: the sign-off command writes each level's main
figures into it on a run with ``--record`` (now T6 and L18, from the
whole runs of R1.2), and its record check compares every later run with
them.

S1, first synthesis
-------------------

``first_synthesis.rst`` has the counts per unit. The tile came to 27,638 cells
(27,454 after the first timing changes), near the estimate of 26,000, with a
band of 12, the widest that the entry SRAMs allow. The top's own logic came to
36,196 cells, 2.4 times the estimate, mostly in the two configuration register
sets. The synthesis timing estimate was read only as a guide.

P1, first placement of both levels
----------------------------------

Made from the working tree that became commit f0d4865. The tile met the clock
with 102 ps to spare; its worst paths run through a band cell's stage 1. The
top missed by 165 ps, and all ten worst paths lay inside the result stage::

    Startpoint: u_result.stage_best[16]
    Endpoint:   u_result.word_data[16]         slack -165.2

The second half of the sixteen-way minimum was a tree of compares and selects
30 gates deep, with no long wire on it. Commit 47bd247 replaced it with a
pairwise compare of the eight survivors and a one-hot pick, which kept the
latency of three cycles; the result stage's worst placed path became +14 ps.

P2, the record build
--------------------

With the result stage mended, the top missed by 175 ps in the scheduler's
record build: a four-way select of the committed transition table, and the
entry look-up (slot arithmetic, decode, well select, 24-way select and the
renormalizing subtract) in one cycle each::

    Startpoint: u_scheduler.u_record_build.table_beat_q[1]
    Endpoint:   u_scheduler.u_record_build.rec_data[177]   slack -175.3

The report also held scan_en paths at the functional period with scan_en free,
a mode that does not exist. Commit 84b9887 registers the table slice a cycle
earlier and moves the entry look-up into registered outputs of the entry-column
unit; commit e5ef34c reports only the functional and shift modes. The record
stream and every score word were compared cycle by cycle between the old and
new RTL over all eight bench runs and found equal.

P3, after the record build
--------------------------

The functional WNS is -67.1 ps, 1.3 ps beyond the goal of -53 ps, and the shift
mode has +831 ps. The two failing paths go from a tile's last scan flop to a
top ``scan_out`` port at the middle of the south edge, because each top chain
ends on a tile chain::

    Startpoint: u_tile_8/scan_out[3]
    Endpoint:   scan_out[8]                     slack -67.1

The specification's limits put a 40% output delay on the scan ports in every
mode, so the fix is in the chain order.

P4, chains ending near their ports
----------------------------------

Each top chain now ends on two of the ``clk`` flops nearest the ``scan_out``
pins, after its tile chains and its ``apb_clk`` flops. That alone gave
-58.7 ps, with the worst path now from the core reset synchronizer through the
scan-bypass gate to ``pulse_ready``. The first timing repair in placement had
stopped at a ``scan_en`` path that it could not mend, because it runs with
``scan_en`` free so that shift paths get repaired too; a second repair with
``scan_en`` held at 0 found nine failing functional endpoints and closed them.

===========================  ==========  ==========  =========  =========
run                          func WNS    func TNS    hold       shift WNS
===========================  ==========  ==========  =========  =========
P3                           -67.1       -111.4      +17.6      +831.1
chains re-stitched           -58.7       -219.2      +13.7      +643.0
P4, with the second repair   +8.2        0           +13.7      +788.7
===========================  ==========  ==========  =========  =========

The worst functional path is now in the scheduler's job matching
(``claim_q`` to ``match_bad_q``, +8.2 ps), then the result stage (+13.4 ps).
The margin is thin and rests on one placement, so clock tree and routing will
need more. Every ``scan_out`` port has at least +261 ps.

Pictures
--------

``phmm_tile_final.png`` and ``phmm_top_final.png`` are generated the same way
from the final DEFs of T5 and L13
(``make BLOCK=phmm_top build/phmm_top/final.png``, scaled to 1,200 pixels).

Picture
-------

``phmm_top_place.png`` is generated: ``make picture BLOCK=phmm_top`` draws
the placed top at 7,000 pixels, and ImageMagick scales it to 1,200
(``convert build/phmm_top/place.png -resize 1200x runs/phmm_top_place.png``).
