module obb_steer_queue #(
  parameter int DEPTH = 12,
  parameter int CREDITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         first_valid,
  input  logic         first_clear,
  input  logic         first_marker,
  input  logic [8:0]   first_row,
  input  logic [207:0] first_data,
  input  logic         second_valid,
  input  logic         second_clear,
  input  logic         second_marker,
  input  logic [8:0]   second_row,
  input  logic [207:0] second_data,
  input  logic [1:0]   credit_return,
  output logic         lane_valid,
  output logic         lane_clear,
  output logic         lane_marker,
  output logic [8:0]   lane_row,
  output logic [207:0] lane_data,
  output logic [3:0]   occupancy,
  output logic         idle,
  input  logic         checks_on
);

  localparam int ENTRY_WIDTH = 219;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [ENTRY_WIDTH-1:0] entry_q [DEPTH];
  logic [3:0]             write_q;
  logic [3:0]             read_q;
  logic [3:0]             count_q;
  logic [1:0][2:0]        credit_q;

  // arriving entries in order
  logic [ENTRY_WIDTH-1:0] first_entry;
  logic [ENTRY_WIDTH-1:0] second_entry;

  assign first_entry = {first_clear, first_marker, first_row, first_data};
  assign second_entry = {second_clear, second_marker, second_row, second_data};

  // candidate for the lane, the queue head or an arriving entry when empty
  logic                   queue_empty;
  logic                   candidate_valid;
  logic [ENTRY_WIDTH-1:0] candidate;
  logic                   candidate_group;
  logic                   send;
  logic                   send_head;
  logic                   send_first;
  logic                   send_second;

  assign queue_empty = count_q == 4'd0;

  always_comb begin
    if (!queue_empty) begin
      candidate = entry_q[read_q[INDEX_WIDTH-1:0]];
    end
    else if (first_valid) begin
      candidate = first_entry;
    end
    else begin
      candidate = second_entry;
    end
  end

  assign candidate_valid = ~queue_empty | first_valid | second_valid;
  assign candidate_group = candidate[216];
  assign send = candidate_valid & (credit_q[candidate_group] != 3'd0);
  assign send_head = send & ~queue_empty;
  assign send_first = send & queue_empty & first_valid;
  assign send_second = send & queue_empty & ~first_valid;

  // entries written to the queue
  logic                   push_first;
  logic                   push_second;
  logic [ENTRY_WIDTH-1:0] push_data0;
  logic [3:0]             push_count;
  logic [3:0]             write_next;

  assign push_first = first_valid & ~send_first;
  assign push_second = second_valid & ~send_second;
  assign push_data0 = push_first ? first_entry : second_entry;
  assign push_count = {3'd0, push_first} + {3'd0, push_second};
  assign write_next = (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;

  always_ff @(posedge clk) begin
    if (push_first | push_second) begin
      entry_q[write_q[INDEX_WIDTH-1:0]] <= push_data0;
    end
    if (push_first & push_second) begin
      entry_q[write_next[INDEX_WIDTH-1:0]] <= second_entry;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 4'd0;
    end
    else begin
      if (push_count == 4'd1) begin
        write_q <= write_next;
      end
      else if (push_count == 4'd2) begin
        write_q <= (write_next == 4'(DEPTH - 1)) ? 4'd0 : write_next + 4'd1;
      end
      if (send_head) begin
        read_q <= (read_q == 4'(DEPTH - 1)) ? 4'd0 : read_q + 4'd1;
      end
      count_q <= count_q + push_count - {3'd0, send_head};
    end
  end

  assign occupancy = count_q;

  // group credits
  logic [1:0][2:0] credit_left;

  for (genvar g = 0; g < 2; g++) begin : g_credit_left
    assign credit_left[g] = credit_q[g] - {2'd0, send && (candidate_group == 1'(g))};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (!rst_n) begin
        credit_q[g] <= 3'(CREDITS);
      end
      else begin
        credit_q[g] <= credit_return[g] ? credit_left[g] + 3'd1 : credit_left[g];
      end
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_clear <= 1'b0;
      lane_marker <= 1'b0;
    end
    else begin
      lane_valid <= send;
      if (send) begin
        lane_clear <= candidate[218];
        lane_marker <= candidate[217];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lane_row <= candidate[216:208];
      lane_data <= candidate[207:0];
    end
  end

  assign idle = queue_empty & ~lane_valid & (credit_q[0] == 3'(CREDITS)) & (credit_q[1] == 3'(CREDITS));

  // queue never overflows, credits stay within their range
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ({1'b0, count_q} + {1'b0, push_count} <= 5'(DEPTH));
      for (int g = 0; g < 2; g++) begin
        assert (credit_q[g] <= 3'(CREDITS));
        assert (!credit_return[g] || credit_q[g] != 3'(CREDITS) || (send && candidate_group == 1'(g)));
      end
    end
  end

endmodule
