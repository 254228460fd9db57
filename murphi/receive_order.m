-- ============================================================================
-- receive_order.m
-- Receive credits, restart and reorder rules as messages
-- ============================================================================

const
  LINKS:          2;
  SOURCES:        2;
  SLOTS:          4;
  CREDIT_CAP:     1;

  -- the other links at the credit cap and the held cells leave one slot
  HOLD_CAP:       SLOTS - (LINKS - 1) * CREDIT_CAP - 1;

  CONTEXTS:       2;
  SEQ_SPACE:      8;
  LATE_FROM:      SEQ_SPACE / 2;

  -- a header without the first flag that finds no context opens one at
  -- e = 0 when numbered 1 to NEW_SEQUENCE_MAX (the hold cap)
  NEW_SEQUENCE_MAX: HOLD_CAP;
  UPSTREAM_DEPTH: 2;
  QUEUE_DEPTH:    SLOTS + 2 * CONTEXTS;
  RESETS:         1;
  CELLS:          3;

  -- Rules of the specification. Set false, each brings back its
  -- counterexample.

  -- at most one expiry of a context is queued, which keeps the context from
  -- the idle free and acts only if the timer has not restarted since
  EXPIRY_PENDING_BIT:   true;   -- specified: true

  -- an expiry releases the held cells and leaves the context to the idle
  -- free, so that a late cell finds the expected number it passed
  EXPIRY_KEEPS_CONTEXT: true;   -- specified: true

  -- a first cell behind the expected number is late
  FIRST_BEHIND_IS_LATE: true;   -- specified: true

  -- a header without the first flag that opens a context waits there for
  -- the early cells of its new sequence
  NEW_SEQUENCE_WAITS:   true;   -- specified: true

  -- a first flag at the expected number leaves ahead of the held cells
  FIRST_AT_EXPECTED_IN_ORDER: true;   -- specified: true

  -- a cell at e of a context that is releasing joins the release
  JOIN_WHILE_RELEASING: true;   -- specified: true

  -- the hold cap's choice waits for the release path to fall idle
  CAP_AFTER_RELEASES:   true;   -- specified: true

  -- Assumed, as conditions of the order property. IDLE_TIMEOUT outlasts
  -- every cell of the source still on its way, and a source starts a new
  -- sequence only once its context has been freed. A source that does so
  -- then acts as a new source, which the model leaves out. A source whose
  -- context was freed after an idle gap starts a new sequence at 0, as the
  -- first flag is defined.
  IDLE_AFTER_DRAIN:     true;
  RESTART_AFTER_FREE:   true;
  SEQUENCE_AFTER_IDLE:  true;

type
  link_id:     0..LINKS-1;
  source_id:   scalarset(SOURCES);
  slot_id:     scalarset(SLOTS);
  slot_count:  0..SLOTS;
  context_id:  scalarset(CONTEXTS);
  seq_value:   0..SEQ_SPACE-1;

  cell: record
    source:   source_id;
    sequence: seq_value;
    first:    boolean;
  end;

  -- cells that the link partner has taken for the link, oldest first
  upstream_queue: record
    count: 0..UPSTREAM_DEPTH;
    items: array [0..UPSTREAM_DEPTH-1] of cell;
  end;

  -- header queue
  op_kind: enum { OP_HEADER, OP_EXPIRY };
  operation: record
    kind:    op_kind;
    slot:    slot_id;
    data:    cell;
    context: context_id;
    owner:   source_id;
  end;

  header_queue: record
    count: 0..QUEUE_DEPTH;
    items: array [0..QUEUE_DEPTH-1] of operation;
  end;

  egress_queue: record
    count: 0..SLOTS;
    items: array [0..SLOTS-1] of slot_id;
  end;

  slot_state: enum { S_FREE, S_QUEUED, S_HELD, S_EGRESS };

  -- held[q] is the slot of the held cell with sequence q. A context that
  -- is releasing has a run (flush false) or a flush requested or in
  -- progress.
  reorder_context: record
    valid:     boolean;
    source:    source_id;
    expected:  seq_value;
    held:      array [seq_value] of slot_id;
    armed:     boolean;
    pending:   boolean;
    stale:     boolean;
    releasing: boolean;
    flush:     boolean;
  end;

  -- reference state of each cell number of a source
  cell_fate: enum { G_IDLE, G_LIVE, G_PASSED, G_DONE, G_LOST };

