// Candidate buffer: two candidate sets, written in turn. The scheduler takes
// the oldest unclaimed set as a job or a discard, and releases an entry once
// the job's last column has been sent, so an entry can be freed out of order.
module phmm_candidate_buffer (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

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

  // sets, each on a clock that runs only while it is written
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic clk_entry;

    phmm_clock_gate u_gate_entry (
      .clk(clk),
      .enable(write_fire && write_index_q == e[0]),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    logic [4:0]   pair_q;
    logic [4:0]   count_q;
    logic         first_q;
    logic [7:0]   tag_q;
    logic [177:0] template_q;
    logic [255:0] desc_q;

    always_ff @(posedge clk_entry) begin
      pair_q <= set_pair;
      count_q <= set_count;
      first_q <= set_first;
      tag_q <= set_tag;
      template_q <= set_template;
      desc_q <= set_desc;
    end

    assign entry_pair[e] = pair_q;
    assign entry_count[e] = count_q;
    assign entry_first[e] = first_q;
    assign entry_tag[e] = tag_q;
    assign entry_template[e] = template_q;
    assign entry_desc[e] = desc_q;
  end

endmodule
