Carnotite-PHMM specification
============================

Carnotite-PHMM scores consensus candidates against the pulses of sequencing
wells. A job is one 64-pulse window of each of the two wells of a well pair,
together with a template and up to sixteen candidates, each the template itself
or a single-base mutation of it. Sixteen identical tiles each score one
candidate with a banded forward recursion in max-log form, both wells
interleaved. The top turns pulse records into costs, streams them to the tiles
on a 320-bit broadcast bus, ranks the sixteen scores, and keeps the winning
candidate's boundary state as each well's entry state for its next window. The
block is built on ASAP7 at 937.5 MHz, with the tile hardened once and placed
sixteen times in the top.

Ports, framing and registers are in the interface document (Carnotite-PHMM
interface). This document defines the function, the architecture, the
floorplan and the clocking. The reference model in ``model/`` implements the
function section bit for bit.

Function
--------

Costs
~~~~~

Every cost is an unsigned integer in sixteenths of a bit of negative
log-likelihood. Table costs are 8 bits. State values and scores are 16 bits and
saturate at 65,535, which also stands for an impossible state. All sums below
are computed exactly and then limited to 65,535. Because every cost is
non-negative, limiting each partial sum gives the same result, so the hardware
may saturate wherever it likes.

Bases are coded A = 0, C = 1, G = 2, T = 3, both in pulse channels and in
template bases.

Pulse costs
~~~~~~~~~~~

A pulse record holds a channel, a width, a gap and an amplitude (bit fields in
the interface document). The pulse-cost stage classifies it with the
thresholds of the committed configuration:

* width class ``wc`` = number of width thresholds W0, W1, W2 that the width is
  greater than or equal to (0 to 3),
* amplitude class ``ac``, the same with A0, A1, A2,
* gap class ``gc`` = 1 if the gap is greater than or equal to G0, else 0.

With ``q = 4*ac + wc`` and ``qi = 8*gc + 4*(ac >= 2) + wc``, the row record of
the pulse is

==========  ===================================  ==========================
cost        value                                use
==========  ===================================  ==========================
e_match     MATCH[q]                             match, channel equals base
e_mismatch  MISMATCH[q]                          match, channel differs
e_branch    INSERT[qi]                           insertion, channel equals base
e_stick     min(255, INSERT[qi] + STICK)         insertion, channel differs
e_merge     MERGE[q]                             merge
==========  ===================================  ==========================

Candidates
~~~~~~~~~~

The candidate set carries 89 template bases ``t[-13]`` to ``t[75]``: 13 before
the window, the window's 64, and 12 after it. A descriptor turns the template
into candidate bases ``c[j]`` for the columns -13 to 74. With a mutation at
window column ``p`` (0 to 63) and base ``b``:

================  =============================================================
type              candidate base c[j]
================  =============================================================
none              t[j]
substitution      b at j = p, else t[j]
insertion         t[j] for j < p, b at j = p, t[j-1] for j > p
deletion          t[j] for j < p, t[j+1] for j >= p
================  =============================================================

Column ``j`` has the dinucleotide context ``x[j] = 4*c[j-1] + c[j]`` and is a
homopolymer column when ``c[j-1] = c[j]``. The transition-cost table holds six
costs for each of the 16 contexts: TM (match), TIO and TIE (insertion open and
extend), TDO and TDE (deletion open and extend) and TG (merge).

Recurrence
~~~~~~~~~~

Rows ``i`` are the window's pulses 0 to 63 and columns ``j`` are candidate
bases. The band is the set of cells with ``-12 <= j - i <= 11``, 24 cells in
every row. Each cell has four states: match M, insertion I (an extra pulse),
deletion D (a skipped base) and merge G (one pulse for two equal bases), and
their minimum A. With ``em = e_match`` if the channel of pulse ``i`` equals
``c[j]``, else ``e_mismatch``, and ``ei = e_branch`` or ``e_stick`` by the same
test::

    M(i,j) = A(i-1,j-1) + TM[x]                                  + em
    I(i,j) = min(A(i-1,j) + TIO[x], I(i-1,j) + TIE[x])           + ei
    D(i,j) = min(A(i,j-1) + TDO[x], D(i,j-1) + TDE[x])
    G(i,j) = A(i-1,j-2) + TG[x] + e_merge   if c[j-1] = c[j] = channel, else 65,535
    A(i,j) = min(M, I, D, G)

