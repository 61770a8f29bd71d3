const
  DEPTH: 2;
  TOKENS: 1;
  ACK_DELAY: 3;
  HANDSHAKE_STAGES: 2;
  RESETS: 2;
  POINTER_RESETS: 1;

  -- pointer synchronizer stages, the enqueue FIFO's write pointer has one more than the rest. A side's
  -- acknowledge synchronizer has one stage fewer than the pointer it receives
  POINTER_STAGES: 3;
  COMMAND_STAGES: 4;

  -- a synchronizer stage that holds a pointer captured before the other side's clear
  BEFORE_CLEAR: 2 * DEPTH;

  -- rules whose removal gives a counterexample
  FULL_HANDSHAKE: true;
  RESET_SPACING: true;
  COMMAND_WAITS_FOR_GRANT_FLUSH: true;
  CORE_READY_OPENS_LATE: true;
  SNAPSHOT: true;
  DREQ_AFTER_RETURN_FLUSH: true;
  HOLD_IN_WAIT: true;
  DRAIN_FOLLOWS_REQUEST: true;
  REFILL_AFTER_REQUEST_FALLS: true;

  -- rule whose removal gives a counterexample with TOKENS: 2
  PUSH_WAITS_FOR_WALK: true;

  -- rule whose removal gives a counterexample with POINTER_RESETS: 2
  WALK_IN_OWN_FLUSH: true;

  -- rules of the RTL whose removal gives no counterexample here
  CORE_READY_CLEARED_BY_RESET: true;
  ACK_AT_ONCE_ONLY_IN_OWN_FLUSH: true;
  REFILL_FROM_ACKNOWLEDGE: true;
  COMMAND_WAITS_FOR_WALK: true;

  -- QDR controller, shortened
  ADDRESSES: 2;
  LATENCY: 2;
  WINDOW: 3;
  WAIT_CYCLES: 3;

type
  Mode: enum { POINTERS, DEQUEUES, MEMORY };
  Clock: enum { MCLK, LCLK };
  Fifo: 0..1;
  Side: enum { WRITER, READER };
  Ptr: 0..2 * DEPTH - 1;
  View: 0..BEFORE_CLEAR;
  Slot: 0..DEPTH - 1;
  Token: scalarset(TOKENS);
  Mask: 0..3;
  Kind: enum { APPEND, RELEASE, GRANT, REQUEST, ANSWER };
  Holding: enum { NONE, HOLDS, STALE };
  Phase: enum { DONE, REQUESTING, RELEASING };

  Entry: record
    kind: Kind;
    token: Token;
    stale: boolean;
    live: boolean;
    recovered: boolean;
  end;

  -- a flop seen by the other domain; prev is what a late or metastable capture can still see
  Signal: record
    value: Ptr;
    prev: Ptr;
    fresh: boolean;
    late: Mask;
  end;

  Half: record
    ptr: Signal;
    advance: boolean;
    sync: array[1..COMMAND_STAGES] of View;
    snapshot: View;
    req: Signal;
    ack: Signal;
    req_seen: array[1..HANDSHAKE_STAGES] of 0..1;
    ack_seen: array[1..COMMAND_STAGES - 1] of 0..1;
    flush: 0..ACK_DELAY + 1;
    phase: Phase;
  end;

  -- the grant FIFO's rows start at base in each epoch, and walk marks the rows still to be walked
  Crossing: record
    side: array[Side] of Half;
    slot: array[Slot] of Entry;
    base: Slot;
    walk: array[Slot] of boolean;
    walk_row: Slot;
  end;

  Request: record
    token: Token;
    stale: boolean;
    marked: boolean;
  end;

  Address: 0..ADDRESSES - 1;
  Age: 0..WINDOW;
  StopState: enum { WAIT, RUN, DRAIN, STOPPED };
  CalState: enum { IDLE, REQUESTED, GRANTED, RELEASED };
  Read: record
    address: Address;
    stale: boolean;
  end;

var
  mode: Mode;
  in_reset: array[Clock] of boolean;
  -- lclk edges left after mrst_n until pp_core_ready may open
  lclk_core_reset: 0..3;
  resets_left: 0..RESETS;

  fifo: array[Fifo] of Crossing;
  core_ready: Signal;
  core_ready_seen: array[1..2] of 0..1;

  free: array[Token] of boolean;
  queued: array[Token] of boolean;
  lost: array[Token] of boolean;
  held: array[Token] of Holding;

  outstanding: array[Token] of boolean;
  window: array[Token] of Request;
  returns_before_reset: boolean;

  stop: StopState;
  waited: 0..WAIT_CYCLES;
  gate: boolean;
  cal_ack: boolean;
  cal_req: boolean;
  controller: CalState;
  mclk_running: boolean;
  pipe: array[1..LATENCY] of Read;
  age: array[Address] of Age;
  written: array[Address] of Age;
  tags: 0..LATENCY;
  write_pending: boolean;

-- gray code

function gray(v: Ptr): Ptr;
begin
  return v ^ (v >> 1);
end;

-- a two-bit gray code is its own inverse
function binary(g: Ptr): Ptr;
begin
  return g ^ (g >> 1);
end;

-- bitwise and of two-bit values, because rumur takes & after a variable as the logical and
function both(a: Mask; b: Mask): Mask;
begin
  return (a / 2) * (b / 2) * 2 + (a % 2) * (b % 2);
end;

