-- the queue read and the output register (cycles 4 and 5) are folded into the MAC

-- not modelled here: END with the error bit, reversed NACKs, invalid segment
-- offsets, NACK ranges longer than two SNs, segments of a range, the poll timer
-- and the counters; arq_messages.m covers the first four at message level

-- descriptor numbers are kept as the number of retx_done pulses still due
-- (latest number minus the done count), which is the same as a number that never
-- wraps; the wrap of the 10-bit number is outside this model

const
  SN_MOD: 8;
  HALF: 4;
  ENTRIES: 4;
  WIN: 2;
  WB_SIZE: 2;
  RAB_SIZE: 2;
  QUEUE: 2;
  INFLIGHT: 1;
  HOLES: 1;
  RUNS: true;
  NACKS: 2;
  COUNT_MAX: 2;
  AHEAD_MAX: 3;

  BUG_NO_FORWARD: false;
  BUG_WALKER_EARLY: false;
  BUG_NO_HOLE_BYPASS: false;
  BUG_RAB_STALE: false;

type
  sn_t: 0..SN_MOD-1;
  idx_t: 0..ENTRIES-1;
  bank_t: 0..1;
  gen_t: 0..1;
  byte_t: 0..1;
  count_t: 0..COUNT_MAX;
  ahead_t: 0..AHEAD_MAX;

  state_t: enum { SENT, NACKED, ACKED };
  phase_t: enum { IDLE, TAKING, DISCARDING };
  source_t: enum { SRC_ACK, SRC_BODY };
  kind_t: enum { CMD_ACK, CMD_NACK, CMD_END };
  hole_state_t: enum { FREE, RESERVED, USED };

  entry_t: record
    state: state_t;
    count: count_t;
    gen: gen_t;
    ahead: ahead_t;
    whole: boolean;
    mark: boolean;
  end;

  op_t: record
    sn: sn_t;
    first: byte_t;
    last: byte_t;
    whole: boolean;
    covered: boolean;
    hole: boolean;
    slot: 0..HOLES-1;
    ref_covered: boolean;
  end;

  cmd_t: record
    kind: kind_t;
    sn: sn_t;
    range: 1..2;
    first: byte_t;
    last: byte_t;
    whole: boolean;
  end;

  run_t: record
    sn: sn_t;
    left: 1..2;
    first: byte_t;
    last: byte_t;
    whole: boolean;
  end;

  wb_t: record
    index: idx_t;
    data: entry_t;
  end;

  rab_t: record
    sn: sn_t;
    data: entry_t;
  end;

  desc_t: record
    sn: sn_t;
    gen: gen_t;
    first: byte_t;
    last: byte_t;
    whole: boolean;
  end;

  hole_t: record
    state: hole_state_t;
    sn: sn_t;
    first: byte_t;
    last: byte_t;
    ahead: ahead_t;
  end;

  ref_t: record
    state: state_t;
    count: count_t;
    nacked: boolean;
    seen: boolean;
  end;

var
  -- environment
  source: source_t;
  source_nacks: 0..NACKS;
  source_prev: -1..SN_MOD;
  stopped: boolean;
  cmd_valid: boolean;
  cmd: cmd_t;
  notify_valid: boolean;
  rel_valid: boolean;
  rel_sn: sn_t;

  -- window and pointers
  lower: sn_t;
  next: sn_t;
  ram: array [idx_t] of entry_t;
  wb: array [0..WB_SIZE-1] of wb_t;
  wb_count: 0..WB_SIZE;

  -- STATUS state
  phase: phase_t;
  ack_sn: sn_t;
  end_seen: boolean;
  gate_valid: boolean;
  gate: sn_t;

  -- pipeline
  run_valid: boolean;
  run: run_t;
  c2_valid: boolean;
  c2: op_t;
  c3_valid: boolean;
  c3: op_t;
  c3_data: entry_t;

  -- walker
  walk: sn_t;
  edge: sn_t;
  edge_open: boolean;
  rab: array [0..RAB_SIZE-1] of rab_t;
  rab_count: 0..RAB_SIZE;

  -- hole table, queue, MAC
  holes: array [0..HOLES-1] of hole_t;
  queue: array [0..QUEUE-1] of desc_t;
  queued: 0..QUEUE;
  inflight: array [0..INFLIGHT-1] of desc_t;
  accepted: 0..INFLIGHT;

  -- atomic reference
  ref: array [sn_t] of ref_t;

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

