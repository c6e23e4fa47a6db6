-- a late STATUS is not kept as a second PDU in flight. The source picks ACK_SN and
-- NACK_SN freely from one below the lower edge up to TX_Next, which covers the
-- content of any STATUS built from an earlier window.

-- not modelled here: the poll timer, the retransmission count itself (only that it
-- rises at most once in a STATUS) and the counters

const
  SN_MOD: 4;
  HALF: 2;
  WIN: 2;
  HANDLES: 3;
  QUEUE: 2;
  INFLIGHT: 1;
  HOLES: 1;
  NACKS: 2;
  RANGE_MAX: 2;
  SEQ_MOD: 4;

  BUG_RELEASE_PENDING: false;
  BUG_COUNT_GUARD: false;
  BUG_WALK_AHEAD: false;

type
  sn_t: 0..SN_MOD-1;
  off_t: -SN_MOD..SN_MOD;
  handle_t: scalarset(HANDLES);
  byte_t: 0..1;
  range_t: 1..RANGE_MAX;
  seq_t: 0..SEQ_MOD-1;

  state_t: enum { SENT, NACKED, ACKED };
  place_t: enum { POOL, NOTIFY, BEARER, RETURNING };
  phase_t: enum { IDLE, TAKING, DISCARDING, WALKING };
  source_t: enum { SRC_ACK, SRC_BODY };
  kind_t: enum { CMD_ACK, CMD_NACK, CMD_END };

  entry_t: record
    state: state_t;
    handle: handle_t;
    nacked_now: boolean;
    raised_now: boolean;
    released_now: boolean;
  end;

  desc_t: record
    sn: sn_t;
    handle: handle_t;
    first: byte_t;
    last: byte_t;
    whole: boolean;
    seq: seq_t;
  end;

  hole_t: record
    sn: sn_t;
    first: byte_t;
    last: byte_t;
    seq: seq_t;
  end;

  cmd_t: record
    kind: kind_t;
    sn: sn_t;
    range: range_t;
    segment: boolean;
    so_start: byte_t;
    so_end: byte_t;
    cut: boolean;
  end;

  run_t: record
    sn: sn_t;
    left: range_t;
    index: 0..RANGE_MAX-1;
    size: range_t;
    segment: boolean;
    so_start: byte_t;
    so_end: byte_t;
  end;

  notify_t: record
    sn: sn_t;
    handle: handle_t;
  end;

  release_t: record
    sn: sn_t;
    handle: handle_t;
  end;

var
  -- buffer manager
  place: array [handle_t] of place_t;
  bm_next: sn_t;
  notify_valid: boolean;
  notify: notify_t;
  owner_sn: array [handle_t] of sn_t;

  -- STATUS source and command register
  source: source_t;
  source_nacks: 0..NACKS;
  source_prev_valid: boolean;
  source_prev: off_t;
  stopped: boolean;
  cmd_valid: boolean;
  cmd: cmd_t;

  -- partition
  lower: sn_t;
  next: sn_t;
  window: array [sn_t] of entry_t;
  phase: phase_t;
  ack_sn: sn_t;
  walk: sn_t;
  limit: sn_t;
  prev_valid: boolean;
  prev_first: off_t;
  gate_valid: boolean;
  gate: sn_t;
  run_valid: boolean;
  run: run_t;
  queue: array [0..QUEUE-1] of desc_t;
  queued: 0..QUEUE;
  holes: array [0..HOLES-1] of hole_t;
  hole_valid: array [0..HOLES-1] of boolean;
  seq_next: seq_t;
  rel_valid: boolean;
  rel: release_t;
  rel_prev_valid: boolean;
  rel_prev: sn_t;

  -- MAC
  inflight: array [0..INFLIGHT-1] of desc_t;
  accepted: 0..INFLIGHT;
  mac_expect: seq_t;

-- SN arithmetic

function dist(a: sn_t; b: sn_t): sn_t;
begin
  return (b - a + SN_MOD) % SN_MOD;
