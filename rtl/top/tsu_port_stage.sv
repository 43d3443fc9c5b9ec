module tsu_port_stage
  import tsu_pkg::*;
(
  input  logic                    gclk,
  input  logic                    scan_en,
  input  logic                    reset_n,
  input  logic                    crossing_valid,
  input  logic [RESULT_WIDTH-1:0] crossing_data,
  output logic                    room,
  input  logic                    sconv_ready,
  output logic                    sconv_valid,
  output logic [RESULT_WIDTH-1:0] sconv_data
);

  logic                    output_valid;
  logic [1:0]              count;
  logic                    write_pointer;
  logic                    read_pointer;
  logic                    skid_full;
  logic                    open_slot;
  logic                    from_skid;
  logic                    direct;
  logic                    push;
  logic                    output_enable;
  logic [1:0]              skid_write;
  logic [RESULT_WIDTH-1:0] skid_data [2];
  logic [RESULT_WIDTH-1:0] output_next;

  assign skid_full = (count != 2'd0);

  // The skid registers take every crossing that may not go straight to the output register, so their
  // enables never wait for sconv_ready.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    assign skid_write[i] = crossing_valid & (skid_full | output_valid) & (write_pointer == 1'(i));

    tsu_data_register #(
      .WIDTH(RESULT_WIDTH)
    ) u_skid (
      .clock   (gclk),
      .scan_en (scan_en),
      .enable  (skid_write[i]),
      .data_in (crossing_data),
      .data_out(skid_data[i])
    );
  end

  // output register, loaded by sconv_ready
  assign open_slot = !output_valid | sconv_ready;
  assign from_skid = open_slot & skid_full;
  assign direct = open_slot & !skid_full & crossing_valid;
  assign push = crossing_valid & !direct;
  assign output_enable = open_slot & (skid_full | crossing_valid);

  always_comb begin
    output_next = crossing_data;
    if (skid_full) begin
      output_next = skid_data[read_pointer];
    end
  end

  tsu_data_register #(
    .WIDTH(RESULT_WIDTH)
  ) u_output (
    .clock   (gclk),
    .scan_en (scan_en),
    .enable  (output_enable),
    .data_in (output_next),
    .data_out(sconv_data)
  );

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (open_slot) begin
        output_valid <= skid_full | crossing_valid;
      end
      count <= count + 2'(push) - 2'(from_skid);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ from_skid;
    end
  end

  assign sconv_valid = output_valid;

  // room for one more select
  assign room = (3'(output_valid) + 3'(count) + 3'(crossing_valid)) <= 3'd2;

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      assert (count <= 2'd2);
      assert (!(push & !from_skid & count == 2'd2));
      assert (!(crossing_valid & output_valid & count == 2'd2));
      assert (!(output_valid & !sconv_ready & output_enable));
    end
  end

endmodule