var
  -- sources and link partners
  next_seq:        array [source_id] of seq_value;
  sent:            array [source_id] of 0..CELLS;
  first_pending:   array [source_id] of boolean;
  upstream:        array [link_id] of upstream_queue;
  partner_reset:   array [link_id] of boolean;
  tx_credits:      array [link_id] of slot_count;
  resets_left:     0..RESETS;

  -- receive buffer and credits
  outstanding:     array [link_id] of slot_count;
  last_grant:      link_id;
  pool:            slot_count;
  restart_seen:    array [link_id] of boolean;
  slots:           array [slot_id] of slot_state;
  slot_data:       array [slot_id] of cell;

  -- reorder
  queue:           header_queue;
  contexts:        array [context_id] of reorder_context;
  holding:         array [0..CONTEXTS-1] of context_id;
  holding_count:   0..CONTEXTS;
  egress:          egress_queue;

  fate:            array [source_id] of array [seq_value] of cell_fate;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function seq_add(a: seq_value; b: 0..SEQ_SPACE) : seq_value;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_value; b: seq_value) : seq_value;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

-- ----------------------------------------------------------------------------
-- Counting
-- ----------------------------------------------------------------------------

function held_in(c: context_id) : 0..SEQ_SPACE;
var n: 0..SEQ_SPACE;
begin
  n := 0;
  for q: seq_value do
    if !isundefined(contexts[c].held[q]) then n := n + 1; end;
  end;
  return n;
end;

function held_total() : 0..SEQ_SPACE * CONTEXTS;
var n: 0..SEQ_SPACE * CONTEXTS;
begin
  n := 0;
  for c: context_id do
    if contexts[c].valid then n := n + held_in(c); end;
  end;
  return n;
end;

function free_slots() : slot_count;
var n: slot_count;
begin
  n := 0;
  for s: slot_id do
    if slots[s] = S_FREE then n := n + 1; end;
  end;
  return n;
end;

function outstanding_total() : 0..SLOTS * LINKS;
var n: 0..SLOTS * LINKS;
begin
  n := 0;
  for l: link_id do n := n + outstanding[l]; end;
  return n;
end;

function source_idle(s: source_id) : boolean;
begin
  return forall q: seq_value do fate[s][q] != G_LIVE & fate[s][q] != G_PASSED end;
end;

function has_context(s: source_id) : boolean;
begin
  return exists c: context_id do contexts[c].valid & contexts[c].source = s end;
end;

function context_of(s: source_id) : context_id;
begin
  for c: context_id do
    if contexts[c].valid & contexts[c].source = s then return c; end;
  end;
  error "no context";
end;

-- ----------------------------------------------------------------------------
-- Reference bookkeeping
-- ----------------------------------------------------------------------------

-- Cell numbers from 'from' up to 'upto' (excluded) that are still on their
-- way are passed: they will arrive behind the expected number.
procedure pass_range(s: source_id; from: seq_value; upto: seq_value);
var q: seq_value;
begin
  q := from;
  while q != upto do
    if fate[s][q] = G_LIVE then fate[s][q] := G_PASSED; end;
    q := seq_add(q, 1);
  end;
end;

procedure pass_before(s: source_id; q: seq_value);
begin
  pass_range(s, seq_add(q, SEQ_SPACE - LATE_FROM + 1), q);
end;

