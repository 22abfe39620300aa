Tile, first pass to GDS
=======================

The tile went from its placed database through the clock tree, global and
detailed routing, the routed ECO stage and fillers to GDS, and then through
four whole sign-off runs. The third and fourth (T3, T4) say ``SIGNOFF PASS``.

==  ==================================================  ==========  ========  ==========  ==========  =====================
run what changed                                        setup (ps)  hold      DRC         IR drop     sign-off
==  ==================================================  ==========  ========  ==========  ==========  =====================
T1  first route                                         +44.3       +9.2      9           not run     not run
T2  pins kept clear of the M5 straps, inputs buffered   +59.0       +6.8      0           1.47% VSS   FAIL: ir
T3  strap pitches halved (M5 2.7 um, M6 5.4 um)         +62.6       +6.6      0           within      PASS
T4  M6 pairs from 0.2 um, M6 band on the pin edge       +55.2       +7.7      0           within      PASS
==  ==================================================  ==========  ========  ==========  ==========  =====================

Setup and hold of T1 are the layout's own extraction; those of T2 and T3 are
the sign-off command's (SS for setup, FF for hold, both modes). T2, T3 and T4
were made from the working trees that became commits fc9b786, 8f84848 and
4a37644.

T1, pins beside the straps
--------------------------

The router left nine spacing violations, each between an M5 pin on the north
edge and a VDD strap::

    violation type: Metal Spacing
        srcs: net:bc_data[3] net:VDD
        bbox = (5.8560, 81.8280) - (5.8800, 81.8800) on Layer M5

The pins were placed on free M5 tracks before the grid existed, and some
landed 36 nm from a 120 nm strap, which needs more than the layer's plain
spacing. The pin placement now marks the tracks within 0.1 um of each strap
as taken. The next route had no violation.

T2, the first whole sign-off
----------------------------

Every check passed except ``ir``, and every pending row of the tile was
therefore reported as passing::

    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 1.4731 % (at most 0.8), 10.3 mV at u_exit.rt_score[26]$_DFFE_PP_ (96.147, 82.08)

Before that run two smaller faults had been mended: five spine inputs
(``bc_op``, ``bc_stall``) met logic with no cell at the pin, so every input
now gets a buffer after placement, and 64 record bits that the tile never reads
are listed under ``[[allow]]`` with their reason.

The worst drop sat in the north-east corner, 3.7 um east of the last M5 strap
and 5.6 um north of the last M6 strap. With M5 straps every 2.7 um and M6
straps every 5.4 um the grid takes about 12% of each of those layers.

T3, sign-off
------------

::

    PASS  ir           2 of 2 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: 27372 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS phmm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

T4 then moved the tile's M6 strap pairs to start at 0.2 um, so that the last
pair ends 0.15 um short of the north-edge pins, and kept the tile's own M6
wires out of a 0.34 um band along that edge, for the top's via pads over the
pins (top runs L7 and L9). ``runs/signoff.csv`` holds T4's figures: 55.2 ps
of setup slack, 7.7 ps of hold slack, 10.0 mW on the tile bench's workload,
5,568 um2 of cells.

Clock tree
----------

The tree starts at the thirteen clock gates in the top rows and has seven
levels. After routing, the registers see the clock 180 to 230 ps after the
tile's pin at SS and 103 to 134 ps at FF. That is 30 ps over the plan's
budget of 200 ps inside the tile. Two trials (sink clusters of 30 and 36 at up
to 30 um, and a slew aim of 60 ps) built eight and nine levels and came out
later; keeping the upper levels on M4 to M6 gave 237 to 244 ps. The hierarchy
limit of 600 ps is judged through the top.

Hold repair added 2,919 buffers, most of them on scan paths from one flop's
output to the next one's scan input, which the chain order puts in different
leaf clusters. Ordering each chain within the clock tree's clusters after the
tree is built would save most of them; it is not done.
