package tsu_pkg;

  // tile count, 7 to 14
  localparam int NUM_TILES = 8;

  // widths
  localparam int TRIANGLE_WIDTH = 400;
  localparam int RESULT_WIDTH = 408;
  localparam int SEQ_WIDTH = 5;
  localparam int IN_FLIGHT_MAX = 32;
  localparam int NUM_PORTS = 4;
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = NUM_TILES + 1;

  // ring packet
  localparam int RING_ADDR_WIDTH = 8;
  localparam int RING_DATA_WIDTH = 32;
  localparam logic [3:0] RING_NODE_TOP = 4'd14;
  localparam logic [3:0] RING_NODE_BROADCAST = 4'd15;

  // tile registers
  localparam logic [3:0] REG_SCALE_X = 4'd0;
  localparam logic [3:0] REG_SCALE_Y = 4'd1;
  localparam logic [3:0] REG_OFFSET_X = 4'd2;
  localparam logic [3:0] REG_OFFSET_Y = 4'd3;
  localparam logic [3:0] REG_HALF_PIXEL_X = 4'd4;
  localparam logic [3:0] REG_HALF_PIXEL_Y = 4'd5;
  localparam logic [3:0] REG_SCISSOR_X = 4'd6;
  localparam logic [3:0] REG_SCISSOR_Y = 4'd7;
  localparam logic [3:0] REG_INTERLEAVE = 4'd8;
  localparam logic [3:0] REG_CULL_MODE = 4'd9;

  // top node registers
  localparam logic [3:0] REG_COMMIT = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;

  // result flags
  localparam int FLAG_KILLED = 0;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_REJECTED = 2;
  localparam int FLAG_CULLED = 3;
  localparam int FLAG_ZERO_AREA = 4;
  localparam int FLAG_EMPTY_BOX = 5;
  localparam int FLAG_BACK_FACING = 6;
  localparam int FLAG_GUARD = 7;

endpackage
