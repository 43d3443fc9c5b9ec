`timescale 1ps / 1ps

module tsu_fourstate_top_tb;

  localparam int GCLK_HALF = 347;
  localparam int RCLK_HALF = 2500;
  localparam int RESET_DEPTH = 4;
  localparam int PORTS = 4;
  localparam int TRIANGLES = 12;
  localparam int IDLE_RCLK_CYCLES = 40;
  localparam logic [3:0] NODE_TOP = 4'd14;
  localparam logic [3:0] NODE_BROADCAST = 4'd15;
  localparam logic [3:0] REG_COMMIT = 4'd0;

  logic gclk = 1'b0;
  logic rclk = 1'b0;

  always #GCLK_HALF gclk = ~gclk;
  always #RCLK_HALF rclk = ~rclk;

  // control inputs idle from the start, data inputs unknown whenever they are not valid
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic         pa_valid = 1'b0;
  logic [399:0] pa_data = 'x;
  logic [PORTS-1:0] sconv_ready = '1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'bx;
  logic [7:0]   ring_in_addr = 'x;
  logic [31:0]  ring_in_data = 'x;

  wire          pa_ready;
  wire [PORTS-1:0] sconv_valid;
  wire          ring_out_valid;
  wire [8:0]    scan_out;
  wire [407:0]  sconv_data [PORTS];
  wire          ring_out_write;
  wire [7:0]    ring_out_addr;
  wire [31:0]   ring_out_data;

  tsu_top u_dut (
    .gclk          (gclk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pa_valid      (pa_valid),
    .pa_ready      (pa_ready),
    .pa_data       (pa_data),
    .sconv0_valid  (sconv_valid[0]),
    .sconv0_ready  (sconv_ready[0]),
    .sconv0_data   (sconv_data[0]),
    .sconv1_valid  (sconv_valid[1]),
    .sconv1_ready  (sconv_ready[1]),
    .sconv1_data   (sconv_data[1]),
    .sconv2_valid  (sconv_valid[2]),
    .sconv2_ready  (sconv_ready[2]),
    .sconv2_data   (sconv_data[2]),
    .sconv3_valid  (sconv_valid[3]),
    .sconv3_ready  (sconv_ready[3]),
    .sconv3_data   (sconv_data[3]),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data)
  );

  // vectors
  logic [319:0] configs [64];
  logic [399:0] triangles [8192];
  logic [411:0] outcomes [8192];
  string cases;

  // unknown control outputs, from the end of both resets on
  bit   checking = 1'b0;
  int   unknown = 0;
  int   deliveries = 0;
  int   early_ready = 0;
  bit   committed = 1'b0;
  int   expected_deliveries = 0;
  time  first_unknown = 0;
  string first_name;

  task automatic watch(string name, logic value);
    if (checking && $isunknown(value)) begin
      if (unknown == 0) begin
        first_unknown = $time;
        first_name = name;
      end
      unknown++;
    end
  endtask

  task automatic sample();
    watch("pa_ready", pa_ready);
    for (int k = 0; k < PORTS; k++) watch($sformatf("sconv%0d_valid", k), sconv_valid[k]);
    watch("ring_out_valid", ring_out_valid);
  endtask

  always @(negedge gclk) begin
    sample();
    if (checking && !committed && pa_ready === 1'b1) early_ready++;
    if (checking) begin
      for (int k = 0; k < PORTS; k++) deliveries += (sconv_valid[k] === 1'b1) && sconv_ready[k];
    end
  end

  always @(negedge rclk) sample();

  // ring writes
  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    @(posedge rclk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge rclk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'bx;
    ring_in_addr = 'x;
    ring_in_data = 'x;
  endtask

  function automatic void report();
    $display("%0d triangles, %0d of %0d results delivered", TRIANGLES, deliveries, expected_deliveries);
    if (unknown > 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples, the first of %s at %0t ps", unknown, first_name, first_unknown);
    end else if (early_ready > 0) begin
      $display("FOURSTATE FAIL: pa_ready high in %0d cycles before the first commit", early_ready);
    end else if (deliveries != expected_deliveries) begin
      $display("FOURSTATE FAIL: results delivered %0d, expected %0d", deliveries, expected_deliveries);
    end else begin
      $display("FOURSTATE PASS");
    end
  endfunction

  int reset_cycles;
  int ring_reset_cycles;
  time gclk_release;
  time rclk_release;
  time check_start;
  int waited;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 1;
    $readmemh({cases, "/workload.config.hex"}, configs);
    $readmemh({cases, "/workload.tri.hex"}, triangles);
    $readmemh({cases, "/workload.exp.hex"}, outcomes);
    if ($isunknown(configs[0]) || $isunknown(triangles[TRIANGLES-1]) || $isunknown(outcomes[TRIANGLES-1])) begin
      $display("FOURSTATE FAIL: vectors missing under %s", cases);
      $finish;
    end
    for (int i = 0; i < TRIANGLES; i++) expected_deliveries += $countones(outcomes[i][411:408]);

    // both resets from the start, rst_n for the power-up length and ring_rst_n for one rclk cycle
    fork
      begin
        repeat (reset_cycles) @(posedge gclk);
        #1;
        rst_n = 1'b1;
        gclk_release = $time;
      end
      begin
        repeat (ring_reset_cycles) @(posedge rclk);
        #1;
        ring_rst_n = 1'b1;
        rclk_release = $time;
      end
    join
    check_start = gclk_release + (RESET_DEPTH + 1) * 2 * GCLK_HALF;
    if (rclk_release + (RESET_DEPTH + 1) * 2 * RCLK_HALF > check_start) begin
      check_start = rclk_release + (RESET_DEPTH + 1) * 2 * RCLK_HALF;
    end
    #(check_start - $time);
    checking = 1'b1;
    $display("resets released at %0t ps (gclk) and %0t ps (rclk), outputs checked from %0t ps", gclk_release,
             rclk_release, check_start);

    // idle after reset
    repeat (IDLE_RCLK_CYCLES) @(posedge rclk);

    // configuration and commit
    for (int r = 0; r < 10; r++) ring_write({NODE_BROADCAST, 4'(r)}, configs[0][32*r +: 32]);
    committed = 1'b1;
    ring_write({NODE_TOP, REG_COMMIT}, 32'h0);
    for (waited = 0; pa_ready !== 1'b1 && waited < 400; waited++) @(posedge rclk);
    if (pa_ready !== 1'b1) begin
      $display("pa_ready not high %0d rclk cycles after the commit", waited);
      report();
      $finish;
    end
    $display("pa_ready high at %0t ps", $time);

    // pa_ready is a flop, so its value between the edges holds for the next rising edge
    for (int i = 0; i < TRIANGLES; i++) begin
      @(negedge gclk);
      pa_valid = 1'b1;
      pa_data = triangles[i];
      while (pa_ready !== 1'b1) @(negedge gclk);
      @(posedge gclk);
      #1;
      pa_valid = 1'b0;
      pa_data = 'x;
    end
    for (waited = 0; deliveries < expected_deliveries && waited < 4000; waited++) @(posedge gclk);
    repeat (64) @(posedge gclk);

    report();
    $finish;
  end

endmodule
