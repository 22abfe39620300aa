Flat timing across the tiles' edges
===================================

On L16 with T6, flat timing at FF failed hold by 3.6 ps on 30 paths from
the tiles' ``rt_score`` outputs into the spine's ``score_data`` registers,
where the top's own timing with the tile's FF view read the same paths
with +32.8 ps (``u_tile_10/rt_score[0]`` into
``u_spine.u_group_1.score_data[64]``). The path report gave the cause: the
tile's output inverter drove 0.8 fF, its pin loads alone, while the two
SPEF files give that net 0.6 fF of wire inside the tile and 6.2 fF on the
top.

The cause was the flat check's own reading, not the layout. The flat
session reads the top's SPEF, then each tile's with ``-path``, and reads
the top's SPEF a second time after the constraints, so that the SDC's port
loads take effect. Small cases in sta showed how the halves of one net
combine: a tile's half read after the top's joins the top's network, a
top's half read after the tile's replaces the whole network, and a half
read twice counts twice. The second reading of the top therefore left the
5,001 nets across the tiles' edges (data, scan and each tile's clock pin)
with no wire at all, in flat timing and in the clock check alike. Every
flat figure before this fix, release 1.0's included, was read that way.

The fix (``scripts/hierarchy.tcl``):

- After the top's second reading, each tile's boundary part is read again,
  so that both halves stand in each boundary net once.
- sta drops the coupling capacitors on a tile's port nodes when the tile
  is read with ``-path`` (up to 0.19 fF a net, on 339 of the 5,001 nets),
  where it grounds every other coupling capacitor. Those capacitors are
  now written as ground capacitors on the port node before reading.
- A new step compares each boundary net's wire capacitance in the session
  with the sum of both halves' capacitors in the SPEF files (1% and
  0.005 fF tolerance) and fails on any other value. On L16 with T6 it
  checked 5,001 nets and found none wrong, at SS and at FF.
- Bad case ``boundary_reread`` (in ``make flat-timing-bad``) leaves the
  tiles' second reading out, as before the fix: it fails with 4,170 of
  5,001 nets wrong (``u_tile_0/rt_score[0]``: 0.000 fF read, 5.008 fF in
  the SPEF files).

Results on L16 with T6 (slacks in ps; ``make flat-timing`` and ``make clock-hierarchy
CLOCK_CORNERS=SS`` on the whole sign-off runs of both levels, before and
after the fix):

=========================================  ===============  ===============
figure                                     before           after
=========================================  ===============  ===============
flat setup at SS, worst / across the edge  +62.5 / -        +62.5 / +193.7
flat hold at SS, worst / across the edge   +16.8 / -        +20.4 / +43.3
flat setup at FF, worst / across the edge  +254.4 / +435.8  +245.5 / +357.3
flat hold at FF, worst / across the edge   -3.6 / -3.6      +3.3 / +14.2
clock insertion at SS, latest (ps)         554.9            556.8
clock skew at SS (ps)                      84.9             80.1
=========================================  ===============  ===============

"-" stands where the report of the earlier run was overwritten before its
figure was copied. At FF the worst hold is now inside the top, +3.3 ps from
``apb_pwdata[14]``, the same path and slack as the top's whole sign-off;
inside the tiles it is +9.5 ps. The row for flat timing in
``signoff/pending`` was removed.

Left open: the layout's 5% early derate on the tile's arcs
(``constraints/phmm_top.func.sdc``) was set after a flat reading of L11
that had the same fault; it stays in release 1.1, and whether the top
still needs it is not measured.
