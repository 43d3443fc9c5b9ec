module tsu_fma_leading_one #(
  parameter int WIDTH = 173,
  parameter int POSITION_WIDTH = 8
) (
  input  logic [WIDTH-1:0]          bits,
  output logic [POSITION_WIDTH-1:0] position
);

  localparam int SIZE = 1 << POSITION_WIDTH;

  // binary tree of (found, position) pairs, the upper half wins
  logic [POSITION_WIDTH:0][SIZE-1:0]                     found;
  logic [POSITION_WIDTH:0][SIZE-1:0][POSITION_WIDTH-1:0] index;

  assign found[0] = SIZE'(bits);
  assign index[0] = '0;

  for (genvar level = 1; level <= POSITION_WIDTH; level++) begin : tree
    localparam int NODES = SIZE >> level;

    for (genvar n = 0; n < SIZE; n++) begin : node
      if (n < NODES) begin : used
        logic upper;

        assign upper = found[level-1][2*n+1];
        assign found[level][n] = upper | found[level-1][2*n];
        assign index[level][n] = upper ? (index[level-1][2*n+1] | POSITION_WIDTH'(1 << (level - 1))) : index[level-1][2*n];
      end else begin : unused
        assign found[level][n] = 1'b0;
        assign index[level][n] = '0;
      end
    end
  end

  // an all-zero input gives position 0
  assign position = index[POSITION_WIDTH][0];

endmodule
