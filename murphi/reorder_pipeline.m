-- ============================================================================
-- reorder_pipeline.m
-- Reorder engine pipeline, cycle by cycle
-- ============================================================================

const
  SOURCES:        2;
  CONTEXTS:       2;
  SLOTS:          4;
  HOLD_CAP:       2;
  SEQ_SPACE:      8;
  WINDOW:         2;
  LATE_FROM:      SEQ_SPACE / 2;
  CELLS:          3;
  QUEUE_DEPTH:    SLOTS + CONTEXTS;
  RETAKE_DEPTH:   2;
  HOLD_TIMEOUT:   2;
  IDLE_TIMEOUT:   2;

  -- Rules of the specification. Set false, each brings back its
  -- counterexample, except the expiry keeping its context and the late first
  -- flag, which only the message model can break.

  -- one expiry of a context is queued at a time, and it acts only if the
  -- timer has not restarted since
  EXPIRY_PENDING_BIT:    true;  -- specified: true
  EXPIRY_KEEPS_CONTEXT:  true;  -- specified: true
  FIRST_BEHIND_IS_LATE:  true;  -- specified: true

  -- the bypass matches source and destination, not the context number
  BYPASS_BY_KEY:         true;  -- specified: true

  -- an operation in R1 or R2 that names a context holds off its idle free
  IDLE_YIELDS_TO_ENGINE: true;  -- specified: true

  -- an operation that would begin a release while one is in progress is
  -- taken again after it
  RETAKE_DURING_RELEASE: true;  -- specified: true

  -- a header without the first flag that opens a context inside the window
  -- waits there for the early cells of its new sequence
  NEW_SEQUENCE_WAITS:    true;  -- specified: true

  -- a first flag at the expected number leaves ahead of the held cells
  FIRST_AT_EXPECTED_IN_ORDER: true;  -- specified: true

  -- Assumed, as a condition of the order property. IDLE_TIMEOUT outlasts
  -- every cell of the source still on a link.
  IDLE_AFTER_DRAIN:      true;

type
  source_id:   0..SOURCES-1;
  slot_id:     0..SLOTS-1;
  context_id:  0..CONTEXTS-1;
  seq_value:   0..SEQ_SPACE-1;

  op_kind: enum { OP_HEADER, OP_EXPIRY, OP_STEP };
  operation: record
    kind:     op_kind;
    source:   source_id;
    sequence: seq_value;
    first:    boolean;
    slot:     slot_id;
    context:  context_id;
  end;

  reorder_context: record
    valid:    boolean;
    source:   source_id;
    expected: seq_value;
    held:     array [seq_value] of slot_id;
  end;

  stage: record
    valid:   boolean;
    op:      operation;
    hit:     boolean;
    context: context_id;
    view:    reorder_context;
  end;

  walk_mode: enum { WALK_RUN, WALK_ALL, WALK_TRAIL };
  release_walk: record
    valid:      boolean;
    context:    context_id;
    mode:       walk_mode;
    trailing:   boolean;
    trail_slot: slot_id;
    trail_seq:  seq_value;
    free_after: boolean;
  end;

  timer_state: enum { T_STOPPED, T_COUNTING, T_EXPIRED };

  cell_fate: enum { G_UNSENT, G_FLIGHT, G_QUEUED, G_DONE };

var
  -- header queue and retakes
  queue:         array [0..QUEUE_DEPTH-1] of operation;
  queue_count:   0..QUEUE_DEPTH;
  retake:        array [0..RETAKE_DEPTH-1] of operation;
  retake_count:  0..RETAKE_DEPTH;

  -- pipeline
  r1:            stage;
  r2:            stage;
  walk:          release_walk;

  -- tables
  contexts:      array [context_id] of reorder_context;
  held_total:    0..SLOTS;
  holding:       array [0..CONTEXTS-1] of context_id;
  holding_count: 0..CONTEXTS;
  timer:         array [context_id] of timer_state;
  hold_count:    array [context_id] of 0..HOLD_TIMEOUT;
  pending:       array [context_id] of boolean;
  idle_count:    array [context_id] of 0..IDLE_TIMEOUT;
  timer_touched: array [context_id] of boolean;

  -- receive buffer
  slot_used:     array [slot_id] of boolean;
  slot_data:     array [slot_id] of operation;

  -- R2 results within a cycle, cleared at its end
  writes:        boolean;
  write_ctx:     context_id;
  write_key:     source_id;
  next_value:    reorder_context;
  begin_walk:    boolean;
  new_walk:      release_walk;
  end_walk:      boolean;

  -- reference
  fate:          array [source_id] of array [seq_value] of cell_fate;
  passed:        array [source_id] of array [seq_value] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function seq_add(a: seq_value; b: 0..SEQ_SPACE) : seq_value;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_value; b: seq_value) : seq_value;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function held_in(v: reorder_context) : 0..SEQ_SPACE;
