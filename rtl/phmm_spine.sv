// Broadcast spine: four edge-1 groups fed from the scheduler's centre register,
// and the centre registers of the return path. Each group is a separate
// instance so that it can be placed over the channel between its two tile
// columns. The read-back buses of the groups are ANDed with their valid bits
// and ORed at the centre, because a group register keeps its last beat.
module phmm_spine
  import phmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0]           rec_op,
  input  logic                 rec_stall,
  input  logic [319:0]         rec_data,
  input  logic                 tile_rst,

  output logic [15:0][3:0]     bc_op,
  output logic [15:0]          bc_stall,
  output logic [15:0][319:0]   bc_data,
  output logic [15:0]          tile_rst_n,

  input  logic [15:0][63:0]    rt_column,
  input  logic [15:0]          rt_column_valid,
  input  logic [15:0][31:0]    rt_score,
  input  logic [15:0]          rt_score_valid,

  output logic                 col_valid,
  output logic [63:0]          col_data,
  output logic                 score_valid,
  output logic [15:0][31:0]    score_data
);

  localparam int GROUPS = 4;

  logic [GROUPS-1:0][3:0]        group_op;
  logic [GROUPS-1:0]             group_stall;
  logic [GROUPS-1:0][319:0]      group_data;
  logic [GROUPS-1:0]             group_rst_n;
  logic [GROUPS-1:0][3:0][63:0]  group_rt_column;
  logic [GROUPS-1:0][3:0]        group_rt_column_valid;
  logic [GROUPS-1:0][3:0][31:0]  group_rt_score;
  logic [GROUPS-1:0][3:0]        group_rt_score_valid;
  logic [GROUPS-1:0]             group_col_valid;
  logic [GROUPS-1:0][63:0]       group_col_data;
  logic [GROUPS-1:0]             group_score_valid;
  logic [GROUPS-1:0][3:0][31:0]  group_score_data;

  // Group g serves tiles 2g and 2g+1 in the south row and 8+2g and 9+2g in
  // the north row, in that order on its local ports.
  for (genvar g = 0; g < GROUPS; g++) begin : g_map
    for (genvar k = 0; k < 4; k++) begin : g_tile
      localparam int TILE = 2 * g + (k % 2) + 8 * (k / 2);

      assign bc_op[TILE] = group_op[g];
      assign bc_stall[TILE] = group_stall[g];
      assign bc_data[TILE] = group_data[g];
      assign tile_rst_n[TILE] = group_rst_n[g];
      assign group_rt_column[g][k] = rt_column[TILE];
      assign group_rt_column_valid[g][k] = rt_column_valid[TILE];
      assign group_rt_score[g][k] = rt_score[TILE];
      assign group_rt_score_valid[g][k] = rt_score_valid[TILE];
    end
  end

  // edge-1 groups, west to east
  phmm_spine_group u_group_0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_op(rec_op),
    .rec_stall(rec_stall),
    .rec_data(rec_data),
    .tile_rst(tile_rst),
    .bc_op(group_op[0]),
    .bc_stall(group_stall[0]),
    .bc_data(group_data[0]),
    .tile_rst_n(group_rst_n[0]),
    .rt_column(group_rt_column[0]),
    .rt_column_valid(group_rt_column_valid[0]),
    .rt_score(group_rt_score[0]),
    .rt_score_valid(group_rt_score_valid[0]),
    .col_valid(group_col_valid[0]),
    .col_data(group_col_data[0]),
    .score_valid(group_score_valid[0]),
    .score_data(group_score_data[0])
  );

  phmm_spine_group u_group_1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_op(rec_op),
    .rec_stall(rec_stall),
    .rec_data(rec_data),
    .tile_rst(tile_rst),
    .bc_op(group_op[1]),
    .bc_stall(group_stall[1]),
    .bc_data(group_data[1]),
    .tile_rst_n(group_rst_n[1]),
    .rt_column(group_rt_column[1]),
    .rt_column_valid(group_rt_column_valid[1]),
    .rt_score(group_rt_score[1]),
    .rt_score_valid(group_rt_score_valid[1]),
    .col_valid(group_col_valid[1]),
    .col_data(group_col_data[1]),
    .score_valid(group_score_valid[1]),
    .score_data(group_score_data[1])
  );

  phmm_spine_group u_group_2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_op(rec_op),
    .rec_stall(rec_stall),
    .rec_data(rec_data),
    .tile_rst(tile_rst),
    .bc_op(group_op[2]),
    .bc_stall(group_stall[2]),
    .bc_data(group_data[2]),
    .tile_rst_n(group_rst_n[2]),
    .rt_column(group_rt_column[2]),
    .rt_column_valid(group_rt_column_valid[2]),
    .rt_score(group_rt_score[2]),
    .rt_score_valid(group_rt_score_valid[2]),
    .col_valid(group_col_valid[2]),
    .col_data(group_col_data[2]),
    .score_valid(group_score_valid[2]),
    .score_data(group_score_data[2])
  );

  phmm_spine_group u_group_3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_op(rec_op),
    .rec_stall(rec_stall),
    .rec_data(rec_data),
    .tile_rst(tile_rst),
    .bc_op(group_op[3]),
    .bc_stall(group_stall[3]),
    .bc_data(group_data[3]),
    .tile_rst_n(group_rst_n[3]),
    .rt_column(group_rt_column[3]),
    .rt_column_valid(group_rt_column_valid[3]),
    .rt_score(group_rt_score[3]),
    .rt_score_valid(group_rt_score_valid[3]),
    .col_valid(group_col_valid[3]),
    .col_data(group_col_data[3]),
    .score_valid(group_score_valid[3]),
    .score_data(group_score_data[3])
  );

  // centre read-back register
  logic        column_any;
  logic        column_clk;
  logic [63:0] column_or;

  assign column_any = |group_col_valid;

  always_comb begin
    column_or = '0;
    for (int g = 0; g < GROUPS; g++) begin
      column_or = column_or | (group_col_data[g] & {64{group_col_valid[g]}});
    end
  end

  phmm_clock_gate u_gate_column (
    .clk(clk),
    .enable(column_any),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_data <= column_or;
  end

  // centre score register, back in tile order
  logic             score_any;
  logic             score_clk;
  logic [15:0][31:0] score_tiles;

  assign score_any = |group_score_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_score
    for (genvar k = 0; k < 4; k++) begin : g_tile
      assign score_tiles[2 * g + (k % 2) + 8 * (k / 2)] = group_score_data[g][k];
    end
  end

  phmm_clock_gate u_gate_score (
    .clk(clk),
    .enable(score_any),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_data <= score_tiles;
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

  // Every tile ends a job in the same cycle.
  a_scores_together: assert property (@(posedge clk) disable iff (rst)
    (|rt_score_valid) |-> (&rt_score_valid));

endmodule
