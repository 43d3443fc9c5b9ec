module tsu_tile_recip (
  input  logic        gclk,
  input  logic        scan_en,
  input  logic        run,
  input  logic [12:0] w_fraction,
  input  logic [9:0]  w_seed,
  input  logic [7:0]  w_exponent,
  output logic [11:0] reciprocal,
  output logic [7:0]  exponent
);

  // each multiplier is split into two halves of T or of D, which the next stage adds
  logic run_clock;

  tsu_clock_gate u_run_gate (
    .clock      (gclk),
    .enable     (run),
    .scan_en    (scan_en),
    .gated_clock(run_clock)
  );

  // P = M * T, M being 1 and the top 13 fraction bits of w
  logic [18:0] product_low;
  logic [18:0] product_high;
  logic [9:0]  product_seed;
  logic [7:0]  product_exponent;

  always_ff @(posedge run_clock) begin
    product_low <= {5'd0, 1'b1, w_fraction} * {14'd0, w_seed[4:0]};
    product_high <= {5'd0, 1'b1, w_fraction} * {14'd0, w_seed[9:5]};
    product_seed <= w_seed;
    product_exponent <= w_exponent;
  end

  // D = (2^24 - P) >> 10
  logic [13:0] difference;
  logic [9:0]  difference_seed;
  logic [7:0]  difference_exponent;

  always_ff @(posedge run_clock) begin
    difference <= 14'((25'h1000000 - (({6'd0, product_high} << 5) + {6'd0, product_low})) >> 10);
    difference_seed <= product_seed;
    difference_exponent <= product_exponent;
  end

  // R = (T * D) >> 11
  logic [16:0] reciprocal_low;
  logic [16:0] reciprocal_high;
  logic [7:0]  reciprocal_exponent;

  always_ff @(posedge run_clock) begin
    reciprocal_low <= {7'd0, difference_seed} * {10'd0, difference[6:0]};
    reciprocal_high <= {7'd0, difference_seed} * {10'd0, difference[13:7]};
    reciprocal_exponent <= difference_exponent;
  end

  always_ff @(posedge run_clock) begin
    reciprocal <= 12'(((({7'd0, reciprocal_high} << 7) + {7'd0, reciprocal_low})) >> 11);
    exponent <= reciprocal_exponent;
  end

endmodule