var n: 0..SEQ_SPACE;
begin
  n := 0;
  for q: seq_value do
    if !isundefined(v.held[q]) then n := n + 1; end;
  end;
  return n;
end;

function held_total_of(t: array [context_id] of reorder_context) : 0..SEQ_SPACE * CONTEXTS;
var n: 0..SEQ_SPACE * CONTEXTS;
begin
  n := 0;
  for k: context_id do
    if t[k].valid then n := n + held_in(t[k]); end;
  end;
  return n;
end;

function source_on_link(s: source_id) : boolean;
begin
  return exists q: seq_value do fate[s][q] = G_FLIGHT end;
end;

procedure pass_range(s: source_id; from: seq_value; upto: seq_value);
var q: seq_value;
begin
  q := from;
  while q != upto do
    if fate[s][q] = G_FLIGHT | fate[s][q] = G_QUEUED then
      passed[s][q] := true;
    end;
    q := seq_add(q, 1);
  end;
end;

procedure pass_before(s: source_id; q: seq_value);
begin
  pass_range(s, seq_add(q, SEQ_SPACE - LATE_FROM + 1), q);
end;

-- Release one cell to egress and check it against the reference.
procedure release(slot: slot_id; s: source_id; q: seq_value);
begin
  assert slot_used[slot] "a free slot is released";
  assert slot_data[slot].source = s & slot_data[slot].sequence = q
    "a slot holds another cell than the engine releases";
  assert fate[s][q] = G_QUEUED "a cell is released twice";
  if !passed[s][q] then
    for back: 1..LATE_FROM-1 do
      assert passed[s][seq_add(q, SEQ_SPACE - back)] |
             (fate[s][seq_add(q, SEQ_SPACE - back)] != G_FLIGHT &
              fate[s][seq_add(q, SEQ_SPACE - back)] != G_QUEUED)
        "a cell leaves before an earlier cell of its source that was not passed";
    end;
  end;
  passed[s][q] := false;
  fate[s][q] := G_DONE;
  slot_used[slot] := false;
  undefine slot_data[slot];
end;

procedure holding_remove(c: context_id);
var j: 0..CONTEXTS;
begin
  j := 0;
  for i: 0..CONTEXTS-1 do
    if i < holding_count & holding[i] != c then
      holding[j] := holding[i];
      j := j + 1;
    end;
  end;
  for i: 0..CONTEXTS-1 do
    if i >= j then undefine holding[i]; end;
  end;
  holding_count := j;
end;

procedure timer_start(c: context_id);
begin
  holding_remove(c);
  holding[holding_count] := c;
  holding_count := holding_count + 1;
  timer[c] := T_COUNTING;
  hold_count[c] := 0;
  timer_touched[c] := true;
end;

procedure timer_stop(c: context_id);
begin
  holding_remove(c);
  timer[c] := T_STOPPED;
  hold_count[c] := 0;
  timer_touched[c] := true;
end;

procedure retake_push(o: operation);
begin
  assert retake_count < RETAKE_DEPTH "retake register overflow";
  retake[retake_count] := o;
  retake_count := retake_count + 1;
end;

