module tsu_input_stage
  import tsu_pkg::*;
(
  input  logic                      gclk,
  input  logic                      scan_en,
  input  logic                      reset_n,
  input  logic                      early_reset_n,
  input  logic                      accept,
  input  logic                      pa_valid,
  input  logic [TRIANGLE_WIDTH-1:0] pa_data,
  output logic                      pa_ready,
  input  logic                      issue,
  output logic                      head_valid,
  output logic [TRIANGLE_WIDTH-1:0] head_data,
  output logic                      idle
);

  logic                      pin_valid_q;
  logic                      offered_q;
  logic                      ready_q;
  logic                      arrival;
  logic [TRIANGLE_WIDTH-1:0] arrival_data;
  logic [1:0]                count;
  logic                      write_pointer;
  logic                      read_pointer;
  logic                      buffered;
  logic                      push;
  logic                      pop;
  logic [2:0]                committed;
  logic                      ready_next;
  logic [TRIANGLE_WIDTH-1:0] entry_data [2];
  logic [1:0]                entry_write;

  // pin registers
  always_ff @(posedge gclk) begin
    pin_valid_q <= pa_valid;
  end

  tsu_data_register #(
    .WIDTH(TRIANGLE_WIDTH)
  ) u_arrival (
    .clock   (gclk),
    .scan_en (scan_en),
    .enable  (ready_q),
    .data_in (pa_data),
    .data_out(arrival_data)
  );

  assign arrival = pin_valid_q & offered_q;

  // skid buffer
  assign buffered = (count != 2'd0);
  assign pop = issue & buffered;
  assign push = arrival & !(issue & !buffered);

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_write[i] = push & (write_pointer == 1'(i));

    tsu_data_register #(
      .WIDTH(TRIANGLE_WIDTH)
    ) u_entry (
      .clock   (gclk),
      .scan_en (scan_en),
      .enable  (entry_write[i]),
      .data_in (arrival_data),
      .data_out(entry_data[i])
    );
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      offered_q <= ready_q;
    end
  end

  // oldest triangle, bypassing an empty buffer
  assign head_valid = buffered | arrival;

  always_comb begin
    head_data = arrival_data;
    if (buffered) begin
      head_data = entry_data[read_pointer];
    end
  end

  // pa_ready is offered only if the buffer can take every triangle that may still arrive while nothing
  // issues. The third reset flop drops it one edge before the reset reaches this stage.
  assign committed = 3'(count) + 3'(arrival) + 3'(ready_q) - 3'(issue);
  assign ready_next = early_reset_n & reset_n & accept & (committed <= 3'd1);

  always_ff @(posedge gclk) begin
    ready_q <= ready_next;
  end

  assign pa_ready = ready_q;
  assign idle = !buffered & !arrival & !ready_q;

  always_ff @(posedge gclk) begin
    if (reset_n) begin
      assert (count <= 2'd2);
      assert (!(push & !pop & count == 2'd2));
      assert (!(issue & !head_valid));
    end
  end

endmodule
