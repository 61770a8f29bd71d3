module qlm_prefetch
  import qlm_core_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              core_hold,
  input  logic              free_stall,

  input  logic [3:0][255:0] class_vector,
  input  logic [3:0][15:0]  group_any,
  output queue_select_t     starving_select,
  input  logic              starving_ready,
  input  logic [255:0]      continue_ready,
  input  logic [255:0]      park_ready,
  output logic [7:0]        take_read_queue,
  output queue_select_t     take_read_select,
  output logic              take_hold,
  output logic [7:0]        take_queue,
  output queue_select_t     take_select,
  input  logic              take_fetchable,
  input  logic              take_full,
  input  logic [1:0]        take_slot,
  output logic              take_valid,
  output logic              take_release,
  input  logic              take_parked,
  output logic              return_valid,
  output logic [7:0]        return_queue,
  output queue_select_t     return_select,
  output logic [7:0]        fetch_queue,
  output logic [255:0]      fetch_enable,
  output logic              return_continue,
  input  logic              return_frees_pointer,
  input  logic              return_room,
  output logic              return_park,
  output logic              return_release,
  output logic              repark_valid,
  output logic [7:0]        repark_queue,

  input  logic              starving_valid,
  input  logic [7:0]        starving_queue,
  output logic              starving_taken,
  input  logic              oldest_blocked,
  input  logic [7:0]        oldest_queue,
  input  logic              front_leaving,
  input  logic [1:0][7:0]   front_queue_next,
  input  logic              pop_valid,
  input  logic [7:0]        pop_queue,
  input  logic [1:0]        pop_slot,
  input  logic              pop_refetch,
  input  logic              pop_parked,
  output logic              pop_release,

  input  logic              handoff_valid,
  input  logic [7:0]        handoff_queue,
  input  logic [19:0]       handoff_pointer,
  output logic              handoff_ready,

  input  logic [7:0]        write_window_valid,
  input  logic [7:0][19:0]  write_window_address,
  input  logic [1:0]        write_presented_valid,
  input  logic [1:0][19:0]  write_presented_address,
  output logic              read_valid,
  output logic              read_continuation,
  output logic [19:0]       read_address,
  output logic [8:0]        read_tag,
  input  logic              read_ready,
  input  logic              raw_valid,
  input  logic [8:0]        raw_tag,
  input  logic [19:0]       raw_next,
  input  logic              decoded_valid,
  input  logic [8:0]        decoded_tag,
  input  logic [63:0]       decoded_data,
  input  logic              decoded_corrected,
  input  logic              decoded_uncorrectable,
  input  logic              decoded_next_changed,

  output logic              fill_valid,
  output logic [7:0]        fill_queue,
  output logic [1:0]        fill_slot,
  output logic [63:0]       fill_data,

  output logic              free_valid,
  output logic [19:0]       free_pointer,

  input  logic [7:0]        status_queue,
  input  logic [1:0]        status_slot,
  input  logic              status_remove,
  output logic [1:0]        status
);

  localparam int READS = 8;
  localparam int ERRORS = 8;
  localparam int RELEASES = 8;
  localparam int HANDOFFS = 8;

  // selection
  logic [3:0][15:0]  s0_group_any;
  logic [3:0]        class_any;
  logic [2:0]        class_found;
  logic [15:0]       group_candidates;
  logic [4:0]        group_found;
  logic              s1_valid;
  logic [3:0]        s1_group;
  logic [15:0]       s1_group_select;
  logic [1:0]        s1_level;
  logic [15:0][3:0]  s0_class_copy;
  logic [15:0][1:0]  level_copy;
  logic [15:0][1:0]  s1_level_copy;
  queue_select_t     s1_starving_select;
  logic              s1_starving_valid;
  logic [7:0]        s1_starving_queue;
  logic              s1_refetch;
  logic              refetch_new;
  logic [7:0]        refetch_new_queue;
  logic              refetch_valid;
  logic [7:0]        refetch_queue;
  logic              starving_fetchable;
  logic [15:0][15:0] group_members;
  logic [15:0][15:0] group_held;
  logic [15:0][4:0]  group_pick;
  logic [4:0][15:0]  pick_bits;
  logic              member_step;
  logic [15:0]       member_advance;
  logic [3:0]        member_after;
  logic [4:0]        member_found;
  logic              round_robin_valid;
  logic              candidate_valid;
  logic              starving_repeat;
  logic              round_robin_repeat;
  logic [7:0]        candidate_queue;
  logic [3:0]        last_group;
  logic [15:0][3:0]  member_next;

  // PR to P2
  logic              pr_valid;
  logic [7:0]        pr_queue;
  queue_select_t     pr_select;
  logic              p0_valid;
  logic [7:0]        p0_queue;
  queue_select_t     p0_select;
  logic              handoff_blocked;
  logic              room;
  logic              room_reserved;
  logic              p0_urgent;
  logic              pipe_room;
  logic              p0_issue;
  logic              take_continue;
  logic              p0_hold;
  logic              p0_parked;
  logic              p0_release;
  logic              p1_valid;
  logic [7:0]        p1_queue;
  logic [1:0]        p1_slot;
  logic [31:0]       head_word;
  logic [2:0]        p2_count;
  logic [1:0]        p2_head;
  logic [1:0]        p2_tail;
  logic [7:0]        p2_queue [4];
  logic [1:0]        p2_slot [4];
  logic [19:0]       p2_address [4];
  logic [3:0]        p2_loaded;
  logic [3:0]        p2_urgent;
  logic [3:0]        urgent_now;
  logic [3:0]        urgent_kept;
  logic [3:0]        urgent_sent;
  logic              urgent_head;
  logic [1:0]        urgent_index;
  logic              pipe_swap;

  // read port
  logic              present_pending;
  logic              present_continue;
  logic              present_pipe;
  logic              pipe_ready;
  logic [7:0]        present_queue;
  logic [1:0]        present_slot;
  logic              present_any;
  logic [3:0]        pending_newest;
  logic [3:0][6:0]   pending_match;
  logic [3:0]        pending_conflict;
  logic [3:0]        pending_blocked;
  logic [3:0]        p2_newest;
  logic [3:0][6:0]   p2_match;
  logic [3:0]        p2_conflict;
  logic [7:0]        raw_hits;
  logic [7:0]        decoded_hits;
  logic [7:0]        head_hits;
  logic [19:0]       pipe_address;
  logic              continue_conflict;
  logic              pipe_conflict;
  logic              read_conflict;
  logic              accepted;

  // reads in flight, in return order
  logic [2:0]        read_head;
  logic [2:0]        read_tail;
  logic [3:0]        read_count;
  logic [7:0]        read_queue [READS];
  logic [1:0]        read_slot [READS];
  logic [19:0]       read_pointer [READS];
  logic [READS-1:0]  read_drop;
  logic [3:0]        committed;
  logic              committed_sent;
  logic              room_kept;
  logic              room_freed;
  logic              reserved_kept;
  logic              reserved_freed;
  logic              place_freed;

  // continuations and replays waiting for the read port
  logic [3:0]        pending_valid;
  logic [3:0]        pending_awaiting;
  logic [3:0]        pending_ready;
  logic [1:0]        pending_turn;
  logic [1:0]        pending_index;
  logic              pending_room;
  logic [7:0]        pending_queue [4];
  logic [1:0]        pending_slot [4];
  logic [19:0]       pending_address [4];
  logic              push_replay;
  logic              push_continue;
  logic [1:0]        replay_index;
  logic [1:0]        continue_index;
  logic [3:0]        replay_select;
  logic [3:0]        continue_select;

  // releases of parked continuations waiting for the head-state read
  logic [7:0]        pop_event_queue;
  logic [1:0]        pop_event_slot;
  logic              release_room;
  logic              room_queued;
  logic              pop_queued;
  logic [1:0]        release_pushes;
  logic [3:0]        release_count;
  logic [3:0]        release_count_next;
  logic [2:0]        release_head;
  logic [2:0]        release_tail;
  logic [7:0]        release_queue [RELEASES];
  logic [1:0]        release_slot [RELEASES];
  logic              release_issue;
  logic              release_urgent;
  logic              release_pipe_room;
  logic              release_urgent_found;
  logic              release_behind_urgent;
  logic              release_repark;
  logic              release_advance;
  logic [3:0]        release_count_kept;
  logic [1:0]        pop_event_front;
  logic [1:0]        ret_front;
  logic [1:0][1:0]   release_front_next;
  logic [1:0]        release_head_front;
  logic [2:0]        release_wait;
  logic              p1_release;
  logic [1:0]        p1_release_slot;

  // returns
  logic              continue_ok;
  queue_select_t     head_select;
  queue_select_t     head_next_select;
  logic              continue_now;
  logic              park_ok;
  logic              park_now;
  logic              ret_parked;
  logic [2:0]        next_read_head;
  logic              ret_valid;
  logic [7:0]        ret_queue;
  queue_select_t     ret_select;
  logic [1:0]        ret_slot;
  logic [19:0]       ret_pointer;
  logic              ret_drop;
  logic              ret_continued;
  logic              ret_sent;
  logic [2:0]        ret_read_index;
  logic [1:0]        ret_pending_index;
  logic              active;
  logic              head_write_return;
  logic              patch;

  // error status table
  logic [ERRORS-1:0] error_valid;
  logic [7:0]        error_queue [ERRORS];
  logic [1:0]        error_slot [ERRORS];
  logic [1:0]        error_status [ERRORS];
  logic [ERRORS-1:0] error_match;
  logic [3:0]        error_used;
  logic              error_insert;
  logic [4:0]        error_free_found;

  // fetch-pointer hand-off
  logic [3:0]        handoff_count;
  logic [2:0]        handoff_head;
  logic [2:0]        handoff_tail;
  logic [7:0]        handoff_entry_queue [HANDOFFS];
  logic [19:0]       handoff_entry_pointer [HANDOFFS];
  logic              handoff_pop;
  logic [3:0]        handoff_count_next;

  function automatic logic [7:0] window_hits(input logic [19:0] address, input logic [7:0] window_valid,
                                             input logic [7:0][19:0] window_address);
    for (int entry = 0; entry < 8; entry++) begin
      window_hits[entry] = window_valid[entry] && window_address[entry] == address;
    end
  endfunction

  function automatic logic presented_hit(input logic [19:0] address, input logic [1:0] presented_valid,
                                         input logic [1:0][19:0] presented_address);
    presented_hit = 1'b0;
    for (int index = 0; index < 2; index++) begin
      presented_hit |= presented_valid[index] && presented_address[index] == address;
    end
  endfunction

  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        result = {1'b1, 4'(index)};
      end
    end
    return result;
  endfunction

  // First set bit at or after start, wrapping. The mask is built from compares rather than a
  // shift, because synthesis shares shifts under a select and would put S2's late selects in
  // front of the group picks.
  function automatic logic [4:0] rotate_pick(input logic [15:0] bits, input logic [3:0] start);
    logic [15:0] upper;
    logic [4:0]  above;
    for (int index = 0; index < 16; index++) begin
      upper[index] = bits[index] && 4'(index) >= start;
    end
    above = lowest_set(upper);
    return above[4] ? above : lowest_set(bits);
  endfunction

  // S0: which groups of 16 queues hold selectable queues of each cached count, formed beside
  // the rows
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      class_any[level] = |group_any[level];
    end
  end

  // the class flags are registered apart, so that the class S1 picks reaches every group early
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s0_group_any <= '0;
      s0_class_copy <= '0;
    end else begin
      s0_group_any <= group_any;
      s0_class_copy <= {16{class_any}};
    end
  end

  // Each group of 16 queues takes its class and held level from copies of its own, which
  // synthesis keeps (flow/synth.tcl). A single register drove about 500 member selects spread
  // over every group's rows, and its buffered nets crossed the whole corridor.
  for (genvar group = 0; group < 16; group++) begin : g_class_copy
    assign level_copy[group] = s0_class_copy[group][0] ? 2'd0 : s0_class_copy[group][1] ? 2'd1
                               : s0_class_copy[group][2] ? 2'd2 : s0_class_copy[group][3] ? 2'd3 : 2'd0;
  end

  // S1: the class with the fewest cached elements, then one of its groups in rotation
  assign class_found = s0_class_copy[0][0] ? 3'b100 : s0_class_copy[0][1] ? 3'b101 : s0_class_copy[0][2] ? 3'b110
                       : s0_class_copy[0][3] ? 3'b111 : 3'b000;
  assign group_candidates = s0_group_any[class_found[1:0]];
  assign group_found = rotate_pick(group_candidates, last_group + 4'd1);

  // A pop of a queue with a backlog and no fetch in flight starts the refill of its head
  // cache, after any dry request. The late pop is registered first, so that it only
  // drives a flop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refetch_new <= 1'b0;
      refetch_valid <= 1'b0;
    end else begin
      refetch_new <= pop_valid && pop_refetch;
      if (refetch_new) begin
        refetch_valid <= 1'b1;
      end else if (!starving_valid && !p0_hold) begin
        refetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    refetch_new_queue <= pop_queue;
    if (refetch_new) begin
      refetch_queue <= refetch_new_queue;
    end
  end

  // S1 holds while a continuation takes the port from a waiting P0, so that no candidate
  // is lost
  assign starving_taken = starving_valid && !p0_hold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_starving_valid <= 1'b0;
      s1_refetch <= 1'b0;
    end else if (!p0_hold) begin
      s1_valid <= class_found[2];
      s1_starving_valid <= starving_valid || refetch_valid;
      s1_refetch <= !starving_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!p0_hold) begin
      s1_group <= group_found[3:0];
      s1_group_select <= 16'd1 << group_found[3:0];
      s1_level <= class_found[1:0];
      s1_level_copy <= level_copy;
      s1_starving_queue <= starving_valid ? starving_queue : refetch_queue;
      s1_starving_select <= queue_select(starving_valid ? starving_queue : refetch_queue);
    end
  end

  // The oldest waiting request whose queue is dry goes first if its queue can be fetched,
  // then a refill after a pop. The check reads the queue's flag as it stood in the last cycle,
  // from a flop in its row, and P0 checks the queue against its current row.
  assign starving_select = s1_starving_select;
  assign starving_fetchable = s1_starving_valid && (s1_refetch || starving_ready);

  // S2: a queue of the group, in rotation after the last one picked in that group. Each
  // group keeps its own place, so that no fetchable queue waits behind a lower one forever.
  // Every group's pick in the class S1 is choosing is made a cycle ahead from the live
  // vector, so that S2 only selects one of 16 registered picks. The group S2 advances in
  // the same cycle is picked again from its new place, which keeps the picks exactly those
  // of a pick made in S2.
  // P0's hold arrives late, behind the release decision, so the picks for a held S1 are
  // made apart from the others and the hold only selects. The advanced group's new place
  // follows its own registered pick, which is the one S2 took, because the group select is
  // one-hot.
  assign member_step = !p0_hold && !starving_fetchable && round_robin_valid;
  assign member_advance = !starving_fetchable && round_robin_valid ? s1_group_select : 16'd0;
  assign member_after = member_found[3:0] + 4'd1;

  for (genvar group = 0; group < 16; group++) begin : g_pick
    for (genvar member = 0; member < 16; member++) begin : g_member
      assign group_members[group][member] = class_vector[level_copy[group]][group*16 + member];
      assign group_held[group][member] = class_vector[s1_level_copy[group]][group*16 + member];
    end

    always_ff @(posedge clock) begin
      group_pick[group] <= p0_hold ? rotate_pick(group_held[group], member_next[group])
                           : member_advance[group] ? rotate_pick(group_members[group], group_pick[group][3:0] + 4'd1)
                           : rotate_pick(group_members[group], member_next[group]);
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_bit
      assign pick_bits[bit_index][group] = group_pick[group][bit_index];
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_found
    assign member_found[bit_index] = |(pick_bits[bit_index] & s1_group_select);
  end

  assign round_robin_valid = s1_valid && member_found[4];
  assign candidate_queue = starving_fetchable ? s1_starving_queue : {s1_group, member_found[3:0]};

  // a queue now in PR or P0 is not taken again, with the compares made ahead of the late choice
  assign starving_repeat = (pr_valid && s1_starving_queue == pr_queue)
                           || (p0_valid && s1_starving_queue == p0_queue);
  assign round_robin_repeat = (pr_valid && {s1_group, member_found[3:0]} == pr_queue)
                              || (p0_valid && {s1_group, member_found[3:0]} == p0_queue);
  assign candidate_valid = starving_fetchable ? !starving_repeat : round_robin_valid && !round_robin_repeat;

  // PR reads the candidate's row, which P0 takes with the writes landed since
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pr_valid <= 1'b0;
      pr_queue <= '0;
      pr_select <= queue_select(8'd0);
      p0_valid <= 1'b0;
      p0_queue <= '0;
      p0_select <= queue_select(8'd0);
      last_group <= '0;
      member_next <= {16{4'd1}};
    end else begin
      if (!p0_hold) begin
        pr_valid <= candidate_valid;
        pr_queue <= candidate_queue;
        pr_select <= starving_fetchable ? s1_starving_select
                     : queue_select({s1_group, member_found[3:0]});
        p0_valid <= pr_valid;
        p0_queue <= pr_queue;
        p0_select <= pr_select;
      end
      if (member_step) begin
        last_group <= s1_group;
        member_next[s1_group] <= member_after;
      end
    end
  end

  // P0: check the queue against its current row, set fetching and take one element. A
  // continuation takes its element with its decoded return, through the same bookkeeping
  // write, and P0 waits for that cycle. P0 also waits while a released parked continuation
  // reads the head state.
  assign take_continue = active && ret_continued;
  assign p0_hold = (take_continue || release_issue) && p0_valid;
  assign take_read_queue = pr_queue;
  assign take_read_select = pr_select;
  assign take_hold = p0_hold;
  assign take_queue = p0_queue;
  assign take_select = p0_select;
  assign take_valid = p0_issue;

  always_comb begin
    handoff_blocked = 1'b0;
    for (int entry = 0; entry < HANDOFFS; entry++) begin
      handoff_blocked |= 4'(3'(entry - handoff_head)) < handoff_count
                         && handoff_entry_queue[entry] == p0_queue;
    end
  end

  // The fetch for the oldest request, waiting with its queue dry, may take the last place
  // in P2 and the last place in the error table. Other reads leave both free, so that an
  // error table filled by elements nobody requests cannot hold up the window.
  assign p0_urgent = oldest_blocked && p0_queue == oldest_queue;
  assign pipe_room = p2_count + 3'(p1_valid) <= (p0_urgent ? 3'd3 : 3'd2);
  assign p0_issue = p0_valid && !take_continue && !release_issue && take_fetchable && !handoff_blocked
                    && !core_hold && !free_stall && pipe_room;

  // A parked queue at P0 is released without a take, if a pop has left it room and is not
  // queueing its release in the same cycle.
  assign p0_parked = take_parked;
  assign p0_release = p0_valid && p0_parked && !take_full && !take_continue && !release_issue
                      && !(pop_queued && pop_event_queue == p0_queue) && !core_hold && !free_stall && pipe_room;

  // P1, for a take or a released parked continuation. A take of a full head cache parks the
  // queue's list instead, with the fetch pointer left in the head state.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
      p1_release <= 1'b0;
    end else begin
      p1_valid <= (p0_issue && !take_full) || p0_release || release_issue;
      p1_release <= release_issue;
    end
  end

  always_ff @(posedge clock) begin
    p1_queue <= release_issue ? release_queue[release_head] : p0_queue;
    p1_release_slot <= release_slot[release_head];
  end

  // the book keeps the taken row, and forms the slot at P1
  assign p1_slot = p1_release ? p1_release_slot : take_slot;

  // P2: the newest entry takes its fetch pointer from the head-state word in its first
  // cycle, so the read can go out at once
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_count <= '0;
      p2_head <= '0;
      p2_tail <= '0;
      p2_loaded <= '0;
    end else begin
      p2_count <= p2_count + 3'(p1_valid) - 3'(present_pipe && accepted);
      p2_head <= p2_head + 2'(present_pipe && accepted);
      p2_tail <= p2_tail + 2'(p1_valid);
      p2_loaded <= '1;
      if (p1_valid) begin
        p2_loaded[p2_tail] <= 1'b0;
      end
    end
  end

  // The P2 read for the oldest request's queue while that request waits dry is flagged one
  // cycle late, which keeps the compare off the read port. In a cycle in which P2 presents
  // nothing it changes places with the head entry. The head entry leaving with an accepted
  // read is cleared after the swap, so that the acceptance drives one gate.
  always_comb begin
    urgent_index = p2_head;
    for (int entry = 3; entry >= 0; entry--) begin
      urgent_now[entry] = 3'(2'(entry - p2_head)) < p2_count && oldest_blocked && p2_queue[entry] == oldest_queue;
      if (p2_urgent[entry]) begin
        urgent_index = 2'(entry);
      end
    end
    urgent_kept = urgent_now;
    if (pipe_swap) begin
      urgent_kept[p2_head] = urgent_now[urgent_index];
      urgent_kept[urgent_index] = urgent_now[p2_head];
    end
    urgent_sent = present_pipe ? 4'd1 << p2_head : 4'd0;
  end

  assign urgent_head = p2_urgent[p2_head];
  assign pipe_swap = |p2_urgent && !urgent_head && !present_pipe;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_urgent <= '0;
    end else begin
      p2_urgent <= accepted ? urgent_kept & ~urgent_sent : urgent_kept;
    end
  end

  always_ff @(posedge clock) begin
    if (p1_valid) begin
      p2_queue[p2_tail] <= p1_queue;
      p2_slot[p2_tail] <= p1_slot;
    end
    for (int entry = 0; entry < 4; entry++) begin
      p2_match[entry] <= {p2_match[entry][5:0], p2_newest[entry]};
      if (!p2_loaded[entry]) begin
        p2_address[entry] <= head_word[19:0];
        p2_match[entry] <= head_hits[6:0];
      end
    end
    if (pipe_swap) begin
      p2_queue[p2_head] <= p2_queue[urgent_index];
      p2_slot[p2_head] <= p2_slot[urgent_index];
      p2_address[p2_head] <= p2_loaded[urgent_index] ? p2_address[urgent_index] : head_word[19:0];
      p2_match[p2_head] <= p2_loaded[urgent_index] ? {p2_match[urgent_index][5:0], p2_newest[urgent_index]}
                           : head_hits[6:0];
      p2_queue[urgent_index] <= p2_queue[p2_head];
      p2_slot[urgent_index] <= p2_slot[p2_head];
      p2_address[urgent_index] <= p2_address[p2_head];
      p2_match[urgent_index] <= {p2_match[p2_head][5:0], p2_newest[p2_head]};
    end
  end

  // Read port: a new continuation, then waiting continuations and replays, then P2 reads,
  // the urgent one first. Waiting reads go in rotation, so that one held by the write window
  // does not hold the rest. During free_stall the continuations wait.
  assign pending_ready = pending_valid & ~pending_awaiting;
  assign present_pending = |pending_ready && !present_continue && !free_stall;

  always_comb begin
    pending_index = pending_turn;
    for (int step = 3; step >= 0; step--) begin
      if (pending_ready[2'(pending_turn + 2'(step))]) begin
        pending_index = 2'(pending_turn + 2'(step));
      end
    end
  end

  assign present_continue = continue_now && !free_stall;
  assign pipe_ready = p2_count != 3'd0 && (urgent_head ? room : room_reserved);
  assign present_pipe = !present_pending && !present_continue && pipe_ready;
  assign present_any = present_pending || present_continue || pipe_ready;
  assign read_continuation = present_pending || present_continue;

  // Every source is checked against the QDR write window before the choice, which then
  // selects a result. The read is presented only outside the window. A stored address keeps
  // its matches against the writes that stay in the window, shifted along with the window
  // every cycle, so that it is compared only with the newest write. The window shifts in every
  // mclk cycle and is cleared only by the reset that also clears the stored entries.
  // A corrupted next pointer can name the entry that a write presented in this cycle makes, so
  // each source is also compared with the presented writes, whose valids come from flops.
  // The pipe address is selected by flops ahead of its compare.
  for (genvar entry = 0; entry < 4; entry++) begin : g_window
    assign pending_newest[entry] = write_window_valid[0] && write_window_address[0] == pending_address[entry];
    assign pending_conflict[entry] = |pending_match[entry] || pending_newest[entry];
    assign pending_blocked[entry] = pending_conflict[entry]
                                    || presented_hit(pending_address[entry], write_presented_valid, write_presented_address);
    assign p2_newest[entry] = write_window_valid[0] && write_window_address[0] == p2_address[entry];
    assign p2_conflict[entry] = |p2_match[entry] || p2_newest[entry];
  end

  assign pipe_address = p2_loaded[p2_head] ? p2_address[p2_head] : head_word[19:0];
  assign raw_hits = window_hits(raw_next, write_window_valid, write_window_address);
  assign decoded_hits = window_hits(decoded_data[63:44], write_window_valid, write_window_address);
  assign head_hits = window_hits(head_word[19:0], write_window_valid, write_window_address);
  assign continue_conflict = |raw_hits || presented_hit(raw_next, write_presented_valid, write_presented_address);
  assign pipe_conflict = (p2_loaded[p2_head] ? p2_conflict[p2_head] : |head_hits)
                         || presented_hit(pipe_address, write_presented_valid, write_presented_address);
  assign read_conflict = present_continue ? continue_conflict
                         : present_pending ? pending_blocked[pending_index] : pipe_conflict;
  assign read_valid = present_any && !read_conflict;

  always_comb begin
    if (present_continue) begin
      present_queue = read_queue[read_head];
      present_slot = read_slot[read_head] + 2'd1;
      read_address = raw_next;
    end else if (present_pending) begin
      present_queue = pending_queue[pending_index];
      present_slot = pending_slot[pending_index];
      read_address = pending_address[pending_index];
    end else begin
      present_queue = p2_queue[p2_head];
      present_slot = p2_slot[p2_head];
      read_address = pipe_address;
    end
  end

  assign read_tag = {1'b0, present_queue};
  assign accepted = read_valid && read_ready;

  // reads in flight
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_drop <= '0;
    end else begin
      read_head <= read_head + 3'(raw_valid);
      read_tail <= read_tail + 3'(accepted);
      read_count <= read_count + 4'(accepted) - 4'(raw_valid);
      if (accepted) begin
        read_drop[read_tail] <= 1'b0;
      end
      if (push_replay) begin
        read_drop[ret_read_index] <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < READS; entry++) begin : g_read
    logic        entry_clock;
    logic [7:0]  stored_queue;
    logic [1:0]  stored_slot;
    logic [19:0] stored_pointer;

    qlm_clock_gate u_gate (
      .clock       (clock),
      .enable      (accepted && read_tail == 3'(entry)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_queue <= present_queue;
      stored_slot <= present_slot;
      stored_pointer <= read_address;
    end

    assign read_queue[entry] = stored_queue;
    assign read_slot[entry] = stored_slot;
    assign read_pointer[entry] = stored_pointer;
  end

  // Error table places in use or held by reads sent or decided and not yet returned. A P2
  // read and a continuation each go out only while the table has room for every read
  // outstanding, and one place is kept for the urgent read. The sum is kept in one counter
  // so that the read port sees a compare and no adder. An accepted P2 read is
  // flagged first and added a cycle later, so that the acceptance drives one flop, and the
  // compares take the flag as one more place.
  // A decoded return without an error gives its place back in its own cycle, although the
  // counter drops it a cycle later. Counting it held stopped the continuation of a read
  // returning right behind it, and six queues in flight then lost a sixth of their reads.
  // The compares come from flops, and the late error flags only choose between them.
  assign room_kept = committed_sent ? committed < 4'(ERRORS - 1) : committed < 4'(ERRORS);
  assign room_freed = committed_sent ? committed < 4'(ERRORS) : committed < 4'(ERRORS + 1);
  assign reserved_kept = committed_sent ? committed < 4'(ERRORS - 2) : committed < 4'(ERRORS - 1);
  assign reserved_freed = committed_sent ? committed < 4'(ERRORS - 1) : committed < 4'(ERRORS);
  assign place_freed = active && !decoded_corrected && !decoded_uncorrectable;
  assign room = place_freed ? room_freed : room_kept;
  assign room_reserved = place_freed ? reserved_freed : reserved_kept;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      committed <= '0;
      committed_sent <= 1'b0;
    end else begin
      committed <= 4'(5'(committed) + 5'(committed_sent) + 5'(continue_now) - 5'(active) + 5'(error_insert)
                      - 5'(status_remove && |error_match));
      committed_sent <= present_pipe && accepted;
    end
  end

  // raw return: continue from the raw next pointer while the queue has backlog and room.
  // The check is taken one cycle early and the element is taken from the backlog with the
  // return one cycle late, which is safe because a queue with a read in flight only gains
  // backlog and only loses cached elements.
  assign next_read_head = read_head + 3'(raw_valid);

  // The selects of the head entry and the one behind it are decoded a cycle ahead, and the
  // raw return only chooses between their reads. The return row read takes the head entry
  // as one flop per row. An entry written in the last cycle is decoded late, which is safe
  // because no read returns within two cycles of its issue.
  always_ff @(posedge clock) begin
    head_select <= queue_select(read_queue[next_read_head]);
    head_next_select <= queue_select(read_queue[3'(next_read_head + 3'd1)]);
    fetch_enable <= row_enable(queue_select(read_queue[next_read_head]));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      continue_ok <= 1'b0;
      park_ok <= 1'b0;
    end else begin
      continue_ok <= raw_valid ? select_bit(head_next_select, continue_ready) : select_bit(head_select, continue_ready);
      park_ok <= raw_valid ? select_bit(head_next_select, park_ready) : select_bit(head_select, park_ready);
    end
  end

  // Two free waiting slots cover this continuation, its replay and the replay of the last
  // one. A continuation during free_stall waits among them rather than end its list. A queue
  // whose head cache this return fills parks its continuation instead, so that a pop
  // restarts the list at once.
  assign pending_room = (pending_valid & (pending_valid - 4'd1)) == 4'd0;
  assign continue_now = raw_valid && !read_drop[read_head] && continue_ok && pending_room
                        && room_reserved && !core_hold;
  assign park_now = raw_valid && !read_drop[read_head] && park_ok && !core_hold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
      ret_drop <= 1'b0;
      ret_continued <= 1'b0;
      ret_sent <= 1'b0;
      ret_parked <= 1'b0;
    end else begin
      ret_valid <= raw_valid;
      ret_drop <= read_drop[read_head];
      ret_continued <= continue_now || park_now;
      ret_sent <= present_continue && accepted;
      ret_parked <= park_now;
    end
  end

  always_ff @(posedge clock) begin
    ret_queue <= read_queue[read_head];
    ret_select <= head_select;
    ret_slot <= read_slot[read_head];
    ret_pointer <= read_pointer[read_head];
    ret_read_index <= read_tail;
    ret_pending_index <= continue_index;
  end

  // decoded return
  assign active = ret_valid && !ret_drop;
  assign fill_valid = active;
  assign fill_queue = ret_queue;
  assign fill_slot = ret_slot;
  assign fill_data = decoded_data;
  assign return_valid = active;
  assign return_queue = ret_queue;
  assign return_select = ret_select;
  assign fetch_queue = read_queue[read_head];
  assign return_continue = ret_continued;
  assign free_valid = active && return_frees_pointer;
  assign free_pointer = ret_pointer;
  assign head_write_return = active && (!ret_continued || ret_parked);

  // A continuation sent from a next pointer that the correction changed is dropped on
  // return and read again. One still waiting is corrected in place.
  assign push_replay = active && ret_continued && ret_sent && decoded_next_changed;
  assign patch = active && ret_continued && !ret_sent && !ret_parked;
  assign push_continue = continue_now && !(present_continue && accepted);
  always_comb begin
    replay_select = '0;
    continue_select = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!pending_valid[slot]) begin
        replay_select = 4'b1 << slot;
      end
    end
    for (int slot = 3; slot >= 0; slot--) begin
      if (!pending_valid[slot] && !(push_replay && replay_select[slot])) begin
        continue_select = 4'b1 << slot;
      end
    end
    replay_index = '0;
    continue_index = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (replay_select[slot]) replay_index = 2'(slot);
      if (continue_select[slot]) continue_index = 2'(slot);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= '0;
      pending_awaiting <= '0;
      pending_turn <= '0;
    end else begin
      if (present_pending) begin
        pending_turn <= pending_index + 2'd1;
      end
      if (present_pending && accepted) begin
        pending_valid[pending_index] <= 1'b0;
      end
      if (patch) begin
        pending_awaiting[ret_pending_index] <= 1'b0;
      end
      if (push_replay) begin
        pending_valid[replay_index] <= 1'b1;
        pending_awaiting[replay_index] <= 1'b0;
      end
      if (push_continue) begin
        pending_valid[continue_index] <= 1'b1;
        pending_awaiting[continue_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 4; entry++) begin
      pending_match[entry] <= {pending_match[entry][5:0], pending_newest[entry]};
    end
    if (patch && decoded_next_changed) begin
      pending_address[ret_pending_index] <= decoded_data[63:44];
      pending_match[ret_pending_index] <= decoded_hits[6:0];
    end
    if (push_replay) begin
      pending_queue[replay_index] <= ret_queue;
      pending_slot[replay_index] <= ret_slot + 2'd1;
      pending_address[replay_index] <= decoded_data[63:44];
      pending_match[replay_index] <= decoded_hits[6:0];
    end
    // A continuation is written into its free entry whether or not the port takes it, so
    // that the acceptance only sets the valid bit.
    if (continue_now) begin
      pending_queue[continue_index] <= read_queue[read_head];
      pending_slot[continue_index] <= read_slot[read_head] + 2'd1;
      pending_address[continue_index] <= raw_next;
      pending_match[continue_index] <= raw_hits[6:0];
    end
  end

  // A parked continuation keeps its queue fetching, with the element taken, and its corrected
  // next pointer goes into the head state, so a parked queue needs one flag, kept in its
  // bookkeeping row. A pop of a parked queue queues its release, and a parking return that
  // finds room queues it at once. A release that finds the queue of releases full leaves the
  // flag set, and the queue is then selected like a fetchable one and released by P0. A
  // queued release reads the head state in place of P0 and joins P2.
  always_ff @(posedge clock) begin
    pop_event_queue <= pop_queue;
    pop_event_slot <= pop_slot;
  end
  assign release_room = active && ret_parked && return_room;
  assign pop_queued = pop_parked && release_count != 4'(RELEASES);
  assign room_queued = release_room && release_count + 4'(pop_queued) != 4'(RELEASES);
  assign release_pushes = 2'(pop_queued) + 2'(room_queued);

  // A release takes the head-state read from P0 only when P0 is empty or held for a
  // continuation, or once it has waited four cycles. Like a take, it leaves the last place
  // in P2 to the read of the oldest dry request, unless it is that read. The oldest request
  // is the dequeue window's first or second entry, and the head release's match against
  // both is registered from their next values, because the compare in this cycle sat in
  // front of P0's hold and the group pick.
  assign release_urgent = oldest_blocked && release_head_front[front_leaving];
  assign release_pipe_room = p2_count + 3'(p1_valid) <= (release_urgent ? 3'd3 : 3'd2);
  assign release_issue = release_count != 4'd0 && release_pipe_room && !core_hold
                         && !free_stall && (!p0_valid || take_continue || release_wait[2]);

  // The oldest dry request's release can wait behind releases that P2 has no place for, while
  // P2 waits for error-table places that only that request's pops would give back. The head
  // release then goes back to its parked flag, and P0 releases it later, so the urgent one
  // moves up. The flag of an urgent entry behind the head is a cycle old, which at worst
  // parks one release again early.
  always_comb begin
    release_urgent_found = 1'b0;
    for (int step = 1; step < RELEASES; step++) begin
      release_urgent_found |= 4'(step) < release_count && oldest_blocked
                              && release_queue[3'(release_head + 3'(step))] == oldest_queue;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_behind_urgent <= 1'b0;
    end else begin
      release_behind_urgent <= release_urgent_found;
    end
  end

  assign release_repark = release_count != 4'd0 && !release_pipe_room && release_behind_urgent
                          && !release_urgent && !core_hold;
  // the return's room arrives late, so its push is added last
  assign release_count_kept = release_count + 4'(pop_queued) - 4'(release_issue) - 4'(release_repark);
  assign release_count_next = room_queued ? release_count_kept + 4'd1 : release_count_kept;
  assign release_advance = release_issue || release_repark;

  // The next head is this head or the entry behind it, either possibly written in this cycle.
  // Each queue that can be there is compared first, and the late pushes only select a flag.
  always_comb begin
    for (int front = 0; front < 2; front++) begin
      pop_event_front[front] = pop_event_queue == front_queue_next[front];
      ret_front[front] = ret_queue == front_queue_next[front];
    end
    for (int step = 0; step < 2; step++) begin
      for (int front = 0; front < 2; front++) begin
        release_front_next[step][front] = release_queue[3'(release_head + 3'(step))] == front_queue_next[front];
      end
      if (pop_queued && release_tail == 3'(release_head + 3'(step))) begin
        release_front_next[step] = pop_event_front;
      end
      if (room_queued && 3'(release_tail + 3'(pop_queued)) == 3'(release_head + 3'(step))) begin
        release_front_next[step] = ret_front;
      end
    end
  end

  always_ff @(posedge clock) begin
    release_head_front <= release_advance ? release_front_next[1] : release_front_next[0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_count <= '0;
      release_head <= '0;
      release_tail <= '0;
      release_wait <= '0;
    end else begin
      release_count <= release_count_next;
      release_head <= release_head + 3'(release_advance);
      release_tail <= release_tail + 3'(release_pushes);
      release_wait <= release_count == 4'd0 || release_advance ? 3'd0
                      : release_wait + 3'(!release_wait[2]);
    end
  end

  always_ff @(posedge clock) begin
    if (pop_queued) begin
      release_queue[release_tail] <= pop_event_queue;
      release_slot[release_tail] <= pop_event_slot;
    end
    if (room_queued) begin
      release_queue[3'(release_tail + 3'(pop_queued))] <= ret_queue;
      release_slot[3'(release_tail + 3'(pop_queued))] <= ret_slot + 2'd1;
    end
  end

  // parked flag writes, which the rows take a cycle later; the book parks a take of a full
  // head cache itself
  assign return_park = active && ret_parked;
  assign return_release = room_queued;
  assign take_release = p0_release;
  assign repark_valid = release_repark;
  assign repark_queue = release_queue[release_head];
  assign pop_release = pop_queued;

  // error status, kept until the element is popped
  assign error_insert = active && (decoded_corrected || decoded_uncorrectable);
  assign error_free_found = lowest_set({8'd0, ~error_valid});

  always_comb begin
    status = 2'd0;
    error_used = '0;
    for (int entry = 0; entry < ERRORS; entry++) begin
      error_match[entry] = error_valid[entry] && error_queue[entry] == status_queue
                           && error_slot[entry] == status_slot;
      status |= error_match[entry] ? error_status[entry] : 2'd0;
      error_used += 4'(error_valid[entry]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_valid <= '0;
    end else begin
      if (status_remove) begin
        error_valid <= error_valid & ~error_match;
      end
      if (error_insert) begin
        error_valid[error_free_found[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (error_insert) begin
      error_queue[error_free_found[2:0]] <= ret_queue;
      error_slot[error_free_found[2:0]] <= ret_slot;
      error_status[error_free_found[2:0]] <= decoded_uncorrectable ? 2'd2 : 2'd1;
    end
  end

  // Hand-off queue, written into the head state when no return writes it. Under a backlog,
  // returns take the write port in about three cycles of four, so the queue holds eight and
  // stops E0 at six.
  assign handoff_pop = handoff_count != 4'd0 && !head_write_return;
  assign handoff_count_next = handoff_count + 4'(handoff_valid) - 4'(handoff_pop);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      handoff_count <= '0;
      handoff_head <= '0;
      handoff_tail <= '0;
      handoff_ready <= 1'b0;
    end else begin
      handoff_count <= handoff_count_next;
      handoff_head <= handoff_head + 3'(handoff_pop);
      handoff_tail <= handoff_tail + 3'(handoff_valid);
      handoff_ready <= handoff_count_next <= 4'(HANDOFFS - 3);
    end
  end

  always_ff @(posedge clock) begin
    if (handoff_valid) begin
      handoff_entry_queue[handoff_tail] <= handoff_queue;
      handoff_entry_pointer[handoff_tail] <= handoff_pointer;
    end
  end

  qlm_sram_256x32 u_head_state (
    .clock         (clock),
    .write_enable  (head_write_return || handoff_pop),
    .write_address (head_write_return ? ret_queue : handoff_entry_queue[handoff_head]),
    .write_data    ({12'd0, head_write_return ? decoded_data[63:44] : handoff_entry_pointer[handoff_head]}),
    .read_enable   (p0_valid || release_issue),
    .read_address  (release_issue ? release_queue[release_head] : p0_queue),
    .read_data     (head_word)
  );

`ifndef SYNTHESIS
  queue_select_t ok_select;

  always_ff @(posedge clock) begin
    ok_select <= raw_valid ? head_next_select : head_select;
  end

  head_select_stale : assert property (@(posedge clock) disable iff (!reset_n)
    raw_valid |-> head_select == queue_select(read_queue[read_head]));
  fetch_enable_stale : assert property (@(posedge clock) disable iff (!reset_n)
    raw_valid |-> fetch_enable == row_enable(queue_select(fetch_queue)));
  ok_select_stale : assert property (@(posedge clock) disable iff (!reset_n)
    raw_valid |-> ok_select == queue_select(read_queue[read_head]));
  raw_tag_mismatch : assert property (@(posedge clock) disable iff (!reset_n)
    raw_valid |-> raw_tag[7:0] == read_queue[read_head] && read_count != 4'd0);
  decoded_without_raw : assert property (@(posedge clock) disable iff (!reset_n)
    decoded_valid == ret_valid);
  decoded_tag_mismatch : assert property (@(posedge clock) disable iff (!reset_n)
    decoded_valid |-> decoded_tag[7:0] == ret_queue);
  reads_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    read_count <= 4'(READS));
  pending_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    !(push_replay && pending_valid[replay_index]) && !(push_continue && pending_valid[continue_index]));
  pipe_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    p2_count <= 3'd4);
  urgent_twice : assert property (@(posedge clock) disable iff (!reset_n)
    (p2_urgent & (p2_urgent - 4'd1)) == '0);
  release_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    release_count <= 4'(RELEASES));
  release_urgent_stale : assert property (@(posedge clock) disable iff (!reset_n)
    release_urgent == (oldest_blocked && release_queue[release_head] == oldest_queue));

  // P1 and P2 keep a place for the oldest dry request's read
  logic [2:0] other_reads;

  always_comb begin
    other_reads = 3'(p1_valid && p1_queue != oldest_queue);
    for (int entry = 0; entry < 4; entry++) begin
      other_reads += 3'(3'(2'(entry - p2_head)) < p2_count && p2_queue[entry] != oldest_queue);
    end
  end

  oldest_place_kept : assert property (@(posedge clock) disable iff (!reset_n)
    oldest_blocked |-> other_reads <= 3'd3);

  // and its release, once queued, reaches P1 within 256 running cycles
  logic       oldest_released;
  logic [8:0] oldest_release_wait;

  always_comb begin
    oldest_released = 1'b0;
    for (int step = 0; step < RELEASES; step++) begin
      oldest_released |= 4'(step) < release_count && oldest_blocked
                         && release_queue[3'(release_head + 3'(step))] == oldest_queue;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      oldest_release_wait <= '0;
    end else if (!oldest_released) begin
      oldest_release_wait <= '0;
    end else if (!core_hold && !free_stall) begin
      oldest_release_wait <= oldest_release_wait + 9'd1;
    end
  end

  oldest_release_bounded : assert property (@(posedge clock) disable iff (!reset_n)
    oldest_release_wait != 9'd256);
  handoff_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    handoff_count <= 4'(HANDOFFS));
  error_table_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    error_insert |-> !(&error_valid));
  read_window_choice : assert property (@(posedge clock) disable iff (!reset_n)
    present_any |-> read_conflict == (|window_hits(read_address, write_window_valid, write_window_address)
                                      || presented_hit(read_address, write_presented_valid, write_presented_address)));
  // stored matches against a full compare with the window
  logic [3:0][7:0] pending_hits;
  logic [3:0][7:0] p2_hits;

  for (genvar entry = 0; entry < 4; entry++) begin : g_window_check
    assign pending_hits[entry] = window_hits(pending_address[entry], write_window_valid, write_window_address);
    assign p2_hits[entry] = window_hits(p2_address[entry], write_window_valid, write_window_address);
    pending_window : assert property (@(posedge clock) disable iff (!reset_n)
      pending_valid[entry] |-> pending_conflict[entry] == |pending_hits[entry]);
    p2_window : assert property (@(posedge clock) disable iff (!reset_n)
      p2_loaded[entry] && 3'(2'(entry - p2_head)) < p2_count |-> p2_conflict[entry] == |p2_hits[entry]);
  end
  for (genvar group = 0; group < 16; group++) begin : g_copy_check
    class_copy_equal : assert property (@(posedge clock) disable iff (!reset_n)
      level_copy[group] == class_found[1:0] && s1_level_copy[group] == s1_level);
  end
  continue_entry_free : assert property (@(posedge clock) disable iff (!reset_n)
    continue_now |-> !pending_valid[continue_index] && !(push_replay && replay_index == continue_index));
  // reference S2 pick from the registered vector
  logic [3:0][255:0] class_ready;

  always_ff @(posedge clock) begin
    class_ready <= class_vector;
  end

  member_pick_ahead : assert property (@(posedge clock) disable iff (!reset_n)
    s1_valid |-> member_found == rotate_pick(class_ready[s1_level][s1_group*16 +: 16], member_next[s1_group]));
  committed_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    5'(committed) + 5'(committed_sent) <= 5'(ERRORS) && 5'(committed) + 5'(committed_sent) >= 5'(error_used));
`endif

endmodule
