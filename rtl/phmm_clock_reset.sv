// Core and APB reset synchronizers with the scan bypass
module phmm_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic west_rst,
  output logic east_rst,
  output logic apb_rst
);

  logic [2:0] core_rst;
  logic [0:0] apb_stage;

  // core reset, one copy per region
  // The link ports gate their ready and valid with the reset, and a single
  // flop at the centre of the spine could not reach both edges within the
  // ports' output delays. Copy 0 serves the core, copy 1 the west links and
  // copy 2 the east link.
  phmm_reset_sync #(
    .THIRD_STAGE (1'b1),
    .COPIES      (3)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  assign rst = core_rst[0];
  assign west_rst = core_rst[1];
  assign east_rst = core_rst[2];

  // APB reset
  phmm_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_stage)
  );

  assign apb_rst = apb_stage[0];

endmodule
