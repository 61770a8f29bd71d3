module qlm_head_cache (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        fill_valid,
  input  logic [7:0]  fill_queue,
  input  logic [1:0]  fill_slot,
  input  logic [63:0] fill_data,

  input  logic        bypass_valid,
  input  logic [7:0]  bypass_queue,
  input  logic [1:0]  bypass_slot,
  input  logic [63:0] bypass_data,
  output logic        bypass_ready,

  input  logic        read_valid,
  input  logic [7:0]  read_queue,
  input  logic [1:0]  read_slot,
  output logic [63:0] read_data
);

  localparam int DEPTH = 4;

  logic [8:0]  read_address;
  logic [8:0]  fill_address;
  logic [8:0]  bypass_address;
  logic [3:0]  slot_forward;
  logic [63:0] slot_forward_data [4];
  logic [63:0] bank_read_data [2];
  logic [1:0]  bank_room;
  logic [1:0]  room_given [2];
  logic        bypass_room;

  logic        forward_d1;
  logic [63:0] forward_data_d1;
  logic        bank_d1;
  logic        forward_d2;
  logic [63:0] forward_data_d2;
  logic        bank_d2;

  assign read_address = {read_queue, read_slot[1]};
  assign fill_address = {fill_queue, fill_slot[1]};
  assign bypass_address = {bypass_queue, bypass_slot[1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic              fill_here;
    logic              bypass_here;
    logic              read_here;
    logic [2:0]        occupancy;
    logic [2:0]        occupancy_next;
    logic [1:0]        head_index;
    logic [1:0]        tail_index;
    logic [DEPTH-1:0]  entry_valid;
    logic [8:0]        entry_address [DEPTH];
    logic [63:0]       entry_data [DEPTH];
    logic              write_valid;
    logic [8:0]        write_address;
    logic [63:0]       write_data;
    logic              push_fill;
    logic              push_bypass;
    logic [1:0]        fill_index;
    logic [1:0]        bypass_index;
    logic [DEPTH-1:0]  younger [DEPTH];

    assign fill_here = fill_valid && fill_slot[0] == 1'(bank);
    assign bypass_here = bypass_valid && bypass_slot[0] == 1'(bank);
    assign read_here = read_valid && read_slot[0] == 1'(bank);

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_valid
      assign entry_valid[entry] = 3'(2'(entry - head_index)) < occupancy;
    end

    // oldest first: the queue, then the return, then the bypass
    always_comb begin
      write_valid = 1'b1;
      write_address = entry_address[head_index];
      write_data = entry_data[head_index];
      push_fill = fill_here;
      push_bypass = bypass_here;
      if (occupancy == 3'd0) begin
        if (fill_here) begin
          write_address = fill_address;
          write_data = fill_data;
          push_fill = 1'b0;
        end else if (bypass_here) begin
          write_address = bypass_address;
          write_data = bypass_data;
          push_bypass = 1'b0;
        end else begin
          write_valid = 1'b0;
        end
      end
    end

    assign fill_index = tail_index;
    assign bypass_index = tail_index + 2'(push_fill);
    assign occupancy_next = occupancy + 3'(fill_here) + 3'(bypass_here) - 3'(write_valid);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        occupancy <= '0;
        head_index <= '0;
        tail_index <= '0;
      end else begin
        occupancy <= occupancy_next;
        head_index <= head_index + 2'(write_valid && occupancy != 3'd0);
        tail_index <= tail_index + 2'(push_fill) + 2'(push_bypass);
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        entry_clock;
      logic        load_fill;
      logic        load_bypass;
      logic [8:0]  stored_address;
      logic [63:0] stored_data;

      assign load_fill = push_fill && fill_index == 2'(entry);
      assign load_bypass = push_bypass && bypass_index == 2'(entry);

      qlm_clock_gate u_gate (
        .clock       (clock),
        .enable      (load_fill || load_bypass),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored_address <= load_fill ? fill_address : bypass_address;
        stored_data <= load_fill ? fill_data : bypass_data;
      end

      assign entry_address[entry] = stored_address;
      assign entry_data[entry] = stored_data;
    end

    // entry order from the head pointer alone
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_order
      for (genvar other = 0; other < DEPTH; other++) begin : g_other
        assign younger[entry][other] = 2'(other - head_index) > 2'(entry - head_index);
      end
    end

    // The youngest queued write to the word being read wins. Both words of the queue in
    // this bank are looked up ahead of the slot, which comes late from the bookkeeping read.
    // Every entry is matched and picked on its own, so that the data select is one AND-OR.
    for (genvar word = 0; word < 2; word++) begin : g_word
      logic [DEPTH-1:0] match;
      logic [DEPTH-1:0] pick;
      logic [63:0]      data;

      always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          match[entry] = entry_valid[entry] && entry_address[entry] == {read_queue, 1'(word)};
        end
        for (int entry = 0; entry < DEPTH; entry++) begin
          pick[entry] = match[entry] && !(|(match & younger[entry]));
        end
        data = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          data = data | (entry_data[entry] & {64{pick[entry]}});
        end
      end

      assign slot_forward[word*2 + bank] = |match;
      assign slot_forward_data[word*2 + bank] = data;

`ifndef SYNTHESIS
      logic [63:0] youngest;

      always_comb begin
        youngest = '0;
        for (int age = 0; age < DEPTH; age++) begin
          if (match[2'(head_index + 2'(age))]) begin
            youngest = entry_data[2'(head_index + 2'(age))];
          end
        end
      end

      forward_pick_match : assert property (@(posedge clock) disable iff (!reset_n)
        data == youngest);
`endif
    end

    assign bank_room[bank] = occupancy_next <= 3'd1;

    // room with and without a bypass into this bank, because the bypass comes late
    for (genvar bypass = 0; bypass < 2; bypass++) begin : g_room
      logic       write_given;
      logic [2:0] next_given;

      assign write_given = occupancy != 3'd0 || fill_here || bypass == 1;
      assign next_given = occupancy + 3'(fill_here) + 3'(bypass) - 3'(write_given);
      assign room_given[bank][bypass] = next_given <= 3'd1;
    end

    qlm_sram_512x32 u_low (
      .clock         (clock),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[31:0]),
      .read_enable   (read_here),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank][31:0])
    );

    qlm_sram_512x32 u_high (
      .clock         (clock),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[63:32]),
      .read_enable   (read_here),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank][63:32])
    );