-- reads through the write buffer, with the entry leaving cycle 3 on top

function wb_find(i: idx_t): 0..WB_SIZE;
var found: 0..WB_SIZE;
begin
  found := WB_SIZE;
  for k: 0..WB_SIZE-1 do
    if k < wb_count & wb[k].index = i then
      found := k;
    end;
  end;
  return found;
end;

function stored(i: idx_t): entry_t;
var k: 0..WB_SIZE;
begin
  k := wb_find(i);
  if k < WB_SIZE then
    return wb[k].data;
  end;
  return ram[i];
end;

procedure post(i: idx_t; e: entry_t);
var k: 0..WB_SIZE;
begin
  k := wb_find(i);
  if k = WB_SIZE then
    if wb_count = WB_SIZE then
      error "write buffer overflow";
    end;
    k := wb_count;
    wb_count := wb_count + 1;
    wb[k].index := i;
  end;
  wb[k].data := e;
end;

-- exact view of the descriptors written and not yet done

function pending_exact(s: sn_t): boolean;
begin
  return (exists k: 0..QUEUE-1 do k < queued & queue[k].sn = s end)
       | (exists k: 0..INFLIGHT-1 do k < accepted & inflight[k].sn = s end);
end;

function whole_exact(s: sn_t): boolean;
begin
  return (exists k: 0..QUEUE-1 do k < queued & queue[k].sn = s & queue[k].whole end)
       | (exists k: 0..INFLIGHT-1 do k < accepted & inflight[k].sn = s & inflight[k].whole end);
end;

function covered_exact(s: sn_t; first: byte_t; last: byte_t): boolean;
begin
  return (exists k: 0..QUEUE-1 do
            k < queued & queue[k].sn = s & !queue[k].whole
            & queue[k].first <= first & last <= queue[k].last end)
       | (exists k: 0..INFLIGHT-1 do
            k < accepted & inflight[k].sn = s & !inflight[k].whole
            & inflight[k].first <= first & last <= inflight[k].last end);
end;

procedure push_queue(s: sn_t; g: gen_t; first: byte_t; last: byte_t; whole: boolean);
begin
  if queued = QUEUE then
    error "queue overflow";
  end;
  queue[queued].sn := s;
  queue[queued].gen := g;
  queue[queued].first := first;
  queue[queued].last := last;
  queue[queued].whole := whole;
  queued := queued + 1;
end;

startstate
begin
  source := SRC_ACK;
  source_nacks := 0;
  source_prev := -1;
  stopped := false;
  cmd_valid := false;
  undefine cmd;
  notify_valid := false;
  rel_valid := false;
  undefine rel_sn;

  lower := 0;
  next := 0;
  undefine ram;
  undefine wb;
  wb_count := 0;

  phase := IDLE;
  undefine ack_sn;
  end_seen := false;
  gate_valid := false;
  undefine gate;

  run_valid := false;
  undefine run;
  c2_valid := false;
  undefine c2;
  c3_valid := false;
  undefine c3;
  undefine c3_data;

  undefine walk;
  undefine edge;
  edge_open := false;
  undefine rab;
  rab_count := 0;

  for k: 0..HOLES-1 do
    holes[k].state := FREE;
    undefine holes[k].sn;
    undefine holes[k].first;
    undefine holes[k].last;
    undefine holes[k].ahead;
  end;
  undefine queue;
  queued := 0;
  undefine inflight;
  accepted := 0;

  undefine ref;
end;

-- STATUS source

ruleset k: 0..WIN+1 do
  rule "source sends ACK"
    !stopped & source = SRC_ACK & !cmd_valid & k <= occupancy() + 1
  ==>
  begin
    cmd_valid := true;
    cmd.kind := CMD_ACK;
    cmd.sn := (lower + k + SN_MOD - 1) % SN_MOD;
    source := SRC_BODY;
    source_nacks := 0;
    source_prev := -1;
  end;
endruleset;

-- kinds: 0 whole, 1 bytes 0 to 0, 2 bytes 1 to 1, 3 a run of two SNs

