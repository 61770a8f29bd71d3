`timescale 1ns/1ps

module qlm_qdr_controller_model (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        qdr_rd_valid,
  input  logic [19:0] qdr_rd_addr,
  output logic        qdr_rdata_valid,
  output logic [71:0] qdr_rdata,
  input  logic        qdr_wr_valid,
  input  logic [19:0] qdr_wr_addr,
  input  logic [71:0] qdr_wdata,
  output logic        qdr_cal_req,
  input  logic        qdr_cal_ack
);

  import qlm_model_pkg::*;
  import qlm_bench_pkg::*;

  localparam int READ_LATENCY = 4;
  localparam int WRITE_TO_READ = 8;
  localparam int WRITE_WINDOW = 8;
  localparam int DRAIN_LIMIT = 4;
  localparam int RESET_READ_WAIT = 16;

  typedef struct {
    longint      due;
    logic [71:0] data;
  } read_return_t;

  logic [71:0]  memory [logic [19:0]];
  longint       written [logic [19:0]];
  read_return_t returns [$];

  // injections wait for the write of the entry that holds the descriptor
  logic [71:0] inject_mask [logic [43:0]];
  int          inject_kind [logic [43:0]];
  int          injected_single = 0;
  int          injected_double = 0;
  logic [19:0] wrong_next [logic [19:0]];
  bit          single_error_at [logic [19:0]];
  longint      single_error_reads = 0;

  // read log, kept while log_reads is set
  bit          log_reads = 1'b0;
  longint      read_log_cycle [$];
  logic [19:0] read_log_address [$];

  longint  cycle = 0;
  bit      checking = 1'b0;
  bit      calibration_request = 1'b0;
  longint  request_edge = -1;
  realtime request_fall_time = 0;
  longint  request_fall_edge = -1;
  bit      ack_state = 1'b0;
  longint  ack_rise_edge = -1;
  longint  reset_release_edge = -1000;
  bit      in_reset = 1'b0;
  realtime last_command_time = 0;
  longint  reads_issued = 0;
  longint  writes_issued = 0;
  longint  stale_returns = 0;

  bit          sample_read;
  logic [19:0] sample_read_address;
  bit          sample_write;
  logic [19:0] sample_write_address;
  logic [71:0] sample_write_data;
  bit          sample_ack;
  bit          sample_reset_n;
  bit          sample_request;
  bit          sampled = 1'b0;
  bit          trace = 1'b0;
  realtime     edge_time = 0;
  longint      rising_count = 0;
  longint      core_edges = 0;

  initial begin
    qdr_rdata_valid = 1'b0;
    qdr_rdata = '0;
    qdr_cal_req = 1'b0;
  end

  function automatic int outstanding_reads();
    return returns.size();
  endfunction

  function automatic void inject(logic [43:0] descriptor, int kind, logic [71:0] mask);
    inject_mask[descriptor] = mask;
    inject_kind[descriptor] = kind;
  endfunction

  // kind 1 single, 2 double, 3 single in the next pointer (bit chosen at the write)
  function automatic logic [71:0] apply_injection(logic [71:0] data);
    logic [43:0] descriptor = data[43:0];
    logic [71:0] mask;
    int kind;
    if (!inject_mask.exists(descriptor)) return data;
    mask = inject_mask[descriptor];
    kind = inject_kind[descriptor];
    inject_mask.delete(descriptor);
    inject_kind.delete(descriptor);
    if (kind == 3) begin
      // a wrong next pointer sends a continuation to that address, so it must hold a valid entry
      mask = 72'd1 << 3;
      for (int b = 0; b < 20; b++) begin
        logic [19:0] other = data[63:44] ^ (20'd1 << b);
        if (written.exists(other) && cycle - written[other] > 64 && !inject_mask.exists(memory[other][43:0])) begin
          mask = 72'd1 << (44 + b);
          wrong_next[other] = data[63:44];
          break;
        end
      end
      kind = 1;
    end
    if (kind == 1) injected_single++;
    else injected_double++;
    if (scoreboard != null) scoreboard.mark_error(descriptor, kind, mask[63:0]);
    return data ^ mask;
  endfunction

  always @(negedge mrst_n) begin
    in_reset = 1'b1;
  end

  always @(posedge mrst_n) begin
    in_reset = 1'b0;
    reset_release_edge = rising_count;
  end

  always @(posedge mclk) begin
    edge_time = $realtime;
    rising_count++;
    if (!qdr_cal_ack) core_edges++;
  end

  // everything runs at the falling edge: commit the rising edge's commands sampled half a cycle
  // earlier, then drive and sample for the next rising edge
  always begin
    @(negedge mclk);
    if (sampled) begin
      cycle++;
      track_request();
      if (checking) edge_checks();
      commit();
    end
    drive();
    sample_read = qdr_rd_valid;
    sample_read_address = qdr_rd_addr;
    sample_write = qdr_wr_valid;
    sample_write_address = qdr_wr_addr;
    sample_write_data = qdr_wdata;
    sample_ack = qdr_cal_ack;
    sample_reset_n = mrst_n;
    sample_request = qdr_cal_req;
    sampled = 1'b1;
    if (trace) $display("%0.1f mclk %0d: rst %0d req %0d ack %0d rd %0d %0d wr %0d %0d", $realtime, cycle + 1, mrst_n,
                        qdr_cal_req, qdr_cal_ack, qdr_rd_valid, qdr_rd_addr, qdr_wr_valid, qdr_wr_addr);
  end

  task automatic track_request();
    if (sample_request && request_edge < 0) request_edge = cycle;
    if (!sample_request && request_edge >= 0) begin
      request_edge = -1;
      request_fall_edge = cycle;
      request_fall_time = edge_time;
    end
  endtask

  task automatic edge_checks();
    bit command = sample_read || sample_write;

    if (command && !sample_reset_n)
      bench_fail($sformatf("QDR %s command during mrst_n", sample_read ? "read" : "write"));
    if (sample_read && cycle <= reset_release_edge + RESET_READ_WAIT)
      bench_fail($sformatf("QDR read %0d mclk cycles after mrst_n was released", cycle - reset_release_edge));
    if (command && sample_request && request_edge >= 0 && cycle > request_edge + DRAIN_LIMIT)
      bench_fail($sformatf("QDR %s command %0d cycles after qdr_cal_req rose%s", sample_read ? "read" : "write",
                           cycle - request_edge, ack_state ? ", with qdr_cal_ack high" : ""));

    if (sample_ack && !ack_state) begin
      if (!sample_request)
        bench_fail("qdr_cal_ack rose without qdr_cal_req");
      foreach (returns[i]) begin
        if (returns[i].due >= cycle)
          bench_fail($sformatf("qdr_cal_ack rose with a read outstanding, due in %0d cycles", returns[i].due - cycle));
      end
      ack_rise_edge = cycle;
    end
    if (sample_ack && !sample_request && request_fall_edge >= 0 && cycle > request_fall_edge + 2)
      bench_fail($sformatf("qdr_cal_ack still high %0d cycles after qdr_cal_req fell", cycle - request_fall_edge));
  endtask

  task automatic commit();
    logic [71:0] stored;
    ack_state = sample_ack;

    while (returns.size() > 0 && returns[0].due <= cycle) void'(returns.pop_front());

    if (!sample_reset_n) return;

    if (sample_write) begin
      stored = apply_injection(sample_write_data);
      memory[sample_write_address] = stored;
      single_error_at[sample_write_address] = $countones(stored ^ sample_write_data) == 1;
      written[sample_write_address] = cycle;
      writes_issued++;
      last_command_time = edge_time;
    end

    if (sample_read) begin
      read_return_t entry;
      if (checking && written.exists(sample_read_address) && cycle - written[sample_read_address] < WRITE_TO_READ)
        bench_fail($sformatf("QDR read of address %0d %0d cycles after its write", sample_read_address,
                             cycle - written[sample_read_address]));
      // The block holds a read while its address is in its window of the last eight writes, one cycle
      // longer than this controller needs. A read at exactly that distance therefore breaks the block's
      // own rule.
      else if (checking && written.exists(sample_read_address) && cycle - written[sample_read_address] <= WRITE_WINDOW)
        bench_fail($sformatf("QDR read of address %0d %0d cycles after its write, inside the block's write window",
                             sample_read_address, cycle - written[sample_read_address]));
      entry.due = cycle + READ_LATENCY;
      entry.data = memory.exists(sample_read_address) ? memory[sample_read_address] : 72'd0;
      returns.push_back(entry);
      if (single_error_at.exists(sample_read_address) && single_error_at[sample_read_address]) single_error_reads++;
      if (log_reads) begin
        read_log_cycle.push_back(cycle);
        read_log_address.push_back(sample_read_address);
      end
      reads_issued++;
      last_command_time = edge_time;
    end
  endtask

  task automatic drive();
    qdr_cal_req = calibration_request;
    if (returns.size() > 0 && returns[0].due == cycle + 1) begin
      qdr_rdata_valid = 1'b1;
      qdr_rdata = returns[0].data;
    end else begin
      qdr_rdata_valid = 1'b0;
      qdr_rdata = {$urandom(), $urandom(), $urandom()};
    end
  endtask

endmodule
