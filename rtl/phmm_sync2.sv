// Two-flop synchronizer for a level or toggle from another clock
module phmm_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // The chain has no reset, so that the first stage feeds only the second.
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
