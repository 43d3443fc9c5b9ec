module tsu_fma_tree_lower (
  input  logic [5:0][125:0] rows,
  input  logic [23:0]       addend_bits,
  input  logic              addend_negative,
  input  logic [7:0]        addend_column,
  output logic [174:0]      sum,
  output logic [174:0]      carry
);

  // two columns above the window's sign column keep both output rows sign
  // extended, so that they add without overflow as signed numbers, which
  // the leading digit anticipation needs
  localparam int WIDTH = 175;

  // sign extension constants of the 26 Booth rows, one at each column
  // 122 + 2i after pairing, and one unit less so that the two output rows
  // sum to the window value minus one; the adder then gets the value and
  // its negation from one carry network
  function automatic logic [WIDTH-1:0] bias_constant();
    logic [WIDTH-1:0] value;
    value = '1;
    for (int i = 0; i < 13; i++) begin
      value[122+2*i] = 1'b0;
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias_constant();

  logic [5:0][WIDTH-1:0] placed;

  for (genvar i = 0; i < 6; i++) begin : place
    assign placed[i] = WIDTH'(rows[i]) << 23;
  end

  // aligned addend, its two's complement +1 enters as the bottom carry
  logic [WIDTH-1:0] addend_row;

  assign addend_row = (WIDTH'(addend_bits) << addend_column) ^ {WIDTH{addend_negative}};

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_first (
    .x1       (placed[0]),
    .x2       (placed[1]),
    .x3       (placed[2]),
    .x4       (placed[3]),
    .x5       (BIAS),
    .carry_in1(1'b0),
    .carry_in2(1'b0),
    .sum      (first_sum),
    .carry    (first_carry)
  );

  tsu_fma_row_5to2 #(.WIDTH(WIDTH)) u_second (
    .x1       (placed[4]),
    .x2       (placed[5]),
    .x3       (first_carry),
    .x4       (first_sum),
    .x5       (addend_row),
    .carry_in1(addend_negative),
    .carry_in2(1'b0),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