ruleset k: 0..WIN; kind: 0..3 do
  rule "source sends NACK"
    source = SRC_BODY & !cmd_valid & source_nacks < NACKS
    & k <= occupancy() & k - 1 >= source_prev & (RUNS | kind != 3)
  ==>
  begin
    cmd_valid := true;
    cmd.kind := CMD_NACK;
    cmd.sn := (lower + k + SN_MOD - 1) % SN_MOD;
    cmd.range := 1;
    cmd.first := 0;
    cmd.last := 1;
    cmd.whole := true;
    if kind = 1 | kind = 2 then
      cmd.first := kind - 1;
      cmd.last := kind - 1;
      cmd.whole := false;
    elsif kind = 3 then
      cmd.range := 2;
    end;
    source_nacks := source_nacks + 1;
    source_prev := k - 1;
  end;
endruleset;

rule "source sends END"
  source = SRC_BODY & !cmd_valid
==>
begin
  cmd_valid := true;
  cmd.kind := CMD_END;
  source := SRC_ACK;
  source_nacks := 0;
  source_prev := -1;
end;

rule "sources stop"
  !stopped & source = SRC_ACK & !cmd_valid
==>
begin
  stopped := true;
end;

rule "buffer manager sends a new PDU"
  !stopped & !notify_valid & occupancy() < WIN
==>
begin
  notify_valid := true;
end;

rule "buffer manager takes a release"
  rel_valid
==>
begin
  rel_valid := false;
  undefine rel_sn;
end;

-- one clock cycle

