module qlm_core
  import qlm_core_pkg::*;
#(
  parameter int PENDING_ENTRIES = 24
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        core_hold,

  input  logic        enqueue_valid,
  input  logic [95:0] enqueue_data,
  output logic        enqueue_pop,
  input  logic [7:0]  command_total,
  input  logic [4:0]  command_waiting,
  input  logic        command_flush,

  input  logic        request_valid,
  input  logic [7:0]  request_queue,
  input  logic [7:0]  request_tag,
  output logic        request_pop,
  input  logic        request_flush,

  output logic        return_push,
  output logic [83:0] return_data,
  input  logic [3:0]  return_space,
  output logic        discarded_return,

  output logic        qdr_write_valid,
  output logic        qdr_write_possible,
  output logic [19:0] qdr_write_address,
  output logic [63:0] qdr_write_data,

  input  logic [7:0]  write_window_valid,
  input  logic [7:0][19:0] write_window_address,
  input  logic [1:0]  write_presented_valid,
  input  logic [1:0][19:0] write_presented_address,
  output logic        prefetch_read_valid,
  output logic        prefetch_read_continuation,
  output logic [19:0] prefetch_read_address,
  output logic [8:0]  prefetch_read_tag,
  input  logic        prefetch_read_ready,
  input  logic        prefetch_return_raw_valid,
  input  logic [8:0]  prefetch_return_raw_tag,
  input  logic [19:0] prefetch_return_raw_next,
  input  logic        prefetch_return_valid,
  input  logic [8:0]  prefetch_return_tag,
  input  logic [63:0] prefetch_return_data,
  input  logic        prefetch_return_corrected,
  input  logic        prefetch_return_uncorrectable,
  input  logic        prefetch_return_next_changed,

  output logic [3:0]  free_valid,
  output logic [79:0] free_pointer,
  input  logic        free_stall,

  output logic        config_valid,
  output logic [95:0] config_data,
  input  logic        config_ready,
  input  logic        config_response_valid,
  input  logic [83:0] config_response_data,
  output logic        config_response_pop,

  output logic        invalid_command,
  output logic        rejected_append
);

  // bookkeeping ports
  logic [255:0]      lookup_enable;
  logic [7:0]        lookup_queue;
  queue_row_t        enqueue_row;
  logic [7:0]        update_queue;
  logic              update_bypass;
  logic              update_append;
  logic              update_fold;
  logic              update_fold_nonzero;
  logic              carry;
  logic              frees_tail;
  logic [7:0]        take_read_queue;
  queue_select_t     take_read_select;
  logic              take_hold;
  logic [7:0]        take_queue;
  queue_select_t     take_select;
  logic              take_fetchable;
  logic              take_full;
  logic [1:0]        take_slot;
  logic              take_valid;
  logic              take_release;
  logic              take_parked;
  logic [7:0]        fetch_queue;
  logic [255:0]      fetch_enable;
  logic [7:0]        return_queue;
  queue_select_t     return_select;
  logic              return_valid;
  logic              return_continue;
  logic              return_frees_pointer;
  logic              return_room;
  logic              return_park;
  logic              return_release;
  logic              repark_valid;
  logic [7:0]        repark_queue;
  logic [7:0]        pop_read_queue;
  queue_select_t     pop_read_select;
  logic [7:0]        pop_queue;
  queue_select_t     pop_select;
  logic [2:0]        pop_count;
  logic [1:0]        pop_head;
  logic              pop_fetching;
  logic [6:0]        pop_low;
  logic              pop_high_nonzero;
  logic              pop_refetch;
  logic [7:0]        length_queue;
  logic              length_borrow;
  logic              pop_arrival;
  logic              pop_valid;
  logic              pop_release;
  logic              pop_parked;
  queue_select_t     starving_select;
  logic              starving_ready;
  logic [3:0][255:0] class_vector;
  logic [3:0][15:0]  group_any;
  logic [255:0]      continue_ready;
  logic [255:0]      park_ready;
  logic [255:0]      borrow_pending;

  // head cache
  logic              bypass_valid;
  logic [7:0]        bypass_queue;
  logic [1:0]        bypass_slot;
  logic [63:0]       bypass_data;
  logic              bypass_ready;
  logic              fill_valid;
  logic [7:0]        fill_queue;
  logic [1:0]        fill_slot;
  logic [63:0]       fill_data;
  logic              read_valid;
  logic [7:0]        read_queue;
  logic [1:0]        read_slot;
  logic [63:0]       read_data;

  // between the engines
  logic              handoff_valid;
  logic [7:0]        handoff_queue;
  logic [19:0]       handoff_pointer;
  logic              handoff_ready;
  logic              starving_valid;
  logic [7:0]        starving_queue;
  logic              starving_taken;
  logic              oldest_blocked;
  logic [7:0]        oldest_queue;
  logic              front_leaving;
  logic [1:0][7:0]   front_queue_next;
  logic [7:0]        status_queue;
  logic [1:0]        status_slot;
  logic              status_remove;
  logic [1:0]        status;

  logic              config_command;

  // frees by source
  logic              free_dequeue_valid;
  logic [19:0]       free_dequeue_pointer;
  logic              free_return_valid;
  logic [19:0]       free_return_pointer;
  logic              free_tail_valid;
  logic [19:0]       free_tail_pointer;
  logic              free_release_valid;
  logic [19:0]       free_release_pointer;

  qlm_enqueue #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_enqueue (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .core_hold            (core_hold),
    .free_stall           (free_stall),
    .enqueue_valid        (enqueue_valid),
    .enqueue_data         (enqueue_data),
    .enqueue_pop          (enqueue_pop),
    .lookup_enable        (lookup_enable),
    .lookup_queue         (lookup_queue),
    .row                  (enqueue_row),
    .update_queue         (update_queue),
    .update_bypass        (update_bypass),
    .update_append        (update_append),
    .update_fold          (update_fold),
    .update_fold_nonzero  (update_fold_nonzero),
    .carry                (carry),
    .frees_tail           (frees_tail),
    .borrow_pending       (borrow_pending),
    .bypass_valid         (bypass_valid),
    .bypass_queue         (bypass_queue),
    .bypass_slot          (bypass_slot),
    .bypass_data          (bypass_data),
    .bypass_ready         (bypass_ready),
    .handoff_valid        (handoff_valid),
    .handoff_queue        (handoff_queue),
    .handoff_pointer      (handoff_pointer),
    .handoff_ready        (handoff_ready),
    .qdr_write_valid      (qdr_write_valid),
    .qdr_write_possible   (qdr_write_possible),
    .qdr_write_address    (qdr_write_address),
    .qdr_write_data       (qdr_write_data),
    .free_tail_valid      (free_tail_valid),
    .free_tail_pointer    (free_tail_pointer),
    .free_release_valid   (free_release_valid),
    .free_release_pointer (free_release_pointer),
    .config_valid         (config_valid),
    .config_data          (config_data),
    .config_command       (config_command),
    .config_ready         (config_ready),
    .invalid_command      (invalid_command),
    .rejected_append      (rejected_append)
  );

  qlm_queue_book u_book (
    .clock                (clock),
    .reset_n              (reset_n),
    .lookup_enable        (lookup_enable),
    .lookup_queue         (lookup_queue),
    .enqueue_row          (enqueue_row),
    .enqueue_queue        (update_queue),
    .enqueue_bypass       (update_bypass),
    .enqueue_append       (update_append),
    .enqueue_fold         (update_fold),
    .enqueue_fold_nonzero (update_fold_nonzero),
    .enqueue_carry        (carry),
    .enqueue_frees_tail   (frees_tail),
    .take_read_queue      (take_read_queue),
    .take_read_select     (take_read_select),
    .take_hold            (take_hold),
    .take_queue           (take_queue),
    .take_select          (take_select),
    .take_fetchable       (take_fetchable),
    .take_full            (take_full),
    .take_slot            (take_slot),
    .take_valid           (take_valid),
    .take_release         (take_release),
    .take_parked          (take_parked),
    .fetch_queue          (fetch_queue),
    .fetch_enable         (fetch_enable),
    .return_queue         (return_queue),
    .return_select        (return_select),
    .return_valid         (return_valid),
    .return_continue      (return_continue),
    .return_frees_pointer (return_frees_pointer),
    .return_room          (return_room),
    .return_park          (return_park),
    .return_release       (return_release),
    .repark_valid         (repark_valid),
    .repark_queue         (repark_queue),
    .pop_read_queue       (pop_read_queue),
    .pop_read_select      (pop_read_select),
    .pop_queue            (pop_queue),
    .pop_select           (pop_select),
    .pop_count            (pop_count),
    .pop_head             (pop_head),
    .pop_fetching         (pop_fetching),
    .pop_low              (pop_low),
    .pop_high_nonzero     (pop_high_nonzero),
    .pop_refetch          (pop_refetch),
    .length_queue         (length_queue),
    .length_borrow        (length_borrow),
    .pop_arrival          (pop_arrival),
    .pop_valid            (pop_valid),
    .pop_release          (pop_release),
    .pop_parked           (pop_parked),
    .starving_select      (starving_select),
    .starving_ready       (starving_ready),
    .class_vector         (class_vector),
    .group_any            (group_any),
    .continue_ready       (continue_ready),
    .park_ready           (park_ready),
    .borrow_pending       (borrow_pending)
  );

  qlm_prefetch u_prefetch (
    .clock                 (clock),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .core_hold             (core_hold),
    .free_stall            (free_stall),
    .class_vector          (class_vector),
    .group_any             (group_any),
    .starving_select       (starving_select),
    .starving_ready        (starving_ready),
    .continue_ready        (continue_ready),
    .park_ready            (park_ready),
    .take_read_queue       (take_read_queue),
    .take_read_select      (take_read_select),
    .take_hold             (take_hold),
    .take_queue            (take_queue),
    .take_select           (take_select),
    .take_fetchable        (take_fetchable),
    .take_full             (take_full),
    .take_slot             (take_slot),
    .take_valid            (take_valid),
    .take_release          (take_release),
    .take_parked           (take_parked),
    .return_valid          (return_valid),
    .return_queue          (return_queue),
    .return_select         (return_select),
    .fetch_queue           (fetch_queue),
    .fetch_enable          (fetch_enable),
    .return_continue       (return_continue),
    .return_frees_pointer  (return_frees_pointer),
    .return_room           (return_room),
    .return_park           (return_park),
    .return_release        (return_release),
    .repark_valid          (repark_valid),
    .repark_queue          (repark_queue),
    .starving_valid        (starving_valid),
    .starving_queue        (starving_queue),
    .starving_taken        (starving_taken),
    .oldest_blocked        (oldest_blocked),
    .oldest_queue          (oldest_queue),
    .front_leaving         (front_leaving),
    .front_queue_next      (front_queue_next),
    .pop_valid             (pop_valid),
    .pop_queue             (pop_queue),
    .pop_slot              (pop_head + pop_count[1:0] + 2'(pop_arrival)),
    .pop_refetch           (pop_refetch),
    .pop_parked            (pop_parked),
    .pop_release           (pop_release),
    .handoff_valid         (handoff_valid),
    .handoff_queue         (handoff_queue),
    .handoff_pointer       (handoff_pointer),
    .handoff_ready         (handoff_ready),
    .write_window_valid    (write_window_valid),
    .write_window_address  (write_window_address),
    .write_presented_valid   (write_presented_valid),
    .write_presented_address (write_presented_address),
    .read_valid            (prefetch_read_valid),
    .read_continuation     (prefetch_read_continuation),
    .read_address          (prefetch_read_address),
    .read_tag              (prefetch_read_tag),
    .read_ready            (prefetch_read_ready),
    .raw_valid             (prefetch_return_raw_valid),
    .raw_tag               (prefetch_return_raw_tag),
    .raw_next              (prefetch_return_raw_next),
    .decoded_valid         (prefetch_return_valid),
    .decoded_tag           (prefetch_return_tag),
    .decoded_data          (prefetch_return_data),
    .decoded_corrected     (prefetch_return_corrected),
    .decoded_uncorrectable (prefetch_return_uncorrectable),
    .decoded_next_changed  (prefetch_return_next_changed),
    .fill_valid            (fill_valid),
    .fill_queue            (fill_queue),
    .fill_slot             (fill_slot),
    .fill_data             (fill_data),
    .free_valid            (free_return_valid),
    .free_pointer          (free_return_pointer),
    .status_queue          (status_queue),
    .status_slot           (status_slot),
    .status_remove         (status_remove),
    .status                (status)
  );

  qlm_head_cache u_head_cache (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .fill_valid   (fill_valid),
    .fill_queue   (fill_queue),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .bypass_valid (bypass_valid),
    .bypass_queue (bypass_queue),
    .bypass_slot  (bypass_slot),
    .bypass_data  (bypass_data),
    .bypass_ready (bypass_ready),
    .read_valid   (read_valid),
    .read_queue   (read_queue),
    .read_slot    (read_slot),
    .read_data    (read_data)
  );

  qlm_dequeue u_dequeue (
    .clock                 (clock),
    .reset_n               (reset_n),
    .core_hold             (core_hold),
    .free_stall            (free_stall),
    .request_valid         (request_valid),
    .request_queue         (request_queue),
    .request_tag           (request_tag),
    .request_pop           (request_pop),
    .request_flush         (request_flush),
    .command_total         (command_total),
    .command_waiting       (command_waiting),
    .command_pop           (enqueue_pop),
    .command_flush         (command_flush),
    .config_command        (config_command),
    .return_push           (return_push),
    .return_data           (return_data),
    .return_space          (return_space),
    .discarded_return      (discarded_return),
    .config_response_valid (config_response_valid),
    .config_response_data  (config_response_data),
    .config_response_pop   (config_response_pop),
    .pop_read_queue        (pop_read_queue),
    .pop_read_select       (pop_read_select),
    .pop_queue             (pop_queue),
    .pop_select            (pop_select),
    .pop_count             (pop_count),
    .pop_head              (pop_head),
    .pop_fetching          (pop_fetching),
    .pop_low               (pop_low),
    .pop_high_nonzero      (pop_high_nonzero),
    .pop_arrival           (pop_arrival),
    .pop_valid             (pop_valid),
    .length_queue          (length_queue),
    .length_borrow         (length_borrow),
    .read_valid            (read_valid),
    .read_queue            (read_queue),
    .read_slot             (read_slot),
    .read_data             (read_data),
    .status_queue          (status_queue),
    .status_slot           (status_slot),
    .status_remove         (status_remove),
    .status                (status),
    .enqueue_event         (update_bypass || update_append || update_fold),
    .bypass_event          (update_bypass),
    .enqueue_event_queue   (update_queue),
    .return_event          (return_valid),
    .return_event_queue    (return_queue),
    .starving_valid        (starving_valid),
    .starving_queue        (starving_queue),
    .starving_taken        (starving_taken),
    .oldest_blocked        (oldest_blocked),
    .oldest_queue          (oldest_queue),
    .front_leaving         (front_leaving),
    .front_queue_next      (front_queue_next),
    .free_valid            (free_dequeue_valid),
    .free_pointer          (free_dequeue_pointer)
  );

  assign free_valid = {free_release_valid, free_tail_valid, free_return_valid, free_dequeue_valid};
  assign free_pointer = {free_release_pointer, free_tail_pointer, free_return_pointer, free_dequeue_pointer};

`ifndef SYNTHESIS
  // one free per pointer per event
  free_same_pointer_twice : assert property (@(posedge clock) disable iff (!reset_n)
    !(free_valid[0] && free_valid[1] && free_dequeue_pointer == free_return_pointer)
    && !(free_valid[0] && free_valid[2] && free_dequeue_pointer == free_tail_pointer)
    && !(free_valid[0] && free_valid[3] && free_dequeue_pointer == free_release_pointer)
    && !(free_valid[1] && free_valid[2] && free_return_pointer == free_tail_pointer)
    && !(free_valid[1] && free_valid[3] && free_return_pointer == free_release_pointer)
    && !(free_valid[2] && free_valid[3] && free_tail_pointer == free_release_pointer));
`endif

endmodule
