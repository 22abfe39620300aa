Global route congestion of the top
==================================

Every layout of the top from L3 on ended its global route with gcell edges
over the capacity that the router holds back for detailed routing, and the
detailed router then closed them. This record counts them for each run whose
logs survive, shows where they sit on L13 and what fills the tracks there,
and gives the layouts G1 to G3 that take out their causes in the top's flow.

A marker is one gcell edge whose wires exceed the held-back capacity, which
is the real capacity less the share in ``route_adjustments`` (M2 35%, M3
20%, M4 to M7 15%). On every run below the router also reported that each
such edge still had free tracks, so no edge was over its real capacity. The
global route is run three times in a layout: once at the start of the
global route stage, once after its repairs (incremental) and once again at
the start of detailed routing, since the database keeps no guides.

Count by run
------------

Figures are gcell edges over capacity (tracks over in brackets). A run
without a surviving log is named as such.

======  ================================  ====================  ====================  ====================
run     log read                          first global route    after repair          detailed route stage
======  ================================  ====================  ====================  ====================
L3      build of Dec 24, 04:51 (note 1)   23,758 (30,159)       33,112 (42,587)       not run
L4-L8   none survives
L9      none survives (note 2)
L10     L10's build folder                133 (133)             1,231 (1,239)         482 (493)
L11     none survives
L12     none survives (note 3)
L13     L13's build and R1.0's            356 (360)             931 (935)             265 (267)
G1      this record                       170 (173)             535 (538)             196 (196)
G2      this record                       82 (83)               61 (61)               165 (166)
G3      this record                       112 (114)             111 (111)             111 (112)
======  ================================  ====================  ====================  ====================

1. The log was attributed to L3 by its date and its state: a die 258.66 um
   tall with the own clock trunk and the scan flops outside their fences,
   made 20 minutes before the commits that recorded the trunk and the wider
   spine (5e344e3) and kept the scan flops in their fences (e9eb755). Its
   functional slack at global route was not reported, so it could not be
   matched with L3's -249.5 ps, and a trial between L3 and L4 would look
   the same.
2. The first pass record gives 5,625 markers at L9's first global route and
   11,153 after repair, counted as entries of the congestion report (L10's
   report has 122 entries for 133 edges).
3. L12 and L13 differ only in the routed ECO, so L12's global route is
   L13's by its inputs. That was not shown by a run.

The router prints its figures by layer only on request. The global routes of
L13 and G1 to G3 were therefore run again from each stage's database with the
same settings and the table printed, and each gave the stage's congestion
report byte for byte. Every marker is on a horizontal layer.

===================  =======================  =======================
run                  first global route       detailed route stage
                     M2 / M4 / M6 (tracks)    M2 / M4 / M6 (tracks)
===================  =======================  =======================
L13                  144 / 176 / 40           132 / 88 / 47
G1                   65 / 74 / 34             108 / 62 / 26
G2                   46 / 24 / 13             78 / 33 / 55
G3                   51 / 41 / 22             53 / 35 / 24
===================  =======================  =======================

Where they sit on L13
---------------------

309 of the 310 markers of L13's first global route lie in the spine and all
are horizontal. 243 of their 360 tracks lie in the band between the entry
SRAMs' north edges (152.7 um) and the north tiles (174.4 um), over the SRAMs'
width, and most of the rest in that band and its southern twin between x =
300 and 560 um. The entry SRAMs close M1 to M4 over 46.8 um of the spine's
90.18 um, so every east-west wire at their x runs in two 21.7 um bands on M2,
M4 and M6, or on M6 over the SRAMs. A count of the guides across x = 340 um
in the north band gave 344 M2, 382 M4 and 268 M6 wires, about the held-back
capacity of each layer.

The 2,436 nets through the north band's markers are mostly the spine's own
east-west wires: 1,550 are driven by repeaters of setup repair and 353 by
slew buffers, 326 end at the committed APB registers and 148 carry a scan
hop. Only 197 reach a tile pin, so the tiles' pin fields and the 320-bit bus
into them are not the main load.

Two things take capacity that the floorplan does not need:

- The core grid's rails met every M5 strap of their net, every 5.4 um, in a
  stack of three vias with an M3 patch. The M4 pads of these 44,342 stacks
  close the M4 track at each rail under each strap. With the stacks taken
  out of L13's clock tree database in a trial session, the first global route
  left 148 edges instead of 356 (M4 from 176 tracks to 31), and with every
  other pair's stacks taken out 146. Taking out the spine's M6 straps instead
  gave 300.
- After the first global route, repair marked 32,557 nets into or over the
  tiles for sharper edges against crosstalk and inserted 42,881 buffers. No
  limit of the specification asks for them. The database then held 118,391
  components, and the repaired route left 931 edges, 270 of their tracks
  within 2 um of the spine groups' fence edges, where the buffers of nets
  through a group's fence stood in columns.

