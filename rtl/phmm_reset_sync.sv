// Reset synchronizer: an active-low pin in, an active-high synchronous reset out
module phmm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // Both flops are plain, so assertion as well as release reaches the
  // logic at a clock edge. They stay out of the scan chains.
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  // scan bypass
  assign rst = scan_mode ? ~rst_n : sync_q;

endmodule
