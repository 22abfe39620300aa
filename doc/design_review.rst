Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. A second round of cases was read against the plan and the requirements
later, and the architecture that answers them is described in the
specification. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. No requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covering test or run
   * - R1
     - With the entry column seeded at the window corner and cells past the
       last row or column held at 65,535, the exit anti-diagonal through
       (63,63) has one live cell of twelve, and rows 0 to 4 and columns 0 to 5
       are never loaded into the band.
     - high
     - Superseded by S1: a window is a banded recursion over its 64 rows,
       seeded by row -1 (the entry column) and ending in row 63 (the exit
       column). The candidate set carries 13 template bases before the window
       and 12 after it.
     - Model cases with an insertion and a deletion within six positions of a
       boundary over three windows (tests/cases); the model's cross-check
       against an unwindowed recursion; the top bench's boundary run.
   * - R2
     - Ranking over the next job's 256 cycles finds the winner after the next
       job has overwritten the exit buffer, so the written-back column is the
       wrong job's.
     - high
     - Winner by a 16-way minimum within a few cycles of the scores, lower
       index on ties. The read-back ends about 60 steps into the next job, and
       the scheduler holds the next job's step 126 until it has ended.
     - Top bench checks of every later window's scores, which rest on the
       written-back columns (P, Q, P jobs); tie cases; tile bench read-back
       checks.
   * - R3
     - With one shared gated enable, the empty records after well B's last
       step mean that its last stage 2 is never captured.
     - medium
     - Stage 2 has its own enable, and every state register belongs to one
       well. A job's last row is finished by the steps of the following job or
       by empty-row steps when none follows.
     - Tile bench runs with stalls after well A's and well B's steps and
       around a job's last steps; top bench: the last job before a gap in
       traffic reports.
   * - R4
     - Queued APB writes applied at whatever job boundary they reach, so a
       job can see a mix of old and new costs.
     - medium
     - A commit applies a committed set at one job boundary (see S3).
     - Top bench commit run against the model.
   * - R5
     - A core reset alone loses completed APB writes, and an APB write during
       a core reset is taken by logic in reset or stalls APB.
     - medium
     - The write and committed sets live in ``apb_clk`` and only the APB reset
       clears them. APB completes during a core reset, and the core reloads
       from the committed set before the links become ready.
     - Top bench reset runs: core reset in each cycle of a commit, APB access
       in the first cycle after each reset, each reset alone in mid-traffic,
       both together.
   * - R6
     - Two jobs of one pair back to back, or one job apart, use a stale entry
       column.
     - medium
     - Jobs run in order. A prefetch of a pair waits for its write-back, and
       the second of two consecutive jobs of one pair waits for the first
       one's write-back. That is the one case outside the 268-cycle figure,
       because of the data dependency.
     - Top bench runs with P, P and P, Q, P; the workload keeps consecutive
       jobs on different pairs and reports window_cycles.
   * - R7
     - A tile of 80 by 67 um at 62% leaves almost no area for cells besides
       the flops.
     - high
     - The tile is sized from its first scan netlist at 62%, about 95 by
       79 um, and utilization is not raised.
     - First synthesis counts in runs/; the floorplan check on the placed
       tile.
   * - R8
     - An insertion split of 250 ps and 250 ps was drawn for a shorter trunk.
     - medium
     - Tile insertion at most 200 ps with its clock gates at the root, the top
       at most 300 ps to the tile pins.
     - The hierarchy insertion and skew script on the first clock-tree run.
   * - R9
     - Two edge-1 registers reach only 8 of the 16 tiles, and the spine needs
       about 3,700 cells.
     - medium
     - Four edge-1 groups, one over each pair of tile columns.
     - First top synthesis; placed timing of the spine stages at SS.
   * - R10
     - The exit buffer's read-back selection adds about 1,100 cells.
     - low
     - Estimate raised, tile about 26,700 cells.
     - First tile synthesis.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covering test or run
   * - S1
     - With the band ending on rows 52 to 63, the error-free diagonal path's
       last computed cell is (57,57), so pulses 58 to 63 are never charged on
       it and a mutation of base 60 is seen only by cells far off the path.
       Right and wrong candidates can tie.
     - high
     - Each window is scored over its row 63, so every scored path has
       charged all 64 pulses. Row 63 (24 cells, A and I, 768 bits) is the exit
       column and becomes row -1 of the next window, which makes a chain of
       windows equal to one banded recursion over all rows. The band runs on
       without a gap between jobs, so the 22 steps that finish row 63 overlap
       the next job's first rows.
     - tests/cases chain over three windows; the model's unwindowed
       cross-check; tile bench jobs back to back; top bench boundary run.
   * - S2
     - A stall inside a job lets stage 2 run once more, so one well continues
       from the other well's state.
     - high
     - Every state register belongs to one well and is written only by that
       well's stage 2. A stall is a cycle without a step and changes nothing.
     - Tile bench stalls of one and several cycles after each well's step
       inside a job.
   * - S3
     - Uncommitted writes, or writes made after a commit, reach the working
       tables through a core-reset reload or a late transfer.
     - medium
     - A committed set separate from the write set, changed only by an
       accepted commit or an APB reset. A commit is refused while a transfer
       is pending or CORE_READY reads 0. Transfers and reloads read only the
       committed set.
     - Top bench commit run: half a new set written, core reset alone, old
       set in use; commit followed at once by more writes.
   * - S4
     - An asynchronously asserted reset makes the ready outputs fall inside
       the receiver's setup window.
     - medium
     - Both resets pass through two plain flip-flops, so assertion and release
       are synchronous and every output changes at its clocked time. The
       minimum reset lengths include these cycles.
     - Top bench reset runs at the minimum length; reset paths are timed as
       ordinary synchronous paths.
   * - S5
     - Different job orders on the pulse and candidate links fill the ring
       with windows that no job can use, and the block hangs.
     - medium
     - One job order for both senders, the well in every window header and
       the pair in every candidate header. A mismatch discards the candidate
       set and both windows, sends an error word and sets
       ERRORS.PAIR_MISMATCH, so the ring always drains.
     - Top bench mismatch run with recovery.
   * - S6
     - One anti-diagonal of 48 values does not carry the match and merge
       predecessors, which lie two and three anti-diagonals back, across a
       window boundary.
     - high
     - Answered by the row cut of S1: the next window reads only row -1.
     - As for S1.