function captured(s: Signal): Ptr;
begin
  if !s.fresh then
    return s.value;
  end;
  return binary(gray(s.value) ^ both(gray(s.prev) ^ gray(s.value), s.late));
end;

function canonical(s: Signal; m: Mask): boolean;
begin
  return s.fresh & s.late = 0 & both(m, gray(s.prev) ^ gray(s.value)) = m;
end;

procedure drive(var s: Signal; v: Ptr);
begin
  if s.value != v then
    s.prev := s.value;
    s.value := v;
    s.fresh := true;
    s.late := 0;
  end;
end;

procedure settle(var s: Signal);
begin
  s.fresh := false;
  s.late := 0;
  undefine s.prev;
end;

-- sides and their domains

function domain(f: Fifo; s: Side): Clock;
begin
  if (f = 0) = (s = WRITER) then
    return LCLK;
  end;
  return MCLK;
end;

function side_in(f: Fifo; d: Clock): Side;
begin
  if domain(f, WRITER) = d then
    return WRITER;
  end;
  return READER;
end;

function other(s: Side): Side;
begin
  if s = WRITER then
    return READER;
  end;
  return WRITER;
end;

function side_in_reset(f: Fifo; s: Side): boolean;
begin
  return in_reset[domain(f, s)];
end;

function counts_at_flush(f: Fifo; s: Side): boolean;
begin
  return domain(f, s) = MCLK & (mode = DEQUEUES & f = 1 | mode = POINTERS);
end;

function stages(f: Fifo; s: Side): 1..COMMAND_STAGES;
begin
  if mode = POINTERS & f = 0 & s = READER then
    return COMMAND_STAGES;
  end;
  return POINTER_STAGES;
end;

function synced(f: Fifo; s: Side): Ptr;
begin
  return fifo[f].side[s].sync[stages(f, s)];
end;

-- the grant FIFO's mclk side counts and walks from its view of the cycle before the request was seen, because
-- the cleared pointer can reach its synchronizer output in the same cycle as the request. The enqueue FIFO's
-- view is a stage older than that already
function snapshots(f: Fifo; s: Side): boolean;
begin
  return SNAPSHOT & counts_at_flush(f, s) & stages(f, s) = POINTER_STAGES;
end;

function flushing(h: Half): boolean;
begin
  return h.req_seen[HANDSHAKE_STAGES] = 1 | h.flush != 0;
end;

-- a side opens in the cycle in which its synchronizer shows the acknowledge low again, an edge before its
-- phase is DONE
function open(f: Fifo; s: Side): boolean;
begin
  return fifo[f].side[s].phase = DONE
       | fifo[f].side[s].phase = RELEASING & fifo[f].side[s].ack_seen[stages(f, s) - 1] = 0;
end;

-- storage row of a pointer
function row(f: Fifo; p: Ptr): Slot;
begin
  return (p + fifo[f].base) % DEPTH;
end;

function walking(): boolean;
begin
  return exists i: Slot do fifo[1].walk[i] end;
end;

-- the walk takes the rows in grant order from walk_row
function next_walk_row(): Slot;
var
  next: Slot;
begin
  next := fifo[1].walk_row;
  for k := DEPTH - 1 to 0 by -1 do
    if fifo[1].walk[(fifo[1].walk_row + k) % DEPTH] then
      next := (fifo[1].walk_row + k) % DEPTH;
    end;
  end;
  return next;
end;

-- the grant FIFO's mclk side refills once the new epoch has begun on both sides, which is once its request has
-- fallen on a reset side and from its acknowledge on when it responds. A push waits while its own row is still
-- to be walked
function refills(): boolean;
begin
  alias h: fifo[1].side[WRITER] do
    return !in_reset[MCLK]
         & (REFILL_AFTER_REQUEST_FALLS -> h.phase != REQUESTING)
         & (h.flush = 0 & h.req_seen[HANDSHAKE_STAGES] = 0
            | h.flush = ACK_DELAY + 1
            | !REFILL_FROM_ACKNOWLEDGE & h.flush != 0)
         & (PUSH_WAITS_FOR_WALK -> !fifo[1].walk[row(1, h.ptr.value)]);
  end;
end;

-- the core takes no command while the grant FIFO flushes or walks, so that the recovery walk already knows
-- of every grant whose command it takes, and no command carries a grant that is still to be walked
function ready(f: Fifo; s: Side): boolean;
begin
  return !side_in_reset(f, s)
       & open(f, s)
       & !flushing(fifo[f].side[s])
       & (COMMAND_WAITS_FOR_GRANT_FLUSH & mode = POINTERS & f = 0 & s = READER
          -> !flushing(fifo[1].side[WRITER]))
       & (COMMAND_WAITS_FOR_WALK & mode = POINTERS & f = 0 & s = READER -> !walking());
end;

function filled(f: Fifo): Ptr;
begin
  return (synced(f, READER) + 4 - fifo[f].side[READER].ptr.value) % 4;
end;

function used(f: Fifo): Ptr;
begin
  return (fifo[f].side[WRITER].ptr.value + 4 - synced(f, WRITER)) % 4;
end;

function pp_core_ready(): boolean;
begin
  return !in_reset[LCLK] & core_ready_seen[2] = 1 & lclk_core_reset = 0;
end;

function live(e: Entry): boolean;
begin
  if isundefined(e.kind) then
    return false;
  end;
  return e.live;
end;