ruleset ready: boolean; done: boolean do
  -- once the sources stop, the MAC accepts and returns retx_done in every cycle
  rule "clock"
    (done -> accepted > 0) & (stopped -> (ready & done = (accepted > 0)))
  ==>
  var d: desc_t;
  var e: entry_t;
  var n: entry_t;
  var s: sn_t;
  var i: idx_t;
  var pending: boolean;
  var queue_it: boolean;
  var ref_queue: boolean;
  var ref_pending: boolean;
  var c3_post: boolean;
  var read_bank: array [bank_t] of boolean;
  var walker_post: boolean;
  var walker_entry: entry_t;
  var walker_index: idx_t;
  var walker_read: boolean;
  var walker_sn: sn_t;
  var issue: boolean;
  var new_op: op_t;
  var credits: 0..WB_SIZE+3;
  var take_pdu: boolean;
  var passed: boolean;
  var open: boolean;
  var free_hole: 0..HOLES;
  var start: -SN_MOD..SN_MOD;
  var stop: -SN_MOD..SN_MOD;
  begin
    for b: bank_t do
      read_bank[b] := false;
    end;
    c3_post := false;
    walker_post := false;
    walker_read := false;
    issue := false;
    take_pdu := false;
    undefine walker_entry;
    undefine walker_index;
    undefine walker_sn;
    undefine new_op;
    undefine n;

    -- retx_done
    if done then
      for k: 0..INFLIGHT-1 do
        if k < INFLIGHT - 1 then
          inflight[k] := inflight[k + 1];
        end;
      end;
      undefine inflight[INFLIGHT - 1];
      accepted := accepted - 1;
      for j: idx_t do
        if !isundefined(ram[j].ahead) then
          if ram[j].ahead > 0 then
            ram[j].ahead := ram[j].ahead - 1;
          end;
        end;
      end;
      for k: 0..WB_SIZE-1 do
        if k < wb_count then
          if wb[k].data.ahead > 0 then
            wb[k].data.ahead := wb[k].data.ahead - 1;
          end;
        end;
      end;
      for k: 0..RAB_SIZE-1 do
        if k < rab_count then
          if rab[k].data.ahead > 0 then
            rab[k].data.ahead := rab[k].data.ahead - 1;
          end;
        end;
      end;
      if c3_valid then
        if c3_data.ahead > 0 then
          c3_data.ahead := c3_data.ahead - 1;
        end;
      end;
      for k: 0..HOLES-1 do
        if holes[k].state = USED then
          holes[k].ahead := holes[k].ahead - 1;
          if holes[k].ahead = 0 then
            holes[k].state := FREE;
            undefine holes[k].sn;
            undefine holes[k].first;
            undefine holes[k].last;
            undefine holes[k].ahead;
          end;
        end;
      end;
    end;

    -- MAC takes the head of the queue
    if ready & queued > 0 & accepted < INFLIGHT then
      d := queue[0];
      if ref[d.sn].state = ACKED then
        error "descriptor accepted for a released SN";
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

    -- cycle 3: entry update, write-back and queue word
    if c3_valid then
      s := c3.sn;
      e := c3_data;
      if e.gen != gen_of(s) then
        error "cycle 3 holds the entry of another SN";
      end;
      n := e;
      n.mark := true;
      queue_it := false;
      if e.state != ACKED then
        pending := e.ahead > 0;
        if !pending then
          if !e.mark & n.count < COUNT_MAX then
            n.count := n.count + 1;
          end;
          n.state := NACKED;
          queue_it := true;
        elsif !(c3.whole | e.whole | c3.covered) then
          queue_it := true;
        end;
      end;

      -- atomic reference
      ref_pending := pending_exact(s);
      ref_queue := false;
      if ref[s].state != ACKED then
        if !ref_pending then
          if !ref[s].seen & ref[s].count < COUNT_MAX then
            ref[s].count := ref[s].count + 1;
          end;
          ref[s].state := NACKED;
          ref_queue := true;
        elsif !(c3.whole | whole_exact(s) | c3.ref_covered
                | covered_exact(s, c3.first, c3.last)) then
          ref_queue := true;
        end;
      end;
      ref[s].seen := true;
      if queue_it != ref_queue then
        error "cycle 3 and the reference disagree on the descriptor";
      end;

      if queue_it then
        n.ahead := queued + accepted + 1;
        n.whole := c3.whole;
        push_queue(s, e.gen, c3.first, c3.last, c3.whole);
      end;
      if n.state != ref[s].state | n.count != ref[s].count then
        error "cycle 3 and the reference disagree on state or count";
      end;

      -- hole merge
      if c3.hole then
        if queue_it & !c3.whole then
          holes[c3.slot].state := USED;
          holes[c3.slot].sn := s;
          holes[c3.slot].first := c3.first;
          holes[c3.slot].last := c3.last;
          holes[c3.slot].ahead := n.ahead;
        else
          holes[c3.slot].state := FREE;
        end;
      end;

      -- the reference lets a NACK see any descriptor queued between its cycles 1 and 3
      if queue_it & !c3.whole & c2_valid then
        if c2.sn = s & !c2.whole & c3.first <= c2.first & c2.last <= c3.last then
          c2.ref_covered := true;
        end;
      end;
      c3_post := true;
    end;

    -- cycle 2: bank read with the forwards
    if c2_valid then
      i := index_of(c2.sn);
      read_bank[bank_of(i)] := true;
      e := stored(i);
      if c3_post & !BUG_NO_FORWARD then
        if index_of(c3.sn) = i then
          e := n;
        end;
      end;
    end;

    -- walker
    passed := false;
    if phase = TAKING & rab_count > 0 then
      open := false;
      if end_seen then
        open := !run_valid & !c2_valid & !c3_valid;
      elsif gate_valid then
        open := dist(lower, walk) < dist(lower, gate);
        if !BUG_WALKER_EARLY then
          if c2_valid then
            open := open & dist(lower, walk) < dist(lower, c2.sn);
          end;
          if c3_valid then
            open := open & dist(lower, walk) < dist(lower, c3.sn);
          end;
        end;
      end;
      credits := wb_count + (c2_valid ? 1 : 0) + (c3_valid ? 1 : 0);
      if open then
        walker_entry := rab[0].data;
        walker_sn := rab[0].sn;
        if walker_entry.mark then
          if !ref[walker_sn].nacked then
            error "walker skips an SN that the STATUS did not NACK";
          end;
          if credits < WB_SIZE then
            walker_entry.mark := false;
            walker_post := true;
            passed := true;
          end;
        elsif walker_entry.state = ACKED then
          passed := true;
        elsif walker_entry.ahead = 0 & !rel_valid & credits < WB_SIZE then
          if ref[walker_sn].nacked then
            error "walker releases an SN that the STATUS NACKed";
          end;
          if ref[walker_sn].state = ACKED then
            error "handle released twice";
          end;
          if pending_exact(walker_sn) then
            error "handle released while a descriptor carrying it is pending";
          end;
          if walker_entry.gen != gen_of(walker_sn) then
            error "release carries the handle of another SN";
          end;
          ref[walker_sn].state := ACKED;
          walker_entry.state := ACKED;
          walker_post := true;
          rel_valid := true;
          rel_sn := walker_sn;
          passed := true;
        end;
      end;
      if passed then
        if edge_open then
          if walker_entry.state = ACKED then
            edge := (walker_sn + 1) % SN_MOD;
          else
            edge_open := false;
          end;
        end;
        walker_index := index_of(walker_sn);
        for k: 0..RAB_SIZE-1 do
          if k < RAB_SIZE - 1 then
            rab[k] := rab[k + 1];
          end;
        end;
        undefine rab[RAB_SIZE - 1];
        rab_count := rab_count - 1;
        walk := (walk + 1) % SN_MOD;
      end;
    end;

    -- every write-back leaving cycle 3 updates the read-ahead buffer
    if c3_post & !BUG_RAB_STALE then
      for k: 0..RAB_SIZE-1 do
        if k < rab_count then
          if rab[k].sn = c3.sn then
            rab[k].data := n;
          end;
        end;
      end;
    end;

    -- walker reads ahead into a bank that cycle 2 leaves free
    if phase = TAKING & rab_count < RAB_SIZE then
      if dist(lower, walk) + rab_count < dist(lower, ack_sn) then
        s := (walk + rab_count) % SN_MOD;
        i := index_of(s);
        if !read_bank[bank_of(i)] then
          read_bank[bank_of(i)] := true;
          rab[rab_count].sn := s;
          rab[rab_count].data := stored(i);
          if c3_post & !BUG_NO_FORWARD then
            if index_of(c3.sn) = i then
              rab[rab_count].data := n;
            end;
          end;
          rab_count := rab_count + 1;
        end;
      end;
    end;

    -- cycle 1: the expander issues one SN with a queue and a write-buffer credit
    credits := wb_count + (c2_valid ? 1 : 0) + (c3_valid ? 1 : 0) + (walker_post ? 1 : 0);
    if run_valid & credits < WB_SIZE
       & queued + (c2_valid ? 1 : 0) + (c3_valid ? 1 : 0) < QUEUE then
      issue := true;
      new_op.sn := run.sn;
      new_op.first := run.first;
      new_op.last := run.last;
      new_op.whole := run.whole;
      new_op.covered := false;
      new_op.hole := false;
      new_op.ref_covered := false;
      if !run.whole then
        new_op.ref_covered := covered_exact(run.sn, run.first, run.last);
        new_op.covered := exists k: 0..HOLES-1 do
          holes[k].state = USED & holes[k].sn = run.sn
          & holes[k].first <= run.first & run.last <= holes[k].last end;
        if !BUG_NO_HOLE_BYPASS then
          if c2_valid then
            if c2.sn = run.sn & !c2.whole & c2.first <= run.first & run.last <= c2.last then
              new_op.covered := true;
            end;
          end;
          if c3_valid then
            if c3.sn = run.sn & !c3.whole & c3.first <= run.first & run.last <= c3.last then
              new_op.covered := true;
            end;
          end;
        end;
        -- reserve a hole entry now, or take the range as the whole PDU
        free_hole := HOLES;
        for k: 0..HOLES-1 do
          if holes[k].state = FREE then
            free_hole := k;
          end;
        end;
        if free_hole < HOLES then
          holes[free_hole].state := RESERVED;
          new_op.hole := true;
          new_op.slot := free_hole;
        else
          new_op.whole := true;
          new_op.first := 0;
          new_op.last := 1;
        end;
      end;
      if run.left = 1 then
        run_valid := false;
        undefine run;
      else
        run.left := run.left - 1;
        run.sn := (run.sn + 1) % SN_MOD;
      end;
    end;

    -- cycle 0: command into cycle 1
    if cmd_valid & !run_valid then
      if cmd.kind = CMD_ACK then
        if phase = IDLE then
          if dist(lower, cmd.sn) <= occupancy() then
            phase := TAKING;
            ack_sn := cmd.sn;
            walk := lower;
            edge := lower;
            edge_open := true;
            for t: sn_t do
              if in_window(t) then
                ref[t].nacked := false;
                ref[t].seen := false;
              end;
            end;
          else
            phase := DISCARDING;
          end;
          cmd_valid := false;
          undefine cmd;
        end;
      elsif cmd.kind = CMD_NACK then
        if phase = TAKING & !end_seen then
          -- clip to the window and to ACK_SN
          start := dist(lower, cmd.sn);
          if start >= HALF then
            start := start - SN_MOD;
          end;
          stop := start + cmd.range - 1;
          if start < 0 then
            start := 0;
          end;
          if stop >= dist(lower, ack_sn) then
            stop := dist(lower, ack_sn) - 1;
          end;
          if start <= stop then
            s := (lower + start) % SN_MOD;
            run_valid := true;
            run.sn := s;
            run.left := stop - start + 1;
            run.first := cmd.first;
            run.last := cmd.last;
            run.whole := cmd.whole;
            gate_valid := true;
            gate := s;
            ref[s].nacked := true;
            if stop > start then
              ref[(s + 1) % SN_MOD].nacked := true;
            end;
          end;
        elsif phase = IDLE | end_seen then
          error "NACK that the partition does not expect";
        end;
        cmd_valid := false;
        undefine cmd;
      else
        if phase = DISCARDING then
          phase := IDLE;
        elsif phase = TAKING & !end_seen then
          end_seen := true;
        else
          error "END that the partition does not expect";
        end;
        cmd_valid := false;
        undefine cmd;
      end;
    end;

    -- new PDU
    credits := credits + (issue ? 1 : 0);
    if notify_valid & occupancy() < WIN & credits < WB_SIZE then
      take_pdu := true;
    end;

    -- write buffer drains into banks that no read uses, oldest first
    for b: bank_t do
      if !read_bank[b] then
        for k: 0..WB_SIZE-1 do
          if !read_bank[b] & k < wb_count then
            if bank_of(wb[k].index) = b then
              read_bank[b] := true;
              if in_window(wb[k].index + ENTRIES * wb[k].data.gen) then
                ram[wb[k].index] := wb[k].data;
              else
                undefine ram[wb[k].index];
              end;
              for j: 0..WB_SIZE-1 do
                if j >= k & j < WB_SIZE - 1 then
                  wb[j] := wb[j + 1];
                end;
              end;
              undefine wb[WB_SIZE - 1];
              wb_count := wb_count - 1;
            end;
          end;
        end;
      end;
    end;

    -- posted writes
    if c3_post then
      post(index_of(c3.sn), n);
    end;
    if walker_post then
      post(walker_index, walker_entry);
    end;
    if take_pdu then
      n.state := SENT;
      n.count := 0;
      n.gen := gen_of(next);
      n.ahead := 0;
      n.whole := false;
      n.mark := false;
      post(index_of(next), n);
      ref[next].state := SENT;
      ref[next].count := 0;
      ref[next].nacked := false;
      ref[next].seen := false;
      next := (next + 1) % SN_MOD;
      notify_valid := false;
    end;

    -- pipeline registers
    if c2_valid then
      c3_valid := true;
      c3 := c2;
      c3_data := e;
    else
      c3_valid := false;
      undefine c3;
      undefine c3_data;
    end;
    if issue then
      c2_valid := true;
      c2 := new_op;
    else
      c2_valid := false;
      undefine c2;
    end;

    -- end of the walk: TX_Next_Ack moves over the acknowledged SNs
    if phase = TAKING & end_seen & !run_valid & !c2_valid & !c3_valid & walk = ack_sn then
      while lower != edge do
        undefine ref[lower];
        if wb_find(index_of(lower)) = WB_SIZE then
          undefine ram[index_of(lower)];
        end;
        lower := (lower + 1) % SN_MOD;
      end;
      phase := IDLE;
      undefine ack_sn;
      end_seen := false;
      gate_valid := false;
      undefine gate;
      undefine walk;
      undefine edge;
      edge_open := false;
      undefine rab;
      rab_count := 0;
    end;
  end;
endruleset;

-- properties

function matches(t: sn_t): boolean;
var e: entry_t;
begin
  e := stored(index_of(t));
  return e.state = ref[t].state & e.count = ref[t].count & e.gen = gen_of(t)
       & (e.ahead > 0) = pending_exact(t);
end;

invariant "every SN in the window matches the reference once the pipeline is empty"
  (!run_valid & !c2_valid & !c3_valid) ->
    forall t: sn_t do
      in_window(t) -> matches(t)
    end;

invariant "no descriptor waits for a released SN"
  forall k: 0..QUEUE-1 do
    k < queued -> ref[queue[k].sn].state != ACKED & queue[k].gen = gen_of(queue[k].sn)
  end;

invariant "hole entries belong to pending segment descriptors"
  forall k: 0..HOLES-1 do
    holes[k].state = USED -> covered_exact(holes[k].sn, holes[k].first, holes[k].last)
  end;

-- states before the stop hold trivially, and only stopped states have to reach
-- quiescence
liveness "quiescence after the sources stop"
  !stopped | (!cmd_valid & !notify_valid & !rel_valid & phase = IDLE & !run_valid
               & !c2_valid & !c3_valid & queued = 0 & accepted = 0 & wb_count = 0);
