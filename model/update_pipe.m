-- the update pipeline and the window walker of rlc_window, one rule per clock cycle,
-- against an atomic reference of the ARQ rules

-- the window is scaled down: SN space 8, 4 entries in 2 banks, at most 2 SNs in the
-- window, 4 read-ahead slots, 1 range-queue entry, 8 write-buffer credits with the
-- thresholds of the RTL (3 for a NACK, 4 for a walker token, 5 for a notification) and
-- bank spacing and the scrub at 6, a queue of 2 words, 1 descriptor at the MAC, a
-- release FIFO of 4 with the room rules of the RTL, and 1 or 2 hole-table entries

-- not modelled here: the skid buffer in front of cycle 0, the poll timer counters,
-- invalid offsets, runs longer than two SNs, the counters, the port order of the
-- retransmission queue and the release FIFO (both are taken as FIFOs), and the wrap of
-- the 14-bit descriptor numbers

-- descriptor numbers are kept relative to the done count: a number of 0 or more is
-- the place of its word among those not yet done (pending), -1 is exactly the done
-- count minus one (what a new PDU and the scrub write) and -2 is any older number

-- the drain candidate is the lowest eligible index, where the RTL picks the lowest
-- buffer slot; buffer slots are kept by index, since a write to a held index merges

const
  SN_MOD: 8;
  HALF: 4;
  ENTRIES: 4;
  WIN: 2;
  SLOTS: 4;
  RANGES: 1;
  CREDITS: 8;
  NACK_CREDITS: 3;
  TOKEN_CREDITS: 4;
  PDU_CREDITS: 5;
  SPACING_CREDITS: 6;
  QUEUE: 2;
  INFLIGHT: 1;
  FIFO: 4;
  HOLES: 1;
  NACKS: 2;
  COUNT_MAX: 2;
  TOP: 7;

  RUNS: true;
  SEGMENTS: true;
  SEGMENT_RUNS: false;
  SCRUB: false;
  POLL: false;
  END_ERROR: false;
  FREED_ENTRY: false;
  PASSED_REPEAT: false;
  STALE_MARK: false;
  PORT_STALL: true;
  BAD_ACK: true;
  CLIP_INPUTS: true;
  NOTIFY_LATE: true;

  BUG_NO_FORWARD: false;
  BUG_WALKER_EARLY: false;
  BUG_NO_HOLE_BYPASS: false;
  BUG_RAB_STALE: false;
  BUG_NO_IN_FLIGHT: false;
  BUG_OLDER_FRONT: false;
  BUG_TRUST: false;

type
  sn_t: 0..SN_MOD-1;
  idx_t: 0..ENTRIES-1;
  bank_t: 0..1;
  gen_t: 0..1;
  slot_t: 0..SLOTS-1;
  pos_t: 0..TOP;
  spos_t: -SN_MOD..TOP;
  number_t: -2..QUEUE+INFLIGHT-1;
  count_t: 0..COUNT_MAX;
  credit_t: 0..CREDITS;
  byte_t: 0..2;
  epoch_t: 0..1;
  hole_id_t: 0..HOLES-1;

  state_t: enum { SENT, MARK0, MARK1, ACKED };
  op_kind_t: enum { OP_NACK, OP_POLL, OP_SCRUB };
  cmd_kind_t: enum { CMD_ACK, CMD_NACK, CMD_END };
  status_t: enum { ST_IDLE, ST_OPEN, ST_DISCARD };
  source_t: enum { SRC_ACK, SRC_BODY, SRC_END };

  -- byte 2 stands for the end of the PDU
  entry_t: record
    state: state_t;
    count: count_t;
    number: number_t;
    gen: gen_t;
  end;

  fields_t: record
    state: state_t;
    number: number_t;
    gen: gen_t;
  end;

  cmd_t: record
    kind: cmd_kind_t;
    sn: sn_t;
    range: 1..2;
    segment: boolean;
    so_start: byte_t;
    so_end: byte_t;
    cut: boolean;
  end;

  d1_t: record
    kind: cmd_kind_t;
    sn: sn_t;
    off: sn_t;
    last_off: sn_t;
    last_sn: sn_t;
    same_last: boolean;
    base: sn_t;
    segment: boolean;
    multi: boolean;
    so_start: byte_t;
    so_end: byte_t;
    cut: boolean;
  end;

  run_t: record
    poll: boolean;
    epoch: epoch_t;
    sn: sn_t;
    pos: pos_t;
    last: pos_t;
    head: boolean;
    tail: boolean;
    segment: boolean;
    multi: boolean;
    repeat: boolean;
    so_start: byte_t;
    so_end: byte_t;
  end;

  -- cycles 2 and 3, with the hole lookup that travels with them
  op_t: record
    kind: op_kind_t;
    sn: sn_t;
    index: idx_t;
    start: byte_t;
    stop: byte_t;
    segment: boolean;
    repeat: boolean;
    epoch: epoch_t;
    pos: pos_t;
    lookup: boolean;
    hit: array [hole_id_t] of boolean;
    seen: array [hole_id_t] of boolean;
    seen1: boolean;
    seen2: boolean;
    hit1: boolean;
    hit2: boolean;
    first_found: boolean;
    second_found: boolean;
    first_id: hole_id_t;
    second_id: hole_id_t;
    covered1: boolean;
  end;

  held_t: record
    held: boolean;
    data: entry_t;
  end;

  hole_t: record
    valid: boolean;
    index: idx_t;
    start: byte_t;
    stop: byte_t;
    number: number_t;
  end;

  slot_rec_t: record
    valid: boolean;
    f: fields_t;
    index: idx_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
    index: idx_t;
    generation: 0..3;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
    index: idx_t;
    generation: 0..3;
    f: fields_t;
  end;

  desc_t: record
    sn: sn_t;
    gen: gen_t;
    start: byte_t;
    stop: byte_t;
    segment: boolean;
    poll: boolean;
  end;

  ref_t: record
    acked: boolean;
    count: count_t;
    nacked: boolean;
    released: boolean;
    skipped: boolean;
    seen: array [epoch_t] of boolean;
  end;

var
  -- environment
  source: source_t;
  source_nacks: 0..NACKS;
  source_prev: -1..SN_MOD;
  source_base: sn_t;
  source_ack: 0..WIN;
  stopped: boolean;
  opened: boolean;
  cmd_valid: boolean;
  cmd: cmd_t;
  ack_accept: boolean;
  notify_valid: boolean;
  poll_expired: boolean;

  -- window store
  lower: sn_t;
  next: sn_t;
  ram: array [idx_t] of entry_t;
  buffer: array [idx_t] of held_t;
  candidate_valid: boolean;
  candidate: idx_t;

  -- cycle 0b and the STATUS context
  d1_valid: boolean;
  d1: d1_t;
  status: status_t;
  base: sn_t;
  ack_off: pos_t;
  ack_last: -1..TOP;
  prev_valid: boolean;
  prev_pos: -HALF..HALF-1;
  prev_last_sn: sn_t;
  prev_top: boolean;
  named_end: pos_t;
  named_sn: sn_t;
  named_full: boolean;
  ack_waiting: boolean;
  ack_limit: 0..WIN;
  epoch: epoch_t;
  frame_delta: sn_t;

  -- run queue, expander and cycles 2 to 4
  exp_valid: boolean;
  exp_run: run_t;
  run_count: 0..2;
  run0: run_t;
  run1: run_t;
  s2_valid: boolean;
  s2: op_t;
  s3_valid: boolean;
  s3: op_t;
  s3_entry: entry_t;
  s3_forward: boolean;
  p4_valid: boolean;
  p4_kind: op_kind_t;
  p4_word: boolean;
  post_valid: boolean;
  post_index: idx_t;
  post_data: entry_t;

  -- walker inputs kept by the pipeline
  posted_front: pos_t;
  older_front: spos_t;
  poll_busy: boolean;
  poll_request: boolean;
  poll_wait: boolean;

  -- credits and spacing
  store_credits: credit_t;
  queue_credits: 0..QUEUE;
  tokens: 0..2;
  walker_token: boolean;
  pdu_ready: boolean;
  p_valid: boolean;
  spacing: boolean;
  last_read: boolean;
  last_bank: bank_t;
  scrub_off: 0..ENTRIES-1;
  scrub_index: idx_t;

  -- hole table
  holes: array [hole_id_t] of hole_t;
  commit_ago1: boolean;
  commit_ago2: boolean;
  last_id: hole_id_t;

  -- walker
  busy: boolean;
  blocked: boolean;
  position: pos_t;
  end_pos: pos_t;
  top_pos: pos_t;
  base_index: idx_t;
  generation: 0..3;
  read_pos: pos_t;
  ahead: 0..SLOTS;
  trust: boolean;
  clean: boolean;
  mark_top: pos_t;
  older_top: pos_t;
  range_count: 0..RANGES;
  range_first: array [0..RANGES-1] of pos_t;
  range_last: array [0..RANGES-1] of pos_t;
  slots: array [slot_t] of slot_rec_t;
  request_a: request_t;
  request_b: request_t;
  return_a: return_t;
  return_b: return_t;
  advance: 0..2;
  scrub_hold: boolean;
  write_valid: boolean;
  write_index: idx_t;
  write_data: entry_t;
  release_count: 0..2;

  -- release FIFO, queue and MAC
  fifo_count: 0..FIFO;
  room1: boolean;
  room2: boolean;
  queue: array [0..QUEUE-1] of desc_t;
  queued: 0..QUEUE;
  inflight: array [0..INFLIGHT-1] of desc_t;
  accepted: 0..INFLIGHT;

  -- atomic reference
  ref: array [sn_t] of ref_t;
  ref_walking: boolean;
  ref_ack: pos_t;
  ref_limit: pos_t;
  ref_released: -1..TOP;
  ref_prev_valid: boolean;
  ref_prev_first: -HALF..HALF-1;
  ref_prev_last: sn_t;
  ref_high: -1..TOP;

