Integration notes
=================

Carnotite-PHMM is delivered as one hard macro, ``phmm_top``, with the sixteen
``phmm_tile`` instances and six SRAM macros inside it. The chip places four of
them, one per sensor quadrant. This page lists what the chip team needs beyond
the interface document.

Views
-----

``make views`` builds the hand-off views of both levels into ``build/views/``:
GDS, LEF, Liberty for the SS, TT and FF corners, the final netlists, SPEF and
the SDC of each mode. The Liberty files are written one corner per session from
an SDC without ``set_driving_cell``, so that the fast view carries the fast
clock-to-output. The pin order of the tile is in ``flow/phmm_tile/`` and that of
the top follows the floorplan of the specification.

Clocks and resets
-----------------

``clk`` is shared with the LPDDR5X controller's 1:8 clock, which is why there
is no crossing on the pulse link. The block's clock insertion is at most
600 ps at SS and its skew at most 100 ps, to match the memory controller.
``apb_clk`` is asynchronous to ``clk``. Both resets may be asserted and
released at any time; the block synchronizes both edges. The minimum lengths
are in the interface document.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.
Inputs on the pulse link may arrive 580 ps after the clock, on the candidate
link 430 ps, and APB inputs 2.0 ns after ``apb_clk``. Outputs on the score link
must be taken 480 ps before the next edge, and the ready outputs of the pulse
and candidate links 580 ps and 430 ps before it.

Power
-----

The top has its grid on M8 and M9, with straps of each rail every 10 um on
both, and expects flip-chip bumps of each rail every 50 um over the M9 straps. The static IR drop budget is 2.2% in the top
and 0.8% in each tile. SRAM powers of 5 mW per 256x64 and 7 mW per 64x256 macro
are assumed, from the macros' typical-only models, so the drop figures are
estimates.

Test
----

``scan_mode`` must be 1 and ``scan_en`` controls shifting on the sixteen chains
from ``scan_in`` to ``scan_out``. Every clock runs at 100 MHz in shift. The
chain order and lengths are written by the flow into ``build/phmm_top/``.
