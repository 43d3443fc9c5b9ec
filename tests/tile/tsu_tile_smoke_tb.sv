`timescale 1ns/1ps

module tsu_tile_smoke_tb;

  localparam int TILE = 3;
  localparam int NAMED = 12;
  localparam int MAX_TRIANGLES = 1024;
  localparam int LOOP_LATENCY = 4;

  logic         gclk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [4:0]   scan_out;
  logic [399:0] vtx_data = '0;
  logic [4:0]   vtx_seq = '0;
  logic         vtx_load = 1'b0;
  logic         tile_credit;
  logic         res_valid;
  logic [407:0] res_data;
  logic [3:0]   res_ports;
  logic [4:0]   res_seq;
  logic         res_pop = 1'b0;
  logic         cfg_quiesce = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  always #0.347 gclk = ~gclk;
  always #2.5 rclk = ~rclk;

  tsu_tile dut (
    .gclk          (gclk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out),
    .tile_id       (4'(TILE)),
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

  // triangles in clip space, tag filled in at issue
  logic [399:0] triangle [MAX_TRIANGLES];
  string        name [MAX_TRIANGLES];
  logic [31:0]  configuration [10];
  int           triangles = NAMED;
  string        triangle_file;
  string        configuration_file;
  bit           from_file = 1'b0;

  initial begin
    triangle[0] = 400'h00003f8000003f0000003f000000000000003f8000003f000000bf0000003f0000003f8000003f000000bf000000bf000000;
    name[0] = "ccw";
    triangle[1] = 400'h00003f8000003f000000bf0000003f0000003f8000003f0000003f000000000000003f8000003f000000bf000000bf000000;
    name[1] = "cw";
    triangle[2] = 400'h00003f8000003f000000bf800000402000003f8000003f0000003f800000404000003f8000003f0000000000000040000000;
    name[2] = "rejected";
    triangle[3] = 400'h00003f8000003f0000003f000000000000003f8000003f0000007fc000003f0000003f8000003f000000bf000000bf000000;
    name[3] = "killed";
    triangle[4] = 400'h00003f8000003f0000003e8000003e8000003f8000003f0000003e0000003e0000003f8000003f0000000000000000000000;
    name[4] = "zero_area";
    triangle[5] = 400'h0000bf0000003f0000003f000000000000003f8000003f000000bf0000003f0000003f8000003f000000bf000000bf000000;
    name[5] = "guard";
    triangle[6] = 400'h00003fc000003f0000003f19999a3e4ccccd402000003e99999a3dcccccd3ecccccd400000003e99999a3e4ccccd3dcccccd;
    name[6] = "perspective";
    triangle[7] = 400'h00007149f2ca00000000f149f2caf149f2ca7149f2ca000000007149f2ca000000007149f2ca00000000000000007149f2ca;
    name[7] = "overflow";
    triangle[8] = 400'h00003f8000003f0000003c54fdf43c23d70a3f8000003f0000003c23d70a3c449ba63f8000003f0000003c23d70a3c23d70a;
    name[8] = "small";
    triangle[9] = triangle[0];
    name[9] = "ccw";
    triangle[10] = triangle[1];
    name[10] = "cw";
    triangle[11] = triangle[6];
    name[11] = "perspective";
    configuration[0] = 32'h44700000;
    configuration[1] = 32'h44070000;
    configuration[2] = 32'h44700000;
    configuration[3] = 32'h44070000;
    configuration[4] = 32'h3a088889;
    configuration[5] = 32'h3a72b9d6;
    configuration[6] = 32'h077f0000;
    configuration[7] = 32'h04370000;
    configuration[8] = 32'h0000e402;
    configuration[9] = 32'h00000000;
    if ($value$plusargs("triangles=%s", triangle_file) && $value$plusargs("configuration=%s", configuration_file)
        && $value$plusargs("count=%d", triangles)) begin
      from_file = 1'b1;
      $readmemh(triangle_file, triangle);
      $readmemh(configuration_file, configuration);
      for (int i = 0; i < triangles; i++) begin
        name[i] = "file";
      end
    end
  end

  // ring access, one packet at a time
  task automatic ring_packet(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] returned);
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge rclk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid) begin
      $display("BENCH FAIL packet did not leave the node in one cycle");
      failures++;
    end
    returned = ring_out_data;
  endtask

  int failures = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("BENCH FAIL %s: %08h, expected %08h", what, seen, expected);
      failures++;
    end
  endtask

  // top side of the credit loop: credit seen at edge n + 1, vtx_load sampled at edge n + LOOP_LATENCY
  int  cycle = 0;
  int  issued = 0;
  int  credit_delay = -1;
  bit  credit = 1'b0;
  bit  issuing = 1'b0;
  int  load_cycle [MAX_TRIANGLES];
  int  first_valid_cycle = -1;

  always @(posedge gclk) begin
    cycle <= cycle + 1;
    vtx_load <= 1'b0;

    if (rst_n && tile_credit) begin
      credit_delay <= LOOP_LATENCY - 4;
    end else if (credit_delay > 0) begin
      credit_delay <= credit_delay - 1;
    end else if (credit_delay == 0) begin
      credit_delay <= -1;
      credit <= 1'b1;
    end

    if (issuing && credit && issued < triangles) begin
      vtx_load <= 1'b1;
      vtx_data <= from_file ? triangle[issued] : {16'(16'h1000 + issued), triangle[issued][383:0]};
      vtx_seq <= 5'(issued);
      load_cycle[issued] <= cycle + 1;
      issued <= issued + 1;
      credit <= 1'b0;
    end
  end

  // result side: pops after a short delay, or not at all while held
  bit hold_pops = 1'b0;
  bit random_holds = 1'b0;
  int hold_percent = 0;

  initial begin
    if ($value$plusargs("hold=%d", hold_percent)) begin
      random_holds = 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (random_holds && cycle % 8 == 0) begin
      hold_pops <= ($urandom % 100) < hold_percent;
    end
  end
  int popped = 0;
  int pop_wait = 0;

  function automatic real to_real(input logic [31:0] f);
    return $bitstoshortreal(f);
  endfunction

  always @(posedge gclk) begin
    res_pop <= 1'b0;
    if (rst_n && res_valid && !res_pop && !hold_pops) begin
      if (pop_wait < 2) begin
        pop_wait <= pop_wait + 1;
      end else begin
        pop_wait <= 0;
        res_pop <= 1'b1;
        if (first_valid_cycle < 0) begin
          first_valid_cycle <= cycle;
        end
        $display("RESULT %0d %01h %0102h", popped, res_ports, res_data);
        $display("RECORD seq %0d %-11s ports %04b flags %08b tag %04h box x %0d..%0d y %0d..%0d det %08h",
                 res_seq, name[res_seq], res_ports, res_data[407:400], res_data[399:384],
                 res_data[335:320], res_data[367:352], res_data[351:336], res_data[383:368], res_data[319:288]);
        for (int i = 0; i < 3; i++) begin
          $display("  edge %0d a %08h b %08h c %08h  (%g %g %g)", i,
                   res_data[96*i +: 32], res_data[96*i + 32 +: 32], res_data[96*i + 64 +: 32],
                   to_real(res_data[96*i +: 32]), to_real(res_data[96*i + 32 +: 32]), to_real(res_data[96*i + 64 +: 32]));
        end
        if (res_seq != 5'(popped % 32)) begin
          $display("BENCH FAIL result %0d came out as seq %0d", popped, res_seq);
          failures++;
        end
        popped <= popped + 1;
      end
    end
  end

  // idle tile: edges from the vtx_load sample edge to the edge that raises res_valid
  int valid_rise = -1;
  int stalled = 0;
  int credits = 0;

  always @(posedge gclk) begin
    if (rst_n && res_valid && valid_rise < 0) begin
      valid_rise <= cycle - 1;
    end
    if (dut.u_result.stall) begin
      stalled <= stalled + 1;
    end
    if (rst_n && tile_credit) begin
      credits <= credits + 1;
    end
  end

  initial begin
    logic [31:0] returned;

    repeat (4) @(negedge rclk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(negedge rclk);

    // configuration: 1920 x 1080, 32-pixel interleave, ports in parity order, no culling
    for (int r = 0; r < 8; r++) begin
      ring_packet(1'b1, {4'hf, 4'(r)}, configuration[r], returned);
    end
    ring_packet(1'b1, {4'(TILE), 4'd8}, configuration[8] | 32'hffff00f8, returned);
    ring_packet(1'b1, {4'(TILE), 4'd9}, configuration[9] | 32'hfffffffc, returned);

    // reads at this tile, at another tile, at an unused register and at broadcast
    ring_packet(1'b0, {4'(TILE), 4'd0}, 32'h12345678, returned);
    check("read scale_x", returned, configuration[0]);
    ring_packet(1'b0, {4'(TILE), 4'd8}, 32'h12345678, returned);
    check("read interleave", returned, configuration[8]);
    ring_packet(1'b0, {4'(TILE), 4'd12}, 32'h12345678, returned);
    check("read unused", returned, 32'h00000000);
    ring_packet(1'b0, 8'h00, 32'h12345678, returned);
    check("read other tile", returned, 32'h12345678);
    ring_packet(1'b0, 8'hf0, 32'h12345678, returned);
    check("read broadcast", returned, 32'h12345678);

    @(negedge gclk);
    cfg_quiesce = 1'b1;
    @(negedge gclk);
    cfg_quiesce = 1'b0;
    credit = 1'b1;

    // first triangle alone on an idle tile
    issuing = 1'b1;
    @(negedge gclk);
    issuing = 1'b0;
    wait (popped == 1);
    $display("FIGURE idle_vtx_load_to_res_valid %0d", valid_rise - load_cycle[0]);
    if (valid_rise - load_cycle[0] != 27) begin
      $display("BENCH FAIL idle latency %0d, expected 27", valid_rise - load_cycle[0]);
      failures++;
    end

    // back to back, with the pops held long enough to stall the pipeline
    @(negedge gclk);
    hold_pops = !from_file;
    issuing = 1'b1;
    repeat (from_file ? 0 : 120) @(negedge gclk);
    hold_pops = 1'b0;
    wait (popped == triangles);
    repeat (10) @(negedge gclk);

    $display("FIGURE stall_cycles %0d", stalled);
    if (!from_file && stalled == 0) begin
      $display("BENCH FAIL the held pops never stalled the pipeline");
      failures++;
    end
    if (from_file && !random_holds) begin
      for (int i = 3; i < triangles; i++) begin
        if (load_cycle[i] - load_cycle[i - 1] != 16) begin
          $display("BENCH FAIL triangle %0d loaded %0d cycles after the one before", i, load_cycle[i] - load_cycle[i - 1]);
          failures++;
        end
      end
    end
    if (credits != triangles) begin
      $display("BENCH FAIL %0d credits for %0d triangles", credits, triangles);
      failures++;
    end
    if (res_valid) begin
      $display("BENCH FAIL result left after the last pop");
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(from_file ? 100 * triangles + 1000 : 5000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