procedure check_release(d: cell);
begin
  assert fate[d.source][d.sequence] = G_LIVE |
         fate[d.source][d.sequence] = G_PASSED
    "a cell is released twice";
  if fate[d.source][d.sequence] = G_LIVE then
    for back: 1..LATE_FROM-1 do
      assert fate[d.source][seq_add(d.sequence, SEQ_SPACE - back)] != G_LIVE
        "a cell leaves before an earlier cell of its source that was not passed";
    end;
  end;
  fate[d.source][d.sequence] := G_DONE;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure queue_push(o: operation);
begin
  assert queue.count < QUEUE_DEPTH "header queue overflow";
  queue.items[queue.count] := o;
  queue.count := queue.count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

-- The caller names the cell it expects in the slot.
procedure release(slot: slot_id; s: source_id; q: seq_value);
begin
  assert slots[slot] = S_QUEUED | slots[slot] = S_HELD
    "a released slot is not owned by the reorder engine";
  assert slot_data[slot].source = s & slot_data[slot].sequence = q
    "a slot holds another cell than its header names";
  check_release(slot_data[slot]);
  slots[slot] := S_EGRESS;
  egress.items[egress.count] := slot;
  egress.count := egress.count + 1;
end;

-- ----------------------------------------------------------------------------
-- Hold timers
-- ----------------------------------------------------------------------------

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

-- Timer (re)started: the context now has the least timer value.
procedure timer_start(c: context_id);
begin
  holding_remove(c);
  holding[holding_count] := c;
  holding_count := holding_count + 1;
  contexts[c].armed := true;
end;

procedure timer_stop(c: context_id);
begin
  holding_remove(c);
  contexts[c].armed := false;
end;

-- ----------------------------------------------------------------------------
-- Context operations
-- ----------------------------------------------------------------------------

procedure free_context(c: context_id);
begin
  timer_stop(c);
  undefine contexts[c];
  contexts[c].valid := false;
end;

function releasing_any() : boolean;
begin
  return exists c: context_id do contexts[c].valid & contexts[c].releasing end;
end;

procedure request_release(c: context_id; flush: boolean);
begin
  assert !contexts[c].releasing "a second request for one context";
  contexts[c].releasing := true;
  contexts[c].flush := flush;
end;

procedure open_context(c: context_id; s: source_id; e: seq_value);
begin
  undefine contexts[c];
  contexts[c].valid := true;
  contexts[c].source := s;
  contexts[c].expected := e;
  contexts[c].armed := false;
  contexts[c].pending := false;
  contexts[c].stale := false;
  contexts[c].releasing := false;
  contexts[c].flush := false;
end;

-- The header's outcome. Returns false when the header waits at the head of
-- the queue, having asked for a flush where it needs one.
function take_header(slot: slot_id; d: cell) : boolean;
var c: context_id;
    found: boolean;
    o: seq_value;
    was_held: 0..SEQ_SPACE;
    capped: boolean;
begin
  capped := held_total() >= HOLD_CAP;

  if !has_context(d.source) then
    -- Free contexts are alike, so the first found stands for the lowest.
    found := false;
    for k: context_id do
      if !found & !contexts[k].valid then
        c := k;
        found := true;
      end;
    end;

    -- an early cell of a new sequence overtaken on another link
    if found & !d.first & d.sequence >= 1 & d.sequence <= NEW_SEQUENCE_MAX then
      if !NEW_SEQUENCE_WAITS then
        open_context(c, d.source, seq_add(d.sequence, 1));
        release(slot, d.source, d.sequence);
      elsif capped then
        return false;
      else
        open_context(c, d.source, 0);
        contexts[c].held[d.sequence] := slot;
        slots[slot] := S_HELD;
        timer_start(c);
      end;
      return true;
    end;

    pass_before(d.source, d.sequence);
    if found then
      open_context(c, d.source, seq_add(d.sequence, 1));
    end;
    release(slot, d.source, d.sequence);
    return true;
  end;

  c := context_of(d.source);
  o := seq_diff(d.sequence, contexts[c].expected);

  if o >= LATE_FROM & (FIRST_BEHIND_IS_LATE | !d.first) then
    release(slot, d.source, d.sequence);
    return true;
  end;

  if d.first & (o != 0 | !FIRST_AT_EXPECTED_IN_ORDER) then
    if contexts[c].releasing then return false; end;
    if held_in(c) > 0 then
      request_release(c, true);
      return false;
    end;
    pass_before(d.source, d.sequence);
    release(slot, d.source, d.sequence);
    contexts[c].expected := seq_add(d.sequence, 1);
    contexts[c].stale := false;
    timer_stop(c);
    return true;
  end;

  if o = 0 & (!contexts[c].releasing | !JOIN_WHILE_RELEASING) then
    release(slot, d.source, d.sequence);
    contexts[c].expected := seq_add(d.sequence, 1);
    if held_in(c) > 0 then
      timer_start(c);
      if !isundefined(contexts[c].held[contexts[c].expected]) &
         !contexts[c].releasing then
        request_release(c, false);
      end;
    else
      timer_stop(c);
    end;
    return true;
  end;

  if !isundefined(contexts[c].held[d.sequence]) then
    -- duplicate
    release(slot, d.source, d.sequence);
    return true;
  end;

  -- hold, or join the release at e
  if o != 0 & capped then return false; end;
  was_held := held_in(c);
  contexts[c].held[d.sequence] := slot;
  slots[slot] := S_HELD;
  if was_held = 0 then timer_start(c); end;
  return true;
