// Reset synchronizer: an active-low pin in, an active-high synchronous reset out
module phmm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;
  logic scan_mode_n;

  // Both flops are plain, so assertion as well as release reaches the
  // logic at a clock edge. They stay out of the scan chains.
  always_ff @(posedge clk) begin
    meta_q <= rst_n;
    sync_q <= meta_q;
  end

  // Scan bypass on one kit cell, rst = ~(scan_mode & rst_n | ~scan_mode & sync_q).
  // Synthesis merged a plain multiplexer into a cell that took rst_n on two
  // inputs, so the pin now enters this one cell input and the first flop only.
  assign scan_mode_n = ~scan_mode;

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (sync_q),
    .Y  (rst)
  );

endmodule
