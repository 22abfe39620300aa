Top, first pass to GDS
======================

The top went from its placed database through the clock tree, routing and
fillers to GDS with the routed tile as sixteen blocks. It took nine layout
runs, each started from the stage that the change touched. Slacks are the
layout's own figures in functional mode (scan_en and scan_mode at 0), SS for
setup and FF for hold.

====  ===========================================  ==================  ===========  ==========  ==========
run   change                                       stage reached       WNS (ps)     TNS (ps)    DRC
====  ===========================================  ==================  ===========  ==========  ==========
L1    stock clock tree                             clock tree          -152.3       -2,419      n/a
L2    own trunk, gate copies, balanced roots       global route        overflow     n/a         n/a
L3    entry SRAMs 60 um apart, spine 90 um         global route        -249.5       -59,049     n/a
L4    scan flops kept in their fences              global route        -141.0       -382        n/a
L5    reset copies at the edges                    detailed route      -21.6        -40         12,216
L6    tile abstract with free pins                 detailed route      -63.6        -992        815
L7    tile's last M6 pair short of the pins        detailed route      +35.2        0           266
L8    spine M5 straps off the pin edges            detailed route      +12.6        0           270
L9    tile M6 wires off its pin edge               GDS                 -240.8       -11,858     56
L10   less routing capacity held back              GDS                 +54.1        0           56
L11   buffers, reset hold, SRAM clocks, grid       GDS                 +24.1        0           0
====  ===========================================  ==================  ===========  ==========  ==========

L10 is the layout that went to the whole sign-off (below). It was made from
commit f4c3da7, restarting from L9's clock tree database; its hold slack is
+6.7 ps. A sign-off of L9 was stopped after its first checks (grid,
placement, crossings, structure and coverage passed) when L10 met the clock.

L1, the stock clock tree
------------------------

Given all 10,000 registers, the sixteen tiles and 27 clock gates at once, the
tree builder made 20 levels. The tiles' pins saw the clock after 450 ps and
the spine registers after 670 to 760 ps, so the tiles' registers, 230 ps
further, came at about 680 ps, over the hierarchy's limit of 600 ps::

    [INFO CTS-0017]     Max level of the clock tree: 21.
    [INFO CTS-0901]  Latency 462.4 - 718.9 ps, skew 256.4 ps

The top now builds a trunk itself (``flow/phmm_top/clock_trunk.tcl``): a root
above the clk pin, splits at the centre, the quarters and the eighths with
double-width wires on M5 to M7, and a tap at each of the eight column
centres. A tap drives its column's two tile pins, the column's clock gates
and one buffer for the spine registers; the tree builder only builds below
the taps. A clock gate whose registers spread over several columns gets a
copy in each (20 copies), since one gate's tree over 600 um of spine came
250 ps late. The roots below the taps are then padded until their registers
meet the tiles' registers, whose tree the tile's view gives
(``flow/phmm_top/clock_balance.tcl``). The tiles' pins now see the clock at
270 to 300 ps at SS and every group of registers about 510 ps.

L2 and L3, the spine's height
-----------------------------

The first global route failed::

    [WARNING GRT-1285] 5037 nets must cross the edge of the area from (390.4, 0.0)
    to (460.6, 228.7) um, but at these settings the router counts 2057 tracks across it

The tiles close M1 to M6 and M7 runs north-south, so every east-west wire
of the top runs in the spine, and the SRAMs close M1 to M4 over 42 to 47 um
of its 60 um. The entry SRAMs now face each other across 60 um, the pulse
SRAMs across 24 um, and the spine is 90.18 um tall, which takes the die from
228.69 to 258.66 um. Global routing then closed.

L4, fences
----------

At L3 a spine group's step registers lay up to 500 um from its tiles. The
scan swap replaces every flop by a new instance, which belonged to no
group, so the fences had held none of their registers since the first
layout. The swap now keeps the group, and the global route's worst slack
went from -249.5 to -141 ps.

L5, the reset at the ports
--------------------------

The link ports gate their ready and valid with the core reset, whose flop
sat at the centre of the spine::

    Startpoint: u_clock_reset.u_core_reset.sync_q$_DFF_P_
    Endpoint:   pulse_ready (output port clocked by clk)       slack -153.2

The RTL now gives the core reset a third stage in three copies, one for the
core, one for the west links and one for the east link (design review V16),
and the layout fences the two outer copies at the middle of their edges.

