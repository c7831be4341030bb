`timescale 1ns/1ps

module obb_tb;
  import obb_model_pkg::*;

  localparam bit [11:0] DIR_ID = 12'h000;
  localparam bit [11:0] DIR_ENTRY = 12'h004;
  localparam bit [11:0] DIR_COMMIT = 12'h008;
  localparam bit [11:0] BOOK_CLEAR = 12'h00C;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] QUOTES0 = 12'h020;
  localparam bit [11:0] MISSES0 = 12'h028;
  localparam bit [11:0] RECORDS0 = 12'h030;
  localparam bit [11:0] STALLS0 = 12'h038;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int STATUS_SWEEP = 0;
  localparam int STATUS_CLEAR = 1;
  localparam int STATUS_COMMAND = 2;
  localparam int STATUS_DRAINED = 3;
  localparam int STATUS_CORE_RESET = 4;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_WORKLOAD = 2;
  localparam int MODE_HOT = 3;

  // uncontended latency, worst issue slot
  localparam int LATENCY_SOUTH = 13;
  localparam int LATENCY_NORTH = 14;
  localparam int LATENCY_BOUND = 14;

  // first axi_clk edge after the AXI reset's release that accepts an access
  localparam int AXI_FIRST_EDGE = 4;

  // samples after rst_n falls in which a record of an earlier quote is still taken
  localparam int RESET_GRACE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  wire axi_clk_out;

  logic qin0_valid = 1'b0;
  wire qin0_ready;
  logic [207:0] qin0_data = '0;
  logic qin1_valid = 1'b0;
  wire qin1_ready;
  logic [207:0] qin1_data = '0;
  wire tob0_valid;
  wire [207:0] tob0_data;
  wire tob1_valid;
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
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  obb_model model;

  // run settings
  string test_name = "smoke";
  int seed = 1;
  int inject = 0;
  bit [31:0] trace_id = 0;
  real period_ns = 0.8;
  real drive_ns = 0.1;
  real sample_ns = 0.75;
  longint cycle_limit = 200000;

  // cycle state
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit records_on = 1'b0;
  bit axi_reset_seen = 1'b0;
  int core_reset_samples = 0;
  int axi_reset_samples = 0;
  int core_reset_axi_edges = 0;
  int axi_reset_axi_edges = 0;
  int core_epoch = 0;
  int axi_epoch = 0;
  int quiet_cycles = 0;
  event sampled;
  event axi_edge;

  // sampled outputs, taken just before each clk edge
  logic ready_sample [2] = '{1'b0, 1'b0};
  logic tob_valid_sample [2] = '{1'b0, 1'b0};
  logic [207:0] tob_data_sample [2] = '{'0, '0};
  logic awready_sample = 1'b0;
  logic wready_sample = 1'b0;
  logic bvalid_sample = 1'b0;
  logic [1:0] bresp_sample = '0;
  logic arready_sample = 1'b0;
  logic rvalid_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  logic [1:0] rresp_sample = '0;

  // quote offers
  typedef struct {
    bit valid;
    quote_t quote;
  } slot_t;

  slot_t directed [2][$];
  bit wire_valid [2] = '{1'b0, 1'b0};
  quote_t wire_quote [2] = '{'0, '0};
  bit wire_directed [2] = '{1'b0, 1'b0};
  bit next_valid [2] = '{1'b0, 1'b0};
  quote_t next_quote [2] = '{'0, '0};
  bit next_directed [2] = '{1'b0, 1'b0};
  int mode = MODE_IDLE;
  int valid_percent = 100;
  int miss_percent = 0;
  int same_percent = 0;
  int null_percent = 0;
  int hot_slice = 0;
  bit [31:0] focus_series = 0;
  int focus_percent = 0;
  longint workload_offer = 0;
  bit [31:0] active [$];
  bit [31:0] group_series [8][$];
  bit row_used [4][512];
  int directed_delays = 0;

  // measurements
  longint accepted [2] = '{0, 0};
  longint seen_records [2] = '{0, 0};
  longint stalled_cycles = 0;
  bit window_on = 1'b0;
  longint window_accepted = 0;
  longint window_cycles = 0;
  longint window_stalls = 0;
  int latency_max [4] = '{0, 0, 0, 0};
  int latency_min [4] = '{1000, 1000, 1000, 1000};
  int latency_count [4] = '{0, 0, 0, 0};
  longint ready_low_cycles = 0;
  int records_in_reset = 0;
  int sample_axi_edges = 0;
  logic previous_readies [3] = '{1'b0, 1'b0, 1'b0};

  // AXI master state
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int order;
    bit is_commit;
    bit is_clear;
    commit_t commit;
    int epoch;
    int core_epoch;
    int serial;
  } write_t;

  typedef struct {
    bit [11:0] addr;
    int epoch;
    int serial;
  } read_t;

  write_t write_requests [$];
  read_t read_requests [$];
  write_t write_log [$];
  read_t read_log [$];
  longint write_taken [int];
  bit [31:0] posted_id = 0;
  bit [31:0] posted_entry = 0;
  bit posted_known = 1'b0;
  realtime axi_edge_time = -1.0;
  commit_t pending_commits [$];
  bit clear_pending = 1'b0;
  int write_serial = 0;
  int read_serial = 0;
  bit [1:0] write_resp [int];
  bit [33:0] read_result [int];
  longint read_cycle [int];
  bit [31:0] shadow_id = 0;
  realtime axi_drive_time = -1.0;
  int axi_edges = 0;
  int commit_order = 0;
  int response_stalls = 0;
  int read_accept_edge = 0;

  // failures
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many mismatches");
      $error("bench stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  // quote contents
  function automatic bit [31:0] pick_price(bit side, ladder_t ladder, int kind);
    int levels;
    levels = 0;
    for (int i = 0; i < LEVELS; i++) begin
      if (ladder.price[i] != 0) begin
        levels++;
      end
    end
    if (kind == 1 && levels > 0) begin
      return ladder.price[model.random_below(levels)];
    end
    if (model.random_below(40) == 0) begin
      return model.random32() | 32'h1;
    end
    if (side == BID) begin
      return 32'(1000 + model.random_below(24));
    end
    return 32'(2000 + model.random_below(24));
  endfunction

  function automatic quote_t make_quote(bit [31:0] id);
    quote_t quote;
    bit [1:0] slice;
    bit [8:0] row;
    ladder_t ladders [2];
    bit [31:0] price [2];
    bit [31:0] size [2];
    int roll;

    ladders[BID] = model.empty_ladder();
    ladders[ASK] = model.empty_ladder();
    if (model.lookup(id, slice, row)) begin
      ladders[BID] = model.book[slice][row][BID];
      ladders[ASK] = model.book[slice][row][ASK];
    end
    for (int side = 0; side < 2; side++) begin
      roll = model.random_below(100);
      size[side] = 32'(1 + model.random_below(20));
      if (roll < 12) begin
        price[side] = 0;
      end else if (roll < 35) begin
        price[side] = pick_price(1'(side), ladders[side], 1);
        size[side] = 0;
      end else if (roll < 50) begin
        price[side] = pick_price(1'(side), ladders[side], 1);
      end else begin
        price[side] = pick_price(1'(side), ladders[side], 0);
      end
    end
    quote.series_id = id;
    quote.bid_price = price[BID];
    quote.bid_size = size[BID];
    quote.ask_price = price[ASK];
    quote.ask_size = size[ASK];
    quote.timestamp = 48'({model.random32(), model.random32()});
    if (null_percent > 0 && model.random_below(100) < null_percent) begin
      quote.bid_price = 0;
      quote.ask_price = 0;
    end
    return quote;
  endfunction

  function automatic quote_t side_quote(bit [31:0] id, bit [31:0] bid_price, bit [31:0] bid_size,
                                        bit [31:0] ask_price, bit [31:0] ask_size);
    quote_t quote;
    quote.series_id = id;
    quote.bid_price = bid_price;
    quote.bid_size = bid_size;
    quote.ask_price = ask_price;
    quote.ask_size = ask_size;
    quote.timestamp = 48'({model.random32(), model.random32()});
    return quote;
  endfunction

  function automatic bit safe(bit [31:0] id);
    for (int i = 0; i < pending_commits.size(); i++) begin
      if (!model.quote_safe(id, 1'b1, pending_commits[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit offer_allowed(quote_t quote);
    if (clear_pending && (quote.bid_price != 0 || quote.ask_price != 0)) begin
      return 1'b0;
    end
    return safe(quote.series_id);
  endfunction

  function automatic bit [31:0] unsubscribed_id();
    bit [31:0] id;
    bit [1:0] place;
    bit [2:0] stash;
    bit [1:0] slice;
    bit [8:0] row;
    for (int attempt = 0; attempt < 16; attempt++) begin
      id = model.random32();
      if (!model.plan_find(id, place, stash) && !model.lookup(id, slice, row)) begin
        return id;
      end
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit choose_series(int stream, output bit [31:0] id);
    int group;
    id = 0;
    if (stream == 1 && next_valid[0] && same_percent > 0 && model.random_below(100) < same_percent) begin
      id = next_quote[0].series_id;
      return 1'b1;
    end
    if (focus_percent > 0 && model.random_below(100) < focus_percent) begin
      id = focus_series;
      return 1'b1;
    end
    if (miss_percent > 0 && model.random_below(100) < miss_percent) begin
      id = unsubscribed_id();
      return 1'b1;
    end
    if (mode == MODE_WORKLOAD) begin
      group = int'(workload_offer % 8);
      workload_offer++;
      if (group_series[group].size() == 0) begin
        return 1'b0;
      end
      id = group_series[group][model.random_below(group_series[group].size())];
      return 1'b1;
    end
    if (mode == MODE_HOT) begin
      group = hot_slice * 2 + model.random_below(2);
      if (group_series[group].size() == 0) begin
        return 1'b0;
      end
      id = group_series[group][model.random_below(group_series[group].size())];
      return 1'b1;
    end
    if (active.size() == 0) begin
      return 1'b0;
    end
    id = active[model.random_below(active.size())];
    return 1'b1;
  endfunction

  function automatic void choose_offers();
    for (int s = 0; s < 2; s++) begin
      bit [31:0] id;
      bit held;
      held = wire_valid[s] && !(ready_sample[s] === 1'b1);
      next_directed[s] = 1'b0;
      if (directed[s].size() > 0 && rst_n && quiet_cycles == 0) begin
        next_valid[s] = directed[s][0].valid;
        next_quote[s] = directed[s][0].quote;
        next_directed[s] = directed[s][0].valid;
        if (!directed[s][0].valid) begin
          void'(directed[s].pop_front());
        end
      end else if (!rst_n && mode != MODE_IDLE) begin
        next_valid[s] = 1'b1;
        next_quote[s] = make_quote(unsubscribed_id());
      end else if (held && !wire_directed[s] && mode != MODE_IDLE && quiet_cycles == 0
                   && offer_allowed(wire_quote[s])) begin
        next_valid[s] = 1'b1;
        next_quote[s] = wire_quote[s];
      end else begin
        next_valid[s] = 1'b0;
        next_quote[s] = '0;
        if (mode != MODE_IDLE && quiet_cycles == 0 && model.random_below(100) < valid_percent) begin
          for (int attempt = 0; attempt < 8 && !next_valid[s]; attempt++) begin
            if (choose_series(s, id)) begin
              next_quote[s] = make_quote(id);
              next_valid[s] = offer_allowed(next_quote[s]);
            end
          end
        end
      end
    end
  endfunction

  // one sample per cycle, just before the clk edge
  function automatic void sample_cycle();
    bit accept [2];
    expect_t matched;
    string message;
    int latency;

    ready_sample[0] = qin0_ready;
    ready_sample[1] = qin1_ready;
    tob_valid_sample[0] = tob0_valid;
    tob_valid_sample[1] = tob1_valid;
    tob_data_sample[0] = tob0_data;
    tob_data_sample[1] = tob1_data;
    awready_sample = s_axi_awready;
    wready_sample = s_axi_wready;
    bvalid_sample = s_axi_bvalid;
    bresp_sample = s_axi_bresp;
    arready_sample = s_axi_arready;
    rvalid_sample = s_axi_rvalid;
    rdata_sample = s_axi_rdata;
    rresp_sample = s_axi_rresp;

    if (!rst_n) begin
      core_reset_samples++;
    end else begin
      core_reset_samples = 0;
    end
    if (!aresetn) begin
      axi_reset_samples++;
    end else begin
      axi_reset_samples = 0;
    end
    // from a random start, judge nothing before both resets have seen clock edges
    if (!rst_n && !aresetn && core_reset_samples >= 4 && axi_reset_axi_edges >= 2) begin
      checks_on = 1'b1;
    end

    // ready behaviour
    if (checks_on) begin
      if ($isunknown(ready_sample[0]) || $isunknown(ready_sample[1])) begin
        fail("qin ready unknown");
      end else if (ready_sample[0] != ready_sample[1]) begin
        fail("qin0_ready and qin1_ready differ");
      end
      if (!rst_n && ready_sample[0]) begin
        fail("qin ready high while rst_n is asserted");
      end
      if (rst_n && ($isunknown(tob_valid_sample[0]) || $isunknown(tob_valid_sample[1]))) begin
        fail("tob valid unknown");
      end
      if (!rst_n && core_reset_samples > RESET_GRACE && (tob_valid_sample[0] || tob_valid_sample[1])) begin
        fail($sformatf("record sent in cycle %0d of the core reset", core_reset_samples));
      end
      if (!rst_n && core_reset_samples > 1 && core_reset_samples <= RESET_GRACE
          && (tob_valid_sample[0] === 1'b1 || tob_valid_sample[1] === 1'b1)) begin
        records_in_reset++;
        if (records_in_reset == 1) begin
          $display("note: record sent in cycle %0d of the core reset", core_reset_samples);
        end
      end
      if (!aresetn && axi_reset_axi_edges >= 1 && (awready_sample || wready_sample || arready_sample)) begin
        fail($sformatf("AXI ready high in sample %0d of the AXI reset (aw %0b w %0b ar %0b)", axi_reset_samples,
                       awready_sample, wready_sample, arready_sample));
      end
      if (!aresetn && axi_reset_axi_edges >= 1 && (bvalid_sample || rvalid_sample)) begin
        fail("AXI response valid while aresetn is asserted");
      end
      if (!rst_n && core_reset_axi_edges >= 3 && (awready_sample || wready_sample || arready_sample)) begin
        fail("AXI ready high while the core is in reset");
      end
      if (axi_edges == sample_axi_edges && (awready_sample !== previous_readies[0] || wready_sample !== previous_readies[1]
          || arready_sample !== previous_readies[2])) begin
        fail("AXI ready changed between axi_clk edges");
      end
      if (aresetn && axi_reset_seen && ($isunknown(awready_sample) || $isunknown(wready_sample)
          || $isunknown(arready_sample) || $isunknown(bvalid_sample) || $isunknown(rvalid_sample))) begin
        fail("AXI handshake output unknown");
      end
    end

    sample_axi_edges = axi_edges;
    previous_readies = '{awready_sample, wready_sample, arready_sample};

    // records launched at the last edge
    if (records_on) begin
      for (int s = 0; s < 2; s++) begin
        if (tob_valid_sample[s] === 1'b1) begin
          seen_records[s]++;
          if (trace_id != 0 && tob_data_sample[s][31:0] == trace_id) begin
            $display("trace %0d: record on tob%0d: %s", cycle, s, model.record_text(quote_t'(tob_data_sample[s])));
          end
          if ($isunknown(tob_data_sample[s])) begin
            fail($sformatf("tob%0d data unknown", s));
          end
          message = model.check_record(quote_t'(tob_data_sample[s]), s, matched);
          if (message != "") begin
            fail($sformatf("tob%0d: %s", s, message));
          end else begin
            latency = int'(cycle - matched.accept_cycle);
            if (latency > latency_max[matched.slice]) begin
              latency_max[matched.slice] = latency;
            end
            if (latency < latency_min[matched.slice]) begin
              latency_min[matched.slice] = latency;
            end
            latency_count[matched.slice]++;
          end
        end
      end
    end

    // core reset: everything in flight is lost, the sweep empties the directory
    if (!rst_n && core_reset_samples == 1 && checks_on) begin
      model.clear_books();
      model.clear_directory();
      model.clear_counters();
      core_epoch++;
      active.delete();
      for (int g = 0; g < 8; g++) begin
        group_series[g].delete();
      end
      for (int slice = 0; slice < 4; slice++) begin
        for (int row = 0; row < 512; row++) begin
          row_used[slice][row] = 1'b0;
        end
      end
    end

    // records already on their way out may still leave in the first cycles of the reset
    if (!rst_n && core_reset_samples == RESET_GRACE && checks_on) begin
      model.flush_expected();
      seen_records[0] = 0;
      seen_records[1] = 0;
    end
    if (!rst_n) begin
      records_on = checks_on;
      quiet_cycles = 16;
    end

    // acceptance at the coming edge
    for (int s = 0; s < 2; s++) begin
      accept[s] = wire_valid[s] && ready_sample[s] === 1'b1 && checks_on;
      if (accept[s] && trace_id != 0 && wire_quote[s].series_id == trace_id) begin
        $display("trace %0d: accepted on stream %0d: %s", cycle + 1, s, model.record_text(wire_quote[s]));
      end
      if (accept[s]) begin
        // a deliberate error in one expected record, to see the checks fail
        if (model.accept_quote(wire_quote[s], s, cycle + 1) && inject == 1 && accepted[s] >= 40) begin
          model.expected[model.index_of(wire_quote[s].series_id)][0].record.bid_size ^= 32'h1;
          inject = 0;
        end
        accepted[s]++;
        if (window_on) begin
          window_accepted++;
        end
        if (wire_directed[s]) begin
          void'(directed[s].pop_front());
        end
      end else if (wire_valid[s] && checks_on && rst_n) begin
        if (quiet_cycles == 0) begin
          model.stalls[s]++;
        end
        if (wire_directed[s]) begin
          directed_delays++;
        end
      end
    end
    if (wire_valid[0] && !accept[0] && rst_n) begin
      stalled_cycles++;
      if (window_on) begin
        window_stalls++;
      end
    end
    if (checks_on && rst_n && ready_sample[0] !== 1'b1) begin
      ready_low_cycles++;
    end
    if (window_on) begin
      window_cycles++;
    end
    if (rst_n && quiet_cycles > 0) begin
      quiet_cycles--;
    end

    choose_offers();
  endfunction

  // clock, drive and sample
  task automatic run_clock();
    forever begin
      clk = 1'b1;
      cycle++;
      #(drive_ns);
      for (int s = 0; s < 2; s++) begin
        wire_valid[s] = next_valid[s];
        wire_quote[s] = next_quote[s];
        wire_directed[s] = next_directed[s];
      end
      qin0_valid = wire_valid[0];
      qin0_data = wire_quote[0];
      qin1_valid = wire_valid[1];
      qin1_data = wire_quote[1];
      #(period_ns / 2.0 - drive_ns);
      clk = 1'b0;
      #(sample_ns - period_ns / 2.0);
      sample_cycle();
      ->sampled;
      #(period_ns - sample_ns);
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  endtask

  // AXI side, on axi_clk_out; responses are taken at the edge from the sample before it
  function automatic void take_write_response();
    write_t entry;
    if (write_log.size() == 0) begin
      fail("write response with no write outstanding");
      return;
    end
    entry = write_log.pop_front();
    write_resp[entry.serial] = bresp_sample;
    if (trace_id != 0 && entry.is_commit && (entry.commit.id == trace_id || entry.commit.clear_row)) begin
      $display("trace %0d: commit %0d answered %0d: place %0d stash %0d id %08h valid %0d slice %0d row %0d clear %0d drain %0d",
               cycle, entry.serial, bresp_sample, entry.commit.place, entry.commit.stash, entry.commit.id,
               entry.commit.valid, entry.commit.slice, entry.commit.row, entry.commit.clear_row, entry.commit.drain);
    end
    if (trace_id != 0 && entry.is_clear) begin
      $display("trace %0d: book clear answered %0d", cycle, bresp_sample);
    end
    if (entry.is_commit) begin
      if (pending_commits.size() > 0) begin
        void'(pending_commits.pop_front());
      end
      if (bresp_sample == OKAY && entry.core_epoch == core_epoch) begin
        model.apply_commit(entry.commit);
      end
    end
    if (entry.is_clear && bresp_sample == OKAY && entry.core_epoch == core_epoch) begin
      model.clear_books();
    end
  endfunction

  function automatic void take_read_response();
    read_t entry;
    if (read_log.size() == 0) begin
      fail("read data with no read outstanding");
      return;
    end
    entry = read_log.pop_front();
    read_result[entry.serial] = {rresp_sample, rdata_sample};
    read_cycle[entry.serial] = cycle;
  endfunction

  always @(posedge axi_clk_out) begin
    axi_edges++;
    if (!rst_n) begin
      core_reset_axi_edges++;
    end else begin
      core_reset_axi_edges = 0;
    end
    if (!aresetn) begin
      axi_reset_axi_edges++;
    end else begin
      axi_reset_axi_edges = 0;
    end
    if (checks_on && aresetn) begin
      if (bvalid_sample === 1'b1 && s_axi_bready) begin
        take_write_response();
      end
      if (rvalid_sample === 1'b1 && s_axi_rready) begin
        take_read_response();
      end
    end
    axi_edge_time = $realtime;
    ->axi_edge;
  end

  task automatic axi_drive_point();
    if ($realtime == axi_edge_time) begin
      #(drive_ns);
    end else if ($realtime != axi_drive_time) begin
      @(axi_edge);
      #(drive_ns);
    end
  endtask

  // response channels, held off at random in the random run
  initial begin : response_ready
    forever begin
      @(axi_edge);
      #(drive_ns);
      s_axi_bready = !response_stalls || model.random_below(100) >= response_stalls;
      s_axi_rready = !response_stalls || model.random_below(100) >= response_stalls;
    end
  end

  // write channel master: one write at a time, in the order posted
  initial begin : write_master
    write_t request;
    bit address_done;
    bit data_done;
    int waited;
    int epoch;
    request = '{default: 0};
    forever begin
      while (write_requests.size() == 0) begin
        @(axi_edge);
      end
      request = write_requests.pop_front();
      epoch = axi_epoch;
      if (request.epoch != epoch) begin
        write_resp[request.serial] = 2'b11;
        continue;
      end
      axi_drive_point();
      if (axi_epoch != epoch) begin
        write_resp[request.serial] = 2'b11;
        continue;
      end
      if (request.order != 2) begin
        s_axi_awaddr = request.addr;
        s_axi_awvalid = 1'b1;
      end
      if (request.order != 1) begin
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strb;
        s_axi_wvalid = 1'b1;
      end
      axi_drive_time = $realtime;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done) && axi_epoch == epoch) begin
        @(axi_edge);
        if (axi_epoch != epoch) begin
          break;
        end
        if (s_axi_awvalid && awready_sample === 1'b1) begin
          address_done = 1'b1;
        end
        if (s_axi_wvalid && wready_sample === 1'b1) begin
          data_done = 1'b1;
        end
        if (address_done && data_done) begin
          write_log.push_back(request);
          write_taken[request.serial] = cycle;
          if (request.addr[11:2] == DIR_ID[11:2]) begin
            for (int b = 0; b < 4; b++) begin
              if (request.strb[b]) shadow_id[8*b +: 8] = request.data[8*b +: 8];
            end
          end
        end
        waited++;
        #(drive_ns);
        if (axi_epoch != epoch) begin
          break;
        end
        axi_drive_time = $realtime;
        if (address_done) begin
          s_axi_awvalid = 1'b0;
        end
        if (data_done) begin
          s_axi_wvalid = 1'b0;
        end
        if (request.order == 1 && waited == 2 && !data_done) begin
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strb;
          s_axi_wvalid = 1'b1;
        end
        if (request.order == 2 && waited == 2 && !address_done) begin
          s_axi_awaddr = request.addr;
          s_axi_awvalid = 1'b1;
        end
        if (waited > 4000) begin
          fail($sformatf("write to %03h not accepted", request.addr));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          write_resp[request.serial] = 2'b11;
          break;
        end
      end
      if (axi_epoch != epoch && !write_taken.exists(request.serial)) begin
        write_resp[request.serial] = 2'b11;
      end
    end
  end

  // read channel master
  initial begin : read_master
    read_t request;
    int waited;
    int epoch;
    request = '{default: 0};
    forever begin
      while (read_requests.size() == 0) begin
        @(axi_edge);
      end
      request = read_requests.pop_front();
      epoch = axi_epoch;
      if (request.epoch != epoch) begin
        read_result[request.serial] = {2'b11, 32'h0};
        continue;
      end
      axi_drive_point();
      if (axi_epoch != epoch) begin
        read_result[request.serial] = {2'b11, 32'h0};
        continue;
      end
      s_axi_araddr = request.addr;
      s_axi_arvalid = 1'b1;
      axi_drive_time = $realtime;
      waited = 0;
      while (s_axi_arvalid && axi_epoch == epoch) begin
        @(axi_edge);
        if (axi_epoch != epoch) begin
          break;
        end
        if (arready_sample === 1'b1) begin
          read_accept_edge = axi_edges;
          read_log.push_back(request);
        end
        waited++;
        #(drive_ns);
        if (axi_epoch != epoch) begin
          break;
        end
        axi_drive_time = $realtime;
        if (read_accept_edge == axi_edges || arready_sample === 1'b1) begin
          s_axi_arvalid = 1'b0;
        end
        if (waited > 2000) begin
          fail($sformatf("read of %03h not accepted", request.addr));
          s_axi_arvalid = 1'b0;
          read_result[request.serial] = {2'b11, 32'h0};
        end
      end
      if (axi_epoch != epoch && s_axi_arvalid) begin
        read_result[request.serial] = {2'b11, 32'h0};
      end
    end
  end

  function automatic int post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int order);
    write_t request;
    bit [31:0] command;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.order = order;
    request.serial = ++write_serial;
    request.epoch = axi_epoch;
    request.core_epoch = core_epoch;
    request.is_commit = addr[11:2] == DIR_COMMIT[11:2] && strb[0];
    request.is_clear = addr[11:2] == BOOK_CLEAR[11:2] && strb[0] && data[0];
    command = data;
    if (!strb[1]) begin
      command[15:8] = 8'h0;
    end
    if (addr[11:2] == DIR_ID[11:2]) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) posted_id[8*b +: 8] = data[8*b +: 8];
      end
    end
    if (addr[11:2] == DIR_ENTRY[11:2]) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) posted_entry[8*b +: 8] = data[8*b +: 8];
      end
    end
    request.commit = model.make_commit(command[1:0], command[6:4], posted_id, posted_entry[0], posted_entry[2:1],
                                       posted_entry[11:3], command[8], command[9]);
    if (request.is_commit) begin
      pending_commits.push_back(request.commit);
    end
    write_requests.push_back(request);
    return request.serial;
  endfunction

  function automatic int post_read(bit [11:0] addr);
    read_t request;
    request.addr = addr;
    request.serial = ++read_serial;
    request.epoch = axi_epoch;
    read_requests.push_back(request);
    return request.serial;
  endfunction

  task automatic wait_write(input int serial, output bit [1:0] resp);
    int waited;
    waited = 0;
    while (!write_resp.exists(serial)) begin
      @(axi_edge);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("no write response to write %0d", serial));
        write_resp[serial] = 2'b11;
      end
    end
    resp = write_resp[serial];
  endtask

  task automatic wait_taken(input int serial);
    while (!write_taken.exists(serial) && !write_resp.exists(serial)) begin
      @(axi_edge);
    end
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp);
    wait_write(post_write(addr, data, 4'hF, 0), resp);
  endtask

  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    wait_write(post_write(addr, data, 4'hF, 0), resp);
    if (resp != OKAY) begin
      fail($sformatf("write %08h to %03h answered %0d", data, addr, resp));
    end
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int serial;
    int waited;
    serial = post_read(addr);
    waited = 0;
    while (!read_result.exists(serial)) begin
      @(axi_edge);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no read data for %03h", addr));
        read_result[serial] = {2'b11, 32'h0};
      end
    end
    {resp, data} = read_result[serial];
  endtask

  task automatic read_ok(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %03h answered %0d", addr, resp));
    end
  endtask

  task automatic read_expect(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] value);
    bit [31:0] data;
    read_ok(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
    end
  endtask

  // cycles and resets
  task automatic cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // lands a given fraction of a period after the next clk edge
  task automatic after_edge(input real fraction);
    @(sampled);
    #(period_ns - sample_ns + fraction * period_ns);
  endtask

  function automatic void assert_resets(bit core, bit axi);
    if (axi) begin
      aresetn = 1'b0;
      axi_epoch++;
      axi_reset_seen = 1'b1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      posted_known = 1'b0;
      pending_commits.delete();
      foreach (write_log[i]) begin
        if (write_log[i].is_commit && !core) begin
          pending_commits.push_back(write_log[i].commit);
        end
        write_resp[write_log[i].serial] = 2'b11;
      end
      foreach (write_requests[i]) begin
        write_resp[write_requests[i].serial] = 2'b11;
      end
      foreach (read_log[i]) begin
        read_result[read_log[i].serial] = {2'b11, 32'h0};
      end
      foreach (read_requests[i]) begin
        read_result[read_requests[i].serial] = {2'b11, 32'h0};
      end
      write_log.delete();
      write_requests.delete();
      read_log.delete();
      read_requests.delete();
    end
    if (core) begin
      rst_n = 1'b0;
    end
  endfunction

  // both resets or one alone, asserted and released between edges
  task automatic pulse_reset(input bit core, input bit axi, input int length);
    after_edge(0.3);
    assert_resets(core, axi);
    repeat (length) begin
      @(sampled);
    end
    #(period_ns - sample_ns + 0.3 * period_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (axi) begin
      aresetn = 1'b1;
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while ((ready_sample[0] !== 1'b1 || quiet_cycles != 0) && waited <= limit) begin
      @(sampled);
      waited++;
    end
    if (waited > limit) begin
      fail("qin ready did not rise after reset");
    end
  endtask

  task automatic start_run(input int length);
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_reset_seen = 1'b1;
    repeat (length) begin
      @(sampled);
    end
    #(period_ns - sample_ns + 0.3 * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready(6000);
  endtask

  // directory commands
  function automatic int post_commit(commit_t commit);
    bit [31:0] entry;
    entry = {20'h0, commit.row, commit.slice, commit.valid};
    if (!posted_known || posted_id != commit.id) begin
      void'(post_write(DIR_ID, commit.id, 4'hF, 0));
    end
    if (!posted_known || posted_entry[11:0] != entry[11:0]) begin
      void'(post_write(DIR_ENTRY, entry, 4'hF, 0));
    end
    posted_known = 1'b1;
    return post_write(DIR_COMMIT, {22'h0, commit.drain, commit.clear_row, 1'b0, commit.stash, 2'b00, commit.place},
                      4'hF, commit_order);
  endfunction

  task automatic run_plan(input bit wait_each);
    int serial;
    bit [1:0] resp;
    serial = 0;
    while (model.plan_ops.size() > 0) begin
      serial = post_commit(model.plan_ops.pop_front());
      if (wait_each || model.plan_ops.size() == 0) begin
        wait_write(serial, resp);
        if (resp != OKAY) begin
          fail($sformatf("commit answered %0d", resp));
        end
      end else if (write_requests.size() > 24) begin
        wait_taken(serial);
      end
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit);
    bit [31:0] data;
    int reads;
    reads = 0;
    data = 0;
    data[bit_index] = !value;
    while (data[bit_index] != value) begin
      read_ok(STATUS, data);
      reads++;
      if (reads > limit) begin
        fail($sformatf("STATUS bit %0d stayed %0d", bit_index, !value));
        return;
      end
    end
  endtask

  function automatic bit [8:0] free_row(bit [1:0] slice, int group);
    for (int k = 0; k < 256; k++) begin
      if (!row_used[slice][group * 256 + k]) begin
        return 9'(group * 256 + k);
      end
    end
    return 9'h1FF;
  endfunction

  function automatic bit [31:0] new_series();
    return unsubscribed_id();
  endfunction

  // places series, per_group on each of the eight groups
  task automatic subscribe(input int per_group, input bit wait_each);
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < per_group; k++) begin
        bit [31:0] id;
        bit [8:0] row;
        id = new_series();
        row = free_row(2'(g / 2), g % 2);
        row_used[g / 2][row] = 1'b1;
        if (!model.plan_place(id, 2'(g / 2), row, 1'b0)) begin
          fail($sformatf("no place for series %08h", id));
        end
        active.push_back(id);
        group_series[g].push_back(id);
      end
    end
    run_plan(wait_each);
  endtask

  function automatic void drop_active(bit [31:0] id);
    for (int i = active.size() - 1; i >= 0; i--) begin
      if (active[i] == id) active.delete(i);
    end
    for (int g = 0; g < 8; g++) begin
      for (int i = group_series[g].size() - 1; i >= 0; i--) begin
        if (group_series[g][i] == id) group_series[g].delete(i);
      end
    end
  endfunction

  function automatic void add_active(bit [31:0] id, bit [1:0] slice, bit [8:0] row);
    active.push_back(id);
    group_series[slice * 2 + row[8]].push_back(id);
    row_used[slice][row] = 1'b1;
  endfunction

  function automatic void push_pair(bit valid0, quote_t quote0, bit valid1, quote_t quote1);
    slot_t slot;
    slot.valid = valid0;
    slot.quote = quote0;
    directed[0].push_back(slot);
    slot.valid = valid1;
    slot.quote = quote1;
    directed[1].push_back(slot);
  endfunction

  function automatic void push_one(int stream, quote_t quote);
    slot_t slot;
    slot.valid = 1'b1;
    slot.quote = quote;
    directed[stream].push_back(slot);
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) begin
      push_pair(1'b0, '0, 1'b0, '0);
    end
  endfunction

  task automatic wait_directed(input int limit);
    int waited;
    waited = 0;
    while (directed[0].size() > 0 || directed[1].size() > 0) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail("directed quotes not taken");
        return;
      end
    end
  endtask

  // stops input and waits for every record the model expects
  task automatic drain(input int limit);
    int waited;
    mode = MODE_IDLE;
    wait_directed(limit);
    waited = 0;
    while (model.pending_total != 0 && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (model.pending_total != 0) begin
      fail($sformatf("%0d records never arrived, first %s", model.pending_total, model.first_pending()));
    end
    cycles(64);
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int s = 0; s < 2; s++) begin
      read_expect(QUOTES0 + 12'(4 * s), 32'hFFFF_FFFF, 32'(model.quotes[s]));
      read_expect(MISSES0 + 12'(4 * s), 32'hFFFF_FFFF, 32'(model.misses[s]));
      read_expect(RECORDS0 + 12'(4 * s), 32'hFFFF_FFFF, 32'(seen_records[s]));
      read_expect(STALLS0 + 12'(4 * s), 32'hFFFF_FFFF, 32'(model.stalls[s]));
    end
    read_ok(STATUS, data);
    $display("counters: quotes %0d %0d misses %0d %0d records %0d %0d stalls %0d %0d", model.quotes[0], model.quotes[1],
             model.misses[0], model.misses[1], seen_records[0], seen_records[1], model.stalls[0], model.stalls[1]);
  endtask

  task automatic end_run();
    drain(4000);
    check_counters();
    if (directed_delays != 0 && (test_name == "spacing" || test_name == "latency")) begin
      fail($sformatf("%0d directed quotes waited for ready", directed_delays));
    end
  endtask

  // runs
  task automatic test_smoke();
    string message;
    bit [31:0] ids [$];
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] stash_id;
    bit [31:0] way1_id;
    bit [31:0] script [$];
    bit [31:0] bids [$];
    bit [31:0] asks [$];
    bit [31:0] sizes [$];
    int steps;

    message = model.check_mix();
    if (message != "") fail(message);
    message = model.check_book_rules();
    if (message != "") fail(message);
    start_run(16);

    // registers
    read_expect(STATUS, 32'h1F, 32'h8);
    write_ok(DIR_ID, 32'hA5A5_0001);
    read_expect(DIR_ID, 32'hFFFF_FFFF, 32'hA5A5_0001);
    write_ok(DIR_ENTRY, 32'h0000_0FFF);
    read_expect(DIR_ENTRY, 32'h0000_0FFF, 32'h0000_0FFF);
    write_ok(DIR_ENTRY, 32'h0000_0A5A);
    read_expect(DIR_ENTRY, 32'h0000_0FFF, 32'h0000_0A5A);
    read_expect(DIR_COMMIT, 32'hFFFF_FFFF, 32'h0);
    read_expect(BOOK_CLEAR, 32'hFFFF_FFFF, 32'h0);
    axi_read(12'h040, data, resp);
    if (resp != SLVERR || data != 0) fail($sformatf("read of 040 answered %0d with %08h", resp, data));
    axi_write(12'h014, 32'hFFFF_FFFF, resp);
    if (resp != SLVERR) fail($sformatf("write to 014 answered %0d", resp));
    read_expect(DIR_ID, 32'hFFFF_FFFF, 32'hA5A5_0001);

    // two series per group, one in way 1 and one in the stash
    subscribe(2, 1'b1);
    way1_id = 0;
    for (int attempt = 0; attempt < 100000 && way1_id == 0; attempt++) begin
      bit [31:0] id;
      id = model.random32();
      if (model.plan_way[0][model.way_index(0, id)].valid && !model.plan_way[1][model.way_index(1, id)].valid) begin
        way1_id = id;
      end
    end
    if (!model.plan_place(way1_id, 2'd3, free_row(2'd3, 1), 1'b0)) fail("no place in way 1");
    add_active(way1_id, 2'd3, free_row(2'd3, 1));
    stash_id = new_series();
    model.plan_stash[5].valid = 1'b1;
    model.plan_stash[5].id = stash_id;
    model.plan_stash[5].slice = 2'd1;
    model.plan_stash[5].row = free_row(2'd1, 1);
    model.plan_ops.push_back(model.make_commit(PLACE_STASH, 3'd5, stash_id, 1'b1, 2'd1, free_row(2'd1, 1), 1'b0, 1'b0));
    add_active(stash_id, 2'd1, free_row(2'd1, 1));
    run_plan(1'b1);
    foreach (active[i]) ids.push_back(active[i]);

    // bid price, bid size, ask price, ask size
    script = '{100, 5, 200, 4,   102, 3, 0, 0,   101, 7, 201, 1,   102, 9, 0, 0,   101, 1, 0, 0,
               150, 0, 0, 0,   0, 5, 199, 2,   0, 0, 0, 0,   101, 0, 199, 0};
    for (int price = 103; price < 103 + LEVELS; price++) begin
      script = {script, 32'(price), 32'(price - 100), 32'(290 - price), 32'(price - 90)};
    end
    script = {script, 90, 1, 250, 1,   104, 0, 0, 0,   0, 0, 182, 0,   95, 2, 0, 0,   0, 0, 240, 3};
    for (int price = 102 + LEVELS; price >= 90; price--) begin
      script = {script, 32'(price), 32'h0, 32'(290 - price), 32'h0};
    end
    script = {script, 0, 0, 200, 0,   0, 0, 201, 0,   0, 0, 240, 0,   0, 0, 250, 0,
                      32'hFFFF_FFFF, 3, 1, 4,   103, 0, 1, 6,   32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 2,
                      1, 5, 32'hFFFF_FFFE, 1,   0, 0, 1, 0,   1, 0, 32'hFFFF_FFFF, 0,   0, 0, 32'hFFFF_FFFE, 0};

    // wide prices and sizes in a full ladder, each level deleted from the top so that every value passes
    // level 0, then prices that differ from a level only in bit 31; the second round complements the
    // random bits at every level and sets bit 31 in the ladder instead of the quotes
    for (int k = 0; k < LEVELS; k++) begin
      bids.push_back(model.random32() & 32'h07FF_FFFF);
      asks.push_back(model.random32() & 32'h07FF_FFFF);
      sizes.push_back(model.random32());
    end
    for (int round = 0; round < 2; round++) begin
      bit [31:0] bid_level [$];
      bit [31:0] ask_level [$];
      bit [31:0] size_level [$];
      bit [31:0] flip;
      flip = round ? 32'h8000_0000 : 32'h0;
      for (int k = 0; k < LEVELS; k++) begin
        bid_level.push_back(flip | 32'(LEVELS - k) << 27 | (round ? ~bids[k] & 32'h07FF_FFFF : bids[k]));
        ask_level.push_back(flip | 32'(k + 1) << 27 | (round ? ~asks[k] & 32'h07FF_FFFF : asks[k]));
        size_level.push_back((round ? ~sizes[k] : sizes[k]) | 32'h1);
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < LEVELS; k++) begin
          script = {script, bid_level[k], size_level[k], ask_level[k], size_level[LEVELS - 1 - k]};
        end
        if (pass == 1) begin
          for (int k = 0; k < LEVELS; k++) begin
            script = {script, bid_level[k] ^ 32'h8000_0000, 7, ask_level[k] ^ 32'h8000_0000, 7,
                              bid_level[k] ^ 32'h8000_0000, 0, ask_level[k] ^ 32'h8000_0000, 0};
          end
        end
        for (int k = 0; k < LEVELS; k++) begin
          script = {script, bid_level[k], 0, ask_level[k], 0};
        end
      end
    end
    steps = script.size() / 4;
    for (int step = 0; step < steps; step++) begin
      for (int i = 0; i + 1 < ids.size(); i += 2) begin
        quote_t quotes_pair [2];
        for (int k = 0; k < 2; k++) begin
          quotes_pair[k] = side_quote(ids[i + ((k + step) % 2)], script[4 * step], script[4 * step + 1],
                                      script[4 * step + 2], script[4 * step + 3]);
        end
        push_pair(1'b1, quotes_pair[0], 1'b1, quotes_pair[1]);
      end
      if (step % 4 == 0) begin
        push_pair(1'b1, side_quote(new_series(), 100, 1, 200, 1), 1'b0, '0);
      end
    end
    wait_directed(20000);
    end_run();
  endtask

  // quotes at given offsets, stream and sides; everything else idle
  function automatic void push_pattern(bit [31:0] id, int offsets [], int streams [], bit [31:0] sides [][4]);
    int length;
    slot_t slots [2][$];
    length = 0;
    foreach (offsets[i]) begin
      if (offsets[i] + 1 > length) length = offsets[i] + 1;
    end
    for (int c = 0; c < length; c++) begin
      slot_t idle;
      idle.valid = 1'b0;
      idle.quote = '0;
      slots[0].push_back(idle);
      slots[1].push_back(idle);
    end
    foreach (offsets[i]) begin
      slots[streams[i]][offsets[i]].valid = 1'b1;
      slots[streams[i]][offsets[i]].quote = side_quote(id, sides[i][0], sides[i][1], sides[i][2], sides[i][3]);
    end
    for (int c = 0; c < length; c++) begin
      push_pair(slots[0][c].valid, slots[0][c].quote, slots[1][c].valid, slots[1][c].quote);
    end
    push_idle(24);
  endfunction

  task automatic test_spacing();
    start_run(16);
    subscribe(1, 1'b1);
    foreach (active[n]) begin
      bit [31:0] id;
      id = active[n];
      push_pattern(id, '{0}, '{0}, '{'{100, 1, 200, 1}});
      push_pattern(id, '{0, 2}, '{0, 0}, '{'{105, 1, 0, 0}, '{105, 0, 0, 0}});
      push_pattern(id, '{0, 2}, '{1, 0}, '{'{0, 0, 195, 2}, '{0, 0, 195, 3}});
      push_pattern(id, '{0, 4}, '{0, 1}, '{'{106, 1, 0, 0}, '{106, 0, 0, 0}});
      push_pattern(id, '{0, 4}, '{1, 1}, '{'{0, 0, 194, 5}, '{0, 0, 194, 0}});
      push_pattern(id, '{0, 0}, '{0, 1}, '{'{107, 4, 0, 0}, '{107, 0, 0, 0}});
      push_pattern(id, '{0, 0}, '{0, 1}, '{'{0, 0, 190, 1}, '{0, 0, 189, 1}});
      push_pattern(id, '{0, 2, 4, 6}, '{0, 1, 0, 1}, '{'{108, 1, 0, 0}, '{108, 2, 0, 0}, '{108, 3, 0, 0},
                                                      '{108, 0, 0, 0}});
      push_pattern(id, '{0, 1, 4}, '{0, 0, 1}, '{'{109, 1, 0, 0}, '{109, 2, 0, 0}, '{109, 0, 0, 0}});
      push_pattern(id, '{0, 0, 2, 4}, '{0, 1, 0, 1}, '{'{110, 1, 0, 0}, '{0, 0, 188, 1}, '{110, 0, 0, 0},
                                                      '{0, 0, 188, 0}});
      push_pattern(id, '{0, 0, 2, 2, 4, 4}, '{0, 1, 0, 1, 0, 1},
                   '{'{111, 1, 187, 1}, '{111, 2, 187, 2}, '{111, 0, 186, 1}, '{112, 1, 187, 0},
                     '{112, 0, 186, 0}, '{0, 0, 189, 0}});
      wait_directed(4000);
    end
    end_run();
  endtask

  task automatic test_workload();
    real figure;
    start_run(16);
    subscribe(32, 1'b0);
    mode = MODE_WORKLOAD;
    valid_percent = 100;
    cycles(400);
    window_accepted = 0;
    window_cycles = 0;
    window_stalls = 0;
    window_on = 1'b1;
    cycles(6000);
    window_on = 1'b0;
    figure = real'(window_accepted) / real'(window_cycles);
    $display("workload window: %0d cycles after 400 cycles of warm-up, %0d quotes accepted, %0d stalled cycles",
             window_cycles, window_accepted, window_stalls);
    $display("FIGURE quotes_per_cycle %0.4f", figure);
    $display("stalled cycles over the run: %0d", stalled_cycles);
    end_run();
  endtask

  task automatic test_latency();
    int worst;
    int bid;
    start_run(16);
    subscribe(2, 1'b1);
    bid = 100;
    for (int phase = 0; phase < 2; phase++) begin
      for (int stream = 0; stream < 2; stream++) begin
        foreach (active[n]) begin
          push_idle(phase + 1);
          push_one(stream, side_quote(active[n], 32'(bid), 1, 0, 0));
          bid++;
          wait_directed(100);
          for (int waited = 0; waited < 40 && model.pending_total != 0; waited++) begin
            @(sampled);
          end
          if (model.pending_total != 0) fail("record not sent within 40 cycles");
          cycles(2);
        end
      end
    end
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int bound;
      bound = (slice < 2) ? LATENCY_SOUTH : LATENCY_NORTH;
      $display("slice %0d latency %0d to %0d cycles over %0d records", slice, latency_min[slice], latency_max[slice],
               latency_count[slice]);
      if (latency_count[slice] == 0) fail($sformatf("no record from slice %0d", slice));
      if (latency_max[slice] > bound || latency_min[slice] < bound - 1) begin
        fail($sformatf("slice %0d latency %0d to %0d, expected %0d or %0d", slice, latency_min[slice],
                       latency_max[slice], bound - 1, bound));
      end
      if (latency_max[slice] > worst) worst = latency_max[slice];
    end
    $display("FIGURE tob_latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND) fail($sformatf("latency %0d over the bound of %0d", worst, LATENCY_BOUND));
    end_run();
  endtask

  task automatic fill_directory(input bit [31:0] ids [$]);
    for (int i = 0; i < ids.size(); i++) begin
      if (!model.plan_place(ids[i], 2'(i % 4), 9'(i / 4), 1'b0)) begin
        fail($sformatf("no place for series %0d of the set", i));
        return;
      end
    end
    // write the final places only
    model.plan_ops.delete();
    for (int way = 0; way < 2; way++) begin
      for (int index = 0; index < WAY_ENTRIES; index++) begin
        if (model.plan_way[way][index].valid) begin
          model.plan_ops.push_back(model.make_commit(2'(way), 0, model.plan_way[way][index].id, 1'b1, model.plan_way[way][index].slice,
                                         model.plan_way[way][index].row, 1'b0, 1'b0));
        end
      end
    end
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      if (model.plan_stash[k].valid) begin
        model.plan_ops.push_back(model.make_commit(PLACE_STASH, 3'(k), model.plan_stash[k].id, 1'b1, model.plan_stash[k].slice,
                                       model.plan_stash[k].row, 1'b0, 1'b0));
      end
    end
    $display("directory set: %0d commits, %0d in the stash, longest chain %0d moves", model.plan_ops.size(), model.stash_used,
             model.max_moves_seen);
    run_plan(1'b0);
    for (int i = 0; i < ids.size(); i++) begin
      bit [1:0] slice;
      bit [8:0] row;
      if (!model.lookup(ids[i], slice, row)) fail($sformatf("series %08h not placed", ids[i]));
      add_active(ids[i], 2'(i % 4), 9'(i / 4));
    end
    for (int i = 0; i + 1 < ids.size(); i += 2) begin
      push_pair(1'b1, side_quote(ids[i], 500, 1, 600, 1), 1'b1, side_quote(ids[i + 1], 500, 2, 0, 0));
    end
    wait_directed(20000);
    drain(2000);
    if (model.misses[0] != 0 || model.misses[1] != 0) fail("the model missed a placed series");
    check_counters();
  endtask

  // places a set in the model alone and forgets it again; returns the stash entries it took
  function automatic longint stash_need(bit [31:0] ids [$]);
    longint used;
    model.stash_used = 0;
    for (int i = 0; i < ids.size(); i++) begin
      if (!model.plan_place(ids[i], 2'(i % 4), 9'(i / 4), 1'b0)) begin
        model.stash_used = 99;
      end
    end
    used = model.stash_used;
    model.clear_directory();
    model.stash_used = 0;
    model.max_moves_seen = 0;
    return used;
  endfunction

  function automatic void random_set(ref bit [31:0] ids [$]);
    bit seen [bit [31:0]];
    ids.delete();
    while (ids.size() < WAY_ENTRIES) begin
      bit [31:0] id;
      id = model.random32();
      if (!seen.exists(id)) begin
        seen[id] = 1'b1;
        ids.push_back(id);
      end
    end
  endfunction

  // blocks of 256 consecutive IDs, all with the same id[10:8]
  function automatic void block_set(ref bit [31:0] ids [$]);
    bit [31:0] base;
    ids.delete();
    for (int block = 0; block < WAY_ENTRIES / 256; block++) begin
      base = (model.random32() & 32'hFFFF_F800) | 32'h0000_0500;
      for (int k = 0; k < 256; k++) begin
        ids.push_back(base + 32'(k));
      end
    end
  endfunction

  // the first of a few sets that needs the stash, so that the stash is filled through AXI too
  task automatic test_directory_fill();
    bit [31:0] ids [$];
    longint need;
    start_run(16);
    for (int attempt = 0; attempt < 12; attempt++) begin
      random_set(ids);
      need = stash_need(ids);
      if (need > 0) break;
    end
    if (need == 99) fail("a random set found no place");
    fill_directory(ids);

    pulse_reset(1'b1, 1'b0, 8);
    wait_ready(6000);
    for (int attempt = 0; attempt < 12; attempt++) begin
      block_set(ids);
      need = stash_need(ids);
      if (need > 0) break;
    end
    if (need == 99) fail("a block set found no place");
    fill_directory(ids);
    end_run();
  endtask

  // invalidate with drain, wait for drained, commit the new place with a row clear
  task automatic move_series(input bit [31:0] id, input bit [1:0] new_slice, input bit [8:0] new_row);
    bit [1:0] slice;
    bit [8:0] row;
    longint drain_cycle;
    int owed;
    if (!model.lookup(id, slice, row)) begin
      fail($sformatf("series %08h to move is not placed", id));
      return;
    end
    drop_active(id);
    drain_cycle = cycle;
    if (!model.plan_remove(id, 1'b1)) fail("series to move not in the plan");
    run_plan(1'b1);
    wait_status(STATUS_DRAINED, 1'b1, 400);
    owed = model.outstanding_before(slice, row[8], drain_cycle);
    if (owed != 0) fail($sformatf("drained with %0d records of slice %0d group %0d still owed", owed, slice, row[8]));
    if (!model.plan_place(id, new_slice, new_row, 1'b1)) fail("no place for the moved series");
    run_plan(1'b1);
    add_active(id, new_slice, new_row);
  endtask

  // STATUS read back to back until drained shows; gives the cycle whose edge captured that answer, one
  // axi_clk period before the answer is taken
  task automatic wait_drained(input int limit, output longint answer_cycle);
    int serials [$];
    int serial;
    int reads;
    bit [33:0] result;
    answer_cycle = -1;
    reads = 0;
    while (answer_cycle < 0 && reads < limit) begin
      while (serials.size() < 4) serials.push_back(post_read(STATUS));
      serial = serials.pop_front();
      while (!read_result.exists(serial)) @(axi_edge);
      result = read_result[serial];
      if (result[33:32] != OKAY) fail($sformatf("STATUS read answered %0d", result[33:32]));
      if (result[33:32] == OKAY && result[STATUS_DRAINED]) answer_cycle = read_cycle[serial] - 2;
      reads++;
    end
    if (answer_cycle < 0) fail("drained never rose");
    foreach (serials[i]) begin
      while (!read_result.exists(serials[i])) @(axi_edge);
    end
  endtask

  // a quote that changes the best bid size, so that every one sends a record
  function automatic quote_t best_size_quote(bit [31:0] id, int step);
    return side_quote(id, 32'hFFFF_FF00, 32'(1 + step % 2), 0, 0);
  endfunction

  // a commit with clear row and drain while the row's group has a backlog and the slice's other group is
  // idle, so that a marker on the wrong group drains too early; it either unsubscribes the row's series or
  // writes no entry, with DIR_ID naming a series of the idle group
  task automatic clear_and_drain(input bit [1:0] slice, input int group, input bit unsubscribe, input int lead);
    bit [31:0] id;
    bit [31:0] busy [$];
    bit [31:0] other [$];
    bit [1:0] found_slice;
    bit [8:0] row;
    bit [1:0] resp;
    commit_t commit;
    int serial;
    longint owed_sent_cycle;
    longint drained_cycle;
    int other_group;
    mode = MODE_IDLE;
    wait_directed(400);
    cycles(40);
    id = group_series[slice * 2 + group][0];
    void'(model.lookup(id, found_slice, row));
    for (int i = 1; i < group_series[slice * 2 + group].size(); i++) begin
      busy.push_back(group_series[slice * 2 + group][i]);
    end
    other_group = ((slice + 1) % 4) * 2 + (1 - group);
    other = group_series[other_group];

    // a ladder to clear
    push_one(0, side_quote(id, 1040, 6, 1980, 6));
    wait_directed(200);
    cycles(20);

    // both streams every cycle, stream 0 on the group and stream 1 on the other group parity
    for (int c = 0; c < 160; c++) begin
      push_pair(1'b1, best_size_quote(busy[c % busy.size()], c / busy.size()), 1'b1,
                best_size_quote(other[c % other.size()], c / other.size()));
    end
    cycles(60 + lead);
    if (unsubscribe) begin
      drop_active(id);
      if (!model.plan_remove(id, 1'b1)) fail("series to unsubscribe not in the plan");
      commit = model.plan_ops.pop_front();
      commit.clear_row = 1'b1;
    end else begin
      commit = model.make_commit(PLACE_NONE, 3'h0, group_series[slice * 2 + 1 - group][0], 1'b1, slice, row, 1'b1,
                                 1'b1);
    end
    write_ok(DIR_ID, commit.id);
    write_ok(DIR_ENTRY, {20'h0, commit.row, commit.slice, commit.valid});
    posted_known = 1'b1;

    // no quotes behind the commit, so that every record ahead of the marker is counted
    for (int s = 0; s < 2; s++) begin
      while (directed[s].size() > 1) void'(directed[s].pop_back());
    end
    serial = post_commit(commit);
    wait_taken(serial);

    // records owed ahead of the marker
    owed_sent_cycle = -1;
    fork
      begin
        while (model.outstanding_before(slice, 1'(group), write_taken[serial] + 1) != 0) @(sampled);
        owed_sent_cycle = cycle;
      end
    join_none
    wait_write(serial, resp);
    if (resp != OKAY) fail("clear row and drain answered an error");
    wait_drained(400, drained_cycle);
    if (owed_sent_cycle < 0 || owed_sent_cycle > drained_cycle) begin
      fail($sformatf("drained at cycle %0d with records of slice %0d group %0d owed until cycle %0d", drained_cycle,
                     slice, group, owed_sent_cycle < 0 ? cycle : owed_sent_cycle));
    end
    wait_directed(2000);

    // the first record after the clear shows an empty ladder
    if (unsubscribe) begin
      if (!model.plan_place(id, slice, row, 1'b0)) fail("no place for the series again");
      run_plan(1'b1);
      add_active(id, slice, row);
    end
    push_one(0, side_quote(id, 1001, 3, 0, 0));
    wait_directed(200);
    cycles(40);
    mode = MODE_RANDOM;
  endtask

  task automatic test_row_reuse();
    start_run(16);
    subscribe(8, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    cycles(300);
    for (int n = 0; n < 4; n++) begin
      bit [31:0] old_id;
      bit [31:0] new_id;
      bit [1:0] slice;
      bit [8:0] row;
      bit [1:0] target_slice;
      bit [8:0] target_row;
      old_id = group_series[n * 2 + (n % 2)][0];
      void'(model.lookup(old_id, slice, row));
      push_one(0, side_quote(old_id, 1030, 5, 1990, 5));
      wait_directed(200);
      focus_series = old_id;
      focus_percent = 10;
      target_slice = 2'((n + 1) % 4);
      target_row = free_row(target_slice, n % 2);
      move_series(old_id, target_slice, target_row);
      new_id = new_series();
      if (!model.plan_place(new_id, slice, row, 1'b1)) fail("no place for the new series");
      run_plan(1'b1);
      add_active(new_id, slice, row);
      push_one(0, side_quote(new_id, 1001, 3, 0, 0));
      push_one(1, side_quote(old_id, 0, 0, 2005, 2));
      wait_directed(200);
      focus_percent = 0;
      cycles(100);
    end

    // clear row and drain in one commit, on each slice and group, then again a few cycles later in the traffic
    for (int n = 0; n < 16; n++) begin
      clear_and_drain(2'(n % 4), (n + n / 4) % 2, n % 8 < 4, (n / 8) * 3);
    end
    end_run();
  endtask

  task automatic test_commands();
    bit [31:0] data;
    bit [1:0] resp;
    longint stalls_before;
    int clear_serial;
    int commit_serial;
    int id_serial;
    int read_edges;
    bit [31:0] id;
    bit [8:0] row;
    start_run(16);
    subscribe(8, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    same_percent = 20;
    cycles(200);

    // commits with moves in mid-traffic
    for (int n = 0; n < 24; n++) begin
      id = new_series();
      row = free_row(2'(n % 4), (n / 4) % 2);
      if (!model.plan_place(id, 2'(n % 4), row, 1'b1)) fail("no place");
      run_plan(1'b1);
      add_active(id, 2'(n % 4), row);
    end

    // one slice's groups only, so that its steer queue fills; commits meanwhile
    stalls_before = stalled_cycles;
    mode = MODE_HOT;
    hot_slice = 2;
    same_percent = 30;
    cycles(300);
    for (int n = 0; n < 4; n++) begin
      id = new_series();
      row = free_row(2'd2, n % 2);
      if (!model.plan_place(id, 2'd2, row, 1'b1)) fail("no place");
      run_plan(1'b1);
      add_active(id, 2'd2, row);
    end
    cycles(200);
    if (stalled_cycles == stalls_before) fail("qin ready never fell with every quote on one slice");
    $display("hot slice: %0d stalled cycles", stalled_cycles - stalls_before);
    mode = MODE_RANDOM;
    same_percent = 20;

    // one series on both streams in every cycle while commits take lookup slots
    focus_series = active[model.random_below(active.size())];
    focus_percent = 100;
    for (int n = 0; n < 8; n++) begin
      id = new_series();
      row = free_row(2'(n % 4), n % 2);
      if (!model.plan_place(id, 2'(n % 4), row, 1'b1)) fail("no place");
      run_plan(1'b1);
      add_active(id, 2'(n % 4), row);
      cycles(n * 3);
    end
    focus_percent = 0;

    // a commit against quotes on its own series in flight
    for (int n = 0; n < 4; n++) begin
      bit [1:0] slice;
      bit [8:0] old_row;
      id = active[model.random_below(active.size())];
      void'(model.lookup(id, slice, old_row));
      focus_series = id;
      focus_percent = 50;
      cycles(20);
      drop_active(id);
      if (!model.plan_remove(id, 1'b0)) fail("series not in the plan");
      run_plan(1'b1);
      cycles(30);
      row = free_row(slice, old_row[8]);
      if (!model.plan_place(id, slice, row, 1'b1)) fail("no place");
      run_plan(1'b1);
      add_active(id, slice, row);
      cycles(30);
      focus_percent = 0;
    end

    // a commit that writes no entry and only clears a live series' row, in order with its quotes
    for (int n = 0; n < 3; n++) begin
      bit [1:0] slice;
      id = active[model.random_below(active.size())];
      void'(model.lookup(id, slice, row));
      focus_series = id;
      focus_percent = 40;
      cycles(20);
      write_ok(DIR_ENTRY, {20'h0, row, slice, 1'b1});
      posted_known = 1'b0;
      wait_write(post_write(DIR_COMMIT, {22'h0, 1'b0, 1'b1, 1'b0, 3'h0, 2'b00, PLACE_NONE}, 4'hF, 0), resp);
      if (resp != OKAY) fail("row clear answered an error");
      cycles(30);
      focus_percent = 0;
    end

    // The stash field of a commit to a way or to none names no entry: the stash
    // entry that it names keeps its series, and the commit's ID and entry go
    // nowhere else. Quotes on the stash entry's series run throughout.
    begin
      bit [31:0] stash_series;
      bit [31:0] absent_id;
      bit [1:0] slice;
      bit [1:0] way_slice;
      bit [8:0] absent_row;
      bit [2:0] slot;
      commit_t commit;
      slot = 3'(model.random_below(STASH_ENTRIES));
      if (model.plan_stash[slot].valid) fail($sformatf("stash entry %0d already in use", slot));
      stash_series = new_series();
      slice = 2'(model.random_below(4));
      row = free_row(slice, 0);
      model.plan_stash[slot].valid = 1'b1;
      model.plan_stash[slot].id = stash_series;
      model.plan_stash[slot].slice = slice;
      model.plan_stash[slot].row = row;
      model.plan_ops.push_back(model.make_commit(PLACE_STASH, slot, stash_series, 1'b1, slice, row, 1'b1, 1'b0));
      run_plan(1'b1);
      add_active(stash_series, slice, row);
      focus_series = stash_series;
      focus_percent = 30;
      cycles(100);

      // a new series into a way, each commit naming the stash entry
      id = new_series();
      way_slice = slice + 2'd1;
      row = free_row(way_slice, 1);
      if (!model.plan_place(id, way_slice, row, 1'b1)) fail("no place");
      while (model.plan_ops.size() > 0) begin
        commit = model.plan_ops.pop_front();
        if (commit.place == PLACE_STASH) fail("the new series went to the stash");
        commit.stash = slot;
        wait_write(post_commit(commit), resp);
        if (resp != OKAY) fail("way commit answered an error");
      end
      add_active(id, way_slice, row);
      cycles(100);
      drain(2000);
      check_counters();
      mode = MODE_RANDOM;
      cycles(100);

      // a commit to none naming the stash entry, with a valid entry for a series that is not placed
      absent_id = new_series();
      absent_row = free_row(slice, 1);
      write_ok(DIR_ID, absent_id);
      write_ok(DIR_ENTRY, {20'h0, absent_row, slice, 1'b1});
      posted_known = 1'b0;
      wait_write(post_write(DIR_COMMIT, {22'h0, 1'b0, 1'b0, 1'b0, slot, 2'b00, PLACE_NONE}, 4'hF, 0), resp);
      if (resp != OKAY) fail("commit to none answered an error");
      for (int n = 0; n < 4; n++) begin
        push_pair(1'b1, side_quote(absent_id, 300 + 32'(n), 1, 0, 0), 1'b1, side_quote(absent_id, 0, 0, 400 - 32'(n), 1));
      end
      wait_directed(200);
      cycles(100);
      focus_percent = 0;
      drain(2000);
      check_counters();
      $display("stash entry %0d, series %08h: named by a way commit and by a commit to none", slot, stash_series);
      mode = MODE_RANDOM;
    end

    // back-to-back commands, and a read while they wait
    clear_pending = 1'b1;
    id = new_series();
    row = free_row(2'd1, 0);
    if (!model.plan_place(id, 2'd1, row, 1'b1)) fail("no place");
    clear_serial = post_write(BOOK_CLEAR, 32'h1, 4'hF, 0);
    commit_serial = 0;
    while (model.plan_ops.size() > 0) commit_serial = post_commit(model.plan_ops.pop_front());
    id_serial = post_write(DIR_ID, model.random32(), 4'hF, 0);
    wait_taken(clear_serial);
    cycles(8);
    read_edges = axi_edges;
    read_ok(STATUS, data);
    read_edges = axi_edges - read_edges;
    if (read_edges > 8) fail($sformatf("STATUS read took %0d AXI cycles during a command", read_edges));
    if (data[STATUS_CLEAR] != 1'b1 && data[STATUS_COMMAND] != 1'b1) begin
      fail($sformatf("STATUS %08h shows no command busy", data));
    end
    wait_write(clear_serial, resp);
    if (resp != OKAY) fail("book clear answered an error");
    wait_write(commit_serial, resp);
    if (resp != OKAY) fail("commit behind the book clear answered an error");
    wait_write(id_serial, resp);
    wait_status(STATUS_CLEAR, 1'b0, 2000);
    if (model.pending_total != 0) fail("records still owed after the book clear");
    clear_pending = 1'b0;
    add_active(id, 2'd1, row);
    cycles(100);

    // AW before W and W before AW, strobes and the ignored address bits
    for (int order = 1; order < 3; order++) begin
      int serial;
      wait_write(post_write(DIR_ID, 32'hC0DE_0000 + 32'(order), 4'hF, order), resp);
      if (resp != OKAY) fail("write answered an error");
      read_expect(DIR_ID, 32'hFFFF_FFFF, 32'hC0DE_0000 + 32'(order));
      id = new_series();
      row = free_row(2'(order), 1);
      if (!model.plan_place(id, 2'(order), row, 1'b1)) fail("no place");
      commit_order = order;
      run_plan(1'b1);
      commit_order = 0;
      add_active(id, 2'(order), row);
    end
    write_ok(DIR_ID, 32'hFFFF_FFFF);
    begin
      int serial;
      wait_write(post_write(DIR_ID | 12'h3, 32'h1234_5678, 4'b0101, 0), resp);
    end
    read_expect(DIR_ID | 12'h2, 32'hFFFF_FFFF, 32'hFF34_FF78);
    axi_write(12'h040, 32'h1, resp);
    if (resp != SLVERR) fail("write to 040 did not answer SLVERR");
    write_ok(STATUS, 32'hFFFF_FFFF);
    write_ok(QUOTES0, 32'h0);
    write_ok(STALLS0 + 12'h4, 32'h0);

    // writes to the command registers that are not commands
    id = new_series();
    row = free_row(2'd0, 1);
    write_ok(DIR_ID, id);
    write_ok(DIR_ENTRY, {20'h0, row, 2'd0, 1'b1});
    wait_write(post_write(DIR_COMMIT, 32'h0, 4'b0010, 0), resp);
    if (resp != OKAY) fail("commit write without strobe 0 answered an error");
    write_ok(BOOK_CLEAR, 32'h0);
    read_expect(STATUS, 32'h06, 32'h0);
    push_one(0, side_quote(id, 700, 1, 0, 0));
    wait_directed(200);

    // clear row and drain bits without strobe 1 read as 0, so this rewrite of a live entry clears nothing
    begin
      bit [1:0] place;
      bit [2:0] stash;
      bit [1:0] slice;
      id = active[0];
      void'(model.plan_find(id, place, stash));
      void'(model.lookup(id, slice, row));
      write_ok(DIR_ID, id);
      write_ok(DIR_ENTRY, {20'h0, row, slice, 1'b1});
      wait_write(post_write(DIR_COMMIT, {22'h0, 2'b11, 1'b0, stash, 2'b00, place}, 4'b0001, 0), resp);
      if (resp != OKAY) fail("commit with strobe 0 alone answered an error");
      focus_series = id;
      focus_percent = 30;
      cycles(100);
      focus_percent = 0;
    end
    axi_read(12'hFFC, data, resp);
    if (resp != SLVERR || data != 0) fail("read of FFC did not answer SLVERR with zero");
    cycles(200);
    end_run();
  endtask

  task automatic book_clear_once();
    bit [1:0] resp;
    longint low_before;
    longint accepted_before;
    low_before = ready_low_cycles;
    clear_pending = 1'b1;
    write_ok(BOOK_CLEAR, 32'h1);
    wait_status(STATUS_CLEAR, 1'b0, 2000);
    if (model.pending_total != 0) fail($sformatf("%0d records still owed after the book clear", model.pending_total));
    if (ready_low_cycles - low_before < 256) begin
      fail($sformatf("qin ready low for only %0d cycles during the book clear", ready_low_cycles - low_before));
    end
    clear_pending = 1'b0;
    accepted_before = accepted[0];
    cycles(300);
    if (accepted[0] == accepted_before) fail("no quote accepted after the book clear");
  endtask

  task automatic test_book_clear();
    start_run(16);
    subscribe(8, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    cycles(600);
    book_clear_once();
    null_percent = 0;
    cycles(300);
    book_clear_once();
    end_run();
  endtask

  // core reset tests
  task automatic core_reset_pulse();
    pulse_reset(1'b1, 1'b0, 8);
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] id;
    int serial;
    int lifetime;
    longint start_cycle;
    start_run(16);
    subscribe(4, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    same_percent = 10;
    cycles(300);

    // a commit written at once after the reset acts after the sweep
    id = new_series();
    write_ok(DIR_ID, id);
    write_ok(DIR_ENTRY, {20'h0, 9'd5, 2'd1, 1'b1});
    fork
      begin
        read_ok(DIR_ID, data);
        if (data != id) fail($sformatf("DIR_ID read across the core reset gave %08h", data));
      end
      core_reset_pulse();
    join
    if (!model.plan_place(id, 2'd1, 9'd5, 1'b0)) fail("no place");
    wait_write(post_commit(model.plan_ops.pop_front()), resp);
    if (resp != OKAY) fail($sformatf("commit written at once after the core reset answered %0d", resp));
    wait_ready(6000);
    add_active(id, 2'd1, 9'd5);
    push_one(0, side_quote(id, 300, 1, 0, 0));
    wait_directed(200);
    subscribe(4, 1'b0);
    cycles(300);

    // the sweep shows in STATUS once the AXI slave accepts again
    core_reset_pulse();
    read_expect(STATUS, 32'h11, 32'h01);
    wait_ready(6000);
    subscribe(4, 1'b0);
    cycles(200);

    // a book clear written at once after the reset
    core_reset_pulse();
    write_ok(BOOK_CLEAR, 32'h1);
    wait_status(STATUS_CLEAR, 1'b0, 2000);
    wait_ready(6000);
    subscribe(4, 1'b0);
    cycles(200);

    // a command that waits for the sweep answers SLVERR when the core reset comes
    core_reset_pulse();
    id = new_series();
    write_ok(DIR_ID, id);
    write_ok(DIR_ENTRY, {20'h0, 9'd7, 2'd2, 1'b1});
    serial = post_write(DIR_COMMIT, 32'h0, 4'hF, 0);
    wait_taken(serial);
    cycles(100);
    core_reset_pulse();
    wait_write(serial, resp);
    if (resp != SLVERR) fail($sformatf("command waiting at the core reset answered %0d", resp));
    wait_ready(6000);

    // the core reset in each cycle of a command
    mode = MODE_IDLE;
    id = new_series();
    write_ok(DIR_ID, id);
    serial = post_write(DIR_COMMIT, 32'h3, 4'hF, 0);
    wait_taken(serial);
    start_cycle = cycle;
    wait_write(serial, resp);
    lifetime = int'(cycle - start_cycle);
    $display("command: %0d cycles from acceptance to response", lifetime);
    for (int offset = 0; offset <= lifetime + 1; offset++) begin
      bit [31:0] probe;
      probe = new_series();
      write_ok(DIR_ID, probe);
      write_ok(DIR_ENTRY, {20'h0, 9'd9, 2'd3, 1'b1});
      serial = post_write(DIR_COMMIT, 32'h0, 4'hF, 0);
      wait_taken(serial);
      cycles(offset);
      core_reset_pulse();
      wait_write(serial, resp);
      if (resp != OKAY && resp != SLVERR) fail($sformatf("command cut by the core reset answered %0d", resp));
      wait_ready(6000);
      push_one(0, side_quote(probe, 400, 1, 0, 0));
      wait_directed(200);
      cycles(20);
      if (model.misses[0] != 1) fail($sformatf("series committed before the core reset hit after the sweep (offset %0d)",
                                         offset));
    end

    // the core reset in each cycle of a quote's passage
    for (int offset = 0; offset < 18; offset++) begin
      subscribe(1, 1'b0);
      push_pair(1'b1, side_quote(active[0], 500, 1, 0, 0), 1'b1, side_quote(active[1], 0, 0, 600, 1));
      wait_directed(100);
      cycles(offset);
      core_reset_pulse();
      wait_ready(6000);
    end

    // the core reset while quotes wait for a full queue
    for (int offset = 0; offset < 4; offset++) begin
      subscribe(2, 1'b0);
      mode = MODE_HOT;
      hot_slice = offset;
      cycles(150 + offset);
      core_reset_pulse();
      mode = MODE_IDLE;
      wait_ready(6000);
    end
    subscribe(4, 1'b0);
    mode = MODE_RANDOM;
    cycles(300);
    end_run();
  endtask

  task automatic test_reset_axi();
    bit [31:0] data;
    bit [1:0] resp;
    int serial;
    longint accepted_before;
    int release_edges;
    start_run(16);
    subscribe(4, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    cycles(200);

    // alone in mid-traffic, with a read in flight
    accepted_before = accepted[0];
    serial = post_read(STATUS);
    cycles(2);
    pulse_reset(1'b0, 1'b1, 8);
    release_edges = axi_edges;
    if (accepted[0] == accepted_before) fail("no quote accepted during the AXI reset");
    read_accept_edge = 0;
    read_ok(STATUS, data);
    if (read_accept_edge - release_edges != AXI_FIRST_EDGE) begin
      fail($sformatf("first read after the AXI reset accepted at AXI edge %0d after release, expected %0d",
                     read_accept_edge - release_edges, AXI_FIRST_EDGE));
    end
    if ((data & 32'h17) != 0) fail($sformatf("STATUS %08h after the AXI reset", data));
    write_ok(DIR_ID, 32'h5A5A_1234);
    read_expect(DIR_ID, 32'hFFFF_FFFF, 32'h5A5A_1234);
    cycles(100);

    // a command cut by the AXI reset is done or dropped; a probe tells which
    for (int offset = 0; offset < 6; offset++) begin
      bit [31:0] id;
      bit [8:0] row;
      bit [1:0] slice;
      bit [8:0] probe_row;
      commit_t commit;
      int serial;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      bit model_hit;
      id = new_series();
      slice = 2'(offset % 4);
      row = free_row(slice, offset % 2);
      if (!model.plan_place(id, slice, row, 1'b0)) fail("no place");
      commit = model.plan_ops[model.plan_ops.size() - 1];
      while (model.plan_ops.size() > 1) begin
        wait_write(post_commit(model.plan_ops.pop_front()), resp);
      end
      void'(model.plan_ops.pop_front());
      write_ok(DIR_ID, commit.id);
      write_ok(DIR_ENTRY, {20'h0, commit.row, commit.slice, commit.valid});
      serial = post_write(DIR_COMMIT, {30'h0, commit.place}, 4'hF, 0);
      wait_taken(serial);
      cycles(offset);
      pulse_reset(1'b0, 1'b1, 8);
      mode = MODE_IDLE;
      cycles(30);
      read_ok(MISSES0, misses_before);
      model_hit = model.lookup(id, slice, probe_row);
      push_one(0, side_quote(id, 0, 1, 0, 1));
      wait_directed(200);
      cycles(30);
      read_ok(MISSES0, misses_after);
      mode = MODE_RANDOM;
      if (misses_after == misses_before) begin
        if (!model_hit) begin
          model.apply_commit(commit);
          model.misses[0]--;
        end
      end else if (model_hit) begin
        fail($sformatf("commit answered before the AXI reset has no effect (offset %0d)", offset));
      end else begin
        wait_write(post_commit(commit), resp);
      end
      pending_commits.delete();
      add_active(id, slice, row);
      $display("command cut %0d cycles after acceptance: %s", offset,
               misses_after == misses_before ? "done" : "dropped");
    end

    // a command still waiting behind a book clear is dropped by the AXI reset
    begin
      bit [31:0] id;
      bit [8:0] row;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      int clear_serial;
      id = new_series();
      row = free_row(2'd2, 0);
      write_ok(DIR_ID, id);
      write_ok(DIR_ENTRY, {20'h0, row, 2'd2, 1'b1});
      clear_pending = 1'b1;
      clear_serial = post_write(BOOK_CLEAR, 32'h1, 4'hF, 0);
      wait_write(clear_serial, resp);
      serial = post_write(DIR_COMMIT, 32'h0, 4'hF, 0);
      wait_taken(serial);
      pending_commits.delete();
      cycles(10);
      pulse_reset(1'b0, 1'b1, 8);
      cycles(8);
      wait_status(STATUS_CLEAR, 1'b0, 2000);
      clear_pending = 1'b0;
      mode = MODE_IDLE;
      cycles(30);
      read_ok(MISSES0, misses_before);
      push_one(0, side_quote(id, 0, 1, 0, 1));
      wait_directed(200);
      cycles(30);
      read_ok(MISSES0, misses_after);
      if (misses_after != misses_before + 1) fail("a command waiting at the AXI reset acted");
      mode = MODE_RANDOM;
    end
    cycles(200);
    end_run();
  endtask

  task automatic test_reset_both();
    bit [31:0] data;
    bit [1:0] resp;
    int serial;
    int edges_before;
    int release_edges;
    start_run(8);
    subscribe(4, 1'b0);
    mode = MODE_RANDOM;
    miss_percent = 5;
    cycles(300);

    // minimum length in mid-traffic, with a read and a commit in flight
    write_ok(DIR_ID, new_series());
    write_ok(DIR_ENTRY, {20'h0, 9'd3, 2'd0, 1'b1});
    serial = post_write(DIR_COMMIT, 32'h0, 4'hF, 0);
    serial = post_read(STATUS);
    cycles(2);
    pulse_reset(1'b1, 1'b1, 8);

    // first access, counted from the release of the joint reset's own synchronizer two core edges later;
    // the first sample still belongs to the cycle of the release
    read_accept_edge = 0;
    serial = post_read(STATUS);
    cycles(3);
    release_edges = axi_edges;
    while (!read_result.exists(serial)) @(axi_edge);
    if (read_accept_edge - release_edges != AXI_FIRST_EDGE) begin
      fail($sformatf("first read after the joint reset accepted at AXI edge %0d after the synchronizer's release, expected %0d",
                     read_accept_edge - release_edges, AXI_FIRST_EDGE));
    end
    wait_ready(6000);
    subscribe(4, 1'b0);
    cycles(300);

    // the joint reset in each cycle of a command's passage; the sweep leaves no trace of it
    mode = MODE_IDLE;
    for (int offset = 0; offset < 6; offset++) begin
      bit [31:0] probe;
      probe = new_series();
      write_ok(DIR_ID, probe);
      write_ok(DIR_ENTRY, {20'h0, 9'd11, 2'd1, 1'b1});
      serial = post_write(DIR_COMMIT, 32'h0, 4'hF, 0);
      wait_taken(serial);
      cycles(offset);
      pulse_reset(1'b1, 1'b1, 8);
      wait_ready(6000);
      push_one(0, side_quote(probe, 400, 1, 0, 0));
      wait_directed(200);
      cycles(20);
      if (model.misses[0] != 1) fail($sformatf("series committed before the joint reset hit after it (offset %0d)",
                                               offset));
    end
    subscribe(4, 1'b0);
    mode = MODE_RANDOM;
    cycles(200);

    // a long joint reset keeps axi_clk_out running
    edges_before = axi_edges;
    pulse_reset(1'b1, 1'b1, 100);
    if (axi_edges - edges_before < 45) begin
      fail($sformatf("axi_clk_out rose only %0d times in 100 cycles of joint reset", axi_edges - edges_before));
    end
    wait_ready(6000);
    read_expect(STATUS, 32'h1F, 32'h8);
    subscribe(4, 1'b0);
    cycles(300);

    // test_mode high changes nothing while the resets are released, and lets a joint reset through
    test_mode = 1'b1;
    cycles(200);
    pulse_reset(1'b1, 1'b1, 8);
    wait_ready(6000);
    test_mode = 1'b0;
    subscribe(4, 1'b0);
    cycles(200);
    book_clear_once();
    end_run();
  endtask

  // A commit takes one lookup slot, so the pair accepted at that edge fills the second ingress entry and
  // the ready falls for one cycle. A core reset of one edge in test mode, asserted in that cycle, resets
  // the core while the pair behind it is taken into the lookup. The quotes are misses, because a quote
  // that has reached a slice can return its credit after the top's only reset edge.
  task automatic test_reset_test_mode();
    bit [31:0] id;
    bit [1:0] resp;
    int serial;
    int waited;
    start_run(16);
    test_mode = 1'b1;
    cycles(16);

    // both streams valid in every cycle
    for (int k = 0; k < 400; k++) begin
      push_pair(1'b1, side_quote(unsubscribed_id(), 32'(100 + k), 1, 32'(900 - k), 1),
                1'b1, side_quote(unsubscribed_id(), 32'(100 + k), 1, 0, 0));
    end
    cycles(40);
    if (directed_delays != 0) fail($sformatf("%0d quotes waited for ready before the commit", directed_delays));

    // a commit of a new series in mid-traffic
    id = new_series();
    if (!model.plan_place(id, 2'd2, free_row(2'd2, 1), 1'b0)) fail("no place");
    serial = 0;
    while (model.plan_ops.size() > 0) begin
      serial = post_commit(model.plan_ops.pop_front());
    end

    // rst_n low across exactly one edge, from the cycle in which the ready falls
    waited = 0;
    after_edge(0.3);
    while (qin0_ready !== 1'b0 && waited < 400) begin
      after_edge(0.3);
      waited++;
    end
    if (waited >= 400) begin
      fail("qin ready never fell behind the commit");
    end
    rst_n = 1'b0;
    directed[0].delete();
    directed[1].delete();
    @(sampled);
    #(period_ns - sample_ns + 0.3 * period_ns);
    rst_n = 1'b1;
    $display("core reset of one edge in test mode at cycle %0d, %0d cycles after the commit was posted", cycle, waited);

    wait_write(serial, resp);
    if (resp != OKAY && resp != SLVERR) fail($sformatf("commit across the core reset answered %0d", resp));

    // nothing of the quotes in flight may show, neither a record nor a count
    wait_ready(6000);
    test_mode = 1'b0;
    check_counters();

    // normal operation after the reset
    subscribe(1, 1'b1);
    foreach (active[n]) begin
      push_one(0, side_quote(active[n], 300, 1, 400, 1));
    end
    wait_directed(200);
    mode = MODE_RANDOM;
    miss_percent = 5;
    cycles(300);
    end_run();
  endtask

  task automatic test_random();
    int steps;
    start_run(16);
    subscribe(2 + model.random_below(8), 1'b0);
    mode = MODE_RANDOM;
    steps = 60;
    for (int step = 0; step < steps; step++) begin
      int action;
      bit [31:0] id;
      bit [31:0] data;
      bit [1:0] slice;
      bit [8:0] row;
      action = model.random_below(12);
      if (action < 3) begin
        response_stalls = model.random_below(2) * 40;
        valid_percent = 40 + model.random_below(61);
        miss_percent = model.random_below(20);
        same_percent = model.random_below(30);
      end else if (action < 6) begin
        slice = 2'(model.random_below(4));
        row = free_row(slice, model.random_below(2));
        id = new_series();
        if (!model.plan_place(id, slice, row, 1'b1)) fail("no place");
        run_plan(1'b1);
        add_active(id, slice, row);
      end else if (action < 8 && active.size() > 4) begin
        slice = 2'(model.random_below(4));
        move_series(active[model.random_below(active.size())], slice, free_row(slice, model.random_below(2)));
      end else if (action < 9) begin
        read_ok(12'(4 * model.random_below(16)) & 12'h03C | 12'h020, data);
        read_expect(DIR_ID, 32'hFFFF_FFFF, shadow_id);
      end else if (action < 10) begin
        mode = MODE_HOT;
        hot_slice = model.random_below(4);
        cycles(150);
        mode = MODE_RANDOM;
      end else if (action < 11 && model.random_below(3) == 0) begin
        book_clear_once();
      end
      cycles(50 + model.random_below(250));
    end
    end_run();
  endtask

  task automatic run_test();
    case (test_name)
      "smoke": begin cycle_limit = 60000; test_smoke(); end
      "spacing": begin cycle_limit = 60000; test_spacing(); end
      "workload": begin cycle_limit = 60000; test_workload(); end
      "latency": begin cycle_limit = 60000; test_latency(); end
      "directory_fill": begin cycle_limit = 400000; test_directory_fill(); end
      "row_reuse": begin cycle_limit = 60000; test_row_reuse(); end
      "commands": begin cycle_limit = 80000; test_commands(); end
      "book_clear": begin cycle_limit = 60000; test_book_clear(); end
      "reset_core": begin cycle_limit = 120000; test_reset_core(); end
      "reset_axi": begin cycle_limit = 60000; test_reset_axi(); end
      "reset_both": begin cycle_limit = 60000; test_reset_both(); end
      "reset_test_mode": begin cycle_limit = 20000; test_reset_test_mode(); end
      "random": begin cycle_limit = 120000; test_random(); end
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%d", inject));
    void'($value$plusargs("trace=%h", trace_id));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      drive_ns = period_ns * 0.125;
      sample_ns = period_ns * 0.9375;
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int row = 0; row < 512; row++) begin
        row_used[slice][row] = 1'b0;
      end
    end
    model = new();
    model.init(longint'(seed));
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      run_clock();
    join_none
    run_test();
    if (errors == 0 && model.pending_total != 0) begin
      fail("records still expected at the end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
