module obb_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_axi,

  // address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        cmd_valid,
  output logic        cmd_book_clear,
  output logic [31:0] cmd_id,
  output logic        cmd_entry_valid,
  output logic [1:0]  cmd_slice,
  output logic [8:0]  cmd_row,
  output logic [1:0]  cmd_place,
  output logic [2:0]  cmd_stash,
  output logic        cmd_clear_row,
  output logic        cmd_drain,
  input  logic        cmd_take,

  input  logic        status_sweep_busy,
  input  logic        status_clear_busy,
  input  logic        status_cmd_busy,
  input  logic        status_drained,
  input  logic [31:0] count_quotes0,
  input  logic [31:0] count_quotes1,
  input  logic [31:0] count_misses0,
  input  logic [31:0] count_misses1,
  input  logic [31:0] count_records0,
  input  logic [31:0] count_records1,
  input  logic [31:0] count_stalls0,
  input  logic [31:0] count_stalls1
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] INDEX_DIR_ID = 10'h000;
  localparam logic [9:0] INDEX_DIR_ENTRY = 10'h001;
  localparam logic [9:0] INDEX_DIR_COMMIT = 10'h002;
  localparam logic [9:0] INDEX_BOOK_CLEAR = 10'h003;
  localparam logic [9:0] INDEX_STATUS = 10'h004;

  // handshakes
  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;
  logic accept_gate;
  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  // Readies and valids are registers with no asynchronous gate, because the master shares aresetn.
  // The AXI reset clears them at its first axi_clk edge, which wins over any acceptance there.
  // The readies are also gated by the registered core reset, so nothing is taken while the core resets.
  assign accept_gate = ~core_rst_axi;
  assign s_axi_awready = awready & accept_gate;
  assign s_axi_wready = wready & accept_gate;
  assign s_axi_arready = arready & accept_gate;
  assign s_axi_bvalid = bvalid;
  assign s_axi_rvalid = rvalid;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // write address and data holding
  logic       aw_full;
  logic [9:0] aw_index;
  logic       w_full;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic       write_go;

  assign write_go = aw_full & w_full;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      aw_index <= '0;
    end else if (aw_accept) begin
      aw_full <= 1'b1;
      aw_index <= s_axi_awaddr[11:2];
    end else if (write_go) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      w_full <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
    end else if (w_accept) begin
      w_full <= 1'b1;
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end else if (write_go) begin
      w_full <= 1'b0;
    end
  end

  // write decode
  logic [31:0] strobe_mask;
  logic [31:0] masked_data;
  logic        write_dir_id;
  logic        write_dir_entry;
  logic        write_commit;
  logic        write_clear;
  logic        write_read_only;
  logic        write_mapped;

  assign strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign masked_data = w_data & strobe_mask;

  assign write_dir_id = aw_index == INDEX_DIR_ID;
  assign write_dir_entry = aw_index == INDEX_DIR_ENTRY;
  assign write_commit = (aw_index == INDEX_DIR_COMMIT) & w_strb[0];
  assign write_clear = (aw_index == INDEX_BOOK_CLEAR) & w_strb[0] & w_data[0];
  assign write_read_only = (aw_index == INDEX_STATUS) | (aw_index[9:3] == 7'd1);
  assign write_mapped = (aw_index[9:2] == 8'd0) | write_read_only;

  // directory registers
  logic [31:0] dir_id;
  logic [11:0] dir_entry;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      dir_id <= '0;
    end else if (write_go & write_dir_id) begin
      dir_id <= (dir_id & ~strobe_mask) | masked_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      dir_entry <= '0;
    end else if (write_go & write_dir_entry) begin
      dir_entry <= (dir_entry & ~strobe_mask[11:0]) | masked_data[11:0];
    end
  end

  // waiting command
  logic command_start;
  logic command_drop;
  logic command_done;

  assign command_start = write_go & (write_commit | write_clear);
  assign command_drop = cmd_valid & core_rst_axi;
  assign command_done = cmd_valid & cmd_take;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (command_start) begin
      cmd_valid <= 1'b1;
    end else if (command_drop | command_done) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_book_clear <= 1'b0;
      cmd_id <= '0;
      cmd_entry_valid <= 1'b0;
      cmd_slice <= '0;
      cmd_row <= '0;
      cmd_place <= '0;
      cmd_stash <= '0;
      cmd_clear_row <= 1'b0;
      cmd_drain <= 1'b0;
    end else if (command_start) begin
      cmd_book_clear <= write_clear;
      cmd_id <= dir_id;
      cmd_entry_valid <= dir_entry[0];
      cmd_slice <= dir_entry[2:1];
      cmd_row <= dir_entry[11:3];
      cmd_place <= masked_data[1:0];
      cmd_stash <= masked_data[6:4];
      cmd_clear_row <= masked_data[8];
      cmd_drain <= masked_data[9];
    end
  end

  // write response
  logic [1:0] bresp;
  logic       bvalid_next;

  always_comb begin
    bvalid_next = bvalid & ~s_axi_bready;
    if (command_drop | command_done) begin
      bvalid_next = 1'b1;
    end else if (write_go & ~command_start) begin
      bvalid_next = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      bvalid <= bvalid_next;
      if (command_drop) begin
        bresp <= RESP_SLVERR;
      end else if (command_done) begin
        bresp <= RESP_OKAY;
      end else if (write_go & ~command_start) begin
        bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign s_axi_bresp = bresp;

  // write readies
  // One write at a time, from address to response, including a command that
  // waits for the core.
  logic write_idle_next;
  logic aw_full_next;
  logic w_full_next;

  assign aw_full_next = aw_accept | (aw_full & ~write_go);
  assign w_full_next = w_accept | (w_full & ~write_go);
  assign write_idle_next = ~bvalid_next & ~(command_start | (cmd_valid & ~command_drop & ~command_done));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      awready <= ~aw_full_next & write_idle_next;
      wready <= ~w_full_next & write_idle_next;
    end
  end

  // read address
  logic       ar_full;
  logic [9:0] ar_index;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_full <= 1'b0;
      ar_index <= '0;
    end else if (ar_accept) begin
      ar_full <= 1'b1;
      ar_index <= s_axi_araddr[11:2];
    end else begin
      ar_full <= 1'b0;
    end
  end

  // read data
  // STATUS and the counters come straight from core_clk registers. Both clocks
  // share their rising edges, so these are single-cycle timed paths.
  logic [31:0] read_value;
  logic        read_mapped;
  logic [4:0]  status;

  assign status = {core_rst_axi, status_drained, cmd_valid | status_cmd_busy, status_clear_busy, status_sweep_busy};

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (ar_index)
      10'h000: read_value = dir_id;
      10'h001: read_value = {20'd0, dir_entry};
      10'h002: read_value = '0;
      10'h003: read_value = '0;
      10'h004: read_value = {27'd0, status};
      10'h008: read_value = count_quotes0;
      10'h009: read_value = count_quotes1;
      10'h00A: read_value = count_misses0;
      10'h00B: read_value = count_misses1;
      10'h00C: read_value = count_records0;
      10'h00D: read_value = count_records1;
      10'h00E: read_value = count_stalls0;
      10'h00F: read_value = count_stalls1;
      default: read_mapped = 1'b0;
    endcase
  end

  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid_next;

  assign rvalid_next = ar_full | (rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else begin
      rvalid <= rvalid_next;
      if (ar_full) begin
        rdata <= read_value;
        rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign s_axi_rdata = rdata;
  assign s_axi_rresp = rresp;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready <= 1'b0;
    end else begin
      arready <= ~ar_accept & ~rvalid_next;
    end
  end

endmodule
