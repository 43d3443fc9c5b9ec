module compressor_5to2_check (
  input logic x1,
  input logic x2,
  input logic x3,
  input logic x4,
  input logic x5,
  input logic carry_in1,
  input logic carry_in2,
  input logic other_carry_in1,
  input logic other_carry_in2
);

  logic sum;
  logic carry;
  logic carry_out1;
  logic carry_out2;
  logic other_sum;
  logic other_carry;
  logic other_carry_out1;
  logic other_carry_out2;

  tsu_compressor_5to2 u_compressor (
    .x1        (x1),
    .x2        (x2),
    .x3        (x3),
    .x4        (x4),
    .x5        (x5),
    .carry_in1 (carry_in1),
    .carry_in2 (carry_in2),
    .sum       (sum),
    .carry     (carry),
    .carry_out1(carry_out1),
    .carry_out2(carry_out2)
  );

  tsu_compressor_5to2 u_other (
    .x1        (x1),
    .x2        (x2),
    .x3        (x3),
    .x4        (x4),
    .x5        (x5),
    .carry_in1 (other_carry_in1),
    .carry_in2 (other_carry_in2),
    .sum       (other_sum),
    .carry     (other_carry),
    .carry_out1(other_carry_out1),
    .carry_out2(other_carry_out2)
  );

  logic [3:0] input_count;
  logic [3:0] output_count;

  assign input_count = 4'(x1) + 4'(x2) + 4'(x3) + 4'(x4) + 4'(x5) + 4'(carry_in1) + 4'(carry_in2);
  assign output_count = 4'(sum) + 4'(2 * (4'(carry) + 4'(carry_out1) + 4'(carry_out2)));

  always_comb begin
    identity: assert (input_count == output_count);
    lateral1: assert (carry_out1 == other_carry_out1);
    lateral2: assert (carry_out2 == other_carry_out2);
  end

endmodule