`ifndef SYNTHESIS
    write_queue_overflow : assert property (@(posedge clock) disable iff (!reset_n)
      occupancy_next <= 3'(DEPTH));
`endif
  end

  always_comb begin
    if (!bypass_valid) begin
      bypass_room = room_given[0][0] && room_given[1][0];
    end else if (bypass_slot[0]) begin
      bypass_room = room_given[0][0] && room_given[1][1];
    end else begin
      bypass_room = room_given[0][1] && room_given[1][0];
    end
  end

  // a bypass is taken at E0 only while every bank holds at most one queued write, which
  // covers two more operations in the pipeline and a return in each cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bypass_ready <= 1'b0;
    end else begin
      bypass_ready <= bypass_room;
    end
  end

  // forwarded data follows the SRAM read through D1 and D2
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_d1 <= 1'b0;
      forward_d2 <= 1'b0;
    end else begin
      forward_d1 <= read_valid && slot_forward[read_slot];
      forward_d2 <= forward_d1;
    end
  end

  always_ff @(posedge clock) begin
    forward_data_d1 <= slot_forward_data[read_slot];
    bank_d1 <= read_slot[0];
    forward_data_d2 <= forward_data_d1;
    bank_d2 <= bank_d1;
  end

  assign read_data = forward_d2 ? forward_data_d2 : bank_read_data[bank_d2];

`ifndef SYNTHESIS
  bypass_room_match : assert property (@(posedge clock) disable iff (!reset_n)
    bypass_room == &bank_room);

  fill_and_bypass_same_word : assert property (@(posedge clock) disable iff (!reset_n)
    !(fill_valid && bypass_valid && fill_queue == bypass_queue));
`endif

endmodule
