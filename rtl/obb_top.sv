module obb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  output logic         axi_clk_out,
  input  logic         qin0_valid,
  output logic         qin0_ready,
  input  logic [207:0] qin0_data,
  input  logic         qin1_valid,
  output logic         qin1_ready,
  input  logic [207:0] qin1_data,
  output logic         tob0_valid,
  output logic [207:0] tob0_data,
  output logic         tob1_valid,
  output logic [207:0] tob1_data,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  // the top's own chains 32 to 35 are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // queue sizes
  localparam int STEER_DEPTH = 8;
  localparam int CREDITS = 6;
  localparam int MERGE_DEPTH = 12;

  // still to arrive after a hold: one issue per hold stage, two per group in flight, output register, station
  localparam int HOLD_RESERVE = 3 + 4 + 1 + 1;

  // clocks and resets
  logic axi_clk;
  logic axi_phase;
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic core_rst_axi;
  logic core_rst_n_q;

  obb_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .core_rst_n_sync(core_rst_n_sync),
    .axi_rst_n_sync(axi_rst_n_sync),
    .core_rst_axi(core_rst_axi)
  );

  assign axi_clk_out = axi_clk;

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n_sync;
  end

  // The RTL's assertions judge invariants that a random start state breaks before the reset has
  // acted, so they wait until the raw reset and its synchronized copy have both been seen released.
  logic checks_on;

  assign checks_on = rst_n & core_rst_n_q;

  // AXI slave and counters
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
  logic        status_sweep_busy;
  logic        status_clear_busy;
  logic        status_cmd_busy;
  logic        status_drained;
  logic [31:0] count_quotes0;
  logic [31:0] count_quotes1;
  logic [31:0] count_misses0;
  logic [31:0] count_misses1;
  logic [31:0] count_records0;
  logic [31:0] count_records1;
  logic [31:0] count_stalls0;
  logic [31:0] count_stalls1;

  obb_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n_sync),
    .core_rst_axi(core_rst_axi),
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
    .count_quotes0(count_quotes0),
    .count_quotes1(count_quotes1),
    .count_misses0(count_misses0),
    .count_misses1(count_misses1),
    .count_records0(count_records0),
    .count_records1(count_records1),
    .count_stalls0(count_stalls0),
    .count_stalls1(count_stalls1)
  );

  logic [1:0] quote_accepted;
  logic [1:0] quote_missed;
  logic [1:0] record_sent;
  logic [1:0] stall;

  assign quote_accepted = {qin1_valid & qin1_ready, qin0_valid & qin0_ready};
  assign stall = {qin1_valid & ~qin1_ready, qin0_valid & ~qin0_ready} & {2{core_rst_n_sync}};

  obb_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .quote_accepted(quote_accepted),
    .quote_missed(quote_missed),
    .record_sent(record_sent),
    .stall(stall),
    .count_quotes0(count_quotes0),
    .count_quotes1(count_quotes1),
    .count_misses0(count_misses0),
    .count_misses1(count_misses1),
    .count_records0(count_records0),
    .count_records1(count_records1),
    .count_stalls0(count_stalls0),
    .count_stalls1(count_stalls1)
  );

  // ingress
  logic         qin_ready;
  logic         accept;
  logic         open_next;
  logic         advance;
  logic         head_valid;
  logic [1:0]   head_quote_valid;
  logic [207:0] head_data0;
  logic [207:0] head_data1;
  logic [1:0]   ingress_occupancy;

  // The first round of both ways' hash is formed from the ports and kept with the quote, since all
  // three rounds do not fit in front of the directory address with the wire up the spine.
  logic [1:0][1:0][31:0] first_round;
  logic [1:0][1:0][31:0] head_first_round;

  for (genvar way = 0; way < 2; way++) begin : g_first_round
    obb_mix #(.WAY(way), .FIRST(0), .COUNT(1)) u_stream0 (
      .id(qin0_data[31:0]),
      .mix(first_round[0][way])
    );

    obb_mix #(.WAY(way), .FIRST(0), .COUNT(1)) u_stream1 (
      .id(qin1_data[31:0]),
      .mix(first_round[1][way])
    );
  end

  obb_ingress #(
    .WIDTH(272)
  ) u_ingress (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .core_rst_n_sync(core_rst_n_sync),
    .open_next(open_next),
    .qin0_valid(qin0_valid),
    .qin0_data({first_round[0], qin0_data}),
    .qin1_valid(qin1_valid),
    .qin1_data({first_round[1], qin1_data}),
    .qin_ready(qin_ready),
    .accept(accept),
    .pop(advance),
    .head_valid(head_valid),
    .head_quote_valid(head_quote_valid),
    .head_data0({head_first_round[0], head_data0}),
    .head_data1({head_first_round[1], head_data1}),
    .occupancy(ingress_occupancy),
    .checks_on(checks_on)
  );

  assign qin0_ready = qin_ready;
  assign qin1_ready = qin_ready;

  // directory control
  logic [1:0]       result_valid;
  logic [1:0][1:0]  result_slice;
  logic [1:0][8:0]  result_row;
  logic [207:0]     result_data0;
  logic [207:0]     result_data1;
  logic [3:0][3:0]  steer_occupancy;
  logic [3:0]       steer_idle;
  logic [3:0]       clear_busy;
  logic [1:0]       marker_left;
  logic [1:0]       write_enable;
  logic [10:0]      write_index;
  logic [38:0]      write_word;
  logic             stash_write;
  logic [2:0]       stash_slot;
  logic             stash_entry_valid;
  logic [31:0]      stash_entry_id;
  logic [1:0]       stash_entry_slice;
  logic [8:0]       stash_entry_row;
  logic [1:0]       commit_lane_valid;
  logic [1:0]       commit_lane_clear;
  logic [1:0]       commit_lane_marker;
  logic [1:0]       commit_lane_slice;
  logic [8:0]       commit_lane_row;
  logic             slice_clear;

  obb_directory_control #(
    .STEER_DEPTH(STEER_DEPTH)
  ) u_directory_control (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .axi_phase(axi_phase),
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
    .head_valid(head_valid),
    .head_quote_valid(head_quote_valid),
    .accept(accept),
    .ingress_occupancy(ingress_occupancy),
    .open_next(open_next),
    .advance(advance),
    .result_valid(result_valid),
    .result_slice(result_slice),
    .steer_occupancy(steer_occupancy),
    .steer_idle(steer_idle),
    .clear_busy(clear_busy),
    .marker_left(marker_left),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_word(write_word),
    .stash_write(stash_write),
    .stash_slot(stash_slot),
    .stash_entry_valid(stash_entry_valid),
    .stash_entry_id(stash_entry_id),
    .stash_entry_slice(stash_entry_slice),
    .stash_entry_row(stash_entry_row),
    .lane_valid(commit_lane_valid),
    .lane_clear(commit_lane_clear),
    .lane_marker(commit_lane_marker),
    .lane_slice(commit_lane_slice),
    .lane_row(commit_lane_row),
    .slice_clear(slice_clear),
    .checks_on(checks_on)
  );

  // directory copies, one per stream
  obb_lookup u_lookup0 (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .lookup_enable(advance & head_quote_valid[0]),
    .lookup_data(head_data0),
    .lookup_first_round(head_first_round[0]),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_word(write_word),
    .stash_write(stash_write),
    .stash_slot(stash_slot),
    .stash_entry_valid(stash_entry_valid),
    .stash_entry_id(stash_entry_id),
    .stash_entry_slice(stash_entry_slice),
    .stash_entry_row(stash_entry_row),
    .result_valid(result_valid[0]),
    .result_slice(result_slice[0]),
    .result_row(result_row[0]),
    .result_data(result_data0),
    .missed(quote_missed[0]),
    .checks_on(checks_on)
  );

  obb_lookup u_lookup1 (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .lookup_enable(advance & head_quote_valid[1]),
    .lookup_data(head_data1),
    .lookup_first_round(head_first_round[1]),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_word(write_word),
    .stash_write(stash_write),
    .stash_slot(stash_slot),
    .stash_entry_valid(stash_entry_valid),
    .stash_entry_id(stash_entry_id),
    .stash_entry_slice(stash_entry_slice),
    .stash_entry_row(stash_entry_row),
    .result_valid(result_valid[1]),
    .result_slice(result_slice[1]),
    .result_row(result_row[1]),
    .result_data(result_data1),
    .missed(quote_missed[1]),
    .checks_on(checks_on)
  );

  // stage 3 slots, a commit's lane entries or the looked-up quotes
  logic [1:0]      slot_valid;
  logic [1:0]      slot_clear;
  logic [1:0]      slot_marker;
  logic [1:0][1:0] slot_slice;
  logic [1:0][8:0] slot_row;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign slot_valid[k] = result_valid[k] | commit_lane_valid[k];
    assign slot_clear[k] = commit_lane_valid[k] & commit_lane_clear[k];
    assign slot_marker[k] = commit_lane_valid[k] & commit_lane_marker[k];
    assign slot_slice[k] = commit_lane_valid[k] ? commit_lane_slice : result_slice[k];
    assign slot_row[k] = commit_lane_valid[k] ? commit_lane_row : result_row[k];
  end

  // steer queues and lane registers
  logic [3:0]        lane_valid;
  logic [3:0]        lane_clear;
  logic [3:0]        lane_marker;
  logic [3:0][8:0]   lane_row;
  logic [3:0][207:0] lane_data;
  logic [3:0][1:0]   in_credit;

  for (genvar s = 0; s < 4; s++) begin : g_steer
    obb_steer_queue #(
      .DEPTH(STEER_DEPTH),
      .CREDITS(CREDITS)
    ) u_steer_queue (
      .clk(clk),
      .rst_n(core_rst_n_q),
      .first_valid(slot_valid[0] && slot_slice[0] == 2'(s)),
      .first_clear(slot_clear[0]),
      .first_marker(slot_marker[0]),
      .first_row(slot_row[0]),
      .first_data(result_data0),
      .second_valid(slot_valid[1] && slot_slice[1] == 2'(s)),
      .second_clear(slot_clear[1]),
      .second_marker(slot_marker[1]),
      .second_row(slot_row[1]),
      .second_data(result_data1),
      .credit_return(in_credit[s]),
      .lane_valid(lane_valid[s]),
      .lane_clear(lane_clear[s]),
      .lane_marker(lane_marker[s]),
      .lane_row(lane_row[s]),
      .lane_data(lane_data[s]),
      .occupancy(steer_occupancy[s]),
      .idle(steer_idle[s]),
      .checks_on(checks_on)
    );
  end

  // merge
  logic [3:0]        record_valid;
  logic [3:0]        record_marker;
  logic [3:0][207:0] record_data;
  logic [3:0]        out_hold;

  obb_merge #(
    .DEPTH(MERGE_DEPTH),
    .HOLD_RESERVE(HOLD_RESERVE)
  ) u_merge (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .record_valid(record_valid),
    .record_marker(record_marker),
    .record_data(record_data),
    .out_hold(out_hold),
    .tob0_valid(tob0_valid),
    .tob0_data(tob0_data),
    .tob1_valid(tob1_valid),
    .tob1_data(tob1_data),
    .record_sent(record_sent),
    .marker_left(marker_left),
    .checks_on(checks_on)
  );

  // south slices
  logic [3:0][7:0] slice_scan_out;

  // A south slice's record pins lie up to 190 um from the merge register, too far for the merge's
  // own logic in the same cycle, so its records are registered in the spine beside the slice first.
  logic [1:0]        south_out_valid;
  logic [1:0]        south_out_marker;
  logic [1:0][207:0] south_out_data;

  for (genvar s = 0; s < 2; s++) begin : g_south_station
    obb_record_station u_record_station (
      .clk(clk),
      .rst_n(core_rst_n_q),
      .slice_out_valid(south_out_valid[s]),
      .slice_out_marker(south_out_marker[s]),
      .slice_out_data(south_out_data[s]),
      .top_out_valid(record_valid[s]),
      .top_out_marker(record_marker[s]),
      .top_out_data(record_data[s])
    );
  end

  obb_slice u_slice_sw (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .in_valid(lane_valid[0]),
    .in_clear(lane_clear[0]),
    .in_marker(lane_marker[0]),
    .in_row(lane_row[0]),
    .in_data(lane_data[0]),
    .in_credit(in_credit[0]),
    .out_valid(south_out_valid[0]),
    .out_marker(south_out_marker[0]),
    .out_data(south_out_data[0]),
    .out_hold(out_hold[0]),
    .clear(slice_clear),
    .clear_busy(clear_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(slice_scan_out[0])
  );

  obb_slice u_slice_se (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .in_valid(lane_valid[1]),
    .in_clear(lane_clear[1]),
    .in_marker(lane_marker[1]),
    .in_row(lane_row[1]),
    .in_data(lane_data[1]),
    .in_credit(in_credit[1]),
    .out_valid(south_out_valid[1]),
    .out_marker(south_out_marker[1]),
    .out_data(south_out_data[1]),
    .out_hold(out_hold[1]),
    .clear(slice_clear),
    .clear_busy(clear_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(slice_scan_out[1])
  );

  // north slices behind their spine stations
  logic         nw_rst_n;
  logic         nw_in_valid;
  logic         nw_in_clear;
  logic         nw_in_marker;
  logic [8:0]   nw_in_row;
  logic [207:0] nw_in_data;
  logic [1:0]   nw_in_credit;
  logic         nw_out_valid;
  logic         nw_out_marker;
  logic [207:0] nw_out_data;
  logic         nw_out_hold;
  logic         nw_clear;
  logic         nw_clear_busy;

  obb_spine_station u_station_nw (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .top_in_valid(lane_valid[2]),
    .top_in_clear(lane_clear[2]),
    .top_in_marker(lane_marker[2]),
    .top_in_row(lane_row[2]),
    .top_in_data(lane_data[2]),
    .top_out_hold(out_hold[2]),
    .top_clear(slice_clear),
    .top_in_credit(in_credit[2]),
    .top_out_valid(record_valid[2]),
    .top_out_marker(record_marker[2]),
    .top_out_data(record_data[2]),
    .top_clear_busy(clear_busy[2]),
    .slice_rst_n(nw_rst_n),
    .slice_in_valid(nw_in_valid),
    .slice_in_clear(nw_in_clear),
    .slice_in_marker(nw_in_marker),
    .slice_in_row(nw_in_row),
    .slice_in_data(nw_in_data),
    .slice_out_hold(nw_out_hold),
    .slice_clear(nw_clear),
    .slice_in_credit(nw_in_credit),
    .slice_out_valid(nw_out_valid),
    .slice_out_marker(nw_out_marker),
    .slice_out_data(nw_out_data),
    .slice_clear_busy(nw_clear_busy)
  );

  obb_slice u_slice_nw (
    .clk(clk),
    .rst_n(nw_rst_n),
    .in_valid(nw_in_valid),
    .in_clear(nw_in_clear),
    .in_marker(nw_in_marker),
    .in_row(nw_in_row),
    .in_data(nw_in_data),
    .in_credit(nw_in_credit),
    .out_valid(nw_out_valid),
    .out_marker(nw_out_marker),
    .out_data(nw_out_data),
    .out_hold(nw_out_hold),
    .clear(nw_clear),
    .clear_busy(nw_clear_busy),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(slice_scan_out[2])
  );

  logic         ne_rst_n;
  logic         ne_in_valid;
  logic         ne_in_clear;
  logic         ne_in_marker;
  logic [8:0]   ne_in_row;
  logic [207:0] ne_in_data;
  logic [1:0]   ne_in_credit;
  logic         ne_out_valid;
  logic         ne_out_marker;
  logic [207:0] ne_out_data;
  logic         ne_out_hold;
  logic         ne_clear;
  logic         ne_clear_busy;

  obb_spine_station u_station_ne (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .top_in_valid(lane_valid[3]),
    .top_in_clear(lane_clear[3]),
    .top_in_marker(lane_marker[3]),
    .top_in_row(lane_row[3]),
    .top_in_data(lane_data[3]),
    .top_out_hold(out_hold[3]),
    .top_clear(slice_clear),
    .top_in_credit(in_credit[3]),
    .top_out_valid(record_valid[3]),
    .top_out_marker(record_marker[3]),
    .top_out_data(record_data[3]),
    .top_clear_busy(clear_busy[3]),
    .slice_rst_n(ne_rst_n),
    .slice_in_valid(ne_in_valid),
    .slice_in_clear(ne_in_clear),
    .slice_in_marker(ne_in_marker),
    .slice_in_row(ne_in_row),
    .slice_in_data(ne_in_data),
    .slice_out_hold(ne_out_hold),
    .slice_clear(ne_clear),
    .slice_in_credit(ne_in_credit),
    .slice_out_valid(ne_out_valid),
    .slice_out_marker(ne_out_marker),
    .slice_out_data(ne_out_data),
    .slice_clear_busy(ne_clear_busy)
  );

  obb_slice u_slice_ne (
    .clk(clk),
    .rst_n(ne_rst_n),
    .in_valid(ne_in_valid),
    .in_clear(ne_in_clear),
    .in_marker(ne_in_marker),
    .in_row(ne_in_row),
    .in_data(ne_in_data),
    .in_credit(ne_in_credit),
    .out_valid(ne_out_valid),
    .out_marker(ne_out_marker),
    .out_data(ne_out_data),
    .out_hold(ne_out_hold),
    .clear(ne_clear),
    .clear_busy(ne_clear_busy),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(slice_scan_out[3])
  );

  // scan chains are stitched by the layout flow
  assign scan_out = {4'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