-- SN arithmetic

function dist(a: sn_t; b: sn_t): sn_t;
begin
  return (b - a + SN_MOD) % SN_MOD;
end;

function occupancy(): sn_t;
begin
  return dist(lower, next);
end;

function in_window(s: sn_t): boolean;
begin
  return dist(lower, s) < occupancy();
end;

function index_of(s: sn_t): idx_t;
begin
  return s % ENTRIES;
end;

function gen_of(s: sn_t): gen_t;
begin
  return s / ENTRIES;
end;

function bank_of(i: idx_t): bank_t;
begin
  return (i % 2 + i / 2) % 2;
end;

function signed_pos(off: sn_t): spos_t;
begin
  if off >= HALF then
    return off - SN_MOD;
  end;
  return off;
end;

function mark_of(e: epoch_t): state_t;
begin
  if e = 0 then
    return MARK0;
  end;
  return MARK1;
end;

function sn_of_index(i: idx_t): sn_t;
begin
  return (lower + (i - lower % ENTRIES + ENTRIES) % ENTRIES) % SN_MOD;
end;

function fields_of(e: entry_t): fields_t;
var f: fields_t;
begin
  f.state := e.state;
  f.number := e.number;
  f.gen := e.gen;
  return f;
end;

function covers(start: byte_t; stop: byte_t; first: byte_t; last: byte_t): boolean;
begin
  return start <= first & last <= stop;
end;

-- newest copy of an entry as cycle 2 and the walker's return stage see it
function forward(i: idx_t): entry_t;
begin
  if post_valid & post_index = i & !BUG_NO_FORWARD then
    return post_data;
  end;
  if write_valid & write_index = i & !BUG_NO_FORWARD then
    return write_data;
  end;
  if buffer[i].held then
    return buffer[i].data;
  end;
  return ram[i];
end;

function stored(i: idx_t): entry_t;
begin
  if buffer[i].held then
    return buffer[i].data;
  end;
  return ram[i];
end;

-- exact view of the descriptors written and not yet done

function pending_exact(s: sn_t): boolean;
begin
  return (exists k: 0..QUEUE-1 do k < queued & queue[k].sn = s end)
       | (exists k: 0..INFLIGHT-1 do k < accepted & inflight[k].sn = s end);
end;

function covered_exact(s: sn_t; first: byte_t; last: byte_t): boolean;
begin
  return (exists k: 0..QUEUE-1 do
            k < queued & queue[k].sn = s
            & (!queue[k].segment | covers(queue[k].start, queue[k].stop, first, last)) end)
       | (exists k: 0..INFLIGHT-1 do
            k < accepted & inflight[k].sn = s
            & (!inflight[k].segment | covers(inflight[k].start, inflight[k].stop, first, last)) end);
end;

function in_flight(i: idx_t): boolean;
begin
  if BUG_NO_IN_FLIGHT then
    return post_valid & post_index = i;
  end;
  return (s2_valid & s2.index = i) | (s3_valid & s3.index = i) | (post_valid & post_index = i);
end;

procedure clear_run(var r: run_t);
begin
  undefine r;
end;

procedure decrement(var n: number_t);
begin
  if n > -2 then
    n := n - 1;
  end;
end;

startstate
begin
  source := SRC_ACK;
  source_nacks := 0;
  source_prev := -1;
  undefine source_base;
  undefine source_ack;
  stopped := false;
  opened := false;
  cmd_valid := false;
  undefine cmd;
  ack_accept := false;
  notify_valid := false;
  poll_expired := false;

  lower := 0;
  next := 0;
  undefine ram;
  for i: idx_t do
    buffer[i].held := false;
    undefine buffer[i].data;
  end;
  candidate_valid := false;
  undefine candidate;

  d1_valid := false;
  undefine d1;
  status := ST_IDLE;
  undefine base;
  undefine ack_off;
  undefine ack_last;
  prev_valid := false;
  undefine prev_pos;
  undefine prev_last_sn;
  prev_top := false;
  undefine named_end;
  undefine named_sn;
  undefine named_full;
  ack_waiting := false;
  ack_limit := 0;
  epoch := 0;
  undefine frame_delta;

  exp_valid := false;
  undefine exp_run;
  run_count := 0;
  undefine run0;
  undefine run1;
  s2_valid := false;
  undefine s2;
  s3_valid := false;
  undefine s3;
  undefine s3_entry;
  s3_forward := false;
  p4_valid := false;
  undefine p4_kind;
  undefine p4_word;
  post_valid := false;
  undefine post_index;
  undefine post_data;

  posted_front := 0;
  older_front := TOP;
  poll_busy := false;
  poll_request := false;
  poll_wait := false;

  store_credits := CREDITS;
  queue_credits := QUEUE;
  tokens := 0;
  walker_token := false;
  pdu_ready := false;
  p_valid := false;
  spacing := false;
  last_read := false;
  undefine last_bank;
  scrub_off := 0;
  scrub_index := 0;

  for h: hole_id_t do
    holes[h].valid := false;
    undefine holes[h].index;
    undefine holes[h].start;
    undefine holes[h].stop;
    undefine holes[h].number;
  end;
  commit_ago1 := false;
  commit_ago2 := false;
  last_id := 0;

  busy := false;
  blocked := false;
  position := 0;
  end_pos := 0;
  top_pos := 0;
  base_index := 0;
  generation := 0;
  read_pos := 0;
  ahead := 0;
  trust := false;
  clean := true;
  mark_top := 0;
  older_top := 0;
  range_count := 0;
  undefine range_first;
  undefine range_last;
  for k: slot_t do
    slots[k].valid := false;
    undefine slots[k].f;
    undefine slots[k].index;
  end;
  request_a.valid := false;
  undefine request_a.slot;
  undefine request_a.index;
  undefine request_a.generation;
  request_b := request_a;
  return_a.valid := false;
  undefine return_a.slot;
  undefine return_a.index;
  undefine return_a.generation;
  undefine return_a.f;
  return_b := return_a;
  advance := 0;
  scrub_hold := false;
  write_valid := false;
  undefine write_index;
  undefine write_data;
  release_count := 0;

  fifo_count := 0;
  room1 := false;
  room2 := false;
  undefine queue;
  queued := 0;
  undefine inflight;
  accepted := 0;

  undefine ref;
  ref_walking := false;
  undefine ref_ack;
  undefine ref_limit;
  ref_released := -1;
  ref_prev_valid := false;
  undefine ref_prev_first;
  undefine ref_prev_last;
  ref_high := -1;
end;

-- STATUS source

-- ACK_SN from one below the lower edge up to TX_Next
ruleset k: 0..WIN+1 do
  rule "source sends ACK"
    !stopped & source = SRC_ACK & !cmd_valid & k <= occupancy() + 1 & (BAD_ACK | k != 0)
  ==>
  begin
    cmd_valid := true;
    undefine cmd;
    cmd.kind := CMD_ACK;
    cmd.range := 1;
    cmd.sn := (lower + k + SN_MOD - 1) % SN_MOD;
    ack_accept := true;
    opened := true;
    if k = 0 then
      source := SRC_END;
    else
      source := SRC_BODY;
      source_base := lower;
      source_ack := k - 1;
    end;
    source_nacks := 0;
    source_prev := -1;
  end;
endruleset;

