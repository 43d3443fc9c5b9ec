module tsu_data_register #(
  parameter int WIDTH = 64,
  parameter int SLICE = 64
) (
  input  logic             clock,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  // one clock gate per slice
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    localparam int LOW = i * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

    logic               gated_clock;
    logic [HIGH:LOW]    slice_q;

    tsu_clock_gate u_clock_gate (
      .clock      (clock),
      .enable     (enable),
      .scan_en    (scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= data_in[HIGH:LOW];
    end

    assign data_out[HIGH:LOW] = slice_q;
  end

endmodule
