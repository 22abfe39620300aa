// Record build: the last two stages of the step issue. The scheduler decides
// a record into control flops, and we take those flops and the
// transition-table slice of a table write into a second set. The entry-column
// unit delivers the entry values in the same cycle from its own output
// register. The record is then only selected into the edge-0 output
// register, so the entry look-up and the table slice each have a cycle of
// their own.
module phmm_record_build
  import phmm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [3:0]         ctl_op,
  input  logic               ctl_well,
  input  logic               ctl_kind,
  input  logic               ctl_row_valid,
  input  logic               ctl_row_parity,
  input  logic               ctl_row_first,
  input  logic               ctl_row_last,
  input  logic               ctl_entry_valid,
  input  logic [1:0]         ctl_column_valid,
  input  logic [1:0][6:0]    ctl_column_index,
  input  logic [1:0][7:0]    ctl_column_bases,
  input  logic               ctl_desc_valid,
  input  logic               ctl_desc_parity,
  input  logic               ctl_desc_half,
  input  logic               ctl_desc_entry,
  input  logic               ctl_read_valid,
  input  logic [3:0]         ctl_read_tile,
  input  logic [4:0]         ctl_read_beat,
  input  logic [1:0]         ctl_table_beat,

  input  logic [41:0]        row_a,
  input  logic [41:0]        row_b,
  output logic               pop_a,
  output logic               pop_b,

  input  logic [15:0]        st_a0,
  input  logic [15:0]        st_i0,
  input  logic [15:0]        st_a1,
  input  logic [15:0]        st_a2,

  input  logic [1:0][255:0]  cand_desc,
  input  logic [1:0][4:0]    cand_count,
  input  logic [767:0]       cfg_trans,

  output logic [3:0]         rec_op,
  output logic               rec_stall,
  output logic [319:0]       rec_data
);

  // second control stage
  logic [3:0]      op_q;
  logic            well_q;
  logic            kind_q;
  logic            row_valid_q;
  logic            row_parity_q;
  logic            row_first_q;
  logic            row_last_q;
  logic            entry_valid_q;
  logic [1:0]      column_valid_q;
  logic [1:0][6:0] column_index_q;
  logic [1:0][7:0] column_bases_q;
  logic            desc_valid_q;
  logic            desc_parity_q;
  logic            desc_half_q;
  logic            desc_entry_q;
  logic            read_valid_q;
  logic [3:0]      read_tile_q;
  logic [4:0]      read_beat_q;
  logic [1:0]      table_beat_q;
  logic [191:0]    table_costs_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_q <= OP_IDLE;
      row_valid_q <= 1'b0;
      entry_valid_q <= 1'b0;
      column_valid_q <= '0;
      desc_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      op_q <= ctl_op;
      row_valid_q <= ctl_row_valid;
      entry_valid_q <= ctl_entry_valid;
      column_valid_q <= ctl_column_valid;
      desc_valid_q <= ctl_desc_valid;
      read_valid_q <= ctl_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    well_q <= ctl_well;
    kind_q <= ctl_kind;
    row_parity_q <= ctl_row_parity;
    row_first_q <= ctl_row_first;
    row_last_q <= ctl_row_last;
    column_index_q <= ctl_column_index;
    column_bases_q <= ctl_column_bases;
    desc_parity_q <= ctl_desc_parity;
    desc_half_q <= ctl_desc_half;
    desc_entry_q <= ctl_desc_entry;
    read_tile_q <= ctl_read_tile;
    read_beat_q <= ctl_read_beat;
    table_beat_q <= ctl_table_beat;
  end

  // The slice is taken a cycle ahead of the record, because the select and
  // the committed set's long route did not fit in one cycle together. A table
  // write can therefore carry a slice from before a change of the set; such a
  // copy is not used for a job, because the core copies the set again
  // (Carnotite-PHMM interface, Commit). Only a table write reads the slice, so
  // its clock runs only then.
  logic clk_table;

  phmm_clock_gate u_gate_table (
    .clk(clk),
    .enable(ctl_op == OP_TABLE),
    .test_enable(scan_en),
    .gated_clk(clk_table)
  );

  always_ff @(posedge clk_table) begin
    table_costs_q <= cfg_trans[192 * ctl_table_beat +: 192];
  end

  logic step;
  logic table_write;

  assign step = op_q == OP_STEP;
  assign table_write = op_q == OP_TABLE;
  assign pop_a = step & row_valid_q & ~well_q;
  assign pop_b = step & row_valid_q & well_q;

  // descriptors with the present bit
  logic [127:0] desc_half;
  logic [255:0] desc_all;
  logic [4:0]   desc_count;

  assign desc_all = cand_desc[desc_entry_q];
  assign desc_count = cand_count[desc_entry_q];

  always_comb begin
    desc_half = '0;
    for (int c = 0; c < 8; c++) begin
      logic [4:0] candidate;
      int         base;
      candidate = {1'b0, desc_half_q, 3'(c)};
      base = 128 * desc_half_q + 16 * c;
      desc_half[16 * c + D_TYPE +: 2] = desc_all[base + D_TYPE +: 2];
      desc_half[16 * c + D_BASE +: 2] = desc_all[base + D_BASE +: 2];
      desc_half[16 * c + D_PRESENT] = candidate < desc_count;
      desc_half[16 * c + D_POSITION +: 6] = desc_all[base + D_POSITION +: 6];
    end
  end

  // record fields
  logic [319:0] data;

  always_comb begin
    data = '0;
    if (table_write) begin
      data[F_TABLE_BEAT +: 2] = table_beat_q;
      data[F_TABLE_COSTS +: 4 * CONTEXT_COSTS_W] = table_costs_q;
    end else begin
      if (step) begin
        data[F_WELL] = well_q;
        data[F_KIND] = kind_q;
        if (row_valid_q) begin
          data[F_ROW_VALID] = 1'b1;
          data[F_ROW_PARITY] = row_parity_q;
          data[F_ROW_FIRST] = row_first_q;
          data[F_ROW_LAST] = row_last_q;
          data[F_CHANNEL +: 42] = well_q ? row_b : row_a;
        end
        if (entry_valid_q) begin
          data[F_ENTRY_A0 +: 16] = st_a0;
          data[F_ENTRY_I0 +: 16] = st_i0;
          data[F_ENTRY_A1 +: 16] = st_a1;
          data[F_ENTRY_A2 +: 16] = st_a2;
        end
        if (column_valid_q[0]) begin
          data[F_COL_EVEN_VALID] = 1'b1;
          data[F_COL_EVEN_INDEX +: 7] = column_index_q[0];
          data[F_COL_EVEN_BASES +: 8] = column_bases_q[0];
        end
        if (column_valid_q[1]) begin
          data[F_COL_ODD_VALID] = 1'b1;
          data[F_COL_ODD_INDEX +: 7] = column_index_q[1];
          data[F_COL_ODD_BASES +: 8] = column_bases_q[1];
        end
      end
      if (desc_valid_q) begin
        data[F_DESC_VALID] = 1'b1;
        data[F_DESC_PARITY] = desc_parity_q;
        data[F_DESC_HALF] = desc_half_q;
        data[F_DESC +: 128] = desc_half;
      end
      if (read_valid_q) begin
        data[F_READ_VALID] = 1'b1;
        data[F_READ_TILE +: 4] = read_tile_q;
        data[F_READ_BEAT +: 5] = read_beat_q;
      end
    end
  end

  // edge-0 output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_op <= OP_IDLE;
      rec_stall <= 1'b1;
    end else begin
      rec_op <= op_q;
      rec_stall <= ~step;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= data;
  end

endmodule