end;

function signed(a: sn_t; b: sn_t): off_t;
var d: off_t;
begin
  d := (b - a + SN_MOD) % SN_MOD;
  if d > HALF then
    return d - SN_MOD;
  end;
  return d;
end;

function plus(a: sn_t; d: off_t): sn_t;
begin
  return (a + d + 2 * SN_MOD) % SN_MOD;
end;

function occupancy(): 0..SN_MOD-1;
begin
  return dist(lower, next);
end;

function in_window(s: sn_t): boolean;
begin
  return dist(lower, s) < occupancy();
end;

-- pending and hole table

function pending(s: sn_t): boolean;
begin
  return (exists i: 0..QUEUE-1 do i < queued & queue[i].sn = s end)
       | (exists i: 0..INFLIGHT-1 do i < accepted & inflight[i].sn = s end);
end;

function pending_whole(s: sn_t): boolean;
begin
  return (exists i: 0..QUEUE-1 do i < queued & queue[i].sn = s & queue[i].whole end)
       | (exists i: 0..INFLIGHT-1 do i < accepted & inflight[i].sn = s & inflight[i].whole end);
end;

function covered(s: sn_t; first: byte_t; last: byte_t): boolean;
begin
  return exists i: 0..HOLES-1 do
    hole_valid[i] & holes[i].sn = s & holes[i].first <= first & last <= holes[i].last
  end;
end;

function hole_free(): boolean;
begin
  return exists i: 0..HOLES-1 do !hole_valid[i] end;
end;

procedure hole_take(s: sn_t; first: byte_t; last: byte_t; seq: seq_t);
var done: boolean;
begin
  done := false;
  for i: 0..HOLES-1 do
    if !done & !hole_valid[i] then
      hole_valid[i] := true;
      holes[i].sn := s;
      holes[i].first := first;
      holes[i].last := last;
      holes[i].seq := seq;
      done := true;
    end;
  end;
  assert done "hole table taken while full";
end;

procedure hole_drop(seq: seq_t);
begin
  for i: 0..HOLES-1 do
    if hole_valid[i] & holes[i].seq = seq then
      hole_valid[i] := false;
      undefine holes[i];
    end;
  end;
end;

-- queue write

procedure enqueue(s: sn_t; first: byte_t; last: byte_t; whole: boolean);
var h: handle_t;
begin
  assert queued < QUEUE "queue written while full";
  h := window[s].handle;
  if place[h] != BEARER then
    error "descriptor queued with a handle that the bearer does not own";
  end;
  if owner_sn[h] != s then
    error "descriptor carries the handle of another SN";
  end;
  queue[queued].sn := s;
  queue[queued].handle := h;
  queue[queued].first := first;
  queue[queued].last := last;
  queue[queued].whole := whole;
  queue[queued].seq := seq_next;
  queued := queued + 1;
  seq_next := (seq_next + 1) % SEQ_MOD;
end;

procedure raise_count(s: sn_t);
begin
  if window[s].raised_now then
    error "retransmission count raised twice in one STATUS";
  end;
  window[s].raised_now := true;
end;

-- one SN of a NACK

procedure nack_sn(s: sn_t; first: byte_t; last: byte_t; segment: boolean);
var whole: boolean;
var again: boolean;
begin
  again := window[s].nacked_now;
  window[s].nacked_now := true;
  whole := !segment | (first = 0 & last = 1);

  if window[s].state = ACKED then
    if window[s].released_now then
      error "SN released before its NACK in the same STATUS";
    end;
    return;
  end;

  if !pending(s) then
    if !whole & !hole_free() then
      whole := true;
    end;
    -- raise only on the first NACK of the SN in this STATUS, because retx_done
    -- can arrive between two NACKs of one SN when the STATUS stream pauses
    if BUG_COUNT_GUARD | !again then
      raise_count(s);
    end;
    window[s].state := NACKED;
    if !whole then
      hole_take(s, first, last, seq_next);
    end;
    enqueue(s, first, last, whole);
    return;
  end;

  -- a pending whole descriptor covers every segment
  if whole | pending_whole(s) | covered(s, first, last) | !hole_free() then
    return;
  end;
  hole_take(s, first, last, seq_next);
  enqueue(s, first, last, false);
