module obb_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  quote_accepted,
  input  logic [1:0]  quote_missed,
  input  logic [1:0]  record_sent,
  input  logic [1:0]  stall,
  output logic [31:0] count_quotes0,
  output logic [31:0] count_quotes1,
  output logic [31:0] count_misses0,
  output logic [31:0] count_misses1,
  output logic [31:0] count_records0,
  output logic [31:0] count_records1,
  output logic [31:0] count_stalls0,
  output logic [31:0] count_stalls1
);

  logic [7:0]       increment;
  logic [7:0][31:0] count;

  assign increment = {stall, record_sent, quote_missed, quote_accepted};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (increment[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  assign count_quotes0 = count[0];
  assign count_quotes1 = count[1];
  assign count_misses0 = count[2];
  assign count_misses1 = count[3];
  assign count_records0 = count[4];
  assign count_records1 = count[5];
  assign count_stalls0 = count[6];
  assign count_stalls1 = count[7];

endmodule
