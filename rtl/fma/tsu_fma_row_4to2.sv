module tsu_fma_row_4to2 #(
  parameter int WIDTH = 173
) (
  input  logic [WIDTH-1:0] x1,
  input  logic [WIDTH-1:0] x2,
  input  logic [WIDTH-1:0] x3,
  input  logic [WIDTH-1:0] x4,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH:0]   lateral;
  logic [WIDTH-1:0] column_carry;

  assign lateral[0] = carry_in;

  for (genvar j = 0; j < WIDTH; j++) begin : column
    tsu_compressor_4to2 u_compressor (
      .x1       (x1[j]),
      .x2       (x2[j]),
      .x3       (x3[j]),
      .x4       (x4[j]),
      .carry_in (lateral[j]),
      .sum      (sum[j]),
      .carry    (column_carry[j]),
      .carry_out(lateral[j+1])
    );
  end

  // carries out of the top column are dropped, the row sum is modulo 2**WIDTH
  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
