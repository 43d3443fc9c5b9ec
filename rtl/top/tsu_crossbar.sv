module tsu_crossbar
  import tsu_pkg::*;
(
  input  logic                                   gclk,
  input  logic                                   reset_n,
  input  logic [NUM_PORTS-1:0][NUM_TILES-1:0]    select_next,
  input  logic [NUM_TILES-1:0][RESULT_WIDTH-1:0] res_data,
  output logic [NUM_PORTS-1:0][RESULT_WIDTH-1:0] crossing
);

  localparam int SLICE = 64;
  localparam int SLICES = (RESULT_WIDTH + SLICE - 1) / SLICE;

  // Each 64-bit slice of a port's mux has its own copy of the reorder's select register, so that a
  // select drives 64 gates beside it rather than 408 spread over the port.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE;
      localparam int HIGH = (LOW + SLICE > RESULT_WIDTH) ? RESULT_WIDTH - 1 : LOW + SLICE - 1;

      logic [NUM_TILES-1:0] select_q;

      always_ff @(posedge gclk) begin
        if (!reset_n) begin
          select_q <= '0;
        end else begin
          select_q <= select_next[k];
        end
      end

      // one-hot and-or mux
      always_comb begin
        crossing[k][HIGH:LOW] = '0;
        for (int t = 0; t < NUM_TILES; t++) begin
          crossing[k][HIGH:LOW] = crossing[k][HIGH:LOW] | ({(HIGH - LOW + 1){select_q[t]}} & res_data[t][HIGH:LOW]);
        end
      end
    end
  end

endmodule
