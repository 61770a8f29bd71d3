module qlm_flush_response #(
  parameter int SETTLE_CYCLES = 2
) (
  input  logic clock,
  input  logic reset_n,
  input  logic request,
  input  logic cleared,
  output logic start,
  output logic active,
  output logic active_next,
  output logic settled,
  output logic settled_next,
  output logic acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    ACKNOWLEDGE,
    SETTLING
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       request_synced;
  logic [1:0] wait_count;

  qlm_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign start = request_synced && (state == IDLE || state == SETTLING);
  assign active = request_synced || state != IDLE;
  assign active_next = state_next != IDLE;

  // past the clear, until the side resumes
  assign settled = (state == ACKNOWLEDGE || state == SETTLING) && !start;
  assign settled_next = state_next == ACKNOWLEDGE || state_next == SETTLING;

  // the acknowledge rises three cycles after the pointer is cleared, so the cleared pointer
  // passes the other side's synchronizer first. a side still in the flush of its own reset
  // cleared its pointer at that reset and has moved nothing since, so it acknowledges at once.
  // the side stays blocked for SETTLE_CYCLES after the request falls, so a request raised again
  // while its clock was stopped is still seen and pointer samples from before the stop have drained
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (wait_count == 2'd2 || cleared) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_synced) begin
          state_next = SETTLING;
        end
      end
      default: begin
        if (start) begin
          state_next = FLUSH;
        end else if (wait_count == 2'(SETTLE_CYCLES - 1)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= state_next == ACKNOWLEDGE;
      if (state_next != state) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd2) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

endmodule