where ``x = x[j]``. Every value outside the band is 65,535. Row -1 is the entry
row: ``A(-1,j)`` and ``I(-1,j)`` come from the well's entry column for
``-13 <= j <= 10`` and are 65,535 elsewhere. D is never read from row -1.

Note that insertion and deletion read the previous anti-diagonal, match the one
before it and merge the one before that. This sets the history that a band
cell keeps.

Window score and exit column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path that is scored has charged all 64 pulses. The window score of a well
is ``min A(63,j)`` over the 24 band cells of row 63 (``51 <= j <= 74``). A
candidate's score is the sum of its two wells' window scores, limited to
65,535.

The exit column of a well is row 63 of the band: slot ``s`` (0 to 23) holds
``A(63, 51+s)`` and ``I(63, 51+s)``, 48 values or 768 bits. Row 63 of one
window is row -1 of the next, so slot ``s`` becomes entry column ``s-13``.
Because windows are aligned at 64 rows and 64 columns, a chain of windows
computes exactly the banded recursion over all their rows at once, less the
constants removed by renormalization, as long as the single recursion stays
below the limit of 65,535. ``tests/cases`` holds such a chain.

Entry column and start column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry column is renormalized to its minimum on load: with ``m`` the smallest
``A`` of its 24 slots, every value below 65,535 has ``m`` subtracted, and
65,535 stays. ``I >= A`` holds in every slot, so nothing goes negative.

A well's first window uses the start column, in which slot 12 (column -1) has
``A = 0`` and every other value is 65,535, so the path starts before pulse 0 and
base 0.

Winner and ranking
~~~~~~~~~~~~~~~~~~

The winner of a job is the present candidate with the lowest score; equal
scores go to the lower candidate index. The winner's exit columns become the
pair's entry columns for its next job. The score words of a job are sent in
rank order: ascending score, ties to the lower index.

Examples
~~~~~~~~

``tests/cases/README.rst`` lists the hand-worked cases. The smallest is an
error-free read with every pulse matching its base, in which the best path is
the main diagonal and the window score is 64 match costs plus 64 match
emissions.

Architecture
------------

Tile
~~~~

The tile holds a band of 12 cells on one anti-diagonal. A step moves the band
down (a new row enters cell 11 and the row records shift toward cell 0) or
right (a new column enters cell 0 and the column records shift toward
cell 11). Steps alternate, down first, so one job takes 128 steps per well. After
job step ``s`` (0 to 149), cell ``k`` stands on::

    row    = floor(s/2) - 11 + k
    column = ceil(s/2)  -  1 - k

Cell ``(i,j)`` is therefore computed at job step ``i + j + 12``, and the band
covers exactly the cells with ``-12 <= j - i <= 11``. Row ``r`` enters cell 11
at step ``2r`` and leaves cell 0 after step ``2r + 23``, so row 63 is finished
at step 149. Column ``c`` enters cell 0 at step ``2c + 1`` for ``-12 <= c <= 74``.

Jobs follow each other without a gap. Steps 128 to 149 of job ``n`` are steps
0 to 21 of job ``n+1``, and steps -23 to -1 of job ``n+1`` are steps 105 to 127
of job ``n``. In those steps the band holds the last rows of one job in its
lower cells and the first rows of the next in its upper cells. Row records
carry the job's parity, and each cell has two column registers, one for even
and one for odd jobs, so every cell reads the columns of its own row's job.
Both column registers shift on every right step. No cell of one job ever reads
a cell that holds another job's row, with one exception: the cell on row 0
reads row -1, and takes it from the entry values in the step record instead of
its neighbours. As row 0 passes down the band it meets the 24 columns of the
entry row one by one.

