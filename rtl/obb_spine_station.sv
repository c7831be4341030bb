module obb_spine_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         top_in_valid,
  input  logic         top_in_clear,
  input  logic         top_in_marker,
  input  logic [8:0]   top_in_row,
  input  logic [207:0] top_in_data,
  input  logic         top_out_hold,
  input  logic         top_clear,
  output logic [1:0]   top_in_credit,
  output logic         top_out_valid,
  output logic         top_out_marker,
  output logic [207:0] top_out_data,
  output logic         top_clear_busy,
  output logic         slice_rst_n,
  output logic         slice_in_valid,
  output logic         slice_in_clear,
  output logic         slice_in_marker,
  output logic [8:0]   slice_in_row,
  output logic [207:0] slice_in_data,
  output logic         slice_out_hold,
  output logic         slice_clear,
  input  logic [1:0]   slice_in_credit,
  input  logic         slice_out_valid,
  input  logic         slice_out_marker,
  input  logic [207:0] slice_out_data,
  input  logic         slice_clear_busy
);

  // toward the slice
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_valid <= 1'b0;
      slice_in_clear <= 1'b0;
      slice_in_marker <= 1'b0;
      slice_out_hold <= 1'b1;
      slice_clear <= 1'b0;
    end
    else begin
      slice_in_valid <= top_in_valid;
      slice_in_clear <= top_in_clear;
      slice_in_marker <= top_in_marker;
      slice_out_hold <= top_out_hold;
      slice_clear <= top_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (top_in_valid) begin
      slice_in_row <= top_in_row;
      slice_in_data <= top_in_data;
    end
  end

  // toward the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_in_credit <= 2'b00;
      top_out_valid <= 1'b0;
      top_out_marker <= 1'b0;
      top_clear_busy <= 1'b1;
    end
    else begin
      top_in_credit <= slice_in_credit;
      top_out_valid <= slice_out_valid;
      top_out_marker <= slice_out_marker;
      top_clear_busy <= slice_clear_busy;
    end
  end

  // The data register loads every cycle, so that out_valid drives one register and not the enable
  // of all 208. Its fanout took more than the slice's output budget behind the pin.
  always_ff @(posedge clk) begin
    top_out_data <= slice_out_data;
  end

endmodule
