module window_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // STATUS
  input  logic        start,
  input  logic [10:0] start_end,
  input  logic [9:0]  start_base,
  input  logic [10:0] start_top,
  input  logic        status_epoch,
  input  logic        range_push,
  input  logic [10:0] range_first,
  input  logic [10:0] range_last,
  output logic        range_full,
  input  logic [10:0] posted_front,
  input  logic        end_limit_valid,
  input  logic [10:0] end_limit,

  // operations still in flight
  input  logic [11:0] older_front,
  input  logic        stage2_valid,
  input  logic [9:0]  stage2_index,
  input  logic        stage3_valid,
  input  logic [9:0]  stage3_index,
  input  logic        post_valid,
  input  logic [9:0]  post_index,
  input  logic [35:0] post_fields,
  input  logic        poll_busy,

  // descriptor numbers
  input  logic [13:0] done_count,
  input  logic [13:0] write_count,
  input  logic        count_wrap,
  input  logic        retx_done,

  // window reads
  input  logic        hot_valid,
  input  logic [2:0]  hot_bank,
  output logic        read_a,
  output logic [9:0]  read_a_index,
  output logic [2:0]  read_a_bank,
  output logic        read_b,
  output logic [9:0]  read_b_index,
  output logic [2:0]  read_b_bank,
  input  logic        grant_a,
  input  logic        grant_b,
  input  logic [35:0] entry_a,
  input  logic [35:0] entry_b,

  // window write
  input  logic        token,
  output logic        write_now,
  output logic        write_valid,
  output logic [9:0]  write_index,
  output logic [63:0] write_data,

  // progress
  output logic        busy,
  output logic [1:0]  advance,
  output logic        scrub_hold,
  input  logic        release_room1,
  input  logic        release_room2,
  output logic [1:0]  release_count,
  output logic [19:0] release_handle0,
  output logic [19:0] release_handle1
);

  localparam logic [1:0] STATE_ACKED = 2'd2;

  function automatic logic [2:0] bank_of(input logic [8:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6];
  endfunction

  // walk state
  logic        blocked;
  logic [10:0] position;
  logic [10:0] end_pos;
  logic [10:0] top_pos;
  logic [9:0]  base_index;
  logic [1:0]  generation;
  logic [10:0] read_pos;
  logic [9:0]  read_index;
  logic [3:0]  ahead;

  // marks of earlier STATUS PDUs above the reach of the last walk
  logic        trust;
  logic        clean;
  logic [10:0] mark_top;
  logic [10:0] older_top;

  // NACK ranges of the STATUS, in arrival order
  logic [10:0] range_first_mem [8];
  logic [10:0] range_last_mem [8];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;

  // read-ahead buffer, one slot per position modulo 8
  logic        slot_valid [8];
  logic [1:0]  slot_state [8];
  logic [19:0] slot_handle [8];
  logic [13:0] slot_number [8];
  logic        slot_pending [8];
  logic [9:0]  slot_index [8];

  // range queue

  logic [4:0] range_depth;
  logic       range_valid;
  logic       range_room;
  logic       range_take;
  logic [10:0] head_first;
  logic [10:0] head_last;

  assign range_depth = write_ptr - read_ptr;
  assign range_room = range_depth != 5'd8;
  assign range_valid = range_depth != 5'd0;
  assign head_first = range_first_mem[read_ptr[2:0]];
  assign head_last = range_last_mem[read_ptr[2:0]];

  // with trusted marks a range that finds the queue full is left out and the walker meets its marks
  assign range_full = !range_room && !trust;
  assign range_take = range_push && range_room;

  for (genvar entry = 0; entry < 8; entry++) begin : g_range
    logic        range_clk;
    logic [10:0] first_q;
    logic [10:0] last_q;

    clock_gate u_range_clock_gate (
      .clk         (clk),
      .enable      (range_take && write_ptr[2:0] == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
      first_q <= range_first;
      last_q <= range_last;
    end

    assign range_first_mem[entry] = first_q;
    assign range_last_mem[entry] = last_q;
  end

  // decision on the position at the lower edge and the one above it

  logic [2:0]  head_slot;
  logic [2:0]  next_slot;
  logic [10:0] next_pos;
  logic        at_end;
  logic        stale_range;
  logic        covered;
  logic        next_covered;
  logic        head_decided;
  logic        next_decided;
  logic [1:0]  mark_state;
  logic        head_marked;
  logic        next_marked;
  logic        head_skip;
  logic signed [11:0] front;
  logic signed [11:0] head_rank;
  logic signed [11:0] next_rank;
  logic        head_in_flight;
  logic        next_in_flight;
  logic        head_clear;
  logic        next_clear;
  logic        head_acked;
  logic        next_acked;
  logic        walk_jump;
  logic        tail_stop;
  logic        tail_pass;
  logic        finished;
  logic        walk_pop;
  logic        head_cover_pass;
  logic        head_open;
  logic        head_release;
  logic        head_advance;
  logic        next_open;
  logic        next_tail;
  logic        next_gate;
  logic        next_release;
  logic        next_advance;
  logic [10:0] jump_pos;

  assign head_slot = position[2:0];
  assign next_slot = head_slot + 3'd1;
  assign next_pos = position + 11'd1;

  assign at_end = position >= end_pos;
  assign stale_range = range_valid && head_last < position;
  assign covered = range_valid && head_first <= position;
  assign next_covered = range_valid && head_first <= next_pos;

  // below the front every NACK of this STATUS has posted its mark and no later one can name the SN
  assign head_decided = position < posted_front;
  assign next_decided = next_pos < posted_front;

  assign mark_state = {status_epoch, 1'b1};
  assign head_marked = trust && slot_state[head_slot] == mark_state;
  assign next_marked = trust && slot_state[next_slot] == mark_state;

  // runs of the previous STATUS and operations in cycles 2 to 4 must be past the SN
  assign front = older_front;
  assign head_rank = {1'b0, position};
  assign next_rank = {1'b0, next_pos};
  assign head_in_flight = (stage2_valid && stage2_index == slot_index[head_slot]) ||
                          (stage3_valid && stage3_index == slot_index[head_slot]) ||
                          (post_valid && post_index == slot_index[head_slot]);
  assign next_in_flight = (stage2_valid && stage2_index == slot_index[next_slot]) ||
                          (stage3_valid && stage3_index == slot_index[next_slot]) ||
                          (post_valid && post_index == slot_index[next_slot]);
  assign head_clear = !poll_busy && head_rank < front && !head_in_flight;
  assign next_clear = !poll_busy && next_rank < front && !next_in_flight;

  assign head_acked = slot_state[head_slot] == STATE_ACKED;
  assign next_acked = slot_state[next_slot] == STATE_ACKED;

  assign walk_pop = busy && !at_end && stale_range;
  assign walk_jump = busy && !at_end && !stale_range && covered &&
                     (blocked || (slot_valid[head_slot] && !head_acked));
  // an acknowledged SN inside a range waits until no later NACK of this STATUS can name it again
  assign head_cover_pass = busy && !at_end && !stale_range && covered && !blocked && head_decided &&
                           slot_valid[head_slot] && head_acked && head_clear;
  // a mark counts only once the runs of earlier STATUS PDUs have passed it, since one of them may
  // still overwrite a mark two STATUS PDUs old that has the parity of this STATUS
  assign head_skip = busy && !at_end && !stale_range && !covered && slot_valid[head_slot] && head_marked &&
                     head_clear;
  assign head_open = busy && !at_end && !stale_range && !covered && head_decided &&
                     slot_valid[head_slot] && !head_marked && head_clear;
  assign head_release = head_open && !head_acked && !slot_pending[head_slot] && release_room1 &&
                        (!blocked || token);
  assign head_advance = head_cover_pass || (head_open && head_acked) || head_release || tail_pass;

  // a second SN goes in the same cycle only while nothing needs a write
  assign next_open = head_open && head_advance && !blocked && next_pos < end_pos && next_decided &&
                     !next_covered && slot_valid[next_slot] && !next_marked && next_clear;
  assign next_release = next_open && !next_acked && !slot_pending[next_slot] &&
                        (head_release ? release_room2 : release_room1);
  assign next_tail = tail_pass && next_pos < top_pos && slot_valid[next_slot] && next_acked && next_clear;
  assign next_gate = next_open || next_tail;
  assign next_advance = next_gate && (next_acked || next_release);

  assign jump_pos = head_last + 11'd1;

  // above ACK_SN the lower edge still passes SNs that an earlier STATUS acknowledged
  assign tail_stop = blocked || position >= top_pos || (slot_valid[head_slot] && !head_acked);
  assign tail_pass = busy && at_end && !tail_stop && slot_valid[head_slot] && head_clear;
  assign finished = busy && at_end && tail_stop;

  // the lower edge follows one cycle later; an ACK waits for the walker anyway
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 2'd0;
    end else begin
      advance <= (blocked || !head_advance) ? 2'd0 : {1'b0, 1'b1} + {1'b0, next_advance};
    end
  end
  assign write_now = head_release && blocked;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else begin
      release_count <= {1'b0, head_release} + {1'b0, next_release};
    end
  end

  always_ff @(posedge clk) begin
    release_handle0 <= head_release ? slot_handle[head_slot] : slot_handle[next_slot];
    release_handle1 <= slot_handle[next_slot];
  end

  // walk state

  logic [1:0] step;
  logic [1:0] used_count;

  assign step = {1'b0, head_advance} + {1'b0, next_advance};
  assign used_count = step + {1'b0, head_skip};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      generation <= 2'd0;
    end else begin
      if (range_take) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (start) begin
        busy <= 1'b1;
        read_ptr <= write_ptr;
        generation <= generation + 2'd1;
      end else begin
        if (finished) begin
          busy <= 1'b0;
        end
        if (walk_pop || walk_jump) begin
          read_ptr <= read_ptr + 5'd1;
        end
        if (walk_jump) begin
          generation <= generation + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= 11'd0;
      end_pos <= start_end;
      top_pos <= start_top;
      blocked <= 1'b0;
      base_index <= start_base;
    end else begin
      if (walk_jump) begin
        position <= jump_pos;
        blocked <= 1'b1;
      end else if (head_skip) begin
        position <= next_pos;
        blocked <= 1'b1;
      end else begin
        position <= position + {9'd0, step};
      end
      if (end_limit_valid && end_limit < end_pos) begin
        end_pos <= end_limit;
      end
    end
  end

  // trust in marks
  //
  // Marks carry the parity of their STATUS, so a mark two STATUS PDUs old reads as current. Such a
  // mark lies below the ACK_SN of its own STATUS and above the reach of every later walk. Marks are
  // trusted in a STATUS only when the walk before it reached the ACK_SN of every earlier STATUS.
  // A shift of 1,024 reads as 0, which keeps the tops higher than they are and only costs trust.

  logic [9:0]  frame_shift;
  logic [10:0] top_shifted;

  assign frame_shift = start_base - base_index;
  assign top_shifted = (mark_top <= {1'b0, frame_shift}) ? 11'd0 : mark_top - {1'b0, frame_shift};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trust <= 1'b0;
      clean <= 1'b1;
      mark_top <= 11'd0;
      older_top <= 11'd0;
    end else if (start) begin
      trust <= clean;
      older_top <= top_shifted;
      mark_top <= (top_shifted > start_end) ? top_shifted : start_end;
    end else if (finished) begin
      clean <= end_pos >= older_top;
    end
  end

  // read-ahead requests
  //
  // The banks of the next reads are registered with the index, which keeps the bank decode out of
  // the arbiter's write paths.

  logic [10:0] read_pos_next;
  logic [1:0]  granted;
  logic [9:0]  jump_index;
  logic [9:0]  index_plus1;
  logic [9:0]  index_plus2;
  logic [9:0]  index_plus3;
  logic        hot_a;
  logic        hot_b;

  assign read_pos_next = read_pos + 11'd1;
  assign hot_a = hot_valid && read_a_bank == hot_bank;
  assign hot_b = hot_valid && read_b_bank == hot_bank;
  assign read_a = busy && !ahead[3] && read_pos < top_pos && !hot_a;
  assign read_a_index = read_index;
  assign read_b = read_a && ahead != 4'd7 && read_pos_next < top_pos && !hot_b;
  assign read_b_index = index_plus1;
  assign granted = {1'b0, grant_a} + {1'b0, grant_b};

  assign jump_index = base_index + jump_pos[9:0];
  assign index_plus1 = read_index + 10'd1;
  assign index_plus2 = read_index + 10'd2;
  assign index_plus3 = read_index + 10'd3;

  always_ff @(posedge clk) begin
    if (start) begin
      read_pos <= 11'd0;
      read_index <= start_base;
      read_a_bank <= bank_of(start_base[8:0]);
      read_b_bank <= bank_of(9'(start_base + 10'd1));
      ahead <= 4'd0;
    end else if (walk_jump) begin
      read_pos <= jump_pos;
      read_index <= jump_index;
      read_a_bank <= bank_of(jump_index[8:0]);
      read_b_bank <= bank_of(9'(jump_index + 10'd1));
      ahead <= 4'd0;
    end else begin
      read_pos <= read_pos + {9'd0, granted};
      read_index <= read_index + {8'd0, granted};
      case (granted)
        2'd0: begin
          read_a_bank <= read_a_bank;
          read_b_bank <= read_b_bank;
        end
        2'd1: begin
          read_a_bank <= read_b_bank;
          read_b_bank <= bank_of(index_plus2[8:0]);
        end
        default: begin
          read_a_bank <= bank_of(index_plus2[8:0]);
          read_b_bank <= bank_of(index_plus3[8:0]);
        end
      endcase
      ahead <= ahead + {2'd0, granted} - {2'd0, used_count};
    end
  end

  // reads in flight carry their slot and generation; a jump turns them stale, and two bits keep a
  // read issued before two jumps in consecutive cycles from matching again
  logic        request_a_valid;
  logic        request_b_valid;
  logic [2:0]  request_a_slot;
  logic [2:0]  request_b_slot;
  logic [9:0]  request_a_index;
  logic [9:0]  request_b_index;
  logic [1:0]  request_a_generation;
  logic [1:0]  request_b_generation;
  logic        return_a_valid;
  logic        return_b_valid;
  logic [2:0]  return_a_slot;
  logic [2:0]  return_b_slot;
  logic [9:0]  return_a_index;
  logic [9:0]  return_b_index;
  logic [1:0]  return_a_generation;
  logic [1:0]  return_b_generation;
  logic [35:0] return_a_entry;
  logic [35:0] return_b_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_a_valid <= 1'b0;
      request_b_valid <= 1'b0;
      return_a_valid <= 1'b0;
      return_b_valid <= 1'b0;
    end else begin
      request_a_valid <= grant_a;
      request_b_valid <= grant_b;
      return_a_valid <= request_a_valid;
      return_b_valid <= request_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_a_slot <= read_pos[2:0];
    request_b_slot <= read_pos_next[2:0];
    request_a_index <= read_a_index;
    request_b_index <= read_b_index;
    request_a_generation <= generation;
    request_b_generation <= generation;
    return_a_slot <= request_a_slot;
    return_b_slot <= request_b_slot;
    return_a_index <= request_a_index;
    return_b_index <= request_b_index;
    return_a_generation <= request_a_generation;
    return_b_generation <= request_b_generation;
    return_a_entry <= entry_a;
    return_b_entry <= entry_b;
  end

  // slot contents, kept current by every write-back

  logic [35:0] load_a_fields;
  logic [35:0] load_b_fields;
  logic        post_pending;
  logic        load_a_pending;
  logic        load_b_pending;
  logic        load_a_live;
  logic        load_b_live;

  assign load_a_fields = (post_valid && post_index == return_a_index) ? post_fields : return_a_entry;
  assign load_b_fields = (post_valid && post_index == return_b_index) ? post_fields : return_b_entry;
  assign load_a_live = return_a_valid && return_a_generation == generation && !start && !walk_jump;
  assign load_b_live = return_b_valid && return_b_generation == generation && !start && !walk_jump;

  pending_check u_post_pending (
    .number      (post_fields[35:22]),
    .done_count  (done_count),
    .write_count (write_count),
    .count_wrap  (count_wrap),
    .pending     (post_pending)
  );

  pending_check u_load_a_pending (
    .number      (load_a_fields[35:22]),
    .done_count  (done_count),
    .write_count (write_count),
    .count_wrap  (count_wrap),
    .pending     (load_a_pending)
  );

  pending_check u_load_b_pending (
    .number      (load_b_fields[35:22]),
    .done_count  (done_count),
    .write_count (write_count),
    .count_wrap  (count_wrap),
    .pending     (load_b_pending)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        load_a;
    logic        load_b;
    logic        post_hit;
    logic        used;
    logic [35:0] fields;
    logic        pending;

    assign load_a = load_a_live && return_a_slot == 3'(slot);
    assign load_b = load_b_live && return_b_slot == 3'(slot);
    assign post_hit = slot_valid[slot] && post_valid && post_index == slot_index[slot];
    assign used = ((head_advance || head_skip) && head_slot == 3'(slot)) || (next_advance && next_slot == 3'(slot));

    // a load from read A, then from read B, then a write-back: one AND term each, so the new
    // fields are one AND-OR level; only the pending bit and its number keep the held value
    logic        b_sel;
    logic        post_sel;
    logic [35:0] loaded;

    assign b_sel = load_b && !load_a;
    assign post_sel = post_hit && !load_a && !load_b;
    assign loaded = ({36{load_a}} & load_a_fields) | ({36{b_sel}} & load_b_fields) |
                    ({36{post_sel}} & post_fields);
    assign fields = (load_a || load_b || post_hit) ? loaded :
                    {slot_number[slot], slot_state[slot], slot_handle[slot]};

    always_comb begin
      if (load_a) begin
        pending = load_a_pending;
      end else if (load_b) begin
        pending = load_b_pending;
      end else if (post_hit) begin
        pending = post_pending;
      end else begin
        pending = slot_pending[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (start || walk_jump || used) begin
        slot_valid[slot] <= 1'b0;
      end else if (load_a || load_b) begin
        slot_valid[slot] <= 1'b1;
      end
    end

    // the fields change only on a load or a write-back, and the pending bit follows the done count
    logic        fields_clk;
    logic [35:0] fields_q;
    logic [9:0]  index_q;

    clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (load_a || load_b || post_hit),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields_q <= loaded;
      if (load_a) begin
        index_q <= return_a_index;
      end else if (load_b) begin
        index_q <= return_b_index;
      end
    end

    assign slot_number[slot] = fields_q[35:22];
    assign slot_state[slot] = fields_q[21:20];
    assign slot_handle[slot] = fields_q[19:0];
    assign slot_index[slot] = index_q;

    always_ff @(posedge clk) begin
      slot_pending[slot] <= pending && !(retx_done && fields[35:22] == done_count);
    end
  end

  // a scrub of the head entry, every cycle in a small window, would keep it in flight for good
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_hold <= 1'b0;
    end else begin
      scrub_hold <= busy && slot_valid[head_slot] && head_in_flight;
    end
  end

  // acknowledged state for SNs that the lower edge cannot pass yet

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= slot_index[head_slot];
    write_data <= {8'd0, slot_number[head_slot], STATE_ACKED, 6'd0, 14'd0, slot_handle[head_slot]};
  end

endmodule
