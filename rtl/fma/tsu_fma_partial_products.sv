module tsu_fma_partial_products #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0]         multiplicand,
  input  logic [12:0]              one,
  input  logic [12:0]              two,
  input  logic [12:0]              negate,
  output logic [12:0][WIDTH+1:0]   rows
);

  logic [WIDTH:0] single;
  logic [WIDTH:0] double;

  assign single = {1'b0, multiplicand};
  assign double = {multiplicand, 1'b0};

  // each row is the one's complement of digit * multiplicand when negated,
  // the +1 goes into the tree as a separate bit, and the sign bit is stored
  // inverted so that sign extension becomes one constant for all rows
  for (genvar i = 0; i < 13; i++) begin : row
    logic [WIDTH:0] magnitude;

    assign magnitude = (single & {(WIDTH + 1){one[i]}}) | (double & {(WIDTH + 1){two[i]}});
    assign rows[i] = {~negate[i], magnitude ^ {(WIDTH + 1){negate[i]}}};
  end

endmodule
