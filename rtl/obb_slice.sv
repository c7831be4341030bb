module obb_slice #(
  parameter int LEVELS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_clear,
  input  logic         in_marker,
  input  logic [8:0]   in_row,
  input  logic [207:0] in_data,
  output logic [1:0]   in_credit,
  output logic         out_valid,
  output logic         out_marker,
  output logic [207:0] out_data,
  input  logic         out_hold,
  input  logic         clear,
  output logic         clear_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         reset_q;
  logic         in_valid_q;
  logic         in_clear_q;
  logic         in_marker_q;
  logic [8:0]   in_row_q;
  logic [207:0] in_data_q;
  logic         hold_q;
  logic         clear_q;

  logic         phase_q;
  logic         clear_pending_q;
  logic         clearing_q;
  logic [7:0]   clear_row_q;
  logic         clear_start;
  logic         clear_block;

  logic [1:0]   issue;
  logic [1:0]   busy;
  logic [1:0]   record_valid;
  logic [1:0]   record_marker;
  logic [207:0] record_data [2];

  // scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // input registers
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      hold_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      in_valid_q <= in_valid;
      hold_q <= out_hold;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_clear_q <= in_clear;
      in_marker_q <= in_marker;
      in_row_q <= in_row;
      in_data_q <= in_data;
    end
  end

  // group slots
  always_ff @(posedge clk) begin
    if (reset_q) begin
      phase_q <= 1'b0;
    end
    else begin
      phase_q <= ~phase_q;
    end
  end

  // ladder clear
  assign clear_start = clear_pending_q & ~clearing_q & ~busy[0] & ~busy[1];
  assign clear_block = clear_pending_q | clearing_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      clear_pending_q <= 1'b1;
      clearing_q <= 1'b0;
      clear_row_q <= 8'd0;
    end
    else begin
      clear_pending_q <= clear_q | (clear_pending_q & ~clear_start);
      if (clear_start) begin
        clearing_q <= 1'b1;
      end
      else if (clear_row_q == 8'hff) begin
        clearing_q <= 1'b0;
      end
      if (clearing_q) begin
        clear_row_q <= clear_row_q + 8'd1;
      end
    end
  end

  // the clear pin goes straight to the busy register, so that busy shows in
  // the cycle after the pulse as the top expects
  always_ff @(posedge clk) begin
    clear_busy <= ~rst_n | reset_q | clear | clear_q | clear_pending_q | clearing_q;
  end

  // groups
  for (genvar g = 0; g < 2; g++) begin : g_group
    obb_slice_group #(
      .LEVELS(LEVELS)
    ) u_group (
      .clk(clk),
      .reset(reset_q),
      .slot(phase_q == g[0]),
      .hold(hold_q),
      .clear_block(clear_block),
      .clear_write(clearing_q),
      .clear_row(clear_row_q),
      .push(in_valid_q & (in_row_q[8] == g[0])),
      .push_clear(in_clear_q),
      .push_marker(in_marker_q),
      .push_row(in_row_q[7:0]),
      .push_data(in_data_q),
      .issue(issue[g]),
      .busy(busy[g]),
      .record_valid(record_valid[g]),
      .record_marker(record_marker[g]),
      .record_data(record_data[g])
    );
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_credit <= 2'b00;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end
    else begin
      in_credit <= issue;
      out_valid <= |record_valid;
      out_marker <= |(record_valid & record_marker);
    end
  end

  // group 0 writes back on odd slots and group 1 on even ones, so the phase
  // picks the only group that can send a record in this cycle
  always_ff @(posedge clk) begin
    if (|record_valid) begin
      out_data <= phase_q ? record_data[0] : record_data[1];
    end
  end

endmodule
