Carnotite-PHMM interface
========================

The block has one core clock ``clk`` (937.5 MHz) and one APB clock ``apb_clk``
(200 MHz), asynchronous to each other. The three data links run on ``clk`` and
use valid/ready handshakes: a beat transfers in a cycle in which valid and
ready are both high at the rising edge. Valid must not fall, and data must not
change, while valid is high and ready is low. Ready may change at any edge.
Every output is driven from a flip-flop through at most one gate, except
``pulse_ready``, ``cand_ready`` and ``score_valid``, which also pass the core
reset's scan bypass cell.

Ports
-----

==================  ====  ======  ========  ====================================================
port                dir   width   clock     use
==================  ====  ======  ========  ====================================================
clk                 in    1                 core clock
rst_n               in    1       (async)   core reset, active low
pulse_valid         in    1       clk       pulse link (west)
pulse_ready         out   1       clk
pulse_data          in    64      clk
cand_valid          in    1       clk       candidate link (west)
cand_ready          out   1       clk
cand_data           in    64      clk
score_valid         out   1       clk       score link (east)
score_ready         in    1       clk
score_data          out   32      clk
apb_clk             in    1                 APB clock
apb_rst_n           in    1       (async)   APB reset, active low
apb_psel            in    1       apb_clk   APB slave (east), AMBA APB3 without wait states
apb_penable         in    1       apb_clk
apb_pwrite          in    1       apb_clk
apb_paddr           in    12      apb_clk   byte address, bits 1:0 ignored
apb_pwdata          in    32      apb_clk
apb_prdata          out   32      apb_clk
apb_pready          out   1       apb_clk
apb_pslverr         out   1       apb_clk
scan_en             in    1       clk       scan shift enable, also the clock gates' test enable
scan_mode           in    1       static    test mode, bypasses the reset synchronizers
scan_in             in    16      clk       scan chain inputs
scan_out            out   16      clk       scan chain outputs
==================  ====  ======  ========  ====================================================

In functional mode ``scan_en`` and ``scan_mode`` are 0.

Pulse link
----------

The DRAM controller sends one window of one well as a header beat followed by
32 data beats. Data beat ``b`` holds pulse ``2b`` in bits 31:0 and pulse
``2b+1`` in bits 63:32.

==========  ======================================================
bits        header beat
==========  ======================================================
63:56       marker, 0xA5
45:40       well, 0 to 41
39:32       job tag
others      0
==========  ======================================================

==========  ======================================================
bits        pulse record
==========  ======================================================
1:0         channel (A 0, C 1, G 2, T 3)
11:2        width, in frames
21:12       gap before the pulse, in frames
31:22       amplitude
==========  ======================================================

Windows must arrive in job order, and within a job the even well's window comes
first. A beat in the header position whose marker is wrong, whose well is above
41 or whose other bits are not 0 is accepted and dropped, ERRORS.PULSE_HEADER
is set, and the next beat is again taken as a header. The ring holds 32
windows, and the link takes the next window's header and up to four data
beats before ``pulse_ready`` stays low until a job has finished reading its
windows.

Candidate link
--------------

The consensus engine sends one candidate set per job as eight beats: a header,
three template beats and four descriptor beats.

==========  ======================================================
bits        header beat
==========  ======================================================
63:56       marker, 0x5A
52:48       well pair ``p``, 0 to 20 (wells 2p and 2p+1)
44:40       candidate count ``n``, 1 to 16
39:32       job tag
24          first window: score from the start column
others      0
==========  ======================================================

The template beats, taken as one 192-bit word with beat 0 in the low bits, hold
template base ``t[j]`` at bits ``2(j+13)+1 : 2(j+13)`` for ``j`` from -13 to 75.
Bits 191:178 are ignored. The descriptor beats, taken as one 256-bit word, hold
the descriptor of candidate ``c`` at bits ``16c+15 : 16c``.

==========  ======================================================
bits        descriptor
==========  ======================================================
15:14       type: 0 none (the template), 1 substitution,
            2 insertion, 3 deletion