procedure queue_push(o: operation);
begin
  assert queue_count < QUEUE_DEPTH "header queue overflow";
  queue[queue_count] := o;
  queue_count := queue_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "after reset"
  writes := false;
  begin_walk := false;
  end_walk := false;
  undefine queue;
  queue_count := 0;
  undefine retake;
  retake_count := 0;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
  undefine walk;
  walk.valid := false;
  for c: context_id do
    undefine contexts[c];
    contexts[c].valid := false;
    timer[c] := T_STOPPED;
    hold_count[c] := 0;
    pending[c] := false;
    idle_count[c] := 0;
    timer_touched[c] := false;
  end;
  held_total := 0;
  undefine holding;
  holding_count := 0;
  for k: slot_id do
    slot_used[k] := false;
    undefine slot_data[k];
  end;
  for s: source_id do
    for q: seq_value do
      fate[s][q] := G_UNSENT;
      passed[s][q] := false;
    end;
    for q: 0..CELLS-1 do fate[s][q] := G_FLIGHT; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- R2
-- ----------------------------------------------------------------------------

procedure write_back(c: context_id; value: reorder_context; key: source_id);
begin
  writes := true;
  write_ctx := c;
  write_key := key;
  next_value := value;
end;

-- An operation that needs the release walker while it is busy.
procedure walker_busy(o: operation);
begin
  if RETAKE_DURING_RELEASE then
    retake_push(o);
  else
    error "a release begins while another is in progress";
  end;
end;

procedure start_walk(c: context_id; mode: walk_mode; trail: boolean;
                     o: operation; free_after: boolean);
begin
  begin_walk := true;
  undefine new_walk;
  new_walk.valid := true;
  new_walk.context := c;
  new_walk.mode := mode;
  new_walk.trailing := trail;
  new_walk.free_after := free_after;
  if trail then
    new_walk.trail_slot := o.slot;
    new_walk.trail_seq := o.sequence;
  end;
end;

procedure r2_header(o: operation; hit: boolean; c: context_id;
                    v: reorder_context; busy: boolean;
                    table: array [context_id] of reorder_context);
var off: seq_value;
    n: reorder_context;
    k: context_id;
    found: boolean;
begin
  n := v;

  if !hit then
    -- no context: the lowest free one is taken
    found := false;
    for j: context_id do
      if !found & !table[j].valid then
        k := j;
        found := true;
      end;
    end;

    -- an early cell of a new sequence overtaken on another link
    if found & !o.first & o.sequence >= 1 & o.sequence <= WINDOW then
      if !NEW_SEQUENCE_WAITS then
        release(o.slot, o.source, o.sequence);
        undefine n;
        n.valid := true;
        n.source := o.source;
        n.expected := seq_add(o.sequence, 1);
        write_back(k, n, o.source);
        timer_stop(k);
      elsif held_total = HOLD_CAP then
        assert holding_count > 0 "hold cap reached with no context holding";
        if !busy then
          start_walk(holding[0], WALK_ALL, false, o, false);
        end;
        retake_push(o);
      else
        undefine n;
        n.valid := true;
        n.source := o.source;
        n.expected := 0;
        n.held[o.sequence] := o.slot;
        held_total := held_total + 1;
        write_back(k, n, o.source);
        timer_start(k);
      end;
      return;
    end;

    pass_before(o.source, o.sequence);
    release(o.slot, o.source, o.sequence);
    if found then
      undefine n;
      n.valid := true;
      n.source := o.source;
      n.expected := seq_add(o.sequence, 1);
      write_back(k, n, o.source);
      timer_stop(k);
    end;
    return;
  end;

  off := seq_diff(o.sequence, v.expected);

  if (o.first & (off != 0 | !FIRST_AT_EXPECTED_IN_ORDER) &
      !(FIRST_BEHIND_IS_LATE & off >= LATE_FROM)) |
     (!o.first & off > WINDOW & off < LATE_FROM) then
    -- first flag or window overrun
    if held_in(v) > 0 then
      if busy then
        walker_busy(o);
      else
        start_walk(c, WALK_ALL, true, o, false);
      end;
    else
      if o.first then
        pass_before(o.source, o.sequence);
      else
        pass_range(o.source, v.expected, o.sequence);
      end;
      release(o.slot, o.source, o.sequence);
      n.expected := seq_add(o.sequence, 1);
      write_back(c, n, o.source);
    end;

  elsif off = 0 then
    if !isundefined(v.held[seq_add(o.sequence, 1)]) & busy then
      walker_busy(o);
    else
      release(o.slot, o.source, o.sequence);
      n.expected := seq_add(o.sequence, 1);
      write_back(c, n, o.source);
      if !isundefined(v.held[seq_add(o.sequence, 1)]) then
        start_walk(c, WALK_RUN, false, o, false);
      end;
      if held_in(v) > 0 then timer_start(c); else timer_stop(c); end;
    end;

  elsif off <= WINDOW then
    if !isundefined(v.held[o.sequence]) then
      -- duplicate
      release(o.slot, o.source, o.sequence);
      write_back(c, n, o.source);
    elsif held_total = HOLD_CAP then
      -- flush the longest holder, then take this header again
      assert holding_count > 0 "hold cap reached with no context holding";
      if !busy then
        start_walk(holding[0], WALK_ALL, false, o, false);
      end;
      retake_push(o);
    else
      n.held[o.sequence] := o.slot;
      held_total := held_total + 1;
      write_back(c, n, o.source);
      if held_in(v) = 0 then timer_start(c); end;
    end;

  else
    -- late
    release(o.slot, o.source, o.sequence);
    write_back(c, n, o.source);
  end;