end;

-- A header waits at the head of the queue for the release path, unless it
-- must first ask for a flush.
function head_can_move() : boolean;
var d: cell;
    c: context_id;
    o: seq_value;
    found: boolean;
begin
  if queue.items[0].kind = OP_EXPIRY then return true; end;
  d := queue.items[0].data;
  if !has_context(d.source) then
    found := exists k: context_id do !contexts[k].valid end;
    if found & NEW_SEQUENCE_WAITS & !d.first &
       d.sequence >= 1 & d.sequence <= NEW_SEQUENCE_MAX &
       held_total() >= HOLD_CAP then
      return !releasing_any() | !CAP_AFTER_RELEASES;
    end;
    return true;
  end;
  c := context_of(d.source);
  o := seq_diff(d.sequence, contexts[c].expected);
  if o >= LATE_FROM & (FIRST_BEHIND_IS_LATE | !d.first) then return true; end;
  if d.first & (o != 0 | !FIRST_AT_EXPECTED_IN_ORDER) then
    return !contexts[c].releasing;
  end;
  if o = 0 then return true; end;
  if !isundefined(contexts[c].held[d.sequence]) then return true; end;
  if held_total() >= HOLD_CAP then
    return !releasing_any() | !CAP_AFTER_RELEASES;
  end;
  return true;
end;

procedure expiry_flush(c: context_id);
begin
  if held_in(c) = 0 then
    if !EXPIRY_KEEPS_CONTEXT then free_context(c); end;
  else
    assert !contexts[c].releasing
      "an expiry finds its context releasing, timer not restarted";
    request_release(c, true);
  end;
end;

