// Scoring tile: a band of 12 cells that scores one candidate for both wells of
// a job. Every input is taken into the pin register first, and its decoded
// fields drive the clock gates of the wide register groups, which sit at the
// clock root of the tile. A step runs through the cost stage, stage 1 and
// stage 2 in the cells, and the cells on the last row fill the exit buffer.
module phmm_tile
  import phmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_id,
  input  logic         bc_stall,
  input  logic [3:0]   bc_op,
  input  logic [319:0] bc_data,
  output logic [31:0]  rt_score,
  output logic         rt_score_valid,
  output logic [63:0]  rt_column,
  output logic         rt_column_valid,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // pin register
  logic         rst_n_pin;
  logic [3:0]   tile_pin;
  logic         stall_pin;
  logic [3:0]   op_pin;
  logic [319:0] data_pin;
  logic         rst;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    tile_pin <= tile_id;
    data_pin <= bc_data;
  end

  assign rst = ~rst_n_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_pin <= 1'b1;
      op_pin <= OP_IDLE;
    end else begin
      stall_pin <= bc_stall;
      op_pin <= bc_op;
    end
  end

  // The flow stitches the scan chains into the netlist.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, data_pin[319:286], data_pin[112], data_pin[F_COL_EVEN_VALID],
                           data_pin[F_COL_ODD_VALID]};

  // control
  logic            row_a_enable;
  logic            row_b_enable;
  logic            column_enable;
  logic            cost_enable;
  logic            stage1_enable;
  logic            state_a_enable;
  logic            state_b_enable;
  logic            exit_a_enable;
  logic            exit_b_enable;
  logic [3:0]      table_enable;
  logic            descriptor_load;
  logic            read_request;
  logic            exit_valid;
  logic [BAND-1:0] exit_cell;
  logic            exit_kind;
  logic            exit_well;
  logic [BAND-1:0] stage2_last;

  phmm_tile_control u_control (
    .clk(clk),
    .rst(rst),
    .op(op_pin),
    .stall(stall_pin),
    .well(data_pin[F_WELL]),
    .kind(data_pin[F_KIND]),
    .table_beat(data_pin[F_TABLE_BEAT +: 2]),
    .descriptor_valid(data_pin[F_DESC_VALID]),
    .descriptor_half(data_pin[F_DESC_HALF]),
    .read_valid(data_pin[F_READ_VALID]),
    .read_tile(data_pin[F_READ_TILE +: 4]),
    .tile_id(tile_pin),
    .stage2_last(stage2_last),
    .row_a_enable(row_a_enable),
    .row_b_enable(row_b_enable),
    .column_enable(column_enable),
    .cost_enable(cost_enable),
    .stage1_enable(stage1_enable),
    .state_a_enable(state_a_enable),
    .state_b_enable(state_b_enable),
    .exit_a_enable(exit_a_enable),
    .exit_b_enable(exit_b_enable),
    .table_enable(table_enable),
    .descriptor_load(descriptor_load),
    .read_request(read_request),
    .exit_valid(exit_valid),
    .exit_cell(exit_cell),
    .exit_kind(exit_kind),
    .exit_well(exit_well)
  );

  // clock gates
  logic       clk_row_a;
  logic       clk_row_b;
  logic       clk_column;
  logic       clk_cost;
  logic       clk_stage1;
  logic       clk_state_a;
  logic       clk_state_b;
  logic       clk_exit_a;
  logic       clk_exit_b;
  logic [3:0] clk_table;

  phmm_clock_gate u_gate_row_a (.clk(clk), .enable(row_a_enable), .test_enable(scan_en), .gated_clk(clk_row_a));
  phmm_clock_gate u_gate_row_b (.clk(clk), .enable(row_b_enable), .test_enable(scan_en), .gated_clk(clk_row_b));
  phmm_clock_gate u_gate_column (.clk(clk), .enable(column_enable), .test_enable(scan_en), .gated_clk(clk_column));
  phmm_clock_gate u_gate_cost (.clk(clk), .enable(cost_enable), .test_enable(scan_en), .gated_clk(clk_cost));
  phmm_clock_gate u_gate_stage1 (.clk(clk), .enable(stage1_enable), .test_enable(scan_en), .gated_clk(clk_stage1));
  phmm_clock_gate u_gate_state_a (.clk(clk), .enable(state_a_enable), .test_enable(scan_en), .gated_clk(clk_state_a));
  phmm_clock_gate u_gate_state_b (.clk(clk), .enable(state_b_enable), .test_enable(scan_en), .gated_clk(clk_state_b));
  phmm_clock_gate u_gate_exit_a (.clk(clk), .enable(exit_a_enable), .test_enable(scan_en), .gated_clk(clk_exit_a));
  phmm_clock_gate u_gate_exit_b (.clk(clk), .enable(exit_b_enable), .test_enable(scan_en), .gated_clk(clk_exit_b));

  for (genvar beat = 0; beat < 4; beat++) begin : g_table_gate
    phmm_clock_gate u_gate_table (
      .clk(clk),
      .enable(table_enable[beat]),
      .test_enable(scan_en),
      .gated_clk(clk_table[beat])
    );
  end

  // entry values, two cycles behind the record
  logic [63:0] entry_cost;
  logic [63:0] entry_stage1;

  always_ff @(posedge clk) begin
    entry_cost <= data_pin[F_ENTRY_A0 +: 64];
  end

  always_ff @(posedge clk_cost) begin
    entry_stage1 <= entry_cost;
  end

  // transition table and column feeder
  logic [639:0] costs;
  logic [31:0]  merge_costs;
  logic [50:0]  feed_even;
  logic [50:0]  feed_odd;

  phmm_transition_table u_table (
    .clk_beat(clk_table),
    .write_costs(data_pin[F_TABLE_COSTS +: 4 * CONTEXT_COSTS_W]),
    .costs(costs),
    .merge_costs(merge_costs)
  );

  phmm_column_feeder u_feeder (
    .clk(clk),
    .clk_feed(clk_row_a),
    .rst(rst),
    .descriptor_load(descriptor_load),
    .descriptor_parity(data_pin[F_DESC_PARITY]),
    .descriptors(data_pin[F_DESC +: 128]),
    .descriptor_select(tile_pin[2:0]),
    .index_even(data_pin[F_COL_EVEN_INDEX +: 7]),
    .bases_even(data_pin[F_COL_EVEN_BASES +: 8]),
    .index_odd(data_pin[F_COL_ODD_INDEX +: 7]),
    .bases_odd(data_pin[F_COL_ODD_BASES +: 8]),
    .costs(costs),
    .merge_costs(merge_costs),
    .column_even(feed_even),
    .column_odd(feed_odd)
  );

  // band
  logic [BAND-1:0][45:0]         row_a_in;
  logic [BAND-1:0][45:0]         row_b_in;
  logic [BAND-1:0][45:0]         row_a_out;
  logic [BAND-1:0][45:0]         row_b_out;
  logic [BAND-1:0][50:0]         column_even_in;
  logic [BAND-1:0][50:0]         column_odd_in;
  logic [BAND-1:0][50:0]         column_even_out;
  logic [BAND-1:0][50:0]         column_odd_out;
  logic [BAND-1:0][SCORE_W-1:0]  lower_a;
  logic [BAND-1:0][SCORE_W-1:0]  lower_i;
  logic [BAND-1:0][SCORE_W-1:0]  upper_a;
  logic [BAND-1:0][SCORE_W-1:0]  upper_d;
  logic [BAND-1:0][SCORE_W-1:0]  upper_a3;
  logic [BAND-1:0][SCORE_W-1:0]  own_a;
  logic [BAND-1:0][SCORE_W-1:0]  own_i;
  logic [BAND-1:0][SCORE_W-1:0]  own_d;
  logic [BAND-1:0][SCORE_W-1:0]  own_a3;
  logic [BAND-1:0][SCORE_W-1:0]  well_a_a;
  logic [BAND-1:0][SCORE_W-1:0]  well_a_i;
  logic [BAND-1:0][SCORE_W-1:0]  well_b_a;
  logic [BAND-1:0][SCORE_W-1:0]  well_b_i;

  // rows enter cell 11, columns enter cell 0
  for (genvar k = 0; k < BAND; k++) begin : g_link
    if (k == BAND - 1) begin : g_top
      assign row_a_in[k] = data_pin[F_ROW_VALID +: 46];
      assign row_b_in[k] = data_pin[F_ROW_VALID +: 46];
      assign upper_a[k] = INFINITE;
      assign upper_d[k] = INFINITE;
      assign upper_a3[k] = INFINITE;
    end else begin : g_inner_top
      assign row_a_in[k] = row_a_out[k+1];
      assign row_b_in[k] = row_b_out[k+1];
      assign upper_a[k] = own_a[k+1];
      assign upper_d[k] = own_d[k+1];
      assign upper_a3[k] = own_a3[k+1];
    end

    if (k == 0) begin : g_bottom
      assign column_even_in[k] = feed_even;
      assign column_odd_in[k] = feed_odd;
      assign lower_a[k] = INFINITE;
      assign lower_i[k] = INFINITE;
    end else begin : g_inner_bottom
      assign column_even_in[k] = column_even_out[k-1];
      assign column_odd_in[k] = column_odd_out[k-1];
      assign lower_a[k] = own_a[k-1];
      assign lower_i[k] = own_i[k-1];
    end
  end

  for (genvar k = 0; k < BAND; k++) begin : g_cell
    phmm_band_cell u_cell (
      .clk(clk),
      .clk_row_a(clk_row_a),
      .clk_row_b(clk_row_b),
      .clk_column(clk_column),
      .clk_cost(clk_cost),
      .clk_stage1(clk_stage1),
      .clk_state_a(clk_state_a),
      .clk_state_b(clk_state_b),
      .rst(rst),
      .row_a_in(row_a_in[k]),
      .row_b_in(row_b_in[k]),
      .row_a_out(row_a_out[k]),
      .row_b_out(row_b_out[k]),
      .column_even_in(column_even_in[k]),
      .column_odd_in(column_odd_in[k]),
      .column_even_out(column_even_out[k]),
      .column_odd_out(column_odd_out[k]),
      .step_well(data_pin[F_WELL]),
      .step_kind(data_pin[F_KIND]),
      .entry(entry_stage1),
      .lower_a(lower_a[k]),
      .lower_i(lower_i[k]),
      .upper_a(upper_a[k]),
      .upper_d(upper_d[k]),
      .upper_a3(upper_a3[k]),
      .own_a(own_a[k]),
      .own_i(own_i[k]),
      .own_d(own_d[k]),
      .own_a3(own_a3[k]),
      .stage2_last(stage2_last[k]),
      .well_a_a(well_a_a[k]),
      .well_a_i(well_a_i[k]),
      .well_b_a(well_b_a[k]),
      .well_b_i(well_b_i[k])
    );
  end

  logic unused_band;
  assign unused_band = ^{row_a_out[0], row_b_out[0], column_even_out[BAND-1], column_odd_out[BAND-1],
                         own_i[BAND-1], own_d[0], own_a3[0]};

  // exit columns, scores and read-back
  phmm_exit_buffer u_exit (
    .clk(clk),
    .clk_exit_a(clk_exit_a),
    .clk_exit_b(clk_exit_b),
    .rst(rst),
    .exit_valid(exit_valid),
    .exit_cell(exit_cell),
    .exit_kind(exit_kind),
    .exit_well(exit_well),
    .well_a_a(well_a_a),
    .well_a_i(well_a_i),
    .well_b_a(well_b_a),
    .well_b_i(well_b_i),
    .read_request(read_request),
    .read_beat(data_pin[F_READ_BEAT +: 5]),
    .rt_score(rt_score),
    .rt_score_valid(rt_score_valid),
    .rt_column(rt_column),
    .rt_column_valid(rt_column_valid)
  );

endmodule
