# phmm_top pins: links on the west and east edges, clock, reset and scan at the middle of the south edge

set pins_west {
  pulse_valid pulse_ready pulse_data[*]
  cand_valid cand_ready cand_data[*]
}

set pins_east {
  score_valid score_ready score_data[*]
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  apb_prdata[*] apb_pready apb_pslverr
}

# Each scan_in sits beside its scan_out, with clk in the middle. These pins
# stand in the channel between tiles 3 and 4 and reach the spine up it or over
# the tiles on M7.
set pins_south {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
  scan_en rst_n clk scan_mode
  scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
  scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]
}
