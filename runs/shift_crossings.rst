Shift crossings between clk and apb_clk
=======================================

Four of the top's sixteen chains (5, 6, 13 and 14) leave their tile, shift
through a segment of apb_clk registers and end on clk flops beside the scan
pins. A lockup latch (DLLx1, open while its clock is low) stands on each side
of the segment. The latch into the segment hangs on the tile's clock net, and
the latch out of it on the apb_clk leaf of the segment's last flop, so each of
the eight hops launches on a falling edge and is captured on the next rising
edge of the other clock. The tester drives both clocks in shift at 10 ns with
their rising edges together at the pins.

The shift constraints used to declare the two clocks unrelated, with a
one-period maximum delay that ignored clock latency and no hold check between
them. The eight hops were therefore never checked for hold, and their setup
was checked without the skew of the two trees. The scan shift simulation runs
without delays and can't show a failure there either.

Constraints
-----------

The shift SDC now creates both clocks with the same waveform and times every
path between them with the propagated latency of both trees. The lockup hops
have no exception. One exception per direction is left, on hold from the
other clock into the D pins at the ends of the functional crossings. These
are the first stages of the synchronizers in both directions and the
registers in u_pulse_cost and u_scheduler.u_record_build that read the
committed set. With scan_en at 1 every scan flop takes SI, so those D pins
capture nothing in shift. Their setup stays timed.

Without that exception, 106 of the 912 D endpoints from apb_clk into clk fail
hold at SS. The worst is -181.3 ps (-140.5 ps at FF), from
``u_apb.u_registers.request_q`` to ``u_apb.u_request_sync.meta_q``, because
the apb_clk tree is 200 to 300 ps shorter than the clk tree at SS.
None of those pins captures in shift. With the exception, the eight lockup
hops are the only hold paths left between the clocks at SS and FF, and the
906 D pins keep their setup check, with at least 9.2 ns of slack at SS.

The sign-off's crossing check does not search the shift mode ("mode shift only
shifts scan chains, and was not searched"), so the two clocks need no
``related_clocks`` entry, and ``signoff/phmm_top.toml`` is unchanged.

Runs
----

Every run is on layout L11 (``build/phmm_top``) with the sign-off's own
Liberty copies. H1, H2 and F1 read the parasitics that run B1 extracted, and
H3 and X1 those of L11's whole sign-off run, from the same layout. F1 adds the
tile's netlist and parasitics from the tile's sign-off run of T4.

====  ===================================================================  ==========================================
run   what                                                                 result
====  ===================================================================  ==========================================
B1    ``signoff run ... --only slack,crossings``, committed SDC            slack 36 of 36, crossings 6 of 6 passed
A1    the same, new SDC                                                    slack 36 of 36, crossings 6 of 6 passed
A2    ``signoff run ... --only sdc,constrained,exceptions``, new SDC       sdc 21, constrained 19, exceptions 3 pass
H1    own openroad session, lockup hops at SS and FF, committed SDC        hold between the clocks not checked
H2    the same, new SDC                                                    all eight hops pass at SS and FF
H3    the same, new SDC, every endpoint between the clocks at SS           106 D pins fail hold without the exception
F1    flat sta session with the tiles' netlists, new SDC, SS and FF        all eight hops pass, tile hop 73.2 ps at FF
X1    chain 13 wired around both latches, FF, committed and new SDC        caught only by the new SDC
====  ===================================================================  ==========================================

The sign-off runs wrote to output folders of their own, outside
``build/``. In A2 the exceptions fell from 16 to 14 and the
excepted endpoints from 3,700 to 2,770, against the figures that
``runs/signoff.csv`` holds for L11. The sign-off's record check will flag both
until the next whole run is recorded. The worst shift setup that the sign-off
reports moved from a functional D pin to a lockup hop. Hold in shift is
unchanged, since its worst paths lie inside clk.

