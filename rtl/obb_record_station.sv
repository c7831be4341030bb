module obb_record_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_out_valid,
  input  logic         slice_out_marker,
  input  logic [207:0] slice_out_data,
  output logic         top_out_valid,
  output logic         top_out_marker,
  output logic [207:0] top_out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_out_valid <= 1'b0;
      top_out_marker <= 1'b0;
    end
    else begin
      top_out_valid <= slice_out_valid;
      top_out_marker <= slice_out_marker;
    end
  end

  // The data register loads every cycle, so that out_valid drives one register and not the enable
  // of all 208. Its fanout took more than the slice's output budget behind the pin.
  always_ff @(posedge clk) begin
    top_out_data <= slice_out_data;
  end

endmodule
