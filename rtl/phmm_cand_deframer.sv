// Candidate link deframer. A set is a header, three template beats and four
// descriptor beats, assembled in place and held until set_ready takes it.
// A header with a wrong marker, a pair above 20, a count outside 1 to 16 or
// a reserved bit set is taken and dropped with a header_error pulse.
module phmm_cand_deframer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  output logic         set_valid,
  input  logic         set_ready,
  output logic [4:0]   set_pair,
  output logic [4:0]   set_count,
  output logic         set_first,
  output logic [7:0]   set_tag,
  output logic [177:0] set_template,
  output logic [255:0] set_desc,

  output logic         header_error
);

  localparam logic [7:0] MARKER = 8'h5A;
  localparam logic [4:0] LAST_PAIR = 5'd20;
  localparam logic [4:0] MOST_CANDIDATES = 5'd16;

  logic          set_valid_q;
  logic [2:0]    beat_q;
  logic [4:0]    pair_q;
  logic [4:0]    count_q;
  logic          first_q;
  logic [7:0]    tag_q;
  logic [177:0]  template_q;
  logic [255:0]  desc_q;
  logic          header_error_q;

  logic          in_fire;
  logic          header_good;
  logic          header_bad;

  // reserved bits 55:53, 47:45, 31:25 and 23:0 must be 0
  assign header_good = (in_data[63:56] == MARKER)
                       && (in_data[55:53] == 3'd0)
                       && (in_data[52:48] <= LAST_PAIR)
                       && (in_data[47:45] == 3'd0)
                       && (in_data[44:40] != 5'd0)
                       && (in_data[44:40] <= MOST_CANDIDATES)
                       && (in_data[31:25] == 7'd0)
                       && (in_data[23:0] == 24'd0);
  assign header_bad = (beat_q == 3'd0) & ~header_good;

  // The link is held while a finished set waits.
  assign in_ready = ~set_valid_q;
  assign in_fire = in_valid & ~set_valid_q;

  // beat counter and set hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      set_valid_q <= 1'b0;
    end else begin
      if (in_fire & ~header_bad) begin
        beat_q <= beat_q + 3'd1;
      end
      if (in_fire & (beat_q == 3'd7)) begin
        set_valid_q <= 1'b1;
      end else if (set_ready) begin
        set_valid_q <= 1'b0;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_q <= '0;
      count_q <= '0;
      first_q <= 1'b0;
      tag_q <= '0;
    end else if (in_fire & (beat_q == 3'd0) & header_good) begin
      pair_q <= in_data[52:48];
      count_q <= in_data[44:40];
      tag_q <= in_data[39:32];
      first_q <= in_data[24];
    end
  end

  // Template and descriptor words, first beat lowest. Template bits 191:178
  // carry nothing and are not kept.
  // A word is written in every cycle that its beat is due, so that in_valid
  // only moves the beat counter. The last write is the beat itself. Each
  // word's clock runs only while its beat is due.
  logic [7:1] clk_word;

  for (genvar word = 1; word < 8; word++) begin : g_word
    phmm_clock_gate u_gate_word (
      .clk(clk),
      .enable(~set_valid_q && beat_q == 3'(word)),
      .test_enable(scan_en),
      .gated_clk(clk_word[word])
    );
  end

  always_ff @(posedge clk_word[1]) begin
    template_q[63:0] <= in_data;
  end

  always_ff @(posedge clk_word[2]) begin
    template_q[127:64] <= in_data;
  end

  always_ff @(posedge clk_word[3]) begin
    template_q[177:128] <= in_data[49:0];
  end

  always_ff @(posedge clk_word[4]) begin
    desc_q[63:0] <= in_data;
  end

  always_ff @(posedge clk_word[5]) begin
    desc_q[127:64] <= in_data;
  end

  always_ff @(posedge clk_word[6]) begin
    desc_q[191:128] <= in_data;
  end

  always_ff @(posedge clk_word[7]) begin
    desc_q[255:192] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_error_q <= 1'b0;
    end else begin
      header_error_q <= in_fire & header_bad;
    end
  end

  assign set_valid = set_valid_q;
  assign set_pair = pair_q;
  assign set_count = count_q;
  assign set_first = first_q;
  assign set_tag = tag_q;
  assign set_template = template_q;
  assign set_desc = desc_q;
  assign header_error = header_error_q;

endmodule