L5 to L9, the tiles' pin edges
------------------------------

The first detailed route (L5) left 12,216 violations, almost all shorts between
the top's wires into the tiles' pins and the tiles themselves. The tile's
abstract closed every layer over the whole tile, 23 nm past its edge and
over its pins. Written from the tile's own shapes instead, it left 815
violations at L6, and with the tile's last M6 strap pair ending short of its
pins 266 at L7, most of them M6 via pads over the M5 pins against the
tile's last M6 strap pair and its own M6 wires near the edge::

    violation type: Short
        srcs: net:net75389 inst:u_tile_0
        bbox = (9.2690, 84.0960) - (9.3470, 84.1280) on Layer M6

Trimming the spine's M5 straps off the pin edges (L8) changed nothing, and
closing M4 and M6 along the edges at the top cost 345 ps at global route,
so that was taken back. The tile now keeps its own M6 wires out of a
0.34 um band along its north edge as well (L9), and its sign-off passed again.
L9 routed with 56 violations.

L7 to L9, timing after routing
------------------------------

The same netlist and floorplan met the clock after routing at L7 (+35.2 ps)
and missed by 240.8 ps at L9, and global routing read -27.7, -67.9 and
-330.6 ps at L7, L8 and L9. The global route of the top does not close: at
L9 it left 11,153 congestion markers after repair, and the detours land on
the few paths that cross the spine's centre in one cycle::

    -240.8  u_scheduler.ctl_table_beat[1]$_DFF_P_/QN   u_scheduler.u_record_build.table_costs_q[161]$_DFF_P_/D
    -191.9  u_tile_12/rt_column[13]                     u_spine.u_group_2.col_data[13]$_DFF_P_/D
    -187.8  u_spine.u_group_3.col_valid$_DFF_P_/QN      u_spine.col_data[42]$_DFF_P_/D

Every one of these met the clock by 45 ps at placement and by 53 ps after the
clock tree. The routed ECO is for the last few misses and passed L9 on
unchanged; a round of it at -240 ps had rerouted for over 15 minutes and left
more violations than it started with.

The global router held back half of M2's capacity and 30 to 35% of the other
layers', as the tile does. With M2 at 35%, M3 at 20% and the layers above at
15% (L10), the first global route left 122 congestion markers instead of
5,625, the repaired global route read +39.3 ps and the detailed route +54.1
ps, with the same 56 violations as L9. All 56 are V6 cut spacing between the
top's M6 to M7 via arrays over the tiles' supply straps, which the top's grid
puts down twice there (its core grid and its grid for the tiles); that is not
mended yet.

Hold
----

Hold repair added about 9,300 buffers at the top, 6,800 of them after the
clock tree. The roots below the taps are balanced at SS only, and the
tiles' own trees scale differently from the trunk at FF, so the 5,000
record inputs of the tiles need padding there. Balancing at both corners is
not done.

Sign-off of L10
---------------

The whole sign-off of L10 (commit f4c3da7) passed functional setup and hold
at SS, TT and FF, equivalence and the RTL comparison, crossings, the bench,
coverage, grid, placement, routing, power and structure. It stayed open on::

    fail hold/shift/FF: -0.018206 ns (at least 0), apb_rst_n to u_clock_reset.u_apb_reset.meta_q$_DFF_P_/D
    fail port_buffers: 5 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[7], apb_paddr[9], score_ready
    fail slew/func/TT: 141.03 ps (at most 60), u_pulse_ring.read_macro_q[3]$_DFF_P_/CLK; 5 of 12977 pins over
    fail drop/VDD: 2.9384 % (at most 2.2), 20.6 mV at u_pulse_ring.u_pulse_ram_2.u_macro (213.776, 129.504)
    fail all: 80 % (at least 85), 24 of 30 caught

The deck (drc), levels and record had not reported when this record was
written, after 65 minutes of the run. The shift-mode hold miss is on the one
input that only the shift constraints time for hold; the layout repairs hold
under the functional constraints. The top's placement buffers no input yet,
as the tile's does. The slew sits on leaf nets that take an SRAM's clock pin
besides their registers. The drop is worst at the pulse SRAMs, whose supply
reaches the spine's grid only through their own M4 straps. Each is the next
work, listed in signoff/pending.

The final netlists also passed the project's scan shift simulation (4 tile
chains of up to 2,166 flops, 16 top chains of up to 9,991 through the
tiles), the floorplan check on the routed layouts (14 checks), and the SLVT
share (6.25% overall).

