// Transmit side of a valid/ready link. Valid and data leave the output
// register, and a skid register keeps in_ready a flop as well. The far
// end's ready goes straight to the output register enable, because a
// transfer has to be known at the edge it happens.
module phmm_link_tx #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;

  logic             take;
  logic             in_fire;

  assign in_ready = ~skid_valid_q;
  assign in_fire = in_valid & ~skid_valid_q;
  assign take = ~valid_q | out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (take) begin
      valid_q <= skid_valid_q | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b0;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The skid word is written on every accepted word, so that out_ready
  // drives only the output register.
  always_ff @(posedge clk) begin
    if (in_fire) begin
      skid_data_q <= in_data;
    end
  end

  // Valid falls with the reset itself, so words in flight are dropped at once.
  // The top gives each edge's links a reset copy of their own, so that this
  // gate stays short.
  assign out_valid = valid_q & ~rst;
  assign out_data = data_q;

endmodule
