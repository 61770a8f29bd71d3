module timpani_qlm (
  input  logic         mclk,
  input  logic         mrst_n,
  output logic         qdr_rd_valid,
  output logic [19:0]  qdr_rd_addr,
  input  logic         qdr_rdata_valid,
  input  logic [71:0]  qdr_rdata,
  output logic         qdr_wr_valid,
  output logic [19:0]  qdr_wr_addr,
  output logic [71:0]  qdr_wdata,
  input  logic         qdr_cal_req,
  output logic         qdr_cal_ack,

  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         tclk,
  input  logic         pp_enq_valid,
  output logic         pp_enq_ready,
  input  logic [95:0]  pp_enq_data,
  output logic         pp_grant_valid,
  input  logic         pp_grant_ready,
  output logic [19:0]  pp_grant_ptr,
  input  logic         pp_dreq_valid,
  output logic         pp_dreq_ready,
  input  logic [7:0]   pp_dreq_queue,
  output logic         pp_dret_valid,
  input  logic         pp_dret_ready,
  output logic [83:0]  pp_dret_data,
  output logic         pp_core_ready,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,
  input  logic         test_mode,

  input  logic         xclk,
  input  logic         xrst_n,
  input  logic         cb_in_valid,
  input  logic [527:0] cb_in_data,
  output logic         cb_out_valid,
  output logic [527:0] cb_out_data
);

  // clock roots

  logic mclk_root;
  logic mclk_gated;
  logic lclk_root;
  logic xclk_root;
  logic gate_enable;

  qlm_clock_mux u_mclk_mux (
    .functional_clock (mclk),
    .test_clock       (tclk),
    .test_mode        (test_mode),
    .clock            (mclk_root)
  );

  qlm_clock_mux u_lclk_mux (
    .functional_clock (lclk),
    .test_clock       (tclk),
    .test_mode        (test_mode),
    .clock            (lclk_root)
  );

  qlm_clock_mux u_xclk_mux (
    .functional_clock (xclk),
    .test_clock       (tclk),
    .test_mode        (test_mode),
    .clock            (xclk_root)
  );

  qlm_clock_gate u_mclk_gate (
    .clock       (mclk_root),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (mclk_gated)
  );

  // reset synchronizers

  logic mclk_reset_n;
  logic lclk_reset_n;
  logic xclk_reset_n;

  qlm_reset_sync u_mclk_reset (
    .clock       (mclk_root),
    .reset_in_n  (mrst_n),
    .test_mode   (test_mode),
    .reset_out_n (mclk_reset_n)
  );

  qlm_reset_sync u_lclk_reset (
    .clock       (lclk_root),
    .reset_in_n  (lrst_n),
    .test_mode   (test_mode),
    .reset_out_n (lclk_reset_n)
  );

  qlm_reset_sync u_xclk_reset (
    .clock       (xclk_root),
    .reset_in_n  (xrst_n),
    .test_mode   (test_mode),
    .reset_out_n (xclk_reset_n)
  );

  // stop controller

  logic core_hold;
  logic read_block;
  logic stop_core_ready;
  logic qdr_idle;

  qlm_stop_control u_stop (
    .clock       (mclk_root),
    .reset_n     (mclk_reset_n),
    .qdr_cal_req (qdr_cal_req),
    .qdr_cal_ack (qdr_cal_ack),
    .qdr_idle    (qdr_idle),
    .gate_enable (gate_enable),
    .core_hold   (core_hold),
    .read_block  (read_block),
    .core_ready  (stop_core_ready)
  );

  // enqueue command fifo, lclk to mclk

  logic        command_write_valid;
  logic        command_write_ready;

  logic        enqueue_fifo_valid;
  logic        enqueue_valid;
  logic [95:0] enqueue_data;
  logic        enqueue_pop;
  logic        enqueue_reset_flush;
  logic        discarded_commands_valid;
  logic [4:0]  discarded_commands_count;
  logic [7:0]  command_total_lagged;
  logic [7:0]  command_total;
  logic [4:0]  command_waiting;
  logic        command_flush;

  // a fourth write pointer stage makes a command arrive a cycle after a grant pop of the same lclk cycle
  qlm_cdc_fifo #(
    .WIDTH                (96),
    .DEPTH                (16),
    .WRITE_POINTER_STAGES (4)
  ) u_enqueue_fifo (
    .write_clock         (lclk_root),
    .write_reset_n       (lclk_reset_n),
    .write_test_enable   (scan_en),
    .write_valid         (command_write_valid),
    .write_ready         (command_write_ready),
    .write_data          (pp_enq_data),
    .write_space         (),
    .write_flush_active  (),
    .write_reset_flush   (),
    .write_discard_valid (),
    .write_discard_count (),
    .recover_valid       (),
    .recover_data        (),
    .recover_ready       (1'b1),
    .write_total         (command_total_lagged),
    .read_clock          (mclk_gated),
    .read_reset_n        (mclk_reset_n),
    .read_test_enable    (scan_en),
    .read_valid          (enqueue_fifo_valid),
    .read_data           (enqueue_data),
    .read_pop            (enqueue_pop),
    .read_flush_active   (command_flush),
    .read_reset_flush    (enqueue_reset_flush),
    .read_discard_valid  (discarded_commands_valid),
    .read_discard_count  (discarded_commands_count),
    .read_total          (command_total),
    .read_waiting        (command_waiting)
  );

  // dequeue request fifo, lclk to mclk
  // Each request carries the count of commands that the enqueue fifo took at least eight lclk cycles
  // before it, so that the dequeue engine decides it only after the enqueue engine has taken them.

  logic       request_write_valid;
  logic       request_write_ready;

  logic       request_valid;
  logic [7:0] request_queue;
  logic [7:0] request_tag;
  logic       request_pop;
  logic       request_flush_active;
  logic       request_reset_flush;

  qlm_cdc_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_request_fifo (
    .write_clock         (lclk_root),
    .write_reset_n       (lclk_reset_n),
    .write_test_enable   (scan_en),
    .write_valid         (request_write_valid),
    .write_ready         (request_write_ready),
    .write_data          ({command_total_lagged, pp_dreq_queue}),
    .write_space         (),
    .write_flush_active  (),
    .write_reset_flush   (),
    .write_discard_valid (),
    .write_discard_count (),
    .recover_valid       (),
    .recover_data        (),
    .recover_ready       (1'b1),
    .write_total         (),
    .read_clock          (mclk_gated),
    .read_reset_n        (mclk_reset_n),
    .read_test_enable    (scan_en),
    .read_valid          (request_valid),
    .read_data           ({request_tag, request_queue}),
    .read_pop            (request_pop),
    .read_flush_active   (request_flush_active),
    .read_reset_flush    (request_reset_flush),
    .read_discard_valid  (),
    .read_discard_count  (),
    .read_total          (),
    .read_waiting        ()
  );

  // dequeue return fifo, mclk to lclk

  logic        return_read_valid;
  logic        return_read_pop;
  logic        return_read_flush;

  logic        return_push;
  logic [83:0] return_data;
  logic [4:0]  return_fifo_space;
  logic [3:0]  return_space;
  logic        return_reset_flush;
  logic        discarded_returns_valid;
  logic [4:0]  discarded_returns_count;

  qlm_cdc_fifo #(
    .WIDTH         (84),
    .DEPTH         (16),
    .READ_REGISTER (1'b1)
  ) u_return_fifo (
    .write_clock         (mclk_gated),
    .write_reset_n       (mclk_reset_n),
    .write_test_enable   (scan_en),
    .write_valid         (return_push),
    .write_ready         (),
    .write_data          (return_data),
    .write_space         (return_fifo_space),
    .write_flush_active  (),
    .write_reset_flush   (return_reset_flush),
    .write_discard_valid (discarded_returns_valid),
    .write_discard_count (discarded_returns_count),
    .recover_valid       (),
    .recover_data        (),
    .recover_ready       (1'b1),
    .write_total         (),
    .read_clock          (lclk_root),
    .read_reset_n        (lclk_reset_n),
    .read_test_enable    (scan_en),
    .read_valid          (return_read_valid),
    .read_data           (pp_dret_data),
    .read_pop            (return_read_pop),
    .read_flush_active   (return_read_flush),
    .read_reset_flush    (),
    .read_discard_valid  (),
    .read_discard_count  (),
    .read_total          (),
    .read_waiting        ()
  );

  // free-pointer grant fifo, mclk to lclk

  logic        grant_read_valid;
  logic        grant_read_pop;

  logic        grant_push;
  logic [19:0] grant_pointer;
  logic [4:0]  grant_fifo_space;
  logic [3:0]  grant_space;
  logic        grant_flush_active;
  logic        walk_valid;
  logic [19:0] walk_pointer;
  logic        walk_ready;
  logic        free_stall;
  logic        recovered_valid;
  logic [19:0] recovered_pointer;

  qlm_cdc_fifo #(
    .WIDTH         (20),
    .DEPTH         (16),
    .RECOVER       (1'b1),
    .READ_REGISTER (1'b1)
  ) u_grant_fifo (
    .write_clock         (mclk_gated),
    .write_reset_n       (mclk_reset_n),
    .write_test_enable   (scan_en),
    .write_valid         (grant_push),
    .write_ready         (),
    .write_data          (grant_pointer),
    .write_space         (grant_fifo_space),
    .write_flush_active  (grant_flush_active),
    .write_reset_flush   (),
    .write_discard_valid (),
    .write_discard_count (),
    .recover_valid       (walk_valid),
    .recover_data        (walk_pointer),
    .recover_ready       (walk_ready),
    .write_total         (),
    .read_clock          (lclk_root),
    .read_reset_n        (lclk_reset_n),
    .read_test_enable    (scan_en),
    .read_valid          (grant_read_valid),
    .read_data           (pp_grant_ptr),
    .read_pop            (grant_read_pop),
    .read_flush_active   (),
    .read_reset_flush    (),
    .read_discard_valid  (),
    .read_discard_count  (),
    .read_total          (),
    .read_waiting        ()
  );

  qlm_grant_return u_grant_return (
    .clock             (mclk_gated),
    .reset_n           (mclk_reset_n),
    .grant_push        (grant_push),
    .grant_pointer     (grant_pointer),
    .grant_space       (grant_fifo_space),
    .walk_valid        (walk_valid),
    .walk_pointer      (walk_pointer),
    .free_stall        (free_stall),
    .walk_ready        (walk_ready),
    .recovered_valid   (recovered_valid),
    .recovered_pointer (recovered_pointer)
  );

  // a command whose grant pop the recovery walk has not seen reaches the core no earlier than the grant
  // fifo's flush request, so the core takes no command while that fifo flushes or walks
  assign enqueue_valid = enqueue_fifo_valid && !grant_flush_active && !walk_valid;

  // the writers count space up to 15, which is all their credit logic needs
  assign return_space = return_fifo_space[4] ? 4'd15 : return_fifo_space[3:0];
  assign grant_space = grant_fifo_space[4] ? 4'd15 : grant_fifo_space[3:0];

  // core ready
  // The mclk sides of the enqueue, request and return fifos must have completed the flushes of their own reset,
  // and the register keeps the synchronizer input free of glitches. A flush for an lrst_n is left out, because
  // each lclk side stays closed until its own handshake has completed. So is the grant fifo's flush, because its
  // read side stays empty until that flush is acknowledged and the core takes no command meanwhile.

  logic core_ready;
  logic core_ready_lclk;
  logic mclk_reset_lclk_n;

  always_ff @(posedge mclk_root or negedge mclk_reset_n) begin
    if (!mclk_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= stop_core_ready && !enqueue_reset_flush && !request_reset_flush && !return_reset_flush;
    end
  end

  qlm_sync #(
    .STAGES (2)
  ) u_core_ready_sync (
    .clock    (lclk_root),
    .reset_n  (lclk_reset_n),
    .data_in  (core_ready),
    .data_out (core_ready_lclk)
  );

  // mrst_n also reaches lclk through a reset synchronizer of its own, so the lclk ports
  // close in the same instant as the core goes into reset instead of two cycles later
  qlm_reset_sync u_mclk_reset_lclk (
    .clock       (lclk_root),
    .reset_in_n  (mrst_n),
    .test_mode   (test_mode),
    .reset_out_n (mclk_reset_lclk_n)
  );

  // the ports open one cycle after that synchronizer releases, because a short mrst_n pulse can leave a high
  // core_ready, caught as the reset cleared it, in the core_ready synchronizer until then
  logic core_open;

  always_ff @(posedge lclk_root or negedge mclk_reset_lclk_n) begin
    if (!mclk_reset_lclk_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= 1'b1;
    end
  end

  assign pp_core_ready = core_ready_lclk && core_open;

  // lclk ports, open only while the core is ready
  // the dequeue port also waits for the return fifo's lclk side, so no return of a new request meets its flush
  assign command_write_valid = pp_enq_valid && pp_core_ready;
  assign pp_enq_ready = command_write_ready && pp_core_ready;
  assign request_write_valid = pp_dreq_valid && pp_core_ready && !return_read_flush;
  assign pp_dreq_ready = request_write_ready && pp_core_ready && !return_read_flush;
  assign pp_grant_valid = grant_read_valid && pp_core_ready;
  assign grant_read_pop = pp_grant_ready && pp_core_ready;
  assign pp_dret_valid = return_read_valid && pp_core_ready;
  assign return_read_pop = pp_dret_ready && pp_core_ready;

  // queue core

  logic        discarded_return;
  logic        enqueue_write_valid;
  logic        enqueue_write_possible;
  logic [19:0] enqueue_write_address;
  logic [63:0] enqueue_write_data;
  logic [7:0]  write_window_valid;
  logic [7:0][19:0] write_window_address;
  logic [1:0]  write_presented_valid;
  logic [1:0][19:0] write_presented_address;
  logic        prefetch_read_valid;
  logic        prefetch_read_continuation;
  logic [19:0] prefetch_read_address;
  logic [8:0]  prefetch_read_tag;
  logic        prefetch_read_ready;
  logic        prefetch_return_raw_valid;
  logic [8:0]  prefetch_return_raw_tag;
  logic [19:0] prefetch_return_raw_next;
  logic        prefetch_return_valid;
  logic [8:0]  prefetch_return_tag;
  logic [63:0] prefetch_return_data;
  logic        prefetch_return_corrected;
  logic        prefetch_return_uncorrectable;
  logic        prefetch_return_next_changed;
  logic [3:0]  free_valid;
  logic [79:0] free_pointer;
  logic        command_valid;
  logic [95:0] command_data;
  logic        command_ready;
  logic        response_valid;
  logic [83:0] response_data;
  logic        response_pop;
  logic        invalid_command;
  logic        rejected_append;

  // requests are marked during the request fifo's own flush, which ends before any request
  // accepted after the lclk reset can reach the core
  qlm_core u_core (
    .clock                         (mclk_gated),
    .reset_n                       (mclk_reset_n),
    .test_enable                   (scan_en),
    .core_hold                     (core_hold),
    .enqueue_valid                 (enqueue_valid),
    .enqueue_data                  (enqueue_data),
    .enqueue_pop                   (enqueue_pop),
    .command_total                 (command_total),
    .command_waiting               (command_waiting),
    .command_flush                 (command_flush),
    .request_valid                 (request_valid),
    .request_queue                 (request_queue),
    .request_tag                   (request_tag),
    .request_pop                   (request_pop),
    .request_flush                 (request_flush_active),
    .return_push                   (return_push),
    .return_data                   (return_data),
    .return_space                  (return_space),
    .discarded_return              (discarded_return),
    .qdr_write_valid               (enqueue_write_valid),
    .qdr_write_possible            (enqueue_write_possible),
    .qdr_write_address             (enqueue_write_address),
    .qdr_write_data                (enqueue_write_data),
    .write_window_valid            (write_window_valid),
    .write_window_address          (write_window_address),
    .write_presented_valid         (write_presented_valid),
    .write_presented_address       (write_presented_address),
    .prefetch_read_valid           (prefetch_read_valid),
    .prefetch_read_continuation    (prefetch_read_continuation),
    .prefetch_read_address         (prefetch_read_address),
    .prefetch_read_tag             (prefetch_read_tag),
    .prefetch_read_ready           (prefetch_read_ready),
    .prefetch_return_raw_valid     (prefetch_return_raw_valid),
    .prefetch_return_raw_tag       (prefetch_return_raw_tag),
    .prefetch_return_raw_next      (prefetch_return_raw_next),
    .prefetch_return_valid         (prefetch_return_valid),
    .prefetch_return_tag           (prefetch_return_tag),
    .prefetch_return_data          (prefetch_return_data),
    .prefetch_return_corrected     (prefetch_return_corrected),
    .prefetch_return_uncorrectable (prefetch_return_uncorrectable),
    .prefetch_return_next_changed  (prefetch_return_next_changed),
    .free_valid                    (free_valid),
    .free_pointer                  (free_pointer),
    .free_stall                    (free_stall),
    .config_valid                  (command_valid),
    .config_data                   (command_data),
    .config_ready                  (command_ready),
    .config_response_valid         (response_valid),
    .config_response_data          (response_data),
    .config_response_pop           (response_pop),
    .invalid_command               (invalid_command),
    .rejected_append               (rejected_append)
  );

  // qdr interface

  logic        spill_write_valid;
  logic [19:0] spill_write_address;
  logic [63:0] spill_write_data;
  logic        spill_write_ready;
  logic        refill_read_valid;
  logic [19:0] refill_read_address;
  logic        refill_read_urgent;
  logic        refill_read_ready;
  logic        refill_return_valid;
  logic [63:0] refill_return_data;
  logic        corrected_error;
  logic        uncorrectable_error;

  qlm_qdr_interface u_qdr (
    .clock                         (mclk_gated),
    .reset_n                       (mclk_reset_n),
    .core_hold                     (core_hold),
    .read_block                    (read_block),
    .enqueue_write_valid           (enqueue_write_valid),
    .enqueue_write_possible        (enqueue_write_possible),
    .enqueue_write_address         (enqueue_write_address),
    .enqueue_write_data            (enqueue_write_data),
    .spill_write_valid             (spill_write_valid),
    .spill_write_address           (spill_write_address),
    .spill_write_data              (spill_write_data),
    .spill_write_ready             (spill_write_ready),
    .write_window_valid            (write_window_valid),
    .write_window_address          (write_window_address),
    .write_presented_valid         (write_presented_valid),
    .write_presented_address       (write_presented_address),
    .prefetch_read_valid           (prefetch_read_valid),
    .prefetch_read_continuation    (prefetch_read_continuation),
    .prefetch_read_address         (prefetch_read_address),
    .prefetch_read_tag             (prefetch_read_tag),
    .prefetch_read_ready           (prefetch_read_ready),
    .prefetch_return_raw_valid     (prefetch_return_raw_valid),
    .prefetch_return_raw_tag       (prefetch_return_raw_tag),
    .prefetch_return_raw_next      (prefetch_return_raw_next),
    .prefetch_return_valid         (prefetch_return_valid),
    .prefetch_return_tag           (prefetch_return_tag),
    .prefetch_return_data          (prefetch_return_data),
    .prefetch_return_corrected     (prefetch_return_corrected),
    .prefetch_return_uncorrectable (prefetch_return_uncorrectable),
    .prefetch_return_next_changed  (prefetch_return_next_changed),
    .refill_read_valid             (refill_read_valid),
    .refill_read_address           (refill_read_address),
    .refill_read_urgent            (refill_read_urgent),
    .refill_read_ready             (refill_read_ready),
    .refill_return_valid           (refill_return_valid),
    .refill_return_data            (refill_return_data),
    .corrected_error               (corrected_error),
    .uncorrectable_error           (uncorrectable_error),
    .idle                          (qdr_idle),
    .qdr_rd_valid                  (qdr_rd_valid),
    .qdr_rd_addr                   (qdr_rd_addr),
    .qdr_rdata_valid               (qdr_rdata_valid),
    .qdr_rdata                     (qdr_rdata),
    .qdr_wr_valid                  (qdr_wr_valid),
    .qdr_wr_addr                   (qdr_wr_addr),
    .qdr_wdata                     (qdr_wdata)
  );

  // free-pointer manager

  logic [20:0] free_count;
  logic [20:0] next_unused;
  logic        next_unused_write;
  logic [20:0] next_unused_value;

  qlm_free_manager u_free (
    .clock               (mclk_gated),
    .reset_n             (mclk_reset_n),
    .test_enable         (scan_en),
    .free_valid          (free_valid),
    .free_pointer        (free_pointer),
    .recovered_valid     (recovered_valid),
    .recovered_pointer   (recovered_pointer),
    .free_stall          (free_stall),
    .grant_push          (grant_push),
    .grant_pointer       (grant_pointer),
    .grant_space         (grant_space),
    .spill_write_valid   (spill_write_valid),
    .spill_write_address (spill_write_address),
    .spill_write_data    (spill_write_data),
    .spill_write_ready   (spill_write_ready),
    .refill_read_valid   (refill_read_valid),
    .refill_read_address (refill_read_address),
    .refill_read_urgent  (refill_read_urgent),
    .refill_read_ready   (refill_read_ready),
    .refill_return_valid (refill_return_valid),
    .refill_return_data  (refill_return_data),
    .free_count          (free_count),
    .next_unused         (next_unused),
    .next_unused_write   (next_unused_write),
    .next_unused_value   (next_unused_value)
  );

  // configuration decoder

  qlm_config u_config (
    .clock                    (mclk_gated),
    .reset_n                  (mclk_reset_n),
    .command_valid            (command_valid),
    .command_data             (command_data),
    .command_ready            (command_ready),
    .response_valid           (response_valid),
    .response_data            (response_data),
    .response_pop             (response_pop),
    .invalid_command          (invalid_command),
    .rejected_append          (rejected_append),
    .corrected_error          (corrected_error),
    .uncorrectable_error      (uncorrectable_error),
    .discarded_return         (discarded_return),
    .discarded_commands_valid (discarded_commands_valid),
    .discarded_commands_count (discarded_commands_count),
    .discarded_returns_valid  (discarded_returns_valid),
    .discarded_returns_count  (discarded_returns_count),
    .recovered_grant          (recovered_valid),
    .free_count               (free_count),
    .next_unused              (next_unused),
    .next_unused_write        (next_unused_write),
    .next_unused_value        (next_unused_value)
  );

  // cell bus

  qlm_cell_bus u_cell_bus (
    .clock       (xclk_root),
    .reset_n     (xclk_reset_n),
    .test_enable (scan_en),
    .in_valid    (cb_in_valid),
    .in_data     (cb_in_data),
    .out_valid   (cb_out_valid),
    .out_data    (cb_out_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
