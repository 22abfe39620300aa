// Result stage: candidate scores, winner and ranked score words. Every pushed
// job takes a slot, and a scored job's slot receives the sixteen candidate
// sums at the next score_valid. One two-cycle 16-way minimum serves both the
// winner, which is found first for every new slot, and the ranking, which
// selects the remaining candidates of the oldest slot one by one into the
// score word register.
module phmm_result
  import phmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              score_valid,
  input  logic [15:0][31:0] score_data,

  input  logic              job_push,
  input  logic [4:0]        job_pair,
  input  logic [4:0]        job_count,
  input  logic              job_start_used,
  input  logic              job_error,

  output logic              winner_valid,
  output logic [3:0]        winner_index,
  output logic              room,

  output logic              word_valid,
  input  logic              word_ready,
  output logic [31:0]       word_data
);

  // Three slots: the job being sent and two more, so the band can finish a
  // job while the score link is held.
  localparam int JOB_SLOTS = 3;

  typedef logic [1:0] slot_t;

  function automatic slot_t next_slot(slot_t slot);
    return (slot == slot_t'(JOB_SLOTS - 1)) ? slot_t'(0) : slot + slot_t'(1);
  endfunction

  // job slots
  logic [JOB_SLOTS-1:0]             slot_used;
  logic [JOB_SLOTS-1:0]             slot_error;
  logic [JOB_SLOTS-1:0]             slot_scored;
  logic [JOB_SLOTS-1:0]             slot_start;
  logic [JOB_SLOTS-1:0][4:0]        slot_pair;
  logic [JOB_SLOTS-1:0][4:0]        slot_count;
  logic [JOB_SLOTS-1:0][TILES-1:0]  slot_remaining;
  logic [JOB_SLOTS-1:0][TILES-1:0][SCORE_W-1:0] slot_sum;

  slot_t      head;
  slot_t      tail;
  logic [1:0] occupancy;
  logic [3:0] head_rank;

  // candidate sums
  logic [TILES-1:0][SCORE_W-1:0] sum;

  for (genvar t = 0; t < TILES; t++) begin : g_sum
    logic [SCORE_W:0] total;

    assign total = {1'b0, score_data[t][15:0]} + {1'b0, score_data[t][31:16]};
    assign sum[t] = total[SCORE_W] ? INFINITE : total[SCORE_W-1:0];
  end

  // slot that takes the next scores: the oldest scored job still without them
  logic  score_found;
  slot_t score_slot;

  always_comb begin
    slot_t probe;

    score_found = 1'b0;
    score_slot = head;
    probe = head;
    for (int i = 0; i < JOB_SLOTS; i++) begin
      if (!score_found && slot_used[probe] && !slot_error[probe] && !slot_scored[probe]) begin
        score_found = 1'b1;
        score_slot = probe;
      end
      probe = next_slot(probe);
    end
  end

  logic score_take;

  assign score_take = score_valid & score_found;

  // sums, one gated register per slot
  for (genvar s = 0; s < JOB_SLOTS; s++) begin : g_slot
    logic                          sum_enable;
    logic                          sum_clk;
    logic [TILES-1:0][SCORE_W-1:0] sums;

    assign sum_enable = score_take & (score_slot == slot_t'(s));

    phmm_clock_gate u_gate_sum (
      .clk(clk),
      .enable(sum_enable),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sums <= sum;
    end

    assign slot_sum[s] = sums;
  end

  // selection pipeline
  // A pass is a winner pass for a freshly scored slot or a rank pass for the
  // head slot. Winner passes go first, and at most one rank pass is in flight,
  // so the head mask is updated before the next rank pass reads it.
  typedef struct packed {
    logic             masked;
    logic [SCORE_W-1:0] score;
    logic [3:0]       index;
  } candidate_t;

  localparam int CANDIDATE_W = 1 + SCORE_W + 4;

  function automatic candidate_t lower(candidate_t left, candidate_t right);
    return ({right.masked, right.score} < {left.masked, left.score}) ? right : left;
  endfunction

  logic                 pass_valid;
  logic                 pass_winner;
  logic [JOB_SLOTS-1:0] pass_select;

  logic             stage_valid;
  logic             stage_winner;
  candidate_t [7:0] stage_best;

  logic       rank_in_flight;
  logic       word_free;
  logic       head_ranking;
  logic       rank_issue;
  logic       error_issue;

  assign rank_in_flight = (pass_valid & ~pass_winner) | (stage_valid & ~stage_winner);
  assign word_free = ~word_valid | word_ready;
  assign head_ranking = slot_used[head] & ~slot_error[head] & slot_scored[head];
  assign rank_issue = ~score_take & head_ranking & ~rank_in_flight & word_free;
  assign error_issue = slot_used[head] & slot_error[head] & word_free;

  // The slot select is kept one-hot because it fans out to every sum bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      pass_winner <= 1'b0;
      pass_select <= '0;
    end else begin
      pass_valid <= score_take | rank_issue;
      pass_winner <= score_take;
      for (int s = 0; s < JOB_SLOTS; s++) begin
        pass_select[s] <= score_take ? (score_slot == slot_t'(s)) : (head == slot_t'(s));
      end
    end
  end

  // first half: slot select and one level
  logic [TILES-1:0]              pass_remaining;
  logic [TILES-1:0][SCORE_W-1:0] pass_sum;
  candidate_t [TILES-1:0]        leaf;
  candidate_t [7:0]              level_1;

  always_comb begin
    pass_remaining = '0;
    pass_sum = '0;
    for (int s = 0; s < JOB_SLOTS; s++) begin
      pass_remaining = pass_remaining | (slot_remaining[s] & {TILES{pass_select[s]}});
      pass_sum = pass_sum | (slot_sum[s] & {(TILES * SCORE_W){pass_select[s]}});
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_leaf
    assign leaf[t].masked = ~pass_remaining[t];
    assign leaf[t].score = pass_sum[t];
    assign leaf[t].index = 4'(t);
  end

  for (genvar n = 0; n < 8; n++) begin : g_level_1
    assign level_1[n] = lower(leaf[2 * n], leaf[2 * n + 1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_winner <= 1'b0;
    end else begin
      stage_valid <= pass_valid;
      stage_winner <= pass_winner;
    end
  end

  always_ff @(posedge clk) begin
    stage_best <= level_1;
  end

  // second half: all pairs, then a one-hot pick
  // Three more tree levels are too slow for the clock, so the eight entries are
  // compared pairwise at once. Entry k wins when it is strictly below every
  // lower entry and not above any higher one, which keeps the tree's rule
  // that ties go to the lower candidate index.
  logic [7:0][7:0] overtakes;
  logic [7:0]      pick;
  candidate_t      best;

  for (genvar low = 0; low < 8; low++) begin : g_low
    for (genvar high = 0; high < 8; high++) begin : g_high
      if (high > low) begin : g_pair
        assign overtakes[low][high] = {stage_best[high].masked, stage_best[high].score}
                                    < {stage_best[low].masked, stage_best[low].score};
      end else begin : g_none
        assign overtakes[low][high] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pick[k] = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (other < k && !overtakes[other][k]) begin
          pick[k] = 1'b0;
        end
        if (other > k && overtakes[k][other]) begin
          pick[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    best = '0;
    for (int k = 0; k < 8; k++) begin
      best = best | (stage_best[k] & {CANDIDATE_W{pick[k]}});
    end
  end

  logic winner_take;
  logic rank_take;
  logic unused_best;

  // every pass has at least one candidate left
  assign unused_best = best.masked;

  assign winner_take = stage_valid & stage_winner;
  assign rank_take = stage_valid & ~stage_winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid <= 1'b0;
      winner_index <= '0;
    end else begin
      winner_valid <= winner_take;
      if (winner_take) begin
        winner_index <= best.index;
      end
    end
  end

  // score word register
  logic        head_last;
  logic [31:0] rank_word;
  logic [31:0] error_word;
  logic        word_load;

  assign head_last = {1'b0, head_rank} == slot_count[head] - 5'd1;
  assign rank_word = {1'b0, slot_start[head], head_last, slot_pair[head], head_rank, best.index, best.score};
  assign error_word = {1'b1, 1'b0, 1'b1, slot_pair[head], 4'd0, 4'd0, 16'd0};
  assign word_load = rank_take | error_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_data <= rank_take ? rank_word : error_word;
    end
  end

  // slot bookkeeping
  logic head_pop;
  logic [1:0] occupancy_next;

  assign head_pop = error_issue | (rank_take & head_last);
  assign occupancy_next = occupancy + {1'b0, job_push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_scored <= '0;
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      head_rank <= '0;
      room <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      room <= occupancy_next < 2'(JOB_SLOTS);

      if (job_push) begin
        slot_used[tail] <= 1'b1;
        slot_scored[tail] <= 1'b0;
        tail <= next_slot(tail);
      end

      if (score_take) begin
        slot_scored[score_slot] <= 1'b1;
      end

      if (head_pop) begin
        slot_used[head] <= 1'b0;
        head <= next_slot(head);
        head_rank <= '0;
      end else if (rank_take) begin
        head_rank <= head_rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      slot_error[tail] <= job_error;
      slot_start[tail] <= job_start_used;
      slot_pair[tail] <= job_pair;
      slot_count[tail] <= job_count;
    end
  end

  // A rank result clears its candidate from the head mask one cycle later,
  // which is still before the next rank pass reads the mask. A push into a
  // slot that has just been freed goes before that clear.
  logic       clear_valid;
  slot_t      clear_slot;
  logic [3:0] clear_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= rank_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rank_take) begin
      clear_slot <= head;
      clear_index <= best.index;
    end
  end

  for (genvar s = 0; s < JOB_SLOTS; s++) begin : g_mask
    always_ff @(posedge clk) begin
      if (job_push && tail == slot_t'(s)) begin
        for (int t = 0; t < TILES; t++) begin
          slot_remaining[s][t] <= 5'(t) < job_count;
        end
      end else if (clear_valid && clear_slot == slot_t'(s)) begin
        slot_remaining[s][clear_index] <= 1'b0;
      end
    end
  end

  // pushes only with room, counts of 1 to 16
  a_push_room: assert property (@(posedge clk) disable iff (rst)
    job_push |-> room);
  a_push_count: assert property (@(posedge clk) disable iff (rst)
    (job_push && !job_error) |-> (job_count >= 5'd1 && job_count <= 5'd16));
  a_score_slot: assert property (@(posedge clk) disable iff (rst)
    score_valid |-> score_found);

endmodule
