`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP tsu_tile
`endif

module tsu_scan_tb;

  parameter int CHAINS = 5;
  localparam int MARKER_BITS = 16;
  localparam int TAIL_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1011_0011_1000_1101;

  logic gclk = 1'b0;
  logic rclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every functional input floats, so a shift that depends on one shows as X
  `SCAN_TOP u_dut (
    .gclk    (gclk),
    .rclk    (rclk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] expected [2*CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  int known_at [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failed;
  string chains_file;
  string arrival;

  // chain c sees the marker rotated by c, then zeros
  function automatic logic pattern_bit(int chain, int shift);
    logic [MARKER_BITS-1:0] rotated;
    rotated = (MARKER << (chain % MARKER_BITS)) | (MARKER >> (MARKER_BITS - chain % MARKER_BITS));
    return (shift >= 1 && shift <= MARKER_BITS) ? rotated[MARKER_BITS-shift] : 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    $readmemh(chains_file, expected);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[2*c]) || $isunknown(expected[2*c+1])) begin
        $display("SCAN SHIFT FAIL: %s holds no length for chain %0d", chains_file, c);
        $finish;
      end
      length[c] = expected[2*c];
      invert[c] = expected[2*c+1][0];
      known_at[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = 0;
      if (length[c] > longest) longest = length[c];
    end

    // clocks low first, so that every clock gate latches its test enable
    #20;

    for (int shift = 1; shift <= longest + MARKER_BITS + TAIL_BITS; shift++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern_bit(c, shift);
      #5;
      gclk = 1'b1;
      rclk = 1'b1;
      #5;

      // before the chain's length in shifts, scan_out still shows the unknown start state
      for (int c = 0; c < CHAINS; c++) begin
        logic want;
        logic seen;
        seen = scan_out[c];
        if (known_at[c] == 0 && !$isunknown(seen)) known_at[c] = shift;
        if (shift < length[c]) begin
          if (!$isunknown(seen)) begin
            mismatches[c]++;
            if (first_mismatch[c] == 0) first_mismatch[c] = shift;
          end
        end else begin
          want = pattern_bit(c, shift - length[c] + 1) ^ invert[c];
          if (seen !== want) begin
            mismatches[c]++;
            if (first_mismatch[c] == 0) first_mismatch[c] = shift;
          end
        end
      end

      gclk = 1'b0;
      rclk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("chain %0d: %0d flops, scan_out %0s, pattern arrives after %0d shifts  PASS", c, length[c],
                 invert[c] ? "inverted" : "true", known_at[c]);
      end else begin
        failed++;
        arrival = "never known";
        if (known_at[c] > 0) arrival = $sformatf("first known after %0d shifts", known_at[c]);
        $display("chain %0d: %0d flops, scan_out %0s, %0s, %0d wrong bits from shift %0d  FAIL", c, length[c],
                 invert[c] ? "inverted" : "true", arrival, mismatches[c], first_mismatch[c]);
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, CHAINS);
    $finish;
  end

endmodule
