`timescale 1ns/1ps

module x_check_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int CONTROLS = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  wire axi_clk_out;
  logic qin0_valid = 1'b0;
  logic qin1_valid = 1'b0;
  logic [207:0] qin0_data = '0;
  logic [207:0] qin1_data = '0;
  wire qin0_ready;
  wire qin1_ready;
  wire tob0_valid;
  wire tob1_valid;
  wire [207:0] tob0_data;
  wire [207:0] tob1_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  obb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .axi_clk_out(axi_clk_out),
    .qin0_valid(qin0_valid),
    .qin0_ready(qin0_ready),
    .qin0_data(qin0_data),
    .qin1_valid(qin1_valid),
    .qin1_ready(qin1_ready),
    .qin1_data(qin1_data),
    .tob0_valid(tob0_valid),
    .tob0_data(tob0_data),
    .tob1_valid(tob1_valid),
    .tob1_data(tob1_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // control outputs
  string names [CONTROLS] = '{
    "axi_clk_out", "qin0_ready", "qin1_ready", "tob0_valid", "tob1_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]", "axi_clk_out high"
  };
  logic [CONTROLS-1:0] controls;
  logic axi_clk_high;

  assign controls = {
    axi_clk_high, s_axi_rresp, s_axi_bresp,
    s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready,
    tob1_valid, tob0_valid, qin1_ready, qin0_ready, axi_clk_out
  };

  // axi_clk_out is sampled at the falling edge of clk, where it is low, so its high phase is
  // sampled separately a quarter period after the rising edge
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0) axi_clk_high = axi_clk_out;
  end

  // unknown samples, before and after both resets have acted
  logic armed = 1'b0;
  realtime joint_release_ns = -1.0;
  realtime armed_ns = -1.0;
  realtime last_unknown_ns [CONTROLS];
  int unknown_before [CONTROLS];
  int unknown_after [CONTROLS];
  int samples_after = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown_ns[i] = -1.0;
      unknown_before[i] = 0;
      unknown_after[i] = 0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        last_unknown_ns[i] = $realtime;
        if (armed) begin
          if (unknown_after[i] == 0) begin
            $display("X %s is unknown at %0.2f ns, after both resets have acted", names[i], $realtime);
          end
          unknown_after[i]++;
        end else begin
          unknown_before[i]++;
        end
      end
    end
    if (armed) begin
      samples_after++;
    end
  end

  // Both resets have acted at the first known rising edge of axi_clk_out after the joint reset
  // is released, because the AXI registers take their synchronous reset at that edge. An edge
  // from or to an unknown level does not count.
  initial begin
    wait (rst_n && aresetn);
    joint_release_ns = $realtime;
    wait (axi_clk_out === 1'b0);
    wait (axi_clk_out === 1'b1);
    @(negedge clk);
    armed_ns = $realtime;
    armed = 1'b1;
  end

  // AXI master on axi_clk_out
  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk_out);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(posedge axi_clk_out);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk_out);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk_out); while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) @(posedge axi_clk_out);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 8.0);
  endtask

  // traffic through a joint reset from time zero, the sweep, AXI accesses, then each reset alone
  // and both again at their minimum lengths
  initial begin
    cycles(16);
    rst_n = 1'b1;
    aresetn = 1'b1;

    axi_write(12'h000, 32'h0000_1234);
    axi_read(12'h010);
    cycles(2100);
    if (qin0_ready !== 1'b1 || qin1_ready !== 1'b1) begin
      $display("X qin*_ready not high after the directory sweep");
    end
    qin0_valid = 1'b1;
    qin1_valid = 1'b1;
    qin0_data[31:0] = 32'h0000_0101;
    qin1_data[31:0] = 32'h0000_0202;
    cycles(8);
    qin0_valid = 1'b0;
    qin1_valid = 1'b0;
    axi_read(12'h020);

    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cycles(40);
    aresetn = 1'b0;
    cycles(8);
    aresetn = 1'b1;
    cycles(40);
    axi_read(12'h010);
    rst_n = 1'b0;
    aresetn = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycles(40);
    axi_read(12'h010);
    cycles(20);
    report();
    $finish;
  end

  // report
  task automatic report();
    int failures = 0;
    $display("joint reset released at %0.2f ns, check armed at %0.2f ns, %0d samples after",
             joint_release_ns, armed_ns, samples_after);
    $display("%18s %14s %14s %18s", "output", "unknown before", "unknown after", "last unknown (ns)");
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%18s %14d %14d %18s", names[i], unknown_before[i], unknown_after[i],
               last_unknown_ns[i] < 0.0 ? "never" : $sformatf("%0.2f", last_unknown_ns[i]));
      failures += unknown_after[i];
    end
    if (samples_after < 2000) begin
      $display("X-CHECK FAIL: only %0d samples after both resets", samples_after);
      $error("too few samples");
    end else if (failures != 0) begin
      $display("X-CHECK FAIL: %0d unknown samples after both resets", failures);
      $error("unknown control outputs");
    end else begin
      $display("X-CHECK PASS");
    end
  endtask

  initial begin
    #(PERIOD_NS * 5000);
    $display("X-CHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
