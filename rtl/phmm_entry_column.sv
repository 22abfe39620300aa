// Entry-column unit: the two entry SRAMs, the prefetch of a pair's entry
// columns, the entry stream and the write-back of a winner's exit columns.
// A prefetch shifts the three words of each well straight from the SRAM into
// a held register and folds every word into a running minimum of its A
// values. We renormalize on the stream side, where only the four values of a
// record pass, instead of rewriting all 48 held values. A write-back gathers
// four read-back beats into one SRAM word and writes it in the next cycle,
// ahead of any prefetch read.
module phmm_entry_column
  import phmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pf_valid,
  input  logic [4:0]  pf_pair,
  input  logic        pf_start,
  output logic        pf_busy,
  output logic        pf_ready,
  output logic        pf_start_used,
  output logic        entry_missing,

  input  logic        invalidate_valid,
  input  logic [4:0]  invalidate_pair,

  input  logic        st_well,
  input  logic [4:0]  st_slot,
  output logic [15:0] st_a0,
  output logic [15:0] st_i0,
  output logic [15:0] st_a1,
  output logic [15:0] st_a2,

  input  logic        wb_start,
  input  logic [4:0]  wb_pair,
  input  logic        wb_beat_valid,
  input  logic [63:0] wb_beat,
  output logic        wb_busy
);

  localparam int WORDS = 3;
  localparam int WORD_W = 256;
  localparam int START_SLOT = COLUMN_OFFSET - 1;

  function automatic logic [5:0] pair_base(logic [4:0] pair);
    return {pair, 1'b0} + {1'b0, pair};
  endfunction

  function automatic logic [15:0] lower(logic [15:0] left, logic [15:0] right);
    return (right < left) ? right : left;
  endfunction

  // SRAM ports
  logic [1:0]             ram_ce;
  logic [1:0]             ram_we;
  logic [1:0][5:0]        ram_addr;
  logic [1:0][WORD_W-1:0] ram_rdata;
  logic [WORD_W-1:0]      wb_word;

  phmm_ram_entry u_entry_ram_0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(wb_word),
    .rdata(ram_rdata[0])
  );

  phmm_ram_entry u_entry_ram_1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(wb_word),
    .rdata(ram_rdata[1])
  );

  // write-back control
  logic [WELL_PAIRS-1:0] entry_valid;
  logic                  wb_active;
  logic                  wb_last;
  logic [4:0]            wb_pair_q;
  logic [4:0]            wb_count;
  logic                  beat_take;
  logic                  word_done;
  logic                  write_well;
  logic [1:0]            write_word;
  logic [5:0]            write_addr;

  assign beat_take = wb_beat_valid & wb_active & ~wb_last;
  assign word_done = beat_take & (wb_count[1:0] == 2'd3);
  assign write_well = wb_count >= 5'd12;
  assign write_word = write_well ? 2'((wb_count - 5'd12) >> 2) : wb_count[3:2];
  assign write_addr = pair_base(wb_pair_q) + {4'd0, write_word};
  assign wb_busy = wb_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_active <= 1'b0;
      wb_last <= 1'b0;
      wb_count <= '0;
    end else if (wb_start) begin
      wb_active <= 1'b1;
      wb_last <= 1'b0;
      wb_count <= '0;
    end else if (wb_last) begin
      wb_active <= 1'b0;
      wb_last <= 1'b0;
    end else if (beat_take) begin
      wb_count <= wb_count + 5'd1;
      wb_last <= wb_count == 5'd23;
    end
  end

  // entry-valid bits: set by a finished write-back, cleared by a discarded job
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (wb_last && !wb_start) begin
        entry_valid[wb_pair_q] <= 1'b1;
      end
      if (invalidate_valid) begin
        entry_valid[invalidate_pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_pair_q <= wb_pair;
    end
  end

  // write-back word, one gated quarter per beat
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic        quarter_enable;
    logic        quarter_clk;
    logic [63:0] quarter;

    assign quarter_enable = beat_take & (wb_count[1:0] == 2'(q));

    phmm_clock_gate u_gate_quarter (
      .clk(clk),
      .enable(quarter_enable),
      .test_enable(scan_en),
      .gated_clk(quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter <= wb_beat;
    end

    assign wb_word[64 * q +: 64] = quarter;
  end

  // prefetch control
  typedef enum logic [1:0] {
    PF_IDLE,
    PF_CHECK,
    PF_READ,
    PF_FOLD
  } prefetch_state_t;

  prefetch_state_t pf_state;
  logic [4:0]      pf_pair_q;
  logic            pf_start_q;
  logic [1:0]      read_count;
  logic [5:0]      read_addr;
  logic [1:0]      fold_count;
  logic            pf_blocked;
  logic            pf_restart;
  logic            use_start;
  logic            read_issue;
  logic            fold_valid;
  logic            merge_valid;

  // A write-back of the prefetched pair that starts after the prefetch has
  // begun, or after it has ended, sends the prefetch back to wait for it, so
  // the held columns are always the latest ones written. A held start column
  // that was asked for by pf_start is kept.
  logic wb_start_same;

  assign wb_start_same = wb_start & (wb_pair == pf_pair_q);
  assign pf_blocked = (wb_active & (wb_pair_q == pf_pair_q)) | wb_start_same;
  assign pf_restart = wb_start_same & ((pf_state == PF_READ) | (pf_state == PF_FOLD) | (pf_ready & ~pf_start_q));
  assign use_start = pf_start_q | ~entry_valid[pf_pair_q];
  assign read_issue = (pf_state == PF_READ) & ~word_done & ~pf_restart & ~pf_valid;
  assign pf_busy = pf_state != PF_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_state <= PF_IDLE;
      pf_ready <= 1'b0;
      pf_start_used <= 1'b0;
      entry_missing <= 1'b0;
    end else begin
      entry_missing <= 1'b0;
      if (pf_valid) begin
        pf_state <= PF_CHECK;
        pf_ready <= 1'b0;
      end else begin
        case (pf_state)
          PF_CHECK: begin
            if (!pf_blocked) begin
              pf_start_used <= use_start;
              if (use_start) begin
                entry_missing <= ~pf_start_q;
                pf_ready <= 1'b1;
                pf_state <= PF_IDLE;
              end else begin
                pf_state <= PF_READ;
              end
            end
          end
          PF_IDLE: begin
            if (pf_restart) begin
              pf_ready <= 1'b0;
              pf_state <= PF_CHECK;
            end
          end
          PF_READ: begin
            if (pf_restart) begin
              pf_state <= PF_CHECK;
            end else if (read_issue && read_count == 2'd2) begin
              pf_state <= PF_FOLD;
            end
          end
          PF_FOLD: begin
            if (pf_restart) begin
              pf_state <= PF_CHECK;
            end else if (merge_valid && fold_count == 2'd2) begin
              pf_ready <= 1'b1;
              pf_state <= PF_IDLE;
            end
          end
          default: begin
            pf_state <= PF_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid) begin
      pf_pair_q <= pf_pair;
      pf_start_q <= pf_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_state == PF_CHECK) begin
      read_count <= '0;
      read_addr <= pair_base(pf_pair_q);
    end else if (read_issue) begin
      read_count <= read_count + 2'd1;
      read_addr <= read_addr + 6'd1;
    end
  end

  // SRAM port registers
  // Both SRAMs read in the same cycle, and only in a cycle without a write,
  // so the two wells' words arrive together.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        ram_ce[w] <= (word_done & (write_well == w[0])) | read_issue;
        ram_we[w] <= word_done & (write_well == w[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      ram_addr[w] <= word_done ? write_addr : read_addr;
    end
  end

  // read pipeline: SRAM cycle, capture, two fold stages
  logic read_cycle;
  logic load;
  logic captured;

  always_ff @(posedge clk) begin
    if (rst || pf_valid || pf_restart) begin
      read_cycle <= 1'b0;
      load <= 1'b0;
      captured <= 1'b0;
      fold_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_cycle <= read_issue;
      load <= read_cycle;
      captured <= load;
      fold_valid <= captured;
      merge_valid <= fold_valid;
    end
  end

  // held columns
  // The SRAM output goes into word 2 of the well with no logic in between,
  // and the older words move down, so three reads leave word k in held[w][k].
  logic [1:0][WORDS-1:0][WORD_W-1:0] held;

  for (genvar w = 0; w < 2; w++) begin : g_held
    logic                         held_clk;
    logic [WORDS-1:0][WORD_W-1:0] words;

    phmm_clock_gate u_gate_held (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      words[2] <= ram_rdata[w];
      words[1] <= words[2];
      words[0] <= words[1];
    end

    assign held[w] = words;
  end

  // running minimum of A
  logic [1:0][1:0][15:0] fold_pair;
  logic [1:0][15:0]      fold_word;
  logic [1:0][15:0]      well_min;

  for (genvar w = 0; w < 2; w++) begin : g_fold
    logic [7:0][15:0] word_a;
    logic [3:0][15:0] level_1;
    logic [1:0][15:0] level_2;

    for (genvar s = 0; s < 8; s++) begin : g_a
      assign word_a[s] = held[w][2][32 * s +: 16];
    end

    for (genvar n = 0; n < 4; n++) begin : g_level_1
      assign level_1[n] = lower(word_a[2 * n], word_a[2 * n + 1]);
    end

    assign level_2[0] = lower(level_1[0], level_1[1]);
    assign level_2[1] = lower(level_1[2], level_1[3]);

    always_ff @(posedge clk) begin
      if (captured) begin
        fold_pair[w] <= level_2;
      end
    end

    always_ff @(posedge clk) begin
      if (fold_valid) begin
        fold_word[w] <= lower(fold_pair[w][0], fold_pair[w][1]);
      end
    end

    always_ff @(posedge clk) begin
      if (pf_state == PF_CHECK) begin
        well_min[w] <= INFINITE;
      end else if (merge_valid) begin
        well_min[w] <= lower(well_min[w], fold_word[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_state == PF_CHECK) begin
      fold_count <= '0;
    end else if (merge_valid) begin
      fold_count <= fold_count + 2'd1;
    end
  end

  // entry stream
  // st_slot = j + 12 for the cell on row 0 at column j, and entry slot j + 13
  // holds column j, so A0 and I0 come from slot st_slot + 1, A1 from st_slot
  // and A2 from st_slot - 1. The scheduler gives the well and slot a cycle
  // ahead, and we decode both into a one-hot select here, so that the look-up
  // cycle holds only the AND-OR, the renormalization and the output register.
  logic [1:0][SLOTS:0]    slot_hit_q;
  logic                   well_q;
  logic                   up_inside_q;
  logic                   mid_inside_q;
  logic                   down_inside_q;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int v = 0; v <= SLOTS; v++) begin
        slot_hit_q[w][v] <= st_well == w[0] && st_slot == 5'(v);
      end
    end
    well_q <= st_well;
    up_inside_q <= st_slot < 5'(SLOTS - 1);
    mid_inside_q <= st_slot < 5'(SLOTS);
    down_inside_q <= st_slot != 5'd0 && st_slot <= 5'(SLOTS);
  end

  logic [1:0][SLOTS-1:0][15:0] well_a;
  logic [1:0][SLOTS-1:0][15:0] well_i;
  logic [15:0]                 minimum;

  for (genvar w = 0; w < 2; w++) begin : g_well
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign well_a[w][s] = held[w][s / 8][32 * (s % 8) +: 16];
      assign well_i[w][s] = held[w][s / 8][32 * (s % 8) + 16 +: 16];
    end
  end

  assign minimum = well_min[well_q];

  logic [15:0] raw_a0;
  logic [15:0] raw_i0;
  logic [15:0] raw_a1;
  logic [15:0] raw_a2;

  always_comb begin
    raw_a0 = up_inside_q ? '0 : INFINITE;
    raw_i0 = up_inside_q ? '0 : INFINITE;
    raw_a1 = mid_inside_q ? '0 : INFINITE;
    raw_a2 = down_inside_q ? '0 : INFINITE;
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s > 0) begin
          raw_a0 |= {16{slot_hit_q[w][s - 1]}} & well_a[w][s];
          raw_i0 |= {16{slot_hit_q[w][s - 1]}} & well_i[w][s];
        end
        raw_a1 |= {16{slot_hit_q[w][s]}} & well_a[w][s];
        raw_a2 |= {16{slot_hit_q[w][s + 1]}} & well_a[w][s];
      end
    end
  end

  function automatic logic [15:0] renormalize(logic [15:0] value, logic [15:0] base);
    return (value == INFINITE) ? INFINITE : value - base;
  endfunction

  // start column: A = 0 in entry slot 12, 65,535 everywhere else
  logic start_a0;
  logic start_a1;
  logic start_a2;

  assign start_a0 = slot_hit_q[0][START_SLOT - 1] | slot_hit_q[1][START_SLOT - 1];
  assign start_a1 = slot_hit_q[0][START_SLOT] | slot_hit_q[1][START_SLOT];
  assign start_a2 = slot_hit_q[0][START_SLOT + 1] | slot_hit_q[1][START_SLOT + 1];

  always_ff @(posedge clk) begin
    st_a0 <= pf_start_used ? (start_a0 ? 16'd0 : INFINITE) : renormalize(raw_a0, minimum);
    st_i0 <= pf_start_used ? INFINITE : renormalize(raw_i0, minimum);
    st_a1 <= pf_start_used ? (start_a1 ? 16'd0 : INFINITE) : renormalize(raw_a1, minimum);
    st_a2 <= pf_start_used ? (start_a2 ? 16'd0 : INFINITE) : renormalize(raw_a2, minimum);
  end

  // interface rules
  a_wb_start_idle: assert property (@(posedge clk) disable iff (rst)
    wb_start |-> !wb_active);
  a_wb_beat_active: assert property (@(posedge clk) disable iff (rst)
    wb_beat_valid |-> (wb_active && !wb_last));

endmodule
