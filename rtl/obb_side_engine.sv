module obb_side_engine #(
  parameter int LEVELS = 12,
  parameter bit ASK = 1'b0
) (
  input  logic        clk,
  input  logic        sram_enable,
  input  logic        sram_write,
  input  logic [7:0]  sram_address,
  input  logic        load,
  input  logic        bypass,
  input  logic        keep_mode,
  input  logic        insert_mode,
  input  logic        delete_mode,
  input  logic        capture,
  input  logic [31:0] next_price,
  input  logic [31:0] next_size,
  output logic [63:0] best,
  output logic        best_changed
);

  localparam int WORDS = LEVELS / 2;

  logic [LEVELS-1:0][63:0] ladder_q;
  logic [LEVELS-1:0][63:0] shifted;
  logic [LEVELS-1:0][63:0] read_data;

  logic [31:0]       price_q [WORDS];
  logic [31:0]       size_q;

  logic [LEVELS-1:0] equal;
  logic [LEVELS-1:0] better;
  logic [LEVELS-1:0] hit;
  logic [LEVELS-1:0] hit_before;
  logic [LEVELS-1:0] equal_before;
  logic              any_equal;

  logic [LEVELS-1:0] keep_d;
  logic [LEVELS-1:0] take_new_d;
  logic [LEVELS-1:0] take_upper_d;
  logic [LEVELS-1:0] take_lower_d;
  logic [LEVELS-1:0] keep_q;
  logic [LEVELS-1:0] take_new_q;
  logic [LEVELS-1:0] take_upper_q;
  logic [LEVELS-1:0] take_lower_q;
  logic [63:0]       new_level_q;

  logic              size_differs;
  logic              changed_d;
  logic [63:0]       best_d;

  // ladder macros, two levels a word
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    obb_sram_256x128 u_sram (
      .clk(clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(shifted[2*k+1 -: 2]),
      .read_data(read_data[2*k+1 -: 2])
    );
  end

  // ladder register
  always_ff @(posedge clk) begin
    if (load) begin
      if (bypass) begin
        ladder_q <= shifted;
      end
      else begin
        ladder_q <= read_data;
      end
    end
  end

  // each level pair compares against its own copy of the price, which keeps
  // the fan-out off the start of the compare cycle
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int k = 0; k < WORDS; k++) begin
        price_q[k] <= next_price;
      end
      size_q <= next_size;
    end
  end

  // level compares
  for (genvar j = 0; j < LEVELS; j++) begin : g_compare
    assign equal[j] = price_q[j/2] == ladder_q[j][31:0];
    if (ASK) begin : g_ask
      assign better[j] = (ladder_q[j][31:0] == 32'd0) || (price_q[j/2] < ladder_q[j][31:0]);
    end
    else begin : g_bid
      assign better[j] = price_q[j/2] > ladder_q[j][31:0];
    end
    assign hit[j] = equal[j] | better[j];
  end

  // position priority
  assign hit_before[0] = 1'b0;
  assign equal_before[0] = 1'b0;
  for (genvar j = 1; j < LEVELS; j++) begin : g_priority
    assign hit_before[j] = |hit[j-1:0];
    assign equal_before[j] = |equal[j-1:0];
  end
  assign any_equal = |equal;

  // level selects
  assign keep_d = {LEVELS{keep_mode}}
                | ({LEVELS{insert_mode}} & ~hit & ~hit_before)
                | ({LEVELS{insert_mode & any_equal}} & hit_before)
                | ({LEVELS{delete_mode}} & ~equal & ~equal_before);
  assign take_new_d = {LEVELS{insert_mode}} & hit & ~hit_before;
  assign take_upper_d = {LEVELS{insert_mode & ~any_equal}} & hit_before;
  assign take_lower_d = {LEVELS{delete_mode}} & (equal | equal_before);

  // with no entry in the compare stage every select loads low, so the shift
  // gives an empty ladder. The ladder clear writes rely on this
  always_ff @(posedge clk) begin
    keep_q <= keep_d;
    take_new_q <= take_new_d;
    take_upper_q <= take_upper_d;
    take_lower_q <= take_lower_d;
  end

  always_ff @(posedge clk) begin
    if (insert_mode) begin
      new_level_q <= {size_q, price_q[0]};
    end
  end

  // new level 0
  assign size_differs = size_q != ladder_q[0][63:32];
  assign changed_d = (insert_mode & (better[0] | (equal[0] & size_differs)))
                   | (delete_mode & equal[0]);

  always_comb begin
    if (insert_mode & hit[0]) begin
      best_d = {size_q, price_q[0]};
    end
    else if (delete_mode & equal[0]) begin
      best_d = ladder_q[1];
    end
    else begin
      best_d = ladder_q[0];
    end
  end

  always_ff @(posedge clk) begin
    best_changed <= changed_d;
    if (keep_mode | insert_mode | delete_mode) begin
      best <= best_d;
    end
  end

  // shift
  for (genvar j = 0; j < LEVELS; j++) begin : g_shift
    logic [63:0] upper;
    logic [63:0] lower;
    if (j == 0) begin : g_first
      assign upper = 64'd0;
    end
    else begin : g_inner_upper
      assign upper = ladder_q[j-1];
    end
    if (j == LEVELS - 1) begin : g_last
      assign lower = 64'd0;
    end
    else begin : g_inner_lower
      assign lower = ladder_q[j+1];
    end
    assign shifted[j] = ({64{keep_q[j]}} & ladder_q[j])
                      | ({64{take_upper_q[j]}} & upper)
                      | ({64{take_lower_q[j]}} & lower)
                      | ({64{take_new_q[j]}} & new_level_q);
  end

endmodule
