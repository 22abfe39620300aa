# phmm_tile pins on the north (spine) edge, west to east

# The scan pins sit together at the west end, each scan_out next to the
# scan_in that follows it, so the top joins a tile's four chains with short
# wires. The broadcast record follows in field order and clk stands at the
# middle beside the clock gates. The return bus ends the row at the east.
set pin_order_west {
  scan_en
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  rst_n
  tile_id[*]
  bc_op[*]
  bc_stall
  bc_data[0:5]
  bc_data[6:47]
  bc_data[48:111]
  bc_data[112:144]
  bc_data[145:200]
}

set pin_anchor clk

set pin_order_east {
  bc_data[201:275]
  bc_data[276:285]
  bc_data[286:319]
  rt_column_valid
  rt_column[*]
  rt_score_valid
  rt_score[*]
}
