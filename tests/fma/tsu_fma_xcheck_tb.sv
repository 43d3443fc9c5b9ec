module tsu_fma_xcheck_tb;

  logic        gclk;
  logic        rst;
  logic        scan_en;
  logic        advance;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] in_d;
  logic [31:0] in_e;
  logic        in_negate_cd;
  logic        in_round_up;
  logic [7:0]  in_tag;
  logic        early_valid;
  logic        early_negative;
  logic        early_zero;
  logic [7:0]  early_tag;
  logic        out_valid;
  logic [31:0] out_result;
  logic        out_overflow;
  logic        out_exact;
  logic [7:0]  out_tag;

  tsu_fma u_dut (.*);

  initial gclk = 1'b0;
  always #5 gclk = ~gclk;

  // vectors
  localparam int MAX_VECTORS = 4096;
  logic [31:0] operand [MAX_VECTORS][5];
  logic [1:0]  mode [MAX_VECTORS];
  logic [31:0] expected_result [MAX_VECTORS];
  logic [3:0]  expected_flags [MAX_VECTORS];
  int          vector_count;

  initial begin
    string path;
    int file;
    int fields;
    int category;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (vector_count < MAX_VECTORS && !$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", operand[vector_count][0], operand[vector_count][1],
                       operand[vector_count][2], operand[vector_count][3], operand[vector_count][4],
                       mode[vector_count], expected_result[vector_count], expected_flags[vector_count], category);
      if (fields == 9) begin
        vector_count++;
      end else if (fields > 0) begin
        $fatal(1, "unparsed vector line %0d", vector_count + 1);
      end
    end
    $fclose(file);
  end

  int passed;
  int failed;
  int issued;
  int retired;

  // in-flight queue, in issue order
  int queue [$];

  // unknown valid outputs are failures in every cycle after reset
  always @(negedge gclk) begin
    if (!rst && ($isunknown(out_valid) || $isunknown(early_valid))) begin
      $error("unknown valid output after reset");
      failed++;
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    issued = 0;
    retired = 0;
    scan_en = 1'b0;
    advance = 1'bx;
    in_valid = 1'bx;
    in_a = 'x;
    in_b = 'x;
    in_c = 'x;
    in_d = 'x;
    in_e = 'x;
    in_negate_cd = 1'bx;
    in_round_up = 1'bx;
    in_tag = 'x;
    rst = 1'bx;
    repeat (3) @(posedge gclk);
    #1 rst = 1'b1;
    advance = 1'b1;
    in_valid = 1'b0;
    repeat (2) @(posedge gclk);
    #1 rst = 1'b0;

    while (retired < vector_count) begin
      #1;
      advance = ($urandom % 4) != 0;
      in_valid = issued < vector_count && ($urandom % 8) != 0;
      if (in_valid) begin
        in_a = operand[issued][0];
        in_b = operand[issued][1];
        in_c = operand[issued][2];
        in_d = operand[issued][3];
        in_e = operand[issued][4];
        in_negate_cd = mode[issued][0];
        in_round_up = mode[issued][1];
        in_tag = 8'(issued);
      end else begin
        in_a = 'x;
        in_b = 'x;
        in_c = 'x;
        in_d = 'x;
        in_e = 'x;
        in_tag = 'x;
      end
      #3;
      if (out_valid && advance) begin
        int index;
        index = queue.pop_front();
        if (out_result === expected_result[index] && out_overflow === expected_flags[index][0]
            && out_exact === expected_flags[index][3] && out_tag === 8'(index)) begin
          passed++;
        end else begin
          $error("vector %0d: expected %h/%b/%b got %h/%b/%b tag %h", index, expected_result[index],
                 expected_flags[index][0], expected_flags[index][3], out_result, out_overflow, out_exact, out_tag);
          failed++;
        end
        retired++;
      end
      if (advance && in_valid) begin
        queue.push_back(issued);
        issued++;
      end
      @(posedge gclk);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "four-state run failed");
    end
    $finish;
  end

endmodule