=============  ==========================================  ===============================================
item           B1, committed SDC                           A1, new SDC
=============  ==========================================  ===============================================
setup, SS      4337.7 ps, apb_rst_n to commit_pulse_q/D    4273.5 ps, scan_lockup_6_1333 to words/SI
setup, TT      4564.9 ps, commit_trans_q to a latch D      4507.2 ps, scan_lockup_6_639 to write_pulse_q/SI
setup, FF      4677.2 ps, commit_trans_q to a latch D      4605.0 ps, scan_lockup_6_639 to write_pulse_q/SI
hold, SS       27.9 ps, inside clk                         27.9 ps, inside clk
hold, FF       3.8 ps, inside clk                          3.8 ps, inside clk
=============  ==========================================  ===============================================

Lockup hops
-----------

Worst of the four hops in each direction (ps). Before, setup is the maximum
delay without latency, and hold is not checked.

=================================  =========  =========  =========  =========
hop                                before SS  after SS   before FF  after FF
=================================  =========  =========  =========  =========
clk latch to apb_clk SI, setup     9704.5     4328.4     9854.5     4605.0
clk latch to apb_clk SI, hold      none       5389.2     none       5213.1
apb_clk latch to clk SI, setup     9110.0     4273.5     9552.6     4657.5
apb_clk latch to clk SI, hold      none       4881.5     none       5147.6
=================================  =========  =========  =========  =========

The worst setup hop at SS, from H2 (the route from the latch to the clk flop
beside the scan pins takes 795 ps)::

    Startpoint: scan_lockup_6_1333
    Endpoint: u_entry.g_held[0].words[164]$_DFF_P_
                  5000.0 5000.0   clock apb_clk (fall edge)
             22.1    1.0 5269.6 v scan_lockup_6_1333/CLK (DLLx1_ASAP7_75t_R)
       0.8   18.1   73.6 5343.2 v scan_lockup_6_1333/Q (DLLx1_ASAP7_75t_R)
             27.1    1.3 6138.3 v u_entry.g_held[0].words[164]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                  10000.0 10000.0   clock clk (rise edge)
             19.3    0.5 10465.2 ^ u_entry.g_held[0].words[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         4273.5   slack (MET)

The flat session (F1) gives the same hops within 3 ps: 4270.8 ps of setup
and 4885.8 ps of hold at SS, 4606.6 and 4886.6 ps at FF.

Each latch also has a hop into it inside its own clock, which the committed
SDC already timed. The tile's scan output reaches the clk latch with at
least 241.0 ps of hold at SS and 110.8 ps at FF by the tile's timing view.
Flat with the tile's netlist (F1) the same hops keep 177.9 ps at SS and
73.2 ps at FF, from ``u_exit.minimum[1][7]`` inside each tile. The view
overstates this hold by 35 to 98 ps, latch by latch. We did not look for the
cause, and other hold paths out of a tile may be overstated as well. The last
apb_clk flop reaches its latch with at least 69.0 ps at SS and 25.4 ps at FF.

A chain without its latches
---------------------------

In X1, chain 13's first apb_clk flop was wired straight to the tile's scan
output and its first clk flop after the segment straight to the last apb_clk
flop, in the session only. With the committed SDC neither pin had a hold
check, and the setup bound passed with at least 9.6 ns to spare. With the
new SDC the hop out of the segment fails at FF::

    u_entry.g_held[0].words[3]$_DFF_P_/SI min slack -182.4 ps from u_apb.u_registers.write_trans_q[648]$_DFFE_PP_/QN

The hop into the segment keeps 283.4 ps there, since it launches behind the
tile's own tree. A chain that loses its latch out of the segment, in a later
reorder for example, will therefore fail the sign-off's shift hold. One that
loses its latch into the segment would still pass on this layout.

Layout
------

No hop fails, so the layout flow needs no change for them, and no shift
crossing script was added to the flow. The flow still times the hops only
through the functional SDC, where the clocks are unrelated, so it does not
repair them. Half a period of margin on every hop makes that repair
unnecessary as long as each latch stays on the clock of the flop before it.

Not checked
-----------

- The TT corner of the hops was not reported on its own. Run A1 covers it.
- No capture mode is constrained. The hold exception on the functional D pins
  holds for shift alone.
- The tester's tolerance to an offset between the two clock pins was not
  run. By the hop slacks above it should be about 4.2 ns either way.
