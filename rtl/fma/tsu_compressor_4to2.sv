module tsu_compressor_4to2 (
  input  logic x1,
  input  logic x2,
  input  logic x3,
  input  logic x4,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic first_xor;
  logic first_sum;
  logic second_xor;

  // first full adder, its carry leaves sideways
  assign first_xor = x1 ^ x2;
  assign first_sum = first_xor ^ x3;
  assign carry_out = first_xor ? x3 : x1;

  // second full adder takes the neighbour's carry
  assign second_xor = first_sum ^ x4;
  assign sum = second_xor ^ carry_in;
  assign carry = second_xor ? carry_in : x4;

endmodule
