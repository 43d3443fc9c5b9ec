module tsu_top
  import tsu_pkg::*;
(
  input  logic                        gclk,
  input  logic                        rclk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out,
  input  logic                        pa_valid,
  output logic                        pa_ready,
  input  logic [TRIANGLE_WIDTH-1:0]   pa_data,
  output logic                        sconv0_valid,
  input  logic                        sconv0_ready,
  output logic [RESULT_WIDTH-1:0]     sconv0_data,
  output logic                        sconv1_valid,
  input  logic                        sconv1_ready,
  output logic [RESULT_WIDTH-1:0]     sconv1_data,
  output logic                        sconv2_valid,
  input  logic                        sconv2_ready,
  output logic [RESULT_WIDTH-1:0]     sconv2_data,
  output logic                        sconv3_valid,
  input  logic                        sconv3_ready,
  output logic [RESULT_WIDTH-1:0]     sconv3_data,
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic [RING_ADDR_WIDTH-1:0]  ring_in_addr,
  input  logic [RING_DATA_WIDTH-1:0]  ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic [RING_ADDR_WIDTH-1:0]  ring_out_addr,
  output logic [RING_DATA_WIDTH-1:0]  ring_out_data
);

  localparam int GCLK_CHAINS = TOP_SCAN_CHAINS - 1;
  localparam int TILE_GCLK_CHAINS = TILE_SCAN_CHAINS - 1;

  // resets
  logic       tile_reset_n;
  logic       early_reset_n;
  logic       reset_n;
  logic       tile_ring_reset_n;
  logic [3:0] ring_reset_stage_n;

  tsu_top_reset u_reset (
    .gclk              (gclk),
    .rclk              (rclk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_reset_n      (tile_reset_n),
    .early_reset_n     (early_reset_n),
    .reset_n           (reset_n),
    .tile_ring_reset_n (tile_ring_reset_n),
    .ring_reset_stage_n(ring_reset_stage_n)
  );

  // input stage and distributor
  logic                              accept;
  logic                              head_valid;
  logic [TRIANGLE_WIDTH-1:0]         head_data;
  logic                              input_idle;
  logic                              issue;
  logic [NUM_TILES-1:0]              grant;
  logic [SEQ_WIDTH-1:0]              next_sequence;
  logic                              none_in_flight;
  logic [NUM_PORTS-1:0][SEQ_WIDTH:0] outstanding;
  logic [NUM_TILES-1:0]              tile_credit;

  tsu_input_stage u_input_stage (
    .gclk         (gclk),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .early_reset_n(early_reset_n),
    .accept       (accept),
    .pa_valid     (pa_valid),
    .pa_data      (pa_data),
    .pa_ready     (pa_ready),
    .issue        (issue),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .idle         (input_idle)
  );

  tsu_distributor u_distributor (
    .gclk          (gclk),
    .reset_n       (reset_n),
    .head_valid    (head_valid),
    .tile_credit   (tile_credit),
    .outstanding   (outstanding),
    .issue         (issue),
    .grant         (grant),
    .next_sequence (next_sequence),
    .none_in_flight(none_in_flight)
  );

  // vertex broadcast
  logic [NUM_TILES-1:0][TRIANGLE_WIDTH-1:0] vtx_data;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0]      vtx_seq;
  logic [NUM_TILES-1:0]                     vtx_load;

  tsu_broadcast u_broadcast (
    .gclk           (gclk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .issue          (issue),
    .grant          (grant),
    .sequence_number(next_sequence),
    .triangle       (head_data),
    .vtx_data       (vtx_data),
    .vtx_seq        (vtx_seq),
    .vtx_load       (vtx_load)
  );

  // reorder and crossbar
  logic [NUM_TILES-1:0]                   res_valid;
  logic [NUM_TILES-1:0][RESULT_WIDTH-1:0] res_data;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0]    res_ports;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0]    res_seq;
  logic [NUM_TILES-1:0]                   res_pop;
  logic [NUM_PORTS-1:0]                   port_room;
  logic [NUM_PORTS-1:0][NUM_TILES-1:0]    select;
  logic [NUM_PORTS-1:0][NUM_TILES-1:0]    select_next;
  logic [NUM_PORTS-1:0][RESULT_WIDTH-1:0] crossing;

  tsu_reorder u_reorder (
    .gclk         (gclk),
    .reset_n      (reset_n),
    .res_valid    (res_valid),
    .res_seq      (res_seq),
    .res_ports    (res_ports),
    .issue        (issue),
    .next_sequence(next_sequence),
    .port_room    (port_room),
    .select       (select),
    .select_next  (select_next),
    .res_pop      (res_pop),
    .outstanding  (outstanding)
  );

  tsu_crossbar u_crossbar (
    .gclk       (gclk),
    .reset_n    (reset_n),
    .select_next(select_next),
    .res_data   (res_data),
    .crossing   (crossing)
  );

  // scan converter ports
  logic [NUM_PORTS-1:0]                   sconv_ready;
  logic [NUM_PORTS-1:0]                   sconv_valid;
  logic [NUM_PORTS-1:0][RESULT_WIDTH-1:0] sconv_data;

  assign sconv_ready = {sconv3_ready, sconv2_ready, sconv1_ready, sconv0_ready};

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    tsu_port_stage u_port_stage (
      .gclk          (gclk),
      .scan_en       (scan_en),
      .reset_n       (reset_n),
      .crossing_valid(select[k] != '0),
      .crossing_data (crossing[k]),
      .room          (port_room[k]),
      .sconv_ready   (sconv_ready[k]),
      .sconv_valid   (sconv_valid[k]),
      .sconv_data    (sconv_data[k])
    );
  end

  assign sconv0_valid = sconv_valid[0];
  assign sconv1_valid = sconv_valid[1];
  assign sconv2_valid = sconv_valid[2];
  assign sconv3_valid = sconv_valid[3];
  assign sconv0_data = sconv_data[0];
  assign sconv1_data = sconv_data[1];
  assign sconv2_data = sconv_data[2];
  assign sconv3_data = sconv_data[3];

  // register ring and commit handshake
  logic                                      commit_request;
  logic                                      commit_acknowledge;
  logic                                      config_valid;
  logic                                      cfg_quiesce;
  logic [NUM_TILES:0]                        chain_valid;
  logic [NUM_TILES:0]                        chain_write;
  logic [NUM_TILES:0][RING_ADDR_WIDTH-1:0]   chain_addr;
  logic [NUM_TILES:0][RING_DATA_WIDTH-1:0]   chain_data;

  tsu_top_ring_node u_ring_node (
    .rclk              (rclk),
    .scan_en           (scan_en),
    .ring_reset_stage_n(ring_reset_stage_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .chain_out_valid   (chain_valid[0]),
    .chain_out_write   (chain_write[0]),
    .chain_out_addr    (chain_addr[0]),
    .chain_out_data    (chain_data[0]),
    .chain_in_valid    (chain_valid[NUM_TILES]),
    .chain_in_write    (chain_write[NUM_TILES]),
    .chain_in_addr     (chain_addr[NUM_TILES]),
    .chain_in_data     (chain_data[NUM_TILES]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .commit_request    (commit_request),
    .commit_acknowledge(commit_acknowledge),
    .config_valid      (config_valid)
  );

  tsu_commit_control u_commit_control (
    .gclk              (gclk),
    .reset_n           (reset_n),
    .commit_request    (commit_request),
    .input_idle        (input_idle),
    .none_in_flight    (none_in_flight),
    .accept            (accept),
    .cfg_quiesce       (cfg_quiesce),
    .commit_acknowledge(commit_acknowledge),
    .config_valid      (config_valid)
  );

  // tiles and their scan chains
  // Chain k threads the gclk chains of tiles k, k + GCLK_CHAINS and so on, and the last chain threads
  // every tile's rclk chain.
  logic [NUM_TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [NUM_TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    for (genvar c = 1; c < TILE_GCLK_CHAINS; c++) begin : g_link
      assign tile_scan_in[t][c] = tile_scan_out[t][c-1];
    end

    if (t < GCLK_CHAINS) begin : g_first
      assign tile_scan_in[t][0] = scan_in[t];
    end else begin : g_next
      assign tile_scan_in[t][0] = tile_scan_out[t-GCLK_CHAINS][TILE_GCLK_CHAINS-1];
    end

    if (t == 0) begin : g_ring_first
      assign tile_scan_in[t][TILE_GCLK_CHAINS] = scan_in[GCLK_CHAINS];
    end else begin : g_ring_next
      assign tile_scan_in[t][TILE_GCLK_CHAINS] = tile_scan_out[t-1][TILE_GCLK_CHAINS];
    end

    tsu_tile u_tile (
      .gclk          (gclk),
      .rclk          (rclk),
      .rst_n         (tile_reset_n),
      .ring_rst_n    (tile_ring_reset_n),
      .scan_en       (scan_en),
      .scan_in       (tile_scan_in[t]),
      .scan_out      (tile_scan_out[t]),
      .tile_id       (4'(t)),
      .vtx_data      (vtx_data[t]),
      .vtx_seq       (vtx_seq[t]),
      .vtx_load      (vtx_load[t]),
      .tile_credit   (tile_credit[t]),
      .res_valid     (res_valid[t]),
      .res_data      (res_data[t]),
      .res_ports     (res_ports[t]),
      .res_seq       (res_seq[t]),
      .res_pop       (res_pop[t]),
      .cfg_quiesce   (cfg_quiesce),
      .ring_in_valid (chain_valid[t]),
      .ring_in_write (chain_write[t]),
      .ring_in_addr  (chain_addr[t]),
      .ring_in_data  (chain_data[t]),
      .ring_out_valid(chain_valid[t+1]),
      .ring_out_write(chain_write[t+1]),
      .ring_out_addr (chain_addr[t+1]),
      .ring_out_data (chain_data[t+1])
    );
  end

  for (genvar c = 0; c < GCLK_CHAINS; c++) begin : g_scan_out
    localparam int LAST_TILE = c + ((NUM_TILES - 1 - c) / GCLK_CHAINS) * GCLK_CHAINS;

    if (c < NUM_TILES) begin : g_tiles
      assign scan_out[c] = tile_scan_out[LAST_TILE][TILE_GCLK_CHAINS-1];
    end else begin : g_empty
      assign scan_out[c] = scan_in[c];
    end
  end

  assign scan_out[GCLK_CHAINS] = tile_scan_out[NUM_TILES-1][TILE_GCLK_CHAINS];

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      assert ((res_pop & ~res_valid) == '0);
    end
  end

endmodule
