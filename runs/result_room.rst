Result stage room, the tiles' early derate and the SRAM clock window
===================================================================

Two changes to what the top is built from made a new top layout: the
scheduler no longer lets a lone discard and a job's first step share the
result stage's last place, and the top's layout constraints lose an early
derate on the tiles that did nothing. Their first layout, L17, passed its
whole sign-off but failed the skew through the hierarchy by 0.8 ps, which
took a third change, to the window in which the SRAMs are clocked. L18 is
the layout of all three. The tile is T6 throughout, rebuilt byte for byte.

Lost score words after a lone discard
-------------------------------------

A candidate set whose two windows were lost is discarded alone and sends
one error word, and it takes a place in the result stage just as a job's
first step does (Carnotite-PHMM interface, Jobs and Score link). The
result stage registers ``room`` from its occupancy after the current
cycle's push, and the scheduler registers ``job_push``, so a push decided
in cycle t counted in ``room`` only from cycle t+2. A discard decided in
the cycle after a first step still read the place that step had taken as
free. With two jobs already waiting, the occupancy count of three wrapped
to zero and the error word was written over the oldest job's place.

Two new runs of the top bench make exactly that input. ``lost_set_room``
sends five sets back to back with the windows of jobs 1 and 3 never sent,
with ``score_ready`` high throughout, and ``lost_set_held`` sends four
scored jobs, one lost set and one more scored job behind a link held for
6,000 cycles and then ready in every seventh cycle. Both check every word
against the model, that nothing follows the last expected word, and
ERRORS. On the RTL before the mend (commit 12d24f9) both failed in the
simulator on every seed tried (10 to 14, 21 and 22). ``lost_set_room``,
seed 10::

    ERROR: rtl/phmm_result.sv:376: [ProcAssertFail] concurrent assertion failed
           Time: 634270  Scope: phmm_tb.dut.u_result.a_push_room
    ERROR 637.468 ns: job 0 (pair 7, first flag 1) word 15: got b3000000 (score 0
      index 0 rank 0 pair 19 last 1 start 0 error 1), expected 67fe06e2 (score 1762
      index 14 rank 15 pair 7 last 1 start 1 error 0)
    ERROR 638.534 ns: job 1 (pair 11, first flag 1) word 0: got 0b0005f2 (score 1522
      index 0 rank 0 pair 11 last 0 start 0 error 0), expected ab000000 (score 0
      index 0 rank 0 pair 11 last 1 start 0 error 1)

``lost_set_held``, seed 11::

    ERROR: rtl/phmm_result.sv:376: [ProcAssertFail] concurrent assertion failed
           Time: 6662500  Scope: phmm_tb.dut.u_result.a_push_room
    ERROR 6687.018 ns: job 1 (pair 10, first flag 1) word 7: got a1000000 (score 0
      index 0 rank 0 pair 1 last 1 start 0 error 1), expected 4a7c05b6 (score 1462
      index 12 rank 7 pair 10 last 0 start 1 error 0)

The sign-off's bench check stopped both runs at the assertion.

The fix (commit ed481ae) is in the scheduler, which decides every push
into the result stage. At each of its three readings of room (a job's
first step, a lone discard and the start of a job) it reads ``room_free``,
which is ``room`` with no push on its way (``job_push`` low). A push now
waits one cycle after another push, which only happens around a discard.
The result stage and its assertion ``a_push_room`` are as they were. All
eleven runs of the top bench pass on the new RTL in the sign-off's bench
check, and a printout from a scratch copy of the bench showed job 3's
discard waiting until job 0's place was free (cycle 597 of
``lost_set_room``). The workload still takes 256 cycles a job, and the
top's mutant check keeps its draw and its survivors (26 of 30, and 14 of
20 in control logic).

The runs' margin and one weakness read from the RTL are listed in
``tb/KNOWN_MISSES.rst`` (Lost candidate sets).

The tiles' early derate
-----------------------

The top's functional constraints set ``set_timing_derate -early
-cell_delay 0.95`` on the ``phmm_tile`` library cell for the layout, to take
the tiles' early delays 5% short on top of the common 0.95. In OpenSTA a
derate on a library cell replaces the global one for that cell rather than
multiplying it. A small case in sta, two DFFHQNx1 with a BUFx2 between them
on the FF libraries, gave these hold slacks at the second flop:

====================================================  ==========
derate                                                hold slack
====================================================  ==========
none                                                  34.59 ps
global early 0.95                                     32.43 ps
global 0.95, and 0.95 on the BUFx2 library cell       32.43 ps
global 0.95, and 0.90 on the BUFx2 library cell       31.73 ps
global 0.95, and 0.9025 on the BUFx2 library cell     31.76 ps
====================================================  ==========

So every top layout up to L16 was made without that margin. It had been
wanted after a flat reading of L11 that left out the wires of the nets
across the tiles' edges. With that reading fixed, L16, made in effect
without the margin, met flat hold at FF across the tiles' edges with
+14.2 ps (``flat_boundary.rst``). That is the comparison the margin was
waiting for, so the line was removed (commit 544af61) rather than made a
product, and the open item is closed. Flat timing of L17 and L18, both
made from constraints without the line, meets hold at FF across the tiles'
edges with +19.6 and +33.3 ps.

