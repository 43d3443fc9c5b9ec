module tsu_fma_round (
  input  logic [23:0]        significand,
  input  logic               round_bit,
  input  logic               sticky,
  input  logic signed [11:0] exponent,
  input  logic               negative,
  input  logic               zero,
  input  logic               special,
  input  logic               round_up,
  output logic [31:0]        result,
  output logic               overflow,
  output logic               exact
);

  logic               increment;
  logic [24:0]        rounded;
  logic signed [11:0] final_exponent;
  logic               too_large;
  logic               too_small;

  always_comb begin
    if (round_up) begin
      increment = ~negative & (round_bit | sticky);
    end else begin
      increment = round_bit & (sticky | significand[0]);
    end
  end

  // a carry out of the significand leaves the fraction field zero
  assign rounded = {1'b0, significand} + 25'(increment);
  assign final_exponent = exponent + 12'(rounded[24]);

  assign too_large = final_exponent >= 12'sd255;
  assign too_small = final_exponent <= 12'sd0;

  // the result equals the exact value: nothing rounded off, flushed or saturated
  assign exact = zero | (~special & ~round_bit & ~sticky & ~too_large & ~too_small);

  always_comb begin
    overflow = 1'b0;
    if (special) begin
      result = 32'h7FC0_0000;
      overflow = 1'b1;
    end else if (zero) begin
      result = 32'h0000_0000;
    end else if (too_large) begin
      if (round_up && negative) begin
        result = 32'hFF7F_FFFF;
      end else begin
        result = {negative, 8'hFF, 23'd0};
        overflow = 1'b1;
      end
    end else if (too_small) begin
      if (round_up) begin
        result = negative ? 32'h8000_0000 : 32'h0080_0000;
      end else begin
        result = {negative, 31'd0};
      end
    end else begin
      result = {negative, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
