// Four-state reset check of phmm_top from an all-X start
`timescale 1ns/1ps

module phmm_reset_xcheck_tb;
  import phmm_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int RELOAD_LIMIT = 64;

  // Every state element starts unknown, so the stimulus alone is driven.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pulse_valid = 1'b0;
  logic         pulse_ready;
  logic [63:0]  pulse_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [63:0]  cand_data = '0;
  logic         score_valid;
  logic         score_ready = 1'b1;
  logic [31:0]  score_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  phmm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pulse_valid (pulse_valid),
    .pulse_ready (pulse_ready),
    .pulse_data  (pulse_data),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .score_data  (score_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real clk_period = 1.0667;
  real apb_period = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.013;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // tile outputs, in tile order
  logic [15:0] tile_score_valid;
  logic [15:0] tile_column_valid;

  assign tile_score_valid = {
    dut.u_tile_15.rt_score_valid, dut.u_tile_14.rt_score_valid, dut.u_tile_13.rt_score_valid,
    dut.u_tile_12.rt_score_valid, dut.u_tile_11.rt_score_valid, dut.u_tile_10.rt_score_valid,
    dut.u_tile_9.rt_score_valid, dut.u_tile_8.rt_score_valid, dut.u_tile_7.rt_score_valid,
    dut.u_tile_6.rt_score_valid, dut.u_tile_5.rt_score_valid, dut.u_tile_4.rt_score_valid,
    dut.u_tile_3.rt_score_valid, dut.u_tile_2.rt_score_valid, dut.u_tile_1.rt_score_valid,
    dut.u_tile_0.rt_score_valid
  };

  assign tile_column_valid = {
    dut.u_tile_15.rt_column_valid, dut.u_tile_14.rt_column_valid, dut.u_tile_13.rt_column_valid,
    dut.u_tile_12.rt_column_valid, dut.u_tile_11.rt_column_valid, dut.u_tile_10.rt_column_valid,
    dut.u_tile_9.rt_column_valid, dut.u_tile_8.rt_column_valid, dut.u_tile_7.rt_column_valid,
    dut.u_tile_6.rt_column_valid, dut.u_tile_5.rt_column_valid, dut.u_tile_4.rt_column_valid,
    dut.u_tile_3.rt_column_valid, dut.u_tile_2.rt_column_valid, dut.u_tile_1.rt_column_valid,
    dut.u_tile_0.rt_column_valid
  };

  // error reporting
  int errors = 0;
  int x_findings = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("CHECK FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Each signal is reported once, at its first unknown value.
  bit reported [string];

  function automatic void unknown(string name, string value);
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      x_findings++;
      $display("X %0.3f ns: %s = %s", $realtime, name, value);
    end
  endfunction

  function automatic void check_core(string phase);
    if ($isunknown(pulse_ready)) unknown({"pulse_ready (", phase, ")"}, $sformatf("%b", pulse_ready));
    if ($isunknown(cand_ready)) unknown({"cand_ready (", phase, ")"}, $sformatf("%b", cand_ready));
    if ($isunknown(score_valid)) unknown({"score_valid (", phase, ")"}, $sformatf("%b", score_valid));
    for (int n = 0; n < 16; n++) begin
      if ($isunknown(tile_score_valid[n]))
        unknown($sformatf("u_tile_%0d.rt_score_valid (%s)", n, phase), $sformatf("%b", tile_score_valid[n]));
      if ($isunknown(tile_column_valid[n]))
        unknown($sformatf("u_tile_%0d.rt_column_valid (%s)", n, phase), $sformatf("%b", tile_column_valid[n]));
    end
  endfunction

  function automatic void check_apb(string phase);
    if ($isunknown(apb_pready)) unknown({"apb_pready (", phase, ")"}, $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) unknown({"apb_pslverr (", phase, ")"}, $sformatf("%b", apb_pslverr));
  endfunction

  // Reset behaviour is checked half a cycle after each edge. The core
  // synchronizer acts at the third edge, and the tiles see the reset three
  // register stages later (scheduler, spine group, tile pin register), so the
  // outputs are judged from the eighth edge of the reset on.
  localparam int CORE_SETTLE = 8;
  localparam int APB_SETTLE = 3;

  int  core_edge = 0;
  int  apb_edge = 0;
  bit  core_phase_reset = 1'b1;
  bit  apb_phase_reset = 1'b1;
  bit  idle_done = 1'b0;
  int  ready_edge = -1;
  int  release_edge = -1;
  int  score_rises = 0;

  always @(posedge clk) begin
    core_edge++;
    #(clk_period / 4.0);
    if (core_phase_reset && core_edge >= CORE_SETTLE) begin
      check_core("core reset");
      if (pulse_ready !== 1'b0) fail($sformatf("pulse_ready is %b in core reset", pulse_ready));
      if (cand_ready !== 1'b0) fail($sformatf("cand_ready is %b in core reset", cand_ready));
      if (score_valid !== 1'b0) fail($sformatf("score_valid is %b in core reset", score_valid));
      if (tile_score_valid !== '0) fail($sformatf("rt_score_valid is %b in core reset", tile_score_valid));
      if (tile_column_valid !== '0) fail($sformatf("rt_column_valid is %b in core reset", tile_column_valid));
    end
    if (!core_phase_reset && !idle_done) begin
      check_core("idle");
      if (score_valid === 1'b1) score_rises++;
      if (tile_score_valid !== '0 && !$isunknown(tile_score_valid))
        fail($sformatf("rt_score_valid is %b with no job", tile_score_valid));
      if (tile_column_valid !== '0 && !$isunknown(tile_column_valid))
        fail($sformatf("rt_column_valid is %b with no job", tile_column_valid));
      if (ready_edge < 0 && pulse_ready === 1'b1 && cand_ready === 1'b1) ready_edge = core_edge;
    end
  end

  always @(posedge apb_clk) begin
    apb_edge++;
    #(apb_period / 4.0);
    if (apb_phase_reset && apb_edge >= APB_SETTLE) begin
      check_apb("APB reset");
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in APB reset", apb_pready));
    end
    if (!apb_phase_reset && !idle_done && !apb_psel) check_apb("idle bus");
  end

  // APB read in the access phase
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_clk);
    #(apb_period / 5.0);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge apb_clk);
    #(apb_period / 5.0);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      if ($isunknown(apb_pready)) break;
      @(posedge apb_clk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    #(apb_period / 5.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // watchdog
  initial begin
    #(20000.0);
    $display("CHECK FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    logic [31:0] status;
    logic        error;

    // both resets from time zero, with the clocks running
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period / 5.0);
        rst_n = 1'b1;
        core_phase_reset = 1'b0;
        release_edge = core_edge;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(apb_period / 5.0);
        apb_rst_n = 1'b1;
        apb_phase_reset = 1'b0;
      end
    join

    // idle links for a few hundred cycles
    repeat (IDLE_CYCLES) @(posedge clk);
    if (ready_edge < 0) fail("pulse_ready and cand_ready did not rise after the core reset");
    else if (ready_edge - release_edge > RELOAD_LIMIT + 4)
      fail($sformatf("links ready %0d cycles after release", ready_edge - release_edge));
    if (score_rises != 0) fail($sformatf("score_valid rose in %0d idle cycles", score_rises));

    // one read of STATUS, which must show CORE_READY
    apb_read(12'h008, status, error);
    if ($isunknown(error)) unknown("apb_pslverr (STATUS read)", $sformatf("%b", error));
    else if (error) fail("STATUS read ended with apb_pslverr");
    if ($isunknown(status)) unknown("apb_prdata (STATUS read)", $sformatf("%h", status));
    else if (!status[1]) fail($sformatf("STATUS.CORE_READY is 0 after the reload (STATUS %08h)", status));
    repeat (4) @(posedge apb_clk);
    idle_done = 1'b1;

    $display("SUMMARY core_release_edge %0d links_ready_edge %0d unknown_signals %0d failed_checks %0d",
             release_edge, ready_edge, x_findings, errors);
    if (x_findings == 0 && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
