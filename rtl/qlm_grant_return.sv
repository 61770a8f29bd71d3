module qlm_grant_return (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        grant_push,
  input  logic [19:0] grant_pointer,
  input  logic [4:0]  grant_space,
  input  logic        walk_valid,
  input  logic [19:0] walk_pointer,
  input  logic        free_stall,
  output logic        walk_ready,
  output logic        recovered_valid,
  output logic [19:0] recovered_pointer
);

  // a flush closes the grant fifo while up to three grants are already on their way to it,
  // so those are held here and returned to the free pool after the recovery walk

  logic        refused;
  logic [19:0] held [4];
  logic [2:0]  held_count;
  logic        drain;

  assign refused = grant_push && grant_space == 5'd0;
  assign drain = !walk_valid && held_count != 3'd0 && !free_stall;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + {2'd0, refused} - {2'd0, drain};
    end
  end

  always_ff @(posedge clock) begin
    if (drain) begin
      held[0] <= held[1];
      held[1] <= held[2];
      held[2] <= held[3];
    end
    if (refused) begin
      held[2'(held_count - {2'd0, drain})] <= grant_pointer;
    end
  end

  // the walk waits while the free manager stalls the engines, so that no source outruns its input buffer
  assign walk_ready = !free_stall;
  assign recovered_valid = (walk_valid && walk_ready) || drain;
  assign recovered_pointer = walk_valid ? walk_pointer : held[0];

  held_overflow : assert property (@(posedge clock) disable iff (!reset_n) !(refused && !drain && held_count == 3'd4));

endmodule
