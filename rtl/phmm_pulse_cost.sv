// Pulse-cost stage. A pulse record is classified against the width,
// amplitude and gap thresholds in the first cycle, and its five costs are
// looked up in the second, from a working copy of the pulse tables that is
// loaded from the committed set on load. The working copy is used in both
// cycles, so a load must not fall between a record's two stages.
module phmm_pulse_cost (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic [589:0] cfg_pulse,

  input  logic         in_valid,
  input  logic [31:0]  in_record,
  output logic         out_valid,
  output logic [41:0]  out_costs
);

  // reset values of the pulse tables
  localparam logic [9:0] W0_RESET = 10'd4;
  localparam logic [9:0] W1_RESET = 10'd8;
  localparam logic [9:0] W2_RESET = 10'd16;
  localparam logic [9:0] A0_RESET = 10'd50;
  localparam logic [9:0] A1_RESET = 10'd100;
  localparam logic [9:0] A2_RESET = 10'd200;
  localparam logic [9:0] G0_RESET = 10'd64;
  localparam logic [7:0] STICK_RESET = 8'd16;
  localparam logic [7:0] MATCH_RESET = 8'd6;
  localparam logic [7:0] MISMATCH_RESET = 8'd48;
  localparam logic [7:0] INSERT_RESET = 8'd40;
  localparam logic [7:0] MERGE_RESET = 8'd24;

  localparam logic [69:0] THRESHOLDS_RESET = {
    G0_RESET, A2_RESET, A1_RESET, A0_RESET, W2_RESET, W1_RESET, W0_RESET
  };
  localparam logic [511:0] COSTS_RESET = {
    {16{MERGE_RESET}}, {16{INSERT_RESET}}, {16{MISMATCH_RESET}}, {16{MATCH_RESET}}
  };
  localparam logic [7:0] STICK_COST_RESET = INSERT_RESET + STICK_RESET;

  // working copy
  // The tables change only on reset and load, so their clock is gated.
  logic         clk_tables;
  logic [69:0]  thresholds_q;
  logic [511:0] costs_table_q;

  phmm_clock_gate u_gate_tables (
    .clk(clk),
    .enable(rst | load),
    .test_enable(scan_en),
    .gated_clk(clk_tables)
  );

  always_ff @(posedge clk_tables) begin
    if (rst) begin
      thresholds_q <= THRESHOLDS_RESET;
      costs_table_q <= COSTS_RESET;
    end else begin
      thresholds_q <= cfg_pulse[69:0];
      costs_table_q <= cfg_pulse[589:78];
    end
  end

  // The insertion cost plus STICK is kept as a column of its own, summed
  // and limited on load, so that the look-up stage has no adder.
  logic [127:0] stick_table_q;
  logic [8:0]   stick_sum [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      stick_sum[k] = {1'b0, cfg_pulse[334 + 8*k +: 8]} + {1'b0, cfg_pulse[77:70]};
    end
  end

  always_ff @(posedge clk_tables) begin
    if (rst) begin
      stick_table_q <= {16{STICK_COST_RESET}};
    end else begin
      for (int k = 0; k < 16; k++) begin
        stick_table_q[8*k +: 8] <= stick_sum[k][8] ? 8'd255 : stick_sum[k][7:0];
      end
    end
  end

  logic [9:0]   width_threshold [3];
  logic [9:0]   amplitude_threshold [3];
  logic [9:0]   gap_threshold;
  logic [127:0] match_table;
  logic [127:0] mismatch_table;
  logic [127:0] insert_table;
  logic [127:0] merge_table;

  assign width_threshold[0] = thresholds_q[9:0];
  assign width_threshold[1] = thresholds_q[19:10];
  assign width_threshold[2] = thresholds_q[29:20];
  assign amplitude_threshold[0] = thresholds_q[39:30];
  assign amplitude_threshold[1] = thresholds_q[49:40];
  assign amplitude_threshold[2] = thresholds_q[59:50];
  assign gap_threshold = thresholds_q[69:60];
  assign match_table = costs_table_q[127:0];
  assign mismatch_table = costs_table_q[255:128];
  assign insert_table = costs_table_q[383:256];
  assign merge_table = costs_table_q[511:384];

  // classes
  logic [1:0] channel;
  logic [9:0] width;
  logic [9:0] gap;
  logic [9:0] amplitude;
  logic [1:0] width_class;
  logic [1:0] amplitude_class;
  logic       gap_class;

  assign channel = in_record[1:0];
  assign width = in_record[11:2];
  assign gap = in_record[21:12];
  assign amplitude = in_record[31:22];

  always_comb begin
    width_class = 2'd0;
    amplitude_class = 2'd0;
    for (int k = 0; k < 3; k++) begin
      width_class = width_class + {1'b0, width >= width_threshold[k]};
      amplitude_class = amplitude_class + {1'b0, amplitude >= amplitude_threshold[k]};
    end
  end

  assign gap_class = gap >= gap_threshold;

  // stage 1: q and qi
  logic       class_valid_q;
  logic [1:0] channel_q;
  logic [3:0] match_index_q;
  logic [3:0] insert_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid_q <= 1'b0;
      channel_q <= '0;
      match_index_q <= '0;
      insert_index_q <= '0;
    end else begin
      class_valid_q <= in_valid;
      channel_q <= channel;
      match_index_q <= {amplitude_class, width_class};
      insert_index_q <= {gap_class, amplitude_class[1], width_class};
    end
  end

  // stage 2: table look-up
  logic [7:0] e_match;
  logic [7:0] e_mismatch;
  logic [7:0] e_branch;
  logic [7:0] e_stick;
  logic [7:0] e_merge;

  assign e_match = match_table[8*match_index_q +: 8];
  assign e_mismatch = mismatch_table[8*match_index_q +: 8];
  assign e_branch = insert_table[8*insert_index_q +: 8];
  assign e_stick = stick_table_q[8*insert_index_q +: 8];
  assign e_merge = merge_table[8*match_index_q +: 8];

  logic        costs_valid_q;
  logic [41:0] costs_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      costs_valid_q <= 1'b0;
      costs_q <= '0;
    end else begin
      costs_valid_q <= class_valid_q;
      costs_q <= {e_merge, e_stick, e_branch, e_mismatch, e_match, channel_q};
    end
  end

  assign out_valid = costs_valid_q;
  assign out_costs = costs_q;

endmodule