The neighbour that supplies each predecessor depends on the last steps:

===========  =========================  =========================
predecessor  after a down step          after a right step
===========  =========================  =========================
I (A and I)  own value, step s-1        cell k-1, step s-1
D (A and D)  cell k+1, step s-1         own value, step s-1
M (A)        own value, step s-2        own value, step s-2
G (A)        cell k+1, step s-3         own value, step s-3
===========  =========================  =========================

Cell -1 and cell 12 do not exist and supply 65,535. Each cell therefore keeps,
for each well, A, I and D of its last step and A of the two steps before.

The two wells interleave: the step stream alternates well A (even well) and
well B (odd well), and each well's step comes every second cycle. The
add-compare-select loop is cut by one register. Stage 1 adds transition and
emission costs to the predecessors and makes the insertion and deletion
compares; stage 2 takes the minimum of the four states, saturates and writes the
well's state registers. Every state register belongs to one well and is written
by that well's stage 2 only, so a cycle without a step (a stall) changes nothing
and every step that has entered stage 1 completes. A stall of any length
therefore keeps both wells' history, inside a job as well as between jobs.

The cell on row 63 writes its A and I into the exit buffer slot of its column
(cell ``k`` writes slots ``2(11-k)`` and ``2(11-k)+1``), and the tile keeps a
running minimum of those A values for each well. After step 149 of well B the
tile presents both window scores on ``rt_score``. The exit buffer keeps both
wells' exit columns (1,536 bits) until the next job reaches its step 126, and
the winner's columns are read back over ``rt_column`` in 24 beats of 64 bits
before then.

The column feeder builds the column records. For each right step it receives,
in the preceding down step of well A, the column index and the template bases
``t[c-2]`` to ``t[c+1]`` for the even and the odd column register, applies the
tile's own descriptor of that job's parity, looks up the six transition costs by
context, and has both records ready for the shift. The tile stores TG only for
the four homopolymer contexts (AA, CC, GG and TT), since the merge term is
impossible in every other column, and looks it up by the column's last base.
A column of another context therefore carries some other context's TG, which
no cell adds.

Top
~~~

=====================  ===========================================================
unit                   job
=====================  ===========================================================
link interfaces        edge registers and skid buffers for the pulse, candidate
                       and score links, header checks
pulse ring             four 256x64 SRAMs, 32 windows in arrival order, reads before
                       writes on a shared port
window scheduler       job matching and sequencing, step issue, stall decision,
                       write-back interlock, read-back of the winner
pulse-cost stage       pulse record to row record, working copy of the pulse tables
entry-column unit      entry SRAMs, prefetch, renormalization, entry stream,
                       write-back assembly, entry-valid bit of each pair
broadcast spine        centre register (edge 0), four edge-1 groups, return-bus
                       AND-OR and score registers
result stage           16-way minimum for the winner, sequential ranking, score
                       words
APB and configuration  write set and committed set in ``apb_clk``, commit handshake,
                       status and error flags
clock and reset        reset synchronizers, scan bypass
=====================  ===========================================================

The pulse ring is a first-in first-out store of 32 windows. Window number ``n``
(counted from reset, modulo 32) goes to macro ``n mod 4`` at word
``32*floor(n/4 mod 8) + beat``, so a job's two windows lie in different macros.
A read and a write on one macro in the same cycle are resolved for the read,
and the link waits one cycle, which its skid buffer absorbs.

The scheduler matches the oldest candidate set with the two oldest windows. It
issues one record each cycle, which is a step of well A, a step of well B, a
table write, or an empty record. A job's first down step is issued once the job
is complete in the ring and the candidate buffer, its entry column has been
prefetched and renormalized, and its columns have been prefilled. In steady
state the prefill of job ``n+1`` runs in job ``n``'s last 24 steps and jobs are
128 steps (256 cycles) apart. When the next job is not ready in time, job ``n``
is completed with empty rows and the next job starts later with a prefill of 24
steps of its own. The scheduler issues empty records (a stall) when a step
cannot be issued, and also

