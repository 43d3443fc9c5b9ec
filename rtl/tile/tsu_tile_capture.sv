module tsu_tile_capture (
  input  logic               gclk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic [399:0]       vtx_data,
  input  logic [4:0]         vtx_seq,
  input  logic               vtx_load,
  input  logic               start,
  output logic               holding_valid,
  output logic [1:0][31:0]   holding_x,
  output logic [1:0][31:0]   holding_y,
  output logic [2:0][31:0]   current_x,
  output logic [2:0][31:0]   current_y,
  output logic [2:0][31:0]   current_w,
  output logic [2:0][9:0]    current_seed,
  output logic [15:0]        current_tag,
  output logic [4:0]         current_seq,
  output logic               current_killed,
  output logic               current_rejected,
  output logic               current_guard,
  output logic               current_repeated
);

  logic         holding_clock;
  logic         current_clock;
  logic [399:0] holding_data;
  logic [4:0]   holding_seq;

  // holding register
  tsu_clock_gate u_holding_gate (
    .clock      (gclk),
    .enable     (vtx_load),
    .scan_en    (scan_en),
    .gated_clock(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_data <= vtx_data;
    holding_seq <= vtx_seq;
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      holding_valid <= 1'b0;
    end else if (vtx_load) begin
      holding_valid <= 1'b1;
    end else if (start) begin
      holding_valid <= 1'b0;
    end
  end

  // fields of the held triangle
  logic [2:0][31:0] held_x;
  logic [2:0][31:0] held_y;
  logic [2:0][31:0] held_z;
  logic [2:0][31:0] held_w;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held_x[i] = holding_data[128*i +: 32];
      held_y[i] = holding_data[128*i + 32 +: 32];
      held_z[i] = holding_data[128*i + 64 +: 32];
      held_w[i] = holding_data[128*i + 96 +: 32];
    end
  end

  assign holding_x = held_x[1:0];
  assign holding_y = held_y[1:0];

  // kill and guard
  logic [2:0] vertex_killed;
  logic [2:0] vertex_guard;
  logic       killed;
  logic       guard;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex_killed[i] = (&held_x[i][30:23]) | (&held_y[i][30:23]) | (&held_z[i][30:23]) | (&held_w[i][30:23]);
      vertex_guard[i] = held_w[i][31] | (held_w[i][30:23] == 8'd0);
    end
  end

  assign killed = |vertex_killed;
  assign guard = |vertex_guard;

  // clip codes on flushed magnitudes, where a denormal compares as a zero of its sign
  logic [2:0][5:0] clip_code;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [30:0] magnitude_x;
      logic [30:0] magnitude_y;
      logic [30:0] magnitude_z;
      logic [30:0] magnitude_w;
      logic        sign_x;
      logic        sign_y;
      logic        sign_z;
      logic        sign_w;
      logic        x_less;
      logic        x_greater;
      logic        y_less;
      logic        y_greater;
      logic        z_less;
      logic        z_greater;
      logic        x_zero;
      logic        y_zero;
      logic        z_zero;
      logic        w_zero;

      sign_x = held_x[i][31];
      sign_y = held_y[i][31];
      sign_z = held_z[i][31];
      sign_w = held_w[i][31];
      x_zero = held_x[i][30:23] == 8'd0;
      y_zero = held_y[i][30:23] == 8'd0;
      z_zero = held_z[i][30:23] == 8'd0;
      w_zero = held_w[i][30:23] == 8'd0;
      magnitude_x = x_zero ? 31'd0 : held_x[i][30:0];
      magnitude_y = y_zero ? 31'd0 : held_y[i][30:0];
      magnitude_z = z_zero ? 31'd0 : held_z[i][30:0];
      magnitude_w = w_zero ? 31'd0 : held_w[i][30:0];

      x_less = magnitude_x < magnitude_w;
      x_greater = magnitude_x > magnitude_w;
      y_less = magnitude_y < magnitude_w;
      y_greater = magnitude_y > magnitude_w;
      z_less = magnitude_z < magnitude_w;
      z_greater = magnitude_z > magnitude_w;

      // x < -w
      if (sign_x == sign_w) begin
        clip_code[i][0] = sign_x & ~(x_zero & w_zero);
      end else begin
        clip_code[i][0] = sign_x ? x_greater : x_less;
      end

      // x > w
      if (sign_x != sign_w) begin
        clip_code[i][1] = ~sign_x & ~(x_zero & w_zero);
      end else begin
        clip_code[i][1] = sign_x ? x_less : x_greater;
      end

      // y < -w
      if (sign_y == sign_w) begin
        clip_code[i][2] = sign_y & ~(y_zero & w_zero);
      end else begin
        clip_code[i][2] = sign_y ? y_greater : y_less;
      end

      // y > w
      if (sign_y != sign_w) begin
        clip_code[i][3] = ~sign_y & ~(y_zero & w_zero);
      end else begin
        clip_code[i][3] = sign_y ? y_less : y_greater;
      end

      // z < 0
      clip_code[i][4] = sign_z & ~z_zero;

      // z > w
      if (sign_z != sign_w) begin
        clip_code[i][5] = ~sign_z & ~(z_zero & w_zero);
      end else begin
        clip_code[i][5] = sign_z ? z_less : z_greater;
      end
    end
  end

  logic rejected;

  assign rejected = |(clip_code[0] & clip_code[1] & clip_code[2]);

  // two vertices with equal x, y and w after the flush, where a zero exponent reads as a zero of
  // either sign
  logic [2:0] vertex_equal;
  logic       repeated;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0][31:0] pair_x;
      logic [1:0][31:0] pair_y;
      logic [1:0][31:0] pair_w;
      logic             equal_x;
      logic             equal_y;
      logic             equal_w;

      pair_x = {held_x[(i + 1) % 3], held_x[i]};
      pair_y = {held_y[(i + 1) % 3], held_y[i]};
      pair_w = {held_w[(i + 1) % 3], held_w[i]};
      equal_x = (pair_x[0] == pair_x[1]) | ((pair_x[0][30:23] == 8'd0) & (pair_x[1][30:23] == 8'd0));
      equal_y = (pair_y[0] == pair_y[1]) | ((pair_y[0][30:23] == 8'd0) & (pair_y[1][30:23] == 8'd0));
      equal_w = (pair_w[0] == pair_w[1]) | ((pair_w[0][30:23] == 8'd0) & (pair_w[1][30:23] == 8'd0));
      vertex_equal[i] = equal_x & equal_y & equal_w;
    end
  end

  assign repeated = |vertex_equal;

  // reciprocal seeds of w, ahead of the box unit
  logic [2:0][9:0] seed;

  for (genvar g = 0; g < 3; g++) begin : g_seed
    tsu_tile_seed u_seed (
      .index(held_w[g][22:17]),
      .seed (seed[g])
    );
  end

  // current register
  // the fused unit and the box unit read a zero exponent as zero, so x, y and w move unflushed
  tsu_clock_gate u_current_gate (
    .clock      (gclk),
    .enable     (start),
    .scan_en    (scan_en),
    .gated_clock(current_clock)
  );

  always_ff @(posedge current_clock) begin
    for (int i = 0; i < 3; i++) begin
      current_x[i] <= held_x[i];
      current_y[i] <= held_y[i];
      current_w[i] <= held_w[i];
      current_seed[i] <= seed[i];
    end
    current_tag <= holding_data[399:384];
    current_seq <= holding_seq;
    current_killed <= killed;
    current_rejected <= rejected;
    current_guard <= guard;
    current_repeated <= repeated;
  end

endmodule
