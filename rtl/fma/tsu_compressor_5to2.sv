module tsu_compressor_5to2 (
  input  logic x1,
  input  logic x2,
  input  logic x3,
  input  logic x4,
  input  logic x5,
  input  logic carry_in1,
  input  logic carry_in2,
  output logic sum,
  output logic carry,
  output logic carry_out1,
  output logic carry_out2
);

  logic first_xor;
  logic first_sum;
  logic second_xor;
  logic second_sum;
  logic third_xor;

  // both sideways carries come from x1 to x5 only, so none ripples
  assign first_xor = x1 ^ x2;
  assign first_sum = first_xor ^ x3;
  assign carry_out1 = first_xor ? x3 : x1;

  assign second_xor = x4 ^ x5;
  assign second_sum = first_sum ^ second_xor;
  assign carry_out2 = second_xor ? first_sum : x4;

  // last full adder takes both carries from the neighbour
  assign third_xor = carry_in1 ^ carry_in2;
  assign sum = second_sum ^ third_xor;
  assign carry = third_xor ? second_sum : carry_in1;

endmodule
