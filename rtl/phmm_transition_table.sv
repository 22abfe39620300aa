// Transition costs of the 16 contexts, written four contexts a beat. Only the
// homopolymer context of a beat (AA, CC, GG, TT) keeps its TG byte, because
// the recurrence uses the merge cost nowhere else.
module phmm_transition_table (
  input  logic [3:0]    clk_beat,
  input  logic [191:0]  write_costs,
  output logic [639:0]  costs,
  output logic [31:0]   merge_costs
);

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    for (genvar slot = 0; slot < 4; slot++) begin : g_context
      logic [39:0] context_costs;

      always_ff @(posedge clk_beat[beat]) begin
        context_costs <= write_costs[48 * slot +: 40];
      end

      assign costs[40 * (4 * beat + slot) +: 40] = context_costs;
    end

    // TG of context 5 * beat, the homopolymer of base number beat
    logic [7:0] merge_cost;

    always_ff @(posedge clk_beat[beat]) begin
      merge_cost <= write_costs[48 * beat + 40 +: 8];
    end

    assign merge_costs[8 * beat +: 8] = merge_cost;
  end

endmodule
