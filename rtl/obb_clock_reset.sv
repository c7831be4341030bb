module obb_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_phase,
  output logic core_rst_n_sync,
  output logic axi_rst_n_sync,
  output logic core_rst_axi
);

  // joint reset and its first two cycles
  logic joint_arst_n;
  logic joint_rst_n;
  logic joint_held_n;
  logic joint_long;
  logic joint_rst_n_delayed;

  assign joint_arst_n = rst_n | aresetn;

  obb_reset_sync u_joint_sync (
    .clk(clk),
    .arst_n(joint_arst_n),
    .test_mode(test_mode),
    .rst_n_out(joint_rst_n)
  );

  // held clear outside the joint reset, so it rises two edges into it
  // A joint reset that begins at power-up finds it in an unknown state, so axi_clk stops for 0 to 2 clk
  // cycles there. Nothing depends on the stop, because the phase after release comes from the release.
  assign joint_held_n = ~joint_rst_n;

  obb_reset_sync u_joint_age (
    .clk(clk),
    .arst_n(joint_held_n),
    .test_mode(test_mode),
    .rst_n_out(joint_long)
  );

  always_ff @(posedge clk) begin
    joint_rst_n_delayed <= joint_rst_n;
  end

  // divider toggle
  // The toggle is cleared only at the start and at the release of a joint
  // reset, so axi_clk runs through a long reset and restarts in a known phase.
  logic toggle_clear;
  logic toggle;

  assign toggle_clear = (~joint_rst_n & ~joint_long) | (joint_rst_n & ~joint_rst_n_delayed);

  always_ff @(posedge clk) begin
    toggle <= ~toggle & ~toggle_clear;
  end

  assign axi_phase = toggle;

  obb_clock_gate u_divider (
    .clk(clk),
    .enable(toggle),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  // domain resets
  obb_reset_sync u_core_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  // Hold the AXI reset until the joint reset is released, so that its
  // synchronizer counts only axi_clk edges of the restarted divider.
  logic axi_arst_n;

  assign axi_arst_n = aresetn & joint_rst_n;

  obb_reset_sync u_axi_sync (
    .clk(axi_clk),
    .arst_n(axi_arst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_rst_n_sync)
  );

  // core reset seen on axi_clk
  logic core_rst_axi_first;

  always_ff @(posedge axi_clk) begin
    core_rst_axi_first <= ~core_rst_n_sync;
    core_rst_axi <= core_rst_axi_first;
  end

endmodule
