First synthesis
===============

Run of 2026-12-23, from the uncommitted working tree (no commit existed yet),
with ``make synth BLOCK=phmm_tile`` and ``make synth BLOCK=phmm_top`` at the
slow corner (SS, 0.63 V, 100 C) and 937.5 MHz, 8 threads. The synthesis
version is in ``tools/README.rst``. Counts come from
``build/NAME/synth/units.rpt`` and slacks from ``build/NAME/synth/paths.rpt``,
both timed with ideal clocks and wires estimated by fan-out.

Tile
----

The tile has a band of 12 cells. That width is fixed by the entry SRAMs: a
band of 13 would need 34,944 bits of entry columns for the 42 wells, and the
two SRAMs hold 32,768.

=====================  =========  ======  =====  =========
unit                   instances  cells   flops  area (um2)
=====================  =========  ======  =====  =========
band cell              12         18,111  5,760  2,945.7
exit buffer            1          5,140   1,687  875.2
transition table       1          826     768    226.5
column feeder          1          267     28     33.4
tile control           1          52      24     9.6
clock gates            13         25      0      4.5
pin register, decode   1          3,217   394    307.4
total                             27,638  8,661  4,402.3
=====================  =========  ======  =====  =========

The tile comes to 27,638 cells, 6% above the estimate of 26,000, so the count
is near the plan. Registers are kept as written for the comparison with the
RTL at sign-off, which costs a few percent of cells. Logic is optimised across
the borders of the units, so a unit's count also holds logic that moved in from
its neighbours (band cell 0 carries about 800 cells more than the others, and
the tile control only 52).

Every flop is a ``DFFHQNx1`` to ``x3``, so each has a scan twin. Most cells are
RVT, with 8% LVT and 6% SLVT on the late paths.

Timing with ideal clocks misses by 29.7 ps at worst (total 437.5 ps), inside a
band cell's stage 1, from ``g_cell[10].u_cell.stage1_kind`` (a fan-out of 17)
to ``g_cell[10].u_cell.stage1_d[6]``. The synthesis estimate of the layout
(wires, clock tree and port buffers) meets the clock with nothing to spare. The
add-compare-select stages therefore fill the whole period, and the layout has
no margin for them.

Top
---

===========================  ======  ======  ==========
unit                         cells   flops   area (um2)
===========================  ======  ======  ==========
APB and configuration        8,725   2,794   1,356.1
window scheduler             5,661   902     832.3
entry-column unit            3,891   1,980   3,761.7
broadcast spine              3,819   2,522   825.9
result stage                 3,675   1,089   594.5
pulse-cost stage             2,282   644     346.7
candidate buffer             1,578   704     310.8
pulse ring                   1,083   272     2,903.8
candidate deframer           906     354     174.7
candidate link               613     329     136.2
pulse link                   613     329     136.1
pulse deframer               336     84      56.7
score link                   202     66      33.3
clock and reset              8       4       1.3
top level (16 tiles, glue)   2,804   0       129.0
total                        36,196  12,073  11,599.1
===========================  ======  ======  ==========

The areas of the entry-column unit and the pulse ring include their SRAMs
(1,517.8 um2 for each 64x256 and 689.2 um2 for each 256x64). The tiles are
black boxes here and count as one cell each.

The top's own logic is 36,174 cells, 2.4 times the estimate of 15,000 and above
the planned 30,000, though below the bar of 45,000 that sign-off's size check
allows. The largest single item is the register file, which holds the write set
and the committed set (1,358 bits each) as flops.

With ideal clocks the worst path misses by 17.8 ps (total 271.6 ps), in the
result stage from ``u_result.stage_best[167]`` to ``u_result.word_data[3]``.
The synthesis estimate misses by 4 ps on a path through a tile's scan output,
whose timing is only guessed until the tile has views. The path from
``score_ready`` into the score link's skid buffer has 9 ps left and drives 32
flops without buffers, which layout will add.

Not checked
-----------

Nothing was placed, so every slack above is an estimate. The RTL was still
changing during the run, and the counts will move with it. The top was timed
without the tile's Liberty. A later run of the same day (``make synth
BLOCK=phmm_top`` on newer RTL, with the views of the placed tile) gave 37,838
cells at the top, 16 of them tiles and 6 SRAMs.
