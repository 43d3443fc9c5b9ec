module tsu_fma_operands (
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic [31:0]        c,
  input  logic [31:0]        d,
  input  logic [31:0]        e,
  input  logic               negate_cd,
  output logic [23:0]        x_multiplicand,
  output logic [23:0]        x_multiplier,
  output logic               x_negative,
  output logic [96:0]        y_multiplicand,
  output logic [23:0]        y_multiplier,
  output logic               y_negative,
  output logic [23:0]        addend_significand,
  output logic               addend_negative,
  output logic [8:0]         delta,
  output logic signed [10:0] addend_distance,
  output logic signed [9:0]  frame,
  output logic               special
);

  // operand fields, denormals flushed to zero
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [7:0]  exponent_d;
  logic [7:0]  exponent_e;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        zero_d;
  logic        zero_e;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;
  logic [23:0] significand_d;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];
  assign exponent_d = d[30:23];
  assign exponent_e = e[30:23];

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign zero_d = exponent_d == 8'd0;
  assign zero_e = exponent_e == 8'd0;

  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign significand_c = zero_c ? 24'd0 : {1'b1, c[22:0]};
  assign significand_d = zero_d ? 24'd0 : {1'b1, d[22:0]};

  assign special = (&exponent_a) | (&exponent_b) | (&exponent_c) | (&exponent_d) | (&exponent_e);

  // product exponent compare, with both signs of the difference and the
  // clamp decided in parallel from the four exponents
  logic        zero_ab;
  logic        zero_cd;
  logic [8:0]  sum_ab;
  logic [8:0]  sum_cd;
  logic [9:0]  difference;
  logic [9:0]  reverse;
  logic [10:0] beyond_cd;
  logic [10:0] beyond_ab;
  logic        ab_smaller;
  logic        swap;

  assign zero_ab = zero_a | zero_b;
  assign zero_cd = zero_c | zero_d;
  assign sum_ab = {1'b0, exponent_a} + {1'b0, exponent_b};
  assign sum_cd = {1'b0, exponent_c} + {1'b0, exponent_d};

  assign difference = 10'(exponent_a) + 10'(exponent_b) - 10'(exponent_c) - 10'(exponent_d);
  assign reverse = 10'(exponent_c) + 10'(exponent_d) - 10'(exponent_a) - 10'(exponent_b);
  assign beyond_cd = 11'(exponent_a) + 11'(exponent_b) - 11'(exponent_c) - 11'(exponent_d) - 11'd74;
  assign beyond_ab = 11'(exponent_c) + 11'(exponent_d) - 11'(exponent_a) - 11'(exponent_b) - 11'd74;
  assign ab_smaller = difference[9];

  // a zero product takes the other's place; it is then the smaller product
  // and adds nothing wherever it is aligned
  assign swap = zero_ab | (~zero_cd & ab_smaller);

  always_comb begin
    if (zero_ab | zero_cd) begin
      delta = 9'd0;
    end else if (ab_smaller) begin
      delta = reverse[8:0];
    end else begin
      delta = difference[8:0];
    end
  end

  // both candidates of the smaller product's multiplicand are aligned, by
  // at most 73 columns, before the swap picks one
  logic [96:0] a_aligned;
  logic [96:0] c_aligned;

  tsu_fma_align_shift u_align_a (
    .significand(significand_a),
    .amount     (reverse[6:0]),
    .far        (~beyond_ab[10]),
    .aligned    (a_aligned)
  );

  tsu_fma_align_shift u_align_c (
    .significand(significand_c),
    .amount     (difference[6:0]),
    .far        (~beyond_cd[10]),
    .aligned    (c_aligned)
  );

  // swapped products
  logic sign_ab;
  logic sign_cd;

  assign sign_ab = a[31] ^ b[31];
  assign sign_cd = c[31] ^ d[31] ^ negate_cd;

  assign x_multiplicand = swap ? significand_c : significand_a;
  assign x_multiplier = swap ? significand_d : significand_b;
  assign x_negative = swap ? sign_cd : sign_ab;
  assign y_multiplicand = swap ? a_aligned : c_aligned;
  assign y_multiplier = swap ? significand_b : significand_d;
  assign y_negative = swap ? sign_ab : sign_cd;

  // addend
  logic [8:0] sum_x;

  assign addend_significand = zero_e ? 24'd0 : {1'b1, e[22:0]};
  assign addend_negative = e[31] & ~zero_e;

  assign sum_x = swap ? sum_cd : sum_ab;

  // frame is the exponent of the larger product's last bit; with both
  // products zero it is put 24 columns under the addend
  always_comb begin
    if (zero_ab & zero_cd) begin
      frame = 10'(signed'({2'b00, exponent_e}) - 10'sd174);
      addend_distance = 11'sd24;
    end else begin
      frame = 10'(signed'({1'b0, sum_x}) - 10'sd300);
      addend_distance = 11'(signed'({3'b000, exponent_e}) + 11'sd150 - signed'({2'b00, sum_x}));
    end
  end

endmodule
