module obb_ingress_accept (
  input logic         clk,
  input logic         rst_n,
  input logic         core_rst_n_sync,
  input logic         open_next,
  input logic         qin0_valid,
  input logic [207:0] qin0_data,
  input logic         qin1_valid,
  input logic [207:0] qin1_data,
  input logic         pop,
  input logic         checks_on
);

  logic         qin_ready;
  logic         accept;
  logic         head_valid;
  logic [1:0]   head_quote_valid;
  logic [207:0] head_data0;
  logic [207:0] head_data1;
  logic [1:0]   occupancy;
  logic         tail_valid;

  obb_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n_sync(core_rst_n_sync),
    .open_next(open_next),
    .qin0_valid(qin0_valid),
    .qin0_data(qin0_data),
    .qin1_valid(qin1_valid),
    .qin1_data(qin1_data),
    .qin_ready(qin_ready),
    .accept(accept),
    .pop(pop),
    .head_valid(head_valid),
    .head_quote_valid(head_quote_valid),
    .head_data0(head_data0),
    .head_data1(head_data1),
    .occupancy(occupancy),
    .checks_on(checks_on)
  );

  // the second entry, read back from the ports
  assign tail_valid = occupancy[1] | (occupancy[0] & ~head_valid);

  // the top pops only a full head, and every run starts in reset
  initial assume (!rst_n);

  always_comb begin
    assume (!pop || head_valid);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tail_valid || head_valid);
      assert (!qin_ready || !tail_valid);
      assert (!accept || !tail_valid);
    end
  end

endmodule
