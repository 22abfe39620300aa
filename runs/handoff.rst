Hand-off views of T4 and L11
============================

The first hand-off was built from the tile's layout T4 and the top's layout
L11 as they stood in ``build/``, on the working tree that followed commit
3ee3222, with the shift constraints of the top already changed to the
tester's clock relation::

    make handoff HANDOFF_REBUILD=no HANDOFF_DIR=<own folder> LAYOUT_THREADS=2

It wrote all 30 files in 6 minutes, checked each one and wrote the manifest::

    handoff: 30 files pass, manifest in .../manifest.txt

``HANDOFF_REBUILD=no`` was needed because ``make -n handoff`` wanted to
rebuild both levels from synthesis on. The checked-out sources are newer
than the layouts in ``build/``, so make takes those layouts as stale. They
were not rebuilt, and the views are those of T4 and L11.

The check failed its bad case (the top's fast timing view left out, the
tile's typical SPEF emptied) on exactly those two files, as it must. A run
with the tile's fast timing view missing from its views folder stopped with
``No rule to make target .../phmm_tile_fast.lib`` and exit 2, before any
manifest was written.

Timing with the hand-off files
------------------------------

Each level's hand-off netlist, SDC and SPEF were read into OpenSTA 3.1.0,
the top with the tile's hand-off timing view of the same corner, and the worst
slacks compared with the sign-off's. The SDC was also timed with the
sign-off's own SPEF of T4 and L11. That gives the sign-off's setup at SS and
its hold at both corners to the tenth of a ps, and its setup at FF within
0.6 ps.

==============================  ================  =================  ==============
level, mode, corner             hand-off SPEF     sign-off's SPEF    sign-off
                                setup / hold      setup / hold       setup / hold
==============================  ================  =================  ==============
tile, func, SS                  +45.4 / +30.3     +55.2 / +28.8      +55.2 / +28.8
tile, func, FF                  +378.3 / +8.2     +377.8 / +7.7      +378.4 / +7.7
top, func, SS                   +30.2 / +28.7     +44.8 / +27.9      +44.8 / +27.9
top, func, FF                   +252.5 / +7.4     +250.4 / +3.8      +250.2 / +3.8
==============================  ================  =================  ==============

Slacks are in ps. The layout tool's extraction, which the hand-off SPEF
comes from, gives more wire capacitance than the sign-off's own extraction:
360.8 pF against 336.6 pF on the top (7%) and 36.5 pF against 32.9 pF on the
tile (11%). The kit's rules hold one model, so the three corners' SPEF files
of a level are the same extraction. The sign-off's figures stand; the
hand-off SPEF is the more pessimistic of the two.

In the functional mode 4 of the top's 283 ports have no timed path in
OpenSTA (``apb_paddr[0]``, ``apb_paddr[1]``, ``scan_en`` and ``scan_mode``),
and 65 of the tile's 437 (the record bits that it never reads and
``scan_en``), as expected.

Shift mode in OpenSTA
---------------------

In the shift mode, OpenSTA leaves 203 of the top's 283 ports and all 437 of
the tile's without a timed path. A clock gate whose test enable is held at 1
passes no rising edge in OpenSTA, and the port budgets count from a register
clock pin that lies behind such a gate. In the tile that register is
``g_cell[3].u_cell.d1_a[5]$_DFF_P_``, four clock buffers below a clock gate
in the netlist. The sign-off times these paths; its worst shift path in the tile runs
from ``u_exit.minimum[1][7]`` to ``scan_out[3]`` with 5.70 ns to spare, and
OpenSTA with the same files finds no path there. The hand-off SDC of the
shift mode is therefore only usable with a timer that passes the gate. This
was not mended here, since the constraints are outside this hand-off.

Scan chains
-----------

From the hand-off's chain records of L11 and T4, each tile chain holds
2,165 or 2,166 flops, and the top's sixteen chains hold 9,297 to 9,991
flops through their tiles (151,538 in all), with eight lockup latches.

Not checked
-----------

The top's abstract was not read back by a router, and the GDS files are the
layouts' own, copied unchanged. The timing views of the top were not
compared with flat timing.
