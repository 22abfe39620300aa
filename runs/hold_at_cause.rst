Hold at its cause: scan order and root balance
==============================================

T4 carried 3,753 hold buffers in each tile and L11 another 7,475 at the
top, about 67,500 in the whole block. Hold slack at FF was +7.7 ps in the
tile and +3.8 ps at the top. This run moves the hold of the scan chains and
of the tiles' outputs back to their cause, in the clock tree stage of both
levels. The layouts it made are T5 (tile) and L12 (top).

Where the buffers stood
-----------------------

We traced every hold buffer of the routed layouts to the pins that it
finally feeds and to the cell that starts its path (a script in a scratch
folder, not kept in the project):

==============================================  =====  =====  =====  =====
hold buffers on the way                         T4     T5     L11    L12
==============================================  =====  =====  =====  =====
flop to a scan input (SI)                       2,966  162    3,598  449
flop to an SRAM input                           n/a    n/a    2,176  2,464
input port to a flop                            765    808    814    627
flop or gate to a functional input, same level  11     104    626    340
tile output to a top flop                       n/a    n/a    198    125
other                                           11     21     63     20
total                                           3,753  1,095  7,475  4,025
==============================================  =====  =====  =====  =====

The scan hops were the larger part at both levels. The chains are stitched
by location after the first global placement, before any clock tree exists,
and 5,680 of the tile's 8,657 hops and 6,315 of the top's joined flops on
different leaf clock nets. Hold at FF then meets the skew between two leaf
clusters with nothing but a clock-to-output and a short wire.

The top's roots below the clock taps were padded at SS only, until their
registers came within 12 ps of the tile's latest register (the tile view's
max_clock_tree_path). On L11's placement the trees below the taps scale
between the corners almost as the tile's own tree does: the top's registers
sat 218.5 ps behind the tile pins at SS and 130.4 ps at FF, the tile's latest
register 218.2 and 128.2 ps. What costs hold at FF is the point that the
balance aims at. A tile output starts at the tile's registers, which at FF
lie 110 to 128 ps behind its pin, so against the middle of that spread the
top's registers came 12.5 ps late on average and up to 23.6 ps late, the
latest of them mostly roots behind clock gates.

Fix
---

