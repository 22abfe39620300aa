// Stall latency of phmm_top: traces the scheduler's decision and every tile's
// band clock-gate enables under traffic, for scripts/stall_latency.sh
`timescale 1ns/1ps

module phmm_stall_latency_tb;
  import phmm_pkg::*;

  localparam int JOBS = 8;
  localparam int FIRST_BATCH = 6;
  localparam int CANDIDATES = 16;
  localparam int SCORE_HOLD_CYCLES = 1500;
  localparam int SCORE_BURSTS = 4;
  localparam int GAP_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 12000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pulse_valid = 1'b0;
  logic         pulse_ready;
  logic [63:0]  pulse_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [63:0]  cand_data = '0;
  logic         score_valid;
  logic         score_ready = 1'b0;
  logic [31:0]  score_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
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

  // band clock-gate enables of each tile, {state_b, state_a, stage1, cost, column, row_b, row_a}
  `define TILE_GATES(n) {dut.u_tile_``n``.u_gate_state_b.enable, dut.u_tile_``n``.u_gate_state_a.enable, \
    dut.u_tile_``n``.u_gate_stage1.enable, dut.u_tile_``n``.u_gate_cost.enable, \
    dut.u_tile_``n``.u_gate_column.enable, dut.u_tile_``n``.u_gate_row_b.enable, \
    dut.u_tile_``n``.u_gate_row_a.enable}

  logic [15:0][6:0] gates;

  assign gates[0] = `TILE_GATES(0);
  assign gates[1] = `TILE_GATES(1);
  assign gates[2] = `TILE_GATES(2);
  assign gates[3] = `TILE_GATES(3);
  assign gates[4] = `TILE_GATES(4);
  assign gates[5] = `TILE_GATES(5);
  assign gates[6] = `TILE_GATES(6);
  assign gates[7] = `TILE_GATES(7);
  assign gates[8] = `TILE_GATES(8);
  assign gates[9] = `TILE_GATES(9);
  assign gates[10] = `TILE_GATES(10);
  assign gates[11] = `TILE_GATES(11);
  assign gates[12] = `TILE_GATES(12);
  assign gates[13] = `TILE_GATES(13);
  assign gates[14] = `TILE_GATES(14);
  assign gates[15] = `TILE_GATES(15);

  // The scheduler's decision register, ahead of the record build's second
  // control stage and the centre register (edge 0).
  logic [3:0] decision_op;
  logic       decision_well;
  logic       decision_kind;

  assign decision_op = dut.u_scheduler.ctl_op;
  assign decision_well = dut.u_scheduler.ctl_well;
  assign decision_kind = dut.u_scheduler.ctl_kind;

  // random stimulus
  longint unsigned rng = 64'h5DEECE66D;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  // link queues
  logic [63:0] pulse_queue[$];
  logic [63:0] cand_queue[$];

  function automatic logic [31:0] pulse_record();
    logic [31:0] value;
    value = next_random();
    value[11:2] = 10'(4 + next_random() % 30);
    value[21:12] = 10'(next_random() % 40);
    value[31:22] = 10'(20 + next_random() % 400);
    return value;
  endfunction

  function automatic void push_window(int well, int tag);
    pulse_queue.push_back({8'hA5, 10'd0, 6'(well), 8'(tag), 32'd0});
    for (int b = 0; b < 32; b++) pulse_queue.push_back({pulse_record(), pulse_record()});
  endfunction

  function automatic void push_candidates(int pair, int tag);
    logic [191:0] template_word;
    logic [255:0] descriptors;
    cand_queue.push_back({8'h5A, 3'd0, 5'(pair), 3'd0, 5'(CANDIDATES), 8'(tag), 7'd0, 1'b1, 24'd0});
    template_word = {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
    template_word[191:178] = '0;
    for (int b = 0; b < 3; b++) cand_queue.push_back(template_word[64 * b +: 64]);
    descriptors = '0;
    for (int c = 1; c < CANDIDATES; c++) begin
      descriptors[16 * c + 14 +: 2] = 2'(1 + c % 3);
      descriptors[16 * c + 12 +: 2] = 2'(next_random());
      descriptors[16 * c +: 6] = 6'(next_random());
    end
    for (int b = 0; b < 4; b++) cand_queue.push_back(descriptors[64 * b +: 64]);
  endfunction

  // drivers: data change a fifth of a cycle after the edge
  always @(posedge clk) begin
    bit pulse_taken;
    bit cand_taken;
    pulse_taken = pulse_valid && pulse_ready === 1'b1;
    cand_taken = cand_valid && cand_ready === 1'b1;
    #(clk_period / 5.0);
    if (pulse_taken) void'(pulse_queue.pop_front());
    if (cand_taken) void'(cand_queue.pop_front());
    pulse_valid = pulse_queue.size() != 0;
    if (pulse_valid) pulse_data = pulse_queue[0];
    cand_valid = cand_queue.size() != 0;
    if (cand_valid) cand_data = cand_queue[0];
  end

  // trace and score words
  int    cycle = 0;
  bit    tracing = 1'b0;
  int    words = 0;
  int    last_words = 0;
  int    errors = 0;

  function automatic string bit_text(logic value);
    return value === 1'b1 ? "1" : (value === 1'b0 ? "0" : "x");
  endfunction

  always @(posedge clk) begin
    string line;
    cycle++;
    #(clk_period / 4.0);
    if (tracing) begin
      line = $sformatf("TRACE %0d %s %s %s", cycle,
                       $isunknown(decision_op) ? "x" : (decision_op == OP_STEP ? "1" : "0"),
                       bit_text(decision_well), bit_text(decision_kind));
      for (int n = 0; n < 16; n++) begin
        line = {line, " "};
        for (int g = 6; g >= 0; g--) line = {line, bit_text(gates[n][g])};
      end
      $display("%s", line);
      if ($isunknown(score_valid)) begin
        errors++;
        $display("CHECK FAIL cycle %0d: score_valid unknown", cycle);
      end else if (score_valid && score_ready) begin
        words++;
        if ($isunknown(score_data)) begin
          errors++;
          $display("CHECK FAIL cycle %0d: score word %08h has unknown bits", cycle, score_data);
        end
        if (score_data[29]) last_words++;
        if (score_data[31]) begin
          errors++;
          $display("CHECK FAIL cycle %0d: error word %08h", cycle, score_data);
        end
      end
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("CHECK FAIL watchdog at cycle %0d with %0d score words", cycle, words);
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_period / 5.0);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge apb_clk);
        #(apb_period / 5.0);
        apb_rst_n = 1'b1;
      end
    join
    tracing = 1'b1;

    for (int job = 0; job < FIRST_BATCH; job++) begin
      push_window(2 * job, job);
      push_window(2 * job + 1, job);
      push_candidates(job, job);
    end

    // The score link is held until the result stage is full and the band
    // stalls, then opened in short bursts, each of which lets the band run
    // until the result stage is full again.
    repeat (SCORE_HOLD_CYCLES) @(posedge clk);
    for (int burst = 0; burst < SCORE_BURSTS; burst++) begin
      #(clk_period / 5.0);
      score_ready = 1'b1;
      repeat (12) @(posedge clk);
      #(clk_period / 5.0);
      score_ready = 1'b0;
      repeat (250) @(posedge clk);
    end
    #(clk_period / 5.0);
    score_ready = 1'b1;
    while (last_words < FIRST_BATCH) @(posedge clk);

    // a second batch after an idle gap
    repeat (GAP_CYCLES) @(posedge clk);
    for (int job = FIRST_BATCH; job < JOBS; job++) begin
      push_window(2 * job, job);
      push_window(2 * job + 1, job);
      push_candidates(job, job);
    end
    while (last_words < JOBS) @(posedge clk);
    repeat (GAP_CYCLES) @(posedge clk);

    $display("SUMMARY jobs %0d words %0d last_words %0d failed_checks %0d", JOBS, words, last_words, errors);
    if (errors == 0 && words == JOBS * CANDIDATES) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
