module tsu_fma_align_shift (
  input  logic [23:0] significand,
  input  logic [6:0]  amount,
  input  logic        far,
  output logic [96:0] aligned
);

  // levels run from the low amount bit to the high one and the clamp last,
  // in the order the exponent difference settles
  logic [7:0][96:0] level;

  assign level[0] = {significand, 73'd0};

  for (genvar k = 0; k < 7; k++) begin : step
    assign level[k+1] = amount[k] ? (level[k] >> (1 << k)) : level[k];
  end

  assign aligned = far ? {73'd0, significand} : level[7];

endmodule