L11, the open items of L10 mended
---------------------------------

Layout L11 (commit c2a3354) takes the same RTL and floorplan as L10 and
changes the flow at each place that the sign-off of L10 pointed to:

- The top's placement now buffers every switching input at its pin, as the
  tile's does (196 buffers).
- In the layout, rst_n and apb_rst_n get a hold check against their clocks,
  as the shift mode times them. Hold repair then covers the path from
  apb_rst_n to the first stage of its synchronizer.
- Each SRAM's clock now comes from its own copy of the nearest register leaf's
  buffer, on that leaf's input net. On the leaf net itself the SRAM pins
  slowed the leaf's edge to 141 ps at TT and came up to 90 ps after the
  registers.
- The layout takes the tiles' early delays 5% short, which covers the 8.6 ps
  by which flat timing found hold from the tiles' outputs worse than the
  tile's timing view.
- The grid has M7 straps of its own over each SRAM and M8 and M9 straps
  every 10 um instead of 20 and 40. No signal runs on M8 or M9. An IR probe
  on the L10 database with the sign-off's own instance powers read 2.37%
  with the old grid, 2.04% with the M7 straps alone and 1.25% with both.
  The core grid's M6 straps outside the spine are taken out with their vias.
  They led nowhere and doubled the tiles' grid vias, which made the 56 V6
  cut spacing violations of L9 and L10.
- The routed ECO no longer runs design repair on the top. On L11 it found
  215 slew limits on the extracted wires, added 830 buffers and left the
  router with 4,907 violations that it did not close. Without it the ECO
  added 276 hold buffers and routed clean.

==========================  ==============  ==============
figure                      L10             L11
==========================  ==============  ==============
routing violations          56              0
layout setup / hold (ps)    +54.1 / +6.7    +24.1 / +6.0
hold buffers                about 9,300     about 7,500
==========================  ==============  ==============

Sign-off of L11
---------------

The sign-off of L11 ran the layout, timing, logic and lvs groups (``signoff
run --only layout,timing,logic,lvs``, 36 minutes). Every check in them
passed. The four that the run lists as failed (slack, electrical, clocks, ir)
failed only on their pending rows, which now had nothing under them, and the
rows were removed. The lines that L10 missed read::

    pass hold/shift/FF: 0.003842 ns (at least 0), u_spine.u_group_1.desc_q[107]$_DFF_P_/QN to u_spine.u_group_1.score_data[69]$_DFF_P_/SI
    pass port_buffers: 0 ports meet logic with no buffer or pad between
    pass slew/func/TT: 27.231 ps (at most 60), u_spine.u_group_1.tile_rst_n$_DFF_P_/CLK; 0 of 12977 pins over
    pass drop/VDD: 1.3626 % (at most 2.2), 9.54 mV at u_pulse_ring.u_pulse_ram_2.u_macro (213.776, 129.504)
    pass drop/VSS: 1.3283 % (at most 2.2), 9.3 mV at u_pulse_ring.u_pulse_ram_0.u_macro (148.382, 129.12)

Functional setup is +44.8 ps at SS, and hold is +3.8 ps at FF in both
modes, on a scan input in spine group 1. This hold margin is thin. The
function group (bench, mutants, coverage, gatesim) did not run on L11, and
neither did levels, goals and record, which need a whole run.

The project's own checks on L11, with the sign-off's netlist and parasitics
of that run and the tile's of T4:

============================================  ===========================  ============================
check                                         L10                          L11
============================================  ===========================  ============================
flat setup at SS / FF (ps)                    +55.2 / not read             +44.1 / +253.9
flat hold at SS / FF (ps)                     not read / -5.3              +27.9 / +4.3
clock insertion, latest at SS (ps)            590.9                        541.3
clock skew through the hierarchy SS/TT/FF     131.8 / 105.9 / 93.6         74.1 / 59.9 / 51.6
SRAM clock pins at SS (ps)                    505.1 to 590.9               505.1 to 541.3
floorplan check on the routed layout          14 pass                      14 pass
scan shift through the 16 top chains          pass                         pass
SLVT share, top / overall                     13.40% / 6.25%               13.89% / 6.42%
============================================  ===========================  ============================

The latest clock pin through the hierarchy is still an SRAM's
(u_entry.u_entry_ram_1 at 541.3 ps at SS), and the top's own registers
span 470.0 to 517.8 ps.

