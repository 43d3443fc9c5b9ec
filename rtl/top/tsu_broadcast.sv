module tsu_broadcast
  import tsu_pkg::*;
(
  input  logic                      gclk,
  input  logic                      scan_en,
  input  logic                      reset_n,
  input  logic                      issue,
  input  logic [NUM_TILES-1:0]      grant,
  input  logic [SEQ_WIDTH-1:0]      sequence_number,
  input  logic [TRIANGLE_WIDTH-1:0] triangle,
  output logic [TRIANGLE_WIDTH-1:0] vtx_data,
  output logic [SEQ_WIDTH-1:0]      vtx_seq,
  output logic [NUM_TILES-1:0]      vtx_load
);

  localparam int BUS_WIDTH = TRIANGLE_WIDTH + SEQ_WIDTH;

  logic [NUM_TILES-1:0] load_first;
  logic [BUS_WIDTH-1:0] bus_first;
  logic [BUS_WIDTH-1:0] bus_second;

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

  // second stage, toward the tile rows
  tsu_data_register #(
    .WIDTH(BUS_WIDTH)
  ) u_second (
    .clock   (gclk),
    .scan_en (scan_en),
    .enable  (load_first != '0),
    .data_in (bus_first),
    .data_out(bus_second)
  );

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      load_first <= '0;
      vtx_load <= '0;
    end else begin
      load_first <= grant;
      vtx_load <= load_first;
    end
  end

  assign vtx_data = bus_second[TRIANGLE_WIDTH-1:0];
  assign vtx_seq = bus_second[BUS_WIDTH-1:TRIANGLE_WIDTH];

endmodule
