// APB register file in apb_clk. The table registers form the write set,
// and an accepted commit copies it into the committed set and flips the
// request toggle. Read data and the error response are registered ahead
// of the access phase, so both leave flops.
module phmm_apb_registers (
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         scan_en,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // Bits 1:0 of the address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         core_ready,
  input  logic         acknowledge,
  input  logic [3:0]   error_event,
  output logic         request,

  output logic [589:0] cfg_pulse,
  output logic [767:0] cfg_trans
);

  localparam logic [31:0] ID_VALUE = 32'h504D_0001;

  // reset values
  localparam logic [9:0] W0_RESET = 10'd4;
  localparam logic [9:0] W1_RESET = 10'd8;
  localparam logic [9:0] W2_RESET = 10'd16;
  localparam logic [9:0] A0_RESET = 10'd50;
  localparam logic [9:0] A1_RESET = 10'd100;
  localparam logic [9:0] A2_RESET = 10'd200;
  localparam logic [9:0] G0_RESET = 10'd64;
  localparam logic [7:0] STICK_RESET = 8'd16;
  localparam logic [7:0] MATCH_RESET = 8'd6;
  localparam logic [7:0] MISMATCH_RESET = 8'd48;
  localparam logic [7:0] INSERT_RESET = 8'd40;
  localparam logic [7:0] MERGE_RESET = 8'd24;
  localparam logic [7:0] TM_RESET = 8'd2;
  localparam logic [7:0] TIO_RESET = 8'd30;
  localparam logic [7:0] TIE_RESET = 8'd10;
  localparam logic [7:0] TDO_RESET = 8'd36;
  localparam logic [7:0] TDE_RESET = 8'd12;
  localparam logic [7:0] TG_RESET = 8'd20;

  localparam logic [589:0] PULSE_RESET = {
    {16{MERGE_RESET}}, {16{INSERT_RESET}}, {16{MISMATCH_RESET}}, {16{MATCH_RESET}},
    STICK_RESET, G0_RESET, A2_RESET, A1_RESET, A0_RESET, W2_RESET, W1_RESET, W0_RESET
  };
  localparam logic [767:0] TRANS_RESET = {16{TG_RESET, TDE_RESET, TDO_RESET, TIE_RESET, TIO_RESET, TM_RESET}};

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ERRORS = 10'h003;
  localparam logic [9:0] WIDTH = 10'h004;
  localparam logic [9:0] AMPLITUDE = 10'h005;
  localparam logic [9:0] GAP_STICK = 10'h006;
  localparam logic [9:0] PULSE_TABLES = 10'h010;
  localparam logic [9:0] TRANSITIONS = 10'h040;

  logic [589:0] write_pulse_q;
  logic [767:0] write_trans_q;
  logic [589:0] commit_pulse_q;
  logic [767:0] commit_trans_q;
  logic [3:0]   errors_q;
  logic         request_q;
  logic [31:0]  prdata_q;
  logic         pslverr_q;
  logic         commit_accept_q;

  logic [9:0]   word;
  logic         capture;
  logic         access;
  logic         write_access;
  logic         listed;
  logic [31:0]  read_value;
  logic         commit_pending;
  logic         commit_write;
  logic         commit_allowed;

  assign word = paddr[11:2];
  assign pready = ~apb_rst;
  assign capture = psel & (~penable | ~pready);
  assign access = psel & penable & pready;
  assign write_access = access & pwrite;

  assign commit_pending = request_q ^ acknowledge;
  assign commit_write = pwrite && (word == CTRL) && pwdata[0];
  assign commit_allowed = ~commit_pending & core_ready;

  // address decode and read multiplexer
  always_comb begin
    listed = 1'b0;
    read_value = '0;
    case (word)
      ID: begin
        listed = 1'b1;
        read_value = ID_VALUE;
      end
      CTRL: begin
        listed = 1'b1;
      end
      STATUS: begin
        listed = 1'b1;
        read_value[0] = commit_pending;
        read_value[1] = core_ready;
      end
      ERRORS: begin
        listed = 1'b1;
        read_value[3:0] = errors_q;
      end
      WIDTH: begin
        listed = 1'b1;
        read_value[29:0] = write_pulse_q[29:0];
      end
      AMPLITUDE: begin
        listed = 1'b1;
        read_value[29:0] = write_pulse_q[59:30];
      end
      GAP_STICK: begin
        listed = 1'b1;
        read_value[9:0] = write_pulse_q[69:60];
        read_value[23:16] = write_pulse_q[77:70];
      end
      default: ;
    endcase
    for (int w = 0; w < 16; w++) begin
      if (word == PULSE_TABLES + 10'(w)) begin
        listed = 1'b1;
        read_value = write_pulse_q[78 + 32*w +: 32];
      end
    end
    for (int x = 0; x < 16; x++) begin
      if (word == TRANSITIONS + 10'(2*x)) begin
        listed = 1'b1;
        read_value = write_trans_q[48*x +: 32];
      end
      if (word == TRANSITIONS + 10'(2*x + 1)) begin
        listed = 1'b1;
        read_value = {16'd0, write_trans_q[48*x + 32 +: 16]};
      end
    end
  end

  // Response of the coming access, taken in the setup phase and again in
  // every waiting cycle of the access phase. A transfer that was set up
  // during an APB reset then completes with a response of its own.
  always_ff @(posedge apb_clk) begin
    if (capture) begin
      prdata_q <= pwrite ? 32'd0 : read_value;
      pslverr_q <= ~listed | (commit_write & ~commit_allowed);
      commit_accept_q <= commit_write & commit_allowed;
    end else begin
      pslverr_q <= 1'b0;
      commit_accept_q <= 1'b0;
      if (apb_rst) begin
        prdata_q <= '0;
      end
    end
  end

  // write set
  // Both table sets change only on reset and on their writes, so each has a
  // gated clock.
  logic clk_write_set;

  phmm_clock_gate u_gate_write_set (
    .clk(apb_clk),
    .enable(apb_rst | write_access),
    .test_enable(scan_en),
    .gated_clk(clk_write_set)
  );

  always_ff @(posedge clk_write_set) begin
    if (apb_rst) begin
      write_pulse_q <= PULSE_RESET;
      write_trans_q <= TRANS_RESET;
    end else begin
      if (word == WIDTH) begin
        write_pulse_q[29:0] <= pwdata[29:0];
      end
      if (word == AMPLITUDE) begin
        write_pulse_q[59:30] <= pwdata[29:0];
      end
      if (word == GAP_STICK) begin
        write_pulse_q[69:60] <= pwdata[9:0];
        write_pulse_q[77:70] <= pwdata[23:16];
      end
      for (int w = 0; w < 16; w++) begin
        if (word == PULSE_TABLES + 10'(w)) begin
          write_pulse_q[78 + 32*w +: 32] <= pwdata;
        end
      end
      for (int x = 0; x < 16; x++) begin
        if (word == TRANSITIONS + 10'(2*x)) begin
          write_trans_q[48*x +: 32] <= pwdata;
        end
        if (word == TRANSITIONS + 10'(2*x + 1)) begin
          write_trans_q[48*x + 32 +: 16] <= pwdata[15:0];
        end
      end
    end
  end

  // Committed set and request toggle. An APB reset keeps a request raised,
  // so that the core applies the reset values as it would a commit.
  logic clk_commit_set;
  logic commit_fire;

  assign commit_fire = access & commit_accept_q;

  phmm_clock_gate u_gate_commit_set (
    .clk(apb_clk),
    .enable(apb_rst | commit_fire),
    .test_enable(scan_en),
    .gated_clk(clk_commit_set)
  );

  always_ff @(posedge clk_commit_set) begin
    if (apb_rst) begin
      commit_pulse_q <= PULSE_RESET;
      commit_trans_q <= TRANS_RESET;
    end else begin
      commit_pulse_q <= write_pulse_q;
      commit_trans_q <= write_trans_q;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request_q <= ~acknowledge;
    end else if (commit_fire) begin
      request_q <= ~request_q;
    end
  end

  // Sticky errors. A new event wins over a clear in the same cycle.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      errors_q <= '0;
    end else if (write_access && (word == ERRORS)) begin
      errors_q <= (errors_q & ~pwdata[3:0]) | error_event;
    end else begin
      errors_q <= errors_q | error_event;
    end
  end

  assign prdata = prdata_q;
  assign pslverr = pslverr_q;
  assign request = request_q;
  assign cfg_pulse = commit_pulse_q;
  assign cfg_trans = commit_trans_q;

endmodule
