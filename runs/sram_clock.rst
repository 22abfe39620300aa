SRAM clocks ahead of their registers
====================================

The six SRAMs need 50 ps of hold at every input. In L13 each SRAM's clock pin
was driven by a copy of the nearest register leaf buffer, so it came a little
after the registers that drive its inputs, and hold repair put 2,470 buffers
on the SRAM inputs, 60% of the top's 4,130. This run clocks each SRAM ahead
of those registers in the clock tree stage instead. The layout it made is
C1, rebuilt from the clock tree stage on L13's placement.

Where the hold stood
--------------------

We measured L13's clock tree database with estimated wires, after repair, and
again with its hold buffers taken out. Arrivals are the early ones at FF, and
the input registers are every register in the fan-in of an SRAM input (264
for an entry SRAM, 87 for a pulse SRAM), of which the table gives the mean.

==================  ===============  ================  ===================  ===================
SRAM                clock pin (ps)   input registers   hold, no buffers     hold buffers on its
                                     (ps)              (ps)                 inputs, cts / eco
==================  ===============  ================  ===================  ===================
u_entry_ram_0       289.0            270.1             -22.9                1,239 / 1,250
u_entry_ram_1       278.4            270.1             -28.8                887 / 1,187
u_pulse_ram_0       287.8            272.2             +18.8                17 / 22
u_pulse_ram_1       284.8            272.2             +31.4                2 / 5
u_pulse_ram_2       282.5            272.2             +29.7                2 / 3
u_pulse_ram_3       281.0            272.2             +38.6                2 / 3
==================  ===============  ================  ===================  ===================

The entry SRAMs' inputs come from the ``g_quarter`` registers, which sit
beside them behind clock gates. From the register's clock to the SRAM pin a
path takes 40 to 44 ps to the output and 16 to 20 ps more to the pin, against
the 50 ps hold, the 8 ps uncertainty and the derates on the two clock paths
below the trunk tap where they part. Every pulse SRAM input already met hold
without buffers by 18.8 ps or more.

Setup had room everywhere. Without the buffers the worst SRAM input setup at
SS was +309.6 ps (``u_pulse_ram_0/addr_in[6]``, from the row fetch) and the
worst read path +475.7 ps (``u_pulse_ram_3`` to ``read_data_q[62]``), so the
SRAM clocks could move 100 ps or more earlier at SS before setup mattered.

The skew chosen
---------------

The aim was every input meeting hold at FF by 20 ps with no buffer, measured
in the clock tree stage before repair: the 8 ps that hold repair keeps, and
12 ps for the routed wires. In L13 the routed wires moved ``u_entry_ram_1``'s
clock 9 ps later against its input registers. From the table, the entry SRAMs
needed 43 and 49 ps more hold, so their clock pins had to arrive about 24 ps
(``u_entry_ram_0``) and 41 ps (``u_entry_ram_1``) before the mean of their
input registers at FF. The pulse SRAMs needed only their own stronger driver.

The bound is at SS. The SRAMs become the earliest sinks of the clock there,
and the skew through the hierarchy may not pass 100 ps. A lead at FF costs more
at SS: the delay below a column's pads grows 1.35 times from FF to SS against
1.6 times for the whole tree, and the wire to an SRAM's clock pin (60 to
90 um) hardly changes. Hanging ``u_entry_ram_1`` one pad above the root of its
tree gave 20 ps more hold at FF and took it 34 ps earlier at SS, which by our
estimate would put the skew through the hierarchy at about 100 ps. So the entry SRAMs take the root
of their column's tree below the pads, the highest point the flow allows.

