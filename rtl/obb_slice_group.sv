module obb_slice_group #(
  parameter int LEVELS = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         slot,
  input  logic         hold,
  input  logic         clear_block,
  input  logic         clear_write,
  input  logic [7:0]   clear_row,
  input  logic         push,
  input  logic         push_clear,
  input  logic         push_marker,
  input  logic [7:0]   push_row,
  input  logic [207:0] push_data,
  output logic         issue,
  output logic         busy,
  output logic         record_valid,
  output logic         record_marker,
  output logic [207:0] record_data
);

  localparam int ENTRY_BITS = 218;

  logic [ENTRY_BITS-1:0] head;
  logic                  not_empty;
  logic                  head_clear;
  logic                  head_marker;
  logic [7:0]            head_row;
  logic [207:0]          head_data;

  logic                  issue_valid_q;
  logic                  issue_clear_q;
  logic                  issue_marker_q;
  logic                  issue_bypass_q;
  logic [7:0]            issue_row_q;
  logic [207:0]          issue_data_q;
  logic                  issue_quote;
  logic                  issue_bid_active;
  logic                  issue_ask_active;

  logic                  compare_valid_q;
  logic                  compare_clear_q;
  logic                  compare_marker_q;
  logic [7:0]            compare_row_q;
  logic [31:0]           compare_id_q;
  logic [47:0]           compare_time_q;
  logic                  bid_keep_q;
  logic                  bid_insert_q;
  logic                  bid_delete_q;
  logic                  ask_keep_q;
  logic                  ask_insert_q;
  logic                  ask_delete_q;

  logic                  shift_valid_q;
  logic                  shift_clear_q;
  logic                  shift_marker_q;
  logic [7:0]            shift_row_q;
  logic [31:0]           shift_id_q;
  logic [47:0]           shift_time_q;

  logic                  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  logic [63:0]           bid_best;
  logic [63:0]           ask_best;
  logic                  bid_changed;
  logic                  ask_changed;

  // group queue
  obb_group_queue #(
    .WIDTH(ENTRY_BITS),
    .KEY_BITS(8),
    .DEPTH(6)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push(push),
    .push_data({push_clear, push_marker, push_data, push_row}),
    .pop(issue),
    .not_empty(not_empty),
    .head(head),
    .head_key(head_row)
  );

  assign head_clear = head[217];
  assign head_marker = head[216];
  assign head_data = head[215:8];

  // issue, on this group's slot
  assign issue = slot & not_empty & ~hold & ~clear_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
      shift_valid_q <= 1'b0;
    end
    else begin
      issue_valid_q <= issue;
      compare_valid_q <= issue_valid_q;
      shift_valid_q <= compare_valid_q;
    end
  end

  // the entry issued two cycles earlier is in the compare stage now. When it
  // has the same row, the SRAM read misses its write, so the ladder is taken
  // from its shift output instead
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_clear_q <= head_clear;
      issue_marker_q <= head_marker;
      issue_row_q <= head[7:0];
      issue_data_q <= head_data;
      issue_bypass_q <= compare_valid_q & (compare_row_q == head_row);
    end
  end

  // compare stage
  assign issue_quote = ~issue_clear_q & ~issue_marker_q;
  assign issue_bid_active = issue_quote & (issue_data_q[63:32] != 32'd0);
  assign issue_ask_active = issue_quote & (issue_data_q[127:96] != 32'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      bid_keep_q <= 1'b0;
      bid_insert_q <= 1'b0;
      bid_delete_q <= 1'b0;
      ask_keep_q <= 1'b0;
      ask_insert_q <= 1'b0;
      ask_delete_q <= 1'b0;
    end
    else begin
      bid_keep_q <= issue_valid_q & ~issue_clear_q & ~issue_bid_active;
      bid_insert_q <= issue_valid_q & issue_bid_active & (issue_data_q[95:64] != 32'd0);
      bid_delete_q <= issue_valid_q & issue_bid_active & (issue_data_q[95:64] == 32'd0);
      ask_keep_q <= issue_valid_q & ~issue_clear_q & ~issue_ask_active;
      ask_insert_q <= issue_valid_q & issue_ask_active & (issue_data_q[159:128] != 32'd0);
      ask_delete_q <= issue_valid_q & issue_ask_active & (issue_data_q[159:128] == 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      compare_clear_q <= issue_clear_q;
      compare_marker_q <= issue_marker_q;
      compare_row_q <= issue_row_q;
      compare_id_q <= issue_data_q[31:0];
      compare_time_q <= issue_data_q[207:160];
    end
  end

  // shift stage
  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      shift_clear_q <= compare_clear_q;
      shift_marker_q <= compare_marker_q;
      shift_row_q <= compare_row_q;
      shift_id_q <= compare_id_q;
      shift_time_q <= compare_time_q;
    end
  end

  // reads fall on this group's slots and write-backs three cycles later, so
  // the two never meet. The ladder clear writes on every cycle
  assign sram_write = shift_valid_q | clear_write;
  assign sram_enable = issue | sram_write;
  always_comb begin
    if (clear_write) begin
      sram_address = clear_row;
    end
    else if (slot) begin
      sram_address = head_row;
    end
    else begin
      sram_address = shift_row_q;
    end
  end

  // side engines
  obb_side_engine #(
    .LEVELS(LEVELS),
    .ASK(1'b0)
  ) u_bid (
    .clk(clk),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .load(issue_valid_q),
    .bypass(issue_bypass_q),
    .keep_mode(bid_keep_q),
    .insert_mode(bid_insert_q),
    .delete_mode(bid_delete_q),
    .capture(issue_valid_q),
    .next_price(issue_data_q[63:32]),
    .next_size(issue_data_q[95:64]),
    .best(bid_best),
    .best_changed(bid_changed)
  );

  obb_side_engine #(
    .LEVELS(LEVELS),
    .ASK(1'b1)
  ) u_ask (
    .clk(clk),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .load(issue_valid_q),
    .bypass(issue_bypass_q),
    .keep_mode(ask_keep_q),
    .insert_mode(ask_insert_q),
    .delete_mode(ask_delete_q),
    .capture(issue_valid_q),
    .next_price(issue_data_q[127:96]),
    .next_size(issue_data_q[159:128]),
    .best(ask_best),
    .best_changed(ask_changed)
  );

  // record
  assign busy = issue_valid_q | compare_valid_q | shift_valid_q;
  assign record_valid = shift_valid_q & (shift_marker_q | (~shift_clear_q & (bid_changed | ask_changed)));
  assign record_marker = shift_marker_q;
  assign record_data = {shift_time_q, ask_best, bid_best, shift_id_q};

endmodule
