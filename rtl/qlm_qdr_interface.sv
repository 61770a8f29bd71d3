module qlm_qdr_interface (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_hold,
  input  logic        read_block,

  input  logic        enqueue_write_valid,
  input  logic        enqueue_write_possible,
  input  logic [19:0] enqueue_write_address,
  input  logic [63:0] enqueue_write_data,
  input  logic        spill_write_valid,
  input  logic [19:0] spill_write_address,
  input  logic [63:0] spill_write_data,
  output logic        spill_write_ready,

  output logic [7:0]  write_window_valid,
  output logic [7:0][19:0] write_window_address,
  output logic [1:0]  write_presented_valid,
  output logic [1:0][19:0] write_presented_address,
  input  logic        prefetch_read_valid,
  input  logic        prefetch_read_continuation,
  input  logic [19:0] prefetch_read_address,
  input  logic [8:0]  prefetch_read_tag,
  output logic        prefetch_read_ready,
  input  logic        refill_read_valid,
  input  logic [19:0] refill_read_address,
  input  logic        refill_read_urgent,
  output logic        refill_read_ready,

  output logic        prefetch_return_raw_valid,
  output logic [8:0]  prefetch_return_raw_tag,
  output logic [19:0] prefetch_return_raw_next,
  output logic        prefetch_return_valid,
  output logic [8:0]  prefetch_return_tag,
  output logic [63:0] prefetch_return_data,
  output logic        prefetch_return_corrected,
  output logic        prefetch_return_uncorrectable,
  output logic        prefetch_return_next_changed,
  output logic        refill_return_valid,
  output logic [63:0] refill_return_data,
  output logic        corrected_error,
  output logic        uncorrectable_error,
  output logic        idle,

  output logic        qdr_rd_valid,
  output logic [19:0] qdr_rd_addr,
  input  logic        qdr_rdata_valid,
  input  logic [71:0] qdr_rdata,
  output logic        qdr_wr_valid,
  output logic [19:0] qdr_wr_addr,
  output logic [71:0] qdr_wdata
);

  localparam int WINDOW = 8;
  localparam int TAG_DEPTH = 8;

  logic        write_valid;
  logic [19:0] write_address;
  logic [63:0] write_data;
  logic [7:0]  write_check;
  logic [7:0]  enqueue_write_check;
  logic [7:0]  spill_write_check;

  logic        history_valid [WINDOW-1];
  logic [19:0] history_address [WINDOW-1];
  logic        refill_conflict;

  logic        read_allowed;
  logic        prefetch_eligible;
  logic        refill_eligible;
  logic        refill_first;
  logic        read_valid;

  logic [9:0]  tag_entry [TAG_DEPTH];
  logic [2:0]  tag_write_pointer;
  logic [2:0]  tag_read_pointer;
  logic [3:0]  tag_count;
  logic [2:0]  tag_read_pointer_next;
  logic [3:0]  tag_count_next;
  logic        tag_nonempty;
  logic [9:0]  tag_head_entry;
  logic        tag_push;
  logic        tag_pop;
  logic        tag_head_refill;
  logic [8:0]  tag_head;

  logic        capture_valid;
  logic [71:0] capture_data;
  logic        return_valid;

  logic [63:0] decoder_data;
  logic        decoder_corrected;
  logic        decoder_uncorrectable;
  logic        decoder_next_changed;
  logic        decoded_valid;
  logic        decoded_refill;
  logic [8:0]  decoded_tag;
  logic [63:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        decoded_next_changed;

  // write arbitration
  assign spill_write_ready = !enqueue_write_valid && !core_hold;
  assign write_valid = enqueue_write_valid || (spill_write_valid && spill_write_ready);
  assign write_address = enqueue_write_valid ? enqueue_write_address : spill_write_address;
  assign write_data = enqueue_write_valid ? enqueue_write_data : spill_write_data;

  // both sources are encoded ahead of the late select
  qlm_secded_encode u_enqueue_encode (
    .data  (enqueue_write_data),
    .check (enqueue_write_check)
  );

  qlm_secded_encode u_spill_encode (
    .data  (spill_write_data),
    .check (spill_write_check)
  );

  assign write_check = enqueue_write_valid ? enqueue_write_check : spill_write_check;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      qdr_wr_valid <= 1'b0;
      qdr_wr_addr <= '0;
    end else begin
      qdr_wr_valid <= write_valid;
      qdr_wr_addr <= write_address;
    end
  end

  always_ff @(posedge clock) begin
    qdr_wdata <= {write_check, write_data};
  end

  // write window, the output register and the seven writes before it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < WINDOW - 1; index++) begin
        history_valid[index] <= 1'b0;
      end
    end else begin
      history_valid[0] <= qdr_wr_valid;
      for (int index = 1; index < WINDOW - 1; index++) begin
        history_valid[index] <= history_valid[index-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    history_address[0] <= qdr_wr_addr;
    for (int index = 1; index < WINDOW - 1; index++) begin
      history_address[index] <= history_address[index-1];
    end
  end

  always_comb begin
    write_window_valid[0] = qdr_wr_valid;
    write_window_address[0] = qdr_wr_addr;
    for (int index = 0; index < WINDOW - 1; index++) begin
      write_window_valid[index+1] = history_valid[index];
      write_window_address[index+1] = history_address[index];
    end
  end

  // The writes that can enter the output register at this edge, with valids from flops: an
  // append in E2, which may yet be rejected or bypassed, and the waiting spill node, which may
  // yet lose the port. A read of either address waits a cycle and then meets the window,
  // because the late write select would otherwise sit in front of the read choice.
  assign write_presented_valid = {spill_write_valid, enqueue_write_possible};
  assign write_presented_address = {spill_write_address, enqueue_write_address};

  always_comb begin
    refill_conflict = 1'b0;
    for (int index = 0; index < WINDOW; index++) begin
      refill_conflict |= write_window_valid[index] && write_window_address[index] == refill_read_address;
    end
    for (int index = 0; index < 2; index++) begin
      refill_conflict |= write_presented_valid[index] && write_presented_address[index] == refill_read_address;
    end
  end

  // The prefetcher checks each of its sources against the window and the presented writes
  // before its port choice, so that the compare is off that choice. It presents a read only
  // outside them.
  assign read_allowed = !read_block && !core_hold && tag_count != 4'(TAG_DEPTH);
  assign prefetch_eligible = prefetch_read_valid;
  assign refill_eligible = refill_read_valid && !refill_conflict;
  assign refill_first = refill_read_urgent && !prefetch_read_continuation;
  assign prefetch_read_ready = read_allowed && prefetch_eligible && !(refill_first && refill_eligible);
  assign refill_read_ready = read_allowed && refill_eligible && !(!refill_first && prefetch_eligible);
  assign read_valid = prefetch_read_ready || refill_read_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      qdr_rd_valid <= 1'b0;
      qdr_rd_addr <= '0;
    end else begin
      qdr_rd_valid <= read_valid;
      qdr_rd_addr <= refill_read_ready ? refill_read_address : prefetch_read_address;
    end
  end

  // Tag fifo, in read order. Its head and whether it holds a tag are registered, so that
  // a return is known from flops.
  assign tag_push = read_valid;
  assign tag_pop = return_valid;
  assign tag_read_pointer_next = tag_read_pointer + 3'(tag_pop);
  assign tag_count_next = tag_push ? tag_count + 4'd1 - 4'(tag_pop) : tag_count - 4'(tag_pop);
  assign {tag_head_refill, tag_head} = tag_head_entry;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= '0;
      tag_nonempty <= 1'b0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 3'd1;
      end
      tag_read_pointer <= tag_read_pointer_next;
      tag_count <= tag_count_next;
      tag_nonempty <= tag_push || tag_count > 4'(tag_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (tag_push) begin
      tag_entry[tag_write_pointer] <= {refill_read_ready, prefetch_read_tag};
    end
    if (tag_push && tag_write_pointer == tag_read_pointer_next) begin
      tag_head_entry <= {refill_read_ready, prefetch_read_tag};
    end else begin
      tag_head_entry <= tag_entry[tag_read_pointer_next];
    end
  end

  // input capture
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= qdr_rdata_valid && !read_block;
    end
  end

  always_ff @(posedge clock) begin
    capture_data <= qdr_rdata;
  end

  // raw next pointer, ahead of the correction
  assign return_valid = capture_valid && tag_nonempty;
  assign prefetch_return_raw_valid = return_valid && !tag_head_refill;
  assign prefetch_return_raw_tag = tag_head;
  assign prefetch_return_raw_next = capture_data[63:44];

  qlm_secded_decode u_decode (
    .codeword      (capture_data),
    .data          (decoder_data),
    .corrected     (decoder_corrected),
    .uncorrectable (decoder_uncorrectable),
    .next_changed  (decoder_next_changed)
  );

  // decoded entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= return_valid;
    end
  end

  always_ff @(posedge clock) begin
    decoded_refill <= tag_head_refill;
    decoded_tag <= tag_head;
    decoded_data <= decoder_data;
    decoded_corrected <= decoder_corrected;
    decoded_uncorrectable <= decoder_uncorrectable;
    decoded_next_changed <= decoder_next_changed;
  end

  assign prefetch_return_valid = decoded_valid && !decoded_refill;
  assign prefetch_return_tag = decoded_tag;
  assign prefetch_return_data = decoded_data;
  assign prefetch_return_corrected = decoded_corrected;
  assign prefetch_return_uncorrectable = decoded_uncorrectable;
  assign prefetch_return_next_changed = decoded_next_changed;
  assign refill_return_valid = decoded_valid && decoded_refill;
  assign refill_return_data = decoded_data;
  assign corrected_error = decoded_valid && decoded_corrected;
  assign uncorrectable_error = decoded_valid && decoded_uncorrectable;

  // the stop controller closes the gate on this, so a write arriving now must count
  assign idle = tag_count == 4'd0 && !qdr_wr_valid && !enqueue_write_valid;

`ifndef SYNTHESIS
  tag_fifo_overflow : assert property (@(posedge clock) !tag_push || tag_count != 4'(TAG_DEPTH));
  tag_fifo_underflow : assert property (@(posedge clock) !capture_valid || tag_count != 4'd0);
  tag_head_stale : assert property (@(posedge clock) disable iff (!reset_n)
    tag_nonempty == (tag_count != 4'd0) && (tag_count == 4'd0 || tag_head_entry == tag_entry[tag_read_pointer]));
  read_with_write : assert property (@(posedge clock) !(qdr_rd_valid && qdr_wr_valid && qdr_wr_addr == qdr_rd_addr));
  for (genvar age = 1; age <= WINDOW; age++) begin : g_window_check
    read_inside_write_window : assert property (@(posedge clock)
      !(qdr_rd_valid && $past(qdr_wr_valid, age) && $past(qdr_wr_addr, age) == qdr_rd_addr));
  end
`endif

endmodule
