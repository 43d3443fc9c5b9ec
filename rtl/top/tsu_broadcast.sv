module tsu_broadcast
  import tsu_pkg::*;
(
  input  logic                                     gclk,
  input  logic                                     scan_en,
  input  logic                                     reset_n,
  input  logic                                     issue,
  input  logic [NUM_TILES-1:0]                     grant,
  input  logic [SEQ_WIDTH-1:0]                     sequence_number,
  input  logic [TRIANGLE_WIDTH-1:0]                triangle,
  output logic [NUM_TILES-1:0][TRIANGLE_WIDTH-1:0] vtx_data,
  output logic [NUM_TILES-1:0][SEQ_WIDTH-1:0]      vtx_seq,
  output logic [NUM_TILES-1:0]                     vtx_load
);

  localparam int BUS_WIDTH = TRIANGLE_WIDTH + SEQ_WIDTH;
  localparam int TILES_PER_COPY = 2;
  localparam int COPIES = (NUM_TILES + TILES_PER_COPY - 1) / TILES_PER_COPY;

  logic [NUM_TILES-1:0]             load_first;
  logic [BUS_WIDTH-1:0]             bus_first;
  logic [COPIES-1:0][BUS_WIDTH-1:0] bus_second;

  // first stage, behind the distributor
  tsu_data_register #(
    .WIDTH(BUS_WIDTH)
  ) u_first (
    .clock   (gclk),
    .scan_en (scan_en),
    .enable  (issue),
    .data_in ({sequence_number, triangle}),
    .data_out(bus_first)
  );

  // second stage, one copy for each pair of ring neighbours, which share a column or a row in the floorplan,
  // loaded only for its own tiles, since a tile reads vtx_data only in the cycle of its vtx_load
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    localparam int FIRST = c * TILES_PER_COPY;
    localparam int LAST = (FIRST + TILES_PER_COPY > NUM_TILES) ? NUM_TILES - 1 : FIRST + TILES_PER_COPY - 1;

    tsu_data_register #(
      .WIDTH(BUS_WIDTH)
    ) u_second (
      .clock   (gclk),
      .scan_en (scan_en),
      .enable  (load_first[LAST:FIRST] != '0),
      .data_in (bus_first),
      .data_out(bus_second[c])
    );
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      load_first <= '0;
      vtx_load <= '0;
    end else begin
      load_first <= grant;
      vtx_load <= load_first;
    end
  end

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    assign vtx_data[t] = bus_second[t / TILES_PER_COPY][TRIANGLE_WIDTH-1:0];
    assign vtx_seq[t] = bus_second[t / TILES_PER_COPY][BUS_WIDTH-1:TRIANGLE_WIDTH];
  end

endmodule
