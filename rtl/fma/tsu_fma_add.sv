module tsu_fma_add (
  input  logic [174:0] sum_row,
  input  logic [174:0] carry_row,
  output logic [171:0] magnitude,
  output logic [7:0]   lead_estimate,
  output logic         negative,
  output logic         zero
);

  // the rows add up to the window value minus one; both sums are left to
  // synthesis, which shares their carry network
  logic [174:0] value_less_one;
  logic [174:0] value;

  assign value_less_one = sum_row + carry_row;
  assign value = sum_row + carry_row + 175'd1;

  assign negative = value[174];

  // the negation of the value is the complement of the value less one
  assign magnitude = negative ? ~value_less_one[171:0] : value[171:0];

  // rows summing to minus one are exactly the complementary ones
  assign zero = &(sum_row ^ carry_row);

  tsu_fma_lza #(
    .WIDTH         (175),
    .POSITION_WIDTH(8)
  ) u_lza (
    .a       (sum_row),
    .b       (carry_row),
    .position(lead_estimate)
  );

endmodule