-- NACKs from one below the lower edge of the ACK up to ACK_SN, in increasing order
-- kinds: 0 whole, 1 bytes 0 to 0, 2 byte 1 to the end, 3 a run of two SNs, 4 a run of
-- two SNs from byte 1 of the first to byte 0 of the second
ruleset k: 0..WIN+1; kind: 0..4 do
  rule "source sends NACK"
    source = SRC_BODY & !cmd_valid & source_nacks < NACKS
    & k <= source_ack + 1 & k - 1 >= source_prev
    & (RUNS | kind != 3) & (SEGMENT_RUNS | kind != 4) & (SEGMENTS | kind = 0 | kind = 3)
    & (CLIP_INPUTS | (k >= 1 & k <= source_ack))
  ==>
  begin
    cmd_valid := true;
    undefine cmd;
    cmd.kind := CMD_NACK;
    cmd.sn := (source_base + k + SN_MOD - 1) % SN_MOD;
    cmd.range := 1;
    cmd.segment := false;
    cmd.so_start := 0;
    cmd.so_end := 2;
    if kind = 1 then
      cmd.segment := true;
      cmd.so_end := 0;
    elsif kind = 2 then
      cmd.segment := true;
      cmd.so_start := 1;
    elsif kind = 3 then
      cmd.range := 2;
    elsif kind = 4 then
      cmd.range := 2;
      cmd.segment := true;
      cmd.so_start := 1;
      cmd.so_end := 0;
    end;
    source_nacks := source_nacks + 1;
    source_prev := k - 1;
  end;
endruleset;

ruleset cut: boolean do
  rule "source sends END"
    (source = SRC_BODY | source = SRC_END) & !cmd_valid & (END_ERROR | !cut)
  ==>
  begin
    cmd_valid := true;
    undefine cmd;
    cmd.kind := CMD_END;
    cmd.cut := cut;
    source := SRC_ACK;
    source_nacks := 0;
    source_prev := -1;
    undefine source_base;
    undefine source_ack;
  end;
endruleset;

rule "sources stop"
  !stopped & source = SRC_ACK & !cmd_valid
==>
begin
  stopped := true;
end;

rule "buffer manager sends a new PDU"
  !stopped & !notify_valid & occupancy() + (p_valid ? 1 : 0) < WIN & (NOTIFY_LATE | !opened)
==>
begin
  notify_valid := true;
end;

rule "poll timer expires"
  POLL & !stopped & !poll_expired & !poll_request
==>
begin
  poll_expired := true;
end;

-- one clock cycle

