// Interface checks where two requests meet: the full result stage and the ERRORS clear

  // -------------------------------------------------------------------------
  // result stage full

  localparam int HELD_WORD_GAP = 8;
  localparam int JOB_CYCLES = 256;
  localparam int RELEASE_TIMEOUT = 4000;

  // Ends a hold of score_ready that was long enough for the band to finish every job that
  // the result stage has room for. The two jobs behind the one on the link are scored and
  // follow it at once. The fourth can start only when the first has sent its last word, so
  // its first word comes at least a job's time later.
  task automatic release_held_jobs();
    int stage;
    longint count;
    longint last_taken [3];
    longint first_offered [4];
    bit waiting;

    if (cb.score_valid !== 1'b1) fail("no score word waiting at the end of the hold");
    waiting = 1;
    score_hold_low = 0;
    stage = 0;
    count = 0;
    while (stage < 7 && count < RELEASE_TIMEOUT) begin
      bit offered, taken;
      @(cb);
      count++;
      offered = cb.score_valid === 1'b1 && !waiting;
      taken = cb.score_valid === 1'b1 && cb.score_ready;
      waiting = cb.score_valid === 1'b1 && !cb.score_ready;

      // stages: 0 job 1's words, 1 to 3 the next job's first word, 5 and 6 its last word
      if (stage >= 1 && stage <= 3 && offered) begin
        first_offered[stage] = count;
        stage += 4;
      end
      if (taken && cb.score_data[29]) begin
        if (stage == 0) begin
          last_taken[0] = count;
          stage = 1;
        end else if (stage == 5 || stage == 6) begin
          last_taken[stage - 4] = count;
          stage -= 3;
        end
      end
    end

    if (stage < 7) begin
      fail("four jobs did not report after the hold of score_ready");
      return;
    end
    $display("result stage after the hold: jobs 2 and 3 offered %0d and %0d cycles after the last word before them, job 4 %0d cycles after job 1's last word",
             first_offered[1] - last_taken[0], first_offered[2] - last_taken[1], first_offered[3] - last_taken[0]);
    if (first_offered[1] - last_taken[0] > HELD_WORD_GAP || first_offered[2] - last_taken[1] > HELD_WORD_GAP)
      fail("a job behind the held one was not waiting in the result stage");
    if (first_offered[3] - last_taken[0] < JOB_CYCLES)
      fail("a fourth job ran while the result stage held three");
  endtask

  // -------------------------------------------------------------------------
  // ERRORS write of 1 against a new error

  localparam int ERRORS_EDGES = 6;
  localparam int APB_CLK_RATIO = 5;

  // Locks apb_clk at exactly APB_CLK_RATIO clk periods, rising half a clk period after clk,
  // so that an error sent at the same point of the two clocks always reaches ERRORS at the
  // same apb_clk edge. One stretched low phase moves the edge.
  task automatic lock_apb_clock();
    real clk_measured, clk_edge, fall, target;
    @(posedge clk);
    clk_edge = $realtime;
    repeat (4) @(posedge clk);
    clk_measured = ($realtime - clk_edge) / 4.0;
    clk_edge = $realtime;

    @(posedge apb_clk);
    fall = $realtime + apb_period / 2.0;
    target = clk_edge + ($ceil((fall + 2.0 - clk_edge) / clk_measured - 0.5) + 0.5) * clk_measured;
    apb_period = 2.0 * (target - fall);
    @(negedge apb_clk);
    apb_period = APB_CLK_RATIO * clk_measured;
    apb_drive_delay = 0.2 * apb_period;

    repeat (4) begin
      real phase;
      @(posedge apb_clk);
      phase = $realtime - clk_edge;
      phase = phase - $floor(phase / clk_measured) * clk_measured;
      if (phase < 0.45 * clk_measured || phase > 0.55 * clk_measured)
        fail($sformatf("testbench: apb_clk rises %0.3f ns after clk, not half a period", phase));
    end
  endtask

  // One bad pulse header, taken at the second clk edge after reference edge R, and one
  // access to ERRORS: a read whose access phase begins at edge R + 2 + offset, or a write
  // of 1 whose access phase ends there. Returns the error bit that the read shows, or that
  // a read after the write shows.
  task automatic errors_trial(input bit write, input int offset, output bit shown);
    logic [31:0] data;
    bit error;
    real access_time;
    repeat (6) @(apb_cb);
    @(apb_cb);
    @(cb);
    bad_pulse_header(1);
    if (write) begin
      repeat (offset - 1) @(apb_cb);
      apb_transfer(1, ADDR_ERRORS, 32'h1 << ERR_PULSE_HEADER, data, error, access_time);
      repeat (8) @(apb_cb);
      apb_transfer(0, ADDR_ERRORS, 32'h0, data, error, access_time);
    end else begin
      repeat (offset) @(apb_cb);
      apb_transfer(0, ADDR_ERRORS, 32'h0, data, error, access_time);
      repeat (8) @(apb_cb);
    end
    shown = data[ERR_PULSE_HEADER];
    apb_write(ADDR_ERRORS, 32'hF);
  endtask

  // At every edge either the read shows the error or the bit survives the write, never both.
  // The error must arrive inside the sweep, so that one write meets it at its own edge.
  task automatic errors_clear_sweep();
    real apb_normal;
    int gap, read_first, write_last;
    bit seen [ERRORS_EDGES + 1];
    bit kept [ERRORS_EDGES + 1];
    wait_reported();
    check_errors();
    gap = pulse_gap_percent;
    pulse_gap_percent = 0;
    apb_normal = apb_period;
    lock_apb_clock();

    read_first = -1;
    write_last = -1;
    for (int offset = 1; offset <= ERRORS_EDGES; offset++) begin
      errors_trial(0, offset, seen[offset]);
      errors_trial(1, offset, kept[offset]);
      if (seen[offset] && read_first < 0) read_first = offset;
      if (kept[offset]) write_last = offset;
      if (offset > 1 && seen[offset - 1] && !seen[offset])
        fail($sformatf("ERRORS: a read at offset %0d no longer shows the error", offset));
      if (seen[offset] == kept[offset])
        fail($sformatf("ERRORS at offset %0d: a read shows the error %0b, and after a write of 1 it reads %0b",
                       offset, seen[offset], kept[offset]));
    end
    $display("ERRORS sweep: a read shows the error from offset %0d, a write of 1 leaves it set up to offset %0d",
             read_first, write_last);
    if (read_first < 2) fail("the ERRORS sweep missed the edge at which the error arrives");

    set_apb_period(apb_normal);
    pulse_gap_percent = gap;
    check_errors();
  endtask
