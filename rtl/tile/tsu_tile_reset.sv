module tsu_tile_reset (
  input  logic gclk,
  input  logic rclk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic main_reset_n,
  output logic ring_reset_n
);

  logic main_stage;
  logic ring_stage;

  // two more retiming flops per reset, so the tile leaves reset at the same edge as the top
  always_ff @(posedge gclk) begin
    main_stage <= rst_n;
    main_reset_n <= main_stage;
  end

  always_ff @(posedge rclk) begin
    ring_stage <= ring_rst_n;
    ring_reset_n <= ring_stage;
  end

endmodule