ruleset mac: boolean; done: boolean; take: boolean do
  -- once the sources stop, the MAC and the buffer manager take whatever is offered
  rule "clock"
    (mac -> (queued > 0 & accepted < INFLIGHT)) & (done -> accepted > 0) & (take -> fifo_count > 0)
    & (PORT_STALL | take = (fifo_count > 0))
    & (stopped -> (mac = (queued > 0 & accepted < INFLIGHT) & done = (accepted > 0)
                   & take = (fifo_count > 0)))
  ==>
  var e: entry_t;
  var n: entry_t;
  var s: sn_t;
  var d: desc_t;

  -- registers that are read after their update
  var old_advance: 0..2;
  var old_release_count: 0..2;
  var old_occupancy: sn_t;
  var returned: 0..3;
  var old_busy: boolean;
  var old_store_credits: credit_t;
  var same_last: boolean;

  -- walker decisions
  var hs: slot_t;
  var ns: slot_t;
  var next_pos: pos_t;
  var at_end: boolean;
  var stale_range: boolean;
  var covered: boolean;
  var next_covered: boolean;
  var head_decided: boolean;
  var next_decided: boolean;
  var head_valid: boolean;
  var next_valid: boolean;
  var head_marked: boolean;
  var next_marked: boolean;
  var head_acked: boolean;
  var next_acked: boolean;
  var head_pending: boolean;
  var next_pending: boolean;
  var head_busy: boolean;
  var head_clear: boolean;
  var next_clear: boolean;
  var walker_front: spos_t;
  var walk_pop: boolean;
  var walk_jump: boolean;
  var head_cover_pass: boolean;
  var head_skip: boolean;
  var head_open: boolean;
  var head_release: boolean;
  var tail_stop: boolean;
  var tail_pass: boolean;
  var finished: boolean;
  var head_advance: boolean;
  var next_open: boolean;
  var next_release: boolean;
  var next_tail: boolean;
  var next_advance: boolean;
  var jump_pos: pos_t;
  var step: 0..2;
  var used_count: 0..2;
  var write_now: boolean;
  var new_write_index: idx_t;
  var new_write_data: entry_t;
  var read_index: idx_t;
  var a_bank: bank_t;
  var b_bank: bank_t;
  var hot_valid: boolean;
  var read_a: boolean;
  var read_b: boolean;
  var grant_a: boolean;
  var grant_b: boolean;
  var granted: 0..2;
  var range_room: boolean;
  var range_full: boolean;
  var range_take: boolean;
  var release_sn: sn_t;
  var frame_shift: idx_t;

  -- cycle 0 and 0b
  var older_exp: boolean;
  var older_run0: boolean;
  var older_run1: boolean;
  var older_in_flight: boolean;
  var older_min: pos_t;
  var queue_full: boolean;
  var d1_nack: boolean;
  var d1_ack: boolean;
  var d1_end: boolean;
  var d1_advance: boolean;
  var d1_process: boolean;
  var nack_pos: spos_t;
  var nack_last: spos_t;
  var end_cut: boolean;
  var named_cut: boolean;
  var last_named: boolean;
  var segment_repeat: boolean;
  var top_next: boolean;
  var named_clip: boolean;
  var nack_drop: boolean;
  var nack_keep: boolean;
  var keep_first: pos_t;
  var keep_last: pos_t;
  var pos_back: boolean;
  var ack_good: boolean;
  var limit_pos: pos_t;
  var nack_run: run_t;
  var poll_claim: boolean;
  var poll_cancel: boolean;
  var poll_inject: boolean;
  var dec_push: boolean;
  var dec_run: run_t;
  var walk_start: boolean;
  var status_end: boolean;
  var end_limit_valid: boolean;
  var ack_hold: boolean;
  var d1_free: boolean;
  var d1_load: boolean;
  var base_select: sn_t;
  var new_posted_front: pos_t;
  var ref_first: spos_t;
  var ref_stop: spos_t;
  var ref_repeat: boolean;
  var ref_named: boolean;
  var rtl_named: boolean;

  -- expander and cycle 1
  var exp_last: boolean;
  var exp_enter: boolean;
  var exp_take: boolean;
  var run_pop: boolean;
  var run_shift_in: boolean;
  var bank_wait: boolean;
  var byte_start: byte_t;
  var byte_end: byte_t;
  var byte_segment: boolean;
  var scrub_enter: boolean;
  var s1_valid: boolean;
  var s1_kind: op_kind_t;
  var s1_index: idx_t;
  var hole_lookup: boolean;
  var new_op: op_t;

  -- window store
  var p_take: boolean;
  var claim: array [bank_t] of boolean;
  var pdu_index: idx_t;
  var pdu_entry: entry_t;
  var post_match: boolean;
  var pdu_match: boolean;
  var walker_match: boolean;
  var post_direct: boolean;
  var pdu_direct: boolean;
  var drain: boolean;
  var drain_back: boolean;
  var merges: 0..3;
  var next_candidate_valid: boolean;
  var next_candidate: idx_t;
  var s2_entry: entry_t;
  var entry_a: fields_t;
  var entry_b: fields_t;

  -- cycle 3 and the hole table
  var pending: boolean;
  var is_nack: boolean;
  var is_poll: boolean;
  var is_scrub: boolean;
  var acked: boolean;
  var fresh: boolean;
  var count_raise: boolean;
  var hole_need: boolean;
  var hole_covered: boolean;
  var hole_reserved: boolean;
  var first_taken: boolean;
  var settle_found: boolean;
  var settle_id: hole_id_t;
  var any_seen: boolean;
  var segment_descriptor: boolean;
  var word_out: boolean;
  var scrub_write: boolean;
  var named: boolean;
  var mark_write: boolean;
  var new_post_valid: boolean;
  var new_post_data: entry_t;
  var ref_pending: boolean;
  var ref_queue: boolean;
  var ref_segment: boolean;
  var first_found: boolean;
  var second_found: boolean;
  var first_id: hole_id_t;
  var second_id: hole_id_t;

  -- credits
  var token_take: boolean;
  var token_drop: 0..2;
  var op_store_return: boolean;
  var op_queue_return: boolean;
  var occupancy_next: 0..SN_MOD;
  var scrub_off_after: 0..ENTRIES;
  var new_fifo_count: 0..FIFO;
  begin
    old_advance := advance;
    old_release_count := release_count;
    old_occupancy := occupancy();
    old_busy := busy;
    old_store_credits := store_credits;

    -- walker decisions

    hs := position % SLOTS;
    ns := (hs + 1) % SLOTS;
    next_pos := position + 1;
    at_end := position >= end_pos;
    stale_range := range_count > 0 & range_last[0] < position;
    covered := range_count > 0 & range_first[0] <= position;
    next_covered := range_count > 0 & range_first[0] <= next_pos;

    -- below the front every NACK of this STATUS has posted its mark and no later one can name the SN
    head_decided := position < posted_front | BUG_WALKER_EARLY;
    next_decided := next_pos < posted_front | BUG_WALKER_EARLY;

    head_valid := slots[hs].valid;
    next_valid := slots[ns].valid;
    head_marked := head_valid & trust & slots[hs].f.state = mark_of(epoch);
    next_marked := next_valid & trust & slots[ns].f.state = mark_of(epoch);
    head_acked := head_valid & slots[hs].f.state = ACKED;
    next_acked := next_valid & slots[ns].f.state = ACKED;
    head_pending := head_valid & slots[hs].f.number >= 0;
    next_pending := next_valid & slots[ns].f.number >= 0;

    -- runs of the previous STATUS and operations in cycles 2 to 4 must be past the SN
    walker_front := BUG_OLDER_FRONT ? TOP : older_front;
    head_busy := head_valid & in_flight(slots[hs].index);
    head_clear := !poll_busy & position < walker_front & !head_busy;
    next_clear := !poll_busy & next_pos < walker_front & !(next_valid & in_flight(slots[ns].index));

    walk_pop := busy & !at_end & stale_range;
    walk_jump := busy & !at_end & !stale_range & covered & (blocked | (head_valid & !head_acked));
    head_cover_pass := busy & !at_end & !stale_range & covered & !blocked & head_decided & head_acked
                       & head_clear;
    head_skip := busy & !at_end & !stale_range & !covered & head_marked & head_clear;
    head_open := busy & !at_end & !stale_range & !covered & head_decided & head_valid & !head_marked
                 & head_clear;
    head_release := head_open & !head_acked & !head_pending & room1 & (!blocked | walker_token);
    tail_stop := blocked | position >= top_pos | (head_valid & !head_acked);
    tail_pass := busy & at_end & !tail_stop & head_valid & head_clear;
    finished := busy & at_end & tail_stop;
    head_advance := head_cover_pass | (head_open & head_acked) | head_release | tail_pass;

    -- a second SN goes in the same cycle only while nothing needs a write
    next_open := head_open & head_advance & !blocked & next_pos < end_pos & next_decided & !next_covered
                 & next_valid & !next_marked & next_clear;
    next_release := next_open & !next_acked & !next_pending & (head_release ? room2 : room1);
    next_tail := tail_pass & next_pos < top_pos & next_acked & next_clear;
    next_advance := (next_open | next_tail) & (next_acked | next_release);

    undefine jump_pos;
    if range_count > 0 then
      jump_pos := range_last[0] + 1;
    end;
    step := (head_advance ? 1 : 0) + (next_advance ? 1 : 0);
    used_count := step + (head_skip ? 1 : 0);
    write_now := head_release & blocked;
    undefine new_write_index;
    undefine new_write_data;
    if write_now then
      new_write_index := slots[hs].index;
      new_write_data.state := ACKED;
      new_write_data.count := 0;
      new_write_data.number := slots[hs].f.number;
      new_write_data.gen := slots[hs].f.gen;
    end;

    -- reference: every release
    for r: 0..1 do
      if (r = 0 & head_release) | (r = 1 & next_release) then
        release_sn := (base + position + r) % SN_MOD;
        if !ref_walking | !in_window(release_sn) then
          error "release outside a walk or outside the window";
        end;
        if position + r <= ref_released then
          error "releases out of order";
        end;
        if position + r >= ref_ack | position + r >= ref_limit then
          error "release at or above ACK_SN or the END limit";
        end;
        if ref[release_sn].nacked then
          error "walker releases an SN that the STATUS NACKed";
        end;
        if ref[release_sn].acked then
          error "handle released twice";
        end;
        if pending_exact(release_sn) then
          error "handle released while a descriptor carrying it is pending";
        end;
        if slots[(hs + r) % SLOTS].f.gen != gen_of(release_sn)
           | slots[(hs + r) % SLOTS].index != index_of(release_sn) then
          error "release carries the handle of another SN";
        end;
        ref[release_sn].acked := true;
        ref[release_sn].released := true;
        ref_released := position + r;
      end;
    end;

    -- STALE_MARK accepts a skip by a mark two STATUS PDUs old, which a walk that jumped the
    -- range of a run still waiting for queue room left behind, as the walker did before
    -- head_skip waited for head_clear
    if head_skip then
      release_sn := (base + position) % SN_MOD;
      if !ref[release_sn].nacked then
        if !STALE_MARK then
          error "walker skips an SN by a mark that the STATUS did not write";
        end;
        ref[release_sn].skipped := true;
      end;
    end;

    if finished then
      for t: sn_t do
        if in_window(t) & dist(base, t) < ref_ack & dist(base, t) < ref_limit then
          if !ref[t].nacked & !ref[t].acked & !ref[t].skipped then
            error "walk ends with an SN that the STATUS acknowledges still held";
          end;
        end;
      end;
      ref_walking := false;
    end;

    -- reads ahead; the banks are registered beside the index
    read_index := (base_index + read_pos) % ENTRIES;
    a_bank := bank_of(read_index);
    b_bank := bank_of((read_index + 1) % ENTRIES);
    hot_valid := spacing & last_read;
    read_a := busy & ahead < SLOTS & read_pos < top_pos & !(hot_valid & a_bank = last_bank);
    read_b := read_a & ahead != SLOTS - 1 & read_pos + 1 < top_pos & !(hot_valid & b_bank = last_bank);

    -- with trusted marks a range that finds the queue full is left out
    range_room := range_count < RANGES;
    range_full := !range_room & !trust & !BUG_TRUST;

    -- cycle 0b

    older_exp := exp_valid & exp_run.epoch != epoch & !exp_run.poll;
    older_run0 := run_count != 0 & run0.epoch != epoch & !run0.poll;
    older_run1 := run_count = 2 & run1.epoch != epoch & !run1.poll;
    older_in_flight := older_exp | older_run0 | older_run1;
    older_min := TOP;
    if older_run1 then
      older_min := run1.pos;
    end;
    if older_run0 & run0.pos < older_min then
      older_min := run0.pos;
    end;
    if older_exp & exp_run.pos < older_min then
      older_min := exp_run.pos;
    end;

    queue_full := run_count = 2;
    d1_nack := d1_valid & d1.kind = CMD_NACK & status = ST_OPEN;
    d1_ack := d1_valid & d1.kind = CMD_ACK;
    d1_end := d1_valid & d1.kind = CMD_END;
    d1_advance := !(d1_valid & d1.kind = CMD_NACK & (queue_full | range_full));
    d1_process := d1_valid & d1_advance;

    nack_keep := false;
    undefine nack_run;
    undefine keep_first;
    undefine keep_last;
    if d1_nack then
      nack_pos := signed_pos(d1.off);
      nack_last := signed_pos(d1.last_off);
      end_cut := nack_last > ack_last;
      named_cut := nack_pos < named_end;
      last_named := nack_last < named_end;
      -- a repeat only of the highest SN kept so far, after clipping
      segment_repeat := d1.segment & prev_valid & d1.same_last & prev_top & nack_pos >= 0;
      named_clip := named_cut & !segment_repeat;
      nack_drop := nack_last < 0 | nack_pos >= ack_off | (!segment_repeat & (named_full | last_named));
      nack_keep := !nack_drop;
      pos_back := prev_valid & nack_pos < prev_pos;
      if nack_keep & !last_named then
        top_next := !end_cut;
      else
        top_next := nack_last = named_end - 1;
      end;
      if nack_keep then
        keep_first := named_clip ? named_end : nack_pos;
        keep_last := end_cut ? ack_last : nack_last;
        nack_run.poll := false;
        nack_run.epoch := epoch;
        nack_run.sn := named_clip ? named_sn : d1.sn;
        nack_run.pos := keep_first;
        nack_run.last := keep_last;
        nack_run.head := !named_clip;
        nack_run.tail := !end_cut;
        nack_run.segment := d1.segment;
        nack_run.multi := d1.multi;
        nack_run.repeat := segment_repeat;
        nack_run.so_start := d1.so_start;
        nack_run.so_end := d1.so_end;
      end;
    end;

    ack_good := d1_ack & d1.off <= ack_limit;

    -- an expiry is claimed in its own cycle; poll_busy stops the walker from the next cycle, and the
    -- injection waits for the last release to reach the lower edge
    poll_claim := POLL & (poll_request | poll_expired) & !poll_busy & old_occupancy != 0;
    poll_cancel := poll_wait & old_occupancy = 0;

    -- the poll retransmission takes a free decode slot ahead of the next command
    poll_inject := poll_wait & old_advance = 0 & old_occupancy != 0 & !(d1_process & nack_keep)
                   & !queue_full;
    if poll_inject then
      undefine dec_run;
      dec_run.poll := true;
      dec_run.epoch := epoch;
      dec_run.sn := (next + SN_MOD - 1) % SN_MOD;
      dec_run.pos := 0;
      dec_run.last := 0;
      dec_run.head := false;
      dec_run.tail := false;
      dec_run.segment := false;
      dec_run.multi := false;
      dec_run.repeat := false;
      dec_run.so_start := 0;
      dec_run.so_end := 2;
    else
      dec_run := nack_run;
    end;
    dec_push := (d1_process & nack_keep) | poll_inject;
    walk_start := d1_process & d1_ack & ack_good;
    status_end := d1_process & d1_end & status = ST_OPEN;
    end_limit_valid := status_end & d1.cut;
    -- a segment repeat below named_end offers no range, as in the RTL
    range_take := d1_process & nack_keep & !last_named & range_room;

    undefine limit_pos;
    if end_limit_valid then
      if !prev_valid | prev_pos < 0 then
        limit_pos := 0;
      elsif prev_pos >= ack_off then
        limit_pos := ack_off;
      else
        limit_pos := prev_pos;
      end;
    end;

    -- an ACK waits for the walker of the previous STATUS and for runs two STATUS PDUs old
    ack_hold := cmd_valid & cmd.kind = CMD_ACK & (busy | older_in_flight | (d1_valid & d1.kind = CMD_ACK));
    d1_free := !d1_valid | d1_advance;
    d1_load := cmd_valid & d1_free & !ack_hold;

    -- reference: the ACK, the SNs that each NACK keeps, and the END limit
    if walk_start then
      if d1.off > old_occupancy then
        error "ACK_SN above TX_Next taken as good";
      end;
      if busy then
        error "walk starts while the walker is busy";
      end;
      for t: sn_t do
        if in_window(t) then
          ref[t].nacked := false;
          ref[t].released := false;
          ref[t].skipped := false;
          ref[t].seen[1 - epoch] := false;
        end;
      end;
      ref_walking := true;
      ref_ack := d1.off;
      ref_limit := TOP;
      ref_released := -1;
      ref_prev_valid := false;
      undefine ref_prev_first;
      undefine ref_prev_last;
      ref_high := -1;
    end;
    if d1_process & d1_nack then
      ref_first := signed_pos(d1.off);
      ref_stop := signed_pos(d1.last_off);
      ref_repeat := d1.segment & ref_prev_valid & d1.sn = ref_prev_last & ref_first >= 0 & ref_first = ref_high;
      for p: 0..WIN do
        rtl_named := nack_keep & keep_first <= p & p <= keep_last;
        if !in_window((base + p) % SN_MOD) then
          ref_named := false;
          if rtl_named & !PASSED_REPEAT then
            error "NACK keeps an SN that TX_Next_Ack has passed";
          end;
        else
          ref_named := ref_first <= p & p <= ref_stop & p < ref_ack
                       & (!ref[(base + p) % SN_MOD].nacked | (ref_repeat & p = ref_first));
          if rtl_named != ref_named then
            error "NACK clipped to other SNs than the reference";
          end;
        end;
        if ref_named then
          if ref[(base + p) % SN_MOD].released then
            error "SN released before a NACK of its STATUS named it";
          end;
          ref[(base + p) % SN_MOD].nacked := true;
          if p > ref_high then
            ref_high := p;
          end;
        end;
      end;
      ref_prev_valid := true;
      ref_prev_first := ref_first;
      ref_prev_last := d1.last_sn;
    end;
    if end_limit_valid then
      if !ref_prev_valid | ref_prev_first <= 0 then
        ref_limit := 0;
      elsif ref_prev_first >= ref_ack then
        ref_limit := ref_ack;
      else
        ref_limit := ref_prev_first;
      end;
      if limit_pos != ref_limit then
        error "END limit differs from the reference";
      end;
      if ref_released >= ref_limit then
        error "SN released above the END limit";
      end;
    end;

    -- expander and cycle 1

    bank_wait := false;
    exp_last := false;
    if exp_valid then
      bank_wait := spacing & last_read & bank_of(index_of(exp_run.sn)) = last_bank;
      exp_last := exp_run.pos = exp_run.last;
    end;
    exp_enter := exp_valid & store_credits >= NACK_CREDITS & queue_credits != 0 & !bank_wait;
    exp_take := !exp_valid | (exp_enter & exp_last);
    run_pop := exp_take & run_count != 0;
    run_shift_in := dec_push & !(exp_take & run_count = 0);

    byte_start := 0;
    byte_end := 2;
    if exp_valid then
      if exp_run.segment & (!exp_run.multi | exp_run.head) then
        byte_start := exp_run.so_start;
      end;
      if exp_run.segment & (!exp_run.multi | (exp_run.tail & exp_last)) then
        byte_end := exp_run.so_end;
      end;
    end;
    byte_segment := byte_start != 0 | byte_end != 2;

    scrub_enter := SCRUB & !exp_valid & old_occupancy != 0 & store_credits >= SPACING_CREDITS
                   & !(read_a & a_bank = bank_of(scrub_index)) & !(read_b & b_bank = bank_of(scrub_index))
                   & !scrub_hold;
    s1_valid := exp_enter | scrub_enter;
    if exp_enter then
      s1_kind := exp_run.poll ? OP_POLL : OP_NACK;
    else
      s1_kind := OP_SCRUB;
    end;
    s1_index := exp_valid ? index_of(exp_run.sn) : scrub_index;
    hole_lookup := exp_enter & !exp_run.poll & byte_segment;

    -- window store

    grant_a := read_a & !(s1_valid & a_bank = bank_of(s1_index));
    grant_b := read_b & grant_a & b_bank != a_bank & !(s1_valid & b_bank = bank_of(s1_index));
    granted := (grant_a ? 1 : 0) + (grant_b ? 1 : 0);

    -- writes keep off every bank that a read asks for, granted or not
    for b: bank_t do
      claim[b] := (s1_valid & bank_of(s1_index) = b) | (read_a & a_bank = b) | (read_b & b_bank = b);
    end;

    p_take := p_valid;
    pdu_index := index_of(next);
    undefine pdu_entry;
    if p_take then
      pdu_entry.state := SENT;
      pdu_entry.count := 0;
      pdu_entry.number := -1;
      pdu_entry.gen := gen_of(next);
    end;

    if (post_valid & p_take & post_index = pdu_index)
       | (post_valid & write_valid & post_index = write_index)
       | (p_take & write_valid & pdu_index = write_index) then
      error "two writes of one entry in a cycle";
    end;

    post_match := post_valid & buffer[post_index].held;
    pdu_match := p_take & buffer[pdu_index].held;
    walker_match := write_valid & buffer[write_index].held;
    post_direct := post_valid & !claim[bank_of(post_index)] & !post_match;
    pdu_direct := p_take & !claim[bank_of(pdu_index)] & !pdu_match
                  & !(post_direct & bank_of(post_index) = bank_of(pdu_index));
    drain := false;
    drain_back := false;
    if candidate_valid then
      drain := !claim[bank_of(candidate)]
               & !(post_direct & bank_of(post_index) = bank_of(candidate))
               & !(pdu_direct & bank_of(pdu_index) = bank_of(candidate));
      drain_back := drain & !(post_valid & post_index = candidate) & !(p_take & pdu_index = candidate)
                    & !(write_valid & write_index = candidate);
    end;
    merges := (post_match ? 1 : 0) + (pdu_match ? 1 : 0) + (walker_match ? 1 : 0);

    next_candidate_valid := false;
    undefine next_candidate;
    for j: idx_t do
      if !next_candidate_valid & buffer[j].held & !(candidate_valid & candidate = j)
         & !claim[bank_of(j)] then
        next_candidate_valid := true;
        next_candidate := j;
      end;
    end;

    -- cycle 2 and the walker's request stage select the newest copy
    undefine s2_entry;
    if s2_valid then
      s2_entry := forward(s2.index);
    end;
    undefine entry_a;
    undefine entry_b;
    if request_a.valid then
      e := forward(request_a.index);
      entry_a := fields_of(e);
    end;
    if request_b.valid then
      e := forward(request_b.index);
      entry_b := fields_of(e);
    end;

    -- cycle 3

    new_post_valid := false;
    undefine new_post_data;
    word_out := false;
    segment_descriptor := false;
    settle_found := false;
    undefine settle_id;
    if s3_valid then
      if s3_forward & post_valid & !BUG_NO_FORWARD then
        e := post_data;
      else
        e := s3_entry;
      end;
      is_nack := s3.kind = OP_NACK;
      is_poll := s3.kind = OP_POLL;
      is_scrub := s3.kind = OP_SCRUB;
      -- the banks outside the window are not kept, so such a read acts as on an acknowledged entry
      if (is_scrub & isundefined(e.state)) | (!is_scrub & !in_window(s3.sn)) then
        if !is_scrub & !PASSED_REPEAT then
          error "cycle 3 reads an entry outside the window";
        end;
      else
        pending := e.number >= 0;
        acked := e.state = ACKED;

        -- a lookup ahead counts only if it took its entry
        hole_covered := true;
        hole_reserved := false;
        if s3.lookup then
          first_taken := commit_ago1 & last_id = s3.first_id;
          settle_found := first_taken ? s3.second_found : s3.first_found;
          settle_id := first_taken ? s3.second_id : s3.first_id;
          if BUG_NO_HOLE_BYPASS then
            any_seen := exists h: hole_id_t do s3.seen[h] & holes[h].valid end;
            hole_covered := !any_seen | exists h: hole_id_t do s3.hit[h] & holes[h].valid end;
          else
            any_seen := (exists h: hole_id_t do s3.seen[h] & holes[h].valid end)
                        | (s3.seen1 & commit_ago1) | (s3.seen2 & commit_ago2);
            hole_covered := !any_seen | (exists h: hole_id_t do s3.hit[h] & holes[h].valid end)
                            | (s3.hit1 & commit_ago1) | (s3.hit2 & commit_ago2);
          end;
          hole_reserved := settle_found;
        end;

        fresh := (is_nack | is_poll) & !acked & !pending;
        count_raise := fresh & !s3.repeat;
        hole_need := is_nack & !acked & s3.segment & (!pending | !hole_covered);
        segment_descriptor := hole_need & hole_reserved;
        word_out := fresh | segment_descriptor;
        scrub_write := is_scrub & !pending & e.number != -1;
        named := is_nack & !acked;
        mark_write := named & e.state != mark_of(s3.epoch);

        n := e;
        if is_scrub then
          n.number := -1;
        elsif word_out then
          n.number := queued + accepted;
        end;
        if named then
          n.state := mark_of(s3.epoch);
        end;
        if count_raise & n.count < COUNT_MAX then
          n.count := n.count + 1;
        end;
        new_post_valid := word_out | scrub_write | mark_write;
        new_post_data := n;

        -- reference decision for the same SN
        if !is_scrub then
          s := s3.sn;
          if index_of(s) != s3.index | !in_window(s) then
            error "cycle 3 holds an SN outside the window";
          end;
          if e.gen != gen_of(s) then
            error "cycle 3 holds the entry of another SN";
          end;
          if acked != ref[s].acked then
            error "cycle 3 and the reference disagree on the acknowledged state";
          end;
          ref_pending := pending_exact(s);
          if pending != ref_pending then
            error "cycle 3 and the reference disagree on the pending state";
          end;
          ref_queue := false;
          ref_segment := false;
          if !ref[s].acked then
            if !ref_pending then
              if (is_poll | !ref[s].seen[s3.epoch]) & ref[s].count < COUNT_MAX then
                ref[s].count := ref[s].count + 1;
              end;
              ref_queue := true;
              ref_segment := is_nack & s3.segment & hole_reserved;
            elsif is_nack & s3.segment & hole_reserved then
              -- a retx_done between cycles 1 and 3 may be seen or not, so where the two views
              -- differ either answer is right
              if s3.covered1 = covered_exact(s, s3.start, s3.stop) then
                ref_queue := !s3.covered1;
              else
                ref_queue := segment_descriptor;
              end;
              ref_segment := ref_queue;
            end;
          end;
          if is_nack then
            ref[s].seen[s3.epoch] := true;
          end;
          -- FREED_ENTRY accepts a segment queued over the whole PDU that the NACK ahead has just
          -- queued, as cycle 3 did while it still counted an entry freed since cycle 1
          if FREED_ENTRY & s3.lookup & (exists h: hole_id_t do s3.seen[h] & !holes[h].valid end)
             & ref_pending & !ref_queue & segment_descriptor then
            ref_queue := true;
            ref_segment := true;
          end;
          if word_out != ref_queue | segment_descriptor != ref_segment then
            error "cycle 3 and the reference disagree on the descriptor";
          end;
          if !acked & n.count != ref[s].count then
            error "cycle 3 and the reference disagree on the count";
          end;
        end;

        if word_out then
          if queued = QUEUE then
            error "queue overflow";
          end;
          d.sn := s3.sn;
          d.gen := e.gen;
          d.segment := segment_descriptor;
          d.poll := is_poll;
          d.start := segment_descriptor ? s3.start : 0;
          d.stop := segment_descriptor ? s3.stop : 2;
          queue[queued] := d;
          queued := queued + 1;

          -- a NACK in cycle 2 comes after this one, so its cycle-1 view counts this descriptor
          if s2_valid then
            if s2.kind = OP_NACK & s2.sn = s3.sn & s2.segment
               & (!segment_descriptor | covers(s3.start, s3.stop, s2.start, s2.stop)) then
              s2.covered1 := true;
            end;
          end;
        end;
      end;
    end;

    -- hole table

    -- cycle 2 finds the two lowest free entries
    first_found := false;
    second_found := false;
    first_id := 0;
    second_id := 0;
    for h: hole_id_t do
      if !holes[h].valid then
        if !first_found then
          first_found := true;
          first_id := h;
        elsif !second_found then
          second_found := true;
          second_id := h;
        end;
      end;
    end;

    -- cycle 1 compares every entry and the two lookups ahead
    undefine new_op;
    if s1_valid then
      new_op.kind := s1_kind;
      new_op.index := s1_index;
      new_op.lookup := hole_lookup;
      if s1_kind = OP_SCRUB then
        new_op.sn := sn_of_index(s1_index);
      else
        new_op.sn := exp_run.sn;
        new_op.start := byte_start;
        new_op.stop := byte_end;
        new_op.segment := byte_segment;
        new_op.repeat := exp_run.repeat & exp_run.head;
        new_op.epoch := exp_run.epoch;
        new_op.pos := exp_run.pos;
        new_op.covered1 := byte_segment & covered_exact(exp_run.sn, byte_start, byte_end);
      end;
      if hole_lookup then
        for h: hole_id_t do
          new_op.seen[h] := holes[h].valid & holes[h].index = s1_index;
          new_op.hit[h] := new_op.seen[h] & covers(holes[h].start, holes[h].stop, byte_start, byte_end);
        end;
        new_op.seen1 := s2_valid & s2.lookup & s2.index = s1_index;
        new_op.hit1 := new_op.seen1 & covers(s2.start, s2.stop, byte_start, byte_end);
        new_op.seen2 := s3_valid & s3.lookup & s3.index = s1_index;
        new_op.hit2 := new_op.seen2 & covers(s3.start, s3.stop, byte_start, byte_end);
      end;
    end;

    -- an entry is taken in cycle 3 only by a lookup that commits
    if settle_found & segment_descriptor then
      holes[settle_id].valid := true;
      holes[settle_id].index := s3.index;
      holes[settle_id].start := s3.start;
      holes[settle_id].stop := s3.stop;
      holes[settle_id].number := queued + accepted - 1;
    end;
    if s3_valid & s3.lookup then
      last_id := settle_id;
    end;
    commit_ago2 := commit_ago1;
    commit_ago1 := segment_descriptor;

    -- window store writes

    if drain then
      ram[candidate] := buffer[candidate].data;
      if drain_back then
        buffer[candidate].held := false;
        undefine buffer[candidate].data;
      end;
    end;
    if post_direct then
      ram[post_index] := post_data;
    elsif post_valid then
      buffer[post_index].held := true;
      buffer[post_index].data := post_data;
    end;
    if pdu_direct then
      ram[pdu_index] := pdu_entry;
    elsif p_take then
      buffer[pdu_index].held := true;
      buffer[pdu_index].data := pdu_entry;
    end;
    if write_valid then
      buffer[write_index].held := true;
      buffer[write_index].data := write_data;
    end;
    returned := merges + (drain_back ? 1 : 0) + (post_direct ? 1 : 0) + (pdu_direct ? 1 : 0);
    candidate_valid := next_candidate_valid;
    undefine candidate;
    if next_candidate_valid then
      candidate := next_candidate;
    end;

    -- walker registers

    if walk_start & range_take then
      error "range pushed in the cycle of a walk start";
    end;
    if walk_start then
      range_count := 0;
      undefine range_first;
      undefine range_last;
    elsif walk_pop | walk_jump then
      for k: 0..RANGES-1 do
        if k < RANGES - 1 then
          range_first[k] := range_first[k + 1];
          range_last[k] := range_last[k + 1];
        end;
      end;
      undefine range_first[RANGES - 1];
      undefine range_last[RANGES - 1];
      range_count := range_count - 1;
    end;
    if range_take then
      range_first[range_count] := keep_first;
      range_last[range_count] := keep_last;
      range_count := range_count + 1;
    end;

    -- returning reads load their slots, and every write-back keeps a slot current
    if return_a.valid & return_a.generation = generation & !walk_start & !walk_jump then
      if post_valid & post_index = return_a.index & !BUG_NO_FORWARD then
        return_a.f := fields_of(post_data);
      end;
    else
      return_a.valid := false;
    end;
    if return_b.valid & return_b.generation = generation & !walk_start & !walk_jump then
      if post_valid & post_index = return_b.index & !BUG_NO_FORWARD then
        return_b.f := fields_of(post_data);
      end;
    else
      return_b.valid := false;
    end;
    for k: slot_t do
      if walk_start | walk_jump | ((head_advance | head_skip) & hs = k) | (next_advance & ns = k) then
        slots[k].valid := false;
        undefine slots[k].f;
        undefine slots[k].index;
      elsif return_a.valid & return_a.slot = k then
        slots[k].valid := true;
        slots[k].f := return_a.f;
        slots[k].index := return_a.index;
      elsif return_b.valid & return_b.slot = k then
        slots[k].valid := true;
        slots[k].f := return_b.f;
        slots[k].index := return_b.index;
      elsif slots[k].valid & post_valid & !BUG_RAB_STALE then
        if post_index = slots[k].index then
          slots[k].f := fields_of(post_data);
        end;
      end;
    end;

    return_a.valid := request_a.valid;
    return_b.valid := request_b.valid;
    if request_a.valid then
      return_a.slot := request_a.slot;
      return_a.index := request_a.index;
      return_a.generation := request_a.generation;
      return_a.f := entry_a;
    else
      undefine return_a.slot;
      undefine return_a.index;
      undefine return_a.generation;
      undefine return_a.f;
    end;
    if request_b.valid then
      return_b.slot := request_b.slot;
      return_b.index := request_b.index;
      return_b.generation := request_b.generation;
      return_b.f := entry_b;
    else
      undefine return_b.slot;
      undefine return_b.index;
      undefine return_b.generation;
      undefine return_b.f;
    end;
    request_a.valid := grant_a;
    request_b.valid := grant_b;
    undefine request_a.slot;
    undefine request_a.index;
    undefine request_a.generation;
    undefine request_b.slot;
    undefine request_b.index;
    undefine request_b.generation;
    if grant_a then
      request_a.slot := read_pos % SLOTS;
      request_a.index := read_index;
      request_a.generation := generation;
    end;
    if grant_b then
      request_b.slot := (read_pos + 1) % SLOTS;
      request_b.index := (read_index + 1) % ENTRIES;
      request_b.generation := generation;
    end;

    if walk_start then
      read_pos := 0;
      ahead := 0;
    elsif walk_jump then
      read_pos := jump_pos;
      ahead := 0;
    else
      read_pos := read_pos + granted;
      ahead := ahead + granted - used_count;
    end;

    -- marks are trusted only when the walk before reached the ACK_SN of every earlier STATUS
    if walk_start then
      frame_shift := (index_of(d1.base) - base_index + ENTRIES) % ENTRIES;
      if mark_top <= frame_shift then
        older_top := 0;
      else
        older_top := mark_top - frame_shift;
      end;
      trust := clean;
      mark_top := older_top > d1.off ? older_top : d1.off;
    elsif finished then
      clean := end_pos >= older_top;
    end;

    -- the lower edge follows one cycle later
    advance := (blocked | !head_advance) ? 0 : 1 + (next_advance ? 1 : 0);
    release_count := (head_release ? 1 : 0) + (next_release ? 1 : 0);
    scrub_hold := busy & head_busy;
    write_valid := write_now;
    undefine write_index;
    undefine write_data;
    if write_now then
      write_index := new_write_index;
      write_data := new_write_data;
    end;

    if walk_start then
      busy := true;
      position := 0;
      end_pos := d1.off;
      top_pos := old_occupancy;
      blocked := false;
      base_index := index_of(d1.base);
      generation := (generation + 1) % 4;
    else
      if finished then
        busy := false;
      end;
      if walk_jump then
        generation := (generation + 1) % 4;
        position := jump_pos;
        blocked := true;
      elsif head_skip then
        position := next_pos;
        blocked := true;
      else
        position := position + step;
      end;
      if end_limit_valid & limit_pos < end_pos then
        end_pos := limit_pos;
      end;
    end;

    -- pipeline registers

    -- lowest position of this STATUS that a NACK in flight has still to mark, or that a later
    -- NACK can still name
    if walk_start then
      new_posted_front := 0;
    elsif s3_valid & s3.kind = OP_NACK & s3.epoch = epoch then
      new_posted_front := s3.pos;
    elsif s2_valid & s2.kind = OP_NACK & s2.epoch = epoch then
      new_posted_front := s2.pos;
    elsif exp_valid & exp_run.epoch = epoch & !exp_run.poll then
      new_posted_front := exp_run.pos;
    elsif run_count != 0 & run0.epoch = epoch & !run0.poll then
      new_posted_front := run0.pos;
    elsif run_count = 2 & run1.epoch = epoch & !run1.poll then
      new_posted_front := run1.pos;
    elsif status != ST_OPEN then
      new_posted_front := TOP;
    elsif named_end != 0 then
      -- a segment NACK may still repeat the last SN that the previous NACK named
      new_posted_front := named_end - 1;
    else
      new_posted_front := named_end;
    end;
    posted_front := new_posted_front;

    -- lowest position still to be handled by runs of the previous STATUS, in this frame
    if older_in_flight then
      older_front := older_min - frame_delta;
    else
      older_front := TOP;
    end;

    op_store_return := p4_valid & !post_valid;
    op_queue_return := p4_valid & p4_kind != OP_SCRUB & !p4_word;
    if poll_claim then
      poll_busy := true;
    elsif poll_cancel | (p4_valid & p4_kind = OP_POLL) then
      poll_busy := false;
    end;

    p4_valid := s3_valid;
    undefine p4_kind;
    undefine p4_word;
    if s3_valid then
      p4_kind := s3.kind;
      p4_word := word_out;
    end;
    post_valid := new_post_valid;
    undefine post_index;
    undefine post_data;
    if new_post_valid then
      post_index := s3.index;
      post_data := new_post_data;
    end;

    s3_forward := s2_valid & s3_valid & s2.index = s3.index;
    s3_valid := s2_valid;
    undefine s3;
    undefine s3_entry;
    if s2_valid then
      s3 := s2;
      s3_entry := s2_entry;
      if s2.lookup then
        s3.first_found := first_found;
        s3.second_found := second_found;
        s3.first_id := first_id;
        s3.second_id := second_id;
      end;
    else
      s3_forward := false;
    end;
    s2_valid := s1_valid;
    s2 := new_op;

    -- run queue and expander
    if exp_take then
      exp_valid := run_count != 0 | dec_push;
      if run_count != 0 then
        exp_run := run0;
      else
        exp_run := dec_run;
      end;
    elsif exp_enter then
      exp_run.sn := (exp_run.sn + 1) % SN_MOD;
      exp_run.pos := exp_run.pos + 1;
      exp_run.head := false;
    end;
    if run_pop then
      if run_count = 2 then
        run0 := run1;
      else
        run0 := dec_run;
      end;
    elsif run_shift_in & run_count = 0 then
      run0 := dec_run;
    end;
    if run_shift_in & (run_count = 2 | (run_count = 1 & !run_pop)) then
      run1 := dec_run;
    end;
    run_count := run_count - (run_pop ? 1 : 0) + (run_shift_in ? 1 : 0);
    if !exp_valid then
      undefine exp_run;
    end;
    if run_count < 2 then
      undefine run1;
    end;
    if run_count < 1 then
      undefine run0;
    end;

    -- STATUS context
    if walk_start then
      if isundefined(base) then
        frame_delta := 0;
      else
        frame_delta := dist(base, d1.base);
      end;
      base := d1.base;
      ack_off := d1.off;
      ack_last := d1.off - 1;
      named_end := 0;
      named_sn := d1.base;
      named_full := d1.off = 0;
    elsif d1_process & nack_keep & !last_named then
      named_end := keep_last + 1;
      named_sn := (d1.last_sn + 1) % SN_MOD;
      named_full := !(nack_last < ack_last);
    end;
    if d1_process & d1_nack then
      prev_last_sn := d1.last_sn;
      prev_top := top_next;
      if !pos_back then
        prev_pos := nack_pos;
      end;
    end;
    if d1_process then
      if d1_ack then
        status := ack_good ? ST_OPEN : ST_DISCARD;
        prev_valid := false;
        if ack_good then
          epoch := 1 - epoch;
        end;
      elsif d1_end then
        status := ST_IDLE;
      elsif d1_nack then
        prev_valid := true;
      end;
    end;

    -- cycle 0: the command into 0b; a NACK behind its ACK takes the base that the ACK sets
    if d1_free then
      if d1_load then
        if cmd.kind = CMD_ACK then
          base_select := lower;
        elsif d1_valid & d1.kind = CMD_ACK then
          base_select := d1.base;
        elsif isundefined(base) then
          base_select := 0;
        else
          base_select := base;
        end;
        same_last := false;
        if cmd.kind != CMD_END then
          s := (cmd.sn + cmd.range - 1) % SN_MOD;
          if d1_valid & d1.kind = CMD_NACK then
            same_last := cmd.sn = d1.last_sn;
          elsif !isundefined(prev_last_sn) then
            same_last := cmd.sn = prev_last_sn;
          end;
        end;
        undefine d1;
        d1.kind := cmd.kind;
        if cmd.kind = CMD_END then
          d1.cut := cmd.cut;
        else
          d1.sn := cmd.sn;
          d1.off := dist(base_select, cmd.sn);
          d1.last_off := dist(base_select, s);
          d1.last_sn := s;
          d1.same_last := same_last;
          d1.base := base_select;
          if cmd.kind = CMD_NACK then
            d1.segment := cmd.segment;
            d1.multi := cmd.range > 1;
            d1.so_start := cmd.so_start;
            d1.so_end := cmd.so_end;
          end;
        end;
        d1_valid := true;
        cmd_valid := false;
        undefine cmd;
      else
        d1_valid := false;
        undefine d1;
      end;
    end;

    -- credits: every SN takes a queue word and a write-buffer entry before cycle 1
    token_take := old_busy & tokens < 2 & old_store_credits >= TOKEN_CREDITS;
    token_drop := old_busy ? 0 : tokens;
    store_credits := old_store_credits - (s1_valid ? 1 : 0) - (p_take ? 1 : 0) - (token_take ? 1 : 0)
                     + returned + (op_store_return ? 1 : 0) + token_drop;
    queue_credits := queue_credits - (exp_enter ? 1 : 0) + (op_queue_return ? 1 : 0) + (mac ? 1 : 0);
    walker_token := old_busy & (tokens = 2 | (tokens = 1 & !write_now) | token_take);
    if old_busy then
      tokens := tokens - (write_now ? 1 : 0) + (token_take ? 1 : 0);
    else
      tokens := 0;
    end;
    spacing := old_store_credits < SPACING_CREDITS;
    last_read := s1_valid;
    undefine last_bank;
    if s1_valid then
      last_bank := bank_of(s1_index);
    end;

    -- new PDUs
    if p_take then
      if in_window(next) | occupancy() = SN_MOD - 1 then
        error "new PDU inside the window";
      end;
    end;
    p_valid := notify_valid & pdu_ready;
    if p_valid then
      notify_valid := false;
    end;
    pdu_ready := old_store_credits >= PDU_CREDITS & old_occupancy <= ENTRIES - 3;

    -- poll request
    if poll_expired & (poll_request | !poll_claim) then
      poll_request := true;
    elsif poll_claim | old_occupancy = 0 then
      poll_request := false;
    end;
    poll_expired := false;
    if poll_claim then
      poll_wait := true;
    elsif poll_inject | poll_cancel then
      poll_wait := false;
    end;

    -- window edges
    occupancy_next := old_occupancy + (p_take ? 1 : 0) - old_advance;
    if ack_accept then
      if !ack_waiting | (d1_process & d1_ack) then
        ack_limit := occupancy_next;
      else
        ack_limit := ack_limit - old_advance;
      end;
      ack_waiting := true;
    else
      if !ack_waiting | (d1_process & d1_ack) then
        ack_limit := occupancy_next;
      else
        ack_limit := ack_limit - old_advance;
      end;
      if d1_process & d1_ack then
        ack_waiting := false;
      end;
    end;
    ack_accept := false;

    if SCRUB then
      scrub_off_after := scrub_off + (scrub_enter ? 1 : 0);
      if scrub_off_after < old_advance | scrub_off_after >= occupancy_next then
        scrub_off := 0;
        scrub_index := (lower + old_advance) % ENTRIES;
      else
        scrub_off := scrub_off_after - old_advance;
        scrub_index := (scrub_index + (scrub_enter ? 1 : 0)) % ENTRIES;
      end;
    end;

    for r: 1..2 do
      if r <= old_advance then
        if !ref[lower].acked then
          error "TX_Next_Ack passes an SN that is not acknowledged";
        end;
        undefine ref[lower];
        lower := (lower + 1) % SN_MOD;
      end;
    end;
    if p_take then
      ref[next].acked := false;
      ref[next].count := 0;
      ref[next].nacked := false;
      ref[next].released := false;
      ref[next].skipped := false;
      ref[next].seen[0] := false;
      ref[next].seen[1] := false;
      next := (next + 1) % SN_MOD;
    end;

    -- release FIFO
    new_fifo_count := fifo_count + old_release_count - (take ? 1 : 0);
    fifo_count := new_fifo_count;
    room1 := new_fifo_count <= FIFO - 3;
    room2 := new_fifo_count <= FIFO - 4;

    -- MAC
    if mac then
      d := queue[0];
      if !in_window(d.sn) then
        error "descriptor accepted for an SN outside the window";
      end;
      if ref[d.sn].acked then
        error "descriptor accepted for a released SN";
      end;
      if d.gen != gen_of(d.sn) then
        error "descriptor carries the handle of another SN";
      end;
      for k: 0..QUEUE-1 do
        if k < QUEUE - 1 then
          queue[k] := queue[k + 1];
        end;
      end;
      undefine queue[QUEUE - 1];
      queued := queued - 1;
      inflight[accepted] := d;
      accepted := accepted + 1;
    end;

    -- retx_done: the done count moves on, so every number falls by one
    if done then
      for k: 0..INFLIGHT-1 do
        if k < INFLIGHT - 1 then
          inflight[k] := inflight[k + 1];
        end;
      end;
      undefine inflight[INFLIGHT - 1];
      accepted := accepted - 1;
      for h: hole_id_t do
        if holes[h].valid then
          if holes[h].number = 0 then
            holes[h].valid := false;
            undefine holes[h].index;
            undefine holes[h].start;
            undefine holes[h].stop;
            undefine holes[h].number;
          else
            decrement(holes[h].number);
          end;
        end;
      end;
      for j: idx_t do
        if !isundefined(ram[j].number) then
          decrement(ram[j].number);
        end;
        if buffer[j].held then
          decrement(buffer[j].data.number);
        end;
      end;
      for k: slot_t do
        if slots[k].valid then
          decrement(slots[k].f.number);
        end;
      end;
      if return_a.valid then
        decrement(return_a.f.number);
      end;
      if return_b.valid then
        decrement(return_b.f.number);
      end;
      if s3_valid then
        if !isundefined(s3_entry.number) then
          decrement(s3_entry.number);
        end;
      end;
      if post_valid then
        decrement(post_data.number);
      end;
      if write_valid then
        decrement(write_data.number);
      end;
    end;

    -- banks outside the window hold nothing that matters
    for j: idx_t do
      if !isundefined(ram[j].gen) then
        if !in_window(j + ENTRIES * ram[j].gen) then
          undefine ram[j];
        end;
      end;
    end;
  end;
