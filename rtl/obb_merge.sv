module obb_merge #(
  parameter int DEPTH = 16,
  parameter int HOLD_RESERVE = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       record_valid,
  input  logic [3:0]       record_marker,
  input  logic [3:0][207:0] record_data,
  output logic [3:0]       out_hold,
  output logic             tob0_valid,
  output logic [207:0]     tob0_data,
  output logic             tob1_valid,
  output logic [207:0]     tob1_data,
  output logic [1:0]       record_sent,
  output logic [1:0]       marker_left,
  input  logic         checks_on
);

  localparam int HOLD_LEVEL = DEPTH - HOLD_RESERVE;

  logic [3:0]         head_valid;
  logic [3:0][208:0]  head;
  logic [3:0]         picked;

  // record FIFOs, bypassed when empty
  for (genvar s = 0; s < 4; s++) begin : g_fifo
    logic [208:0] entry_q [DEPTH];
    logic [3:0]   write_q;
    logic [3:0]   read_q;
    logic [4:0]   count_q;
    logic         stored;
    logic         pop;
    logic         push;
    logic [4:0]   count_next;

    assign stored = count_q != 5'd0;
    assign head_valid[s] = stored | record_valid[s];
    assign head[s] = stored ? entry_q[read_q] : {record_marker[s], record_data[s]};
    assign pop = picked[s] & stored;
    assign push = record_valid[s] & ~(picked[s] & ~stored);
    assign count_next = count_q + {4'd0, push} - {4'd0, pop};

    always_ff @(posedge clk) begin
      if (push) begin
        entry_q[write_q] <= {record_marker[s], record_data[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= 4'd0;
        read_q <= 4'd0;
        count_q <= 5'd0;
        out_hold[s] <= 1'b1;
      end
      else begin
        if (push) begin
          write_q <= (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;
        end
        if (pop) begin
          read_q <= (read_q == 4'(DEPTH - 1)) ? 4'd0 : read_q + 4'd1;
        end
        count_q <= count_next;
        out_hold[s] <= count_next > 5'(HOLD_LEVEL);
      end
    end

    // the hold reserve keeps every FIFO from overflowing
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(count_q == 5'(DEPTH) && push && !pop));
      end
    end
  end

  // round-robin pick of two heads
  logic [1:0] priority_q;
  logic [7:0] rotated;
  logic [1:0] first_offset;
  logic [1:0] second_offset;
  logic       first_found;
  logic       second_found;
  logic [1:0] first_slice;
  logic [1:0] second_slice;

  assign rotated = {head_valid, head_valid} >> priority_q;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = 2'd0;
    second_offset = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (rotated[i]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_offset = 2'(i);
        end
        else if (!second_found) begin
          second_found = 1'b1;
          second_offset = 2'(i);
        end
      end
    end
  end

  assign first_slice = first_offset + priority_q;
  assign second_slice = second_offset + priority_q;

  always_comb begin
    picked = 4'b0000;
    if (first_found) begin
      picked[first_slice] = 1'b1;
    end
    if (second_found) begin
      picked[second_slice] = 1'b1;
    end
  end

  // merge register
  logic [1:0]   merge_valid;
  logic [1:0]   merge_marker;
  logic [207:0] merge_data0;
  logic [207:0] merge_data1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 2'd0;
      merge_valid <= 2'b00;
      merge_marker <= 2'b00;
    end
    else begin
      priority_q <= priority_q + 2'd1;
      merge_valid <= {second_found, first_found};
      merge_marker <= {head[second_slice][208], head[first_slice][208]};
    end
  end

  always_ff @(posedge clk) begin
    if (first_found) begin
      merge_data0 <= head[first_slice][207:0];
    end
    if (second_found) begin
      merge_data1 <= head[second_slice][207:0];
    end
  end

  // output port register, markers end here
  assign record_sent = merge_valid & ~merge_marker;
  assign marker_left = merge_valid & merge_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tob0_valid <= 1'b0;
      tob1_valid <= 1'b0;
    end
    else begin
      tob0_valid <= record_sent[0];
      tob1_valid <= record_sent[1];
    end
  end

  always_ff @(posedge clk) begin
    if (record_sent[0]) begin
      tob0_data <= merge_data0;
    end
    if (record_sent[1]) begin
      tob1_data <= merge_data1;
    end
  end

endmodule