* before step 126 of job ``n`` while the read-back of job ``n-1`` is
  unfinished,
* when the result stage has no room for another job's scores,
* for the second of two consecutive jobs of one pair, until the first one's
  write-back has ended, because its entry column is the first one's winning
  exit column (the one case outside the 268-cycle figure). Such a job is not
  ready, so the first job finishes its last 22 steps with empty rows before
  the band waits,
* for a commit: the band is drained, the tile tables and the pulse-cost tables
  are rewritten, and the next job starts with its own prefill.

A job's entry columns are read from the entry SRAMs during the previous job,
after the write-back of every earlier job of that pair has finished, so
renormalization costs no step. The descriptors of job ``n+1`` are sent in job
``n``'s steps 22 to 103, after the last column of job ``n-1``, which uses the
same descriptor register, and before the first column of job ``n+1``.

Broadcast records
~~~~~~~~~~~~~~~~~

The scheduler decides each record (step, table write or empty) into its
decision register. The record build takes it into a second control stage, in
which the entry values and the table slice are selected, and from there it
reaches every tile after the same number of register stages: the centre
register (edge 0), the edge-1 group over the tile's column pair, and the
tile's own pin register (edge 2). The pin register drives the enables of the
tile's record gates. A stall decided by the scheduler therefore changes the
enables of the row and column gates of every tile at the fourth edge after
the decision register took it, which is the limit of four cycles. The cost,
stage-1 and state gates close one edge later each (fifth to seventh edge), as
the empty record reaches their stage, so that the steps already issued
complete. ``scripts/stall_latency.sh`` measures both in simulation from the
decision register, and fails a copy of the RTL with one more spine stage.

``bc_op`` is 0 for an empty record, 1 for a step and 2 for a table write.
``bc_stall`` is 1 in every record that is not a step. ``rtl/phmm_pkg.sv`` gives
the field positions of ``bc_data``:

==================  =====  ==========================================================
field               bits   content
==================  =====  ==========================================================
well                1      0 well A (even), 1 well B (odd)
kind                1      0 down, 1 right
row valid           1      a row enters cell 11 (down steps)
row parity          1      job parity of that row
row first, last     2      the row is row 0, row 63
row costs           42     channel, e_match, e_mismatch, e_branch, e_stick, e_merge
entry values        64     A(-1,j), I(-1,j), A(-1,j-1), A(-1,j-2) for the cell on row 0
column info         2x16   for each column register: valid, index c+13, t[c-2..c+1]
descriptors         131    valid, parity, half, eight 16-bit descriptors
read-back           10     valid, tile, beat
table write         194    beat 0 to 3, four contexts of six costs (op 2 only)
==================  =====  ==========================================================

Within a field the lowest bit comes first. The row costs are the channel in
the two low bits, then e_match, e_mismatch, e_branch, e_stick and e_merge. The
template bases of a column register are ``t[c-2]`` in the two low bits up to
``t[c+1]``; ``t[c-2]`` is 0 for ``c = -12``. A descriptor in a record is the
link's descriptor with bit 11 set for a present candidate, and the half bit
selects tiles 0 to 7 or 8 to 15. A table write carries beat ``b`` in bits 1:0
and contexts ``4b`` to ``4b+3`` from bit 2 upward, 48 bits each, TM in the low
byte followed by TIO, TIE, TDO, TDE and TG. The descriptor and read-back fields
are read in every record but table writes.

