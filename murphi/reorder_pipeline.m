-- ============================================================================
-- reorder_pipeline.m
-- Reorder engine pipeline with both paths, cycle by cycle
-- ============================================================================

const
  SOURCES:        2;
  CONTEXTS:       2;
  SLOTS:          4;
  HOLD_CAP:       2;
  SEQ_SPACE:      8;
  LATE_FROM:      SEQ_SPACE / 2;
  CELLS:          3;

  -- source 0 sends CELLS cells and source 1 one fewer
  SHORT_SOURCE:   1;
  QUEUE_DEPTH:    SLOTS + CONTEXTS;
  HOLD_TIMEOUT:   2;
  IDLE_TIMEOUT:   2;

  -- a header without the first flag that finds no context opens one at e = 0
  -- when numbered 1 to NEW_SEQUENCE_MAX (the hold cap)
  NEW_SEQUENCE_MAX: HOLD_CAP;

  -- Rules of the specification. Set false, each brings back its
  -- counterexample, except the expiry keeping its context, the late first
  -- flag and the first flag at e, which only the message model can break,
  -- and the cap's count and the timers' stop, which change rates and
  -- times that the model does not judge.

  -- one expiry of a context is queued at a time, and it acts only if the
  -- timer has not restarted since
  EXPIRY_PENDING_BIT:    true;  -- specified: true
  EXPIRY_KEEPS_CONTEXT:  true;  -- specified: true
  FIRST_BEHIND_IS_LATE:  true;  -- specified: true

  -- the bypass into R1 matches source and destination, not the context number
  BYPASS_BY_KEY:         true;  -- specified: true

  -- an operation in R1 or R2 that names a context holds off its idle free
  IDLE_YIELDS_TO_ENGINE: true;  -- specified: true

  -- a header without the first flag that opens a context waits there for
  -- the early cells of its new sequence
  NEW_SEQUENCE_WAITS:    true;  -- specified: true

  -- a first flag at the expected number leaves ahead of the held cells
  FIRST_AT_EXPECTED_IN_ORDER: true;  -- specified: true

  -- a cell at e of a context that is releasing joins the release
  JOIN_WHILE_RELEASING:  true;  -- specified: true

  -- the release path sees the cell that R2 holds in the same cycle
  FORWARD_HOLD:          true;  -- specified: true

  -- no expiry is queued for a context that is releasing
  NO_EXPIRY_WHILE_RELEASING: true;  -- specified: true

  -- the hold cap's choice waits for the release path to fall idle
  CAP_AFTER_RELEASES:    true;  -- specified: true

  -- an expiry counts as queued until R2 takes it, not only while it is in
  -- the header queue
  EXPIRY_QUEUED_UNTIL_R2: true;  -- specified: true

  -- an expiry counts as queued in the cycle in which R2 takes it, and a
  -- context as releasing in the cycle of its request
  EXPIRY_HELD_OFF_SAME_CYCLE: true;  -- specified: true

  -- the cap counts the cells left held after X1's release of the same cycle
  CAP_COUNTS_X1_RELEASE: true;  -- specified: true

  -- no timer advances, no expiry is queued and no context is freed in a
  -- cycle in which the egress read waits for a credit
  TIMERS_STOP_IN_EGRESS_WAIT: true;  -- specified: true

  -- The hold cap's candidate is the longest holder among the contexts that
  -- hold cells and are not releasing, as they stood CHOICE_LAG cycles ago.
  CHOICE_LAG:            2;

  -- Assumed, as a condition of the order property. IDLE_TIMEOUT outlasts
  -- every cell of the source still on a link.
  IDLE_AFTER_DRAIN:      true;

