module obb_axi_unit_tb;

  localparam real CLOCK_PERIOD = 0.8;
  localparam int SWEEP_CYCLES = 60;
  localparam int TAKE_DELAY = 5;
  localparam int CMD_BUSY_CYCLES = 9;
  localparam int TIMEOUT_CYCLES = 2000;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  logic axi_clk;
  logic axi_phase;
  logic core_rst_n;
  logic axi_rst_n;
  logic core_rst_axi;

  obb_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .core_rst_n_sync(core_rst_n),
    .axi_rst_n_sync(axi_rst_n),
    .core_rst_axi(core_rst_axi)
  );

  // axi master signals
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  // slave to core
  logic        cmd_valid;
  logic        cmd_book_clear;
  logic [31:0] cmd_id;
  logic        cmd_entry_valid;
  logic [1:0]  cmd_slice;
  logic [8:0]  cmd_row;
  logic [1:0]  cmd_place;
  logic [2:0]  cmd_stash;
  logic        cmd_clear_row;
  logic        cmd_drain;
  logic        cmd_take;

  logic status_sweep_busy;
  logic status_clear_busy = 1'b0;
  logic status_cmd_busy;
  logic status_drained = 1'b0;

  logic [1:0] quote_accepted = '0;
  logic [1:0] quote_missed = '0;
  logic [1:0] record_sent = '0;
  logic [1:0] stall = '0;
  logic [7:0][31:0] count;

  obb_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .quote_accepted(quote_accepted),
    .quote_missed(quote_missed),
    .record_sent(record_sent),
    .stall(stall),
    .count_quotes0(count[0]),
    .count_quotes1(count[1]),
    .count_misses0(count[2]),
    .count_misses1(count[3]),
    .count_records0(count[4]),
    .count_records1(count[5]),
    .count_stalls0(count[6]),
    .count_stalls1(count[7])
  );

  obb_axi_slave u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_rst_axi(core_rst_axi),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .cmd_valid(cmd_valid),
    .cmd_book_clear(cmd_book_clear),
    .cmd_id(cmd_id),
    .cmd_entry_valid(cmd_entry_valid),
    .cmd_slice(cmd_slice),
    .cmd_row(cmd_row),
    .cmd_place(cmd_place),
    .cmd_stash(cmd_stash),
    .cmd_clear_row(cmd_clear_row),
    .cmd_drain(cmd_drain),
    .cmd_take(cmd_take),
    .status_sweep_busy(status_sweep_busy),
    .status_clear_busy(status_clear_busy),
    .status_cmd_busy(status_cmd_busy),
    .status_drained(status_drained),
    .count_quotes0(count[0]),
    .count_quotes1(count[1]),
    .count_misses0(count[2]),
    .count_misses1(count[3]),
    .count_records0(count[4]),
    .count_records1(count[5]),
    .count_stalls0(count[6]),
    .count_stalls1(count[7])
  );

  // stub core
  // Sweeps for a while after reset, then takes a waiting command a few cycles
  // after it appears, on an axi_phase cycle, and stays busy for a while.
  logic       take_enable = 1'b1;
  int         sweep_left;
  int         seen_cycles;
  int         busy_left;
  int         takes = 0;
  logic [51:0] taken_fields;

  assign status_sweep_busy = sweep_left != 0;
  assign status_cmd_busy = busy_left != 0;
  // take_in_reset makes the stub take while the slave sees the core in reset,
  // which the slave must answer as a drop
  logic take_in_reset = 1'b0;

  assign cmd_take = (cmd_valid & axi_phase & core_rst_n & take_enable & (sweep_left == 0) & (busy_left == 0) & (seen_cycles >= TAKE_DELAY))
                  | (cmd_valid & axi_phase & core_rst_axi & take_in_reset);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_left <= SWEEP_CYCLES;
      seen_cycles <= 0;
      busy_left <= 0;
    end else begin
      if (sweep_left != 0) begin
        sweep_left <= sweep_left - 1;
      end
      if (busy_left != 0) begin
        busy_left <= busy_left - 1;
      end
      if (cmd_take) begin
        seen_cycles <= 0;
        busy_left <= CMD_BUSY_CYCLES;
        takes <= takes + 1;
        taken_fields <= {cmd_book_clear, cmd_id, cmd_entry_valid, cmd_slice, cmd_row, cmd_place, cmd_stash, cmd_clear_row, cmd_drain};
      end else if (cmd_valid) begin
        seen_cycles <= seen_cycles + 1;
      end
    end
  end

  // a take is seen by the slave on the same edge
  always @(posedge clk) begin
    if (cmd_take === 1'b1 && axi_clk !== 1'b1) begin
      #0.01;
      if (axi_clk !== 1'b1) begin
        fail("cmd_take high on a core edge without an axi_clk edge");
      end
    end
  end

  // counter reference
  logic [7:0][31:0] expected_count;
  logic             count_random = 1'b0;

  logic [7:0] increments;

  assign increments = {stall, record_sent, quote_missed, quote_accepted};

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      expected_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        expected_count[i] <= expected_count[i] + {31'd0, increments[i]};
      end
    end
    #0.1;
    if (count_random) begin
      {stall, record_sent, quote_missed, quote_accepted} <= 8'($urandom);
    end else begin
      {stall, record_sent, quote_missed, quote_accepted} <= '0;
    end
  end

  // edge bookkeeping
  int core_edge = 0;
  int axi_edges = 0;
  bit axi_at_edge [int];
  bit axi_out_of_reset [int];
  logic check_known = 1'b0;

  int unknown_edges = 0;

  always @(posedge clk) begin
    core_edge++;
    #0.05;
    axi_at_edge[core_edge] = axi_clk === 1'b1;
    axi_out_of_reset[core_edge] = axi_rst_n === 1'b1;
    if (axi_clk === 1'b1) begin
      axi_edges++;
    end
    if (axi_clk === 1'bx) begin
      unknown_edges++;
    end
  end

  // axi_phase marks exactly the core cycles that end with an axi_clk edge
  always @(posedge clk) begin
    logic phase_before;
    phase_before = axi_phase;
    #0.05;
    if (check_known && scan_en == 1'b0 && (phase_before !== axi_clk)) begin
      fail($sformatf("axi_phase %b before the edge, axi_clk %b after it", phase_before, axi_clk));
    end
  end

  // nothing unknown on the slave's outputs once checking starts
  always @(posedge clk) begin
    if (check_known) begin
      if ($isunknown({axi_clk, axi_phase, core_rst_axi, awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata})) begin
        fail("unknown value on an AXI output");
      end
      if ($isunknown({cmd_valid, cmd_book_clear, cmd_id, cmd_entry_valid, cmd_slice, cmd_row, cmd_place, cmd_stash, cmd_clear_row, cmd_drain})) begin
        fail("unknown value on a command output");
      end
    end
  end

  // no ready while the slave sees the core in reset, none and no valid in AXI reset
  always @(posedge axi_clk) begin
    if (core_rst_axi === 1'b1 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
      fail("AXI ready high while the core is in reset");
    end
  end

  always @(negedge clk) begin
    if (aresetn === 1'b0 && check_known && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)) begin
      fail("AXI ready or valid high while aresetn is low");
    end
  end

  // master
  task automatic axi_edge();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic send_address(input logic [11:0] address, input int delay);
    int waited = 0;
    repeat (delay) axi_edge();
    awaddr = address;
    awvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (awready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("timeout on AW");
        break;
      end
    end
    #0.1;
    awvalid = 1'b0;
    awaddr = 'x;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int waited = 0;
    repeat (delay) axi_edge();
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (wready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("timeout on W");
        break;
      end
    end
    #0.1;
    wvalid = 1'b0;
    wdata = 'x;
    wstrb = 'x;
  endtask

  task automatic wait_response(output logic [1:0] response, output int cycles);
    cycles = 0;
    bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (bvalid === 1'b1) begin
        response = bresp;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail("timeout on B");
        response = 2'bxx;
        break;
      end
    end
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_write_order(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response);
    int cycles;
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    wait_response(response, cycles);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_order(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (arready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("timeout on AR");
        break;
      end
    end
    #0.1;
    arvalid = 1'b0;
    araddr = 'x;
    rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (rvalid === 1'b1) begin
        data = rdata;
        response = rresp;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("timeout on R");
        break;
      end
    end
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      fail($sformatf("read %03h: %08h resp %0d, expected %08h resp %0d", address, data, got, value, response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, data, got);
    if (got !== response) begin
      fail($sformatf("write %03h: resp %0d, expected %0d", address, got, response));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (awready !== 1'b1 || arready !== 1'b1 || status_sweep_busy !== 1'b0) begin
      axi_edge();
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("slave never became ready");
        break;
      end
    end
  endtask

  // scenarios
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic check_joint_reset(input real offset);
    int assert_edge;
    int release_edge;
    int edges_before;
    int second_edge;
    int found;

    wait_core(3);
    #(offset);
    rst_n = 1'b0;
    aresetn = 1'b0;
    assert_edge = core_edge;
    wait_core(5);
    if (axi_at_edge[assert_edge + 2] || axi_at_edge[assert_edge + 3] || !axi_at_edge[assert_edge + 4]) begin
      fail("axi_clk did not stop for exactly two cycles at a joint reset");
    end
    edges_before = axi_edges;
    wait_core(40);
    if (axi_edges - edges_before != 20) begin
      fail($sformatf("axi_clk gave %0d edges in 40 cycles of joint reset", axi_edges - edges_before));
    end
    #(offset);
    rst_n = 1'b1;
    aresetn = 1'b1;
    release_edge = core_edge;
    wait_core(9);
    if (axi_at_edge[release_edge + 4] || !axi_at_edge[release_edge + 5] || axi_at_edge[release_edge + 6] || !axi_at_edge[release_edge + 7]) begin
      fail("axi_clk out of phase after a joint release");
    end

    // the AXI reset counts two axi_clk edges after the joint synchronizer releases
    second_edge = 0;
    found = 0;
    for (int i = release_edge + 3; i <= release_edge + 8; i++) begin
      if (axi_at_edge[i]) begin
        found++;
        if (found == 2) begin
          second_edge = i;
          break;
        end
      end
    end
    if (second_edge == 0 || axi_out_of_reset[second_edge - 1] || !axi_out_of_reset[second_edge]) begin
      fail("AXI reset not released on the second axi_clk edge after the joint release");
    end
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  int          cycles;
  int          takes_before;

  initial begin
    // joint reset from the start, long
    // In four states the toggle stays unknown through a joint reset applied
    // from time zero, since nothing ages the reset before its first release.
    wait_core(50);
    if (unknown_edges != 0) begin
      $display("NOTE: axi_clk unknown at %0d core edges of the joint reset from time zero", unknown_edges);
    end
    if (axi_edges < 23 && unknown_edges < 48) begin
      fail($sformatf("axi_clk gave %0d edges in 50 cycles of the first joint reset", axi_edges));
    end
    #0.13;
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_core(4);
    check_known = 1'b1;
    wait_ready();
    expect_read(12'h010, 32'h0, OKAY);

    // register read-back, strobes and ignored address bits
    expect_write(12'h000, 32'h12345678, OKAY);
    expect_read(12'h000, 32'h12345678, OKAY);
    expect_read(12'h003, 32'h12345678, OKAY);
    axi_write_order(12'h000, 32'hAABBCCDD, 4'b0101, 0, 0, response);
    expect_read(12'h000, 32'h12BB56DD, OKAY);
    axi_write_order(12'h000, 32'h00000000, 4'b0000, 0, 0, response);
    expect_read(12'h000, 32'h12BB56DD, OKAY);
    expect_write(12'h004, 32'hFFFFFFFF, OKAY);
    expect_read(12'h004, 32'h00000FFF, OKAY);
    axi_write_order(12'h005, 32'h00000000, 4'b0010, 0, 0, response);
    expect_read(12'h004, 32'h000000FF, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h00C, 32'h0, OKAY);

    // address before data, data before address
    axi_write_order(12'h000, 32'hCAFEF00D, 4'hF, 0, 7, response);
    expect_read(12'h000, 32'hCAFEF00D, OKAY);
    axi_write_order(12'h000, 32'h0BADBEEF, 4'hF, 6, 0, response);
    expect_read(12'h000, 32'h0BADBEEF, OKAY);
    axi_write_order(12'h004, 32'h00000A5B, 4'hF, 3, 1, response);
    expect_read(12'h004, 32'h00000A5B, OKAY);

    // unmapped addresses and read-only registers
    expect_read(12'h014, 32'h0, SLVERR);
    expect_read(12'h018, 32'h0, SLVERR);
    expect_read(12'h01C, 32'h0, SLVERR);
    expect_read(12'h040, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_write(12'h014, 32'hFFFFFFFF, SLVERR);
    expect_write(12'h800, 32'hFFFFFFFF, SLVERR);
    expect_write(12'h010, 32'hFFFFFFFF, OKAY);
    expect_write(12'h020, 32'hFFFFFFFF, OKAY);
    expect_read(12'h000, 32'h0BADBEEF, OKAY);
    expect_read(12'h004, 32'h00000A5B, OKAY);

    // one read outstanding, a second address waits for the first data
    araddr = 12'h000;
    arvalid = 1'b1;
    @(posedge axi_clk);
    while (arready !== 1'b1) @(posedge axi_clk);
    #0.1;
    araddr = 12'h004;
    for (int i = 0; i < 6; i++) begin
      @(posedge axi_clk);
      if (arready === 1'b1) begin
        fail("second read address taken while the first data waits");
      end
    end
    #0.1;
    if (rvalid !== 1'b1 || rdata !== 32'h0BADBEEF) begin
      fail("first read data not held");
    end
    rready = 1'b1;
    axi_edge();
    rready = 1'b0;
    @(posedge axi_clk);
    while (arready !== 1'b1) @(posedge axi_clk);
    #0.1;
    arvalid = 1'b0;
    rready = 1'b1;
    @(posedge axi_clk);
    while (rvalid !== 1'b1) @(posedge axi_clk);
    if (rdata !== 32'h00000A5B) begin
      fail("second read returned the wrong register");
    end
    #0.1;
    rready = 1'b0;

    // counters
    count_random = 1'b1;
    wait_core(300);
    count_random = 1'b0;
    wait_core(2);
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h020 + 12'(4 * i), expected_count[i], OKAY);
    end
    if (expected_count[0] == 0 || expected_count[7] == 0) begin
      fail("counter run gave no increments");
    end

    // status bits
    status_clear_busy = 1'b1;
    status_drained = 1'b1;
    expect_read(12'h010, 32'h0000000A, OKAY);
    status_clear_busy = 1'b0;
    status_drained = 1'b0;

    // a commit waits for the core and is answered when taken
    take_enable = 1'b0;
    takes_before = takes;
    fork
      axi_write_order(12'h008, 32'h00000326, 4'hF, 0, 0, response);
      begin
        wait_core(6);
        expect_read(12'h010, 32'h00000004, OKAY);
        if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0) begin
          fail("write channels ready or response sent while a command waits");
        end
        take_enable = 1'b1;
      end
    join
    if (response !== OKAY || takes != takes_before + 1) begin
      fail($sformatf("commit: resp %0d, %0d takes", response, takes - takes_before));
    end
    if (taken_fields !== {1'b0, 32'h0BADBEEF, 1'b1, 2'b01, 9'h14B, 2'b10, 3'b010, 1'b1, 1'b1}) begin
      fail($sformatf("commit fields %h", taken_fields));
    end

    // a second write waits behind a command, then the command keeps its copy
    take_enable = 1'b0;
    takes_before = takes;
    fork
      axi_write_order(12'h008, 32'h00000001, 4'hF, 0, 0, response);
      begin
        logic [1:0] second;
        int         second_cycles;
        wait_core(4);
        fork
          begin
            axi_write_order(12'h000, 32'h77777777, 4'hF, 0, 0, second);
          end
          begin
            wait_core(30);
            if (u_axi.dir_id !== 32'h0BADBEEF) begin
              fail("DIR_ID written while a command waits");
            end
            take_enable = 1'b1;
          end
        join
        second_cycles = 0;
      end
    join
    if (response !== OKAY || takes != takes_before + 1) begin
      fail("commit behind a held core");
    end
    if (taken_fields[50:19] !== 32'h0BADBEEF) begin
      fail("command lost its copy of DIR_ID");
    end
    expect_read(12'h000, 32'h77777777, OKAY);

    // book clear, and a book clear write of 0
    takes_before = takes;
    expect_write(12'h00C, 32'h00000001, OKAY);
    if (takes != takes_before + 1 || taken_fields[51] !== 1'b1) begin
      fail("book clear not taken");
    end
    expect_write(12'h00C, 32'h00000000, OKAY);
    if (takes != takes_before + 1) begin
      fail("book clear of 0 made a command");
    end

    // core reset drops a waiting command with SLVERR
    take_enable = 1'b0;
    take_in_reset = 1'b1;
    takes_before = takes;
    fork
      axi_write_order(12'h008, 32'h00000000, 4'hF, 0, 0, response);
      begin
        wait_core(10);
        #0.23;
        rst_n = 1'b0;
        wait_core(8);
        #0.31;
        rst_n = 1'b1;
      end
    join
    take_enable = 1'b1;
    take_in_reset = 1'b0;
    if (response !== SLVERR || takes != takes_before) begin
      fail($sformatf("core reset: resp %0d, %0d takes", response, takes - takes_before));
    end

    // commit in the first AXI cycle after the core reset, waits for the sweep
    takes_before = takes;
    while (core_rst_axi !== 1'b0) axi_edge();
    expect_write(12'h008, 32'h00000003, OKAY);
    if (takes != takes_before + 1) begin
      fail("commit after core reset not taken");
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h020 + 12'(4 * i), 32'h0, OKAY);
    end

    // AXI reset drops a waiting command without a response, core keeps counting
    take_enable = 1'b0;
    takes_before = takes;
    fork
      begin
        send_address(12'h008, 0);
      end
      begin
        send_data(32'h0, 4'hF, 0);
      end
    join
    wait_core(10);
    count_random = 1'b1;
    #0.17;
    aresetn = 1'b0;
    wait_core(8);
    if (cmd_valid !== 1'b0) begin
      fail("command kept through AXI reset");
    end
    take_enable = 1'b1;
    #0.29;
    aresetn = 1'b1;
    count_random = 1'b0;
    wait_core(2);
    if (takes != takes_before) begin
      fail("dropped command was taken");
    end
    if (expected_count[0] == 0) begin
      fail("core stopped counting in AXI reset");
    end

    // first access after the AXI reset
    while (awready !== 1'b1) axi_edge();
    expect_read(12'h000, 32'h0, OKAY);

    // AXI reset with a response pending on B and R
    fork
      send_address(12'h000, 0);
      send_data(32'h5A5A5A5A, 4'hF, 0);
    join
    cycles = 0;
    while (bvalid !== 1'b1 && cycles < 10) begin
      axi_edge();
      cycles++;
    end
    araddr = 12'h000;
    arvalid = 1'b1;
    @(posedge axi_clk);
    while (arready !== 1'b1) @(posedge axi_clk);
    #0.1;
    arvalid = 1'b0;
    axi_edge();
    axi_edge();
    if (bvalid !== 1'b1 || rvalid !== 1'b1) begin
      fail("B and R not pending before the AXI reset");
    end
    #0.21;
    aresetn = 1'b0;
    #0.01;
    if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
      fail("B or R valid stayed high as aresetn fell");
    end
    wait_core(8);
    aresetn = 1'b1;
    while (awready !== 1'b1) axi_edge();
    if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
      fail("response left over from before the AXI reset");
    end

    // the slave sees the core reset on its second axi_clk edge, and its
    // release on the second edge after the synchronized release
    axi_edge();
    #0.05;
    rst_n = 1'b0;
    axi_edge();
    if (awready !== 1'b1 || core_rst_axi !== 1'b0) begin
      fail("core reset seen on the first axi_clk edge");
    end
    axi_edge();
    if (awready !== 1'b0 || core_rst_axi !== 1'b1) begin
      fail("core reset not seen on the second axi_clk edge");
    end
    wait_core(10);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    axi_edge();
    if (awready !== 1'b0) begin
      fail("core release seen on the first axi_clk edge");
    end
    axi_edge();
    if (awready !== 1'b1 || core_rst_axi !== 1'b0) begin
      fail("core release not seen on the second axi_clk edge");
    end
    wait_ready();
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h020 + 12'(4 * i), expected_count[i], OKAY);
    end
    expect_read(12'h000, 32'h0, OKAY);
    expect_write(12'h000, 32'h31415926, OKAY);
    expect_read(12'h000, 32'h31415926, OKAY);

    // joint resets released at two phases
    check_joint_reset(0.11);
    check_joint_reset(0.51);
    wait_ready();
    expect_read(12'h000, 32'h0, OKAY);
    expect_write(12'h00C, 32'h00000001, OKAY);

    if (errors == 0) begin
      $display("PASS obb_axi_unit_tb");
    end else begin
      $error("FAIL obb_axi_unit_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CLOCK_PERIOD * 40000);
    $error("FAIL obb_axi_unit_tb: time-out");
    $finish;
  end

endmodule
