module obb_mix #(
  parameter int WAY = 0,
  parameter int FIRST = 0,
  parameter int COUNT = 3
) (
  input  logic [31:0] id,
  output logic [31:0] mix
);

  localparam int ROTATE_A = (WAY == 0) ? 7 : 11;
  localparam int ROTATE_B = (WAY == 0) ? 19 : 23;
  localparam logic [31:0] KEY0 = (WAY == 0) ? 32'h9E3779B9 : 32'hA54FF53A;
  localparam logic [31:0] KEY1 = (WAY == 0) ? 32'h7F4A7C15 : 32'h510E527F;
  localparam logic [31:0] KEY2 = (WAY == 0) ? 32'h3C6EF372 : 32'h9B05688C;

  function automatic logic [3:0] sbox(input logic [3:0] nibble);
    case (nibble)
      4'h0: sbox = 4'hC;
      4'h1: sbox = 4'h5;
      4'h2: sbox = 4'h6;
      4'h3: sbox = 4'hB;
      4'h4: sbox = 4'h9;
      4'h5: sbox = 4'h0;
      4'h6: sbox = 4'hA;
      4'h7: sbox = 4'hD;
      4'h8: sbox = 4'h3;
      4'h9: sbox = 4'hE;
      4'hA: sbox = 4'hF;
      4'hB: sbox = 4'h8;
      4'hC: sbox = 4'h4;
      4'hD: sbox = 4'h7;
      4'hE: sbox = 4'h1;
      default: sbox = 4'h2;
    endcase
  endfunction

  function automatic logic [31:0] mix_round(input logic [31:0] value, input logic [31:0] key);
    logic [31:0] keyed;
    logic [31:0] substituted;
    keyed = value ^ key;
    for (int n = 0; n < 8; n++) begin
      substituted[4*n +: 4] = sbox(keyed[4*n +: 4]);
    end
    mix_round = substituted ^ {substituted[31-ROTATE_A:0], substituted[31:32-ROTATE_A]} ^ {substituted[31-ROTATE_B:0], substituted[31:32-ROTATE_B]};
  endfunction

  localparam logic [2:0][31:0] KEYS = {KEY2, KEY1, KEY0};

  // rounds FIRST to FIRST + COUNT - 1, so the hash can be split across pipeline stages
  logic [COUNT:0][31:0] value;

  assign value[0] = id;

  for (genvar round = 0; round < COUNT; round++) begin : g_round
    assign value[round + 1] = mix_round(value[round], KEYS[FIRST + round]);
  end

  assign mix = value[COUNT];

endmodule