type
  source_id:   0..SOURCES-1;
  slot_id:     0..SLOTS-1;
  context_id:  0..CONTEXTS-1;
  seq_value:   0..SEQ_SPACE-1;

  op_kind: enum { OP_HEADER, OP_EXPIRY };
  operation: record
    kind:     op_kind;
    source:   source_id;
    sequence: seq_value;
    first:    boolean;
    slot:     slot_id;
    context:  context_id;
  end;

  -- held[q] is the slot of the held cell numbered q, as the slot table's
  -- hold marks, owners and sequence numbers give it
  reorder_context: record
    valid:     boolean;
    source:    source_id;
    expected:  seq_value;
    held:      array [seq_value] of slot_id;
    releasing: boolean;
  end;

  stage: record
    valid:   boolean;
    op:      operation;
    hit:     boolean;
    context: context_id;
    view:    reorder_context;
  end;

  request: record
    context: context_id;
    flush:   boolean;
    slot:    slot_id;
  end;

  -- X1: the cell at the context's e (has, slot) found by last cycle's
  -- look-ahead, or for a run by its request
  release_stage: record
    valid:   boolean;
    context: context_id;
    flush:   boolean;
    lead:    boolean;
    has:     boolean;
    slot:    slot_id;
  end;

  timer_state: enum { T_STOPPED, T_COUNTING, T_EXPIRED };

  cell_fate: enum { G_UNSENT, G_FLIGHT, G_QUEUED, G_OUT, G_DONE };

var
  -- header queue
  queue:         array [0..QUEUE_DEPTH-1] of operation;
  queue_count:   0..QUEUE_DEPTH;

  -- operation path
  r1:            stage;
  r2:            stage;
  r2_waiting:    boolean;

  -- release path
  requests:      array [0..CONTEXTS-1] of request;
  request_count: 0..CONTEXTS;
  x1:            release_stage;

  -- egress queue
  egress:        array [0..SLOTS-1] of slot_id;
  egress_count:  0..SLOTS;

  -- tables
  contexts:      array [context_id] of reorder_context;
  holding:       array [0..CONTEXTS-1] of context_id;
  holding_count: 0..CONTEXTS;
  candidate:     array [0..CHOICE_LAG-1] of context_id;
  timer:         array [context_id] of timer_state;
  hold_count:    array [context_id] of 0..HOLD_TIMEOUT;
  pending:       array [context_id] of boolean;
  idle_count:    array [context_id] of 0..IDLE_TIMEOUT;
  timer_touched: array [context_id] of boolean;
  idle_touched:  array [context_id] of boolean;

  -- receive buffer
  slot_used:     array [slot_id] of boolean;
  slot_data:     array [slot_id] of operation;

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

function held_total() : 0..SEQ_SPACE * CONTEXTS;
var n: 0..SEQ_SPACE * CONTEXTS;
begin
  n := 0;
  for k: context_id do
    if contexts[k].valid then n := n + held_in(contexts[k]); end;
  end;
  return n;
end;

function source_on_link(s: source_id) : boolean;
begin
  return exists q: seq_value do fate[s][q] = G_FLIGHT end;
end;

function release_idle() : boolean;
begin
  return !x1.valid & request_count = 0;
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

-- A released cell enters the egress queue at the end of the cycle.
procedure release(slot: slot_id; s: source_id; q: seq_value;
                  var pushes: array [0..1] of slot_id; var count: 0..2);
begin
  assert slot_used[slot] "a free slot is released";
  assert slot_data[slot].source = s & slot_data[slot].sequence = q
    "a slot holds another cell than the engine releases";
  assert fate[s][q] = G_QUEUED "a cell is released twice";
  fate[s][q] := G_OUT;
  pushes[count] := slot;
  count := count + 1;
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

procedure queue_push(o: operation);
begin
  assert queue_count < QUEUE_DEPTH "header queue overflow";
  queue[queue_count] := o;
  queue_count := queue_count + 1;
end;

procedure egress_push(slot: slot_id);
begin
  assert egress_count < SLOTS "egress queue overflow";
  egress[egress_count] := slot;
  egress_count := egress_count + 1;
end;

