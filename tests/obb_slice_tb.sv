`timescale 1ns/1ps

module obb_slice_tb;

  localparam int LEVELS = 12;
  localparam int CREDITS = 6;

  // in_credit to out_valid of the same entry: select, shift and output registers
  localparam int RECORD_DELAY = 3;

  // the ladder clear writes 256 rows, and the input, start and busy registers add up to four cycles
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 260;

  localparam int KIND_QUOTE = 0;
  localparam int KIND_CLEAR = 1;
  localparam int KIND_MARKER = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_clear = 1'b0;
  logic in_marker = 1'b0;
  logic [8:0] in_row = '0;
  logic [207:0] in_data = '0;
  wire [1:0] in_credit;
  wire out_valid;
  wire out_marker;
  wire [207:0] out_data;
  logic out_hold = 1'b0;
  logic clear = 1'b0;
  wire clear_busy;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  obb_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_clear(in_clear),
    .in_marker(in_marker),
    .in_row(in_row),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_marker(out_marker),
    .out_data(out_data),
    .out_hold(out_hold),
    .clear(clear),
    .clear_busy(clear_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    int kind;
    bit [8:0] row;
    bit [207:0] data;
  } entry_t;

  typedef struct {
    bit marker;
    bit [207:0] data;
  } output_t;

  // run settings
  string test_name = "traffic";
  int seed = 1;
  int inject = 0;
  real period_ns = 0.8;
  real drive_ns = 0.1;
  real sample_ns = 0.75;
  longint cycle_limit = 40000;

  // book and queues of the model
  bit [63:0] book [2][512][LEVELS];
  entry_t queue [2][$];
  output_t due [longint];
  int credit [2] = '{CREDITS, CREDITS};
  int credit_parity [2] = '{-1, -1};

  // cycle state
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  longint clear_edge = 0;
  longint clear_request_cycle = 0;
  longint release_cycle = 0;
  longint credits_from = 0;
  int reset_request = 0;
  bit clear_request = 1'b0;
  bit clearing = 1'b0;
  bit hold_sampled [3] = '{1'b0, 1'b0, 1'b0};
  event sampled;

  // traffic settings
  bit sending = 1'b0;
  int send_percent = 100;
  int hold_percent = 0;
  int clear_percent = 0;
  int marker_percent = 0;
  int rows_in_use = 4;
  int only_group = -1;
  bit bid_only = 1'b0;
  bit [8:0] fixed_row = '0;
  bit use_fixed_row = 1'b0;
  entry_t directed [$];

  // counts
  int records_seen = 0;
  int markers_seen = 0;
  int entries_sent = 0;
  int resets_done = 0;
  int clears_done = 0;
  longint clear_shortest = 0;
  longint clear_longest = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many mismatches");
      $error("bench stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  // book rules
  function automatic bit better(bit ask, bit [31:0] price, bit [63:0] level);
    if (level[31:0] == 32'd0) begin
      return 1'b1;
    end
    return ask ? price < level[31:0] : price > level[31:0];
  endfunction

  function automatic bit [63:0] apply_side(bit ask, bit [8:0] row, bit [31:0] price, bit [31:0] size, output bit changed);
    bit [63:0] ladder [LEVELS];
    bit [63:0] old_best;
    int match;
    int position;
    for (int i = 0; i < LEVELS; i++) begin
      ladder[i] = book[ask][row][i];
    end
    old_best = ladder[0];
    match = -1;
    position = -1;
    if (price != 0) begin
      for (int i = 0; i < LEVELS; i++) begin
        if (match < 0 && ladder[i][31:0] == price) match = i;
      end
      if (size == 0) begin
        if (match >= 0) begin
          for (int i = match; i < LEVELS - 1; i++) ladder[i] = ladder[i + 1];
          ladder[LEVELS - 1] = 64'd0;
        end
      end else if (match >= 0) begin
        ladder[match][63:32] = size;
      end else begin
        for (int i = 0; i < LEVELS; i++) begin
          if (position < 0 && better(ask, price, ladder[i])) position = i;
        end
        if (position >= 0) begin
          for (int i = LEVELS - 1; i > position; i--) ladder[i] = ladder[i - 1];
          ladder[position] = {size, price};
        end
      end
    end
    for (int i = 0; i < LEVELS; i++) begin
      book[ask][row][i] = ladder[i];
    end
    changed = ladder[0] != old_best;
    return ladder[0];
  endfunction

  function automatic void clear_book();
    for (int side = 0; side < 2; side++) begin
      for (int row = 0; row < 512; row++) begin
        for (int i = 0; i < LEVELS; i++) begin
          book[side][row][i] = 64'd0;
        end
      end
    end
  endfunction

  // an issued entry changes the model now and shows at the outputs RECORD_DELAY samples later
  function automatic void issue_entry(int group);
    entry_t entry;
    output_t result;
    bit bid_changed;
    bit ask_changed;
    bit [63:0] bid_best;
    bit [63:0] ask_best;
    if (queue[group].size() == 0) begin
      fail($sformatf("credit from group %0d with no entry sent", group));
      return;
    end
    entry = queue[group].pop_front();
    if (entry.kind == KIND_CLEAR) begin
      for (int i = 0; i < LEVELS; i++) begin
        book[0][entry.row][i] = 64'd0;
        book[1][entry.row][i] = 64'd0;
      end
      return;
    end
    if (entry.kind == KIND_MARKER) begin
      result.marker = 1'b1;
      result.data = '0;
      due[cycle + RECORD_DELAY] = result;
      return;
    end
    bid_best = apply_side(1'b0, entry.row, entry.data[63:32], entry.data[95:64], bid_changed);
    ask_best = apply_side(1'b1, entry.row, entry.data[127:96], entry.data[159:128], ask_changed);
    if (bid_changed || ask_changed) begin
      result.marker = 1'b0;
      result.data = {entry.data[207:160], ask_best, bid_best, entry.data[31:0]};
      if (inject == 1 && records_seen >= 40) begin
        result.data[64] = ~result.data[64];
        inject = 0;
      end
      due[cycle + RECORD_DELAY] = result;
    end
  endfunction

  // quote contents
  function automatic bit [31:0] pick_price(bit ask, bit [8:0] row);
    int roll;
    int levels;
    roll = $urandom_range(99);
    levels = 0;
    for (int i = 0; i < LEVELS; i++) begin
      if (book[ask][row][i][31:0] != 0) levels++;
    end
    if (roll < 10) return 32'd0;
    if (roll < 40 && levels > 0) return book[ask][row][$urandom_range(levels - 1)][31:0];
    if (roll < 45) return $urandom() | 32'h1;
    return ask ? 32'(2000 + $urandom_range(15)) : 32'(1000 + $urandom_range(15));
  endfunction

  function automatic entry_t make_entry(int group);
    entry_t entry;
    int roll;
    entry.row = use_fixed_row ? fixed_row : {group[0], 8'($urandom_range(rows_in_use - 1))};
    entry.data = 208'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    entry.data[31:0] = {12'($urandom_range(4095)), 11'd0, entry.row};
    entry.data[63:32] = pick_price(1'b0, entry.row);
    entry.data[95:64] = $urandom_range(99) < 30 ? 32'd0 : 32'($urandom_range(9, 1));
    entry.data[127:96] = bid_only ? 32'd0 : pick_price(1'b1, entry.row);
    entry.data[159:128] = $urandom_range(99) < 30 ? 32'd0 : 32'($urandom_range(9, 1));
    roll = $urandom_range(99);
    entry.kind = KIND_QUOTE;
    if (roll < clear_percent) begin
      entry.kind = KIND_CLEAR;
    end else if (roll < clear_percent + marker_percent) begin
      entry.kind = KIND_MARKER;
    end
    return entry;
  endfunction

  function automatic entry_t quote_entry(bit [8:0] row, bit [31:0] bid_price, bit [31:0] bid_size,
                                         bit [31:0] ask_price, bit [31:0] ask_size);
    entry_t entry;
    entry.kind = KIND_QUOTE;
    entry.row = row;
    entry.data = 208'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    entry.data[31:0] = {12'($urandom_range(4095)), 11'd0, row};
    entry.data[63:32] = bid_price;
    entry.data[95:64] = bid_size;
    entry.data[127:96] = ask_price;
    entry.data[159:128] = ask_size;
    return entry;
  endfunction

  // one sample per cycle, just before the rising edge
  function automatic void sample_cycle();
    output_t expected;
    bit any_due;

    if (!checks_on) begin
      return;
    end
    if ($isunknown({in_credit, out_valid, clear_busy})) begin
      fail($sformatf("control output unknown: in_credit %b out_valid %b clear_busy %b", in_credit, out_valid, clear_busy));
    end

    // records and markers at their exact cycle
    any_due = due.exists(cycle);
    if (any_due) begin
      expected = due[cycle];
      due.delete(cycle);
    end
    if (out_valid === 1'b1) begin
      if (out_marker === 1'b1) begin
        markers_seen++;
      end else begin
        records_seen++;
      end
      if (!any_due) begin
        fail($sformatf("output not expected: marker %0b data %h", out_marker, out_data));
      end else if (expected.marker != out_marker) begin
        fail($sformatf("output marker %0b, expected %0b", out_marker, expected.marker));
      end else if (!expected.marker && out_data !== expected.data) begin
        fail($sformatf("record %h, expected %h", out_data, expected.data));
      end
    end else if (any_due) begin
      fail($sformatf("no output, expected marker %0b data %h", expected.marker, expected.data));
    end

    // issues: alternate slots, none under hold or during a ladder clear
    if (in_credit == 2'b11) begin
      fail("both groups issued in one cycle");
    end
    for (int g = 0; g < 2; g++) begin
      if (in_credit[g] === 1'b1 && cycle >= credits_from) begin
        if (hold_sampled[2]) begin
          fail($sformatf("group %0d issued with out_hold high", g));
        end
        if (clearing) begin
          fail($sformatf("group %0d issued during the ladder clear", g));
        end
        if (credit_parity[g] < 0) begin
          credit_parity[g] = int'(cycle % 2);
        end else if (credit_parity[g] != int'(cycle % 2)) begin
          fail($sformatf("group %0d issued outside its slot", g));
        end
        if (credit_parity[1 - g] == credit_parity[g]) begin
          fail("both groups issue on the same slots");
        end
        credit[g]++;
        if (credit[g] > CREDITS) begin
          fail($sformatf("group %0d returned more than %0d credits", g, CREDITS));
        end
        issue_entry(g);
      end
    end

    // ladder clear after a reset or a clear pulse
    if (clearing && cycle > clear_request_cycle) begin
      if (clear_busy !== 1'b1 && cycle - clear_edge < CLEAR_MIN) begin
        fail($sformatf("clear_busy low %0d cycles into the ladder clear", cycle - clear_edge));
      end
      if (clear_busy === 1'b0) begin
        clearing = 1'b0;
        clears_done++;
        if (clears_done == 1 || cycle - clear_edge < clear_shortest) clear_shortest = cycle - clear_edge;
        if (cycle - clear_edge > clear_longest) clear_longest = cycle - clear_edge;
      end else if (cycle - clear_edge > CLEAR_MAX) begin
        fail($sformatf("clear_busy still high %0d cycles after the clear began", cycle - clear_edge));
        clearing = 1'b0;
      end
    end else if (!clearing && clear_busy !== 1'b0 && rst_n) begin
      fail("clear_busy high with no clear");
    end
  endfunction

  // next inputs, driven just after the rising edge
  function automatic void drive_inputs();
    entry_t entry;
    int group;

    // resets and clear pulses
    if (reset_request > 0) begin
      rst_n = 1'b0;
      forget_traffic();
      checks_on = 1'b1;
      clearing = 1'b1;
      clear_edge = cycle + reset_request + 1;
      clear_request_cycle = cycle;
      release_cycle = cycle + reset_request;
      credits_from = cycle + 2;
      reset_request = 0;
    end else if (!rst_n && cycle == release_cycle) begin
      rst_n = 1'b1;
      resets_done++;
    end
    clear = 1'b0;
    if (clear_request) begin
      clear = 1'b1;
      clear_book();
      clearing = 1'b1;
      clear_edge = cycle + 1;
      clear_request_cycle = cycle;
      clear_request = 1'b0;
    end

    in_valid = 1'b0;
    in_clear = 1'b0;
    in_marker = 1'b0;
    in_row = '0;
    in_data = '0;
    hold_sampled[2] = hold_sampled[1];
    hold_sampled[1] = hold_sampled[0];
    out_hold = hold_percent > 0 && $urandom_range(99) < hold_percent;
    hold_sampled[0] = out_hold;
    if (!rst_n || clearing || clear) begin
      return;
    end
    if (directed.size() > 0) begin
      group = directed[0].row[8];
      if (credit[group] == 0) return;
      entry = directed.pop_front();
    end else if (sending && $urandom_range(99) < send_percent) begin
      group = only_group >= 0 ? only_group : $urandom_range(1);
      if (credit[group] == 0) group = only_group >= 0 ? only_group : 1 - group;
      if (credit[group] == 0) return;
      entry = make_entry(group);
    end else begin
      return;
    end
    credit[group]--;
    queue[group].push_back(entry);
    entries_sent++;
    in_valid = 1'b1;
    in_clear = entry.kind == KIND_CLEAR;
    in_marker = entry.kind == KIND_MARKER;
    in_row = entry.row;
    in_data = entry.data;
  endfunction

  task automatic run_clock();
    forever begin
      clk = 1'b1;
      cycle++;
      #(drive_ns);
      drive_inputs();
      #(period_ns / 2.0 - drive_ns);
      clk = 1'b0;
      #(sample_ns - period_ns / 2.0);
      sample_cycle();
      ->sampled;
      #(period_ns - sample_ns);
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        $finish;
      end
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // the model loses every entry in flight; outputs already in the output register still count
  function automatic void forget_traffic();
    longint keys [$];
    queue[0].delete();
    queue[1].delete();
    credit = '{CREDITS, CREDITS};
    credit_parity = '{-1, -1};
    foreach (due[c]) begin
      if (c > cycle + 1) keys.push_back(c);
    end
    foreach (keys[i]) due.delete(keys[i]);
    clear_book();
  endfunction

  // rst_n low for length edges; inputs change just after an edge
  task automatic pulse_reset(input int length);
    reset_request = length;
    @(sampled);
    while (!rst_n) @(sampled);
  endtask

  task automatic pulse_clear();
    wait_idle(400);
    clear_request = 1'b1;
    @(sampled);
    while (clear) @(sampled);
  endtask

  task automatic wait_clear(input int limit);
    int waited;
    waited = 0;
    while (clearing && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (clearing) fail("ladder clear did not end");
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    bit saved;
    saved = sending;
    sending = 1'b0;
    waited = 0;
    while ((directed.size() > 0 || credit[0] != CREDITS || credit[1] != CREDITS || due.size() > 0) && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not idle: credits %0d %0d, %0d outputs due", credit[0], credit[1], due.size()));
    end
    cycles(4);
    sending = saved;
  endtask

  // every row of both groups once, on both sides, so that any ladder left over shows in its record
  task automatic check_empty(input int row_count);
    for (int k = 0; k < row_count; k++) begin
      for (int g = 0; g < 2; g++) begin
        directed.push_back(quote_entry({g[0], 8'(k)}, 32'(700 + k), 1, 32'(3000 - k), 1));
      end
    end
    wait_idle(4 * row_count + 400);
  endtask

  // traffic of every kind, then ladder clears between bursts
  task automatic test_traffic();
    pulse_reset(8);
    wait_clear(400);
    check_empty(256);

    sending = 1'b1;
    rows_in_use = 3;
    cycles(1500);
    marker_percent = 5;
    clear_percent = 3;
    hold_percent = 20;
    cycles(1500);
    rows_in_use = 256;
    hold_percent = 5;
    cycles(800);
    wait_idle(400);
    pulse_clear();
    wait_clear(400);
    check_empty(8);

    rows_in_use = 1;
    hold_percent = 0;
    marker_percent = 10;
    clear_percent = 5;
    sending = 1'b1;
    cycles(600);
    send_percent = 30;
    rows_in_use = 2;
    cycles(600);
    wait_idle(400);
    pulse_clear();
    wait_clear(400);
    check_empty(4);
  endtask

  // resets of one cycle and of eight, each in mid-traffic, with the first quote in the first cycle after the clear
  task automatic test_reset();
    pulse_reset(8);
    wait_clear(400);
    check_empty(256);

    for (int round = 0; round < 8; round++) begin
      int group;
      int offset;
      group = round % 2;
      offset = (round / 2) % 2;

      // a full ladder on both sides of one row, then bid-only quotes on that row at full rate
      for (int level = 0; level < LEVELS; level++) begin
        directed.push_back(quote_entry({group[0], 8'd5}, 32'(900 + level), 2, 32'(2100 + level), 2));
      end
      wait_idle(400);
      fixed_row = {group[0], 8'd5};
      use_fixed_row = 1'b1;
      bid_only = 1'b1;
      only_group = group;
      marker_percent = round >= 4 ? 20 : 0;
      clear_percent = 0;
      send_percent = 100;
      sending = 1'b1;
      cycles(30);

      // rst_n is taken at the edge after the next one; offset 0 puts that edge on the group's issue slot
      while (credit_parity[group] < 0 || int'(cycle % 2) != (credit_parity[group] + offset) % 2) @(sampled);
      pulse_reset(round >= 4 ? 8 : 1);
      sending = 1'b0;
      use_fixed_row = 1'b0;
      bid_only = 1'b0;
      only_group = -1;
      wait_clear(400);

      // first access: both groups' row 0 in the first cycles after the clear, then the quoted row
      directed.push_back(quote_entry(9'h000, 32'd11, 1, 32'd0, 0));
      directed.push_back(quote_entry(9'h100, 32'd12, 1, 32'd0, 0));
      directed.push_back(quote_entry({group[0], 8'd5}, 32'd13, 1, 32'd0, 0));
      wait_idle(400);
    end

    // a reset in random traffic with holds, markers and row clears
    rows_in_use = 4;
    marker_percent = 5;
    clear_percent = 5;
    hold_percent = 10;
    sending = 1'b1;
    for (int round = 0; round < 4; round++) begin
      cycles(200 + $urandom_range(7));
      pulse_reset(round % 2 ? 1 : 8);
      wait_clear(400);
      check_empty(4);
      sending = 1'b1;
    end
    sending = 1'b0;
    hold_percent = 0;
    wait_idle(400);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%d", inject));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      drive_ns = period_ns * 0.125;
      sample_ns = period_ns * 0.9375;
    end
    void'($urandom(seed));
    clear_book();
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      run_clock();
    join_none
    cycles(4);
    case (test_name)
      "traffic": test_traffic();
      "reset": test_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    $display("entries %0d, records %0d, markers %0d, resets %0d, ladder clears %0d of %0d to %0d cycles", entries_sent,
             records_seen, markers_seen, resets_done, clears_done, clear_shortest, clear_longest);
    if (errors == 0 && records_seen == 0) fail("no record seen");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