Scan order. After the tree is built (``flow/common/scan_reorder.tcl``,
called from both levels' clock tree stage, before any repair), each chain
is traced from its scan input through the layout and cut into runs of
flops between its ends, tile segments and lockup latches. A run keeps its
first and last flop and visits every leaf clock net's flops in one go,
nearest first, with the leaves in the order of the stitch. So chain count,
lengths, ends, latches, the top's apb_clk segments and the ports stay as
they were. The scan inputs are rewired, idle buffers removed, every chain is
traced again against its new order, and ``scan_chains.tsv`` is rewritten.
The placed order stays beside the placed DEF as ``place.scan_chains.tsv``
for the floorplan check of that stage::

    scan: 4 chains reordered, hops between leaf clock nets 5680 before, 640 after
    scan: 16 chains reordered, hops between leaf clock nets 6315 before, 1025 after

Root balance. ``flow/phmm_top/clock_balance.tcl`` now reads the tile's slow
and fast views. At SS a root may not stay more than 12 ps before the tile's
latest register (the floor that protects the setup of the tiles' outputs).
At FF it aims at the middle of the tile's registers (mean of min and max
clock tree path). Of the pad counts that clear the floor, each root takes
the one whose larger miss, counted in 12 ps at SS and 8 ps at FF, is least.
The pads are now RVT BUFx8, which lose 47% of their delay from SS to FF
against 41% for the LVT ones and for the tile's tree, so the same place at
SS costs less lateness at FF. After three rounds::

    clock balance round 3: tile registers at slow 506.4 ps, fast 299.9 ps, 0 roots padded

===============================  ==========================  ==========================
roots, miss against the tile     L11 rule (L11 placement)    L12
===============================  ==========================  ==========================
SS, against the latest register  -12.0 to +11.4 (mean -0.4)  -10.8 to +25.6 (mean +4.2)
FF, against the middle register  -1.9 to +23.6 (mean +12.5)  -1.8 to +19.8 (mean +8.1)
===============================  ==========================  ==========================

The RVT pad is coarser (31 ps at SS against 24), so some roots now sit up to
25.6 ps late at SS. The FF gain from the pads and the fast view is about
4 ps on average, smaller than the scan reorder's.

Before and after
----------------

T5 and L12 came from a full rebuild of both levels at 6 threads in a build
folder of their own (the top resynthesized against T5's views, 40,670 cells
against 40,597). Slacks, cells and clocks are the sign-off's
(``--only slack,electrical,placement,clocks``, then ``--only power,ir``),
hold buffers are counted in the final DEFs, and the hierarchy figures come
from ``make clock-hierarchy`` on those sign-off runs' netlists and
parasitics.

=============================================  ===================  ===================
figure                                         before (T4 / L11)    after (T5 / L12)
=============================================  ===================  ===================
hold buffers, tile                             3,753                1,095
hold buffers, top                              7,475                4,025
hold buffers, 16 tiles and the top             67,523               21,545
placed cells, tile / top                       33,586 / 122,994     31,143 / 110,927
cell area, tile / top (um2)                    5,568 / 14,425       5,400 / 13,337
tile hold at FF, func / shift (ps)             +7.7 / +7.7          +11.7 / +11.7
top hold at FF, func / shift (ps)              +3.8 / +3.8          +4.9 / +4.9
tile / top setup, func, SS (ps)                +55.2 / +44.8        +63.9 / +71.7
clock slew at TT, top (ps)                     27.2                 23.7
clock insertion, latest at SS (ps)             541.3                534.8
skew through the hierarchy, SS / TT / FF (ps)  74.1 / 59.9 / 51.6   71.2 / 56.5 / 49.5
SLVT share, tile / top / overall               4.70 / 13.89 / 6.42  5.39 / 13.43 / 6.86
workload power, tile / top (mW)                10.00 / 225.6        10.06 / 226.2
IR drop, worst, tile / top                     0.72% / 1.36%        0.75% / 1.36%
=============================================  ===================  ===================

The top's worst hold at FF is no longer a scan hop but the hop from the
port ``scan_in[5]`` into the first flop of chain 5, which the reorder
leaves in place::

    hold/func/FF: 0.00489 ns (at least 0), scan_in[5] to u_entry.g_quarter[1].quarter[29]$_DFF_P_/SI

The tile's worst is a scan hop between leaf clusters that remained::

    hold/func/FF: 0.011721 ns (at least 0), u_exit.last_a[6]$_DFF_P_/QN to g_cell[7].u_cell.stage1_g[8]$_DFF_P_/SI

The top's workload power counts each tile with the power of the tile's own
run. The sign-off of L11 did that by itself (16 times 9.999 mW); the power
run of L12 found no tile run beside it and gave 65.2 mW for the top's cells
and SRAMs alone (65.6 mW in L11), so its figure above adds 16 times T5's
10.06 mW by hand. The tile's worst drop is on VSS at the north edge
(0.748%, limit 0.8%), the top's at the pulse SRAMs as before.

Checks run on T5 and L12
------------------------

- ``make scan-shift`` passed on both levels (4 tile chains of 2,165 to
  2,166 flops, 16 top chains of up to 9,991 through the tiles), and
  ``make scan-shift-bad`` failed each of its four cases on the chains that
  the fault breaks, as it must.
- ``make check-floorplan`` passed on the routed and the placed layout of both
  levels (the placed one against ``place.scan_chains.tsv``), and
  ``check-floorplan-bad`` and ``check-floorplan-bad-top`` failed on the rules
  their cases list.
- The reorder's own guards were seen to stop on a bad input: a record with
  one row missing (``{flop ...} of chain 1 is not in missing_row.tsv``) and
  a layout with one flop's scan input swapped between chains 0 and 1
  (``chain 0 ends at scan_out[1]``).
- ``make clock-hierarchy`` passed at SS, TT and FF, and ``make slvt-share``
  passed.

Not run, and open
-----------------

- No whole sign-off ran on T5 or L12: function, logic, layout (except
  placement), decks and project groups are not judged here. Equivalence of
  the reordered netlists was not run; ``make equivalence`` compares the
  placed tile, whose order the reorder does not change.
- The shift constraints of the top changed in the working tree during these
  runs (crossings between clk and apb_clk are now timed in shift), so L12's
  shift figures are on those constraints and L11's on the earlier ones.
- The sign-off's own clock_skew figure of the top, which has no bar, went
  from 63.5 to 107.0 ps: the coarser RVT pads spread the roots at SS. Skew
  through the hierarchy, which is bound at 100 ps, went down.
- Hold buffers at the SRAM inputs went from 2,176 to 2,464 and are now the
  largest group. They follow from the SRAMs' 50 ps hold time with each SRAM
  clocked like the registers beside it; an earlier SRAM clock would remove
  them at the cost of the SRAMs' input setup, and is not tried.
- The buffers after input ports (808 at the top, 765 to 808 in the tile)
  follow from the port budgets (``-min 0`` from the mean clock arrival) and
  are not changed.
- In T5 the hold buffers on the tile's own functional paths rose from 11 to
  104. Their cause and the fix are in *Tile hold repair to its margin*.
- ``make flat-timing`` was not run on T5 and L12, so hold inside the tiles
  as the whole block sees it (4 to 6 ps worse than the tile alone on L11)
  is not known for this pair.
- The balance rules were compared only at the clock tree stage of L11's
  placement, before repair: the rule of L11, the new rule with LVT and with
  RVT pads, and a rule that let the fast corner hold roots early at SS
  (tile-output hold endpoints under 8 ps 19 against 57, but the setup of
  the tiles' outputs 21 ps worse, so it was dropped). Only the chosen rule
  went through routing.
- Running ``make scan-shift SCAN_SHIFT_STAGE=place`` after the clock tree
  stage reads the reordered record against the placed netlist and fails on
  the record; the placed order is in ``place.scan_chains.tsv``.
