module qlm_dequeue
  import qlm_core_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_hold,
  input  logic        free_stall,

  input  logic        request_valid,
  input  logic [7:0]  request_queue,
  input  logic [7:0]  request_tag,
  output logic        request_pop,
  input  logic        request_flush,

  input  logic [7:0]  command_total,
  input  logic [4:0]  command_waiting,
  input  logic        command_pop,
  input  logic        command_flush,
  input  logic        config_command,

  output logic        return_push,
  output logic [83:0] return_data,
  input  logic [3:0]  return_space,
  output logic        discarded_return,

  input  logic        config_response_valid,
  input  logic [83:0] config_response_data,
  output logic        config_response_pop,

  output logic [7:0]  pop_read_queue,
  output queue_select_t pop_read_select,
  output logic [7:0]  pop_queue,
  output queue_select_t pop_select,
  input  logic [2:0]  pop_count,
  input  logic [1:0]  pop_head,
  input  logic        pop_fetching,
  input  logic [6:0]  pop_low,
  input  logic        pop_high_nonzero,
  input  logic        pop_arrival,
  output logic        pop_valid,

  output logic [7:0]  length_queue,
  input  logic        length_borrow,

  output logic        read_valid,
  output logic [7:0]  read_queue,
  output logic [1:0]  read_slot,
  input  logic [63:0] read_data,

  output logic [7:0]  status_queue,
  output logic [1:0]  status_slot,
  output logic        status_remove,
  input  logic [1:0]  status,

  input  logic        enqueue_event,
  input  logic        bypass_event,
  input  logic [7:0]  enqueue_event_queue,
  input  logic        return_event,
  input  logic [7:0]  return_event_queue,

  output logic        starving_valid,
  output logic [7:0]  starving_queue,
  input  logic        starving_taken,
  output logic        oldest_blocked,
  output logic [7:0]  oldest_queue,
  output logic        front_leaving,
  output logic [1:0][7:0] front_queue_next,

  output logic        free_valid,
  output logic [19:0] free_pointer
);

  localparam int WINDOW = 8;

  // window, oldest entry at index 0
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] entry_leaving;
  logic [WINDOW-1:0] entry_waiting;
  logic [WINDOW-1:0] entry_discard;
  logic [WINDOW-1:0] entry_blocked;
  logic [WINDOW-1:0] entry_tried;
  logic [WINDOW-1:0] entry_reading;
  logic [WINDOW-1:0] entry_picked;
  logic [WINDOW-1:0] entry_ordered;
  logic [WINDOW-1:0] entry_clamp;
  logic [4:0]        entry_need [WINDOW];
  logic [7:0]        entry_queue [WINDOW];
  logic [3:0]        entry_sequence [WINDOW];
  logic [3:0]        request_sequence;
  logic [3:0]        oldest_sequence;
  logic [3:0]        sequence_distance;
  logic              admit;

  logic [WINDOW-1:0] entry_staged;
  logic [WINDOW-1:0] older_any;
  logic [WINDOW-1:0] older_waiting;
  logic              incoming_behind;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] starving;
  logic [WINDOW-1:0] event_hit;
  logic [WINDOW-1:0] return_hit;
  logic [WINDOW-1:0] arrival_hit;
  logic [3:0]        pick_found;
  logic              pick_incoming;
  logic [3:0]        starving_found;

  logic [WINDOW:0]   next_valid;
  logic [WINDOW:0]   next_leaving;
  logic [WINDOW:0]   next_discard;
  logic [WINDOW:0]   next_blocked;
  logic [WINDOW:0]   next_tried;
  logic [WINDOW:0]   next_reading;
  logic [WINDOW:0]   next_picked;
  logic [WINDOW:0]   next_ordered;
  logic [4:0]        next_need [WINDOW+1];
  logic [4:0]        need_now [WINDOW];
  logic [7:0]        request_behind;
  logic [4:0]        request_need;
  logic [4:0]        inserted_need;
  logic [7:0]        next_queue [WINDOW+1];
  logic [3:0]        next_sequence [WINDOW+1];
  logic [WINDOW-1:0] shift;
  logic [WINDOW-1:0] insert;
  logic [7:0]        queue_after [WINDOW];

  // DR to D2
  logic              dr_valid;
  logic [7:0]        dr_queue;
  queue_select_t     dr_select;
  logic              d0_valid;
  logic [7:0]        d0_queue;
  queue_select_t     d0_select;
  logic              d0_discard;
  logic              d0_older;
  logic [1:0]        in_flight;
  logic              space;
  logic              cached;
  logic              empty;
  logic              ready;
  logic              pop;
  logic              empty_return;
  logic              block;
  logic              done;
  logic              config_take;
  logic              config_turn;
  logic              config_discard;
  logic [2:0]        config_outstanding;
  logic [2:0]        config_outstanding_next;
  logic [2:0]        config_stale;
  logic              command_flush_seen;
  logic              command_flush_start;

  logic              d1_valid;
  logic              d1_pop;
  logic              d1_config;
  logic              d1_discard;
  logic              d1_free;
  logic [1:0]        d1_slot;
  logic [7:0]        d1_queue;
  logic [2:0]        d1_count;
  logic              d1_fetching;
  logic [6:0]        d1_low;
  logic              d1_high_nonzero;
  logic [7:0]        d1_left;
  logic [7:0]        d1_length;

  logic              d2_valid;
  logic              d2_pop;
  logic              d2_config;
  logic              d2_discard;
  logic              d2_free;
  logic [3:0]        d2_status;
  logic [7:0]        d2_queue;
  logic [7:0]        d2_length;
  logic              d2_drop;

  function automatic logic [3:0] lowest_index(input logic [WINDOW-1:0] bits);
    logic [3:0] result;
    result = '0;
    for (int index = WINDOW - 1; index >= 0; index--) begin
      if (bits[index]) begin
        result = {1'b1, 3'(index)};
      end
    end
    return result;
  endfunction

  // per-queue order inside the window, among the entries still waiting
  assign entry_waiting = entry_valid & ~entry_leaving;
  assign entry_staged = entry_reading | entry_picked;

  always_comb begin
    incoming_behind = 1'b0;
    for (int later = 0; later < WINDOW; later++) begin
      older_any[later] = 1'b0;
      older_waiting[later] = 1'b0;
      for (int earlier = 0; earlier < later; earlier++) begin
        if (entry_waiting[earlier] && entry_queue[earlier] == entry_queue[later]) begin
          older_any[later] = 1'b1;
          older_waiting[later] |= !entry_staged[earlier];
        end
      end
      incoming_behind |= entry_waiting[later] && !entry_staged[later] && entry_queue[later] == request_queue;
    end
  end

  // A request is taken only while it is less than 8 behind the oldest one not yet done,
  // so that none is overtaken by more than seven. One in D0 still counts as not done.
  assign oldest_sequence = entry_leaving[0] ? entry_sequence[1] : entry_sequence[0];
  assign oldest_queue = entry_leaving[0] ? entry_queue[1] : entry_queue[0];
  assign oldest_blocked = entry_leaving[0] ? entry_valid[1] && entry_blocked[1]
                          : entry_valid[0] && entry_blocked[0];
  assign front_leaving = entry_leaving[0];
  assign sequence_distance = request_sequence - oldest_sequence;
  assign admit = !(|entry_waiting) || sequence_distance < 4'd8;

  // Commands that the enqueue fifo took at least eight lclk cycles before a request and that
  // the enqueue engine has not yet taken. A distance above the fifo's depth means the engine is
  // past the tag. A request can reach the window a cycle before such a command, after a clock
  // restart, so the count is held to the commands in sight one cycle after the request arrives.
  assign request_behind = request_tag - command_total;
  assign request_need = (command_flush || request_behind > 8'd16) ? 5'd0 : request_behind[4:0];
  assign inserted_need = request_need - 5'(command_pop && request_need != 5'd0);

  // DS: the oldest entry that is first for its queue, not counting those now in DR and D0,
  // and not waiting for its queue to change. A fetch return releases its waiting entry in
  // the same cycle, because the pop two cycles later sees the element.
  assign request_pop = request_valid && (!entry_valid[WINDOW-1] || |entry_leaving) && admit
                       && !core_hold && !request_flush;
  assign eligible = entry_waiting & ~(entry_blocked & ~return_hit) & ~entry_staged & ~older_waiting
                    & (entry_ordered | entry_discard);
  assign pick_found = lowest_index(eligible);
  assign pick_incoming = !pick_found[3] && request_pop && !incoming_behind && request_need == 5'd0;

  // DR reads the pick's row, which D0 takes with the writes landed since
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dr_valid <= 1'b0;
      dr_queue <= '0;
      dr_select <= queue_select(8'd0);
      d0_valid <= 1'b0;
      d0_queue <= '0;
      d0_select <= queue_select(8'd0);
    end else begin
      dr_valid <= pick_found[3] || pick_incoming;
      dr_queue <= pick_found[3] ? entry_queue[pick_found[2:0]] : request_queue;
      dr_select <= queue_select(pick_found[3] ? entry_queue[pick_found[2:0]] : request_queue);
      d0_valid <= dr_valid;
      d0_queue <= dr_queue;
      d0_select <= dr_select;
    end
  end

  assign pop_read_queue = dr_queue;
  assign pop_read_select = dr_select;

  // the oldest dry request, for the prefetcher
  assign starving = entry_waiting & entry_blocked & ~entry_tried & ~older_any & ~entry_staged;
  assign starving_found = lowest_index(starving);
  assign starving_valid = starving_found[3];
  assign starving_queue = entry_queue[starving_found[2:0]];

  // D0: pop, answer empty, or leave the request waiting for its queue to change
  assign d0_discard = |(entry_picked & entry_discard) || request_flush;
  assign d0_older = |(entry_picked & older_any);
  assign in_flight = 2'(d1_valid && !d1_discard) + 2'(d2_valid && !d2_discard);
  assign space = return_space > 4'(in_flight);
  assign cached = pop_count != 3'd0;
  assign empty = !cached && !pop_fetching && pop_low == 7'd0 && !pop_high_nonzero;
  assign ready = d0_valid && !d0_older && (d0_discard || space) && !config_turn;
  assign pop = ready && cached && !free_stall;
  assign empty_return = ready && empty;
  assign block = d0_valid && !d0_older && !cached && !empty;
  assign done = pop || empty_return;
  // A waiting configuration response goes ahead of D0, which tries its request again later. The
  // turn is registered, so that the return room reaches the pop and the head-cache read as before.
  assign config_take = config_turn && (request_flush || space);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_turn <= 1'b0;
    end else begin
      config_turn <= config_response_valid && !config_take && !(d1_valid && d1_config) && !(d2_valid && d2_config);
    end
  end

  assign pop_queue = d0_queue;
  assign pop_select = d0_select;
  assign pop_valid = pop;
  assign read_valid = pop;
  assign read_queue = d0_queue;
  assign read_slot = pop_head;
  assign status_queue = d1_queue;
  assign status_slot = d1_slot;
  assign status_remove = d1_valid && d1_pop;

  // Window update: an entry done in D0 leaves in the next cycle, from any position, and the
  // rest close up. The late D0 outcome thus only sets a flag.
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      // A waiting entry is released only by an element arriving in its queue's head cache.
      // Any change of its queue lets the prefetcher try it again.
      return_hit[entry] = return_event && entry_queue[entry] == return_event_queue;
      arrival_hit[entry] = (bypass_event && entry_queue[entry] == enqueue_event_queue) || return_hit[entry];
      event_hit[entry] = (enqueue_event && entry_queue[entry] == enqueue_event_queue) || return_hit[entry];
      next_valid[entry] = entry_valid[entry];
      next_leaving[entry] = done && entry_picked[entry];
      next_discard[entry] = entry_discard[entry] || request_flush;
      next_blocked[entry] = (entry_blocked[entry] || (block && entry_picked[entry])) && !arrival_hit[entry];
      // the entry that becomes the oldest is offered to the prefetcher again, now as urgent
      next_tried[entry] = (entry_tried[entry] || (starving_taken && starving_found[2:0] == 3'(entry)))
                          && !event_hit[entry] && !(entry == 1 && entry_leaving[0]);
      next_reading[entry] = pick_found[3] && pick_found[2:0] == 3'(entry);
      next_picked[entry] = entry_reading[entry];
      need_now[entry] = entry_clamp[entry] && command_waiting < entry_need[entry] ? command_waiting
                        : entry_need[entry];
      next_need[entry] = command_flush ? 5'd0 : need_now[entry] - 5'(command_pop && need_now[entry] != 5'd0);
      next_ordered[entry] = next_need[entry] == 5'd0;
      next_queue[entry] = entry_queue[entry];
      next_sequence[entry] = entry_sequence[entry];
    end
    next_valid[WINDOW] = 1'b0;
    next_leaving[WINDOW] = 1'b0;
    next_discard[WINDOW] = 1'b0;
    next_blocked[WINDOW] = 1'b0;
    next_tried[WINDOW] = 1'b0;
    next_reading[WINDOW] = 1'b0;
    next_picked[WINDOW] = 1'b0;
    next_ordered[WINDOW] = 1'b0;
    next_need[WINDOW] = '0;
    next_queue[WINDOW] = '0;
    next_sequence[WINDOW] = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      shift[entry] = 1'b0;
      for (int lower = 0; lower <= entry; lower++) begin
        shift[entry] |= entry_leaving[lower];
      end
      if (|entry_leaving) begin
        insert[entry] = request_pop && entry_valid[entry] && (entry == WINDOW - 1 || !entry_valid[entry+1]);
      end else begin
        insert[entry] = request_pop && !entry_valid[entry] && (entry == 0 || entry_valid[entry-1]);
      end
      queue_after[entry] = insert[entry] ? request_queue : shift[entry] ? next_queue[entry+1] : entry_queue[entry];
    end
  end

  // the queues of the two front entries in the next cycle, for the prefetcher's release check
  assign front_queue_next = {queue_after[1], queue_after[0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_leaving <= '0;
      entry_discard <= '0;
      entry_blocked <= '0;
      entry_tried <= '0;
      entry_reading <= '0;
      entry_picked <= '0;
      entry_ordered <= '0;
      entry_clamp <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (insert[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_leaving[entry] <= 1'b0;
          entry_discard[entry] <= 1'b0;
          entry_blocked[entry] <= 1'b0;
          entry_tried[entry] <= 1'b0;
          entry_reading[entry] <= pick_incoming;
          entry_picked[entry] <= 1'b0;
          entry_ordered[entry] <= inserted_need == 5'd0;
          entry_clamp[entry] <= inserted_need != 5'd0;
        end else if (shift[entry]) begin
          entry_valid[entry] <= next_valid[entry+1];
          entry_leaving[entry] <= next_leaving[entry+1];
          entry_discard[entry] <= next_discard[entry+1];
          entry_blocked[entry] <= next_blocked[entry+1];
          entry_tried[entry] <= next_tried[entry+1];
          entry_reading[entry] <= next_reading[entry+1];
          entry_picked[entry] <= next_picked[entry+1];
          entry_ordered[entry] <= next_ordered[entry+1];
          entry_clamp[entry] <= 1'b0;
        end else begin
          entry_valid[entry] <= next_valid[entry];
          entry_leaving[entry] <= next_leaving[entry];
          entry_discard[entry] <= next_discard[entry];
          entry_blocked[entry] <= next_blocked[entry];
          entry_tried[entry] <= next_tried[entry];
          entry_reading[entry] <= next_reading[entry];
          entry_picked[entry] <= next_picked[entry];
          entry_ordered[entry] <= next_ordered[entry];
          entry_clamp[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      entry_queue[entry] <= queue_after[entry];
      if (insert[entry]) begin
        entry_sequence[entry] <= request_sequence;
        entry_need[entry] <= inserted_need;
      end else if (shift[entry]) begin
        entry_sequence[entry] <= next_sequence[entry+1];
        entry_need[entry] <= next_need[entry+1];
      end else begin
        entry_need[entry] <= next_need[entry];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_sequence <= '0;
    end else begin
      request_sequence <= request_sequence + 4'(request_pop);
    end
  end

  // Responses of the configuration commands that the enqueue engine took before a flush of the
  // enqueue fifo belong to the packet processor's last epoch and are discarded.
  assign config_outstanding_next = config_outstanding + 3'(config_command) - 3'(config_take);
  assign command_flush_start = command_flush && !command_flush_seen;
  assign config_discard = request_flush || command_flush_start || config_stale != 3'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_outstanding <= '0;
      config_stale <= '0;
      command_flush_seen <= 1'b0;
    end else begin
      config_outstanding <= config_outstanding_next;
      command_flush_seen <= command_flush;
      if (command_flush_start) begin
        config_stale <= config_outstanding_next;
      end else if (config_take && config_stale != 3'd0) begin
        config_stale <= config_stale - 3'd1;
      end
    end
  end

  // D1 and D2
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
      d1_pop <= 1'b0;
      d1_config <= 1'b0;
      d1_discard <= 1'b0;
      d1_free <= 1'b0;
      d2_valid <= 1'b0;
      d2_pop <= 1'b0;
      d2_config <= 1'b0;
      d2_discard <= 1'b0;
      d2_free <= 1'b0;
    end else begin
      d1_valid <= done || config_take;
      d1_pop <= pop;
      d1_config <= config_take;
      d1_discard <= done ? d0_discard : config_discard;
      // freed once its successor is cached, also when that arrives in the cycle of the pop
      d1_free <= pop && (pop_count >= 3'd2 || pop_arrival);
      d2_valid <= d1_valid;
      d2_pop <= d1_pop;
      d2_config <= d1_config;
      d2_discard <= d1_discard || request_flush;
      d2_free <= d1_free;
    end
  end

  always_ff @(posedge clock) begin
    d1_slot <= pop_head;
    d1_queue <= d0_queue;
    d1_count <= pop_count;
    d1_fetching <= pop_fetching;
    d1_low <= pop_low;
    d1_high_nonzero <= pop_high_nonzero;
    d2_status <= d1_pop ? {2'd0, status} : 4'd3;
    d2_queue <= d1_queue;
    d2_length <= d1_pop ? d1_length : 8'd0;
  end

  // Length left, formed at D1 from the row taken at D0 and its borrow flag read at D1. A
  // backlog of 64 or more reads 255. While a borrow waits for its fold, the low part is at
  // least 1 and the sum stays between 1 and the length left.
  assign length_queue = d1_queue;
  assign d1_left = 8'(d1_low) + 8'(d1_count) - 8'd1 + 8'(d1_fetching);
  assign d1_length = (d1_high_nonzero && !length_borrow) || (!d1_high_nonzero && d1_low[6]) ? 8'd255 : d1_left;

  // D2: a marked request completes without a return
  assign d2_drop = d2_discard || request_flush;
  assign return_push = d2_valid && !d2_drop;
  assign discarded_return = d2_valid && d2_drop;
  assign config_response_pop = d2_valid && d2_config;
  assign return_data = d2_config ? config_response_data
                       : {d2_status, d2_queue, d2_length, d2_pop ? read_data : 64'd0};
  assign free_valid = d2_valid && d2_pop && d2_free;
  assign free_pointer = read_data[63:44];

`ifndef SYNTHESIS
  push_without_space : assert property (@(posedge clock) disable iff (!reset_n)
    return_push |-> return_space != 4'd0);
  window_not_packed : assert property (@(posedge clock) disable iff (!reset_n)
    ((entry_valid + 1'b1) & entry_valid) == '0);
  two_in_d0 : assert property (@(posedge clock) disable iff (!reset_n)
    (entry_picked & (entry_picked - 1'b1)) == '0 && (entry_picked & ~entry_waiting) == '0);
  two_in_dr : assert property (@(posedge clock) disable iff (!reset_n)
    (entry_reading & (entry_reading - 1'b1)) == '0 && (entry_reading & ~entry_waiting) == '0
    && (entry_reading & entry_picked) == '0);
  two_leaving : assert property (@(posedge clock) disable iff (!reset_n)
    (entry_leaving & (entry_leaving - 1'b1)) == '0 && (entry_leaving & ~entry_valid) == '0);
  d0_without_entry : assert property (@(posedge clock) disable iff (!reset_n)
    d0_valid == |entry_picked);
  dr_without_entry : assert property (@(posedge clock) disable iff (!reset_n)
    dr_valid == |entry_reading);
  config_response_missing : assert property (@(posedge clock) disable iff (!reset_n)
    config_response_pop |-> config_response_valid);
  decided_out_of_order : assert property (@(posedge clock) disable iff (!reset_n)
    (entry_picked & ~entry_ordered & ~entry_discard) == '0);
  config_count_underflow : assert property (@(posedge clock) disable iff (!reset_n)
    config_take |-> config_outstanding != 3'd0 || config_command);
`endif

endmodule
