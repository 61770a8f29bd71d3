module qlm_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit RECOVER = 1'b0,
  parameter bit READ_REGISTER = 1'b0,
  parameter int WRITE_POINTER_STAGES = 3,
  parameter int TOTAL_WIDTH = 8,
  parameter int TOTAL_LAG = 7
) (
  input  logic                     write_clock,
  input  logic                     write_reset_n,
  input  logic                     write_test_enable,
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_space,
  output logic                     write_flush_active,
  output logic                     write_reset_flush,
  output logic                     write_discard_valid,
  output logic [$clog2(DEPTH):0]   write_discard_count,
  output logic                     recover_valid,
  output logic [WIDTH-1:0]         recover_data,
  input  logic                     recover_ready,
  output logic [TOTAL_WIDTH-1:0]   write_total,

  input  logic                     read_clock,
  input  logic                     read_reset_n,
  input  logic                     read_test_enable,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop,
  output logic                     read_flush_active,
  output logic                     read_reset_flush,
  output logic                     read_discard_valid,
  output logic [$clog2(DEPTH):0]   read_discard_count,
  output logic [TOTAL_WIDTH-1:0]   read_total,
  output logic [$clog2(DEPTH):0]   read_waiting
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // flush handshake signals, named by the side that drives them
  logic write_request;
  logic write_request_next;
  logic write_request_active;
  logic write_request_pending;
  logic write_acknowledge;
  logic read_request;
  logic read_request_active;
  logic read_request_pending;
  logic read_acknowledge;

  // write side: flush handshakes

  logic write_flush_start;
  logic write_response_active;
  logic write_response_active_next;
  logic write_blocked;
  logic write_blocked_next;
  logic write_response_settled;
  logic write_response_settled_next;
  logic write_push_blocked;
  logic write_push_blocked_next;
  logic walk_busy;
  logic write_row_walking;
  logic [$clog2(DEPTH):0] write_room;
  logic [$clog2(DEPTH):0] write_free;
  logic write_limited;

  qlm_flush_request u_write_request (
    .clock        (write_clock),
    .reset_n      (write_reset_n),
    .acknowledge  (read_acknowledge),
    .request      (write_request),
    .request_next (write_request_next),
    .active       (write_request_active),
    .pending      (write_request_pending)
  );

  qlm_flush_response #(
    .SETTLE_CYCLES (1)
  ) u_write_response (
    .clock       (write_clock),
    .reset_n     (write_reset_n),
    .request     (read_request),
    .cleared     (write_request_pending),
    .start       (write_flush_start),
    .active      (write_response_active),
    .active_next (write_response_active_next),
    .settled     (write_response_settled),
    .settled_next(write_response_settled_next),
    .acknowledge (write_acknowledge)
  );

  assign write_blocked = write_request_active || write_response_active;
  assign write_blocked_next = write_request_next || write_response_active_next;

  // A recovering FIFO refills from the point at which the new epoch has begun on both sides: its own
  // request has been acknowledged, or its clear has passed the other side's synchronizer. The read side
  // takes nothing before its own handshake completes, so the first grant is already waiting when it opens.
  if (RECOVER) begin : g_early_refill
    assign write_push_blocked = write_request || (write_response_active && !write_response_settled);
    assign write_push_blocked_next = write_request_next
                                     || (write_response_active_next && !write_response_settled_next);
  end else begin : g_refill
    assign write_push_blocked = write_blocked;
    assign write_push_blocked_next = write_blocked_next;
  end
  assign write_flush_active = write_blocked;
  assign write_reset_flush = write_request;

  // write side: pointers

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_held;
  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_count_next;
  logic                     push;
  logic                     write_open;
  logic [POINTER_WIDTH-1:0] read_pointer_gray;
  logic [POINTER_WIDTH-1:0] handover_pointer_gray;
  logic [ADDRESS_WIDTH-1:0] row_base;
  logic [ADDRESS_WIDTH-1:0] write_row;

  qlm_sync #(
    .STAGES (3),
    .WIDTH  (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_synced)
  );

  assign read_pointer_synced = to_binary(read_pointer_gray_synced);
  assign write_count = write_pointer - read_pointer_synced;
  assign write_ready = write_open && (RECOVER ? !write_request : !write_request_active);
  assign push = write_valid && write_ready && !write_push_blocked && !write_row_walking;
  assign write_free = POINTER_WIDTH'(DEPTH) - write_count;
  assign write_space = !(write_ready && !write_push_blocked) ? '0 : write_limited ? write_room : write_free;

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_flush_start) begin
      write_pointer_next = '0;
    end else if (push) begin
      write_pointer_next = write_pointer + 1'b1;
    end
  end

  // ready is a register apart from the release of the side's own flush, so it counts with the read
  // pointer as synchronized so far
  assign write_count_next = write_pointer_next - read_pointer_synced;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      write_open <= 1'b0;
      read_pointer_held <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= to_gray(write_pointer_next);
      write_open <= !write_push_blocked_next && write_count_next < POINTER_WIDTH'(DEPTH);
      read_pointer_held <= read_pointer_synced;
    end
  end

  // write side: pushes of this epoch, as counted TOTAL_LAG cycles ago

  logic [TOTAL_WIDTH-1:0] push_total;
  logic [TOTAL_LAG-1:0]   push_history;
  logic [TOTAL_WIDTH-1:0] push_recent;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      push_total <= '0;
      push_history <= '0;
    end else if (write_flush_start) begin
      push_total <= '0;
      push_history <= '0;
    end else begin
      push_total <= push_total + TOTAL_WIDTH'(push);
      push_history <= {push_history[TOTAL_LAG-2:0], push};
    end
  end

  always_comb begin
    push_recent = '0;
    for (int cycle = 0; cycle < TOTAL_LAG; cycle++) begin
      push_recent += TOTAL_WIDTH'(push_history[cycle]);
    end
  end

  assign write_total = push_total - push_recent;

  // write side: storage rows
  // A recovering FIFO starts each epoch at the row where the last one's first unread entry lies, so
  // that its refill follows the recovery walk. The base changes only at a flush, while the read side
  // takes nothing.

  assign write_row = write_pointer[ADDRESS_WIDTH-1:0] + row_base;

  logic [DEPTH-1:0] row_enable;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clock;
    logic [WIDTH-1:0] row_data;

    assign row_enable[row] = push && write_row == ADDRESS_WIDTH'(row);

    qlm_clock_gate u_row_gate (
      .clock       (write_clock),
      .enable      (row_enable[row]),
      .test_enable (write_test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= write_data;
    end

    assign storage[row] = row_data;
  end

  // write side: discards at a flush
  // the count uses the read pointer of the cycle before the request was seen, because the
  // cleared pointer of a reset read side can reach the synchronizer output in the same cycle
  // as the request. an entry offered while the flush runs is dropped and counted as well.
  // a side whose own flush is still pending has nothing to count, and in the cycle after its
  // request falls its held pointer can still be from before the other side's clear

  logic [POINTER_WIDTH-1:0] write_unread;
  logic [POINTER_WIDTH-1:0] write_discard_next;

  assign write_unread = write_pointer - read_pointer_held;

  always_comb begin
    write_discard_next = '0;
    if (write_flush_start && !write_request_pending) begin
      write_discard_next = write_unread;
    end
    if (write_valid && write_response_active) begin
      write_discard_next = write_discard_next + 1'b1;
    end
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_discard_valid <= 1'b0;
      write_discard_count <= '0;
    end else begin
      write_discard_valid <= write_discard_next != '0;
      write_discard_count <= write_discard_next;
    end
  end

  // write side: recovery of unread entries

  if (RECOVER) begin : g_recover
    logic [POINTER_WIDTH-1:0] handover_pointer_gray_synced;
    logic [POINTER_WIDTH-1:0] handover_pointer_held;
    logic [POINTER_WIDTH-1:0] undelivered;
    logic                     shadow_enable;
    logic                     shadow_clock;
    logic [WIDTH-1:0]         shadow_data;
    logic [POINTER_WIDTH-1:0] unread;
    logic [POINTER_WIDTH-1:0] walk_read_pointer;
    logic [DEPTH-1:0]         flushed_rows;
    logic                     walk_shadow;
    logic                     walk_shadow_next;
    logic [DEPTH-1:0]         walk_rows;
    logic [DEPTH-1:0]         walk_rows_next;
    logic [ADDRESS_WIDTH-1:0] walk_row;
    logic [ADDRESS_WIDTH-1:0] walk_row_next;
    logic [ADDRESS_WIDTH-1:0] walk_start;
    logic [ADDRESS_WIDTH-1:0] row_base_next;
    logic [POINTER_WIDTH-1:0] walk_room;
    logic [POINTER_WIDTH-1:0] walk_room_next;
    logic                     walk_limited;

    qlm_sync #(
      .STAGES (3),
      .WIDTH  (POINTER_WIDTH)
    ) u_handover_pointer_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (handover_pointer_gray),
      .data_out (handover_pointer_gray_synced)
    );

    // the row of the entry last taken into the read side's output register may be
    // written again at once, so its value is kept here until the handover is seen
    assign shadow_enable = !write_blocked && read_pointer_synced != read_pointer_held;

    qlm_clock_gate u_shadow_gate (
      .clock       (write_clock),
      .enable      (shadow_enable),
      .test_enable (write_test_enable),
      .gated_clock (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      shadow_data <= storage[ADDRESS_WIDTH'(read_pointer_synced - 1'b1) + row_base];
    end

    always_ff @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        handover_pointer_held <= '0;
      end else begin
        handover_pointer_held <= to_binary(handover_pointer_gray_synced);
      end
    end

    assign undelivered = read_pointer_held - handover_pointer_held;
    // A flush that meets this side still in its own reset flush finds only the grants of its early
    // refill. The other side can have read one of them only just before its reset, at which the packet
    // processor drops it, so all of them are walked.
    assign walk_read_pointer = write_request_pending ? '0 : read_pointer_held;
    assign unread = write_pointer - walk_read_pointer;

    // The walk returns the unread grants in their order and does not hold the handshake. The refill
    // of the new epoch writes the same rows in the same order behind it, and a writer's room ends at
    // the next row still to be walked, so a push never meets one. A flush that starts during a walk
    // adds its own rows, which are never rows still to be walked.
    function automatic logic [POINTER_WIDTH-1:0] rows_before(input logic [DEPTH-1:0] rows,
                                                             input logic [ADDRESS_WIDTH-1:0] start);
      logic [POINTER_WIDTH-1:0] distance;
      distance = POINTER_WIDTH'(DEPTH);
      for (int step = DEPTH - 1; step >= 0; step--) begin
        if (rows[ADDRESS_WIDTH'(start + ADDRESS_WIDTH'(step))]) begin
          distance = POINTER_WIDTH'(step);
        end
      end
      return distance;
    endfunction

    always_comb begin
      for (int row = 0; row < DEPTH; row++) begin
        logic [ADDRESS_WIDTH-1:0] offset;
        offset = ADDRESS_WIDTH'(row) - row_base - walk_read_pointer[ADDRESS_WIDTH-1:0];
        flushed_rows[row] = unread <= POINTER_WIDTH'(DEPTH) && {1'b0, offset} < unread;
      end
      walk_shadow_next = walk_shadow && !recover_ready;
      walk_rows_next = walk_rows;
      walk_start = walk_row;
      if (!walk_shadow && recover_ready && walk_rows != '0) begin
        walk_rows_next[walk_row] = 1'b0;
        walk_start = walk_row + 1'b1;
      end
      if (write_flush_start) begin
        walk_shadow_next = walk_shadow_next
                           || (!write_request_pending && undelivered != '0 && undelivered <= POINTER_WIDTH'(DEPTH));
        walk_rows_next = walk_rows_next | flushed_rows;
        if (walk_rows == '0) begin
          walk_start = row_base + walk_read_pointer[ADDRESS_WIDTH-1:0];
        end
      end
      row_base_next = row_base;
      if (write_flush_start) begin
        row_base_next = row_base + walk_read_pointer[ADDRESS_WIDTH-1:0];
      end
      walk_row_next = walk_start + ADDRESS_WIDTH'(rows_before(walk_rows_next, walk_start));
      walk_room_next = walk_shadow_next ? '0
                       : rows_before(walk_rows_next, write_pointer_next[ADDRESS_WIDTH-1:0] + row_base_next);
    end

    always_ff @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        walk_shadow <= 1'b0;
        walk_rows <= '0;
        walk_row <= '0;
        walk_room <= POINTER_WIDTH'(DEPTH);
        walk_limited <= 1'b0;
        row_base <= '0;
      end else begin
        walk_shadow <= walk_shadow_next;
        walk_rows <= walk_rows_next;
        walk_row <= walk_row_next;
        walk_room <= walk_room_next;
        walk_limited <= walk_shadow_next || walk_rows_next != '0;
        row_base <= row_base_next;
      end
    end

    // while rows wait for the walk, the room up to the next of them is never more than the free rows,
    // so the room alone gives the space and the writer's late space path holds no compare
    assign write_room = walk_room;
    assign write_limited = walk_limited;

    // the shadow is walked before any push, so no read of the new epoch can replace it first
    assign write_row_walking = walk_shadow || walk_rows[write_row];
    assign walk_busy = walk_shadow || walk_rows != '0;
    assign recover_valid = walk_busy;
    assign recover_data = walk_shadow ? shadow_data : storage[walk_row];
  end else begin : g_no_recover
    assign walk_busy = 1'b0;
    assign write_row_walking = 1'b0;
    assign write_room = POINTER_WIDTH'(DEPTH);
    assign write_limited = 1'b0;
    assign row_base = '0;
    assign recover_valid = 1'b0;
    assign recover_data = '0;
  end

  // read side: flush handshakes

  logic read_flush_start;
  logic read_response_active;
  logic read_blocked;

  // the acknowledge has one stage fewer than the write pointer, so that the cleared pointer fills the
  // synchronizer before the request falls, even if the read clock stopped during the flush
  qlm_flush_request #(
    .ACKNOWLEDGE_STAGES (WRITE_POINTER_STAGES - 1)
  ) u_read_request (
    .clock        (read_clock),
    .reset_n      (read_reset_n),
    .acknowledge  (write_acknowledge),
    .request      (read_request),
    .request_next (),
    .active       (read_request_active),
    .pending      (read_request_pending)
  );

  qlm_flush_response u_read_response (
    .clock       (read_clock),
    .reset_n     (read_reset_n),
    .request     (write_request),
    .cleared     (read_request_pending),
    .start       (read_flush_start),
    .active      (read_response_active),
    .active_next (),
    .settled     (),
    .settled_next(),
    .acknowledge (read_acknowledge)
  );

  assign read_blocked = read_request_active || read_response_active;
  assign read_flush_active = read_blocked;
  assign read_reset_flush = read_request;

  // read side: pointers
  // read_pointer counts the entries taken from storage, which frees their rows

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_held;
  logic [WIDTH-1:0]         read_row_data;
  logic                     read_available;
  logic                     take;
  logic                     output_full;

  qlm_sync #(
    .STAGES (WRITE_POINTER_STAGES),
    .WIDTH  (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_synced)
  );

  assign write_pointer_synced = to_binary(write_pointer_gray_synced);
  assign read_available = !read_blocked && write_pointer_synced != read_pointer;
  assign read_row_data = storage[read_pointer[ADDRESS_WIDTH-1:0] + row_base];

  always_comb begin
    read_pointer_next = read_pointer;
    if (read_flush_start) begin
      read_pointer_next = '0;
    end else if (take) begin
      read_pointer_next = read_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      write_pointer_held <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= to_gray(read_pointer_next);
      write_pointer_held <= write_pointer_synced;
    end
  end

  // read side: entries taken in this epoch, and entries seen but not taken

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_total <= '0;
    end else if (read_flush_start) begin
      read_total <= '0;
    end else begin
      read_total <= read_total + TOTAL_WIDTH'(take);
    end
  end

  assign read_waiting = read_blocked ? '0 : write_pointer_synced - read_pointer;

  // read side: output register

  if (READ_REGISTER) begin : g_output_register
    logic             output_valid;
    logic             handover;
    logic             output_clock;
    logic [WIDTH-1:0] output_data;

    assign handover = output_valid && read_pop;
    assign take = read_available && (!output_valid || handover);
    assign output_full = output_valid;

    always_ff @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        output_valid <= 1'b0;
      end else if (read_flush_start) begin
        output_valid <= 1'b0;
      end else if (take) begin
        output_valid <= 1'b1;
      end else if (handover) begin
        output_valid <= 1'b0;
      end
    end

    qlm_clock_gate u_output_gate (
      .clock       (read_clock),
      .enable      (take),
      .test_enable (read_test_enable),
      .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data <= read_row_data;
    end

    assign read_valid = output_valid;
    assign read_data = output_data;

    // the recovery walk needs to know whether the last entry taken was handed over
    if (RECOVER) begin : g_handover
      logic [POINTER_WIDTH-1:0] handover_pointer;
      logic [POINTER_WIDTH-1:0] handover_pointer_next;

      always_comb begin
        handover_pointer_next = handover_pointer;
        if (read_flush_start) begin
          handover_pointer_next = '0;
        end else if (handover) begin
          handover_pointer_next = handover_pointer + 1'b1;
        end
      end

      always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
          handover_pointer <= '0;
          handover_pointer_gray <= '0;
        end else begin
          handover_pointer <= handover_pointer_next;
          handover_pointer_gray <= to_gray(handover_pointer_next);
        end
      end
    end else begin : g_no_handover
      assign handover_pointer_gray = read_pointer_gray;
    end
  end else begin : g_direct_read
    assign take = read_pop && read_available;
    assign output_full = 1'b0;
    assign read_valid = read_available;
    assign read_data = read_row_data;
    assign handover_pointer_gray = read_pointer_gray;
  end

  // read side: discards at a flush

  logic [POINTER_WIDTH-1:0] read_discard_next;

  always_comb begin
    read_discard_next = '0;
    if (read_flush_start && !read_request_pending) begin
      read_discard_next = write_pointer_held - read_pointer + POINTER_WIDTH'(output_full);
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_discard_valid <= 1'b0;
      read_discard_count <= '0;
    end else begin
      read_discard_valid <= read_discard_next != '0;
      read_discard_count <= read_discard_next;
    end
  end

`ifndef SYNTHESIS
  room_over_free : assert property (@(posedge write_clock) disable iff (!write_reset_n)
    write_limited |-> write_room <= write_free);
`endif

endmodule
