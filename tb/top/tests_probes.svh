  // phase result, from the errors counted since the phase began
  int unsigned phase_errors_at;
  string       phase_name;

  function void phase_begin(string name);
    phase_name = name;
    phase_errors_at = errors + u_ring.errors;
    $display("PHASE %s cycle %0d", name, cycle);
  endfunction

  function void phase_end();
    int unsigned found;
    found = errors + u_ring.errors - phase_errors_at;
    $display("PHASE %s %s, %0d errors, cycle %0d", phase_name, found == 0 ? "passed" : "FAILED", found, cycle);
  endfunction

  // the model's owed descriptors against those that the rules give
  function void expect_owed(int unsigned bearer, bit [95:0] words[$], string step);
    rlc_model_pkg::rlc_window_model model;
    model = scoreboard[bearer].model;
    if (model.expected_retx.size() != words.size()) begin
      fail($sformatf("%s: the model owes %0d descriptors, the rules give %0d", step, model.expected_retx.size(),
                     words.size()));
      return;
    end
    foreach (words[i]) begin
      if (rlc_model_pkg::descriptor_word(model.expected_retx[i], bearer) != words[i]) begin
        fail($sformatf("%s: the model owes %s, the rules give %s", step,
                       rlc_model_pkg::descriptor_text(rlc_model_pkg::descriptor_word(model.expected_retx[i], bearer)),
                       rlc_model_pkg::descriptor_text(words[i])));
      end
    end
  endfunction

  function automatic bit [95:0] expected_descriptor(int unsigned bearer, bit [17:0] sn, bit [15:0] so_start,
                                                    bit [15:0] so_end, bit segment);
    rlc_model_pkg::descriptor_t descriptor;
    descriptor.sn = sn;
    descriptor.handle = scoreboard[bearer].model.handle_of(sn);
    descriptor.so_start = so_start;
    descriptor.so_end = so_end;
    descriptor.poll = 0;
    descriptor.segment = segment;
    return rlc_model_pkg::descriptor_word(descriptor, bearer);
  endfunction

  // hole table with one free entry: a covered segment of SN 4, an uncovered one, then SN 22 two
  // NACKs later
  localparam int HOLE_ORDER_BEARER = 1;

  task automatic hole_table_segment_order();
    int unsigned bearer;
    status_pdu pdu;
    bit [95:0] owed[$];
    bearer = HOLE_ORDER_BEARER;
    phase_begin("hole_table_segment_order");
    repeat (40) begin
      notify(bearer, 0, 1000);
    end
    wait_notifications_landed(bearer);
    retx_ready_mode = READY_LOW;

    // fifteen entries, SN 4 among them
    pdu = new(bearer, 1);
    pdu.ack_sn = 20;
    pdu.add_nack(4, 1, 100, 199);
    for (int i = 0; i < 14; i++) begin
      pdu.add_nack(6 + i, 1, 10 + i, 50 + i);
    end
    send_status(pdu);
    wait_cycles(80);
    if (scoreboard[bearer].model.active_holes() != 15) begin
      fail($sformatf("hole_table_segment_order: %0d hole entries before the probe, expected 15",
                     scoreboard[bearer].model.active_holes()));
    end

    pdu = new(bearer, 1);
    pdu.ack_sn = 30;
    pdu.add_nack(4, 1, 120, 180);
    pdu.add_nack(4, 1, 160, 260);
    pdu.add_nack(20);
    pdu.add_nack(21);
    pdu.add_nack(22, 1, 10, 20);
    pdu.encode();
    status_queue.push_back(pdu);

    // the last free entry goes to SN 4, so SN 22 is taken whole
    while (status_queue.size() != 0 || status_busy || beat_open) begin
      @(posedge clk);
    end
    owed.delete();
    for (int i = 0; i < 15; i++) begin
      owed.push_back(expected_descriptor(bearer, i == 0 ? 4 : 5 + i, i == 0 ? 100 : 9 + i, i == 0 ? 199 : 49 + i, 1));
    end
    owed.push_back(expected_descriptor(bearer, 4, 160, 260, 1));
    owed.push_back(expected_descriptor(bearer, 20, 0, 16'hFFFF, 0));
    owed.push_back(expected_descriptor(bearer, 21, 0, 16'hFFFF, 0));
    owed.push_back(expected_descriptor(bearer, 22, 0, 16'hFFFF, 0));
    expect_owed(bearer, owed, "hole_table_segment_order");
    wait_cycles(80);
    retx_ready_mode = READY_HIGH;
    drain(2000);
    check_counters(bearer);
    phase_end();
  endtask

  // the same single-SN NACKs three times; retx_ready rises while the third STATUS is being parsed
  localparam int REPEAT_BEARER = 3;
  localparam int REPEAT_FIRST = 50;
  localparam int REPEAT_COUNT = 42;
  localparam int REPEAT_FILLER = 31;

  function automatic status_pdu repeated_status(bit with_filler);
    status_pdu pdu;
    pdu = new(REPEAT_BEARER, 1);
    pdu.ack_sn = REPEAT_FIRST + REPEAT_COUNT + 8;
    if (with_filler) begin
      for (int i = 0; i < REPEAT_FILLER; i++) begin
        pdu.add_nack(10 + i);
      end
    end
    for (int i = 0; i < REPEAT_COUNT; i++) begin
      pdu.add_nack(REPEAT_FIRST + i);
    end
    pdu.encode();
    return pdu;
  endfunction

  task automatic walker_repeated_nacks();
    int unsigned bearer;
    longint unsigned rise;
    bearer = REPEAT_BEARER;
    phase_begin("walker_repeated_nacks");
    repeat (REPEAT_FIRST + REPEAT_COUNT + 20) begin
      notify(bearer, 0, 500);
    end
    wait_notifications_landed(bearer);
    retx_ready_mode = READY_LOW;

    // 42 descriptors held at the port, then the same NACKs while they are pending
    status_queue.push_back(repeated_status(0));
    wait_sources_idle();
    wait_cycles(120);
    status_queue.push_back(repeated_status(0));
    wait_sources_idle();
    wait_cycles(120);
    if (scoreboard[bearer].model.expected_retx.size() != REPEAT_COUNT) begin
      fail($sformatf("walker_repeated_nacks: the model owes %0d descriptors after the repeat, expected %0d",
                     scoreboard[bearer].model.expected_retx.size(), REPEAT_COUNT));
    end

    // The filler NACKs name SNs that the first STATUS acknowledged. They put about 30 parser cycles
    // between the rise of retx_ready and the first repeated NACK, so every held descriptor is
    // accepted well before the NACK of its SN.
    status_queue.push_back(repeated_status(1));
    while (!(beat_open && beat_bearer == bearer)) begin
      @(posedge clk);
    end
    rise = cycle;
    retx_ready_mode = READY_HIGH;
    while (beat_open) begin
      @(posedge clk);
    end
    $display("walker_repeated_nacks: third STATUS parsed in %0d cycles after retx_ready rose", cycle - rise);
    drain();
    check_counters(bearer);
    phase_end();
  endtask

  // a run of eight NACKed SNs right after a one-SN NACK, met by the walker after a pending SN
  localparam int JUMP_BEARER = 6;

  task automatic walker_reads_in_flight();
    int unsigned bearer;
    status_pdu pdu;
    bearer = JUMP_BEARER;
    phase_begin("walker_reads_in_flight");
    repeat (64) begin
      notify(bearer, 0, 400);
    end
    wait_notifications_landed(bearer);
    retx_ready_mode = READY_LOW;

    // SN 3 pending, so that the next walk stops at it
    pdu = new(bearer, 1);
    pdu.ack_sn = 3;
    send_status(pdu);
    pdu = new(bearer, 1);
    pdu.ack_sn = 4;
    pdu.add_nack(3);
    send_status(pdu);
    wait_cycles(60);

    // Once the pending SN is done, the walker jumps twice in consecutive cycles. A read issued
    // before the second jump shares its slot with the SN that the walker lands on.
    for (int gap = 0; gap < 3; gap++) begin
      int unsigned low;
      low = 4 + 20 * gap;
      pdu = new(bearer, 1);
      pdu.ack_sn = low + 18;
      pdu.add_nack(low + 1 + gap);
      pdu.add_nack(low + 2 + gap, 0, 0, 16'hFFFF, 1, 8);
      send_status(pdu);
      wait_cycles(80);
      retx_ready_mode = READY_HIGH;
      drain();
      retx_ready_mode = READY_LOW;
      if (gap != 2) begin
        pdu = new(bearer, 1);
        pdu.ack_sn = low + 21;
        pdu.add_nack(low + 20);
        send_status(pdu);
        wait_cycles(60);
      end
    end
    retx_ready_mode = READY_HIGH;
    pdu = new(bearer, 1);
    pdu.ack_sn = scoreboard[bearer].tx_next();
    send_status(pdu);
    drain();
    check_counters(bearer);
    phase_end();
  endtask

  // descriptor numbers cross 2^14 while some SNs are pending
  localparam int CROSS_BEARER = 7;
  localparam int CROSS_SPAN = 1000;
  localparam int CROSS_HELD = 80;
  localparam int CROSS_BEFORE = 40;

  function automatic status_pdu cross_status(bit [17:0] ack_sn, int unsigned count);
    status_pdu pdu;
    pdu = new(CROSS_BEARER, 1);
    pdu.ack_sn = ack_sn;
    for (int first = 0; first < count; first += 255) begin
      pdu.add_nack(first, 0, 0, 0, 1, (count - first > 255) ? 255 : count - first);
    end
    pdu.encode();
    return pdu;
  endfunction

  task automatic pending_wrap_top();
    int unsigned bearer;
    longint first_number;
    rlc_model_pkg::rlc_window_model model;
    status_pdu pdu;
    bit [95:0] owed[$];
    bearer = CROSS_BEARER;
    model = scoreboard[bearer].model;
    phase_begin("pending_wrap_top");
    repeat (CROSS_SPAN + 1) begin
      notify(bearer, 0, 300);
    end
    wait_notifications_landed(bearer);

    // numbers up to 40 below 16,384; every STATUS NACKs all that it acknowledges, so nothing is
    // released and every SN stays NACKed
    while (model.written + CROSS_SPAN <= 16384 - CROSS_BEFORE) begin
      status_queue.push_back(cross_status(CROSS_SPAN, CROSS_SPAN));
      drain();
    end
    if (model.written < 16384 - CROSS_BEFORE) begin
      status_queue.push_back(cross_status(16384 - CROSS_BEFORE - model.written, 16384 - CROSS_BEFORE - model.written));
      drain();
    end

    // 80 held descriptors, numbers 16,344 to 16,423
    retx_ready_mode = READY_LOW;
    first_number = model.written;
    status_queue.push_back(cross_status(CROSS_HELD, CROSS_HELD));
    wait_sources_idle();
    wait_cycles(200);
    $display("pending_wrap_top: held descriptors %0d to %0d", first_number, model.written - 1);
    if (!(first_number < 16384 && model.written > 16384 && model.done == first_number)) begin
      fail("pending_wrap_top: the numbers do not straddle 16,384");
    end

    // Pending on both sides of the wrap (oldest, last before it, first after it, newest), one segment
    // of a pending whole PDU, and two SNs that are not pending. The partition holds an ACK until the
    // walker of the previous STATUS is done, and the model takes the NACKs at the last beat, so
    // retx_ready stays low until both agree.
    pdu = new(bearer, 1);
    pdu.ack_sn = CROSS_SPAN;
    pdu.add_nack(0);
    pdu.add_nack(CROSS_BEFORE - 1);
    pdu.add_nack(CROSS_BEFORE);
    pdu.add_nack(CROSS_BEFORE + 1, 1, 5, 50);
    pdu.add_nack(CROSS_HELD - 1);
    pdu.add_nack(CROSS_HELD);
    pdu.add_nack(CROSS_SPAN - 1);
    while (model.expected_release.size() != 0) begin
      @(posedge clk);
    end
    send_status(pdu);
    wait_cycles(200);
    owed.delete();
    for (int i = 0; i < CROSS_HELD; i++) begin
      owed.push_back(expected_descriptor(bearer, i, 0, 16'hFFFF, 0));
    end
    owed.push_back(expected_descriptor(bearer, CROSS_HELD, 0, 16'hFFFF, 0));
    owed.push_back(expected_descriptor(bearer, CROSS_SPAN - 1, 0, 16'hFFFF, 0));
    expect_owed(bearer, owed, "pending_wrap_top");
    retx_ready_mode = READY_HIGH;
    drain();
    check_counters(bearer);

    pdu = new(bearer, 1);
    pdu.ack_sn = scoreboard[bearer].tx_next();
    send_status(pdu);
    drain();
    check_counters(bearer);
    phase_end();
  endtask

  // +phase=NAME runs one phase alone
  task automatic test_probes();
    string only;
    if (!$value$plusargs("phase=%s", only)) begin
      only = "";
    end
    write_top(TOP_TICK_DIVIDER, 0);
    if (only == "" || only == "walker_repeated_nacks") begin
      walker_repeated_nacks();
    end
    if (only == "" || only == "walker_reads_in_flight") begin
      walker_reads_in_flight();
    end
    if (only == "" || only == "pending_wrap_top") begin
      pending_wrap_top();
    end
  endtask

  task automatic test_holes();
    write_top(TOP_TICK_DIVIDER, 0);
    hole_table_segment_order();
    one_bank_bursts();
  endtask

  // Single-SN NACKs that all fall in one bank, twice on the same SNs, with new PDUs and walker
  // write-backs beside them. The bursts fill the write buffer, and the second pass and the final
  // releases read back every entry that it held. Each burst must run at one NACK every two cycles.
  localparam int BANK_BURST_NACKS = 48;
  localparam int BANK_BURST_SPAN = 400;
  localparam int BANK_BURST_PDUS = 120;

  function automatic bit [2:0] bank_of(bit [17:0] sn);
    return sn[2:0] ^ sn[5:3] ^ sn[8:6];
  endfunction

  task automatic one_bank_bursts();
    phase_begin("one_bank_bursts");
    for (int b = 0; b < BEARERS; b++) begin
      status_pdu pdu;
      bit [17:0] sn;
      bit [17:0] burst[$];
      bit [2:0] bank;

      pdu = new(b, parser_long_sn[b]);
      pdu.ack_sn = scoreboard[b].tx_next();
      send_status(pdu);
      drain();
      repeat (BANK_BURST_SPAN) begin
        notify(b, 0, 500);
      end
      wait_notifications_landed(b);

      sn = scoreboard[b].tx_next_ack();
      bank = bank_of(sn);
      burst.delete();
      while (burst.size() < BANK_BURST_NACKS) begin
        if (bank_of(sn) == bank) begin
          burst.push_back(sn);
        end
        sn = (sn + 1) & sn_mask(b);
      end

      for (int round = 0; round < 2; round++) begin
        pdu = new(b, parser_long_sn[b]);
        pdu.ack_sn = (burst[BANK_BURST_NACKS - 1] + 1) & sn_mask(b);
        foreach (burst[i]) begin
          pdu.add_nack(burst[i]);
        end
        pdu.encode();
        descriptor_cycles[b].delete();
        recording_descriptors = 1;
        status_queue.push_back(pdu);
        repeat (BANK_BURST_PDUS) begin
          notify(b, 0, 300);
        end
        drain();
        recording_descriptors = 0;
        if (descriptor_cycles[b].size() != BANK_BURST_NACKS) begin
          fail($sformatf("bearer %0d one-bank burst %0d gave %0d descriptors for %0d NACKs", b, round,
                         descriptor_cycles[b].size(), BANK_BURST_NACKS));
        end
        else if (descriptor_cycles[b][$] - descriptor_cycles[b][0] > 2 * (BANK_BURST_NACKS - 1)) begin
          fail($sformatf("bearer %0d one-bank burst %0d took %0d cycles from the first descriptor to the last, allowed %0d",
                         b, round, descriptor_cycles[b][$] - descriptor_cycles[b][0], 2 * (BANK_BURST_NACKS - 1)));
        end
      end

      pdu = new(b, parser_long_sn[b]);
      pdu.ack_sn = scoreboard[b].tx_next();
      send_status(pdu);
      drain();
      check_counters(b);
    end
    phase_end();
  endtask
