// Core and APB reset synchronizers with the scan bypass
module phmm_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic apb_rst
);

  phmm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  phmm_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

endmodule
