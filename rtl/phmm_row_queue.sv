// Four-entry queue of row records for one well
module phmm_row_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [41:0] data,
  input  logic        pop,
  output logic [41:0] head,
  output logic [2:0]  count
);

  logic [41:0] entry_q [4];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head = entry_q[read_q];
  assign count = count_q;

endmodule