-- ghost bookkeeping at resets

procedure make_stale();
begin
  for f: Fifo do
    for i: Slot do
      if !isundefined(fifo[f].slot[i].kind) then
        fifo[f].slot[i].stale := true;
      end;
    end;
  end;
  if mode = DEQUEUES then
    for i: Token do
      if !isundefined(window[i].token) then
        window[i].stale := true;
      end;
    end;
  end;
end;

-- flush of one side after the other side was reset

function command_holds(i: Slot; t: Token): boolean;
begin
  return live(fifo[0].slot[i]) & fifo[0].slot[i].token = t
       & !fifo[0].slot[i].stale & !fifo[0].slot[i].recovered;
end;

-- a reset side's stages that hold a pointer other than 0 now hold one from before the clear
procedure mark_before_clear(f: Fifo; s: Side);
begin
  alias h: fifo[f].side[s] do
    if h.phase = REQUESTING then
      for i: 1..COMMAND_STAGES do
        if i <= stages(f, s) & h.sync[i] != 0 then
          h.sync[i] := BEFORE_CLEAR;
        end;
      end;
    end;
  end;
end;

function refilled(f: Fifo; s: Side; i: Slot): boolean;
begin
  return mode = POINTERS & f = 1 & s = READER & live(fifo[f].slot[i]) & !fifo[f].slot[i].stale;
end;

procedure discard(f: Fifo; s: Side);
var
  seen: View;
  count: Ptr;
  position: Slot;
  live_entries: 0..DEPTH;
  walked_before: boolean;
begin
  alias c: fifo[f]; h: fifo[f].side[s] do

    -- a side still in its own reset handshake has nothing to count, and in the edge after its request falls its
    -- view of the other side's pointer can still be from before that side's clear. The grant FIFO's mclk side
    -- then walks every grant of its early refill instead, also any that the lclk side took before its reset
    if counts_at_flush(f, s) & (h.phase = DONE | WALK_IN_OWN_FLUSH & mode = POINTERS & s = WRITER) then
      if h.phase != DONE then
        seen := 0;
      elsif snapshots(f, s) then
        seen := h.snapshot;
      else
        seen := h.sync[stages(f, s)];
      end;
      if seen = BEFORE_CLEAR then
        error "flush count taken from a pointer from before the other side's clear";
      end;
      if s = READER then
        count := (seen + 4 - h.ptr.value) % 4;
      else
        count := (h.ptr.value + 4 - seen) % 4;
      end;
      if count > DEPTH then
        error "flush count taken from a pointer that is not a FIFO position";
      end;

      live_entries := 0;
      for i: Slot do
        if live(c.slot[i]) then
          live_entries := live_entries + 1;
        end;
      end;

      if mode = DEQUEUES then
        if count < live_entries & !returns_before_reset then
          error "DISCARDED_RETURNS misses a discarded return";
        end;
      else
        walked_before := exists i: Slot do c.walk[i] end;
        for k: 0..DEPTH - 1 do
          if k < count then
            if s = READER then
              position := row(f, (h.ptr.value + k) % 4);
              alias e: c.slot[position] do
                if !live(e) then
                  error "DISCARDED_COMMANDS counts a command that was executed";
                end;
                if !e.stale & !e.recovered then
                  lost[e.token] := true;
                end;
                e.live := false;
              end;
            else
              c.walk[row(f, (seen + k) % 4)] := true;
            end;
          end;
        end;

        -- the next epoch starts at the first unread row, so the refill follows the walk
        if s = WRITER then
          if !walked_before then
            c.walk_row := row(f, seen);
          end;
          c.base := row(f, seen);
        end;
      end;
    end;

    -- commands accepted just before the reset that the core never saw are not counted, nor is any command that
    -- a core side still in its own reset flush discards
    if mode = POINTERS & counts_at_flush(f, s) & (h.phase = DONE | s = READER) then
      for i: Slot do
        if live(c.slot[i]) & !c.walk[i] & !c.slot[i].stale & !c.slot[i].recovered then
          cover "command discarded without being counted" true;
          lost[c.slot[i].token] := true;
        end;
      end;
    end;

    -- the lclk side's flush for an mrst_n leaves the grants that the early refill has pushed since, because
    -- its cleared pointer reads them next
    cover "flush discards a live entry" exists i: Slot do live(c.slot[i]) & !c.walk[i] & !refilled(f, s, i) end;
    for i: Slot do
      if !c.walk[i] & !refilled(f, s, i) then
        undefine c.slot[i];
      end;
    end;
    if mode = DEQUEUES & f = 1 then
      returns_before_reset := false;
    end;
    -- a side whose pointer is still 0 from its own reset leaves the other side's view alone, because the other
    -- side flushes for that reset as well
    if h.phase = DONE | h.ptr.value != 0 then
      mark_before_clear(f, other(s));
    end;
    drive(h.ptr, 0);
    h.advance := false;
  end;
end;

-- one row of the grant FIFO's recovery walk, back to the free-pointer manager
procedure walk_one_row();
var
  position: Slot;