Review of the specification
---------------------------

The specification that answers the second round changed the architecture (the
row-seeded window and the continuous band), so it was reviewed the same way by
a reviewer who had no part in it and read only the requirements and the
specification. The reviewer stepped a model of the band over four jobs and
compared all 6,144 cells with a direct banded recursion (all equal, no cell
reading another job's row), and checked the chain of windows against one
recursion. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covering test or run
   * - V1
     - One lost window header misaligns job matching for good: every later
       job meets the wrong windows and is discarded. A data beat can also pass
       for a header.
     - high
     - An 8-bit job tag in both headers, other header bits must be 0, and the
       older side alone is discarded, so the streams realign.
     - Top bench malformed-header run with recovery.
   * - V2
     - A synchronous reset cannot reach registers behind clock gates whose
       enables are off in reset, so valid bits stay unknown after power-up.
     - high
     - Every gate that holds a control bit is enabled by reset too (the
       tile's row records already were).
     - The four-state reset simulation; gate-level runs from random starts.
   * - V3
     - If stage 2 were gated from the pin register, a stall right after a step
       would stop that step's stage 2.
     - medium
     - Stage 2 is gated by the stage-1 valid bit one cycle behind, as built.
     - Tile bench stall runs; top bench last job before a gap.
   * - V4
     - Read literally, the same-pair stall rule freezes the first job's last
       rows, so its write-back never comes.
     - medium
     - A job without its entry column is not ready, so the previous job
       finishes with empty rows first.
     - Top bench P, P run.
   * - V5
     - After a discarded job, the pair's next job uses an older window's exit
       column without a flag.
     - medium
     - A discarded job clears its pair's entry-valid bit, and the interlock
       waits for every earlier job of the pair.
     - Top bench mismatch run.
   * - V6
     - An APB reset during the core's copy of the committed set gives a job a
       mix of committed and reset tables.
     - medium
     - Fixed in the RTL. The core acknowledges a copy only when the first 15
       cycles of a synchronized APB reset, in which the committed set
       changes, do not overlap the time since the end of the previous copy.
       After an APB reset a flag of its own keeps the request raised until
       such a clean copy, and the core copies again straight from its hold
       state, so no job starts between the two copies (Carnotite-PHMM
       specification, Resets).
     - Top bench APB reset run, last part: the reset changes the committed
       set in each cycle of a copy, from the last drain cycle to the
       pulse-table load, with jobs waiting. The jobs after it must score with
       the complete committed or the complete reset set, and STATUS is
       checked. It fails on the RTL before the fix.
   * - V7
     - A commit can be accepted in the first APB cycles of a core reset.
     - medium
     - Specified: such a commit can land in the reset or the reload, and the
       core copies the new set once more before any job starts.
     - Top bench core reset in each cycle of a commit.
   * - V8
     - The ``apb_clk`` flops had no scan ports.
     - medium
     - They end one chain behind a lockup latch.
     - Scan shift simulation through every chain.
   * - V9
     - Same-pair jobs and commits exceed 256 + 12 cycles.
     - medium
     - No fix: the same-pair job needs the previous winner's exit column, and
       a commit drains the band so that no job mixes tables. The workload
       keeps consecutive jobs on different pairs, and commits are
       configuration events, not window changes.
     - Workload run reports window_cycles.
   * - V10
     - The tile size of 98 by 82 um did not fit the top outline.
     - low
     - The top outline is set from the tile's size.
     - Floorplan check in CI.
   * - V11
     - The chain claim fails once the single recursion saturates.
     - low
     - Bounded to values below the limit.
     - Model cross-check.
   * - V12
     - Outcomes missing for W1C against a new error, reads of CTRL and writes
       to read-only registers.
     - low
     - Specified in the interface document.
     - Top bench APB checks.
   * - V13
     - ``score_valid`` falls in a core reset while ``score_ready`` is low.
     - low
     - Stated as the one exception to the handshake rule.
     - Top bench core reset run.
   * - V14
     - No window was given for loading the next job's descriptors.
     - low
     - Job ``n``'s steps 22 to 103.
     - Tile bench back-to-back runs.
   * - V15
     - After a lost candidate set its windows are discarded alone, which
       leaves the pair's entry-valid bit set, so the pair's next job starts
       from the exit column of its last scored window, one window back.
     - low
     - Specified as the behaviour: the consensus engine sees the lost job's
       missing words and knows the pair's state. Clearing the bit by the
       window's well would be the alternative.
     - Top bench malformed run checks the stored entry column after a lost
       set.
   * - V16
     - The link ports gate ``pulse_ready``, ``cand_ready`` and
       ``score_valid`` with the core reset, whose single flop sits at the
       centre of the 836 um spine. In the top's first layout after clock tree
       synthesis the path from that flop through the scan bypass and 420 um
       of buffered wire to ``pulse_ready`` missed setup by 153 ps against the
       580 ps output delay at the slow corner.
     - medium
     - The core reset has a third stage in three copies (core, west links,
       east link), all loaded from the second stage at the same edge, and
       each link gates its port with its own copy. The core reset now acts
       at the third ``clk`` edge.
     - Top bench reset runs and the four-state reset check; the bench
       expects the core reset at the third edge.
   * - V17
     - The plan gave the spine about 60 um and the entry SRAMs 20 um between
       them. Every east-west wire of the top runs in the spine, since the
       tiles close M1 to M6 and M7 runs north-south, and the SRAMs close M1
       to M4 over 47 um of the 60. The first global route overflowed by up
       to seven times the tracks around the entry SRAMs.
     - high
     - The spine is 90.18 um tall, which makes the die 258.66 um tall, the
       entry SRAMs stand 60 um apart and the pulse SRAMs 24 um.
     - Top layout runs L2 and L3 (runs, top first pass).
   * - V18
     - A stock clock tree over the top's 10,000 registers, sixteen tiles and
       27 clock gates reached the tiles' pins after 450 ps and the tiles'
       registers after about 680 ps, over the 600 ps limit through the
       hierarchy.
     - high
     - A balanced trunk to a tap in each tile column, copies of each clock
       gate in each column that holds its registers, and roots padded to
       meet the tiles' registers. Tiles' pins see the clock at 270 to 300 ps
       at SS.
     - Top layout run L1 and the clock insertion check through the
       hierarchy.
   * - V19
     - The tiles' pins sit on their spine edge, where the top's via pads to
       the M5 pins land on M6 inside the tile. Against the tile's edge strap
       pair and its own M6 wires this left 12,216 and then 266 routing
       violations at the top.
     - medium
     - The tile's abstract is written from its shapes, its last M6 strap
       pair ends short of the pins, and it keeps its own M6 wires out of a
       0.34 um band along the pin edge.
     - Top layout runs L5 to L8; the tile's sign-off.
   * - V20
     - At full load one tile draws about 17 mW at TT on the workload, about
       twice the estimate behind the plan's power and IR figures.
     - low
     - No change: the static drop of the tile passes its share, and the
       stall-held share is within its limit. The top's drop is judged with
       the measured figure.
     - Stall-held power check; sign-off power and IR of both levels.
   * - V21
     - The kit's fakeram_256x64 abstract puts signal pins 24 nm from the
       ends of its own M4 supply straps, where the deck wants 40 nm. The
       sign-off's deck marks these pairs in every pulse SRAM, and no
       placement or routing of the top can move them.
     - medium
     - No change to the macro, which the plan fixes. The deck's item stays
       open, and a check of our own shows that each marker lies between a
       pin and a strap of one SRAM's abstract.
     - Sign-off deck of the top (layouts L10 and L11); make
       macro-pin-spacing.
   * - V22
     - The SRAMs' clock pins hung on the register leaf nets slowed those
       leaves' edges to 141 ps at TT and came 45 to 90 ps after the
       registers beside them, which put the skew through the hierarchy at
       131.8 ps against 100.
     - high
     - Each SRAM is now driven by its own copy of the leaf's buffer on the
       leaf's input net. Skew through the hierarchy is 74.1 ps at SS on
       layout L11.
     - Clock check of the top's sign-off; make clock-hierarchy.

Review of the layouts
---------------------

Once both levels had been through a whole sign-off (tile T4, top L11), the
layouts were read again for what they leave to buffers, to exceptions and to
the kit. The cases below were found, and each was worked at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covering test or run
   * - W1
     - The GDS merge wrote the LEF shapes of fakeram_256x64 and
       fakeram7_64x256 into their cells. The deck took the SRAMs as drawn
       and counted the abstract's own pin-to-strap spacing (108 M4.S.2
       markers on L11), which had been held open as a fault of the tool.
     - medium
     - The merge now writes both kit SRAMs as empty cells, as the
       platform's own merge leaves a macro without a layout. The deck and
       LVS take them as black boxes, and the deck passes on L11. The
       stand-in spacing check was removed with the open item.
     - Sign-off deck and LVS of the top on L11 (``runs/closure.rst``);
       make gds-bad.
   * - W2
     - The shift constraints declared clk and apb_clk unrelated, with hold
       false paths both ways and a maximum delay that ignored latency. The
       lockup-latch hops of the four chains through the apb_clk flops were
       therefore checked neither for hold nor against the skew of the two
       trees.
     - medium
     - Both clocks are now constrained as the tester drives them, at one
       10 ns period with rising edges together, and every path between
       them is timed with propagated latencies. Hold exceptions remain only
       on the D pins that end functional crossings, which capture nothing
       while scan_en is 1. The eight hops pass setup and hold at SS and FF
       by more than 4.2 ns. The integration notes state the relation.
     - Slack and crossing checks of the top's sign-off on L11
       (``runs/shift_crossings.rst``).
   * - W3
     - Hold was mended by buffers, not at its cause: 3,753 hold buffers in
       each tile and 7,475 at the top (T4, L11), with the top's hold at FF
       +3.8 ps. The chains were stitched before the clock tree, so most
       hops joined flops on different leaf clock nets, and the top's roots
       were aimed at the tile's latest register at SS only.
     - medium
     - After the tree, each chain is reordered so that it visits each leaf
       net's flops in one go, keeping its ends, latches and length. The
       top's roots are padded against the tile's latest register at SS and
       the middle of its registers at FF, with RVT pads. Hold buffers fell
       to 1,095 a tile and 4,025 at the top (21,545 in the block, from
       67,523), and hold at FF rose to +11.7 ps (tile) and +4.9 ps (top),
       where the top's worst was then a scan input port. Flat timing
       failed there at FF (-8.0 ps), so the routed ECO gives the scan
       inputs 40 ps more hold (L13: +9.4 ps alone, flat +0.5 ps at a link
       input).
     - Sign-off of T5 and L13 (the top's whole run stopped at its time-out
       in the deck); make scan-shift, check-floorplan, clock-hierarchy,
       flat-timing (``runs/hold_at_cause.rst``, ``runs/closure.rst``).
   * - W4
     - Five mutants of the top survive (9, 12, 14, 18, 21), one short of
       the bar, and the sign-off cannot look for differences that no output
       uses at this size.
     - low
     - A third attempt worked each survivor through the legal port
       sequences of the specification and simulated it beside the
       unmutated RTL. None changes a port, so no test can catch it, and the
       mutant draw stays as it is. The item stays open.
     - Top mutant check (25 of 30); tb/KNOWN_MISSES.rst.
   * - W5
     - Registers that nothing uses are placed, clocked and scanned: TG of
       the twelve contexts that are never homopolymers (8 bits each, 96
       flops a tile, 1,536 in all), and the pin register's record bits
       319 to 286, 112 and the two column-valid bits.
     - low
     - Bits 319 to 286 are already absent from the synthesized tile (256
       of the pin register's 320 bits remain). Bits 112, 113 and 129 carry
       transition costs in table-write records, so they are read. The 96 TG
       flops are read by the column feeder's context multiplexer and only
       their effect is masked later, by the homopolymer flag in the band
       cell, so the synthesis keeps them even with its option that drops
       registers on which no output depends (8,661 flops either way). They
       stay, listed for a later area and power release, because removing
       them needs an RTL change.
     - Tile synthesis with and without that option (``runs/closure.rst``).

Review of release 1.1
---------------------

Release 1.1 takes out storage that serves no function, gates the clocks of
the top's quiet tables, moves hold to its cause and widens thin margins,
with no change at the ports. Before any RTL or flow change, the list of
changes was given to reviewers who had no part in it, together with the
requirements and the specification. They worked the table copy and commit,
APB read-back, both resets, scan, the tile views, the stall and the SRAM
timing through it. The TG change was proved against release 1.0 (a
k-induction check of the column records of all 16 contexts), and the gated
register groups of the first five modules were proved to load in exactly
the cycles they loaded before, with a latch model of the gate. The record's
table slice, gated after the review, was not in that proof. The faults
found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covering test or run
   * - X1
     - Clocking an SRAM ahead of its input registers moves its clock pin
       to the front of every sink that the skew through the hierarchy
       counts. On L13, u_entry_ram_1 needs about 54 ps of lead at FF to
       meet hold with no buffer, which the slower tree makes about 92 ps at
       SS, and the skew becomes about 93 ps against 100 ps. A lead of 70 ps
       at FF still meets input setup, read setup and read hold, but gives
       about 121 ps of skew.
     - medium
     - The skew through the hierarchy bounds the lead: each SRAM's clock
       pin must lie within 80 ps of the latest of the top's registers at
       SS and no later than it. The first rule, no higher than the tree's
       root below the pads, still gave 143.1 ps on L15 and was replaced.
       The entry SRAMs get less lead than they need and keep some hold
       buffers.
     - make clock-hierarchy at SS, TT and FF; SRAM arrivals and hold
       without buffers in ``runs/sram_clock.rst``.
   * - Y1
     - The record build's table slice keeps the TG bytes of the three
       contexts of each beat that are not homopolymers (24 flops), which
       no output reads once the tile drops them, and the list of kept
       registers left them out.
     - low
     - Kept for the same reason as the committed TG bytes: the table-write
       record carries all six costs of every context, as specified. The
       slice is now clocked only in table writes.
     - Top testbench (table writes and commits); crossing check of the
       whole sign-off.
   * - Y2
     - Registers that hold a constant in legal operation had no reason to
       stay: descriptor bits 6 to 10 of descriptors 3 to 7 in the record
       and the spine groups (125), the operation's bits 3:2 at the top
       (14) and in each tile (2), the result stage's upper index bits
       (24) and two bits of the scheduler's next column bases.
     - low
     - The two scheduler bits are no longer stored. The record and spine
       bits are fields of the 320-bit record, which the requirements fix.
       The tile's operation bits belong to its port, and storing only two
       would alias the undefined codes 4 to 15 onto 0 to 3. The result
       stage keeps each entry's whole candidate record so that the final
       pick stays one AND-OR over eight records. Together they are 0.2% of
       the block's registers.
     - Top and tile testbenches; rtl and equiv checks of the whole
       sign-off.
