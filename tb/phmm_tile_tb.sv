// Self-checking testbench of one phmm_tile against the reference model
`timescale 1ns/1ps

module phmm_tile_tb;
  import phmm_pkg::*;
  import phmm_model_pkg::*;

  localparam int MAX_JOBS = 96;
  localparam int MAX_ERRORS = 20;
  localparam int SCORE_DEADLINE = 10;
  localparam int READ_LATENCY = 2;
  localparam int CASE_WORDS = 'h900;

  typedef logic [15:0][15:0] descriptor_set_t;

  typedef struct {
    int start;
    bit parity;
    bit rewrite;
    bit idle_steps;
    template_t template;
    descriptor_set_t descriptors;
    window_rows_t [1:0] rows;
    column_t [1:0] entry;
    column_t [1:0] exit_column;
    logic [1:0][15:0] score;
    trans_table_t transitions;
    int hand [2];
    string label;
  } job_t;

  typedef struct {
    int job;
    int tile;
    int beat;
  } read_t;

  // tile
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] tile_id;
  logic bc_stall = 1'b1;
  logic [3:0] bc_op = OP_IDLE;
  logic [319:0] bc_data = '0;
  logic [31:0] rt_score;
  logic rt_score_valid;
  logic [63:0] rt_column;
  logic rt_column_valid;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  phmm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .bc_stall(bc_stall),
    .bc_op(bc_op),
    .bc_data(bc_data),
    .rt_score(rt_score),
    .rt_score_valid(rt_score_valid),
    .rt_column(rt_column),
    .rt_column_valid(rt_column_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.0667;
  initial if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0667;
  always #(period_ns / 2.0) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // test settings
  string test_name = "basic";
  int seed = 1;
  int tile_number = 0;
  int max_cycles = 200000;
  int stall_percent = 0;
  int burst_max = 1;
  int long_stall_permille = 0;
  int desc_percent = 100;
  int read_percent = 100;
  int foreign_percent = 0;
  bit shuffle_reads = 0;
  bit noise = 0;

  // state of the run
  job_t jobs [MAX_JOBS];
  int job_count = 0;
  bit desc_sent [MAX_JOBS][2];
  int desc_open [MAX_JOBS];
  read_t read_queue [$];
  int expect_cycle [$];
  logic [63:0] expect_beat [$];
  int expect_job [$];
  int score_job [$];
  int score_cycle [$];
  bit checking = 0;
  bit score_seen = 0;
  logic [31:0] held_score;
  int errors = 0;
  int scores_checked = 0;
  int beats_checked = 0;
  int records_sent = 0;
  int stall_records = 0;
  trans_table_t loaded_transitions;

  // results
  task automatic finish_test();
    if (errors == 0) begin
      $display("%s: %0d jobs, %0d scores and %0d read-back beats checked, %0d records (%0d empty) in %0d cycles",
               test_name, job_count, scores_checked, beats_checked, records_sent, stall_records, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("%0d mismatches against the reference model", errors);
    end
    $finish;
  endtask

  function automatic void mismatch(input string message);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk) begin
    if (errors >= MAX_ERRORS) finish_test();
    if (cycle > max_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $error("watchdog");
      $finish;
    end
  end

  // randomness
  function automatic int pick(input int range);
    /*verilator no_inline_task*/
    return int'($urandom % range);
  endfunction

  function automatic bit chance(input int percent);
    /*verilator no_inline_task*/
    return pick(100) < percent;
  endfunction

  function automatic logic [319:0] random_bits();
    /*verilator no_inline_task*/
    logic [319:0] value;
    for (int k = 0; k < 10; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic template_t random_template();
    /*verilator no_inline_task*/
    template_t template;
    for (int j = 0; j < 89; j++) template[j] = 2'(pick(4));
    return template;
  endfunction

  function automatic logic [15:0] random_descriptor(input int kind, input bit present);
    /*verilator no_inline_task*/
    int position;
    case (pick(6))
      0: position = 0;
      1: position = 63;
      2: position = 1 + pick(5);
      3: position = 58 + pick(5);
      default: position = pick(64);
    endcase
    return make_descriptor(2'(kind), 2'(pick(4)), position, present);
  endfunction

  function automatic descriptor_set_t random_descriptors(input int kind, input bit present);
    descriptor_set_t set;
    for (int c = 0; c < 16; c++) set[c] = random_descriptor(pick(4), chance(80));
    set[tile_number] = random_descriptor(kind, present);
    return set;
  endfunction

  function automatic trans_table_t random_transitions(input int low, input int high);
    /*verilator no_inline_task*/
    trans_table_t table_value;
    for (int x = 0; x < 16; x++)
      table_value[x] = {8'(low + pick(high - low + 1)), 8'(low + pick(high - low + 1)),
                        8'(low + pick(high - low + 1)), 8'(low + pick(high - low + 1)),
                        8'(low + pick(high - low + 1)), 8'(low + pick(high - low + 1))};
    return table_value;
  endfunction

  function automatic pulse_config_t random_pulse_config();
    /*verilator no_inline_task*/
    pulse_config_t settings;
    settings = default_pulse_config();
    settings.w0 = 10'(pick(8));
    settings.w1 = 10'(4 + pick(16));
    settings.w2 = 10'(12 + pick(40));
    settings.a0 = 10'(pick(200));
    settings.a1 = 10'(100 + pick(300));
    settings.a2 = 10'(300 + pick(700));
    settings.g0 = 10'(pick(128));
    settings.stick = 8'(pick(256));
    for (int q = 0; q < 16; q++) begin
      settings.match[q] = 8'(pick(16));
      settings.mismatch[q] = 8'(24 + pick(100));
      settings.insert[q] = 8'(16 + pick(120));
      settings.merge[q] = 8'(8 + pick(60));
    end
    return settings;
  endfunction

  // A read of the candidate with random errors, or plain random costs when the error
  // rate is negative.
  function automatic window_rows_t make_rows(input bases_t bases, input pulse_config_t settings,
                                             input int error_percent, input int low_cost);
    /*verilator no_inline_task*/
    window_rows_t rows;
    int j;
    j = 0;
    for (int i = 0; i < 64; i++) begin
      logic [31:0] pulse;
      logic [1:0] channel;
      if (error_percent < 0) begin
        rows[i] = {8'(low_cost + pick(256 - low_cost)), 8'(low_cost + pick(256 - low_cost)),
                   8'(low_cost + pick(256 - low_cost)), 8'(low_cost + pick(256 - low_cost)),
                   8'(low_cost + pick(256 - low_cost)), 2'(pick(4))};
        if (chance(50)) rows[i].channel = bases[i+13];
      end else begin
        int event_kind;
        event_kind = chance(error_percent) ? 1 + pick(3) : 0;
        if (event_kind == 2 && j < 72) j++;
        channel = (j <= 74) ? bases[j+13] : 2'(pick(4));
        if (event_kind == 1) channel = 2'(pick(4));
        if (event_kind != 3) j++;
        pulse = {10'(pick(1024)), 10'(pick(160)), 10'(pick(40)), channel};
        rows[i] = pulse_costs(settings, pulse);
      end
    end
    return rows;
  endfunction

  function automatic column_t random_entry(input int spread);
    /*verilator no_inline_task*/
    column_t column;
    for (int s = 0; s < 24; s++) begin
      if (chance(15)) begin
        column[s].a = 16'hFFFF;
        column[s].i = 16'hFFFF;
      end else begin
        column[s].a = 16'(pick(spread));
        column[s].i = chance(20) ? 16'hFFFF : 16'(int'(column[s].a) + pick(400));
      end
    end
    column[pick(24)].a = 16'd0;
    return renormalize(column);
  endfunction

  function automatic column_t large_entry();
    /*verilator no_inline_task*/
    column_t column;
    for (int s = 0; s < 24; s++) begin
      int a;
      a = 60000 + pick(5536);
      column[s].a = 16'(a);
      column[s].i = 16'(a + pick(65536 - a));
    end
    return column;
  endfunction

  // expected results of a job from the model
  function automatic void prepare(input int n);
    bases_t bases;
    bases = candidate_bases(jobs[n].template, jobs[n].descriptors[tile_number]);
    for (int v = 0; v < 2; v++)
      jobs[n].score[v] = score_window(jobs[n].entry[v], jobs[n].rows[v], bases, jobs[n].transitions,
                                      jobs[n].exit_column[v]);
  endfunction

  function automatic int add_job(input int gap, input bit rewrite, input trans_table_t transitions);
    int n;
    n = job_count++;
    jobs[n].start = (n == 0) ? 200 : jobs[n-1].start + gap;
    jobs[n].parity = (n == 0) ? 1'(pick(2)) : !jobs[n-1].parity;
    jobs[n].rewrite = rewrite;
    jobs[n].idle_steps = 0;
    jobs[n].transitions = transitions;
    jobs[n].hand[0] = -1;
    jobs[n].hand[1] = -1;
    jobs[n].label = "";
    return n;
  endfunction

  // Random job. The entry columns chain from the previous job where asked.
  function automatic int random_job(input int gap, input bit rewrite, input trans_table_t transitions,
                                    input int kind, input int entry_kind, input int row_kind,
                                    input pulse_config_t settings);
    int n;
    bases_t bases;
    n = add_job(gap, rewrite, transitions);
    jobs[n].template = random_template();
    jobs[n].descriptors = random_descriptors(kind < 0 ? pick(4) : kind, 1);
    bases = candidate_bases(jobs[n].template, jobs[n].descriptors[tile_number]);
    for (int v = 0; v < 2; v++) begin
      case (entry_kind)
        0: jobs[n].entry[v] = start_column();
        1: jobs[n].entry[v] = (n == 0) ? start_column() : renormalize(jobs[n-1].exit_column[v]);
        2: jobs[n].entry[v] = random_entry(1500);
        default: jobs[n].entry[v] = large_entry();
      endcase
      case (row_kind)
        0: jobs[n].rows[v] = make_rows(bases, settings, 0, 0);
        1: jobs[n].rows[v] = make_rows(bases, settings, 10, 0);
        2: jobs[n].rows[v] = make_rows(bases, settings, -1, 0);
        default: jobs[n].rows[v] = make_rows(bases, settings, -1, 200);
      endcase
    end
    prepare(n);
    return n;
  endfunction

  // record fields
  function automatic logic [319:0] blank();
    return noise ? random_bits() : '0;
  endfunction

  function automatic void attach_descriptor(inout logic [319:0] data, input bit force_send);
    data[F_DESC_VALID] = 1'b0;
    for (int n = 0; n < job_count; n++) begin
      if (desc_open[n] >= 0 && cycle >= desc_open[n] && !(desc_sent[n][0] && desc_sent[n][1])) begin
        if (force_send || chance(desc_percent)) begin
          int half;
          half = desc_sent[n][0] ? 1 : (desc_sent[n][1] ? 0 : pick(2));
          data[F_DESC_VALID] = 1'b1;
          data[F_DESC_PARITY] = jobs[n].parity;
          data[F_DESC_HALF] = 1'(half);
          for (int k = 0; k < 8; k++) data[F_DESC + 16*k +: 16] = jobs[n].descriptors[8*half + k];
          desc_sent[n][half] = 1;
        end
        return;
      end
    end
  endfunction

  function automatic void attach_read(inout logic [319:0] data, input bit force_send);
    data[F_READ_VALID] = 1'b0;
    if (read_queue.size() == 0) return;
    if (!force_send && !chance(read_percent)) return;
    data[F_READ_VALID] = 1'b1;
    data[F_READ_TILE +: 4] = 4'(read_queue[0].tile);
    data[F_READ_BEAT +: 5] = 5'(read_queue[0].beat);
    if (read_queue[0].tile == tile_number) begin
      int n, beat;
      n = read_queue[0].job;
      beat = read_queue[0].beat;
      expect_cycle.push_back(cycle + READ_LATENCY);
      expect_beat.push_back(readback_beat(jobs[n].exit_column[0], jobs[n].exit_column[1], beat));
      expect_job.push_back(n);
    end
    void'(read_queue.pop_front());
  endfunction

  task automatic send(input logic [3:0] op, input logic [319:0] data, input bit force_desc = 0,
                      input bit force_read = 0);
    @(negedge clk);
    if (op != OP_TABLE) begin
      attach_descriptor(data, force_desc);
      attach_read(data, force_read);
    end
    bc_op = op;
    bc_stall = (op != OP_STEP);
    bc_data = data;
    records_sent++;
    if (op == OP_IDLE) stall_records++;
  endtask

  task automatic send_empty(input int count, input bit force_desc = 0, input bit force_read = 0);
    for (int k = 0; k < count; k++) send(OP_IDLE, blank(), force_desc, force_read);
  endtask

  task automatic stall_point();
    if (chance(stall_percent)) send_empty(1 + pick(burst_max));
    if (long_stall_permille > 0 && pick(1000) < long_stall_permille) send_empty(20 + pick(60));
  endtask

  task automatic write_tables(input trans_table_t transitions);
    for (int b = 0; b < 4; b++) begin
      logic [319:0] data;
      data = '0;
      data[F_TABLE_BEAT +: 2] = 2'(b);
      data[F_TABLE_COSTS +: 4 * CONTEXT_COSTS_W] = transitions[4*b +: 4];
      send(OP_TABLE, data);
      if (stall_percent > 0 && chance(30)) send_empty(1 + pick(3));
    end
    loaded_transitions = transitions;
  endtask

  // One step record of one well. Job step s = step - start; rows enter on even steps 0..126,
  // the cell on row 0 exists in steps 0..23, and the down step s carries the column of the
  // right step s+1 (column s/2) for the register of the job's parity.
  function automatic logic [319:0] step_record(input int step, input bit well, input int first, input int last);
    logic [319:0] data;
    bit down;
    data = blank();
    down = (step % 2) == 0;
    data[F_WELL] = well;
    data[F_KIND] = !down;
    data[F_ROW_VALID] = 1'b0;
    data[F_COL_EVEN_VALID] = 1'b0;
    data[F_COL_ODD_VALID] = 1'b0;
    for (int n = first; n <= last; n++) begin
      int s;
      s = step - jobs[n].start;
      if (down && s >= 0 && s <= 126) begin
        int r;
        r = s / 2;
        data[F_ROW_VALID] = 1'b1;
        data[F_ROW_PARITY] = jobs[n].parity;
        data[F_ROW_FIRST] = (r == 0);
        data[F_ROW_LAST] = (r == 63);
        data[F_CHANNEL +: 42] = jobs[n].rows[well][r];
      end
      if (s >= 0 && s <= 23) data[F_ENTRY_A0 +: 64] = entry_values(jobs[n].entry[well], s - 12);
      if (!well && down && s >= -24 && s <= 148)
        data[(jobs[n].parity ? F_COL_ODD_VALID : F_COL_EVEN_VALID) +: 16] = column_info(jobs[n].template, s / 2);
    end
    return data;
  endfunction

  // descriptors and read-back
  task automatic deliver_descriptors(input int n);
    while (!(desc_sent[n][0] && desc_sent[n][1])) send_empty(1, 1, 0);
  endtask

  function automatic int reads_left(input int n);
    int count;
    count = 0;
    foreach (read_queue[k]) if (read_queue[k].job == n) count++;
    return count;
  endfunction

  task automatic finish_reads(input int n);
    while (reads_left(n) > 0) send_empty(1, 0, 1);
  endtask

  function automatic read_t own_read(input int n, input int beat);
    read_t request;
    request.job = n;
    request.tile = tile_number;
    request.beat = beat;
    return request;
  endfunction

  // Every beat of the job once, in order or shuffled, then one of the beats 24 to 31.
  function automatic void queue_reads(input int n);
    int order [24];
    for (int b = 0; b < 24; b++) order[b] = b;
    if (shuffle_reads)
      for (int b = 23; b > 0; b--) begin
        int k, held;
        k = pick(b + 1);
        held = order[b];
        order[b] = order[k];
        order[k] = held;
      end
    for (int b = 0; b < 24; b++) begin
      read_t request;
      if (chance(foreign_percent)) begin
        request.job = n;
        request.tile = (tile_number + 1 + pick(15)) % 16;
        request.beat = pick(24);
        read_queue.push_back(request);
      end
      read_queue.push_back(own_read(n, order[b]));
    end
    read_queue.push_back(own_read(n, 24 + n % 8));
  endfunction

  // monitor
  always @(negedge clk) begin
    if (checking) begin
      if (rt_column_valid === 1'b1) begin
        if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
          mismatch($sformatf("read-back beat %h without a request due in this cycle", rt_column));
        end else begin
          if (rt_column !== expect_beat[0])
            mismatch($sformatf("job %0d read-back: tile %h, model %h", expect_job[0], rt_column, expect_beat[0]));
          beats_checked++;
          void'(expect_cycle.pop_front());
          void'(expect_beat.pop_front());
          void'(expect_job.pop_front());
        end
      end else begin
        if (rt_column_valid !== 1'b0) mismatch("rt_column_valid unknown");
        if (rt_column !== 64'd0) mismatch($sformatf("rt_column %h without a beat", rt_column));
        if (expect_cycle.size() > 0 && expect_cycle[0] <= cycle) begin
          mismatch($sformatf("job %0d read-back beat missing", expect_job[0]));
          void'(expect_cycle.pop_front());
          void'(expect_beat.pop_front());
          void'(expect_job.pop_front());
        end
      end

      if (rt_score_valid !== 1'b1 && score_seen && rt_score !== held_score)
        mismatch($sformatf("rt_score changed to %h without rt_score_valid", rt_score));
      held_score = rt_score;
      if (rt_score_valid === 1'b1) score_seen = 1;

      if (rt_score_valid === 1'b1) begin
        if (score_job.size() == 0) begin
          mismatch("rt_score_valid without a finished job");
        end else begin
          int n;
          n = score_job.pop_front();
          void'(score_cycle.pop_front());
          if (rt_score !== {jobs[n].score[1], jobs[n].score[0]})
            mismatch($sformatf("job %0d %s scores: tile A %0d B %0d, model A %0d B %0d", n, jobs[n].label,
                               rt_score[15:0], rt_score[31:16], jobs[n].score[0], jobs[n].score[1]));
          for (int v = 0; v < 2; v++)
            if (jobs[n].hand[v] >= 0 && int'(jobs[n].score[v]) != jobs[n].hand[v])
              mismatch($sformatf("job %0d %s well %0d: model %0d, hand %0d", n, jobs[n].label, v,
                                 jobs[n].score[v], jobs[n].hand[v]));
          scores_checked++;
          queue_reads(n);
        end
      end else begin
        if (rt_score_valid !== 1'b0) mismatch("rt_score_valid unknown");
        if (score_job.size() > 0 && cycle > score_cycle[0] + SCORE_DEADLINE) begin
          mismatch($sformatf("job %0d: no rt_score_valid in time", score_job[0]));
          void'(score_job.pop_front());
          void'(score_cycle.pop_front());
        end
      end
    end
  end

  // reset
  task automatic reset_tile(input int length);
    checking = 0;
    @(negedge clk);
    rst_n = 1'b0;
    bc_op = OP_IDLE;
    bc_stall = 1'b1;
    bc_data = '0;

    // Records during a reset are don't-care, and with noise they carry random fields
    // (valid rows with first and last set among them), which the reset must clear.
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      if (noise && k < length - 2) begin
        bc_op = 4'(pick(3));
        bc_stall = 1'(pick(2));
        bc_data = random_bits();
      end else begin
        bc_op = OP_IDLE;
        bc_stall = 1'b1;
        bc_data = '0;
      end
    end
    score_seen = 0;
    read_queue.delete();
    expect_cycle.delete();
    expect_beat.delete();
    expect_job.delete();
    score_job.delete();
    score_cycle.delete();
    checking = 1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Steps of jobs first..last. Stops before the record of stop_step when that is not negative.
  task automatic run_segment(input int first, input int last, input int stop_step = -1);
    int step, next, limit;
    step = jobs[first].start - 24;
    next = first;
    for (int n = 0; n < job_count; n++) begin
      desc_sent[n][0] = 0;
      desc_sent[n][1] = 0;
      desc_open[n] = (n >= first && n < first + 2 && n <= last) ? 0 : -1;
    end

    while (1) begin
      bit covered;
      if (next <= last && step == jobs[next].start - 24) begin
        if (jobs[next].rewrite || jobs[next].transitions != loaded_transitions) begin
          for (int n = first; n < next; n++)
            if (step <= jobs[n].start + 149) mismatch($sformatf("testbench: table write while job %0d is in the band", n));
          send_empty(2 + pick(6));
          write_tables(jobs[next].transitions);
          send_empty(pick(3));
        end
        deliver_descriptors(next);
        next++;
      end
      if (step > jobs[last].start + 149) break;
      if (stop_step >= 0 && step >= stop_step) return;

      covered = 0;
      for (int n = first; n < next; n++)
        if (step >= jobs[n].start - 24 && step <= jobs[n].start + 149) covered = 1;
      if (!covered && next <= last && !jobs[next].idle_steps) begin
        step = jobs[next].start - 24;
        continue;
      end

      // The previous job's reads end before the next job's step 126, except three at the
      // limit of each well's retention: beat 0 in the record of well A's step 126, and beats
      // 13 and 12 in an empty record after it and in the record of well B's step 126.
      limit = -1;
      for (int n = first + 1; n <= last; n++)
        if (step == jobs[n].start + 126) begin
          finish_reads(n - 1);
          limit = n - 1;
        end

      if (limit >= 0) read_queue.push_front(own_read(limit, 0));
      send(OP_STEP, step_record(step, 0, first, last), 0, limit >= 0);
      if (limit >= 0) begin
        read_queue.push_front(own_read(limit, 13));
        send_empty(1, 0, 1);
      end
      stall_point();
      if (limit >= 0) read_queue.push_front(own_read(limit, 12));
      send(OP_STEP, step_record(step, 1, first, last), 0, limit >= 0);
      for (int n = first; n <= last; n++)
        if (step == jobs[n].start + 149) begin
          score_job.push_back(n);
          score_cycle.push_back(cycle);
          if (n + 2 <= last) desc_open[n+2] = cycle + 4;
        end
      stall_point();
      step++;
    end

    while (score_job.size() > 0 || read_queue.size() > 0 || expect_cycle.size() > 0) send_empty(1, 0, 1);
    send_empty(4);
  endtask

  // hand-worked cases
  logic [31:0] words [CASE_WORDS];

  function automatic void load_case(input string name, output int windows, output int count,
                                   output pulse_config_t settings, output trans_table_t transitions);
    for (int k = 0; k < CASE_WORDS; k++) words[k] = '0;
    $readmemh({"tests/cases/", name, ".memh"}, words);
    windows = int'(words[0]);
    count = int'(words[1]);
    settings.w0 = words['h10][9:0];
    settings.w1 = words['h11][9:0];
    settings.w2 = words['h12][9:0];
    settings.a0 = words['h13][9:0];
    settings.a1 = words['h14][9:0];
    settings.a2 = words['h15][9:0];
    settings.g0 = words['h16][9:0];
    settings.stick = words['h17][7:0];
    for (int q = 0; q < 16; q++) begin
      settings.match[q] = words['h20+q][7:0];
      settings.mismatch[q] = words['h30+q][7:0];
      settings.insert[q] = words['h40+q][7:0];
      settings.merge[q] = words['h50+q][7:0];
    end
    for (int x = 0; x < 16; x++)
      transitions[x] = {words['h60+8*x+5][7:0], words['h60+8*x+4][7:0], words['h60+8*x+3][7:0],
                        words['h60+8*x+2][7:0], words['h60+8*x+1][7:0], words['h60+8*x][7:0]};
  endfunction

  // Every candidate of a case runs as its own chain of windows, in this tile's descriptor
  // slot. A later window starts from the model's exit column of the case's winner.
  function automatic void add_case(input string name);
    int windows, count, first;
    pulse_config_t settings;
    trans_table_t transitions;
    column_t [1:0] entry [4];
    load_case(name, windows, count, settings, transitions);
    if (windows < 1 || windows > 4 || count < 1 || count > 16) begin
      mismatch($sformatf("case %s cannot be read", name));
      return;
    end
    for (int v = 0; v < 2; v++)
      for (int s = 0; s < 24; s++) begin
        entry[0][v][s].a = words['h600+64*v+s][15:0];
        entry[0][v][s].i = words['h600+64*v+24+s][15:0];
      end

    for (int w = 0; w < windows; w++) begin
      int best;
      best = int'(words['h730+128*w]);
      for (int c = 0; c < count; c++) begin
        int n;
        n = add_job((c == 0 && w == 0) ? 300 : 128, c == 0 && w == 0, transitions);
        jobs[n].label = $sformatf("%s window %0d candidate %0d", name, w, c);
        for (int j = 0; j < 89; j++) jobs[n].template[j] = words['h200+128*w+j][1:0];
        jobs[n].descriptors = random_descriptors(0, 1);
        jobs[n].descriptors[tile_number] = words['h100+16*w+c][15:0];
        for (int v = 0; v < 2; v++) begin
          for (int i = 0; i < 64; i++) jobs[n].rows[v][i] = pulse_costs(settings, words['h400+128*w+64*v+i]);
          jobs[n].entry[v] = entry[w][v];
          jobs[n].hand[v] = int'(words['h700+128*w+16*v+c]);
        end
        prepare(n);
        if (c == best && w + 1 < windows)
          for (int v = 0; v < 2; v++) entry[w+1][v] = renormalize(jobs[n].exit_column[v]);
      end
    end
  endfunction

  // tests
  localparam int MAX_SEGMENTS = 8;
  int segment_count = 1;
  int segment_first [MAX_SEGMENTS];
  int segment_last [MAX_SEGMENTS];
  int segment_stop [MAX_SEGMENTS];

  function automatic void build_cases();
    string names [8] = '{"a_error_free", "b_substitution", "c_boundary_indels", "d_largest_score",
                         "d_saturation_sum", "d_saturation_well", "e_ties", "f_pulse_classes"};
    foreach (names[k]) add_case(names[k]);
  endfunction

  function automatic void build_random(input int count, input int gap_kind, input int entry_kind,
                                       input int row_kind, input int table_kind);
    trans_table_t transitions;
    pulse_config_t settings;
    transitions = default_transitions();
    settings = default_pulse_config();
    for (int k = 0; k < count; k++) begin
      int gap, n, entry_choice, row_choice;
      bit rewrite;
      rewrite = 0;
      case (gap_kind)
        0: gap = 128;
        1: begin
          case (pick(6))
            0: gap = 128;
            1: gap = 130 + 2 * pick(10);
            2: gap = 174;
            3: gap = 176 + 2 * pick(12);
            default: gap = 200 + 2 * pick(150);
          endcase
        end
        default: gap = chance(70) ? 128 : 130 + 2 * pick(120);
      endcase
      if (table_kind == 1 || (table_kind == 2 && chance(25))) begin
        rewrite = k > 0;
        if (rewrite) gap = 180 + 2 * pick(40);
        transitions = chance(50) ? random_transitions(0, 63) : random_transitions(0, 255);
        settings = random_pulse_config();
      end
      if (table_kind == 3) begin
        transitions = chance(50) ? random_transitions(200, 255) : random_transitions(0, 255);
        rewrite = k > 0;
        if (rewrite) gap = 180 + 2 * pick(40);
      end
      entry_choice = (entry_kind < 0) ? pick(4) : entry_kind;
      row_choice = (row_kind < 0) ? pick(4) : row_kind;
      n = random_job(gap, rewrite, transitions, (test_name == "descriptors") ? k % 4 : -1,
                     entry_choice, row_choice, settings);
      jobs[n].idle_steps = chance(50);
      if (k % 3 == 1) jobs[n].descriptors[tile_number][D_PRESENT] = 1'b0;
      jobs[n].label = $sformatf("(entry %0d rows %0d gap %0d)", entry_choice, row_choice, gap);
    end
    segment_last[0] = job_count - 1;
  endfunction

  // Resets in the middle of a job and in the last steps of one, while the band holds
  // row 63 in a different cell each time, then jobs from a new prefill.
  function automatic void build_reset();
    trans_table_t transitions;
    transitions = random_transitions(0, 63);
    segment_count = 7;
    for (int k = 0; k < segment_count; k++) begin
      segment_first[k] = job_count;
      for (int j = 0; j < 2; j++) begin
        int n;
        n = random_job((j == 0) ? 400 : 128, j == 0, transitions, -1, (j == 0) ? 0 : 1, 1,
                       default_pulse_config());
        if (j == 0) jobs[n].parity = 1'(pick(2));
        jobs[n].label = $sformatf("(segment %0d)", k);
      end
      segment_last[k] = job_count - 1;
      case (k)
        0: segment_stop[k] = jobs[job_count-1].start + 20 + pick(100);
        6: segment_stop[k] = -1;
        default: segment_stop[k] = jobs[job_count-1].start + 127 + 5 * (k - 1) + pick(5);
      endcase
    end
  endfunction

  initial begin
    int count, gap_kind, entry_kind, row_kind, table_kind;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tile_number = pick(16);
    void'($value$plusargs("tile=%d", tile_number));
    tile_id = 4'(tile_number);
    void'($value$plusargs("noise=%d", noise));

    count = 6;
    gap_kind = 0;
    entry_kind = 1;
    row_kind = 1;
    table_kind = 0;
    case (test_name)
      "basic": ;
      "descriptors": begin
        count = 16;
        entry_kind = 2;
      end
      "back_to_back": begin
        count = 24;
        row_kind = -1;
        table_kind = 2;
        read_percent = 0;
      end
      "prefill": begin
        count = 14;
        gap_kind = 1;
        entry_kind = -1;
        row_kind = -1;
      end
      "stalls": begin
        count = 14;
        gap_kind = 2;
        entry_kind = -1;
        row_kind = -1;
        table_kind = 2;
        stall_percent = 35;
        burst_max = 4;
        long_stall_permille = 15;
        desc_percent = 20;
        read_percent = 40;
        foreign_percent = 20;
        shuffle_reads = 1;
      end
      "saturation": begin
        count = 10;
        gap_kind = 2;
        entry_kind = 3;
        row_kind = 3;
        table_kind = 3;
      end
      "tables": begin
        count = 10;
        entry_kind = -1;
        row_kind = -1;
        table_kind = 1;
      end
      "random": begin
        count = 16;
        gap_kind = 2;
        entry_kind = -1;
        row_kind = -1;
        table_kind = 2;
        stall_percent = 15;
        burst_max = 6;
        long_stall_permille = 5;
        desc_percent = 10;
        read_percent = 50;
        foreign_percent = 15;
        shuffle_reads = 1;
      end
      "cases", "reset": ;
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      segment_first[k] = 0;
      segment_last[k] = 0;
      segment_stop[k] = -1;
    end

    $display("%s: seed %0d, tile_id %0d, noise %0d", test_name, seed, tile_number, noise);
    if (test_name == "cases") begin
      build_cases();
      segment_last[0] = job_count - 1;
    end else if (test_name == "reset") begin
      build_reset();
    end else begin
      build_random(count, gap_kind, entry_kind, row_kind, table_kind);
    end

    for (int k = 0; k < segment_count && job_count > 0; k++) begin
      reset_tile((k == 0) ? 20 : 16 + pick(8));
      loaded_transitions = ~jobs[segment_first[k]].transitions;
      run_segment(segment_first[k], segment_last[k], segment_stop[k]);
    end
    finish_test();
  end

endmodule