begin
  position := next_walk_row();
  alias e: fifo[1].slot[position] do
    if !e.stale then
      if live(e) then
        free[e.token] := true;
      elsif lost[e.token] then
        lost[e.token] := false;
        free[e.token] := true;
      elsif exists i: Slot do command_holds(i, e.token) end then
        -- its command waits in the enqueue FIFO and must be discarded there
        cover "recovered grant whose append waits in the enqueue FIFO" true;
        for i: Slot do
          if command_holds(i, e.token) then
            fifo[0].slot[i].recovered := true;
          end;
        end;
        free[e.token] := true;
      else
        error "recovered grant is still in use";
      end;
    end;
    undefine e;
  end;
  fifo[1].walk[position] := false;
  if walking() then
    fifo[1].walk_row := (position + 1) % DEPTH;
  else
    undefine fifo[1].walk_row;
  end;
end;

-- one clock edge of a domain

procedure step_side(f: Fifo; s: Side; pointer: View; request: Ptr; acknowledge: Ptr);
var
  opened: boolean;
begin
  opened := false;
  alias h: fifo[f].side[s] do

    -- outgoing flops changed at the last edge are settled by now
    if h.ptr.fresh then settle(h.ptr); end;
    if h.req.fresh then settle(h.req); end;
    if h.ack.fresh then settle(h.ack); end;

    if side_in_reset(f, s) then
      return;
    end;

    if h.advance then
      drive(h.ptr, (h.ptr.value + 1) % 4);
      h.advance := false;
    end;

    -- flush for the other side's reset
    if h.flush = 0 then
      if h.req_seen[HANDSHAKE_STAGES] = 1 then
        discard(f, s);
        h.flush := 1;
      end;
    elsif h.flush <= ACK_DELAY then
      -- a side whose own reset flush is still pending cleared its pointer at that reset and has moved
      -- nothing since, so it acknowledges at once
      if h.flush = ACK_DELAY | h.phase != DONE | !ACK_AT_ONCE_ONLY_IN_OWN_FLUSH then
        cover "acknowledge at once in the side's own reset flush" h.flush < ACK_DELAY & h.phase != DONE;
        drive(h.ack, 1);
        h.flush := ACK_DELAY + 1;
      else
        h.flush := h.flush + 1;
      end;
    elsif h.req_seen[HANDSHAKE_STAGES] = 0 then
      drive(h.ack, 0);
      h.flush := 0;
    end;

    -- own reset request
    switch h.phase
    case REQUESTING:
      if h.ack_seen[stages(f, s) - 1] = 1 then
        drive(h.req, 0);
        opened := true;
        if FULL_HANDSHAKE then h.phase := RELEASING; else h.phase := DONE; end;
      end;
    case RELEASING:
      if h.ack_seen[stages(f, s) - 1] = 0 then
        h.phase := DONE;
      end;
    else
      -- left over when the other side was reset after acknowledging, and ignored
      cover "flush acknowledge without a request" h.ack_seen[stages(f, s) - 1] = 1;
    end;

    if snapshots(f, s) & h.flush = 0 & h.req_seen[HANDSHAKE_STAGES] = 0 & h.phase = DONE then
      h.snapshot := h.sync[stages(f, s)];
    else
      undefine h.snapshot;
    end;
    for i: 2..COMMAND_STAGES do
      if COMMAND_STAGES + 2 - i <= stages(f, s) then
        h.sync[COMMAND_STAGES + 2 - i] := h.sync[COMMAND_STAGES + 1 - i];
      end;
    end;
    h.sync[1] := pointer;
    for i: 2..HANDSHAKE_STAGES do
      h.req_seen[HANDSHAKE_STAGES + 2 - i] := h.req_seen[HANDSHAKE_STAGES + 1 - i];
    end;
    for i: 2..COMMAND_STAGES - 1 do
      if COMMAND_STAGES + 1 - i <= stages(f, s) - 1 then
        h.ack_seen[COMMAND_STAGES + 1 - i] := h.ack_seen[COMMAND_STAGES - i];
      end;
    end;
    h.req_seen[1] := request;
    h.ack_seen[1] := acknowledge;

    -- the RTL moves data again as soon as the request falls, so by then the other side's cleared pointer
    -- must have filled the synchronizer
    if opened & exists i: 1..COMMAND_STAGES do i <= stages(f, s) & h.sync[i] = BEFORE_CLEAR end then
      error "reset side opens with a pointer from before the flush";
    end;
    cover "reset side's request falls with a push of the new epoch seen"
      opened & exists i: 1..COMMAND_STAGES do i <= stages(f, s) & h.sync[i] != 0 end;
  end;
end;

procedure edge(d: Clock);
var
  s: Side;
  o: Side;
  pointer: View;
  request: Ptr;
  acknowledge: Ptr;
  ready_now: Ptr;
