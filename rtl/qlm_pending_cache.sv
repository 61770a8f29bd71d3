module qlm_pending_cache #(
  parameter int PENDING_ENTRIES = 24
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic [7:0]  lookup_queue,

  input  logic        write_enable,
  input  logic [7:0]  write_queue,
  input  logic [19:0] write_tail,
  input  logic [5:0]  write_high,

  output logic        hit,
  output logic [19:0] hit_tail,
  output logic [5:0]  hit_high
);

  localparam int INDEX_BITS = $clog2(PENDING_ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(PENDING_ENTRIES - 1);

  logic [PENDING_ENTRIES-1:0] entry_valid;
  logic [7:0]                 entry_queue [PENDING_ENTRIES];
  logic [19:0]                entry_tail [PENDING_ENTRIES];
  logic [5:0]                 entry_high [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0][25:0] entry_state;
  logic [INDEX_BITS-1:0]      allocate_index;
  logic [PENDING_ENTRIES-1:0] allocate_select;
  logic [PENDING_ENTRIES-1:0] lookup_match;
  logic [PENDING_ENTRIES-1:0] hit_select;
  logic [PENDING_ENTRIES-1:0] match_kept;
  logic [PENDING_ENTRIES-1:0] match_oldest;
  logic [25:0]                kept_state;
  logic [25:0]                oldest_state;
  logic                       write_hit;

  always_comb begin
    allocate_select = '0;
    allocate_select[allocate_index] = 1'b1;
  end

  // The compare and the select are made at E1 and registered, so that E2 starts from the
  // hit state. The E2 write of the same cycle is forwarded, and an entry that it
  // overwrites for another queue does not hit. The oldest entry is selected apart from the
  // others, so that the late write enable only steers the last mux.
  for (genvar entry = 0; entry < PENDING_ENTRIES; entry++) begin : g_match
    assign lookup_match[entry] = entry_valid[entry] && entry_queue[entry] == lookup_queue;
  end

  assign match_kept = lookup_match & ~allocate_select;
  assign match_oldest = lookup_match & allocate_select;
  assign write_hit = write_queue == lookup_queue;

  // one reduction per bit, so that the select maps to a tree and not to a chain of entries
  for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_select
    logic [PENDING_ENTRIES-1:0] column;

    for (genvar entry = 0; entry < PENDING_ENTRIES; entry++) begin : g_column
      assign column[entry] = entry_state[entry][bit_index];
    end

    assign kept_state[bit_index] = |(column & match_kept);
    assign oldest_state[bit_index] = |(column & match_oldest);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_select <= '0;
      hit <= 1'b0;
    end else if (write_enable && write_hit) begin
      hit_select <= allocate_select;
      hit <= 1'b1;
    end else if (write_enable) begin
      hit_select <= match_kept;
      hit <= |match_kept;
    end else begin
      hit_select <= lookup_match;
      hit <= |lookup_match;
    end
  end

  always_ff @(posedge clock) begin
    if (write_enable && write_hit) begin
      hit_tail <= write_tail;
      hit_high <= write_high;
    end else if (write_enable) begin
      {hit_tail, hit_high} <= kept_state;
    end else begin
      {hit_tail, hit_high} <= kept_state | oldest_state;
    end
  end

  // age-ordered allocation: the entry overwritten is always the oldest
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      allocate_index <= '0;
    end else if (write_enable) begin
      entry_valid <= (entry_valid & ~hit_select) | allocate_select;
      allocate_index <= (allocate_index == LAST_INDEX) ? '0 : allocate_index + 1'b1;
    end
  end

  for (genvar entry = 0; entry < PENDING_ENTRIES; entry++) begin : g_entry
    logic        entry_clock;
    logic [7:0]  stored_queue;
    logic [19:0] stored_tail;
    logic [5:0]  stored_high;

    qlm_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable && allocate_select[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_queue <= write_queue;
      stored_tail <= write_tail;
      stored_high <= write_high;
    end

    assign entry_queue[entry] = stored_queue;
    assign entry_tail[entry] = stored_tail;
    assign entry_high[entry] = stored_high;
    assign entry_state[entry] = {stored_tail, stored_high};
  end

`ifndef SYNTHESIS
  hit_not_one_hot : assert property (@(posedge clock) disable iff (!reset_n)
    (hit_select & (hit_select - 1'b1)) == '0);
  // the registered hit state against the entry that hit
  function automatic logic [25:0] selected_entry();
    selected_entry = '0;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (hit_select[entry]) begin
        selected_entry |= {entry_tail[entry], entry_high[entry]};
      end
    end
  endfunction

  hit_state_forwarding : assert property (@(posedge clock) disable iff (!reset_n)
    hit |-> {hit_tail, hit_high} == selected_entry());
  hit_flag_mismatch : assert property (@(posedge clock) disable iff (!reset_n)
    hit == (hit_select != '0));
  entries_for_one_queue : assert property (@(posedge clock) disable iff (!reset_n)
    (lookup_match & (lookup_match - 1'b1)) == '0);
`endif

endmodule
