Interface figures at the ports
==============================

Fourteen statements of the interface document were found wrong or open by
driving the block at its ports from the documents alone. Before they went
into the documents (commit 7b09320) each was read against the RTL of
release 1.2, whose RTL is unchanged since, and most were run in short
scratch benches of the top in the simulator (two ASAP7 cell models, the
top's file list, a bench of its own). The benches and their logs are not
kept, so the figures below are not repeated by any make target.

=======================================  ==============================  =========================================
statement                                read in the RTL                 seen in scratch runs
=======================================  ==============================  =========================================
result stage frees a place when the      result word register, link      held first job of 1, 2, 3 words: fourth
last word enters the output registers    skid and output registers       job's first word 95, 97, 99 cycles after
                                                                         its last word; 4 or 16 words: 365
jobs finished during a hold              three registers, three places   at most 6 pushes with one-word jobs
                                                                         (not the 8 first reported)
candidate link beyond a full buffer      deframer set, receiver 4 beats  28 beats, then low for 3,000 cycles
pulse link beyond a full ring            header and 4 data beats         1,061 beats with 34 windows sent
candidate header behind a full buffer    checked when the deframer       CAND_HEADER set only after a job's last
                                         takes it                        step, 3,600 cycles after the beat
words in the order of the sets           result stage is a FIFO          10 runs, 6 to 13 discards each
discard behind a write-back              waits for no busy slot of the   bit set at edge 547, cleared at 552,
                                         pair                            next job ENTRY_MISSING
pair's second window missing             match_wait, no timer            no word for 5,000 cycles
ports around a core reset                three reset stages, 21-cycle    transfers at edges 1 to 3, ready again
                                         reload, ready register          at edge 26
parsers after a core reset               header expected on reset        each leftover beat one header error
STATUS after an APB reset                request against acknowledge     COMMIT_PENDING 1 in every first read
commit around a core reset               reload copy never acknowledges  every job used the committed set, at
                                                                         apb_clk of 4.7 to 15 clk periods
error to its bit                         2 clk + 3 apb_clk, 4 clk +      at most 7.1 apb_clk cycles
                                         6 apb_clk behind another flip
CORE_READY                               4 clk + 2 apb_clk edges down,   240 resets, exact on every one
                                         2 apb_clk edges up
unlisted bits ignored by writes          field slices only               all-ones writes read back as listed
=======================================  ==============================  =========================================

Two more statements came up while reading and were corrected too. The
reload after a core reset takes 21 cycles, not up to 64, and the link
ports ``pulse_ready``, ``cand_ready`` and ``score_valid`` pass the core
reset's scan bypass cell after their flip-flop, so they leave it through
two gates (in the routed netlist of L18, an AOI22 and a NOR2). An error
detected in the last two cycles before a core reset acts can be lost.

The qualified crossing of the committed set in the top's sign-off
configuration now gives both changes that can meet a copy, an APB reset
and a commit landing in the reload, and their conditions. The crossings
check of the top passes with it on L18.

Left as it was: two RTL comments still say the committed set is held while
the core copies it (the head of ``phmm_apb_config`` and the table slice in
``phmm_record_build``), since the RTL was not to change. The bound of eight
cycles between jobs' words after a hold was not looked at again. None of
the figures above is judged by a run of the top bench
(``tb/KNOWN_MISSES.rst``).