begin
  for f: Fifo do
    s := side_in(f, d);
    o := other(s);
    pointer := captured(fifo[f].side[o].ptr);
    -- a late capture of a flushing side's pointer that has just changed to 0 is one of its clear, because no
    -- epoch pushes as far as a wrap before the reset side's request falls
    if fifo[f].side[s].phase = REQUESTING & fifo[f].side[o].flush != 0
       & fifo[f].side[o].ptr.value = 0 & pointer != 0 then
      pointer := BEFORE_CLEAR;
    end;
    request := captured(fifo[f].side[o].req);
    acknowledge := captured(fifo[f].side[o].ack);
    if fifo[f].side[o].ptr.fresh then settle(fifo[f].side[o].ptr); end;
    if fifo[f].side[o].req.fresh then settle(fifo[f].side[o].req); end;
    if fifo[f].side[o].ack.fresh then settle(fifo[f].side[o].ack); end;
    step_side(f, s, pointer, request, acknowledge);
  end;

  if d = MCLK then
    if core_ready.fresh then settle(core_ready); end;
    if !in_reset[MCLK] then
      -- the core is ready once the mclk sides' requests of their own reset have fallen. The grant FIFO's flush
      -- is not waited for, as its reader presents nothing until that flush is acknowledged and the core takes no
      -- command meanwhile
      if forall f: Fifo do (mode = POINTERS & f = 1) | fifo[f].side[side_in(f, MCLK)].phase != REQUESTING end then
        drive(core_ready, 1);
      end;

      -- an lclk flush of the return FIFO marks every request the dequeue engine holds
      if mode = DEQUEUES & flushing(fifo[1].side[WRITER]) then
        for i: Token do
          if !isundefined(window[i].token) then
            if !window[i].marked & !window[i].stale then
              error "request of the restarted scheduler marked for discard";
            end;
            window[i].marked := true;
          end;
        end;
      end;
    end;
  else
    ready_now := captured(core_ready);
    if core_ready.fresh then settle(core_ready); end;
    if !in_reset[MCLK] & lclk_core_reset > 0 then
      lclk_core_reset := lclk_core_reset - 1;
    end;
    if !in_reset[LCLK] then
      -- the packet processor and scheduler drop everything when pp_core_ready is low
      if core_ready_seen[2] = 0 then
        if mode = POINTERS then
          for t: Token do
            if held[t] = HOLDS then
              error "packet processor dropped a grant of the current mclk epoch";
            end;
            held[t] := NONE;
          end;
        else
          for t: Token do
            outstanding[t] := false;
          end;
          make_stale();
        end;
      end;
      core_ready_seen[2] := core_ready_seen[1];
      core_ready_seen[1] := ready_now;
    end;
  end;
end;

-- a flop that changed since the receiver last sampled it can be captured late, or as a mix of
-- its old and new gray code when several bits changed at once

ruleset f: Fifo; s: Side; m: 1..3 do
  rule "pointer captured late"
    mode != MEMORY & canonical(fifo[f].side[s].ptr, m)
  ==>
  begin
    cover "cleared pointer captured as a mix of old and new" m != 3
      & both(gray(fifo[f].side[s].ptr.prev) ^ gray(fifo[f].side[s].ptr.value), 3) = 3;
    fifo[f].side[s].ptr.late := m;
  end;

  rule "request captured late"
    mode != MEMORY & m = 1 & canonical(fifo[f].side[s].req, 1)
  ==>
  begin
    fifo[f].side[s].req.late := 1;
  end;

  rule "acknowledge captured late"
    mode != MEMORY & m = 1 & canonical(fifo[f].side[s].ack, 1)
  ==>
  begin
    fifo[f].side[s].ack.late := 1;
  end;
end;

rule "core ready captured late"
  mode != MEMORY & canonical(core_ready, 1)
==>
begin
  core_ready.late := 1;
end;

ruleset d: Clock do
  rule "clock edge"
    mode != MEMORY
  ==>
  begin
    edge(d);
  end;
end;

-- resets

procedure reset_side(f: Fifo; s: Side);
begin
  alias h: fifo[f].side[s] do
    drive(h.ptr, 0);
    h.advance := false;
    for i: 1..COMMAND_STAGES do
      h.sync[i] := 0;
    end;
    undefine h.snapshot;
    drive(h.req, 1);
    h.phase := REQUESTING;
    drive(h.ack, 0);
    for i: 1..HANDSHAKE_STAGES do
      h.req_seen[i] := 0;
    end;
    for i: 1..COMMAND_STAGES - 1 do
      h.ack_seen[i] := 0;
    end;
    h.flush := 0;
  end;
  if s = WRITER then
    fifo[f].base := 0;
    for i: Slot do
      fifo[f].walk[i] := false;
    end;
    undefine fifo[f].walk_row;
  end;
end;

ruleset d: Clock do
  -- a domain is reset again only once the sides of its last reset are open, which is when its ports are ready
  rule "reset asserted"
    mode != MEMORY & resets_left > 0 & !in_reset[d]
    & (RESET_SPACING -> forall f: Fifo do open(f, side_in(f, d)) end)
  ==>
  begin
    resets_left := resets_left - 1;
    in_reset[d] := true;

    -- a command offered in the cycle of lrst_n is not accepted, and the packet processor drops its pointer
    if mode = POINTERS & d = LCLK & fifo[0].side[WRITER].advance then
      alias e: fifo[0].slot[row(0, fifo[0].side[WRITER].ptr.value)] do
        if !e.stale then
          lost[e.token] := true;
        end;
        undefine e;
      end;
    end;
    for f: Fifo do
      reset_side(f, side_in(f, d));
    end;

    if d = MCLK then
      -- mrst_n also has a synchronizer on lclk, so pp_core_ready falls with it. The ports open one edge
      -- after its release, when a high core_ready caught as the reset cleared it has left its synchronizer
      if CORE_READY_OPENS_LATE then
        lclk_core_reset := 3;
      else
        lclk_core_reset := 2;
      end;
      if CORE_READY_CLEARED_BY_RESET then
        core_ready_seen[1] := 0;
        core_ready_seen[2] := 0;
      end;
      drive(core_ready, 0);
      if mode = POINTERS then
        cover "grant held by the packet processor at mrst_n"
          exists t: Token do held[t] = HOLDS end;
        make_stale();
        for t: Token do
          free[t] := true;
          queued[t] := false;
          lost[t] := false;
          if held[t] = HOLDS then
            held[t] := STALE;
          end;
        end;
      else
        -- counters restart at mrst_n, so earlier returns are not counted
        undefine window;
        returns_before_reset := exists i: Slot do live(fifo[1].slot[i]) end;
      end;
    else
      core_ready_seen[1] := 0;
      core_ready_seen[2] := 0;
      if mode = POINTERS then
        for t: Token do
          if held[t] = HOLDS then
            cover "grant lost with the packet processor at lrst_n" true;
            lost[t] := true;
          end;
          held[t] := NONE;
        end;
      else
        for t: Token do
          outstanding[t] := false;
        end;
        make_stale();
      end;
    end;
  end;

  -- the reset synchronizer holds the logic for two more edges, so nothing earlier is metastable
  rule "reset released"
    mode != MEMORY & in_reset[d]
  ==>
  begin
    in_reset[d] := false;
    for f: Fifo do
      alias o: fifo[f].side[other(side_in(f, d))] do
        if o.ptr.fresh then settle(o.ptr); end;
        if o.req.fresh then settle(o.req); end;
        if o.ack.fresh then settle(o.ack); end;
      end;
    end;
    if d = LCLK & core_ready.fresh then
      settle(core_ready);
    end;
  end;
