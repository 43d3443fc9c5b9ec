module tsu_fma_normalize_exponent (
  input  logic signed [9:0]  column,
  input  logic signed [11:0] exponent_upper,
  input  logic signed [11:0] exponent_lower,
  output logic signed [11:0] exponent
);

  // a leading one at column 70 or below belongs to the lower group
  logic lower;

  assign lower = column <= 10'sd70;
  assign exponent = 12'(column) + (lower ? exponent_lower : exponent_upper);

endmodule
