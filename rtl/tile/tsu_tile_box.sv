module tsu_tile_box (
  input  logic             gclk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             advance,
  input  logic [3:0]       slot,
  input  logic             current_valid,
  input  logic [2:0][31:0] current_x,
  input  logic [2:0][31:0] current_y,
  input  logic [2:0][31:0] current_w,
  input  logic [2:0][9:0]  current_seed,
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
  output logic [3:0]       port_mask
);

  // one reciprocal and one projection pipeline serve the three vertices. The reciprocals run in slots
  // 0 to 9 and the six coordinates enter in slots 5 to 10, x before y. From there on each stage follows
  // the valid bit of the one before, so the last stages of a triangle overlap the next triangle's
  // window. The box and its port mask are written in slots 18 and 19.
  logic running;
  logic pick_load;
  logic reciprocal_run;
  logic select_load;

  assign running = advance & current_valid;
  assign pick_load = running & (slot <= 4'd5);
  assign reciprocal_run = running & (slot >= 4'd1) & (slot <= 4'd9);
  assign select_load = running & (slot >= 4'd5) & (slot <= 4'd10);

  // reciprocal of w, each vertex for two slots
  logic [1:0]  pick_vertex;
  logic        pick_clock;
  logic [12:0] pick_fraction;
  logic [9:0]  pick_seed;
  logic [7:0]  pick_exponent;

  assign pick_vertex = slot[2] ? 2'd2 : (slot[1] ? 2'd1 : 2'd0);

  tsu_clock_gate u_pick_gate (
    .clock      (gclk),
    .enable     (pick_load),
    .scan_en    (scan_en),
    .gated_clock(pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_fraction <= current_w[pick_vertex][22:10];
    pick_seed <= current_seed[pick_vertex];
    pick_exponent <= current_w[pick_vertex][30:23];
  end

  logic [11:0] reciprocal;
  logic [7:0]  reciprocal_exponent;

  tsu_tile_recip u_recip (
    .gclk      (gclk),
    .scan_en   (scan_en),
    .run       (reciprocal_run),
    .w_fraction(pick_fraction),
    .w_seed    (pick_seed),
    .w_exponent(pick_exponent),
    .reciprocal(reciprocal),
    .exponent  (reciprocal_exponent)
  );

  // stage valid bits
  logic sum_y;
  logic sum_first;
  logic sum_last;
  logic select_valid;
  logic multiply_r_valid;
  logic project_valid;
  logic multiply_s_valid;
  logic scale_valid;
  logic fix_valid;
  logic sum_valid;
  logic extent_done;
  logic clamp_done;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      multiply_r_valid <= 1'b0;
      project_valid <= 1'b0;
      multiply_s_valid <= 1'b0;
      scale_valid <= 1'b0;
      fix_valid <= 1'b0;
      sum_valid <= 1'b0;
      extent_done <= 1'b0;
      clamp_done <= 1'b0;
    end else if (advance) begin
      select_valid <= select_load;
      multiply_r_valid <= select_valid;
      project_valid <= multiply_r_valid;
      multiply_s_valid <= project_valid;
      scale_valid <= multiply_s_valid;
      fix_valid <= scale_valid;
      sum_valid <= fix_valid;
      extent_done <= sum_valid & sum_last;
      clamp_done <= extent_done;
    end
  end

  logic [10:0] stage_clock;

  tsu_clock_gate u_select_gate (
    .clock      (gclk),
    .enable     (select_load),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[0])
  );

  tsu_clock_gate u_multiply_r_gate (
    .clock      (gclk),
    .enable     (advance & select_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[1])
  );

  tsu_clock_gate u_project_gate (
    .clock      (gclk),
    .enable     (advance & multiply_r_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[2])
  );

  tsu_clock_gate u_multiply_s_gate (
    .clock      (gclk),
    .enable     (advance & project_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[3])
  );

  tsu_clock_gate u_scale_gate (
    .clock      (gclk),
    .enable     (advance & multiply_s_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[4])
  );

  tsu_clock_gate u_fix_gate (
    .clock      (gclk),
    .enable     (advance & scale_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[5])
  );

  tsu_clock_gate u_sum_gate (
    .clock      (gclk),
    .enable     (advance & fix_valid),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[6])
  );

  tsu_clock_gate u_extent_x_gate (
    .clock      (gclk),
    .enable     (advance & sum_valid & ~sum_y),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[7])
  );

  tsu_clock_gate u_extent_y_gate (
    .clock      (gclk),
    .enable     (advance & sum_valid & sum_y),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[8])
  );

  tsu_clock_gate u_clamp_gate (
    .clock      (gclk),
    .enable     (advance & extent_done),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[9])
  );

  tsu_clock_gate u_mask_gate (
    .clock      (gclk),
    .enable     (advance & clamp_done),
    .scan_en    (scan_en),
    .gated_clock(stage_clock[10])
  );

  // coordinate select
  logic [1:0]  select_vertex;
  logic [31:0] select_value;
  logic [11:0] select_reciprocal;
  logic [7:0]  select_exponent;
  logic        select_y;
  logic        select_first;
  logic        select_last;
  logic        guard;

  always_comb begin
    case (slot)
      4'd5, 4'd6: select_vertex = 2'd0;
      4'd7, 4'd8: select_vertex = 2'd1;
      default: select_vertex = 2'd2;
    endcase
  end

  always_ff @(posedge stage_clock[0]) begin
    select_value <= slot[0] ? current_x[select_vertex] : current_y[select_vertex];
    select_reciprocal <= reciprocal;
    select_exponent <= reciprocal_exponent;
    select_y <= ~slot[0];
    select_first <= select_vertex == 2'd0;
    select_last <= slot == 4'd10;
    if (slot == 4'd5) begin
      guard <= current_guard;
    end
  end

  // t * r in two halves of r
  logic [29:0]       product_r_low;
  logic [29:0]       product_r_high;
  logic signed [9:0] product_r_exponent;
  logic              product_r_sign;
  logic              product_r_zero;
  logic              product_r_y;
  logic              product_r_first;
  logic              product_r_last;

  always_ff @(posedge stage_clock[1]) begin
    product_r_low <= {6'd0, 1'b1, select_value[22:0]} * {24'd0, select_reciprocal[5:0]};
    product_r_high <= {6'd0, 1'b1, select_value[22:0]} * {24'd0, select_reciprocal[11:6]};
    product_r_exponent <= $signed({2'd0, select_value[30:23]}) - $signed({2'd0, select_exponent});
    product_r_sign <= select_value[31];
    product_r_zero <= select_value[30:23] == 8'd0;
    product_r_y <= select_y;
    product_r_first <= select_first;
    product_r_last <= select_last;
  end

  // u = trunc16(t * r), from bits 35 to 18 of the product
  logic [17:0] product_r;
  logic [15:0] product_r_top;
  logic [1:0]  product_r_drop;

  assign product_r = 18'(((({6'd0, product_r_high} << 6) + {6'd0, product_r_low})) >> 18);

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

  logic [15:0]       projected;
  logic signed [9:0] projected_exponent;
  logic              projected_sign;
  logic              projected_zero;
  logic              projected_y;
  logic              projected_first;
  logic              projected_last;
  logic [31:0]       scale;

  always_ff @(posedge stage_clock[2]) begin
    projected <= product_r_top;
    projected_exponent <= product_r_exponent - $signed({8'd0, product_r_drop});
    projected_sign <= product_r_sign;
    projected_zero <= product_r_zero;
    projected_y <= product_r_y;
    projected_first <= product_r_first;
    projected_last <= product_r_last;
    scale <= product_r_y ? scale_y : scale_x;
  end

  // u * scale in two halves of the scale
  logic [27:0]       product_s_low;
  logic [27:0]       product_s_high;
  logic signed [9:0] product_s_exponent;
  logic              product_s_sign;
  logic              product_s_zero;
  logic              product_s_y;
  logic              product_s_first;
  logic              product_s_last;

  always_ff @(posedge stage_clock[3]) begin
    product_s_low <= {12'd0, projected} * {16'd0, scale[11:0]};
    product_s_high <= {12'd0, projected} * {16'd0, 1'b1, scale[22:12]};
    product_s_exponent <= projected_exponent + $signed({2'd0, scale[30:23]}) - 10'sd134;
    product_s_sign <= projected_sign ^ scale[31];
    product_s_zero <= projected_zero | (scale[30:23] == 8'd0);
    product_s_y <= projected_y;
    product_s_first <= projected_first;
    product_s_last <= projected_last;
  end

  // v = trunc16(u * scale), from bits 39 to 23 of the product
  logic [16:0]       scaled;
  logic signed [9:0] scaled_shift_base;
  logic              scaled_sign;
  logic              scaled_zero;
  logic              scaled_y;
  logic              scaled_first;
  logic              scaled_last;

  always_ff @(posedge stage_clock[4]) begin
    scaled <= 17'(((({12'd0, product_s_high} << 12) + {12'd0, product_s_low})) >> 23);
    scaled_shift_base <= product_s_exponent;
    scaled_sign <= product_s_sign;
    scaled_zero <= product_s_zero;
    scaled_y <= product_s_y;
    scaled_first <= product_s_first;
    scaled_last <= product_s_last;
  end

  // fix: floor(|t| * 256), at most 2^25 - 1
  logic [15:0]       scaled_top;
  logic signed [9:0] scaled_shift;
  logic [24:0]       fix_scaled;
  logic [31:0]       offset;
  logic [7:0]        offset_exponent;
  logic [24:0]       fix_offset;

  assign scaled_top = scaled[16] ? scaled[16:1] : scaled[15:0];
  assign scaled_shift = scaled_shift_base + $signed({9'd0, scaled[16]});

  always_comb begin
    if (scaled_zero | (scaled_shift <= -10'sd16)) begin
      fix_scaled = 25'd0;
    end else if (scaled_shift >= 10'sd10) begin
      fix_scaled = 25'h1ffffff;
    end else begin
      fix_scaled = 25'(({25'd0, scaled_top} << 5'(scaled_shift + 10'sd16)) >> 16);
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
  logic        fixed_last;

  always_ff @(posedge stage_clock[5]) begin
    fixed_scaled <= fix_scaled;
    fixed_scaled_sign <= scaled_sign;
    fixed_offset <= fix_offset;
    fixed_offset_sign <= offset[31];
    fixed_y <= scaled_y;
    fixed_first <= scaled_first;
    fixed_last <= scaled_last;
  end

  // screen position in 1/256 pixel, pixel index by floor
  logic signed [26:0] position_scaled;
  logic signed [26:0] position_offset;
  logic signed [18:0] position_pixel;

  assign position_scaled = fixed_scaled_sign ? -$signed({2'd0, fixed_scaled}) : $signed({2'd0, fixed_scaled});
  assign position_offset = fixed_offset_sign ? -$signed({2'd0, fixed_offset}) : $signed({2'd0, fixed_offset});
  assign position_pixel = 19'((position_scaled + position_offset) >>> 8);

  logic signed [18:0] pixel;

  always_ff @(posedge stage_clock[6]) begin
    pixel <= position_pixel;
    sum_y <= fixed_y;
    sum_first <= fixed_first;
    sum_last <= fixed_last;
  end

  // extent over the three vertices
  logic signed [18:0] low_x;
  logic signed [18:0] high_x;
  logic signed [18:0] low_y;
  logic signed [18:0] high_y;

  always_ff @(posedge stage_clock[7]) begin
    if (sum_first | (pixel < low_x)) begin
      low_x <= pixel;
    end
    if (sum_first | (pixel > high_x)) begin
      high_x <= pixel;
    end
  end

  always_ff @(posedge stage_clock[8]) begin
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
    if (guard) begin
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

  always_ff @(posedge stage_clock[9]) begin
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

  always_ff @(posedge stage_clock[10]) begin
    port_mask <= mask;
  end

endmodule