end;

-- packet processor: grants and commands

-- a grant may go out in a command in the same cycle as it is taken
ruleset t: Token; k: Kind do
  rule "packet processor sends a command"
    mode = POINTERS & (k = APPEND | k = RELEASE)
    & held[t] != NONE & pp_core_ready()
    & ready(0, WRITER) & !fifo[0].side[WRITER].advance & used(0) < DEPTH
  ==>
  begin
    alias h: fifo[0].side[WRITER]; e: fifo[0].slot[row(0, fifo[0].side[WRITER].ptr.value)] do
      e.kind := k;
      e.token := t;
      e.stale := held[t] = STALE;
      e.live := true;
      e.recovered := false;
      h.advance := true;
    end;
    held[t] := NONE;
  end;
end;

procedure pop(f: Fifo; var e: Entry);
begin
  alias h: fifo[f].side[READER]; slot: fifo[f].slot[row(f, fifo[f].side[READER].ptr.value)] do
    if !live(slot) then
      error "stale FIFO entry popped";
    end;
    e := slot;
    if mode = POINTERS & f = 1 then
      slot.live := false;
    else
      undefine slot;
    end;
    h.advance := true;
  end;
end;

rule "packet processor takes a grant"
  mode = POINTERS & pp_core_ready()
  & ready(1, READER) & !fifo[1].side[READER].advance & filled(1) > 0
==>
var
  e: Entry;
begin
  pop(1, e);
  if held[e.token] != NONE then
    error "pointer granted while the packet processor holds it";
  end;
  -- taken before pp_core_ready fell, and dropped with the others when it does
  if e.stale then
    held[e.token] := STALE;
  else
    held[e.token] := HOLDS;
  end;
end;

-- mclk core: commands, grants, dequeues

rule "core executes a command"
  mode = POINTERS & ready(0, READER) & !fifo[0].side[READER].advance & filled(0) > 0
==>
var
  e: Entry;
begin
  pop(0, e);
  if e.stale then
    error "command from before the mclk reset executed";
  end;
  if e.recovered then
    error "command executed after its pointer was recovered from the grant FIFO";
  end;
  if e.kind = APPEND then
    queued[e.token] := true;
  else
    free[e.token] := true;
  end;
end;

-- the walk is a rule of its own, because free_stall can hold it
rule "grant FIFO walks a row"
  mode = POINTERS & !in_reset[MCLK] & walking()
==>
begin
  walk_one_row();
end;

ruleset t: Token do
  rule "core grants a pointer"
    mode = POINTERS & free[t]
    & refills() & !fifo[1].side[WRITER].advance & used(1) < DEPTH
  ==>
  begin
    alias h: fifo[1].side[WRITER]; e: fifo[1].slot[row(1, fifo[1].side[WRITER].ptr.value)] do
      cover "grant pushed before the flush handshake has ended" h.phase != DONE | h.flush != 0;
      e.kind := GRANT;
      e.token := t;
      e.stale := false;
      e.live := true;
      e.recovered := false;
      h.advance := true;
    end;
    free[t] := false;
  end;

  rule "core dequeues and frees a pointer"
    mode = POINTERS & !in_reset[MCLK] & queued[t]
  ==>
  begin
    queued[t] := false;
    free[t] := true;
  end;
end;

-- scheduler: requests and returns

ruleset t: Token do
  -- one request at a time, told apart from older ones by the stale flag
  rule "scheduler sends a request"
    mode = DEQUEUES & (forall u: Token do !outstanding[u] end) & pp_core_ready()
    & ready(0, WRITER) & !fifo[0].side[WRITER].advance & used(0) < DEPTH
    & (DREQ_AFTER_RETURN_FLUSH -> ready(1, READER))
  ==>
  begin
    alias h: fifo[0].side[WRITER]; e: fifo[0].slot[row(0, fifo[0].side[WRITER].ptr.value)] do
      e.kind := REQUEST;
      e.token := t;
      e.stale := false;
      e.live := true;
      e.recovered := false;
      h.advance := true;
    end;
    outstanding[t] := true;
  end;
