module tsu_tile (
  input  logic         gclk,
  input  logic         rclk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out,
  input  logic [3:0]   tile_id,

  // vertex bus
  input  logic [399:0] vtx_data,
  input  logic [4:0]   vtx_seq,
  input  logic         vtx_load,
  output logic         tile_credit,

  // result
  output logic         res_valid,
  output logic [407:0] res_data,
  output logic [3:0]   res_ports,
  output logic [4:0]   res_seq,
  input  logic         res_pop,

  // configuration ring
  input  logic         cfg_quiesce,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);

  import tsu_pkg::*;

  // chains are stitched in layout
  assign scan_out = 5'd0;

  // resets
  logic main_reset_n;
  logic ring_reset_n;

  tsu_tile_reset u_reset (
    .gclk        (gclk),
    .rclk        (rclk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .main_reset_n(main_reset_n),
    .ring_reset_n(ring_reset_n)
  );

  // ring node and configuration
  logic [7:0][31:0] active_word;
  logic [2:0]       tile_size;
  logic [7:0]       tile_port;
  logic [1:0]       cull_mode;

  tsu_tile_ring_node u_ring_node (
    .rclk            (rclk),
    .gclk            (gclk),
    .scan_en         (scan_en),
    .ring_reset_n    (ring_reset_n),
    .tile_id         (tile_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_quiesce     (cfg_quiesce),
    .active_word     (active_word),
    .active_tile_size(tile_size),
    .active_tile_port(tile_port),
    .active_cull_mode(cull_mode)
  );

  // vertex capture
  logic             advance;
  logic             start;
  logic             holding_valid;
  logic [1:0][31:0] holding_x;
  logic [1:0][31:0] holding_y;
  logic [2:0][31:0] current_x;
  logic [2:0][31:0] current_y;
  logic [2:0][31:0] current_w;
  logic [2:0][9:0]  current_seed;
  logic [15:0]      current_tag;
  logic [4:0]       current_seq;
  logic             current_killed;
  logic             current_rejected;
  logic             current_guard;
  logic             current_repeated;

  tsu_tile_capture u_capture (
    .gclk            (gclk),
    .scan_en         (scan_en),
    .reset_n         (main_reset_n),
    .vtx_data        (vtx_data),
    .vtx_seq         (vtx_seq),
    .vtx_load        (vtx_load),
    .start           (start),
    .holding_valid   (holding_valid),
    .holding_x       (holding_x),
    .holding_y       (holding_y),
    .current_x       (current_x),
    .current_y       (current_y),
    .current_w       (current_w),
    .current_seed    (current_seed),
    .current_tag     (current_tag),
    .current_seq     (current_seq),
    .current_killed  (current_killed),
    .current_rejected(current_rejected),
    .current_guard   (current_guard),
    .current_repeated(current_repeated)
  );

  // schedule and fused unit
  logic [3:0]  slot;
  logic        current_valid;
  logic        summary_load;
  logic        fma_in_valid;
  logic [31:0] fma_in_a;
  logic [31:0] fma_in_b;
  logic [31:0] fma_in_c;
  logic [31:0] fma_in_d;
  logic [31:0] fma_in_e;
  logic        fma_in_negate_cd;
  logic        fma_in_round_up;
  logic [3:0]  fma_in_tag;
  logic        fma_early_valid;
  logic        fma_early_negative;
  logic        fma_early_zero;
  logic [3:0]  fma_early_tag;
  logic        fma_out_valid;
  logic [31:0] fma_out_result;
  logic        fma_out_overflow;
  logic        fma_out_exact;
  logic [3:0]  fma_out_tag;
  logic [31:0] edge_a0;
  logic [31:0] edge_b0;
  logic [31:0] edge_c0;
  logic [31:0] edge_a1;
  logic [31:0] edge_b1;
  logic [31:0] edge_c1;
  logic [31:0] edge_a2;
  logic [31:0] edge_b2;
  logic [31:0] determinant;
  logic        determinant_negative;
  logic        determinant_exact_zero;
  logic        determinant_exact;
  logic signed [9:0] winding_threshold;
  logic        coefficient_flushed;
  logic        operation_overflow;
  logic        dilation_overflow;
  logic        record_early;

  tsu_tile_sequencer u_sequencer (
    .gclk                  (gclk),
    .scan_en               (scan_en),
    .reset_n               (main_reset_n),
    .advance               (advance),
    .holding_valid         (holding_valid),
    .holding_x             (holding_x),
    .holding_y             (holding_y),
    .current_x             (current_x),
    .current_y             (current_y),
    .current_w             (current_w),
    .half_pixel_x          (active_word[REG_HALF_PIXEL_X[2:0]]),
    .half_pixel_y          (active_word[REG_HALF_PIXEL_Y[2:0]]),
    .start                 (start),
    .slot                  (slot),
    .current_valid         (current_valid),
    .summary_load          (summary_load),
    .tile_credit           (tile_credit),
    .fma_in_valid          (fma_in_valid),
    .fma_in_a              (fma_in_a),
    .fma_in_b              (fma_in_b),
    .fma_in_c              (fma_in_c),
    .fma_in_d              (fma_in_d),
    .fma_in_e              (fma_in_e),
    .fma_in_negate_cd      (fma_in_negate_cd),
    .fma_in_round_up       (fma_in_round_up),
    .fma_in_tag            (fma_in_tag),
    .fma_early_valid       (fma_early_valid),
    .fma_early_negative    (fma_early_negative),
    .fma_early_zero        (fma_early_zero),
    .fma_early_tag         (fma_early_tag),
    .fma_out_valid         (fma_out_valid),
    .fma_out_result        (fma_out_result),
    .fma_out_overflow      (fma_out_overflow),
    .fma_out_exact         (fma_out_exact),
    .fma_out_tag           (fma_out_tag),
    .edge_a0               (edge_a0),
    .edge_b0               (edge_b0),
    .edge_c0               (edge_c0),
    .edge_a1               (edge_a1),
    .edge_b1               (edge_b1),
    .edge_c1               (edge_c1),
    .edge_a2               (edge_a2),
    .edge_b2               (edge_b2),
    .determinant           (determinant),
    .determinant_negative  (determinant_negative),
    .determinant_exact_zero(determinant_exact_zero),
    .determinant_exact     (determinant_exact),
    .winding_threshold     (winding_threshold),
    .coefficient_flushed   (coefficient_flushed),
    .operation_overflow    (operation_overflow),
    .dilation_overflow     (dilation_overflow),
    .record_early          (record_early)
  );

  tsu_fma #(
    .TAG_WIDTH(4)
  ) u_fma (
    .gclk          (gclk),
    .rst           (~main_reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (fma_in_valid),
    .in_a          (fma_in_a),
    .in_b          (fma_in_b),
    .in_c          (fma_in_c),
    .in_d          (fma_in_d),
    .in_e          (fma_in_e),
    .in_negate_cd  (fma_in_negate_cd),
    .in_round_up   (fma_in_round_up),
    .in_tag        (fma_in_tag),
    .early_valid   (fma_early_valid),
    .early_negative(fma_early_negative),
    .early_zero    (fma_early_zero),
    .early_tag     (fma_early_tag),
    .out_valid     (fma_out_valid),
    .out_result    (fma_out_result),
    .out_overflow  (fma_out_overflow),
    .out_exact     (fma_out_exact),
    .out_tag       (fma_out_tag)
  );

  // bounding box and port mask
  logic [15:0] xmin;
  logic [15:0] ymin;
  logic [15:0] xmax;
  logic [15:0] ymax;
  logic        empty;
  logic [3:0]  port_mask;

  tsu_tile_box u_box (
    .gclk         (gclk),
    .scan_en      (scan_en),
    .reset_n      (main_reset_n),
    .advance      (advance),
    .slot         (slot),
    .current_valid(current_valid),
    .current_x    (current_x),
    .current_y    (current_y),
    .current_w    (current_w),
    .current_seed (current_seed),
    .current_guard(current_guard),
    .scale_x      (active_word[REG_SCALE_X[2:0]]),
    .scale_y      (active_word[REG_SCALE_Y[2:0]]),
    .offset_x     (active_word[REG_OFFSET_X[2:0]]),
    .offset_y     (active_word[REG_OFFSET_Y[2:0]]),
    .scissor_x    (active_word[REG_SCISSOR_X[2:0]]),
    .scissor_y    (active_word[REG_SCISSOR_Y[2:0]]),
    .tile_size    (tile_size),
    .tile_port    (tile_port),
    .xmin         (xmin),
    .ymin         (ymin),
    .xmax         (xmax),
    .ymax         (ymax),
    .empty        (empty),
    .port_mask    (port_mask)
  );

  // record, outcome and result registers
  tsu_tile_result u_result (
    .gclk                  (gclk),
    .scan_en               (scan_en),
    .reset_n               (main_reset_n),
    .advance               (advance),
    .summary_load          (summary_load),
    .current_tag           (current_tag),
    .current_seq           (current_seq),
    .current_killed        (current_killed),
    .current_rejected      (current_rejected),
    .current_guard         (current_guard),
    .current_repeated      (current_repeated),
    .xmin                  (xmin),
    .ymin                  (ymin),
    .xmax                  (xmax),
    .ymax                  (ymax),
    .empty                 (empty),
    .port_mask             (port_mask),
    .cull_mode             (cull_mode),
    .edge_a0               (edge_a0),
    .edge_b0               (edge_b0),
    .edge_c0               (edge_c0),
    .edge_a1               (edge_a1),
    .edge_b1               (edge_b1),
    .edge_c1               (edge_c1),
    .edge_a2               (edge_a2),
    .edge_b2               (edge_b2),
    .determinant           (determinant),
    .determinant_negative  (determinant_negative),
    .determinant_exact_zero(determinant_exact_zero),
    .determinant_exact     (determinant_exact),
    .winding_threshold     (winding_threshold),
    .coefficient_flushed   (coefficient_flushed),
    .operation_overflow    (operation_overflow),
    .dilation_overflow     (dilation_overflow),
    .record_early          (record_early),
    .last_result           (fma_out_result),
    .last_overflow         (fma_out_overflow),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_ports             (res_ports),
    .res_seq               (res_seq),
    .res_pop               (res_pop)
  );

endmodule
