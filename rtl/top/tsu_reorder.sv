module tsu_reorder
  import tsu_pkg::*;
(
  input  logic                                 gclk,
  input  logic                                 reset_n,
  input  logic [NUM_TILES-1:0]                 res_valid,
  input  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0]  res_seq,
  input  logic [NUM_TILES-1:0][NUM_PORTS-1:0]  res_ports,
  input  logic                                 issue,
  input  logic [SEQ_WIDTH:0]                   next_sequence,
  input  logic [NUM_PORTS-1:0]                 port_room,
  output logic [NUM_PORTS-1:0][NUM_TILES-1:0]  select,
  output logic [NUM_TILES-1:0]                 res_pop,
  output logic [NUM_PORTS-1:0][SEQ_WIDTH:0]    pointer
);

  localparam int ENTRIES = 1 << SEQ_WIDTH;
  localparam int TILE_INDEX_WIDTH = 4;

  // heads of the tiles, registered at the hub
  logic [NUM_TILES-1:0]                head_valid;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0] head_seq;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] head_ports;

  always_ff @(posedge gclk) begin
    head_seq <= res_seq;
    head_ports <= res_ports;
    if (!reset_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= res_valid;
    end
  end

  // head tracking: a head is recorded once; after its pop the tile may show it for a few more cycles,
  // so it is told apart from the next head by its sequence number
  logic [NUM_TILES-1:0]                seen;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0] seen_seq;
  logic [NUM_TILES-1:0]                popped;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] taken;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] taking;
  logic [NUM_TILES-1:0]                record;
  logic [NUM_TILES-1:0]                pop;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
      assign taking[t][k] = select[k][t];
    end

    assign record[t] = head_valid[t] & !(seen[t] & (seen_seq[t] == head_seq[t]));
    assign pop[t] = seen[t] & !record[t] & !popped[t] & (((taken[t] | taking[t]) & head_ports[t]) == head_ports[t]);
  end

  always_ff @(posedge gclk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (record[t]) begin
        seen_seq[t] <= head_seq[t];
      end
    end
    if (!reset_n) begin
      seen <= '0;
      popped <= '0;
      taken <= '0;
      res_pop <= '0;
    end else begin
      seen <= head_valid & (seen | record);
      popped <= head_valid & ~record & (popped | pop);
      for (int t = 0; t < NUM_TILES; t++) begin
        taken[t] <= record[t] ? '0 : (taken[t] | taking[t]);
      end
      res_pop <= pop;
    end
  end

  // scoreboard by sequence number
  logic [ENTRIES-1:0]                        entry_done;
  logic [ENTRIES-1:0][TILE_INDEX_WIDTH-1:0]  entry_tile;
  logic [ENTRIES-1:0][NUM_PORTS-1:0]         entry_ports;
  logic [ENTRIES-1:0][NUM_TILES-1:0]         arriving;
  logic [ENTRIES-1:0]                        arrived;
  logic [ENTRIES-1:0][TILE_INDEX_WIDTH-1:0]  arriving_tile;
  logic [ENTRIES-1:0][NUM_PORTS-1:0]         arriving_ports;

  always_comb begin
    for (int s = 0; s < ENTRIES; s++) begin
      arriving_tile[s] = '0;
      arriving_ports[s] = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        arriving[s][t] = record[t] & (head_seq[t] == SEQ_WIDTH'(s));
        if (arriving[s][t]) begin
          arriving_tile[s] = arriving_tile[s] | TILE_INDEX_WIDTH'(t);
          arriving_ports[s] = arriving_ports[s] | head_ports[t];
        end
      end
      arrived[s] = (arriving[s] != '0);
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < ENTRIES; s++) begin
      if (arrived[s]) begin
        entry_tile[s] <= arriving_tile[s];
        entry_ports[s] <= arriving_ports[s];
      end
    end
    if (!reset_n) begin
      entry_done <= '0;
    end else begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (issue & (next_sequence[SEQ_WIDTH-1:0] == SEQ_WIDTH'(s))) begin
          entry_done[s] <= 1'b0;
        end else if (arrived[s]) begin
          entry_done[s] <= 1'b1;
        end
      end
    end
  end

  // port pointers: skip a done entry that leaves the port out, take one that names it while the
  // port stage has room; a done entry that names the port is still at the head of its tile
  logic [NUM_PORTS-1:0]                        allocated;
  logic [NUM_PORTS-1:0]                        current_done;
  logic [NUM_PORTS-1:0]                        current_wanted;
  logic [NUM_PORTS-1:0][TILE_INDEX_WIDTH-1:0]  current_tile;
  logic [NUM_PORTS-1:0]                        skip;
  logic [NUM_PORTS-1:0]                        take;
  logic [NUM_PORTS-1:0][NUM_TILES-1:0]         select_next;

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_pointer
    logic [SEQ_WIDTH-1:0] index;

    assign index = pointer[k][SEQ_WIDTH-1:0];
    assign allocated[k] = (pointer[k] != next_sequence);
    assign current_done[k] = entry_done[index];
    assign current_wanted[k] = entry_ports[index][k];
    assign current_tile[k] = entry_tile[index];
    assign skip[k] = allocated[k] & current_done[k] & !current_wanted[k];
    assign take[k] = allocated[k] & current_done[k] & current_wanted[k] & port_room[k];

    for (genvar t = 0; t < NUM_TILES; t++) begin : g_select
      assign select_next[k][t] = take[k] & (current_tile[k] == TILE_INDEX_WIDTH'(t));
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      pointer <= '0;
      select <= '0;
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        pointer[k] <= pointer[k] + (SEQ_WIDTH + 1)'(skip[k] | take[k]);
      end
      select <= select_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        assert ((select[k] & (select[k] - NUM_TILES'(1))) == '0);
        assert ((select[k] & ~head_valid) == '0);
      end
      for (int s = 0; s < ENTRIES; s++) begin
        assert ((arriving[s] & (arriving[s] - NUM_TILES'(1))) == '0);
      end
    end
  end

endmodule
