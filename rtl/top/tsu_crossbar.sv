module tsu_crossbar
  import tsu_pkg::*;
(
  input  logic [NUM_PORTS-1:0][NUM_TILES-1:0]    select,
  input  logic [NUM_TILES-1:0][RESULT_WIDTH-1:0] res_data,
  output logic [NUM_PORTS-1:0][RESULT_WIDTH-1:0] crossing
);

  // one-hot and-or mux per port
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      crossing[k] = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        crossing[k] = crossing[k] | ({RESULT_WIDTH{select[k][t]}} & res_data[t]);
      end
    end
  end

endmodule
