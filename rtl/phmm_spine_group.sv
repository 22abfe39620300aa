// Edge-1 register group over one pair of tile columns. It takes the record
// from the centre register once and drives the four tiles beside it (2g, 2g+1,
// 8+2g and 9+2g), and on the way back it registers the OR of the four tiles'
// read-back buses and their scores. The wide parts of the record are clocked
// only when their valid bits say that the tiles will read them.
module phmm_spine_group
  import phmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [3:0]          rec_op,
  input  logic                rec_stall,
  input  logic [319:0]        rec_data,
  input  logic                tile_rst,

  output logic [3:0]          bc_op,
  output logic                bc_stall,
  output logic [319:0]        bc_data,
  output logic                tile_rst_n,

  input  logic [3:0][63:0]    rt_column,
  input  logic [3:0]          rt_column_valid,
  input  logic [3:0][31:0]    rt_score,
  input  logic [3:0]          rt_score_valid,

  output logic                col_valid,
  output logic [63:0]         col_data,
  output logic                score_valid,
  output logic [3:0][31:0]    score_data
);

  // record sections
  // Bits 0 to 144 carry the step fields or the low part of a table write and
  // are loaded for any record but an empty one. Bits 146 to 275 carry the
  // descriptors or the rest of a table write. The two valid bits, the
  // read-back request and the operation are loaded in every cycle.
  localparam int STEP_W = F_DESC_VALID;
  localparam int DESC_LO = F_DESC_VALID + 1;
  localparam int DESC_W = F_READ_VALID - DESC_LO;
  localparam int READ_W = F_READ_BEAT + 5 - F_READ_VALID;
  localparam int USED_W = F_READ_BEAT + 5;

  logic step_enable;
  logic desc_enable;
  logic step_clk;
  logic desc_clk;

  assign step_enable = rec_op != OP_IDLE;
  assign desc_enable = (rec_op == OP_TABLE) | rec_data[F_DESC_VALID];

  phmm_clock_gate u_gate_step (
    .clk(clk),
    .enable(step_enable),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  phmm_clock_gate u_gate_desc (
    .clk(clk),
    .enable(desc_enable),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  logic [STEP_W-1:0]   step_q;
  logic [DESC_W-1:0]   desc_q;
  logic                desc_valid_q;
  logic [READ_W-1:0]   read_q;

  always_ff @(posedge step_clk) begin
    step_q <= rec_data[STEP_W-1:0];
  end

  always_ff @(posedge desc_clk) begin
    desc_q <= rec_data[DESC_LO +: DESC_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_op <= OP_IDLE;
      bc_stall <= 1'b1;
      desc_valid_q <= 1'b0;
      read_q <= '0;
    end else begin
      bc_op <= rec_op;
      bc_stall <= rec_stall;
      desc_valid_q <= rec_data[F_DESC_VALID];
      read_q <= rec_data[F_READ_VALID +: READ_W];
    end
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= ~tile_rst;
  end

  // Bits 286 up belong to no field and are driven as 0.
  assign bc_data[STEP_W-1:0] = step_q;
  assign bc_data[F_DESC_VALID] = desc_valid_q;
  assign bc_data[DESC_LO +: DESC_W] = desc_q;
  assign bc_data[F_READ_VALID +: READ_W] = read_q;
  assign bc_data[319:USED_W] = '0;

  logic unused_record;
  assign unused_record = ^rec_data[319:USED_W];

  // read-back return
  logic        column_any;
  logic        column_clk;
  logic [63:0] column_or;

  assign column_any = |rt_column_valid;
  assign column_or = rt_column[0] | rt_column[1] | rt_column[2] | rt_column[3];

  phmm_clock_gate u_gate_column (
    .clk(clk),
    .enable(column_any),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_data <= column_or;
  end

  // scores
  logic score_any;
  logic score_clk;

  assign score_any = |rt_score_valid;

  phmm_clock_gate u_gate_score (
    .clk(clk),
    .enable(score_any),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_data <= rt_score;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      col_valid <= column_any;
      score_valid <= score_any;
    end
  end

endmodule