The clock tree stage now hangs each SRAM on a buffer of its own (BUFx16f, as
an SRAM clock pin takes 25 fF), beside the pin, on the lowest net of the
nearest free-running tree that meets the 20 ps, and adds pad buffers in front
while the margin holds::

    clock tree: u_entry.u_entry_ram_0.u_macro on clock_spine_3, chain of 1, clock at SS 466.9 ps, FF 275.5 ps; hold +25.6 ps, setup +554.4 ps, read +755.1 ps
    clock tree: u_entry.u_entry_ram_1.u_macro misses its hold margin even from clock_spine_4, left to hold repair
    clock tree: u_entry.u_entry_ram_1.u_macro on clock_spine_4, chain of 1, clock at SS 463.3 ps, FF 273.6 ps; hold +11.5 ps, setup +635.6 ps, read +750.3 ps
    clock tree: u_pulse_ring.u_pulse_ram_0.u_macro on clknet_0_clock_spine_1, chain of 1, clock at SS 515.9 ps, FF 301.2 ps; hold +32.9 ps, setup +323.2 ps, read +521.8 ps
    clock tree: u_pulse_ring.u_pulse_ram_1.u_macro on clknet_3_0__f_clock_spine_2, chain of 1, clock at SS 520.8 ps, FF 315.1 ps; hold +33.9 ps, setup +358.8 ps, read +573.8 ps
    clock tree: u_pulse_ring.u_pulse_ram_2.u_macro on clknet_3_0__f_clock_spine_2, chain of 1, clock at SS 521.2 ps, FF 315.1 ps; hold +24.0 ps, setup +436.8 ps, read +495.7 ps
    clock tree: u_pulse_ring.u_pulse_ram_3.u_macro on clknet_3_0__f_clock_spine_2, chain of 1, clock at SS 522.8 ps, FF 315.2 ps; hold +38.5 ps, setup +442.6 ps, read +491.8 ps

The leads reached, against the mean of each SRAM's input registers (early
arrivals at FF, late ones at SS, C1 after repair, estimated wires):

==================  ==============  ==============  ===============  ==============
SRAM                lead at FF,     lead at FF,     lead at SS,      lead at SS,
                    L13 (ps)        C1 (ps)        L13 (ps)         C1 (ps)
==================  ==============  ==============  ===============  ==============
u_entry_ram_0       -18.9           +26.9           -46.9            +40.3
u_entry_ram_1       -8.3            +28.0           -26.1            +43.4
u_pulse_ram_0       -15.6           +5.6            -30.2            +10.8
u_pulse_ram_1       -12.6           -8.9            -11.6            -1.6
u_pulse_ram_2       -10.3           -6.1            -8.7             +2.0
u_pulse_ram_3       -8.8            -4.5            -7.1             +4.1
==================  ==============  ==============  ===============  ==============

``u_entry_ram_0`` meets its margin. ``u_entry_ram_1`` reaches 28 of the 41 ps
it needs. Both take the same input registers, but these sit at
``u_entry_ram_1``'s pins: most of its inputs are 16 to 20 ps from a register
output, while ``u_entry_ram_0``'s are 49 ps on average.

Before and after
----------------

C1 ran the clock tree, global route, route and ECO stages at 4 threads from
L13's placement. The floorplan and placement were redone once as well,
because the tile's views were touched after them, and came out identical to
L13's (placed DEF and scan record). Slacks are the stage reports' functional
ones. Hold buffers are counted in the databases by the pins that each one
finally feeds, and SRAM slacks are the layout's own extraction after the ECO.