procedure take_expiry(c: context_id; owner: source_id);
begin
  assert contexts[c].valid "expiry reaches a free context";
  assert contexts[c].source = owner "expiry reaches another source's context";
  if EXPIRY_PENDING_BIT then
    contexts[c].pending := false;
    if !contexts[c].armed & held_in(c) > 0 then
      expiry_flush(c);
    end;
  else
    expiry_flush(c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

function cells_inside() : boolean;
begin
  return (exists l: link_id do upstream[l].count > 0 end)
       | free_slots() < SLOTS;
end;

function grant_ready() : boolean;
begin
  return pool > 0 &
         exists l: link_id do !restart_seen[l] & outstanding[l] < CREDIT_CAP end;
end;

-- A move other than a new cell, a timer, an idle free or a reset.
function can_move() : boolean;
begin
  return (queue.count > 0 & head_can_move())
       | releasing_any()
       | egress.count > 0
       | grant_ready()
       | exists l: link_id do
           (!partner_reset[l] & tx_credits[l] > 0 & upstream[l].count > 0)
         | (partner_reset[l] & !restart_seen[l])
         | (partner_reset[l] & restart_seen[l])
         end;
end;

-- A context whose expected cell is not on its way needs its timer.
function needs_timer() : boolean;
begin
  return exists c: context_id do
           contexts[c].valid & held_in(c) > 0 &
           fate[contexts[c].source][contexts[c].expected] != G_LIVE
         end;
end;

-- Credits go out as soon as a slot is in the pool. The model leaves out
-- the spacing of one grant per cycle. Ties go to the first link in turn
-- from the one after the last grant.
procedure grant_credits();
var best: 0..LINKS;
var l: link_id;
begin
  while grant_ready() do
    best := LINKS;
    for step := 1 to LINKS do
      l := (last_grant + step) % LINKS;
      if !restart_seen[l] & outstanding[l] < CREDIT_CAP &
         (best = LINKS | outstanding[l] < outstanding[best]) then
        best := l;
      end;
    end;
    last_grant := best;
    outstanding[best] := outstanding[best] + 1;
    pool := pool - 1;
    if !partner_reset[best] then
      tx_credits[best] := tx_credits[best] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "after reset"
  for s: source_id do
    next_seq[s] := 0;
    sent[s] := 0;
    first_pending[s] := true;
    for q: seq_value do fate[s][q] := G_IDLE; end;
  end;
  for l: link_id do
    undefine upstream[l];
    upstream[l].count := 0;
    partner_reset[l] := false;
    tx_credits[l] := 0;
    outstanding[l] := 0;
    restart_seen[l] := false;
  end;
  resets_left := RESETS;
  last_grant := LINKS - 1;
  pool := SLOTS;
  for s: slot_id do
    slots[s] := S_FREE;
    undefine slot_data[s];
  end;
  undefine queue;
  queue.count := 0;
  for c: context_id do
    undefine contexts[c];
    contexts[c].valid := false;
  end;
  undefine holding;
  holding_count := 0;
  undefine egress;
  egress.count := 0;
  grant_credits();
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

-- Every cell of a source still on its way and the context's expected number
-- stay within half the sequence space of the next number, as the fabric's
-- skew keeps them in the full design.
ruleset s: source_id; l: link_id do
rule "source sends"
  sent[s] < CELLS &
  !partner_reset[l] &
  upstream[l].count < UPSTREAM_DEPTH &
  fate[s][next_seq[s]] != G_LIVE & fate[s][next_seq[s]] != G_PASSED &
  (forall q: seq_value do
     (fate[s][q] = G_LIVE | fate[s][q] = G_PASSED) ->
       seq_diff(next_seq[s], q) < LATE_FROM end) &
  (forall c: context_id do
     (contexts[c].valid & contexts[c].source = s & !contexts[c].stale) ->
       seq_diff(next_seq[s], contexts[c].expected) < LATE_FROM end)
==>
var n: seq_value;
begin
  n := next_seq[s];
  upstream[l].items[upstream[l].count].source := s;
  upstream[l].items[upstream[l].count].sequence := n;
  upstream[l].items[upstream[l].count].first := first_pending[s];
  upstream[l].count := upstream[l].count + 1;
  fate[s][n] := G_LIVE;
  fate[s][seq_add(n, LATE_FROM)] := G_IDLE;
  first_pending[s] := false;
  next_seq[s] := seq_add(n, 1);
  sent[s] := sent[s] + 1;
end;
end;

ruleset s: source_id do
rule "source starts a new sequence"
  !RESTART_AFTER_FREE &
  sent[s] < CELLS & !first_pending[s] &
  source_idle(s)
==>
begin
  next_seq[s] := 0;
  first_pending[s] := true;
  for q: seq_value do fate[s][q] := G_IDLE; end;
  for c: context_id do
    if contexts[c].valid & contexts[c].source = s then
      contexts[c].stale := true;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Links
-- ----------------------------------------------------------------------------

procedure upstream_pop(l: link_id);
begin
  for i: 0..UPSTREAM_DEPTH-1 do
    if i + 1 < upstream[l].count then
      upstream[l].items[i] := upstream[l].items[i + 1];
    end;
  end;
  upstream[l].count := upstream[l].count - 1;
  undefine upstream[l].items[upstream[l].count];
end;

-- The cell arrives whole: the wire adds only a fixed delay.
ruleset l: link_id do
rule "partner sends a cell"
  !partner_reset[l] & tx_credits[l] > 0 & upstream[l].count > 0
==>
var d: cell;
    slot: slot_id;
    found: boolean;
    o: operation;
begin
  d := upstream[l].items[0];
  upstream_pop(l);
  tx_credits[l] := tx_credits[l] - 1;

  if restart_seen[l] | outstanding[l] = 0 then
    error "first beat with no credit outstanding";
  end;
  outstanding[l] := outstanding[l] - 1;
  found := false;
  for k: slot_id do
    if !found & slots[k] = S_FREE then
      slot := k;
      found := true;
    end;
  end;
  assert found "no free slot for a credited cell";
  slots[slot] := S_QUEUED;
  slot_data[slot] := d;
  undefine o;
  o.kind := OP_HEADER;
  o.slot := slot;
  o.data := d;
  queue_push(o);
end;
end;

-- The partner's reset loses its queued cells and may cut the cell it was
-- sending, whose first beat has taken a slot. Credits sent to it from now
-- on are lost.
ruleset l: link_id; cut: boolean do
rule "partner resets"
  resets_left > 0 & !partner_reset[l] &
  (cut -> (tx_credits[l] > 0 & upstream[l].count > 0))
==>
begin
  resets_left := resets_left - 1;
  if cut then
    outstanding[l] := outstanding[l] - 1;
    pool := pool + 1;
  end;
  for i: 0..UPSTREAM_DEPTH-1 do
    if i < upstream[l].count then
      fate[upstream[l].items[i].source][upstream[l].items[i].sequence] := G_LOST;
    end;
  end;
  undefine upstream[l];
  upstream[l].count := 0;
  tx_credits[l] := 0;
  partner_reset[l] := true;
  grant_credits();
end;
end;

ruleset l: link_id do
rule "restart code seen"
  partner_reset[l] & !restart_seen[l]
==>
begin
  restart_seen[l] := true;
  pool := pool + outstanding[l];
  outstanding[l] := 0;
  grant_credits();
end;
end;

-- The partner's reset outlasts the round trip of every credit already sent,
-- so it ends only after the receiver has seen the restart code.
ruleset l: link_id do
rule "restart code ends"
  partner_reset[l] & restart_seen[l]
==>
begin
  partner_reset[l] := false;
  restart_seen[l] := false;
  grant_credits();
end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

rule "reorder operation"
  queue.count > 0 & head_can_move()
==>
var o: operation;
    taken: boolean;
begin
  o := queue.items[0];
  switch o.kind
  case OP_HEADER:
    taken := take_header(o.slot, o.data);
  case OP_EXPIRY:
    take_expiry(o.context, o.owner);
    taken := true;
  end;

  -- at the hold cap with the release path idle, the longest holder is
  -- flushed and the header stays
  if !taken & held_total() >= HOLD_CAP &
     (!releasing_any() | !CAP_AFTER_RELEASES) then
    assert holding_count > 0 "hold cap reached with no context holding";
    if !contexts[holding[0]].releasing then
      request_release(holding[0], true);
    end;
  end;

  if taken then queue_pop(); end;
end;

-- The release path: one step of a run or flush. A run releases the cell at
-- e and ends when the next number is not held; a flush steps over e
-- whether or not its cell is held and ends when nothing is held.
ruleset c: context_id do
rule "release step"
  contexts[c].valid & contexts[c].releasing
==>
var e: seq_value;
begin
  e := contexts[c].expected;
  if !isundefined(contexts[c].held[e]) then
    release(contexts[c].held[e], contexts[c].source, e);
    undefine contexts[c].held[e];
  else
    assert contexts[c].flush "a run reaches a number that is not held";
    pass_range(contexts[c].source, e, seq_add(e, 1));
  end;
  contexts[c].expected := seq_add(e, 1);
  if held_in(c) = 0 then
    contexts[c].releasing := false;
    contexts[c].flush := false;
    timer_stop(c);
  else
    timer_start(c);
    if !contexts[c].flush &
       isundefined(contexts[c].held[contexts[c].expected]) then
      contexts[c].releasing := false;
    end;
  end;
end;
end;

ruleset c: context_id do
rule "hold timer expires"
  contexts[c].valid & contexts[c].armed & held_in(c) > 0 &
  !contexts[c].releasing &
  (EXPIRY_PENDING_BIT -> !contexts[c].pending)
==>
var o: operation;
begin
  undefine o;
  o.kind := OP_EXPIRY;
  o.context := c;
  o.owner := contexts[c].source;
  queue_push(o);
  contexts[c].armed := false;
  contexts[c].pending := true;
end;
end;

ruleset c: context_id do
rule "idle context freed"
  contexts[c].valid & held_in(c) = 0 & !contexts[c].releasing &
  (EXPIRY_PENDING_BIT -> !contexts[c].pending) &
  (IDLE_AFTER_DRAIN -> source_idle(contexts[c].source))
==>
var s: source_id;
begin
  s := contexts[c].source;
  free_context(c);
  if SEQUENCE_AFTER_IDLE & source_idle(s) then
    next_seq[s] := 0;
    first_pending[s] := true;
    for q: seq_value do fate[s][q] := G_IDLE; end;
  end;
end;
end;

rule "egress takes a cell"
  egress.count > 0
==>
var slot: slot_id;
begin
  slot := egress.items[0];
  for i: 0..SLOTS-2 do
    if i + 1 < egress.count then
      egress.items[i] := egress.items[i + 1];
    end;
  end;
  egress.count := egress.count - 1;
  undefine egress.items[egress.count];

  assert slots[slot] = S_EGRESS "egress reads a slot it does not own";
  slots[slot] := S_FREE;
  undefine slot_data[slot];
  pool := pool + 1;
  grant_credits();
end;

-- Every source has sent its cells and every cell has left or was lost.
rule "traffic ends"
  (forall s: source_id do sent[s] = CELLS end) &
  !cells_inside() & queue.count = 0 & resets_left = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every slot has exactly one owner"
  forall k: slot_id do
    (slots[k] = S_QUEUED) =
      (exists i: 0..QUEUE_DEPTH-1 do
         i < queue.count & queue.items[i].kind = OP_HEADER &
         queue.items[i].slot = k end)
  & (slots[k] = S_HELD) =
      (exists c: context_id do exists q: seq_value do
         contexts[c].valid & !isundefined(contexts[c].held[q]) &
         contexts[c].held[q] = k end end)
  & (slots[k] = S_EGRESS) =
      (exists i: 0..SLOTS-1 do i < egress.count & egress.items[i] = k end)
  & (slots[k] = S_FREE) = isundefined(slot_data[k].source)
  end;

invariant "no slot is lost"
  free_slots() = pool + outstanding_total();

-- Cells that wait behind a gap: held in a context that is not releasing.
function behind_gaps() : 0..SEQ_SPACE * CONTEXTS;
var n: 0..SEQ_SPACE * CONTEXTS;
begin
  n := 0;
  for c: context_id do
    if contexts[c].valid & !contexts[c].releasing then n := n + held_in(c); end;
  end;
  return n;
end;

invariant "the hold cap holds for cells behind gaps"
  behind_gaps() <= HOLD_CAP;

invariant "no context waits for a cell that has left"
  forall c: context_id do
    (contexts[c].valid & held_in(c) > 0) ->
      (fate[contexts[c].source][contexts[c].expected] = G_LIVE |
       fate[contexts[c].source][contexts[c].expected] = G_LOST)
  end;

invariant "with cells inside, something other than a timer can move"
  cells_inside() -> (can_move() | needs_timer());
