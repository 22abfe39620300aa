// Record decode, clock-gate enables and the step pipeline of the tile. Every
// enable comes from the pin register or from the valid bits that follow a
// step through the cost stage, stage 1 and stage 2, so a cycle without a step
// leaves every gated group without a clock edge.
module phmm_tile_control
  import phmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       op,
  input  logic             stall,
  input  logic             well,
  input  logic             kind,
  input  logic [1:0]       table_beat,
  input  logic             descriptor_valid,
  input  logic             descriptor_half,
  input  logic             read_valid,
  input  logic [3:0]       read_tile,
  input  logic [3:0]       tile_id,
  input  logic [BAND-1:0]  stage2_last,

  output logic             row_a_enable,
  output logic             row_b_enable,
  output logic             column_enable,
  output logic             cost_enable,
  output logic             stage1_enable,
  output logic             state_a_enable,
  output logic             state_b_enable,
  output logic             exit_a_enable,
  output logic             exit_b_enable,
  output logic [3:0]       table_enable,
  output logic             descriptor_load,
  output logic             read_request,

  output logic             exit_valid,
  output logic [BAND-1:0]  exit_cell,
  output logic             exit_kind,
  output logic             exit_well
);

  // record decode
  logic step;
  logic table_write;

  assign step = op == OP_STEP && !stall;
  assign table_write = op == OP_TABLE;

  // Row gates also run in reset to clear the row flags.
  assign row_a_enable = (step & ~well & ~kind) | rst;
  assign row_b_enable = (step & well & ~kind) | rst;
  assign column_enable = step & ~well & kind;

  for (genvar beat = 0; beat < 4; beat++) begin : g_table
    assign table_enable[beat] = table_write && table_beat == beat;
  end

  assign descriptor_load = !table_write && descriptor_valid && descriptor_half == tile_id[3];
  assign read_request = !table_write && read_valid && read_tile == tile_id;

  // step pipeline
  logic cost_valid;
  logic cost_well;
  logic cost_kind;
  logic stage1_valid;
  logic stage1_well;
  logic stage1_kind;
  logic stage2_valid;
  logic stage2_well;
  logic stage2_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_well <= 1'b0;
      cost_kind <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_well <= 1'b0;
      stage1_kind <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_well <= 1'b0;
      stage2_kind <= 1'b0;
      exit_valid <= 1'b0;
      exit_cell <= '0;
      exit_kind <= 1'b0;
      exit_well <= 1'b0;
    end else begin
      cost_valid <= step;
      cost_well <= well;
      cost_kind <= kind;
      stage1_valid <= cost_valid;
      stage1_well <= cost_well;
      stage1_kind <= cost_kind;
      stage2_valid <= stage1_valid;
      stage2_well <= stage1_well;
      stage2_kind <= stage1_kind;
      exit_valid <= stage2_valid & (|stage2_last);
      exit_cell <= {BAND{stage2_valid}} & stage2_last;
      exit_kind <= stage2_kind;
      exit_well <= stage2_well;
    end
  end

  // gated groups behind the pin register
  assign cost_enable = cost_valid;
  assign stage1_enable = stage1_valid;
  assign state_a_enable = stage2_valid & ~stage2_well;
  assign state_b_enable = stage2_valid & stage2_well;
  assign exit_a_enable = exit_valid & ~exit_well;
  assign exit_b_enable = exit_valid & exit_well;

endmodule
