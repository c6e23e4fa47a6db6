module update_pipe #(
  parameter int STORE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [60:0] cmd_data,
  input  logic        ack_accept,

  // new PDUs
  input  logic        pdu_valid,
  output logic        pdu_ready,
  input  logic [52:0] pdu_data,
  output logic        pdu_full,

  // registers
  input  logic        sn_long,
  input  logic [5:0]  max_retx,

  // poll timer
  input  logic        poll_expired,
  output logic        pdu_taken,
  output logic [13:0] pdu_length,
  output logic        pdu_poll_bit,
  output logic [17:0] pdu_sn,
  output logic [17:0] ack_sn,
  output logic        poll_inject,
  output logic        poll_restart,

  // descriptor numbers
  input  logic        retx_done,
  output logic [13:0] done_count,
  output logic [13:0] write_count,
  output logic        count_wrap,

  // window store
  output logic        nack_read,
  output logic [9:0]  nack_index,
  input  logic [63:0] nack_entry,
  output logic        post_valid,
  output logic [9:0]  post_index,
  output logic [63:0] post_data,
  output logic        pdu_write,
  output logic [9:0]  pdu_write_index,
  output logic [63:0] pdu_write_data,
  input  logic [2:0]  store_returned,
  input  logic        walker_write_valid,

  // walker
  output logic        walk_start,
  output logic [10:0] walk_end,
  output logic [9:0]  walk_base,
  output logic [10:0] walk_top,
  output logic        status_epoch,
  output logic        range_push,
  output logic [10:0] range_first,
  output logic [10:0] range_last,
  input  logic        range_full,
  output logic [10:0] posted_front,
  output logic        end_limit_valid,
  output logic [10:0] end_limit,
  output logic [11:0] older_front,
  output logic        stage2_valid,
  output logic [9:0]  stage2_index,
  output logic        stage3_valid,
  output logic [9:0]  stage3_index,
  output logic        poll_busy,
  input  logic        walker_busy,
  input  logic [1:0]  walker_advance,
  input  logic        walker_scrub_hold,
  input  logic        walker_write,
  output logic        walker_token,
  output logic        hot_valid,
  output logic [2:0]  hot_bank,
  input  logic        walker_read_a,
  input  logic [2:0]  walker_read_a_bank,
  input  logic        walker_read_b,
  input  logic [2:0]  walker_read_b_bank,

  // hole table
  output logic        hole_lookup,
  output logic [9:0]  hole_index,
  output logic [15:0] hole_start,
  output logic [15:0] hole_end,
  input  logic        hole_covered,
  input  logic        hole_reserved,
  output logic        hole_commit,
  output logic [13:0] hole_number,

  // retransmission queue
  output logic        queue_write,
  output logic [63:0] queue_word,
  output logic [17:0] queue_sn,
  input  logic        queue_sent,
  output logic        direct_valid,
  output logic [71:0] direct_descriptor,
  input  logic        direct_ok,

  // state
  output logic [17:0] tx_next_ack,
  output logic [17:0] tx_next,
  output logic [10:0] occupancy,

  // counter events
  output logic        event_status_discarded,
  output logic        event_nack_dropped,
  output logic        event_segment_whole,
  output logic        event_nack_stale,
  output logic        event_status_error,
  output logic        event_hole_full,
  output logic        event_pdu_dropped,
  output logic        event_max_retx,
  output logic        event_nack_clipped
);

  localparam logic [1:0] CMD_NACK = 2'd0;
  localparam logic [1:0] CMD_ACK = 2'd1;
  localparam logic [1:0] CMD_END = 2'd2;

  localparam logic [1:0] STATE_SENT = 2'd0;
  localparam logic [1:0] STATE_ACKED = 2'd2;

  // below this many write-buffer credits, NACK reads of one bank keep a cycle apart
  localparam logic [4:0] SPACING_CREDITS = 5'(STORE_ENTRIES / 2);

  localparam logic [1:0] STATUS_IDLE = 2'd0;
  localparam logic [1:0] STATUS_OPEN = 2'd1;
  localparam logic [1:0] STATUS_DISCARD = 2'd2;

  localparam logic [1:0] OP_NACK = 2'd0;
  localparam logic [1:0] OP_POLL = 2'd1;
  localparam logic [1:0] OP_SCRUB = 2'd2;

  typedef struct packed {
    logic        poll;
    logic        epoch;
    logic [17:0] sn;
    logic [10:0] pos;
    logic [10:0] last;
    logic        head;
    logic        tail;
    logic        segment;
    logic        multi;
    logic        repeat_sn;
    logic [15:0] so_start;
    logic [15:0] so_end;
  } run_t;

  logic [17:0] sn_mask;

  assign sn_mask = sn_long ? 18'h3ffff : 18'h00fff;

  // distance from a base SN as a signed window position; far values saturate
  function automatic logic [11:0] window_position(input logic [17:0] offset, input logic long_sn);
    logic [11:0] position;
    if (!long_sn || offset[17:11] == 7'h00 || offset[17:11] == 7'h7f) begin
      position = offset[11:0];
    end else if (offset[17]) begin
      position = 12'h800;
    end else begin
      position = 12'h7ff;
    end
    return position;
  endfunction

  function automatic logic [2:0] bank_of(input logic [8:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6];
  endfunction

  // STATUS context
  logic [1:0]  status_state;
  logic [17:0] base;
  logic [10:0] ack_off;
  logic signed [11:0] ack_last;
  logic        prev_valid;
  logic signed [11:0] prev_pos;
  logic [17:0] prev_last_sn;
  logic        prev_top;
  logic [10:0] named_end;
  logic [17:0] named_sn;
  logic        named_full;
  logic        ack_waiting;
  logic [10:0] ack_limit;
  logic        epoch;
  logic [10:0] frame_delta;

  // credits
  logic [4:0]  store_credits;
  logic [7:0]  queue_credits;
  logic        store_ok;
  logic        queue_ok;

  // expander and its queue
  logic        exp_valid;
  run_t        exp_run;
  logic [1:0]  run_count;
  run_t        run0;
  run_t        run1;
  logic        queue_full;

  // cycle 0: offsets against the window base

  logic [1:0]  cmd_type;
  logic [7:0]  cmd_range;
  logic [7:0]  range_step;
  logic [17:0] cmd_sn;
  logic [17:0] base_select;
  logic [17:0] cmd_last_sn;
  logic [17:0] last_source;
  logic        older_in_flight;
  logic        ack_hold;
  logic        d1_free;
  logic        d1_load;

  logic        d1_valid;
  logic [1:0]  d1_type;
  logic [17:0] d1_sn;
  logic [17:0] d1_off;
  logic [17:0] d1_last_off;
  logic [17:0] d1_last_sn;
  logic        d1_same_last;
  logic [17:0] d1_base;
  logic        d1_segment;
  logic        d1_multi;
  logic [15:0] d1_so_start;
  logic [15:0] d1_so_end;
  logic        d1_error;
  logic        d1_advance;

  assign cmd_type = cmd_data[60:59];
  assign cmd_range = cmd_data[25:18];
  assign cmd_sn = cmd_data[17:0];
  assign range_step = (cmd_range == 8'd0) ? 8'd0 : cmd_range - 8'd1;
  assign cmd_last_sn = (cmd_sn + {10'd0, range_step}) & sn_mask;

  // the previous NACK is the one in cycle 0b when there is one
  assign last_source = (d1_valid && d1_type == CMD_NACK) ? d1_last_sn : prev_last_sn;

  // a NACK right behind its ACK takes the base that the ACK sets
  always_comb begin
    if (cmd_type == CMD_ACK) begin
      base_select = tx_next_ack;
    end else if (d1_valid && d1_type == CMD_ACK) begin
      base_select = d1_base;
    end else begin
      base_select = base;
    end
  end

  // an ACK waits for the walker of the previous STATUS and for runs two STATUS PDUs old
  assign ack_hold = cmd_type == CMD_ACK && (walker_busy || older_in_flight || (d1_valid && d1_type == CMD_ACK));
  assign d1_free = !d1_valid || d1_advance;
  assign cmd_ready = d1_free && !ack_hold;
  assign d1_load = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (d1_free) begin
      d1_valid <= d1_load;
    end
  end

  // the registers of cycle 0b change only when a command enters, so they have a clock gate
  logic d1_clk;

  clock_gate u_d1_clock_gate (
    .clk         (clk),
    .enable      (d1_load),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_type <= cmd_type;
    d1_sn <= cmd_sn;
    d1_off <= (cmd_sn - base_select) & sn_mask;
    d1_last_off <= (cmd_sn + {10'd0, range_step} - base_select) & sn_mask;
    d1_last_sn <= cmd_last_sn;
    d1_same_last <= cmd_sn == last_source;
    d1_base <= base_select;
    d1_segment <= cmd_data[26];
    d1_multi <= cmd_range > 8'd1;
    d1_so_start <= cmd_data[42:27];
    d1_so_end <= cmd_data[58:43];
    d1_error <= cmd_data[0];
  end

  // cycle 0b: window check and clipping

  logic signed [11:0] nack_pos;
  logic signed [11:0] nack_last;
  logic signed [11:0] ack_bound;
  logic        d1_nack;
  logic        d1_ack;
  logic        d1_end;
  logic        nack_drop;
  logic        end_cut;
  logic        named_cut;
  logic        last_named;
  logic        segment_repeat;
  logic        named_clip;
  logic        pos_back;
  logic        nack_keep;
  logic        d1_process;
  logic        ack_good;
  logic [10:0] keep_first;
  logic [10:0] keep_last;
  logic [10:0] limit_pos;
  logic [17:0] run_sn;
  run_t        nack_run;
  run_t        poll_run;
  logic        poll_request;
  logic        dec_push;
  run_t        dec_run;
  logic        status_end;

  assign nack_pos = window_position(d1_off, sn_long);
  assign nack_last = window_position(d1_last_off, sn_long);
  assign ack_bound = {1'b0, ack_off};

  assign d1_nack = d1_valid && d1_type == CMD_NACK && status_state == STATUS_OPEN;
  assign d1_ack = d1_valid && d1_type == CMD_ACK;
  assign d1_end = d1_valid && d1_type == CMD_END;

  // SNs below named_end are below the window or named by earlier NACKs of this STATUS
  assign end_cut = nack_last > ack_last;
  assign named_cut = nack_pos < $signed({1'b0, named_end});
  assign last_named = nack_last < $signed({1'b0, named_end});

  // A segment NACK of the SN that ended the previous NACK keeps that SN only while it is the highest SN
  // named so far. The walker waits at that SN alone, and a lower one may already have been passed.
  assign segment_repeat = d1_segment && prev_valid && d1_same_last && prev_top && !nack_pos[11];
  assign named_clip = named_cut && !segment_repeat;

  assign nack_drop = nack_last[11] || nack_pos >= ack_bound || (!segment_repeat && (named_full || last_named));
  assign nack_keep = d1_nack && !nack_drop;
  assign keep_first = named_clip ? named_end : nack_pos[10:0];
  assign keep_last = end_cut ? ack_last[10:0] : nack_last[10:0];
  assign run_sn = named_clip ? named_sn : d1_sn;
  assign pos_back = prev_valid && nack_pos < prev_pos;

  // any NACK waits while a run or range slot is short, to keep the clipping out of the ready path
  assign d1_advance = !(d1_valid && d1_type == CMD_NACK && (queue_full || range_full));
  assign d1_process = d1_valid && d1_advance;

  assign ack_good = d1_off[17:11] == 7'd0 && d1_off[10:0] <= ack_limit;

  always_comb begin
    if (!prev_valid || prev_pos[11]) begin
      limit_pos = 11'd0;
    end else if (prev_pos >= ack_bound) begin
      limit_pos = ack_off;
    end else begin
      limit_pos = prev_pos[10:0];
    end
  end

  always_comb begin
    nack_run.poll = 1'b0;
    nack_run.epoch = epoch;
    nack_run.sn = run_sn;
    nack_run.pos = keep_first;
    nack_run.last = keep_last;
    nack_run.head = !named_clip;
    nack_run.tail = !end_cut;
    nack_run.segment = d1_segment;
    nack_run.multi = d1_multi;
    nack_run.repeat_sn = segment_repeat;
    nack_run.so_start = d1_so_start;
    nack_run.so_end = d1_so_end;
  end

  always_comb begin
    poll_run.poll = 1'b1;
    poll_run.epoch = epoch;
    poll_run.sn = (tx_next - 18'd1) & sn_mask;
    poll_run.pos = 11'd0;
    poll_run.last = 11'd0;
    poll_run.head = 1'b0;
    poll_run.tail = 1'b0;
    poll_run.segment = 1'b0;
    poll_run.multi = 1'b0;
    poll_run.repeat_sn = 1'b0;
    poll_run.so_start = 16'd0;
    poll_run.so_end = 16'd0;
  end

  // poll retransmission
  //
  // The walker stops from the cycle after the claim, and the injection waits until no release is
  // still on its way into TX_Next_Ack. Otherwise the walker could release TX_Next - 1 in the cycle
  // of the injection or the one before, and the poll would retransmit a released handle.
  logic poll_claim;
  logic poll_wait;
  logic poll_cancel;

  // an expiry is claimed in its own cycle, so the retransmission restarts the timer as early as before
  assign poll_claim = (poll_request || poll_expired) && !poll_busy && occupancy != 11'd0;
  assign poll_cancel = poll_wait && occupancy == 11'd0;

  // the poll retransmission takes a free decode slot ahead of the next command
  assign poll_inject = poll_wait && walker_advance == 2'd0 && occupancy != 11'd0 && !(d1_process && nack_keep) &&
                       !queue_full;
  assign dec_push = (d1_process && nack_keep) || poll_inject;
  assign dec_run = poll_inject ? poll_run : nack_run;

  assign walk_start = d1_process && d1_ack && ack_good;
  assign walk_end = d1_off[10:0];
  assign walk_base = d1_base[9:0];
  assign walk_top = occupancy;
  // A kept NACK whose last SN lies below named_end (a segment repeat of one SN) adds no range. An
  // earlier range of this STATUS ends at its SN, and the walker pops that range only once its position
  // has passed it, so such a range would reach the head of the queue behind the walker and be dropped
  // there. While the STATUS is open the walker waits at named_end - 1, so a range for every repeat of
  // that SN would fill the queue and hold the next NACK, whose STATUS the walker waits for.
  assign range_push = d1_process && nack_keep && !last_named;
  assign range_first = keep_first;
  assign range_last = keep_last;
  assign status_end = d1_process && d1_end && status_state == STATUS_OPEN;
  assign status_epoch = epoch;
  assign end_limit_valid = status_end && d1_error;
  assign end_limit = limit_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= STATUS_IDLE;
      prev_valid <= 1'b0;
      epoch <= 1'b0;
    end else if (d1_process) begin
      if (d1_ack) begin
        status_state <= ack_good ? STATUS_OPEN : STATUS_DISCARD;
        prev_valid <= 1'b0;
        epoch <= epoch ^ ack_good;
      end else if (d1_end) begin
        status_state <= STATUS_IDLE;
      end else if (d1_nack) begin
        prev_valid <= 1'b1;
      end
    end
  end

  // the base and its offsets change only when a walk starts, the last NACK's SN only on a NACK
  logic base_clk;
  logic prev_clk;

  clock_gate u_base_clock_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  clock_gate u_prev_clock_gate (
    .clk         (clk),
    .enable      (d1_process && d1_nack),
    .test_enable (test_enable),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= d1_base;
    ack_off <= d1_off[10:0];
    ack_last <= $signed({1'b0, d1_off[10:0]}) - 12'sd1;
    frame_delta <= 11'((d1_base - base) & sn_mask);
  end

  always_ff @(posedge prev_clk) begin
    prev_last_sn <= d1_last_sn;
    prev_top <= (nack_keep && !last_named) ? !end_cut : nack_last == $signed({1'b0, named_end}) - 12'sd1;
  end

  always_ff @(posedge clk) begin
    if (d1_process && d1_nack && !pos_back) begin
      prev_pos <= nack_pos;
    end
  end

  logic named_clk;

  clock_gate u_named_clock_gate (
    .clk         (clk),
    .enable      (walk_start || (d1_process && nack_keep && !last_named)),
    .test_enable (test_enable),
    .gated_clk   (named_clk)
  );

  always_ff @(posedge named_clk) begin
    if (walk_start) begin
      named_end <= 11'd0;
      named_sn <= d1_base;
      named_full <= d1_off[10:0] == 11'd0;
    end else begin
      named_end <= keep_last + 11'd1;
      named_sn <= (d1_last_sn + 18'd1) & sn_mask;
      named_full <= !(nack_last < ack_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_request <= 1'b0;
    end else if (poll_expired && (poll_request || !poll_claim)) begin
      poll_request <= 1'b1;
    end else if (poll_claim || occupancy == 11'd0) begin
      poll_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_wait <= 1'b0;
    end else if (poll_claim) begin
      poll_wait <= 1'b1;
    end else if (poll_inject || poll_cancel) begin
      poll_wait <= 1'b0;
    end
  end

  // run queue and expander

  logic        exp_last;
  logic        exp_enter;
  logic        exp_take;
  logic        run_pop;
  logic        run_shift_in;
  logic [2:0]  exp_bank;
  logic        spacing;
  logic        last_read;
  logic [2:0]  last_bank;
  logic        bank_wait;
  logic [17:0] exp_sn_next;

  // Back to back reads of one bank leave its write-backs to the write buffer. Once the buffer runs
  // low, a read waits a cycle after one to the same bank, so each write-back drains in the gap.
  assign bank_wait = spacing && last_read && exp_bank == last_bank;

  assign queue_full = run_count == 2'd2;
  assign exp_last = exp_run.pos == exp_run.last;
  assign exp_enter = exp_valid && store_ok && queue_ok && !bank_wait;
  assign exp_take = !exp_valid || (exp_enter && exp_last);
  assign run_pop = exp_take && run_count != 2'd0;
  assign run_shift_in = dec_push && !(exp_take && run_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      run_count <= 2'd0;
    end else begin
      if (exp_take) begin
        exp_valid <= run_count != 2'd0 || dec_push;
      end
      run_count <= run_count - {1'b0, run_pop} + {1'b0, run_shift_in};
    end
  end

  assign exp_sn_next = (exp_run.sn + 18'd1) & sn_mask;

  always_ff @(posedge clk) begin
    if (exp_take) begin
      exp_run <= (run_count != 2'd0) ? run0 : dec_run;
      exp_bank <= (run_count != 2'd0) ? bank_of(run0.sn[8:0]) : bank_of(dec_run.sn[8:0]);
    end else if (exp_enter) begin
      exp_run.sn <= exp_sn_next;
      exp_bank <= bank_of(exp_sn_next[8:0]);
      exp_run.pos <= exp_run.pos + 11'd1;
      exp_run.head <= 1'b0;
    end
  end

  // the two queued runs change only on a pop or a push, so each has a clock gate
  logic run0_clk;
  logic run1_clk;

  clock_gate u_run0_clock_gate (
    .clk         (clk),
    .enable      (run_pop || (run_shift_in && run_count == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (run0_clk)
  );

  clock_gate u_run1_clock_gate (
    .clk         (clk),
    .enable      (run_shift_in && (run_count == 2'd2 || (run_count == 2'd1 && !run_pop))),
    .test_enable (test_enable),
    .gated_clk   (run1_clk)
  );

  always_ff @(posedge run0_clk) begin
    run0 <= (run_pop && run_count == 2'd2) ? run1 : dec_run;
  end

  always_ff @(posedge run1_clk) begin
    run1 <= dec_run;
  end

  // lowest position still to be handled by runs of the previous STATUS, in the current frame
  logic        older_exp;
  logic        older_run0;
  logic        older_run1;
  logic [10:0] older_min;

  assign older_exp = exp_valid && exp_run.epoch != epoch && !exp_run.poll;
  assign older_run0 = run_count != 2'd0 && run0.epoch != epoch && !run0.poll;
  assign older_run1 = run_count == 2'd2 && run1.epoch != epoch && !run1.poll;
  assign older_in_flight = older_exp || older_run0 || older_run1;

  always_comb begin
    older_min = 11'h7ff;
    if (older_run1) begin
      older_min = run1.pos;
    end
    if (older_run0 && run0.pos < older_min) begin
      older_min = run0.pos;
    end
    if (older_exp && exp_run.pos < older_min) begin
      older_min = exp_run.pos;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_front <= 12'h7ff;
    end else if (older_in_flight) begin
      older_front <= {1'b0, older_min} - {1'b0, frame_delta};
    end else begin
      older_front <= 12'h7ff;
    end
  end

  // cycle 1: byte range, scrub slot, credits, bank request

  logic        seg_single;
  logic        seg_head;
  logic        seg_tail;
  logic [15:0] byte_start;
  logic [15:0] byte_end;
  logic        byte_segment;
  logic        scrub_enter;
  logic [9:0]  scrub_index;
  logic [9:0]  scrub_off;
  logic        scrub_bank_free;
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [9:0]  s1_index;

  assign seg_single = exp_run.segment && !exp_run.multi;
  assign seg_head = exp_run.segment && exp_run.multi && exp_run.head;
  assign seg_tail = exp_run.segment && exp_run.multi && exp_run.tail && exp_last;
  assign byte_start = (seg_single || seg_head) ? exp_run.so_start : 16'd0;
  assign byte_end = (seg_single || seg_tail) ? exp_run.so_end : 16'hffff;
  assign byte_segment = byte_start != 16'd0 || byte_end != 16'hffff;

  assign scrub_bank_free = !(walker_read_a && walker_read_a_bank == bank_of(scrub_index[8:0])) &&
                           !(walker_read_b && walker_read_b_bank == bank_of(scrub_index[8:0]));
  assign scrub_enter = !exp_valid && occupancy != 11'd0 && store_credits >= SPACING_CREDITS && scrub_bank_free && !walker_scrub_hold;

  // the scrub enters only with the expander empty, so the index follows exp_valid
  assign s1_valid = exp_enter || scrub_enter;
  assign s1_kind = !exp_enter ? OP_SCRUB : (exp_run.poll ? OP_POLL : OP_NACK);
  assign s1_index = exp_valid ? exp_run.sn[9:0] : scrub_index;

  // bank of the last read, which the walker keeps off while reads are spaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 1'b0;
      last_read <= 1'b0;
    end else begin
      spacing <= store_credits < SPACING_CREDITS;
      last_read <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_bank <= exp_valid ? exp_bank : bank_of(scrub_index[8:0]);
  end

  assign hot_valid = spacing && last_read;
  assign hot_bank = last_bank;

  assign nack_read = s1_valid;
  assign nack_index = s1_index;
  assign hole_lookup = exp_enter && !exp_run.poll && byte_segment;
  assign hole_index = exp_run.sn[9:0];
  assign hole_start = byte_start;
  assign hole_end = byte_end;

  // cycle 2: entry read and forward inside the store

  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [17:0] s2_sn;
  logic [9:0]  s2_index;
  logic [15:0] s2_start;
  logic [15:0] s2_end;
  logic        s2_segment;
  logic        s2_last;
  logic        s2_repeat;
  logic        s2_epoch;
  logic [10:0] s2_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_sn <= exp_run.sn;
    s2_index <= s1_index;
    s2_start <= byte_start;
    s2_end <= byte_end;
    s2_segment <= byte_segment;
    s2_last <= exp_last && !exp_run.poll;
    s2_repeat <= exp_run.repeat_sn && exp_run.head;
    s2_epoch <= exp_run.epoch;
    s2_pos <= exp_run.pos;
  end

  // cycle 3: state, count and descriptor

  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [17:0] s3_sn;
  logic [9:0]  s3_index;
  logic [15:0] s3_start;
  logic [15:0] s3_end;
  logic        s3_segment;
  logic        s3_last;
  logic        s3_repeat;
  logic [63:0] s3_entry;
  logic        s3_forward;
  logic        s3_epoch;
  logic [10:0] s3_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // the write-back of the operation one ahead reaches the store one cycle too late for the read
  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_sn <= s2_sn;
    s3_index <= s2_index;
    s3_start <= s2_start;
    s3_end <= s2_end;
    s3_segment <= s2_segment;
    s3_last <= s2_last;
    s3_repeat <= s2_repeat;
    s3_epoch <= s2_epoch;
    s3_pos <= s2_pos;
    s3_entry <= nack_entry;
    s3_forward <= s2_valid && s3_valid && s2_index == s3_index;
  end

  logic [63:0] entry;
  logic [19:0] entry_handle;
  logic [13:0] entry_length;
  logic [5:0]  entry_count;
  logic [1:0]  entry_state;
  logic [13:0] entry_number;
  logic        entry_pending;
  logic        is_nack;
  logic        is_poll;
  logic        is_scrub;
  logic        acked;
  logic        range_bad;
  logic        segment_ok;
  logic        fresh;
  logic        count_raise;
  logic        hole_need;
  logic        segment_descriptor;
  logic        word_out;
  logic        scrub_write;
  logic [1:0]  mark_state;
  logic        named;
  logic        mark_write;
  logic [5:0]  next_count;
  logic [13:0] scrub_number;
  logic [13:0] new_number;
  logic [1:0]  new_state;
  logic [5:0]  new_count;

  assign entry = (s3_forward && post_valid) ? post_data : s3_entry;
  assign entry_handle = entry[19:0];
  assign entry_length = entry[33:20];
  assign entry_count = entry[39:34];
  assign entry_state = entry[41:40];
  assign entry_number = entry[55:42];

  pending_check u_pending (
    .number      (entry_number),
    .done_count  (done_count),
    .write_count (write_count),
    .count_wrap  (count_wrap),
    .pending     (entry_pending)
  );

  assign is_nack = s3_valid && s3_kind == OP_NACK;
  assign is_poll = s3_valid && s3_kind == OP_POLL;
  assign is_scrub = s3_valid && s3_kind == OP_SCRUB;
  assign acked = entry_state == STATE_ACKED;

  assign range_bad = s3_segment && (s3_start > s3_end ||
                                    s3_start >= {2'd0, entry_length} ||
                                    (s3_end != 16'hffff && s3_end >= {2'd0, entry_length}));
  assign segment_ok = s3_segment && !range_bad;

  // a full hole table turns the range whole, which a pending SN then skips
  assign fresh = (is_nack || is_poll) && !acked && !entry_pending;
  assign count_raise = fresh && !s3_repeat;
  assign hole_need = is_nack && !acked && segment_ok && (!entry_pending || !hole_covered);
  assign segment_descriptor = hole_need && hole_reserved;
  assign word_out = fresh || segment_descriptor;

  assign next_count = (entry_count == 6'd63) ? 6'd63 : entry_count + 6'd1;
  assign scrub_number = done_count - 14'd1;
  assign scrub_write = is_scrub && !entry_pending && entry_number != scrub_number;

  // every SN that a NACK names keeps the mark of its STATUS, a pending one included
  assign mark_state = {s3_epoch, 1'b1};
  assign named = is_nack && !acked;
  assign mark_write = named && entry_state != mark_state;

  assign new_number = is_scrub ? scrub_number : (word_out ? write_count : entry_number);
  assign new_state = named ? mark_state : entry_state;
  assign new_count = count_raise ? next_count : entry_count;

  // with the queue empty the descriptor goes straight to the port register
  assign direct_valid = word_out;
  assign direct_descriptor = {segment_descriptor, is_poll,
                              segment_descriptor ? s3_end : 16'hffff,
                              segment_descriptor ? s3_start : 16'd0,
                              entry_handle, s3_sn};

  assign hole_commit = segment_descriptor;
  assign hole_number = write_count;

  // cycle 4: posted write-back and queue word

  logic        p4_valid;
  logic [1:0]  p4_kind;
  logic        p4_last;
  logic        p4_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      post_valid <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      p4_valid <= s3_valid;
      post_valid <= word_out || scrub_write || mark_write;
      queue_write <= word_out && !direct_ok;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind <= s3_kind;
    p4_last <= s3_last;
    p4_word <= word_out;
    post_index <= s3_index;
    // bits 63:56 are reserved and written as zero: the SN is rebuilt from TX_Next_Ack and the index
    post_data <= {8'd0, new_number, new_state, new_count, entry_length, entry_handle};
    queue_word[9:0] <= s3_index;
    queue_word[29:10] <= entry_handle;
    queue_word[45:30] <= segment_descriptor ? s3_start : 16'd0;
    queue_word[61:46] <= segment_descriptor ? s3_end : 16'hffff;
    queue_word[62] <= is_poll;
    queue_word[63] <= 1'b0;
    queue_sn <= s3_sn;
  end

  assign stage2_valid = s2_valid;
  assign stage2_index = s2_index;
  assign stage3_valid = s3_valid;
  assign stage3_index = s3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_busy <= 1'b0;
    end else if (poll_claim) begin
      poll_busy <= 1'b1;
    end else if (poll_cancel || (p4_valid && p4_kind == OP_POLL)) begin
      poll_busy <= 1'b0;
    end
  end

  // lowest position of this STATUS that a NACK in flight has still to mark, or that a later NACK
  // can still name
  //
  // Runs leave in order and their positions never fall, so the oldest run of this STATUS gives the
  // front. A run in cycle 3 posts in the next cycle and reaches the walker's buffer one cycle later.
  logic        own_s3;
  logic        own_s2;
  logic        own_exp;
  logic        own_run0;
  logic        own_run1;

  assign own_s3 = s3_valid && s3_kind == OP_NACK && s3_epoch == epoch;
  assign own_s2 = s2_valid && s2_kind == OP_NACK && s2_epoch == epoch;
  assign own_exp = exp_valid && exp_run.epoch == epoch && !exp_run.poll;
  assign own_run0 = run_count != 2'd0 && run0.epoch == epoch && !run0.poll;
  assign own_run1 = run_count == 2'd2 && run1.epoch == epoch && !run1.poll;

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      posted_front <= 11'd0;
    end else if (own_s3) begin
      posted_front <= s3_pos;
    end else if (own_s2) begin
      posted_front <= s2_pos;
    end else if (own_exp) begin
      posted_front <= exp_run.pos;
    end else if (own_run0) begin
      posted_front <= run0.pos;
    end else if (own_run1) begin
      posted_front <= run1.pos;
    end else if (status_state != STATUS_OPEN) begin
      posted_front <= 11'h7ff;
    end else if (named_end != 11'd0) begin
      // a segment NACK may still repeat the last SN that the previous NACK named
      posted_front <= named_end - 11'd1;
    end else begin
      posted_front <= named_end;
    end
  end

  // descriptor numbers

  logic [13:0] done_next;
  logic [13:0] write_next;

  assign done_next = done_count + {13'd0, retx_done};
  assign write_next = write_count + {13'd0, word_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 14'd0;
      write_count <= 14'd0;
      count_wrap <= 1'b0;
    end else begin
      done_count <= done_next;
      write_count <= write_next;
      count_wrap <= write_next < done_next;
    end
  end

  // new PDUs

  logic        p_valid;
  logic [52:0] p_data;
  logic        p_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= pdu_valid && pdu_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pdu_ready) begin
      p_data <= pdu_data;
    end
  end

  assign pdu_sn = p_data[17:0];
  assign pdu_length = p_data[51:38];
  assign pdu_poll_bit = p_data[52];
  assign p_take = p_valid && pdu_sn == tx_next && pdu_length != 14'd0;
  assign pdu_taken = p_take;

  assign pdu_write = p_take;
  assign pdu_write_index = tx_next[9:0];
  // bits 63:56 are reserved and written as zero, as the walker writes them
  assign pdu_write_data = {8'd0, scrub_number, STATE_SENT, 6'd0, pdu_length, p_data[37:18]};

  // window edges

  logic [10:0] occupancy_next;

  assign occupancy_next = occupancy + {10'd0, p_take} - {9'd0, walker_advance};

  // an ACK_SN is checked against the notifications taken before the ACK reached the input, because
  // it can wait in cycle 0 for the walker while later notifications arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_waiting <= 1'b0;
      ack_limit <= 11'd0;
    end else begin
      if (ack_accept) begin
        ack_waiting <= 1'b1;
      end else if (d1_process && d1_ack) begin
        ack_waiting <= 1'b0;
      end
      if (!ack_waiting || (d1_process && d1_ack)) begin
        ack_limit <= occupancy_next;
      end else begin
        ack_limit <= ack_limit - {9'd0, walker_advance};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_next_ack <= 18'd0;
      tx_next <= 18'd0;
      occupancy <= 11'd0;
      pdu_full <= 1'b0;
    end else begin
      tx_next_ack <= (tx_next_ack + {16'd0, walker_advance}) & sn_mask;
      if (p_take) begin
        tx_next <= (tx_next + 18'd1) & sn_mask;
      end
      occupancy <= occupancy_next;
      pdu_full <= occupancy_next > 11'd1008;
    end
  end

  // scrub of descriptor numbers
  //
  // Entries that no NACK touches keep their old number, which would read as pending again once the
  // counts wrap. The scrub rewrites the number of every entry that is not pending to done count - 1
  // in otherwise idle update slots. A full pass must finish within 16,384 - 128 descriptors, so an
  // entry can never alias into the window of pending numbers.

  logic [9:0]  scrub_off_after;
  logic [10:0] scrub_limit;

  assign scrub_off_after = scrub_off + {9'd0, scrub_enter};
  assign scrub_limit = occupancy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_off <= 10'd0;
      scrub_index <= 10'd0;
    end else if (scrub_off_after < {8'd0, walker_advance} || {1'b0, scrub_off_after} >= scrub_limit) begin
      scrub_off <= 10'd0;
      scrub_index <= tx_next_ack[9:0] + {8'd0, walker_advance};
    end else begin
      scrub_off <= scrub_off_after - {8'd0, walker_advance};
      scrub_index <= scrub_index + {9'd0, scrub_enter};
    end
  end

  // credits
  //
  // Every SN takes a queue word and a write-buffer entry before cycle 1, so nothing after cycle 1
  // stalls. The last two write-buffer credits are kept for new PDUs.

  logic        pdu_credit_ok;
  logic [1:0]  tokens;
  logic        token_take;
  logic [1:0]  token_drop;
  logic        op_store_return;
  logic        op_queue_return;
  logic [4:0]  store_taken;
  logic [4:0]  store_back;

  assign store_ok = store_credits >= 5'd3;
  assign queue_ok = queue_credits != 8'd0;
  assign pdu_credit_ok = store_credits >= 5'd5;

  // two tokens let a blocked walker post one acknowledged write every cycle
  assign token_take = walker_busy && !tokens[1] && store_credits >= 5'd4;
  assign token_drop = walker_busy ? 2'd0 : tokens;

  assign op_store_return = p4_valid && !post_valid;
  assign op_queue_return = p4_valid && p4_kind != OP_SCRUB && !p4_word;

  assign store_taken = {4'd0, s1_valid} + {4'd0, p_take} + {4'd0, token_take};
  assign store_back = {2'd0, store_returned} + {4'd0, op_store_return} + {3'd0, token_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_credits <= 5'(STORE_ENTRIES);
      queue_credits <= 8'd128;
      tokens <= 2'd0;
      walker_token <= 1'b0;
      pdu_ready <= 1'b0;
    end else begin
      store_credits <= store_credits - store_taken + store_back;
      queue_credits <= queue_credits - {7'd0, exp_enter} + {7'd0, op_queue_return} + {7'd0, queue_sent};
      tokens <= walker_busy ? tokens - {1'b0, walker_write} + {1'b0, token_take} : 2'd0;
      walker_token <= walker_busy && (tokens[1] || (tokens[0] && !walker_write) || token_take);
      pdu_ready <= pdu_credit_ok && occupancy <= 11'd1021;
    end
  end

  // poll timer and counter events

  // the last good ACK_SN, from the cycle in which its STATUS leaves the wait for the previous one;
  // the poll timer compares it with POLL_SN in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sn <= 18'd0;
    end else if (walk_start) begin
      ack_sn <= d1_sn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_restart <= 1'b0;
      event_status_discarded <= 1'b0;
      event_nack_dropped <= 1'b0;
      event_segment_whole <= 1'b0;
      event_nack_stale <= 1'b0;
      event_status_error <= 1'b0;
      event_hole_full <= 1'b0;
      event_pdu_dropped <= 1'b0;
      event_max_retx <= 1'b0;
      event_nack_clipped <= 1'b0;
    end else begin
      poll_restart <= is_poll && fresh;
      event_status_discarded <= d1_process && d1_ack && !ack_good;
      event_nack_dropped <= d1_process && d1_nack && nack_drop;
      event_segment_whole <= is_nack && !acked && range_bad;
      event_nack_stale <= is_nack && acked;
      event_status_error <= end_limit_valid;
      event_hole_full <= hole_need && !hole_reserved;
      event_pdu_dropped <= p_valid && !p_take;
      event_max_retx <= count_raise && new_count == max_retx && entry_count != 6'd63;
      event_nack_clipped <= d1_process && nack_keep && (end_cut || named_clip);
    end
  end

endmodule
