// Pulse ring: 32 windows in arrival order over four SRAMs. Window n lies in
// macro n mod 4 at word 32*(n/4 mod 8) + beat, so the two windows of a job are
// always in different macros. The scheduler's read wins a macro over a link
// write in the same cycle, and the deframer then holds its beat for a cycle.
// Windows are counted modulo 64 so that a full ring and an empty one differ,
// and the window being written has a copy of its own for the address decode.
// Each window keeps the well and job tag of its header for the matching.
module phmm_pulse_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [5:0]  beat_well,
  input  logic [7:0]  beat_tag,
  input  logic [4:0]  beat_index,
  input  logic [63:0] beat_data,

  input  logic        read_valid,
  input  logic [4:0]  read_window,
  input  logic [4:0]  read_beat,
  output logic        read_data_valid,
  output logic [63:0] read_data,

  input  logic        release_windows,
  input  logic [1:0]  drop_windows,

  input  logic [4:0]  look_window,
  output logic [5:0]  look_well_first,
  output logic [5:0]  look_well_second,
  output logic [7:0]  look_tag_first,
  output logic [7:0]  look_tag_second,

  output logic [5:0]  done_pointer,
  output logic [5:0]  release_pointer
);

  logic [5:0] done_q;
  logic [4:0] write_window_q;
  logic [5:0] released_q;
  logic [5:0] well_q [32];
  logic [7:0] tag_q [32];
  logic [5:0] used;
  logic       full;
  logic       conflict;
  logic       header_fire;
  logic       write_fire;

  // fill level and arbitration
  assign used = done_q - released_q;
  assign full = used == 6'd32;
  assign conflict = read_valid && (read_window[1:0] == write_window_q[1:0]);
  assign beat_ready = beat_header ? ~full : ~conflict;
  assign header_fire = beat_valid & beat_ready & beat_header;
  assign write_fire = beat_valid & beat_ready & ~beat_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
      write_window_q <= '0;
      released_q <= '0;
    end else begin
      if (write_fire && beat_index == 5'd31) begin
        done_q <= done_q + 6'd1;
        write_window_q <= write_window_q + 5'd1;
      end
      // a finished job frees two windows, a discard up to two
      released_q <= released_q + {4'd0, release_windows, 1'b0} + {4'd0, drop_windows};
    end
  end

  // well and tag of every window, on a clock that runs only for its header
  for (genvar window = 0; window < 32; window++) begin : g_window
    logic       clk_window;
    logic [5:0] window_well_q;
    logic [7:0] window_tag_q;

    phmm_clock_gate u_gate_window (
      .clk(clk),
      .enable(header_fire && write_window_q == 5'(window)),
      .test_enable(scan_en),
      .gated_clk(clk_window)
    );

    always_ff @(posedge clk_window) begin
      window_well_q <= beat_well;
      window_tag_q <= beat_tag;
    end

    assign well_q[window] = window_well_q;
    assign tag_q[window] = window_tag_q;
  end

  assign look_well_first = well_q[look_window];
  assign look_well_second = well_q[look_window + 5'd1];
  assign look_tag_first = tag_q[look_window];
  assign look_tag_second = tag_q[look_window + 5'd1];
  assign done_pointer = done_q;
  assign release_pointer = released_q;

  // macros
  logic [3:0][63:0] macro_data;
  logic [7:0]       read_address;
  logic [7:0]       write_address;

  assign read_address = {read_window[4:2], read_beat};
  assign write_address = {write_window_q[4:2], beat_index};

  logic [3:0] read_here;
  logic [3:0] write_here;
  logic [3:0][7:0] macro_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_here[m] = read_valid && read_window[1:0] == 2'(m);
      write_here[m] = write_fire && write_window_q[1:0] == 2'(m);
      macro_address[m] = read_here[m] ? read_address : write_address;
    end
  end

  phmm_ram_pulse u_pulse_ram_0 (
    .clk   (clk),
    .ce    (read_here[0] | write_here[0]),
    .we    (write_here[0]),
    .addr  (macro_address[0]),
    .wdata (beat_data),
    .rdata (macro_data[0])
  );

  phmm_ram_pulse u_pulse_ram_1 (
    .clk   (clk),
    .ce    (read_here[1] | write_here[1]),
    .we    (write_here[1]),
    .addr  (macro_address[1]),
    .wdata (beat_data),
    .rdata (macro_data[1])
  );

  phmm_ram_pulse u_pulse_ram_2 (
    .clk   (clk),
    .ce    (read_here[2] | write_here[2]),
    .we    (write_here[2]),
    .addr  (macro_address[2]),
    .wdata (beat_data),
    .rdata (macro_data[2])
  );

  phmm_ram_pulse u_pulse_ram_3 (
    .clk   (clk),
    .ce    (read_here[3] | write_here[3]),
    .we    (write_here[3]),
    .addr  (macro_address[3]),
    .wdata (beat_data),
    .rdata (macro_data[3])
  );

  // The macro output is taken into a flop in the cycle it appears, through an
  // AND-OR with a one-hot select.
  logic       read_pending_q;
  logic [3:0] read_macro_q;
  logic [63:0] read_mux;
  logic       read_data_valid_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_data_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_valid;
      read_data_valid_q <= read_pending_q;
    end
  end

  always_comb begin
    read_mux = '0;
    for (int m = 0; m < 4; m++) begin
      read_mux = read_mux | ({64{read_macro_q[m]}} & macro_data[m]);
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= read_here;
    if (read_pending_q) begin
      read_data_q <= read_mux;
    end
  end

  assign read_data_valid = read_data_valid_q;
  assign read_data = read_data_q;

endmodule
