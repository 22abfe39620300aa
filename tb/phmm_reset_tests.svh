// Reset tests of phmm_top at the shortest reset lengths, for any apb_clk period

  // -------------------------------------------------------------------------
  // design monitor for aiming, compiled only with RESET_MONITOR defined

`ifdef RESET_MONITOR
  // Reports the clk cycle, counted from monitor_reference, of the first apb_clk edge with
  // the APB reset acting (the edge that changes the committed set), with the scheduler's
  // apply state in that cycle, and the start of every copy. The bench's cycle count has
  // already moved on at the reference edge, so one is taken off.
  longint monitor_reference = 0;
  bit     monitor_watch = 0;
  logic   monitor_acting = 1'b0;

  always @(posedge apb_clk) begin
    if (monitor_watch && dut.u_apb.apb_rst === 1'b1 && monitor_acting === 1'b0) begin
      $display("reset monitor: APB reset acts in cycle %0d, apply state %0d, timer %0d, beat %0d",
               cycle - monitor_reference - 1, dut.u_scheduler.apply_state_q, dut.u_scheduler.apply_timer_q,
               dut.u_scheduler.table_beat_q);
      monitor_watch = 0;
    end
    monitor_acting = dut.u_apb.apb_rst;
  end

  always @(posedge clk) begin
    if (dut.u_scheduler.apply_state_q == 3'd3 && dut.u_scheduler.table_beat_q == 2'd0)
      $display("reset monitor: table beat 0 in cycle %0d", cycle - monitor_reference - 1);
  end
`endif

  // -------------------------------------------------------------------------
  // shortest resets and clock measurement

  localparam int CORE_RESET_SHORTEST = 16;
  localparam int APB_RESET_SHORTEST = 8;

  real measured_clk = 1.0;
  real measured_apb = 1.0;
  int  apb_ratio = 5;

  task automatic measure_periods();
    real begin_time;
    @(cb);
    begin_time = $realtime;
    repeat (4) @(cb);
    measured_clk = ($realtime - begin_time) / 4.0;
    @(apb_cb);
    begin_time = $realtime;
    repeat (2) @(apb_cb);
    measured_apb = ($realtime - begin_time) / 2.0;
    apb_ratio = int'($ceil(measured_apb / measured_clk));
  endtask

  // The committed set changes at the third apb_clk edge after the APB reset pin falls. An
  // anchor in clk is shifted by 0 to max_shift cycles, and the reset is started so that its pin
  // falls after apb_clk edge `reset_edge`, counted from a reference edge that lies `phase`
  // before the unshifted anchor. The pair chosen puts the change nearest the middle of clk
  // cycle `target` after the anchor, which is the cycle between edges target and target + 1.
  function automatic real aim_change(input real phase, input int target, input int max_shift,
                                     input int first_edge, output int shift, output int reset_edge);
    real best;
    best = 1.0e9;
    shift = 0;
    reset_edge = first_edge;
    for (int s = 0; s <= max_shift; s++) begin
      real wanted, miss;
      int e;
      wanted = phase + (real'(s + target) + 0.5) * measured_clk;
      e = int'($floor(wanted / measured_apb + 0.5)) - 3;
      miss = real'(e + 3) * measured_apb - wanted;
      if (miss < 0.0) miss = -miss;
      if (e >= first_edge && miss < best) begin
        best = miss;
        shift = s;
        reset_edge = e;
      end
    end
    return best;
  endfunction

  // Starts the shortest APB reset so that its pin falls just after apb_clk edge reset_edge.
  task automatic apb_reset_at_edge(input real reference_time, input int reset_edge);
    if ($realtime > reference_time + (real'(reset_edge) - 1.0) * measured_apb)
      fail($sformatf("APB reset aimed at edge %0d started late", reset_edge));
    while ($realtime < reference_time + (real'(reset_edge) - 1.25) * measured_apb) @(apb_cb);
    apb_reset_start(APB_RESET_SHORTEST);
  endtask

  // -------------------------------------------------------------------------
  // accesses at a reset's end

  // APB read whose setup phase is driven in the cycle in which apb_rst_n rises. It completes
  // once apb_pready has returned and must not end in an error.
  task automatic apb_read_at_release(input logic [11:0] address, output logic [31:0] data);
    bit error;
    real access_time;
    wait (apb_rst_n === 1'b0);
    while (apb_busy) @(apb_cb);
    apb_busy = 1;
    @(posedge apb_rst_n);
    apb_chained = 1;
    apb_transfer(0, address, 32'h0, data, error, access_time);
    if (error !== 1'b0) fail($sformatf("APB read of %03h at the end of an APB reset: pslverr %b", address, error));
  endtask

  // The write set is back at its reset values in the first read after an APB reset.
  task automatic check_first_read(input logic [11:0] address);
    logic [31:0] data;
    image_t image;
    image = default_image();
    apb_read_at_release(address, data);
    if (data !== image[address >> 2])
      fail($sformatf("first read of %03h after an APB reset: %08h, expected %08h", address, data,
                     image[address >> 2]));
  endtask

  // The links stay ready through an APB reset of an idle core.
  task automatic check_links_free(input string what);
    int drops;
    drops = 0;
    while (apb_rst_n !== 1'b0) @(cb);
    while (apb_rst_n !== 1'b1) begin
      @(cb);
      if (cb.pulse_ready !== 1'b1 || cb.cand_ready !== 1'b1) drops++;
    end
    repeat (4 * apb_ratio) begin
      @(cb);
      if (cb.pulse_ready !== 1'b1 || cb.cand_ready !== 1'b1) drops++;
    end
    if (drops > 0) fail($sformatf("link ready low in %0d cycles of %s", drops, what));
  endtask

  // STATUS after an APB reset: CORE_READY stays 1, and COMMIT_PENDING clears for good.
  task automatic check_pending_clears(input string what);
    bit pending, core_ready;
    int cleared;
    cleared = 0;
    for (int r = 0; r < 400 && cleared < 2; r++) begin
      read_status(pending, core_ready);
      if (!core_ready) fail($sformatf("CORE_READY low after %s", what));
      if (pending && cleared > 0) fail($sformatf("COMMIT_PENDING set again after %s", what));
      if (!pending) cleared++;
    end
    if (cleared == 0) fail($sformatf("COMMIT_PENDING did not clear after %s", what));
  endtask

  // A set that differs from the reset values in its thresholds and, by 80, in the TM of
  // context 4b + 1 of every table beat b, so that a copy that mixes it with them scores far off.
  task automatic write_marked_set();
    image_t image;
    get_random_image(image);
    apb_write(ADDR_WIDTH, image[ADDR_WIDTH >> 2]);
    apb_write(ADDR_AMPLITUDE, image[ADDR_AMPLITUDE >> 2]);
    for (int beat = 0; beat < 4; beat++) begin
      logic [31:0] word;
      word = write_set[(ADDR_TRANSITIONS >> 2) + 2 * (4 * beat + 1)];
      word[7:0] = 8'd82;
      apb_write(ADDR_TRANSITIONS + 12'(8 * (4 * beat + 1)), word);
    end
  endtask

  // -------------------------------------------------------------------------
  // shortest resets, alone and together, in mid-traffic

  // Both resets start at their shortest from power-on, with jobs queued and an APB read set up
  // in the cycle in which each ends.
  task automatic start_shortest();
    logic [31:0] data;
    bit pending, core_ready;
    power_on_core = CORE_RESET_SHORTEST;
    power_on_apb = APB_RESET_SHORTEST;
    fork
      begin
        @(posedge rst_n);
        for (int k = 0; k < 3; k++) next_job(k, 16);
      end
      begin
        apb_read_at_release(ADDR_ID, data);
        if (data !== ID_VALUE) fail($sformatf("first ID read after power-on: %08h", data));
      end
    join
    measure_periods();
    wait_reported();
    read_status(pending, core_ready);
    if (pending || !core_ready)
      fail($sformatf("STATUS after power-on: pending %0b core ready %0b", pending, core_ready));
  endtask

  task automatic test_reset_shortest();
    image_t image, uncommitted;
    logic [31:0] data;
    bit pending, core_ready;
    start_shortest();
    get_random_image(image);
    commit_image(image);
    bad_pulse_header(2);
    for (int k = 0; k < 6; k++) next_job(k % 5, pick(4, 16));
    wait_first_words(3);
    wait_cycles(pick(0, 60));

    // core reset alone: the write set takes writes while it lasts, and jobs and an APB read
    // are offered in the first cycle after it
    get_random_image(uncommitted);
    core_reset_start(CORE_RESET_SHORTEST);
    wait (rst_n == 1'b0);
    apb_write(ADDR_MISMATCH, uncommitted[ADDR_MISMATCH >> 2]);
    if (!rst_n) @(posedge rst_n);
    new_reads(READS_USED);
    fork
      for (int k = 0; k < 6; k++) next_job(k % 6, pick(4, 16));
      apb_check(ADDR_MISMATCH);
    join
    wait_reported();
    check_errors(0);

    // APB reset alone in mid-traffic, with a job and a read at its end
    for (int k = 0; k < 6; k++) next_job((k + 6) % PAIRS, 16);
    wait_first_words(2);
    wait_cycles(pick(0, 60));
    fork
      apb_reset(APB_RESET_SHORTEST);
      check_first_read(ADDR_MISMATCH + 12'h004);
      begin
        @(posedge apb_rst_n);
        next_job(12, 16);
      end
    join
    check_pending_clears("an APB reset in mid-traffic");
    apb_read(ADDR_ERRORS, data);
    if (data !== 32'h0) fail($sformatf("ERRORS reads %08h after an APB reset", data));
    wait_reported();

    // APB reset alone on an idle core, which must leave the links ready
    get_random_image(image);
    commit_image(image);
    fork
      apb_reset(APB_RESET_SHORTEST);
      check_links_free("an APB reset of an idle core");
      check_first_read(ADDR_WIDTH);
    join
    check_pending_clears("an APB reset of an idle core");
    for (int k = 0; k < 3; k++) next_job(k + 13, 16);
    wait_reported();

    // both resets together in mid-traffic, with jobs and reads at the end of each
    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 6; k++) next_job((k + 3) % PAIRS, 16);
    wait_first_words(2);
    wait_cycles(pick(0, 60));
    fork
      both_resets(CORE_RESET_SHORTEST, APB_RESET_SHORTEST);
      check_first_read(ADDR_GAP_STICK);
      begin
        @(posedge rst_n);
        new_reads(READS_USED);
        for (int k = 0; k < 4; k++) next_job(k + 16, 16);
      end
    join
    wait_links_ready();
    repeat (4) @(apb_cb);
    check_pending_clears("both resets");
    wait_reported();
    check_errors();

    // a commit still works after all of them
    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 4; k++) next_job(k, 16);
    wait_reported();
  endtask

  // -------------------------------------------------------------------------
  // resets in every cycle of a commit's transfer between the clocks

  // Offset d counts clk cycles (core or both resets) or apb_clk cycles (APB reset) from the
  // apb_clk edge that begins the commit transfer. The transfer's setup phase is sampled at the
  // next edge and its access at the one after. An APB reset whose pin falls after the setup
  // edge acts after the access, so the commit is taken and then undone.
  localparam int HANDSHAKE_APB = 0;
  localparam int HANDSHAKE_BOTH = 1;

  task automatic commit_timed(input int expect_accept, output bit accepted, output real access_time);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1, ADDR_CTRL, 32'h1, rdata, error, access_time);
    accepted = !error;
    if (expect_accept == 1 && !accepted) fail("commit refused");
    if (expect_accept == 0 && accepted) fail("commit accepted where it must be refused");
    if (accepted) epochs.push_back(make_epoch(write_set, access_time, access_time + commit_margin));
  endtask

  task automatic handshake_round(input int kind, input int offset);
    bit accepted;
    real access_time, fall_time;
    int reset_epoch;
    image_t image;
    get_random_image(image);
    apb_write(ADDR_WIDTH, image[ADDR_WIDTH >> 2]);
    apb_write(ADDR_AMPLITUDE, image[ADDR_AMPLITUDE >> 2]);
    apb_write(ADDR_TRANSITIONS + 12'(8 * (offset & 15)), image[(ADDR_TRANSITIONS >> 2) + 2 * (offset & 15)]);
    fall_time = 0.0;

    // A commit set up while the APB reset runs is refused.
    if (offset < 0) begin
      apb_reset_start(APB_RESET_SHORTEST);
      wait (apb_rst_n == 1'b0);
      commit_timed(0, accepted, access_time);
      wait (!apb_reset_running);
    end else begin
      fork
        begin
          commit_timed(kind == HANDSHAKE_APB ? 1 : -1, accepted, access_time);

          // A reset pin that fell before the access phase acts after it, so its set goes last.
          if (accepted && fall_time > 0.0) begin
            epoch_t undone;
            undone = epochs[epochs.size() - 1];
            epochs[epochs.size() - 1] = epochs[epochs.size() - 2];
            epochs[epochs.size() - 2] = undone;
          end
        end
        begin
          @(apb_transfer_start);
          if (kind == HANDSHAKE_APB) begin
            repeat (offset) @(apb_cb);
          end else begin
            repeat (offset) @(cb);
            #(drive_delay);
            core_reset_start(CORE_RESET_SHORTEST);
          end
          apb_reset_start(APB_RESET_SHORTEST);
          wait (apb_rst_n == 1'b0);
          fall_time = $realtime;
        end
        begin
          check_first_read(ADDR_AMPLITUDE);
        end
      join
    end

    reset_epoch = epochs.size() - 1;

    // CORE_READY takes a few apb_clk cycles to cross after the reload.
    wait (!apb_reset_running && !core_reset_running);
    if (kind == HANDSHAKE_BOTH) begin
      new_reads(READS_USED);
      wait_links_ready();
      repeat (4) @(apb_cb);
    end

    // The core has seen the APB reset before this job can start, so it scores with the reset values.
    next_job((offset + 30) % PAIRS, 6);
    pinned_low[cand_serial - 1] = reset_epoch;
    pinned_high[cand_serial - 1] = reset_epoch;
    check_pending_clears($sformatf("a reset at offset %0d of a commit", offset));
    wait_reported();
  endtask

  task automatic test_reset_handshake();
    int apb_last, clk_last;
    image_t image;
    start_shortest();
    apb_last = 6 + int'($ceil(30.0 * measured_clk / measured_apb));
    clk_last = 5 * apb_ratio + 30;
    $display("handshake sweep: APB reset at apb_clk offsets -1 to %0d, core and both resets at clk offsets -4 and 0 to %0d",
             apb_last, clk_last);
    for (int offset = -1; offset <= apb_last; offset++) handshake_round(HANDSHAKE_APB, offset);
    for (int offset = 0; offset <= clk_last; offset++) handshake_round(HANDSHAKE_BOTH, offset);
    commit_sweep(-4, clk_last, clk_last);

    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 3; k++) next_job(k, 16);
    wait_reported();
  endtask

  // -------------------------------------------------------------------------
  // APB reset during the core's reload after a core reset

  // The core reset's pin rises after clk edge R and acts at edge R + 3. Reload cycle k is the
  // cycle after edge R + 3 + k: the reload waits in cycles 0 to 15 and copies from cycle 16 on.
  localparam int RELOAD_FIRST = 10;
  localparam int RELOAD_LAST = 30;

  task automatic reload_round(input int target);
    bit accepted;
    real reference_time, phase, miss;
    int lead, shift, reset_edge, epochs_before;
    write_marked_set();
    commit(1, accepted);
    wait_applied();

    // The core reset starts `lead` cycles after the anchor, so that the APB reset, whose change
    // comes three apb_clk edges after its pin falls, can start at edge 1 or later.
    lead = 4 * apb_ratio + 2;
    @(apb_cb);
    reference_time = $realtime;
    @(cb);
    phase = $realtime - reference_time;
    miss = aim_change(phase, lead + CORE_RESET_SHORTEST + 4 + target, 3 * apb_ratio, 1, shift, reset_edge);
    epochs_before = epochs.size();
`ifdef RESET_MONITOR
    monitor_reference = cycle + lead + shift + CORE_RESET_SHORTEST + 4;
    monitor_watch = 1;
`endif
    fork
      begin
        repeat (lead + shift) @(cb);
        #(drive_delay);
        core_reset_start(CORE_RESET_SHORTEST);
      end
      apb_reset_at_edge(reference_time, reset_edge);
      begin
        // jobs offered once the core reset has ended and the APB reset has begun
        @(posedge rst_n);
        new_reads(READS_USED);
        wait (epochs.size() > epochs_before);
        for (int k = 0; k < 2; k++) begin
          next_job((target + k) % PAIRS, 8);
          pinned_low[cand_serial - 1] = epochs_before;
          pinned_high[cand_serial - 1] = epochs_before;
        end
      end
    join
    wait (!apb_reset_running && !core_reset_running);
    wait_links_ready();
    repeat (4) @(apb_cb);
    check_pending_clears($sformatf("an APB reset in reload cycle %0d", target));
    wait_reported();
    $display("reload sweep: cycle %0d, shift %0d, edge %0d, aimed %0.2f ns off, %0d errors so far",
             target, shift, reset_edge, miss, errors);
  endtask

  task automatic test_reset_reload();
    image_t image;
    start_shortest();
    for (int target = RELOAD_FIRST; target <= RELOAD_LAST; target++) reload_round(target);
    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 3; k++) next_job(k, 16);
    wait_reported();
  endtask

  // -------------------------------------------------------------------------
  // APB resets inside a copy

  // Job 1 runs on set A. COMMIT_DELAY cycles after it is queued, a commit of set B (first
  // part) or a first APB reset (second part) makes the core copy once the band has drained,
  // and three more jobs are queued at once. The shortest APB reset is then aimed so that the
  // committed set changes in clk cycle `target` after job 1 was queued. A copy begins at
  // COPY_START, with its table beats in copy cycles 0 to 3, the load in 4, the pulse-table
  // load in 5 and the hold in 5 to 7, and after a first APB reset a second copy follows at
  // RECOPY_START. The core sees an APB reset no later than the change (apb_clk at two or more
  // clk periods), and no job starts before copy cycle 8, so jobs 2 to 4 must score with the
  // reset values. The second reset of the second part leaves the committed set at the reset
  // values, so what it can show is a handshake that hangs, clears too early or refuses the
  // next commit.
  localparam int RECOPY_START = 457;

  task automatic copy_round(input bit reset_first, input int target, inout int set_a);
    bit accepted;
    real reference_time, phase, miss;
    longint reference_cycle;
    int shift, reset_edge, first_edge, set_b, first_word, later[3];
    bit pending, core_ready;

    write_marked_set();
    @(apb_cb);
    reference_time = $realtime;
    @(cb);
    phase = $realtime - reference_time;
    first_edge = reset_first ? int'($ceil((real'(COMMIT_DELAY + 3 * apb_ratio) * measured_clk + phase) / measured_apb))
                               + APB_RESET_SHORTEST + 2 : 1;
    miss = aim_change(phase, target, 3 * apb_ratio, first_edge, shift, reset_edge);

    repeat (shift) @(cb);
    reference_cycle = cycle;
`ifdef RESET_MONITOR
    monitor_reference = reference_cycle;
`endif
    first_word = first_word_cycle.size();
    next_job(10 + target % 2, 8);
    pinned_low[cand_serial - 1] = set_a;
    pinned_high[cand_serial - 1] = set_a;
    while (cycle < reference_cycle + COMMIT_DELAY) @(cb);
    if (reset_first) begin
      set_b = epochs.size();
      apb_reset_start(APB_RESET_SHORTEST);
      wait (epochs.size() > set_b);
    end else begin
      commit(1, accepted);
      set_b = epochs.size() - 1;
    end
    for (int k = 0; k < 3; k++) begin
      next_job(16 + k + (k == 2 ? target % 3 : 0), 6);
      later[k] = cand_serial - 1;
      pinned_low[later[k]] = reset_first ? set_b : set_b + 1;
      pinned_high[later[k]] = reset_first ? set_b : set_b + 1;
    end
    wait (!apb_reset_running);
`ifdef RESET_MONITOR
    monitor_watch = 1;
`endif
    apb_reset_at_edge(reference_time, reset_edge);
    wait (!apb_reset_running);

    // No job may start before the clean copy, so a read begun after job 2's first score word
    // must find COMMIT_PENDING clear.
    begin
      int cleared;
      cleared = 0;
      for (int r = 0; r < 400 && cleared < 2; r++) begin
        bit late;
        late = first_word_cycle.size() >= first_word + 2;
        read_status(pending, core_ready);
        if (!core_ready) fail("CORE_READY low after an APB reset during a copy");
        if (pending && cleared > 0) fail("COMMIT_PENDING set again after it had cleared");
        if (pending && late) begin
          fail("COMMIT_PENDING still set after job 2 began to report");
          break;
        end
        if (!pending) cleared++;
      end
      if (cleared == 0) fail("COMMIT_PENDING did not clear after an APB reset during a copy");
    end

    write_marked_set();
    wait_reported();
    if (first_word >= first_word_cycle.size())
      fail("no score word of job 1 in the copy sweep");
    else if (first_word_cycle[first_word] - reference_cycle != JOB_WORD_DELAY)
      fail($sformatf("first score word of job 1 %0d cycles after it was queued, not %0d, so the aim has moved",
                     first_word_cycle[first_word] - reference_cycle, JOB_WORD_DELAY));
    $display("copy sweep: %s, cycle %0d, shift %0d, edge %0d, aimed %0.2f ns off, %0d errors so far",
             reset_first ? "second reset" : "commit", target, shift, reset_edge, miss, errors);
    commit(1, accepted);
    wait_applied();
    set_a = epochs.size() - 1;
  endtask

  task automatic test_reset_copy();
    image_t image;
    int set_a;
    start_shortest();
    get_random_image(image);
    commit_image(image);
    set_a = epochs.size() - 1;

    // job 1 runs on pairs 10 and 11, whose first windows would start earlier
    next_job(10, 8);
    next_job(11, 8);
    wait_reported();
    for (int target = COPY_START - 1; target <= COPY_START + 7; target++) copy_round(0, target, set_a);
    for (int target = COPY_START - 1; target <= COPY_START + 5; target++) copy_round(1, target, set_a);
    for (int target = RECOPY_START - 1; target <= RECOPY_START + 5; target++) copy_round(1, target, set_a);
    next_job(10, 8);
    pinned_low[cand_serial - 1] = set_a;
    pinned_high[cand_serial - 1] = set_a;
    wait_reported();
  endtask

  // -------------------------------------------------------------------------
  // dispatch

  task automatic run_reset_test(input string name);
    case (name)
      "reset_shortest": test_reset_shortest();
      "reset_handshake": test_reset_handshake();
      "reset_reload": test_reset_reload();
      "reset_copy": test_reset_copy();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