13:12       base for substitution and insertion
5:0         window column ``p``, 0 to 63
others      ignored
==========  ======================================================

Candidates ``c >= n`` are not scored. A header with a wrong marker, a pair above
20, a count of 0 or above 16, or other bits that are not 0 is accepted and
dropped, ERRORS.CAND_HEADER is
set, and the next beat is again taken as a header. The candidate buffer holds
two sets, and the link takes one more set and up to four beats before
``cand_ready`` stays low. A set leaves the buffer at its job's last step or
when it is discarded.

Jobs
----

Both senders number the jobs with the same 8-bit job tag, which counts up by
one for each job and wraps from 255 to 0. Jobs run in the order of the
candidate sets. The scheduler compares the oldest candidate set (tag ``T``,
pair ``p``) with the oldest window in the ring (tag ``U``):

* ``U = T``: if the two oldest windows both have tag ``T`` and are the windows
  of wells ``2p`` and ``2p+1``, in that order, the job runs. Otherwise the
  candidate set and every window with tag ``T`` at the head of the ring are
  discarded. If the oldest window is the window of well ``2p`` with tag ``T``
  and no other window has fully arrived, the scheduler waits for the next
  one, with no time-out.
* ``U - T`` modulo 256 between 1 and 127: the candidate set is older than any
  window in the ring, so its windows were lost, and the candidate set alone is
  discarded.
* ``U - T`` modulo 256 between 128 and 255: the window is older than the
  candidate set, and the window alone is discarded.

Each discarded candidate set sends one error word, and every discard sets
ERRORS.PAIR_MISMATCH. A lost or damaged header therefore costs only the job
that it belongs to, and the two streams realign by themselves. A discarded job
also clears its pair's entry-valid bit, because the pair's next window no
longer follows a scored one. It does so after every earlier job of the pair
has written back, so the pair's next job without the first-window flag
starts from the start column with ENTRY_MISSING. A window discarded alone
sends no word and leaves the entry-valid bit of its pair as it was, so after
a lost candidate set the pair's next job continues from the exit column of
the pair's last scored window.

A job without the first-window flag whose pair has had no entry column written
since the last core reset, or since its last discarded job, is scored from the
start column, and ERRORS.ENTRY_MISSING is set. A job whose entry column is not
ready counts as not ready, so the job before it always finishes with empty rows
first.

