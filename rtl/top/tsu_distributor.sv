module tsu_distributor
  import tsu_pkg::*;
(
  input  logic                                gclk,
  input  logic                                reset_n,
  input  logic                                head_valid,
  input  logic [NUM_TILES-1:0]                tile_credit,
  input  logic [NUM_PORTS-1:0][SEQ_WIDTH:0]   outstanding,
  output logic                                issue,
  output logic [NUM_TILES-1:0]                grant,
  output logic [SEQ_WIDTH-1:0]                next_sequence,
  output logic                                none_in_flight
);

  logic [NUM_TILES-1:0]              credit;
  logic [NUM_TILES-1:0]              priority_mask;
  logic [NUM_TILES-1:0]              preferred;
  logic [NUM_TILES-1:0]              candidates;
  logic [NUM_TILES-1:0]              pick;
  logic                              full_q;
  logic [NUM_PORTS-1:0]              at_limit;
  logic [NUM_PORTS-1:0]              below_limit_by_one;
  logic [NUM_PORTS-1:0]              port_empty;

  // round robin over credited tiles
  assign preferred = credit & priority_mask;
  assign candidates = (preferred != '0) ? preferred : credit;
  assign pick = candidates & ~(candidates - NUM_TILES'(1));

  assign issue = head_valid & (credit != '0) & !full_q;
  assign grant = issue ? pick : '0;

  // in-flight limit
  // The pointers' own advance in this cycle is left out, which only costs a cycle at 32.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    assign at_limit[k] = (outstanding[k] == (SEQ_WIDTH + 1)'(IN_FLIGHT_MAX));
    assign below_limit_by_one[k] = (outstanding[k] == (SEQ_WIDTH + 1)'(IN_FLIGHT_MAX - 1));
    assign port_empty[k] = (outstanding[k] == '0);
  end

  assign none_in_flight = (port_empty == '1);

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      credit <= '1;
      priority_mask <= '1;
      next_sequence <= '0;
      full_q <= 1'b0;
    end else begin
      credit <= (credit & ~grant) | tile_credit;
      if (issue) begin
        priority_mask <= ~(pick | (pick - NUM_TILES'(1)));
      end
      next_sequence <= next_sequence + SEQ_WIDTH'(issue);
      full_q <= (at_limit != '0) | (issue & (below_limit_by_one != '0));
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      assert ((tile_credit & credit) == '0);
      assert (!(issue & (at_limit != '0)));
    end
  end

endmodule
