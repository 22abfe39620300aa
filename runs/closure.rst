Closure of the open items
=========================

After the whole sign-off of tile T4 and top L11, each item that the top
still left open, or that rested on buffers and exceptions, was traced to its
cause. This record gives each class in turn.

SRAM abstracts in the GDS
-------------------------

The top's sign-off deck marked 108 M4.S.2 pairs inside the four
``fakeram_256x64`` abstracts, and the item was held open as a fault of the
tool. The cause was our own GDS merge, which wrote the LEF shapes of both kit
SRAMs into their cells. The sign-off takes a macro whose cell holds metal as
drawn, and then counts the abstract's own spacing. The merge now writes the
two kit SRAMs as empty cells, as the platform's own merge leaves a macro
without a layout.

The top's GDS was streamed again from L11's final DEF with the new merge, and
the deck and LVS were run on it alone (``signoff run --only drc,lvs``, version
1.6d):

::

   PASS  lvs          7 of 7 items passed, 1317 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
   PASS  drc          3 of 3 items passed, 5167 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 437 of the die's 2184 windows; --seed draws others
           note: nothing fails under the pending row phmm_top:drc in signoff 1.6d: remove the row if its fault is mended

The pending row, the stand-in spacing check (``macro-pin-spacing`` and its
bad case) and the README's sentence on the tool item were removed. The merge
still refuses all four of its damaged inputs (``make gds-bad``: missing cell,
macro without a layout, undefined via, unmapped layer).

========================  ===========  ==========
top L11                   before       after
========================  ===========  ==========
deck markers (M4.S.2)     108          0
SRAM cells in the GDS     LEF shapes   empty
LVS                       pass         pass
========================  ===========  ==========

Registers that nothing uses
---------------------------

Two groups were named as placed, clocked and scanned without a use: TG of
the twelve contexts that are never homopolymers, and the record bits 319 to
286, 112, 113 and 129 of the tile's pin register.

