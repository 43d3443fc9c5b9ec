`timescale 1ps / 1ps

module tsu_fourstate_tile_tb;

  localparam int GCLK_HALF = 347;
  localparam int RCLK_HALF = 2500;
  localparam int RESET_DEPTH = 2;
  localparam int TRIANGLES = 4;
  localparam int IDLE_RCLK_CYCLES = 20;
  localparam logic [3:0] TILE = 4'd3;
  localparam logic [3:0] NODE_BROADCAST = 4'd15;

  logic gclk = 1'b0;
  logic rclk = 1'b0;

  always #GCLK_HALF gclk = ~gclk;
  always #RCLK_HALF rclk = ~rclk;

  // control inputs idle from the start, data inputs unknown whenever they are not valid
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = 'x;
  logic [399:0] vtx_data = 'x;
  logic [4:0]   vtx_seq = 'x;
  logic         vtx_load = 1'b0;
  logic         res_pop = 1'b0;
  logic         cfg_quiesce = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'bx;
  logic [7:0]   ring_in_addr = 'x;
  logic [31:0]  ring_in_data = 'x;

  wire          tile_credit;
  wire          res_valid;
  wire          ring_out_valid;
  wire [4:0]    scan_out;
  wire [407:0]  res_data;
  wire [3:0]    res_ports;
  wire [4:0]    res_seq;
  wire          ring_out_write;
  wire [7:0]    ring_out_addr;
  wire [31:0]   ring_out_data;

  tsu_tile u_dut (
    .gclk          (gclk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_id       (TILE),
    .vtx_data      (vtx_data),
    .vtx_seq       (vtx_seq),
    .vtx_load      (vtx_load),
    .tile_credit   (tile_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ports     (res_ports),
    .res_seq       (res_seq),
    .res_pop       (res_pop),
    .cfg_quiesce   (cfg_quiesce),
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
  string cases;

  // unknown control outputs, from the end of both resets on
  bit   checking = 1'b0;
  int   unknown = 0;
  int   credits = 0;
  int   popped = 0;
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
    watch("res_valid", res_valid);
    watch("tile_credit", tile_credit);
    watch("ring_out_valid", ring_out_valid);
  endtask

  always @(negedge gclk) begin
    sample();
    if (checking && tile_credit === 1'b1) credits++;
  end

  always @(negedge rclk) sample();

  // the top's side of the result register: a registered pop, then two cycles for res_valid to follow
  always @(negedge gclk) begin
    if (checking && res_valid === 1'b1 && !res_pop) begin
      res_pop = 1'b1;
      popped++;
      @(negedge gclk);
      res_pop = 1'b0;
      repeat (2) @(negedge gclk);
    end
  end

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
    $display("%0d triangles, %0d credits, %0d results popped", TRIANGLES, credits, popped);
    if (unknown > 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples, the first of %s at %0t ps", unknown, first_name, first_unknown);
    end else if (popped != TRIANGLES || credits != TRIANGLES) begin
      $display("FOURSTATE FAIL: %0d results and %0d credits, expected %0d each", popped, credits, TRIANGLES);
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
  int seen;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 1;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 1;
    $readmemh({cases, "/workload.config.hex"}, configs);
    $readmemh({cases, "/workload.tri.hex"}, triangles);
    if ($isunknown(configs[0]) || $isunknown(triangles[TRIANGLES-1])) begin
      $display("FOURSTATE FAIL: vectors missing under %s", cases);
      $finish;
    end

    // both resets from the start, each held for its own clock's cycles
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

    // configuration, then the copy to the active registers
    for (int r = 0; r < 10; r++) ring_write({NODE_BROADCAST, 4'(r)}, configs[0][32*r +: 32]);
    repeat (4) @(posedge gclk);
    #1;
    cfg_quiesce = 1'b1;
    @(posedge gclk);
    #1;
    cfg_quiesce = 1'b0;

    // the start credit after reset takes the first triangle, and each credit pulse lets the next in
    for (int i = 0; i < TRIANGLES; i++) begin
      if (i > 0) begin
        for (waited = 0; credits < i && waited < 400; waited++) @(posedge gclk);
        if (credits < i) begin
          $display("no credit for triangle %0d", i);
          report();
          $finish;
        end
      end
      @(posedge gclk);
      #1;
      vtx_load = 1'b1;
      vtx_data = triangles[i];
      vtx_seq = 5'(i);
      @(posedge gclk);
      #1;
      vtx_load = 1'b0;
      vtx_data = 'x;
      vtx_seq = 'x;
    end
    for (waited = 0; (popped < TRIANGLES || credits < TRIANGLES) && waited < 2000; waited++) @(posedge gclk);
    repeat (64) @(posedge gclk);

    report();
    $finish;
  end

endmodule
