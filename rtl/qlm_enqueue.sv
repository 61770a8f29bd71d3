module qlm_enqueue
  import qlm_core_pkg::*;
#(
  parameter int PENDING_ENTRIES = 24
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         core_hold,
  input  logic         free_stall,

  input  logic         enqueue_valid,
  input  logic [95:0]  enqueue_data,
  output logic         enqueue_pop,

  output logic [255:0] lookup_enable,
  output logic [7:0]   lookup_queue,
  input  queue_row_t   row,
  output logic [7:0]   update_queue,
  output logic         update_bypass,
  output logic         update_append,
  output logic         update_fold,
  output logic         update_fold_nonzero,
  input  logic         carry,
  input  logic         frees_tail,
  input  logic [255:0] borrow_pending,

  output logic         bypass_valid,
  output logic [7:0]   bypass_queue,
  output logic [1:0]   bypass_slot,
  output logic [63:0]  bypass_data,
  input  logic         bypass_ready,

  output logic         handoff_valid,
  output logic [7:0]   handoff_queue,
  output logic [19:0]  handoff_pointer,
  input  logic         handoff_ready,

  output logic         qdr_write_valid,
  output logic         qdr_write_possible,
  output logic [19:0]  qdr_write_address,
  output logic [63:0]  qdr_write_data,

  output logic         free_tail_valid,
  output logic [19:0]  free_tail_pointer,
  output logic         free_release_valid,
  output logic [19:0]  free_release_pointer,

  output logic         config_valid,
  output logic [95:0]  config_data,
  input  logic         config_ready,
  output logic         config_command,

  output logic         invalid_command,
  output logic         rejected_append
);

  logic [8:0]  command_queue;
  logic [1:0]  command_opcode;
  logic        command_append;
  logic        command_release;
  logic        command_config;
  logic        command_invalid;

  logic [3:0]  slot_counter;
  logic [15:0] fold_groups;
  logic [4:0]  fold_group_found;
  logic [3:0]  fold_group;
  logic [15:0][3:0] fold_members;
  logic        fold_valid;
  logic [7:0]  fold_queue;
  logic        fold_turn;
  logic        credit;
  logic        config_credit;
  logic        take_command;
  logic        take_fold;
  logic [7:0]  e0_queue;
  logic [255:0] fold_enable;

  logic        e1_valid;
  logic        e1_append;
  logic        e1_fold;
  logic        e1_config;
  logic [7:0]  e1_queue;
  logic [95:0] e1_command;

  logic        e2_valid;
  logic        e2_append;
  logic        e2_fold;
  logic        e2_config;
  logic [7:0]  e2_queue;
  logic [95:0] e2_command;

  logic        cache_hit;
  logic [19:0] cache_tail;
  logic [5:0]  cache_high;
  logic [31:0] state_word;
  logic [19:0] tail;
  logic [5:0]  high;
  logic [19:0] pointer;
  logic [43:0] descriptor;
  logic [5:0]  backlog_high;
  logic [7:0]  occupancy;
  logic [6:0]  length_high;
  logic        full;
  logic        backlog_zero;
  logic        reject;
  logic        bypass;
  logic        append;
  logic        fold;
  logic        write_state;
  logic        written_carry;
  logic        written_fold;
  logic [5:0]  high_next;
  logic [19:0] tail_next;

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

  // command decode
  assign command_queue = enqueue_data[95:87];
  assign command_opcode = enqueue_data[86:85];
  assign command_append = !command_queue[8] && command_opcode == 2'd0;
  assign command_release = (!command_queue[8] && command_opcode == 2'd1)
                           || (command_queue == 9'd256 && command_opcode == 2'd2);
  assign command_config = command_queue == 9'd256 && command_opcode[1] == 1'b0;
  assign command_invalid = !command_append && !command_release && !command_config;

  // Fold candidate, the lowest queue with a borrow, found over two cycles. Each group's lowest
  // member is registered beside its rows, so that the second cycle chooses among 16 registered
  // picks and no group number drives a mux over all the rows. An append that folds the borrow
  // meanwhile leaves a candidate whose fold does nothing.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fold_groups <= '0;
      fold_members <= '0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        fold_groups[group] <= |borrow_pending[group*16 +: 16];
        fold_members[group] <= 4'(lowest_set(borrow_pending[group*16 +: 16]));
      end
    end
  end

  assign fold_group_found = lowest_set(fold_groups);
  assign fold_group = fold_group_found[3:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_counter <= '0;
      fold_valid <= 1'b0;
      fold_queue <= '0;
    end else begin
      slot_counter <= slot_counter + 4'd1;
      fold_valid <= fold_group_found[4];
      fold_queue <= {fold_group, fold_members[fold_group]};
    end
  end

  // E0: take a fold in one cycle of 16, else a command if E2 will have room for it
  assign fold_turn = slot_counter == 4'd15 && fold_valid;
  assign credit = !core_hold && !free_stall && bypass_ready && handoff_ready;
  assign config_credit = config_ready && !(e1_valid && e1_config) && !(e2_valid && e2_config);
  assign take_command = enqueue_valid && !fold_turn && credit && (!command_config || config_credit);
  assign take_fold = fold_turn && !core_hold;
  assign enqueue_pop = take_command;
  assign e0_queue = take_fold ? fold_queue : command_queue[7:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      e1_valid <= 1'b0;
      e1_append <= 1'b0;
      e1_fold <= 1'b0;
      e1_config <= 1'b0;
      invalid_command <= 1'b0;
    end else begin
      e1_valid <= take_fold || (take_command && !command_invalid);
      e1_append <= take_command && command_append;
      e1_fold <= take_fold;
      e1_config <= take_command && command_config;
      invalid_command <= take_command && command_invalid;
    end
  end

  always_ff @(posedge clock) begin
    e1_queue <= e0_queue;
    e1_command <= enqueue_data;
  end

  // The E1 row enables are registered one flop per row, so that the E1 read starts next to
  // its rows. The command queue arrives late from the enqueue FIFO, so it is decoded on its
  // own and the fold choice is made on the decoded enables.
  assign fold_enable = row_enable(queue_select(fold_queue));

  always_ff @(posedge clock) begin
    lookup_enable <= take_fold ? fold_enable : row_enable(queue_select(command_queue[7:0]));
  end

  // The tail state is read for every waiting command, taken or not, so that the read enable
  // waits on no decision.
  qlm_sram_256x32 u_tail_state (
    .clock         (clock),
    .write_enable  (write_state),
    .write_address (e2_queue),
    .write_data    ({6'd0, high_next, tail_next}),
    .read_enable   (take_fold || enqueue_valid),
    .read_address  (e0_queue),
    .read_data     (state_word)
  );

  // E1
  assign lookup_queue = e1_queue;

  qlm_pending_cache #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .lookup_queue (e1_queue),
    .write_enable (write_state),
    .write_queue  (e2_queue),
    .write_tail   (tail_next),
    .write_high   (high_next),
    .hit          (cache_hit),
    .hit_tail     (cache_tail),
    .hit_high     (cache_high)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      e2_valid <= 1'b0;
      e2_append <= 1'b0;
      e2_fold <= 1'b0;
      e2_config <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_append <= e1_append;
      e2_fold <= e1_fold;
      e2_config <= e1_config;
    end
  end

  always_ff @(posedge clock) begin
    e2_queue <= e1_queue;
    e2_command <= e1_command;
  end

  // E2: tail state from the newest pending entry, else from the state word
  assign tail = cache_hit ? cache_tail : state_word[19:0];
  assign high = cache_hit ? cache_high : state_word[25:20];
  assign pointer = e2_command[63:44];
  assign descriptor = e2_command[43:0];

  // length 64 x (high - borrow) + low + count + fetching against 4,095
  assign backlog_high = high - 6'(row.borrow);
  assign occupancy = 8'(row.low) + 8'(row.count) + 8'(row.fetching);
  assign length_high = 7'(backlog_high) + 7'(occupancy[7:6]);
  assign full = row.valid && (length_high[6] || (length_high == 7'd63 && occupancy[5:0] == 6'd63));

  // a borrowed queue whose high part was 1 has no backlog once its low part is spent
  assign backlog_zero = row.low == 7'd0 && (!row.high_nonzero || (row.borrow && high == 6'd1));

  assign reject = e2_append && full;
  assign bypass = e2_append && !full && (!row.valid || (backlog_zero && !row.fetching && !row.count[2]));
  assign append = e2_append && !full && !bypass;
  assign fold = ((e2_append && !full) || e2_fold) && row.borrow;
  assign write_state = (e2_append && !full) || (e2_fold && row.borrow);

  // The new high part is only stored when the operation writes its state, and then the
  // append is not rejected and is not bypassed if it carries (a valid queue at 127 has a
  // backlog). So the carry and fold terms leave out the full and bypass checks, which would
  // put the length compare ahead of the tail-state and pending-cache writes.
  assign written_carry = e2_append && row.low == 7'd127;
  assign written_fold = (e2_append || e2_fold) && row.borrow;
  assign high_next = row.valid ? high + 6'(written_carry) - 6'(written_fold) : 6'd0;
  assign tail_next = e2_fold ? tail : pointer;

  assign update_queue = e2_queue;
  assign update_bypass = bypass;
  assign update_append = append;
  assign update_fold = fold;
  assign update_fold_nonzero = high != 6'd1;

  assign bypass_valid = bypass;
  assign bypass_queue = e2_queue;
  assign bypass_slot = row.head + row.count[1:0];
  assign bypass_data = {pointer, descriptor};

  // the fetch pointer is handed over only when no read is in flight, because a read in
  // flight returns this tail as its next pointer
  assign handoff_valid = append && backlog_zero && !row.fetching;
  assign handoff_queue = e2_queue;
  assign handoff_pointer = tail;

  assign qdr_write_valid = append;
  assign qdr_write_possible = e2_append;
  assign qdr_write_address = tail;
  assign qdr_write_data = {pointer, descriptor};

  assign free_tail_valid = reject || (bypass && frees_tail);
  assign free_tail_pointer = reject ? pointer : tail;
  assign free_release_valid = e2_valid && !e2_fold && e2_command[84];
  assign free_release_pointer = e2_command[83:64];

  assign config_valid = e2_valid && e2_config;
  assign config_command = e1_valid && e1_config;
  assign config_data = e2_command;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rejected_append <= 1'b0;
    end else begin
      rejected_append <= reject;
    end
  end

`ifndef SYNTHESIS
  function automatic logic [8:0] lowest_borrow(input logic [255:0] bits);
    lowest_borrow = '0;
    for (int queue = 255; queue >= 0; queue--) begin
      if (bits[queue]) begin
        lowest_borrow = {1'b1, 8'(queue)};
      end
    end
  endfunction

  fold_candidate : assert property (@(posedge clock) disable iff (!reset_n)
    {fold_valid, fold_valid ? fold_queue : 8'd0} == $past(lowest_borrow(borrow_pending), 2));
  pop_without_command : assert property (@(posedge clock) disable iff (!reset_n)
    enqueue_pop |-> enqueue_valid);
  bypass_with_backlog : assert property (@(posedge clock) disable iff (!reset_n)
    bypass && row.valid |-> backlog_zero && !row.fetching && row.count < 3'd4);
  append_to_invalid_queue : assert property (@(posedge clock) disable iff (!reset_n)
    append |-> row.valid);
  borrow_without_high_part : assert property (@(posedge clock) disable iff (!reset_n)
    e2_valid && row.valid && row.borrow |-> high != 6'd0);
  carry_and_fold_together : assert property (@(posedge clock) disable iff (!reset_n)
    !(carry && fold));
  written_high_part : assert property (@(posedge clock) disable iff (!reset_n)
    write_state |-> high_next == (row.valid ? high + 6'(carry) - 6'(fold) : 6'd0));
  high_part_overflow : assert property (@(posedge clock) disable iff (!reset_n)
    carry |-> high != 6'd63);
`endif

endmodule
