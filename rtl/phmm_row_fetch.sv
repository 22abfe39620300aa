// Row fetch: reads the windows of the started jobs from the pulse ring, two
// pulses a word, sends each pulse through the pulse-cost stage and keeps the
// row records of each well in a four-entry queue for the step issue. A word is
// read only when its well's queue has room for both of its rows, and at most
// every second cycle, because the pulse-cost stage takes one pulse a cycle.
module phmm_row_fetch (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [4:0]  start_window,

  output logic        read_valid,
  output logic [4:0]  read_window,
  output logic [4:0]  read_beat,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  output logic        release_windows,

  output logic        cost_in_valid,
  output logic [31:0] cost_in_record,
  input  logic        cost_out_valid,
  input  logic [41:0] cost_out_costs,

  input  logic        pop_a,
  input  logic        pop_b,
  output logic [41:0] row_a,
  output logic [41:0] row_b,
  output logic [2:0]  count_a,
  output logic [2:0]  count_b
);

  // job in fetch and the one started behind it
  logic       active_q;
  logic [4:0] window_q;
  logic [5:0] word_a_q;
  logic [5:0] word_b_q;
  logic       queued_q;
  logic [4:0] queued_window_q;
  logic       prefer_b_q;

  // queue places not yet claimed by a read
  logic [2:0] space_a_q;
  logic [2:0] space_b_q;

  // reads and pulses in flight
  logic [1:0] read_pending_q;
  logic       high_valid_q;
  logic       high_well_q;
  logic [31:0] high_record_q;
  logic [1:0] cost_tag_q;

  logic       want_a;
  logic       want_b;
  logic       issue_a;
  logic       issue_b;
  logic       finished;
  logic       drained;
  logic       push_a;
  logic       push_b;

  // read issue
  assign want_a = active_q && !word_a_q[5] && space_a_q >= 3'd2;
  assign want_b = active_q && !word_b_q[5] && space_b_q >= 3'd2;
  assign issue_a = !read_valid && want_a && (!want_b || !prefer_b_q);
  assign issue_b = !read_valid && want_b && !issue_a;

  assign finished = active_q && word_a_q[5] && word_b_q[5];
  assign drained = !read_valid && read_pending_q == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      queued_q <= 1'b0;
      word_a_q <= '0;
      word_b_q <= '0;
      prefer_b_q <= 1'b0;
      read_valid <= 1'b0;
      release_windows <= 1'b0;
    end else begin
      read_valid <= issue_a | issue_b;
      release_windows <= 1'b0;
      if (issue_a) begin
        word_a_q <= word_a_q + 6'd1;
        prefer_b_q <= 1'b1;
      end
      if (issue_b) begin
        word_b_q <= word_b_q + 6'd1;
        prefer_b_q <= 1'b0;
      end

      // The windows are released once the last word of both wells is out of the macro.
      if (finished && drained) begin
        release_windows <= 1'b1;
        active_q <= queued_q | start;
        window_q <= queued_q ? queued_window_q : start_window;
        queued_q <= queued_q & start;
        queued_window_q <= start_window;
        word_a_q <= '0;
        word_b_q <= '0;
        prefer_b_q <= 1'b0;
      end else if (start && !active_q) begin
        active_q <= 1'b1;
        window_q <= start_window;
        word_a_q <= '0;
        word_b_q <= '0;
        prefer_b_q <= 1'b0;
      end else if (start) begin
        queued_q <= 1'b1;
        queued_window_q <= start_window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_a) begin
      read_window <= window_q;
      read_beat <= word_a_q[4:0];
    end else if (issue_b) begin
      read_window <= window_q + 5'd1;
      read_beat <= word_b_q[4:0];
    end
  end

  // Well tags follow the ring's two-cycle read and the stage's two-cycle latency.
  logic [2:0] read_tag_q;
  logic       low_well;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= '0;
      high_valid_q <= 1'b0;
    end else begin
      read_pending_q <= {read_pending_q[0], read_valid};
      high_valid_q <= read_data_valid;
    end
  end

  assign low_well = read_tag_q[2];

  always_ff @(posedge clk) begin
    read_tag_q <= {read_tag_q[1:0], issue_b};
    if (read_data_valid) begin
      high_well_q <= low_well;
      high_record_q <= read_data[63:32];
    end
    cost_tag_q <= {cost_tag_q[0], read_data_valid ? low_well : high_well_q};
  end

  // pulse-cost feed, low pulse first
  assign cost_in_valid = read_data_valid | high_valid_q;
  assign cost_in_record = read_data_valid ? read_data[31:0] : high_record_q;

  // A read claims two places of its queue, and each row that leaves the queue
  // gives one back.
  assign push_a = cost_out_valid && !cost_tag_q[1];
  assign push_b = cost_out_valid && cost_tag_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      space_a_q <= 3'd4;
      space_b_q <= 3'd4;
    end else begin
      space_a_q <= space_a_q - (issue_a ? 3'd2 : 3'd0) + {2'b00, pop_a};
      space_b_q <= space_b_q - (issue_b ? 3'd2 : 3'd0) + {2'b00, pop_b};
    end
  end

  // row queues
  phmm_row_queue u_queue_a (
    .clk   (clk),
    .rst   (rst),
    .push  (push_a),
    .data  (cost_out_costs),
    .pop   (pop_a),
    .head  (row_a),
    .count (count_a)
  );

  phmm_row_queue u_queue_b (
    .clk   (clk),
    .rst   (rst),
    .push  (push_b),
    .data  (cost_out_costs),
    .pop   (pop_b),
    .head  (row_b),
    .count (count_b)
  );

endmodule