end;

procedure r2_expiry(o: operation; c: context_id; v: reorder_context;
                    busy: boolean; expired: boolean);
var n: reorder_context;
begin
  assert v.valid "expiry reaches a free context";
  assert v.source = o.source "expiry reaches another source's context";
  if held_in(v) > 0 & busy then
    walker_busy(o);
    return;
  end;
  if EXPIRY_PENDING_BIT then
    pending[c] := false;
    if !(expired & held_in(v) > 0) then return; end;
  end;
  if held_in(v) = 0 then
    if !EXPIRY_KEEPS_CONTEXT then
      undefine n;
      n.valid := false;
      write_back(c, n, v.source);
      timer_stop(c);
    end;
  else
    start_walk(c, WALK_ALL, false, o, !EXPIRY_KEEPS_CONTEXT);
  end;
end;

procedure r2_step(c: context_id; v: reorder_context; w: release_walk);
var n: reorder_context;
    q: seq_value;
    found: boolean;
begin
  if !(w.valid & w.context = c) then return; end;
  n := v;

  switch w.mode
  case WALK_RUN:
    q := v.expected;
    if !isundefined(v.held[q]) then
      release(v.held[q], v.source, q);
      undefine n.held[q];
      held_total := held_total - 1;
      n.expected := seq_add(q, 1);
    end;
    if isundefined(n.held[n.expected]) then end_walk := true; end;
    if held_in(n) > 0 then timer_start(c); else timer_stop(c); end;
    write_back(c, n, v.source);

  case WALK_ALL:
    found := false;
    for step: 0..SEQ_SPACE-1 do
      q := seq_add(v.expected, step);
      if !found & !isundefined(v.held[q]) then
        found := true;
        pass_range(v.source, v.expected, q);
        release(v.held[q], v.source, q);
        undefine n.held[q];
        held_total := held_total - 1;
        n.expected := seq_add(q, 1);
      end;
    end;
    if held_in(n) = 0 then
      timer_stop(c);
      if w.trailing then
        walk.mode := WALK_TRAIL;
      else
        end_walk := true;
        if w.free_after then
          undefine n;
          n.valid := false;
        end;
      end;
    end;
    write_back(c, n, v.source);

  case WALK_TRAIL:
    pass_before(v.source, w.trail_seq);
    release(w.trail_slot, v.source, w.trail_seq);
    n.expected := seq_add(w.trail_seq, 1);
    end_walk := true;
    write_back(c, n, v.source);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- arrival: 0 for none, else source * CELLS + sequence + 1. The engine
-- waits (stall) in a cycle in which egress has no credit.
ruleset arrival: 0..SOURCES * CELLS; stall: boolean do
rule "cycle"
  arrival = 0 |
  (fate[(arrival - 1) / CELLS][(arrival - 1) % CELLS] = G_FLIGHT &
   exists k: slot_id do !slot_used[k] end)
