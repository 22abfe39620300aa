// Bit-exact reference model of the Carnotite-PHMM function
//
// Types
//   pulse_config_t   thresholds, STICK and the four pulse tables, packed as the committed set
//   trans_table_t    16 contexts of {TG, TDE, TDO, TIE, TIO, TM}, TM in the low byte
//   row_costs_t      {e_merge, e_stick, e_branch, e_mismatch, e_match, channel}
//   window_rows_t    64 row-cost records, row i at index i
//   template_t       t[j] at index j+13 (j = -13..75)
//   bases_t          c[j] at index j+13 (j = -13..74)
//   column_t         24 slots of {I, A}, slot s at bits 32s upward, A in the low half
//   score_set_t      16 scores, candidate c at index c
//   rank_t           16 candidate indices, rank r at index r
//
// Functions
//   default_pulse_config()                                   pulse tables at reset
//   default_transitions()                                    transition table at reset
//   pulse_costs(settings, pulse)                             pulse record to row costs
//   candidate_bases(template, descriptor)                    bases c[-13..74] of one candidate
//   start_column()                                           entry column of a first window
//   column_minimum(column)                                   smallest A of a column
//   renormalize(column)                                      column less its smallest A
//   score_window(entry, rows, bases, transitions, exit)      one window of one well, returns its score
//   candidate_score(score_a, score_b)                        saturating sum of both wells
//   winner(scores, count)                                    lowest score, ties to the lower index
//   rank_candidates(scores, count)                           rank order, ties to the lower index
//   make_descriptor(kind, base, position, present)           descriptor as in a step record
//   entry_values(entry, j)                                   entry values field for column j
//   column_info(template, column)                            one column register field
//   column_beat(column, m)                                   slots 2m and 2m+1 as a read-back beat
//   readback_beat(exit_a, exit_b, beat)                      read-back beat 0 to 31 of a tile
//   score_long(windows, rows, bases, transitions, entry, boundary)   unwindowed band
//   check_chain(windows, rows, bases, transitions, entry)    long band against chained windows
//   compare_chain(windows, window_rows, long_rows, bases, transitions, entry)   the same, rows per side
//
// Every function carries a no_inline_task pragma. Without it Verilator copies and unrolls
// each function at every call site, and a testbench grows past what its compiler can build.
package phmm_model_pkg;

  localparam int INF = 65535;
  localparam int MAX_WINDOWS = 4;
  localparam int MAX_ROWS = 64 * MAX_WINDOWS;
  localparam int MAX_COLUMNS = MAX_ROWS + 24;

  typedef struct packed {
    logic [15:0][7:0] merge;
    logic [15:0][7:0] insert;
    logic [15:0][7:0] mismatch;
    logic [15:0][7:0] match;
    logic [7:0] stick;
    logic [9:0] g0;
    logic [9:0] a2;
    logic [9:0] a1;
    logic [9:0] a0;
    logic [9:0] w2;
    logic [9:0] w1;
    logic [9:0] w0;
  } pulse_config_t;

  typedef struct packed {
    logic [7:0] tg;
    logic [7:0] tde;
    logic [7:0] tdo;
    logic [7:0] tie;
    logic [7:0] tio;
    logic [7:0] tm;
  } trans_costs_t;

  typedef trans_costs_t [15:0] trans_table_t;

  typedef struct packed {
    logic [7:0] e_merge;
    logic [7:0] e_stick;
    logic [7:0] e_branch;
    logic [7:0] e_mismatch;
    logic [7:0] e_match;
    logic [1:0] channel;
  } row_costs_t;

  typedef row_costs_t [63:0] window_rows_t;
  typedef row_costs_t [MAX_ROWS-1:0] long_rows_t;
  typedef logic [88:0][1:0] template_t;
  typedef logic [87:0][1:0] bases_t;
  typedef logic [MAX_COLUMNS-1:0][1:0] long_bases_t;

  typedef struct packed {
    logic [15:0] i;
    logic [15:0] a;
  } slot_t;

  typedef slot_t [23:0] column_t;
  typedef column_t [MAX_WINDOWS-1:0] boundary_t;
  typedef logic [15:0][15:0] score_set_t;
  typedef logic [15:0][3:0] rank_t;

  // saturation
  function automatic int sat(input int value);
    /*verilator no_inline_task*/
    return (value > INF) ? INF : value;
  endfunction

  function automatic int min2(input int x, input int y);
    /*verilator no_inline_task*/
    return (x < y) ? x : y;
  endfunction

  // reset values
  function automatic pulse_config_t default_pulse_config();
    /*verilator no_inline_task*/
    pulse_config_t settings;
    settings.w0 = 10'd4;
    settings.w1 = 10'd8;
    settings.w2 = 10'd16;
    settings.a0 = 10'd50;
    settings.a1 = 10'd100;
    settings.a2 = 10'd200;
    settings.g0 = 10'd64;
    settings.stick = 8'd16;
    for (int q = 0; q < 16; q++) begin
      settings.match[q] = 8'd6;
      settings.mismatch[q] = 8'd48;
      settings.insert[q] = 8'd40;
      settings.merge[q] = 8'd24;
    end
    return settings;
  endfunction

  function automatic trans_table_t default_transitions();
    /*verilator no_inline_task*/
    trans_table_t transitions;
    for (int x = 0; x < 16; x++) begin
      transitions[x].tm = 8'd2;
      transitions[x].tio = 8'd30;
      transitions[x].tie = 8'd10;
      transitions[x].tdo = 8'd36;
      transitions[x].tde = 8'd12;
      transitions[x].tg = 8'd20;
    end
    return transitions;
  endfunction

  // pulse-cost stage
  function automatic row_costs_t pulse_costs(input pulse_config_t settings, input logic [31:0] pulse);
    /*verilator no_inline_task*/
    row_costs_t costs;
    int width, gap, amplitude;
    int wc, ac, gc, q, qi;
    width = int'(pulse[11:2]);
    gap = int'(pulse[21:12]);
    amplitude = int'(pulse[31:22]);
    wc = int'(width >= int'(settings.w0)) + int'(width >= int'(settings.w1)) + int'(width >= int'(settings.w2));
    ac = int'(amplitude >= int'(settings.a0)) + int'(amplitude >= int'(settings.a1))
       + int'(amplitude >= int'(settings.a2));
    gc = int'(gap >= int'(settings.g0));
    q = 4 * ac + wc;
    qi = 8 * gc + 4 * int'(ac >= 2) + wc;
    costs.channel = pulse[1:0];
    costs.e_match = settings.match[q];
    costs.e_mismatch = settings.mismatch[q];
    costs.e_branch = settings.insert[qi];
    costs.e_stick = 8'(min2(255, int'(settings.insert[qi]) + int'(settings.stick)));
    costs.e_merge = settings.merge[q];
    return costs;
  endfunction

  // candidates
  function automatic logic [15:0] make_descriptor(input logic [1:0] kind, input logic [1:0] base,
                                                  input int position, input bit present);
    /*verilator no_inline_task*/
    logic [15:0] descriptor;
    descriptor = '0;
    descriptor[15:14] = kind;
    descriptor[13:12] = base;
    descriptor[11] = present;
    descriptor[5:0] = 6'(position);
    return descriptor;
  endfunction

  function automatic bases_t candidate_bases(input template_t template, input logic [15:0] descriptor);
    /*verilator no_inline_task*/
    bases_t bases;
    int p;
    logic [1:0] b;
    p = int'(descriptor[5:0]);
    b = descriptor[13:12];
    for (int j = -13; j <= 74; j++) begin
      case (descriptor[15:14])
        2'd1: bases[j+13] = (j == p) ? b : template[j+13];
        2'd2: begin
          if (j < p) bases[j+13] = template[j+13];
          else if (j == p) bases[j+13] = b;
          else bases[j+13] = template[j+12];
        end
        2'd3: bases[j+13] = (j < p) ? template[j+13] : template[j+14];
        default: bases[j+13] = template[j+13];
      endcase
    end
    return bases;
  endfunction

  // entry columns
  function automatic column_t start_column();
    /*verilator no_inline_task*/
    column_t column;
    for (int s = 0; s < 24; s++) begin
      column[s].a = 16'hFFFF;
      column[s].i = 16'hFFFF;
    end
    column[12].a = 16'd0;
    return column;
  endfunction

  function automatic int column_minimum(input column_t column);
    /*verilator no_inline_task*/
    int m;
    m = INF;
    for (int s = 0; s < 24; s++) m = min2(m, int'(column[s].a));
    return m;
  endfunction

  function automatic column_t renormalize(input column_t column);
    /*verilator no_inline_task*/
    column_t result;
    int m;
    m = column_minimum(column);
    for (int s = 0; s < 24; s++) begin
      result[s].a = (column[s].a == 16'hFFFF) ? 16'hFFFF : 16'(int'(column[s].a) - m);
      result[s].i = (column[s].i == 16'hFFFF) ? 16'hFFFF : 16'(int'(column[s].i) - m);
    end
    return result;
  endfunction

  // One window of one well as a plain row-by-column transitions. Row index r+1 holds row r
  // (row -1 at index 0) and column index j+13 holds column j. Cells that are never
  // written stay at 65,535, which is exactly the value outside the band.
  function automatic logic [15:0] score_window(input column_t entry, input window_rows_t rows,
                                               input bases_t bases, input trans_table_t transitions,
                                               output column_t exit_column);
    /*verilator no_inline_task*/
    int a_value [65][88];
    int i_value [65][88];
    int d_value [65][88];
    int best;

    for (int r = 0; r < 65; r++)
      for (int c = 0; c < 88; c++) begin
        a_value[r][c] = INF;
        i_value[r][c] = INF;
        d_value[r][c] = INF;
      end

    for (int s = 0; s < 24; s++) begin
      a_value[0][s] = int'(entry[s].a);
      i_value[0][s] = int'(entry[s].i);
    end

    for (int i = 0; i < 64; i++) begin
      for (int j = i - 12; j <= i + 11; j++) begin
        int r, c, x, em, ei, m, ins, del, g;
        logic [1:0] base, previous, channel;
        trans_costs_t t;
        r = i + 1;
        c = j + 13;
        base = bases[c];
        previous = bases[c-1];
        channel = rows[i].channel;
        x = 4 * int'(previous) + int'(base);
        t = transitions[x];
        em = (channel == base) ? int'(rows[i].e_match) : int'(rows[i].e_mismatch);
        ei = (channel == base) ? int'(rows[i].e_branch) : int'(rows[i].e_stick);

        m = sat(a_value[r-1][c-1] + int'(t.tm) + em);
        ins = sat(min2(a_value[r-1][c] + int'(t.tio), i_value[r-1][c] + int'(t.tie)) + ei);
        del = sat(min2(a_value[r][c-1] + int'(t.tdo), d_value[r][c-1] + int'(t.tde)));
        if (previous == base && base == channel && c >= 2)
          g = sat(a_value[r-1][c-2] + int'(t.tg) + int'(rows[i].e_merge));
        else
          g = INF;

        i_value[r][c] = ins;
        d_value[r][c] = del;
        a_value[r][c] = min2(min2(m, ins), min2(del, g));
      end
    end

    best = INF;
    for (int s = 0; s < 24; s++) begin
      exit_column[s].a = 16'(a_value[64][64+s]);
      exit_column[s].i = 16'(i_value[64][64+s]);
      best = min2(best, a_value[64][64+s]);
    end
    return 16'(best);
  endfunction

  // scores and ranking
  function automatic logic [15:0] candidate_score(input logic [15:0] score_a, input logic [15:0] score_b);
    /*verilator no_inline_task*/
    return 16'(sat(int'(score_a) + int'(score_b)));
  endfunction

  function automatic int winner(input score_set_t scores, input int count);
    /*verilator no_inline_task*/
    int best;
    best = 0;
    for (int c = 1; c < count; c++)
      if (scores[c] < scores[best]) best = c;
    return best;
  endfunction

  function automatic rank_t rank_candidates(input score_set_t scores, input int count);
    /*verilator no_inline_task*/
    rank_t order;
    bit taken [16];
    order = '0;
    for (int c = 0; c < 16; c++) taken[c] = 0;
    for (int r = 0; r < count; r++) begin
      int best;
      best = -1;
      for (int c = 0; c < count; c++)
        if (!taken[c] && (best < 0 || scores[c] < scores[best])) best = c;
      taken[best] = 1;
      order[r] = 4'(best);
    end
    return order;
  endfunction

  // record helpers
  function automatic logic [63:0] entry_values(input column_t entry, input int j);
    /*verilator no_inline_task*/
    logic [15:0] value [3];
    for (int k = 0; k < 3; k++) begin
      int s;
      s = j - k + 13;
      value[k] = (s >= 0 && s < 24) ? entry[s].a : 16'hFFFF;
    end
    return {value[2], value[1], ((j + 13 >= 0 && j + 13 < 24) ? entry[j+13].i : 16'hFFFF), value[0]};
  endfunction

  function automatic logic [15:0] column_info(input template_t template, input int column);
    /*verilator no_inline_task*/
    logic [7:0] quad;
    for (int k = 0; k < 4; k++) begin
      int index;
      index = column - 2 + k + 13;
      quad[2*k +: 2] = (index >= 0 && index < 89) ? template[index] : 2'd0;
    end
    return {quad, 7'(column + 13), 1'b1};
  endfunction

  function automatic logic [63:0] column_beat(input column_t column, input int m);
    /*verilator no_inline_task*/
    return {column[2*m+1], column[2*m]};
  endfunction

  // Beats 24 to 31 hold no slots and read as 0.
  function automatic logic [63:0] readback_beat(input column_t exit_a, input column_t exit_b, input int beat);
    /*verilator no_inline_task*/
    if (beat < 12) return column_beat(exit_a, beat);
    if (beat < 24) return column_beat(exit_b, beat - 12);
    return 64'd0;
  endfunction

  // Unwindowed band over several windows, held by diagonal offset d = j - i + 12
  // instead of by column, as a cross-check of score_window. The boundary output holds
  // row 64k+63 of every window k without renormalization.
  function automatic int score_long(input int windows, input long_rows_t rows, input long_bases_t bases,
                                    input trans_table_t transitions, input column_t entry,
                                    output boundary_t boundary);
    /*verilator no_inline_task*/
    int above_a [24];
    int above_i [24];
    int here_a [24];
    int here_i [24];
    int here_d [24];
    int best;

    for (int d = 0; d < 24; d++) begin
      above_a[d] = int'(entry[d].a);
      above_i[d] = int'(entry[d].i);
    end
    boundary = '0;
    best = INF;

    for (int i = 0; i < 64 * windows; i++) begin
      for (int d = 0; d < 24; d++) begin
        int j, x, em, ei, diagonal, up_a, up_i, left_a, left_d, skip, m, ins, del, g;
        logic [1:0] base, previous, channel;
        j = i + d - 12;
        base = bases[j+13];
        previous = bases[j+12];
        channel = rows[i].channel;
        x = 4 * int'(previous) + int'(base);

        // neighbours by diagonal offset
        diagonal = above_a[d];
        up_a = (d < 23) ? above_a[d+1] : INF;
        up_i = (d < 23) ? above_i[d+1] : INF;
        left_a = (d > 0) ? here_a[d-1] : INF;
        left_d = (d > 0) ? here_d[d-1] : INF;
        skip = (d > 0) ? above_a[d-1] : INF;

        if (channel == base) begin
          em = int'(rows[i].e_match);
          ei = int'(rows[i].e_branch);
        end else begin
          em = int'(rows[i].e_mismatch);
          ei = int'(rows[i].e_stick);
        end
        m = diagonal + int'(transitions[x].tm) + em;
        ins = min2(up_a + int'(transitions[x].tio), up_i + int'(transitions[x].tie)) + ei;
        del = min2(left_a + int'(transitions[x].tdo), left_d + int'(transitions[x].tde));
        g = (previous == base && base == channel) ? skip + int'(transitions[x].tg) + int'(rows[i].e_merge) : INF;

        here_i[d] = sat(ins);
        here_d[d] = sat(del);
        here_a[d] = sat(min2(min2(m, ins), min2(del, g)));
      end

      for (int d = 0; d < 24; d++) begin
        above_a[d] = here_a[d];
        above_i[d] = here_i[d];
      end

      if (i % 64 == 63) begin
        for (int d = 0; d < 24; d++) begin
          boundary[i/64][d].a = 16'(here_a[d]);
          boundary[i/64][d].i = 16'(here_i[d]);
        end
      end
    end

    for (int d = 0; d < 24; d++) best = min2(best, above_a[d]);
    return best;
  endfunction

  // Chained windows with renormalization against the unwindowed band. A long value below
  // 65,535 must equal the window value plus the constants removed so far, and a saturated
  // long value must be matched by a window value that reaches 65,535 with those constants.
  // Each side takes its own rows, so that the comparison can be shown to fail.
  function automatic int compare_chain(input int windows, input long_rows_t window_side,
                                       input long_rows_t long_side, input long_bases_t bases,
                                       input trans_table_t transitions, input column_t entry);
    /*verilator no_inline_task*/
    boundary_t boundary;
    column_t window_entry, window_exit;
    int offset, errors, long_best, chained;
    logic [15:0] score;

    long_best = score_long(windows, long_side, bases, transitions, entry, boundary);
    window_entry = entry;
    offset = 0;
    errors = 0;
    for (int k = 0; k < windows; k++) begin
      window_rows_t window_rows;
      bases_t window_bases;
      for (int i = 0; i < 64; i++) window_rows[i] = window_side[64*k+i];
      for (int c = 0; c < 88; c++) window_bases[c] = bases[64*k+c];
      score = score_window(window_entry, window_rows, window_bases, transitions, window_exit);
      for (int s = 0; s < 24; s++) begin
        int window_a, window_i, long_a, long_i;
        window_a = int'(window_exit[s].a);
        window_i = int'(window_exit[s].i);
        long_a = int'(boundary[k][s].a);
        long_i = int'(boundary[k][s].i);
        if (long_a < INF ? (window_a + offset != long_a) : (window_a < INF && window_a + offset < INF))
          errors++;
        if (long_i < INF ? (window_i + offset != long_i) : (window_i < INF && window_i + offset < INF))
          errors++;
      end
      chained = (score == 16'hFFFF) ? INF : sat(int'(score) + offset);
      if (k == windows - 1 && chained != long_best) errors++;
      offset += column_minimum(window_exit);
      window_entry = renormalize(window_exit);
    end
    return errors;
  endfunction

  function automatic int check_chain(input int windows, input long_rows_t rows, input long_bases_t bases,
                                     input trans_table_t transitions, input column_t entry);
    /*verilator no_inline_task*/
    return compare_chain(windows, rows, rows, bases, transitions, entry);
  endfunction

endpackage
