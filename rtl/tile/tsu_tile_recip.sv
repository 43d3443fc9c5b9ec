module tsu_tile_recip (
  input  logic        gclk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [7:0]  w_exponent,
  input  logic [12:0] w_fraction,
  output logic [11:0] reciprocal,
  output logic [7:0]  exponent
);

  // seed T[i] = floor(131072 / (129 + 2i) + 1/2), 1016 at i = 0 and 514 at i = 63
  function automatic logic [63:0][9:0] seed_table();
    logic [63:0][9:0] table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[i] = 10'((2 * 131072 + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return table_values;
  endfunction

  localparam logic [63:0][9:0] SEED = seed_table();

  // seed and first product, from the top 13 fraction bits of w
  logic [13:0] significand;
  logic [9:0]  seed_next;
  logic [23:0] product_next;

  assign significand = {1'b1, w_fraction};
  assign seed_next = SEED[w_fraction[12:7]];
  assign product_next = {10'd0, significand} * {14'd0, seed_next};

  logic        stage_clock;
  logic [9:0]  seed;
  logic [23:0] product;

  tsu_clock_gate u_stage_gate (
    .clock      (gclk),
    .enable     (load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    seed <= seed_next;
    product <= product_next;
    exponent <= w_exponent;
  end

  // newton step
  logic [13:0] difference;

  assign difference = 14'((25'h1000000 - {1'b0, product}) >> 10);
  assign reciprocal = 12'(({14'd0, seed} * {10'd0, difference}) >> 11);

endmodule
