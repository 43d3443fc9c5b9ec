module tsu_tile_box (
  input  logic             gclk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       slot,
  input  logic             current_valid,
  input  logic [2:0][31:0] current_x,
  input  logic [2:0][31:0] current_y,
  input  logic [2:0][31:0] current_w,
  input  logic             current_guard,
  input  logic [31:0]      scale_x,
  input  logic [31:0]      scale_y,
  input  logic [31:0]      offset_x,
  input  logic [31:0]      offset_y,
  input  logic [31:0]      scissor_x,
  input  logic [31:0]      scissor_y,
  input  logic [2:0]       tile_size,
  input  logic [7:0]       tile_port,
  output logic [15:0]      xmin,
  output logic [15:0]      ymin,
  output logic [15:0]      xmax,
  output logic [15:0]      ymax,
  output logic             empty,
  output logic [3:0]       port_mask,
  output logic             done
);

  // One reciprocal and one pipeline of two multipliers serve the three vertices. Reciprocals start in
  // slots 0 to 2, the six coordinates enter in slots 2 to 7, and the box and mask are ready after slot 14.
  logic running;
  logic reciprocal_load;
  logic reciprocal_store;
  logic select_load;
  logic multiply_load;
  logic scale_load;
  logic fix_load;
  logic sum_load;
  logic extent_load;
  logic clamp_load;
  logic mask_load;

  assign running = advance & current_valid;
  assign reciprocal_load = running & (slot <= 4'd2);
  assign reciprocal_store = running & (slot >= 4'd1) & (slot <= 4'd3);
  assign select_load = running & (slot >= 4'd2) & (slot <= 4'd7);
  assign multiply_load = running & (slot >= 4'd3) & (slot <= 4'd8);
  assign scale_load = running & (slot >= 4'd4) & (slot <= 4'd9);
  assign fix_load = running & (slot >= 4'd5) & (slot <= 4'd10);
  assign sum_load = running & (slot >= 4'd6) & (slot <= 4'd11);
  assign extent_load = running & (slot >= 4'd7) & (slot <= 4'd12);
  assign clamp_load = running & (slot == 4'd13);
  assign mask_load = running & (slot == 4'd14);
  assign done = mask_load;

  logic [9:0] stage_clock;
  logic       sum_y;

  tsu_clock_gate u_reciprocal_gate (
    .clock      (gclk),
    .enable     (reciprocal_store),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[0])
  );

  tsu_clock_gate u_select_gate (
    .clock      (gclk),
    .enable     (select_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[1])
  );

  tsu_clock_gate u_multiply_gate (
    .clock      (gclk),
    .enable     (multiply_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[2])
  );

  tsu_clock_gate u_scale_gate (
    .clock      (gclk),
    .enable     (scale_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[3])
  );

  tsu_clock_gate u_fix_gate (
    .clock      (gclk),
    .enable     (fix_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[4])
  );

  tsu_clock_gate u_sum_gate (
    .clock      (gclk),
    .enable     (sum_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[5])
  );

  tsu_clock_gate u_extent_x_gate (
    .clock      (gclk),
    .enable     (extent_load & ~sum_y),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[6])
  );

  tsu_clock_gate u_extent_y_gate (
    .clock      (gclk),
    .enable     (extent_load & sum_y),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[7])
  );

  tsu_clock_gate u_clamp_gate (
    .clock      (gclk),
    .enable     (clamp_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[8])
  );

  tsu_clock_gate u_mask_gate (
    .clock      (gclk),
    .enable     (mask_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[9])
  );

  // vertex of each step
  logic [1:0] reciprocal_vertex;
  logic [1:0] store_vertex;
  logic [1:0] select_vertex;

  always_comb begin
    case (slot)
      4'd0: reciprocal_vertex = 2'd0;
      4'd1: reciprocal_vertex = 2'd1;
      default: reciprocal_vertex = 2'd2;
    endcase
  end

  always_comb begin
    case (slot)
      4'd1: store_vertex = 2'd0;
      4'd2: store_vertex = 2'd1;
      default: store_vertex = 2'd2;
    endcase
  end

  always_comb begin
    case (slot)
      4'd2, 4'd3: select_vertex = 2'd0;
      4'd4, 4'd5: select_vertex = 2'd1;
      default: select_vertex = 2'd2;
    endcase
  end

  // reciprocal of w, one vertex per slot
  logic [11:0]      reciprocal;
  logic [7:0]       reciprocal_exponent;
  logic [2:0][11:0] vertex_reciprocal;
  logic [2:0][7:0]  vertex_exponent;

  tsu_tile_recip u_recip (
    .gclk      (gclk),
    .scan_en   (scan_en),
    .load      (reciprocal_load),
    .w_exponent(current_w[reciprocal_vertex][30:23]),
    .w_fraction(current_w[reciprocal_vertex][22:10]),
    .reciprocal(reciprocal),
    .exponent  (reciprocal_exponent)
  );

  always_ff @(posedge stage_clock[0]) begin
    vertex_reciprocal[store_vertex] <= reciprocal;
    vertex_exponent[store_vertex] <= reciprocal_exponent;
  end

  // coordinate select, x then y of each vertex
  logic [31:0] select_value;
  logic [11:0] select_reciprocal;
  logic [7:0]  select_exponent;
  logic        select_y;
  logic        select_first;

  always_ff @(posedge stage_clock[1]) begin
    select_value <= slot[0] ? current_y[select_vertex] : current_x[select_vertex];
    select_reciprocal <= vertex_reciprocal[select_vertex];
    select_exponent <= vertex_exponent[select_vertex];
    select_y <= slot[0];
    select_first <= select_vertex == 2'd0;
  end

  // u = trunc16(t * r), from bits 35 to 18 of the product
  logic [17:0]       product_r;
  logic [15:0]       product_r_top;
  logic [1:0]        product_r_drop;
  logic signed [9:0] product_r_exponent;

  assign product_r = 18'(({12'd0, 1'b1, select_value[22:0]} * {24'd0, select_reciprocal}) >> 18);

  // r can be 2047, one below the range that the table is built for, so the product has three
  // possible leading positions
  always_comb begin
    if (product_r[17]) begin
      product_r_top = product_r[17:2];
      product_r_drop = 2'd0;
    end else if (product_r[16]) begin
      product_r_top = product_r[16:1];
      product_r_drop = 2'd1;
    end else begin
      product_r_top = product_r[15:0];
      product_r_drop = 2'd2;
    end
  end

  assign product_r_exponent = $signed({2'd0, select_value[30:23]}) - $signed({2'd0, select_exponent}) - $signed({8'd0, product_r_drop});

  logic [15:0]       projected;
  logic signed [9:0] projected_exponent;
  logic              projected_sign;
  logic              projected_zero;
  logic              projected_y;
  logic              projected_first;

  always_ff @(posedge stage_clock[2]) begin
    projected <= product_r_top;
    projected_exponent <= product_r_exponent;
    projected_sign <= select_value[31];
    projected_zero <= select_value[30:23] == 8'd0;
    projected_y <= select_y;
    projected_first <= select_first;
  end

  // v = trunc16(u * scale), then the shift that fix applies
  logic [31:0]       scale;
  logic [16:0]       product_s;
  logic [15:0]       product_s_top;
  logic signed [9:0] product_s_shift;

  // bits 39 to 23 of the product
  assign scale = projected_y ? scale_y : scale_x;
  assign product_s = 17'(({24'd0, projected} * {16'd0, 1'b1, scale[22:0]}) >> 23);
  assign product_s_top = product_s[16] ? product_s[16:1] : product_s[15:0];
  assign product_s_shift = projected_exponent + $signed({2'd0, scale[30:23]}) - 10'sd134 + $signed({9'd0, product_s[16]});

  logic [15:0]       scaled;
  logic signed [9:0] scaled_shift;
  logic              scaled_sign;
  logic              scaled_zero;
  logic              scaled_y;
  logic              scaled_first;

  always_ff @(posedge stage_clock[3]) begin
    scaled <= product_s_top;
    scaled_shift <= product_s_shift;
    scaled_sign <= projected_sign ^ scale[31];
    scaled_zero <= projected_zero | (scale[30:23] == 8'd0);
    scaled_y <= projected_y;
    scaled_first <= projected_first;
  end

  // fix: floor(|t| * 256), at most 2^25 - 1
  logic [24:0] fix_scaled;
  logic [31:0] offset;
  logic [7:0]  offset_exponent;
  logic [24:0] fix_offset;

  always_comb begin
    if (scaled_zero | (scaled_shift <= -10'sd16)) begin
      fix_scaled = 25'd0;
    end else if (scaled_shift >= 10'sd10) begin
      fix_scaled = 25'h1ffffff;
    end else begin
      fix_scaled = 25'(({25'd0, scaled} << 5'(scaled_shift + 10'sd16)) >> 16);
    end
  end

  assign offset = scaled_y ? offset_y : offset_x;
  assign offset_exponent = offset[30:23];

  always_comb begin
    if (offset_exponent <= 8'd118) begin
      fix_offset = 25'd0;
    end else if (offset_exponent >= 8'd144) begin
      fix_offset = 25'h1ffffff;
    end else begin
      fix_offset = 25'(({25'd0, 1'b1, offset[22:0]} << 5'(offset_exponent - 8'd118)) >> 24);
    end
  end

  logic [24:0] fixed_scaled;
  logic        fixed_scaled_sign;
  logic [24:0] fixed_offset;
  logic        fixed_offset_sign;
  logic        fixed_y;
  logic        fixed_first;

  always_ff @(posedge stage_clock[4]) begin
    fixed_scaled <= fix_scaled;
    fixed_scaled_sign <= scaled_sign;
    fixed_offset <= fix_offset;
    fixed_offset_sign <= offset[31];
    fixed_y <= scaled_y;
    fixed_first <= scaled_first;
  end

  // screen position in 1/256 pixel, pixel index by floor
  logic signed [26:0] position_scaled;
  logic signed [26:0] position_offset;
  logic signed [18:0] position_pixel;

  assign position_scaled = fixed_scaled_sign ? -$signed({2'd0, fixed_scaled}) : $signed({2'd0, fixed_scaled});
  assign position_offset = fixed_offset_sign ? -$signed({2'd0, fixed_offset}) : $signed({2'd0, fixed_offset});
  assign position_pixel = 19'((position_scaled + position_offset) >>> 8);

  logic signed [18:0] pixel;
  logic               sum_first;

  always_ff @(posedge stage_clock[5]) begin
    pixel <= position_pixel;
    sum_y <= fixed_y;
    sum_first <= fixed_first;
  end

  // extent over the three vertices
  logic signed [18:0] low_x;
  logic signed [18:0] high_x;
  logic signed [18:0] low_y;
  logic signed [18:0] high_y;

  always_ff @(posedge stage_clock[6]) begin
    if (sum_first | (pixel < low_x)) begin
      low_x <= pixel;
    end
    if (sum_first | (pixel > high_x)) begin
      high_x <= pixel;
    end
  end

  always_ff @(posedge stage_clock[7]) begin
    if (sum_first | (pixel < low_y)) begin
      low_y <= pixel;
    end
    if (sum_first | (pixel > high_y)) begin
      high_y <= pixel;
    end
  end

  // widen by two pixels and clamp to the scissor, or the whole scissor under the guard
  logic signed [19:0] wide_xmin;
  logic signed [19:0] wide_ymin;
  logic signed [19:0] wide_xmax;
  logic signed [19:0] wide_ymax;
  logic signed [19:0] scissor_xmin;
  logic signed [19:0] scissor_ymin;
  logic signed [19:0] scissor_xmax;
  logic signed [19:0] scissor_ymax;
  logic signed [19:0] clamp_xmin;
  logic signed [19:0] clamp_ymin;
  logic signed [19:0] clamp_xmax;
  logic signed [19:0] clamp_ymax;

  assign wide_xmin = $signed({low_x[18], low_x}) - 20'sd2;
  assign wide_ymin = $signed({low_y[18], low_y}) - 20'sd2;
  assign wide_xmax = $signed({high_x[18], high_x}) + 20'sd2;
  assign wide_ymax = $signed({high_y[18], high_y}) + 20'sd2;
  assign scissor_xmin = $signed({4'd0, scissor_x[15:0]});
  assign scissor_xmax = $signed({4'd0, scissor_x[31:16]});
  assign scissor_ymin = $signed({4'd0, scissor_y[15:0]});
  assign scissor_ymax = $signed({4'd0, scissor_y[31:16]});

  always_comb begin
    if (current_guard) begin
      clamp_xmin = scissor_xmin;
      clamp_ymin = scissor_ymin;
      clamp_xmax = scissor_xmax;
      clamp_ymax = scissor_ymax;
    end else begin
      clamp_xmin = (wide_xmin > scissor_xmin) ? wide_xmin : scissor_xmin;
      clamp_ymin = (wide_ymin > scissor_ymin) ? wide_ymin : scissor_ymin;
      clamp_xmax = (wide_xmax < scissor_xmax) ? wide_xmax : scissor_xmax;
      clamp_ymax = (wide_ymax < scissor_ymax) ? wide_ymax : scissor_ymax;
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    xmin <= clamp_xmin[15:0];
    ymin <= clamp_ymin[15:0];
    xmax <= clamp_xmax[15:0];
    ymax <= clamp_ymax[15:0];
    empty <= (clamp_xmin > clamp_xmax) | (clamp_ymin > clamp_ymax);
  end

  // port mask
  logic [3:0] mask;

  tsu_tile_port_mask u_port_mask (
    .xmin     (xmin),
    .ymin     (ymin),
    .xmax     (xmax),
    .ymax     (ymax),
    .tile_size(tile_size),
    .tile_port(tile_port),
    .mask     (mask)
  );

  always_ff @(posedge stage_clock[9]) begin
    port_mask <= mask;
  end

endmodule
