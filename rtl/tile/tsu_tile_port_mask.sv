module tsu_tile_port_mask (
  input  logic [15:0] xmin,
  input  logic [15:0] ymin,
  input  logic [15:0] xmax,
  input  logic [15:0] ymax,
  input  logic [2:0]  tile_size,
  input  logic [7:0]  tile_port,
  output logic [3:0]  mask
);

  // interleave tiles of 2^(k+3) pixels
  logic [3:0]  shift;
  logic [15:0] x_spread;
  logic [15:0] y_spread;
  logic        x_several;
  logic        y_several;
  logic        x_low_odd;
  logic        y_low_odd;

  assign shift = {1'b0, tile_size} + 4'd3;
  assign x_spread = (xmin ^ xmax) >> shift;
  assign y_spread = (ymin ^ ymax) >> shift;
  assign x_several = |x_spread;
  assign y_several = |y_spread;
  assign x_low_odd = xmin[shift];
  assign y_low_odd = ymin[shift];

  // parities present
  logic [1:0] x_parity;
  logic [1:0] y_parity;
  logic [3:0] present;

  assign x_parity[0] = x_several | ~x_low_odd;
  assign x_parity[1] = x_several | x_low_odd;
  assign y_parity[0] = y_several | ~y_low_odd;
  assign y_parity[1] = y_several | y_low_odd;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      present[q] = x_parity[q % 2] & y_parity[q / 2];
    end
  end

  always_comb begin
    mask = 4'd0;
    for (int q = 0; q < 4; q++) begin
      if (present[q]) begin
        mask[tile_port[2*q +: 2]] = 1'b1;
      end
    end
  end

endmodule
