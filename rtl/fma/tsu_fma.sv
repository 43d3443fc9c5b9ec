module tsu_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 gclk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [31:0]          in_d,
  input  logic [31:0]          in_e,
  input  logic                 in_negate_cd,
  input  logic                 in_round_up,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 early_valid,
  output logic                 early_negative,
  output logic                 early_zero,
  output logic [TAG_WIDTH-1:0] early_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic                 out_overflow,
  output logic                 out_exact,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // valid bits, the only reset state; advance low freezes every stage
  logic [6:1] valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[5:1], in_valid};
    end
  end

  // one clock gate per stage register, open when a valid op moves in
  logic [6:1] stage_enable;
  logic [6:1] stage_clock;

  assign stage_enable = {valid[5:1], in_valid} & {6{advance}};

  for (genvar s = 1; s <= 6; s++) begin : gate
    tsu_clock_gate u_clock_gate (
      .clock      (gclk),
      .enable     (stage_enable[s]),
      .scan_en    (scan_en),
      .gated_clock(stage_clock[s])
    );
  end

  // stage 1: exponent compare, product swap and alignment, Booth recoding
  logic [23:0]        x_multiplicand;
  logic [23:0]        x_multiplier;
  logic               x_negative;
  logic [96:0]        y_multiplicand;
  logic [23:0]        y_multiplier;
  logic               y_negative;
  logic [23:0]        addend_significand;
  logic               addend_negative;
  logic [8:0]         delta;
  logic signed [10:0] addend_distance;
  logic signed [9:0]  frame;
  logic               special;
  logic [12:0]        x_one;
  logic [12:0]        x_two;
  logic [12:0]        x_negate;
  logic [12:0]        y_one;
  logic [12:0]        y_two;
  logic [12:0]        y_negate;

  tsu_fma_operands u_operands (
    .a                 (in_a),
    .b                 (in_b),
    .c                 (in_c),
    .d                 (in_d),
    .e                 (in_e),
    .negate_cd         (in_negate_cd),
    .x_multiplicand    (x_multiplicand),
    .x_multiplier      (x_multiplier),
    .x_negative        (x_negative),
    .y_multiplicand    (y_multiplicand),
    .y_multiplier      (y_multiplier),
    .y_negative        (y_negative),
    .addend_significand(addend_significand),
    .addend_negative   (addend_negative),
    .delta             (delta),
    .addend_distance   (addend_distance),
    .frame             (frame),
    .special           (special)
  );

  tsu_fma_booth_recoder u_x_recoder (
    .multiplier(x_multiplier),
    .negative  (x_negative),
    .one       (x_one),
    .two       (x_two),
    .negate    (x_negate)
  );

  tsu_fma_booth_recoder u_y_recoder (
    .multiplier(y_multiplier),
    .negative  (y_negative),
    .one       (y_one),
    .two       (y_two),
    .negate    (y_negate)
  );

  logic [23:0]        s1_x_multiplicand;
  logic [96:0]        s1_y_multiplicand;
  logic [12:0]        s1_x_one;
  logic [12:0]        s1_x_two;
  logic [12:0]        s1_x_negate;
  logic [12:0]        s1_y_one;
  logic [12:0]        s1_y_two;
  logic [12:0]        s1_y_negate;
  logic [23:0]        s1_addend_significand;
  logic               s1_addend_negative;
  logic [8:0]         s1_delta;
  logic signed [10:0] s1_addend_distance;
  logic signed [9:0]  s1_frame;
  logic               s1_special;
  logic               s1_round_up;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge stage_clock[1]) begin
    s1_x_multiplicand <= x_multiplicand;
    s1_y_multiplicand <= y_multiplicand;
    s1_x_one <= x_one;
    s1_x_two <= x_two;
    s1_x_negate <= x_negate;
    s1_y_one <= y_one;
    s1_y_two <= y_two;
    s1_y_negate <= y_negate;
    s1_addend_significand <= addend_significand;
    s1_addend_negative <= addend_negative;
    s1_delta <= delta;
    s1_addend_distance <= addend_distance;
    s1_frame <= frame;
    s1_special <= special;
    s1_round_up <= in_round_up;
    s1_tag <= in_tag;
  end

  // stage 2: partial products, tree 28 rows to 6, addend placement
  logic [12:0][25:0]  x_rows;
  logic [12:0][98:0]  y_rows;
  logic [5:0][125:0]  upper_rows;
  logic [23:0]        addend_bits;
  logic [7:0]         addend_column;
  logic signed [11:0] exponent_upper;
  logic signed [11:0] exponent_lower;

  tsu_fma_partial_products #(.WIDTH(24)) u_x_products (
    .multiplicand(s1_x_multiplicand),
    .one         (s1_x_one),
    .two         (s1_x_two),
    .negate      (s1_x_negate),
    .rows        (x_rows)
  );

  tsu_fma_partial_products #(.WIDTH(97)) u_y_products (
    .multiplicand(s1_y_multiplicand),
    .one         (s1_y_one),
    .two         (s1_y_two),
    .negate      (s1_y_negate),
    .rows        (y_rows)
  );

  tsu_fma_tree_upper u_tree_upper (
    .x_rows  (x_rows),
    .x_negate(s1_x_negate),
    .y_rows  (y_rows),
    .y_negate(s1_y_negate),
    .rows    (upper_rows)
  );

  tsu_fma_addend u_addend (
    .delta             (s1_delta),
    .addend_distance   (s1_addend_distance),
    .frame             (s1_frame),
    .addend_significand(s1_addend_significand),
    .addend_bits       (addend_bits),
    .addend_column     (addend_column),
    .exponent_upper    (exponent_upper),
    .exponent_lower    (exponent_lower)
  );

  logic [5:0][125:0]    s2_rows;
  logic [23:0]          s2_addend_bits;
  logic                 s2_addend_negative;
  logic [7:0]           s2_addend_column;
  logic signed [11:0]   s2_exponent_upper;
  logic signed [11:0]   s2_exponent_lower;
  logic                 s2_special;
  logic                 s2_round_up;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge stage_clock[2]) begin
    s2_rows <= upper_rows;
    s2_addend_bits <= addend_bits;
    s2_addend_negative <= s1_addend_negative;
    s2_addend_column <= addend_column;
    s2_exponent_upper <= exponent_upper;
    s2_exponent_lower <= exponent_lower;
    s2_special <= s1_special;
    s2_round_up <= s1_round_up;
    s2_tag <= s1_tag;
  end

  // stage 3: tree 6 rows, constant and aligned addend to 2
  logic [174:0] sum_row;
  logic [174:0] carry_row;

  tsu_fma_tree_lower u_tree_lower (
    .rows           (s2_rows),
    .addend_bits    (s2_addend_bits),
    .addend_negative(s2_addend_negative),
    .addend_column  (s2_addend_column),
    .sum            (sum_row),
    .carry          (carry_row)
  );

  logic [174:0]         s3_sum_row;
  logic [174:0]         s3_carry_row;
  logic signed [11:0]   s3_exponent_upper;
  logic signed [11:0]   s3_exponent_lower;
  logic                 s3_special;
  logic                 s3_round_up;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge stage_clock[3]) begin
    s3_sum_row <= sum_row;
    s3_carry_row <= carry_row;
    s3_exponent_upper <= s2_exponent_upper;
    s3_exponent_lower <= s2_exponent_lower;
    s3_special <= s2_special;
    s3_round_up <= s2_round_up;
    s3_tag <= s2_tag;
  end

  // stage 4: carry-propagate add with leading digit anticipation
  logic [171:0] magnitude;
  logic [7:0]   lead_estimate;
  logic         negative;
  logic         zero;

  tsu_fma_add u_add (
    .sum_row      (s3_sum_row),
    .carry_row    (s3_carry_row),
    .magnitude    (magnitude),
    .lead_estimate(lead_estimate),
    .negative     (negative),
    .zero         (zero)
  );

  logic [171:0]         s4_magnitude;
  logic [7:0]           s4_lead_estimate;
  logic                 s4_negative;
  logic                 s4_zero;
  logic signed [11:0]   s4_exponent_upper;
  logic signed [11:0]   s4_exponent_lower;
  logic                 s4_special;
  logic                 s4_round_up;
  logic [TAG_WIDTH-1:0] s4_tag;

  always_ff @(posedge stage_clock[4]) begin
    s4_magnitude <= magnitude;
    s4_lead_estimate <= lead_estimate;
    s4_negative <= negative & ~s3_special;
    s4_zero <= zero & ~s3_special;
    s4_exponent_upper <= s3_exponent_upper;
    s4_exponent_lower <= s3_exponent_lower;
    s4_special <= s3_special;
    s4_round_up <= s3_round_up;
    s4_tag <= s3_tag;
  end

  // stage 5: normalization
  logic [23:0]        significand;
  logic               round_bit;
  logic               sticky;
  logic signed [11:0] exponent;

  tsu_fma_normalize u_normalize (
    .magnitude     (s4_magnitude),
    .lead_estimate (s4_lead_estimate),
    .exponent_upper(s4_exponent_upper),
    .exponent_lower(s4_exponent_lower),
    .significand   (significand),
    .round_bit     (round_bit),
    .sticky        (sticky),
    .exponent      (exponent)
  );

  logic [23:0]          s5_significand;
  logic                 s5_round_bit;
  logic                 s5_sticky;
  logic signed [11:0]   s5_exponent;
  logic                 s5_negative;
  logic                 s5_zero;
  logic                 s5_special;
  logic                 s5_round_up;
  logic [TAG_WIDTH-1:0] s5_tag;

  always_ff @(posedge stage_clock[5]) begin
    s5_significand <= significand;
    s5_round_bit <= round_bit;
    s5_sticky <= sticky;
    s5_exponent <= exponent;
    s5_negative <= s4_negative;
    s5_zero <= s4_zero;
    s5_special <= s4_special;
    s5_round_up <= s4_round_up;
    s5_tag <= s4_tag;
  end

  assign early_valid = valid[5];
  assign early_negative = s5_negative;
  assign early_zero = s5_zero;
  assign early_tag = s5_tag;

  // stage 6: rounding and the result's special cases
  logic [31:0] result;
  logic        overflow;
  logic        exact;

  tsu_fma_round u_round (
    .significand(s5_significand),
    .round_bit  (s5_round_bit),
    .sticky     (s5_sticky),
    .exponent   (s5_exponent),
    .negative   (s5_negative),
    .zero       (s5_zero),
    .special    (s5_special),
    .round_up   (s5_round_up),
    .result     (result),
    .overflow   (overflow),
    .exact      (exact)
  );

  always_ff @(posedge stage_clock[6]) begin
    out_result <= result;
    out_overflow <= overflow;
    out_exact <= exact;
    out_tag <= s5_tag;
  end

  assign out_valid = valid[6];

endmodule