end;

rule "scheduler takes a return"
  mode = DEQUEUES & pp_core_ready()
  & ready(1, READER) & !fifo[1].side[READER].advance & filled(1) > 0
==>
var
  e: Entry;
begin
  pop(1, e);
  if e.stale then
    error "return for a request from before the reset delivered";
  end;
  if !outstanding[e.token] then
    error "return for a request not outstanding";
  end;
  outstanding[e.token] := false;
end;

ruleset i: Token do
  rule "dequeue engine takes a request"
    mode = DEQUEUES & (forall j: Token do isundefined(window[j].token) end)
    & ready(0, READER) & !fifo[0].side[READER].advance & filled(0) > 0
  ==>
  var
    e: Entry;
  begin
    pop(0, e);
    window[i].token := e.token;
    window[i].stale := e.stale;
    window[i].marked := false;
  end;

  rule "dequeue engine completes a marked request"
    mode = DEQUEUES & !in_reset[MCLK] & !isundefined(window[i].token) & window[i].marked
  ==>
  begin
    cover "request taken before lrst_n completes without a return" true;
    undefine window[i];
  end;

  rule "dequeue engine pushes a return"
    mode = DEQUEUES & !isundefined(window[i].token) & !window[i].marked
    & ready(1, WRITER) & !fifo[1].side[WRITER].advance & used(1) < DEPTH
  ==>
  begin
    alias h: fifo[1].side[WRITER]; e: fifo[1].slot[row(1, fifo[1].side[WRITER].ptr.value)] do
      e.kind := ANSWER;
      e.token := window[i].token;
      e.stale := window[i].stale;
      e.live := true;
      e.recovered := false;
      h.advance := true;
    end;
    undefine window[i];
  end;
end;

-- QDR controller and stop controller, on mclk alone

ruleset read: 0..ADDRESSES; write: 0..ADDRESSES; work: boolean; act: boolean do
  rule "mclk edge (memory)"
    mode = MEMORY & mclk_running
    & (write < ADDRESSES -> write_pending)
    & (read < ADDRESSES ->
         !in_reset[MCLK] & gate & stop = RUN & written[read] = WINDOW & tags < LATENCY)
  ==>
  var
    gated: boolean;
    hold: boolean;
    idle: boolean;
    acknowledged: boolean;
    back: Read;
  begin
    acknowledged := cal_ack;
    gated := gate & !in_reset[MCLK];
    hold := stop = DRAIN | stop = STOPPED | HOLD_IN_WAIT & stop = WAIT & cal_req;
    idle := tags = 0 & !write_pending;

    -- read data at the port
    back := pipe[LATENCY];
    if !isundefined(back.address) then
      cover "read from before mrst_n returns in WAIT" back.stale & stop = WAIT & !in_reset[MCLK];
      if gated & stop != WAIT then
        if back.stale then
          error "return of a read issued before the mclk reset taken as a new one";
        end;
        tags := tags - 1;
      elsif !in_reset[MCLK] & !back.stale then
        error "read returned while the core clock was stopped";
      end;
    end;
    for i: 1..LATENCY - 1 do
      pipe[LATENCY + 1 - i] := pipe[LATENCY - i];
    end;
    undefine pipe[1];
    for a: Address do
      if age[a] < WINDOW then age[a] := age[a] + 1; end;
    end;

    -- commands from the core
    if gated then
      for a: Address do
        if written[a] < WINDOW then written[a] := written[a] + 1; end;
      end;
      if read < ADDRESSES then
        if controller = GRANTED then
          error "QDR read during recalibration";
        end;
        if age[read] < WINDOW then
          error "QDR read inside the write-to-read window";
        end;
        pipe[1].address := read;
        pipe[1].stale := false;
        tags := tags + 1;
      end;
      if write < ADDRESSES then
        if controller = GRANTED then
          error "QDR write during recalibration";
        end;
        age[write] := 0;
        written[write] := 0;
        write_pending := false;
      end;
      if work & !hold then
        write_pending := true;
      end;
    end;

    -- stop controller on the ungated branch
    if !in_reset[MCLK] then
      switch stop
      case WAIT:
        if waited = WAIT_CYCLES then
          if cal_req then stop := DRAIN; else stop := RUN; end;
        else
          waited := waited + 1;
        end;
      case RUN:
        if cal_req then stop := DRAIN; end;
      case DRAIN:
        if DRAIN_FOLLOWS_REQUEST & !cal_req then
          stop := RUN;
        elsif idle then
          stop := STOPPED;
          cal_ack := true;
          gate := false;
        end;
      case STOPPED:
        if !cal_req then
          stop := RUN;
          cal_ack := false;
          gate := true;
        end;
      end;
    end;

    -- QDR controller, sampling the acknowledge of the ending cycle
    switch controller
    case IDLE:
      if acknowledged then
        error "qdr_cal_ack without a request";
      end;
      if act then
        cal_req := true;
        controller := REQUESTED;
      end;
    case REQUESTED:
      if acknowledged then controller := GRANTED; end;
    case GRANTED:
      -- recalibration runs to its end even if an mrst_n drops the acknowledge
      if act then
        cal_req := false;
        controller := RELEASED;
      end;
    case RELEASED:
      if !acknowledged then controller := IDLE; end;
    end;
  end;
end;

