// Receive side of a valid/ready link. The pins are registered at the edge
// they enter, and a four-entry buffer behind the edge register absorbs the
// beats that are still in flight when the registered ready falls. Ready is
// only raised when the buffer can take every beat that ready may still let in.
module phmm_link_rx #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 4;

  logic             ready_q;
  logic             edge_valid_q;
  logic [WIDTH-1:0] edge_data_q;

  logic [WIDTH-1:0] buffer_q [DEPTH];
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;

  logic             push;
  logic             pop;
  logic [2:0]       count_next;
  logic             edge_valid_next;

  // Ready leaves a flop and falls with the reset itself. The top gives each
  // edge's links a reset copy of their own, so that this gate stays short.
  assign in_ready = ready_q & ~rst;

  // edge register
  assign edge_valid_next = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid_q <= 1'b0;
    end else begin
      edge_valid_q <= edge_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    edge_data_q <= in_data;
  end

  // buffer
  assign push = edge_valid_q;
  assign pop = out_valid & out_ready;
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[write_pointer_q] <= edge_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  assign out_valid = count_q != 3'd0;
  assign out_data = buffer_q[read_pointer_q];

  // The beat in the edge register and one more beat that this ready admits
  // must both find room, whatever the consumer does.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept & (count_next + {2'b00, edge_valid_next} <= 3'(DEPTH - 1));
    end
  end

endmodule