end;

startstate
begin
  for h: handle_t do
    place[h] := POOL;
    undefine owner_sn[h];
  end;
  bm_next := 0;
  notify_valid := false;
  undefine notify;

  source := SRC_ACK;
  source_nacks := 0;
  source_prev_valid := false;
  undefine source_prev;
  stopped := false;
  cmd_valid := false;
  undefine cmd;

  lower := 0;
  next := 0;
  undefine window;
  phase := IDLE;
  undefine ack_sn;
  undefine walk;
  undefine limit;
  prev_valid := false;
  undefine prev_first;
  gate_valid := false;
  undefine gate;
  run_valid := false;
  undefine run;
  undefine queue;
  queued := 0;
  undefine holes;
  for i: 0..HOLES-1 do
    hole_valid[i] := false;
  end;
  seq_next := 0;
  rel_valid := false;
  undefine rel;
  rel_prev_valid := false;
  undefine rel_prev;

  undefine inflight;
  accepted := 0;
  mac_expect := 0;
end;

-- buffer manager

ruleset h: handle_t do
  rule "bm sends a new PDU"
    !stopped & !notify_valid & place[h] = POOL & occupancy() < WIN
  ==>
  begin
    notify_valid := true;
    notify.sn := bm_next;
    notify.handle := h;
    place[h] := NOTIFY;
    bm_next := (bm_next + 1) % SN_MOD;
  end;
endruleset;

rule "bm takes a release"
  rel_valid
==>
begin
  if place[rel.handle] != RETURNING then
    error "release of a handle that is not being returned";
  end;
  place[rel.handle] := POOL;
  undefine owner_sn[rel.handle];
  rel_valid := false;
  undefine rel;
end;

-- partition takes a notification

rule "partition takes a new PDU"
  notify_valid & occupancy() < WIN
==>
var s: sn_t;
begin
  s := notify.sn;
  if s != next then
    error "notification out of sequence";
  end;
  place[notify.handle] := BEARER;
  owner_sn[notify.handle] := s;
  window[s].state := SENT;
  window[s].handle := notify.handle;
  window[s].nacked_now := false;
  window[s].raised_now := false;
  window[s].released_now := false;
  next := (next + 1) % SN_MOD;
  notify_valid := false;
  undefine notify;
end;

-- STATUS source

ruleset k: 0..WIN+1 do
  rule "source sends ACK"
    !stopped & source = SRC_ACK & !cmd_valid & k <= occupancy() + 1
  ==>
  begin
    cmd_valid := true;
    cmd.kind := CMD_ACK;
    cmd.sn := plus(lower, k - 1);
    source := SRC_BODY;
    source_nacks := 0;
    source_prev_valid := false;
  end;
endruleset;

ruleset k: 0..WIN; r: range_t; seg: boolean; a: byte_t; b: byte_t do
  rule "source sends NACK"
    source = SRC_BODY & !cmd_valid & source_nacks < NACKS
    & k <= occupancy()
    & (seg | (a = 0 & b = 0))
    & (!seg | r = 1 | (a = 1 & b = 0))
    & (!source_prev_valid | k - 1 >= source_prev)
  ==>
  begin
    cmd_valid := true;
    cmd.kind := CMD_NACK;
    cmd.sn := plus(lower, k - 1);
    cmd.range := r;
    cmd.segment := seg;
    cmd.so_start := a;
    cmd.so_end := b;
    source_nacks := source_nacks + 1;
    source_prev_valid := true;
    source_prev := k - 1;
  end;
endruleset;

ruleset e: boolean do
  rule "source sends END"
    source = SRC_BODY & !cmd_valid
  ==>
  begin
    cmd_valid := true;
    cmd.kind := CMD_END;
    cmd.cut := e;
    source := SRC_ACK;
    source_nacks := 0;
    source_prev_valid := false;
    undefine source_prev;
  end;
