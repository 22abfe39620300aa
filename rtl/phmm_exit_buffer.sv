// Exit columns of both wells, the running window scores and the read-back port.
// The cell on the last row is taken one cycle after its stage 2, from its state
// registers, so the exit path stays off the add-compare-select loop. Cell k
// fills slot 2(11-k) after a down step and 2(11-k)+1 after a right step, and
// the write of slot 23 of well B closes the job's scores.
module phmm_exit_buffer
  import phmm_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_exit_a,
  input  logic                          clk_exit_b,
  input  logic                          rst,

  input  logic                          exit_valid,
  input  logic [BAND-1:0]               exit_cell,
  input  logic                          exit_kind,
  input  logic                          exit_well,
  input  logic [BAND-1:0][SCORE_W-1:0]  well_a_a,
  input  logic [BAND-1:0][SCORE_W-1:0]  well_a_i,
  input  logic [BAND-1:0][SCORE_W-1:0]  well_b_a,
  input  logic [BAND-1:0][SCORE_W-1:0]  well_b_i,

  input  logic                          read_request,
  input  logic [4:0]                    read_beat,

  output logic [31:0]                   rt_score,
  output logic                          rt_score_valid,
  output logic [63:0]                   rt_column,
  output logic                          rt_column_valid
);

  // exit slots, A in the low half
  logic [31:0] slot_a [SLOTS];
  logic [31:0] slot_b [SLOTS];

  always_ff @(posedge clk_exit_a) begin
    for (int k = 0; k < BAND; k++) begin
      if (exit_cell[k] && !exit_kind) begin
        slot_a[2 * (BAND - 1 - k)] <= {well_a_i[k], well_a_a[k]};
      end
      if (exit_cell[k] && exit_kind) begin
        slot_a[2 * (BAND - 1 - k) + 1] <= {well_a_i[k], well_a_a[k]};
      end
    end
  end

  always_ff @(posedge clk_exit_b) begin
    for (int k = 0; k < BAND; k++) begin
      if (exit_cell[k] && !exit_kind) begin
        slot_b[2 * (BAND - 1 - k)] <= {well_b_i[k], well_b_a[k]};
      end
      if (exit_cell[k] && exit_kind) begin
        slot_b[2 * (BAND - 1 - k) + 1] <= {well_b_i[k], well_b_a[k]};
      end
    end
  end

  // A of the cell on the last row
  logic [SCORE_W-1:0] exit_a;

  always_comb begin
    exit_a = '0;
    for (int k = 0; k < BAND; k++) begin
      exit_a = exit_a | ({SCORE_W{exit_cell[k]}} & (exit_well ? well_b_a[k] : well_a_a[k]));
    end
  end

  // running minimum of each well, one cycle behind the slots
  logic               last_valid;
  logic               last_well;
  logic               last_first;
  logic               last_final;
  logic [SCORE_W-1:0] last_a;
  logic [SCORE_W-1:0] minimum [2];
  logic               score_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_well <= 1'b0;
      last_first <= 1'b0;
      last_final <= 1'b0;
    end else begin
      last_valid <= exit_valid;
      last_well <= exit_well;
      last_first <= exit_cell[BAND-1] & ~exit_kind;
      last_final <= exit_valid & exit_cell[0] & exit_kind & exit_well;
    end
  end

  always_ff @(posedge clk) begin
    last_a <= exit_a;
  end

  always_ff @(posedge clk) begin
    for (int well = 0; well < 2; well++) begin
      if (last_valid && last_well == well[0]) begin
        if (last_first || last_a < minimum[well]) begin
          minimum[well] <= last_a;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_ready <= 1'b0;
      rt_score_valid <= 1'b0;
      rt_score <= '0;
    end else begin
      score_ready <= last_final;
      rt_score_valid <= score_ready;
      if (score_ready) begin
        rt_score <= {minimum[1], minimum[0]};
      end
    end
  end

  // read-back beats
  logic [63:0] beat_word [32];

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      beat_word[m] = '0;
    end
    for (int m = 0; m < BAND; m++) begin
      beat_word[m] = {slot_a[2 * m + 1], slot_a[2 * m]};
      beat_word[BAND + m] = {slot_b[2 * m + 1], slot_b[2 * m]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_column <= '0;
      rt_column_valid <= 1'b0;
    end else begin
      rt_column <= read_request ? beat_word[read_beat] : 64'd0;
      rt_column_valid <= read_request;
    end
  end

endmodule
