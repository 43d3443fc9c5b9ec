module tsu_tile_ring_node (
  input  logic             rclk,
  input  logic             gclk,
  input  logic             scan_en,
  input  logic             ring_reset_n,
  input  logic [3:0]       tile_id,

  // ring
  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic [7:0]       ring_in_addr,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic [7:0]       ring_out_addr,
  output logic [31:0]      ring_out_data,

  // active configuration
  input  logic             cfg_quiesce,
  output logic [7:0][31:0] active_word,
  output logic [2:0]       active_tile_size,
  output logic [7:0]       active_tile_port,
  output logic [1:0]       active_cull_mode
);

  import tsu_pkg::*;

  // address decode
  logic       this_tile;
  logic       broadcast;
  logic       write;
  logic       read;
  logic [9:0] write_register;

  assign this_tile = ring_in_addr[7:4] == tile_id;
  assign broadcast = ring_in_addr[7:4] == RING_NODE_BROADCAST;
  assign write = ring_reset_n & ring_in_valid & ring_in_write & (this_tile | broadcast);
  assign read = ring_in_valid & ~ring_in_write & this_tile;

  always_comb begin
    for (int r = 0; r < 10; r++) begin
      write_register[r] = write & (ring_in_addr[3:0] == 4'(r));
    end
  end

  // staging registers, not reset
  logic [9:0]       staging_clock;
  logic [7:0][31:0] staging_word;
  logic [2:0]       staging_tile_size;
  logic [7:0]       staging_tile_port;
  logic [1:0]       staging_cull_mode;

  for (genvar g = 0; g < 10; g++) begin : g_staging_gate
    tsu_clock_gate u_gate (
      .clock      (rclk),
      .enable     (write_register[g]),
      .scan_en    (scan_en),
      .gated_clock(staging_clock[g])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : g_staging_word
    logic [31:0] value;

    always_ff @(posedge staging_clock[g]) begin
      value <= ring_in_data;
    end

    assign staging_word[g] = value;
  end

  always_ff @(posedge staging_clock[8]) begin
    staging_tile_size <= ring_in_data[2:0];
    staging_tile_port <= ring_in_data[15:8];
  end

  always_ff @(posedge staging_clock[9]) begin
    staging_cull_mode <= ring_in_data[1:0];
  end

  // read data
  // broadcast reads pass unchanged, and the top node returns zero for them
  logic [31:0] read_data;

  always_comb begin
    case (ring_in_addr[3:0])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: read_data = staging_word[ring_in_addr[2:0]];
      4'd8: read_data = {16'd0, staging_tile_port, 5'd0, staging_tile_size};
      4'd9: read_data = {30'd0, staging_cull_mode};
      default: read_data = 32'd0;
    endcase
  end

  // one register stage per node
  logic packet_clock;

  tsu_clock_gate u_packet_gate (
    .clock      (rclk),
    .enable     (ring_in_valid),
    .scan_en    (scan_en),
    .gated_clock(packet_clock)
  );

  always_ff @(posedge rclk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge packet_clock) begin
    ring_out_write <= ring_in_write;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= read ? read_data : ring_in_data;
  end

  // active registers
  // staging holds still for the whole commit, so each active flop takes its staging flop directly,
  // with no logic between, and the crossing is timed as a bounded path between the two
  logic active_clock;

  tsu_clock_gate u_active_gate (
    .clock      (gclk),
    .enable     (cfg_quiesce),
    .scan_en    (scan_en),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_word <= staging_word;
    active_tile_size <= staging_tile_size;
    active_tile_port <= staging_tile_port;
    active_cull_mode <= staging_cull_mode;
  end

endmodule