endruleset;

-- properties

function matches(t: sn_t): boolean;
var e: entry_t;
begin
  e := stored(index_of(t));
  if isundefined(e.state) then
    return false;
  end;
  if e.gen != gen_of(t) | (e.state = ACKED) != ref[t].acked then
    return false;
  end;
  return e.state = ACKED | (e.count = ref[t].count & (e.number >= 0) = pending_exact(t));
end;

invariant "every SN in the window matches the reference once the pipeline is empty"
  (!d1_valid & !exp_valid & run_count = 0 & !s2_valid & !s3_valid & !post_valid & !write_valid
   & !p_valid & advance = 0) ->
    forall t: sn_t do
      in_window(t) -> matches(t)
    end;

invariant "no descriptor waits for a released SN"
  forall k: 0..QUEUE-1 do
    k < queued -> (in_window(queue[k].sn) & !ref[queue[k].sn].acked & queue[k].gen = gen_of(queue[k].sn))
  end;

invariant "hole entries belong to pending segment descriptors"
  forall h: hole_id_t do
    holes[h].valid ->
      ((exists k: 0..QUEUE-1 do k < queued & index_of(queue[k].sn) = holes[h].index
          & queue[k].segment & queue[k].start = holes[h].start & queue[k].stop = holes[h].stop end)
       | (exists k: 0..INFLIGHT-1 do k < accepted & index_of(inflight[k].sn) = holes[h].index
          & inflight[k].segment & inflight[k].start = holes[h].start
          & inflight[k].stop = holes[h].stop end))
  end;

invariant "a write-buffer credit stays free"
  store_credits >= 1;

-- states before the stop hold trivially, and only stopped states have to reach
-- quiescence
liveness "quiescence after the sources stop"
  !stopped | (!cmd_valid & !notify_valid & !p_valid & !d1_valid & status = ST_IDLE & !busy
               & !exp_valid & run_count = 0 & !s2_valid & !s3_valid & !post_valid & !write_valid
               & queued = 0 & accepted = 0 & fifo_count = 0 & release_count = 0
               & store_credits = CREDITS & queue_credits = QUEUE);
