module tsu_reorder
  import tsu_pkg::*;
(
  input  logic                                 gclk,
  input  logic                                 reset_n,
  input  logic [NUM_TILES-1:0]                 res_valid,
  input  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0]  res_seq,
  input  logic [NUM_TILES-1:0][NUM_PORTS-1:0]  res_ports,
  input  logic                                 issue,
  input  logic [SEQ_WIDTH-1:0]                 next_sequence,
  input  logic [NUM_PORTS-1:0]                 port_room,
  output logic [NUM_PORTS-1:0][NUM_TILES-1:0]  select,
  output logic [NUM_PORTS-1:0][NUM_TILES-1:0]  select_next,
  output logic [NUM_TILES-1:0]                 res_pop,
  output logic [NUM_PORTS-1:0][SEQ_WIDTH:0]    outstanding
);

  localparam int ENTRIES = 1 << SEQ_WIDTH;
  localparam int TILE_INDEX_WIDTH = 4;

  // tile heads at the hub
  logic [NUM_TILES-1:0]                head_valid;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0] head_seq;
  logic [NUM_TILES-1:0][ENTRIES-1:0]   head_slot;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] head_ports;

  // head tracking
  // A popped head can stay visible for a few cycles, so a new head is told apart by its sequence number.
  logic [NUM_TILES-1:0]                seen;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0] seen_seq;
  logic [NUM_TILES-1:0]                seen_next;
  logic [NUM_TILES-1:0][SEQ_WIDTH-1:0] seen_seq_next;
  logic [NUM_TILES-1:0]                popped;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] taken;
  logic [NUM_TILES-1:0][NUM_PORTS-1:0] taking;
  logic [NUM_TILES-1:0]                record;
  logic [NUM_TILES-1:0]                record_next;
  logic [NUM_TILES-1:0]                pop;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
      assign taking[t][k] = select[k][t];
    end

    assign seen_next[t] = head_valid[t] & (seen[t] | record[t]);
    assign seen_seq_next[t] = record[t] ? head_seq[t] : seen_seq[t];
    assign record_next[t] = res_valid[t] & !(seen_next[t] & (seen_seq_next[t] == res_seq[t]));
    assign pop[t] = seen[t] & !record[t] & !popped[t] & (((taken[t] | taking[t]) & head_ports[t]) == head_ports[t]);
  end

  always_ff @(posedge gclk) begin
    head_seq <= res_seq;
    head_ports <= res_ports;
    seen_seq <= seen_seq_next;
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int s = 0; s < ENTRIES; s++) begin
        head_slot[t][s] <= (res_seq[t] == SEQ_WIDTH'(s));
      end
    end
    if (!reset_n) begin
      head_valid <= '0;
      record <= '0;
      seen <= '0;
      popped <= '0;
      taken <= '0;
      res_pop <= '0;
    end else begin
      head_valid <= res_valid;
      record <= record_next;
      seen <= seen_next;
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
        arriving[s][t] = record[t] & head_slot[t][s];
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
        if (issue & (next_sequence == SEQ_WIDTH'(s))) begin
          entry_done[s] <= 1'b0;
        end else if (arrived[s]) begin
          entry_done[s] <= 1'b1;
        end
      end
    end
  end

  // port pointers
  // A done entry that names the port is still at the head of its tile, because the tile pops it only
  // after every port it names has taken it.
  logic [NUM_PORTS-1:0][ENTRIES-1:0]           position;
  logic [NUM_PORTS-1:0]                        allocated;
  logic [NUM_PORTS-1:0]                        current_done;
  logic [NUM_PORTS-1:0]                        current_wanted;
  logic [NUM_PORTS-1:0][TILE_INDEX_WIDTH-1:0]  current_tile;
  logic [NUM_PORTS-1:0]                        skip;
  logic [NUM_PORTS-1:0]                        take;
  logic [NUM_PORTS-1:0]                        advance;
  logic [NUM_PORTS-1:0][SEQ_WIDTH:0]           outstanding_next;
  logic [NUM_PORTS-1:0][SEQ_WIDTH:0]           outstanding_more;
  logic [NUM_PORTS-1:0][SEQ_WIDTH:0]           outstanding_less;

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      current_done[k] = 1'b0;
      current_wanted[k] = 1'b0;
      current_tile[k] = '0;
      for (int s = 0; s < ENTRIES; s++) begin
        current_done[k] = current_done[k] | (position[k][s] & entry_done[s]);
        current_wanted[k] = current_wanted[k] | (position[k][s] & entry_ports[s][k]);
        current_tile[k] = current_tile[k] | ({TILE_INDEX_WIDTH{position[k][s]}} & entry_tile[s]);
      end
    end
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_pointer
    assign allocated[k] = (outstanding[k] != '0);
    assign skip[k] = allocated[k] & current_done[k] & !current_wanted[k];
    assign take[k] = allocated[k] & current_done[k] & current_wanted[k] & port_room[k];
    assign advance[k] = skip[k] | take[k];

    for (genvar t = 0; t < NUM_TILES; t++) begin : g_select
      assign select_next[k][t] = take[k] & (current_tile[k] == TILE_INDEX_WIDTH'(t));
    end

    // both neighbours formed ahead
    assign outstanding_more[k] = outstanding[k] + (SEQ_WIDTH + 1)'(1);
    assign outstanding_less[k] = outstanding[k] - (SEQ_WIDTH + 1)'(1);

    always_comb begin
      outstanding_next[k] = outstanding[k];
      if (issue & !advance[k]) begin
        outstanding_next[k] = outstanding_more[k];
      end
      if (!issue & advance[k]) begin
        outstanding_next[k] = outstanding_less[k];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        position[k] <= ENTRIES'(1);
      end
      outstanding <= '0;
      select <= '0;
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (advance[k]) begin
          position[k] <= {position[k][ENTRIES-2:0], position[k][ENTRIES-1]};
        end
      end
      outstanding <= outstanding_next;
      select <= select_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        assert (outstanding[k] <= (SEQ_WIDTH + 1)'(IN_FLIGHT_MAX));
        assert ((position[k] & (position[k] - ENTRIES'(1))) == '0);
        assert ((select[k] & (select[k] - NUM_TILES'(1))) == '0);
        assert ((select[k] & ~head_valid) == '0);
      end
      for (int s = 0; s < ENTRIES; s++) begin
        assert ((arriving[s] & (arriving[s] - NUM_TILES'(1))) == '0);
      end
    end
  end

endmodule
