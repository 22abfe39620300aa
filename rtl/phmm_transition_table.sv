// Transition costs of the 16 contexts, written four contexts a beat
module phmm_transition_table (
  input  logic [3:0]    clk_beat,
  input  logic [191:0]  write_costs,
  output logic [767:0]  costs
);

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic [191:0] contexts;

    always_ff @(posedge clk_beat[beat]) begin
      contexts <= write_costs;
    end

    assign costs[192 * beat +: 192] = contexts;
  end

endmodule
