module tsu_fma_lza #(
  parameter int WIDTH = 173,
  parameter int POSITION_WIDTH = 8
) (
  input  logic [WIDTH-1:0]          a,
  input  logic [WIDTH-1:0]          b,
  output logic [POSITION_WIDTH-1:0] position
);

  // leading digit anticipation for the two's complement sum a + b, which
  // must not overflow; the magnitude of a + b + 1 then has its leading one
  // at the returned position or one column below it
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] kill;
  logic [WIDTH-1:0] propagate_above;
  logic [WIDTH-1:0] generate_below;
  logic [WIDTH-1:0] kill_below;
  logic [WIDTH-1:0] indicator;

  assign propagate = a ^ b;
  assign generate_bit = a & b;
  assign kill = ~(a | b);

  assign propagate_above = {propagate[WIDTH-1], propagate[WIDTH-1:1]};
  assign generate_below = {generate_bit[WIDTH-2:0], 1'b0};
  assign kill_below = {kill[WIDTH-2:0], 1'b1};

  assign indicator = (propagate_above & ((generate_bit & ~kill_below) | (kill & ~generate_below)))
                   | (~propagate_above & ((kill & ~kill_below) | (generate_bit & ~generate_below)));

  tsu_fma_leading_one #(
    .WIDTH         (WIDTH),
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_leading_one (
    .bits    (indicator),
    .position(position)
  );

endmodule
