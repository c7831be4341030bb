module obb_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup_enable,
  input  logic [207:0] lookup_data,
  input  logic [1:0][31:0] lookup_first_round,
  input  logic [1:0]   write_enable,
  input  logic [10:0]  write_index,
  input  logic [38:0]  write_word,
  input  logic         stash_write,
  input  logic [2:0]   stash_slot,
  input  logic         stash_entry_valid,
  input  logic [31:0]  stash_entry_id,
  input  logic [1:0]   stash_entry_slice,
  input  logic [8:0]   stash_entry_row,
  output logic         result_valid,
  output logic [1:0]   result_slice,
  output logic [8:0]   result_row,
  output logic [207:0] result_data,
  output logic         missed,
  input  logic         checks_on
);

  // hash of the head quote
  logic [31:0] mix0;
  logic [31:0] mix1;

  obb_mix #(.WAY(0), .FIRST(1), .COUNT(2)) u_mix0 (
    .id(lookup_first_round[0]),
    .mix(mix0)
  );

  obb_mix #(.WAY(1), .FIRST(1), .COUNT(2)) u_mix1 (
    .id(lookup_first_round[1]),
    .mix(mix1)
  );

  // directory ways, bits 38 to 33 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] way0_word;
  logic [38:0] way1_word;
  /* verilator lint_on UNUSEDSIGNAL */

  obb_sram_2048x39 u_way0 (
    .clk(clk),
    .enable(lookup_enable | write_enable[0]),
    .write_enable(write_enable[0]),
    .address(write_enable[0] ? write_index : mix0[10:0]),
    .write_data(write_word),
    .read_data(way0_word)
  );

  obb_sram_2048x39 u_way1 (
    .clk(clk),
    .enable(lookup_enable | write_enable[1]),
    .write_enable(write_enable[1]),
    .address(write_enable[1] ? write_index : mix1[10:0]),
    .write_data(write_word),
    .read_data(way1_word)
  );

  // stage 2
  logic         lookup_valid_q;
  logic [20:0]  tag0_q;
  logic [20:0]  tag1_q;
  logic [207:0] quote_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end
    else begin
      lookup_valid_q <= lookup_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_enable) begin
      tag0_q <= mix0[31:11];
      tag1_q <= mix1[31:11];
      quote_q <= lookup_data;
    end
  end

  // stash
  logic [7:0]       stash_valid_q;
  logic [7:0][31:0] stash_id_q;
  logic [7:0][1:0]  stash_slice_q;
  logic [7:0][8:0]  stash_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid_q <= '0;
      stash_id_q <= '0;
      stash_slice_q <= '0;
      stash_row_q <= '0;
    end
    else if (stash_write) begin
      stash_valid_q[stash_slot] <= stash_entry_valid;
      stash_id_q[stash_slot] <= stash_entry_id;
      stash_slice_q[stash_slot] <= stash_entry_slice;
      stash_row_q[stash_slot] <= stash_entry_row;
    end
  end

  // stage 3 compare, way 0 then way 1 then the stash
  logic       way0_hit;
  logic       way1_hit;
  logic [7:0] stash_match;
  logic       stash_hit;
  logic [1:0] stash_slice;
  logic [8:0] stash_row;

  assign way0_hit = way0_word[0] & (way0_word[21:1] == tag0_q);
  assign way1_hit = way1_word[0] & (way1_word[21:1] == tag1_q);

  for (genvar i = 0; i < 8; i++) begin : g_stash_match
    assign stash_match[i] = stash_valid_q[i] & (stash_id_q[i] == quote_q[31:0]);
  end

  assign stash_hit = |stash_match;

  always_comb begin
    stash_slice = stash_slice_q[7];
    stash_row = stash_row_q[7];
    for (int i = 6; i >= 0; i--) begin
      if (stash_match[i]) begin
        stash_slice = stash_slice_q[i];
        stash_row = stash_row_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      missed <= 1'b0;
    end
    else begin
      result_valid <= lookup_valid_q & (way0_hit | way1_hit | stash_hit);
      missed <= lookup_valid_q & ~(way0_hit | way1_hit | stash_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid_q) begin
      result_data <= quote_q;
      if (way0_hit) begin
        result_slice <= way0_word[23:22];
        result_row <= way0_word[32:24];
      end
      else if (way1_hit) begin
        result_slice <= way1_word[23:22];
        result_row <= way1_word[32:24];
      end
      else begin
        result_slice <= stash_slice;
        result_row <= stash_row;
      end
    end
  end

  // a slot is either a lookup or a directory write
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(lookup_enable && (write_enable != 2'b00)));
    end
  end

endmodule