Whole sign-off of L11
---------------------

The whole sign-off of L11 (``signoff run signoff/phmm_top.toml``, command
version 1.6d, 58 minutes on commit 3e44f8e's design) passed every check of
the function, logic, timing, layout and lvs groups except the two open
items, and levels and goals passed as well::

    PASS  bench        12 of 12 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  drc          3 of 4 items passed
    PASS  levels       1 of 1 items passed
    FAIL  record       17 of 20 items passed

The record failed because ``runs/signoff.csv`` still held L10's figures
(hold -18.2 ps, cell area 13,837 um2, wire length 1.822 m). A second whole run
with ``--record`` (59 minutes) gave the same results, wrote L11's figures into
the file and ended::

    SIGNOFF OPEN phmm_top (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

Both open items stand in ``signoff/pending`` with their figures.

A clean clone of commit 72001e5 rebuilt both levels with ``make
BLOCK=phmm_tile final views gds`` and ``make BLOCK=phmm_top final gds`` in 19
minutes at 8 threads. The tile's and the top's final DEFs, the tile's views
and the top's synthesis netlist came out byte for byte equal to those of L11,
and both GDS files equal by KLayout's ``strmcmp`` (they differ only in their
time stamps).

make signoff from a clean clone
-------------------------------

``make signoff`` then ran in that clone (commit 9d852f0). It rebuilt both
levels, ran both whole sign-offs and the equivalence in 87 minutes::

    SIGNOFF PASS phmm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN phmm_top (not signed off): 27 passed; open: mutants, drc; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable there because the clone has no locked copy beside
it, and both record checks passed against the committed ``runs/signoff.csv``.
To fit the session, the loop was then stopped and its remaining steps were
run as the same make targets in four queues side by side, in the same
clone.

================================================  ===========================================
step                                              result
================================================  ===========================================
floorplan check, routed layouts and bad cases     pass, bad cases fail as they must
scan shift, tile and top                          pass (4 and 16 chains)
scan shift bad cases                              **failed**: see below
flat timing, SS and FF                            pass, +44.1 / +253.9 setup, +27.9 / +4.3 hold
flat timing bad cases (six)                       each fails as it must
clock through the hierarchy, SS, TT and FF        pass, 541.3 ps latest, skew 74.1 / 59.9 / 51.6
clock hierarchy bad case                          fails as it must
stall-held power and its bad case                 pass (10.63%), bad case fails as it must
SLVT share and its bad case                       pass, bad case fails as it must
reset check, stall latency and their faults       pass, planted faults fail as they must
SRAM pin spacing and its bad case                 pass, bad case fails as it must
================================================  ===========================================

The scan shift check's bad case on the top named position 1000 of chains 6
and 7, but on L11 chain 7 has 641 places (four of them tile chains). The
bad netlist could not be made, so ``make scan-shift-bad`` failed. Commit
4486337 starts the swap in the middle of the shorter chain, where both hold
a flop; on L11 the check then fails chains 6 and 7, as it must. That fixed
case was run in the working build, not again in the clone.

The deck gave the same 108 M4.S.2 markers as on L10, at the same places,
inside the abstracts of the four pulse SRAMs. ``make macro-pin-spacing`` on
this run's markers placed every one of them on one of the 276 pin and strap
pairs of an SRAM's own abstract, and its bad case (one marker moved off a
pair) failed as it must. The mutant check caught 25 of 30 again, with the
same five survivors (9, 12, 14, 18, 21), and noted that it did not try the
survivors for differences that no output uses, because the design is too
large.

=====================================  ==============  ==============
figure (sign-off)                      L10             L11
=====================================  ==============  ==============
setup, func, SS (ps)                   +60.7           +44.8
hold, func and shift, FF (ps)          -18.2 (shift)   +3.8
hold, func, SS / TT (ps)               not read        +27.9 / +17.4
clock slew, TT (ps)                    141.0           27.2
clock skew / port skew (ps)            not read        63.5 / 12.2
IR drop, VDD (%)                       2.94            1.36
cell area (um2)                        13,837          14,425
wire length (m)                        1.822           1.882
power in the workload (mW)             225.3           225.6
=====================================  ==============  ==============

With L11's extraction of both levels, stall-held power is 10.63% of full
load in standard cells (``make stall-power``: 30.5 mW against 287.1 mW,
the SRAMs at 15.9 mW in both apart). The earlier 10.5% was measured on L7
with the top's wires estimated.
