// Carnotite-PHMM top: links, pulse ring, candidate buffer, scheduler, pulse
// costs, entry columns, broadcast spine, sixteen tiles, result stage and the
// APB configuration.
module phmm_top
  import phmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pulse_valid,
  output logic        pulse_ready,
  input  logic [63:0] pulse_data,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,

  output logic        score_valid,
  input  logic        score_ready,
  output logic [31:0] score_data,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clock and reset
  // The links take their own copies of the core reset, so that each port gate
  // has its reset flop nearby. Every copy changes at the same edge as rst.
  logic rst;
  logic west_rst;
  logic east_rst;
  logic apb_rst;

  phmm_clock_reset u_clock_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .west_rst  (west_rst),
    .east_rst  (east_rst),
    .apb_rst   (apb_rst)
  );

  logic core_ready;

  // pulse link
  logic        pulse_link_valid;
  logic        pulse_link_ready;
  logic [63:0] pulse_link_data;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_header;
  logic [5:0]  beat_well;
  logic [7:0]  beat_tag;
  logic [4:0]  beat_index;
  logic [63:0] beat_data;
  logic        pulse_header_error;

  phmm_link_rx #(.WIDTH(64)) u_pulse_link (
    .clk       (clk),
    .rst       (west_rst),
    .accept    (core_ready),
    .in_valid  (pulse_valid),
    .in_ready  (pulse_ready),
    .in_data   (pulse_data),
    .out_valid (pulse_link_valid),
    .out_ready (pulse_link_ready),
    .out_data  (pulse_link_data)
  );

  phmm_pulse_deframer u_pulse_deframer (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (pulse_link_valid),
    .in_ready     (pulse_link_ready),
    .in_data      (pulse_link_data),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_header  (beat_header),
    .beat_well    (beat_well),
    .beat_tag     (beat_tag),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .header_error (pulse_header_error)
  );

  // candidate link
  logic         cand_link_valid;
  logic         cand_link_ready;
  logic [63:0]  cand_link_data;
  logic         set_valid;
  logic         set_ready;
  logic [4:0]   set_pair;
  logic [4:0]   set_count;
  logic         set_first;
  logic [7:0]   set_tag;
  logic [177:0] set_template;
  logic [255:0] set_desc;
  logic         cand_header_error;

  phmm_link_rx #(.WIDTH(64)) u_cand_link (
    .clk       (clk),
    .rst       (west_rst),
    .accept    (core_ready),
    .in_valid  (cand_valid),
    .in_ready  (cand_ready),
    .in_data   (cand_data),
    .out_valid (cand_link_valid),
    .out_ready (cand_link_ready),
    .out_data  (cand_link_data)
  );

  phmm_cand_deframer u_cand_deframer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (cand_link_valid),
    .in_ready     (cand_link_ready),
    .in_data      (cand_link_data),
    .set_valid    (set_valid),
    .set_ready    (set_ready),
    .set_pair     (set_pair),
    .set_count    (set_count),
    .set_first    (set_first),
    .set_tag      (set_tag),
    .set_template (set_template),
    .set_desc     (set_desc),
    .header_error (cand_header_error)
  );

  // pulse ring
  logic        ring_read_valid;
  logic [4:0]  ring_read_window;
  logic [4:0]  ring_read_beat;
  logic        ring_data_valid;
  logic [63:0] ring_data;
  logic        ring_release;
  logic [1:0]  ring_drop;
  logic [4:0]  look_window;
  logic [5:0]  look_well_first;
  logic [5:0]  look_well_second;
  logic [7:0]  look_tag_first;
  logic [7:0]  look_tag_second;
  logic [5:0]  ring_done;
  logic [5:0]  ring_released;

  phmm_pulse_ring u_pulse_ring (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_header      (beat_header),
    .beat_well        (beat_well),
    .beat_tag         (beat_tag),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .read_valid       (ring_read_valid),
    .read_window      (ring_read_window),
    .read_beat        (ring_read_beat),
    .read_data_valid  (ring_data_valid),
    .read_data        (ring_data),
    .release_windows  (ring_release),
    .drop_windows     (ring_drop),
    .look_window      (look_window),
    .look_well_first  (look_well_first),
    .look_well_second (look_well_second),
    .look_tag_first   (look_tag_first),
    .look_tag_second  (look_tag_second),
    .done_pointer     (ring_done),
    .release_pointer  (ring_released)
  );

  // candidate buffer
  logic              cand_head_valid;
  logic              cand_head;
  logic              cand_take;
  logic [1:0]        cand_release;
  logic [1:0][4:0]   cand_pair;
  logic [1:0][4:0]   cand_count;
  logic [1:0]        cand_first;
  logic [1:0][7:0]   cand_tag;
  logic [1:0][177:0] cand_template;
  logic [1:0][255:0] cand_desc;

  phmm_candidate_buffer u_cand_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_ready      (set_ready),
    .set_pair       (set_pair),
    .set_count      (set_count),
    .set_first      (set_first),
    .set_tag        (set_tag),
    .set_template   (set_template),
    .set_desc       (set_desc),
    .head_valid     (cand_head_valid),
    .head_index     (cand_head),
    .take           (cand_take),
    .release_entry  (cand_release),
    .entry_pair     (cand_pair),
    .entry_count    (cand_count),
    .entry_first    (cand_first),
    .entry_tag      (cand_tag),
    .entry_template (cand_template),
    .entry_desc     (cand_desc)
  );

  // configuration
  logic [589:0] cfg_pulse;
  logic [767:0] cfg_trans;
  logic         apply_request;
  logic         apply_done;
  logic [3:0]   error_event;

  phmm_apb_config u_apb (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .scan_en       (scan_en),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk           (clk),
    .rst           (rst),
    .cfg_pulse     (cfg_pulse),
    .cfg_trans     (cfg_trans),
    .apply_request (apply_request),
    .apply_done    (apply_done),
    .core_ready    (core_ready),
    .error_event   (error_event)
  );

  // pulse costs
  logic        cost_load;
  logic        cost_in_valid;
  logic [31:0] cost_in_record;
  logic        cost_out_valid;
  logic [41:0] cost_out_costs;

  phmm_pulse_cost u_pulse_cost (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (cost_load),
    .cfg_pulse (cfg_pulse),
    .in_valid  (cost_in_valid),
    .in_record (cost_in_record),
    .out_valid (cost_out_valid),
    .out_costs (cost_out_costs)
  );

  // entry columns
  logic        pf_valid;
  logic [4:0]  pf_pair;
  logic        pf_start;
  logic        pf_busy;
  logic        pf_ready;
  logic        pf_start_used;
  logic        entry_missing;
  logic        invalidate_valid;
  logic [4:0]  invalidate_pair;
  logic        st_well;
  logic [4:0]  st_slot;
  logic [15:0] st_a0;
  logic [15:0] st_i0;
  logic [15:0] st_a1;
  logic [15:0] st_a2;
  logic        wb_start;
  logic [4:0]  wb_pair;
  logic        wb_busy;
  logic        col_valid;
  logic [63:0] col_data;

  phmm_entry_column u_entry (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pf_valid      (pf_valid),
    .pf_pair       (pf_pair),
    .pf_start      (pf_start),
    .pf_busy       (pf_busy),
    .pf_ready      (pf_ready),
    .pf_start_used (pf_start_used),
    .entry_missing (entry_missing),
    .invalidate_valid (invalidate_valid),
    .invalidate_pair (invalidate_pair),
    .st_well       (st_well),
    .st_slot       (st_slot),
    .st_a0         (st_a0),
    .st_i0         (st_i0),
    .st_a1         (st_a1),
    .st_a2         (st_a2),
    .wb_start      (wb_start),
    .wb_pair       (wb_pair),
    .wb_beat_valid (col_valid),
    .wb_beat       (col_data),
    .wb_busy       (wb_busy)
  );

  // result stage
  logic              job_push;
  logic [4:0]        job_pair;
  logic [4:0]        job_count;
  logic              job_start_used;
  logic              job_error;
  logic              winner_valid;
  logic [3:0]        winner_index;
  logic              room;
  logic              word_valid;
  logic              word_ready;
  logic [31:0]       word_data;
  logic              spine_score_valid;
  logic [15:0][31:0] spine_score_data;

  phmm_result u_result (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .score_valid    (spine_score_valid),
    .score_data     (spine_score_data),
    .job_push       (job_push),
    .job_pair       (job_pair),
    .job_count      (job_count),
    .job_start_used (job_start_used),
    .job_error      (job_error),
    .winner_valid   (winner_valid),
    .winner_index   (winner_index),
    .room           (room),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data)
  );

  phmm_link_tx #(.WIDTH(32)) u_score_link (
    .clk       (clk),
    .rst       (east_rst),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   (word_data),
    .out_valid (score_valid),
    .out_ready (score_ready),
    .out_data  (score_data)
  );

  // scheduler
  logic [3:0]   rec_op;
  logic         rec_stall;
  logic [319:0] rec_data;
  logic         tile_rst;

  phmm_scheduler u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cand_head_valid    (cand_head_valid),
    .cand_head          (cand_head),
    .cand_take          (cand_take),
    .cand_release       (cand_release),
    .cand_pair          (cand_pair),
    .cand_count         (cand_count),
    .cand_first         (cand_first),
    .cand_tag           (cand_tag),
    .cand_template      (cand_template),
    .cand_desc          (cand_desc),
    .ring_done          (ring_done),
    .ring_released      (ring_released),
    .look_window        (look_window),
    .look_well_first    (look_well_first),
    .look_well_second   (look_well_second),
    .look_tag_first     (look_tag_first),
    .look_tag_second    (look_tag_second),
    .ring_read_valid    (ring_read_valid),
    .ring_read_window   (ring_read_window),
    .ring_read_beat     (ring_read_beat),
    .ring_data_valid    (ring_data_valid),
    .ring_data          (ring_data),
    .ring_release       (ring_release),
    .ring_drop          (ring_drop),
    .cost_load          (cost_load),
    .cost_in_valid      (cost_in_valid),
    .cost_in_record     (cost_in_record),
    .cost_out_valid     (cost_out_valid),
    .cost_out_costs     (cost_out_costs),
    .pf_valid           (pf_valid),
    .pf_pair            (pf_pair),
    .pf_start           (pf_start),
    .pf_busy            (pf_busy),
    .pf_ready           (pf_ready),
    .pf_start_used      (pf_start_used),
    .entry_missing      (entry_missing),
    .invalidate_valid   (invalidate_valid),
    .invalidate_pair    (invalidate_pair),
    .st_well            (st_well),
    .st_slot            (st_slot),
    .st_a0              (st_a0),
    .st_i0              (st_i0),
    .st_a1              (st_a1),
    .st_a2              (st_a2),
    .wb_start           (wb_start),
    .wb_pair            (wb_pair),
    .wb_busy            (wb_busy),
    .wb_beat_valid      (col_valid),
    .job_push           (job_push),
    .job_pair           (job_pair),
    .job_count          (job_count),
    .job_start_used     (job_start_used),
    .job_error          (job_error),
    .winner_valid       (winner_valid),
    .winner_index       (winner_index),
    .room               (room),
    .cfg_trans          (cfg_trans),
    .apply_request      (apply_request),
    .apply_done         (apply_done),
    .core_ready         (core_ready),
    .pulse_header_error (pulse_header_error),
    .cand_header_error  (cand_header_error),
    .error_event        (error_event),
    .rec_op             (rec_op),
    .rec_stall          (rec_stall),
    .rec_data           (rec_data),
    .tile_rst           (tile_rst)
  );

  // broadcast spine
  logic [15:0][3:0]   bc_op;
  logic [15:0]        bc_stall;
  logic [15:0][319:0] bc_data;
  logic [15:0]        tile_rst_n;
  logic [15:0][63:0]  rt_column;
  logic [15:0]        rt_column_valid;
  logic [15:0][31:0]  rt_score;
  logic [15:0]        rt_score_valid;

  phmm_spine u_spine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rec_op          (rec_op),
    .rec_stall       (rec_stall),
    .rec_data        (rec_data),
    .tile_rst        (tile_rst),
    .bc_op           (bc_op),
    .bc_stall        (bc_stall),
    .bc_data         (bc_data),
    .tile_rst_n      (tile_rst_n),
    .rt_column       (rt_column),
    .rt_column_valid (rt_column_valid),
    .rt_score        (rt_score),
    .rt_score_valid  (rt_score_valid),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .score_valid     (spine_score_valid),
    .score_data      (spine_score_data)
  );

  // tiles
  // Each top-level scan chain runs through the four chains of one tile. The
  // tile's RTL drives its chain outputs low, and the layout flow stitches the
  // top's own flops into these chains.
  logic [15:0][3:0] tile_scan_in;
  logic [15:0][3:0] tile_scan_out;

  for (genvar n = 0; n < TILES; n++) begin : g_scan
    assign tile_scan_in[n] = {tile_scan_out[n][2:0], scan_in[n]};
    assign scan_out[n] = tile_scan_out[n][3];
  end

  phmm_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .tile_id         (4'd0),
    .bc_stall        (bc_stall[0]),
    .bc_op           (bc_op[0]),
    .bc_data         (bc_data[0]),
    .rt_score        (rt_score[0]),
    .rt_score_valid  (rt_score_valid[0]),
    .rt_column       (rt_column[0]),
    .rt_column_valid (rt_column_valid[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[0]),
    .scan_out        (tile_scan_out[0])
  );

  phmm_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .tile_id         (4'd1),
    .bc_stall        (bc_stall[1]),
    .bc_op           (bc_op[1]),
    .bc_data         (bc_data[1]),
    .rt_score        (rt_score[1]),
    .rt_score_valid  (rt_score_valid[1]),
    .rt_column       (rt_column[1]),
    .rt_column_valid (rt_column_valid[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1]),
    .scan_out        (tile_scan_out[1])
  );

  phmm_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .tile_id         (4'd2),
    .bc_stall        (bc_stall[2]),
    .bc_op           (bc_op[2]),
    .bc_data         (bc_data[2]),
    .rt_score        (rt_score[2]),
    .rt_score_valid  (rt_score_valid[2]),
    .rt_column       (rt_column[2]),
    .rt_column_valid (rt_column_valid[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[2]),
    .scan_out        (tile_scan_out[2])
  );

  phmm_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .tile_id         (4'd3),
    .bc_stall        (bc_stall[3]),
    .bc_op           (bc_op[3]),
    .bc_data         (bc_data[3]),
    .rt_score        (rt_score[3]),
    .rt_score_valid  (rt_score_valid[3]),
    .rt_column       (rt_column[3]),
    .rt_column_valid (rt_column_valid[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3]),
    .scan_out        (tile_scan_out[3])
  );

  phmm_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .tile_id         (4'd4),
    .bc_stall        (bc_stall[4]),
    .bc_op           (bc_op[4]),
    .bc_data         (bc_data[4]),
    .rt_score        (rt_score[4]),
    .rt_score_valid  (rt_score_valid[4]),
    .rt_column       (rt_column[4]),
    .rt_column_valid (rt_column_valid[4]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[4]),
    .scan_out        (tile_scan_out[4])
  );

  phmm_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .tile_id         (4'd5),
    .bc_stall        (bc_stall[5]),
    .bc_op           (bc_op[5]),
    .bc_data         (bc_data[5]),
    .rt_score        (rt_score[5]),
    .rt_score_valid  (rt_score_valid[5]),
    .rt_column       (rt_column[5]),
    .rt_column_valid (rt_column_valid[5]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5]),
    .scan_out        (tile_scan_out[5])
  );

  phmm_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .tile_id         (4'd6),
    .bc_stall        (bc_stall[6]),
    .bc_op           (bc_op[6]),
    .bc_data         (bc_data[6]),
    .rt_score        (rt_score[6]),
    .rt_score_valid  (rt_score_valid[6]),
    .rt_column       (rt_column[6]),
    .rt_column_valid (rt_column_valid[6]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[6]),
    .scan_out        (tile_scan_out[6])
  );

  phmm_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .tile_id         (4'd7),
    .bc_stall        (bc_stall[7]),
    .bc_op           (bc_op[7]),
    .bc_data         (bc_data[7]),
    .rt_score        (rt_score[7]),
    .rt_score_valid  (rt_score_valid[7]),
    .rt_column       (rt_column[7]),
    .rt_column_valid (rt_column_valid[7]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7]),
    .scan_out        (tile_scan_out[7])
  );

  phmm_tile u_tile_8 (
    .clk             (clk),
    .rst_n           (tile_rst_n[8]),
    .tile_id         (4'd8),
    .bc_stall        (bc_stall[8]),
    .bc_op           (bc_op[8]),
    .bc_data         (bc_data[8]),
    .rt_score        (rt_score[8]),
    .rt_score_valid  (rt_score_valid[8]),
    .rt_column       (rt_column[8]),
    .rt_column_valid (rt_column_valid[8]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[8]),
    .scan_out        (tile_scan_out[8])
  );

  phmm_tile u_tile_9 (
    .clk             (clk),
    .rst_n           (tile_rst_n[9]),
    .tile_id         (4'd9),
    .bc_stall        (bc_stall[9]),
    .bc_op           (bc_op[9]),
    .bc_data         (bc_data[9]),
    .rt_score        (rt_score[9]),
    .rt_score_valid  (rt_score_valid[9]),
    .rt_column       (rt_column[9]),
    .rt_column_valid (rt_column_valid[9]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[9]),
    .scan_out        (tile_scan_out[9])
  );

  phmm_tile u_tile_10 (
    .clk             (clk),
    .rst_n           (tile_rst_n[10]),
    .tile_id         (4'd10),
    .bc_stall        (bc_stall[10]),
    .bc_op           (bc_op[10]),
    .bc_data         (bc_data[10]),
    .rt_score        (rt_score[10]),
    .rt_score_valid  (rt_score_valid[10]),
    .rt_column       (rt_column[10]),
    .rt_column_valid (rt_column_valid[10]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[10]),
    .scan_out        (tile_scan_out[10])
  );

  phmm_tile u_tile_11 (
    .clk             (clk),
    .rst_n           (tile_rst_n[11]),
    .tile_id         (4'd11),
    .bc_stall        (bc_stall[11]),
    .bc_op           (bc_op[11]),
    .bc_data         (bc_data[11]),
    .rt_score        (rt_score[11]),
    .rt_score_valid  (rt_score_valid[11]),
    .rt_column       (rt_column[11]),
    .rt_column_valid (rt_column_valid[11]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[11]),
    .scan_out        (tile_scan_out[11])
  );

  phmm_tile u_tile_12 (
    .clk             (clk),
    .rst_n           (tile_rst_n[12]),
    .tile_id         (4'd12),
    .bc_stall        (bc_stall[12]),
    .bc_op           (bc_op[12]),
    .bc_data         (bc_data[12]),
    .rt_score        (rt_score[12]),
    .rt_score_valid  (rt_score_valid[12]),
    .rt_column       (rt_column[12]),
    .rt_column_valid (rt_column_valid[12]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[12]),
    .scan_out        (tile_scan_out[12])
  );

  phmm_tile u_tile_13 (
    .clk             (clk),
    .rst_n           (tile_rst_n[13]),
    .tile_id         (4'd13),
    .bc_stall        (bc_stall[13]),
    .bc_op           (bc_op[13]),
    .bc_data         (bc_data[13]),
    .rt_score        (rt_score[13]),
    .rt_score_valid  (rt_score_valid[13]),
    .rt_column       (rt_column[13]),
    .rt_column_valid (rt_column_valid[13]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[13]),
    .scan_out        (tile_scan_out[13])
  );

  phmm_tile u_tile_14 (
    .clk             (clk),
    .rst_n           (tile_rst_n[14]),
    .tile_id         (4'd14),
    .bc_stall        (bc_stall[14]),
    .bc_op           (bc_op[14]),
    .bc_data         (bc_data[14]),
    .rt_score        (rt_score[14]),
    .rt_score_valid  (rt_score_valid[14]),
    .rt_column       (rt_column[14]),
    .rt_column_valid (rt_column_valid[14]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[14]),
    .scan_out        (tile_scan_out[14])
  );

  phmm_tile u_tile_15 (
    .clk             (clk),
    .rst_n           (tile_rst_n[15]),
    .tile_id         (4'd15),
    .bc_stall        (bc_stall[15]),
    .bc_op           (bc_op[15]),
    .bc_data         (bc_data[15]),
    .rt_score        (rt_score[15]),
    .rt_score_valid  (rt_score_valid[15]),
    .rt_column       (rt_column[15]),
    .rt_column_valid (rt_column_valid[15]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[15]),
    .scan_out        (tile_scan_out[15])
  );
endmodule
