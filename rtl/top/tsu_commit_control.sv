module tsu_commit_control (
  input  logic gclk,
  input  logic reset_n,
  input  logic commit_request,
  input  logic input_idle,
  input  logic none_in_flight,
  output logic accept,
  output logic cfg_quiesce,
  output logic commit_acknowledge,
  output logic config_valid
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    HOLD
  } control_state_t;

  logic           request_sync;
  logic           drained;
  logic           copy;
  control_state_t state;

  tsu_sync u_request_sync (
    .clock   (gclk),
    .data_in (commit_request),
    .data_out(request_sync)
  );

  // drained is one cycle old, which only delays the copy
  assign copy = (state == DRAIN) & request_sync & drained;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      state <= IDLE;
      drained <= 1'b0;
      cfg_quiesce <= 1'b0;
      commit_acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      drained <= input_idle & none_in_flight;
      cfg_quiesce <= copy;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            state <= IDLE;
            config_valid <= 1'b0;
          end else if (drained) begin
            state <= HOLD;
            commit_acknowledge <= 1'b1;
            config_valid <= 1'b1;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            state <= IDLE;
            commit_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // acceptance
  assign accept = config_valid & ((state == HOLD) | ((state == IDLE) & !request_sync));

endmodule
