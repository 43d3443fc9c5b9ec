module tsu_tile_seed (
  input  logic [5:0] index,
  output logic [9:0] seed
);

  // T[i] = floor(131072 / (129 + 2i) + 1/2), 1016 at i = 0 and 514 at i = 63
  function automatic logic [63:0][9:0] seed_table();
    logic [63:0][9:0] table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[i] = 10'((2 * 131072 + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return table_values;
  endfunction

  localparam logic [63:0][9:0] SEED = seed_table();

  assign seed = SEED[index];

endmodule