Tile ports
~~~~~~~~~~

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
clk                in    1      core clock
rst_n              in    1      synchronous reset, active low, from a spine register
tile_id            in    4      tied at the top; picks the descriptor and read-back
bc_stall           in    1      1 when the record is not a step
bc_op              in    4      record operation
bc_data            in    320    record fields
rt_score           out   32     window scores, well B in 31:16 and well A in 15:0
rt_score_valid     out   1      one-cycle pulse when both scores of a job are final
rt_column          out   64     read-back beat, 0 unless this tile was asked
rt_column_valid    out   1      1 with a read-back beat
scan_en            in    1      scan shift enable and clock-gate test enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
=================  ====  =====  ==================================================

Every input but ``scan_en`` is registered at the pins before use, and every
output leaves a flip-flop. ``scan_en`` goes straight to the scan flops and the
clock gates' test pins, because shift must not wait for a register. A read-back request for this tile in the pin register gives its beat
on ``rt_column`` in the next cycle. Beat ``b`` holds well ``floor(b/12)``, slots
``2m`` and ``2m+1`` with ``m = b mod 12``: A and I of slot ``2m`` in bits 31:0
and of slot ``2m+1`` in bits 63:32, A in the low half of each. ``rt_score_valid``
follows at most eight cycles after the record of well B's step 149 leaves the
pin register, and the exit slots are final by then, so read-back starts after
it. Beats 24 to 31 and the exact end of the retention are given in the
interface document (Carnotite-PHMM interface, Tile). The spine adds two register stages on the way out and two on the
way back, so a read-back beat requested in the scheduler's output register
reaches the entry-column unit five cycles later.

Memories
~~~~~~~~

==========================  =================  ==============  ========================================
instances                   macro              organization    use
==========================  =================  ==============  ========================================
u_pulse_ram_0 to _3         fakeram_256x64     256 x 64        pulse ring, two records a word,
                                                               8 windows each
u_entry_ram_0, _1           fakeram7_64x256    64 x 256        entry columns, even wells in 0, odd in 1,
                                                               3 words a well, 63 words used
==========================  =================  ==============  ========================================

Each macro sits behind a wrapper (``phmm_ram_pulse``, ``phmm_ram_entry``), and
the project has its own behavioural models of both macros for simulation. An
entry SRAM word ``w`` of a well holds slots ``8w`` to ``8w+7``, slot ``s`` at
bits ``32(s-8w)`` upward, A in the low half. The macros have only a typical
Liberty view, so every timing figure that rests on them is an estimate.

Band width
~~~~~~~~~~

The band width is 12 cells. A band of ``b`` cells needs ``4b`` words of 16 bits
per well, and 42 wells of 13 cells would need 34,944 bits where the two entry
SRAMs hold 32,768, so 12 is the widest band that the memories allow.

Resets
------

Both resets are active low and pass through plain flip-flops, so that
assertion as well as release reaches the logic at a clock edge. The APB reset
takes two flops and acts at the second ``apb_clk`` edge after its pin changes.
The core reset takes three and acts at the third ``clk`` edge. ``rst_n`` must
stay low for at least 16 ``clk`` cycles and ``apb_rst_n`` for at least 8
``apb_clk`` cycles. A core reset empties every buffer, the band and the entry
valid bits, then reloads the working tables from the committed set before the
links become ready. An APB reset returns the write and committed sets to their
reset values, and the core applies them at its next job boundary as it would a
commit. The interface document gives what each port does during and after each
reset.

An APB reset alone can also meet a copy in progress, the four table beats and
the pulse-table load in which the core reads the committed set into the tile
tables and the pulse-cost stage. A copy that the reset may have spoiled is
never used for a job. The committed set changes once per APB reset, at the
first ``apb_clk`` edge after the synchronized reset rises, and the core sees
that reset through a two-flop synchronizer one to three ``clk`` cycles after it
rises. The change therefore falls within the first 15 ``clk`` cycles in which
the core sees the reset, and a reset whose change spoils a copy is seen at the
latest two cycles after that copy's last read, before the core could start a
job. The core takes a copy as clean only when no such first 15 cycles overlap
the time from the end of the previous copy to the end of this one. It
acknowledges only a clean copy, and while a copy is owed or the APB reset is in
sight it copies again without passing through the state in which jobs start.
Once the core has seen the reset, new jobs therefore wait until it has ended
and a clean copy of the reset values has been made, while jobs already in the
band finish with the tables they started with. Every job runs with either the
complete set from before the reset or the complete reset values, and
COMMIT_PENDING reads 1 until the clean copy.

