module tsu_fma_compound_adder #(
  parameter int WIDTH = 173
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone prefix tree shared by a + b and a + b + 1
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : bit_position
      if (i >= SPAN) begin : combine
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end else begin : pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

  assign sum = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
