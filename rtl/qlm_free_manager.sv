module qlm_free_manager (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic [3:0]  free_valid,
  input  logic [79:0] free_pointer,
  input  logic        recovered_valid,
  input  logic [19:0] recovered_pointer,
  output logic        free_stall,

  output logic        grant_push,
  output logic [19:0] grant_pointer,
  input  logic [3:0]  grant_space,

  output logic        spill_write_valid,
  output logic [19:0] spill_write_address,
  output logic [63:0] spill_write_data,
  input  logic        spill_write_ready,
  output logic        refill_read_valid,
  output logic [19:0] refill_read_address,
  output logic        refill_read_urgent,
  input  logic        refill_read_ready,
  input  logic        refill_return_valid,
  input  logic [63:0] refill_return_data,

  output logic [20:0] free_count,
  output logic [20:0] next_unused,
  input  logic        next_unused_write,
  input  logic [20:0] next_unused_value
);

  localparam int SOURCES = 5;
  localparam int BANKS = 5;
  localparam int BANK_DEPTH = 8;
  localparam int ROW_BITS = $clog2(BANK_DEPTH);
  localparam int STALL_LEVEL = 8;
  localparam int STACKS = 4;
  localparam int NODE_DEPTH = 4;

  localparam logic [9:0] SPILL_LEVEL = 10'd448;
  localparam logic [9:0] REFILL_LEVEL = 10'd64;
  localparam logic [9:0] URGENT_LEVEL = 10'd16;
  localparam logic [20:0] POINTER_SPACE = 21'h10_0000;

  logic        staged_valid [SOURCES];
  logic [19:0] staged_pointer [SOURCES];
  logic [2:0]  staged_count;
  logic [2:0]  incoming_count;
  logic [SOURCES:0] incoming_level;
  logic [2:0]  staged_ahead [SOURCES];

  logic [19:0] bank_head [BANKS];
  logic [2:0]  buffer_write_bank;
  logic [3:0]  buffer_write_sum;
  logic [2:0]  buffer_write_bank_next;
  logic [2:0]  buffer_read_bank;
  logic [5:0]  buffer_count;
  logic [6:0]  buffer_count_next;
  logic [6:0]  buffer_count_sum;
  logic [STALL_LEVEL+1:0] buffer_level [2];
  logic [1:0]  buffer_pop_given;
  logic [1:0]  stall_given;
  logic        buffer_any;
  logic [19:0] buffer_head;
  logic        buffer_pop;

  logic        spill_mode;
  logic        ring_write_from_buffer;
  logic        ring_write_from_nodes;
  logic        ring_write;
  logic [19:0] ring_write_data;
  logic [8:0]  ring_write_pointer;
  logic        ring_read;
  logic [8:0]  ring_read_pointer;
  logic [31:0] ring_read_data;
  logic [9:0]  ring_stored;
  logic [9:0]  ring_stored_given [2];
  logic        ring_read_stage1;
  logic        ring_read_stage2;
  logic        ring_busy;

  logic [19:0] assembly [3];
  logic [1:0]  assembly_count;
  logic [1:0]  assembly_slot;
  logic        assembly_fill;
  logic [19:0] spill_node [3];
  logic        spill_node_clock;
  logic        spill_node_full;
  logic        spill_node_load;
  logic        spill_accept;

  logic [3:0]  grant_reserved;
  logic        grant_room;
  logic [1:0]  grant_from_buffer_given;
  logic [1:0]  ring_write_given;
  logic [1:0]  ring_read_given;
  logic        unused_available;
  logic        grant_from_buffer;
  logic        grant_from_unused;
  logic        grant_from_assembly;
  logic        grant_take;
  logic [19:0] grant_next;

  logic [19:0] stack_top [STACKS];
  logic        stack_nonempty [STACKS];
  logic        stack_reading [STACKS];
  logic [1:0]  spill_stack;
  logic [1:0]  refill_stack;
  logic        refill_accept;

  logic [1:0]  node_stack [NODE_DEPTH];
  logic [19:0] node_address [NODE_DEPTH];
  logic [39:0] node_pair [NODE_DEPTH];
  logic [1:0]  node_issue_pointer;
  logic [1:0]  node_return_pointer;
  logic [1:0]  node_drain_pointer;
  logic [2:0]  node_count;
  logic [2:0]  node_returned;
  logic [1:0]  node_part;
  logic        node_pop;
  logic [1:0]  return_stack;
  logic [19:0] return_node;
  logic [19:0] return_next;

  logic        unused_write_pending;
  logic [20:0] unused_write_value;
  logic [20:0] unused_skip;

  // input register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        staged_valid[source] <= 1'b0;
      end
    end else begin
      for (int source = 0; source < 4; source++) begin
        staged_valid[source] <= free_valid[source];
      end
      staged_valid[4] <= recovered_valid;
    end
  end

  always_ff @(posedge clock) begin
    for (int source = 0; source < 4; source++) begin
      staged_pointer[source] <= free_pointer[20*source +: 20];
    end
    staged_pointer[4] <= recovered_pointer;
  end

  always_comb begin
    incoming_count = {2'd0, recovered_valid};
    for (int source = 0; source < 4; source++) begin
      incoming_count += 3'(free_valid[source]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_count <= '0;
    end else begin
      staged_count <= incoming_count;
    end
  end

  // The frees arrive late, so the stall level counts them as a thermometer with the
  // latest source added last, instead of through an adder.
  always_comb begin
    incoming_level = '0;
    incoming_level[0] = 1'b1;
    incoming_level[1] = recovered_valid;
    for (int source = 0; source < 4; source++) begin
      for (int level = SOURCES; level > 0; level--) begin
        incoming_level[level] = incoming_level[level] || (incoming_level[level-1] && free_valid[source]);
      end
    end
  end

  // five input banks filled in turn, so that no bank takes two staged pointers in one cycle
  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int source = 0; source < SOURCES; source++) begin
      staged_ahead[source] = ahead;
      ahead += 3'(staged_valid[source]);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0]  distance;
    logic        load;
    logic [19:0] load_data;
    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row;
    logic [19:0] row_data [BANK_DEPTH];

    assign distance = 3'(bank) >= buffer_write_bank ? 3'(bank) - buffer_write_bank
                                                   : 3'(bank) + 3'(BANKS) - buffer_write_bank;
    assign load = distance < staged_count;

    always_comb begin
      load_data = '0;
      for (int source = 0; source < SOURCES; source++) begin
        load_data |= staged_pointer[source] & {20{staged_valid[source] && staged_ahead[source] == distance}};
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        write_row <= '0;
        read_row <= '0;
      end else begin
        write_row <= write_row + ROW_BITS'(load);
        read_row <= read_row + ROW_BITS'(buffer_pop && buffer_read_bank == 3'(bank));
      end
    end

    for (genvar row = 0; row < BANK_DEPTH; row++) begin : g_row
      logic        row_clock;
      logic [19:0] row_value;

      qlm_clock_gate u_gate (
        .clock       (clock),
        .enable      (load && write_row == ROW_BITS'(row)),
        .test_enable (test_enable),
        .gated_clock (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_value <= load_data;
      end

      assign row_data[row] = row_value;
    end

    assign bank_head[bank] = row_data[read_row];
  end

  assign buffer_any = buffer_count != 6'd0;
  assign buffer_head = bank_head[buffer_read_bank];
  assign buffer_pop = grant_from_buffer || ring_write_from_buffer || assembly_fill;
  assign buffer_write_sum = buffer_write_bank + staged_count;
  assign buffer_write_bank_next = 3'(buffer_write_sum >= 4'(BANKS) ? buffer_write_sum - 4'(BANKS) : buffer_write_sum);
  assign buffer_count_next = {1'b0, buffer_count} + {4'd0, staged_count} - {6'd0, buffer_pop};
  assign buffer_count_sum = {1'b0, buffer_count} + {4'd0, staged_count};

  // stall terms for either grant room, chosen by the room last
  always_comb begin
    for (int room = 0; room < 2; room++) begin
      for (int level = 0; level <= STALL_LEVEL + 1; level++) begin
        buffer_level[room][level] = buffer_count_sum >= 7'(level) + 7'(buffer_pop_given[room]);
      end
      stall_given[room] = 1'b0;
      for (int level = 0; level <= SOURCES; level++) begin
        stall_given[room] |= incoming_level[level] && buffer_level[room][STALL_LEVEL + 1 - level];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write_bank <= '0;
      buffer_read_bank <= '0;
      buffer_count <= '0;
      free_stall <= 1'b0;
    end else begin
      buffer_write_bank <= buffer_write_bank_next;
      if (buffer_pop) begin
        buffer_read_bank <= buffer_read_bank == 3'(BANKS - 1) ? 3'd0 : buffer_read_bank + 3'd1;
      end
      buffer_count <= buffer_count_next[5:0];
      free_stall <= grant_room ? stall_given[1] : stall_given[0];
    end
  end

  // grant selection
  assign grant_reserved = {3'd0, grant_push} + {3'd0, ring_read_stage1} + {3'd0, ring_read_stage2};
  assign grant_room = grant_space > grant_reserved;
  assign ring_busy = ring_stored != 10'd0 || ring_read_stage1 || ring_read_stage2;
  assign unused_available = !next_unused[20] && !unused_write_pending;
  assign grant_from_buffer = grant_room && buffer_any && !ring_read_stage2;
  assign grant_from_unused = grant_room && !buffer_any && !ring_busy && unused_available;
  assign grant_from_assembly = grant_room && !buffer_any && !ring_busy && !unused_available
                            && assembly_count != 2'd0 && assembly_count != 2'd3;
  assign grant_take = ring_read_stage2 || grant_from_buffer || grant_from_unused || grant_from_assembly;

  always_comb begin
    if (ring_read_stage2) begin
      grant_next = ring_read_data[19:0];
    end else if (grant_from_buffer) begin
      grant_next = buffer_head;
    end else if (grant_from_unused) begin
      grant_next = next_unused[19:0];
    end else begin
      grant_next = assembly_count == 2'd2 ? assembly[1] : assembly[0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grant_push <= 1'b0;
      grant_pointer <= '0;
    end else begin
      grant_push <= grant_take;
      grant_pointer <= grant_next;
    end
  end

  // The ring is read only while the input buffer is empty, and every read holds a place in
  // the grant fifo. A pointer that waits only because a ring read takes the grant in this
  // cycle stays in the buffer, since moving it to the ring would cost two empty grant cycles.
  assign spill_mode = ring_stored > SPILL_LEVEL;
  assign ring_write_from_buffer = buffer_any && !grant_from_buffer && !spill_mode
                                  && !(ring_read_stage2 && grant_room);
  assign ring_write_from_nodes = node_returned != 3'd0 && !ring_write_from_buffer;
  assign ring_write = ring_write_from_buffer || ring_write_from_nodes;
  assign ring_read = ring_stored != 10'd0 && !buffer_any && grant_room;

  // The grant room comes late from the grant fifo, so the buffer pop and the ring count
  // are formed for either value of it and chosen by it last.
  always_comb begin
    for (int room = 0; room < 2; room++) begin
      grant_from_buffer_given[room] = room == 1 && buffer_any && !ring_read_stage2;
      ring_write_given[room] = (buffer_any && !grant_from_buffer_given[room] && !spill_mode
                                && !(ring_read_stage2 && room == 1))
                            || node_returned != 3'd0;
      ring_read_given[room] = room == 1 && ring_stored != 10'd0 && !buffer_any;
      buffer_pop_given[room] = buffer_any && (grant_from_buffer_given[room] || !spill_mode
                                              && !(ring_read_stage2 && room == 1)
                                              || spill_mode && (assembly_count != 2'd3 || !spill_node_full));
      ring_stored_given[room] = ring_stored;
      if (ring_write_given[room] && !ring_read_given[room]) begin
        ring_stored_given[room] = ring_stored + 10'd1;
      end else if (ring_read_given[room] && !ring_write_given[room]) begin
        ring_stored_given[room] = ring_stored - 10'd1;
      end
    end
  end

  always_comb begin
    ring_write_data = buffer_head;
    if (!ring_write_from_buffer) begin
      case (node_part)
        2'd0: ring_write_data = node_address[node_drain_pointer];
        2'd1: ring_write_data = node_pair[node_drain_pointer][39:20];
        default: ring_write_data = node_pair[node_drain_pointer][19:0];
      endcase
    end
  end

  qlm_sram_512x32 u_ring (
    .clock         (clock),
    .write_enable  (ring_write),
    .write_address (ring_write_pointer),
    .write_data    ({12'd0, ring_write_data}),
    .read_enable   (ring_read),
    .read_address  (ring_read_pointer),
    .read_data     (ring_read_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_write_pointer <= '0;
      ring_read_pointer <= '0;
      ring_stored <= '0;
      ring_read_stage1 <= 1'b0;
      ring_read_stage2 <= 1'b0;
    end else begin
      ring_write_pointer <= ring_write_pointer + {8'd0, ring_write};
      ring_read_pointer <= ring_read_pointer + {8'd0, ring_read};
      ring_stored <= grant_room ? ring_stored_given[1] : ring_stored_given[0];
      ring_read_stage1 <= ring_read;
      ring_read_stage2 <= ring_read_stage1;
    end
  end

  // spill node assembly
  // A full assembly moves into the spill node, which waits there for the write port. The assembly
  // then takes a pointer in every cycle as long as each node gets a write within three cycles.
  assign spill_node_load = assembly_count == 2'd3 && !spill_node_full;
  assign assembly_slot = spill_node_load ? 2'd0 : assembly_count;
  assign assembly_fill = buffer_any && !grant_from_buffer && spill_mode && (assembly_count != 2'd3 || !spill_node_full);
  assign spill_write_valid = spill_node_full && !stack_reading[spill_stack];
  assign spill_write_address = spill_node[0];
  assign spill_write_data = {stack_nonempty[spill_stack] ? stack_top[spill_stack] : spill_node[0],
                             spill_node[1], spill_node[2], 4'd0};
  assign spill_accept = spill_write_valid && spill_write_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      assembly_count <= '0;
      spill_node_full <= 1'b0;
      spill_stack <= '0;
    end else begin
      assembly_count <= assembly_slot + {1'b0, assembly_fill} - {1'b0, grant_from_assembly};
      if (spill_node_load) begin
        spill_node_full <= 1'b1;
      end else if (spill_accept) begin
        spill_node_full <= 1'b0;
      end
      if (spill_accept) begin
        spill_stack <= spill_stack + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_assembly_slot
    logic        slot_clock;
    logic [19:0] slot_data;

    qlm_clock_gate u_gate (
      .clock       (clock),
      .enable      (assembly_fill && assembly_slot == 2'(slot)),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= buffer_head;
    end

    assign assembly[slot] = slot_data;
  end

  qlm_clock_gate u_spill_node_gate (
    .clock       (clock),
    .enable      (spill_node_load),
    .test_enable (test_enable),
    .gated_clock (spill_node_clock)
  );

  always_ff @(posedge spill_node_clock) begin
    spill_node <= assembly;
  end

  // a node row is held from its read until its three pointers are in the ring
  assign refill_read_valid = next_unused[20]
                          && ring_stored < REFILL_LEVEL
                          && stack_nonempty[refill_stack]
                          && !stack_reading[refill_stack]
                          && node_count != 3'(NODE_DEPTH)
                          && !(spill_write_valid && spill_stack == refill_stack);
  assign refill_read_address = stack_top[refill_stack];
  assign refill_read_urgent = ring_stored < URGENT_LEVEL;
  assign refill_accept = refill_read_valid && refill_read_ready;

  assign return_stack = node_stack[node_return_pointer];
  assign return_node = node_address[node_return_pointer];
  assign return_next = refill_return_data[63:44];
  assign node_pop = ring_write_from_nodes && node_part == 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refill_stack <= '0;
      node_issue_pointer <= '0;
      node_return_pointer <= '0;
      node_drain_pointer <= '0;
      node_count <= '0;
      node_returned <= '0;
      node_part <= '0;
      for (int stack = 0; stack < STACKS; stack++) begin
        stack_nonempty[stack] <= 1'b0;
        stack_reading[stack] <= 1'b0;
      end
    end else begin
      if (refill_accept || !stack_nonempty[refill_stack] || stack_reading[refill_stack]) begin
        refill_stack <= refill_stack + 2'd1;
      end
      node_issue_pointer <= node_issue_pointer + {1'b0, refill_accept};
      node_return_pointer <= node_return_pointer + {1'b0, refill_return_valid};
      node_drain_pointer <= node_drain_pointer + {1'b0, node_pop};
      node_count <= node_count + 3'(refill_accept) - 3'(node_pop);
      node_returned <= node_returned + 3'(refill_return_valid) - 3'(node_pop);
      if (node_pop) begin
        node_part <= '0;
      end else if (ring_write_from_nodes) begin
        node_part <= node_part + 2'd1;
      end
      for (int stack = 0; stack < STACKS; stack++) begin
        if (spill_accept && spill_stack == 2'(stack)) begin
          stack_nonempty[stack] <= 1'b1;
        end else if (refill_return_valid && return_stack == 2'(stack)) begin
          stack_nonempty[stack] <= return_next != return_node;
        end
        if (refill_accept && refill_stack == 2'(stack)) begin
          stack_reading[stack] <= 1'b1;
        end else if (refill_return_valid && return_stack == 2'(stack)) begin
          stack_reading[stack] <= 1'b0;
        end
      end
    end
  end

  // the bottom node of a stack points at itself
  for (genvar stack = 0; stack < STACKS; stack++) begin : g_stack_top
    logic        spill_here;
    logic        return_here;
    logic        top_clock;
    logic [19:0] top_data;

    assign spill_here = spill_accept && spill_stack == 2'(stack);
    assign return_here = refill_return_valid && return_stack == 2'(stack);

    qlm_clock_gate u_gate (
      .clock       (clock),
      .enable      (spill_here || return_here),
      .test_enable (test_enable),
      .gated_clock (top_clock)
    );

    always_ff @(posedge top_clock) begin
      top_data <= spill_here ? spill_node[0] : return_next;
    end

    assign stack_top[stack] = top_data;
  end

  for (genvar row = 0; row < NODE_DEPTH; row++) begin : g_node_row
    logic        issue_clock;
    logic        return_clock;
    logic [21:0] issue_data;
    logic [39:0] return_data;

    qlm_clock_gate u_issue_gate (
      .clock       (clock),
      .enable      (refill_accept && node_issue_pointer == 2'(row)),
      .test_enable (test_enable),
      .gated_clock (issue_clock)
    );

    qlm_clock_gate u_return_gate (
      .clock       (clock),
      .enable      (refill_return_valid && node_return_pointer == 2'(row)),
      .test_enable (test_enable),
      .gated_clock (return_clock)
    );

    always_ff @(posedge issue_clock) begin
      issue_data <= {refill_stack, stack_top[refill_stack]};
    end

    always_ff @(posedge return_clock) begin
      return_data <= refill_return_data[43:4];
    end

    assign node_stack[row] = issue_data[21:20];
    assign node_address[row] = issue_data[19:0];
    assign node_pair[row] = return_data;
  end

  // a NEXT_UNUSED write is applied over two cycles, and no pointer is granted from the counter meanwhile
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unused_write_pending <= 1'b0;
      unused_write_value <= '0;
      unused_skip <= '0;
      next_unused <= '0;
      free_count <= POINTER_SPACE;
    end else begin
      unused_write_pending <= next_unused_write;
      if (next_unused_write) begin
        unused_write_value <= {next_unused_value[20], next_unused_value[19:0] & {20{!next_unused_value[20]}}};
      end
      unused_skip <= '0;
      if (unused_write_pending && unused_write_value > next_unused) begin
        next_unused <= unused_write_value;
        unused_skip <= unused_write_value - next_unused;
      end else if (grant_from_unused) begin
        next_unused <= next_unused + 21'd1;
      end
      free_count <= free_count + {18'd0, staged_count} - {20'd0, grant_push} - unused_skip;
    end
  end

`ifndef SYNTHESIS
  input_buffer_overflow : assert property (@(posedge clock) buffer_count_next <= 7'(BANKS * BANK_DEPTH));
  free_count_range : assert property (@(posedge clock) free_count <= POINTER_SPACE);
  ring_overflow : assert property (@(posedge clock) ring_stored <= 10'd512);
  refill_return_expected : assert property (@(posedge clock) !refill_return_valid || node_count != node_returned);

  // terms formed ahead of the grant room
  staged_count_match : assert property (@(posedge clock) disable iff (!reset_n)
    staged_count == 3'($countones({staged_valid[0], staged_valid[1], staged_valid[2], staged_valid[3], staged_valid[4]})));
  stall_level_match : assert property (@(posedge clock) disable iff (!reset_n)
    stall_given[grant_room] == (buffer_count_next + {4'd0, incoming_count} > 7'(STALL_LEVEL)));
  ring_count_match : assert property (@(posedge clock) disable iff (!reset_n)
    buffer_pop_given[grant_room] == buffer_pop
    && ring_stored_given[grant_room] == ring_stored + {9'd0, ring_write} - {9'd0, ring_read});

  // input buffer bound: the engines' frees come two cycles after their stall check and recovered
  // grants wait for it, so a stalled run adds at most 11 pointers past the stall level besides the
  // fetch returns, of which the prefetcher has at most 13 to come
  logic [5:0] stalled_returns;
  logic [5:0] stalled_returns_next;

  assign stalled_returns_next = free_stall ? stalled_returns + 6'(free_valid[1]) : 6'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stalled_returns <= '0;
    end else begin
      stalled_returns <= stalled_returns_next;
    end
  end

  engine_free_after_stall : assert property (@(posedge clock) disable iff (!reset_n)
    $past(free_stall, 2) |-> !free_valid[0] && !free_valid[2] && !free_valid[3]);
  recovered_after_stall : assert property (@(posedge clock) disable iff (!reset_n)
    free_stall |-> !recovered_valid);
  stalled_return_count : assert property (@(posedge clock) disable iff (!reset_n)
    stalled_returns_next <= 6'd13);
  input_buffer_bound : assert property (@(posedge clock) disable iff (!reset_n)
    buffer_count_next + {4'd0, incoming_count} <= 7'(STALL_LEVEL + 11) + {1'b0, stalled_returns_next});
`endif

endmodule
