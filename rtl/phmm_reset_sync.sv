// Reset synchronizer: an active-low pin in, active-high synchronous resets out.
// Two plain flops take the pin into the clock domain. With THIRD_STAGE set, a
// third stage is loaded from the second one in COPIES flops, so that each
// region of the floorplan can have a reset flop of its own while every copy
// still changes at the same edge.
module phmm_reset_sync #(
  parameter bit THIRD_STAGE = 1'b0,
  parameter int COPIES      = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst
);

  logic              meta_q;
  logic              sync_q;
  logic [COPIES-1:0] stage;
  logic              scan_mode_n;

  // Every flop is plain, so assertion as well as release reaches the logic
  // at a clock edge. They stay out of the scan chains.
  always_ff @(posedge clk) begin
    meta_q <= rst_n;
    sync_q <= meta_q;
  end

  // third stage
  // Only the second stage fans out to the copies. The first stage can be
  // metastable, and two flops behind it could resolve it differently.
  if (THIRD_STAGE) begin : g_third
    logic [COPIES-1:0] copy_q;

    always_ff @(posedge clk) begin
      copy_q <= {COPIES{sync_q}};
    end

    assign stage = copy_q;
  end else begin : g_second
    if (COPIES != 1) begin : g_copies_check
      $error("phmm_reset_sync: copies need the third stage");
    end

    assign stage = sync_q;
  end

  // Scan bypass on one kit cell per copy,
  // rst = ~(scan_mode & rst_n | ~scan_mode & stage).
  // Synthesis merged a plain multiplexer into a cell that took rst_n on two
  // inputs, so the pin now enters these cells and the first flop only.
  assign scan_mode_n = ~scan_mode;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_bypass
    AOI22x1_ASAP7_75t_R u_bypass (
      .A1 (scan_mode),
      .A2 (rst_n),
      .B1 (scan_mode_n),
      .B2 (stage[copy]),
      .Y  (rst[copy])
    );
  end

endmodule
