module obb_group_queue #(
  parameter int WIDTH = 218,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [2:0]       write_q;
  logic [2:0]       read_q;
  logic [3:0]       count_q;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 3'd0;
      read_q <= 3'd0;
      count_q <= 4'd0;
    end
    else begin
      if (push) begin
        write_q <= (write_q == 3'(DEPTH - 1)) ? 3'd0 : write_q + 3'd1;
      end
      if (pop) begin
        read_q <= (read_q == 3'(DEPTH - 1)) ? 3'd0 : read_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  assign not_empty = count_q != 4'd0;
  assign head = entry_q[read_q];

endmodule