The synthesized tile (T4's netlist) holds 256 of the pin register's 320 bits.
Bits 319 to 286 are not among them, since the synthesis already drops a
register that nothing reads. Bits 112, 113 and 129 are there because the
transition table takes them as cost bits of table-write records, where the
pin register's word carries a different layout.

The 768 flops of the transition table all remain. The column feeder selects
a context's 48 bits by a multiplexer, so every TG field is read, and only the
band cell's homopolymer flag later masks its effect (``merge_allowed``). The
tile was synthesized again with the synthesis option that removes kept
registers on which no output depends, and with the one that removes unread
registers at the end. Both gave 27,638 cells and 8,661 registers, the same as
T4. The 96 TG flops a tile (1,536 in the block) therefore stay, listed for a
later area and power release, because only an RTL change can remove them.

Shift crossings and hold
------------------------

The scan hops between ``clk`` and ``apb_clk`` in shift mode are recorded in
``shift_crossings.rst``, and the move of hold from buffers to its cause (scan
order by leaf clock net, the top's roots balanced at SS and FF) in
``hold_at_cause.rst``. That work made the tile T5 and the top L12, which
were then rebuilt from one commit (below).

The top's mutants
-----------------

The five survivors (9, 12, 14, 18 and 21) were worked through a third time,
now against the legal port sequences of the specification, and each was
simulated beside the unmutated RTL: the bench's runs and 570,000 cycles of
random legal traffic with lost and damaged headers, 124 core resets, 84 APB
resets and 601 commits at three ``apb_clk`` periods. No output differed for
any of the five. The random bench was a scratch bench and is not kept; on
its first setting it caught 23 of the 25 mutants that the bench catches. The
argument for each survivor is in ``tb/KNOWN_MISSES.rst``. The mutant check
gave 25 of 30 again (``--only mutants`` on the RTL of L11), so the pending
row stays with this third attempt named.

Flat hold of the scan inputs (L12 to L13)
-----------------------------------------

L12 was rebuilt from one commit and its project checks were run on it. Flat
timing of the top with its tiles failed hold at FF on nine paths from the
scan inputs::

   FAIL hold: worst hold slack at FF is -8.0 ps at u_entry.g_quarter[1].quarter[29]$_DFF_P_/SI (from scan_in[5]), 9 endpoint(s) fail, -34.8 ps in total

The top alone read +4.9 ps on the same path. The port budgets count from
the mean clock arrival of the registers that a timing run sees: the top's
own when the top is timed alone, every register of the tiles as well in
flat timing. At FF the tiles' registers lie before the top's, so the flat
reference is earlier and the port paths lose hold. The layout flow's own
session, with both corners loaded, read the path as +23.7 ps. The routed
ECO now lowers the scan inputs' minimum input delay by 40 ps while it
repairs hold (``eco_port_hold_margins`` in the top's settings) and reads
the constraints again after. On L12's route this added 105 hold buffers,
and the router ended with no violation. The result is L13. The L12 whole
sign-off was stopped once L13 existed, after 27 checks had passed, and its
record was not written.

Flat timing of L13 passes at SS and FF, but the worst hold at FF is now on
the other input ports of the links (+0.5 ps from ``pulse_valid``, +2.7 ps
from ``cand_valid``), for the same reason. They meet the limit and are left
for the next layout, which should give every input port that margin.

=====================================  ===========  ===========
flat timing, worst slack (ps)          L12          L13
=====================================  ===========  ===========
setup at SS                            +63.9        +63.9
hold at SS                             +14.7        +26.5
setup at FF                            +277.7       +277.8
hold at FF                             -8.0         +0.5
endpoints failing hold at FF           9            0
=====================================  ===========  ===========

Whole sign-off of T5 and L13
----------------------------

Both layouts come from commit cd92c33. T5 was made at d74d4c1 and rebuilt at
cd92c33 from its floorplan, which gave the same final DEF. The whole
sign-off of each level ran with ``--record`` (version 1.6d, the top with
``-j 6``), and the project checks of ``make signoff`` ran as the same make
targets, several side by side. Flat timing and the clock through the
hierarchy read the tile's whole sign-off and a parasitics run of the top
(``--only parasitics``, the same extraction as the whole run), so that they
could run beside the whole run.

The tile's whole run gave ``SIGNOFF PASS`` (27 passed; frozen, macros,
antenna, rebuilt, levels, faults and record not applicable) and wrote T5's
figures into ``signoff.csv``: setup +63.9 ps at SS, hold +11.7 ps at FF,
IR drop 0.75% (VSS, limit 0.8%), 10.06 mW on the workload.

The top's whole run of L13 stopped at its two-hour time-out before it ended,
so it has no verdict and wrote no record. By then 25 checks had passed,
frozen, rebuilt and antenna were not applicable, and mutants was open on
its pending row (25 of 30 caught). The deck had run on 429 of its 437
windows; levels, goals, faults and record had not run. The passed checks
include setup (+71.7 ps at SS) and hold (+9.4 ps at FF) in both modes, LVS,
routing, IR drop (1.36% VDD, 1.33% VSS), power, clocks and gatesim::

   PASS  slack        36 of 36 items passed, 1400 s
   PASS  lvs          7 of 7 items passed, 1608 s
   PASS  routing      6 of 6 items passed, 3515 s
   OPEN  mutants      1 of 2 items passed, 4356 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The deck was then run on L13 alone (``--only drc``, 13 cores) and passed::

   PASS  drc          3 of 3 items passed, 2974 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 437 of the die's 2184 windows; --seed draws others

Every check of the top has thus passed on L13 but the mutant bar, in two
runs, and levels, goals, faults and record have not been run on it.
``signoff.csv`` still holds L11's figures for the top.

=======================================  ==========  ==============================================
project check                            result      figure or note
=======================================  ==========  ==============================================
equivalence (placed tile)                pass
check-floorplan-final, both levels       pass        channels 6.05 um
check-floorplan-bad, -bad-top            pass        fail on their listed rules, as they must
scan-shift-tile, scan-shift-top          pass        4 tile chains, 16 top chains of 9,297 to 9,991
scan-shift-bad                           pass        all four cases fail on their chains
flat-timing SS, FF                       pass        setup +63.9 / +277.8 ps, hold +26.5 / +0.5 ps
flat-timing-bad                          pass        all six cases fail as they must
clock-hierarchy SS, TT, FF               pass        534.8 ps insertion, skew 71.2 / 56.5 / 49.5 ps
clock-hierarchy-bad                      pass
stall-power                              pass        10.44%, both levels extracted
stall-power-bad                          pass
slvt-share, slvt-share-bad               pass        6.86% (tile 5.39%, top 13.41%)
reset-xcheck, reset-xcheck-bad           pass
stall-latency, stall-latency-bad         pass        3 cycles
reset-sweep, reset-sweep-bad             pass        13 runs, 378 s
handoff, handoff-bad                     pass        30 files
=======================================  ==========  ==============================================

Two steps needed a second run. ``scan-shift-bad`` first stopped on a time-out
of its top case (901 s, while the machine ran at a load of about 36) and
passed in 70 s when run again. The first stall-power run estimated the wires,
because ``make handoff`` had rebuilt both layouts while the whole sign-off
ran (the flow scripts had changed since the layouts were made). The rebuilt DEFs,
the tile's views and its GDS were byte for byte (the GDS by a layout
comparison) those that the sign-off had read, so the layout files' dates
were set back and stall-power was run again on the sign-off's extraction. The hand-off step rebuilds whatever is out of date,
which is what ``make signoff`` expects, but it must not run beside a
sign-off of the same layouts.

Release 1.0 (``release_1_0.rst``) then ran the top's whole sign-off of L13 to
its end from a clean checkout: ``SIGNOFF OPEN`` on the mutant row alone, with
levels and goals passed, and its figures replaced L11's in ``signoff.csv``.