=============================================  =================  =================
figure                                         L13                C1
=============================================  =================  =================
hold buffers at SRAM inputs, cts / eco         2,149 / 2,470      205 / 329
hold buffers at the top, cts / eco             3,170 / 4,130      1,162 / 1,996
setup, func, SS, cts / eco (ps)                +31.5 / +62.9      +53.1 / +66.3
hold, func, FF, cts / eco (ps)                 +10.4 / +9.1       +10.7 / +9.3
worst SRAM input setup, SS, eco (ps)           +219.1             +217.5
worst SRAM read path setup, SS, eco (ps)       +409.9             +445.0
worst SRAM read path hold, FF, eco (ps)        +156.4             +119.5
clk latency at SS, cts tree (ps)               237.4 to 555.7     237.4 to 539.5
clk latency at SS, eco (ps)                    246.8 to 557.2     243.3 to 550.3
clk latency at FF, eco (ps)                    158.3 to 339.7     155.6 to 338.0
clk setup skew at SS, eco (ps)                 301.4              313.8
SRAM clock pin slew at SS, eco (ps)            26.6 to 36.9       22.9 to 24.0
slew at the roots of columns 3 and 4, SS (ps)  41.4 / 31.5        54.1 / 57.6
routing violations, route / eco                0 / 0              0 / 0
=============================================  =================  =================

Per SRAM after the ECO, ``u_entry_ram_0`` keeps 25 hold buffers (from 1,250),
``u_entry_ram_1`` 303 (from 1,187), ``u_pulse_ram_1`` one and the other
pulse SRAMs none. The latency ranges of the stage reports start at the
tiles' clock pins, so they show the SRAMs only at their latest end, where L13's
``u_pulse_ram_0`` was the latest clock pin of the top.

The skew through the hierarchy was checked with ``make clock-hierarchy`` on
C1's final netlist, with parasitics that we extracted from the final
database ourselves (one extraction for all corners) and the tile's sign-off
files of release 1.0. At SS it gave 74.7 ps, from ``u_entry_ram_0`` at
439.1 ps to 513.7 ps, and passed.

Not run, and open
-----------------

- No sign-off ran on C1, so its figures are the layout's own. The skew
  through the hierarchy used our own extraction, not the sign-off's.
- ``u_entry_ram_1`` keeps 303 hold buffers. A lead of about 41 ps at FF
  would remove them, and the only way up the tree costs too much skew at
  SS. Clocking the entry SRAMs from the trunk's tap through a chain of pads
  was tried and gave about 170 ps of skew at SS by our estimate, and a
  chain placed at the tree net's driver instead of at the SRAM made the
  clock 50 ps later at FF.
- The wire to the entry SRAMs now hangs on the root of columns 3 and 4,
  whose last pad is a BUFx8. Its slew at SS rose to 57.6 ps. The sign-off
  judges clock slew at TT, which was not run.
- The hold repair still put buffers on ``u_entry_ram_0`` (25 after routing) and
  ``u_entry_ram_1`` (205 in the clock tree stage) where plain timing showed
  more than the repair's margin. The repair keeps its own allowance on top
  of its margin, which we did not measure.
- Scan shift, the floorplan check, flat timing, power and IR drop were not
  run on C1.

After C1: the window of the skew
--------------------------------

On the full rebuild with the gated tables (L15), flat clock timing failed
the skew through the hierarchy at SS: 143.1 ps, from ``u_entry_ram_1``
(450.4 ps, hung on its column's tap) to ``u_pulse_ram_2`` (593.5 ps),
which the rule of C1 had moved later with a pad buffer while its hold
allowed, on a deep net of column 2. The top's registers spanned 471.7 to
550.4 ps. From L16 on, an SRAM's clock pin must lie between the latest of
the top's clk registers at SS (sampled, 551.3 ps on L16's clock tree
database) and 80 ps before it, no pad buffer is added to make a clock later,
and the climb stops a net lower where the next net up comes earlier than
that window. On L16 the entry SRAMs stop below their taps, at 497.9 and
502.7 ps, with hold at FF +15.2 and +5.7 ps before repair, and the pulse
SRAMs lie at 516.9 to 543.9 ps::

    clock tree: the top's registers reach 551.3 ps at SS, so an SRAM clock lies between 471.3 and 551.3 ps
    clock tree: u_entry.u_entry_ram_1.u_macro stops at clknet_0_clock_spine_4, since the next net up comes earlier than the window

So the entry SRAMs keep more hold buffers than in C1, which is the price of
the skew limit that design review X1 pointed to.
