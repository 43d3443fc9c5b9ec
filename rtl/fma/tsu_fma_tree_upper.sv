module tsu_fma_tree_upper (
  input  logic [12:0][25:0]  x_rows,
  input  logic [12:0]        x_negate,
  input  logic [12:0][98:0]  y_rows,
  input  logic [12:0]        y_negate,
  output logic [5:0][125:0]  rows
);

  // local column 0 is window column 23, the smaller product's lowest
  // position; nothing reaches above local column 125 at this depth
  localparam int WIDTH = 126;
  localparam int X_BASE = 73;

  logic [12:0][WIDTH-1:0] x_placed;
  logic [12:0][WIDTH-1:0] y_placed;
  logic [WIDTH-1:0]       x_negate_row;
  logic [WIDTH-1:0]       y_negate_row;

  for (genvar i = 0; i < 13; i++) begin : place
    assign x_placed[i] = WIDTH'(x_rows[i]) << (X_BASE + 2 * i);
    assign y_placed[i] = WIDTH'(y_rows[i]) << (2 * i);
  end

  always_comb begin
    x_negate_row = '0;
    y_negate_row = '0;
    for (int i = 0; i < 13; i++) begin
      x_negate_row[X_BASE+2*i] = x_negate[i];
      y_negate_row[2*i] = y_negate[i];
    end
  end

  // first level, 28 rows to 12
  logic [5:0][WIDTH-1:0] first_sum;
  logic [5:0][WIDTH-1:0] first_carry;

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_y_low (
    .x1       (y_placed[0]),
    .x2       (y_placed[1]),
    .x3       (y_placed[2]),
    .x4       (y_placed[3]),
    .x5       (y_placed[4]),
    .carry_in1(1'b0),
    .carry_in2(1'b0),
    .sum      (first_sum[0]),
    .carry    (first_carry[0])
  );

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_y_middle (
    .x1       (y_placed[5]),
    .x2       (y_placed[6]),
    .x3       (y_placed[7]),
    .x4       (y_placed[8]),
    .x5       (y_placed[9]),
    .carry_in1(1'b0),
    .carry_in2(1'b0),
    .sum      (first_sum[1]),
    .carry    (first_carry[1])
  );

  tsu_fma_row_4to2 #(.WIDTH(WIDTH)) u_y_high (
    .x1      (y_placed[10]),
    .x2      (y_placed[11]),
    .x3      (y_placed[12]),
    .x4      (y_negate_row),
    .carry_in(1'b0),
    .sum     (first_sum[2]),
    .carry   (first_carry[2])
  );

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_x_low (
    .x1       (x_placed[0]),
    .x2       (x_placed[1]),
    .x3       (x_placed[2]),
    .x4       (x_placed[3]),
    .x5       (x_placed[4]),
    .carry_in1(1'b0),
    .carry_in2(1'b0),
    .sum      (first_sum[3]),
    .carry    (first_carry[3])
  );

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_x_middle (
    .x1       (x_placed[5]),
    .x2       (x_placed[6]),
    .x3       (x_placed[7]),
    .x4       (x_placed[8]),
    .x5       (x_placed[9]),
    .carry_in1(1'b0),
    .carry_in2(1'b0),
    .sum      (first_sum[4]),
    .carry    (first_carry[4])
  );

  tsu_fma_row_4to2 #(.WIDTH(WIDTH)) u_x_high (
    .x1      (x_placed[10]),
    .x2      (x_placed[11]),
    .x3      (x_placed[12]),
    .x4      (x_negate_row),
    .carry_in(1'b0),
    .sum     (first_sum[5]),
    .carry   (first_carry[5])
  );

  // second level, 12 rows to 6
  for (genvar k = 0; k < 3; k++) begin : second
    tsu_fma_row_4to2 #(.WIDTH(WIDTH)) u_row (
      .x1      (first_sum[2*k]),
      .x2      (first_carry[2*k]),
      .x3      (first_sum[2*k+1]),
      .x4      (first_carry[2*k+1]),
      .carry_in(1'b0),
      .sum     (rows[2*k]),
      .carry   (rows[2*k+1])
    );
  end

endmodule
