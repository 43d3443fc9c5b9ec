module tsu_top_reset (
  input  logic       gclk,
  input  logic       rclk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       tile_reset_n,
  output logic       early_reset_n,
  output logic       reset_n,
  output logic       tile_ring_reset_n,
  output logic [3:0] ring_reset_stage_n
);

  logic [3:0] reset_stage_n;

  // gclk retiming
  always_ff @(posedge gclk) begin
    reset_stage_n <= {reset_stage_n[2:0], rst_n};
  end

  assign tile_reset_n = reset_stage_n[1];
  assign early_reset_n = reset_stage_n[2];
  assign reset_n = reset_stage_n[3];

  // rclk retiming
  always_ff @(posedge rclk) begin
    ring_reset_stage_n <= {ring_reset_stage_n[2:0], ring_rst_n};
  end

  assign tile_ring_reset_n = ring_reset_stage_n[1];

endmodule