endruleset;

rule "source and buffer manager stop"
  !stopped & source = SRC_ACK & !cmd_valid
==>
begin
  stopped := true;
end;

-- partition takes a command

rule "partition takes ACK"
  cmd_valid & cmd.kind = CMD_ACK & phase = IDLE
==>
begin
  if dist(lower, cmd.sn) <= occupancy() then
    phase := TAKING;
    ack_sn := cmd.sn;
    walk := lower;
    for s: sn_t do
      if in_window(s) then
        window[s].nacked_now := false;
        window[s].raised_now := false;
        window[s].released_now := false;
      end;
    end;
  else
    phase := DISCARDING;
  end;
  prev_valid := false;
  gate_valid := false;
  rel_prev_valid := false;
  undefine prev_first;
  undefine gate;
  undefine rel_prev;
  cmd_valid := false;
  undefine cmd;
end;

rule "partition takes NACK"
  cmd_valid & cmd.kind = CMD_NACK & phase != WALKING & !run_valid
==>
var start: off_t;
var stop: off_t;
var top: off_t;
begin
  if phase = IDLE then
    error "NACK outside a STATUS";
  end;
  if phase = TAKING then
    start := signed(lower, cmd.sn);
    if prev_valid & start < prev_first then
      -- reversed NACK, dropped
    else
      prev_valid := true;
      prev_first := start;
      stop := start + cmd.range - 1;
      top := dist(lower, ack_sn) - 1;
      if start < 0 then
        start := 0;
      end;
      if stop > top then
        stop := top;
      end;
      if start <= stop then
        run_valid := true;
        run.sn := plus(lower, start);
        run.left := stop - start + 1;
        run.index := start - signed(lower, cmd.sn);
        run.size := cmd.range;
        run.segment := cmd.segment;
        run.so_start := cmd.so_start;
        run.so_end := cmd.so_end;
        gate_valid := true;
        gate := plus(lower, start);
      end;
    end;
  end;
  cmd_valid := false;
  undefine cmd;
end;

rule "partition expands a NACK run"
  run_valid & queued < QUEUE
==>
var first: byte_t;
var last: byte_t;
var segment: boolean;
begin
  segment := run.segment;
  first := 0;
  last := 1;
  if run.size = 1 then
    first := run.so_start;
    last := run.so_end;
    if first > last then
      segment := false;
    end;
  elsif run.index = 0 then
    first := run.so_start;
  elsif run.index = run.size - 1 then
    last := run.so_end;
  end;
  if !segment then
    first := 0;
    last := 1;
  end;
  nack_sn(run.sn, first, last, segment);
  if run.left = 1 then
    run_valid := false;
    undefine run;
  else
    run.left := run.left - 1;
    run.index := run.index + 1;
    run.sn := (run.sn + 1) % SN_MOD;
  end;
end;

rule "partition takes END"
  cmd_valid & cmd.kind = CMD_END & (phase = TAKING | phase = DISCARDING) & !run_valid
==>
begin
  if phase = DISCARDING then
    phase := IDLE;
    prev_valid := false;
    undefine prev_first;
  else
    phase := WALKING;
    limit := ack_sn;
    if cmd.cut then
      if gate_valid then
        limit := gate;
      else
        limit := lower;
      end;
    end;
  end;
  cmd_valid := false;
  undefine cmd;
end;

rule "partition finds an unexpected command"
  cmd_valid & ((cmd.kind = CMD_END & phase = IDLE) | (cmd.kind = CMD_NACK & phase = IDLE))
==>
begin
  error "command that the partition does not expect";
end;

-- walker

function walk_open(): boolean;
begin
  if phase = WALKING then
    return dist(lower, walk) < dist(lower, limit);
  end;
  if phase = TAKING then
    if BUG_WALK_AHEAD then
      return dist(lower, walk) < dist(lower, ack_sn);
    end;
    return gate_valid & dist(lower, walk) < dist(lower, gate);
  end;
  return false;
