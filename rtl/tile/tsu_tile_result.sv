module tsu_tile_result (
  input  logic          gclk,
  input  logic          scan_en,
  input  logic          reset_n,
  output logic          advance,

  // triangle, box and port mask
  input  logic          summary_load,
  input  logic [15:0]   current_tag,
  input  logic [4:0]    current_seq,
  input  logic          current_killed,
  input  logic          current_rejected,
  input  logic          current_guard,
  input  logic          current_repeated,
  input  logic [15:0]   xmin,
  input  logic [15:0]   ymin,
  input  logic [15:0]   xmax,
  input  logic [15:0]   ymax,
  input  logic          empty,
  input  logic [3:0]    port_mask,
  input  logic [1:0]    cull_mode,

  // fused unit results
  input  logic [31:0]   edge_a0,
  input  logic [31:0]   edge_b0,
  input  logic [31:0]   edge_c0,
  input  logic [31:0]   edge_a1,
  input  logic [31:0]   edge_b1,
  input  logic [31:0]   edge_c1,
  input  logic [31:0]   edge_a2,
  input  logic [31:0]   edge_b2,
  input  logic [31:0]   determinant,
  input  logic          determinant_negative,
  input  logic          determinant_exact_zero,
  input  logic          determinant_exact,
  input  logic signed [9:0] winding_threshold,
  input  logic          coefficient_flushed,
  input  logic          operation_overflow,
  input  logic          dilation_overflow,
  input  logic          record_early,
  input  logic [31:0]   last_result,
  input  logic          last_overflow,

  // head result register
  output logic          res_valid,
  output logic [407:0]  res_data,
  output logic [3:0]    res_ports,
  output logic [4:0]    res_seq,
  input  logic          res_pop
);

  // triangle summary, held from slot 15 until the record
  logic        summary_clock;
  logic [15:0] summary_tag;
  logic [4:0]  summary_seq;
  logic        summary_killed;
  logic        summary_rejected;
  logic        summary_guard;
  logic        summary_repeated;

  tsu_clock_gate u_summary_gate (
    .clock      (gclk),
    .enable     (summary_load),
    .scan_en    (scan_en),
    .gated_clock(summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    summary_tag <= current_tag;
    summary_seq <= current_seq;
    summary_killed <= current_killed;
    summary_rejected <= current_rejected;
    summary_guard <= current_guard;
    summary_repeated <= current_repeated;
  end

  // outcome, in the order of the tests
  logic       overflow;
  logic       killed_format;
  logic       certain;
  logic       box_only;
  logic       back_facing;
  logic       zero_area;
  logic       culled;
  logic       silent;
  logic [7:0] flags;
  logic [3:0] ports;

  // the winding is certain by the error bound, or because the determinant's inputs are exact; the record then
  // keeps its coefficients unless one of them flushed to zero
  assign certain = ((determinant[30:23] != 8'd0) & ($signed({2'b00, determinant[30:23]}) >= winding_threshold))
                 | (determinant_exact & ~determinant_exact_zero);
  assign box_only = ~certain | coefficient_flushed;
  assign overflow = operation_overflow | (~box_only & (dilation_overflow | last_overflow));
  assign killed_format = summary_killed | (~summary_rejected & overflow);
  assign back_facing = certain & determinant_negative;
  assign zero_area = summary_repeated | (determinant_exact & determinant_exact_zero);
  assign culled = (&cull_mode) | (certain & ((cull_mode[0] & determinant_negative) | (cull_mode[1] & ~determinant_negative)));
  assign silent = summary_rejected | zero_area | culled | empty;

  always_comb begin
    if (killed_format) begin
      flags = {6'd0, ~summary_killed, summary_killed};
      ports = 4'b0001;
    end else begin
      flags = {summary_guard, back_facing, empty, zero_area, culled, summary_rejected, 2'b00};
      ports = silent ? 4'd0 : port_mask;
    end
  end

  // record
  // a box-only record leaves every coefficient zero, so the box alone bounds the coverage
  logic [31:0]  winding;
  logic [407:0] record;

  assign winding = {determinant_negative, 31'd0};

  always_comb begin
    if (killed_format) begin
      record = {flags, summary_tag, 16'h0000, 16'h0000, 16'hffff, 16'hffff, 320'd0};
    end else if (box_only) begin
      record = {flags, summary_tag, ymax, xmax, ymin, xmin, determinant, 288'd0};
    end else begin
      record = {flags, summary_tag, ymax, xmax, ymin, xmin, determinant,
                last_result, edge_b2 ^ winding, edge_a2 ^ winding,
                edge_c1, edge_b1 ^ winding, edge_a1 ^ winding,
                edge_c0, edge_b0 ^ winding, edge_a0 ^ winding};
    end
  end

  // occupancy and stall
  // the stall flop is decided a cycle ahead from the next occupancy, so that it can drive the whole
  // pipeline's enables from a register. A pop in a stalled cycle lets the record in one cycle later.
  // res_pop goes straight into a flop, so the head changes one edge after the pop is sampled, and
  // res_valid is a copy of head_valid that drives only the pin.
  logic pop;
  logic head_valid;
  logic ready;
  logic stall;
  logic second_valid;
  logic write;
  logic ready_next;
  logic head_enable;
  logic second_enable;
  logic head_valid_next;
  logic second_valid_next;

  assign advance = ~stall;
  assign write = ready & ~stall;
  assign ready_next = stall ? ready : record_early;

  always_comb begin
    if (pop) begin
      head_enable = write | second_valid;
      second_enable = write & second_valid;
      head_valid_next = write | second_valid;
      second_valid_next = write & second_valid;
    end else begin
      head_enable = write & ~head_valid;
      second_enable = write & head_valid & ~second_valid;
      head_valid_next = write | head_valid;
      second_valid_next = second_valid | (write & head_valid);
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      pop <= 1'b0;
      ready <= 1'b0;
      stall <= 1'b0;
      head_valid <= 1'b0;
      res_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      pop <= res_pop;
      ready <= ready_next;
      stall <= ready_next & second_valid_next;
      head_valid <= head_valid_next;
      res_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // two result registers, the head refilled from the second when that one is full
  logic         head_clock;
  logic         second_clock;
  logic [407:0] second_data;
  logic [3:0]   second_ports;
  logic [4:0]   second_seq;

  tsu_clock_gate u_head_gate (
    .clock      (gclk),
    .enable     (head_enable),
    .scan_en    (scan_en),
    .gated_clock(head_clock)
  );

  tsu_clock_gate u_second_gate (
    .clock      (gclk),
    .enable     (second_enable),
    .scan_en    (scan_en),
    .gated_clock(second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (second_valid) begin
      res_data <= second_data;
      res_ports <= second_ports;
      res_seq <= second_seq;
    end else begin
      res_data <= record;
      res_ports <= ports;
      res_seq <= summary_seq;
    end
  end

  always_ff @(posedge second_clock) begin
    second_data <= record;
    second_ports <= ports;
    second_seq <= summary_seq;
  end

endmodule
