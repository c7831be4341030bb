`timescale 1ns / 1ps

module obb_slice_unit_tb;

  parameter int LEVELS = 10;
  localparam int CREDITS = 6;

  typedef struct {
    bit           marker;
    logic [207:0] data;
    longint       sent;
  } record_t;

  typedef struct {
    bit           clear;
    bit           marker;
    logic [8:0]   row;
    logic [207:0] data;
    longint       sent;
  } entry_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_clear = 1'b0;
  logic         in_marker = 1'b0;
  logic [8:0]   in_row = '0;
  logic [207:0] in_data = '0;
  logic [1:0]   in_credit;
  logic         out_valid;
  logic         out_marker;
  logic [207:0] out_data;
  logic         out_hold = 1'b0;
  logic         clear = 1'b0;
  logic         clear_busy;
  logic [7:0]   scan_out;

  obb_slice #(
    .LEVELS(LEVELS)
  ) u_dut (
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.4 clk = ~clk;

  // book model
  logic [63:0] bid_book [512][LEVELS];
  logic [63:0] ask_book [512][LEVELS];
  record_t     expected [2][$];
  entry_t      sent [2][$];

  int     credit [2];
  longint cycle = 0;
  int     errors = 0;
  int     records_seen = 0;
  int     markers_seen = 0;
  int     entries_sent = 0;
  int     clears_sent = 0;
  int     bypasses = 0;
  int     min_latency = 1000;
  int     max_latency = 0;

  // traffic settings
  int  mode = 0;
  int  rate = 100;
  int  hold_rate = 0;
  bit  sending = 1'b0;
  int  row_pick [2];
  int  walk_step [2] = '{0, 0};
  logic [1:0] hold_history = 2'b00;
  bit  clear_busy_seen = 1'b0;

  function automatic bit better(bit ask, logic [31:0] price, logic [63:0] level);
    if (level[31:0] == 32'd0) begin
      return 1'b1;
    end
    if (ask) begin
      return price < level[31:0];
    end
    return price > level[31:0];
  endfunction

  function automatic logic [63:0] apply_side(bit ask, logic [8:0] row, logic [31:0] price, logic [31:0] size, output bit changed);
    logic [63:0] ladder [LEVELS];
    logic [63:0] old_best;
    int match;
    int position;
    for (int i = 0; i < LEVELS; i++) begin
      ladder[i] = ask ? ask_book[row][i] : bid_book[row][i];
    end
    old_best = ladder[0];
    match = -1;
    position = -1;
    if (price != 0) begin
      for (int i = 0; i < LEVELS; i++) begin
        if (ladder[i][31:0] == price && match < 0) begin
          match = i;
        end
      end
      if (size == 0) begin
        if (match >= 0) begin
          for (int i = match; i < LEVELS - 1; i++) begin
            ladder[i] = ladder[i + 1];
          end
          ladder[LEVELS - 1] = 64'd0;
        end
      end
      else if (match >= 0) begin
        ladder[match][63:32] = size;
      end
      else begin
        for (int i = 0; i < LEVELS; i++) begin
          if (position < 0 && better(ask, price, ladder[i])) begin
            position = i;
          end
        end
        if (position >= 0) begin
          for (int i = LEVELS - 1; i > position; i--) begin
            ladder[i] = ladder[i - 1];
          end
          ladder[position] = {size, price};
        end
      end
    end
    for (int i = 0; i < LEVELS; i++) begin
      if (ask) begin
        ask_book[row][i] = ladder[i];
      end
      else begin
        bid_book[row][i] = ladder[i];
      end
    end
    changed = ladder[0] != old_best;
    return ladder[0];
  endfunction

  function automatic void clear_books();
    for (int r = 0; r < 512; r++) begin
      for (int i = 0; i < LEVELS; i++) begin
        bid_book[r][i] = 64'd0;
        ask_book[r][i] = 64'd0;
      end
    end
  endfunction

  function automatic logic [31:0] random_price();
    int pick;
    pick = $urandom_range(99);
    if (pick < 10) begin
      return 32'd0;
    end
    if (pick < 80) begin
      return 32'($urandom_range(12, 1));
    end
    if (pick < 90) begin
      return 32'hffff_fff0 + 32'($urandom_range(15));
    end
    return $urandom();
  endfunction

  function automatic logic [31:0] random_size();
    if ($urandom_range(99) < 30) begin
      return 32'd0;
    end
    return 32'($urandom_range(4, 1));
  endfunction

  // pick a row for group g by mode
  function automatic logic [8:0] pick_row(int g);
    logic [7:0] low;
    case (mode)
      1, 6: low = 8'(row_pick[g]);
      2: begin
        low = 8'(row_pick[g]);
        row_pick[g] = row_pick[g] ^ 1;
      end
      3: low = 8'($urandom_range(255));
      4: begin
        low = 8'(row_pick[g]);
        row_pick[g] = row_pick[g] + 1;
      end
      default: low = 8'($urandom_range(3));
    endcase
    return {g[0], low};
  endfunction

  task automatic send_entry(int g);
    entry_t entry;
    int     kind;
    entry.row = pick_row(g);
    kind = (mode == 4 || mode == 6) ? 99 : $urandom_range(99);
    entry.data = 208'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    entry.data[31:0] = {13'($urandom_range(8191)), 10'd0, entry.row};
    entry.data[63:32] = random_price();
    entry.data[95:64] = random_size();
    entry.data[127:96] = random_price();
    entry.data[159:128] = random_size();
    if (mode == 4) begin
      entry.data[63:32] = 32'($urandom_range(12, 1));
      entry.data[95:64] = 32'($urandom_range(4, 1));
      entry.data[127:96] = 32'($urandom_range(12, 1));
      entry.data[159:128] = 32'($urandom_range(4, 1));
    end
    // deep ladders: delete the best level often, so deeper levels come up
    // to level 0 and show in the records
    if (mode == 5) begin
      if ($urandom_range(1)) begin
        entry.data[63:32] = bid_book[entry.row][0][31:0];
        entry.data[95:64] = 32'd0;
      end
      if ($urandom_range(1)) begin
        entry.data[127:96] = ask_book[entry.row][0][31:0];
        entry.data[159:128] = 32'd0;
      end
    end
    // ladder walk: clear a row, fill it level by level past full, empty it
    // from the best level, fill it from the front and empty it again
    if (mode == 6) begin
      int step;
      int k;
      step = walk_step[g] % (4 * LEVELS + 5);
      walk_step[g]++;
      entry.data[95:64] = 32'($urandom_range(4, 1));
      entry.data[159:128] = 32'($urandom_range(4, 1));
      if (step == 0) begin
        kind = 0;
      end
      else if (step <= LEVELS + 1) begin
        k = step - 1;
        entry.data[63:32] = 32'(1000 - k);
        entry.data[127:96] = 32'(2000 + k);
      end
      else if (step <= 2 * LEVELS + 2) begin
        k = step - LEVELS - 2;
        entry.data[63:32] = 32'(1000 - k);
        entry.data[95:64] = 32'd0;
        entry.data[127:96] = 32'(2000 + k);
        entry.data[159:128] = 32'd0;
      end
      else if (step <= 3 * LEVELS + 3) begin
        k = step - 2 * LEVELS - 3;
        entry.data[63:32] = 32'(500 + k);
        entry.data[127:96] = 32'(3000 - k);
      end
      else begin
        k = step - 3 * LEVELS - 4;
        entry.data[63:32] = 32'(500 + LEVELS - k);
        entry.data[95:64] = 32'd0;
        entry.data[127:96] = 32'(3000 - LEVELS + k);
        entry.data[159:128] = 32'd0;
      end
    end
    entry.clear = kind < 3;
    entry.marker = kind >= 3 && kind < 6;
    entry.sent = cycle;
    in_valid = 1'b1;
    in_row = entry.row;
    in_data = entry.data;
    in_clear = entry.clear;
    in_marker = entry.marker;
    credit[g]--;
    entries_sent++;
    sent[g].push_back(entry);
  endtask

  // the model applies an entry when its credit returns, that is when the
  // slice issues it, so a ladder clear can fall between queued entries
  task automatic apply_entry(int g);
    entry_t      entry;
    bit          bid_changed;
    bit          ask_changed;
    logic [63:0] bid_best;
    logic [63:0] ask_best;
    record_t     record;
    if (sent[g].size() == 0) begin
      $display("ERROR cycle %0d: credit from group %0d with no entry sent", cycle, g);
      errors++;
      return;
    end
    entry = sent[g].pop_front();
    record.sent = entry.sent;
    if (entry.clear) begin
      clears_sent++;
      for (int i = 0; i < LEVELS; i++) begin
        bid_book[entry.row][i] = 64'd0;
        ask_book[entry.row][i] = 64'd0;
      end
    end
    else if (entry.marker) begin
      record.marker = 1'b1;
      record.data = '0;
      expected[g].push_back(record);
    end
    else begin
      bid_best = apply_side(1'b0, entry.row, entry.data[63:32], entry.data[95:64], bid_changed);
      ask_best = apply_side(1'b1, entry.row, entry.data[127:96], entry.data[159:128], ask_changed);
      if (bid_changed || ask_changed) begin
        record.marker = 1'b0;
        record.data = {entry.data[207:160], ask_best, bid_best, entry.data[31:0]};
        expected[g].push_back(record);
      end
    end
  endtask

  // monitor and driver, both on the falling edge
  // A marker carries no data, so its group is taken from the slice's own
  // record select at the edge that loads the output register
  int record_group = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    record_group <= (u_dut.record_valid[1] === 1'b1) ? 1 : 0;
    if (u_dut.g_group[0].u_group.issue_valid_q && u_dut.g_group[0].u_group.issue_bypass_q) begin
      bypasses++;
    end
    if (u_dut.g_group[1].u_group.issue_valid_q && u_dut.g_group[1].u_group.issue_bypass_q) begin
      bypasses++;
    end
  end

  // monitor and driver, both on the falling edge
  always @(negedge clk) begin
    int g;
    int latency;
    record_t head;
    if (rst_n) begin
      if (clear_busy_seen && clear_busy === 1'b0) begin
        clear_books();
      end
      clear_busy_seen = clear_busy === 1'b1;
      for (int k = 0; k < 2; k++) begin
        if (in_credit[k] === 1'b1) begin
          apply_entry(k);
          credit[k]++;
          if (credit[k] > CREDITS) begin
            $display("ERROR cycle %0d: group %0d returned more than %0d credits", cycle, k, CREDITS);
            errors++;
          end
        end
      end
      if (u_dut.record_valid[0] === 1'b1 && u_dut.record_valid[1] === 1'b1) begin
        $display("ERROR cycle %0d: both groups send a record", cycle);
        errors++;
      end
      if (hold_history[1] === 1'b1 && in_credit !== 2'b00) begin
        $display("ERROR cycle %0d: issue while out_hold was high", cycle);
        errors++;
      end
      if ($isunknown({out_valid, in_credit, clear_busy})) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end
      if (out_valid === 1'b1) begin
        if (out_marker) begin
          g = record_group;
          markers_seen++;
        end
        else begin
          g = int'(out_data[8]);
          records_seen++;
        end
        if (expected[g].size() == 0) begin
          $display("ERROR cycle %0d: record %h (marker %0d) not expected", cycle, out_data, out_marker);
          errors++;
        end
        else begin
          head = expected[g].pop_front();
          latency = int'(cycle - head.sent);
          if (latency < min_latency) begin
            min_latency = latency;
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (head.marker != out_marker || (!head.marker && head.data !== out_data)) begin
            $display("ERROR cycle %0d: group %0d got marker %0d %h, expected marker %0d %h sent %0d", cycle, g, out_marker, out_data, head.marker, head.data, head.sent);
            errors++;
          end
        end
      end
    end

    in_valid = 1'b0;
    in_clear = 1'bx;
    in_marker = 1'bx;
    in_row = 'x;
    in_data = 'x;
    if (hold_rate > 0) begin
      out_hold = $urandom_range(99) < hold_rate;
    end
    else begin
      out_hold = 1'b0;
    end
    hold_history = {hold_history[0], out_hold};
    if (sending && $urandom_range(99) < rate) begin
      g = $urandom_range(1);
      if (credit[g] == 0) begin
        g = 1 - g;
      end
      if (credit[g] > 0) begin
        send_entry(g);
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    sending = 1'b0;
    guard = 0;
    while ((credit[0] != CREDITS || credit[1] != CREDITS || expected[0].size() != 0 || expected[1].size() != 0 || clear_busy !== 1'b0) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      $display("ERROR: drain timed out, credits %0d %0d, pending records %0d %0d", credit[0], credit[1], expected[0].size(), expected[1].size());
      errors++;
    end
    wait_cycles(8);
  endtask

  task automatic wait_clear_done(int limit, output int cycles);
    cycles = 0;
    while (clear_busy !== 1'b0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: clear_busy stuck high after %0d cycles", cycles);
      errors++;
    end
  endtask

  task automatic run_phase(string name, int new_mode, int new_rate, int new_hold, int length);
    int outputs_start;
    outputs_start = records_seen + markers_seen;
    mode = new_mode;
    rate = new_rate;
    hold_rate = new_hold;
    if (new_mode == 4) begin
      row_pick[0] = 0;
      row_pick[1] = 0;
    end
    else begin
      row_pick[0] = $urandom_range(255);
      row_pick[1] = $urandom_range(255) & ~1;
    end
    sending = 1'b1;
    wait_cycles(length);
    drain();
    $display("phase %s: %0d outputs", name, records_seen + markers_seen - outputs_start);
  endtask

  task automatic reset_slice(int length);
    @(negedge clk);
    rst_n = 1'b0;
    sending = 1'b0;
    repeat (length) @(negedge clk);
    expected[0].delete();
    expected[1].delete();
    sent[0].delete();
    sent[1].delete();
    credit[0] = CREDITS;
    credit[1] = CREDITS;
    clear_books();
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    credit[0] = CREDITS;
    credit[1] = CREDITS;
    clear_books();

    reset_slice(8);
    if (clear_busy !== 1'b1) begin
      $display("ERROR: clear_busy low after reset");
      errors++;
    end
    wait_clear_done(400, cycles);
    $display("clear after reset: %0d cycles", cycles);
    run_phase("row sweep after reset", 4, 100, 0, 600);

    run_phase("few rows", 0, 100, 0, 3000);
    run_phase("one row per group", 1, 100, 0, 1000);
    run_phase("two rows alternating", 2, 100, 0, 1000);
    run_phase("few rows with hold", 0, 100, 40, 3000);
    run_phase("deep ladders", 5, 100, 0, 3000);
    run_phase("ladder walk", 6, 100, 0, 400);
    run_phase("ladder walk, spaced", 6, 30, 0, 1000);
    run_phase("all rows", 3, 70, 10, 3000);
    run_phase("row sweep", 4, 100, 0, 600);

    // ladder clear in the middle of the run
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (clear_busy !== 1'b1) begin
      $display("ERROR: clear_busy low in the cycle after clear");
      errors++;
    end
    wait_clear_done(400, cycles);
    $display("ladder clear: %0d cycles", cycles);
    run_phase("row sweep after clear", 4, 100, 0, 600);
    run_phase("few rows after clear", 0, 100, 20, 3000);

    // reset in mid-traffic
    mode = 0;
    rate = 100;
    sending = 1'b1;
    wait_cycles(500);
    reset_slice(8);
    wait_clear_done(400, cycles);
    $display("clear after second reset: %0d cycles", cycles);
    run_phase("row sweep after second reset", 4, 100, 0, 600);
    run_phase("few rows after reset", 0, 100, 10, 3000);
    run_phase("slow traffic", 0, 10, 0, 2000);

    // ladder clear in mid-traffic, with entries waiting in the group queues
    mode = 1;
    rate = 100;
    hold_rate = 0;
    row_pick[0] = 0;
    row_pick[1] = 1;
    sending = 1'b1;
    wait_cycles(100);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    wait_clear_done(400, cycles);
    wait_cycles(100);
    drain();
    $display("ladder clear in traffic: %0d cycles", cycles);
    run_phase("row sweep after clear in traffic", 4, 100, 0, 600);

    $display("entries %0d, records %0d, markers %0d, row clears %0d, bypasses %0d, latency %0d to %0d",
             entries_sent, records_seen, markers_seen, clears_sent, bypasses, min_latency, max_latency);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
