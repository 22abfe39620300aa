// Pulse link deframer. Each window is a header beat followed by 32 data
// beats. A header with a wrong marker, a well above 41 or a reserved bit set
// is taken from the link and dropped with a header_error pulse, and the next
// beat is again read as a header. Good headers and data beats leave through
// a register, the header with its well and job tag.
module phmm_pulse_deframer (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_header,
  output logic [5:0]  beat_well,
  output logic [7:0]  beat_tag,
  output logic [4:0]  beat_index,
  output logic [63:0] beat_data,

  output logic        header_error
);

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [5:0] LAST_WELL = 6'd41;

  logic        expect_header_q;
  logic [4:0]  index_q;
  logic        beat_valid_q;
  logic        beat_header_q;
  logic [5:0]  beat_well_q;
  logic [7:0]  beat_tag_q;
  logic [4:0]  beat_index_q;
  logic [63:0] beat_data_q;
  logic        header_error_q;

  logic        load;
  logic        in_fire;
  logic        header_good;
  logic        header_bad;

  // reserved bits 55:46 and 31:0 must be 0
  assign header_good = (in_data[63:56] == MARKER)
                       && (in_data[55:46] == 10'd0)
                       && (in_data[45:40] <= LAST_WELL)
                       && (in_data[31:0] == 32'd0);
  assign header_bad = expect_header_q & ~header_good;

  assign load = ~beat_valid_q | beat_ready;
  assign in_ready = load;
  assign in_fire = in_valid & load;

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header_q <= 1'b1;
      index_q <= '0;
    end else if (in_fire) begin
      if (expect_header_q) begin
        expect_header_q <= ~header_good;
        index_q <= '0;
      end else begin
        expect_header_q <= index_q == 5'd31;
        index_q <= index_q + 5'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else if (load) begin
      beat_valid_q <= in_fire & ~header_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_header_q <= 1'b0;
      beat_index_q <= '0;
    end else if (in_fire) begin
      beat_header_q <= expect_header_q;
      beat_index_q <= index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_well_q <= '0;
      beat_tag_q <= '0;
    end else if (in_fire & expect_header_q & header_good) begin
      beat_well_q <= in_data[45:40];
      beat_tag_q <= in_data[39:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_error_q <= 1'b0;
    end else begin
      header_error_q <= in_fire & header_bad;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_header = beat_header_q;
  assign beat_well = beat_well_q;
  assign beat_tag = beat_tag_q;
  assign beat_index = beat_index_q;
  assign beat_data = beat_data_q;
  assign header_error = header_error_q;

endmodule
