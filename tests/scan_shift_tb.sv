`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 5.0;
  localparam int PATTERN = 256;
`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  obb_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .axi_clk_out(),
    .qin0_valid(1'b0),
    .qin0_ready(),
    .qin0_data(208'd0),
    .qin1_valid(1'b0),
    .qin1_ready(),
    .qin1_data(208'd0),
    .tob0_valid(),
    .tob0_data(),
    .tob1_valid(),
    .tob1_data(),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  obb_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_clear(1'b0),
    .in_marker(1'b0),
    .in_row(9'd0),
    .in_data(208'd0),
    .in_credit(),
    .out_valid(),
    .out_marker(),
    .out_data(),
    .out_hold(1'b0),
    .clear(1'b0),
    .clear_busy(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // chain lengths and inversions traced from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    int file;
    int chain;
    int chain_length;
    int inversions;
    int found;
    string line;
    found = 0;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d inversions %d", chain, chain_length, inversions) == 3) begin
        length[chain] = chain_length;
        inverted[chain] = inversions[0];
        if (chain_length > longest) begin
          longest = chain_length;
        end
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%0d chains in %s, expected %0d", found, file_name, CHAINS);
    end
  end

  // Each chain gets its own random bits, driven at the falling edge. After the rising edge k the
  // last flop of a chain of length L holds the bit driven before edge k - L + 1.
  logic sent [CHAINS][$];
  int edges = 0;
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    process::self().srandom(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    #(PERIOD_NS / 4.0);
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edges - length[chain];
        if (index >= 0 && index < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ inverted[chain])) begin
            if (wrong[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b", chain, index,
                       scan_out[chain], edges, sent[chain][index] ^ inverted[chain]);
            end
            wrong[chain]++;
          end
        end
      end
      if (edges == longest + PATTERN) begin
        report();
        $finish;
      end
    end
  end

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inverted %0d compared %4d wrong %4d", chain, length[chain], inverted[chain],
               compared[chain], wrong[chain]);
      if (compared[chain] != PATTERN || wrong[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, edges);
    end
  endtask

endmodule
