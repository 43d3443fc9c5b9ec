module normalize_harness (
  input  logic [174:0]       sum_row,
  input  logic [174:0]       carry_row,
  input  logic signed [11:0] exponent_upper,
  input  logic signed [11:0] exponent_lower,
  output logic [171:0]       magnitude,
  output logic               negative,
  output logic               zero,
  output logic [23:0]        significand,
  output logic               round_bit,
  output logic               sticky,
  output logic signed [11:0] exponent
);

  logic [7:0] lead_estimate;

  tsu_fma_add u_add (
    .sum_row      (sum_row),
    .carry_row    (carry_row),
    .magnitude    (magnitude),
    .lead_estimate(lead_estimate),
    .negative     (negative),
    .zero         (zero)
  );

  tsu_fma_normalize u_normalize (
    .magnitude     (magnitude),
    .lead_estimate (lead_estimate),
    .exponent_upper(exponent_upper),
    .exponent_lower(exponent_lower),
    .significand   (significand),
    .round_bit     (round_bit),
    .sticky        (sticky),
    .exponent      (exponent)
  );

endmodule
