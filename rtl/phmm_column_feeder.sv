// Column records for the even and odd column registers. The down step of well
// A that precedes a right step brings the column index and t[c-2..c+1] for
// each register, and we apply the descriptor of that register's parity to get
// c[c-1] and c[c]. The context is held until the right step, when the six
// transition costs are looked up and shifted into cell 0.
module phmm_column_feeder
  import phmm_pkg::*;
(
  input  logic          clk,
  input  logic          clk_feed,
  input  logic          rst,

  input  logic          descriptor_load,
  input  logic          descriptor_parity,
  input  logic [127:0]  descriptors,
  input  logic [2:0]    descriptor_select,

  input  logic [6:0]    index_even,
  input  logic [7:0]    bases_even,
  input  logic [6:0]    index_odd,
  input  logic [7:0]    bases_odd,

  input  logic [639:0]  costs,
  input  logic [31:0]   merge_costs,
  output logic [50:0]   column_even,
  output logic [50:0]   column_odd
);

  // descriptors of the even and odd job
  logic [1:0] mutation_type [2];
  logic [1:0] mutation_base [2];
  logic [5:0] mutation_position [2];
  logic [15:0] descriptor;

  assign descriptor = descriptors[16 * descriptor_select +: 16];

  // present bit and spare bits of the descriptor
  logic unused_descriptor;
  assign unused_descriptor = ^descriptor[11:6];

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (rst) begin
        mutation_type[parity] <= MUT_NONE;
        mutation_base[parity] <= 2'd0;
        mutation_position[parity] <= 6'd0;
      end else if (descriptor_load && descriptor_parity == parity[0]) begin
        mutation_type[parity] <= descriptor[D_TYPE +: 2];
        mutation_base[parity] <= descriptor[D_BASE +: 2];
        mutation_position[parity] <= descriptor[D_POSITION +: 6];
      end
    end
  end

  function automatic logic [1:0] candidate_base(
    input logic [1:0] kind,
    input logic [1:0] base,
    input logic [1:0] previous,
    input logic [1:0] current,
    input logic [1:0] next,
    input logic       earlier,
    input logic       here
  );
    case (kind)
      MUT_SUBSTITUTE: candidate_base = here ? base : current;
      MUT_INSERT: candidate_base = earlier ? current : (here ? base : previous);
      MUT_DELETE: candidate_base = earlier ? current : next;
      default: candidate_base = current;
    endcase
  endfunction

  // candidate bases c[c-1] and c[c]
  logic [6:0] index [2];
  logic [7:0] bases [2];
  logic [3:0] context_next [2];

  assign index[0] = index_even;
  assign index[1] = index_odd;
  assign bases[0] = bases_even;
  assign bases[1] = bases_odd;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [6:0] position;
      position = {1'b0, mutation_position[parity]} + 7'(COLUMN_OFFSET);
      context_next[parity][3:2] = candidate_base(mutation_type[parity], mutation_base[parity],
                                                 bases[parity][1:0], bases[parity][3:2], bases[parity][5:4],
                                                 index[parity] <= position, index[parity] == position + 7'd1);
      context_next[parity][1:0] = candidate_base(mutation_type[parity], mutation_base[parity],
                                                 bases[parity][3:2], bases[parity][5:4], bases[parity][7:6],
                                                 index[parity] < position, index[parity] == position);
    end
  end

  logic [3:0] context_held [2];

  always_ff @(posedge clk_feed) begin
    context_held[0] <= context_next[0];
    context_held[1] <= context_next[1];
  end

  // cost lookup
  // TG is looked up by the last base alone. Outside a homopolymer context the
  // field then holds another context's TG, which the band cell never adds,
  // because its merge term needs the homopolymer flag.
  assign column_even = {merge_costs[8 * context_held[0][1:0] +: 8], costs[40 * context_held[0] +: 40],
                        context_held[0][3:2] == context_held[0][1:0], context_held[0][1:0]};
  assign column_odd = {merge_costs[8 * context_held[1][1:0] +: 8], costs[40 * context_held[1] +: 40],
                       context_held[1][3:2] == context_held[1][1:0], context_held[1][1:0]};

endmodule