rule "controller stops mclk"
  mode = MEMORY & mclk_running & controller = GRANTED & cal_ack
==>
begin
  mclk_running := false;
end;

rule "controller restarts mclk"
  mode = MEMORY & !mclk_running
==>
begin
  mclk_running := true;
end;

rule "mrst_n asserted (memory)"
  mode = MEMORY & resets_left > 0 & !in_reset[MCLK]
==>
begin
  cover "mrst_n with qdr_cal_ack high" cal_ack;
  cover "mrst_n while mclk is stopped" !mclk_running;
  cover "mrst_n with reads in flight" exists i: 1..LATENCY do !isundefined(pipe[i].address) end;
  resets_left := resets_left - 1;
  in_reset[MCLK] := true;
  stop := WAIT;
  waited := 0;
  gate := true;
  cal_ack := false;
  tags := 0;
  write_pending := false;
  for a: Address do
    written[a] := WINDOW;
  end;
  for i: 1..LATENCY do
    if !isundefined(pipe[i].address) then
      pipe[i].stale := true;
    end;
  end;
end;

rule "mrst_n released (memory)"
  mode = MEMORY & in_reset[MCLK] & mclk_running
==>
begin
  in_reset[MCLK] := false;
end;

-- start states

procedure clear_all();
begin
  undefine fifo;
  undefine core_ready;
  undefine core_ready_seen;
  undefine free;
  undefine queued;
  undefine lost;
  undefine held;
  undefine outstanding;
  undefine window;
  undefine returns_before_reset;
  undefine stop;
  undefine waited;
  undefine gate;
  undefine cal_ack;
  undefine cal_req;
  undefine controller;
  undefine mclk_running;
  undefine pipe;
  undefine age;
  undefine written;
  undefine tags;
  undefine write_pending;
  in_reset[MCLK] := false;
  in_reset[LCLK] := false;
  lclk_core_reset := 0;
  resets_left := RESETS;
end;

procedure start_fifos();
begin
  for f: Fifo do
    for s: Side do
      alias h: fifo[f].side[s] do
        h.ptr.value := 0;
        h.ptr.fresh := false;
        h.ptr.late := 0;
        h.advance := false;
        for i: 1..COMMAND_STAGES do h.sync[i] := 0; end;
        h.req.value := 0;
        h.req.fresh := false;
        h.req.late := 0;
        h.ack.value := 0;
        h.ack.fresh := false;
        h.ack.late := 0;
        for i: 1..HANDSHAKE_STAGES do
          h.req_seen[i] := 0;
        end;
        for i: 1..COMMAND_STAGES - 1 do
          h.ack_seen[i] := 0;
        end;
        h.flush := 0;
        h.phase := DONE;
        if snapshots(f, s) then h.snapshot := 0; end;
      end;
    end;
    fifo[f].base := 0;
    for i: Slot do
      fifo[f].walk[i] := false;
    end;
  end;
  core_ready.value := 1;
  core_ready.fresh := false;
  core_ready.late := 0;
  core_ready_seen[1] := 1;
  core_ready_seen[2] := 1;
end;

startstate "pointers"
begin
  clear_all();
  mode := POINTERS;
  resets_left := POINTER_RESETS;
  start_fifos();
  for t: Token do
    free[t] := true;
    queued[t] := false;
    lost[t] := false;
    held[t] := NONE;
  end;
end;

startstate "dequeues"
begin
  clear_all();
  mode := DEQUEUES;
  start_fifos();
  for t: Token do
    outstanding[t] := false;
  end;
  returns_before_reset := false;
end;

startstate "memory"
begin
  clear_all();
  mode := MEMORY;
  stop := RUN;
  waited := 0;
  gate := true;
  cal_ack := false;
  cal_req := false;
  controller := IDLE;
  mclk_running := true;
  for a: Address do
    age[a] := WINDOW;
    written[a] := WINDOW;
  end;
  tags := 0;
  write_pending := false;
end;

-- properties

function places(t: Token): 0..10;
var
  n: 0..10;
begin
  n := 0;
  if free[t] then n := n + 1; end;
  if queued[t] then n := n + 1; end;
  if lost[t] then n := n + 1; end;
  if held[t] = HOLDS then n := n + 1; end;
  for f: Fifo do
    for i: Slot do
      if live(fifo[f].slot[i]) then
        if fifo[f].slot[i].token = t & !fifo[f].slot[i].stale & !fifo[f].slot[i].recovered then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every pointer is in exactly one place"
  mode = POINTERS -> forall t: Token do places(t) = 1 end;

invariant "qdr_cal_ack only with no read in flight"
  mode = MEMORY & cal_ack -> forall i: 1..LATENCY do isundefined(pipe[i].address) end;

function handshakes_done(): boolean;
begin
  return !in_reset[MCLK] & !in_reset[LCLK] & core_ready_seen[2] = 1
       & forall f: Fifo do forall s: Side do
           fifo[f].side[s].phase = DONE & fifo[f].side[s].flush = 0
         end end;
end;

liveness "flushes complete and every pointer comes home"
  mode = POINTERS -> handshakes_done() & forall t: Token do free[t] | lost[t] end;

liveness "flushes complete and every request is answered"
  mode = DEQUEUES -> handshakes_done() & forall t: Token do !outstanding[t] end;

liveness "recalibration completes"
  mode = MEMORY -> controller = IDLE & stop = RUN & !in_reset[MCLK] & mclk_running;
