module tsu_tile_sequencer (
  input  logic             gclk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             advance,

  // triangles
  input  logic             holding_valid,
  input  logic [1:0][31:0] holding_x,
  input  logic [1:0][31:0] holding_y,
  input  logic [2:0][31:0] current_x,
  input  logic [2:0][31:0] current_y,
  input  logic [2:0][31:0] current_w,
  input  logic [31:0]      half_pixel_x,
  input  logic [31:0]      half_pixel_y,
  output logic             start,
  output logic [3:0]       slot,
  output logic             current_valid,
  output logic             summary_load,
  output logic             tile_credit,

  // fused unit
  output logic             fma_in_valid,
  output logic [31:0]      fma_in_a,
  output logic [31:0]      fma_in_b,
  output logic [31:0]      fma_in_c,
  output logic [31:0]      fma_in_d,
  output logic [31:0]      fma_in_e,
  output logic             fma_in_negate_cd,
  output logic             fma_in_round_up,
  output logic [3:0]       fma_in_tag,
  input  logic             fma_early_valid,
  input  logic             fma_early_negative,
  input  logic             fma_early_zero,
  input  logic [3:0]       fma_early_tag,
  input  logic             fma_out_valid,
  input  logic [31:0]      fma_out_result,
  input  logic             fma_out_overflow,
  input  logic             fma_out_exact,
  input  logic [3:0]       fma_out_tag,

  // results of the triangle being assembled
  output logic [31:0]      edge_a0,
  output logic [31:0]      edge_b0,
  output logic [31:0]      edge_c0,
  output logic [31:0]      edge_a1,
  output logic [31:0]      edge_b1,
  output logic [31:0]      edge_c1,
  output logic [31:0]      edge_a2,
  output logic [31:0]      edge_b2,
  output logic [31:0]      determinant,
  output logic             determinant_negative,
  output logic             determinant_exact_zero,
  output logic             determinant_exact,
  output logic signed [9:0] winding_threshold,
  output logic             coefficient_flushed,
  output logic             operation_overflow,
  output logic             dilation_overflow,
  output logic             record_early
);

  // operation tags
  localparam logic [3:0] OP_C2 = 4'd0;
  localparam logic [3:0] OP_C0 = 4'd1;
  localparam logic [3:0] OP_C1 = 4'd2;
  localparam logic [3:0] OP_P = 4'd3;
  localparam logic [3:0] OP_A0 = 4'd4;
  localparam logic [3:0] OP_B0 = 4'd5;
  localparam logic [3:0] OP_A1 = 4'd6;
  localparam logic [3:0] OP_B1 = 4'd7;
  localparam logic [3:0] OP_A2 = 4'd8;
  localparam logic [3:0] OP_DET = 4'd9;
  localparam logic [3:0] OP_B2 = 4'd10;
  localparam logic [3:0] OP_D0 = 4'd11;
  localparam logic [3:0] OP_D1 = 4'd12;
  localparam logic [3:0] OP_D2 = 4'd13;

  // edges from the credit pulse to the sample of vtx_load, through the distributor and the two
  // broadcast stages of the top
  localparam int LOOP_LATENCY = 4;

  // the credit flop rises at the edge that enters CREDIT_SLOT, and the top samples vtx_load
  // LOOP_LATENCY edges later. A triangle sampled by the edge that enters slot 15 still starts at
  // slot 16, so 15 - LOOP_LATENCY is the latest credit slot. One cycle of margin absorbs a
  // round-robin delay in the distributor. Each further cycle adds a cycle of waiting in the
  // holding register to every triangle, which the 32-entry window cannot afford at full rate.
  localparam int CREDIT_MARGIN = 1;
  localparam logic [3:0] CREDIT_SLOT = 4'(15 - LOOP_LATENCY - CREDIT_MARGIN);

  // schedule state
  logic       previous_pending;
  logic       wrap;
  logic       idle;
  logic [3:0] next_slot;
  logic       next_current_valid;
  logic       next_previous_pending;

  assign wrap = slot == 4'd15;

  // no operation of an earlier triangle is left to issue after this cycle
  assign idle = ~current_valid & (~previous_pending | (slot == 4'd3));

  assign start = advance & holding_valid & (wrap | idle);
  assign next_slot = (start | wrap) ? 4'd0 : slot + 4'd1;
  assign next_current_valid = start | (current_valid & ~wrap);
  assign next_previous_pending = (start | wrap) ? current_valid : (previous_pending & (slot != 4'd3));

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      slot <= 4'd0;
      current_valid <= 1'b0;
      previous_pending <= 1'b0;
    end else if (advance) begin
      slot <= next_slot;
      current_valid <= next_current_valid;
      previous_pending <= next_previous_pending;
    end
  end

  // the current register is about to take the next triangle
  assign summary_load = advance & current_valid & wrap;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      tile_credit <= 1'b0;
    end else begin
      tile_credit <= advance & next_current_valid & (next_slot == CREDIT_SLOT);
    end
  end

  logic [31:0] edge_c2;

  // winding as soon as the determinant's sign is out of the fused unit
  logic determinant_sign_now;
  logic determinant_sign_early;

  assign determinant_sign_early = fma_early_valid & (fma_early_tag == OP_DET);
  assign determinant_sign_now = determinant_sign_early ? fma_early_negative : determinant_negative;
  assign record_early = fma_early_valid & (fma_early_tag == OP_D2);

  // next operation
  logic        next_valid;
  logic [3:0]  next_tag;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_c;
  logic [31:0] next_d;
  logic [31:0] next_e;
  logic        next_negate;
  logic        next_round_up;
  logic        next_forward_b;
  logic        next_forward_c;
  logic        next_forward_e;
  logic        next_flip_early;

  always_comb begin
    next_valid = 1'b0;
    next_tag = OP_C2;
    next_a = 32'd0;
    next_b = 32'd0;
    next_c = 32'd0;
    next_d = 32'd0;
    next_e = 32'd0;
    next_negate = 1'b1;
    next_round_up = 1'b0;
    next_forward_b = 1'b0;
    next_forward_c = 1'b0;
    next_forward_e = 1'b0;
    next_flip_early = 1'b0;

    case (next_slot)
      4'd0: begin
        next_valid = next_current_valid;
        next_tag = OP_C2;
        next_a = holding_x[0];
        next_b = holding_y[1];
        next_c = holding_y[0];
        next_d = holding_x[1];
      end
      4'd1: begin
        next_valid = next_previous_pending;
        next_tag = OP_D0;
        next_a = {1'b0, edge_a0[30:0]};
        next_b = half_pixel_x;
        next_c = {1'b0, edge_b0[30:0]};
        next_d = half_pixel_y;
        next_e = edge_c0;
        next_negate = 1'b0;
        next_round_up = 1'b1;
        next_flip_early = 1'b1;
      end
      4'd2: begin
        next_valid = next_previous_pending;
        next_tag = OP_D1;
        next_a = {1'b0, edge_a1[30:0]};
        next_b = half_pixel_x;
        next_c = {1'b0, edge_b1[30:0]};
        next_d = half_pixel_y;
        next_e = {edge_c1[31] ^ determinant_sign_now, edge_c1[30:0]};
        next_negate = 1'b0;
        next_round_up = 1'b1;
      end
      4'd3: begin
        next_valid = next_previous_pending;
        next_tag = OP_D2;
        next_a = {1'b0, edge_a2[30:0]};
        next_b = half_pixel_x;
        next_d = half_pixel_y;
        next_e = {edge_c2[31] ^ determinant_sign_now, edge_c2[30:0]};
        next_negate = 1'b0;
        next_round_up = 1'b1;
        next_forward_c = 1'b1;
      end
      4'd4: begin
        next_valid = next_current_valid;
        next_tag = OP_C0;
        next_a = current_x[1];
        next_b = current_y[2];
        next_c = current_y[1];
        next_d = current_x[2];
      end
      4'd5: begin
        next_valid = next_current_valid;
        next_tag = OP_C1;
        next_a = current_x[2];
        next_b = current_y[0];
        next_c = current_y[2];
        next_d = current_x[0];
      end
      4'd6: begin
        next_valid = next_current_valid;
        next_tag = OP_P;
        next_a = current_w[2];
        next_negate = 1'b0;
        next_forward_b = 1'b1;
      end
      4'd7: begin
        next_valid = next_current_valid;
        next_tag = OP_A0;
        next_a = current_y[1];
        next_b = current_w[2];
        next_c = current_w[1];
        next_d = current_y[2];
      end
      4'd8: begin
        next_valid = next_current_valid;
        next_tag = OP_B0;
        next_a = current_w[1];
        next_b = current_x[2];
        next_c = current_x[1];
        next_d = current_w[2];
      end
      4'd9: begin
        next_valid = next_current_valid;
        next_tag = OP_A1;
        next_a = current_y[2];
        next_b = current_w[0];
        next_c = current_w[2];
        next_d = current_y[0];
      end
      4'd10: begin
        next_valid = next_current_valid;
        next_tag = OP_B1;
        next_a = current_w[2];
        next_b = current_x[0];
        next_c = current_x[2];
        next_d = current_w[0];
      end
      4'd11: begin
        next_valid = next_current_valid;
        next_tag = OP_A2;
        next_a = current_y[0];
        next_b = current_w[1];
        next_c = current_w[0];
        next_d = current_y[1];
      end
      4'd12: begin
        // c1 leaves the fused unit in this cycle
        next_valid = next_current_valid;
        next_tag = OP_DET;
        next_a = current_w[0];
        next_b = edge_c0;
        next_c = current_w[1];
        next_d = fma_out_result;
        next_negate = 1'b0;
        next_forward_e = 1'b1;
      end
      4'd13: begin
        next_valid = next_current_valid;
        next_tag = OP_B2;
        next_a = current_w[0];
        next_b = current_x[1];
        next_c = current_x[0];
        next_d = current_w[1];
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  // operand registers
  logic        operand_clock;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] operand_d;
  logic [31:0] operand_e;
  logic        operand_negate;
  logic        operand_round_up;
  logic [3:0]  operand_tag;
  logic        forward_b;
  logic        forward_c;
  logic        forward_e;
  logic        flip_early;

  tsu_clock_gate u_operand_gate (
    .clock      (gclk),
    .enable     (advance & next_valid),
    .scan_en    (scan_en),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_c <= next_c;
    operand_d <= next_d;
    operand_e <= next_e;
    operand_negate <= next_negate;
    operand_round_up <= next_round_up;
    operand_tag <= next_tag;
    forward_b <= next_forward_b;
    forward_c <= next_forward_c;
    forward_e <= next_forward_e;
    flip_early <= next_flip_early;
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      fma_in_valid <= 1'b0;
    end else if (advance) begin
      fma_in_valid <= next_valid;
    end
  end

  // forwarding, one level of mux ahead of the fused unit
  assign fma_in_a = operand_a;
  assign fma_in_b = forward_b ? fma_out_result : operand_b;
  assign fma_in_c = forward_c ? {1'b0, fma_out_result[30:0]} : operand_c;
  assign fma_in_d = operand_d;
  assign fma_in_e = forward_e ? fma_out_result : {operand_e[31] ^ (flip_early & fma_early_negative), operand_e[30:0]};
  assign fma_in_negate_cd = operand_negate;
  assign fma_in_round_up = operand_round_up;
  assign fma_in_tag = operand_tag;

  // result capture
  // c0 and c1 are overwritten by their dilated values, which follow after their last read
  logic        capture;
  logic [11:0] capture_enable;
  logic [11:0] capture_clock;

  assign capture = advance & fma_out_valid;

  assign capture_enable[0] = capture & (fma_out_tag == OP_C2);
  assign capture_enable[1] = capture & ((fma_out_tag == OP_C0) | (fma_out_tag == OP_D0));
  assign capture_enable[2] = capture & ((fma_out_tag == OP_C1) | (fma_out_tag == OP_D1));
  assign capture_enable[3] = capture & (fma_out_tag == OP_A0);
  assign capture_enable[4] = capture & (fma_out_tag == OP_B0);
  assign capture_enable[5] = capture & (fma_out_tag == OP_A1);
  assign capture_enable[6] = capture & (fma_out_tag == OP_B1);
  assign capture_enable[7] = capture & (fma_out_tag == OP_A2);
  assign capture_enable[8] = capture & (fma_out_tag == OP_B2);
  assign capture_enable[9] = capture & (fma_out_tag == OP_DET);
  assign capture_enable[10] = advance & determinant_sign_early;
  assign capture_enable[11] = capture;

  for (genvar g = 0; g < 12; g++) begin : g_capture_gate
    tsu_clock_gate u_gate (
      .clock      (gclk),
      .enable     (capture_enable[g]),
      .scan_en    (scan_en),
      .gated_clock(capture_clock[g])
    );
  end

  always_ff @(posedge capture_clock[0]) begin
    edge_c2 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[1]) begin
    edge_c0 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[2]) begin
    edge_c1 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[3]) begin
    edge_a0 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[4]) begin
    edge_b0 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[5]) begin
    edge_a1 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[6]) begin
    edge_b1 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[7]) begin
    edge_a2 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[8]) begin
    edge_b2 <= fma_out_result;
  end

  always_ff @(posedge capture_clock[9]) begin
    determinant <= fma_out_result;
  end

  always_ff @(posedge capture_clock[10]) begin
    determinant_negative <= fma_early_negative;
    determinant_exact_zero <= fma_early_zero;
  end

  // least biased exponent of det for a certain winding, formed as p leaves the fused unit. A zero
  // exponent field counts as 25, which is the bound's exponent of -102 for a zero.
  logic        [2:0][7:0] exponent_c;
  logic        [7:0]      exponent_p;
  logic signed [9:0]      bound_term [4];
  logic signed [9:0]      threshold_next;

  assign exponent_c[0] = (edge_c0[30:23] == 8'd0) ? 8'd25 : edge_c0[30:23];
  assign exponent_c[1] = (edge_c1[30:23] == 8'd0) ? 8'd25 : edge_c1[30:23];
  assign exponent_c[2] = (edge_c2[30:23] == 8'd0) ? 8'd25 : edge_c2[30:23];
  assign exponent_p = (fma_out_result[30:23] == 8'd0) ? 8'd25 : fma_out_result[30:23];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (current_w[i][30:23] == 8'd0) begin
        bound_term[i] = -10'sd512;
      end else begin
        bound_term[i] = $signed({2'b00, current_w[i][30:23]}) + $signed({2'b00, exponent_c[i]}) - 10'sd147;
      end
    end
    bound_term[3] = $signed({2'b00, exponent_p}) - 10'sd21;

    threshold_next = bound_term[3];
    for (int i = 0; i < 3; i++) begin
      if (bound_term[i] > threshold_next) begin
        threshold_next = bound_term[i];
      end
    end
  end

  // overflow and flushed coefficients of the eleven first-window operations, c2 always first, and overflow of
  // the dilations; each is held from b2 on, since the next triangle's c2 follows before the record
  logic main_overflow;
  logic main_flushed;
  logic main_exact;
  logic flushed;

  assign flushed = (fma_out_result[30:23] == 8'd0) & ~fma_out_exact;

  always_ff @(posedge capture_clock[11]) begin
    if (fma_out_tag == OP_C2) begin
      main_overflow <= fma_out_overflow;
      main_flushed <= flushed;
      main_exact <= fma_out_exact;
    end else if (fma_out_tag <= OP_DET) begin
      main_overflow <= main_overflow | fma_out_overflow;
      main_flushed <= main_flushed | (flushed & (fma_out_tag != OP_P) & (fma_out_tag != OP_DET));
      main_exact <= main_exact & fma_out_exact;
    end

    if (fma_out_tag == OP_B2) begin
      operation_overflow <= main_overflow | fma_out_overflow;
      coefficient_flushed <= main_flushed | flushed;
      dilation_overflow <= 1'b0;
    end else if ((fma_out_tag == OP_D0) | (fma_out_tag == OP_D1)) begin
      dilation_overflow <= dilation_overflow | fma_out_overflow;
    end

    // c2, c0, c1 and p are exact, so the determinant operation's exact value is the vertices' determinant
    if (fma_out_tag == OP_P) begin
      winding_threshold <= threshold_next;
      determinant_exact <= main_exact & fma_out_exact;
    end
  end

endmodule
