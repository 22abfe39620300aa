Tile hold repair to its margin
==============================

In T5 the hold buffers on the tile's own functional paths rose from 11 to
104. None of those paths had got worse. They run from a flop of one clock
gate's domain through a single inverter into a flop of another domain (46 of
them from ``u_gate_stage1`` into ``u_gate_state_a``, 25 from ``u_gate_cost``
into the ungated ``entry_stage1``), so their clocks part at the root buffer
``clkbuf_0_clk``. At FF the capture clock comes 16 to 28 ps after the launch
clock, mostly from the 5% early and late derates on about 125 ps of clock
below the root, against 3.6 ps of reconvergence credit. T4 and T5 have the
same tree, the same cells on these paths and the same slacks: after global
routing, just before the hold repair, the 100 endpoints met the 10 ps margin
by 0.5 to 19 ps in T4 and by 1.5 to 17 ps in T5::

    g_cell[0].u_cell.stage1_d[1] to g_cell[0].u_cell.d1_a[1], fast corner
      112.6 launch clock, 131.5 capture clock, 18.6 ps slack (MET)

The router's hold repair also pads ends that already meet its margin, as far
as the room left after the misses goes. After global routing, T4 had 408
ends under the margin and stopped once they were cured. T5, whose scan
reorder had taken away most misses, cured its 77 in five passes and padded
for six more, up to ends about 20 ps above the margin at FF::

    T4: [INFO RSZ-0046] Found 408 endpoints with hold violations.
            8 |     132 |     808 |            0 |    +1.1% |  10.104 |   0.000 | u_table.g_beat\[3\].contexts\[52\]$_DFF_P_/SI
    T5: [INFO RSZ-0046] Found 77 endpoints with hold violations.
            5 |     145 |     152 |            0 |    +0.3% |  12.590 |   0.000 | u_table.g_beat\[3\].contexts\[48\]$_DFF_P_/SI
           11 |     351 |     371 |            0 |    +0.7% |  12.631 |   0.000 | g_cell\[5\].u_cell.stage1_kind$_DFF_P_/SI

The tile's margin is a target (flat timing reads hold 4 to 6 ps worse than
the tile alone), so the tile's hold repairs now stop at it. The tile sets
``hold_to_margin``, and its repairs after the clock tree, after global
routing and in the ECO go through ``repair_hold``, which adds the router's
option for that (``tools/`` holds it). The top does not set it and repairs
as before.

Before and after
----------------

Both layouts were made at 4 threads from the release synthesis netlist. The
T5 rebuild matched the release build at every stage. Slacks are the
layout's own (setup in functional mode at SS, hold at FF), hold buffers are
counted in the final database by the pins they feed and the cell or port
that drives them.

======================================  ======================  ======================
figure                                  T5                      T5, hold to margin
======================================  ======================  ======================
hold buffers, flop to a scan input      162                     52
hold buffers, input port to a flop      808                     682
hold buffers, functional, same level    104                     10
hold buffers, other                     21                      7
hold buffers, total                     1,095                   751
setup after global routing (ps)         +26.2                   +25.4
setup, routed (ps)                      +49.1                   +41.5
hold after global routing (ps)          +12.6                   +10.1
hold, routed (ps)                       +11.0                   +10.3
clock latency at FF, skew (ps)          103.1 to 134.0, 30.8    103.3 to 134.4, 31.1
cells                                   31,143                  30,763
cell area (um2)                         5,400.2                 5,356.7
utilization with taps                   67.18%                  66.64%
======================================  ======================  ======================

The sign-off command's slack, electrical, placement and clocks checks passed
on the new layout (T5's figures are from its whole sign-off in release
1.0)::

    PASS  slack        30 of 30 items passed, 341 s
    PASS  clocks       10 of 10 items passed, 728 s
    figures: die_area_um2=8084.6 core_area_um2=8084.6 cell_area_um2=5356.7 period_ns=1.0667 setup_slack_ns=0.055818 hold_slack_ns=0.009943

==========================  ===================  ===================
sign-off figure             T5                   T5, hold to margin
==========================  ===================  ===================
setup, func, SS (ps)        +63.9                +55.8
hold, FF (ps)               +11.7                +9.9
cells                       31,143               30,763
==========================  ===================  ===================

The worst hold is a scan hop (``g_cell[3].u_cell.row_a[27]`` to
``g_cell[5].u_cell.column_odd[19]``), the only end under 10 ps. The 100
endpoints that T5 had padded hold +12.6 to +32.8 ps at FF without their
buffers. The floorplan check of the routed layout and the scan shift
simulation passed.

Not run, and open
-----------------

- No whole sign-off, flat timing, clock hierarchy, equivalence or views ran
  on this layout, and the top was not laid out again.
- Sign-off hold is 1.8 ps thinner than T5's and 0.1 ps under the 10 ps that
  the tile keeps for flat timing. The padding had also carried part of the
  change from estimated to extracted wires, and the ECO repairs hold only
  under 2 ps.
- Setup lost 8.1 ps at sign-off, most of it in detailed routing.
- How far the router's padding reaches was measured, not derived.
