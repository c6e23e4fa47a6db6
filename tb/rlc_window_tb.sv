`timescale 1ns / 1ps

module rlc_window_tb;

  import rlc_model_pkg::*;

  localparam longint CYCLE_LIMIT = 120000;
  localparam int ERROR_LIMIT = 20;
  localparam int LATENCY_LIMIT = 7;
  localparam int RESET_RECOVERY = 16;
  localparam int POLL_CANCEL_FIRST = -8;
  localparam int POLL_CANCEL_LAST = 16;
  localparam int POLL_RACE_FIRST = -8;
  localparam int POLL_RACE_LAST = 12;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [63:0] nack_data = '0;
  logic        nack_valid = 0;
  logic        nack_ready;
  logic [95:0] pdu_data = '0;
  logic        pdu_valid = 0;
  logic        pdu_ready;
  logic        pdu_full;
  logic        pdu_poll;
  logic [95:0] retx_data;
  logic        retx_valid;
  logic        retx_ready = 0;
  logic        retx_done = 0;
  logic [31:0] rel_data;
  logic        rel_valid;
  logic        rel_ready = 0;
  logic        cfg_valid = 0;
  logic        cfg_write = 0;
  logic [5:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [15:0] cfg_rdata;
  logic        cfg_rvalid;
  logic        tick = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rlc_window dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .nack_data  (nack_data),
    .nack_valid (nack_valid),
    .nack_ready (nack_ready),
    .pdu_data   (pdu_data),
    .pdu_valid  (pdu_valid),
    .pdu_ready  (pdu_ready),
    .pdu_full   (pdu_full),
    .pdu_poll   (pdu_poll),
    .retx_data  (retx_data),
    .retx_valid (retx_valid),
    .retx_ready (retx_ready),
    .retx_done  (retx_done),
    .rel_data   (rel_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_rvalid (cfg_rvalid),
    .tick       (tick),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  real         period_ns = 1.25;
  string       test_name = "workload";
  int unsigned seed = 1;

  rlc_window_model model;
  rlc_random       random;

  typedef struct {
    bit          write;
    int unsigned address;
    logic [15:0] data;
    bit          check;
  } access_t;

  typedef struct {
    longint      due;
    int unsigned address;
    logic [15:0] expected;
    bit          check;
    bit          optional;
  } response_t;

  typedef struct {
    longint      due;
    int unsigned handle;
  } pulse_t;

  // bench state
  longint      cycle = 0;
  int          errors = 0;
  string       summary = "";
  bit          verbose = 0;
  logic [15:0] read_data = '0;
  longint      reads_answered = 0;

  logic [63:0] commands[$];
  logic [95:0] pdus[$];
  access_t     accesses[$];
  response_t   responses[$];
  pulse_t      pulses[$];
  longint      pulse_times[$];
  int          owed[int unsigned];
  bit          released[int unsigned];

  bit          fire_nack = 0;
  bit          fire_pdu = 0;
  bit          fire_retx = 0;
  bit          fire_rel = 0;
  bit          fire_done = 0;
  bit          fire_tick = 0;
  bit          fire_cfg = 0;
  logic [95:0] seen_retx_data = '0;
  logic [31:0] seen_rel_data = '0;
  bit          seen_retx_valid = 0;
  bit          seen_rel_valid = 0;
  int unsigned done_handle = 0;
  bit          cfg_check_pending = 0;
  bit          last_retx_valid = 0;
  logic [95:0] last_retx_data = '0;
  bit          last_rel_valid = 0;
  logic [31:0] last_rel_data = '0;
  longint      generated = 0;
  int          stride_list[2] = '{8, 64};

  // loop bounds kept in variables so that the register loops are not unrolled at every call
  int          register_last = REG_COUNTER_LAST;
  int          address_space = 64;
  int          register_busy_first = REG_TX_NEXT_ACK_LOW;
  int          register_busy_last = REG_STATUS;

  // stimulus controls, set by the tests
  int          retx_ready_percent = 100;
  int          retx_ready_period = 0;
  int          rel_ready_percent = 100;
  int          done_delay_low = 1;
  int          done_delay_high = 4;
  bit          pulse_hold = 0;
  bit          command_pause = 0;
  bit          pdu_pause = 0;
  bit          respect_full = 1;
  bit          ack_wait_good = 0;
  bit          gate_enable = 0;
  int          gate_hold_percent = 50;
  int          tick_period = 0;
  bit          tick_request = 0;
  bit          either_next = 0;
  bit          poll_either = 0;
  bit          poll_came = 0;
  bit          poll_newer = 0;
  longint      poll_cycle = 0;
  int          model_done_ahead = 0;
  bit          reset_active = 1;
  longint      reset_fall = -100;
  longint      reset_rise = -100;

  // bookkeeping
  longint      busy_until = 0;
  longint      last_command_cycle = -100;
  longint      last_pdu_cycle = -100;
  longint      last_pulse_cycle = -100;
  longint      last_output_cycle = 0;
  longint      last_end_cycle = -100;
  longint      retx_total = 0;
  longint      release_total = 0;
  longint      command_total = 0;
  longint      pdu_total = 0;
  longint      pdu_refused = 0;
  longint      optional_total = 0;
  longint      optional_skipped = 0;
  longint      retx_stuck = 0;
  longint      release_stuck = 0;
  bit          nack_ready_fell = 0;
  bit          full_history[4] = '{0, 0, 0, 0};
  bit          poll_history[6] = '{0, 0, 0, 0, 0, 0};
  bit          full_checked = 0;
  longint      full_checks = 0;
  int unsigned next_handle = 1;
  int unsigned next_length = 0;

  // latency probe
  bit          latency_armed = 0;
  bit          latency_started = 0;
  longint      latency_start = 0;
  longint      latency_measured = -1;

  // sensitive command gate
  int          gate_choice = -1;
  int          hold_stage = 0;
  longint      hold_written = 0;
  longint      hold_accept = 0;
  longint      hold_drained = -1;
  int          hold_sns = 0;

  // tick protocol for the bench's own timer base
  int          tick_stage = 0;
  longint      next_tick = 0;
  longint      tick_after = 0;
  bit          tick_expiry = 0;

  // a tick at a cycle that the test chooses, outside the protocol above
  longint      tick_cycle = -1;
  bit          tick_direct = 0;

  // a chosen tick whose expiry is decided by pdu_poll rising, for an ACK that races it
  bit          tick_watch = 0;
  longint      expiry_watch_until = -1;
  bit          expiry_seen = 0;

  // STATUS read in every free access slot, bit 0 kept with the cycle that it reflects
  bit          status_watch = 0;
  longint      status_cycles[$];
  bit          status_running[$];

  // poll race rounds
  int unsigned race_sn = 0;
  int unsigned race_handle = 0;
  longint      race_release_cycle = -1;
  longint      race_tick = -1;
  longint      race_ack_cycle = -1;
  bit          race_dropped = 0;
  int          race_run_on = 0;

  // reporting

  bit          finished = 0;

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("RUN %s seed %0d: %0d cycles, %0d commands, %0d notifications, %0d descriptors, %0d releases, %0d errors%s",
             test_name, seed, cycle, command_total, pdu_total, retx_total, release_total, errors, summary);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void expect_value(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endfunction

  // helpers on the model

  function automatic int certain_done();
    int recent;
    recent = 0;
    foreach (pulse_times[index]) begin
      if (pulse_times[index] > cycle - 3) begin
        recent++;
      end
    end
    return int'(model.done) - recent;
  endfunction

  // an SN that a STATUS acknowledged stays in the window at the ports until its release word leaves
  function automatic bit unreleased(int unsigned sn);
    if (model.in_window(sn) && model.state_of(sn) != SN_ACKED) begin
      return 1;
    end
    foreach (model.expected_release[index]) begin
      if (model.expected_release[index].sn == sn) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A tick given at a chosen cycle may expire the timer while the walker releases TX_Next - 1, and
  // the poll takes the SN as it stands when it enters the pipeline. The model therefore queues the
  // poll descriptor as optional while the SN has not been released at the ports, pending or not. The
  // timer stays stopped unless the descriptor comes.
  function automatic void tick_either();
    int unsigned sn;
    int unsigned index;
    if (!model.timer_running) begin
      return;
    end
    if (model.timer_left > 1) begin
      model.timer_left--;
      return;
    end
    model.count(POLL_EXPIRED);
    model.poll_wanted = 1;
    model.timer_running = 0;
    sn = model.wrap(longint'(model.tx_next) - 1);
    if (!unreleased(sn)) begin
      return;
    end
    if (model.optional_open) begin
      fail("poll expiry while another optional descriptor is open");
      return;
    end
    index = sn % WINDOW_SIZE;
    model.optional_sn = sn;
    model.optional_entry = model.entries[index];
    model.optional_counters = model.counters;
    model.optional_max_reached = model.max_reached;
    if (model.entries[index].count < COUNT_LIMIT) begin
      model.entries[index].count++;
      if (model.entries[index].count == model.max_retx) begin
        model.count(MAX_RETX_REACHED);
        model.max_reached = 1;
      end
    end
    model.queue_descriptor(sn, 0, END_OF_PDU, 1, 0);
    model.expected_retx[model.expected_retx.size() - 1].optional = 1;
    model.optional_open = 1;
    generated = model.written;
    poll_either = 1;
    poll_newer = 0;
    poll_cycle = cycle;
    optional_total++;
  endfunction

  function automatic int command_sns(logic [63:0] word);
    int first;
    int last;
    int keep_first;
    int keep_last;
    if (word[63:62] != COMMAND_NACK || !model.status_open || !model.status_good) begin
      return 1;
    end
    model.clip(word, first, last, keep_first, keep_last);
    return keep_last >= keep_first ? keep_last - keep_first + 1 : 1;
  endfunction

  // count the handles of descriptors that the model has just queued
  function automatic void sync_generated();
    int size;
    size = model.expected_retx.size();
    while (generated < model.written) begin
      int position;
      position = size - int'(model.written - generated);
      if (position >= 0) begin
        owed[model.expected_retx[position].handle] = owed.exists(model.expected_retx[position].handle) ?
          owed[model.expected_retx[position].handle] + 1 : 1;
      end
      generated++;
    end
  endfunction

  function automatic bit settled();
    return model.idle() && !nack_valid && !pdu_valid && cycle >= busy_until + 16 &&
           cycle - last_pdu_cycle >= 8 && pulses.size() == 0 && cycle - last_pulse_cycle >= 4 &&
           responses.size() == 0 && accesses.size() == 0 && !model.optional_open && !reset_active;
  endfunction

  // nothing moves but descriptors that a stalled receiver holds, so no retx_done can come
  function automatic bit stalled_quiet();
    return retx_ready_percent == 0 && retx_ready_period == 0 && pulses.size() == 0 && cycle - last_pulse_cycle >= 4 &&
           !nack_valid && !pdu_valid && cycle >= busy_until + 16 && cycle - last_pdu_cycle >= 8 && !model.status_open &&
           !reset_active;
  endfunction

  // quiet enough for a command whose outcome depends on retx_done timing
  function automatic bit quiet_for_hold();
    return model.expected_retx.size() == 0 && model.expected_release.size() == 0 && !nack_valid &&
           cycle >= busy_until + 16 && pulses.size() == 0 && cycle - last_pulse_cycle >= 4 &&
           !model.optional_open;
  endfunction

  // transfers at the last rising edge

  function automatic void accept_command(logic [63:0] word);
    int sns;
    sns = command_sns(word);
    if (verbose) begin
      note($sformatf("command %s, TX_Next_Ack %0d, TX_Next %0d, %0d released, %0d descriptors", command_text(word),
                     model.tx_next_ack, model.tx_next, release_total, retx_total));
    end
    if (either_next && word[63:62] == COMMAND_NACK) begin
      model.command_either(word);
      either_next = 0;
      if (model.optional_open) begin
        optional_total++;
      end
    end else begin
      model.command(word);
    end
    sync_generated();
    command_total++;
    last_command_cycle = cycle;
    if (word[63:62] == COMMAND_ACK) begin
      race_ack_cycle = cycle;
    end
    busy_until = (busy_until > cycle ? busy_until : cycle) + 2 * sns + 2;
    if (word[63:62] == COMMAND_END) begin
      last_end_cycle = cycle;
    end
    if (latency_armed && word[63:62] == COMMAND_NACK) begin
      latency_armed = 0;
      latency_started = 1;
      latency_start = cycle;
    end
    if (hold_stage == 2) begin
      hold_stage = 3;
      hold_written = model.written;
      hold_accept = cycle;
      hold_drained = -1;
      hold_sns = sns;
    end
  endfunction

  function automatic void accept_pdu(logic [95:0] word);
    bit taken;
    if (model.occupancy() >= WINDOW_SIZE) begin
      fail("notification accepted while the window holds 1024 SNs");
    end
    taken = model.notification(word);
    if (!taken) begin
      pdu_refused++;
    end else if (word[52] && poll_either) begin
      poll_newer = 1;
    end
    pdu_total++;
    last_pdu_cycle = cycle;
  endfunction

  function automatic void observe_retx(logic [95:0] word);
    bit matched;
    int delay;
    pulse_t pulse;
    if (verbose) begin
      note($sformatf("descriptor %s", descriptor_text(word)));
    end
    if (released.exists(word[37:18])) begin
      fail($sformatf("descriptor %s carries a released handle", descriptor_text(word)));
    end
    model.retx_sent();
    retx_total++;
    last_output_cycle = cycle;
    busy_until = busy_until > cycle + 8 ? busy_until : cycle + 8;
    matched = 0;
    while (!matched && model.expected_retx.size() > 0) begin
      descriptor_t head;
      logic [95:0] expected;
      head = model.expected_retx[0];
      expected = descriptor_word(head, 0);
      if (word == expected) begin
        void'(model.expected_retx.pop_front());
        if (head.optional) begin
          model.optional_taken();
          if (poll_either) begin
            take_poll(head);
          end
        end
        matched = 1;
      end else if (head.optional) begin
        void'(model.expected_retx.pop_front());
        skip_optional(head);
      end else begin
        fail($sformatf("descriptor %s, expected %s", descriptor_text(word), descriptor_text(expected)));
        void'(model.expected_retx.pop_front());
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("descriptor %s with none expected", descriptor_text(word)));
    end
    delay = random.between(done_delay_low, done_delay_high);
    pulse.due = cycle + delay;
    if (pulses.size() > 0 && pulses[pulses.size() - 1].due >= pulse.due) begin
      pulse.due = pulses[pulses.size() - 1].due + 1;
    end
    pulse.handle = word[37:18];
    pulses.push_back(pulse);
  endfunction

  function automatic void skip_optional(descriptor_t head);
    int unsigned state;
    state = model.state_of(head.sn);
    model.optional_skipped();
    generated--;
    optional_skipped++;
    if (poll_either) begin
      // the snapshot of a poll can predate the STATUS that acknowledged the SN
      model.entries[head.sn % WINDOW_SIZE].state = state;
      poll_either = 0;
    end else if (owed.exists(head.handle)) begin
      owed[head.handle] = owed[head.handle] - 1;
    end
  endfunction

  // The poll descriptor came, so the timer restarted, and the handle is owed from now on. It is not
  // owed before, since the release may come first and drop the poll.
  function automatic void take_poll(descriptor_t head);
    poll_either = 0;
    poll_came = 1;
    if (owed.exists(head.handle) && owed[head.handle] > 0) begin
      fail($sformatf("poll retransmission of SN %0d while a descriptor carrying its handle is pending", head.sn));
    end
    owed[head.handle] = owed.exists(head.handle) ? owed[head.handle] + 1 : 1;
    model.poll_restart(head.sn, poll_newer);
  endfunction

  function automatic void observe_release(logic [31:0] word);
    int unsigned handle;
    release_total++;
    model.release_sent();
    last_output_cycle = cycle;
    busy_until = busy_until > cycle + 8 ? busy_until : cycle + 8;
    handle = word[19:0];
    if (word[31:20] != 0) begin
      fail($sformatf("release word %h has reserved or bearer bits set", word));
    end
    if (released.exists(handle)) begin
      fail($sformatf("handle %0d released twice", handle));
    end
    released[handle] = 1;
    if (handle == race_handle) begin
      race_release_cycle = cycle;
    end
    if (model.expected_release.size() == 0) begin
      fail($sformatf("release of handle %0d with none expected", handle));
      return;
    end
    if (model.expected_release[0].handle != handle) begin
      fail($sformatf("release of handle %0d, expected handle %0d of SN %0d", handle,
                     model.expected_release[0].handle, model.expected_release[0].sn));
    end
    void'(model.expected_release.pop_front());
  endfunction

  function automatic void commit();
    if (fire_nack) begin
      accept_command(nack_data);
    end
    if (fire_pdu) begin
      accept_pdu(pdu_data);
    end
    if (fire_retx) begin
      observe_retx(seen_retx_data);
    end
    if (fire_rel) begin
      observe_release(seen_rel_data);
    end
    if (fire_done) begin
      if (model_done_ahead > 0) begin
        model_done_ahead--;
      end else begin
        model.retx_done();
      end
      if (model.done > model.written) begin
        fail("more retx_done pulses than descriptors");
      end
      pulse_times.push_back(cycle);
      last_pulse_cycle = cycle;
      if (owed.exists(done_handle)) begin
        owed[done_handle] = owed[done_handle] - 1;
      end
    end
    while (pulse_times.size() > 0 && pulse_times[0] < cycle - 8) begin
      void'(pulse_times.pop_front());
    end
    if (fire_tick) begin
      if (tick_direct && tick_watch) begin
        if (pdu_poll || model.poll_wanted) begin
          fail("watched tick while pdu_poll is already set");
        end
        expiry_watch_until = cycle + 6;
        expiry_seen = 0;
      end else if (tick_direct) begin
        tick_either();
      end else begin
        model.tick();
        sync_generated();
      end
      busy_until = (busy_until > cycle ? busy_until : cycle) + 16;
    end
    if (fire_cfg) begin
      if (cfg_write) begin
        model.write_register(cfg_addr, cfg_wdata);
      end else begin
        response_t response;
        // cfg_valid in cycle k answers in cycle k + 2, so one edge after the one that samples it
        response.due = cycle + 1;
        response.address = cfg_addr;
        response.expected = model.read_register(cfg_addr);
        response.check = cfg_check_pending;
        response.optional = cycle <= reset_rise + RESET_RECOVERY;
        responses.push_back(response);
      end
    end
  endfunction

  // checks on the outputs after the edge

  function automatic void check_outputs();
    bit in_reset;
    bit quiet_zone;
    in_reset = reset_active && cycle >= reset_fall + 1;
    quiet_zone = reset_active || cycle <= reset_rise + 1;

    if (in_reset) begin
      if (nack_ready || pdu_ready || retx_valid || rel_valid || cfg_rvalid) begin
        fail($sformatf("output high in reset: nack_ready %0d pdu_ready %0d retx_valid %0d rel_valid %0d cfg_rvalid %0d",
                       nack_ready, pdu_ready, retx_valid, rel_valid, cfg_rvalid));
      end
    end

    // register answers
    if (responses.size() > 0 && responses[0].due == cycle) begin
      response_t response;
      response = responses.pop_front();
      if (!cfg_rvalid) begin
        if (!response.optional) begin
          fail($sformatf("no read answer for address %h", response.address));
        end
      end else begin
        read_data = cfg_rdata;
        reads_answered++;
        if (status_watch && response.address == REG_STATUS) begin
          status_cycles.push_back(cycle - 1);
          status_running.push_back(cfg_rdata[0]);
        end
        if (response.check && cfg_rdata !== response.expected) begin
          fail($sformatf("register %h reads %h, expected %h", response.address, cfg_rdata, response.expected));
        end
      end
    end else if (cfg_rvalid && !reset_active) begin
      // from a random start the answer register may be set until the first reset edge
      fail("cfg_rvalid without a read two cycles before");
    end

    if (!quiet_zone) begin
      // valid held until the transfer
      if (last_retx_valid && !fire_retx && (!retx_valid || retx_data !== last_retx_data)) begin
        fail("retx_valid or retx_data changed before the transfer");
      end
      if (last_rel_valid && !fire_rel && (!rel_valid || rel_data !== last_rel_data)) begin
        fail("rel_valid or rel_data changed before the transfer");
      end

      // quiet when nothing is due
      if (retx_valid && model.expected_retx.size() == 0 && !(last_retx_valid && !fire_retx)) begin
        fail($sformatf("retx_valid with no descriptor expected: %s", descriptor_text(retx_data)));
      end
      if (rel_valid && model.expected_release.size() == 0 && !(last_rel_valid && !fire_rel)) begin
        fail($sformatf("rel_valid with no release expected: handle %0d", rel_data[19:0]));
      end

      // a handle never leaves while a descriptor carrying it is pending
      if (rel_valid && owed.exists(rel_data[19:0]) && owed[rel_data[19:0]] > 0) begin
        if (!(last_rel_valid && !fire_rel)) begin
          fail($sformatf("handle %0d offered for release while a descriptor carrying it is pending",
                         rel_data[19:0]));
        end
      end

      // a watched tick expired the timer exactly when pdu_poll rises
      if (expiry_watch_until >= 0) begin
        if (pdu_poll) begin
          expiry_watch_until = -1;
          expiry_seen = 1;
          if (!model.timer_running) begin
            fail("poll expiry after the ACK above POLL_SN was given to the timer");
          end
          tick_either();
        end else if (cycle >= expiry_watch_until) begin
          expiry_watch_until = -1;
        end
      end

      // pdu_poll follows the model within four cycles
      for (int index = 5; index > 0; index--) begin
        poll_history[index] = poll_history[index - 1];
      end
      poll_history[0] = model.poll_wanted;
      if (cycle > reset_rise + RESET_RECOVERY) begin
        bit allowed;
        allowed = 0;
        for (int index = 0; index < 5; index++) begin
          if (pdu_poll == poll_history[index]) begin
            allowed = 1;
          end
        end
        if (!allowed) begin
          fail($sformatf("pdu_poll is %0d, model has %0d for five cycles", pdu_poll, model.poll_wanted));
        end
      end

      // pdu_full follows the occupancy within two cycles, once releases have settled
      for (int index = 3; index > 0; index--) begin
        full_history[index] = full_history[index - 1];
      end
      full_history[0] = model.full();
      if (cycle > reset_rise + RESET_RECOVERY && cycle >= busy_until + 8 && !model.status_open &&
          model.expected_release.size() == 0 && pulses.size() == 0) begin
        if (pdu_full != full_history[0] && pdu_full != full_history[1] && pdu_full != full_history[2]) begin
          fail($sformatf("pdu_full is %0d at occupancy %0d", pdu_full, model.occupancy()));
        end
        full_checks++;
      end

      // progress
      if (model.expected_retx.size() > 0 && retx_ready && !fire_retx) begin
        retx_stuck++;
      end else begin
        retx_stuck = 0;
      end
      if (retx_stuck > 3000) begin
        fail($sformatf("descriptor %s expected but none comes", descriptor_text(descriptor_word(model.expected_retx[0], 0))));
        retx_stuck = 0;
      end
      if (model.expected_release.size() > 0 && rel_ready && !fire_rel &&
          !(owed.exists(model.expected_release[0].handle) && owed[model.expected_release[0].handle] > 0)) begin
        release_stuck++;
      end else begin
        release_stuck = 0;
      end
      if (release_stuck > 3000) begin
        fail($sformatf("release of SN %0d expected but none comes", model.expected_release[0].sn));
        release_stuck = 0;
      end
    end

    if (latency_started && retx_valid) begin
      latency_started = 0;
      latency_measured = cycle - latency_start;
    end

    if (nack_valid && !nack_ready && !reset_active) begin
      nack_ready_fell = 1;
    end
  endfunction

  // inputs for the next edge

  function automatic bit command_allowed(logic [63:0] word);
    longint dependency;
    if (command_pause || reset_active) begin
      return 0;
    end
    if (hold_stage == 1) begin
      if (cycle - last_pulse_cycle >= 4) begin
        hold_stage = 2;
        return 1;
      end
      return 0;
    end
    if (tick_stage != 0 && (tick_expiry || model.tick_expires())) begin
      return 0;
    end
    if (hold_stage == 3) begin
      return 0;
    end
    if (ack_wait_good && word[63:62] == COMMAND_ACK &&
        model.wrap(longint'(word[17:0]) - longint'(model.tx_next_ack)) > model.occupancy()) begin
      return 0;
    end
    if (!gate_enable || word[63:62] != COMMAND_NACK) begin
      return 1;
    end
    dependency = model.depends_on(word);
    if (dependency < certain_done()) begin
      if (verbose) begin
        note($sformatf("gate passes %s: depends on %0d, %0d done for certain, %0d done", command_text(word), dependency, certain_done(), model.done));
      end
      gate_choice = -1;
      return 1;
    end
    if (gate_choice < 0) begin
      gate_choice = random.chance(gate_hold_percent) ? 1 : 0;
    end
    if (gate_choice == 1 && quiet_for_hold()) begin
      pulse_hold = 1;
      hold_stage = 1;
    end
    return 0;
  endfunction

  function automatic void update_hold();
    if (hold_stage != 3) begin
      return;
    end
    if (hold_drained < 0 && (model.expected_retx.size() == 0 || model.expected_retx[0].number >= hold_written)) begin
      hold_drained = cycle;
    end
    if (hold_drained >= 0 && cycle >= hold_accept + 2 * hold_sns + 24 && cycle >= hold_drained + 2 * hold_sns + 24) begin
      hold_stage = 0;
      pulse_hold = 0;
      gate_choice = -1;
    end
  endfunction

  function automatic void update_tick();
    fire_tick = 0;
    tick_direct = 0;
    tick = 0;
    if (reset_active) begin
      return;
    end
    if (cycle == tick_cycle) begin
      tick = 1;
      fire_tick = 1;
      tick_direct = 1;
      tick_cycle = -1;
      return;
    end
    if (tick_stage == 0 && hold_stage == 0) begin
      if (tick_request || (tick_period > 0 && cycle + 1 >= next_tick)) begin
        tick_stage = 1;
        tick_request = 0;
      end
    end
    if (tick_stage == 1) begin
      if (!pdu_valid && cycle - last_pdu_cycle >= 4 && !(model.tick_expires() && !settled() && !stalled_quiet())) begin
        tick = 1;
        fire_tick = 1;
        tick_expiry = model.tick_expires();
        tick_after = cycle + 1 + (tick_expiry ? 24 : 4);
        tick_stage = 2;
      end
      return;
    end
    if (tick_stage == 2 && cycle >= tick_after &&
        (!tick_expiry || model.expected_retx.size() == 0 || (retx_ready_percent == 0 && retx_ready_period == 0))) begin
      tick_stage = 0;
      tick_expiry = 0;
      if (tick_period > 0) begin
        next_tick = cycle + random.between(tick_period / 2, tick_period * 3 / 2);
      end
    end
  endfunction

  function automatic bit pick(int percent);
    return percent >= 100 || (percent > 0 && random.chance(percent));
  endfunction

  function automatic void drive();
    rst_n = !reset_active;

    // command port
    if (fire_nack || !nack_valid) begin
      nack_valid = 0;
      if (commands.size() > 0 && command_allowed(commands[0])) begin
        nack_data = commands.pop_front();
        nack_valid = 1;
      end
    end

    // notification port
    if (fire_pdu || !pdu_valid) begin
      pdu_valid = 0;
      if (pdus.size() > 0 && !pdu_pause && !reset_active && tick_stage == 0 && !(respect_full && pdu_full)) begin
        pdu_data = pdus.pop_front();
        pdu_valid = 1;
      end
    end

    // receivers
    if (retx_ready_period > 0) begin
      retx_ready = (cycle % retx_ready_period) == 0;
    end else begin
      retx_ready = pick(retx_ready_percent);
    end
    rel_ready = pick(rel_ready_percent);

    // retx_done pulses, one per accepted descriptor, in order
    update_hold();
    retx_done = 0;
    if (pulses.size() > 0 && pulses[0].due <= cycle + 1 && !pulse_hold && !reset_active) begin
      done_handle = pulses[0].handle;
      void'(pulses.pop_front());
      retx_done = 1;
    end

    update_tick();

    // register accesses
    cfg_valid = 0;
    if (status_watch && accesses.size() == 0 && !reset_active) begin
      access_t access;
      access.write = 0;
      access.address = REG_STATUS;
      access.data = 0;
      access.check = 0;
      accesses.push_back(access);
    end
    if (accesses.size() > 0 && !reset_active) begin
      access_t access;
      access = accesses.pop_front();
      cfg_valid = 1;
      cfg_write = access.write;
      cfg_addr = access.address[5:0];
      cfg_wdata = access.data;
      cfg_check_pending = access.check;
    end

    if (reset_active) begin
      nack_valid = 0;
      pdu_valid = 0;
      retx_ready = 0;
      rel_ready = 0;
      retx_done = 0;
      cfg_valid = 0;
    end

    fire_nack = nack_valid && nack_ready;
    fire_pdu = pdu_valid && pdu_ready;
    fire_retx = retx_valid && retx_ready;
    fire_rel = rel_valid && rel_ready;
    fire_done = retx_done;
    fire_cfg = cfg_valid;
    seen_retx_data = retx_data;
    seen_rel_data = rel_data;
    last_retx_valid = retx_valid;
    last_retx_data = retx_data;
    last_rel_valid = rel_valid;
    last_rel_data = rel_data;
  endfunction

  // one engine pass per cycle; the tests wait for its end, so their settings apply at the next pass
  event cycle_end;

  always @(negedge clk) begin
    cycle++;
    commit();
    check_outputs();
    drive();
    -> cycle_end;
  end

  task automatic step();
    @(cycle_end);
  endtask

  task automatic steps(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic wait_settled(int limit = 20000);
    longint start;
    start = cycle;
    while (!settled()) begin
      if (model.optional_open && model.expected_retx.size() == 1 && model.expected_retx[0].optional &&
          cycle - last_output_cycle > 64 && retx_ready_percent > 0 && nack_valid == 0) begin
        skip_optional(model.expected_retx.pop_front());
      end
      if (cycle - start > limit) begin
        fail($sformatf("not settled after %0d cycles: %0d descriptors, %0d releases (first SN %0d) and %0d retx_done pulses outstanding",
                       limit, model.expected_retx.size(), model.expected_release.size(),
                       model.expected_release.size() > 0 ? model.expected_release[0].sn : 0, pulses.size()));
        return;
      end
      step();
    end
  endtask

  task automatic wait_commands(int limit = 20000);
    longint start;
    start = cycle;
    while (commands.size() > 0 || nack_valid) begin
      if (cycle - start > limit) begin
        fail("commands not accepted");
        return;
      end
      step();
    end
  endtask

  task automatic wait_pdus(int limit = 20000);
    longint start;
    start = cycle;
    while (pdus.size() > 0 || pdu_valid) begin
      if (cycle - start > limit) begin
        fail("notifications not accepted");
        return;
      end
      step();
    end
  endtask

  // stimulus helpers

  function automatic int unsigned pick_length();
    if (next_length != 0) begin
      return next_length;
    end
    case (random.below(4))
      0: return random.between(1, 64);
      1: return random.between(65, 1500);
      2: return random.between(1501, 9000);
      default: return random.between(9001, 16383);
    endcase
  endfunction

  // SN that the next queued notification must carry
  function automatic int unsigned queued_sn();
    int unsigned sn;
    sn = model.tx_next;
    if (pdu_valid && pdu_data[17:0] == sn && pdu_data[51:38] != 0) begin
      sn = model.wrap(longint'(sn) + 1);
    end
    foreach (pdus[index]) begin
      if (pdus[index][17:0] == sn && pdus[index][51:38] != 0) begin
        sn = model.wrap(longint'(sn) + 1);
      end
    end
    return sn;
  endfunction

  function automatic void add_pdu(int unsigned length, bit poll);
    pdus.push_back(pdu_word(queued_sn(), next_handle, length, poll, random.below(8)));
    next_handle = (next_handle + 1) & 'hFFFFF;
  endfunction

  function automatic void add_pdus(int count);
    repeat (count) begin
      add_pdu(pick_length(), 0);
    end
  endfunction

  task automatic fill(int count);
    add_pdus(count);
    wait_pdus();
  endtask

  // a constructor whose argument is a function call gets 0 in this simulator release, so the value goes
  // through a plain argument first
  function automatic rlc_status status_for(int unsigned acknowledged);
    rlc_status status;
    status = new(acknowledged);
    return status;
  endfunction

  function automatic void send(rlc_status status);
    status.commands(commands);
  endfunction

  function automatic void send_word(logic [63:0] word);
    commands.push_back(word);
  endfunction

  function automatic void write_register(int unsigned address, logic [15:0] data);
    access_t access;
    access.write = 1;
    access.address = address;
    access.data = data;
    access.check = 0;
    accesses.push_back(access);
  endfunction

  function automatic void read_register(int unsigned address);
    access_t access;
    access.write = 0;
    access.address = address;
    access.data = 0;
    access.check = 1;
    accesses.push_back(access);
  endfunction

  // An unchecked read that leaves its answer in read_data. It waits for the answer itself, because the
  // access queue empties two cycles before the answer comes.
  task automatic sample_register(int unsigned address);
    access_t access;
    longint answered;
    wait_accesses();
    answered = reads_answered;
    access.write = 0;
    access.address = address;
    access.data = 0;
    access.check = 0;
    accesses.push_back(access);
    while (reads_answered == answered) begin
      step();
    end
  endtask

  task automatic wait_accesses();
    while (accesses.size() > 0 || responses.size() > 0) begin
      step();
    end
  endtask

  task automatic check_registers();
    wait_settled();
    for (int address = 0; address <= register_last; address++) begin
      read_register(address);
    end
    read_register('h3F);
    wait_accesses();
  endtask

  function automatic int unsigned sn_after(int unsigned base, int offset);
    return model.wrap(longint'(base) + longint'(offset));
  endfunction

  function automatic void expect_counter(int unsigned index, int unsigned value);
    expect_value($sformatf("model counter %0d", index), model.counters[index], value);
  endfunction

  task automatic pulse_reset(int length, bit stale_status = 0, bit access_after = 0);
    reset_active = 1;
    reset_fall = cycle + 2;
    commands.delete();
    pdus.delete();
    accesses.delete();
    step();
    pulses.delete();
    pulse_times.delete();
    responses = responses.find(item) with (item.due <= reset_fall);
    foreach (responses[index]) begin
      responses[index].optional = 1;
    end
    model.reset();
    generated = 0;
    owed.delete();
    hold_stage = 0;
    pulse_hold = 0;
    gate_choice = -1;
    tick_stage = 0;
    tick_expiry = 0;
    either_next = 0;
    poll_either = 0;
    tick_cycle = -1;
    model_done_ahead = 0;
    latency_armed = 0;
    latency_started = 0;
    steps(length - 1);
    reset_active = 0;
    reset_rise = cycle + 2;
    if (stale_status) begin
      send_word(ack_word(1700));
      send_word(nack_word(1650, 4, 0, 0, 0));
      send_word(end_word(0));
      add_pdu(pick_length(), 0);
    end
    if (access_after) begin
      read_register(REG_POLL_PDU);
    end
    step();
    steps(RESET_RECOVERY);
    if (commands.size() == 0 && !nack_valid && !nack_ready) begin
      fail("nack_ready low 16 cycles after reset");
    end
    if (!pdu_valid && pdus.size() == 0 && !pdu_ready) begin
      fail("pdu_ready low 16 cycles after reset");
    end
  endtask

  // random STATUS from the model's present window

  function automatic int unsigned bad_offset_or(int unsigned good, int unsigned length, bit allow_bad);
    if (allow_bad && random.chance(12)) begin
      return length + random.below(200);
    end
    return good;
  endfunction

  function automatic rlc_status random_status(int nack_limit, int range_limit);
    rlc_status status;
    int unsigned occupancy;
    int unsigned ack_offset;
    int unsigned tna;
    int position;
    int next_free;
    int count;
    occupancy = model.occupancy();
    tna = model.tx_next_ack;
    // a bad ACK_SN lies far above the window: notifications that arrive while the ACK waits behind
    // earlier releases may or may not be seen, so one just above TX_Next has no defined outcome
    if (random.chance(4)) begin
      status = status_for(sn_after(tna, random.between(1100, 1500)));
      status.add_whole(sn_after(tna, random.below(8)), random.below(3));
      status.cut = random.chance(30);
      return status;
    end
    if (random.chance(3) && occupancy < 1000) begin
      status = status_for(sn_after(tna, -int'(random.between(1, 40))));
      status.cut = random.chance(30);
      return status;
    end
    ack_offset = random.chance(70) ? random.between(occupancy / 2, occupancy) : random.between(0, occupancy);
    status = status_for(sn_after(tna, ack_offset));
    count = random.below(nack_limit + 1);
    next_free = random.chance(10) ? -int'(random.between(1, 6)) : 0;
    position = next_free;
    for (int index = 0; index < count; index++) begin
      int unsigned sn;
      int unsigned range;
      bit segment;
      int unsigned so_start;
      int unsigned so_end;
      int unsigned first_length;
      int unsigned last_length;
      int stride;
      // each NACK starts above the last SN of the one before, as a receiver sends them
      stride = int'(random.between(0, ack_offset / (count + 1) + 2));
      if (index == 0) begin
        stride = int'(random.below(ack_offset / (count + 1) + 4));
      end
      position = next_free + stride;
      if (position > int'(ack_offset) + 4) begin
        break;
      end
      sn = sn_after(tna, position);
      case (random.below(10))
        0, 1, 2, 3, 4, 5: range = random.below(2);
        6, 7, 8: range = random.between(2, 12);
        default: range = random.between(13, range_limit);
      endcase
      segment = random.chance(35);
      first_length = in_model_window(sn) ? model.length_of(sn) : 1000;
      last_length = in_model_window(sn_after(sn, range < 2 ? 0 : range - 1)) ?
                    model.length_of(sn_after(sn, range < 2 ? 0 : range - 1)) : 1000;
      so_start = random.below(first_length);
      so_end = random.chance(25) ? END_OF_PDU : random.below(last_length);
      if (range < 2 && so_end != END_OF_PDU && so_end < so_start && random.chance(80)) begin
        so_end = so_start + random.below(last_length - so_start);
      end
      // a range from byte 0 to the last byte is left out: whether it counts as whole is not stated
      if (so_end == last_length - 1) begin
        so_end = END_OF_PDU;
      end
      if (segment && offsets_checkable(sn, range)) begin
        so_start = bad_offset_or(so_start, first_length, 1);
        if (so_end != END_OF_PDU) begin
          so_end = bad_offset_or(so_end, last_length, 1);
        end
      end
      if (range < 2 && so_end != END_OF_PDU && so_start > so_end && !offsets_checkable(sn, range)) begin
        so_end = END_OF_PDU;
      end
      status.add_nack(sn, range, segment, so_start, so_end);
      // more segments of the same SN, as a receiver reports several holes
      if (segment && range < 2 && random.chance(25) && index + 1 < count) begin
        int unsigned second_start;
        second_start = random.below(first_length);
        status.add_nack(sn, 0, 1, second_start,
                        random.chance(50) ? END_OF_PDU : second_start + random.below(first_length - second_start));
        if (status.nacks[status.nacks.size() - 1].so_end == first_length - 1) begin
          status.nacks[status.nacks.size() - 1].so_end = END_OF_PDU;
        end
        index++;
      end
      next_free = position + (range < 2 ? 1 : int'(range));
      // a segment of the last SN of a run follows the run
      if (range >= 2 && segment && index + 1 < count && random.chance(30)) begin
        int unsigned last_sn;
        int unsigned second_start;
        last_sn = sn_after(sn, range - 1);
        second_start = random.below(last_length);
        status.add_nack(last_sn, 0, 1, second_start, END_OF_PDU);
        index++;
      end
    end
    // a cut STATUS needs its last NACK inside the window, so the cut point is defined
    if (random.chance(8) && status.nacks.size() > 0) begin
      int last_position;
      last_position = int'(model.wrap(longint'(status.nacks[status.nacks.size() - 1].sn) - longint'(tna)));
      if (last_position < int'(ack_offset)) begin
        status.cut = 1;
      end
    end
    if (random.chance(8) && status.nacks.size() == 0) begin
      status.cut = 1;
    end
    return status;
  endfunction

  function automatic bit in_model_window(int unsigned sn);
    return model.in_window(sn);
  endfunction

  // bad offsets only where the SN they apply to is in the window and not acknowledged
  function automatic bit offsets_checkable(int unsigned sn, int unsigned range);
    int unsigned last;
    last = sn_after(sn, range < 2 ? 0 : range - 1);
    if (!model.in_window(sn) || !model.in_window(last)) begin
      return 0;
    end
    return model.state_of(sn) != SN_ACKED && model.state_of(last) != SN_ACKED;
  endfunction

  // random traffic

  task automatic random_traffic(int cycles, int occupancy_target, bit registers);
    longint stop;
    longint next_registers;
    stop = cycle + cycles;
    next_registers = cycle + random.between(800, 2000);
    while (cycle < stop) begin
      if (random.chance(2)) begin
        retx_ready_percent = random.chance(20) ? random.between(0, 30) : random.between(60, 100);
        rel_ready_percent = random.chance(20) ? random.between(0, 30) : random.between(60, 100);
        done_delay_low = random.between(1, 3);
        done_delay_high = done_delay_low + random.below(8);
      end
      if (pdus.size() == 0 && !pdu_valid && random.chance(60)) begin
        int unsigned queued;
        queued = model.occupancy();
        if (queued < occupancy_target || random.chance(2)) begin
          random_notification();
        end
      end
      if (commands.size() == 0 && !nack_valid && random.chance(8)) begin
        send(random_status(6, 60));
        if (random.chance(3)) begin
          commands.insert(random.between(1, commands.size() - 1), reserved_word(random.next()));
        end
      end
      if (registers && cycle >= next_registers) begin
        register_phase();
        next_registers = cycle + random.between(800, 2000);
      end
      step();
    end
  endtask

  function automatic void random_notification();
    int unsigned length;
    bit poll;
    int unsigned sn;
    length = pick_length();
    poll = pdu_poll ? random.chance(70) : random.chance(2);
    sn = queued_sn();
    if (random.chance(3)) begin
      sn = model.wrap(longint'(sn) + random.between(1, 5));
      poll = 0;
    end
    if (random.chance(2)) begin
      length = 0;
      poll = 0;
    end
    pdus.push_back(pdu_word(sn, next_handle, length, poll, random.below(8)));
    next_handle = (next_handle + 1) & 'hFFFFF;
  endfunction

  task automatic register_phase();
    int unsigned address;
    retx_ready_percent = 100;
    rel_ready_percent = 100;
    wait_commands();
    wait_settled();
    check_registers();
    repeat (random.between(1, 3)) begin
      case (random.below(5))
        0: write_register(REG_COUNTER_FIRST + random.below(COUNTER_COUNT), random.next());
        1: begin
          if (model.pdu_count + 2 < 60) begin
            write_register(REG_POLL_PDU, random.between(model.pdu_count + 2, 60));
          end
        end
        2: begin
          if (model.byte_count / 1024 + 2 < 200) begin
            write_register(REG_POLL_BYTE, random.between(model.byte_count / 1024 + 2, 200));
          end
        end
        3: write_register(REG_MAX_RETX, random.between(1, 12));
        default: write_register(REG_STATUS, random.chance(50) ? 16'h0002 : 16'hFFFD);
      endcase
    end
    address = random.below(64);
    read_register(address);
    wait_accesses();
  endtask

  // workload

  task automatic test_workload();
    longint stall_end;
    longint first_descriptor;
    longint window_start;
    longint retx_at_start;
    longint release_at_start;
    longint retx_after_stall;
    longint release_after_stall;
    longint window_retx;
    longint window_releases;
    int status_count;
    int sent_status;
    int unsigned base;
    bit window_open;
    bit window_done;

    next_length = 1200;
    ack_wait_good = 1;
    retx_ready_percent = 0;
    rel_ready_percent = 100;
    done_delay_low = 3;
    done_delay_high = 3;
    fill(768);

    status_count = 22;
    sent_status = 0;
    first_descriptor = -1;
    stall_end = -1;
    window_open = 0;
    window_done = 0;
    window_start = 0;
    retx_at_start = 0;
    release_at_start = 0;
    retx_after_stall = 0;
    release_after_stall = 0;
    window_retx = 0;
    window_releases = 0;
    while (!window_done || sent_status < status_count || commands.size() > 0 || nack_valid) begin
      if (sent_status < status_count && commands.size() < 4) begin
        rlc_status status;
        status = status_for(256 * (sent_status + 1));
        status.add_whole(256 * sent_status, 255);
        status.add_whole(256 * sent_status + 255, 0);
        send(status);
        sent_status++;
      end
      if (pdus.size() == 0 && model.wrap(longint'(queued_sn()) - longint'(release_total)) < 950) begin
        add_pdu(1200, pdu_poll && random.chance(50));
      end
      step();
      if (first_descriptor < 0 && retx_valid) begin
        first_descriptor = cycle;
      end
      if (first_descriptor >= 0 && stall_end < 0 && cycle >= first_descriptor + 64) begin
        stall_end = cycle;
        retx_ready_percent = 100;
        retx_after_stall = retx_total;
        release_after_stall = release_total;
      end
      // the count starts with the first release, which comes after the stall
      if (stall_end >= 0 && !window_open && fire_rel) begin
        window_open = 1;
        window_start = cycle + 1;
        retx_at_start = retx_total + (fire_retx ? 1 : 0);
        release_at_start = release_total + 1;
      end
      if (window_open && !window_done && cycle == window_start + 4096 - 1) begin
        window_done = 1;
        window_retx = retx_total + (fire_retx ? 1 : 0) - retx_at_start;
        window_releases = release_total + (fire_rel ? 1 : 0) - release_at_start;
      end
      if (cycle > 40000) begin
        fail("sustained phase did not finish");
        break;
      end
    end
    note($sformatf("after the stall: %0d descriptors and %0d releases in the 4096 cycles from cycle %0d",
                   window_retx, window_releases, window_start));
    $display("FIGURE sustained_cycles 4096");
    $display("FIGURE sustained_retx %0d", window_retx);
    $display("FIGURE sustained_releases %0d", window_releases);
    if (window_retx < 4096 || window_releases < 4096) begin
      fail($sformatf("sustained rate below one per cycle: %0d descriptors, %0d releases in 4096 cycles",
                     window_retx, window_releases));
    end
    wait_commands();
    wait_settled();
    check_registers();
    expect_counter(NACK_DROPPED, 0);
    expect_counter(STATUS_DISCARDED, 0);

    // strides of 8 and 64 for correctness
    gate_enable = 1;
    gate_hold_percent = 0;
    foreach (stride_list[index]) begin
      rlc_status status;
      ack_all();
      fill(520);
      base = model.tx_next_ack;
      status = status_for(sn_after(base, 512));
      for (int offset = 0; offset < 512; offset += stride_list[index]) begin
        status.add_whole(sn_after(base, offset), 0);
      end
      send(status);
      wait_commands();
      wait_settled();
    end
    gate_enable = 0;
    check_registers();

    // latency of one NACK into an empty queue
    ack_all();
    fill(60);
    wait_settled();
    begin
      rlc_status status;
      base = model.tx_next_ack;
      status = status_for(sn_after(base, 40));
      status.add_whole(sn_after(base, 20), 0);
      latency_armed = 1;
      send(status);
      wait_commands();
      wait_settled();
    end
    $display("FIGURE nack_latency %0d", latency_measured);
    if (latency_measured < 0 || latency_measured > LATENCY_LIMIT) begin
      fail($sformatf("NACK latency %0d cycles, limit %0d", latency_measured, LATENCY_LIMIT));
    end
    summary = $sformatf(", latency %0d, %0d and %0d per 4096 cycles", latency_measured, window_retx,
                        window_releases);
    ack_all();
    check_registers();
  endtask

  // acknowledge everything in the window
  task automatic ack_all();
    rlc_status status;
    wait_pdus();
    wait_commands();
    wait_settled();
    status = status_for(model.tx_next);
    send(status);
    wait_commands();
    wait_settled();
    if (model.occupancy() != 0) begin
      fail($sformatf("window holds %0d SNs after a full acknowledgement", model.occupancy()));
    end
  endtask

  // marks left by STATUS PDUs two apart

  // STATUS Z marks the lowest SNs while a stalled port holds the queue full. STATUS A NACKs them
  // again, and its run waits for queue room while its walker jumps the range, so Z's marks stay in
  // the window. STATUS B has Z's parity, NACKs nothing and acknowledges the lowest SN, which must be
  // released once its descriptor is done.
  task automatic test_marks();
    rlc_status status;
    int unsigned base;

    next_length = 300;
    fill(200);
    wait_settled();
    base = model.tx_next_ack;
    retx_ready_percent = 0;

    status = status_for(sn_after(base, 126));
    status.add_whole(base, 126);
    send(status);
    wait_commands();
    steps(300);

    status = status_for(sn_after(base, 128));
    status.add_whole(base, 128);
    send(status);
    wait_commands();
    steps(300);

    status = status_for(sn_after(base, 128));
    status.add_whole(base, 128);
    send(status);
    wait_commands();
    steps(100);

    send(status_for(sn_after(base, 1)));
    wait_commands();
    steps(100);

    // every descriptor leaves before its retx_done, so the waiting run finds each SN pending
    pulse_hold = 1;
    retx_ready_percent = 100;
    while (model.expected_retx.size() > 0) begin
      step();
    end
    steps(400);
    pulse_hold = 0;
    wait_settled(3000);
  endtask

  // A segment descriptor of the lowest SN waits for its retx_done. The next STATUS NACKs that SN whole
  // and then a segment that the held one does not cover, and the pulse comes in the cycle after both
  // NACKs are accepted, when the segment NACK has looked up its hole entry and the whole-PDU NACK has
  // yet to read the SN. Only the whole PDU may leave, since it covers the segment. The bench model
  // takes the pulse ahead of the STATUS, and the pin pulse then leaves the model alone.
  task automatic test_freed();
    rlc_status status;
    int unsigned base;
    longint accepted;
    next_length = 1000;
    fill(20);
    wait_settled();
    base = model.tx_next_ack;
    pulse_hold = 1;
    status = status_for(sn_after(base, 1));
    status.add_nack(base, 0, 1, 0, 99);
    send(status);
    wait_commands();
    while (model.expected_retx.size() > 0) begin
      step();
    end
    steps(20);
    status = status_for(sn_after(base, 1));
    status.add_whole(base, 0);
    status.add_nack(base, 0, 1, 200, 16'hFFFF);
    model.retx_done();
    model_done_ahead = 1;
    accepted = command_total;
    send(status);
    while (command_total < accepted + 3) begin
      step();
    end
    pulse_hold = 0;
    wait_commands();
    wait_settled(3000);
  endtask

  // poll expiry against an acknowledgement of the last SN

  // The window holds four SNs, with the poll bit on the last or on the second. The expiring tick is
  // given at a fixed cycle and the ACK command offset cycles from it, so the ACK takes effect before
  // the expiry, between the expiry and the retransmission's restart, in the cycle of the restart or
  // after it, and the walker's release of the last SN moves across the expiry's claim. The model gives
  // the ACK to the timer once the round has settled, and pdu_poll shows whether the tick expired the
  // timer.
  task automatic poll_race_round(int ack_shift, bit poll_on_last, int offset, int sns = 4);
    int unsigned base;
    longint skipped_before;
    int fall;

    for (int index = 0; index < sns; index++) begin
      add_pdu(100, index == (poll_on_last ? sns - 1 : 1));
    end
    wait_pdus();
    wait_settled();
    base = model.tx_next_ack;
    race_sn = sn_after(base, sns - 1);
    race_handle = model.handle_of(race_sn);
    race_release_cycle = -1;
    race_ack_cycle = -1;

    poll_came = 0;
    expiry_seen = 0;
    skipped_before = optional_skipped;
    status_cycles.delete();
    status_running.delete();
    model.timer_ack_hold = 1;
    command_pause = 1;
    send(status_for(sn_after(race_sn, 1 + ack_shift)));
    status_watch = 1;
    tick_watch = 1;
    race_tick = cycle + 8 + (offset < 0 ? -offset : 0);
    tick_cycle = race_tick;
    while (cycle < race_tick + offset - 1) begin
      step();
    end
    command_pause = 0;
    while (tick_cycle >= 0 || expiry_watch_until >= 0 || nack_valid || commands.size() > 0 ||
           cycle < race_tick + 48) begin
      step();
    end
    status_watch = 0;
    tick_watch = 0;
    wait_optional();
    wait_settled();
    model.release_timer_ack();
    race_dropped = optional_skipped > skipped_before;

    // cycles that STATUS bit 0 read 1 after it fell at the expiry
    race_run_on = 0;
    fall = -1;
    foreach (status_cycles[index]) begin
      if (status_cycles[index] >= race_tick && fall < 0 && !status_running[index]) begin
        fall = index;
      end else if (fall >= 0 && status_running[index]) begin
        race_run_on++;
      end
    end
    if (verbose) begin
      note($sformatf("offset %0d: ACK %0d after the tick, expired %0d, retransmitted %0d, dropped %0d, run-on %0d, release %0d after the tick",
                     offset, race_ack_cycle - race_tick, expiry_seen, poll_came, race_dropped, race_run_on,
                     race_release_cycle < 0 ? -999 : race_release_cycle - race_tick));
    end
  endtask

  task automatic poll_race_setup();
    write_register(REG_T_POLL_RETRANSMIT, 1);
    write_register(REG_POLL_PDU, 0);
    write_register(REG_POLL_BYTE, 0);
    write_register(REG_MAX_RETX, 63);
    wait_accesses();
    ack_all();
  endtask

  // A good ACK_SN above the retransmitted SN cancels the restart in every order. The timer does not
  // run on once the ACK has taken effect, expires at most once, and further ticks expire nothing. An
  // ACK that takes effect after the restart leaves STATUS bit 0 set for one more cycle with each step
  // of the sweep.
  task automatic test_pollcancel();
    int unsigned expired;
    int after;
    int level;
    int expiries;
    int previous_run_on;

    poll_race_setup();
    after = 0;
    level = 0;
    expiries = 0;
    previous_run_on = 0;
    for (int offset = POLL_CANCEL_FIRST; offset <= POLL_CANCEL_LAST; offset++) begin
      expired = model.counters[POLL_EXPIRED];
      poll_race_round(0, 1, offset);
      if (expiry_seen) begin
        expiries++;
      end
      if (race_run_on > 0) begin
        after++;
      end else if (expiry_seen && poll_came) begin
        level++;
      end
      if (race_run_on > 0 && previous_run_on > 0 && race_run_on != previous_run_on + 1) begin
        fail($sformatf("timer ran on for %0d cycles at offset %0d and %0d at the offset before", race_run_on,
                       offset, previous_run_on));
      end
      previous_run_on = race_run_on;
      expect_value($sformatf("pdu_poll at offset %0d", offset), pdu_poll, expiry_seen);
      sample_register(REG_STATUS);
      if (read_data[0]) begin
        fail($sformatf("timer runs on behind an ACK_SN above the retransmitted SN, offset %0d", offset));
      end
      repeat (3) begin
        tick_once();
      end
      sample_register(REG_COUNTER_FIRST + POLL_EXPIRED);
      if (read_data != 16'(expired + expiry_seen)) begin
        fail($sformatf("POLL_EXPIRED is %0d after further ticks at offset %0d, expected %0d", read_data, offset,
                       expired + expiry_seen));
      end
      expect_value($sformatf("pdu_poll after further ticks at offset %0d", offset), pdu_poll, expiry_seen);
      check_registers();
      ack_all();
    end
    note($sformatf("poll cancel: %0d offsets, %0d expiries, ACK after the restart at %0d, retransmitted with no run-on at %0d",
                   POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1, expiries, after, level));
    if (after == 0 || level == 0) begin
      fail("the sweep did not place the ACK on both sides of the restart");
    end
    summary = $sformatf("%s, poll cancel at %0d offsets: %0d expired, %0d ACK after the restart, %0d not after", summary,
                        POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1, expiries, after, level);
  endtask

  // An ACK_SN at or below the retransmitted SN leaves the restart standing, with that SN as POLL_SN, so
  // the timer runs and expires again. The third pass polls the second SN and acknowledges up to the
  // last, which passes the first POLL_SN but not the retransmitted one.
  task automatic test_pollstands();
    int unsigned count;
    int unsigned expired;
    int shifts[3] = '{-1, -2, -1};
    int stood;

    poll_race_setup();
    stood = 0;
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = POLL_CANCEL_FIRST; offset <= POLL_CANCEL_LAST; offset++) begin
        poll_race_round(shifts[pass], pass != 2, offset);
        if (!expiry_seen) begin
          if (pass != 2) begin
            fail($sformatf("no expiry at offset %0d, pass %0d, although the ACK_SN does not pass POLL_SN",
                           offset, pass));
          end
        end else begin
          if (!poll_came) begin
            fail($sformatf("no poll retransmission of SN %0d at offset %0d, pass %0d", race_sn, offset, pass));
          end
          sample_register(REG_STATUS);
          if (!read_data[0]) begin
            fail($sformatf("restart cancelled by an ACK_SN at or below the retransmitted SN, offset %0d, pass %0d",
                           offset, pass));
            model.timer_running = 0;
            ack_all();
            continue;
          end
          count = model.count_of(race_sn);
          expired = model.counters[POLL_EXPIRED];
          tick_once();
          wait_settled();
          expect_value($sformatf("POLL_EXPIRED after the next tick, offset %0d", offset),
                       model.counters[POLL_EXPIRED], expired + 1);
          expect_value($sformatf("poll retransmissions of SN %0d, offset %0d", race_sn, offset),
                       model.count_of(race_sn), count + 1);
          stood++;
        end
        check_registers();
        ack_all();
      end
    end
    summary = $sformatf("%s, poll restart stood at %0d of %0d offsets", summary, stood,
                        3 * (POLL_CANCEL_LAST - POLL_CANCEL_FIRST + 1));
  endtask

  // A poll retransmission claimed near the walker's release of the last SN must not retransmit the
  // released handle. The SN is alone in the window, and the ACK command moves from before the expiring
  // tick to after it, so the expiry goes from cancelled by the ACK, through the cycle in which the ACK
  // takes effect, to a retransmission whose restart the ACK then cancels. A retransmission is accepted
  // only while the handle has not been released at the port.
  task automatic test_pollrace();
    int retransmitted;
    int dropped;
    int unexpired;
    int nearest;

    poll_race_setup();
    retransmitted = 0;
    dropped = 0;
    unexpired = 0;
    nearest = 1000;
    for (int offset = POLL_RACE_FIRST; offset <= POLL_RACE_LAST; offset++) begin
      poll_race_round(0, 1, offset, 1);
      if (poll_came) begin
        retransmitted++;
      end else if (expiry_seen) begin
        dropped++;
      end else begin
        unexpired++;
      end
      if (expiry_seen && race_release_cycle - race_tick < nearest) begin
        nearest = race_release_cycle - race_tick;
      end
      check_registers();
    end
    note($sformatf("poll against release: %0d offsets, %0d retransmitted, %0d dropped, %0d not expired, nearest release %0d cycles after an expiring tick",
                   POLL_RACE_LAST - POLL_RACE_FIRST + 1, retransmitted, dropped, unexpired, nearest));
    if (retransmitted == 0 || unexpired == 0) begin
      fail("the expiry never crossed the ACK that releases the last SN");
    end
    summary = $sformatf("%s, poll against release at %0d offsets: %0d retransmitted, %0d dropped, %0d not expired",
                        summary, POLL_RACE_LAST - POLL_RACE_FIRST + 1, retransmitted, dropped, unexpired);
  endtask

  // the poll descriptor comes, or lapses once the ports have been quiet for 64 cycles after the tick
  task automatic wait_optional(int limit = 3000);
    longint start;
    start = cycle;
    while (model.optional_open) begin
      if (model.expected_retx.size() == 1 && model.expected_retx[0].optional && cycle - last_output_cycle > 64 &&
          cycle - poll_cycle > 64) begin
        skip_optional(model.expected_retx.pop_front());
      end else if (cycle - start > limit) begin
        fail("optional descriptor neither came nor lapsed");
        return;
      end else begin
        step();
      end
    end
  endtask

  // random

  task automatic test_random();
    rlc_status status;
    int rounds;
    gate_enable = 1;
    gate_hold_percent = 50;
    tick_period = 300;
    next_tick = cycle + 300;
    if (seed % 2 == 0) begin
      write_register(REG_SN_LENGTH, 0);
      wait_accesses();
    end
    write_register(REG_T_POLL_RETRANSMIT, random.between(2, 5));
    write_register(REG_POLL_PDU, random.between(4, 40));
    write_register(REG_POLL_BYTE, random.between(2, 60));
    write_register(REG_MAX_RETX, random.between(2, 6));
    wait_accesses();
    check_registers();
    rounds = 0;
    while (cycle < 22000 || (seed % 2 == 0 && model.tx_next < 300 && cycle < 40000)) begin
      random_traffic(1500, random.chance(20) ? 1020 : random.between(100, 900), 1);
      rounds++;
    end
    retx_ready_percent = 100;
    rel_ready_percent = 100;
    tick_period = 0;
    wait_commands();
    wait_settled();
    check_registers();
    ack_all();
    check_registers();
    summary = $sformatf(", SN length %0d, TX_Next %0d, %0d dropped notifications, %0d pdu_full checks",
                        model.sn_length ? 18 : 12, model.tx_next, pdu_refused, full_checks);
  endtask

  // retx_ready low through long runs and at one word from full

  task automatic test_stall();
    rlc_status status;
    int unsigned base;

    next_length = 700;
    fill(900);
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 700));
    status.add_whole(sn_after(base, 0), 255);
    status.add_whole(sn_after(base, 300), 200);
    status.add_nack(sn_after(base, 520), 40, 1, 100, 300);
    send(status);
    status = status_for(sn_after(base, 760));
    status.add_whole(sn_after(base, 750), 10);
    send(status);
    nack_ready_fell = 0;
    steps(1500);
    expect_value("descriptors sent while retx_ready is low", retx_total, 0);
    if (!nack_ready_fell) begin
      fail("nack_ready never fell with 505 descriptors waiting");
    end
    if (!retx_valid) begin
      fail("retx_valid low with descriptors waiting");
    end
    retx_ready_percent = 100;
    wait_commands();
    wait_settled();
    expect_value("descriptors after the long stall", retx_total, 505);
    check_registers();

    // single NACKs that meet a full queue in every pipeline phase
    for (int gap = 0; gap < 4; gap++) begin
      ack_all();
      fill(450);
      retx_ready_percent = 0;
      base = model.tx_next_ack;
      status = status_for(sn_after(base, 400));
      for (int offset = 0; offset < 400; offset += 2) begin
        status.add_whole(sn_after(base, offset), 0);
      end
      send(status);
      steps(400);
      retx_ready_period = 5 + 2 * gap;
      steps(600);
      retx_ready_period = 0;
      retx_ready_percent = 100;
      wait_commands();
      wait_settled();
    end

    // NACK runs against a slow receiver
    for (int round = 0; round < 6; round++) begin
      ack_all();
      fill(550);
      retx_ready_percent = random.between(5, 60);
      base = model.tx_next_ack;
      status = status_for(sn_after(base, 500));
      status.add_whole(sn_after(base, random.below(20)), random.between(100, 255));
      status.add_nack(sn_after(base, 300), random.between(2, 150), 1, 5, 9);
      send(status);
      wait_commands();
      retx_ready_percent = 100;
      wait_settled();
    end

    // releases held back by rel_ready
    ack_all();
    fill(700);
    rel_ready_percent = 0;
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 600));
    status.add_whole(sn_after(base, 100), 3);
    send(status);
    steps(800);
    rel_ready_percent = 30;
    steps(300);
    rel_ready_percent = 100;
    wait_commands();
    wait_settled();
    check_registers();
    ack_all();
    check_registers();
    summary = $sformatf(", nack_ready fell %0d", nack_ready_fell);
  endtask

  // segment NACKs, pending repeats and the hole table

  task automatic test_segments();
    rlc_status status;
    int unsigned base;
    int unsigned target;
    int unsigned other;

    next_length = 1000;
    done_delay_low = 16;
    done_delay_high = 20;
    fill(600);
    write_register(REG_MAX_RETX, 2);
    wait_accesses();

    // several segments of one SN in one STATUS raise the count once
    base = model.tx_next_ack;
    target = sn_after(base, 10);
    status = status_for(sn_after(base, 100));
    status.add_nack(target, 0, 1, 0, 99);
    status.add_nack(target, 0, 1, 200, 299);
    status.add_nack(target, 0, 1, 400, END_OF_PDU);
    status.add_nack(target, 0, 1, 0, 50);
    send(status);
    wait_commands();
    wait_settled();
    expect_value("descriptors for four segments, one covered", retx_total, 3);
    expect_value("count after one STATUS", model.count_of(target), 1);
    check_registers();
    status = status_for(sn_after(target, 5));
    status.add_nack(target, 0, 1, 100, 199);
    status.add_nack(target, 0, 1, 100, 199);
    send(status);
    wait_commands();
    wait_settled();
    expect_value("count after two STATUS PDUs", model.count_of(target), 2);
    expect_counter(MAX_RETX_REACHED, 1);
    check_registers();

    // repeats across STATUS PDUs while the MAC stalls
    ack_all();
    fill(100);
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    target = sn_after(base, 30);
    other = sn_after(base, 31);
    status = status_for(other);
    status.add_nack(target, 0, 1, 0, 99);
    send(status);
    steps(60);
    status = status_for(sn_after(target, 1));
    status.add_nack(target, 0, 1, 0, 99);
    status.add_nack(target, 0, 1, 50, 150);
    send(status);
    steps(60);
    status = status_for(sn_after(target, 2));
    status.add_whole(target, 0);
    status.add_whole(other, 0);
    send(status);
    wait_commands();
    steps(100);
    expect_value("descriptors queued for the stalled repeats", model.expected_retx.size(), 3);
    expect_value("count of a SN repeated while pending", model.count_of(target), 1);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();
    add_pdus(200);
    wait_pdus();

    // hole table filled to one free entry, then two segment NACKs to different SNs
    fill_holes(HOLE_SIZE - 1);
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 200));
    status.add_nack(sn_after(base, 150), 0, 1, 1, 2);
    status.add_nack(sn_after(base, 151), 0, 1, 1, 2);
    status.add_nack(sn_after(base, 152), 0, 1, 3, 4);
    send(status);
    wait_commands();
    steps(60);
    expect_value("hole table entries", model.active_holes(), HOLE_SIZE);
    expect_counter(HOLE_FULL, 2);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();

    // filled to one free entry, then two segment NACKs to one SN
    fill_holes(HOLE_SIZE - 1);
    base = model.tx_next_ack;
    target = sn_after(base, 150);
    status = status_for(sn_after(base, 200));
    status.add_nack(target, 0, 1, 1, 2);
    status.add_nack(target, 0, 1, 5, 6);
    status.add_nack(target, 0, 1, 1, 2);
    status.add_nack(sn_after(base, 160), 0, 1, 7, END_OF_PDU);
    send(status);
    wait_commands();
    steps(60);
    expect_counter(HOLE_FULL, 4);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();

    // a segment NACK while a whole descriptor of the SN is pending
    ack_all();
    fill(100);
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    target = sn_after(base, 5);
    status = status_for(sn_after(base, 20));
    status.add_whole(target, 0);
    send(status);
    steps(40);
    status = status_for(sn_after(target, 1));
    status.add_nack(target, 0, 1, 10, 20);
    status.add_whole(target, 0);
    send(status);
    wait_commands();
    steps(60);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();

    // the table filled from empty and emptied again by its own retx_done pulses
    for (int round = 0; round < 3; round++) begin
      refill_holes();
    end

    // the lower half freed, then two segment NACKs back to back
    split_holes();
    ack_all();
    check_registers();

    // the bench allows 12 runs, so the freed-entry case ends this one
    ack_all();
    test_freed();
  endtask

  // Each round writes exactly HOLE_SIZE descriptors, so the number that an entry holds moves by 16
  // from one round to the next and its bit 4 takes both values.
  task automatic refill_holes();
    rlc_status status;
    int unsigned base;
    int unsigned full_before;
    ack_all();
    fill(100);
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    full_before = model.counters[HOLE_FULL];
    status = status_for(sn_after(base, 40));
    for (int index = 0; index < HOLE_SIZE; index++) begin
      status.add_nack(sn_after(base, index), 0, 1, 10, 20 + index);
    end
    send(status);
    wait_commands();
    steps(60);
    expect_value("hole table entries after a refill", model.active_holes(), HOLE_SIZE);
    expect_counter(HOLE_FULL, full_before);

    // covered repeats
    status = status_for(sn_after(base, 40));
    for (int index = 0; index < HOLE_SIZE; index++) begin
      status.add_nack(sn_after(base, index), 0, 1, 12, 18);
    end
    send(status);
    wait_commands();
    steps(60);
    expect_value("descriptors waiting after covered repeats", model.expected_retx.size(), HOLE_SIZE);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();
  endtask

  task automatic split_holes();
    rlc_status status;
    int unsigned base;
    int unsigned full_before;
    ack_all();
    fill(100);
    retx_ready_percent = 0;
    base = model.tx_next_ack;

    // whole-PDU NACKs between the segments keep the lookups apart, so the entries are taken in order
    status = status_for(sn_after(base, 2 * HOLE_SIZE));
    for (int index = 0; index < HOLE_SIZE; index++) begin
      status.add_nack(sn_after(base, 2 * index), 0, 1, 10, 20 + index);
      status.add_whole(sn_after(base, 2 * index + 1), 0);
    end
    send(status);
    wait_commands();
    steps(80);
    send_descriptors(HOLE_SIZE);
    while (pulses.size() > 0 || cycle - last_pulse_cycle < 4) begin
      step();
    end
    expect_value("hole table entries after half the pulses", model.active_holes(), HOLE_SIZE / 2);

    // the last of these finds the table full
    full_before = model.counters[HOLE_FULL];
    status = status_for(sn_after(base, 60));
    for (int index = 0; index <= HOLE_SIZE / 2; index++) begin
      status.add_nack(sn_after(base, 40 + index), 0, 1, 30, 40 + index);
    end
    send(status);
    wait_commands();
    steps(60);
    expect_counter(HOLE_FULL, full_before + 1);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();
  endtask

  // let exactly the given number of descriptors through, then hold retx_ready low again
  task automatic send_descriptors(int count);
    longint target;
    target = retx_total + count;
    retx_ready_percent = 100;
    while (retx_total + fire_retx < target) begin
      step();
    end
    retx_ready_percent = 0;
    step();
  endtask

  // leave the given number of hole-table entries pending, with retx_ready held low
  task automatic fill_holes(int count);
    rlc_status status;
    int unsigned base;
    ack_all();
    fill(300);
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 2 * count + 10));
    for (int index = 0; index < count; index++) begin
      status.add_nack(sn_after(base, 2 * index), 0, 1, 10, 20 + index);
    end
    send(status);
    wait_commands();
    steps(60);
    expect_value("hole table entries after the fill", model.active_holes(), count);
  endtask

  // every hole-table entry held at once, the upper four matched, freed and taken again

  task automatic wait_pulses();
    while (pulses.size() > 0 || cycle - last_pulse_cycle < 4) begin
      step();
    end
  endtask

  function automatic void add_wholes(rlc_status status, int unsigned base, int offsets[$]);
    foreach (offsets[index]) begin
      status.add_whole(sn_after(base, offsets[index]), 0);
    end
  endfunction

  task automatic send_and_hold(rlc_status status);
    send(status);
    wait_commands();
    steps(60);
  endtask

  task automatic test_holes();
    rlc_status status;
    int unsigned base;
    int unsigned full_before;
    int unsigned queued_before;
    int table_sns[16];
    int starts[16];
    int ends[16];
    int extra;
    int more[11];
    int last_full;
    int upper[4];
    int beyond;
    int held[$];

    next_length = 1000;
    done_delay_low = 2;
    done_delay_high = 6;

    // spaced lookups in round 0, back-to-back lookups in round 1
    for (int round = 0; round < 2; round++) begin
      int spacing;
      spacing = round == 0 ? 4 : 1;
      ack_all();
      fill(120);
      retx_ready_percent = 0;
      base = model.tx_next_ack;
      full_before = model.counters[HOLE_FULL];
      for (int index = 0; index < 16; index++) begin
        table_sns[index] = spacing * index;
        starts[index] = 16 * index + round;
        ends[index] = starts[index] + 150 + index;
      end
      extra = 15 * spacing + 2;
      for (int index = 0; index < 11; index++) begin
        more[index] = extra + 2 + 2 * index;
      end
      last_full = extra + 24;
      for (int index = 0; index < 4; index++) begin
        upper[index] = last_full + 2 + 2 * index;
      end
      beyond = last_full + 10;

      // sixteen segment NACKs of distinct SNs fill the table
      status = status_for(sn_after(base, table_sns[15] + 1));
      for (int index = 0; index < 16; index++) begin
        status.add_nack(sn_after(base, table_sns[index]), 0, 1, starts[index], ends[index]);
      end
      send_and_hold(status);
      expect_value("hole entries with the table full", model.active_holes(), HOLE_SIZE);
      expect_value("descriptors waiting for a full table", model.expected_retx.size(), 16);
      expect_counter(HOLE_FULL, full_before);

      // covered and uncovered ranges against the full table, and a segment of a new SN
      status = status_for(sn_after(base, extra + 1));
      for (int index = 0; index < 12; index++) begin
        status.add_whole(sn_after(base, table_sns[index]), 0);
      end
      for (int index = 12; index < 16; index++) begin
        status.add_nack(sn_after(base, table_sns[index]), 0, 1, starts[index] + 1, ends[index] - 1);
        if (index == 12) begin
          status.add_nack(sn_after(base, table_sns[index]), 0, 1, starts[index] - 50, ends[index] - 10);
        end
        if (index == 13) begin
          status.add_nack(sn_after(base, table_sns[index]), 0, 1, starts[index], ends[index] + 50);
        end
      end
      status.add_nack(sn_after(base, extra), 0, 1, 100, 200);
      send_and_hold(status);
      expect_value("descriptors after the full-table STATUS", model.expected_retx.size(), 17);
      expect_value("descriptor for a segment with the table full", model.expected_retx[16].segment, 0);
      expect_counter(HOLE_FULL, full_before + 3);

      // the lower twelve sent and done, so entries 12 to 15 stay
      send_descriptors(12);
      wait_pulses();
      expect_value("hole entries after twelve pulses", model.active_holes(), 4);

      // a new range of the SN in entry 12, eleven new SNs and one too many
      status = status_for(sn_after(base, last_full + 1));
      status.add_nack(sn_after(base, table_sns[12]), 0, 1, 100, 300);
      for (int index = 13; index < 16; index++) begin
        status.add_whole(sn_after(base, table_sns[index]), 0);
      end
      status.add_whole(sn_after(base, extra), 0);
      foreach (more[index]) begin
        status.add_nack(sn_after(base, more[index]), 0, 1, 20 + index, 400);
      end
      status.add_nack(sn_after(base, last_full), 0, 1, 50, 60);
      queued_before = model.expected_retx.size();
      full_before = model.counters[HOLE_FULL];
      send_and_hold(status);
      expect_value("hole entries after the refill", model.active_holes(), HOLE_SIZE);
      expect_value("descriptors from the refill", model.expected_retx.size() - queued_before, 13);
      expect_counter(HOLE_FULL, full_before + 1);

      // the four upper descriptors sent and done, then their entries taken by new SNs
      send_descriptors(4);
      wait_pulses();
      expect_value("hole entries after the upper four are done", model.active_holes(), 12);
      held.delete();
      held.push_back(table_sns[12]);
      held.push_back(extra);
      foreach (more[index]) begin
        held.push_back(more[index]);
      end
      held.push_back(last_full);
      status = status_for(sn_after(base, beyond + 1));
      add_wholes(status, base, held);
      foreach (upper[index]) begin
        status.add_nack(sn_after(base, upper[index]), 0, 1, 300 + index, 900);
      end
      status.add_nack(sn_after(base, beyond), 0, 1, 1, 2);
      queued_before = model.expected_retx.size();
      full_before = model.counters[HOLE_FULL];
      send_and_hold(status);
      expect_value("hole entries after the upper four are taken again", model.active_holes(), HOLE_SIZE);
      expect_value("descriptors for the upper four and one whole", model.expected_retx.size() - queued_before, 5);
      expect_counter(HOLE_FULL, full_before + 1);

      // repeats against the reused entries, one of them uncovered
      status = status_for(sn_after(base, beyond + 1));
      add_wholes(status, base, held);
      foreach (upper[index]) begin
        status.add_nack(sn_after(base, upper[index]), 0, 1, 310 + index, 800);
        if (index == 2) begin
          status.add_nack(sn_after(base, upper[index]), 0, 1, 100, 200);
        end
      end
      status.add_whole(sn_after(base, beyond), 0);
      queued_before = model.expected_retx.size();
      send_and_hold(status);
      expect_value("descriptors for repeats against a full table", model.expected_retx.size() - queued_before, 0);
      expect_counter(HOLE_FULL, full_before + 2);

      retx_ready_percent = 100;
      wait_settled();
      check_registers();
    end
    ack_all();
    check_registers();
    summary = $sformatf(", %0d ranges taken whole for a full table", model.counters[HOLE_FULL]);
  endtask

  // NACK bursts that keep the write buffer deep
  //
  // With three banks in turn, each write-back is posted in the cycle of the next read of its bank, so
  // it waits in the buffer. The walker writes back the SNs between the NACKs at the same time.

  function automatic rlc_status buffer_status(int unsigned base, int offsets[$], int ack_offset);
    rlc_status status;
    status = status_for(sn_after(base, ack_offset));
    status.add_whole(base, 0);
    foreach (offsets[index]) begin
      status.add_whole(sn_after(base, offsets[index]), 0);
    end
    return status;
  endfunction

  task automatic buffer_bursts();
    int unsigned base;
    longint written_before;
    int unsigned banks[3];
    int offsets[$];
    int ack_offset;
    int limit;

    next_length = 400;
    done_delay_low = 2;
    done_delay_high = 6;
    for (int round = 0; round < 6; round++) begin
      ack_all();
      fill(800);
      base = model.tx_next_ack;

      // one bank in the even rounds, three banks in turn in the odd ones
      banks[0] = random.below(8);
      banks[1] = banks[0];
      banks[2] = banks[0];
      if (round % 2 == 1) begin
        banks[1] = (banks[0] + 1 + random.below(7)) % 8;
        do begin
          banks[2] = random.below(8);
        end while (banks[2] == banks[0] || banks[2] == banks[1]);
      end
      limit = random.between(300, 700);
      offsets.delete();
      for (int offset = 1; offset < limit; offset++) begin
        if (bank_of(sn_after(base, offset)) == banks[offsets.size() % 3]) begin
          offsets.push_back(offset);
        end
      end
      ack_offset = limit + random.between(1, 40);

      // the lowest SN stays NACKed, so every SN that the walker releases is written back
      pulse_hold = 1;
      add_pdus(200);
      send(buffer_status(base, offsets, ack_offset));
      wait_commands();

      // the same NACKs again while every descriptor is pending
      written_before = model.written;
      send(buffer_status(base, offsets, ack_offset));
      wait_commands();
      wait_pdus();
      steps(100);
      expect_value("descriptors for repeats of pending SNs", model.written - written_before, 0);
      pulse_hold = 0;
      wait_settled();
      check_registers();
    end
    ack_all();
    check_registers();
  endtask

  // release guard and walker order

  task automatic test_release();
    rlc_status status;
    int unsigned base;
    int unsigned target;

    next_length = 300;
    fill(800);

    // acknowledged while its descriptor waits at the port
    retx_ready_percent = 0;
    base = model.tx_next_ack;
    target = sn_after(base, 5);
    status = status_for(sn_after(base, 10));
    status.add_whole(target, 0);
    send(status);
    wait_commands();
    steps(50);
    status = status_for(sn_after(base, 30));
    send(status);
    wait_commands();
    steps(200);
    if (model.expected_release.size() == 0) begin
      fail("releases left while the acknowledged SN was pending");
    end
    done_delay_low = 12;
    done_delay_high = 12;
    retx_ready_percent = 100;
    wait_settled();
    done_delay_low = 1;
    done_delay_high = 4;

    // acknowledged after its retx_done
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 10));
    status.add_whole(sn_after(base, 3), 2);
    send(status);
    wait_commands();
    wait_settled();
    status = status_for(sn_after(base, 20));
    send(status);
    wait_commands();
    wait_settled();

    // acknowledged while its retx_done is on its way, in every cycle of the pulse delay
    for (int delay = 0; delay < 8; delay++) begin
      base = model.tx_next_ack;
      done_delay_low = 1;
      done_delay_high = 8;
      status = status_for(sn_after(base, 10));
      status.add_whole(sn_after(base, 2), 0);
      send(status);
      wait_commands();
      while (model.expected_retx.size() > 0) begin
        step();
      end
      steps(delay);
      status = status_for(sn_after(base, 10));
      send(status);
      wait_commands();
      wait_settled();
    end

    // ACK_SN followed at once by NACKs just above the lower edge
    for (int round = 0; round < 24; round++) begin
      int position;
      ack_all();
      fill(130);
      retx_ready_percent = random.chance(50) ? 100 : random.between(20, 90);
      rel_ready_percent = random.chance(50) ? 100 : random.between(20, 90);
      base = model.tx_next_ack;
      status = status_for(sn_after(base, 120));
      position = random.between(0, 2);
      repeat (random.between(2, 8)) begin
        status.add_whole(sn_after(base, position), random.below(3));
        position += random.between(1, 5);
      end
      send(status);
      wait_commands();
      retx_ready_percent = 100;
      rel_ready_percent = 100;
      wait_settled();
    end
    retx_ready_percent = 100;
    rel_ready_percent = 100;

    // retx_done close before a NACK of the same SN: either outcome is allowed
    write_register(REG_MAX_RETX, 63);
    wait_accesses();
    for (int gap = 0; gap < 6; gap++) begin
      either_case(gap);
    end
    check_registers();
    older_run_case();
    check_registers();
    ack_all();
    check_registers();
    summary = $sformatf(", %0d of %0d optional descriptors skipped", optional_skipped, optional_total);

    // the bench allows 12 runs, so the stale-mark case ends this one
    ack_all();
    test_marks();
  endtask

  // A run waits behind a stalled expander while its own STATUS finishes the walk, and the next
  // STATUS walks while that run is in the expander. Offsets 500 to 598 were acknowledged before, so
  // the run takes about 100 cycles to reach offset 599, which the next STATUS acknowledges.
  task automatic older_run_case();
    rlc_status status;
    int unsigned base;
    ack_all();
    fill(900);
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 600));
    status.add_whole(sn_after(base, 300), 0);
    status.add_whole(sn_after(base, 599), 0);
    send(status);
    wait_commands();
    wait_settled();

    // a long run fills the queue, and only the descriptors of offsets 300 and 599 leave
    retx_ready_percent = 0;
    status = status_for(sn_after(base, 800));
    status.add_whole(sn_after(base, 300), 0);
    status.add_whole(sn_after(base, 599), 0);
    status.add_whole(sn_after(base, 600), 200);
    send(status);
    wait_commands();
    steps(300);
    send_descriptors(2);
    while (pulses.size() > 0 || cycle - last_pulse_cycle < 4) begin
      step();
    end

    status = status_for(sn_after(base, 600));
    status.add_whole(sn_after(base, 500), 100);
    send(status);
    send(status_for(sn_after(base, 600)));
    steps(600);
    retx_ready_percent = 100;
    wait_commands();
    wait_settled();
    expect_value("TX_Next_Ack after the walk behind the run", model.tx_next_ack, sn_after(base, 600));
  endtask

  // retx_done for SN X lands gap + 1 cycles before a NACK of X is accepted
  task automatic either_case(int gap);
    rlc_status status;
    int unsigned base;
    int unsigned target;
    add_pdus(50);
    wait_pdus();
    wait_settled();
    base = model.tx_next_ack;
    target = sn_after(base, 4);
    status = status_for(sn_after(base, 10));
    status.add_whole(target, 0);
    send(status);
    wait_commands();
    pulse_hold = 1;
    while (model.expected_retx.size() > 0) begin
      step();
    end
    steps(4);
    send_word(ack_word(sn_after(target, 1)));
    wait_commands();
    steps(8);
    command_pause = 1;
    send_word(nack_word(target, 0, 0, 0, 0));
    send_word(end_word(0));
    pulse_hold = 0;
    step();
    steps(gap);
    either_next = gap < 3;
    command_pause = 0;
    wait_commands();
    wait_settled();
    either_next = 0;
  endtask

  // window edges and the review cases

  task automatic test_window();
    rlc_status status;
    int unsigned base;
    int unsigned target;
    longint sent_before;

    // stale STATUS in the first cycle after a reset
    next_length = 1000;
    pulse_reset(3, 1, 1);
    wait_commands();
    wait_settled();
    expect_counter(STATUS_DISCARDED, 1);
    expect_value("TX_Next after the first notification", model.tx_next, 1);
    check_registers();

    fill(299);

    // NACKs below the lower edge, at and above ACK_SN, clipped at both ends
    status = status_for(100);
    send(status);
    wait_commands();
    wait_settled();
    status = status_for(150);
    status.add_whole(90, 0);
    status.add_whole(95, 10);
    status.add_whole(120, 40);
    status.add_whole(150, 0);
    status.add_whole(160, 3);
    send(status);
    wait_commands();
    wait_settled();
    expect_counter(NACK_DROPPED, 3);
    expect_counter(NACK_CLIPPED, 2);
    check_registers();

    // SNs that an earlier NACK of the same STATUS named, and segments of the last one
    ack_all();
    fill(300);
    done_delay_low = 12;
    done_delay_high = 16;
    sent_before = retx_total;
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 60));
    status.add_whole(sn_after(base, 2), 5);
    status.add_whole(sn_after(base, 4), 6);
    status.add_nack(sn_after(base, 9), 0, 1, 1, 2);
    status.add_whole(sn_after(base, 8), 0);
    status.add_nack(sn_after(base, 20), 3, 1, 5, 9);
    status.add_nack(sn_after(base, 22), 0, 1, 30, 40);
    status.add_nack(sn_after(base, 21), 0, 1, 1, 2);
    send(status);
    wait_commands();
    wait_settled();
    expect_counter(NACK_DROPPED, 5);
    expect_counter(NACK_CLIPPED, 3);
    expect_value("descriptors for the named SNs", retx_total - sent_before, 12);
    done_delay_low = 1;
    done_delay_high = 4;
    check_registers();

    // byte ranges: reversed, over the length, clipped runs, whole ranges
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 120));
    status.add_nack(sn_after(base, 60), 0, 1, model.length_of(sn_after(base, 60)) - 10, 5);
    status.add_nack(sn_after(base, 62), 3, 1, 40, 20);
    status.add_nack(sn_after(base, 66), 0, 1, model.length_of(sn_after(base, 66)), END_OF_PDU);
    status.add_nack(sn_after(base, 67), 0, 1, 0, model.length_of(sn_after(base, 67)));
    status.add_nack(sn_after(base, 68), 2, 1, model.length_of(sn_after(base, 68)) + 3, 7);
    status.add_nack(sn_after(base, 71), 2, 1, 9, model.length_of(sn_after(base, 72)) + 1);
    status.add_nack(sn_after(base, 74), 0, 1, 0, END_OF_PDU);
    status.add_nack(sn_after(base, 75), 4, 1, 0, END_OF_PDU);
    status.add_nack(sn_after(base, 80), 0, 1, 7, 7);
    status.add_nack(sn_after(base, 115), 9, 1, 11, 13);
    send(status);
    wait_commands();
    wait_settled();
    expect_counter(SEGMENT_WHOLE, 5);
    check_registers();

    // a run clipped below the window keeps its last SN's SOend and loses its SOstart
    status = status_for(sn_after(model.tx_next_ack, 30));
    status.add_nack(sn_after(model.tx_next_ack, -3), 6, 1, 17, 19);
    send(status);
    wait_commands();
    wait_settled();
    check_registers();

    // a late STATUS: NACK of an acknowledged SN in the window and of a released SN below it
    ack_all();
    fill(100);
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 40));
    status.add_whole(sn_after(base, 10), 0);
    send(status);
    wait_commands();
    wait_settled();
    target = model.counters[NACK_STALE];
    status = status_for(sn_after(base, 20));
    status.add_whole(sn_after(base, 5), 0);
    status.add_whole(sn_after(base, 10), 0);
    status.add_whole(sn_after(base, 15), 2);
    send(status);
    wait_commands();
    wait_settled();
    expect_counter(NACK_STALE, target + 2);
    check_registers();

    // a late ACK_SN below SNs already acknowledged lets TX_Next_Ack pass over them
    status = status_for(sn_after(base, 12));
    send(status);
    wait_commands();
    wait_settled();
    expect_value("TX_Next_Ack after the late acknowledgement", model.tx_next_ack, sn_after(base, 40));
    check_registers();

    // truncated STATUS PDUs
    base = model.tx_next_ack;
    status = status_for(sn_after(base, 50));
    status.add_whole(sn_after(base, 20), 0);
    status.add_whole(sn_after(base, 30), 1);
    status.cut = 1;
    send(status);
    wait_commands();
    wait_settled();
    status = status_for(sn_after(model.tx_next_ack, 40));
    status.cut = 1;
    send(status);
    wait_commands();
    wait_settled();
    status = status_for(sn_after(model.tx_next, 5));
    status.add_whole(model.tx_next_ack, 0);
    status.cut = 1;
    send(status);
    wait_commands();
    wait_settled();
    expect_counter(STATUS_ERROR, 2);
    check_registers();
    ack_all();

    test_poll();
    check_registers();

    // the bench allows 12 runs, so the poll timer cases end this one
    ack_all();
    test_pollcancel();
    test_pollstands();
    test_pollrace();
  endtask

  task automatic tick_once();
    longint start;
    start = cycle;
    tick_request = 1;
    step();
    while (tick_stage != 0) begin
      if (cycle - start > 20000) begin
        fail($sformatf("tick not given, stage %0d", tick_stage));
        return;
      end
      step();
    end
    if (verbose) begin
      note($sformatf("tick given, timer left %0d running %0d", model.timer_left, model.timer_running));
    end
  endtask

  task automatic test_poll();
    int unsigned poll_sn;

    write_register(REG_T_POLL_RETRANSMIT, 3);
    write_register(REG_POLL_PDU, 4);
    write_register(REG_POLL_BYTE, 2);
    wait_accesses();

    // counters
    add_pdu(100, 1);
    wait_pdus();
    wait_settled();
    expect_value("pdu_poll after a poll", pdu_poll, 0);
    for (int index = 0; index < 4; index++) begin
      add_pdu(100, 0);
      wait_pdus();
      steps(6);
      expect_value($sformatf("pdu_poll after %0d PDUs", index + 1), pdu_poll, index == 3);
    end
    add_pdu(100, 1);
    add_pdu(1000, 0);
    add_pdu(1000, 0);
    wait_pdus();
    steps(6);
    expect_value("pdu_poll at 2000 bytes", pdu_poll, 0);
    add_pdu(48, 0);
    wait_pdus();
    steps(6);
    expect_value("pdu_poll at 2048 bytes", pdu_poll, 1);
    write_register(REG_POLL_PDU, 0);
    write_register(REG_POLL_BYTE, 0);
    wait_accesses();
    add_pdu(5000, 1);
    repeat (40) begin
      add_pdu(16000, 0);
    end
    wait_pdus();
    steps(6);
    expect_value("pdu_poll with both thresholds 0", pdu_poll, 0);
    check_registers();

    // expiry without new data retransmits the poll PDU
    add_pdu(100, 1);
    wait_pdus();
    poll_sn = model.poll_sn;
    wait_settled();
    tick_once();
    tick_once();
    expect_counter(POLL_EXPIRED, 0);
    tick_once();
    expect_counter(POLL_EXPIRED, 1);
    wait_settled();
    expect_value("poll retransmissions", model.count_of(poll_sn), 1);
    expect_value("pdu_poll after expiry", pdu_poll, 1);
    check_registers();
    repeat (3) begin
      tick_once();
    end
    wait_settled();
    expect_value("poll retransmissions", model.count_of(poll_sn), 2);

    // expiry with new data retransmits the newest PDU
    add_pdu(100, 0);
    wait_pdus();
    wait_settled();
    repeat (3) begin
      tick_once();
    end
    wait_settled();
    expect_value("retransmissions of the newest PDU", model.count_of(model.wrap(longint'(model.tx_next) - 1)), 1);
    check_registers();

    // expiry queues TX_Next - 1 behind a stalled receiver, and the next expiry finds it pending
    retx_ready_percent = 0;
    repeat (3) begin
      tick_once();
    end
    steps(20);
    expect_value("descriptors waiting", model.expected_retx.size(), 1);
    repeat (3) begin
      tick_once();
    end
    steps(20);
    expect_counter(POLL_EXPIRED, 5);
    expect_value("timer running", model.timer_running, 0);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();

    // a good ACK_SN above POLL_SN stops the timer
    add_pdu(100, 1);
    wait_pdus();
    repeat (2) begin
      tick_once();
    end
    ack_all();
    repeat (4) begin
      tick_once();
    end
    wait_settled();
    expect_counter(POLL_EXPIRED, 5);

    // an ACK_SN equal to POLL_SN leaves it running
    add_pdu(100, 1);
    add_pdu(100, 0);
    wait_pdus();
    begin
      rlc_status status;
      status = status_for(model.poll_sn);
      send(status);
      wait_commands();
      wait_settled();
    end
    repeat (3) begin
      tick_once();
    end
    wait_settled();
    expect_counter(POLL_EXPIRED, 6);
    ack_all();
    check_registers();

    // PDU counter past 4,096, with idle cycles between the blocks
    write_register(REG_POLL_PDU, 4200);
    write_register(REG_POLL_BYTE, 0);
    wait_accesses();
    add_pdu(100, 1);
    repeat (4) begin
      fill(1000);
      ack_all();
    end
    fill(199);
    ack_all();
    expect_value("pdu_poll after 4199 PDUs", pdu_poll, 0);
    add_pdu(100, 0);
    wait_pdus();
    steps(6);
    expect_value("pdu_poll after 4200 PDUs", pdu_poll, 1);
    ack_all();
    check_registers();
  endtask

  // NACKs that all fall in one bank

  function automatic int unsigned bank_of(int unsigned sn);
    return (sn & 7) ^ ((sn >> 3) & 7) ^ ((sn >> 6) & 7);
  endfunction

  task automatic test_bank();
    rlc_status status;
    longint first;
    longint last;
    int count;
    int unsigned bank;

    next_length = 500;
    fill(1000);
    for (int round = 0; round < 3; round++) begin
      bank = round == 0 ? 0 : random.below(8);
      status = status_for(sn_after(model.tx_next_ack, 1000 - 8 * round));
      count = 0;
      for (int offset = 0; offset < 1000 - 8 * round; offset++) begin
        if (bank_of(sn_after(model.tx_next_ack, offset)) == bank) begin
          status.add_whole(sn_after(model.tx_next_ack, offset), 0);
          count++;
        end
      end
      send(status);
      first = -1;
      last = -1;
      while (commands.size() > 0 || nack_valid || model.expected_retx.size() > 0) begin
        step();
        if (fire_retx) begin
          if (first < 0) begin
            first = cycle + 1;
          end
          last = cycle + 1;
        end
      end
      wait_settled();
      note($sformatf("bank %0d: %0d NACKs, descriptors from cycle %0d to %0d", bank, count, first, last));
      if (round == 0) begin
        $display("FIGURE bank_nacks %0d", count);
        $display("FIGURE bank_cycles %0d", last - first + 1);
        summary = $sformatf(", %0d one-bank NACKs in %0d cycles", count, last - first + 1);
      end
      if (last - first > 2 * (count - 1)) begin
        fail($sformatf("one-bank NACKs at %0d cycles for %0d, slower than one every two cycles",
                       last - first + 1, count));
      end
      check_registers();
      ack_all();
      add_pdus(1000 - 8 * (round + 1));
      wait_pdus();
    end

    buffer_bursts();
  endtask

  // descriptor numbers wrap while one SN keeps an old number

  task automatic test_wrap();
    rlc_status status;
    longint stale_number;
    longint target_number;
    int unsigned kept;

    next_length = 200;
    fill(1001);
    kept = 1000;
    status = status_for(1001);
    status.add_whole(0, 255);
    status.add_whole(255, 255);
    status.add_whole(510, 255);
    status.add_whole(765, 235);
    status.add_whole(kept, 0);
    send(status);
    wait_commands();
    wait_settled();
    stale_number = model.entries[kept].latest;
    target_number = stale_number + 16384;

    // NACK SNs 0 to 999 again and again, leaving SN 1000 alone
    gate_enable = 1;
    gate_hold_percent = 0;
    while (model.written + 1000 <= target_number - 60) begin
      status = status_for(kept);
      status.add_whole(0, 255);
      status.add_whole(255, 255);
      status.add_whole(510, 255);
      status.add_whole(765, 235);
      send(status);
      wait_commands();
    end
    wait_settled();
    begin
      int remaining;
      remaining = int'(target_number - 60 - model.written);
      if (remaining > 0) begin
        status = status_for(kept);
        status.add_whole(0, remaining > 255 ? 255 : remaining);
        if (remaining > 255) begin
          status.add_whole(255, remaining - 255 > 255 ? 255 : remaining - 255);
        end
        if (remaining > 510) begin
          status.add_whole(510, remaining - 510 > 255 ? 255 : remaining - 510);
        end
        if (remaining > 765) begin
          status.add_whole(765, remaining - 765);
        end
        send(status);
        wait_commands();
        wait_settled();
      end
    end
    gate_enable = 0;

    // the old number of SN 1000 now lies among the descriptors in flight
    retx_ready_percent = 0;
    status = status_for(1001);
    status.add_whole(0, 120);
    status.add_whole(kept, 0);
    send(status);
    wait_commands();
    steps(300);
    note($sformatf("SN %0d kept descriptor number %0d, descriptors written %0d, done %0d", kept, stale_number,
                   model.written, model.done));
    if (!(model.written > target_number && target_number >= model.done)) begin
      fail("the wrap case was not set up");
    end
    expect_value("descriptors expected for SN 1000", model.expected_retx[model.expected_retx.size() - 1].sn, kept);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();
    ack_all();
    wrap_releases();
    summary = $sformatf(", %0d descriptors", retx_total);
  endtask

  // whole-PDU runs of at most 255 SNs over the given count of SNs
  function automatic void add_runs(rlc_status status, int unsigned first, int count);
    int offset;
    int length;
    offset = 0;
    while (offset < count) begin
      length = count - offset > 255 ? 255 : count - offset;
      status.add_whole(sn_after(first, offset), length);
      offset += length;
    end
  endfunction

  // releases while the write count has passed a multiple of 2^14 and the done count has not
  task automatic wrap_releases();
    rlc_status status;
    int unsigned base;
    longint crossing;
    longint start;

    fill(1000);
    base = model.tx_next_ack;
    crossing = (model.written / 16384 + 1) * 16384;
    gate_enable = 1;
    gate_hold_percent = 0;
    while (model.written + 1000 <= crossing - 20) begin
      status = status_for(sn_after(base, 1000));
      add_runs(status, base, 1000);
      send(status);
      wait_commands();
    end
    wait_settled();
    if (model.written < crossing - 20) begin
      status = status_for(sn_after(base, 1000));
      add_runs(status, base, int'(crossing - 20 - model.written));
      send(status);
      wait_commands();
      wait_settled();
    end
    gate_enable = 0;

    // 40 descriptors across the crossing wait at the port
    retx_ready_percent = 0;
    status = status_for(sn_after(base, 40));
    status.add_whole(base, 40);
    send(status);
    wait_commands();
    steps(100);
    if (!(model.written > crossing && model.done < crossing)) begin
      fail("the crossing of the write count was not set up");
    end

    // SNs above them have no descriptor waiting and must leave before any retx_done
    status = status_for(sn_after(base, 200));
    status.add_whole(base, 40);
    send(status);
    wait_commands();
    start = cycle;
    while (model.expected_release.size() > 0 && cycle - start < 1000) begin
      step();
    end
    expect_value("releases still waiting 1000 cycles after the ACK, with retx_ready low",
                 model.expected_release.size(), 0);
    retx_ready_percent = 100;
    wait_settled();
    check_registers();
    ack_all();
  endtask

  // resets in mid-traffic

  task automatic test_reset();
    gate_enable = 1;
    gate_hold_percent = 30;
    tick_period = 250;
    next_tick = cycle + 250;
    write_register(REG_T_POLL_RETRANSMIT, 4);
    wait_accesses();
    for (int round = 0; round < 12; round++) begin
      random_traffic(random.between(300, 1200), random.between(200, 900), 0);
      pulse_reset(round % 4 == 3 ? random.between(3, 40) : 2, round % 3 == 0, round % 2 == 0);
      write_register(REG_T_POLL_RETRANSMIT, 4);
      wait_accesses();
      if (round % 3 == 1) begin
        check_registers();
      end
    end
    random_traffic(800, 600, 0);
    tick_period = 0;
    retx_ready_percent = 100;
    rel_ready_percent = 100;
    wait_commands();
    wait_settled();
    check_registers();
    ack_all();
    check_registers();
  endtask

  // registers

  task automatic test_regs();
    logic [15:0] value;

    // reset values and reserved addresses
    for (int address = 0; address < address_space; address++) begin
      read_register(address);
    end
    wait_accesses();

    // read and write
    write_register(REG_POLL_PDU, 16'hA5C3);
    read_register(REG_POLL_PDU);
    write_register(REG_POLL_BYTE, 16'h5A3C);
    read_register(REG_POLL_BYTE);
    write_register(REG_T_POLL_RETRANSMIT, 16'hFFFF);
    read_register(REG_T_POLL_RETRANSMIT);
    write_register(REG_MAX_RETX, 16'h002A);
    read_register(REG_MAX_RETX);
    write_register(REG_MAX_RETX, 16'h0015);
    read_register(REG_MAX_RETX);
    write_register(REG_SN_LENGTH, 0);
    read_register(REG_SN_LENGTH);
    write_register(REG_SN_LENGTH, 1);
    read_register(REG_SN_LENGTH);
    for (int address = 0; address < address_space; address++) begin
      if (address > REG_MAX_RETX) begin
        write_register(address, 16'hFFFF);
      end
    end
    for (int address = 0; address < address_space; address++) begin
      read_register(address);
    end
    wait_accesses();
    write_register(REG_POLL_PDU, 16);
    write_register(REG_POLL_BYTE, 64);
    write_register(REG_T_POLL_RETRANSMIT, 45);
    write_register(REG_MAX_RETX, 3);
    wait_accesses();

    // counters count, and a write clears them
    add_pdu(100, 0);
    pdus.push_back(pdu_word(5, next_handle, 100, 0, 0));
    pdus.push_back(pdu_word(queued_sn(), next_handle + 1, 0, 0, 0));
    next_handle += 2;
    wait_pdus();
    check_registers();
    expect_counter(PDU_DROPPED, 2);
    write_register(REG_COUNTER_FIRST + PDU_DROPPED, 16'h1234);
    read_register(REG_COUNTER_FIRST + PDU_DROPPED);
    wait_accesses();

    // STATUS bit 1 is cleared by writing 1
    fill(40);
    repeat (3) begin
      rlc_status status;
      status = status_for(sn_after(model.tx_next_ack, 10));
      status.add_whole(model.tx_next_ack, 1);
      send(status);
      wait_commands();
      wait_settled();
    end
    expect_value("sticky bit", model.max_reached, 1);
    check_registers();
    write_register(REG_SN_LENGTH, 0);
    read_register(REG_SN_LENGTH);
    wait_accesses();
    expect_value("SN length written with SNs in the window", model.sn_length, 1);
    write_register(REG_STATUS, 16'hFFFD);
    read_register(REG_STATUS);
    write_register(REG_STATUS, 16'h0002);
    read_register(REG_STATUS);
    wait_accesses();
    expect_value("sticky bit after the write", model.max_reached, 0);

    // accesses in consecutive cycles
    for (int index = 0; index < 16; index++) begin
      write_register(REG_POLL_PDU, 16'(index * 7 + 1));
      read_register(REG_POLL_PDU);
    end
    read_register(REG_TX_NEXT_LOW);
    read_register(REG_TX_NEXT_HIGH);
    write_register(REG_POLL_PDU, 16);
    wait_accesses();

    // pdu_full at 1008 and 1009 SNs, and a notification waiting at 1024
    ack_all();
    fill(1008);
    wait_settled();
    steps(4);
    expect_value("pdu_full at 1008 SNs", pdu_full, 0);
    check_registers();
    add_pdu(100, 0);
    wait_pdus();
    steps(3);
    expect_value("pdu_full at 1009 SNs", pdu_full, 1);
    check_registers();
    respect_full = 0;
    add_pdus(15);
    wait_pdus();
    add_pdu(100, 0);
    steps(50);
    expect_value("notification accepted at 1024 SNs", pdus.size() + pdu_valid, 1);
    check_registers_busy();
    begin
      rlc_status status;
      status = status_for(sn_after(model.tx_next_ack, 3));
      send(status);
    end
    wait_pdus();
    respect_full = 1;
    wait_commands();
    wait_settled();
    expect_value("pdu_full at 1022 SNs", pdu_full, 1);
    ack_all();
    steps(4);
    expect_value("pdu_full after the acknowledgement", pdu_full, 0);
    check_registers();

    // SN length of 12 bits, across the wrap
    pulse_reset(2);
    write_register(REG_SN_LENGTH, 0);
    wait_accesses();
    next_length = 64;
    for (int block = 0; block < 5; block++) begin
      rlc_status status;
      fill(900);
      status = status_for(sn_after(model.tx_next_ack, 890));
      status.add_whole(sn_after(model.tx_next_ack, 480), 30);
      status.add_whole(sn_after(model.tx_next_ack, 885), 1);
      send(status);
      wait_commands();
      wait_settled();
      ack_all();
    end
    check_registers();
    gate_enable = 1;
    begin
      rlc_status status;
      fill(60);
      status = status_for(sn_after(model.tx_next_ack, 50));
      status.add_whole(sn_after(model.tx_next_ack, -3), 6);
      status.add_nack(sn_after(model.tx_next_ack, 10), 30, 1, 20, 10);
      status.add_whole(sn_after(model.tx_next_ack, 45), 10);
      send(status);
      status = status_for(sn_after(model.tx_next, 2));
      status.add_whole(model.tx_next_ack, 0);
      send(status);
      wait_commands();
      wait_settled();
    end
    gate_enable = 0;
    check_registers();
    summary = $sformatf(", TX_Next %0d with 12-bit SNs", model.tx_next);
  endtask

  // registers while a notification waits: only those that cannot move
  task automatic check_registers_busy();
    for (int address = register_busy_first; address <= register_busy_last; address++) begin
      read_register(address);
    end
    wait_accesses();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model = new();
    random = new(seed);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * CYCLE_LIMIT * 1.0);
        fail("watchdog: cycle limit reached");
        finish_run();
      end
    join_none
    reset_active = 1;
    reset_fall = 1;
    steps(8);
    reset_active = 0;
    reset_rise = cycle + 2;
    steps(RESET_RECOVERY + 2);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stall": test_stall();
      "segments": test_segments();
      "holes": test_holes();
      "release": test_release();
      "window": test_window();
      "bank": test_bank();
      "wrap": test_wrap();
      "reset": test_reset();
      "regs": test_regs();
      "marks": test_marks();
      "freed": test_freed();
      "pollrace": test_pollrace();
      "pollcancel": test_pollcancel();
      "pollstands": test_pollstands();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
