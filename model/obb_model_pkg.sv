`timescale 1ns/1ps

package obb_model_pkg;

  localparam int LEVELS = 12;
  localparam int SLICES = 4;
  localparam int ROWS = 512;
  localparam int WAY_ENTRIES = 2048;
  localparam int STASH_ENTRIES = 8;
  localparam int MAX_MOVES = 500;
  localparam int MAX_SERIES = 8192;

  localparam bit [1:0] PLACE_WAY0 = 2'd0;
  localparam bit [1:0] PLACE_WAY1 = 2'd1;
  localparam bit [1:0] PLACE_STASH = 2'd2;
  localparam bit [1:0] PLACE_NONE = 2'd3;

  localparam bit BID = 1'b0;
  localparam bit ASK = 1'b1;

  // quote and record word, series_id in the low bits
  typedef struct packed {
    bit [47:0] timestamp;
    bit [31:0] ask_size;
    bit [31:0] ask_price;
    bit [31:0] bid_size;
    bit [31:0] bid_price;
    bit [31:0] series_id;
  } quote_t;

  typedef struct {
    bit [31:0] price [LEVELS];
    bit [31:0] size [LEVELS];
  } ladder_t;

  typedef struct {
    bit valid;
    bit [31:0] id;
    bit [1:0] slice;
    bit [8:0] row;
  } entry_t;

  typedef struct {
    bit [1:0] place;
    bit [2:0] stash;
    bit [31:0] id;
    bit valid;
    bit [1:0] slice;
    bit [8:0] row;
    bit clear_row;
    bit drain;
  } commit_t;

  typedef struct {
    quote_t record;
    longint accept_cycle;
    int stream;
    bit [1:0] slice;
    bit [8:0] row;
  } expect_t;

  // directory hash, nibble substitution
  localparam bit [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                     4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  // the scoreboard, one object per run
  class obb_model;

    // hardware state as the model sees it
    entry_t way_table [2][WAY_ENTRIES];
    entry_t stash_table [STASH_ENTRIES];
    ladder_t book [SLICES][ROWS][2];

    // software view of the directory, ahead of the commits still to run
    entry_t plan_way [2][WAY_ENTRIES];
    entry_t plan_stash [STASH_ENTRIES];
    commit_t plan_ops [$];

    // scoreboard
    expect_t expected [MAX_SERIES][$];
    int series_index [bit [31:0]];
    int series_count;
    int pending_total;
    longint quotes [2];
    longint misses [2];
    longint records [2];
    longint stalls [2];
    longint max_moves_seen;
    longint stash_used;

    // own generator, so that a run repeats in every simulator
    bit [63:0] random_state;

    function void seed_random(longint seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) begin
        random_state = 64'h1;
      end
    endfunction

    function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() % 32'(limit));
    endfunction

    // directory hash
    function bit [31:0] rotl32(bit [31:0] x, int amount);
      return (x << amount) | (x >> (32 - amount));
    endfunction

    function bit [31:0] mix(int way, bit [31:0] id);
      bit [31:0] keys [2][3];
      int rotate_a;
      int rotate_b;
      bit [31:0] x;
      keys[0] = '{32'h9E3779B9, 32'h7F4A7C15, 32'h3C6EF372};
      keys[1] = '{32'hA54FF53A, 32'h510E527F, 32'h9B05688C};
      rotate_a = (way == 0) ? 7 : 11;
      rotate_b = (way == 0) ? 19 : 23;
      x = id;
      for (int round = 0; round < 3; round++) begin
        x = x ^ keys[way][round];
        for (int n = 0; n < 8; n++) begin
          x[4*n +: 4] = SBOX[x[4*n +: 4]];
        end
        x = x ^ rotl32(x, rotate_a) ^ rotl32(x, rotate_b);
      end
      return x;
    endfunction

    function bit [10:0] way_index(int way, bit [31:0] id);
      bit [31:0] mixed;
      mixed = mix(way, id);
      return mixed[10:0];
    endfunction

    // published check values of mix_0 and mix_1
    function string check_mix();
      bit [31:0] ids [4] = '{32'h00000000, 32'h00000001, 32'h12345678, 32'hFFFFFFFF};
      bit [31:0] way0 [4] = '{32'h355F6021, 32'h39EE47C5, 32'h001E4E4A, 32'hC1C02381};
      bit [31:0] way1 [4] = '{32'hC4C5A18C, 32'h01A654C4, 32'h235032C4, 32'h916BE944};
      for (int i = 0; i < 4; i++) begin
        if (mix(0, ids[i]) != way0[i]) begin
          return $sformatf("mix_0(%08h) = %08h, expected %08h", ids[i], mix(0, ids[i]), way0[i]);
        end
        if (mix(1, ids[i]) != way1[i]) begin
          return $sformatf("mix_1(%08h) = %08h, expected %08h", ids[i], mix(1, ids[i]), way1[i]);
        end
      end
      return "";
    endfunction

    // book rules
    function bit better(bit side, bit [31:0] price, bit [31:0] level_price);
      if (level_price == 0) begin
        return 1'b1;
      end
      if (side == BID) begin
        return price > level_price;
      end
      return price < level_price;
    endfunction

    function ladder_t empty_ladder();
      ladder_t ladder;
      for (int i = 0; i < LEVELS; i++) begin
        ladder.price[i] = 0;
        ladder.size[i] = 0;
      end
      return ladder;
    endfunction

    function ladder_t apply_side(ladder_t ladder, bit side, bit [31:0] price, bit [31:0] size);
      int found;
      int position;
      if (price == 0) begin
        return ladder;
      end

      found = -1;
      for (int i = 0; i < LEVELS; i++) begin
        if (found < 0 && ladder.price[i] == price) begin
          found = i;
        end
      end

      if (found >= 0 && size == 0) begin
        for (int i = found; i < LEVELS - 1; i++) begin
          ladder.price[i] = ladder.price[i + 1];
          ladder.size[i] = ladder.size[i + 1];
        end
        ladder.price[LEVELS - 1] = 0;
        ladder.size[LEVELS - 1] = 0;
        return ladder;
      end
      if (found >= 0) begin
        ladder.size[found] = size;
        return ladder;
      end
      if (size == 0) begin
        return ladder;
      end

      position = -1;
      for (int i = 0; i < LEVELS; i++) begin
        if (position < 0 && better(side, price, ladder.price[i])) begin
          position = i;
        end
      end
      if (position < 0) begin
        return ladder;
      end
      for (int i = LEVELS - 1; i > position; i--) begin
        ladder.price[i] = ladder.price[i - 1];
        ladder.size[i] = ladder.size[i - 1];
      end
      ladder.price[position] = price;
      ladder.size[position] = size;
      return ladder;
    endfunction

    function string ladder_text(ladder_t ladder);
      string text;
      text = "";
      for (int i = 0; i < LEVELS; i++) begin
        if (ladder.price[i] != 0) begin
          text = {text, $sformatf(" %0dx%0d", ladder.price[i], ladder.size[i])};
        end
      end
      return text;
    endfunction

    function string expect_ladder(ladder_t ladder, string name, bit [31:0] prices [], bit [31:0] sizes []);
      for (int i = 0; i < LEVELS; i++) begin
        bit [31:0] price;
        bit [31:0] size;
        price = (i < prices.size()) ? prices[i] : 0;
        size = (i < sizes.size()) ? sizes[i] : 0;
        if (ladder.price[i] != price || ladder.size[i] != size) begin
          return $sformatf("book rule case %s: ladder%s", name, ladder_text(ladder));
        end
      end
      return "";
    endfunction

    // known answers of the book rules, written out from the rule table
    function string check_book_rules();
      ladder_t ladder;
      string message;
      bit [31:0] prices [];
      bit [31:0] sizes [];

      ladder = empty_ladder();
      ladder = apply_side(ladder, BID, 100, 5);
      ladder = apply_side(ladder, BID, 102, 3);
      ladder = apply_side(ladder, BID, 101, 7);
      prices = '{102, 101, 100};
      sizes = '{3, 7, 5};
      message = expect_ladder(ladder, "bid insert", prices, sizes);
      if (message != "") return message;

      ladder = apply_side(ladder, BID, 101, 9);
      ladder = apply_side(ladder, BID, 0, 4);
      sizes = '{3, 9, 5};
      message = expect_ladder(ladder, "size update", prices, sizes);
      if (message != "") return message;

      ladder = apply_side(ladder, BID, 102, 0);
      ladder = apply_side(ladder, BID, 150, 0);
      prices = '{101, 100};
      sizes = '{9, 5};
      message = expect_ladder(ladder, "delete", prices, sizes);
      if (message != "") return message;

      ladder = empty_ladder();
      for (int i = 0; i < LEVELS; i++) begin
        ladder = apply_side(ladder, BID, 32'(200 - i), 32'(i + 1));
      end
      ladder = apply_side(ladder, BID, 100, 8);
      ladder = apply_side(ladder, BID, 201, 2);
      prices = new[LEVELS];
      sizes = new[LEVELS];
      prices[0] = 201;
      sizes[0] = 2;
      for (int i = 1; i < LEVELS; i++) begin
        prices[i] = 32'(201 - i);
        sizes[i] = 32'(i);
      end
      message = expect_ladder(ladder, "full ladder", prices, sizes);
      if (message != "") return message;

      ladder = empty_ladder();
      ladder = apply_side(ladder, ASK, 200, 1);
      ladder = apply_side(ladder, ASK, 198, 2);
      ladder = apply_side(ladder, ASK, 199, 3);
      ladder = apply_side(ladder, ASK, 198, 0);
      prices = '{199, 200};
      sizes = '{3, 1};
      message = expect_ladder(ladder, "ask", prices, sizes);
      if (message != "") return message;

      ladder = empty_ladder();
      ladder = apply_side(ladder, ASK, 32'hFFFF_FFF0, 1);
      ladder = apply_side(ladder, ASK, 32'h0000_0010, 2);
      prices = '{32'h0000_0010, 32'hFFFF_FFF0};
      sizes = '{2, 1};
      return expect_ladder(ladder, "unsigned ask", prices, sizes);
    endfunction

    // state
    function void clear_books();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int row = 0; row < ROWS; row++) begin
          book[slice][row][BID] = empty_ladder();
          book[slice][row][ASK] = empty_ladder();
        end
      end
    endfunction

    function entry_t empty_entry();
      entry_t entry;
      entry.valid = 0;
      entry.id = 0;
      entry.slice = 0;
      entry.row = 0;
      return entry;
    endfunction

    function void clear_directory();
      for (int way = 0; way < 2; way++) begin
        for (int i = 0; i < WAY_ENTRIES; i++) begin
          way_table[way][i] = empty_entry();
          plan_way[way][i] = empty_entry();
        end
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        stash_table[k] = empty_entry();
        plan_stash[k] = empty_entry();
      end
      plan_ops.delete();
    endfunction

    function void flush_expected();
      for (int i = 0; i < MAX_SERIES; i++) begin
        expected[i].delete();
      end
      pending_total = 0;
    endfunction

    function void clear_counters();
      for (int s = 0; s < 2; s++) begin
        quotes[s] = 0;
        misses[s] = 0;
        records[s] = 0;
        stalls[s] = 0;
      end
    endfunction

    // everything a core reset clears
    function void core_reset();
      clear_books();
      clear_directory();
      flush_expected();
      clear_counters();
    endfunction

    function void init(longint seed);
      seed_random(seed);
      series_index.delete();
      series_count = 0;
      max_moves_seen = 0;
      stash_used = 0;
      core_reset();
    endfunction

    // directory lookup, way 0 then way 1 then the stash
    function bit lookup(bit [31:0] id, output bit [1:0] slice, output bit [8:0] row);
      entry_t entry;
      slice = 0;
      row = 0;
      for (int way = 0; way < 2; way++) begin
        entry = way_table[way][way_index(way, id)];
        if (entry.valid && entry.id == id) begin
          slice = entry.slice;
          row = entry.row;
          return 1'b1;
        end
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        if (stash_table[k].valid && stash_table[k].id == id) begin
          slice = stash_table[k].slice;
          row = stash_table[k].row;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // lookup as it will be once the commit has acted
    function bit lookup_after(bit [31:0] id, commit_t commit, output bit [1:0] slice, output bit [8:0] row);
      entry_t entry;
      entry_t written;
      written.valid = commit.valid;
      written.id = commit.id;
      written.slice = commit.slice;
      written.row = commit.row;
      slice = 0;
      row = 0;
      for (int way = 0; way < 2; way++) begin
        entry = way_table[way][way_index(way, id)];
        if (commit.place == 2'(way) && way_index(way, commit.id) == way_index(way, id)) begin
          entry = written;
        end
        if (entry.valid && entry.id == id) begin
          slice = entry.slice;
          row = entry.row;
          return 1'b1;
        end
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        entry = stash_table[k];
        if (commit.place == PLACE_STASH && commit.stash == 3'(k)) begin
          entry = written;
        end
        if (entry.valid && entry.id == id) begin
          slice = entry.slice;
          row = entry.row;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a quote whose outcome does not depend on when the commit acts
    function bit quote_safe(bit [31:0] id, bit pending, commit_t commit);
      bit hit_before;
      bit hit_after;
      bit [1:0] slice_before;
      bit [1:0] slice_after;
      bit [8:0] row_before;
      bit [8:0] row_after;
      if (!pending) begin
        return 1'b1;
      end
      hit_before = lookup(id, slice_before, row_before);
      hit_after = lookup_after(id, commit, slice_after, row_after);
      if (hit_before != hit_after) begin
        return 1'b0;
      end
      if (hit_before && (slice_before != slice_after || row_before != row_after)) begin
        return 1'b0;
      end
      if (hit_before && commit.clear_row && slice_before == commit.slice && row_before == commit.row) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // scoreboard
    function int index_of(bit [31:0] id);
      if (!series_index.exists(id)) begin
        if (series_count >= MAX_SERIES) begin
          $display("BENCH FAIL the model tracks more than %0d series", MAX_SERIES);
          $fatal(1, "model series table full");
        end
        series_index[id] = series_count;
        series_count++;
      end
      return series_index[id];
    endfunction

    function bit level0_differs(ladder_t old_ladder, ladder_t new_ladder);
      return old_ladder.price[0] != new_ladder.price[0] || old_ladder.size[0] != new_ladder.size[0];
    endfunction

    // one accepted quote; returns 1 when it should make a record
    function bit accept_quote(quote_t quote, int stream, longint cycle);
      bit [1:0] slice;
      bit [8:0] row;
      ladder_t bid_before;
      ladder_t ask_before;
      expect_t entry;

      quotes[stream]++;
      if (!lookup(quote.series_id, slice, row)) begin
        misses[stream]++;
        return 1'b0;
      end

      bid_before = book[slice][row][BID];
      ask_before = book[slice][row][ASK];
      book[slice][row][BID] = apply_side(bid_before, BID, quote.bid_price, quote.bid_size);
      book[slice][row][ASK] = apply_side(ask_before, ASK, quote.ask_price, quote.ask_size);
      if (!level0_differs(bid_before, book[slice][row][BID]) && !level0_differs(ask_before, book[slice][row][ASK])) begin
        return 1'b0;
      end

      entry.record.series_id = quote.series_id;
      entry.record.bid_price = book[slice][row][BID].price[0];
      entry.record.bid_size = book[slice][row][BID].size[0];
      entry.record.ask_price = book[slice][row][ASK].price[0];
      entry.record.ask_size = book[slice][row][ASK].size[0];
      entry.record.timestamp = quote.timestamp;
      entry.accept_cycle = cycle;
      entry.stream = stream;
      entry.slice = slice;
      entry.row = row;
      expected[index_of(quote.series_id)].push_back(entry);
      pending_total++;
      return 1'b1;
    endfunction

    // one record seen on tob; returns "" when it is the next one of its series
    function string check_record(quote_t record, int stream, output expect_t matched);
      int index;
      matched.record = '0;
      matched.accept_cycle = 0;
      matched.stream = 0;
      matched.slice = 0;
      matched.row = 0;
      records[stream]++;
      if (!series_index.exists(record.series_id)) begin
        return $sformatf("record of series %08h, which was never quoted", record.series_id);
      end
      index = series_index[record.series_id];
      if (expected[index].size() == 0) begin
        return $sformatf("record of series %08h, none expected: %s", record.series_id, record_text(record));
      end
      if (expected[index][0].record != record) begin
        return $sformatf("series %08h record %s, expected %s", record.series_id, record_text(record),
                         record_text(expected[index][0].record));
      end
      matched = expected[index].pop_front();
      pending_total--;
      return "";
    endfunction

    function string record_text(quote_t record);
      return $sformatf("bid %0dx%0d ask %0dx%0d ts %012h", record.bid_price, record.bid_size,
                       record.ask_price, record.ask_size, record.timestamp);
    endfunction

    // records still owed by quotes accepted before a cycle, on one slice's group
    function int outstanding_before(bit [1:0] slice, bit group, longint cycle);
      int count;
      count = 0;
      for (int i = 0; i < series_count; i++) begin
        for (int j = 0; j < expected[i].size(); j++) begin
          if (expected[i][j].slice == slice && expected[i][j].row[8] == group && expected[i][j].accept_cycle < cycle) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function string first_pending();
      for (int i = 0; i < series_count; i++) begin
        if (expected[i].size() != 0) begin
          return $sformatf("series %08h slice %0d row %0d accepted at cycle %0d: %s", expected[i][0].record.series_id,
                           expected[i][0].slice, expected[i][0].row, expected[i][0].accept_cycle,
                           record_text(expected[i][0].record));
        end
      end
      return "";
    endfunction

    // a commit acted in the core
    function void apply_commit(commit_t commit);
      entry_t entry;
      entry.valid = commit.valid;
      entry.id = commit.id;
      entry.slice = commit.slice;
      entry.row = commit.row;
      if (commit.place == PLACE_WAY0 || commit.place == PLACE_WAY1) begin
        way_table[commit.place][way_index(int'(commit.place), commit.id)] = entry;
      end
      if (commit.place == PLACE_STASH) begin
        stash_table[commit.stash] = entry;
      end
      if (commit.clear_row) begin
        book[commit.slice][commit.row][BID] = empty_ladder();
        book[commit.slice][commit.row][ASK] = empty_ladder();
      end
    endfunction

    function commit_t make_commit(bit [1:0] place, bit [2:0] stash, bit [31:0] id, bit valid,
                                            bit [1:0] slice, bit [8:0] row, bit clear_row, bit drain);
      commit_t commit;
      commit.place = place;
      commit.stash = stash;
      commit.id = id;
      commit.valid = valid;
      commit.slice = slice;
      commit.row = row;
      commit.clear_row = clear_row;
      commit.drain = drain;
      return commit;
    endfunction

    // placement: a free way, else up to 500 alternating moves, else the stash
    function bit plan_find(bit [31:0] id, output bit [1:0] place, output bit [2:0] stash);
      place = PLACE_NONE;
      stash = 0;
      for (int way = 0; way < 2; way++) begin
        if (plan_way[way][way_index(way, id)].valid && plan_way[way][way_index(way, id)].id == id) begin
          place = 2'(way);
          return 1'b1;
        end
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        if (plan_stash[k].valid && plan_stash[k].id == id) begin
          place = PLACE_STASH;
          stash = 3'(k);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // appends the commits of one placement to plan_ops; 0 when no place is left
    function bit plan_place(bit [31:0] id, bit [1:0] slice, bit [8:0] row, bit clear_row);
      entry_t current;
      entry_t victim;
      commit_t moves [$];
      int way;
      int index;
      bit placed;
      int first_op;

      first_op = plan_ops.size();
      current.valid = 1;
      current.id = id;
      current.slice = slice;
      current.row = row;

      for (way = 0; way < 2; way++) begin
        index = way_index(way, id);
        if (!plan_way[way][index].valid) begin
          plan_way[way][index] = current;
          plan_ops.push_back(make_commit(2'(way), 0, id, 1, slice, row, clear_row, 0));
          return 1'b1;
        end
      end

      placed = 0;
      way = 0;
      for (int move = 0; move < MAX_MOVES && !placed; move++) begin
        index = way_index(way, current.id);
        victim = plan_way[way][index];
        plan_way[way][index] = current;
        moves.push_back(make_commit(2'(way), 0, current.id, 1, current.slice, current.row, 0, 0));
        if (move + 1 > max_moves_seen) begin
          max_moves_seen = move + 1;
        end
        if (!victim.valid) begin
          placed = 1;
        end
        current = victim;
        way = 1 - way;
      end

      if (!placed) begin
        for (int k = 0; k < STASH_ENTRIES && !placed; k++) begin
          if (!plan_stash[k].valid) begin
            plan_stash[k] = current;
            moves.push_back(make_commit(PLACE_STASH, 3'(k), current.id, 1, current.slice, current.row, 0, 0));
            stash_used++;
            placed = 1;
          end
        end
      end
      if (!placed) begin
        return 1'b0;
      end

      // last move first, so that every series keeps a place while it moves; a slot
      // taken twice in one chain is written once, with its final occupant
      for (int i = moves.size() - 1; i >= 0; i--) begin
        bit later;
        later = 0;
        for (int j = i + 1; j < moves.size(); j++) begin
          if (moves[j].place == moves[i].place && moves[j].stash == moves[i].stash
              && (moves[i].place == PLACE_STASH || way_index(int'(moves[i].place), moves[j].id)
                  == way_index(int'(moves[i].place), moves[i].id))) begin
            later = 1;
          end
        end
        if (!later) begin
          plan_ops.push_back(moves[i]);
        end
      end
      for (int i = first_op; i < plan_ops.size(); i++) begin
        if (plan_ops[i].id == id) begin
          plan_ops[i].clear_row = clear_row;
        end
      end
      return 1'b1;
    endfunction

    // invalidates a series' place, with a drain marker to its old row
    function bit plan_remove(bit [31:0] id, bit drain);
      bit [1:0] place;
      bit [2:0] stash;
      entry_t entry;
      if (!plan_find(id, place, stash)) begin
        return 1'b0;
      end
      if (place == PLACE_STASH) begin
        entry = plan_stash[stash];
        plan_stash[stash] = empty_entry();
      end else begin
        entry = plan_way[place][way_index(int'(place), id)];
        plan_way[place][way_index(int'(place), id)] = empty_entry();
      end
      plan_ops.push_back(make_commit(place, stash, id, 0, entry.slice, entry.row, 0, drain));
      return 1'b1;
    endfunction

  endclass

endpackage