A commit accepted just before CORE_READY falls in ``apb_clk`` can also land in
a core reset or in the reload after it, at most four ``clk`` and three
``apb_clk`` cycles after ``rst_n`` falls. The reload counts as a request of
its own and never acknowledges a commit, so the commit's request stays up and
the core copies the set once more. That copy ends long before the first job
can start, since the job needs two whole windows (66 beats) in the emptied
ring after ``pulse_ready`` rises.

Both arguments hold for an ``apb_clk`` period of two to fifteen ``clk``
periods, with the one-period maximum delay from ``apb_clk`` to ``clk`` met,
and 200 MHz against 937.5 MHz gives 4.7.

The third core stage is there for the link ports. Each link gates its port
(``pulse_ready``, ``cand_ready``, ``score_valid``) with the reset, because no
port may accept or offer a transfer while the logic behind it is in reset.
With one reset flop at the centre of the 836 um spine, that gate needed 420 um
of buffered wire to each edge, and in the top's first layout after clock tree
synthesis the path from the second stage to ``pulse_ready`` missed setup by
153 ps at the slow corner. The third stage is therefore replicated per region:
one copy drives the core logic, one the pulse and candidate link receivers on
the west edge, and one the score link on the east edge. Each link's copy can
then be placed beside its ports. Every copy is loaded from the second stage
at the same edge, so all the logic still enters and leaves reset in the same
cycle. We never let the first stage feed more than one flop, because two flops
behind a metastable stage could resolve it differently.

In scan mode (``scan_mode = 1``) the synchronizers are bypassed and the resets
come straight from their pins. Each core reset copy has its own bypass cell.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of aspect 1.2, wider than tall, sized from its first
scan netlist at 62% utilization. The plan's estimate is about 8,500 scan flops
of 0.36 um2 and 18,000 other cells, about 5,000 um2 of cells, which at 62%
needs about 8,000 um2, or 98 by 82 um. The figure from the first scan netlist
replaces this estimate in the floorplan script, and ``runs/`` records it.

Every signal pin is on the north edge, the edge that faces the spine. There are
about 440 of them on an edge of about 95 um. On M3 (0.036 um pitch) and M5
(0.048 um) the edge has about 2,600 and 2,000 tracks, so each pin keeps at least
two free tracks beside it. The pin order follows the data flow: the return bus
and the scores at one end, the row and entry fields of the record in the
middle next to the clock pin, the column fields toward cell 0. The clock gates
sit next to the clock pin. The tile routes on M1 to M6 and brings its supply
pins out on M6.

Top
~~~

The top is a rectangle of about 840 by 260 um, set from the tile's size. A
horizontal spine about 90 um tall runs through the middle, with eight tiles
above and eight below. With tiles of 98 by 82 um and channels of 6 um, a row
is ``8*98 + 7*6 = 826`` um wide, and the height is ``2*82 + 90 = 254`` um,
plus margins for the pins. The south row is placed R0 and the north row MX,
so every tile's pins face the spine. The spine's height is set by routing
rather than by cells: the tiles close M1 to M6 and M7 runs north-south, so
every east-west wire of the top runs in the spine, and the SRAMs close M1 to
M4 over most of its height. A spine of 60 um did not route.

Along the spine from west to east lie the pulse and candidate link registers,
the four pulse SRAMs with the ring's write logic, the pulse-cost stage, the
scheduler, the two entry SRAMs and the spine's centre register, the result
stage, and the score link and APB. Each of the four edge-1 groups sits on the
spine over the channel between its two tile columns. The SRAMs keep their pins
(all on one edge, M4) toward the logic that uses them, with room for hold
buffers on every input: the entry SRAMs face each other across 60 um and
each pair of pulse SRAMs across 24 um.

