Stall latency counted from the decision register
================================================

The stall must reach every tile's clock gates within four cycles of the
scheduler's decision. The scheduler decides each record into its decision
register (``ctl_op``, with ``ctl_well`` and ``ctl_kind``), and the record
build copies it into a second control stage (``op_q``) before the centre
register. Until commit c35b4e1 the stall-latency bench took ``op_q`` as the
decision, so it counted one register stage short. The releases 1.0 to 1.2
record 3 cycles for that reason. The design and its layouts did not change,
only what the check counts from.

The planted fault added two spine stages, so it did not probe the limit.
We ran the old bench on a copy of the RTL with exactly one more stage
between the centre register and the spine groups, and it passed that
design::

    FIGURE stall_latency_cycles 4
    FIGURE stall_drain_cycles 7
    stall_latency: PASS

The bench now probes ``ctl_op``, ``ctl_well`` and ``ctl_kind``, and the
planted fault is that one-stage copy (``tests/stall_latency/one_spine_stage.patch``).
``make stall-latency stall-latency-bad`` on commit c35b4e1, whose RTL is
that of release 1.2::

    stall_latency: 4355 cycles, 8 changes between step and stall (4 to stall, 4 to step), 0 too short to measure
      gate      fixed delay   per change (min..max, none where no boundary record opens the gate)
      row_a     4             4..4
      row_b     4             none
      column    4             none
      cost      5             5..5
      stage1    6             6..6
      state_a   7             7..7
      state_b   7             7..7
    FIGURE stall_latency_cycles 4
    FIGURE stall_drain_cycles 7
    stall_latency: PASS
    ...
    FIGURE stall_latency_cycles 5
    stall_latency: FAIL: latency 5 exceeds the limit of 4 cycles
    stall_latency failed the planted fault (tests/stall_latency/one_spine_stage.patch), as it must

================================  ==================  ==================
figure                            before (from op_q)  after (from ctl_op)
================================  ==================  ==================
row and column gates              3                   4
cost, stage-1 and state gates     4 to 6              5 to 7
planted fault                     two stages, 5       one stage, 5
one more stage than the design    4, passed           5, fails
================================  ==================  ==================

The design meets the limit of four cycles exactly, with no stage to
spare. In this trace the row_b and column gates open in no record at a
change between step and stall, so for them only the fixed delay over the
whole trace is measured, not a delay at each change.