procedure request_push(c: context_id; flush: boolean; has: boolean; slot: slot_id);
begin
  assert request_count < CONTEXTS "release queue overflow";
  assert !contexts[c].releasing "a second request for one context";
  undefine requests[request_count];
  requests[request_count].context := c;
  requests[request_count].flush := flush;
  if has then requests[request_count].slot := slot; end;
  request_count := request_count + 1;
  contexts[c].releasing := true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "after reset"
  undefine queue;
  queue_count := 0;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
  r2_waiting := false;
  undefine requests;
  request_count := 0;
  undefine x1;
  x1.valid := false;
  undefine egress;
  egress_count := 0;
  for c: context_id do
    undefine contexts[c];
    contexts[c].valid := false;
    timer[c] := T_STOPPED;
    hold_count[c] := 0;
    pending[c] := false;
    idle_count[c] := 0;
    timer_touched[c] := false;
    idle_touched[c] := false;
  end;
  undefine holding;
  holding_count := 0;
  undefine candidate;
  for k: slot_id do
    slot_used[k] := false;
    undefine slot_data[k];
  end;
  for s: source_id do
    for q: seq_value do
      fate[s][q] := G_UNSENT;
      passed[s][q] := false;
    end;
    for q: 0..CELLS-1 do
      if s != SHORT_SOURCE | q < CELLS - 1 then fate[s][q] := G_FLIGHT; end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- R2: the operation's outcome, written into the contexts
-- ----------------------------------------------------------------------------

-- Returns true when the operation stays in R2. The context is written in
-- place; hold reports the cell held this cycle for the release path.
function r2_header(o: operation; hit: boolean; c: context_id;
                   v: reorder_context;
                   var pushes: array [0..1] of slot_id; var count: 0..2;
                   var hold_valid: boolean; var hold_context: context_id;
                   var hold_seq: seq_value; var at_cap: boolean) : boolean;
var off: seq_value;
    k: context_id;
    found: boolean;
    capped: boolean;
    next: seq_value;
begin
  capped := held_total() >= HOLD_CAP;
  if CAP_COUNTS_X1_RELEASE & x1.valid & !x1.lead & x1.has then
    capped := held_total() - 1 >= HOLD_CAP;
  end;

  if !hit then
    found := false;
    for j: context_id do
      if !found & !contexts[j].valid then
        k := j;
        found := true;
      end;
    end;

    -- an early cell of a new sequence overtaken on another link
    if found & !o.first & o.sequence >= 1 & o.sequence <= NEW_SEQUENCE_MAX then
      if !NEW_SEQUENCE_WAITS then
        release(o.slot, o.source, o.sequence, pushes, count);
        undefine contexts[k];
        contexts[k].valid := true;
        contexts[k].source := o.source;
        contexts[k].expected := seq_add(o.sequence, 1);
        contexts[k].releasing := false;
        idle_touched[k] := true;
        timer_stop(k);
        return false;
      end;
      if capped then
        at_cap := true;
        return true;
      end;
      undefine contexts[k];
      contexts[k].valid := true;
      contexts[k].source := o.source;
      contexts[k].expected := 0;
      contexts[k].releasing := false;
      contexts[k].held[o.sequence] := o.slot;
      idle_touched[k] := true;
      timer_start(k);
      hold_valid := true;
      hold_context := k;
      hold_seq := o.sequence;
      return false;
    end;

    pass_before(o.source, o.sequence);
    release(o.slot, o.source, o.sequence, pushes, count);
    if found then
      undefine contexts[k];
      contexts[k].valid := true;
      contexts[k].source := o.source;
      contexts[k].expected := seq_add(o.sequence, 1);
      contexts[k].releasing := false;
      idle_touched[k] := true;
      timer_stop(k);
    end;
    return false;
  end;

  off := seq_diff(o.sequence, v.expected);
  idle_touched[c] := true;

  if off >= LATE_FROM & (FIRST_BEHIND_IS_LATE | !o.first) then
    release(o.slot, o.source, o.sequence, pushes, count);
    return false;
  end;

  if o.first & (off != 0 | !FIRST_AT_EXPECTED_IN_ORDER) then
    if v.releasing then return true; end;
    if held_in(v) > 0 then
      request_push(c, true, false, o.slot);
      return true;
    end;
    pass_before(o.source, o.sequence);
    release(o.slot, o.source, o.sequence, pushes, count);
    contexts[c].expected := seq_add(o.sequence, 1);
    timer_stop(c);
    return false;
  end;

  if off = 0 & (!v.releasing | !JOIN_WHILE_RELEASING) then
    release(o.slot, o.source, o.sequence, pushes, count);
    next := seq_add(o.sequence, 1);
    contexts[c].expected := next;
    if held_in(v) > 0 then
      timer_start(c);
      if !isundefined(v.held[next]) & !v.releasing then
        request_push(c, false, true, v.held[next]);
      end;
    else
      timer_stop(c);
    end;
    return false;
  end;

  if !isundefined(v.held[o.sequence]) then
    -- duplicate
    release(o.slot, o.source, o.sequence, pushes, count);
    return false;
  end;

  -- hold, or join the release at e
  if off != 0 & capped then
    at_cap := true;
    return true;
  end;
  contexts[c].held[o.sequence] := o.slot;
  if held_in(v) = 0 then timer_start(c); end;
  hold_valid := true;
  hold_context := c;
  hold_seq := o.sequence;
  return false;
