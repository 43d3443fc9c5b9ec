module compressor_4to2_check (
  input logic x1,
  input logic x2,
  input logic x3,
  input logic x4,
  input logic carry_in,
  input logic other_carry_in
);

  logic sum;
  logic carry;
  logic carry_out;
  logic other_sum;
  logic other_carry;
  logic other_carry_out;

  tsu_compressor_4to2 u_compressor (
    .x1       (x1),
    .x2       (x2),
    .x3       (x3),
    .x4       (x4),
    .carry_in (carry_in),
    .sum      (sum),
    .carry    (carry),
    .carry_out(carry_out)
  );

  tsu_compressor_4to2 u_other (
    .x1       (x1),
    .x2       (x2),
    .x3       (x3),
    .x4       (x4),
    .carry_in (other_carry_in),
    .sum      (other_sum),
    .carry    (other_carry),
    .carry_out(other_carry_out)
  );

  logic [2:0] input_count;
  logic [2:0] output_count;

  assign input_count = 3'(x1) + 3'(x2) + 3'(x3) + 3'(x4) + 3'(carry_in);
  assign output_count = 3'(sum) + 3'(2 * (3'(carry) + 3'(carry_out)));

  always_comb begin
    identity: assert (input_count == output_count);
    lateral: assert (carry_out == other_carry_out);
  end

endmodule