L17 and the SRAM clock window
-----------------------------

L17, made from commit 9bb9ce4 by ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout, passed its whole sign-off (``SIGNOFF PASS``, 29 passed)
and every project check but one. Flat clock timing failed the skew through
the hierarchy at SS::

    FAIL skew: skew at SS is 100.8 ps, from u_entry.u_entry_ram_0.u_macro/clk to
      u_tile_11/u_exit.slot_a[4][6]$_DFFE_PP_/CLK, over 100.0 ps

The SRAMs are clocked ahead of their registers, each within 80 ps of the
latest register at SS (``sram_clock.rst``). The clock tree stage took that
register from the top's own registers alone, 545.3 ps. The tiles' latest
registers, each tile's clock pin plus the slow view's latest clock tree
path, stood at 570.4 ps, and ``u_entry_ram_0``, hung on its tap at
467.3 ps, lay inside the window by 2 ps but 103 ps before the tiles. The
routed layout read 464.7 and 565.5 ps flat. On L16 the same window had
happened to leave both entry SRAMs below their taps, at 497.9 and
502.7 ps.

The window now counts the tiles' latest registers as well (commit
72103ff), and stays 80 ps wide. The clock tree stage of L18::

    clock tree: the latest registers reach 570.4 ps at SS (top 545.3 ps, tiles 570.4 ps),
      so an SRAM clock lies between 490.4 and 570.4 ps
    clock tree: u_entry.u_entry_ram_0.u_macro on clknet_0_clock_spine_3, chain of 1,
      clock at SS 496.1 ps, FF 291.9 ps; hold +12.5 ps, setup +671.4 ps, read +744.4 ps
    clock tree: u_entry.u_entry_ram_1.u_macro on clknet_2_2__f_clock_spine_4, chain of 1,
      clock at SS 536.9 ps, FF 320.9 ps; hold -22.3 ps, setup +678.1 ps, read +706.8 ps

``u_entry_ram_1`` sits one net lower than on L17, since the net above
(486.4 ps) now lies before the window, and hold repair covers its inputs.
A first try that also narrowed the window to 70 ps moved both entry SRAMs
to their lowest nets (hold -16.5 and -23.6 ps before repair) and was
stopped at the clock tree stage.

Flat clock timing of the routed L18 reads 84.6 ps of skew at SS (76.5 at
TT, 73.3 at FF), from a register of ``u_tile_7`` (483.9 ps) to one of
``u_tile_11`` (568.5 ps). The SRAMs' clock pins lie at 494.7 to 558.1 ps.
The price is in hold repair. The top's hold buffers into SRAM inputs went
from 284 on L17 to 1,689 on L18, and all of the top's hold buffers from
4,164 to 5,618. How the SRAM inputs' buffers split between the six SRAMs
was not counted.

ECOs
----

L17 and L18 are new layouts from RTL. Their flow ends in the same scripted
timing ECO on the routed database as every layout of both levels. No ECO
or metal change was made to L16 or L17 for this work, so no script or
patch was set aside.

L16 against L17 and L18
-----------------------

Whole sign-off and project checks of each layout, slacks in ps. L16 is
release 1.1's, L17 comes from the clean run of commit 9bb9ce4 and L18 from
that of commit 72103ff (``release_1_2.rst``).

===============================================  ===============  ===============  ===============
figure                                           L16              L17              L18
===============================================  ===============  ===============  ===============
whole sign-off of the top                        SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
setup at SS / hold at FF, func                   +78.8 / +3.3     +68.0 / +2.3     +86.9 / +0.8
synthesized cells, top                           35,372           35,482           35,482
routed cells / cell area (um2), top              60,620 / 9,118   60,129 / 9,059   61,648 / 9,328
hold buffers, top                                4,988            4,164            5,618
workload power, top with SRAMs (mW)              222.9            222.8            223.0
static IR drop, top                              1.39%            1.36%            1.36%
flat hold at FF, worst / across the edges        +3.3 / +14.2     +2.3 / +19.6     +0.8 / +33.3
clock insertion at SS, latest                    556.8            565.5            568.5
skew through the hierarchy at SS / TT / FF       80.1/71.7/69.8   100.8/87.4/80.9  84.6/76.5/73.3
stall-held share                                 9.74%            9.75%            9.75%
===============================================  ===============  ===============  ===============

L17's other project checks all passed. Its release run was stopped once the
skew had failed.

Not checked
-----------

- The margin of ``lost_set_room`` (two cycles) and the result stage
  giving up a job's place at the score word register rather than when its
  last word has been taken are listed in ``tb/KNOWN_MISSES.rst``. The
  second was read from the RTL and not tested.
- Whether ``u_entry_ram_1`` could stay one net higher with a pad buffer,
  and so need fewer hold buffers, was not tried. L16's rule adds no
  pad to make an SRAM clock later.
- The top's hold at FF (+0.8 ps, from ``apb_pwdata``) stays the thinnest
  figure of the release. How much of the top's hold repair is padding past
  its margin was not measured on L18.
- The top's SLVT share (2.81% on L17, 4.54% on L18) and the global route's
  edges over the held capacity (53 and 84) were not looked into.