end;

procedure r2_expiry(o: operation; c: context_id; v: reorder_context;
                    expired: boolean);
begin
  assert v.valid "expiry reaches a free context";
  assert v.source = o.source "expiry reaches another source's context";
  idle_touched[c] := true;
  if EXPIRY_PENDING_BIT then
    pending[c] := false;
    if !(expired & held_in(v) > 0) then return; end;
  end;
  if held_in(v) = 0 then
    if !EXPIRY_KEEPS_CONTEXT then
      undefine contexts[c];
      contexts[c].valid := false;
      timer_stop(c);
    end;
  else
    assert !v.releasing "an expiry finds its context releasing, timer not restarted";
    request_push(c, true, false, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- arrival: 0 for none, else source * CELLS + sequence + 1. stall: the egress
-- read has no credit in this cycle.
ruleset arrival: 0..SOURCES * CELLS; stall: boolean do
rule "cycle"
  arrival = 0 |
  (fate[(arrival - 1) / CELLS][(arrival - 1) % CELLS] = G_FLIGHT &
   exists k: slot_id do !slot_used[k] end)
==>
var
  table:        array [context_id] of reorder_context;
  old_timer:    array [context_id] of timer_state;
  old_hold:     array [context_id] of 0..HOLD_TIMEOUT;
  old_requests: 0..CONTEXTS;
  old_x1:       release_stage;
  old_holding:  array [0..CONTEXTS-1] of context_id;
  old_holding_count: 0..CONTEXTS;
  old_pending:  array [context_id] of boolean;
  egress_waits: boolean;
  chosen:       boolean;
  pushes:       array [0..1] of slot_id;
  count:        0..2;
  x1_pushes:    array [0..1] of slot_id;
  x1_count:     0..2;
  hold_valid:   boolean;
  hold_context: context_id;
  hold_seq:     seq_value;
  r2_stays:     boolean;
  at_cap:       boolean;
  r2_wrote:     boolean;
  r2_ctx:       context_id;
  r2_key:       source_id;
  x1_wrote:     boolean;
  x1_ends:      boolean;
  next_x1:      release_stage;
  next_r2:      stage;
  v:            reorder_context;
  e:            seq_value;
  has:          boolean;
  slot:         slot_id;
  ahead:        boolean;
  ahead_slot:   slot_id;
  remaining:    0..SEQ_SPACE;
  expire:       array [context_id] of boolean;
  idle_free:    array [context_id] of boolean;
  named:        array [context_id] of boolean;
  found:        boolean;
  a_source:     source_id;
  a_seq:        seq_value;
  o:            operation;
  k:            context_id;
  pop:          slot_id;
  s:            source_id;
  q:            seq_value;
begin
  table := contexts;
  old_timer := timer;
  old_hold := hold_count;
  old_requests := request_count;
  old_x1 := x1;
  old_holding := holding;
  old_holding_count := holding_count;
  old_pending := pending;
  egress_waits := TIMERS_STOP_IN_EGRESS_WAIT & stall & egress_count > 0;
  undefine pushes;
  count := 0;
  undefine x1_pushes;
  x1_count := 0;
  hold_valid := false;
  undefine hold_context;
  undefine hold_seq;
  r2_stays := false;
  at_cap := false;
  r2_wrote := false;
  undefine r2_ctx;
  undefine r2_key;
  x1_wrote := false;
  x1_ends := false;

  -- R2 first. A waiting operation looks its context up again as it stood at
  -- the start of the cycle.
  if r2.valid then
    if r2_waiting & r2.op.kind = OP_HEADER then
      r2.hit := false;
      for j: context_id do
        if table[j].valid & table[j].source = r2.op.source then
          r2.hit := true;
          r2.context := j;
          r2.view := table[j];
        end;
      end;
    end;
    switch r2.op.kind
    case OP_HEADER:
      r2_stays := r2_header(r2.op, r2.hit, r2.context, r2.view, pushes, count,
                            hold_valid, hold_context, hold_seq, at_cap);

      -- the hold cap's candidate is flushed once the release path has
      -- fallen idle, if it still holds cells and is not releasing
      if at_cap & (!CAP_AFTER_RELEASES | release_idle()) then
        assert holding_count > 0 "hold cap reached with no context holding";
        if !isundefined(candidate[CHOICE_LAG-1]) then
          k := candidate[CHOICE_LAG-1];
          if contexts[k].valid & held_in(contexts[k]) > 0 &
             !contexts[k].releasing then
            request_push(k, true, false, 0);
          end;
        end;
      end;
    case OP_EXPIRY:
      r2_expiry(r2.op, r2.context, table[r2.context],
                old_timer[r2.context] = T_EXPIRED);
    end;
    r2_wrote := true;
    r2_key := r2.op.source;
    for j: context_id do
      if contexts[j].valid & contexts[j].source = r2.op.source then
        r2_ctx := j;
      end;
    end;
    if isundefined(r2_ctx) then r2_wrote := false; end;
  end;

  -- X1, on the contexts as R2 left them
  undefine next_x1;
  next_x1.valid := false;
  if x1.valid then
    k := x1.context;
    v := contexts[k];
    assert v.valid & v.releasing "the release path works on a context that is not releasing";
    e := v.expected;
    has := x1.has;
    if has then slot := x1.slot; end;
    if FORWARD_HOLD & hold_valid & hold_context = k & hold_seq = e & !has then
      has := true;
      slot := v.held[e];
    end;

    if x1.lead then
      -- a flush begins: probe e, release nothing
      next_x1 := x1;
      next_x1.lead := false;
      next_x1.has := false;
      undefine next_x1.slot;
      if !isundefined(table[k].held[e]) then
        next_x1.has := true;
        next_x1.slot := table[k].held[e];
      end;
      if FORWARD_HOLD & hold_valid & hold_context = k & hold_seq = e then
        next_x1.has := true;
        next_x1.slot := v.held[e];
      end;
    else
      assert has | x1.flush "a run reaches a number that is not held";
      if has then
        assert !isundefined(v.held[e]) & v.held[e] = slot
          "the release path releases a cell that is not held at e";
        release(slot, v.source, e, x1_pushes, x1_count);
        undefine contexts[k].held[e];
      else
        pass_range(v.source, e, seq_add(e, 1));
      end;
      contexts[k].expected := seq_add(e, 1);
      idle_touched[k] := true;
      remaining := held_in(contexts[k]);

      -- look one number ahead, with R2's hold of this cycle
      ahead := !isundefined(table[k].held[seq_add(e, 1)]);
      if ahead then ahead_slot := table[k].held[seq_add(e, 1)]; end;
      if FORWARD_HOLD & hold_valid & hold_context = k & hold_seq = seq_add(e, 1) then
        ahead := true;
        ahead_slot := contexts[k].held[seq_add(e, 1)];
      end;

      if remaining = 0 | (!x1.flush & !ahead) then
        x1_ends := true;
        contexts[k].releasing := false;
        if remaining = 0 then timer_stop(k); else timer_start(k); end;
      else
        timer_start(k);
        next_x1 := x1;
        next_x1.has := ahead;
        undefine next_x1.slot;
        if ahead then next_x1.slot := ahead_slot; end;
      end;
    end;
    x1_wrote := true;
  end;

  -- X0 takes the next request when X1 is idle or ends, so runs follow
  -- one another without a gap
  if (!old_x1.valid | x1_ends) & old_requests > 0 then
    undefine next_x1;
    next_x1.valid := true;
    next_x1.context := requests[0].context;
    next_x1.flush := requests[0].flush;
    next_x1.lead := isundefined(requests[0].slot);
    next_x1.has := !isundefined(requests[0].slot);
    if next_x1.has then next_x1.slot := requests[0].slot; end;
    for i: 0..CONTEXTS-2 do
      if i + 1 < request_count then requests[i] := requests[i + 1]; end;
    end;
    request_count := request_count - 1;
    undefine requests[request_count];
  end;
  x1 := next_x1;

  -- R1: look up, then take this cycle's writes of R2 and X1
  undefine next_r2;
  next_r2.valid := r1.valid;
  if r1.valid then
    next_r2.op := r1.op;
    if r1.op.kind = OP_HEADER then
      next_r2.hit := false;
      for j: context_id do
        if table[j].valid & table[j].source = r1.op.source then
          next_r2.hit := true;
          next_r2.context := j;
        end;
      end;
      if r2_wrote &
         ((BYPASS_BY_KEY & r2_key = r1.op.source) |
          (!BYPASS_BY_KEY & next_r2.hit & next_r2.context = r2_ctx)) then
        next_r2.hit := contexts[r2_ctx].valid;
        next_r2.context := r2_ctx;
      end;
    else
      next_r2.hit := true;
      next_r2.context := r1.op.context;
    end;
    if next_r2.hit then
      next_r2.view := table[next_r2.context];
      if (r2_wrote & r2_ctx = next_r2.context) |
         (x1_wrote & old_x1.context = next_r2.context) then
        next_r2.view := contexts[next_r2.context];
      end;
    end;
  end;

  -- contexts named by an operation in R1 or R2
  for j: context_id do
    named[j] := false;
    if r2.valid then
      if r2.hit then
        if r2.context = j then named[j] := true; end;
      end;
    end;
    if next_r2.valid then
      if next_r2.hit then
        if next_r2.context = j then named[j] := true; end;
      end;
    end;
  end;

  -- Timers, from the values at the start of the cycle. A timer that has
  -- queued an expiry stands at the timeout until it restarts.
  for j: context_id do
    expire[j] := table[j].valid & !egress_waits &
                 ((old_timer[j] = T_COUNTING & old_hold[j] + 1 >= HOLD_TIMEOUT) |
                  (old_timer[j] = T_EXPIRED & EXPIRY_PENDING_BIT)) &
                 (EXPIRY_PENDING_BIT ->
                    !(pending[j] | (EXPIRY_HELD_OFF_SAME_CYCLE & old_pending[j]))) &
                 (NO_EXPIRY_WHILE_RELEASING ->
                    !(table[j].releasing |
                      (EXPIRY_HELD_OFF_SAME_CYCLE & contexts[j].releasing)));
    idle_free[j] := table[j].valid & held_in(table[j]) = 0 & !egress_waits &
                    !table[j].releasing &
                    idle_count[j] + 1 = IDLE_TIMEOUT &
                    (EXPIRY_PENDING_BIT -> !pending[j]) &
                    (IDLE_AFTER_DRAIN -> !source_on_link(table[j].source));
  end;

  for j: context_id do
    if !timer_touched[j] then
      if expire[j] then
        timer[j] := T_EXPIRED;
      elsif timer[j] = T_COUNTING & hold_count[j] < HOLD_TIMEOUT & !egress_waits then
        hold_count[j] := hold_count[j] + 1;
      end;
    end;
    timer_touched[j] := false;
    if idle_touched[j] | !contexts[j].valid | held_in(contexts[j]) > 0 then
      idle_count[j] := 0;
    elsif idle_count[j] < IDLE_TIMEOUT & !egress_waits then
      idle_count[j] := idle_count[j] + 1;
    end;
    idle_touched[j] := false;
  end;

  for j: context_id do
    if idle_free[j] & !(IDLE_YIELDS_TO_ENGINE & named[j]) &
       contexts[j].valid & held_in(contexts[j]) = 0 & !contexts[j].releasing then
      undefine contexts[j];
      contexts[j].valid := false;
      timer_stop(j);
      timer_touched[j] := false;
      idle_count[j] := 0;
    end;
  end;

  -- operation path moves on unless R2 waits
  r2_waiting := r2_stays;
  if !r2_stays then
    r2 := next_r2;
    undefine r1;
    r1.valid := false;
    if queue_count > 0 then
      r1.valid := true;
      r1.op := queue[0];
      if !EXPIRY_QUEUED_UNTIL_R2 & queue[0].kind = OP_EXPIRY then
        pending[queue[0].context] := false;
      end;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;

  -- egress read of the queue head, then this cycle's releases
  if !stall & egress_count > 0 then
    pop := egress[0];
    for i: 0..SLOTS-2 do
      if i + 1 < egress_count then egress[i] := egress[i + 1]; end;
    end;
    egress_count := egress_count - 1;
    undefine egress[egress_count];
    s := slot_data[pop].source;
    q := slot_data[pop].sequence;
    assert fate[s][q] = G_OUT "the egress read takes a cell not released";
    if !passed[s][q] then
      for back: 1..LATE_FROM-1 do
        assert passed[s][seq_add(q, SEQ_SPACE - back)] |
               fate[s][seq_add(q, SEQ_SPACE - back)] = G_UNSENT |
               fate[s][seq_add(q, SEQ_SPACE - back)] = G_DONE
          "a cell leaves before an earlier cell of its source that was not passed";
      end;
    end;
    passed[s][q] := false;
    fate[s][q] := G_DONE;
    slot_used[pop] := false;
    undefine slot_data[pop];
  end;
  for i: 0..1 do
    if i < x1_count then egress_push(x1_pushes[i]); end;
  end;
  for i: 0..1 do
    if i < count then egress_push(pushes[i]); end;
  end;

  -- arrivals enter the header queue ahead of expiries of the same edge
  if arrival > 0 then
    a_source := (arrival - 1) / CELLS;
    a_seq := (arrival - 1) % CELLS;
    found := false;
    for j: slot_id do
      if !found & !slot_used[j] then
        slot := j;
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

  for j: context_id do
    if expire[j] then
      undefine o;
      o.kind := OP_EXPIRY;
      o.context := j;
      o.source := table[j].source;
      queue_push(o);
      pending[j] := true;
    end;
  end;

  -- hold cap's candidate, from the contexts as they stood at the start of
  -- this cycle
  for i: 1..CHOICE_LAG-1 do
    if isundefined(candidate[CHOICE_LAG - i - 1]) then
      undefine candidate[CHOICE_LAG - i];
    else
      candidate[CHOICE_LAG - i] := candidate[CHOICE_LAG - i - 1];
    end;
  end;
  undefine candidate[0];
  chosen := false;
  for i: 0..CONTEXTS-1 do
    if !chosen & i < old_holding_count then
      k := old_holding[i];
      if table[k].valid & held_in(table[k]) > 0 & !table[k].releasing then
        candidate[0] := k;
        chosen := true;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Cells that wait behind a gap: held in a context that is not releasing.
function behind_gaps() : 0..SEQ_SPACE * CONTEXTS;
var n: 0..SEQ_SPACE * CONTEXTS;
begin
  n := 0;
  for k: context_id do
    if contexts[k].valid & !contexts[k].releasing then
      n := n + held_in(contexts[k]);
    end;
  end;
  return n;
end;

invariant "the hold cap holds for cells behind gaps"
  behind_gaps() <= HOLD_CAP;

invariant "one context per source"
  forall a: context_id do forall b: context_id do
    (a != b & contexts[a].valid & contexts[b].valid) ->
      contexts[a].source != contexts[b].source
  end end;

invariant "a context that is not releasing holds nothing at e"
  forall k: context_id do
    (contexts[k].valid & !contexts[k].releasing) ->
      isundefined(contexts[k].held[contexts[k].expected])
  end;

invariant "held cells lie ahead of e"
  forall k: context_id do forall q: seq_value do
    (contexts[k].valid & !isundefined(contexts[k].held[q])) ->
      seq_diff(q, contexts[k].expected) < LATE_FROM
  end end;

function owners(k: slot_id) : 0..SLOTS + QUEUE_DEPTH + 8;
var n: 0..SLOTS + QUEUE_DEPTH + 8;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = OP_HEADER then
        if queue[i].slot = k then n := n + 1; end;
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
  for i: 0..SLOTS-1 do
    if i < egress_count then
      if egress[i] = k then n := n + 1; end;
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
