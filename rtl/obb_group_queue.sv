module obb_group_queue #(
  parameter int WIDTH = 218,
  parameter int KEY_BITS = 8,
  parameter int DEPTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                not_empty,
  output logic [WIDTH-1:0]    head,
  output logic [KEY_BITS-1:0] head_key
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] write_q;
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] key_read_q;
  logic [3:0]       count_q;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push & write_q[i]) begin
        entry_q[i] <= push_data;
      end
    end
  end

  // one-hot pointers keep the head multiplexer to one AND-OR level. The key
  // has its own copy of the read pointer, because it feeds the SRAM address
  // and must not wait behind the fan-out of the wide data multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= DEPTH'(1);
      read_q <= DEPTH'(1);
      key_read_q <= DEPTH'(1);
      count_q <= 4'd0;
    end
    else begin
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
        key_read_q <= {key_read_q[DEPTH-2:0], key_read_q[DEPTH-1]};
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  assign not_empty = count_q != 4'd0;

  // head multiplexers
  always_comb begin
    head = '0;
    head_key = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_q[i]}} & entry_q[i]);
      head_key = head_key | ({KEY_BITS{key_read_q[i]}} & entry_q[i][KEY_BITS-1:0]);
    end
  end

endmodule
