package qlm_core_pkg;

  typedef struct packed {
    logic       valid;
    logic [2:0] count;
    logic [1:0] head;
    logic       fetching;
    logic [6:0] low;
    logic       high_nonzero;
    logic       borrow;
  } queue_row_t;

  // A queue number as a one-hot group of 16 and, for each group, the member number gated by
  // that group's bit. Every group then decodes its own rows from its own copy, so that only
  // the group bits and four member bits travel over the rows, not 16 member lines. The
  // gating keeps the copies distinct, so that synthesis does not merge them back into one.
  typedef struct packed {
    logic [15:0]      group;
    logic [15:0][3:0] member;
  } queue_select_t;

  function automatic queue_select_t queue_select(input logic [7:0] queue);
    queue_select.group = 16'd1 << queue[7:4];
    for (int group = 0; group < 16; group++) begin
      queue_select.member[group] = queue_select.group[group] ? queue[3:0] : 4'd0;
    end
  endfunction

  function automatic logic select_row(input queue_select_t select, input int row);
    return select.group[row / 16] && select.member[row / 16] == 4'(row % 16);
  endfunction

  function automatic logic [255:0] row_enable(input queue_select_t select);
    for (int row = 0; row < 256; row++) begin
      row_enable[row] = select_row(select, row);
    end
  endfunction

  // one bit of a per-queue vector, read as an AND-OR tree
  function automatic logic select_bit(input queue_select_t select, input logic [255:0] bits);
    logic [255:0] gated;
    for (int row = 0; row < 256; row++) begin
      gated[row] = bits[row] && select_row(select, row);
    end
    return |gated;
  endfunction

endpackage
