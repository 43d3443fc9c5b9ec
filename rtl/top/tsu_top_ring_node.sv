module tsu_top_ring_node
  import tsu_pkg::*;
(
  input  logic                       rclk,
  input  logic                       scan_en,
  input  logic [3:0]                 ring_reset_stage_n,
  input  logic                       ring_in_valid,
  input  logic                       ring_in_write,
  input  logic [RING_ADDR_WIDTH-1:0] ring_in_addr,
  input  logic [RING_DATA_WIDTH-1:0] ring_in_data,
  output logic                       chain_out_valid,
  output logic                       chain_out_write,
  output logic [RING_ADDR_WIDTH-1:0] chain_out_addr,
  output logic [RING_DATA_WIDTH-1:0] chain_out_data,
  input  logic                       chain_in_valid,
  input  logic                       chain_in_write,
  input  logic [RING_ADDR_WIDTH-1:0] chain_in_addr,
  input  logic [RING_DATA_WIDTH-1:0] chain_in_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_write,
  output logic [RING_ADDR_WIDTH-1:0] ring_out_addr,
  output logic [RING_DATA_WIDTH-1:0] ring_out_data,
  output logic                       commit_request,
  input  logic                       commit_acknowledge,
  input  logic                       config_valid
);

  localparam int PACKET_WIDTH = 1 + RING_ADDR_WIDTH + RING_DATA_WIDTH;
  localparam logic [RING_ADDR_WIDTH-1:0] COMMIT_ADDRESS = {RING_NODE_TOP, REG_COMMIT};

  typedef enum logic [2:0] {
    IDLE,
    IN_RING,
    RETURNED,
    REQUEST,
    RELEASE
  } commit_state_t;

  logic                       reset_n;
  logic                       acknowledge_sync;
  logic                       config_valid_sync;
  logic [3:0]                 delay_valid;
  logic [PACKET_WIDTH-1:0]    delay_packet [4];
  logic                       packet_write;
  logic [RING_ADDR_WIDTH-1:0] packet_addr;
  logic [RING_DATA_WIDTH-1:0] packet_data;
  logic                       to_top;
  logic                       is_commit;
  logic                       is_status;
  logic                       pending;
  logic                       write_dropped;
  logic                       drop;
  logic                       start_commit;
  logic                       clear_dropped;
  logic [RING_DATA_WIDTH-1:0] status;
  logic [RING_DATA_WIDTH-1:0] head_data_next;
  logic                       commit_returned;
  commit_state_t              state;
  commit_state_t              state_next;

  assign reset_n = ring_reset_stage_n[3];

  tsu_sync u_acknowledge_sync (
    .clock   (rclk),
    .data_in (commit_acknowledge),
    .data_out(acknowledge_sync)
  );

  tsu_sync u_config_valid_sync (
    .clock   (rclk),
    .data_in (config_valid),
    .data_out(config_valid_sync)
  );

  // input delay line
  // Each stage matches a reset retiming flop, so a packet sampled under reset loses its valid bit here.
  always_ff @(posedge rclk) begin
    delay_valid[0] <= ring_in_valid;
    delay_packet[0] <= {ring_in_write, ring_in_addr, ring_in_data};
    for (int i = 1; i < 4; i++) begin
      delay_valid[i] <= delay_valid[i-1] & ring_reset_stage_n[i-1];
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_delay
    tsu_data_register #(
      .WIDTH(PACKET_WIDTH)
    ) u_stage (
      .clock   (rclk),
      .scan_en (scan_en),
      .enable  (delay_valid[i-1]),
      .data_in (delay_packet[i-1]),
      .data_out(delay_packet[i])
    );
  end

  assign {packet_write, packet_addr, packet_data} = delay_packet[3];

  // head decode
  assign to_top = (packet_addr[7:4] == RING_NODE_TOP);
  assign is_commit = to_top & (packet_addr[3:0] == REG_COMMIT);
  assign is_status = to_top & (packet_addr[3:0] == REG_STATUS);
  assign pending = (state != IDLE);

  // drops while a commit is open
  assign drop = delay_valid[3] & packet_write & pending & (!to_top | is_commit);
  assign start_commit = delay_valid[3] & packet_write & is_commit & !pending;
  assign clear_dropped = delay_valid[3] & packet_write & is_status & packet_data[1];

  // read data, replaced again by the addressed tile
  assign status = {{(RING_DATA_WIDTH - 3){1'b0}}, config_valid_sync, write_dropped, pending};

  always_comb begin
    head_data_next = packet_data;
    if (!packet_write) begin
      head_data_next = is_status ? status : '0;
    end
  end

  always_ff @(posedge rclk) begin
    if (!reset_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= delay_valid[3] & !drop;
    end
  end

  tsu_data_register #(
    .WIDTH(PACKET_WIDTH)
  ) u_head (
    .clock   (rclk),
    .scan_en (scan_en),
    .enable  (delay_valid[3]),
    .data_in ({packet_write, packet_addr, head_data_next}),
    .data_out({chain_out_write, chain_out_addr, chain_out_data})
  );

  // tail, behind the last tile
  always_ff @(posedge rclk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= chain_in_valid;
    end
  end

  tsu_data_register #(
    .WIDTH(PACKET_WIDTH)
  ) u_tail (
    .clock   (rclk),
    .scan_en (scan_en),
    .enable  (chain_in_valid),
    .data_in ({chain_in_write, chain_in_addr, chain_in_data}),
    .data_out({ring_out_write, ring_out_addr, ring_out_data})
  );

  // commit handshake
  // The request waits for the acknowledge of an interrupted handshake to fall.
  assign commit_returned = chain_in_valid & chain_in_write & (chain_in_addr == COMMIT_ADDRESS);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_commit) begin
          state_next = IN_RING;
        end
      end
      IN_RING: begin
        if (commit_returned) begin
          state_next = acknowledge_sync ? RETURNED : REQUEST;
        end
      end
      RETURNED: begin
        if (!acknowledge_sync) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_sync) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge rclk) begin
    if (!reset_n) begin
      state <= IDLE;
      commit_request <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      state <= state_next;
      commit_request <= (state_next == REQUEST);
      if (drop) begin
        write_dropped <= 1'b1;
      end else if (clear_dropped) begin
        write_dropped <= 1'b0;
      end
    end
  end

endmodule