end;

rule "walker passes an SN"
  walk_open() & (window[walk].state = ACKED | window[walk].nacked_now)
==>
begin
  walk := (walk + 1) % SN_MOD;
end;

rule "walker releases an SN"
  walk_open() & window[walk].state != ACKED & !window[walk].nacked_now & !rel_valid
  & (BUG_RELEASE_PENDING | !pending(walk))
==>
var h: handle_t;
begin
  h := window[walk].handle;
  if place[h] != BEARER then
    error "handle released twice";
  end;
  if exists i: 0..QUEUE-1 do i < queued & queue[i].handle = h end then
    error "handle released while a descriptor carrying it waits";
  end;
  if rel_prev_valid & dist(lower, walk) <= dist(lower, rel_prev) then
    error "releases out of SN order";
  end;
  rel_prev_valid := true;
  rel_prev := walk;
  place[h] := RETURNING;
  rel_valid := true;
  rel.sn := walk;
  rel.handle := h;
  window[walk].state := ACKED;
  window[walk].released_now := true;
  walk := (walk + 1) % SN_MOD;
end;

rule "walker finishes the STATUS"
  phase = WALKING & walk = limit & !run_valid
==>
begin
  while occupancy() > 0 & window[lower].state = ACKED do
    undefine window[lower];
    lower := (lower + 1) % SN_MOD;
  end;
  for s: sn_t do
    if in_window(s) then
      window[s].nacked_now := false;
      window[s].raised_now := false;
      window[s].released_now := false;
    end;
  end;
  phase := IDLE;
  undefine ack_sn;
  undefine walk;
  undefine limit;
  prev_valid := false;
  gate_valid := false;
  rel_prev_valid := false;
  undefine prev_first;
  undefine gate;
  undefine rel_prev;
end;

-- MAC

rule "mac accepts a descriptor"
  queued > 0 & accepted < INFLIGHT
==>
var d: desc_t;
begin
  d := queue[0];
  if d.seq != mac_expect then
    error "descriptor out of queue order";
  end;
  if place[d.handle] != BEARER | owner_sn[d.handle] != d.sn then
    error "descriptor accepted with a handle that the bearer does not own";
  end;
  mac_expect := (mac_expect + 1) % SEQ_MOD;
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
  inflight[accepted] := d;
  accepted := accepted + 1;
end;

rule "retx_done reaches the partition"
  accepted > 0
==>
begin
  hole_drop(inflight[0].seq);
  for i: 0..INFLIGHT-1 do
    if i < INFLIGHT - 1 then
      inflight[i] := inflight[i + 1];
    end;
  end;
  undefine inflight[INFLIGHT - 1];
  accepted := accepted - 1;
end;

-- properties

invariant "window never holds more than its size"
  occupancy() <= WIN;

invariant "every SN in the window owns its handle"
  forall s: sn_t do
    in_window(s) & window[s].state != ACKED ->
      place[window[s].handle] = BEARER & owner_sn[window[s].handle] = s
  end;

invariant "a pending SN is not acknowledged"
  forall s: sn_t do
    in_window(s) & pending(s) -> window[s].state != ACKED
  end;

invariant "hole entries belong to pending segment descriptors"
  forall i: 0..HOLES-1 do
    hole_valid[i] ->
      (exists j: 0..QUEUE-1 do j < queued & queue[j].seq = holes[i].seq & !queue[j].whole end)
      | (exists j: 0..INFLIGHT-1 do j < accepted & inflight[j].seq = holes[i].seq & !inflight[j].whole end)
  end;

-- states before the stop hold trivially; the stop rule leads from each of them to
-- a stopped copy, and only stopped states have to reach quiescence
liveness "quiescence after the sources stop"
  !stopped | (!cmd_valid & !notify_valid & !rel_valid & phase = IDLE & !run_valid
               & queued = 0 & accepted = 0);