==>
var
  table:     array [context_id] of reorder_context;
  old_walk:  release_walk;
  old_timer: array [context_id] of timer_state;
  old_hold:  array [context_id] of 0..HOLD_TIMEOUT;
  next_r1:   stage;
  next_r2:   stage;
  expire:    array [context_id] of boolean;
  idle_free: array [context_id] of boolean;
  named:     array [context_id] of boolean;
  a_source:  source_id;
  a_seq:     seq_value;
  slot:      slot_id;
  found:     boolean;
  o:         operation;
begin
  table := contexts;
  old_walk := walk;
  old_timer := timer;
  old_hold := hold_count;
  writes := false;
  undefine write_ctx;
  undefine write_key;
  undefine next_value;
  begin_walk := false;
  undefine new_walk;
  end_walk := false;

  -- R2: compute and write back
  if r2.valid & !stall then
    switch r2.op.kind
    case OP_HEADER:
      r2_header(r2.op, r2.hit, r2.context, r2.view, old_walk.valid, table);
    case OP_EXPIRY:
      r2_expiry(r2.op, r2.context, r2.view, old_walk.valid,
                old_timer[r2.context] = T_EXPIRED);
    case OP_STEP:
      r2_step(r2.context, r2.view, old_walk);
    end;
  end;

  -- R1: look up and read, with the bypass from R2
  undefine next_r2;
  next_r2.valid := r1.valid;
  if r1.valid then
    next_r2.op := r1.op;
    if r1.op.kind = OP_HEADER then
      next_r2.hit := false;
      for k: context_id do
        if table[k].valid & table[k].source = r1.op.source then
          next_r2.hit := true;
          next_r2.context := k;
          next_r2.view := table[k];
        end;
      end;
      if writes &
         ((BYPASS_BY_KEY & write_key = r1.op.source) |
          (!BYPASS_BY_KEY & next_r2.hit & next_r2.context = write_ctx)) then
        next_r2.hit := next_value.valid;
        next_r2.context := write_ctx;
        next_r2.view := next_value;
      end;
    else
      next_r2.hit := true;
      next_r2.context := r1.op.context;
      next_r2.view := table[r1.op.context];
      if writes & write_ctx = r1.op.context then
        next_r2.view := next_value;
      end;
    end;
  end;

  -- contexts named by an operation in R1 or R2
  for k: context_id do
    named[k] := writes & write_ctx = k;
    if r2.valid then
      if r2.hit then
        if r2.context = k then named[k] := true; end;
      end;
    end;
    if next_r2.valid then
      if next_r2.hit then
        if next_r2.context = k then named[k] := true; end;
      end;
    end;
  end;

  -- issue: a release step, then a retaken operation, then the queue
  undefine next_r1;
  next_r1.valid := false;
  if stall then
  elsif old_walk.valid then
    next_r1.valid := true;
    next_r1.op.kind := OP_STEP;
    next_r1.op.context := old_walk.context;
  elsif retake_count > 0 then
    next_r1.valid := true;
    next_r1.op := retake[0];
    for i: 0..RETAKE_DEPTH-2 do
      if i + 1 < retake_count then retake[i] := retake[i + 1]; end;
    end;
    retake_count := retake_count - 1;
    undefine retake[retake_count];
  elsif queue_count > 0 then
    next_r1.valid := true;
    next_r1.op := queue[0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- Timers, from the values at the start of the cycle. A hold timer that
  -- reaches HOLD_TIMEOUT while an expiry is queued stays there, and queues
  -- its own expiry once that one has been taken.
  for k: context_id do
    expire[k] := table[k].valid & old_timer[k] = T_COUNTING &
                 old_hold[k] + 1 >= HOLD_TIMEOUT &
                 (EXPIRY_PENDING_BIT -> !pending[k]);
    idle_free[k] := table[k].valid & held_in(table[k]) = 0 &
                    idle_count[k] + 1 = IDLE_TIMEOUT &
                    (EXPIRY_PENDING_BIT -> !pending[k]) &
                    (IDLE_AFTER_DRAIN -> !source_on_link(table[k].source));
  end;

  -- end of cycle
  for k: context_id do
    if !timer_touched[k] then
      if expire[k] then
        timer[k] := T_EXPIRED;
      elsif timer[k] = T_COUNTING & hold_count[k] < HOLD_TIMEOUT then
        hold_count[k] := hold_count[k] + 1;
      end;
    end;
    timer_touched[k] := false;
    if table[k].valid & held_in(table[k]) = 0 & idle_count[k] < IDLE_TIMEOUT then
      idle_count[k] := idle_count[k] + 1;
    else
      idle_count[k] := 0;
    end;
  end;

  if writes then
    contexts[write_ctx] := next_value;
    idle_count[write_ctx] := 0;
  end;
  if begin_walk then walk := new_walk; end;
  if end_walk then
    undefine walk;
    walk.valid := false;
  end;

  for k: context_id do
    if idle_free[k] & !(IDLE_YIELDS_TO_ENGINE & named[k]) then
      undefine contexts[k];
      contexts[k].valid := false;
      timer_stop(k);
      timer_touched[k] := false;
      idle_count[k] := 0;
    end;
  end;

  if !stall then
    r2 := next_r2;
    r1 := next_r1;
  end;
  writes := false;
  undefine write_ctx;
  undefine write_key;
  undefine next_value;
  begin_walk := false;
  undefine new_walk;
  end_walk := false;

  -- arrivals enter the queue ahead of expiries of the same edge
  if arrival > 0 then
    a_source := (arrival - 1) / CELLS;
    a_seq := (arrival - 1) % CELLS;
    found := false;
    for k: slot_id do
      if !found & !slot_used[k] then
        slot := k;
        found := true;
      end;
    end;
    undefine o;
    o.kind := OP_HEADER;
    o.source := a_source;
    o.sequence := a_seq;
    o.first := a_seq = 0;
    o.slot := slot;
    slot_used[slot] := true;
    slot_data[slot] := o;
    fate[a_source][a_seq] := G_QUEUED;
    queue_push(o);
  end;

  for k: context_id do
    if expire[k] then
      undefine o;
      o.kind := OP_EXPIRY;
      o.context := k;
      o.source := table[k].source;
      queue_push(o);
      pending[k] := true;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "the held count matches the tables"
  held_total = held_total_of(contexts);

invariant "the hold cap holds"
  held_total <= HOLD_CAP;

invariant "one context per source"
  forall a: context_id do forall b: context_id do
    (a != b & contexts[a].valid & contexts[b].valid) ->
      contexts[a].source != contexts[b].source
  end end;

function owners(k: slot_id) : 0..SLOTS + QUEUE_DEPTH + RETAKE_DEPTH + 3;
var n: 0..SLOTS + QUEUE_DEPTH + RETAKE_DEPTH + 3;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = OP_HEADER then
        if queue[i].slot = k then n := n + 1; end;
      end;
    end;
  end;
  for i: 0..RETAKE_DEPTH-1 do
    if i < retake_count then
      if retake[i].kind = OP_HEADER then
        if retake[i].slot = k then n := n + 1; end;
      end;
    end;
  end;
  if r1.valid then
    if r1.op.kind = OP_HEADER then
      if r1.op.slot = k then n := n + 1; end;
    end;
  end;
  if r2.valid then
    if r2.op.kind = OP_HEADER then
      if r2.op.slot = k then n := n + 1; end;
    end;
  end;
  if walk.valid then
    if walk.trailing then
      if walk.trail_slot = k then n := n + 1; end;
    end;
  end;
  for c: context_id do
    if contexts[c].valid then
      for q: seq_value do
        if !isundefined(contexts[c].held[q]) then
          if contexts[c].held[q] = k then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every used slot has exactly one owner"
  forall k: slot_id do owners(k) = (slot_used[k] ? 1 : 0) end;

liveness "every cell leaves"
  forall s: source_id do forall q: seq_value do
    fate[s][q] = G_UNSENT | fate[s][q] = G_DONE end end;
