module qlm_stop_control (
  input  logic clock,
  input  logic reset_n,
  input  logic qdr_cal_req,
  output logic qdr_cal_ack,
  input  logic qdr_idle,
  output logic gate_enable,
  output logic core_hold,
  output logic read_block,
  output logic core_ready
);

  typedef enum logic [1:0] {
    WAIT,
    RUN,
    DRAIN,
    STOPPED
  } state_t;

  // longer than the controller read latency, so reads from before a reset are gone. Only QDR reads wait,
  // and the engines run unless a recalibration is already requested.
  localparam logic [3:0] WAIT_LAST = 4'd15;

  // operations already in the core pipelines issue their writes within this time
  localparam logic [3:0] DRAIN_LAST = 4'd3;

  state_t     state;
  state_t     state_next;
  logic [3:0] cycle_count;
  logic       count_done;

  always_comb begin
    state_next = state;
    case (state)
      WAIT: begin
        if (cycle_count == WAIT_LAST && qdr_cal_req) begin
          state_next = DRAIN;
        end else if (cycle_count == WAIT_LAST) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (qdr_cal_req) begin
          state_next = DRAIN;
        end
      end
      // a request withdrawn during the drain gets no acknowledge
      DRAIN: begin
        if (!qdr_cal_req) begin
          state_next = RUN;
        end else if (count_done && qdr_idle) begin
          state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (!qdr_cal_req) begin
          state_next = RUN;
        end
      end
    endcase
  end

  assign count_done = cycle_count >= DRAIN_LAST;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT;
      cycle_count <= '0;
      gate_enable <= 1'b1;
      qdr_cal_ack <= 1'b0;
      core_hold <= 1'b1;
      read_block <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      state <= state_next;
      cycle_count <= state_next == state ? cycle_count + {3'd0, !(&cycle_count)} : 4'd0;
      gate_enable <= state_next != STOPPED;
      qdr_cal_ack <= state_next == STOPPED;
      core_hold <= state_next == DRAIN || state_next == STOPPED || (state_next == WAIT && qdr_cal_req);
      read_block <= state_next == WAIT;
      core_ready <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  stopped_only_when_idle : assert property (@(posedge clock) state != DRAIN || state_next != STOPPED || qdr_idle);
  ack_only_when_stopped : assert property (@(posedge clock) !qdr_cal_ack || (!gate_enable && core_hold));
`endif

endmodule
