// Shared sizes and broadcast record fields
package phmm_pkg;

  // band and window
  localparam int BAND = 12;
  localparam int ROWS = 64;
  localparam int SLOTS = 2 * BAND;
  localparam int COLUMN_OFFSET = 13;
  localparam int TEMPLATE_BASES = 89;
  localparam int TILES = 16;
  localparam int WELL_PAIRS = 21;
  localparam int WELLS = 42;

  // costs
  localparam int COST_W = 8;
  localparam int SCORE_W = 16;
  localparam logic [15:0] INFINITE = 16'hFFFF;

  // record operations
  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_STEP = 4'd1;
  localparam logic [3:0] OP_TABLE = 4'd2;

  // step fields
  localparam int F_WELL = 0;
  localparam int F_KIND = 1;
  localparam int F_ROW_VALID = 2;
  localparam int F_ROW_PARITY = 3;
  localparam int F_ROW_FIRST = 4;
  localparam int F_ROW_LAST = 5;
  localparam int F_CHANNEL = 6;
  localparam int F_E_MATCH = 8;
  localparam int F_E_MISMATCH = 16;
  localparam int F_E_BRANCH = 24;
  localparam int F_E_STICK = 32;
  localparam int F_E_MERGE = 40;
  localparam int F_ENTRY_A0 = 48;
  localparam int F_ENTRY_I0 = 64;
  localparam int F_ENTRY_A1 = 80;
  localparam int F_ENTRY_A2 = 96;

  // column info for the next right step, even register then odd register
  localparam int F_COL_EVEN_VALID = 113;
  localparam int F_COL_EVEN_INDEX = 114;
  localparam int F_COL_EVEN_BASES = 121;
  localparam int F_COL_ODD_VALID = 129;
  localparam int F_COL_ODD_INDEX = 130;
  localparam int F_COL_ODD_BASES = 137;

  // descriptors, valid in every record but table writes
  localparam int F_DESC_VALID = 145;
  localparam int F_DESC_PARITY = 146;
  localparam int F_DESC_HALF = 147;
  localparam int F_DESC = 148;

  // read-back request, valid in every record but table writes
  localparam int F_READ_VALID = 276;
  localparam int F_READ_TILE = 277;
  localparam int F_READ_BEAT = 281;

  // table write
  localparam int F_TABLE_BEAT = 0;
  localparam int F_TABLE_COSTS = 2;
  localparam int CONTEXT_COSTS_W = 48;

  // descriptor fields, as in the candidate link with bit 11 marking a present candidate
  localparam int D_TYPE = 14;
  localparam int D_BASE = 12;
  localparam int D_PRESENT = 11;
  localparam int D_POSITION = 0;
  localparam logic [1:0] MUT_NONE = 2'd0;
  localparam logic [1:0] MUT_SUBSTITUTE = 2'd1;
  localparam logic [1:0] MUT_INSERT = 2'd2;
  localparam logic [1:0] MUT_DELETE = 2'd3;

endpackage