When consecutive jobs are on different pairs and the links keep up, a job takes
256 cycles. The first job after an idle block, the first job after a commit, and
the second of two consecutive jobs of one pair take longer: the first two need a
prefill of 48 cycles, and the last waits until the previous job's winner has
been written back (about 110 cycles after that job's last pulse).

Score link
----------

Each job sends one word per present candidate, in rank order (ascending score,
ties to the lower candidate index), or one error word. The last word of a job
has bit 29 set. Jobs send their words, error words included, in the order of
the candidate sets.

==========  ======================================================
bits        score word
==========  ======================================================
15:0        score, the sum of both wells' window scores, limited
            to 65,535 (0 in an error word)
19:16       candidate index (0 in an error word)
23:20       rank, 0 for the winner (0 in an error word)
28:24       well pair
29          last word of the job
30          scored from the start column
31          error: the job was discarded
==========  ======================================================

An error word carries the candidate set's pair, bit 29 and bit 31, and 0 in
every other field. A core reset is the one exception to the handshake rule:
``score_valid`` falls with it even while ``score_ready`` is low, and the words
in flight are lost.

The result stage has room for three jobs. A job takes its place at its first
step, or when it is discarded, and gives it up when its last word has entered
the output registers in front of the link, which hold three words. The
scheduler starts a job only while there is room, so every job that has started
also finishes. When ``score_ready`` stays low, the band therefore stalls once
the output registers and the three places are full. Behind a held job of more
than three words it finishes the next two jobs, and the job after them starts
once the held job's last word has entered the output registers. A job that
waits in the result stage with its scores offers its first word at most eight
cycles after the last word of the job before it has been taken. After a long
hold with jobs of 16 words, for example, the second and third jobs follow the
first at once, and the fourth job's first word comes at least 256 cycles after
the first job's last word.

APB registers
-------------

APB transfers complete in their access phase (``apb_pready`` is 1 outside reset).
A read returns the register as it stood at the start of its access phase, and a
write takes effect at the end of it.
Reads of an address that is not listed return 0 with ``apb_pslverr`` 1, and
writes there are ignored with ``apb_pslverr`` 1. The table registers form the
write set. A write to CTRL.COMMIT copies the write set into the committed set,
which is what the core uses.

==============  ======  ==========  ================================================
address         access  reset       register
==============  ======  ==========  ================================================
0x000           RO      0x504D0001  ID
0x004           WO      0           CTRL: bit 0 COMMIT
0x008           RO      see below   STATUS: bit 0 COMMIT_PENDING, bit 1 CORE_READY
0x00C           RW1C    0           ERRORS: bit 0 PULSE_HEADER, bit 1 CAND_HEADER,
                                    bit 2 PAIR_MISMATCH, bit 3 ENTRY_MISSING
0x010           RW      0x01002004  WIDTH: W0 9:0, W1 19:10, W2 29:20
0x014           RW      0x0C819032  AMPLITUDE: A0 9:0, A1 19:10, A2 29:20
0x018           RW      0x00100040  GAP_STICK: G0 9:0, STICK 23:16
0x040-0x04C     RW      see below   MATCH[16], entry 4w+b in byte b of word w
0x050-0x05C     RW      see below   MISMATCH[16]
0x060-0x06C     RW      see below   INSERT[16]
0x070-0x07C     RW      see below   MERGE[16]
0x100-0x17C     RW      see below   transition costs, two words per context x:
                                    0x100+8x holds TM 7:0, TIO 15:8, TIE 23:16,
                                    TDO 31:24; 0x104+8x holds TDE 7:0, TG 15:8
==============  ======  ==========  ================================================

Bits that a register does not list read 0 and are ignored by writes. Writes
to ID and STATUS are ignored without an error, CTRL reads 0, and a CTRL write
with bit 0 at 0 does nothing. The reset values of the tables are MATCH 6,
MISMATCH 48, INSERT 40, MERGE 24 in every entry, and TM 2, TIO 30, TIE 10,
TDO 36, TDE 12, TG 20 in every context. After an APB reset STATUS reads
COMMIT_PENDING 1 until the core has the reset values, and CORE_READY follows
the core.

Commit
~~~~~~

A write of 1 to CTRL.COMMIT is accepted when STATUS.COMMIT_PENDING is 0 and
STATUS.CORE_READY reads 1. It copies the write set into the committed set in
the same cycle and sets COMMIT_PENDING. Otherwise the write ends with
``apb_pslverr`` 1 and changes nothing. The committed set changes only on an
accepted commit or an APB reset. A copy into the core that meets such a change
is not used for a job, and the core copies the set again.

CORE_READY reaches the APB side through a two-flop synchronizer. It falls at
most four ``clk`` and three ``apb_clk`` cycles after ``rst_n`` falls, and rises
at most three ``apb_clk`` cycles after ``pulse_ready`` and ``cand_ready``. A
commit accepted before CORE_READY has fallen can therefore land during the
core reset, during the reload or shortly after it, and the core then copies
the new set once more before any job starts.

The core takes the committed set at its next job boundary. Every job whose
first step was issued before that boundary uses the old tables in full, and
every later job the new ones. COMMIT_PENDING clears once the core has the new
set. APB writes to the write set may continue at any time, and reads return the
write set.

Requests that meet
------------------

* A commit and an APB write in the same transfer cannot happen, because APB
  carries one transfer at a time. A write after a commit changes only the write
  set.
* A commit while a transfer is pending or while CORE_READY reads 0 is refused
  with ``apb_pslverr``. One accepted before CORE_READY has fallen can land in a
  core reset or its reload (see Commit).
* A write of 1 to an ERRORS bit and a new error of that kind at the same
  ``apb_clk`` edge: the bit stays set. An error sets its bit at an ``apb_clk``
  edge at most ten ``apb_clk`` cycles after its cause (the header's check, the
  discard, or the entry prefetch of a job without an entry column). A candidate
  header is checked only once the sets ahead of it have entered the buffer.
  So for any one edge, if a read whose access phase begins there does not yet
  show the error, a write of 1 whose access phase ends there leaves the bit
  set, and if the read shows it, the write clears it.
* A pulse-ring read and a window write on one SRAM in one cycle: the read goes
  first and the link waits one cycle. The order is not visible at the ports.
* An entry-column prefetch and a write-back of the same pair: the prefetch waits
  for the write-back.
* A job that could start while the result stage is full waits for room (see
  Score link).
* A read-back of a tile's exit columns and the next job's exit writes: the
  read-back must end by the limit given under Tile below.

Tile
----

The tile is hardened once and placed sixteen times. Its ports (Carnotite-PHMM
specification, Tile ports) form an interface of their own, which the scheduler
drives through the spine, and three of its rules are given here.

The tile does not read the present bit (bit 11) of its descriptor. A tile whose
descriptor lacks the bit scores the candidate that the other fields describe,
presents both window scores with ``rt_score_valid`` and keeps its exit columns
for read-back, exactly as for a present candidate. Only the result stage tells
present candidates from absent ones, by the count ``n``, and it sends no word
for a candidate ``c >= n``.

A read-back request names a beat from 0 to 31, and beats 24 to 31 hold no exit
slots. A request for one of them gives a beat of 0, with ``rt_column_valid`` and
at the same time as any other beat.

A job's exit columns are overwritten by the next job one well at a time. A
request for a beat of well A returns the job's values in every record up to and
including the record of well A's step 126 of the next job, and a request for a
beat of well B likewise up to and including the record of well B's step 126.
Later requests must not be made, because they may return values of the next
job. For example, beat 0 can still be read in the record of well A's step 126,
and beats 12 to 23 in an empty record between the two wells' steps 126 and in
the record of well B's step 126.

Resets
------

Both resets are synchronized at assertion and release. The core reset acts
three ``clk`` cycles after the pin changes, and the APB reset two ``apb_clk``
cycles after.

==============================================  ===================================================  ===========================================
                                                core reset (rst_n low)                               APB reset (apb_rst_n low)
==============================================  ===================================================  ===========================================
minimum length                                  16 clk cycles                                        8 apb_clk cycles
pulse_ready, cand_ready                         0 from the fourth edge until the reload has ended    0 only if the core is in reset or reloading
score_valid                                     0 from the fourth edge, words in flight are lost     unaffected
apb_pready                                      unaffected, accesses complete against the write set  0, until two apb_clk edges after release
write and committed sets                        kept                                                 reset values
STATUS.CORE_READY                               0 until the reload has ended                         follows the core
ERRORS                                          kept                                                 cleared
pulse ring, candidates, band, entry-valid bits  emptied, entry-valid bits cleared                    kept
==============================================  ===================================================  ===========================================

A beat or word can still pass at each of the first three ``clk`` edges after
``rst_n`` falls, and a beat taken then is lost. An error detected in the last
two cycles before the core reset acts can be lost too. After a core reset the
core reloads its working tables from the committed set, which takes 21 ``clk``
cycles, and then raises ``pulse_ready`` and ``cand_ready``. They are 1 again
from the 26th ``clk`` edge after ``rst_n`` rises (the reset's three edges, the
reload and the ready register). Each link takes its next beat as a header, so
what a sender goes on sending of a window or set that the reset cut is dropped
beat by beat with PULSE_HEADER or CAND_HEADER until the streams realign.

After an APB reset the core applies the reset values at its next job
boundary, as for a commit.
