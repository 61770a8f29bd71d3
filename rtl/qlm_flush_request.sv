module qlm_flush_request #(
  parameter int ACKNOWLEDGE_STAGES = 2
) (
  input  logic clock,
  input  logic reset_n,
  input  logic acknowledge,
  output logic request,
  output logic request_next
);

  logic acknowledge_synced;

  qlm_sync #(
    .STAGES (ACKNOWLEDGE_STAGES)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign request_next = request && !acknowledge_synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b1;
    end else begin
      request <= request_next;
    end
  end

endmodule
