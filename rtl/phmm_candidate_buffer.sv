// Candidate buffer: two candidate sets, written in turn. The scheduler takes
// the oldest unclaimed set as a job or a discard, and releases an entry once
// the job's last column has been sent, so an entry can be freed out of order.
module phmm_candidate_buffer (
  input  logic               clk,
  input  logic               rst,

  input  logic               set_valid,
  output logic               set_ready,
  input  logic [4:0]         set_pair,
  input  logic [4:0]         set_count,
  input  logic               set_first,
  input  logic [7:0]         set_tag,
  input  logic [177:0]       set_template,
  input  logic [255:0]       set_desc,

  output logic               head_valid,
  output logic               head_index,
  input  logic               take,
  input  logic [1:0]         release_entry,

  output logic [1:0][4:0]    entry_pair,
  output logic [1:0][4:0]    entry_count,
  output logic [1:0]         entry_first,
  output logic [1:0][7:0]    entry_tag,
  output logic [1:0][177:0]  entry_template,
  output logic [1:0][255:0]  entry_desc
);

  logic [1:0]        occupied_q;
  logic              write_index_q;
  logic              head_index_q;
  logic [1:0]        unclaimed_q;
  logic              write_fire;

  assign set_ready = ~occupied_q[write_index_q];
  assign write_fire = set_valid & set_ready;

  // occupancy and order
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q <= '0;
      write_index_q <= 1'b0;
      head_index_q <= 1'b0;
      unclaimed_q <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write_fire && write_index_q == e[0]) begin
          occupied_q[e] <= 1'b1;
        end else if (release_entry[e]) begin
          occupied_q[e] <= 1'b0;
        end
      end
      if (write_fire) begin
        write_index_q <= ~write_index_q;
      end
      if (take) begin
        head_index_q <= ~head_index_q;
      end
      unclaimed_q <= unclaimed_q + {1'b0, write_fire} - {1'b0, take};
    end
  end

  assign head_valid = unclaimed_q != 2'd0;
  assign head_index = head_index_q;

  // sets
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (write_fire && write_index_q == e[0]) begin
        entry_pair[e] <= set_pair;
        entry_count[e] <= set_count;
        entry_first[e] <= set_first;
        entry_tag[e] <= set_tag;
        entry_template[e] <= set_template;
        entry_desc[e] <= set_desc;
      end
    end
  end

endmodule
