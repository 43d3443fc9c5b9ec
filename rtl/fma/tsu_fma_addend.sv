module tsu_fma_addend (
  input  logic [8:0]         delta,
  input  logic signed [10:0] addend_distance,
  input  logic signed [9:0]  frame,
  input  logic [23:0]        addend_significand,
  output logic [23:0]        addend_bits,
  output logic [7:0]         addend_column,
  output logic signed [11:0] exponent_upper,
  output logic signed [11:0] exponent_lower
);

  // window columns count from the sticky column; the larger product's last
  // bit is at column 96 and the smaller one's at 96 - min(delta, 73)
  logic signed [10:0] distance_y;
  logic               near;
  logic               above;
  logic               overlap_x;
  logic               overlap_y;
  logic               close;
  logic               clamp_low;
  logic               dominant;
  logic               sticky;

  assign distance_y = addend_distance + 11'(signed'({2'b00, delta}));

  assign near = delta <= 9'd73;
  assign above = addend_distance >= 11'sd51;
  assign overlap_x = addend_distance >= -11'sd23;
  assign overlap_y = distance_y >= -11'sd23;
  assign close = delta <= 9'd2;
  assign clamp_low = addend_distance < -11'sd52;
  assign dominant = distance_y >= 11'sd48;

  always_comb begin
    sticky = 1'b0;
    addend_column = 8'(addend_distance + 11'sd96);
    if (above) begin
      addend_column = 8'd147;
    end else if (near) begin
      if (!overlap_y) begin
        if (!close) begin
          sticky = 1'b1;
        end else if (clamp_low) begin
          addend_column = 8'd44;
        end
      end
    end else if (!overlap_x) begin
      if (!overlap_y) begin
        sticky = 1'b1;
      end else if (dominant) begin
        addend_column = 8'd71;
      end else begin
        addend_column = 8'(distance_y + 11'sd23);
      end
    end
    if (sticky) begin
      addend_column = 8'd0;
    end
  end

  // an addend below every other term only keeps its sign, as one unit in column 0
  assign addend_bits = sticky ? {23'd0, addend_significand[23]} : addend_significand;

  // biased exponent of column p is p + exponent_upper, or p + exponent_lower
  // when the leading one falls in the lower group, which was moved up by
  // the clamp of the smaller product or of a low addend
  logic signed [11:0] frame_shift;
  logic signed [11:0] lower_shift;

  always_comb begin
    frame_shift = 12'sd0;
    if (above) begin
      frame_shift = 12'(addend_distance - 11'sd51);
    end
  end

  always_comb begin
    lower_shift = 12'sd0;
    if (!near) begin
      lower_shift = 12'(signed'({3'b000, delta}) - 12'sd73);
    end else if (close && clamp_low) begin
      lower_shift = 12'(-11'sd52 - addend_distance);
    end
  end

  assign exponent_upper = 12'(frame) + frame_shift + 12'sd31;
  assign exponent_lower = exponent_upper - lower_shift;

endmodule