Changes
-------

The rails now meet their M5 straps at every other strap pair, 10.8 um apart,
and a rail segment without an even pair keeps all its stacks. 23,018 of the
44,342 stacks go. The top's own cells and SRAMs draw about 65 mW in the
workload (L11's 225.6 mW less sixteen tiles at T5's 10.06 mW), about 1.2 uA
per square micron of spine, so a rail carries some 0.3 uA per micron. With
the M1 and M2 rails at about 20 ohm per micron together, a rail fed every
10.8 um instead of 5.4 um drops about 0.1 mV instead of 0.03 mV, against
9.5 mV at L13's worst point. That is an estimate: the grid analysis
was not run.

The router's buffering against crosstalk is turned off at the top, in the
router's own settings file of the top (tools/), from placement on.

Without the crosstalk buffering three outputs (``cand_ready``,
``pulse_ready``, ``score_valid``) came straight from a gate, and the
sign-off's port buffer check failed on G2. The top's placement now buffers
every switching output at its pin as it does the inputs (85 buffers).

On the way, the scan reorder after the clock tree stopped G2 at a scan hop
through a clock inverter that repair had used (CKINVDCx16). It now follows
clock buffers and inverters as the floorplan check does. The tile rebuilt
with it gave the same final DEF and views as T5.

Results
-------

G1 has the grid change alone, G2 also the crosstalk setting and the scan
reorder, and G3 also the output buffers. All were built from L13's synthesis
netlist and tile views at 4 threads, G1 and G2 from the floorplan on and G3
from placement. The comments of the settings file were reworded after G2's placement; the
setting itself is the one that G2 ran. Slacks are the layout's own, in
functional mode (stage reports ``*_func``), SS for setup and FF for hold.

==========================================  ============  ============  ============  ============
figure                                      L13           G1            G2            G3
==========================================  ============  ============  ============  ============
edges over capacity, first global route     356           170           82            112
edges over capacity, after repair           931           535           61            111
edges over capacity, detailed route stage   265           196           165           111
buffers from repair at global route         42,881        42,936        8             20
components at global route                  118,391       not kept      72,697        72,130
violations, first detailed route round      6,106         6,124         4,769         5,263
violations after detailed route and ECO     0 and 0       0 and 0       0 and 0       0 and 0
setup / hold after global route (ps)        +59.4 / +9.3  +39.8 / +8.6  +61.0 / +9.2  +33.2 / +12.8
setup / hold after detailed route (ps)      +62.9 / +9.2  +50.8 / +8.4  +70.9 / +3.1  +40.8 / +3.0
setup / hold after the ECO (ps)             +62.9 / +9.1  +22.7 / +9.0  +71.8 / +9.6  +41.5 / +13.0
sign-off setup / hold (ps)                  +71.7 / +9.4  not run       +65.6 / +8.9  +35.7 / +12.9
sign-off electrical limits                  pass          not run       port buffers  pass
==========================================  ============  ============  ============  ============

Each change of the flow before placement gives a new placement, so part of
the differences in slack between these layouts comes from the placement and
not from the change itself. G1's ECO took setup from +51.5 to +22.7 ps on the
``score_ready`` input paths while it padded hold (166 buffers), and G3's
first global route left more edges than G2's. The sign-off figures come from
``signoff run --only slack,electrical`` on the final DEF (version 1.6d), which
found on G2::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: cand_ready, pulse_ready, score_valid

On G3 both groups passed (13 and 36 items). G3 meets the clock by 36 ps less
than L13 at sign-off, and how much of that is its placement was not
measured.

On the final layouts of G2 and G3 the floorplan check passed all 14 checks
and the scan shift simulation of the top passed on all 16 chains.

What holds the rest
-------------------

G2 and G3 still end each global route with edges over the held-back
capacity (G3: 112, 111 and 111), in the same two bands above and below the
entry SRAMs and over them. Those
bands are as wide as the spine's layout makes them. Besides the wires, their
capacity goes to the rails, the remaining rail stacks and the spine's M6
straps, which also carry the SRAMs' current. The markers no
longer stand at the spine groups' fence edges. Closing the rest would need
either fewer east-west wires through the spine's centre or a smaller share
held back, and neither was tried.

Not run
-------

- The whole sign-off of G1 to G3, and with it the IR drop of the new rail
  taps, the deck and LVS. Only slack and the electrical limits were run, on
  G2 and G3.
- The grid analysis of the changed rails.
- A rebuild of L4 to L9, L11 and L12 for their counts.
- The figures by layer of L3 and L10, whose databases were not loaded again.