The pulse and candidate links enter the west edge, and the score link and APB
the east edge. ``clk``, ``rst_n`` and the scan ports enter at the middle of the
south edge and reach the spine up the channel between the two middle
columns, so the clock root is at the centre and the longest trunk is about
450 um. The top routes signals on M1
to M7 and its grid on M8 and M9, with M7 vias down to the tiles' M6 straps.

Clocking and power
------------------

==========================  ====================================  ======  ======  ======
budget                      rule                                  top     tile    total
==========================  ====================================  ======  ======  ======
insertion at SS             at most 600 ps through the hierarchy  300 ps  200 ps  600 ps
skew through the hierarchy  at most 100 ps                                        100 ps
static IR drop per rail     at most 3%                            2.2%    0.8%    3%
SLVT share of cells         at most 25%                           25%     25%     25%
==========================  ====================================  ======  ======  ======

The top's tree is a balanced trunk along the spine's south band, from a root
above the clock pin through splits at the centre, the quarters and the
eighths to a tap at each tile column's centre. A tap drives its column's two
tile pins, its clock gates (each gate has a copy in every column that holds
its registers) and one buffer for the column's spine registers, under which
a local tree is built. The local trees are then padded at their roots until
their registers meet the tiles' registers, about 230 ps behind the tiles'
pins. Port budgets count from the mean clock arrival at the top's
registers, so insertion does not consume them, but the port registers must sit
near that mean.

The SRAMs are clocked ahead of the registers that drive their inputs where
the skew allows it, because they need 50 ps of hold at every input and a
data path from a register beside them takes only about 60 ps at FF (40 ps
clock to output, 20 ps to the pin). Each SRAM's clock pin has its own
buffer, hung on the nearest free-running register tree (never behind a
clock gate, since the SRAMs are read every cycle). The buffer climbs from
the leaf's parent to the first net from which every input meets hold at FF
with 20 ps in hand. The SRAMs count among the sinks of the skew through
the hierarchy, so each clock pin must also stay within 80 ps of the latest
of the top's registers at SS and no later than it, and the climb stops a
net lower where the next net up would come earlier than that. The
entry-column SRAMs need more lead than this leaves them, and keep some hold
buffers. The input setup and the read paths have hundreds of ps to spare at
SS, and the read paths gain what the inputs lose.

The tile's clock gates sit at its clock root, so a stall leaves only the root
of each tile's tree and its pin register toggling. That is how power with the
stall held stays under 15% of full load. Wide registers in the spine and the
tiles are gated by their valid bits. The top's tables, which change a few
times per job or less, are gated by their load conditions: the pulse-cost
working copy, the two candidate sets and the deframer's words, the tags of
the 32 windows, the record's table slice, and the APB write and committed
sets in ``apb_clk``.

The top is fed from flip-chip bumps, one of each rail every 50 um, each a 16 um
pad over the M9 straps. The total is estimated at 200 mW (16 tiles at about
9 mW, 15 mW in the top, 34 mW in the SRAMs), about 1.1 W/mm2.

Test
----

Every flop is scanned except the reset synchronizer flops, five in the core
domain (two stages and the three copies) and two in the APB domain.
The resets are synchronous behind their synchronizers, because ASAP7's scan
flops have no reset pin, and ``scan_mode`` bypasses the synchronizers in test.
The clock gates take ``scan_en`` as their test enable. Each tile has four
chains. At the top each of the sixteen chains passes through four tile chains
and a share of the top's flops. Chains 6, 7, 14 and 15 carry the
``apb_clk`` flops between lockup latches, both clocks run in phase at 100 MHz in
shift, and every chain ends on one of the ``clk`` flops nearest the ``scan_out``
pins, never on a synchronizer's first stage.
