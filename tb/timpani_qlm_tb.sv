`timescale 1ns/1ps

module timpani_qlm_tb;

  import qlm_model_pkg::*;
  import qlm_bench_pkg::*;

  localparam real LCLK_PERIOD = 12.8;
  localparam real XCLK_PERIOD = 10.0;
  localparam real XCLK_SLOW_PERIOD = 40.0;
  localparam real TCLK_PERIOD = 40.0;
  localparam int  ALL_QUEUES = QUEUE_COUNT;
  localparam int  LIVENESS_LCLK = 3000;
  localparam int  RESUME_LIMIT_MCLK = 16;

  // clocks and resets

  real  mclk_period = 12.0;
  real  xclk_period = XCLK_PERIOD;
  logic mclk = 1'b0;
  logic lclk = 1'b0;
  logic xclk = 1'b0;
  logic tclk = 1'b0;
  bit   mclk_run = 1'b1;
  bit   lclk_run = 1'b1;
  bit   tclk_only = 1'b0;

  logic mrst_n = 1'b0;
  logic lrst_n = 1'b0;
  logic xrst_n = 1'b0;

  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

  // packet processor and scheduler ports

  logic        pp_enq_valid = 1'b0;
  logic        pp_enq_ready;
  logic [95:0] pp_enq_data = '0;
  logic        pp_grant_valid;
  logic        pp_grant_ready = 1'b0;
  logic [19:0] pp_grant_ptr;
  logic        pp_dreq_valid = 1'b0;
  logic        pp_dreq_ready;
  logic [7:0]  pp_dreq_queue = '0;
  logic        pp_dret_valid;
  logic        pp_dret_ready = 1'b0;
  logic [83:0] pp_dret_data;
  logic        pp_core_ready;

  // QDR controller and cell bus ports

  logic         qdr_rd_valid;
  logic [19:0]  qdr_rd_addr;
  logic         qdr_rdata_valid;
  logic [71:0]  qdr_rdata;
  logic         qdr_wr_valid;
  logic [19:0]  qdr_wr_addr;
  logic [71:0]  qdr_wdata;
  logic         qdr_cal_req;
  logic         qdr_cal_ack;
  logic         cb_in_valid;
  logic [527:0] cb_in_data;
  logic         cb_out_valid;
  logic [527:0] cb_out_data;

  timpani_qlm dut (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .qdr_rd_valid    (qdr_rd_valid),
    .qdr_rd_addr     (qdr_rd_addr),
    .qdr_rdata_valid (qdr_rdata_valid),
    .qdr_rdata       (qdr_rdata),
    .qdr_wr_valid    (qdr_wr_valid),
    .qdr_wr_addr     (qdr_wr_addr),
    .qdr_wdata       (qdr_wdata),
    .qdr_cal_req     (qdr_cal_req),
    .qdr_cal_ack     (qdr_cal_ack),
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .tclk            (tclk),
    .pp_enq_valid    (pp_enq_valid),
    .pp_enq_ready    (pp_enq_ready),
    .pp_enq_data     (pp_enq_data),
    .pp_grant_valid  (pp_grant_valid),
    .pp_grant_ready  (pp_grant_ready),
    .pp_grant_ptr    (pp_grant_ptr),
    .pp_dreq_valid   (pp_dreq_valid),
    .pp_dreq_ready   (pp_dreq_ready),
    .pp_dreq_queue   (pp_dreq_queue),
    .pp_dret_valid   (pp_dret_valid),
    .pp_dret_ready   (pp_dret_ready),
    .pp_dret_data    (pp_dret_data),
    .pp_core_ready   (pp_core_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode),
    .xclk            (xclk),
    .xrst_n          (xrst_n),
    .cb_in_valid     (cb_in_valid),
    .cb_in_data      (cb_in_data),
    .cb_out_valid    (cb_out_valid),
    .cb_out_data     (cb_out_data)
  );

  qlm_qdr_controller_model u_qdr (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .qdr_rd_valid    (qdr_rd_valid),
    .qdr_rd_addr     (qdr_rd_addr),
    .qdr_rdata_valid (qdr_rdata_valid),
    .qdr_rdata       (qdr_rdata),
    .qdr_wr_valid    (qdr_wr_valid),
    .qdr_wr_addr     (qdr_wr_addr),
    .qdr_wdata       (qdr_wdata),
    .qdr_cal_req     (qdr_cal_req),
    .qdr_cal_ack     (qdr_cal_ack)
  );

  qlm_cell_bus_check u_cell (
    .xclk         (xclk),
    .xrst_n       (xrst_n),
    .cb_in_valid  (cb_in_valid),
    .cb_in_data   (cb_in_data),
    .cb_out_valid (cb_out_valid),
    .cb_out_data  (cb_out_data)
  );

  // independent phases; mclk and lclk stop low

  initial begin
    real period;
    string name;
    if ($value$plusargs("period_ns=%f", period)) mclk_period = period;
    if ($value$plusargs("test=%s", name)) tclk_only = name == "capture";
    // The cell bus shares no logic with the other domains, and every xclk edge is a time step of the
    // whole design. The runs aimed at the core alone therefore clock it at a quarter of its rate.
    if (name inside {"config", "secded", "full_queue", "directed_queue", "directed_reset"}) xclk_period = XCLK_SLOW_PERIOD;
  end

  // A stopped clock waits for its restart and then rises on its own grid of edges, as if it had
  // counted out the stop in half periods.
  function automatic realtime to_next_edge(realtime first, realtime half);
    real edges = $floor(($realtime - first) / half + 1.0e-6) + 1.0;
    return first + edges * half - $realtime;
  endfunction

  initial begin
    #0.7;
    if (!tclk_only) forever begin
      #(mclk_period / 2.0);
      if (mclk_run || mclk) mclk = ~mclk;
      else begin
        wait (mclk_run);
        #(to_next_edge(0.7, mclk_period / 2.0));
        mclk = 1'b1;
      end
    end
  end

  initial begin
    #3.3;
    if (!tclk_only) forever begin
      #(LCLK_PERIOD / 2.0);
      if (lclk_run || lclk) lclk = ~lclk;
      else begin
        wait (lclk_run);
        #(to_next_edge(3.3, LCLK_PERIOD / 2.0));
        lclk = 1'b1;
      end
    end
  end

  initial begin
    #1.9;
    if (!tclk_only) forever begin
      #(xclk_period / 2.0);
      xclk = ~xclk;
    end
  end

  // In test mode tclk clocks every domain, and the agents follow it through their own clocks. The
  // loops of the clocks that do not run are left out, because every wake-up is a time step of the
  // whole design.
  initial begin
    #2.5;
    if (tclk_only) forever begin
      #(TCLK_PERIOD / 2.0);
      tclk = ~tclk;
    end
  end

  always @(tclk) begin
    if (tclk_only) begin
      mclk = tclk;
      lclk = tclk;
      xclk = tclk;
    end
  end

  // In test mode every output comes from a register on tclk, so none may move in the low phase.
  // The sample is taken 1 ns after each edge, away from the agents' drive at the falling edge.
  localparam int OUTPUT_BITS = 1 + 1 + 20 + 1 + 1 + 84 + 1 + 1 + 20 + 1 + 20 + 72 + 1 + 1 + 528 + 14;

  logic [OUTPUT_BITS-1:0] outputs_now;
  logic [OUTPUT_BITS-1:0] outputs_after_rise;
  bit                     outputs_sampled = 1'b0;

  assign outputs_now = {pp_enq_ready, pp_grant_valid, pp_grant_ptr, pp_dreq_ready, pp_dret_valid, pp_dret_data,
                        pp_core_ready, qdr_rd_valid, qdr_rd_addr, qdr_wr_valid, qdr_wr_addr, qdr_wdata, qdr_cal_ack,
                        cb_out_valid, cb_out_data, scan_out};

  always @(posedge tclk) begin
    #1;
    outputs_after_rise = outputs_now;
    outputs_sampled = 1'b1;
  end

  always @(negedge tclk) begin
    #1;
    if (test_mode && checks_on && outputs_sampled && outputs_now !== outputs_after_rise)
      bench_fail($sformatf("an output changed after a falling edge of tclk in test mode (bits %h)",
                           outputs_now ^ outputs_after_rise));
  end

  // packet processor and scheduler state

  typedef enum int {ENQ_OFF, ENQ_LIST, ENQ_FILL} enq_mode_e;
  typedef enum int {DEQ_OFF, DEQ_AVAILABLE, DEQ_PASSES, DEQ_FIXED, DEQ_DRAIN, DEQ_ANY} deq_mode_e;
  typedef enum int {GRANT_NONE, GRANT_ALWAYS, GRANT_RANDOM} grant_policy_e;

  typedef struct {
    logic [95:0] data;
    bit          fill_pointer;
    bit          fill_release;
    bit          fill_descriptor;
    bit          given_pointer;
  } script_command_t;

  longint          lcycle = 0;
  bit              checks_on = 1'b0;
  logic [19:0]     pp_held [$];
  longint          grant_core_edge [logic [19:0]];
  script_command_t pp_script [$];
  int              sched_script [$];
  enq_mode_e       enq_mode = ENQ_OFF;
  int              enq_queues [$];
  int              fill_target = 0;
  int              fill_next = 0;
  int              release_percent = 0;
  int              hold_limit = 16;
  grant_policy_e   grant_policy = GRANT_ALWAYS;
  deq_mode_e       deq_mode = DEQ_OFF;
  int              deq_queues [$];
  int              deq_pass [$];
  int              deq_fixed_queue = 0;
  int              deq_floor = 0;
  int              dret_ready_percent = 100;
  longint          descriptor_serial = 0;
  logic [19:0]     tag_serial = 20'h1000;
  bit              enq_has_pointer = 1'b0;
  int              enq_pointers = 0;

  // resets driven from the agents' own cycle
  int      lrst_request = 0;
  longint  lrst_release_cycle = 0;
  realtime lrst_release_time = 0;
  realtime xrst_release_time = 0;
  bit      keep_grant_across_reset = 1'b0;
  longint  mrst_assert_lcycle = 0;
  bit      core_fall_expected = 1'b0;
  bit      core_ready_seen = 1'b0;

  // counts and figures
  longint  count_enqueue = 0;
  longint  count_append = 0;
  longint  count_request = 0;
  longint  count_grant = 0;
  longint  count_element = 0;
  longint  count_empty = 0;
  longint  count_config = 0;
  longint  stall_no_grant = 0;
  longint  stall_enqueue_ready = 0;
  longint  stall_no_candidate = 0;
  longint  stall_request_ready = 0;
  longint  stall_grant_valid = 0;
  realtime last_lclk_transfer = 0;
  realtime last_grant_offer = 0;
  realtime last_command_take = 0;
  realtime last_request_take = 0;
  bit      offer_sampled = 1'b0;
  realtime lclk_edge_time = 0;
  bit      lclk_sampled = 1'b0;
  bit      trace_lclk = 1'b0;
  longint  return_progress = 0;
  longint  enqueue_progress = 0;
  bit      measure_latency = 1'b1;
  bit      mrst_event = 1'b0;
  longint  latency_worst = 0;
  int      latency_worst_queue = 0;
  longint  empty_latency_worst = 0;
  int      resume_worst = 0;
  longint  config_accepted [logic [19:0]];
  longint  config_answered [logic [19:0]];
  int      resume_cases = 0;
  string   resume_misses [$];

  // sampled at one falling edge, committed at the next
  bit          sample_core_ready = 1'b0;
  bit          sample_lrst_n = 1'b0;
  bit          take_enqueue = 1'b0;
  logic [95:0] take_enqueue_data = '0;
  bit          take_grant = 1'b0;
  logic [19:0] take_grant_pointer = '0;
  bit          take_request = 1'b0;
  logic [7:0]  take_request_queue = '0;
  bit          take_return = 1'b0;
  logic [83:0] take_return_data = '0;

  function automatic logic [43:0] new_descriptor(int queue);
    logic [11:0] salt = $urandom();
    descriptor_serial++;
    return {salt ^ {4'd0, queue[7:0]}, descriptor_serial[31:0]};
  endfunction

  function automatic logic [19:0] new_tag();
    tag_serial = tag_serial + 20'd1;
    return tag_serial;
  endfunction

  function automatic void push_append(int queue);
    script_command_t entry;
    entry.data = make_command(queue, OPCODE_APPEND, 1'b0, '0, '0, '0);
    entry.fill_pointer = 1'b1;
    entry.fill_release = 1'b0;
    entry.fill_descriptor = 1'b1;
    pp_script.push_back(entry);
  endfunction

  function automatic void push_append_descriptor(int queue, logic [43:0] descriptor);
    script_command_t entry;
    entry.data = make_command(queue, OPCODE_APPEND, 1'b0, '0, '0, descriptor);
    entry.fill_pointer = 1'b1;
    entry.fill_release = 1'b0;
    entry.fill_descriptor = 1'b0;
    pp_script.push_back(entry);
  endfunction

  // an append of a held pointer chosen by the caller
  function automatic void push_append_pointer(int queue, logic [19:0] pointer, logic [43:0] descriptor);
    script_command_t entry;
    entry.data = make_command(queue, OPCODE_APPEND, 1'b0, '0, pointer, descriptor);
    entry.fill_pointer = 1'b0;
    entry.fill_release = 1'b0;
    entry.fill_descriptor = 1'b0;
    entry.given_pointer = 1'b1;
    pp_script.push_back(entry);
  endfunction

  function automatic void push_release(int queue, int opcode, bit with_append);
    script_command_t entry;
    entry.data = make_command(queue, opcode, 1'b1, '0, '0, '0);
    if (queue == CONFIG_QUEUE && opcode != OPCODE_CONFIG_NOP) entry.data = make_command(queue, opcode, 1'b1, '0, new_tag(), '0);
    entry.fill_pointer = with_append;
    entry.fill_release = 1'b1;
    entry.fill_descriptor = with_append;
    pp_script.push_back(entry);
  endfunction

  function automatic void push_raw(logic [95:0] data);
    script_command_t entry;
    entry.data = data;
    entry.fill_pointer = 1'b0;
    entry.fill_release = 1'b0;
    entry.fill_descriptor = 1'b0;
    pp_script.push_back(entry);
  endfunction

  function automatic int total_length();
    int total = 0;
    for (int q = 0; q < ALL_QUEUES; q++) total += scoreboard.length(q);
    return total;
  endfunction

  function automatic int pick_enqueue_queue();
    if (enq_mode == ENQ_LIST && enq_queues.size() > 0) return enq_queues[$urandom() % enq_queues.size()];
    if (enq_mode == ENQ_FILL) begin
      for (int i = 0; i < enq_queues.size(); i++) begin
        int k = (fill_next + i) % enq_queues.size();
        if (scoreboard.length(enq_queues[k]) < fill_target) begin
          fill_next = (k + 1) % enq_queues.size();
          return enq_queues[k];
        end
      end
    end
    return -1;
  endfunction

  function automatic int pick_dequeue_queue();
    int start;
    case (deq_mode)
      DEQ_AVAILABLE: begin
        if (deq_queues.size() == 0) return -1;
        for (int i = 0; i < 8; i++) begin
          int q = deq_queues[$urandom() % deq_queues.size()];
          if (scoreboard.available(q) > deq_floor) return q;
        end
        start = $urandom() % deq_queues.size();
        for (int i = 0; i < deq_queues.size(); i++) begin
          int q = deq_queues[(start + i) % deq_queues.size()];
          if (scoreboard.available(q) > deq_floor) return q;
        end
      end
      // every queue above the floor once in each pass, in a new order each pass
      DEQ_PASSES: begin
        if (deq_queues.size() == 0) return -1;
        for (int i = 0; i <= deq_queues.size(); i++) begin
          int q;
          if (deq_pass.size() == 0) begin
            deq_pass = deq_queues;
            deq_pass.shuffle();
          end
          q = deq_pass.pop_front();
          if (scoreboard.available(q) > deq_floor) return q;
        end
      end
      DEQ_FIXED: return deq_fixed_queue;
      // any queue, empty or not, so that requests to empty queues leave the others a backlog
      DEQ_ANY: return $urandom() % ALL_QUEUES;
      DEQ_DRAIN: begin
        start = $urandom() % ALL_QUEUES;
        for (int i = 0; i < ALL_QUEUES; i++) begin
          int q = (start + i) % ALL_QUEUES;
          if (scoreboard.length(q) > scoreboard.pending(q)) return q;
        end
      end
      default: ;
    endcase
    return -1;
  endfunction

  always @(negedge mrst_n) begin
    mrst_event = 1'b1;
  end

  always @(posedge lclk) begin
    lclk_edge_time = $realtime;
  end

  // lclk agent: the packet processor and the scheduler. Every step runs at the falling edge, which
  // keeps the number of simulation time steps low: the rising edge k's transfers were decided by
  // the previous falling edge's samples, and the inputs for edge k + 1 are driven here.
  always begin
    @(negedge lclk);
    if (lclk_sampled) begin
      lcycle++;
      lclk_commit();
    end
    lclk_drive();
    lclk_sample();
  end

  task automatic lclk_sample();
    bit open = lrst_n;
    if (checks_on) lclk_checks();
    if (enq_mode != ENQ_OFF && !pp_enq_valid) stall_no_grant++;
    if (pp_enq_valid && !pp_enq_ready) stall_enqueue_ready++;
    if (deq_mode != DEQ_OFF && !pp_dreq_valid) stall_no_candidate++;
    if (pp_dreq_valid && !pp_dreq_ready) stall_request_ready++;
    if (pp_grant_ready && !pp_grant_valid) stall_grant_valid++;
    sample_core_ready = pp_core_ready;
    sample_lrst_n = lrst_n;
    take_enqueue = open && pp_enq_valid && pp_enq_ready;
    take_enqueue_data = pp_enq_data;
    take_grant = open && pp_grant_ready && pp_grant_valid;
    take_grant_pointer = pp_grant_ptr;
    take_request = open && pp_dreq_valid && pp_dreq_ready;
    take_request_queue = pp_dreq_queue;
    take_return = open && pp_dret_ready && pp_dret_valid;
    take_return_data = pp_dret_data;
    offer_sampled = open && pp_grant_valid;
    lclk_sampled = 1'b1;
    if (trace_lclk)
      $display("%0.1f lclk %0d: core %0d lrst %0d enq %0d/%0d grant %0d/%0d dreq %0d/%0d dret %0d/%0d %h", $realtime,
               lcycle + 1, pp_core_ready, lrst_n, pp_enq_valid, pp_enq_ready, pp_grant_valid, pp_grant_ready,
               pp_dreq_valid, pp_dreq_ready, pp_dret_valid, pp_dret_ready, pp_dret_data);
  endtask

  task automatic lclk_checks();
    if (!sample_lrst_n && !lrst_n && (pp_enq_ready || pp_dreq_ready || pp_grant_valid || pp_dret_valid))
      bench_fail("lclk port valid or ready high during lrst_n");
    if (sample_core_ready && !pp_core_ready && (pp_enq_ready || pp_dreq_ready || pp_grant_valid || pp_dret_valid))
      bench_fail($sformatf("lclk port valid or ready still high as pp_core_ready fell (enq %0d dreq %0d grant %0d dret %0d)",
                           pp_enq_ready, pp_dreq_ready, pp_grant_valid, pp_dret_valid));
  endtask

  task automatic lclk_commit();
    string message;
    int kind;
    longint serial;

    if (offer_sampled) last_grant_offer = lclk_edge_time;

    if (core_fall_expected) begin
      if (!sample_core_ready) core_fall_expected = 1'b0;
      else if (lcycle - mrst_assert_lcycle > 3)
        bench_fail($sformatf("pp_core_ready still high %0d lclk cycles after mrst_n", lcycle - mrst_assert_lcycle));
    end

    if (take_return) begin
      message = scoreboard.dequeue_return(take_return_data, lcycle, kind);
      if (message != "") bench_fail(message);
      if (kind == 0) begin
        count_element++;
        if (scoreboard.last_latency > latency_worst && measure_latency) begin
          latency_worst = scoreboard.last_latency;
          latency_worst_queue = scoreboard.last_return_queue;
        end
      end else if (kind == 1) begin
        count_empty++;
        if (scoreboard.last_latency > empty_latency_worst && measure_latency) empty_latency_worst = scoreboard.last_latency;
      end else begin
        count_config++;
        config_answered[take_return_data[63:44]] = lcycle;
      end
      last_lclk_transfer = lclk_edge_time;
    end

    if (take_grant) begin
      message = scoreboard.grant(take_grant_pointer, lcycle);
      if (message != "") bench_fail(message);
      pp_held.push_back(take_grant_pointer);
      grant_core_edge[take_grant_pointer] = u_qdr.core_edges;
      count_grant++;
      last_lclk_transfer = lclk_edge_time;
    end

    if (take_enqueue) begin
      message = scoreboard.command(take_enqueue_data, lcycle, serial);
      if (message != "") bench_fail(message);
      count_enqueue++;
      if (take_enqueue_data[95:87] == CONFIG_QUEUE) config_accepted[take_enqueue_data[63:44]] = lcycle;
      if (take_enqueue_data[95:87] < CONFIG_QUEUE && take_enqueue_data[86:85] == OPCODE_APPEND) count_append++;
      pp_enq_valid = 1'b0;
      enq_has_pointer = 1'b0;
      last_lclk_transfer = lclk_edge_time;
      last_command_take = lclk_edge_time;
    end

    if (take_request) begin
      message = scoreboard.request(take_request_queue, lcycle);
      if (message != "") bench_fail(message);
      count_request++;
      pp_dreq_valid = 1'b0;
      last_lclk_transfer = lclk_edge_time;
      last_request_take = lclk_edge_time;
    end

    // after this edge's transfers; pp_core_ready also falls during lrst_n, which keeps the queues
    if (mrst_event && !sample_core_ready) begin
      mrst_event = 1'b0;
      scoreboard.mclk_reset();
      pp_held.delete();
      if (enq_has_pointer) begin
        pp_enq_valid = 1'b0;
        enq_has_pointer = 1'b0;
      end
    end
    core_ready_seen = sample_core_ready;

    scoreboard.tick(lcycle);

    // liveness: a request outstanding or a command waiting must make progress
    if (take_return || scoreboard.outstanding.size() == 0) return_progress = lcycle;
    if (take_enqueue || !pp_enq_valid) enqueue_progress = lcycle;
    if (checks_on && lcycle - return_progress > LIVENESS_LCLK)
      bench_fail($sformatf("no dequeue return for %0d lclk cycles with %0d requests outstanding, the oldest for queue %0d",
                           LIVENESS_LCLK, scoreboard.outstanding.size(), scoreboard.outstanding[0].queue));
    if (checks_on && lcycle - enqueue_progress > LIVENESS_LCLK)
      bench_fail($sformatf("enqueue command not accepted for %0d lclk cycles", LIVENESS_LCLK));

    // the packet processor and the model agree on the pointers it holds
    begin
      int pending_pointers = 0;
      if (pp_enq_valid && enq_has_pointer) pending_pointers = enq_pointers;
      if (scoreboard.state_count[POINTER_HELD] != pp_held.size() + pending_pointers)
      begin
        string extra = "";
        foreach (scoreboard.held_since[p]) if (!(p inside {pp_held})) extra = {extra, $sformatf(" %0d", p)};
        bench_fail($sformatf("cycle %0d: testbench holds %0d + %0d pointers, the model %0d:%s enq %0d %h", lcycle, pp_held.size(), pending_pointers,
                             scoreboard.state_count[POINTER_HELD], extra, pp_enq_valid, pp_enq_data));
      end
    end
  endtask

  task automatic lclk_drive();
    int q;

    if (lrst_request > 0) begin
      lrst_n = 1'b0;
      begin
        logic [19:0] kept = '0;
        bit keep = 1'b0;
        bit recent [logic [19:0]];
        foreach (grant_core_edge[pointer]) begin
          if (u_qdr.core_edges - grant_core_edge[pointer] < 8) recent[pointer] = 1'b1;
        end
        if (keep_grant_across_reset && pp_held.size() > 0 && !recent.exists(pp_held[0]) &&
            lcycle - scoreboard.held_since[pp_held[0]] >= RESET_UNCERTAIN_GRANT_LCLK) begin
          kept = pp_held[0];
          keep = 1'b1;
        end
        scoreboard.lclk_reset(lcycle, recent);
        grant_core_edge.delete();
        pp_held.delete();
        keep_grant_across_reset = 1'b0;
        if (keep) begin
          bench_check(scoreboard.reclaim(kept, lcycle));
          pp_held.push_back(kept);
          bench_note($sformatf("pointer %0d kept across lrst_n", kept));
        end
      end
      pp_enq_valid = 1'b0;
      enq_has_pointer = 1'b0;
      pp_dreq_valid = 1'b0;
      lrst_release_cycle = lcycle + lrst_request;
      lrst_request = 0;
    end else if (!lrst_n && lrst_release_cycle > 0 && lcycle >= lrst_release_cycle) begin
      lrst_n = 1'b1;
      lrst_release_time = $realtime;
      lrst_release_cycle = 0;
    end

    // grants
    case (grant_policy)
      GRANT_ALWAYS: pp_grant_ready = pp_held.size() < hold_limit;
      GRANT_RANDOM: pp_grant_ready = pp_held.size() < hold_limit && ($urandom() % 2) == 0;
      default: pp_grant_ready = 1'b0;
    endcase

    // enqueue commands
    if (!pp_enq_valid) begin
      if (pp_script.size() > 0) begin
        script_command_t entry = pp_script[0];
        int needed = int'(entry.fill_pointer) + int'(entry.fill_release);
        int given = -1;
        if (entry.given_pointer) foreach (pp_held[i]) if (pp_held[i] == entry.data[63:44]) given = i;
        if (pp_held.size() >= needed && (!entry.given_pointer || given >= 0)) begin
          command_t fields = entry.data;
          void'(pp_script.pop_front());
          if (entry.given_pointer) begin
            pp_held.delete(given);
            needed++;
          end
          if (entry.fill_pointer) fields.pointer = pp_held.pop_front();
          if (entry.fill_release) fields.release_pointer = pp_held.pop_front();
          if (entry.fill_descriptor) fields.descriptor = new_descriptor(fields.queue);
          pp_enq_data = fields;
          pp_enq_valid = 1'b1;
          enq_has_pointer = needed > 0;
          enq_pointers = needed;
        end
      end else if (enq_mode != ENQ_OFF && pp_held.size() > 0) begin
        q = pick_enqueue_queue();
        if (q >= 0) begin
          logic [19:0] pointer;
          logic [19:0] released = '0;
          bit with_release = 1'b0;
          // side effects stay out of the two arms, which Verilator may merge into one expression
          pointer = pp_held.pop_front();
          if (release_percent > 0 && pp_held.size() > hold_limit / 2 && ($urandom() % 100) < release_percent) with_release = 1'b1;
          if (with_release) released = pp_held.pop_front();
          pp_enq_data = make_command(q, OPCODE_APPEND, with_release, released, pointer, new_descriptor(q));
          pp_enq_valid = 1'b1;
          enq_has_pointer = 1'b1;
          enq_pointers = 1 + int'(with_release);
        end
      end
    end

    // dequeue requests
    if (!pp_dreq_valid) begin
      if (sched_script.size() > 0) begin
        pp_dreq_queue = sched_script.pop_front();
        pp_dreq_valid = 1'b1;
      end else if (deq_mode != DEQ_OFF) begin
        q = pick_dequeue_queue();
        if (q >= 0) begin
          pp_dreq_queue = q[7:0];
          pp_dreq_valid = 1'b1;
        end
      end
    end

    pp_dret_ready = dret_ready_percent >= 100 || ($urandom() % 100) < dret_ready_percent;
  endtask

  // waits

  task automatic wait_lclk(int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_script(int limit);
    int waited = 0;
    while (pp_script.size() > 0 || pp_enq_valid || sched_script.size() > 0 || pp_dreq_valid) begin
      if (waited++ > limit) bench_fail("enqueue or dequeue script did not complete");
      @(posedge lclk);
    end
  endtask

  task automatic quiesce(int limit = 40000);
    int waited = 0;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    while (pp_script.size() > 0 || pp_enq_valid || sched_script.size() > 0 || pp_dreq_valid || !scoreboard.idle()) begin
      if (waited++ > limit)
        bench_fail($sformatf("traffic did not drain: %0d requests and %0d configuration commands outstanding",
                             scoreboard.outstanding.size(), scoreboard.config_pending.size()));
      @(posedge lclk);
    end
  endtask

  task automatic wait_core_ready(int limit = 400);
    int waited = 0;
    while (!core_ready_seen) begin
      if (waited++ > limit) bench_fail("pp_core_ready did not rise");
      @(posedge lclk);
    end
  endtask

  // configuration access on the enqueue port, answered on the return port

  task automatic register_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    logic [19:0] tag = new_tag();
    int waited = 0;
    push_raw(make_config(write, address[11:0], data, tag));
    while (!scoreboard.config_result.exists(tag)) begin
      if (waited++ > 4000) bench_fail($sformatf("no response to the configuration %s of address %h", write ? "write" : "read", address));
      @(posedge lclk);
    end
    value = scoreboard.config_result[tag];
    scoreboard.config_result.delete(tag);
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) bench_fail($sformatf("%s: register %h reads %0d, expected %0d", what, address, value, expected));
  endtask

  // pointer conservation, with every port idle for 64 mclk cycles

  task automatic conservation(input string where);
    grant_policy_e saved = grant_policy;
    logic [31:0] free_count;
    logic [31:0] next_unused;
    string summary;
    quiesce();
    grant_policy = GRANT_NONE;
    wait_lclk(2);
    wait_mclk(64);
    read_register(REG_FREE_COUNT, free_count);
    read_register(REG_NEXT_UNUSED, next_unused);
    begin
      int pending_pointers = 0;
      if (pp_enq_valid && enq_has_pointer) pending_pointers = enq_pointers;
      if (scoreboard.state_count[POINTER_HELD] != pp_held.size() + pending_pointers)
        bench_fail($sformatf("testbench holds %0d pointers, the model %0d", pp_held.size() + pending_pointers,
                             scoreboard.state_count[POINTER_HELD]));
    end
    bench_check(scoreboard.check_conservation(free_count, next_unused, summary));
    bench_note($sformatf("conservation %s: %s, NEXT_UNUSED %0d", where, summary, next_unused));
    grant_policy = saved;
  endtask

  task automatic drain(input int limit = 60000);
    int waited = 0;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_DRAIN;
    while (total_length() > 0 || !scoreboard.idle() || pp_dreq_valid || sched_script.size() > 0) begin
      if (waited++ > limit) bench_fail($sformatf("drain did not complete, %0d elements left", total_length()));
      @(posedge lclk);
    end
    deq_mode = DEQ_OFF;
  endtask

  // Resume is the first transfer of the work that waited. After a reset release that is the first grant
  // offered and the first command and request accepted, so the agents have a register read and a request
  // waiting and pp_grant_ready is high. After an mclk restart it is the first QDR command, with QDR work
  // waiting, and after an lclk restart the first transfer at the lclk ports. A port that was ready
  // throughout does not count. Misses are judged at the end of the run, so the run's other checks still
  // act.

  typedef enum int {RESUME_RESET, RESUME_QDR, RESUME_LCLK, RESUME_CELL} resume_work_e;

  function automatic real mclk_cycles_since(realtime event_time, realtime found);
    return (found - event_time) / mclk_period;
  endfunction

  task automatic measure_resume(input realtime event_time, input resume_work_e work, input string what);
    realtime grant = 0;
    realtime command = 0;
    realtime request = 0;
    realtime found = 0;
    string detail = "";
    int cycles;
    int waited = 0;
    if (work == RESUME_RESET && (grant_policy != GRANT_ALWAYS || pp_held.size() >= hold_limit))
      bench_fail($sformatf("%s: pp_grant_ready low at the release", what));
    while (found == 0) begin
      case (work)
        RESUME_RESET: begin
          if (grant == 0 && last_grant_offer > event_time) grant = last_grant_offer;
          if (command == 0 && last_command_take > event_time) command = last_command_take;
          if (request == 0 && last_request_take > event_time) request = last_request_take;
          if (grant > 0 && command > 0 && request > 0) begin
            found = grant > command ? grant : command;
            if (request > found) found = request;
            detail = $sformatf(" (grant %0.1f, command %0.1f, request %0.1f)", mclk_cycles_since(event_time, grant),
                               mclk_cycles_since(event_time, command), mclk_cycles_since(event_time, request));
          end
        end
        RESUME_QDR: if (u_qdr.last_command_time > event_time) found = u_qdr.last_command_time;
        RESUME_LCLK: if (last_lclk_transfer > event_time) found = last_lclk_transfer;
        RESUME_CELL: if (u_cell.last_transfer_time > event_time) found = u_cell.last_transfer_time;
      endcase
      if (found == 0) begin
        if (waited++ > 20000) bench_fail($sformatf("no transfer after %s", what));
        #1;
      end
    end
    cycles = int'($ceil(mclk_cycles_since(event_time, found)));
    resume_cases++;
    if (cycles > resume_worst) resume_worst = cycles;
    bench_note($sformatf("%s: resumed after %0d mclk cycles%s", what, cycles, detail));
    if (cycles > RESUME_LIMIT_MCLK) resume_misses.push_back($sformatf("%s after %0d", what, cycles));
  endtask

  task automatic judge_resume();
    if (resume_misses.size() > 0)
      bench_fail($sformatf("traffic resumed after more than %0d mclk cycles in %0d of %0d cases, worst %0d, first %s",
                           RESUME_LIMIT_MCLK, resume_misses.size(), resume_cases, resume_worst, resume_misses[0]));
  endtask

  // reset and clock-stop sequences

  task automatic power_on();
    mrst_n = 1'b0;
    lrst_n = 1'b0;
    xrst_n = 1'b0;
    wait_lclk(8);
    checks_on = 1'b1;
    u_qdr.checking = 1'b1;
    u_cell.checking = 1'b1;
    #($urandom_range(0, 100) / 10.0);
    xrst_n = 1'b1;
    #($urandom_range(0, 100) / 10.0);
    lrst_n = 1'b1;
    #($urandom_range(0, 100) / 10.0);
    mrst_n = 1'b1;
    u_cell.driving = 1'b1;
    wait_core_ready();
  endtask

  // the reset synchronizers are bypassed in test mode, so the resets are released away from the rising edge
  task automatic power_on_test_mode();
    test_mode = 1'b1;
    scan_en = 1'b0;
    mrst_n = 1'b0;
    lrst_n = 1'b0;
    xrst_n = 1'b0;
    wait_lclk(8);
    checks_on = 1'b1;
    u_qdr.checking = 1'b1;
    u_cell.checking = 1'b1;
    @(negedge tclk);
    xrst_n = 1'b1;
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    repeat (4) @(negedge tclk);
    u_cell.driving = 1'b1;
    wait_core_ready();
  endtask

  task automatic mclk_reset_assert();
    @(posedge mclk);
    #($urandom_range(10, 40) / 10.0);
    mrst_n = 1'b0;
    mrst_assert_lcycle = lcycle;
    core_fall_expected = 1'b1;
  endtask

  task automatic mclk_reset_release();
    #($urandom_range(0, 110) / 10.0);
    mrst_n = 1'b1;
  endtask

  task automatic mclk_reset_pulse(input int cycles);
    mclk_reset_assert();
    wait_mclk(cycles);
    mclk_reset_release();
  endtask

  task automatic lclk_reset_pulse(input int cycles);
    int waited = 0;
    lrst_request = cycles;
    while (lrst_request != 0 || !lrst_n) begin
      if (waited++ > cycles + 100) bench_fail("lrst_n pulse did not complete");
      @(posedge lclk);
    end
  endtask

  // a cell in every cycle around the release, so the first cycle out of reset carries one
  task automatic xclk_reset_pulse(input int cycles);
    int percent = u_cell.valid_percent;
    @(posedge xclk);
    #($urandom_range(10, 30) / 10.0);
    xrst_n = 1'b0;
    u_cell.valid_percent = 100;
    repeat (cycles) @(posedge xclk);
    #($urandom_range(0, 90) / 10.0);
    xrst_n = 1'b1;
    xrst_release_time = $realtime;
    u_cell.driving = 1'b1;
    repeat (8) @(posedge xclk);
    u_cell.valid_percent = percent;
  endtask

  task automatic wait_ack(input bit level, input int limit, input string what);
    int waited = 0;
    while (u_qdr.ack_state != level) begin
      if (waited++ > limit) bench_fail($sformatf("qdr_cal_ack not %0d %s", level, what));
      @(posedge mclk);
    end
  endtask

  // recalibration: request, wait for the acknowledge, stop mclk, restart it and withdraw the request
  task automatic recalibrate(input realtime stopped, input bit measure);
    u_qdr.calibration_request = 1'b1;
    wait_ack(1'b1, 400, "after qdr_cal_req");
    if (stopped > 0) begin
      @(posedge mclk);
      #1;
      mclk_run = 1'b0;
      #(stopped);
      mclk_run = 1'b1;
    end
    wait_mclk(4);
    u_qdr.calibration_request = 1'b0;
    wait_ack(1'b0, 8, "after qdr_cal_req fell");
    if (measure) measure_resume(u_qdr.request_fall_time, RESUME_QDR, "mclk restart");
  endtask

  task automatic stop_lclk(input realtime stopped, input bit measure);
    realtime restart;
    @(posedge lclk);
    #2;
    lclk_run = 1'b0;
    #(stopped);
    lclk_run = 1'b1;
    @(posedge lclk);
    restart = $realtime - 0.001;
    if (measure) measure_resume(restart, RESUME_LCLK, "lclk restart");
  endtask

  // traffic set-ups

  task automatic traffic_uniform(input int releases = 0);
    enq_queues.delete();
    deq_queues.delete();
    for (int q = 0; q < ALL_QUEUES; q++) begin
      enq_queues.push_back(q);
      deq_queues.push_back(q);
    end
    grant_policy = GRANT_ALWAYS;
    release_percent = releases;
    deq_floor = 0;
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_AVAILABLE;
  endtask

  // full load with a standing backlog, so that QDR reads and writes run all the time
  task automatic traffic_loaded(input int releases = 0);
    int offset = $urandom() % 8;
    enq_queues.delete();
    for (int q = offset; q < ALL_QUEUES; q += 8) enq_queues.push_back(q);
    deq_queues = enq_queues;
    grant_policy = GRANT_ALWAYS;
    release_percent = releases;
    deq_floor = 8;
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_AVAILABLE;
  endtask

  task automatic traffic_queues(input int queues [$]);
    enq_queues = queues;
    deq_queues = queues;
    deq_floor = 0;
    grant_policy = GRANT_ALWAYS;
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_AVAILABLE;
  endtask

  task automatic wait_fill(input int limit);
    int waited = 0;
    while (pick_enqueue_queue() >= 0) begin
      if (waited++ > limit) bench_fail("backlog fill did not complete");
      @(posedge lclk);
    end
  endtask

  task automatic append_burst(input int queue, input int count, input int limit = 20000);
    for (int i = 0; i < count; i++) push_append(queue);
    wait_script(limit);
  endtask

  // one request, returned before the next
  task automatic request_and_wait(input int queue, input int limit = 2000);
    longint returned = count_element + count_empty;
    int waited = 0;
    sched_script.push_back(queue);
    while (count_element + count_empty == returned) begin
      if (waited++ > limit) bench_fail($sformatf("no return for a request to queue %0d", queue));
      @(posedge lclk);
    end
  endtask

  // workload

  real enqueue_rate_low = 2.0;
  real dequeue_rate_low = 2.0;

  task automatic measure_window(input string mix, input int window, input bit in_lowest);
    longint appends = count_append;
    longint elements = count_element;
    longint no_grant = stall_no_grant;
    longint enqueue_ready = stall_enqueue_ready;
    longint no_candidate = stall_no_candidate;
    longint request_ready = stall_request_ready;
    longint grant_valid = stall_grant_valid;
    real enqueue_rate;
    real dequeue_rate;
    wait_lclk(window);
    bench_note($sformatf("mix %s: cycles without a command %0d, pp_enq_ready low %0d, without a request %0d, pp_dreq_ready low %0d, pp_grant_valid low %0d",
                         mix, stall_no_grant - no_grant, stall_enqueue_ready - enqueue_ready, stall_no_candidate - no_candidate,
                         stall_request_ready - request_ready, stall_grant_valid - grant_valid));
    enqueue_rate = real'(count_append - appends) / window;
    dequeue_rate = real'(count_element - elements) / window;
    $display("FIGURE dequeue_rate_%s %0.4f", mix, dequeue_rate);
    bench_note($sformatf("mix %s: enqueue rate %0.4f, dequeue rate %0.4f per lclk cycle over %0d cycles", mix,
                         enqueue_rate, dequeue_rate, window));
    if (enqueue_rate < enqueue_rate_low) enqueue_rate_low = enqueue_rate;
    if (in_lowest && dequeue_rate < dequeue_rate_low) dequeue_rate_low = dequeue_rate;
  endtask

  // A few queues from at least two groups of 16 are requested once a pass, while the appends go to
  // the same queues at the full rate. Six is the smallest spread for which the interface promises the
  // full rate. The appends pick their queue at random, so a backlog wanders by about 10 over the mix,
  // and the top-up to 96 keeps every one above 64.
  task automatic backlogged_mix(input string mix, input int count, input int warm);
    int chosen [$];
    int shortest = 4095;
    string names = "";
    bit spread = 1'b0;
    while (!spread) begin
      chosen.delete();
      while (chosen.size() < count) begin
        int q = $urandom() % ALL_QUEUES;
        if (!(q inside {chosen})) chosen.push_back(q);
      end
      foreach (chosen[i]) if (chosen[i] / 16 != chosen[0] / 16) spread = 1'b1;
    end
    deq_mode = DEQ_OFF;
    enq_queues = chosen;
    fill_target = 96;
    fill_next = 0;
    enq_mode = ENQ_FILL;
    wait_fill(2000);
    traffic_queues(chosen);
    deq_pass.delete();
    deq_mode = DEQ_PASSES;
    wait_lclk(warm);
    fork
      measure_window(mix, 600, 1'b1);
      repeat (600) begin
        @(posedge lclk);
        foreach (chosen[i]) if (scoreboard.length(chosen[i]) < shortest) shortest = scoreboard.length(chosen[i]);
      end
    join
    foreach (chosen[i]) names = {names, $sformatf(" %0d", chosen[i])};
    bench_note($sformatf("mix %s: queues%s, shortest backlog %0d", mix, names, shortest));
  endtask

  // Each queue is filled to a backlog of 128, which carries, and requested down to 63, which borrows.
  // No append reaches it again, so a fold slot folds the borrow, and the pops that leave fewer than 64
  // elements have their length field checked exactly. The queues are filled one at a time, one of each
  // group in turn, while the filled ones are requested.
  task automatic carry_and_borrow();
    int order [$];
    int peak [ALL_QUEUES];
    int next = 0;
    int waited = 0;
    int passed = 0;
    string missed = "";
    longint start = lcycle;
    longint no_candidate = stall_no_candidate;
    longint request_ready = stall_request_ready;
    longint no_grant = stall_no_grant;

    for (int k = 0; k < ALL_QUEUES; k++) order.push_back((k % 16) * 16 + k / 16);
    grant_policy = GRANT_ALWAYS;
    fill_target = 5 + 128;
    fill_next = 0;
    deq_floor = 63;
    enq_queues = '{order[next++]};
    deq_queues.delete();
    deq_pass.delete();
    enq_mode = ENQ_FILL;
    deq_mode = DEQ_PASSES;

    // fill one queue, request the filled ones
    while (enq_queues.size() > 0 || deq_queues.size() > 0) begin
      if (waited++ > 40000) bench_fail($sformatf("carry and borrow did not complete, %0d queues filled", next));
      if (enq_queues.size() > 0 && scoreboard.length(enq_queues[0]) >= fill_target) begin
        peak[enq_queues[0]] = scoreboard.length(enq_queues[0]);
        deq_queues.push_back(enq_queues[0]);
        enq_queues.delete();
        if (next < ALL_QUEUES) enq_queues.push_back(order[next++]);
      end
      for (int i = deq_queues.size() - 1; i >= 0; i--) begin
        if (scoreboard.available(deq_queues[i]) <= deq_floor) deq_queues.delete(i);
      end
      @(posedge lclk);
    end
    bench_note($sformatf("carry and borrow: cycles without a command %0d, without a request %0d, pp_dreq_ready low %0d",
                         stall_no_grant - no_grant, stall_no_candidate - no_candidate, stall_request_ready - request_ready));
    quiesce();
    deq_floor = 0;

    // A length of 133 holds a backlog of at least 128, as a full head cache and its parked fetch hold at most five.
    // A length of 63 holds a backlog below 64.
    for (int q = 0; q < ALL_QUEUES; q++) begin
      if (peak[q] >= 5 + 128 && scoreboard.length(q) <= 63) passed++;
      else missed = {missed, $sformatf(" %0d (%0d to %0d)", q, peak[q], scoreboard.length(q))};
    end
    bench_note($sformatf("%0d of %0d queues carried past a backlog of 128 and borrowed below 64 in %0d lclk cycles",
                         passed, ALL_QUEUES, lcycle - start));
    if (passed != ALL_QUEUES) bench_fail($sformatf("queues without a carry and a borrow:%s", missed));

    // the last borrows take a fold slot each, one in 16 mclk cycles
    wait_mclk(16 * 16 + 32);
    conservation("after every queue carried and borrowed");
  endtask

  // Appends and requests to uniformly random queues in every cycle, empty ones included, so the
  // requests to empty queues return status 3 and the backlogs in QDR stand. Every third queue is
  // emptied first, because an append to a queue with no backlog in QDR hands its pointer over to the
  // head state, which the fetch returns of the backlogged queues keep busy. Every window is measured
  // before any is judged.
  localparam int UNIFORM_WARM = 3000;
  localparam int UNIFORM_WINDOW = 20000;
  localparam int UNIFORM_WINDOWS = 2;
  localparam real UNIFORM_ENQUEUE_RATE = 0.999;

  task automatic uniform_backlog();
    real lowest = 2.0;
    string rates = "";
    string missed = "";
    int longest = 0;
    int emptied = 0;
    int backlogged = 0;

    // every third queue emptied, one request each a round
    for (int q = 0; q < ALL_QUEUES; q += 3) if (scoreboard.length(q) > longest) longest = scoreboard.length(q);
    for (int i = 0; i < longest; i++)
      for (int q = 0; q < ALL_QUEUES; q += 3) if (scoreboard.length(q) > i) sched_script.push_back(q);
    wait_script(20000);
    quiesce();
    for (int q = 0; q < ALL_QUEUES; q++) begin
      if (scoreboard.length(q) == 0) emptied++;
      if (scoreboard.length(q) > 8) backlogged++;
    end

    traffic_uniform();
    deq_mode = DEQ_ANY;
    wait_lclk(UNIFORM_WARM);
    for (int window = 0; window < UNIFORM_WINDOWS; window++) begin
      longint appends = count_append;
      longint enqueue_ready = stall_enqueue_ready;
      longint no_grant = stall_no_grant;
      real rate;
      wait_lclk(UNIFORM_WINDOW);
      rate = real'(count_append - appends) / UNIFORM_WINDOW;
      rates = {rates, $sformatf(" %0.4f", rate)};
      if (rate < lowest) lowest = rate;
      if (rate < UNIFORM_ENQUEUE_RATE) missed = {missed, $sformatf(" %0d (%0.4f)", window, rate)};
      bench_note($sformatf("uniform over backlogs, window %0d: enqueue rate %0.4f, pp_enq_ready low %0d, cycles without a command %0d",
                           window, rate, stall_enqueue_ready - enqueue_ready, stall_no_grant - no_grant));
    end
    longest = 0;
    for (int q = 0; q < ALL_QUEUES; q++) if (scoreboard.length(q) > longest) longest = scoreboard.length(q);
    $display("FIGURE enqueue_rate_uniform_backlog %0.4f", lowest);
    bench_note($sformatf("uniform over backlogs: %0d queues empty and %0d above 8 elements at the start, the longest %0d at the end, enqueue rates%s",
                         emptied, backlogged, longest, rates));
    quiesce();
    if (missed != "")
      bench_fail($sformatf("uniform appends and requests over standing backlogs: enqueue rate below %0.3f in windows%s of %0d lclk cycles",
                           UNIFORM_ENQUEUE_RATE, missed, UNIFORM_WINDOW));
    conservation("after uniform traffic over the backlogs");
  endtask

  task automatic test_workload();
    int hot [$];
    int backlog [$];
    int balanced;
    int backlogged;
    int window = 1000;
    int short_window = 500;
    int warm = 200;
    hold_limit = 24;

    // The uniform and balanced mixes run at the full rate, which 500 cycles show as well as more.
    // hot8 sets the dequeue figure and keeps the long window, as does backlog64.
    traffic_uniform();
    wait_lclk(warm);
    measure_window("uniform", short_window, 1'b1);

    while (hot.size() < 8) begin
      int q = $urandom() % ALL_QUEUES;
      if (!(q inside {hot})) hot.push_back(q);
    end
    traffic_queues(hot);
    wait_lclk(warm);
    measure_window("hot8", window, 1'b1);

    // the balanced queue starts empty, so its appends meet the requests in the head cache
    balanced = $urandom() % ALL_QUEUES;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    wait_script(100);
    for (int i = scoreboard.length(balanced) - scoreboard.pending(balanced); i > 0; i--) sched_script.push_back(balanced);
    quiesce();
    enq_queues = '{balanced};
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_FIXED;
    deq_fixed_queue = balanced;
    wait_lclk(warm);
    measure_window("balanced", short_window, 1'b1);

    // One backlogged queue is requested in every cycle while the backlog fill of the next mix appends
    // to all the others at the full rate, so the fill is that mix's enqueue traffic.
    backlogged = $urandom() % ALL_QUEUES;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    wait_script(100);
    append_burst(backlogged, 200);
    backlog.delete();
    for (int q = 0; q < ALL_QUEUES; q++) backlog.push_back(q);
    enq_queues.delete();
    for (int q = 0; q < ALL_QUEUES; q++) if (q != backlogged) enq_queues.push_back(q);
    fill_target = 68;
    fill_next = 0;
    enq_mode = ENQ_FILL;
    deq_mode = DEQ_FIXED;
    deq_fixed_queue = backlogged;
    wait_lclk(warm);
    measure_window("one_backlogged", 600, 1'b0);

    // Every queue at a backlog of 64, with the requests spread as the full-rate case of the interface
    // has them: each queue once a pass.
    deq_mode = DEQ_OFF;
    enq_queues = backlog;
    wait_fill(30000);
    traffic_queues(backlog);
    deq_pass.delete();
    deq_mode = DEQ_PASSES;
    wait_lclk(warm);
    measure_window("backlog64", window, 1'b1);

    backlogged_mix("six", 6, warm);
    backlogged_mix("eight", 8, warm);
    backlogged_mix("sixteen", 16, warm);

    quiesce();
    $display("FIGURE enqueue_rate %0.4f", enqueue_rate_low);
    $display("FIGURE dequeue_rate %0.4f", dequeue_rate_low);
    conservation("after the workload");

    carry_and_borrow();

    // A full drain would take as long as the fill. Every queue instead gets a burst of requests,
    // whose pops meet the refill that the first one started, and a sample is then emptied in turn.
    // The packet processor returns each grant it takes in a release-only command meanwhile, so the
    // frees outrun the free-pointer manager and its stall ends read chains.
    begin
      int burst = 3;
      for (int q = 0; q < ALL_QUEUES; q++) begin
        for (int i = 0; i < burst && i < scoreboard.length(q); i++) sched_script.push_back(q);
        while (sched_script.size() > burst) begin
          if (pp_script.size() == 0 && pp_held.size() > 0) push_release(q, OPCODE_RELEASE, 1'b0);
          @(posedge lclk);
        end
      end
    end

    // Those bursts leave most head caches below four, with the read chain that the first pop started
    // ended by the stall, so the rest falls to the round robin. Once it has topped every queue up,
    // which shows as 32 mclk cycles without a QDR read, four requests in a row to each queue return
    // within the cached latency. Two idle cycles after each queue keep the requests from waiting
    // behind the previous queue's.
    wait_script(100);
    quiesce();
    begin
      longint reads = u_qdr.reads_issued;
      int quiet = 0;
      int waited = 0;
      while (quiet < 32 && waited < 1000) begin
        @(posedge mclk);
        waited++;
        quiet = u_qdr.reads_issued == reads ? quiet + 1 : 0;
        reads = u_qdr.reads_issued;
      end
      bench_note($sformatf("head caches refilled after %0d mclk cycles", waited));
    end
    latency_worst = 0;
    for (int q = 0; q < ALL_QUEUES; q++) begin
      repeat (4) sched_script.push_back(q);
      wait_script(100);
      wait_lclk(2);
    end
    quiesce();
    bench_note($sformatf("four requests in a row to every queue after the refill: longest return %0d lclk cycles (queue %0d)",
                         latency_worst, latency_worst_queue));
    if (latency_worst > 14)
      bench_fail($sformatf("a request to queue %0d took %0d lclk cycles with its head cache refilled", latency_worst_queue,
                           latency_worst));

    // Dequeues only, spread over every queue, with no grant taken: the freed pointers fill the grant
    // fifo and the ring, and once the ring holds more than 448 every free is spilled to the stacks.
    // The window follows 600 cycles, which take the ring past that level.
    begin
      longint elements;
      longint request_ready;
      real rate;
      grant_policy = GRANT_NONE;
      enq_mode = ENQ_OFF;
      deq_queues = backlog;
      deq_floor = 8;
      deq_pass.delete();
      deq_mode = DEQ_PASSES;
      wait_lclk(600);
      elements = count_element;
      request_ready = stall_request_ready;
      wait_lclk(600);
      rate = real'(count_element - elements) / 600.0;
      $display("FIGURE dequeue_rate_dequeue_only %0.4f", rate);
      bench_note($sformatf("dequeues only with the ring spilling: dequeue rate %0.4f per lclk cycle over 600 cycles, pp_dreq_ready low %0d",
                           rate, stall_request_ready - request_ready));
      quiesce();
      grant_policy = GRANT_ALWAYS;
    end

    begin
      int sample [$];
      int left = 0;
      for (int k = 1; k <= 8; k++) begin
        sample.push_back(backlog[(k * 23 + backlogged) % backlog.size()]);
        if (scoreboard.length(sample[$]) > left) left = scoreboard.length(sample[$]);
      end
      for (int i = 0; i < left; i++) begin
        foreach (sample[k]) if (scoreboard.length(sample[k]) > i) sched_script.push_back(sample[k]);
      end
    end
    wait_script(20000);
    quiesce();
    conservation("after a sample of queues was emptied");

    uniform_backlog();
  endtask

  // latency with the head cached and nothing else waiting

  task automatic test_latency();
    int queues [$];
    measure_latency = 1'b0;
    for (int i = 0; i < 24; i++) queues.push_back((i * 37 + 5) % ALL_QUEUES);
    foreach (queues[i]) append_burst(queues[i], 3);
    wait_lclk(40);
    latency_worst = 0;
    empty_latency_worst = 0;
    measure_latency = 1'b1;
    foreach (queues[i]) begin
      request_and_wait(queues[i]);
      wait_lclk(20 + $urandom() % 7);
    end
    request_and_wait((queues[0] + 1) % ALL_QUEUES);
    wait_lclk(20);
    measure_latency = 1'b0;
    $display("FIGURE dequeue_latency_lclk %0d", latency_worst);
    bench_note($sformatf("longest empty return %0d lclk cycles", empty_latency_worst));
    foreach (queues[i]) begin
      request_and_wait(queues[i]);
      request_and_wait(queues[i]);
    end
    conservation("after the latency cases");
  endtask

  // stop and restart under full load

  // After an idle spell every backlogged queue holds four cached elements, so four requests in a
  // row each return within the cached latency. A recalibration under load cuts off the refills in
  // flight, and the prefetcher must top those head caches up after the restart, also while a
  // quarter of the queues sit with two cached elements and nothing behind them.
  task automatic refill_after_stop();
    int queues [$];
    int probed = 0;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    wait_script(100);
    quiesce();
    for (int q = 0; q < ALL_QUEUES; q += 16) queues.push_back(q);
    foreach (queues[i]) repeat (12) push_append(queues[i]);
    for (int q = 3; q < ALL_QUEUES; q += 4) begin
      if (scoreboard.length(q) == 0) repeat (2) push_append(q);
    end
    wait_script(1000);
    traffic_queues(queues);
    deq_floor = 4;
    wait_lclk(200);
    u_qdr.calibration_request = 1'b1;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    recalibrate(0, 1'b0);
    wait_script(100);
    quiesce();
    wait_lclk(100);
    latency_worst = 0;
    foreach (queues[i]) begin
      if (scoreboard.available(queues[i]) < 8) continue;
      repeat (4) sched_script.push_back(queues[i]);
      wait_script(100);
      quiesce();
      probed++;
    end
    bench_note($sformatf("four requests in a row to %0d queues after a stop: longest return %0d lclk cycles", probed,
                         latency_worst));
    if (probed == 0) bench_fail("no backlogged queue to probe after the stop");
    if (latency_worst > 14)
      bench_fail($sformatf("a request to a backlogged queue took %0d lclk cycles after the stop", latency_worst));
  endtask

  // One domain reset alone for hold cycles of its clock, after the traffic drains or in mid-traffic, with a
  // register read and a request presented from the reset on. Before a drained lrst_n the packet processor
  // returns its grants, as in an orderly shutdown.
  task automatic reset_and_resume(input bit lclk_domain, input int hold, input bit drained);
    string what;
    logic [19:0] tag;
    realtime released;
    if (lclk_domain) what = $sformatf("lrst_n release after %0d lclk cycles", hold);
    else what = $sformatf("mrst_n release after %0d mclk cycles", hold);
    if (drained) what = {what, ", drained"};
    else what = {what, " in mid-traffic"};
    traffic_loaded(5);
    deq_floor = 0;
    wait_lclk(100);
    if (drained) begin
      quiesce();
      if (lclk_domain) begin
        grant_policy = GRANT_NONE;
        wait_lclk(2);
        repeat (pp_held.size()) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
        wait_script(200);
      end
      wait_lclk(16);
    end
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    if (lclk_domain) begin
      lrst_request = hold;
      grant_policy = GRANT_ALWAYS;
      queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
      while (lrst_request != 0 || !lrst_n) @(posedge lclk);
      released = lrst_release_time;
    end else begin
      mclk_reset_assert();
      fork
        begin
          wait_mclk(hold);
          mclk_reset_release();
          released = $realtime;
        end
        begin
          wait_core_fall();
          queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
        end
      join
    end
    measure_resume(released, RESUME_RESET, what);
    wait_response(tag);
  endtask

  // Both resets at once, as at power-up. lrst_n is held until the release, which comes at an lclk falling
  // edge with mrst_n in the same time step.
  int together_holds [3] = '{1, 6, 12};

  task automatic both_resets_and_resume(input int hold);
    logic [19:0] tag;
    int waited = 0;
    traffic_loaded(5);
    wait_lclk(150);
    quiesce();
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    mclk_reset_assert();
    lrst_request = 1000;
    grant_policy = GRANT_ALWAYS;
    wait_lclk(1);
    while (mrst_event || lrst_request != 0) begin
      if (waited++ > 10) bench_fail("mrst_n not seen with lrst_n");
      @(posedge lclk);
    end
    queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
    wait_mclk(hold);
    lrst_release_cycle = lcycle;
    @(posedge lrst_n);
    mrst_n = 1'b1;
    measure_resume(lrst_release_time, RESUME_RESET, $sformatf("mrst_n and lrst_n released together after %0d mclk cycles", hold));
    wait_response(tag);
  endtask

  // An lrst_n raised as soon as the last handshake completes adds its epoch's unread rows to a walk that
  // still runs. At these spacings the second flush finds 13 rows unread and the third comes before the lclk
  // side reopens, so the walk skips three rows between the two epochs' rows. No grant is taken, so the
  // conservation check is exact. The grant path first holds only released pointers, because the model expects
  // never-used pointers in order with one jump at each lrst_n, and repeated walks reorder them. The releases
  // are also the newest commands at the first lrst_n, which settles them through DISCARDED_COMMANDS, so no
  // earlier append stays uncertain.
  task automatic lrst_during_walk();
    logic [31:0] discarded_commands;
    bench_note("lrst_n pulses while the recovery walk runs");
    repeat (2) begin
      grant_policy = GRANT_ALWAYS;
      wait_lclk(60);
      grant_policy = GRANT_NONE;
      wait_lclk(2);
      repeat (pp_held.size()) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
      wait_script(200);
    end
    write_register(REG_DISCARDED_COMMANDS, 0);
    wait_lclk(20);
    lclk_reset_pulse(1);
    wait_core_ready();
    read_register(REG_DISCARDED_COMMANDS, discarded_commands);
    scoreboard.resolve_discarded(discarded_commands);
    for (int first = 15; first <= 16; first++) begin
      for (int second = 6; second <= 11; second++) begin
        wait_lclk(30);
        lclk_reset_pulse(1);
        wait_lclk(first);
        lclk_reset_pulse(1);
        wait_lclk(second);
        lclk_reset_pulse(1);
        wait_core_ready();
      end
    end
    conservation("after lrst_n pulses during recovery walks");
  endtask

  task automatic test_stop_restart();
    hold_limit = 24;
    bench_note("head caches refilled after a recalibration during refills");
    refill_after_stop();

    traffic_loaded(5);
    wait_lclk(500);

    bench_note("mclk stopped through recalibration for 2000 lclk cycles");
    recalibrate(2000 * LCLK_PERIOD, 1'b1);
    wait_lclk(150);

    bench_note("lclk stopped for 2000 mclk cycles");
    stop_lclk(2000 * mclk_period, 1'b1);
    wait_lclk(250);

    bench_note("each domain reset alone after the traffic drains, held 1 to 12 cycles of its clock");
    for (int hold = 1; hold <= 12; hold++) begin
      reset_and_resume(1'b0, hold, 1'b1);
      reset_and_resume(1'b1, hold, 1'b1);
    end

    bench_note("mrst_n and lrst_n released together after the traffic drains");
    foreach (together_holds[i]) both_resets_and_resume(together_holds[i]);
    traffic_loaded(5);
    wait_lclk(250);

    bench_note("xrst_n after the cell bus drains");
    u_cell.driving = 1'b0;
    repeat (4) @(posedge xclk);
    xclk_reset_pulse(5);
    measure_resume(xrst_release_time, RESUME_CELL, "xrst_n release");
    wait_lclk(100);

    quiesce();
    $display("FIGURE restart_resume_mclk %0d", resume_worst);
    conservation("after stop and restart");
    drain();
    conservation("after the drain");
    lrst_during_walk();
    judge_resume();
  endtask

  // resets of one domain in mid-traffic, with an access in the first cycle after each

  // commands presented while the ports are closed, so each is taken in the first ready cycle
  task automatic queue_first_accesses(input int queue, input bit with_append, output logic [19:0] tag);
    tag = new_tag();
    if (with_append) push_append(queue ^ 1);
    push_raw(make_config(1'b0, REG_IDENT, '0, tag));
    sched_script.push_back(queue);
  endtask

  task automatic wait_response(input logic [19:0] tag);
    int waited = 0;
    while (!scoreboard.config_result.exists(tag)) begin
      if (waited++ > 3000) bench_fail("no response to the first command after a reset");
      @(posedge lclk);
    end
    scoreboard.config_result.delete(tag);
  endtask

  task automatic wait_core_fall();
    int waited = 0;
    while (core_ready_seen) begin
      if (waited++ > 10) bench_fail("pp_core_ready did not fall after mrst_n");
      @(posedge lclk);
    end
  endtask

  // counters of an lclk reset, read and cleared
  task automatic reset_counters(input string where);
    logic [31:0] commands;
    logic [31:0] returns;
    logic [31:0] grants;
    read_register(REG_DISCARDED_COMMANDS, commands);
    read_register(REG_DISCARDED_RETURNS, returns);
    read_register(REG_RECOVERED_GRANTS, grants);
    bench_note($sformatf("%s: DISCARDED_COMMANDS %0d, DISCARDED_RETURNS %0d, RECOVERED_GRANTS %0d", where, commands, returns, grants));
    if (commands > RESET_UNCERTAIN_COMMANDS || grants > GRANT_PATH_LIMIT + RESET_RECOVERED_FRESH)
      bench_fail($sformatf("%s: more commands discarded or grants recovered than the enqueue and grant paths hold", where));
    write_register(REG_DISCARDED_COMMANDS, 0);
    write_register(REG_DISCARDED_RETURNS, 0);
    write_register(REG_RECOVERED_GRANTS, 0);
  endtask

  task automatic test_reset_mid();
    realtime released;
    logic [19:0] tag;
    longint empty_before;
    longint elements_before;
    hold_limit = 24;

    bench_note("mrst_n in mid-traffic");
    traffic_loaded(5);
    wait_lclk(400);
    mclk_reset_assert();
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    wait_core_fall();
    empty_before = count_empty;
    elements_before = count_element;
    queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
    wait_mclk(6);
    mclk_reset_release();
    released = $realtime;
    measure_resume(released, RESUME_RESET, "mrst_n release after 6 mclk cycles in mid-traffic");
    wait_response(tag);
    quiesce();
    if (count_empty == empty_before || count_element != elements_before)
      bench_fail("a request after mrst_n found an element");
    conservation("after mrst_n in mid-traffic");

    bench_note("lrst_n in mid-traffic");
    traffic_loaded(5);
    wait_lclk(400);
    keep_grant_across_reset = 1'b1;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    lrst_request = 4;
    wait_lclk(2);
    queue_first_accesses($urandom() % ALL_QUEUES, 1'b1, tag);
    while (!lrst_n) @(posedge lclk);
    measure_resume(lrst_release_time, RESUME_RESET, "lrst_n release after 4 lclk cycles in mid-traffic");
    wait_response(tag);
    reset_counters("lrst_n in mid-traffic");
    traffic_loaded(5);
    wait_lclk(150);
    conservation("after lrst_n in mid-traffic");

    bench_note("xrst_n in mid-traffic");
    traffic_loaded(5);
    wait_lclk(300);
    xclk_reset_pulse(3);
    measure_resume(xrst_release_time, RESUME_CELL, "xrst_n release in mid-traffic");
    wait_lclk(150);

    bench_note("lrst_n while mclk is stopped");
    u_qdr.calibration_request = 1'b1;
    wait_ack(1'b1, 400, "before lrst_n");
    @(posedge mclk);
    #1;
    mclk_run = 1'b0;
    wait_lclk(30);
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    lrst_request = 3;
    wait_lclk(2);
    queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
    wait_lclk(40);
    if (pp_enq_ready || pp_dreq_ready) bench_fail("lclk ports ready before the stopped mclk side has flushed");
    mclk_run = 1'b1;
    wait_mclk(4);
    u_qdr.calibration_request = 1'b0;
    wait_ack(1'b0, 8, "after qdr_cal_req fell");
    measure_resume(u_qdr.request_fall_time, RESUME_RESET, "mclk restart after lrst_n");
    wait_response(tag);
    reset_counters("lrst_n with mclk stopped");
    traffic_loaded(5);
    wait_lclk(150);
    conservation("after lrst_n with mclk stopped");

    bench_note("mrst_n while lclk is stopped");
    traffic_loaded(5);
    wait_lclk(300);
    @(posedge lclk);
    #2;
    lclk_run = 1'b0;
    #(50 * mclk_period);
    mclk_reset_assert();
    wait_mclk(8);
    mclk_reset_release();
    wait_mclk(40);
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_OFF;
    lclk_run = 1'b1;
    // the transfers sampled before the stop are committed at the first edge, and mrst_n has cancelled them
    @(posedge lclk);
    released = $realtime;
    fork
      measure_resume(released, RESUME_RESET, "lclk restart after mrst_n");
    join_none
    wait_core_fall();
    queue_first_accesses($urandom() % ALL_QUEUES, 1'b0, tag);
    wait_core_ready();
    wait_response(tag);
    traffic_loaded(5);
    wait_lclk(150);
    quiesce();
    conservation("after mrst_n with lclk stopped");

    bench_note("each domain reset alone in mid-traffic, held 1 to 12 cycles of its clock");
    for (int hold = 1; hold <= 12; hold++) begin
      reset_and_resume(1'b0, hold, 1'b0);
      reset_and_resume(1'b1, hold, 1'b0);
    end
    quiesce();
    conservation("after resets of 1 to 12 cycles in mid-traffic");
    drain();
    conservation("after the drain");
    judge_resume();
  endtask

  // A register read every 100 lclk cycles, not waiting for its response, among appends and dequeues in
  // every cycle spread over all queues. The commands must be accepted at 0.99 a cycle or more, and each
  // response must leave within REGISTER_RESPONSE_LIMIT lclk cycles of its read's acceptance. A read waits
  // behind at most 15 commands in the enqueue FIFO, and its response behind the 8 requests of the dequeue
  // window, D1, D2 and the 16 returns of the return FIFO, which with the crossings comes to about 50 lclk
  // cycles. The limit of 200 leaves the block free in how it shares the return path, and no more.
  localparam int REGISTER_RESPONSE_LIMIT = 200;
  localparam int REGISTER_READS = 40;

  task automatic register_reads_under_load();
    logic [19:0] tags [$];
    longint offered [$];
    longint window;
    longint commands;
    longint back_pressure = stall_enqueue_ready;
    longint start;
    int worst = 0;
    int worst_tag = 0;
    int waited = 0;
    real rate;
    string ordering;

    bench_note("register reads every 100 lclk cycles among appends and dequeues in every cycle");
    keep_misses();
    traffic_uniform();
    deq_mode = DEQ_ANY;
    wait_lclk(200);
    commands = count_enqueue;
    back_pressure = stall_enqueue_ready;
    start = lcycle;
    for (int i = 0; i < REGISTER_READS; i++) begin
      logic [19:0] tag;
      tag = new_tag();
      push_raw(make_config(1'b0, REG_FREE_COUNT, '0, tag));
      tags.push_back(tag);
      offered.push_back(lcycle);
      wait_lclk(100);
    end
    window = lcycle - start;
    rate = real'(count_enqueue - commands) / window;
    enq_mode = ENQ_OFF;
    while (waited++ < REGISTER_RESPONSE_LIMIT) begin
      bit open = 1'b0;
      foreach (tags[i]) if (!config_answered.exists(tags[i])) open = 1'b1;
      if (!open) break;
      @(posedge lclk);
    end

    // a read not yet accepted counts from its offer, one not answered up to now
    foreach (tags[i]) begin
      longint accepted = config_accepted.exists(tags[i]) ? config_accepted[tags[i]] : offered[i];
      longint answered = config_answered.exists(tags[i]) ? config_answered[tags[i]] : lcycle;
      if (answered - accepted > worst) begin
        worst = answered - accepted;
        worst_tag = tags[i];
      end
    end
    bench_note($sformatf("register reads under load: commands accepted at %0.4f a cycle over %0d lclk cycles, pp_enq_ready low in %0d, longest response %0d lclk cycles",
                         rate, window, stall_enqueue_ready - back_pressure, worst));
    deq_mode = DEQ_OFF;
    quiesce();
    foreach (tags[i]) begin
      config_accepted.delete(tags[i]);
      config_answered.delete(tags[i]);
      scoreboard.config_result.delete(tags[i]);
    end
    ordering = take_misses("ordering under register reads");
    scoreboard.keep_misses = 1'b0;
    if (rate < 0.99)
      bench_fail($sformatf("register reads among full-rate traffic: commands accepted at %0.4f a cycle, below 0.99, longest response %0d lclk cycles",
                           rate, worst));
    if (worst > REGISTER_RESPONSE_LIMIT)
      bench_fail($sformatf("register reads among full-rate traffic: the response to tag %0d left %0d lclk cycles after the read, more than %0d",
                           worst_tag, worst, REGISTER_RESPONSE_LIMIT));
    if (ordering != "") bench_fail($sformatf("appends not seen by requests accepted 8 or more lclk cycles later, %s", ordering));
    drain();
    conservation("after register reads under load");
  endtask

  // registers, invalid commands, release packets and counters

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] free_before;
    logic [31:0] next_before;

    expect_register(REG_IDENT, IDENT_VALUE, "IDENT");
    write_register(REG_IDENT, 32'h1234_5678);
    expect_register(REG_IDENT, IDENT_VALUE, "IDENT after a write");
    expect_register(12'h00A, 0, "unlisted address");
    expect_register(12'h0FF, 0, "unlisted address");
    write_register(12'hFFF, 32'hDEAD_BEEF);
    expect_register(12'hFFF, 0, "unlisted address after a write");
    write_register(REG_FREE_COUNT, 32'h5);
    conservation("after register writes");

    bench_note("release packets");
    grant_policy = GRANT_ALWAYS;
    wait_lclk(20);
    push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
    push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
    push_release(17, OPCODE_RELEASE, 1'b0);
    push_release(200, OPCODE_RELEASE, 1'b0);
    push_release(23, OPCODE_APPEND, 1'b1);
    push_release(CONFIG_QUEUE, OPCODE_CONFIG_READ, 1'b0);
    wait_script(200);
    conservation("after release packets");

    bench_note("invalid commands");
    write_register(REG_INVALID_COMMANDS, 0);
    grant_policy = GRANT_ALWAYS;
    wait_lclk(20);
    push_raw(make_command(257, 0, 1'b0, '0, 20'h12345, 44'h1));
    push_raw(make_command(300, 1, 1'b0, '0, 20'h00001, 44'h2));
    push_raw(make_command(511, 3, 1'b0, '0, 20'hFFFFF, 44'h3));
    push_raw(make_command(5, 2, 1'b0, '0, 20'h00002, 44'h4));
    push_raw(make_command(6, 3, 1'b0, '0, 20'h00003, 44'h5));
    push_raw(make_command(CONFIG_QUEUE, 3, 1'b0, '0, 20'h00004, {12'h003, 32'h0}));
    push_raw(make_config(1'b0, REG_INVALID_COMMANDS, '0, new_tag()));
    begin
      script_command_t entry;
      entry.data = make_command(400, 0, 1'b1, '0, 20'h00005, 44'h6);
      entry.fill_pointer = 1'b0;
      entry.fill_release = 1'b1;
      entry.fill_descriptor = 1'b0;
      pp_script.push_back(entry);
      entry.data = make_command(9, 2, 1'b1, '0, 20'h00006, 44'h7);
      pp_script.push_back(entry);
    end
    wait_script(200);
    expect_register(REG_INVALID_COMMANDS, 8, "INVALID_COMMANDS");
    write_register(REG_INVALID_COMMANDS, 32'hFFFF_FFFF);
    expect_register(REG_INVALID_COMMANDS, 0, "INVALID_COMMANDS after a write");
    conservation("after invalid commands with release fields");

    bench_note("NEXT_UNUSED writes");
    quiesce();
    grant_policy = GRANT_NONE;
    wait_mclk(64);
    read_register(REG_NEXT_UNUSED, next_before);
    read_register(REG_FREE_COUNT, free_before);
    write_register(REG_NEXT_UNUSED, next_before - 1);
    expect_register(REG_NEXT_UNUSED, next_before, "NEXT_UNUSED after a lower write");
    write_register(REG_NEXT_UNUSED, next_before + 1000);
    scoreboard.skip_unused(next_before, next_before + 1000);
    expect_register(REG_NEXT_UNUSED, next_before + 1000, "NEXT_UNUSED after a higher write");
    expect_register(REG_FREE_COUNT, free_before - 1000, "FREE_COUNT after NEXT_UNUSED was raised");
    conservation("after NEXT_UNUSED was raised");

    register_reads_under_load();

    bench_note("traffic with release fields and back-pressure");
    dret_ready_percent = 60;
    traffic_uniform(25);
    grant_policy = GRANT_RANDOM;
    for (int i = 0; i < 24; i++) begin
      wait_lclk(20);
      push_raw(make_config(1'b0, i % 12, '0, new_tag()));
      if (i % 3 == 0) push_raw(make_command(258 + i, i % 4, 1'b0, '0, 20'h0, 44'h0));
      if (i % 7 == 0) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
    end
    quiesce();
    dret_ready_percent = 100;
    expect_register(REG_INVALID_COMMANDS, 8, "INVALID_COMMANDS after traffic");
    expect_register(REG_REJECTED_APPENDS, 0, "REJECTED_APPENDS");
    conservation("after traffic with release fields");

    if ($test$plusargs("saturate")) begin
      bench_note("INVALID_COMMANDS saturation");
      for (int i = 0; i < 65540; i++) push_raw(make_command(300, 0, 1'b0, '0, '0, '0));
      wait_script(80000);
      expect_register(REG_INVALID_COMMANDS, 65535, "INVALID_COMMANDS at saturation");
    end
    drain();
    conservation("after the drain");
  endtask

  // SEC-DED errors in list entries

  task automatic inject_and_append(input int queue, input int kind, input logic [71:0] mask);
    logic [43:0] descriptor = new_descriptor(queue);
    u_qdr.inject(descriptor, kind, mask);
    push_append_descriptor(queue, descriptor);
  endtask

  localparam int DRY_REQUEST_LIMIT = 64;

  task automatic test_secded();
    int queues [4] = '{3, 40, 77, 200};
    int single_before;
    int double_before;
    hold_limit = 24;

    write_register(REG_CORRECTED_ERRORS, 0);
    write_register(REG_UNCORRECTABLE_ERRORS, 0);
    foreach (queues[k]) begin
      for (int i = 0; i < 20; i++) begin
        case ({k[1:0], i[5:0]})
          {2'd0, 6'd10}: inject_and_append(queues[k], 1, 72'd1 << 5);
          {2'd0, 6'd12}: inject_and_append(queues[k], 3, '0);
          {2'd0, 6'd14}: inject_and_append(queues[k], 1, 72'd1 << 66);
          {2'd0, 6'd16}: inject_and_append(queues[k], 1, 72'd1 << 43);
          {2'd1, 6'd10}: inject_and_append(queues[k], 2, (72'd1 << 2) | (72'd1 << 30));
          {2'd1, 6'd13}: inject_and_append(queues[k], 2, (72'd1 << 7) | (72'd1 << 70));
          {2'd1, 6'd16}: inject_and_append(queues[k], 2, (72'd1 << 64) | (72'd1 << 71));
          {2'd2, 6'd11}: inject_and_append(queues[k], 3, '0);
          {2'd2, 6'd12}: inject_and_append(queues[k], 3, '0);
          {2'd3, 6'd20}: inject_and_append(queues[k], 1, 72'd1 << 0);
          {2'd3, 6'd21}: inject_and_append(queues[k], 2, (72'd1 << 1) | (72'd1 << 40));
          default: push_append(queues[k]);
        endcase
      end
    end
    wait_script(2000);
    wait_lclk(40);
    drain();
    quiesce();
    wait_mclk(20);
    bench_note($sformatf("%0d single and %0d double errors injected, %0d and %0d returned with status 1 and 2",
                         u_qdr.injected_single, u_qdr.injected_double, scoreboard.returns_corrected,
                         scoreboard.returns_uncorrectable));
    if (u_qdr.injected_single == 0 || u_qdr.injected_double == 0) bench_fail("no error reached a QDR entry");
    expect_register(REG_CORRECTED_ERRORS, u_qdr.injected_single, "CORRECTED_ERRORS");
    expect_register(REG_UNCORRECTABLE_ERRORS, u_qdr.injected_double, "UNCORRECTABLE_ERRORS");

    // Each queue holds four cached elements and one in QDR, so no continuation follows a raw next
    // pointer that the error changed, and every entry is read exactly once.
    bench_note("a single-bit error at every bit position");
    write_register(REG_CORRECTED_ERRORS, 0);
    single_before = u_qdr.injected_single;
    for (int position = 0; position < 72; position++) begin
      for (int i = 0; i < 4; i++) push_append(100 + position);
      inject_and_append(100 + position, 1, 72'd1 << position);
    end
    wait_script(2000);
    wait_lclk(20);
    for (int i = 0; i < 5; i++) for (int position = 0; position < 72; position++) sched_script.push_back(100 + position);
    wait_script(4000);
    quiesce();
    wait_mclk(20);
    if (u_qdr.injected_single - single_before != 72) bench_fail("an error of the sweep did not reach a QDR entry");
    expect_register(REG_CORRECTED_ERRORS, 72, "CORRECTED_ERRORS after the sweep");
    expect_register(REG_UNCORRECTABLE_ERRORS, u_qdr.injected_double, "UNCORRECTABLE_ERRORS after the sweep");

    bench_note("errors under uniform traffic");
    single_before = u_qdr.injected_single;
    double_before = u_qdr.injected_double;
    write_register(REG_CORRECTED_ERRORS, 1);
    expect_register(REG_CORRECTED_ERRORS, 0, "CORRECTED_ERRORS after a write");
    traffic_loaded();
    for (int i = 0; i < 20; i++) begin
      wait_lclk(25);
      for (int j = 0; j < 3; j++) begin
        logic [43:0] descriptor;
        int q = enq_queues[$urandom() % enq_queues.size()];
        descriptor = new_descriptor(q);
        u_qdr.inject(descriptor, (i % 4 == 3) ? 2 : 1, (i % 4 == 3) ? ((72'd1 << (i % 44)) | (72'd1 << 65)) : (72'd1 << (i + j)));
        push_append_descriptor(q, descriptor);
      end
    end
    quiesce();
    drain();
    quiesce();
    wait_mclk(20);
    expect_register(REG_CORRECTED_ERRORS, u_qdr.injected_single - single_before, "CORRECTED_ERRORS after traffic");
    expect_register(REG_UNCORRECTABLE_ERRORS, u_qdr.injected_double, "UNCORRECTABLE_ERRORS after traffic");
    if (u_qdr.injected_single == single_before || u_qdr.injected_double == double_before)
      bench_fail("no error reached a QDR entry under traffic");
    conservation("after errors under traffic");

    // Seven corrected elements that no request wants hold the error table, so only the read of the oldest dry
    // request goes out. The odd-numbered queues, eight in every group, are emptied from their head caches with a
    // backlog left in QDR, and each is then requested once, one queue at a time in a random order. The dry-request
    // pick must start each of those reads at once, where the round robin would reach the queue only after up to 128
    // picks.
    bench_note("dry requests with the error table held by unrequested elements");
    begin
      int worst = 0;
      int worst_queue = 0;
      int order [$];
      for (int q = 242; q < 256; q += 2) begin
        for (int i = 0; i < 4; i++) push_append(q);
        inject_and_append(q, 1, 72'd1 << (q - 240));
      end
      wait_script(2000);
      for (int q = 242; q < 256; q += 2) sched_script.push_back(q);
      quiesce();
      for (int q = 1; q < 256; q += 2) for (int i = 0; i < 6; i++) push_append(q);
      wait_script(4000);
      for (int q = 1; q < 256; q += 2) repeat (4) sched_script.push_back(q);
      quiesce();
      for (int q = 1; q < 256; q += 2) order.push_back(q);
      order.shuffle();
      foreach (order[k]) begin
        request_and_wait(order[k], 200);
        if (scoreboard.last_latency > worst) begin
          worst = scoreboard.last_latency;
          worst_queue = order[k];
        end
      end
      bench_note($sformatf("longest dry request %0d lclk cycles (queue %0d)", worst, worst_queue));
      if (worst > DRY_REQUEST_LIMIT)
        bench_fail($sformatf("a dry request to queue %0d took %0d lclk cycles", worst_queue, worst));
      for (int q = 242; q < 256; q += 2) repeat (4) sched_script.push_back(q);
      quiesce();
      drain();
    end
    conservation("after SEC-DED cases");

    corrupted_next_pointers();
    corrupted_pointers_in_chains();
  endtask

  // Two held pointers that differ in one bit, the first of them X and the bit returned.
  task automatic pointer_pair(output logic [19:0] first, output logic [19:0] second, output int bit_index);
    int waited = 0;
    bit_index = -1;
    while (bit_index < 0) begin
      foreach (pp_held[i]) foreach (pp_held[j]) begin
        logic [19:0] difference = pp_held[i] ^ pp_held[j];
        if (bit_index < 0 && $countones(difference) == 1) begin
          first = pp_held[i];
          second = pp_held[j];
          for (int b = 0; b < 20; b++) if (difference[b]) bit_index = b;
        end
      end
      if (bit_index < 0) begin
        if (waited++ > 400) bench_fail("no two held pointers differ in one bit");
        @(posedge lclk);
      end
    end
  endtask

  // A single-bit error in the next-pointer field of a list entry turns the pointer into X, the tail of
  // another queue. The continuation that follows the raw pointer reads X while an append to that queue
  // writes X. Queue 2k holds four cached elements and six in QDR, the second of which carries the error,
  // so the refill after four pops reads the entry of the fifth element in mclk cycle t, the corrupted one
  // at t + 6 and X at t + 12. Queue 2k + 1 holds four cached elements, the last at X, so its next append
  // writes the entry at X. Each case moves that append by the distance between its write and t + 12 in
  // the case before, so the write meets the read within a few cases whatever the phase of the clocks.
  // The QDR controller model fails any read of X within 8 cycles of its write.
  localparam int CORRUPTED_TRIALS = 12;

  task automatic corrupted_next_pointers();
    int reads_near = 0;
    int delay = 14;
    bench_note("continuations from corrupted next pointers beside appends to the entry they name");
    hold_limit = 48;
    grant_policy = GRANT_ALWAYS;
    for (int trial = 0; trial < CORRUPTED_TRIALS; trial++) begin
      int listed = 2 * (trial % 16) + 140;
      int tail_queue = listed + 1;
      logic [19:0] tail;
      logic [19:0] next;
      logic [19:0] refill;
      int flipped;
      longint written = -1;
      longint read = -1;
      longint refilled = -1;
      for (int i = 0; i < 5; i++) push_append(listed);
      for (int i = 0; i < 3; i++) push_append(tail_queue);
      wait_script(400);
      wait_lclk(20);
      pointer_pair(tail, next, flipped);
      push_append_pointer(tail_queue, tail, new_descriptor(tail_queue));
      begin
        logic [43:0] descriptor = new_descriptor(listed);
        u_qdr.inject(descriptor, 1, 72'd1 << (44 + flipped));
        push_append_pointer(listed, next, descriptor);
      end
      for (int i = 0; i < 4; i++) push_append(listed);
      wait_script(400);
      wait_lclk(20);
      refill = scoreboard.elements[listed][3].pointer;
      repeat (4) sched_script.push_back(listed);
      fork
        begin
          wait_lclk(delay);
          push_append(tail_queue);
        end
        repeat (20 + 2 * delay) begin
          @(posedge mclk);
          #1;
          if (qdr_wr_valid && qdr_wr_addr == tail) written = u_qdr.cycle;
          if (qdr_rd_valid && qdr_rd_addr == tail) read = u_qdr.cycle;
          if (qdr_rd_valid && qdr_rd_addr == refill && refilled < 0) refilled = u_qdr.cycle;
        end
      join
      if (written < 0 || refilled < 0) bench_fail("no refill read or no write of the named entry");
      if (read >= 0 && read - written < 8 && written - read < 8) reads_near++;
      delay += int'(refilled + 12 - written);
      if (delay < 0) delay = 0;
      repeat (6) sched_script.push_back(listed);
      repeat (5) sched_script.push_back(tail_queue);
      quiesce();
    end
    bench_note($sformatf("%0d of %0d corrupted pointers read within 8 mclk cycles of the write of the entry they name",
                         reads_near, CORRUPTED_TRIALS));
    hold_limit = 24;
    conservation("after continuations from corrupted next pointers");
  endtask

  // Eight queues hold a backlog in which every third entry has a single-bit error in its next pointer. They are
  // requested four at a time in turn, so that several refill chains run side by side and the QDR read port is busy
  // in most cycles. A continuation sent from a corrupted pointer is dropped on return and read again from the
  // corrected pointer, and no later read may be dropped with it. The prefetcher tracks its reads in flight in eight
  // places, so the eighth read after the dropped one takes its place, and the case to reach is that read issued in
  // the cycle after the read before it.
  localparam int CHAIN_QUEUES = 8;
  localparam int CHAIN_LENGTH = 36;

  task automatic corrupted_pointers_in_chains();
    int queues [$];
    int injected = 0;
    int single_before = u_qdr.injected_single;
    longint reads_before;
    int followed = 0;
    int taken_at_once = 0;
    bench_note("corrupted next pointers in refill chains that run side by side");
    write_register(REG_CORRECTED_ERRORS, 0);
    reads_before = u_qdr.single_error_reads;
    u_qdr.wrong_next.delete();
    for (int k = 0; k < CHAIN_QUEUES; k++) queues.push_back(20 + 29 * k);
    foreach (queues[k]) begin
      for (int i = 0; i < CHAIN_LENGTH; i++) begin
        if (i >= 5 && i % 3 == k % 3) begin
          inject_and_append(queues[k], 3, '0);
          injected++;
        end else begin
          push_append(queues[k]);
        end
      end
    end
    wait_script(4000);
    wait_lclk(20);

    u_qdr.read_log_cycle.delete();
    u_qdr.read_log_address.delete();
    u_qdr.log_reads = 1'b1;
    for (int round = 0; round < CHAIN_LENGTH / 4; round++) foreach (queues[k]) repeat (4) sched_script.push_back(queues[k]);
    wait_script(2000);
    quiesce(2000);
    u_qdr.log_reads = 1'b0;

    // a read of a corrupted pointer's address with the read of the corrected one soon after
    foreach (u_qdr.read_log_address[i]) begin
      logic [19:0] address = u_qdr.read_log_address[i];
      bit replayed = 1'b0;
      if (u_qdr.wrong_next.exists(address)) begin
        for (int j = i + 1; j < u_qdr.read_log_address.size() && j <= i + 16; j++)
          if (u_qdr.read_log_address[j] == u_qdr.wrong_next[address]) replayed = 1'b1;
      end
      if (replayed) begin
        followed++;
        if (i + 8 < u_qdr.read_log_cycle.size() && u_qdr.read_log_cycle[i + 8] == u_qdr.read_log_cycle[i + 7] + 1)
          taken_at_once++;
      end
    end
    bench_note($sformatf("%0d corrupted next pointers, %0d continuations read again, %0d of them with the eighth read after in the cycle after the seventh",
                         injected, followed, taken_at_once));
    if (u_qdr.injected_single - single_before != injected) bench_fail("an error in a refill chain did not reach a QDR entry");
    if (followed == 0) bench_fail("no continuation followed a corrupted next pointer in the refill chains");
    if (taken_at_once == 0) bench_fail("no read took the place of a dropped continuation in the cycle after the read before it");
    expect_register(REG_CORRECTED_ERRORS, u_qdr.single_error_reads - reads_before, "CORRECTED_ERRORS after the refill chains");
    conservation("after corrupted next pointers in refill chains");
  endtask

  // a queue of 4,095 elements, then rejection

  task automatic test_full_queue();
    int full = 77;
    logic [31:0] value;
    hold_limit = 24;
    write_register(REG_REJECTED_APPENDS, 0);
    append_burst(full, QUEUE_LIMIT, 40000);
    append_burst(5, 3);
    wait_lclk(20);
    push_release(full, OPCODE_APPEND, 1'b1);
    wait_script(100);
    expect_register(REG_REJECTED_APPENDS, 1, "REJECTED_APPENDS after an append to a full queue");
    conservation("with a full queue");
    request_and_wait(full);
    wait_lclk(10);
    append_burst(full, 1);
    append_burst(full, 1);
    expect_register(REG_REJECTED_APPENDS, 2, "REJECTED_APPENDS after a second rejection");
    write_register(REG_REJECTED_APPENDS, 7);
    expect_register(REG_REJECTED_APPENDS, 0, "REJECTED_APPENDS after a write");
    conservation("after the rejections");
    if ($test$plusargs("full_drain")) drain(200000);
    else begin
      for (int i = 0; i < 100; i++) sched_script.push_back(full);
      wait_script(4000);
      quiesce();
    end
    conservation("after dequeues from the full queue");
  endtask

  // unused pointers spent, so grants come from the free stacks in QDR

  task automatic test_exhaust();
    logic [31:0] next_before;
    longint appends;
    int waited;
    int spare = 800;
    hold_limit = 24;

    quiesce();
    grant_policy = GRANT_NONE;
    wait_mclk(64);
    read_register(REG_NEXT_UNUSED, next_before);
    write_register(REG_NEXT_UNUSED, POINTER_COUNT - spare);
    scoreboard.skip_unused(next_before, POINTER_COUNT - spare);
    conservation("after NEXT_UNUSED was raised near 2^20");

    bench_note("enqueue until the pointers run out");
    traffic_uniform();
    deq_mode = DEQ_OFF;
    waited = 0;
    while (waited < 200) begin
      longint granted = count_grant;
      wait_lclk(20);
      if (count_grant == granted) waited += 20;
      else waited = 0;
    end
    expect_register(REG_NEXT_UNUSED, POINTER_COUNT, "NEXT_UNUSED with every pointer spent");
    conservation("with every pointer spent");

    // Once the ring spills, the 96 grants taken meanwhile come back in a burst of release-only commands
    // beside the dequeues, which outruns the input buffer's pop and sets free_stall. Without the stall
    // the buffer would take 52 pointers. Every pointer is granted again below, so one lost or doubled
    // in the buffer shows there.
    bench_note("dequeue everything, so the freed pointers fill the stacks");
    hold_limit = 96;
    enq_mode = ENQ_OFF;
    deq_mode = DEQ_DRAIN;
    wait_lclk(560);
    grant_policy = GRANT_NONE;
    repeat (pp_held.size()) push_release(0, OPCODE_RELEASE, 1'b0);
    for (int waited = 0; pp_script.size() > 0 || pp_enq_valid; waited++) begin
      if (waited > 400) bench_fail("release burst did not complete");
      @(posedge lclk);
    end
    hold_limit = 24;
    grant_policy = GRANT_ALWAYS;
    drain();
    wait_lclk(100);

    bench_note("enqueue with dequeues paused");
    traffic_uniform();
    deq_mode = DEQ_OFF;
    wait_lclk(100);
    appends = count_append;
    wait_lclk(500);
    $display("FIGURE exhaust_enqueue_rate %0.4f", real'(count_append - appends) / 500.0);
    waited = 0;
    while (waited < 200) begin
      longint granted = count_grant;
      wait_lclk(20);
      if (count_grant == granted) waited += 20;
      else waited = 0;
    end
    conservation("with every pointer spent again");

    bench_note("dequeues resumed");
    traffic_uniform();
    wait_lclk(200);
    quiesce();
    drain();
    conservation("after the drain");
  endtask

  // directed queue cases: R1, R2, R3, R9 and an empty queue

  task automatic test_directed_queue();
    int queue;
    hold_limit = 24;

    // Each queue borrows twice on the way down, the second time after the first borrow was folded.
    // Configuration reads meanwhile are often at the head of the enqueue FIFO when a fold slot
    // takes E0, and must be answered once each.
    bench_note("three queues of 200 drained with no new appends, configuration reads meanwhile");
    for (int i = 0; i < 200; i++) begin
      push_append(11);
      push_append(78);
      push_append(79);
    end
    wait_script(2000);
    wait_lclk(50);
    for (int i = 0; i < 200; i++) begin
      sched_script.push_back(11);
      sched_script.push_back(78);
      sched_script.push_back(79);
    end
    begin
      longint start = lcycle;
      while (sched_script.size() > 0) begin
        if (pp_script.size() < 2) push_raw(make_config(1'b0, REG_IDENT, '0, new_tag()));
        @(posedge lclk);
      end
      wait_script(4000);
      quiesce();
      bench_note($sformatf("600 elements from three queues in %0d lclk cycles", lcycle - start));
    end
    request_and_wait(11);


    bench_note("appends during a fetch in flight");
    for (int d = 0; d < 16; d++) begin
      queue = 20 + d;
      append_burst(queue, 5);
      wait_lclk(30);
      sched_script.push_back(queue);
      wait_lclk(d);
      push_append(queue);
      push_append(queue);
      wait_script(200);
    end
    wait_lclk(30);
    for (int d = 0; d < 16; d++) for (int i = 0; i < 6; i++) sched_script.push_back(20 + d);
    quiesce();

    bench_note("four bypasses, then appends to QDR, with dequeues at different distances");
    for (int gap = 0; gap < 8; gap++) begin
      queue = 60 + gap;
      for (int i = 0; i < 4; i++) push_append(queue);
      for (int i = 0; i < 4 + gap; i++) push_append(queue);
      wait_lclk(gap);
      for (int i = 0; i < 3; i++) sched_script.push_back(queue);
      wait_script(400);
    end
    wait_lclk(30);
    drain();

    // A P2 read meets a QDR write at the earliest six cycles after it, and only then does it wait
    // in P2 on its stored window matches. Here a queue's four cached elements and one in QDR are
    // parked, and a request releases the parked read. An append during that read writes the old
    // tail, the read's return parks it again and the second request releases it at once, so the
    // P2 read of the new entry meets its write. The distances and the lclk phase are swept
    // because only some of them give six cycles.
    bench_note("released reads of an entry just written, held in P2 by the write window");
    for (int append_at = 5; append_at < 7; append_at++) begin
      for (int request_after = 1; request_after < 4; request_after++) begin
        for (int shift = 0; shift < 4; shift++) begin
          queue = 68 + (shift + 4 * request_after) % 8;
          for (int i = 0; i < 5; i++) push_append(queue);
          wait_script(100);
          wait_lclk(30 + 4 * shift);
          sched_script.push_back(queue);
          wait_lclk(append_at);
          push_append(queue);
          wait_lclk(request_after);
          sched_script.push_back(queue);
          wait_script(100);
          wait_lclk(20);
          for (int i = 0; i < 4; i++) sched_script.push_back(queue);
          quiesce();
        end
      end
    end

    bench_note("fetch returns and bypasses on the same bank");
    append_burst(90, 60);
    enq_queues.delete();
    for (int q = 100; q < 164; q++) enq_queues.push_back(q);
    grant_policy = GRANT_ALWAYS;
    enq_mode = ENQ_LIST;
    for (int i = 0; i < 200; i++) begin
      if (i % 2 == 0) sched_script.push_back(90);
      else if (scoreboard.available(100 + (i % 64)) > 0) sched_script.push_back(100 + (i % 64));
      @(posedge lclk);
      while (sched_script.size() > 2) @(posedge lclk);
    end
    enq_mode = ENQ_OFF;
    drain();

    // Each append goes to an empty queue with its head at slot 0 and is requested a few cycles
    // later, among pops of six backlogged queues whose fetch returns arrive in most cycles. Some
    // pops thus read the element while it waits behind a return in the bank's write queue.
    bench_note("appends requested at once, among fetch returns of six backlogged queues");
    for (int i = 0; i < 30; i++) for (int a = 0; a < 6; a++) push_append(90 + a);
    wait_script(2000);
    for (int i = 0; i < 80; i++) begin
      push_append(170 + i);
      for (int k = 0; k < i % 6; k++) sched_script.push_back(90 + (i + k) % 6);
      sched_script.push_back(170 + i);
      while (sched_script.size() > 0) @(posedge lclk);
    end
    drain();

    // Fresh queues hold one element at slot 0, so one pass of appends bypasses into slot 1 and the
    // next into slot 2. Each pass sends a bypass to one bank in most cycles while the fetch returns
    // of six backlogged queues land in both, so the bank's write queue fills behind its returns.
    bench_note("bypasses into one bank at a time, among fetch returns of six backlogged queues");
    begin
      int fresh [$];
      for (int q = 0; q < 60; q++) if (q != 11 && !(q inside {[20:35]})) fresh.push_back(q);
      foreach (fresh[i]) push_append(fresh[i]);
      for (int i = 0; i < 30; i++) for (int a = 0; a < 6; a++) push_append(90 + a);
      wait_script(2000);
      wait_lclk(40);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (fresh[i]) push_append(fresh[i]);
        while (pp_script.size() > 0 || pp_enq_valid) begin
          if (sched_script.size() < 2) sched_script.push_back(90 + $urandom() % 6);
          @(posedge lclk);
        end
      end
    end
    drain();

    bench_note($sformatf("longest empty return so far %0d lclk cycles", empty_latency_worst));
    bench_note("requests to empty queues behind a backlogged one");
    append_burst(150, 100);
    wait_lclk(60);
    empty_latency_worst = 0;
    for (int i = 0; i < 6; i++) begin
      longint empty_before = count_empty;
      longint accepted;
      for (int j = 0; j < 4; j++) sched_script.push_back(150);
      sched_script.push_back(151 + i);
      for (int j = 0; j < 3; j++) sched_script.push_back(150);
      wait_script(100);
      quiesce();
      if (count_empty != empty_before + 1) bench_fail("request to an empty queue did not return empty");
    end
    bench_note($sformatf("longest empty return %0d lclk cycles", empty_latency_worst));
    if (empty_latency_worst > 20)
      bench_fail($sformatf("an empty queue's return took %0d lclk cycles behind a backlogged queue", empty_latency_worst));
    drain();

    bench_note("uniform traffic with back-pressure");
    dret_ready_percent = 50;
    traffic_uniform(10);
    grant_policy = GRANT_RANDOM;
    wait_lclk(400);
    quiesce();
    dret_ready_percent = 100;
    drain();
    conservation("after the directed queue cases");

    appends_seen_by_requests();
  endtask

  // ordering and reset misses of a directed case, counted for its own judgement

  task automatic keep_misses();
    scoreboard.misses.delete();
    scoreboard.keep_misses = 1'b1;
  endtask

  function automatic string take_misses(input string what);
    string result = "";
    if (scoreboard.misses.size() > 0)
      result = $sformatf("%s: %0d, the first: %s", what, scoreboard.misses.size(), scoreboard.misses[0]);
    bench_note($sformatf("%s: %0d misses", what, scoreboard.misses.size()));
    scoreboard.misses.delete();
    return result;
  endfunction

  // The request is presented so that it is accepted distance lclk cycles after the append, unless
  // pp_dreq_ready is low then.
  task automatic append_then_request(input int queue, input int distance);
    int length_before = scoreboard.length(queue);
    int waited = 0;
    longint accepted;
    push_append(queue);
    while (scoreboard.length(queue) == length_before) begin
      if (waited++ > 400) bench_fail($sformatf("append to queue %0d not accepted", queue));
      @(posedge lclk);
    end
    accepted = scoreboard.elements[queue][$].accepted;
    while (lcycle < accepted + distance - 2) @(posedge lclk);
    sched_script.push_back(queue);
  endtask

  // An append is seen by every request accepted 8 or more lclk cycles after it, whatever holds the
  // enqueue engine. Each case appends to an empty queue, or to one holding a single element, and requests
  // it 8 to 14 lclk cycles later. Under full-rate traffic the appends carry releases, which load the
  // free-pointer manager, their bypasses go to one bank of the head cache among fetch returns, and a
  // register read every 16 commands waits for the return path behind the dequeues. With mclk stopped for
  // a recalibration the request crosses to mclk a cycle ahead of the append. A request that misses the
  // append returns status 3, or a length one short.
  task automatic appends_seen_by_requests();
    int fresh [$];
    int targets [$];
    string found [$];
    int next = 0;

    bench_note("appends requested 8 to 14 lclk cycles later under full-rate traffic");
    for (int q = 0; q < 150; q++) fresh.push_back(q);
    for (int q = 200; q < 256; q++) targets.push_back(q);
    foreach (fresh[i]) push_append(fresh[i]);
    for (int i = 0; i < 40; i++) for (int q = 160; q < 166; q++) push_append(q);
    wait_script(4000);
    hold_limit = 96;
    grant_policy = GRANT_ALWAYS;
    wait_lclk(150);
    keep_misses();
    deq_queues = '{160, 161, 162, 163, 164, 165};
    deq_floor = 0;
    deq_mode = DEQ_AVAILABLE;
    fork
      begin
        int k = 0;
        while (next < 48) begin
          if (pp_script.size() < 2 && k % 16 == 15) push_raw(make_config(1'b0, REG_FREE_COUNT, '0, new_tag()));
          if (pp_script.size() < 2 && pp_held.size() >= 2) push_release(fresh[k++ % fresh.size()], OPCODE_APPEND, 1'b1);
          @(posedge lclk);
        end
      end
      while (next < 48) begin
        append_then_request(targets[next % targets.size()], 8 + next % 7);
        next++;
      end
    join
    deq_mode = DEQ_OFF;
    hold_limit = 24;
    quiesce();
    found.push_back(take_misses($sformatf("full-rate traffic, %0d appends requested", next)));
    drain();

    bench_note("appends requested 8 to 14 lclk cycles later with mclk stopped");
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) for (int q = 200; q < 207; q++) push_append(q);
      wait_script(200);
      wait_lclk(40);
      u_qdr.calibration_request = 1'b1;
      wait_ack(1'b1, 400, "before the appends");
      @(posedge mclk);
      #1;
      mclk_run = 1'b0;
      for (int distance = 8; distance <= 14; distance++) append_then_request(192 + distance, distance);
      wait_lclk(20);
      mclk_run = 1'b1;
      wait_mclk(4);
      u_qdr.calibration_request = 1'b0;
      wait_ack(1'b0, 8, "after qdr_cal_req fell");
      quiesce();
      found.push_back(take_misses(pass == 0 ? "empty queues, mclk stopped" : "queues of one element, mclk stopped"));
      drain();
    end
    scoreboard.keep_misses = 1'b0;

    begin
      string summary = "";
      foreach (found[i]) if (found[i] != "") summary = summary == "" ? found[i] : {summary, "; ", found[i]};
      if (summary != "") bench_fail($sformatf("appends not seen by requests accepted 8 or more lclk cycles later, %s", summary));
    end
    conservation("after appends requested 8 to 14 lclk cycles later");
  endtask

  // Review row M3: a grant taken and appended at once, with lrst_n falling up to four lclk cycles
  // after the grant. The pointer must end in the queue or in the free pool, never both. The one
  // request to the queue tells which, and the grants taken next would offer the pointer again if
  // it was recovered, which the model rejects for the sentinel of a queue just emptied.
  task automatic grant_used_at_lrst(input int queue, input int delay);
    logic [31:0] recovered;
    quiesce();
    grant_policy = GRANT_NONE;
    wait_lclk(2);
    repeat (pp_held.size()) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
    wait_script(200);
    wait_lclk(8);
    hold_limit = 1;
    grant_policy = GRANT_ALWAYS;
    push_append(queue);
    wait_lclk(1 + delay);
    lclk_reset_pulse(3);
    hold_limit = 24;
    grant_policy = GRANT_NONE;
    wait_core_ready();
    request_and_wait(queue);
    grant_policy = GRANT_ALWAYS;
    wait_lclk(60);
    quiesce();
    read_register(REG_RECOVERED_GRANTS, recovered);
    bench_note($sformatf("grant appended to queue %0d, lrst_n %0d lclk cycles later: %s, RECOVERED_GRANTS %0d", queue,
                         delay, scoreboard.length(queue) == 0 && scoreboard.has_sentinel[queue] ? "executed" : "discarded",
                         recovered));
    write_register(REG_RECOVERED_GRANTS, 0);
  endtask

  // directed reset cases: R5, R6, R7, R10 and the reset table

  task automatic test_directed_reset();
    logic [31:0] discarded_returns;
    logic [31:0] discarded_commands;
    logic [31:0] recovered;
    longint lost_before;
    hold_limit = 24;

    // Requests to queues never appended to return status 3 at once, and 14 of them fit in the return
    // path, so every one is taken by the core before the reset and each pulse discards all of them.
    // The return FIFO's mclk side counts what it discards, so the return already offered on the port
    // is cleared with the lclk side and not counted.
    bench_note("DISCARDED_RETURNS past 4,096 over short lrst_n pulses");
    begin
      longint requests;
      longint returns;
      longint discarded = 0;
      longint offered = 0;
      int pulses = 0;
      grant_policy = GRANT_NONE;
      wait_lclk(2);
      repeat (pp_held.size()) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
      wait_script(200);
      write_register(REG_DISCARDED_RETURNS, 0);
      requests = count_request;
      returns = count_element + count_empty;
      dret_ready_percent = 0;
      while (discarded - offered <= 4100) begin
        for (int i = 0; i < 14; i++) sched_script.push_back(100 + i);
        wait_script(200);
        wait_lclk(24);
        if (pp_dret_valid) offered++;
        lclk_reset_pulse(1);
        wait_core_ready();
        pulses++;
        discarded = count_request - requests - (count_element + count_empty - returns);
      end
      dret_ready_percent = 100;
      read_register(REG_DISCARDED_RETURNS, discarded_returns);
      bench_note($sformatf("DISCARDED_RETURNS %0d after %0d lrst_n pulses, %0d returns discarded, %0d of them on the port",
                           discarded_returns, pulses, discarded, offered));
      if (discarded_returns != discarded - offered)
        bench_fail($sformatf("DISCARDED_RETURNS %0d, %0d returns discarded from the return FIFO", discarded_returns,
                             discarded - offered));
      grant_policy = GRANT_ALWAYS;
      conservation("after the discarded returns");
    end

    bench_note("lrst_n with dequeues in progress");
    for (int q = 30; q < 34; q++) append_burst(q, 40);
    wait_lclk(60);
    write_register(REG_DISCARDED_RETURNS, 0);
    dret_ready_percent = 0;
    for (int i = 0; i < 14; i++) sched_script.push_back(30 + i % 4);
    wait_lclk(60);
    lost_before = scoreboard.elements_lost;
    lclk_reset_pulse(5);
    dret_ready_percent = 100;
    wait_core_ready();
    read_register(REG_DISCARDED_RETURNS, discarded_returns);
    drain();
    bench_note($sformatf("DISCARDED_RETURNS %0d, elements lost %0d", discarded_returns, scoreboard.elements_lost - lost_before));
    if (discarded_returns == 0 || discarded_returns > 14) bench_fail($sformatf("DISCARDED_RETURNS %0d after 14 requests", discarded_returns));
    if (scoreboard.elements_lost - lost_before > discarded_returns + 1 || scoreboard.elements_lost - lost_before + 1 < discarded_returns)
      bench_fail("DISCARDED_RETURNS does not match the elements removed by discarded requests");
    conservation("after lrst_n with dequeues in progress");

    bench_note("lrst_n with commands still in the enqueue FIFO");
    // configuration responses back up into the core, so the reads that follow wait in the enqueue FIFO.
    // The return and enqueue FIFOs, the output register and the response queue take about 36 reads
    // first, and each read carries a release field, so more pointers are held than elsewhere.
    write_register(REG_DISCARDED_COMMANDS, 0);
    hold_limit = 48;
    grant_policy = GRANT_ALWAYS;
    wait_lclk(80);
    grant_policy = GRANT_NONE;
    dret_ready_percent = 0;
    begin
      int stalled = 0;
      int waited = 0;
      while (stalled < 20) begin
        waited++;
        if (waited > 1000 || pp_held.size() == 0) bench_fail("the enqueue port never stalled behind configuration reads");
        if (pp_script.size() == 0 && !pp_enq_valid) push_release(CONFIG_QUEUE, OPCODE_CONFIG_READ, 1'b0);
        if (pp_enq_valid && !pp_enq_ready) stalled++;
        else stalled = 0;
        @(posedge lclk);
      end
    end
    lclk_reset_pulse(5);
    hold_limit = 24;
    dret_ready_percent = 100;
    pp_script.delete();
    wait_core_ready();
    wait_lclk(20);
    read_register(REG_DISCARDED_COMMANDS, discarded_commands);
    bench_note($sformatf("DISCARDED_COMMANDS %0d", discarded_commands));
    if (discarded_commands < 1 || discarded_commands > RESET_UNCERTAIN_COMMANDS)
      bench_fail($sformatf("DISCARDED_COMMANDS %0d with the enqueue FIFO full", discarded_commands));
    scoreboard.resolve_discarded(discarded_commands);
    conservation("after lrst_n with commands waiting");

    // Release-only commands in every cycle beside dequeues from eight queues outrun the free-pointer
    // manager's input buffer, and the lrst_n in the burst starts the walk of the full grant fifo while
    // free_stall is set, so the walk has to wait for it.
    bench_note("lrst_n while the free-pointer manager stalls");
    hold_limit = 48;
    grant_policy = GRANT_ALWAYS;
    for (int q = 70; q < 78; q++) append_burst(q, 12);
    write_register(REG_DISCARDED_COMMANDS, 0);
    write_register(REG_RECOVERED_GRANTS, 0);
    wait_lclk(80);
    grant_policy = GRANT_NONE;
    wait_lclk(30);
    deq_queues = '{70, 71, 72, 73, 74, 75, 76, 77};
    deq_floor = 0;
    deq_mode = DEQ_AVAILABLE;
    repeat (pp_held.size()) push_release(70, OPCODE_RELEASE, 1'b0);
    wait_lclk(16);
    lclk_reset_pulse(2);
    deq_mode = DEQ_OFF;
    hold_limit = 24;
    pp_script.delete();
    wait_core_ready();
    wait_lclk(20);
    read_register(REG_DISCARDED_COMMANDS, discarded_commands);
    read_register(REG_RECOVERED_GRANTS, recovered);
    bench_note($sformatf("DISCARDED_COMMANDS %0d, RECOVERED_GRANTS %0d", discarded_commands, recovered));
    if (discarded_commands > RESET_UNCERTAIN_COMMANDS)
      bench_fail($sformatf("DISCARDED_COMMANDS %0d after a release burst", discarded_commands));
    if (recovered == 0 || recovered > GRANT_PATH_LIMIT) bench_fail($sformatf("RECOVERED_GRANTS %0d", recovered));
    scoreboard.resolve_discarded(discarded_commands);
    drain();
    conservation("after lrst_n while the free-pointer manager stalls");

    bench_note("lrst_n with grants held (R7)");
    write_register(REG_RECOVERED_GRANTS, 0);
    grant_policy = GRANT_ALWAYS;
    wait_lclk(40);
    grant_policy = GRANT_NONE;
    wait_lclk(20);
    lclk_reset_pulse(4);
    wait_core_ready();
    read_register(REG_RECOVERED_GRANTS, recovered);
    bench_note($sformatf("RECOVERED_GRANTS %0d", recovered));
    if (recovered == 0 || recovered > GRANT_PATH_LIMIT) bench_fail($sformatf("RECOVERED_GRANTS %0d", recovered));
    conservation("after lrst_n with grants held");

    // The first command after a short lrst_n reads RECOVERED_GRANTS. It reaches the core while the
    // grant fifo's recovery walk may still run, and must wait for it, so it reads the final count.
    // The fifo is full at each reset. In the second round the packet processor first takes 24 grants
    // and drops them at the reset, which grants again the pointers left uncertain by the earlier
    // cases, so the conservation check sees how the model resolved them.
    bench_note("RECOVERED_GRANTS read by the first command after lrst_n");
    grant_policy = GRANT_NONE;
    for (int taken = 0; taken <= 24; taken += 24) begin
      for (int pulse = 1; pulse <= 4; pulse++) begin
        logic [19:0] tag;
        logic [31:0] first;
        int waited = 0;
        write_register(REG_RECOVERED_GRANTS, 0);
        grant_policy = GRANT_ALWAYS;
        while (pp_held.size() < taken) begin
          if (waited++ > 400) bench_fail($sformatf("%0d grants not taken before lrst_n", taken));
          @(posedge lclk);
        end
        grant_policy = GRANT_NONE;
        waited = 0;
        wait_lclk(20 + pulse);
        lrst_request = pulse;
        @(posedge lclk);
        tag = new_tag();
        push_raw(make_config(1'b0, REG_RECOVERED_GRANTS, '0, tag));
        while (!scoreboard.config_result.exists(tag)) begin
          if (waited++ > 3000) bench_fail("no response to the first command after lrst_n");
          @(posedge lclk);
        end
        first = scoreboard.config_result[tag];
        scoreboard.config_result.delete(tag);
        wait_mclk(64);
        read_register(REG_RECOVERED_GRANTS, recovered);
        bench_note($sformatf("lrst_n of %0d lclk cycles, %0d grants dropped: RECOVERED_GRANTS %0d in the first command, %0d later",
                             pulse, taken, first, recovered));
        if (recovered == 0 || first != recovered)
          bench_fail($sformatf("RECOVERED_GRANTS read %0d by the first command after lrst_n and %0d later", first, recovered));
      end
      conservation($sformatf("after first commands that read RECOVERED_GRANTS, %0d grants dropped", taken));
    end

    bench_note("orderly shutdown: grants released before lrst_n");
    grant_policy = GRANT_ALWAYS;
    wait_lclk(30);
    grant_policy = GRANT_NONE;
    wait_lclk(2);
    repeat (pp_held.size()) push_release(CONFIG_QUEUE, OPCODE_CONFIG_NOP, 1'b0);
    wait_script(200);
    wait_lclk(20);
    lclk_reset_pulse(4);
    wait_core_ready();
    conservation("after an orderly lrst_n");

    bench_note("mrst_n with grants held (R6)");
    traffic_uniform();
    wait_lclk(300);
    quiesce();
    grant_policy = GRANT_ALWAYS;
    wait_lclk(30);
    mclk_reset_pulse(4);
    wait_core_ready();
    conservation("after mrst_n with grants held");

    bench_note("mrst_n with three QDR reads outstanding");
    for (int q = 50; q < 58; q++) append_burst(q, 30);
    wait_lclk(40);
    deq_queues.delete();
    for (int q = 50; q < 58; q++) deq_queues.push_back(q);
    deq_mode = DEQ_AVAILABLE;
    begin
      int waited = 0;
      @(posedge mclk);
      while (u_qdr.outstanding_reads() < 3) begin
        if (waited++ > 4000) bench_fail("never three QDR reads outstanding");
        @(posedge mclk);
      end
      #1;
      mrst_n = 1'b0;
      mrst_assert_lcycle = lcycle;
      core_fall_expected = 1'b1;
      deq_mode = DEQ_OFF;
      wait_mclk(3);
      mclk_reset_release();
    end
    wait_core_ready();
    traffic_uniform();
    wait_lclk(250);
    quiesce();
    drain();
    conservation("after mrst_n with reads outstanding");

    bench_note("mrst_n during the recalibration drain (R10)");
    for (int q = 60; q < 64; q++) append_burst(q, 30);
    wait_lclk(40);
    deq_queues = '{60, 61, 62, 63};
    deq_mode = DEQ_AVAILABLE;
    begin
      int waited = 0;
      while (u_qdr.outstanding_reads() < 2) begin
        if (waited++ > 4000) bench_fail("never two QDR reads outstanding");
        @(posedge mclk);
      end
    end
    u_qdr.calibration_request = 1'b1;
    @(posedge mclk);
    #1;
    mrst_n = 1'b0;
    mrst_assert_lcycle = lcycle;
    core_fall_expected = 1'b1;
    deq_mode = DEQ_OFF;
    wait_mclk(3);
    mclk_reset_release();
    wait_ack(1'b1, 40, "after mrst_n with qdr_cal_req high");
    wait_mclk(20);
    u_qdr.calibration_request = 1'b0;
    wait_ack(1'b0, 8, "after qdr_cal_req fell");
    wait_core_ready();
    traffic_uniform();
    wait_lclk(200);
    quiesce();

    bench_note("mrst_n after the acknowledge, mclk running");
    u_qdr.calibration_request = 1'b1;
    wait_ack(1'b1, 400, "before mrst_n");
    mclk_reset_pulse(3);
    wait_ack(1'b1, 40, "after mrst_n with qdr_cal_ack high");
    wait_mclk(10);
    u_qdr.calibration_request = 1'b0;
    wait_ack(1'b0, 8, "after qdr_cal_req fell");
    wait_core_ready();
    traffic_uniform();
    wait_lclk(200);
    quiesce();

    bench_note("mrst_n after the acknowledge, mclk stopped");
    u_qdr.calibration_request = 1'b1;
    wait_ack(1'b1, 400, "before mrst_n");
    @(posedge mclk);
    #1;
    mclk_run = 1'b0;
    #(20 * mclk_period);
    mrst_n = 1'b0;
    mrst_assert_lcycle = lcycle;
    core_fall_expected = 1'b1;
    #(10 * mclk_period);
    mrst_n = 1'b1;
    #(10 * mclk_period);
    mclk_run = 1'b1;
    wait_ack(1'b1, 40, "after mrst_n with mclk stopped");
    wait_mclk(10);
    u_qdr.calibration_request = 1'b0;
    wait_ack(1'b0, 8, "after qdr_cal_req fell");
    wait_core_ready();

    bench_note("a grant used in an append around lrst_n (M3)");
    write_register(REG_RECOVERED_GRANTS, 0);
    // lclk slides 0.8 ns against mclk every cycle, so repeats meet other phases of the crossing
    for (int trial = 0; trial < 10; trial++) grant_used_at_lrst(240 + trial, trial < 8 ? trial % 3 : trial - 5);
    conservation("after grants used around lrst_n");

    bench_note("lrst_n and mrst_n at random points of mid-traffic (R5)");
    for (int i = 0; i < 3; i++) begin
      traffic_uniform(10);
      wait_lclk(200 + $urandom() % 50);
      lclk_reset_pulse(2 + i);
      wait_core_ready();
    end
    traffic_uniform(10);
    wait_lclk(200);
    mclk_reset_assert();
    wait_mclk(2);
    mclk_reset_release();
    wait_lclk(10);
    wait_core_ready();
    traffic_uniform(10);
    wait_lclk(300);
    quiesce();
    drain();
    conservation("after the directed reset cases");

    responses_across_lrst();
  endtask

  // Register responses wait in the block at an lrst_n behind a dequeue window full of requests. Requests to
  // 24 queues with cached heads come in every cycle while pp_dret_ready is low, so the return FIFO and the
  // window fill, and three reads follow, whose responses fill the decoder's response queue. The flush at the
  // reset then completes the window's requests one a cycle before it takes a response. mclk runs in the first four cases and is stopped for a recalibration at the
  // reset in the last two. No response to a read accepted before the reset may leave after it, and the read
  // presented from the reset on must be answered.
  task automatic responses_across_lrst();
    string stale [$];
    string ordering [$];
    int waiting = 0;
    bench_note("register responses waiting in the block at lrst_n");
    keep_misses();
    for (int trial = 0; trial < 6; trial++) begin
      bit stopped = trial >= 4;
      logic [19:0] tag;
      int waited = 0;
      deq_queues.delete();
      for (int q = 0; q < 24; q++) begin
        deq_queues.push_back(24 * trial + q);
        repeat (2) push_append(24 * trial + q);
      end
      wait_script(400);
      wait_lclk(20);
      dret_ready_percent = 0;
      deq_floor = 0;
      deq_mode = DEQ_AVAILABLE;
      wait_lclk(60);
      for (int i = 0; i < 3; i++) push_raw(make_config(1'b0, REG_IDENT, '0, new_tag()));
      while (scoreboard.config_pending.size() < 3) begin
        if (waited++ > 400) bench_fail("register reads not accepted before lrst_n");
        @(posedge lclk);
      end
      wait_lclk(20 + trial);
      if (stopped) begin
        u_qdr.calibration_request = 1'b1;
        wait_ack(1'b1, 400, "before lrst_n");
        @(posedge mclk);
        #1;
        mclk_run = 1'b0;
      end
      waiting += scoreboard.config_pending.size();
      enq_mode = ENQ_OFF;
      deq_mode = DEQ_OFF;
      lrst_request = 1 + trial % 4;
      tag = new_tag();
      push_raw(make_config(1'b0, REG_IDENT, '0, tag));
      while (lrst_request != 0 || !lrst_n) @(posedge lclk);
      dret_ready_percent = 100;
      if (stopped) begin
        wait_lclk(30);
        mclk_run = 1'b1;
        wait_mclk(4);
        u_qdr.calibration_request = 1'b0;
        wait_ack(1'b0, 8, "after qdr_cal_req fell");
      end
      wait_response(tag);
      quiesce();
      bench_note($sformatf("lrst_n of %0d lclk cycles, mclk %s: %0d misses so far", 1 + trial % 4, stopped ? "stopped" : "running",
                           scoreboard.misses.size()));
      drain();
    end
    scoreboard.keep_misses = 1'b0;
    foreach (scoreboard.misses[i]) begin
      if (scoreboard.misses[i].substr(0, 21) == "configuration response") stale.push_back(scoreboard.misses[i]);
      else ordering.push_back(scoreboard.misses[i]);
    end
    scoreboard.misses.delete();
    bench_note($sformatf("register responses at lrst_n: %0d reads waiting at six resets, %0d of them answered after the reset, %0d ordering misses",
                         waiting, stale.size(), ordering.size()));
    if (stale.size() > 0)
      bench_fail($sformatf("%0d responses to reads accepted before an lrst_n left after it, the first: %s", stale.size(), stale[0]));
    if (ordering.size() > 0)
      bench_fail($sformatf("appends not seen by requests accepted 8 or more lclk cycles later, %0d, the first: %s", ordering.size(), ordering[0]));
    conservation("after register responses across lrst_n");
  endtask

  // functional capture in test mode: scan_en low, tclk on every domain, resets straight from the ports

  task automatic test_capture();
    bench_note("traffic with tclk on every domain");
    hold_limit = 24;
    traffic_uniform(10);
    wait_lclk(150);
    quiesce();
    conservation("after traffic in test mode");
    drain();
    conservation("after the drain in test mode");
  endtask

  // run selection

  initial begin
    string test_name = "workload";
    realtime limit = 3.0e6;
    real trace_from;
    scoreboard = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_queue=%d", scoreboard.trace_queue));
    case (test_name)
      "workload": limit = 2.0e6;
      "latency": limit = 0.2e6;
      "stop_restart": limit = 0.8e6;
      "reset_mid": limit = 0.6e6;
      "config": limit = $test$plusargs("saturate") ? 2.0e6 : 0.4e6;
      "secded": limit = 0.4e6;
      "full_queue": limit = $test$plusargs("full_drain") ? 4.0e6 : 0.8e6;
      "exhaust": limit = 0.8e6;
      "directed_queue": limit = 0.8e6;
      "directed_reset": limit = 0.8e6;
      "capture": limit = 0.2e6;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    fork
      begin
        #(limit);
        bench_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
      end
    join_none

    if ($value$plusargs("trace_from=%f", trace_from)) begin
      fork
        begin
          #(trace_from);
          trace_lclk = $test$plusargs("trace_lclk");
          u_qdr.trace = $test$plusargs("trace_mclk");
        end
      join_none
    end

    if (test_name == "capture") power_on_test_mode();
    else power_on();
    conservation("after power-on");
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stop_restart": test_stop_restart();
      "reset_mid": test_reset_mid();
      "config": test_config();
      "secded": test_secded();
      "full_queue": test_full_queue();
      "exhaust": test_exhaust();
      "directed_queue": test_directed_queue();
      "directed_reset": test_directed_reset();
      "capture": test_capture();
      default: ;
    endcase

    $display("FIGURE cycles %0d", lcycle);
    bench_note($sformatf("%0d appends, %0d elements and %0d empty returns, %0d configuration responses, %0d grants, %0d QDR reads, %0d QDR writes, %0d cells",
                         scoreboard.appends_accepted, count_element, count_empty, count_config, count_grant,
                         u_qdr.reads_issued, u_qdr.writes_issued, u_cell.cells_out));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
