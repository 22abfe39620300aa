// Window scheduler. We match the oldest candidate set with the two oldest
// windows by job tag, discard whichever side is older when the tags differ,
// and keep up to two jobs in the band, one slot per job parity, from
// the prefill until the winner has been read back and written. Each cycle one
// record is decided into control flops (a step of well A or B, a table write
// or an empty record), and phmm_record_build selects it into the edge-0
// register two cycles later.
module phmm_scheduler
  import phmm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // candidate buffer
  input  logic               cand_head_valid,
  input  logic               cand_head,
  output logic               cand_take,
  output logic [1:0]         cand_release,
  input  logic [1:0][4:0]    cand_pair,
  input  logic [1:0][4:0]    cand_count,
  input  logic [1:0]         cand_first,
  input  logic [1:0][7:0]    cand_tag,
  input  logic [1:0][177:0]  cand_template,
  input  logic [1:0][255:0]  cand_desc,

  // pulse ring
  input  logic [5:0]         ring_done,
  input  logic [5:0]         ring_released,
  output logic [4:0]         look_window,
  input  logic [5:0]         look_well_first,
  input  logic [5:0]         look_well_second,
  input  logic [7:0]         look_tag_first,
  input  logic [7:0]         look_tag_second,
  output logic               ring_read_valid,
  output logic [4:0]         ring_read_window,
  output logic [4:0]         ring_read_beat,
  input  logic               ring_data_valid,
  input  logic [63:0]        ring_data,
  output logic               ring_release,
  output logic [1:0]         ring_drop,

  // pulse-cost stage
  output logic               cost_load,
  output logic               cost_in_valid,
  output logic [31:0]        cost_in_record,
  input  logic               cost_out_valid,
  input  logic [41:0]        cost_out_costs,

  // entry-column unit
  output logic               pf_valid,
  output logic [4:0]         pf_pair,
  output logic               pf_start,
  input  logic               pf_busy,
  input  logic               pf_ready,
  input  logic               pf_start_used,
  input  logic               entry_missing,
  output logic               invalidate_valid,
  output logic [4:0]         invalidate_pair,
  output logic               st_well,
  output logic [4:0]         st_slot,
  input  logic [15:0]        st_a0,
  input  logic [15:0]        st_i0,
  input  logic [15:0]        st_a1,
  input  logic [15:0]        st_a2,
  output logic               wb_start,
  output logic [4:0]         wb_pair,
  input  logic               wb_busy,
  input  logic               wb_beat_valid,

  // result stage
  output logic               job_push,
  output logic [4:0]         job_pair,
  output logic [4:0]         job_count,
  output logic               job_start_used,
  output logic               job_error,
  input  logic               winner_valid,
  input  logic [3:0]         winner_index,
  input  logic               room,

  // configuration
  input  logic [767:0]       cfg_trans,
  input  logic               apply_request,
  output logic               apply_done,
  output logic               core_ready,
  input  logic               pulse_header_error,
  input  logic               cand_header_error,
  output logic [3:0]         error_event,

  // spine
  output logic [3:0]         rec_op,
  output logic               rec_stall,
  output logic [319:0]       rec_data,
  output logic               tile_rst
);

  // Slot steps are the job step plus 24, so the prefill starts at 0.
  localparam logic [7:0] STEP_FIRST = 8'd24;
  localparam logic [7:0] STEP_ENTRY_LAST = 8'd47;
  localparam logic [7:0] STEP_NEXT_PREFILL = 8'd128;
  localparam logic [7:0] STEP_EXIT_FIRST = 8'd150;
  localparam logic [7:0] STEP_COLUMN_LAST = 8'd172;
  localparam logic [7:0] STEP_LAST = 8'd173;

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_BAND = 3'd1;
  localparam logic [2:0] SLOT_WINNER = 3'd2;
  localparam logic [2:0] SLOT_READ = 3'd3;
  localparam logic [2:0] SLOT_WRITE = 3'd4;

  localparam logic [1:0] PF_NONE = 2'd0;
  localparam logic [1:0] PF_WAIT = 2'd1;
  localparam logic [1:0] PF_READY = 2'd2;

  localparam logic [2:0] APPLY_RELOAD = 3'd0;
  localparam logic [2:0] APPLY_RUN = 3'd1;
  localparam logic [2:0] APPLY_DRAIN = 3'd2;
  localparam logic [2:0] APPLY_TABLE = 3'd3;
  localparam logic [2:0] APPLY_LOAD = 3'd4;
  localparam logic [2:0] APPLY_HOLD = 3'd5;

  // job slots, indexed by job parity
  logic [1:0][2:0] slot_state_q;
  logic [1:0][7:0] slot_step_q;
  logic [1:0][6:0] slot_column_q;
  logic [1:0][10:0] slot_group_select_q;
  logic [1:0]      slot_entry_q;
  logic [1:0][4:0] slot_pair_q;
  logic [1:0]      slot_pushed_q;
  logic            newest_q;
  logic            next_parity_q;
  logic            phase_q;
  logic            kind_q;

  // next job
  logic            next_valid_q;
  logic            next_entry_q;
  logic [4:0]      next_pair_q;
  logic [4:0]      next_window_q;
  logic            desc_sent_q;
  logic            desc_half_q;
  logic [1:0]      pf_state_q;
  logic [1:0]      pf_timer_q;

  // read-back and write-back
  logic [3:0]      read_tile_q;
  logic [4:0]      read_beat_q;
  logic [4:0]      wb_pair_q;
  logic [4:0]      wb_beats_q;
  logic [1:0]      wb_settle_q;

  // configuration apply
  logic [2:0]      apply_state_q;
  logic [1:0]      table_beat_q;
  logic [3:0]      apply_timer_q;
  logic            core_ready_q;

  // matching
  logic [5:0]      claim_q;
  logic            match_good_q;
  logic            match_bad_q;
  logic            match_drop_q;
  logic [1:0]      drop_count_q;

  // row queues
  logic [41:0]     row_a;
  logic [41:0]     row_b;
  logic [2:0]      count_a;
  logic [2:0]      count_b;
  logic            pop_a;
  logic            pop_b;
  logic            fetch_release;

  // slot flags
  logic [1:0] band;
  logic [1:0] rows;
  logic [1:0] entry_use;
  logic [1:0] entry_held;
  logic [1:0] column_step;
  logic [1:0] first_step;
  logic [1:0] last_step;
  logic [1:0] pair_busy;
  logic       older;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      band[p] = slot_state_q[p] == SLOT_BAND;
      rows[p] = band[p] && slot_step_q[p] >= STEP_FIRST && slot_step_q[p] <= STEP_EXIT_FIRST;
      entry_use[p] = band[p] && slot_step_q[p] >= STEP_FIRST && slot_step_q[p] <= STEP_ENTRY_LAST;
      entry_held[p] = band[p] && slot_step_q[p] <= STEP_ENTRY_LAST;
      column_step[p] = band[p] && slot_step_q[p] <= STEP_COLUMN_LAST;
      first_step[p] = band[p] && slot_step_q[p] == STEP_FIRST;
      last_step[p] = band[p] && slot_step_q[p] == STEP_LAST;
      pair_busy[p] = slot_state_q[p] != SLOT_IDLE && slot_pair_q[p] == next_pair_q;
    end
  end

  assign older = ~newest_q;

  // step decision
  logic down;
  logic rows_ok;
  logic readback_wait;
  logic exit_block;
  logic first_block;
  logic newest_ok;
  logic table_now;
  logic start_ok;
  logic step_a;
  logic start;
  logic unpushed;
  logic discard;
  logic drop_window;

  assign down = ~kind_q;
  assign rows_ok = !(down && |rows) || (count_a != 3'd0 && count_b != 3'd0);
  assign readback_wait = slot_state_q[older] == SLOT_WINNER || slot_state_q[older] == SLOT_READ;

  // A job's step 126 overwrites the exit buffer that the job before it is read back from.
  assign exit_block = band[newest_q] && slot_step_q[newest_q] == STEP_EXIT_FIRST && readback_wait;

  // The result stage counts a push in room only from the cycle after
  // job_push, so while a push is on its way every decision sees no room.
  // Two pushes decided on one reading of room would overfill it.
  logic room_free;

  assign room_free = room && !job_push;
  assign first_block = |first_step && !room_free;
  assign newest_ok = !band[newest_q] || slot_step_q[newest_q] >= STEP_NEXT_PREFILL;
  assign table_now = apply_state_q == APPLY_TABLE;

  assign start_ok = down && apply_state_q == APPLY_RUN && next_valid_q && desc_sent_q
                    && pf_state_q == PF_READY && slot_state_q[next_parity_q] == SLOT_IDLE
                    && newest_ok && room_free;

  assign step_a = !phase_q && !table_now && rows_ok && !exit_block && !first_block
                  && (|band || start_ok);
  assign start = step_a && start_ok;
  assign unpushed = |(band & ~slot_pushed_q);

  // descriptors and read-back ride on every record but table writes
  logic desc_go;
  logic read_go;

  assign desc_go = next_valid_q && !desc_sent_q && slot_state_q[next_parity_q] == SLOT_IDLE && !table_now;
  assign read_go = (slot_state_q[0] == SLOT_READ || slot_state_q[1] == SLOT_READ)
                   && slot_state_q[0] != SLOT_WRITE && slot_state_q[1] != SLOT_WRITE && !table_now;

  // Column bases are looked up in two stages, a group of eight columns by a
  // one-hot select and then the column. The slot column, ceil(step/2),
  // changes at the end of a down step and is sent with the next down step, at
  // least three cycles later, which is just the depth of the look-up.
  logic [1:0][23:0] slot_group_q;
  logic [1:0][2:0]  slot_offset_q;
  logic [1:0][7:0]  slot_bases_q;
  logic [7:2]       next_bases_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0][23:0] choice;
      for (int e = 0; e < 2; e++) begin
        logic [183:0] bases;
        bases = {4'd0, cand_template[e], 2'b00};
        choice[e] = '0;
        for (int g = 0; g < 11; g++) begin
          choice[e] = choice[e] | ({24{slot_group_select_q[p][g]}} & bases[16 * g +: 24]);
        end
      end
      slot_group_q[p] <= choice[slot_entry_q[p]];
      slot_offset_q[p] <= slot_column_q[p][2:0];
      slot_bases_q[p] <= slot_group_q[p][2 * slot_offset_q[p] +: 8];
    end
    next_bases_q <= cand_template[next_entry_q][5:0];
  end

  // control flops of the next record
  logic [3:0]      ctl_op;
  logic            ctl_well;
  logic            ctl_kind;
  logic            ctl_row_valid;
  logic            ctl_row_parity;
  logic            ctl_row_first;
  logic            ctl_row_last;
  logic            ctl_entry_valid;
  logic [1:0]      ctl_column_valid;
  logic [1:0][6:0] ctl_column_index;
  logic [1:0][7:0] ctl_column_bases;
  logic            ctl_desc_valid;
  logic            ctl_desc_parity;
  logic            ctl_desc_half;
  logic            ctl_desc_entry;
  logic            ctl_read_valid;
  logic [3:0]      ctl_read_tile;
  logic [4:0]      ctl_read_beat;
  logic [1:0]      ctl_table_beat;

  logic            row_slot;
  logic            entry_slot;
  logic [4:0]      entry_step;

  assign row_slot = rows[1];
  assign entry_slot = entry_use[1];
  assign entry_step = 5'(slot_step_q[entry_slot] - STEP_FIRST);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_op <= OP_IDLE;
      ctl_row_valid <= 1'b0;
      ctl_entry_valid <= 1'b0;
      ctl_column_valid <= '0;
      ctl_desc_valid <= 1'b0;
      ctl_read_valid <= 1'b0;
    end else begin
      ctl_op <= table_now ? OP_TABLE : ((step_a || phase_q) ? OP_STEP : OP_IDLE);
      ctl_row_valid <= down && |rows;
      ctl_entry_valid <= |entry_use;
      for (int p = 0; p < 2; p++) begin
        ctl_column_valid[p] <= !phase_q && down && (column_step[p] || (start && next_parity_q == p[0]));
      end
      ctl_desc_valid <= desc_go;
      ctl_read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    ctl_well <= phase_q;
    ctl_kind <= kind_q;
    ctl_row_parity <= row_slot;
    ctl_row_first <= slot_step_q[row_slot] == STEP_FIRST;
    ctl_row_last <= slot_step_q[row_slot] == STEP_EXIT_FIRST;
    for (int p = 0; p < 2; p++) begin
      if (start && next_parity_q == p[0]) begin
        ctl_column_index[p] <= 7'd1;
        ctl_column_bases[p] <= {next_bases_q, 2'b00};
      end else begin
        ctl_column_index[p] <= slot_step_q[p][7:1] + 7'd1;
        ctl_column_bases[p] <= slot_bases_q[p];
      end
    end
    ctl_desc_parity <= next_parity_q;
    ctl_desc_half <= desc_half_q;
    ctl_desc_entry <= next_entry_q;
    ctl_read_tile <= read_tile_q;
    ctl_read_beat <= read_beat_q;
    ctl_table_beat <= table_beat_q;
  end

  // The entry-column unit registers the slot and the looked-up values
  // itself, so it is asked a cycle ahead of the control flops.
  assign st_well = phase_q;
  assign st_slot = entry_step;

  // step stream and job slots
  logic       winner_slot;
  logic       wb_done;
  logic       read_last;

  assign winner_slot = slot_state_q[older] == SLOT_WINNER ? older : newest_q;
  assign read_last = read_go && read_beat_q == 5'd23;
  assign wb_done = wb_beats_q == 5'd24 && wb_settle_q == 2'd3 && !wb_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state_q <= {SLOT_IDLE, SLOT_IDLE};
      slot_step_q <= '0;
      slot_pushed_q <= '0;
      newest_q <= 1'b1;
      next_parity_q <= 1'b0;
      phase_q <= 1'b0;
      kind_q <= 1'b0;
      cand_release <= '0;
    end else begin
      cand_release <= '0;
      if (discard) begin
        cand_release[cand_head] <= 1'b1;
      end
      if (step_a) begin
        phase_q <= 1'b1;
      end
      if (phase_q) begin
        phase_q <= 1'b0;
        kind_q <= ~kind_q;
      end
      if (start) begin
        newest_q <= next_parity_q;
        next_parity_q <= ~next_parity_q;
      end
      for (int p = 0; p < 2; p++) begin
        case (slot_state_q[p])
          SLOT_IDLE: begin
            if (start && next_parity_q == p[0]) begin
              slot_state_q[p] <= SLOT_BAND;
              slot_step_q[p] <= '0;
              slot_column_q[p] <= '0;
              slot_group_select_q[p] <= 11'd1;
              slot_entry_q[p] <= next_entry_q;
              slot_pair_q[p] <= next_pair_q;
              slot_pushed_q[p] <= 1'b0;
            end
          end
          SLOT_BAND: begin
            if (step_a && first_step[p]) begin
              slot_pushed_q[p] <= 1'b1;
            end
            if (phase_q) begin
              if (last_step[p]) begin
                slot_state_q[p] <= SLOT_WINNER;
                cand_release[slot_entry_q[p]] <= 1'b1;
              end else begin
                slot_step_q[p] <= slot_step_q[p] + 8'd1;
                slot_column_q[p] <= slot_column_q[p] + {6'd0, ~slot_step_q[p][0]};
                if (!slot_step_q[p][0] && slot_column_q[p][2:0] == 3'd7) begin
                  slot_group_select_q[p] <= {slot_group_select_q[p][9:0], 1'b0};
                end
              end
            end
          end
          SLOT_WINNER: begin
            if (winner_valid && winner_slot == p[0]) begin
              slot_state_q[p] <= SLOT_READ;
            end
          end
          SLOT_READ: begin
            if (read_last) begin
              slot_state_q[p] <= SLOT_WRITE;
            end
          end
          SLOT_WRITE: begin
            if (wb_done) begin
              slot_state_q[p] <= SLOT_IDLE;
            end
          end
          default: slot_state_q[p] <= SLOT_IDLE;
        endcase
      end
    end
  end

  // read-back of the winner, then its write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat_q <= '0;
      wb_beats_q <= '0;
      wb_settle_q <= '0;
      wb_start <= 1'b0;
    end else begin
      wb_start <= read_go && read_beat_q == 5'd0;
      if (winner_valid && slot_state_q[winner_slot] == SLOT_WINNER) begin
        read_tile_q <= winner_index;
        read_beat_q <= '0;
        wb_pair_q <= slot_pair_q[winner_slot];
      end else if (read_go) begin
        read_beat_q <= read_beat_q + 5'd1;
      end
      if (wb_start) begin
        wb_beats_q <= '0;
        wb_settle_q <= '0;
      end else if (wb_beat_valid && wb_beats_q != 5'd24) begin
        wb_beats_q <= wb_beats_q + 5'd1;
      end else if (wb_beats_q == 5'd24 && wb_settle_q != 2'd3) begin
        wb_settle_q <= wb_settle_q + 2'd1;
      end
    end
  end

  assign wb_pair = wb_pair_q;

  // candidate matching
  logic [5:0] windows_waiting;
  logic [4:0] head_pair;
  logic [7:0] head_tag;
  logic [7:0] tag_distance;
  logic       match_free;
  logic       same_tag;
  logic       window_late;
  logic       first_fits;
  logic       second_here;
  logic       second_same;
  logic       match_fits;
  logic       match_wait;
  logic [1:0] tag_windows;
  logic [1:0] head_held;
  logic       match_take;
  logic       match_act;

  assign head_pair = cand_pair[cand_head];
  assign head_tag = cand_tag[cand_head];
  assign windows_waiting = ring_done - claim_q;
  assign match_free = !next_valid_q && cand_head_valid && windows_waiting != 6'd0 && core_ready_q;
  assign look_window = claim_q[4:0];

  // Tags wrap at 256. A distance of 1 to 127 means the set's windows were
  // lost, and 128 to 255 that the oldest window has no set.
  assign tag_distance = look_tag_first - head_tag;
  assign same_tag = tag_distance == 8'd0;
  assign window_late = tag_distance[7];
  assign first_fits = look_well_first == {head_pair, 1'b0};
  assign second_here = windows_waiting >= 6'd2;
  assign second_same = second_here && look_tag_second == head_tag;
  assign match_fits = same_tag && first_fits && second_same && look_well_second == {head_pair, 1'b1};
  assign match_wait = same_tag && first_fits && !second_here;
  assign tag_windows = !same_tag ? 2'd0 : (second_same ? 2'd2 : 2'd1);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_held[p] = slot_state_q[p] != SLOT_IDLE && slot_pair_q[p] == head_pair;
    end
  end

  // A discarded set clears its pair's entry-valid bit, so it waits until no
  // earlier job of the pair is left to write back and set the bit again.
  // Discarded windows wait until they are the oldest in the ring, so that the
  // ring still frees windows in order.
  assign discard = match_bad_q && room_free && !unpushed && !(|head_held)
                   && (drop_count_q == 2'd0 || ring_released == claim_q);
  assign drop_window = match_drop_q && ring_released == claim_q;
  assign match_take = match_good_q || discard;
  assign match_act = match_take || drop_window;
  assign cand_take = match_take;
  assign ring_drop = (discard || drop_window) ? drop_count_q : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= '0;
      match_good_q <= 1'b0;
      match_bad_q <= 1'b0;
      match_drop_q <= 1'b0;
      drop_count_q <= '0;
      next_valid_q <= 1'b0;
    end else begin
      match_good_q <= match_free && match_fits && !match_act;
      match_bad_q <= match_free && !window_late && !match_fits && !match_wait && !match_act;
      match_drop_q <= match_free && window_late && !match_act;
      drop_count_q <= window_late ? 2'd1 : tag_windows;
      if (match_good_q) begin
        claim_q <= claim_q + 6'd2;
      end else if (discard || drop_window) begin
        claim_q <= claim_q + {4'd0, drop_count_q};
      end
      if (match_good_q) begin
        next_valid_q <= 1'b1;
      end else if (start) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // entry-valid clear of a discarded job
  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_valid <= 1'b0;
    end else begin
      invalidate_valid <= discard;
    end
  end

  always_ff @(posedge clk) begin
    if (discard) begin
      invalidate_pair <= head_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (match_good_q) begin
      next_entry_q <= cand_head;
      next_pair_q <= head_pair;
      next_window_q <= claim_q[4:0];
    end
  end

  // descriptors of the next job
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_sent_q <= 1'b0;
      desc_half_q <= 1'b0;
    end else if (start) begin
      desc_sent_q <= 1'b0;
      desc_half_q <= 1'b0;
    end else if (desc_go) begin
      desc_half_q <= ~desc_half_q;
      desc_sent_q <= desc_half_q;
    end
  end

  // entry prefetch of the next job
  logic pf_go;

  assign pf_go = next_valid_q && pf_state_q == PF_NONE && !(|entry_held) && !(|pair_busy) && !pf_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_state_q <= PF_NONE;
      pf_timer_q <= '0;
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= pf_go;
      if (start) begin
        pf_state_q <= PF_NONE;
      end else if (pf_go) begin
        pf_state_q <= PF_WAIT;
        pf_timer_q <= '0;
      end else if (pf_state_q == PF_WAIT) begin
        if (pf_timer_q != 2'd3) begin
          pf_timer_q <= pf_timer_q + 2'd1;
        end else if (pf_ready) begin
          pf_state_q <= PF_READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_go) begin
      pf_pair <= next_pair_q;
      pf_start <= cand_first[next_entry_q];
    end
  end

  // result queue
  always_ff @(posedge clk) begin
    if (rst) begin
      job_push <= 1'b0;
    end else begin
      job_push <= (step_a && |first_step) || discard;
    end
  end

  // A job is pushed at its first down step while it is the unpushed one, and
  // a discard only when no job is unpushed, so the fields need no decision.
  logic push_slot;

  assign push_slot = band[1] & ~slot_pushed_q[1];

  always_ff @(posedge clk) begin
    if (unpushed) begin
      job_pair <= slot_pair_q[push_slot];
      job_count <= cand_count[slot_entry_q[push_slot]];
      job_start_used <= pf_start_used;
      job_error <= 1'b0;
    end else begin
      job_pair <= head_pair;
      job_count <= cand_count[cand_head];
      job_start_used <= 1'b0;
      job_error <= 1'b1;
    end
  end

  // configuration apply: the reload after a core reset, then commits and APB resets
  logic band_empty;

  assign band_empty = !(|band) && !phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_state_q <= APPLY_RELOAD;
      apply_timer_q <= '0;
      table_beat_q <= '0;
      core_ready_q <= 1'b0;
      cost_load <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      cost_load <= 1'b0;
      apply_done <= 1'b0;
      case (apply_state_q)
        APPLY_RELOAD: begin
          // wait for the tiles to leave their reset behind the spine registers
          apply_timer_q <= apply_timer_q + 4'd1;
          if (apply_timer_q == 4'd15) begin
            apply_state_q <= APPLY_TABLE;
            table_beat_q <= '0;
          end
        end
        APPLY_RUN: begin
          if (apply_request) begin
            apply_state_q <= APPLY_DRAIN;
            apply_timer_q <= '0;
          end
        end
        APPLY_DRAIN: begin
          if (!band_empty) begin
            apply_timer_q <= '0;
          end else if (apply_timer_q != 4'd8) begin
            apply_timer_q <= apply_timer_q + 4'd1;
          end else begin
            apply_state_q <= APPLY_TABLE;
            table_beat_q <= '0;
          end
        end
        APPLY_TABLE: begin
          table_beat_q <= table_beat_q + 2'd1;
          if (table_beat_q == 2'd3) begin
            apply_state_q <= APPLY_LOAD;
          end
        end
        APPLY_LOAD: begin
          cost_load <= 1'b1;
          core_ready_q <= 1'b1;
          apply_done <= apply_request;
          apply_state_q <= APPLY_HOLD;
          apply_timer_q <= '0;
        end
        APPLY_HOLD: begin
          // The request falls two cycles after the acknowledge, or stays up
          // when the set has to be applied once more. In that case we copy
          // again without passing through APPLY_RUN, because a job may start
          // in any cycle of APPLY_RUN.
          apply_timer_q <= apply_timer_q + 4'd1;
          if (apply_timer_q == 4'd2) begin
            if (apply_request) begin
              apply_state_q <= APPLY_DRAIN;
              apply_timer_q <= '0;
            end else begin
              apply_state_q <= APPLY_RUN;
            end
          end
        end
        default: apply_state_q <= APPLY_RUN;
      endcase
    end
  end

  assign core_ready = core_ready_q;

  // error events
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= '0;
    end else begin
      error_event <= {entry_missing, discard | drop_window, cand_header_error, pulse_header_error};
    end
  end

  always_ff @(posedge clk) begin
    tile_rst <= rst;
  end

  // rows
  phmm_row_fetch u_row_fetch (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .start_window    (next_window_q),
    .read_valid      (ring_read_valid),
    .read_window     (ring_read_window),
    .read_beat       (ring_read_beat),
    .read_data_valid (ring_data_valid),
    .read_data       (ring_data),
    .release_windows (fetch_release),
    .cost_in_valid   (cost_in_valid),
    .cost_in_record  (cost_in_record),
    .cost_out_valid  (cost_out_valid),
    .cost_out_costs  (cost_out_costs),
    .pop_a           (pop_a),
    .pop_b           (pop_b),
    .row_a           (row_a),
    .row_b           (row_b),
    .count_a         (count_a),
    .count_b         (count_b)
  );

  assign ring_release = fetch_release;

  // record build
  phmm_record_build u_record_build (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ctl_op            (ctl_op),
    .ctl_well          (ctl_well),
    .ctl_kind          (ctl_kind),
    .ctl_row_valid     (ctl_row_valid),
    .ctl_row_parity    (ctl_row_parity),
    .ctl_row_first     (ctl_row_first),
    .ctl_row_last      (ctl_row_last),
    .ctl_entry_valid   (ctl_entry_valid),
    .ctl_column_valid  (ctl_column_valid),
    .ctl_column_index  (ctl_column_index),
    .ctl_column_bases  (ctl_column_bases),
    .ctl_desc_valid    (ctl_desc_valid),
    .ctl_desc_parity   (ctl_desc_parity),
    .ctl_desc_half     (ctl_desc_half),
    .ctl_desc_entry    (ctl_desc_entry),
    .ctl_read_valid    (ctl_read_valid),
    .ctl_read_tile     (ctl_read_tile),
    .ctl_read_beat     (ctl_read_beat),
    .ctl_table_beat    (ctl_table_beat),
    .row_a             (row_a),
    .row_b             (row_b),
    .pop_a             (pop_a),
    .pop_b             (pop_b),
    .st_a0             (st_a0),
    .st_i0             (st_i0),
    .st_a1             (st_a1),
    .st_a2             (st_a2),
    .cand_desc         (cand_desc),
    .cand_count        (cand_count),
    .cfg_trans         (cfg_trans),
    .rec_op            (rec_op),
    .rec_stall         (rec_stall),
    .rec_data          (rec_data)
  );

endmodule
