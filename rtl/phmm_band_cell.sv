// One cell of the band with the row records of both wells and the even and
// odd column records. A step passes through three registers here: the cost
// stage adds transition and emission costs from the records, stage 1 picks the
// predecessors, adds, makes the insertion and deletion compares and saturates,
// and stage 2 takes the minimum of the four states and writes the state
// registers of its well. The cost and stage-1 registers carry one step at a
// time for either well, while every state register belongs to one well and
// changes only on its own gated clock.
module phmm_band_cell
  import phmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_row_a,
  input  logic                  clk_row_b,
  input  logic                  clk_column,
  input  logic                  clk_cost,
  input  logic                  clk_stage1,
  input  logic                  clk_state_a,
  input  logic                  clk_state_b,
  input  logic                  rst,

  input  logic [45:0]           row_a_in,
  input  logic [45:0]           row_b_in,
  output logic [45:0]           row_a_out,
  output logic [45:0]           row_b_out,
  input  logic [50:0]           column_even_in,
  input  logic [50:0]           column_odd_in,
  output logic [50:0]           column_even_out,
  output logic [50:0]           column_odd_out,

  input  logic                  step_well,
  input  logic                  step_kind,
  input  logic [63:0]           entry,

  input  logic [SCORE_W-1:0]    lower_a,
  input  logic [SCORE_W-1:0]    lower_i,
  input  logic [SCORE_W-1:0]    upper_a,
  input  logic [SCORE_W-1:0]    upper_d,
  input  logic [SCORE_W-1:0]    upper_a3,
  output logic [SCORE_W-1:0]    own_a,
  output logic [SCORE_W-1:0]    own_i,
  output logic [SCORE_W-1:0]    own_d,
  output logic [SCORE_W-1:0]    own_a3,

  output logic                  stage2_last,
  output logic [SCORE_W-1:0]    well_a_a,
  output logic [SCORE_W-1:0]    well_a_i,
  output logic [SCORE_W-1:0]    well_b_a,
  output logic [SCORE_W-1:0]    well_b_i
);

  // row record fields
  localparam int R_VALID = 0;
  localparam int R_PARITY = 1;
  localparam int R_FIRST = 2;
  localparam int R_LAST = 3;
  localparam int R_CHANNEL = 4;
  localparam int R_E_MATCH = 6;
  localparam int R_E_MISMATCH = 14;
  localparam int R_E_BRANCH = 22;
  localparam int R_E_STICK = 30;
  localparam int R_E_MERGE = 38;

  // column record fields
  localparam int C_BASE = 0;
  localparam int C_HOMOPOLYMER = 2;
  localparam int C_TM = 3;
  localparam int C_TIO = 11;
  localparam int C_TIE = 19;
  localparam int C_TDO = 27;
  localparam int C_TDE = 35;
  localparam int C_TG = 43;

  localparam logic [16:0] IMPOSSIBLE = 17'h1FFFF;

  // row records
  logic [45:0] row_a;
  logic [45:0] row_b;

  always_ff @(posedge clk_row_a) begin
    row_a <= row_a_in;
    if (rst) begin
      row_a[R_VALID] <= 1'b0;
      row_a[R_FIRST] <= 1'b0;
      row_a[R_LAST] <= 1'b0;
    end
  end

  always_ff @(posedge clk_row_b) begin
    row_b <= row_b_in;
    if (rst) begin
      row_b[R_VALID] <= 1'b0;
      row_b[R_FIRST] <= 1'b0;
      row_b[R_LAST] <= 1'b0;
    end
  end

  assign row_a_out = row_a;
  assign row_b_out = row_b;

  // column records
  logic [50:0] column_even;
  logic [50:0] column_odd;

  always_ff @(posedge clk_column) begin
    column_even <= column_even_in;
    column_odd <= column_odd_in;
  end

  assign column_even_out = column_even;
  assign column_odd_out = column_odd;

  // Each cell keeps its own copy of the step's well and kind, because one
  // copy for the whole band fans out to some 2,000 select inputs.
  logic cost_well;
  logic cost_kind;
  logic stage1_well;
  logic stage1_kind;

  always_ff @(posedge clk) begin
    cost_well <= step_well;
    cost_kind <= step_kind;
  end

  always_ff @(posedge clk_cost) begin
    stage1_well <= cost_well;
    stage1_kind <= cost_kind;
  end

  // cost stage
  logic [45:0] row;
  logic [50:0] column;
  logic        match;
  logic        first;

  assign row = cost_well ? row_b : row_a;
  assign column = row[R_PARITY] ? column_odd : column_even;
  assign match = row[R_CHANNEL +: 2] == column[C_BASE +: 2];
  assign first = row[R_VALID] & row[R_FIRST];

  // Both emission sums are formed and the match picks one, to keep the
  // channel compare out of the adders.
  logic [8:0] match_sum_equal;
  logic [8:0] match_sum_differ;
  logic [8:0] open_sum_equal;
  logic [8:0] open_sum_differ;
  logic [8:0] extend_sum_equal;
  logic [8:0] extend_sum_differ;

  assign match_sum_equal = {1'b0, column[C_TM +: 8]} + {1'b0, row[R_E_MATCH +: 8]};
  assign match_sum_differ = {1'b0, column[C_TM +: 8]} + {1'b0, row[R_E_MISMATCH +: 8]};
  assign open_sum_equal = {1'b0, column[C_TIO +: 8]} + {1'b0, row[R_E_BRANCH +: 8]};
  assign open_sum_differ = {1'b0, column[C_TIO +: 8]} + {1'b0, row[R_E_STICK +: 8]};
  assign extend_sum_equal = {1'b0, column[C_TIE +: 8]} + {1'b0, row[R_E_BRANCH +: 8]};
  assign extend_sum_differ = {1'b0, column[C_TIE +: 8]} + {1'b0, row[R_E_STICK +: 8]};

  logic [8:0] cost_match;
  logic [8:0] cost_insert_open;
  logic [8:0] cost_insert_extend;
  logic [7:0] cost_delete_open;
  logic [7:0] cost_delete_extend;
  logic [8:0] cost_merge;
  logic       merge_allowed;
  logic       cost_last;

  // predecessor selects, one-hot
  logic       select_entry;
  logic       select_right;
  logic       select_down;

  always_ff @(posedge clk_cost) begin
    cost_match <= match ? match_sum_equal : match_sum_differ;
    cost_insert_open <= match ? open_sum_equal : open_sum_differ;
    cost_insert_extend <= match ? extend_sum_equal : extend_sum_differ;
    cost_delete_open <= column[C_TDO +: 8];
    cost_delete_extend <= column[C_TDE +: 8];
    cost_merge <= {1'b0, column[C_TG +: 8]} + {1'b0, row[R_E_MERGE +: 8]};
    merge_allowed <= column[C_HOMOPOLYMER] & match;
    cost_last <= row[R_VALID] & row[R_LAST];
    select_entry <= first;
    select_right <= ~first & cost_kind;
    select_down <= ~first & ~cost_kind;
  end

  // state registers of both wells
  logic [SCORE_W-1:0] a1_a;
  logic [SCORE_W-1:0] a2_a;
  logic [SCORE_W-1:0] a3_a;
  logic [SCORE_W-1:0] i1_a;
  logic [SCORE_W-1:0] d1_a;
  logic [SCORE_W-1:0] a1_b;
  logic [SCORE_W-1:0] a2_b;
  logic [SCORE_W-1:0] a3_b;
  logic [SCORE_W-1:0] i1_b;
  logic [SCORE_W-1:0] d1_b;

  // own history of the stage-1 well
  logic [SCORE_W-1:0] own_a2;

  assign own_a = stage1_well ? a1_b : a1_a;
  assign own_i = stage1_well ? i1_b : i1_a;
  assign own_d = stage1_well ? d1_b : d1_a;
  assign own_a2 = stage1_well ? a2_b : a2_a;
  assign own_a3 = stage1_well ? a3_b : a3_a;

  // predecessors
  logic [SCORE_W-1:0] insert_a;
  logic [SCORE_W-1:0] insert_i;
  logic [SCORE_W-1:0] delete_a;
  logic [SCORE_W-1:0] delete_d;
  logic [SCORE_W-1:0] match_a;
  logic [SCORE_W-1:0] merge_a;

  // The cell on row 0 takes row -1 from the entry values, because its
  // neighbours and its own history hold rows of another job.
  assign insert_a = ({SCORE_W{select_entry}} & entry[0 +: 16])
                  | ({SCORE_W{select_right}} & lower_a)
                  | ({SCORE_W{select_down}} & own_a);
  assign insert_i = ({SCORE_W{select_entry}} & entry[16 +: 16])
                  | ({SCORE_W{select_right}} & lower_i)
                  | ({SCORE_W{select_down}} & own_i);
  assign match_a = select_entry ? entry[32 +: 16] : own_a2;
  assign merge_a = ({SCORE_W{select_entry}} & entry[48 +: 16])
                 | ({SCORE_W{select_right}} & own_a3)
                 | ({SCORE_W{select_down}} & upper_a3);
  assign delete_a = stage1_kind ? own_a : upper_a;
  assign delete_d = stage1_kind ? own_d : upper_d;

  // stage 1
  logic [16:0] match_sum;
  logic [16:0] insert_open_sum;
  logic [16:0] insert_extend_sum;
  logic [16:0] delete_open_sum;
  logic [16:0] delete_extend_sum;
  logic [16:0] merge_sum;

  assign match_sum = {1'b0, match_a} + {8'd0, cost_match};
  assign insert_open_sum = {1'b0, insert_a} + {8'd0, cost_insert_open};
  assign insert_extend_sum = {1'b0, insert_i} + {8'd0, cost_insert_extend};
  assign delete_open_sum = {1'b0, delete_a} + {9'd0, cost_delete_open};
  assign delete_extend_sum = {1'b0, delete_d} + {9'd0, cost_delete_extend};
  assign merge_sum = merge_allowed ? {1'b0, merge_a} + {8'd0, cost_merge} : IMPOSSIBLE;

  logic [16:0] insert_minimum;
  logic [16:0] delete_minimum;

  assign insert_minimum = insert_open_sum < insert_extend_sum ? insert_open_sum : insert_extend_sum;
  assign delete_minimum = delete_open_sum < delete_extend_sum ? delete_open_sum : delete_extend_sum;

  logic [SCORE_W-1:0] stage1_m;
  logic [SCORE_W-1:0] stage1_i;
  logic [SCORE_W-1:0] stage1_d;
  logic [SCORE_W-1:0] stage1_g;
  logic               stage1_last;

  always_ff @(posedge clk_stage1) begin
    stage1_m <= match_sum[16] ? INFINITE : match_sum[15:0];
    stage1_i <= insert_minimum[16] ? INFINITE : insert_minimum[15:0];
    stage1_d <= delete_minimum[16] ? INFINITE : delete_minimum[15:0];
    stage1_g <= merge_sum[16] ? INFINITE : merge_sum[15:0];
    stage1_last <= cost_last;
  end

  assign stage2_last = stage1_last;

  // stage 2
  logic [SCORE_W-1:0] minimum_mi;
  logic [SCORE_W-1:0] minimum_dg;
  logic [SCORE_W-1:0] next_a;

  assign minimum_mi = stage1_m < stage1_i ? stage1_m : stage1_i;
  assign minimum_dg = stage1_d < stage1_g ? stage1_d : stage1_g;
  assign next_a = minimum_mi < minimum_dg ? minimum_mi : minimum_dg;

  always_ff @(posedge clk_state_a) begin
    a1_a <= next_a;
    a2_a <= a1_a;
    a3_a <= a2_a;
    i1_a <= stage1_i;
    d1_a <= stage1_d;
  end

  always_ff @(posedge clk_state_b) begin
    a1_b <= next_a;
    a2_b <= a1_b;
    a3_b <= a2_b;
    i1_b <= stage1_i;
    d1_b <= stage1_d;
  end

  assign well_a_a = a1_a;
  assign well_a_i = i1_a;
  assign well_b_a = a1_b;
  assign well_b_i = i1_b;

endmodule
