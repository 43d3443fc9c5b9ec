module tsu_fma_normalize (
  input  logic [171:0]       magnitude,
  input  logic [7:0]         lead_estimate,
  input  logic signed [11:0] exponent_upper,
  input  logic signed [11:0] exponent_lower,
  output logic [23:0]        significand,
  output logic               round_bit,
  output logic               sticky,
  output logic signed [11:0] exponent
);

  // 26 columns from lead_estimate down to lead_estimate - 25 hold the
  // leading one, 23 more bits and the round bit in both cases
  logic [197:0] extended;
  logic [197:0] shifted;
  logic [25:0]  field;

  assign extended = {1'b0, magnitude, 25'd0};
  assign shifted = extended >> lead_estimate;
  assign field = shifted[25:0];

  // columns below lead_estimate - 25 only feed the sticky bit
  logic [171:0] low_mask;
  logic         sticky_low;

  for (genvar k = 0; k < 172; k++) begin : mask
    assign low_mask[k] = 9'(k + 26) <= {1'b0, lead_estimate};
  end

  assign sticky_low = |(magnitude & low_mask);

  // exponent of both possible leading columns, computed beside the shift
  logic signed [11:0] exponent_high;
  logic signed [11:0] exponent_low;

  tsu_fma_normalize_exponent u_exponent_high (
    .column        (10'(lead_estimate)),
    .exponent_upper(exponent_upper),
    .exponent_lower(exponent_lower),
    .exponent      (exponent_high)
  );

  tsu_fma_normalize_exponent u_exponent_low (
    .column        (10'(lead_estimate) - 10'd1),
    .exponent_upper(exponent_upper),
    .exponent_lower(exponent_lower),
    .exponent      (exponent_low)
  );

  always_comb begin
    if (field[25]) begin
      significand = field[25:2];
      round_bit = field[1];
      sticky = sticky_low | field[0];
      exponent = exponent_high;
    end else begin
      significand = field[24:1];
      round_bit = field[0];
      sticky = sticky_low;
      exponent = exponent_low;
    end
  end

endmodule
