module tsu_fma_booth_recoder (
  input  logic [23:0] multiplier,
  input  logic        negative,
  output logic [12:0] one,
  output logic [12:0] two,
  output logic [12:0] negate
);

  // two zero bits on top make the unsigned multiplier a 13-digit radix-4 number
  logic [26:0] padded;

  assign padded = {2'b00, multiplier, 1'b0};

  for (genvar i = 0; i < 13; i++) begin : digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*i+2];
    assign middle = padded[2*i+1];
    assign low = padded[2*i];

    assign one[i] = middle ^ low;
    assign two[i] = (high & ~middle & ~low) | (~high & middle & low);

    // the product sign flips every digit
    assign negate[i] = high ^ negative;
  end

endmodule
