`timescale 1ns/1ps

// Self-checking testbench of phmm_top
module phmm_tb;
  import phmm_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_AMPLITUDE = 12'h014;
  localparam logic [11:0] ADDR_GAP_STICK = 12'h018;
  localparam logic [11:0] ADDR_MATCH = 12'h040;
  localparam logic [11:0] ADDR_MISMATCH = 12'h050;
  localparam logic [11:0] ADDR_INSERT = 12'h060;
  localparam logic [11:0] ADDR_MERGE = 12'h070;
  localparam logic [11:0] ADDR_TRANSITIONS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h504D0001;

  localparam int ERR_PULSE_HEADER = 0;
  localparam int ERR_CAND_HEADER = 1;
  localparam int ERR_PAIR_MISMATCH = 2;
  localparam int ERR_ENTRY_MISSING = 3;

  localparam int PAIRS = 21;
  localparam int GENOME = 2048;
  localparam int MAX_ERRORS = 12;

  // Loop bounds kept in variables, so that the simulator does not unroll loops of heavy calls.
  int pair_total = PAIRS;
  int genome_total = GENOME;

  // forced pulse events of a read
  localparam int EV_FREE = 0;
  localparam int EV_MATCH = 1;
  localparam int EV_INSERT = 2;
  localparam int EV_DELETE = 3;
  localparam int EV_MERGE = 4;
  localparam int EV_MISMATCH = 5;

  // ways to break a job's pairing
  localparam int PAIRING_GOOD = 0;
  localparam int PAIRING_SWAPPED = 1;
  localparam int PAIRING_OTHER = 2;
  localparam int PAIRING_HALF = 3;

  // register image, one word per address / 4 (table registers only)
  typedef logic [95:0][31:0] image_t;

  typedef struct {
    pulse_config_t settings;
    trans_table_t  transitions;
    real           available;
    real           required;
  } epoch_t;

  typedef struct {
    int               id;
    int               pair;
    bit               first;
    int               count;
    template_t        template_bases;
    logic [255:0]     descriptors;
    logic [63:0][31:0] pulses_even;
    logic [63:0][31:0] pulses_odd;
    bit               mismatch;
    logic [20:0]      discard_pairs;
  } job_t;

  // beat kinds on the links
  localparam int BEAT_DATA = 0;
  localparam int BEAT_HEADER = 1;
  localparam int BEAT_BAD_HEADER = 2;

  typedef struct {
    logic [63:0] data;
    int          kind;
    int          job;
  } beat_t;

  // ports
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

  // run settings
  real   clk_period = 1.0667;
  real   apb_period = 5.0;
  real   drive_delay = 0.2;
  real   apb_drive_delay = 1.0;
  string test_name = "workload";
  int    seed = 1;

  // sampling
  clocking cb @(posedge clk);
    input pulse_ready, cand_ready, score_valid, score_data, pulse_valid, cand_valid, score_ready, rst_n;
  endclocking

  clocking apb_cb @(posedge apb_clk);
    input apb_prdata, apb_pready, apb_pslverr, apb_psel, apb_penable, apb_rst_n;
  endclocking

  // random streams, one per process so that every simulator sees the same stimulus
  longint unsigned rng_main = 64'h1;
  longint unsigned rng_pulse = 64'h2;
  longint unsigned rng_cand = 64'h3;
  longint unsigned rng_score = 64'h4;
  longint unsigned rng_apb = 64'h5;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(rng_main) % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random(rng_main) % 100) < percent;
  endfunction

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    drive_delay = 0.2 * clk_period;
    apb_drive_delay = 0.2 * apb_period;
  end

  initial begin
    #(clk_period / 2.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  real apb_phase = 0.0;

  initial begin
    #0.001;
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // cycle counts
  longint cycle = 0;
  longint apb_cycle = 0;
  always @(cb) cycle++;
  always @(apb_cb) apb_cycle++;

  // -------------------------------------------------------------------------
  // register image and table sets

  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    if (a == ADDR_WIDTH || a == ADDR_AMPLITUDE) return 32'h3FFF_FFFF;
    if (a == ADDR_GAP_STICK) return 32'h00FF_03FF;
    if (a >= 12'h040 && a <= 12'h07C) return 32'hFFFF_FFFF;
    if (a >= 12'h100 && a <= 12'h17C) return a[2] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic bit is_table_register(logic [11:0] address);
    return register_mask(address) != 0;
  endfunction

  function automatic bit is_listed(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    return a <= ADDR_ERRORS || is_table_register(a);
  endfunction

  function automatic image_t default_image();
    image_t image;
    image = '0;
    image[ADDR_WIDTH >> 2] = 32'h0100_2004;
    image[ADDR_AMPLITUDE >> 2] = 32'h0C81_9032;
    image[ADDR_GAP_STICK >> 2] = 32'h0010_0040;
    for (int w = 0; w < 4; w++) begin
      image[(ADDR_MATCH >> 2) + w] = 32'h0606_0606;
      image[(ADDR_MISMATCH >> 2) + w] = 32'h3030_3030;
      image[(ADDR_INSERT >> 2) + w] = 32'h2828_2828;
      image[(ADDR_MERGE >> 2) + w] = 32'h1818_1818;
    end
    for (int x = 0; x < 16; x++) begin
      image[(ADDR_TRANSITIONS >> 2) + 2 * x] = 32'h240A_1E02;
      image[(ADDR_TRANSITIONS >> 2) + 2 * x + 1] = 32'h0000_140C;
    end
    return image;
  endfunction

  function automatic pulse_config_t image_settings(image_t image);
    pulse_config_t settings;
    settings.w0 = image[ADDR_WIDTH >> 2][9:0];
    settings.w1 = image[ADDR_WIDTH >> 2][19:10];
    settings.w2 = image[ADDR_WIDTH >> 2][29:20];
    settings.a0 = image[ADDR_AMPLITUDE >> 2][9:0];
    settings.a1 = image[ADDR_AMPLITUDE >> 2][19:10];
    settings.a2 = image[ADDR_AMPLITUDE >> 2][29:20];
    settings.g0 = image[ADDR_GAP_STICK >> 2][9:0];
    settings.stick = image[ADDR_GAP_STICK >> 2][23:16];
    for (int q = 0; q < 16; q++) begin
      settings.match[q] = image[(ADDR_MATCH >> 2) + q / 4][8 * (q % 4) +: 8];
      settings.mismatch[q] = image[(ADDR_MISMATCH >> 2) + q / 4][8 * (q % 4) +: 8];
      settings.insert[q] = image[(ADDR_INSERT >> 2) + q / 4][8 * (q % 4) +: 8];
      settings.merge[q] = image[(ADDR_MERGE >> 2) + q / 4][8 * (q % 4) +: 8];
    end
    return settings;
  endfunction

  function automatic trans_table_t image_transitions(image_t image);
    trans_table_t transitions;
    for (int x = 0; x < 16; x++) begin
      logic [31:0] low, high;
      low = image[(ADDR_TRANSITIONS >> 2) + 2 * x];
      high = image[(ADDR_TRANSITIONS >> 2) + 2 * x + 1];
      transitions[x].tm = low[7:0];
      transitions[x].tio = low[15:8];
      transitions[x].tie = low[23:16];
      transitions[x].tdo = low[31:24];
      transitions[x].tde = high[7:0];
      transitions[x].tg = high[15:8];
    end
    return transitions;
  endfunction

  // A random but sensible table set. Thresholds stay ascending so that every class is used.
  function automatic image_t random_image();
    image_t image;
    int w0, w1, w2, a0, a1, a2;
    image = default_image();
    w0 = pick(2, 6);
    w1 = w0 + pick(2, 8);
    w2 = w1 + pick(4, 12);
    a0 = pick(30, 80);
    a1 = a0 + pick(30, 70);
    a2 = a1 + pick(40, 100);
    image[ADDR_WIDTH >> 2] = {2'b00, 10'(w2), 10'(w1), 10'(w0)};
    image[ADDR_AMPLITUDE >> 2] = {2'b00, 10'(a2), 10'(a1), 10'(a0)};
    image[ADDR_GAP_STICK >> 2] = '0;
    image[ADDR_GAP_STICK >> 2][23:16] = 8'(pick(0, 60));
    image[ADDR_GAP_STICK >> 2][9:0] = 10'(pick(20, 110));
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 4; b++) begin
        image[(ADDR_MATCH >> 2) + w][8 * b +: 8] = 8'(pick(0, 20));
        image[(ADDR_MISMATCH >> 2) + w][8 * b +: 8] = 8'(pick(25, 90));
        image[(ADDR_INSERT >> 2) + w][8 * b +: 8] = 8'(pick(15, 70));
        image[(ADDR_MERGE >> 2) + w][8 * b +: 8] = 8'(pick(5, 50));
      end
    for (int x = 0; x < 16; x++) begin
      logic [31:0] low, high;
      low[7:0] = 8'(pick(0, 8));
      low[15:8] = 8'(pick(15, 45));
      low[23:16] = 8'(pick(4, 20));
      low[31:24] = 8'(pick(20, 50));
      high = '0;
      high[7:0] = 8'(pick(4, 20));
      high[15:8] = 8'(pick(8, 40));
      image[(ADDR_TRANSITIONS >> 2) + 2 * x] = low;
      image[(ADDR_TRANSITIONS >> 2) + 2 * x + 1] = high;
    end
    return image;
  endfunction

  // Every cost at 255, which gives the largest score that a renormalized entry allows.
  function automatic image_t largest_image();
    image_t image;
    image = default_image();
    image[ADDR_GAP_STICK >> 2] = 32'h00FF_0040;
    for (int w = 0; w < 4; w++) begin
      image[(ADDR_MATCH >> 2) + w] = 32'hFFFF_FFFF;
      image[(ADDR_MISMATCH >> 2) + w] = 32'hFFFF_FFFF;
      image[(ADDR_INSERT >> 2) + w] = 32'hFFFF_FFFF;
      image[(ADDR_MERGE >> 2) + w] = 32'hFFFF_FFFF;
    end
    for (int x = 0; x < 16; x++) begin
      image[(ADDR_TRANSITIONS >> 2) + 2 * x] = 32'hFFFF_FFFF;
      image[(ADDR_TRANSITIONS >> 2) + 2 * x + 1] = 32'h0000_FFFF;
    end
    return image;
  endfunction

  // Table words with bits where a step record carries its descriptors, so that a tile which
  // took descriptors from a table write would score the template instead. The write of beat b
  // sets the valid bit with TG of context 4b+2, and parity and half with TM of context 4b+3. TG
  // of contexts 2 and 6 is never read, as neither is a homopolymer context.
  function automatic image_t descriptor_trap(image_t image);
    image[(ADDR_TRANSITIONS >> 2) + 2 * 2 + 1][15:8] = 8'hC8;
    image[(ADDR_TRANSITIONS >> 2) + 2 * 6 + 1][15:8] = 8'hC8;
    image[(ADDR_TRANSITIONS >> 2) + 2 * 3][7:0] = 8'd3;
    image[(ADDR_TRANSITIONS >> 2) + 2 * 7][7:0] = 8'd2;
    return image;
  endfunction

  // -------------------------------------------------------------------------
  // bench state of the design

  image_t write_set;
  epoch_t epochs[$];
  int     floor_epoch = 0;
  real    commit_margin = 0.0;
  logic [3:0] expected_errors = '0;

  bit       entry_valid [PAIRS];
  column_t  entry_even [PAIRS];
  column_t  entry_odd [PAIRS];

  // jobs sent and not yet reported, in candidate-set order
  job_t     jobs[$];
  real      offer_time [int];
  int       job_counter = 0;
  int       jobs_reported = 0;
  int       words_checked = 0;
  int       error_words = 0;
  int       start_words = 0;
  int       ambiguous_jobs = 0;
  int       largest_score = 0;

  // first score word of every reported job
  longint   first_word_cycle[$];
  real      first_word_time[$];

  // current job on the score link
  bit          current_active = 0;
  job_t        current_job;
  int          current_index = 0;
  int          current_length = 0;
  bit          current_failed = 0;
  int          hypotheses = 0;
  logic [31:0] hypothesis_words [4][16];
  int          hypothesis_epoch [4];
  bit          hypothesis_alive [4];
  column_t     hypothesis_even [4];
  column_t     hypothesis_odd [4];
  bit          hypothesis_start [4];

  // table sets that a test allows for single jobs, by job id
  int          pinned_low [int];
  int          pinned_high [int];
  int          used_epoch [int];

  function automatic void reset_entries();
    for (int p = 0; p < PAIRS; p++) begin
      entry_valid[p] = 0;
      entry_even[p] = start_column();
      entry_odd[p] = start_column();
    end
  endfunction

  function automatic epoch_t make_epoch(image_t image, real available, real required);
    epoch_t epoch;
    epoch.settings = image_settings(image);
    epoch.transitions = image_transitions(image);
    epoch.available = available;
    epoch.required = required;
    return epoch;
  endfunction

  // expected words of one job under one table set
  function automatic int expect_job(input job_t job, input epoch_t epoch, input bit entry_kept,
                                    output logic [31:0] words [16], output column_t exit_even,
                                    output column_t exit_odd, output bit start_used);
    column_t entry_a, entry_b;
    window_rows_t rows_a, rows_b;
    score_set_t scores;
    rank_t order;
    column_t exits_a [16];
    column_t exits_b [16];

    for (int k = 0; k < 16; k++) words[k] = '0;
    exit_even = start_column();
    exit_odd = start_column();
    start_used = 0;

    if (job.mismatch) begin
      words[0] = {1'b1, 1'b0, 1'b1, 5'(job.pair), 4'd0, 4'd0, 16'd0};
      return 1;
    end

    start_used = job.first || !entry_kept;
    entry_a = start_used ? start_column() : renormalize(entry_even[job.pair]);
    entry_b = start_used ? start_column() : renormalize(entry_odd[job.pair]);
    for (int i = 0; i < 64; i++) begin
      rows_a[i] = pulse_costs(epoch.settings, job.pulses_even[i]);
      rows_b[i] = pulse_costs(epoch.settings, job.pulses_odd[i]);
    end

    scores = '0;
    for (int c = 0; c < job.count; c++) begin
      bases_t bases;
      logic [15:0] score_a, score_b;
      bases = candidate_bases(job.template_bases, job.descriptors[16 * c +: 16]);
      score_a = score_window(entry_a, rows_a, bases, epoch.transitions, exits_a[c]);
      score_b = score_window(entry_b, rows_b, bases, epoch.transitions, exits_b[c]);
      scores[c] = candidate_score(score_a, score_b);
    end

    order = rank_candidates(scores, job.count);
    for (int r = 0; r < job.count; r++) begin
      int c;
      c = int'(order[r]);
      words[r] = {1'b0, start_used, (r == job.count - 1), 5'(job.pair), 4'(r), 4'(c), scores[c]};
    end
    exit_even = exits_a[int'(order[0])];
    exit_odd = exits_b[int'(order[0])];
    return job.count;
  endfunction

  // Work out every table set that the job may legally have used and keep one hypothesis for each.
  // Windows discarded alone before the job leave every entry-valid bit as it was.
  function automatic void begin_job();
    int low, high;
    real offered;
    current_job = jobs.pop_front();
    current_active = 1;
    current_index = 0;
    current_failed = 0;
    offered = offer_time.exists(current_job.id) ? offer_time[current_job.id] : $realtime;
    if (current_job.discard_pairs != '0) expected_errors[ERR_PAIR_MISMATCH] = 1'b1;

    low = floor_epoch;
    high = 0;
    for (int e = 0; e < epochs.size(); e++) begin
      if (epochs[e].required <= offered && e > low) low = e;
      if (epochs[e].available <= $realtime) high = e;
    end
    if (high < low) high = low;
    if (current_job.mismatch) high = low;
    if (high > low + 3) low = high - 3;
    if (pinned_low.exists(current_job.id)) begin
      low = (floor_epoch > pinned_low[current_job.id]) ? floor_epoch : pinned_low[current_job.id];
      high = pinned_high[current_job.id];
      if (high < low) high = low;
    end

    hypotheses = 0;
    for (int e = low; e <= high; e++) begin
      logic [31:0] words [16];
      column_t exit_even, exit_odd;
      bit start_used;
      current_length = expect_job(current_job, epochs[e], entry_valid[current_job.pair], words, exit_even,
                                  exit_odd, start_used);
      for (int k = 0; k < 16; k++) hypothesis_words[hypotheses][k] = words[k];
      hypothesis_epoch[hypotheses] = e;
      hypothesis_alive[hypotheses] = 1;
      hypothesis_even[hypotheses] = exit_even;
      hypothesis_odd[hypotheses] = exit_odd;
      hypothesis_start[hypotheses] = start_used;
      hypotheses++;
    end
  endfunction

  function automatic void end_job();
    int chosen, alive;
    chosen = -1;
    alive = 0;
    for (int h = 0; h < hypotheses; h++)
      if (hypothesis_alive[h]) begin
        if (chosen < 0) chosen = h;
        alive++;
      end
    if (alive > 1) ambiguous_jobs++;
    if (chosen < 0) chosen = 0;

    // a discarded job clears its pair's entry-valid bit
    if (current_job.mismatch) begin
      expected_errors[ERR_PAIR_MISMATCH] = 1'b1;
      entry_valid[current_job.pair] = 0;
    end else begin
      floor_epoch = hypothesis_epoch[chosen];
      used_epoch[current_job.id] = floor_epoch;
      if (hypothesis_start[chosen] && !current_job.first) expected_errors[ERR_ENTRY_MISSING] = 1'b1;
      entry_valid[current_job.pair] = 1;
      entry_even[current_job.pair] = hypothesis_even[chosen];
      entry_odd[current_job.pair] = hypothesis_odd[chosen];
    end
    current_active = 0;
    jobs_reported++;
  endfunction

  function automatic string word_text(logic [31:0] word);
    return $sformatf("%08h (score %0d index %0d rank %0d pair %0d last %0d start %0d error %0d)", word, word[15:0],
                     word[19:16], word[23:20], word[28:24], word[29], word[30], word[31]);
  endfunction

  function automatic void take_word(logic [31:0] word);
    bit matched;
    if (!current_active) begin
      if (jobs.size() == 0) begin
        fail($sformatf("score word with no job outstanding: %s", word_text(word)));
        return;
      end
      begin_job();
    end

    matched = 0;
    for (int h = 0; h < hypotheses; h++)
      if (hypothesis_alive[h]) begin
        if (hypothesis_words[h][current_index] == word) matched = 1;
        else hypothesis_alive[h] = 0;
      end

    if (!matched && !current_failed) begin
      fail($sformatf("job %0d (pair %0d, first flag %0d) word %0d: got %s, expected %s", current_job.id,
                     current_job.pair, current_job.first, current_index, word_text(word),
                     word_text(hypothesis_words[hypotheses - 1][current_index])));
      current_failed = 1;
    end
    words_checked++;
    if (word[31]) error_words++;
    if (word[30]) start_words++;
    if (!word[31] && int'(word[15:0]) > largest_score) largest_score = int'(word[15:0]);
    current_index++;
    if (current_index >= current_length || word[29]) begin
      if (current_index != current_length && !current_failed)
        fail($sformatf("job %0d ended after %0d of %0d words", current_job.id, current_index, current_length));
      end_job();
    end
  endfunction

  // -------------------------------------------------------------------------
  // reads and candidates

  logic [1:0]  genome [PAIRS][GENOME];
  logic [31:0] stream [2 * PAIRS][GENOME];
  int          forced [2 * PAIRS][GENOME];
  int          next_window [PAIRS];
  int          error_percent = 8;

  function automatic logic [31:0] pulse_record(logic [1:0] channel, bit inserted);
    int width, gap, amplitude;
    width = chance(10) ? pick(0, 1023) : pick(1, 32);
    gap = chance(10) ? pick(0, 1023) : pick(0, 140);
    amplitude = inserted ? pick(10, 120) : (chance(5) ? pick(0, 1023) : pick(30, 320));
    return {10'(amplitude), 10'(gap), 10'(width), channel};
  endfunction

  function automatic void make_stream(int well, int pair);
    int position, drift;
    position = 13;
    for (int n = 0; n < GENOME; n++) begin
      int event_kind;
      logic [1:0] base;
      event_kind = forced[well][n];
      if (event_kind == EV_FREE) begin
        int r;
        r = pick(0, 999);
        event_kind = EV_MATCH;
        if (r < error_percent * 12) event_kind = EV_MISMATCH;
        if (r < error_percent * 6) event_kind = EV_MERGE;
        if (r < error_percent * 4) event_kind = EV_DELETE;
        if (r < error_percent * 2) event_kind = EV_INSERT;
        drift = position - 13 - n;
        if (drift >= 4 && (event_kind == EV_DELETE || event_kind == EV_MERGE)) event_kind = EV_MATCH;
        if (drift <= -4 && event_kind == EV_INSERT) event_kind = EV_MATCH;
      end
      if (position > GENOME - 4) event_kind = EV_MATCH;
      if (position > GENOME - 2) position = GENOME - 2;
      base = genome[pair][position];
      case (event_kind)
        EV_INSERT: stream[well][n] = pulse_record(2'(next_random(rng_main)), 1);
        EV_DELETE: begin
          stream[well][n] = pulse_record(genome[pair][position + 1], 0);
          position += 2;
        end
        EV_MERGE: begin
          stream[well][n] = pulse_record(base, 0);
          position += (genome[pair][position + 1] == base) ? 2 : 1;
        end
        EV_MISMATCH: begin
          stream[well][n] = pulse_record(base + 2'(pick(1, 3)), 0);
          position += 1;
        end
        default: begin
          stream[well][n] = pulse_record(base, 0);
          position += 1;
        end
      endcase
    end
  endfunction

  // A new read of a pair: a new genome, both wells' pulses, and the first window next.
  // A plain genome has no two equal bases in a row, so that no path can merge.
  function automatic void new_read(int pair, bit plain);
    for (int n = 0; n < GENOME; n++)
      if (plain && n > 0) genome[pair][n] = genome[pair][n-1] + 2'(pick(1, 3));
      else genome[pair][n] = (n > 0 && chance(22)) ? genome[pair][n-1] : 2'(next_random(rng_main));
    make_stream(2 * pair, pair);
    make_stream(2 * pair + 1, pair);
    next_window[pair] = 0;
  endfunction

  function automatic void clear_forced(int pair);
    for (int n = 0; n < genome_total; n++) begin
      forced[2 * pair][n] = EV_FREE;
      forced[2 * pair + 1][n] = EV_FREE;
    end
  endfunction

  function automatic logic [15:0] link_descriptor(logic [1:0] kind, logic [1:0] base, int position);
    return {kind, base, 6'(next_random(rng_main)), 6'(position)};
  endfunction

  // Template of window k of a pair, with at most one base wrong, and its candidates. One
  // candidate repairs the wrong base, and with ties some candidates repeat an earlier one.
  // With winner set, a base well inside the window is always wrong and that candidate alone
  // repairs it.
  function automatic void make_candidates(int pair, int window, int count, bit ties, output template_t bases,
                                          output logic [255:0] descriptors, input int winner = -1);
    int wrong, repair;
    logic [1:0] truth;
    for (int j = -13; j <= 75; j++) bases[j+13] = genome[pair][64 * window + j + 13];
    wrong = -1;
    truth = '0;
    if (winner >= 0 || chance(60)) begin
      wrong = (winner >= 0) ? pick(4, 47) : pick(0, 63);
      truth = bases[wrong + 13];
      bases[wrong + 13] = truth + 2'(pick(1, 3));
    end

    descriptors = '0;
    for (int c = 0; c < 16; c++) begin
      logic [1:0] kind, base;
      int column;
      kind = 2'(pick(0, 3));
      base = 2'(pick(0, 3));
      column = pick(0, 63);
      if (c == 0 && chance(50)) kind = 2'd0;
      if (c >= count) descriptors[16 * c +: 16] = 16'(next_random(rng_main));
      else descriptors[16 * c +: 16] = link_descriptor(kind, base, column);
    end
    if (wrong >= 0) begin
      repair = (winner >= 0) ? winner : pick(0, count - 1);
      descriptors[16 * repair +: 16] = link_descriptor(2'd1, truth, wrong);
    end
    if (winner >= 0)
      for (int c = 0; c < count; c++)
        if (c != winner && descriptors[16 * c + 14 +: 2] != 2'd0 && descriptors[16 * c +: 6] == 6'(wrong))
          descriptors[16 * c + 14 +: 2] = 2'd0;
    if (ties)
      for (int c = 1; c < count; c++)
        if (chance(40)) begin
          int earlier;
          earlier = pick(0, c - 1);
          descriptors[16 * c +: 16] = {descriptors[16 * earlier + 12 +: 4], 6'(next_random(rng_main)),
                                        descriptors[16 * earlier +: 6]};
          if (chance(30)) begin
            int column;
            column = pick(0, 63);
            descriptors[16 * c +: 16] = link_descriptor(2'd1, bases[column + 13], column);
          end
        end
  endfunction

  // -------------------------------------------------------------------------
  // link framing

  beat_t pulse_queue[$];
  beat_t cand_queue[$];

  // header checks of the interface: listed fields in range, every other bit 0
  function automatic bit pulse_header_good(logic [63:0] data);
    return data[63:56] == 8'hA5 && data[55:46] == '0 && data[45:40] <= 6'd41 && data[31:0] == '0;
  endfunction

  function automatic bit cand_header_good(logic [63:0] data);
    return data[63:56] == 8'h5A && data[55:53] == '0 && data[52:48] <= 5'd20 && data[47:45] == '0
           && data[44:40] >= 5'd1 && data[44:40] <= 5'd16 && data[31:25] == '0 && data[23:0] == '0;
  endfunction

  // The bench reads both streams as the design must: its own deframers and the scheduler's tag
  // matching turn the beats that it sends into the expected outcomes, in order.
  typedef struct {
    int                well;
    int                tag;
    logic [63:0][31:0] pulses;
  } window_t;

  typedef struct {
    int           serial;
    int           pair;
    int           count;
    bit           first;
    int           tag;
    logic [191:0] template_word;
    logic [255:0] descriptors;
  } set_t;

  window_t parsed_windows[$];
  set_t    parsed_sets[$];
  bit      pulse_expect_header = 1;
  int      pulse_index = 0;
  window_t pulse_building;
  bit      cand_expect_header = 1;
  int      cand_index = 0;
  set_t    cand_building;
  logic [20:0] lone_discards = '0;
  int      next_tag = 0;
  int      cand_serial = 0;

  function automatic void reset_link_models();
    parsed_windows.delete();
    parsed_sets.delete();
    pulse_expect_header = 1;
    pulse_index = 0;
    cand_expect_header = 1;
    cand_index = 0;
    lone_discards = '0;
  endfunction

  function automatic void add_outcome(set_t set, bit discarded, window_t even, window_t odd);
    job_t job;
    job.id = set.serial;
    job.pair = set.pair;
    job.first = set.first;
    job.count = set.count;
    job.template_bases = set.template_word[177:0];
    job.descriptors = set.descriptors;
    job.pulses_even = even.pulses;
    job.pulses_odd = odd.pulses;
    job.mismatch = discarded;
    job.discard_pairs = lone_discards;
    lone_discards = '0;
    jobs.push_back(job);
  endfunction

  function automatic void match();
    forever begin
      set_t set;
      window_t empty;
      int difference;
      if (parsed_sets.size() == 0 || parsed_windows.size() == 0) return;
      set = parsed_sets[0];
      empty.pulses = '0;
      difference = (parsed_windows[0].tag - set.tag) & 255;
      if (difference == 0) begin
        if (parsed_windows.size() < 2) return;
        void'(parsed_sets.pop_front());
        if (parsed_windows[1].tag == set.tag && parsed_windows[0].well == 2 * set.pair
            && parsed_windows[1].well == 2 * set.pair + 1) begin
          add_outcome(set, 0, parsed_windows[0], parsed_windows[1]);
          void'(parsed_windows.pop_front());
          void'(parsed_windows.pop_front());
        end else begin
          add_outcome(set, 1, empty, empty);
          while (parsed_windows.size() > 0 && parsed_windows[0].tag == set.tag) void'(parsed_windows.pop_front());
        end
      end else if (difference < 128) begin
        void'(parsed_sets.pop_front());
        add_outcome(set, 1, empty, empty);
      end else begin
        lone_discards[parsed_windows[0].well / 2] = 1'b1;
        void'(parsed_windows.pop_front());
      end
    end
  endfunction

  function automatic void push_pulse_beat(logic [63:0] data);
    beat_t beat;
    beat.data = data;
    beat.job = -1;
    if (pulse_expect_header) begin
      if (pulse_header_good(data)) begin
        beat.kind = BEAT_HEADER;
        pulse_building.well = int'(data[45:40]);
        pulse_building.tag = int'(data[39:32]);
        pulse_expect_header = 0;
        pulse_index = 0;
      end else begin
        beat.kind = BEAT_BAD_HEADER;
      end
    end else begin
      beat.kind = BEAT_DATA;
      pulse_building.pulses[2 * pulse_index] = data[31:0];
      pulse_building.pulses[2 * pulse_index + 1] = data[63:32];
      pulse_index++;
      if (pulse_index == 32) begin
        parsed_windows.push_back(pulse_building);
        pulse_expect_header = 1;
        match();
      end
    end
    pulse_queue.push_back(beat);
  endfunction

  function automatic void push_cand_beat(logic [63:0] data, int serial);
    beat_t beat;
    beat.data = data;
    beat.job = -1;
    if (cand_expect_header) begin
      if (cand_header_good(data)) begin
        beat.kind = BEAT_HEADER;
        beat.job = serial;
        cand_building.serial = serial;
        cand_building.pair = int'(data[52:48]);
        cand_building.count = int'(data[44:40]);
        cand_building.tag = int'(data[39:32]);
        cand_building.first = data[24];
        cand_expect_header = 0;
        cand_index = 0;
      end else begin
        beat.kind = BEAT_BAD_HEADER;
      end
    end else begin
      beat.kind = BEAT_DATA;
      if (cand_index < 3) cand_building.template_word[64 * cand_index +: 64] = data;
      else cand_building.descriptors[64 * (cand_index - 3) +: 64] = data;
      cand_index++;
      if (cand_index == 7) begin
        parsed_sets.push_back(cand_building);
        cand_expect_header = 1;
        match();
      end
    end
    cand_queue.push_back(beat);
  endfunction

  // header damage: 0 none, 1 wrong marker, 2 field out of range, 3 a bit that must be 0,
  // 4 header beat left out
  function automatic logic [63:0] damage_pulse_header(logic [63:0] header, int damage);
    case (damage)
      1: while (header[63:56] == 8'hA5) header[63:56] = 8'(next_random(rng_main));
      2: header[45:40] = 6'(pick(42, 63));
      3: if (chance(50)) header[46 + pick(0, 9)] = 1'b1;
         else header[pick(0, 31)] = 1'b1;
      default: ;
    endcase
    return header;
  endfunction

  function automatic logic [63:0] damage_cand_header(logic [63:0] header, int damage);
    case (damage)
      1: while (header[63:56] == 8'h5A) header[63:56] = 8'(next_random(rng_main));
      2: case (pick(0, 2))
           0: header[52:48] = 5'(pick(21, 31));
           1: header[44:40] = 5'd0;
           default: header[44:40] = 5'(pick(17, 31));
         endcase
      3: case (pick(0, 3))
           0: header[53 + pick(0, 2)] = 1'b1;
           1: header[45 + pick(0, 2)] = 1'b1;
           2: header[25 + pick(0, 6)] = 1'b1;
           default: header[pick(0, 23)] = 1'b1;
         endcase
      default: ;
    endcase
    return header;
  endfunction

  function automatic void push_window(int well, int tag, logic [63:0][31:0] pulses, int damage = 0);
    logic [63:0] header;
    header = '0;
    header[63:56] = 8'hA5;
    header[45:40] = 6'(well);
    header[39:32] = 8'(tag);
    if (damage != 4) push_pulse_beat(damage_pulse_header(header, damage));
    for (int b = 0; b < 32; b++) push_pulse_beat({pulses[2 * b + 1], pulses[2 * b]});
  endfunction

  function automatic void push_candidates(int pair, int count, bit first, int tag, template_t bases,
                                          logic [255:0] descriptors, int damage = 0);
    logic [191:0] template_word;
    logic [63:0] header;
    int serial;
    serial = cand_serial++;
    header = '0;
    header[63:56] = 8'h5A;
    header[52:48] = 5'(pair);
    header[44:40] = 5'(count);
    header[39:32] = 8'(tag);
    header[24] = first;
    if (damage != 4) push_cand_beat(damage_cand_header(header, damage), serial);
    template_word = {6{next_random(rng_main)}};
    template_word[177:0] = bases;
    for (int b = 0; b < 3; b++) push_cand_beat(template_word[64 * b +: 64], -1);
    for (int b = 0; b < 4; b++) push_cand_beat(descriptors[64 * b +: 64], -1);
  endfunction

  function automatic logic [63:0][31:0] window_pulses(int well, int window);
    logic [63:0][31:0] pulses;
    for (int i = 0; i < 64; i++) pulses[i] = stream[well][64 * window + i];
    return pulses;
  endfunction

  function automatic logic [63:0][31:0] random_pulses();
    logic [63:0][31:0] pulses;
    for (int i = 0; i < 64; i++) pulses[i] = pulse_record(2'(next_random(rng_main)), 0);
    return pulses;
  endfunction

  // One job on the links with the next tag. The pairing argument breaks the windows on purpose,
  // and the damage codes below lose or spoil headers together with the beats behind them.
  localparam int LOSE_NONE = 0;
  localparam int LOSE_EVEN = 1;
  localparam int LOSE_ODD = 2;
  localparam int LOSE_WINDOWS = 3;
  localparam int LOSE_SET = 4;
  localparam int LOSE_UNSENT = 5;  // neither window sent

  function automatic void send_job(int pair, int window, bit first, int count, bit ties = 0,
                                   int pairing = PAIRING_GOOD, int lose = LOSE_NONE, int winner = -1);
    template_t bases;
    logic [255:0] descriptors;
    logic [63:0][31:0] even, odd;
    int other, tag;
    tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    make_candidates(pair, window, count, ties, bases, descriptors, winner);
    even = window_pulses(2 * pair, window);
    odd = window_pulses(2 * pair + 1, window);
    other = (pair + pick(1, PAIRS - 1)) % PAIRS;
    case (pairing)
      PAIRING_SWAPPED: begin
        push_window(2 * pair + 1, tag, random_pulses());
        push_window(2 * pair, tag, random_pulses());
      end
      PAIRING_OTHER: begin
        push_window(2 * other, tag, random_pulses());
        push_window(2 * other + 1, tag, random_pulses());
      end
      PAIRING_HALF: begin
        push_window(2 * pair, tag, random_pulses());
        push_window(2 * other + 1, tag, random_pulses());
      end
      default: if (lose != LOSE_UNSENT) begin
        push_window(2 * pair, tag, even, (lose == LOSE_EVEN || lose == LOSE_WINDOWS) ? pick(1, 4) : 0);
        push_window(2 * pair + 1, tag, odd, (lose == LOSE_ODD || lose == LOSE_WINDOWS) ? pick(1, 4) : 0);
      end
    endcase
    push_candidates(pair, count, first, tag, bases, descriptors, (lose == LOSE_SET) ? pick(1, 4) : 0);
    job_counter++;
  endfunction

  // The next window of a pair, from the start column when it is the first.
  function automatic void send_next(int pair, int count = 16, bit ties = 0);
    if (next_window[pair] >= 30) next_window[pair] = 0;
    send_job(pair, next_window[pair], next_window[pair] == 0, count, ties);
    next_window[pair]++;
  endfunction

  function automatic void push_bad_pulse_header(int kind);
    logic [63:0] header;
    header = '0;
    header[63:56] = 8'hA5;
    header[45:40] = 6'(pick(0, 41));
    header[39:32] = 8'(next_random(rng_main));
    push_pulse_beat(damage_pulse_header(header, kind));
  endfunction

  function automatic void push_bad_cand_header(int kind);
    logic [63:0] header;
    header = '0;
    header[63:56] = 8'h5A;
    header[52:48] = 5'(pick(0, 20));
    header[44:40] = 5'(pick(1, 16));
    header[39:32] = 8'(next_random(rng_main));
    header[24] = 1'(next_random(rng_main));
    push_cand_beat(damage_cand_header(header, kind), -1);
  endfunction

  // Stimulus service. Heavy stimulus functions run in this one process, so that each has a
  // single call site, and the tests queue commands to it through small tasks.
  localparam int CMD_JOB = 0;
  localparam int CMD_NEXT = 1;
  localparam int CMD_READS = 2;
  localparam int CMD_PLAIN_READS = 3;
  localparam int CMD_BAD_PULSE = 4;
  localparam int CMD_BAD_CAND = 5;
  localparam int CMD_RANDOM_IMAGE = 6;

  // pair argument of CMD_READS besides a pair number
  localparam int READS_ALL = -1;
  localparam int READS_USED = -2;

  typedef struct {
    int op;
    int pair;
    int window;
    int first;
    int count;
    int ties;
    int pairing;
    int lose;
    int winner;
  } command_t;

  command_t commands[$];
  int       commands_issued = 0;
  int       commands_done = 0;
  image_t   service_image;

  initial begin : service
    forever begin
      command_t command;
      wait (commands.size() > 0);
      command = commands.pop_front();
      case (command.op)
        CMD_JOB: send_job(command.pair, command.window, command.first, command.count, command.ties,
                          command.pairing, command.lose, command.winner);
        CMD_NEXT: send_next(command.pair, command.count, command.ties);
        CMD_READS, CMD_PLAIN_READS:
          for (int p = 0; p < pair_total; p++)
            if (command.pair == p || command.pair == READS_ALL || (command.pair == READS_USED && next_window[p] > 0))
              new_read(p, command.op == CMD_PLAIN_READS);
        CMD_BAD_PULSE: push_bad_pulse_header(command.pair);
        CMD_BAD_CAND: push_bad_cand_header(command.pair);
        CMD_RANDOM_IMAGE: service_image = random_image();
        default: ;
      endcase
      commands_done++;
    end
  end

  task automatic run_command(input int op, input int pair = 0, input int window = 0, input int first = 0,
                             input int count = 16, input int ties = 0, input int pairing = PAIRING_GOOD,
                             input int lose = LOSE_NONE, input int winner = -1);
    command_t command;
    int ticket;
    command.op = op;
    command.pair = pair;
    command.window = window;
    command.first = first;
    command.count = count;
    command.ties = ties;
    command.pairing = pairing;
    command.lose = lose;
    command.winner = winner;
    commands.push_back(command);
    commands_issued++;
    ticket = commands_issued;
    wait (commands_done >= ticket);
  endtask

  task automatic job(input int pair, input int window, input bit first, input int count, input bit ties = 0,
                     input int pairing = PAIRING_GOOD, input int lose = LOSE_NONE, input int winner = -1);
    run_command(CMD_JOB, pair, window, first, count, ties, pairing, lose, winner);
  endtask

  task automatic next_job(input int pair, input int count = 16, input bit ties = 0);
    run_command(CMD_NEXT, pair, 0, 0, count, ties);
  endtask

  task automatic new_reads(input int which = READS_ALL);
    run_command(CMD_READS, which);
  endtask

  task automatic new_plain_read(input int pair);
    run_command(CMD_PLAIN_READS, pair);
  endtask

  // a job on a random pair, drawn in a fixed order so that every simulator sees the same one
  task automatic random_job(input int low_pair, input int high_pair, input int ties_percent);
    int pair, count;
    bit ties;
    pair = pick(low_pair, high_pair);
    count = pick(1, 16);
    ties = chance(ties_percent);
    next_job(pair, count, ties);
  endtask

  task automatic bad_pulse_header(input int kind);
    run_command(CMD_BAD_PULSE, kind);
  endtask

  task automatic bad_cand_header(input int kind);
    run_command(CMD_BAD_CAND, kind);
  endtask

  task automatic get_random_image(output image_t image);
    run_command(CMD_RANDOM_IMAGE);
    image = service_image;
  endtask

  // -------------------------------------------------------------------------
  // link drivers

  int  pulse_gap_percent = 0;
  int  cand_gap_percent = 0;
  int  score_ready_percent = 100;
  int  score_ready_period = 0;
  bit  score_hold_low = 0;
  int  pulse_beats = 0;
  int  cand_beats = 0;
  int  pulse_run_limit = 0;
  int  pulse_run = 0;
  int  pulse_headers = 0;

  initial begin : pulse_driver
    forever begin
      bit accepted;
      @(cb);
      accepted = cb.pulse_valid && cb.pulse_ready;
      if (accepted && pulse_queue.size() > 0) begin
        if (pulse_queue[0].kind == BEAT_BAD_HEADER) expected_errors[ERR_PULSE_HEADER] = 1'b1;
        if (pulse_queue[0].kind == BEAT_HEADER) pulse_headers++;
        void'(pulse_queue.pop_front());
        pulse_beats++;
      end
      #(drive_delay);
      if (!rst_n) begin
        pulse_queue.delete();
        pulse_valid = 1'b0;
      end else if (pulse_valid && !accepted) begin
      end else if (pulse_queue.size() > 0 && !(pulse_run_limit > 0 && pulse_run >= pulse_run_limit)
                   && int'(next_random(rng_pulse) % 100) >= pulse_gap_percent) begin
        pulse_valid = 1'b1;
        pulse_data = pulse_queue[0].data;
      end else begin
        pulse_valid = 1'b0;
        pulse_data = {2{next_random(rng_pulse)}};
      end
      pulse_run = pulse_valid ? pulse_run + 1 : 0;
    end
  end

  initial begin : cand_driver
    forever begin
      bit accepted;
      @(cb);
      accepted = cb.cand_valid && cb.cand_ready;
      if (accepted && cand_queue.size() > 0) begin
        if (cand_queue[0].kind == BEAT_BAD_HEADER) expected_errors[ERR_CAND_HEADER] = 1'b1;
        void'(cand_queue.pop_front());
        cand_beats++;
      end
      #(drive_delay);
      if (!rst_n) begin
        cand_queue.delete();
        cand_valid = 1'b0;
      end else if (cand_valid && !accepted) begin
      end else if (cand_queue.size() > 0 && int'(next_random(rng_cand) % 100) >= cand_gap_percent) begin
        cand_valid = 1'b1;
        cand_data = cand_queue[0].data;
        if (cand_queue[0].job >= 0 && !offer_time.exists(cand_queue[0].job))
          offer_time[cand_queue[0].job] = $realtime;
      end else begin
        cand_valid = 1'b0;
        cand_data = {2{next_random(rng_cand)}};
      end
    end
  end

  initial begin : score_ready_driver
    forever begin
      bit ready;
      @(cb);
      #(drive_delay);
      ready = int'(next_random(rng_score) % 100) < score_ready_percent;
      if (score_ready_period > 0) ready = cycle % score_ready_period == 0;
      score_ready = !score_hold_low && ready;
    end
  end

  // -------------------------------------------------------------------------
  // core reset and score link monitor

  // clk edge after a pin change at which the core reset acts
  localparam int CORE_RESET_EDGE = 3;

  int  core_low_samples = 0;
  int  core_release_samples = 1000;
  bit  core_reset_seen = 0;
  bit  checks_on = 0;
  int  ready_rise_limit = CORE_RESET_EDGE + 64 + 3;
  int  ready_rise_worst = 0;
  bit  previous_hold = 0;
  logic [31:0] previous_data = '0;
  bit  ready_pending = 0;

  // Pulse link with a gap after every fifth beat. A ring read and a window write on one macro
  // hold the link for one cycle, which its buffer absorbs, and the gap drains the buffer again
  // before the next collision. pulse_ready must then stay high while the ring has room. The
  // windows in the ring are bounded by the headers sent since the ring was last empty, less
  // two for every job reported since.
  bit  pulse_ready_rule = 0;
  int  rule_headers = 0;
  int  rule_jobs = 0;
  int  pulse_ready_drops = 0;

  initial begin : core_monitor
    forever begin
      bit in_reset;
      @(cb);
      if (!cb.rst_n) begin
        core_low_samples++;
        core_release_samples = 0;
      end else begin
        if (core_low_samples > 0) begin
          ready_pending = 1;
          for (int e = 0; e < epochs.size(); e++)
            if (epochs[e].available < $realtime && e > floor_epoch) floor_epoch = e;
        end
        core_low_samples = 0;
        if (core_release_samples < 1000) core_release_samples++;
      end

      // the reset has acted, and the ports show it from the next sample on
      if (core_low_samples == CORE_RESET_EDGE + 1) begin
        checks_on = 1;
        core_reset_seen = 1;
        jobs.delete();
        current_active = 0;
        reset_entries();
        reset_link_models();
      end
      in_reset = core_low_samples > CORE_RESET_EDGE
                 || (core_reset_seen && core_low_samples == 0 && core_release_samples <= CORE_RESET_EDGE);

      if (checks_on && in_reset) begin
        if (cb.pulse_ready !== 1'b0) fail($sformatf("pulse_ready not low during core reset (%0d cycles low, %0d since release)", core_low_samples, core_release_samples));
        if (cb.cand_ready !== 1'b0) fail("cand_ready not low during core reset");
        if (cb.score_valid !== 1'b0) fail("score_valid not low during core reset");
      end

      // the reload ends within its 64 cycles, and then both links take beats
      if (checks_on && ready_pending && !in_reset) begin
        if (cb.pulse_ready === 1'b1 && cb.cand_ready === 1'b1) begin
          ready_pending = 0;
          if (core_release_samples > ready_rise_worst) ready_rise_worst = core_release_samples;
        end else if (core_release_samples > ready_rise_limit) begin
          fail($sformatf("links not ready %0d cycles after the core reset was released", core_release_samples));
          ready_pending = 0;
        end
      end

      if (pulse_ready_rule && !in_reset && !ready_pending && cb.pulse_ready !== 1'b1
          && (pulse_headers - rule_headers) - 2 * (jobs_reported - rule_jobs) <= 31) begin
        pulse_ready_drops++;
        if (pulse_ready_drops == 1) fail("pulse_ready fell with room in the ring and gaps in the pulse stream");
      end

      if (checks_on && !in_reset) begin
        if ($isunknown({cb.score_valid, cb.pulse_ready, cb.cand_ready}))
          fail("unknown value on a link control output");
        if (previous_hold && (cb.score_valid !== 1'b1 || cb.score_data !== previous_data))
          fail($sformatf("score word withdrawn or changed while score_ready was low (was %08h)", previous_data));
        if (cb.score_valid === 1'b1 && !previous_hold && !current_active) begin
          first_word_cycle.push_back(cycle);
          first_word_time.push_back($realtime);
        end
        if (cb.score_valid === 1'b1 && cb.score_ready) take_word(cb.score_data);
        previous_hold = cb.score_valid === 1'b1 && !cb.score_ready;
        previous_data = cb.score_data;
      end else begin
        previous_hold = 0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB master and APB reset monitor

  int  apb_low_samples = 0;
  int  apb_release_samples = 1000;
  bit  apb_reset_seen = 0;
  bit  apb_checks_on = 0;
  bit  apb_busy = 0;
  bit  apb_chained = 0;
  event apb_transfer_start;

  initial begin : apb_monitor
    forever begin
      bit in_reset;
      @(apb_cb);
      if (!apb_cb.apb_rst_n) begin
        apb_low_samples++;
        apb_release_samples = 0;
      end else begin
        apb_low_samples = 0;
        if (apb_release_samples < 1000) apb_release_samples++;
      end
      if (apb_low_samples == 3) begin
        apb_checks_on = 1;
        apb_reset_seen = 1;
      end
      in_reset = apb_low_samples >= 3 || (apb_reset_seen && apb_low_samples == 0 && apb_release_samples <= 2);
      if (apb_checks_on && in_reset && apb_cb.apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
      if (apb_checks_on && !in_reset && apb_cb.apb_psel && apb_cb.apb_penable && apb_cb.apb_pready !== 1'b1)
        fail("apb_pready not high in an access phase outside APB reset");
    end
  end

  // With chain_next the bus goes straight from this access phase into the next setup phase,
  // so the caller must start the next transfer at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output real access_time,
                              input bit chain_next = 0);
    int waited;
    if (!apb_chained) begin
      while (apb_busy) @(apb_cb);
      apb_busy = 1;
      @(apb_cb);
    end
    apb_chained = 0;
    -> apb_transfer_start;
    #(apb_drive_delay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : next_random(rng_apb);
    @(apb_cb);
    #(apb_drive_delay);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(apb_cb);
      waited++;
    end while (apb_cb.apb_pready !== 1'b1 && waited < 200);
    if (waited >= 200) fail($sformatf("APB access to %03h never completed", address));
    rdata = apb_cb.apb_prdata;
    error = apb_cb.apb_pslverr;
    access_time = $realtime;
    if (chain_next) begin
      apb_chained = 1;
      return;
    end
    #(apb_drive_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(next_random(rng_apb));
    apb_paddr = 12'(next_random(rng_apb));
    apb_pwdata = next_random(rng_apb);
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit chain_next = 0);
    logic [31:0] rdata;
    bit error;
    real access_time;
    apb_transfer(1, address, data, rdata, error, access_time, chain_next);
    if (error !== !is_listed(address))
      fail($sformatf("APB write to %03h: pslverr %0b", address, error));
    if (is_table_register(address)) write_set[address >> 2] = data & register_mask(address);
    if ({address[11:2], 2'b00} == ADDR_ERRORS) expected_errors &= ~data[3:0];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    real access_time;
    apb_transfer(0, address, 32'h0, data, error, access_time);
    if (error !== !is_listed(address))
      fail($sformatf("APB read of %03h: pslverr %0b", address, error));
    if (!is_listed(address) && data !== 32'h0)
      fail($sformatf("APB read of unlisted %03h returned %08h", address, data));
  endtask

  // Reads a register whose value the bench knows: ID or a table register.
  task automatic apb_check(input logic [11:0] address);
    logic [31:0] data, expected;
    apb_read(address, data);
    expected = 32'h0;
    if ({address[11:2], 2'b00} == ADDR_ID) expected = ID_VALUE;
    else if (is_table_register(address)) expected = write_set[address >> 2];
    if (data !== expected)
      fail($sformatf("APB read of %03h: %08h, expected %08h", address, data, expected));
  endtask

  task automatic load_image(input image_t image);
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_write(12'(a), image[a >> 2]);
  endtask

  // A commit, expected to be accepted (1), refused (0) or either (-1).
  task automatic commit(input int expect_accept, output bit accepted, input bit chain_next = 0);
    logic [31:0] rdata;
    bit error;
    real access_time;
    apb_transfer(1, ADDR_CTRL, 32'h1, rdata, error, access_time, chain_next);
    accepted = !error;
    if (expect_accept == 1 && !accepted) fail("commit refused");
    if (expect_accept == 0 && accepted) fail("commit accepted where it must be refused");
    if (accepted) epochs.push_back(make_epoch(write_set, access_time, access_time + commit_margin));
  endtask

  task automatic read_status(output bit pending, output bit core_ready);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[31:2] !== '0) fail($sformatf("STATUS reads %08h", data));
    pending = data[0];
    core_ready = data[1];
  endtask

  task automatic wait_applied(input int timeout_ns = 20000);
    bit pending, core_ready;
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      read_status(pending, core_ready);
      if ($realtime > limit) begin
        fail("COMMIT_PENDING did not clear");
        break;
      end
    end while (pending || !core_ready);
  endtask

  task automatic commit_image(input image_t image);
    bit accepted;
    load_image(image);
    commit(1, accepted);
    wait_applied();
  endtask

  // ERRORS, read when the block is quiet: it must match the events so far, and a write of ones clears it.
  task automatic check_errors(input bit clear = 1);
    logic [31:0] data;
    repeat (40) @(cb);
    repeat (6) @(apb_cb);
    apb_read(ADDR_ERRORS, data);
    if (data !== {28'h0, expected_errors})
      fail($sformatf("ERRORS reads %08h, expected %08h", data, {28'h0, expected_errors}));
    if (clear) begin
      apb_write(ADDR_ERRORS, 32'hFFFF_FFFF);
      apb_read(ADDR_ERRORS, data);
      if (data !== 32'h0) fail($sformatf("ERRORS reads %08h after clearing", data));
    end
  endtask

  // -------------------------------------------------------------------------
  // resets

  // Resets run in their own processes, so that a test can act while they last. A core reset
  // may wait for the next APB transfer to start and then for a number of clk cycles.
  int  core_reset_length = 0;
  int  core_reset_delay = -1;
  bit  core_reset_running = 0;
  int  apb_reset_length = 0;
  bit  apb_reset_running = 0;
  int  power_on_core = 0;
  int  power_on_apb = 0;

  initial begin : core_reset_agent
    wait (power_on_core > 0);
    repeat (power_on_core) @(cb);
    #(drive_delay);
    rst_n = 1'b1;
    forever begin
      wait (core_reset_running);
      if (core_reset_delay >= 0) begin
        @(apb_transfer_start);
        repeat (core_reset_delay) @(cb);
      end
      @(cb);
      #(drive_delay);
      rst_n = 1'b0;
      repeat (core_reset_length) @(cb);
      #(drive_delay);
      rst_n = 1'b1;
      core_reset_running = 0;
    end
  end

  initial begin : apb_reset_agent
    wait (power_on_apb > 0);
    repeat (power_on_apb) @(apb_cb);
    #(apb_drive_delay);
    apb_rst_n = 1'b1;
    forever begin
      wait (apb_reset_running);
      @(apb_cb);
      #(apb_drive_delay);
      apb_rst_n = 1'b0;
      write_set = default_image();
      expected_errors = '0;
      epochs.push_back(make_epoch(default_image(), $realtime, 1.0e12));
      repeat (apb_reset_length) @(apb_cb);
      #(apb_drive_delay);
      apb_rst_n = 1'b1;
      epochs[epochs.size() - 1].required = $realtime + commit_margin;
      apb_reset_running = 0;
    end
  end

  task automatic core_reset_start(input int cycles, input int after_transfer = -1);
    core_reset_length = cycles;
    core_reset_delay = after_transfer;
    core_reset_running = 1;
  endtask

  task automatic core_reset_wait();
    wait (!core_reset_running);
  endtask

  task automatic core_reset(input int cycles);
    core_reset_start(cycles);
    core_reset_wait();
  endtask

  task automatic apb_reset_start(input int cycles);
    apb_reset_length = cycles;
    apb_reset_running = 1;
  endtask

  task automatic apb_reset(input int cycles);
    apb_reset_start(cycles);
    wait (!apb_reset_running);
  endtask

  task automatic both_resets(input int core_cycles, input int apb_cycles);
    core_reset_start(core_cycles);
    apb_reset_start(apb_cycles);
    wait (!core_reset_running && !apb_reset_running);
  endtask

  // -------------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(cb);
  endtask

  task automatic wait_reported(input int timeout_cycles = 20000);
    longint limit;
    limit = cycle + timeout_cycles;
    while ((jobs.size() > 0 || current_active) && cycle < limit) @(cb);
    if (jobs.size() > 0 || current_active)
      fail($sformatf("%0d jobs not reported within %0d cycles (first pending: %0d)", jobs.size() + current_active,
                     timeout_cycles, current_active ? current_job.id : jobs[0].id));
  endtask

  task automatic wait_first_words(input int count);
    int target;
    target = first_word_cycle.size() + count;
    while (first_word_cycle.size() < target) @(cb);
  endtask

  task automatic wait_links_ready(input int timeout_cycles = 400);
    int waited;
    waited = 0;
    while (!(cb.pulse_ready === 1'b1 && cb.cand_ready === 1'b1) && waited < timeout_cycles) begin
      @(cb);
      waited++;
    end
    if (waited >= timeout_cycles) fail("links did not become ready after reset");
  endtask

  // -------------------------------------------------------------------------
  // start-up

  task automatic start(input int core_cycles, input int apb_cycles);
    bit pending, core_ready;
    power_on_core = core_cycles;
    power_on_apb = apb_cycles;
    wait (rst_n && apb_rst_n);
    wait_links_ready();
    repeat (8) @(apb_cb);
    read_status(pending, core_ready);
    if (pending || !core_ready)
      fail($sformatf("STATUS after start-up: pending %0b core ready %0b", pending, core_ready));
    apb_check(ADDR_ID);
  endtask

  task automatic finish_bench();
    $display("jobs sent %0d, reported %0d, words checked %0d (%0d error words, %0d from the start column)",
             job_counter, jobs_reported, words_checked, error_words, start_words);
    $display("table sets %0d, ambiguous jobs %0d, pulse beats %0d, candidate beats %0d, slowest reload %0d cycles",
             epochs.size(), ambiguous_jobs, pulse_beats, cand_beats, ready_rise_worst);
    $display("largest score %0d", largest_score);
    if (errors > MAX_ERRORS) $display("%0d further errors not shown", errors - MAX_ERRORS);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : error_stop
    forever begin
      @(cb);
      if (errors > MAX_ERRORS + 8) finish_bench();
    end
  end

  // -------------------------------------------------------------------------
  // tests

  // sustained traffic over all pairs, with a stall held in the middle
  task automatic test_workload();
    int total, steady_first, steady_last, stall_job;
    real stall_start, stall_end;
    longint stall_from, stall_to;
    bit stall_broken;
    score_ready_percent = 92;
    total = 2 * PAIRS;
    steady_first = 4;
    steady_last = 26;
    stall_job = 27;
    for (int k = 0; k < total; k++) next_job(k % PAIRS, 16);

    // No job may start while the block is stalled, so the candidate buffer stays full.
    while (first_word_cycle.size() < stall_job + 1) @(cb);
    score_hold_low = 1;
    stall_start = $realtime + 1500 * clk_period;
    stall_from = cycle + 1500;
    stall_to = cycle + 3200;
    stall_broken = 0;
    while (cycle < stall_to) begin
      @(cb);
      if (cycle >= stall_from && cb.cand_ready) stall_broken = 1;
    end
    stall_end = $realtime;
    release_held_jobs();
    if (stall_broken) fail("the block did not stall while score_ready was held low");
    wait_reported();

    begin
      real mean;
      mean = real'(first_word_cycle[steady_last] - first_word_cycle[steady_first]) / (steady_last - steady_first);
      $display("FIGURE window_cycles %0.1f", mean);
      $display("FIGURE full_load_start_ns %0.1f", first_word_time[steady_first]);
      $display("FIGURE full_load_end_ns %0.1f", first_word_time[steady_last]);
      $display("FIGURE stall_start_ns %0.1f", stall_start);
      $display("FIGURE stall_end_ns %0.1f", stall_end);
      if (mean > 268.0) fail($sformatf("%0.1f cycles per job in steady state, above 268", mean));
    end
  endtask

  // core reset alone, with traffic on every side
  task automatic test_core_reset();
    image_t image;
    logic [31:0] data;
    bit accepted, pending, core_ready;
    image_t uncommitted;
    get_random_image(image);
    commit_image(image);

    // ERRORS must survive a core reset
    bad_pulse_header(1);
    for (int k = 0; k < 9; k++) next_job(k % 7, pick(4, 16));
    wait_first_words(6);
    wait_cycles(pick(0, 12));

    // Minimum reset with APB accesses against the write set while it lasts. In the first
    // cycle after the release a new window is offered and an APB access starts.
    get_random_image(uncommitted);
    core_reset_start(16);
    wait (rst_n == 1'b0);
    apb_write(ADDR_MATCH, uncommitted[ADDR_MATCH >> 2]);
    if (!rst_n) @(posedge rst_n);
    new_reads();
    for (int k = 0; k < 8; k++) next_job(k % 5, pick(4, 16));
    apb_check(ADDR_MATCH);
    apb_check(ADDR_ID);
    wait_reported();
    check_errors();

    // a long reset: commits are refused and CORE_READY is low until the reload has ended
    for (int k = 0; k < 6; k++) next_job(k % 5, 16);
    wait_first_words(2);
    core_reset_start(160);
    wait (rst_n == 1'b0);
    repeat (10) @(apb_cb);
    read_status(pending, core_ready);
    if (core_ready) fail("CORE_READY high during core reset");
    commit(0, accepted);
    apb_check(ADDR_MATCH);
    core_reset_wait();
    new_reads();
    wait_links_ready();
    repeat (4) @(apb_cb);
    read_status(pending, core_ready);
    if (!core_ready || pending) fail($sformatf("STATUS after reload: pending %0b core ready %0b", pending, core_ready));
    for (int k = 0; k < 6; k++) next_job(k % 4, pick(4, 16));
    wait_reported();

    // the uncommitted write is still in the write set, and a commit now takes it
    commit(1, accepted);
    wait_applied();
    for (int k = 0; k < 6; k++) next_job(k % 4, 16);

    // a reset while score words wait on the link
    wait_first_words(2);
    score_hold_low = 1;
    wait_cycles(300);
    core_reset(16 + pick(0, 4));
    score_hold_low = 0;
    new_reads();
    for (int k = 0; k < 6; k++) next_job(k % 6, 16);
    wait_reported();

    reload_commit_sweep();
  endtask

  // -------------------------------------------------------------------------
  // commit that lands in the reload after a core reset

  // A commit that CORE_READY still lets through must reach every job after the reset in full
  // (Carnotite-PHMM interface, Commit). At 200 MHz its change falls before the reload's copy,
  // but with apb_clk at 14 clk periods, near the slow end of the range that the specification's
  // clock argument covers, it can fall in the reload's table beats or load. The core must then
  // copy the set again before COMMIT_PENDING clears. A commit started at an apb_clk edge changes
  // the set at the third edge after it, and round r starts the shortest core reset so that the
  // first clk edge to see the change is RELOAD_EDGE_FIRST + r edges after the one at which the
  // pin falls. Edge 38 is the one at which the reload has read table beat 0 and can still
  // acknowledge the commit, which the core must not do. The job that follows is offered after
  // COMMIT_PENDING has cleared, so it must score with the committed set in full.
  localparam real SLOW_APB_PERIOD = 15.0;
  localparam int RELOAD_EDGE_FIRST = 36;
  localparam int RELOAD_EDGE_LAST = 40;

  task automatic set_apb_period(input real period);
    @(apb_cb);
    apb_period = period;
    apb_drive_delay = 0.2 * period;
    commit_margin = 3.0 * period + 10.0 * clk_period;
    repeat (2) @(apb_cb);
  endtask

  task automatic reload_commit_sweep();
    image_t image;
    int taken;
    real clk_measured, apb_measured, apb_normal;
    taken = 0;
    apb_normal = apb_period;
    set_apb_period(SLOW_APB_PERIOD);
    @(cb);
    clk_measured = $realtime;
    repeat (4) @(cb);
    clk_measured = ($realtime - clk_measured) / 4.0;
    @(apb_cb);
    apb_measured = $realtime;
    repeat (2) @(apb_cb);
    apb_measured = ($realtime - apb_measured) / 2.0;

    for (int offset = RELOAD_EDGE_FIRST; offset <= RELOAD_EDGE_LAST; offset++) begin
      bit accepted;
      int delay;
      real reference_time, phase;

      // New thresholds, and in each table beat b a TM of context 4b + 1 that lies about 80
      // above or below the last one, so that a copy that missed a beat scores far off.
      get_random_image(image);
      apb_write(ADDR_WIDTH, image[ADDR_WIDTH >> 2]);
      apb_write(ADDR_AMPLITUDE, image[ADDR_AMPLITUDE >> 2]);
      for (int beat = 0; beat < 4; beat++) begin
        logic [31:0] word;
        word = image[(ADDR_TRANSITIONS >> 2) + 2 * (4 * beat + 1)];
        if ((offset - RELOAD_EDGE_FIRST) % 2 == 0) word[7:0] += 8'd80;
        apb_write(ADDR_TRANSITIONS + 12'(8 * (4 * beat + 1)), word);
      end

      // The pin falls at the clk edge delay + 2 after the round's apb_clk edge.
      @(apb_cb);
      reference_time = $realtime;
      @(cb);
      phase = $realtime - reference_time;
      delay = int'($floor((3.0 * apb_measured - phase) / clk_measured)) - offset;
      repeat (delay) @(cb);
      core_reset_start(16);
      wait (rst_n == 1'b0);
      commit(-1, accepted);
      if (accepted) taken++;
      core_reset_wait();
      new_reads(READS_USED);
      wait_links_ready();
      wait_applied();
      repeat (2) @(apb_cb);
      next_job((offset + 7) % PAIRS, 4);
      wait_reported();
    end
    if (taken == 0) fail("no commit accepted at the reload");
    $display("reload commits: %0d of %0d accepted", taken, RELOAD_EDGE_LAST - RELOAD_EDGE_FIRST + 1);
    set_apb_period(apb_normal);
  endtask

  // APB reset alone, with traffic on the core
  task automatic test_apb_reset();
    image_t image;
    logic [31:0] data;
    bit accepted, pending, core_ready;
    // the write set now differs from the committed set, which jobs must keep using
    register_checks();
    for (int k = 0; k < 3; k++) next_job(k + 10, 16);
    wait_reported();
    get_random_image(image);
    commit_image(image);
    bad_cand_header(1);
    for (int k = 0; k < 5; k++) next_job(k % 4, 16);
    wait_reported();
    check_errors(0);

    // in mid-traffic, then an access in the first cycle after it has ended
    for (int k = 0; k < 8; k++) next_job(k % 6, pick(8, 16));
    wait_first_words(5);
    repeat (pick(0, 5)) @(apb_cb);
    apb_reset(8);
    @(apb_cb);
    apb_read(ADDR_ERRORS, data);
    if (data !== 32'h0) fail($sformatf("ERRORS reads %08h after APB reset", data));
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_check(12'(a));
    read_status(pending, core_ready);
    if (!core_ready) fail("CORE_READY low after APB reset");
    wait_reported();
    for (int k = 0; k < 4; k++) next_job(k % 6, 16);
    wait_reported();

    // reset values reach the core at the boundary, and commits work again
    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 4; k++) next_job((k + 2) % 6, 16);
    wait_cycles(pick(200, 600));
    apb_reset(8 + pick(0, 4));
    for (int k = 0; k < 4; k++) next_job((k + 3) % 6, 16);
    wait_reported();
    get_random_image(image);
    commit_image(image);
    for (int k = 0; k < 3; k++) next_job(k, 16);
    wait_reported();
    check_errors();

    reset_in_copy_sweep();
  endtask

  // -------------------------------------------------------------------------
  // APB reset during the copy of a commit

`ifdef COPY_MONITOR
  // Copy cycle in which the APB reset changed the committed set: -1 the last drain cycle,
  // 0 to 3 the table beats, 4 the load and 5 the pulse-table load. This is the only place
  // where the bench looks inside the design, and only in runs with COPY_MONITOR defined.
  int     copy_hits [7];
  bit     copy_watch = 0;
  longint copy_reference = 0;
  longint copy_start = 0;
  logic [1357:0] committed_before;

  always @(posedge clk) begin
    logic [1357:0] committed;
    logic [2:0] state;
    int bin;
    committed = {dut.u_apb.cfg_pulse, dut.u_apb.cfg_trans};
    // scheduler apply states: 2 drain, 3 table, 4 load, 5 hold
    state = dut.u_scheduler.apply_state_q;
    if (state == 3'd3 && dut.u_scheduler.table_beat_q == 2'd0) begin
      copy_start = cycle;
      if (copy_reference > 0 && cycle - copy_reference < 3000)
        $display("copy monitor: copy begins %0d cycles after job 1", cycle - copy_reference);
    end
    if (copy_watch && committed !== committed_before) begin
      bin = -1;
      if (state == 3'd2 && dut.u_scheduler.apply_timer_q == 4'd8) bin = 0;
      if (state == 3'd3) bin = 1 + int'(dut.u_scheduler.table_beat_q);
      if (state == 3'd4) bin = 5;
      if (state == 3'd5 && dut.u_scheduler.apply_timer_q == 4'd0) bin = 6;
      if (bin >= 0) copy_hits[bin]++;
      $display("copy monitor: change %0d cycles after job 1, last copy began at %0d, state %0d, copy cycle %0d",
               cycle - copy_reference, copy_start - copy_reference, state, bin - 1);
      copy_watch = 0;
    end
    committed_before = committed;
  end
`endif

  // A commit made while job 1 runs is copied once the band has drained, and the copy's
  // first table beat begins COPY_START clk cycles after job 1 is queued. Job 1's first
  // score word comes JOB_WORD_DELAY cycles after it is queued. Both figures come from
  // runs with the copy monitor above, and the second one tells from the ports that the
  // first has not moved.
  localparam int COMMIT_DELAY = 200;
  localparam int COPY_START = 440;
  localparam int JOB_WORD_DELAY = 450;

  // The committed set changes at the third apb_clk edge after the reset pin falls. Round r
  // aims that edge at the middle of copy cycle r - 1, from the cycle before the first
  // table beat (-1) through the beats (0 to 3) and the load (4) to the pulse-table load (5),
  // by starting job 1 0 to 9 clk cycles after an apb_clk edge. Job 1 runs on a pair that
  // has had a window before, because a pair's first window starts earlier.
  task automatic reset_in_copy_sweep();
    image_t image;
    bit accepted, pending, core_ready;
    int set_a, set_b, on_b, on_reset;
    real clk_measured, sweep_start;
    on_b = 0;
    on_reset = 0;
    sweep_start = $realtime;
    get_random_image(image);
    commit_image(image);
    set_a = epochs.size() - 1;
    @(cb);
    clk_measured = $realtime;
    repeat (4) @(cb);
    clk_measured = ($realtime - clk_measured) / 4.0;

    for (int round = 0; round < 7; round++) begin
      int shift, reset_edge, first_word, cleared, pending_reads, later[3];
      real reference_time, phase, best;
      longint reference_cycle;

      // B differs from A in its thresholds and in one transition word of each table beat
      get_random_image(image);
      apb_write(ADDR_WIDTH, image[ADDR_WIDTH >> 2]);
      apb_write(ADDR_AMPLITUDE, image[ADDR_AMPLITUDE >> 2]);
      for (int beat = 0; beat < 4; beat++)
        apb_write(ADDR_TRANSITIONS + 12'(8 * (4 * beat + (round + beat) % 4)),
                  image[(ADDR_TRANSITIONS >> 2) + 2 * (4 * beat + (round + beat) % 4)]);

      // shift and reset edge that put the change nearest the middle of the cycle
      @(apb_cb);
      reference_time = $realtime;
      @(cb);
      phase = $realtime - reference_time;
      best = 1.0e9;
      shift = 0;
      reset_edge = 0;
      for (int s = 0; s <= 9; s++) begin
        real wanted, miss;
        int e;
        wanted = phase + (real'(s + COPY_START + round - 1) + 0.5) * clk_measured;
        e = int'($floor(wanted / apb_period + 0.5)) - 3;
        miss = real'(e + 3) * apb_period - wanted;
        if (miss < 0.0) miss = -miss;
        if (miss < best) begin
          best = miss;
          shift = s;
          reset_edge = e;
        end
      end

      // job 1 on set A, then B committed while it runs
      repeat (shift) @(cb);
      reference_cycle = cycle;
`ifdef COPY_MONITOR
      copy_reference = reference_cycle;
`endif
      first_word = first_word_cycle.size();
      next_job(10 + round % 2, 8);
      pinned_low[cand_serial - 1] = set_a;
      pinned_high[cand_serial - 1] = set_a;
      while (cycle < reference_cycle + COMMIT_DELAY) @(cb);
      commit(1, accepted);
      set_b = epochs.size() - 1;
      for (int k = 0; k < 3; k++) begin
        next_job(16 + k + (k == 2 ? round % 3 : 0), 6);
        later[k] = cand_serial - 1;
        pinned_low[later[k]] = set_b;
        pinned_high[later[k]] = set_b + 1;
      end

      // the shortest APB reset, its pin falling just after apb_clk edge reset_edge
      while ($realtime < reference_time + (real'(reset_edge) - 1.25) * apb_period) @(apb_cb);
`ifdef COPY_MONITOR
      copy_watch = 1;
`endif
      apb_reset(8);

      // COMMIT_PENDING reads 1 until the clean copy of the reset values, and CORE_READY stays
      // 1. No job may start before that copy, so a read begun after job 2's first score word
      // must find COMMIT_PENDING clear.
      cleared = 0;
      pending_reads = 0;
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
        if (pending) pending_reads++;
        else cleared++;
      end
      if (pending_reads == 0) fail("COMMIT_PENDING read 0 at once after an APB reset during a copy");
      if (cleared == 0) fail("COMMIT_PENDING did not clear after an APB reset during a copy");

      // The next set A is written while jobs 2 to 4 run, and committed after them.
      get_random_image(image);
      load_image(image);
      wait_reported();
      for (int k = 0; k < 3; k++)
        if (used_epoch.exists(later[k])) begin
          if (used_epoch[later[k]] == set_b) on_b++;
          else on_reset++;
        end
      if (first_word >= first_word_cycle.size())
        fail("no score word of job 1 in the copy sweep");
      else if (first_word_cycle[first_word] - reference_cycle != JOB_WORD_DELAY)
        fail($sformatf("first score word of job 1 %0d cycles after it was queued, not %0d, so the sweep has moved",
                       first_word_cycle[first_word] - reference_cycle, JOB_WORD_DELAY));
      $display("copy sweep %0d: shift %0d, edge %0d, aimed %0.2f ns off, %0d reads with COMMIT_PENDING, job 1 words after %0d cycles, %0d errors so far",
               round, shift, reset_edge, best, pending_reads,
               first_word < first_word_cycle.size() ? first_word_cycle[first_word] - reference_cycle : -1, errors);
      commit(1, accepted);
      wait_applied();
      set_a = epochs.size() - 1;
    end

    // the last set A in use
    next_job(10, 8);
    pinned_low[cand_serial - 1] = set_a;
    pinned_high[cand_serial - 1] = set_a;
    wait_reported();
    $display("copy sweep: %0d jobs after the reset on the committed set, %0d on the reset values, %0.1f ns",
             on_b, on_reset, $realtime - sweep_start);
`ifdef COPY_MONITOR
    for (int b = 0; b < 7; b++) begin
      $display("copy sweep: change in copy cycle %0d in %0d rounds", b - 1, copy_hits[b]);
      if (copy_hits[b] == 0) fail($sformatf("no APB reset changed the committed set in copy cycle %0d", b - 1));
    end
`endif
  endtask

  logic [11:0] unlisted [10] = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h180, 12'h200, 12'h800,
                                 12'hFFC, 12'h0C0};

  // reset values and masks of the register map
  task automatic register_checks();
    logic [31:0] data;
    image_t image;
    apb_check(ADDR_ID);
    apb_check(ADDR_ID | 12'h003);
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_check(12'(a));
    apb_read(ADDR_ERRORS, data);
    if (data !== 32'h0) fail($sformatf("ERRORS reads %08h after reset", data));

    // writes of ones show the fields, and bits 1:0 of the address are ignored
    apb_write(ADDR_WIDTH | 12'h002, 32'hFFFF_FFFF);
    apb_write(ADDR_GAP_STICK, 32'hFFFF_FFFF);
    apb_write(ADDR_TRANSITIONS + 12'h004, 32'hFFFF_FFFF);
    apb_write(ADDR_TRANSITIONS + 12'h07C, 32'hFFFF_FFFF);
    apb_write(ADDR_MERGE + 12'h00C, 32'hFFFF_FFFF);
    apb_write(ADDR_TRANSITIONS + 12'h078, 32'hFFFF_FFFF);
    apb_check(ADDR_MERGE + 12'h00C);
    apb_check(ADDR_TRANSITIONS + 12'h078);
    apb_check(ADDR_WIDTH);
    apb_check(ADDR_GAP_STICK | 12'h001);
    apb_check(ADDR_TRANSITIONS + 12'h004);
    apb_check(ADDR_TRANSITIONS + 12'h07C);

    // read-only registers ignore writes without an error, CTRL reads 0, and CTRL at 0 commits nothing
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    begin
      bit pending, core_ready;
      read_status(pending, core_ready);
      if (pending || !core_ready)
        fail($sformatf("STATUS after a CTRL write of 0: pending %0b core ready %0b", pending, core_ready));
    end

    // unlisted addresses
    foreach (unlisted[k]) begin
      apb_read(unlisted[k], data);
      apb_write(unlisted[k], 32'hFFFF_FFFF);
    end
    get_random_image(image);
    load_image(image);
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_check(12'(a));
  endtask

  // A core reset at a moving point of a commit handshake. Offset d is the reset's start in clk
  // cycles after the transfer starts, negative where the reset comes first, so that the sweep
  // covers commits refused in reset, accepted ones overtaken by the reset, and the cycles of
  // the transfer into the core. Each step changes the thresholds, which moves every score, and
  // offers its check job in the first cycle after the release.
  task automatic commit_sweep(input int first_offset, input int dense_last, input int last_offset);
    image_t image;
    get_random_image(image);
    load_image(image);
    for (int d = first_offset; d <= last_offset; d += (d < dense_last) ? 1 : 4) begin
      bit accepted;
      get_random_image(image);
      apb_write(ADDR_WIDTH, image[ADDR_WIDTH >> 2]);
      apb_write(ADDR_AMPLITUDE, image[ADDR_AMPLITUDE >> 2]);
      apb_write(ADDR_TRANSITIONS + 12'(8 * (d & 15)), image[(ADDR_TRANSITIONS >> 2) + 2 * (d & 15)]);
      if (d >= 0) begin
        core_reset_start(16, d);
        commit(-1, accepted);
      end else begin
        core_reset_start(16);
        wait (rst_n == 1'b0);
        repeat (-d) @(cb);
        commit(-1, accepted);
      end
      core_reset_wait();
      new_reads(READS_USED);
      next_job((d + 40) % PAIRS, 6);
      wait_reported();
      wait_applied();
    end
  endtask

  // both resets together, from the first cycle and in mid-traffic, and a core reset over a commit
  task automatic test_both_resets();
    for (int k = 0; k < 6; k++) next_job(k, 16);
    wait_first_words(3);
    wait_cycles(pick(0, 40));
    both_resets(16, 8);
    new_reads();
    wait_links_ready();
    wait_applied();
    for (int k = 0; k < 6; k++) next_job(k % 3, 16);
    wait_reported();
    check_errors();
    commit_sweep(-4, 28, 52);
  endtask

  // commit semantics
  task automatic test_commit();
    image_t image;
    image_t image_a, image_b;
    bit accepted, pending, core_ready;
    logic [31:0] rdata;
    bit error;
    real access_time;

    // half a new set written, not committed, then a core reset: jobs keep the committed set
    get_random_image(image);
    commit_image(image);
    get_random_image(image_a);
    for (int a = 12'h010; a <= 12'h07C; a += 4)
      if (is_table_register(12'(a))) apb_write(12'(a), image_a[a >> 2]);
    for (int k = 0; k < 4; k++) next_job(k, 12);
    wait_reported();
    core_reset(16);
    new_reads();
    wait_links_ready();
    for (int k = 0; k < 4; k++) next_job(k, 12);
    wait_reported();

    // commit, then more writes at once: the core takes exactly the committed set
    get_random_image(image_a);
    get_random_image(image_b);
    load_image(image_a);
    commit(1, accepted, 1);
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_write(12'(a), image_b[a >> 2], a != 12'h17C);
    for (int k = 0; k < 4; k++) next_job(k, 12);
    wait_applied();
    for (int k = 0; k < 3; k++) next_job(k + 6, 12);
    wait_reported();
    for (int a = 12'h010; a <= 12'h17C; a += 4)
      if (is_table_register(12'(a))) apb_check(12'(a));
    commit(1, accepted);
    wait_applied();
    for (int k = 0; k < 3; k++) next_job(k + 6, 12);
    wait_reported();

    // Refused while pending. The second commit follows the first with no idle cycle, so its
    // access phase comes before any acknowledgement can have crossed back.
    for (int k = 0; k < 8; k++) next_job(k % PAIRS, 16);
    wait_first_words(2);
    get_random_image(image);
    load_image(descriptor_trap(image));
    commit(1, accepted, 1);
    commit(0, accepted);
    apb_write(ADDR_MATCH, 32'h0102_0304);
    wait_applied();
    wait_reported();
    apb_check(ADDR_MATCH);

    // the same with the block stalled by the score link
    for (int k = 0; k < 8; k++) next_job((k + 12) % PAIRS, 16);
    wait_first_words(2);
    score_hold_low = 1;
    wait_cycles(1200);
    get_random_image(image);
    load_image(descriptor_trap(image));
    commit(1, accepted, 1);
    commit(0, accepted, 1);
    apb_write(ADDR_MATCH, 32'h0504_0302);
    wait_cycles(200);
    score_hold_low = 0;
    wait_applied();
    wait_reported();

    // commits in mid-traffic: jobs before the boundary use the old set, later ones the new
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 7; k++) next_job((round * 7 + k) % PAIRS, 16);
      wait_first_words(2);
      get_random_image(image);
      load_image(descriptor_trap(image));
      wait_cycles(pick(0, 256));
      commit(1, accepted);
      wait_applied();
      wait_reported();
    end
  endtask

  // back-pressure everywhere, short candidate sets, ties and the largest costs
  task automatic test_backpressure();
    image_t image;
    pulse_gap_percent = 40;
    cand_gap_percent = 40;
    score_ready_percent = 35;
    for (int k = 0; k < 14; k++) random_job(0, PAIRS - 1, 50);
    wait_reported(40000);

    get_random_image(image);
    commit_image(image);
    score_ready_percent = 60;
    for (int k = 0; k < 10; k++) random_job(0, 6, 100);
    wait_reported(40000);

    // every cost at its largest
    commit_image(largest_image());
    pulse_gap_percent = 10;
    cand_gap_percent = 10;
    score_ready_percent = 80;
    for (int k = 0; k < 8; k++) random_job(0, 3, 50);
    wait_reported(40000);

    // A first window under these costs on a read without merges leaves exit values
    // above 32,767 right of the start column's diagonal. The pair's next window reads
    // them back from its entry SRAM under the default costs, which are small enough
    // for the entry values to decide its scores.
    new_plain_read(20);
    next_job(20, 16);
    wait_reported(40000);

    commit_image(default_image());
    next_job(20, 16);
    pulse_gap_percent = 70;
    cand_gap_percent = 20;
    score_ready_percent = 15;
    for (int k = 0; k < 8; k++) random_job(0, PAIRS - 1, 100);
    wait_reported(40000);

    // Thresholds anywhere in their 10-bit range and in any order, then their
    // complements and the first values again, so that every threshold bit rises
    // and falls.
    pulse_gap_percent = 0;
    cand_gap_percent = 0;
    score_ready_percent = 100;
    get_random_image(image);
    for (int a = ADDR_MATCH; a <= ADDR_MERGE + 12'h00C; a += 4) apb_write(12'(a), image[a >> 2]);
    begin
      logic [6:0][9:0] drawn;
      for (int t = 0; t < 7; t++) drawn[t] = 10'(pick(0, 1023));
      for (int round = 0; round < 3; round++) begin
        logic [6:0][9:0] value;
        bit accepted;
        value = (round == 1) ? ~drawn : drawn;
        apb_write(ADDR_WIDTH, {2'b00, value[2], value[1], value[0]});
        apb_write(ADDR_AMPLITUDE, {2'b00, value[5], value[4], value[3]});
        apb_write(ADDR_GAP_STICK, {8'h00, 8'(pick(0, 255)), 6'd0, value[6]});
        commit(1, accepted);
        wait_applied();
        for (int k = 0; k < 3; k++) random_job(0, PAIRS - 1, 0);
        wait_reported(40000);
      end
    end
  endtask

  // malformed headers, broken pairing, lost headers and a missing entry column
  task automatic test_malformed();
    // entry missing from the start: no job of the pair has run since reset
    job(3, 2, 0, 16);
    wait_reported();
    check_errors();

    // lone bad headers of every kind, with good jobs between them
    for (int kind = 1; kind <= 3; kind++) begin
      bad_pulse_header(kind);
      next_job(kind, pick(1, 16));
      bad_pulse_header(kind);
      bad_pulse_header(pick(1, 3));
      next_job(kind + 3, pick(1, 16));
      wait_reported();
      check_errors();
    end
    for (int kind = 1; kind <= 3; kind++) begin
      bad_cand_header(kind);
      next_job(kind + 6, pick(1, 16));
      wait_reported();
      check_errors();
    end
    bad_cand_header(1);
    bad_cand_header(2);
    bad_cand_header(3);
    next_job(9, 16);
    wait_reported();
    check_errors();

    // Windows that do not fit their candidate set: one error word, and the pair's next
    // job starts again from the start column.
    for (int pairing = PAIRING_SWAPPED; pairing <= PAIRING_HALF; pairing++) begin
      next_job(10, 16);
      job(10, next_window[10], 0, 16, 0, pairing);
      next_job(10, 16);
      wait_reported();
      check_errors();
    end
    job(12, 0, 1, 16, 0, PAIRING_OTHER);
    job(13, 0, 1, 4, 0, PAIRING_SWAPPED);
    next_job(12, 16);
    wait_reported();
    check_errors();

    // A spoilt header loses its window or candidate set with every beat behind it. The older
    // side alone is discarded and the streams realign.
    for (int lose = LOSE_EVEN; lose <= LOSE_SET; lose++) begin
      next_job(14, 16);
      job(14, next_window[14], 0, 16, 0, PAIRING_GOOD, lose);
      next_window[14]++;
      next_job(15, 12);
      next_job(14, 16);
      wait_reported();
      check_errors();
    end

    // A set lost after its pair's last job has been written back leaves the windows to go alone,
    // and the pair's next job still continues from that job's exit column.
    next_job(14, 16);
    wait_reported();
    wait_cycles(200);
    job(14, next_window[14], 0, 16, 0, PAIRING_GOOD, LOSE_SET);
    next_window[14]++;
    next_job(14, 16);
    wait_reported();
    check_errors();

    // entry missing after a core reset, and then the chain runs on from there
    next_job(17, 16);
    next_job(18, 16);
    wait_reported();
    core_reset(20);
    wait_links_ready();
    job(17, next_window[17], 0, 16);
    next_window[17]++;
    next_job(17, 16);
    next_job(18, 16);
    wait_reported();
    check_errors();

    // everything mixed under back-pressure, ended by a good job
    pulse_gap_percent = 30;
    cand_gap_percent = 30;
    score_ready_percent = 50;
    for (int k = 0; k < 8; k++) begin
      int pair, damage;
      if (chance(25)) bad_pulse_header(pick(1, 3));
      if (chance(25)) bad_cand_header(pick(1, 3));
      pair = pick(0, 20);
      damage = pick(1, 4);
      if (chance(15)) job(pair, 1, 0, 16, 0, (damage - 1) % 3 + 1);
      else if (chance(20)) job(pair, 1, 0, 16, 0, PAIRING_GOOD, damage);
      else random_job(0, 20, 0);
    end
    next_job(19, 16);
    wait_reported(40000);
    check_errors();
    errors_clear_sweep();
  endtask

  // window boundaries, jobs of one pair close together, stalls at job edges, gaps
  task automatic test_review();
    int pair;
    // an insertion and a deletion next to window boundaries, carried over three windows
    pair = 5;
    clear_forced(pair);
    for (int n = 0; n < 4 * 64; n++) begin
      forced[2 * pair][n] = EV_MATCH;
      forced[2 * pair + 1][n] = EV_MATCH;
    end
    forced[2 * pair][61] = EV_INSERT;
    forced[2 * pair][129] = EV_DELETE;
    forced[2 * pair + 1][62] = EV_DELETE;
    forced[2 * pair + 1][127] = EV_INSERT;
    forced[2 * pair + 1][190] = EV_INSERT;
    new_reads(pair);
    next_job(pair, 16);
    next_job(6, 16);
    next_job(pair, 16);
    next_job(pair, 16);
    next_job(7, 16);
    next_job(pair, 16);
    wait_reported();

    // P,P and P,Q,P, each ended by a gap in traffic
    for (int round = 0; round < 2; round++) begin
      next_job(0, 16);
      next_job(0, 16);
      wait_reported(3000);
      next_job(1, 16);
      next_job(2, 16);
      next_job(1, 16);
      wait_reported(3000);
      next_job(3, 16);
      next_job(3, 16);
      next_job(3, 16);
      next_job(4, 16);
      next_job(3, 16);
      wait_reported(4000);
    end

    // stalls that land at every point of a job
    for (int k = 0; k < 8; k++) next_job(8 + k % 4, 16);
    for (int sweep = 0; sweep < 7; sweep++) begin
      wait_first_words(1);
      wait_cycles(37 * sweep);
      score_hold_low = 1;
      wait_cycles(480 + 31 * sweep);
      score_hold_low = 0;
      next_job(8 + sweep % 4, 16);
    end
    wait_reported();

    // a slow score link keeps the result stage full, so the tiles stall often
    score_ready_percent = 5;
    for (int k = 0; k < 5; k++) next_job(12 + k % 3, 16);
    wait_reported(60000);
    score_ready_percent = 100;

    // the last job before a gap reports without help
    for (int k = 0; k < 4; k++) begin
      next_job(13 + k % 2, pick(1, 16));
      wait_reported(2000);
      wait_cycles(pick(1, 200));
    end

    winner_sweep(18, 19);
  endtask

  // Every candidate index wins one job of a clean read, and the pair's next job starts from
  // that tile's read-back exit column. Two pairs take turns, so that each write-back ends
  // during the other pair's job. The reads of the edge pair begin with twelve extra pulses, so
  // that every window's best path runs down the band's lowest diagonal, from exit slot 0 to
  // entry slot 0, and the first window's path passes cells whose predecessors are impossible.
  // The centre pair's path is the main diagonal. The pulse stream has a gap after every fifth
  // beat.
  task automatic winner_sweep(input int pair_edge, input int pair_centre);
    clear_forced(pair_edge);
    clear_forced(pair_centre);
    for (int n = 0; n < 9 * 64; n++) begin
      forced[2 * pair_edge][n] = (n < 12) ? EV_INSERT : EV_MATCH;
      forced[2 * pair_edge + 1][n] = (n < 12) ? EV_INSERT : EV_MATCH;
      forced[2 * pair_centre][n] = EV_MATCH;
      forced[2 * pair_centre + 1][n] = EV_MATCH;
    end
    new_reads(pair_edge);
    new_reads(pair_centre);
    wait_reported();

    pulse_run_limit = 5;
    rule_headers = pulse_headers;
    rule_jobs = jobs_reported;
    pulse_ready_rule = 1;
    for (int window = 0; window < 8; window++) begin
      job(pair_edge, window, window == 0, 16, 0, PAIRING_GOOD, LOSE_NONE, window);
      job(pair_centre, window, window == 0, 16, 0, PAIRING_GOOD, LOSE_NONE, window + 8);
    end
    job(pair_edge, 8, 0, 16);
    job(pair_centre, 8, 0, 16);
    wait_reported();
    pulse_ready_rule = 0;
    pulse_run_limit = 0;
    next_window[pair_edge] = 9;
    next_window[pair_centre] = 9;
  endtask

  // Lost candidate sets and the room of the result stage. A lone discard takes a place in
  // the result stage like a job's first step, and the two must not both take the last place.
  // Every set has the first-window flag, and the tags count on from the bench's starting tag,
  // so they may wrap from 255 to 0.

  // pairs of their own, 4 apart
  function automatic void lost_set_pairs(output int pairs [6]);
    int base;
    base = pick(0, PAIRS - 1);
    for (int k = 0; k < 6; k++) pairs[k] = (base + 4 * k) % PAIRS;
  endfunction

  // no word may follow the last expected one
  task automatic check_no_more_words(input int cycles);
    repeat (cycles) begin
      @(cb);
      if (cb.score_valid === 1'b1 && jobs.size() == 0 && !current_active) begin
        fail($sformatf("score word after the last expected one: %s", word_text(cb.score_data)));
        break;
      end
    end
  endtask

  // Jobs 0 to 4, with the windows of jobs 1 and 3 never sent. The candidate buffer fills its
  // entries in turn, so job 2's set enters only when job 0's last step frees entry 0, and job 3's
  // set follows it into entry 1. Job 2's first step then comes while job 0's words are sent, and
  // job 3's set, discarded against job 4's windows, waits only for that step. With the score
  // link always ready the step comes only four cycles before job 0's place is free, so a design
  // that started job 2 a little later would miss the race here (Testbench known misses, Lost
  // candidate sets).
  task automatic test_lost_set_room();
    int pairs [6];
    lost_set_pairs(pairs);
    for (int k = 0; k < 5; k++) job(pairs[k], 0, 1, 16, 0, PAIRING_GOOD, (k % 2 == 1) ? LOSE_UNSENT : LOSE_NONE);
    wait_reported();
    check_no_more_words(600);
    check_errors();
  endtask

  // The same with the score link held: the result stage fills with jobs 0 to 2, and job 3
  // starts once job 0's place is free. Job 4's set is discarded in the cycle after
  // job 3's first step, while job 1's words trickle out.
  task automatic test_lost_set_held();
    int pairs [6];
    lost_set_pairs(pairs);
    score_hold_low = 1;
    for (int k = 0; k < 6; k++) job(pairs[k], 0, 1, 16, 0, PAIRING_GOOD, (k == 4) ? LOSE_UNSENT : LOSE_NONE);
    wait_cycles(6000);
    score_ready_period = 7;
    score_hold_low = 0;
    wait_reported();
    check_no_more_words(600);
    score_ready_period = 0;
    check_errors();
  endtask

`include "phmm_reset_tests.svh"
`include "phmm_interface_checks.svh"

  // -------------------------------------------------------------------------
  // main

  real watchdog_ns = 400000.0;
  bit  watchdog_armed = 0;

  initial begin : watchdog
    wait (watchdog_armed);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_main = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    rng_pulse = 64'hBF58_476D_1CE4_E5B9 ^ longint'(seed);
    rng_cand = 64'h94D0_49BB_1331_11EB ^ longint'(seed);
    rng_score = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    rng_apb = 64'h6C07_8965_D5B3_9C4E ^ longint'(seed);
    for (int k = 0; k < 8; k++) void'(next_random(rng_main));
    #0.0005;
    apb_phase = real'(pick(0, 999)) * apb_period / 1000.0;
    commit_margin = 3.0 * apb_period + 10.0 * clk_period;
    next_tag = pick(180, 255);

    write_set = default_image();
    epochs.push_back(make_epoch(default_image(), 0.0, 0.0));
    reset_entries();
    for (int p = 0; p < pair_total; p++) clear_forced(p);
    new_reads();
    $display("test %s, seed %0d, clk %0.4f ns, apb_clk %0.4f ns", test_name, seed, clk_period, apb_period);

    watchdog_armed = 1;
    case (test_name)
      "workload": begin start(20, 10); test_workload(); end
      "core_reset": begin start(20, 10); test_core_reset(); end
      "apb_reset": begin start(20, 10); test_apb_reset(); end
      "both_resets": begin start(16, 8); test_both_resets(); end
      "commit": begin start(20, 10); test_commit(); end
      "backpressure": begin start(24, 12); test_backpressure(); end
      "malformed": begin start(20, 10); test_malformed(); end
      "review": begin start(20, 10); test_review(); end
      "lost_set_room": begin start(20, 10); test_lost_set_room(); end
      "lost_set_held": begin start(20, 10); test_lost_set_held(); end
      default: run_reset_test(test_name);
    endcase
    wait_reported();
    if (jobs_reported == 0) fail("no job reported");
    finish_bench();
  end

endmodule
