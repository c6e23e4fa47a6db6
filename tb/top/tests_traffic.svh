  // SNs whose descriptor left this recently may still be pending inside the partition
  localparam int PENDING_MARGIN = 200;

  longint unsigned descriptor_cycle_of[BEARERS][bit [17:0]];

  always @(posedge clk) begin
    if (retx_valid && retx_ready && !core_settling) begin
      descriptor_cycle_of[retx_data[95:93]][retx_data[17:0]] = cycle;
    end
  end

  // An SN is NACKed by the random traffic only when its pending state cannot change while the
  // NACK travels, because whether a late retx_done is seen is left free by the specification.
  function automatic bit sn_safe(int unsigned bearer, bit [17:0] sn);
    if (scoreboard[bearer].sn_busy(sn)) begin
      return 0;
    end
    if (descriptor_cycle_of[bearer].exists(sn) && cycle - descriptor_cycle_of[bearer][sn] < PENDING_MARGIN) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit [15:0] random_offset(int unsigned bearer, bit [17:0] sn, int unsigned kind);
    int unsigned length;
    length = scoreboard[bearer].pdu_length(sn);
    if (length == 0) begin
      length = 100;
    end
    case (kind)
      0: return random_below(length);
      1: return 16'hFFFF;
      2: return length + random_below(100);
      default: return 0;
    endcase
  endfunction

  // A STATUS built on the bearer's window as the model has it, up to the given TX_Next. Its NACKs
  // rise strictly, and one SN repeats only in a segment NACK that follows a segment NACK of it.
  function automatic status_pdu random_status(int unsigned bearer, bit [17:0] high);
    status_pdu pdu;
    bit [17:0] mask;
    bit [17:0] low;
    int unsigned span;
    int unsigned choice;
    bit long_sn;
    mask = sn_mask(bearer);
    low = scoreboard[bearer].tx_next_ack();
    span = (high - low) & mask;
    // a bit-select of a module variable reaches the constructor wrongly in Verilator 5.046, so it
    // goes through a local first
    long_sn = parser_long_sn[bearer];
    pdu = new(bearer, long_sn);
    choice = random_below(100);

    if (choice < 3) begin
      pdu.dc = chance(50);
      pdu.cpt = pdu.dc ? random_below(8) : 1 + random_below(7);
      pdu.ack_sn = low;
      pdu.add_nack(low);
      pdu.padding = random_below(20);
      pdu.pad_value = random_word();
    end
    else if (choice < 7) begin
      pdu.ack_sn = (high + 300 + random_below(500)) & mask;
      pdu.add_nack(low);
    end
    else begin
      int unsigned nacks;
      int unsigned ack_offset;
      int unsigned position;
      int unsigned last_named;
      bit have_previous;
      bit previous_segment;
      bit stale_first;
      bit [17:0] stale_sn;
      bit beyond_last;
      bit beyond_segment;

      pdu.ack_sn = (low + random_below(span + 1)) & mask;
      ack_offset = (pdu.ack_sn - low) & mask;
      nacks = random_below(7);
      stale_first = chance(12);
      stale_sn = (low - 1 - random_below(20)) & mask;
      beyond_last = chance(10);
      beyond_segment = chance(50);

      // below the window, so it can only come first
      if (stale_first) begin
        pdu.add_nack(stale_sn);
      end

      position = 0;
      last_named = 0;
      have_previous = 0;
      previous_segment = 0;
      for (int i = 0; i < nacks; i++) begin
        bit [17:0] sn;
        bit segment;
        bit has_range;
        bit [7:0] range;
        int unsigned start_kind;
        int unsigned end_kind;
        bit [15:0] so_start;
        bit [15:0] so_end;
        bit all_safe;
        position += random_below(12);
        sn = (low + position) & mask;
        segment = chance(40);
        has_range = chance(30);
        range = random_below(6);
        start_kind = random_below(4) == 3 ? 2 : 0;
        end_kind = random_below(4);
        so_start = random_offset(bearer, sn, start_kind);
        so_end = random_offset(bearer, sn, end_kind);
        if (!has_range) begin
          range = 0;
        end
        all_safe = 1;
        for (int j = 1; j < range; j++) begin
          if (!sn_safe(bearer, (sn + j) & mask)) begin
            all_safe = 0;
          end
        end
        if (!all_safe) begin
          has_range = 0;
          range = 0;
        end
        if (position >= ack_offset || !sn_safe(bearer, sn)) begin
          continue;
        end
        if (have_previous && position == last_named && !(segment && previous_segment)) begin
          continue;
        end
        pdu.add_nack(sn, segment, so_start, so_end, has_range, range);
        have_previous = 1;
        previous_segment = segment;
        if (range > 1) begin
          position += range - 1;
        end
        last_named = position;
      end

      // at ACK_SN, clipped away, so it can only come last
      if (beyond_last && (!have_previous || last_named < ack_offset)) begin
        pdu.add_nack(pdu.ack_sn, beyond_segment, 0, 16'hFFFF);
      end

      // padding after a set E1 would be parsed as NACKs in no particular order
      pdu.extend_last = chance(6);
      pdu.padding = chance(20) ? 1 + random_below(24) : 0;
      pdu.pad_value = random_word();
      if (pdu.extend_last) begin
        pdu.padding = 0;
      end
    end
    pdu.encode();
    if (chance(6)) begin
      pdu.cut = 1 + random_below(pdu.bytes.size());
      pdu.encode();
    end
    return pdu;
  endfunction

  // every notification of the bearer queued so far has reached its partition
  task automatic wait_notifications_landed(int unsigned bearer);
    wait_notifications_taken();
    while (cycle - last_notification_cycle[bearer] <= 40) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_notifications_taken();
    while (notification_queue.size() != 0 || notification_busy) begin
      @(posedge clk);
    end
  endtask

  // Ready and gap patterns change by cycle, on their own stream, because the steps below can wait on
  // a handshake that a low ready would hold off.
  bit random_modes;

  always @(posedge clk) begin
    if (random_modes && noise_chance(1)) begin
      retx_ready_mode = ready_mode_t'(noise_word() % 3);
      rel_ready_mode = ready_mode_t'(noise_word() % 3);
      ready_percent = 20 + noise_word() % 70;
      status_gap_percent = noise_word() % 30;
      notification_gap_percent = noise_word() % 30;
    end
  end

  // Every step draws the same values whatever the design does and waits on handshakes instead of
  // skipping, so the order of notifications and STATUS PDUs follows from the seed.
  task automatic random_traffic(int unsigned steps);
    random_modes = 1;
    repeat (steps) begin
      int unsigned bearer;
      bit want_notification;
      bit bad_notification;
      bit [17:0] bad_step;
      bit bad_at_next;
      bit poll;
      int unsigned length;
      bit want_status;
      int unsigned status_bearer;

      bearer = random_below(BEARERS);
      want_notification = chance(70);
      bad_notification = chance(3);
      bad_step = 1 + random_below(50);
      bad_at_next = chance(50);
      poll = chance(5);
      length = 1 + random_below(16383);
      want_status = chance(4);
      status_bearer = random_below(BEARERS);

      if (want_notification) begin
        int unsigned occupied;
        while (notification_queue.size() >= 3) begin
          @(posedge clk);
        end
        occupied = (next_sn[bearer] - scoreboard[bearer].tx_next_ack()) & sn_mask(bearer);
        if (bad_notification) begin
          bit [95:0] word;
          word = notification_word(bearer, bad_at_next ? next_sn[bearer] : next_sn[bearer] + bad_step, 20'hFFFFF,
                                   0, 0);
          notification_queue.push_back(word);
        end
        else if (!pdu_full[bearer] && occupied < 900) begin
          notify(bearer, poll, length);
        end
      end

      if (want_status) begin
        while (status_queue.size() >= 4 || status_in_flight[status_bearer] != 0) begin
          @(posedge clk);
        end
        wait_notifications_landed(status_bearer);
        status_in_flight[status_bearer]++;
        status_queue.push_back(random_status(status_bearer, scoreboard[status_bearer].tx_next()));
      end

      @(posedge clk);
    end
    random_modes = 0;
    retx_ready_mode = READY_HIGH;
    rel_ready_mode = READY_HIGH;
  endtask

  task automatic configure_random();
    bit [7:0] lengths;
    lengths = random_word();
    lengths[0] = 1;
    lengths[7] = 0;
    write_top(TOP_TICK_DIVIDER, 0);
    for (int b = 0; b < BEARERS; b++) begin
      set_sn_length(b, lengths[b]);
      write_partition(b, REG_POLL_PDU, 3 + random_below(20));
      write_partition(b, REG_POLL_BYTE, 1 + random_below(8));
      write_partition(b, REG_MAX_RETX, 2 + random_below(3));
    end
  endtask

  task automatic test_random();
    configure_random();
    for (int round = 0; round < 4; round++) begin
      random_traffic(5000);
      drain();
      check_counters(random_below(BEARERS));
      check_partition_register(random_below(BEARERS), REG_STATUS);
    end
    check_top_counters();
    for (int b = 0; b < BEARERS; b++) begin
      check_partition_register(b, 6'h0A);
      check_partition_register(b, 6'h13);
      check_partition_register(b, 6'h18);
      check_partition_register(b, 6'h19);
    end
  endtask

  // parser: both SN lengths, every tkeep length, straddling fields, format errors, cuts and padding
  function automatic status_pdu parser_status(int unsigned bearer, int unsigned nacks, int unsigned padding);
    status_pdu pdu;
    bit [17:0] mask;
    bit [17:0] low;
    bit [17:0] sn;
    bit long_sn;
    mask = sn_mask(bearer);
    low = scoreboard[bearer].tx_next_ack();
    long_sn = parser_long_sn[bearer];
    pdu = new(bearer, long_sn);
    pdu.ack_sn = (low + 4 * nacks + 8) & mask;
    sn = (low + 1) & mask;
    for (int i = 0; i < nacks; i++) begin
      bit segment;
      bit has_range;
      segment = (i % 3) != 1;
      has_range = (i % 4) >= 2;
      pdu.add_nack(sn, segment, 1 + i, 40 + i, has_range, has_range ? 2 : 0);
      sn = (sn + 4) & mask;
    end
    pdu.padding = padding;
    pdu.pad_value = 8'hA5 ^ padding;
    pdu.encode();
    return pdu;
  endfunction

  // tops every bearer up to the given number of SNs; a bearer whose pdu_full is set gets no more
  task automatic parser_fill(int unsigned count);
    bit queued;
    queued = 0;
    for (int b = 0; b < BEARERS; b++) begin
      while (((next_sn[b] - scoreboard[b].tx_next_ack()) & sn_mask(b)) < count && !pdu_full[b]) begin
        while (notification_queue.size() >= 2) begin
          @(posedge clk);
        end
        notify(b, 0, 200);
        queued = 1;
      end
    end
    if (queued) begin
      wait_sources_idle();
      wait_cycles(64);
    end
  endtask

  task automatic test_parser();
    write_top(TOP_TICK_DIVIDER, 0);
    for (int b = 4; b < BEARERS; b++) begin
      set_sn_length(b, 0);
    end

    // a single NACK into empty queues, from the last beat taken to retx_valid
    parser_fill(20);
    begin
      status_pdu pdu;
      longint unsigned start;
      pdu = new(0, 1);
      pdu.ack_sn = 10;
      pdu.add_nack(3);
      pdu.encode();
      status_queue.push_back(pdu);
      wait_sources_idle();
      start = last_status_cycle;
      while (!retx_valid && cycle - start < 200) begin
        @(posedge clk);
      end
      $display("FIGURE top_nack_latency %0d", cycle - start);
      if (!retx_valid) begin
        fail("no descriptor 200 cycles after a single NACK");
      end
      drain();
    end
    nack_burst_rate();
    status_gap_percent = 20;

    // every last-beat length, fields across beat boundaries
    for (int length_case = 0; length_case < 48; length_case++) begin
      int unsigned bearer;
      bearer = length_case % BEARERS;
      if (length_case % 16 == 0) begin
        drain();
        parser_fill(200);
      end
      status_queue.push_back(parser_status(bearer, length_case % 13, length_case / 13 * 7));
      if (length_case % 8 == 7) begin
        drain();
      end
    end
    drain();
    check_top_counters();

    // format errors of every length class, dropped whole
    for (int i = 0; i < 12; i++) begin
      status_pdu pdu;
      pdu = parser_status(i % BEARERS, i % 5, i);
      pdu.dc = (i % 3) == 0;
      pdu.cpt = (i % 3) == 0 ? 0 : 1 + i % 7;
      pdu.encode();
      if (i == 11) begin
        pdu.cut = 1;
        pdu.encode();
      end
      status_queue.push_back(pdu);
    end
    drain();
    check_top_counters();

    // a small PDU cut at every byte, on a 12-bit and an 18-bit bearer
    for (int bearer = 3; bearer <= 4; bearer++) begin
      status_pdu full_pdu;
      int unsigned size;
      parser_fill(300);
      full_pdu = parser_status(bearer, 4, 0);
      size = full_pdu.bytes.size();
      for (int cut = 1; cut <= size; cut++) begin
        status_pdu pdu;
        parser_fill(100);
        pdu = parser_status(bearer, 4, 0);
        pdu.cut = cut;
        pdu.encode();
        status_queue.push_back(pdu);
        drain();
      end
      check_counters(bearer);
    end

    // E1 left set after the last NACK, padding after the last NACK
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      status_pdu pdu;
      pdu = parser_status(bearer, 2, 0);
      pdu.extend_last = 1;
      pdu.encode();
      status_queue.push_back(pdu);
      drain();
      pdu = parser_status(bearer, 1, 21 + bearer);
      status_queue.push_back(pdu);
    end
    drain();
    check_top_counters();
    for (int b = 0; b < BEARERS; b++) begin
      check_partition_register(b, 6'h14);
    end

    top_counter_writes();
  endtask

  // the two top counters clear only on a write to their own address
  task automatic top_counter_writes();
    phase_begin("top_counter_writes");
    for (int i = 0; i < 5; i++) begin
      status_pdu pdu;
      pdu = parser_status(i % BEARERS, 1, 0);
      if (i < 3) begin
        pdu.dc = i == 0;
        pdu.cpt = 2 * i;
      end
      else begin
        pdu.cut = 1;
      end
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    check_top_counters();

    // writes elsewhere in the top leave both counts
    write_top(TOP_SCRATCH, 16'h5A3C);
    u_ring.expect_read(TOP, TOP_SCRATCH, 16'h5A3C, "SCRATCH");
    write_top(TOP_ID, 16'h0303);
    u_ring.expect_read(TOP, TOP_ID, 16'h4C52, "ID after a write");
    write_top(6'h07, 16'h0004);
    u_ring.expect_read(TOP, 6'h07, 16'h0000, "reserved top address 0x07");
    write_top(TOP_SN_LENGTH, {8'h00, parser_long_sn});
    write_top(TOP_TICK_DIVIDER, 0);
    check_top_counters();

    // each counter alone
    write_top(TOP_STATUS_TRUNCATED, 16'hFFFF);
    check_top_counters();
    begin
      status_pdu pdu;
      pdu = parser_status(6, 0, 0);
      pdu.cut = 1;
      pdu.encode();
      status_queue.push_back(pdu);
      drain();
    end
    write_top(TOP_STATUS_FORMAT, 16'h0003);
    check_top_counters();
    phase_end();
  endtask

  // A NACK run on one bearer alone, with retx_ready high, leaves one descriptor a cycle. The first
  // descriptor goes straight to the port register and the queue's output stage takes the rest, so
  // one free cycle is allowed behind the first.
  localparam int BURST_SNS = 16;

  task automatic nack_burst_rate();
    int unsigned gap;
    phase_begin("nack_burst_rate");
    for (int b = 0; b < BEARERS; b++) begin
      status_pdu pdu;
      pdu = new(b, parser_long_sn[b]);
      pdu.ack_sn = scoreboard[b].tx_next();
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    parser_fill(BURST_SNS + 8);

    for (int b = 0; b < BEARERS; b++) begin
      status_pdu pdu;
      bit [17:0] first;
      first = scoreboard[b].tx_next_ack();
      pdu = new(b, parser_long_sn[b]);
      pdu.ack_sn = (first + BURST_SNS + 2) & sn_mask(b);
      pdu.add_nack(first, 0, 0, 0, 1, BURST_SNS);
      pdu.encode();
      descriptor_cycles[b].delete();
      recording_descriptors = 1;
      status_queue.push_back(pdu);
      drain();
      recording_descriptors = 0;

      if (descriptor_cycles[b].size() != BURST_SNS) begin
        fail($sformatf("bearer %0d gave %0d descriptors for a run of %0d SNs", b, descriptor_cycles[b].size(),
                       BURST_SNS));
      end
      for (int i = 1; i < descriptor_cycles[b].size(); i++) begin
        gap = descriptor_cycles[b][i] - descriptor_cycles[b][i - 1];
        if (gap > ((i == 1) ? 2 : 1)) begin
          fail($sformatf("bearer %0d descriptor %0d of a run of %0d SNs came %0d cycles after the one before", b,
                         i, BURST_SNS, gap));
        end
      end
    end
    phase_end();
  endtask

  // one bearer's window fills while the others keep their notification rate
  localparam int FULL_BEARER = 5;
  localparam int RATE_CYCLES = 600;

  bit full_feeding;
  bit full_skip_bearer;

  task automatic full_feed();
    int unsigned bearer;
    bearer = 0;
    while (full_feeding) begin
      if (notification_queue.size() < 2) begin
        for (int i = 0; i < BEARERS; i++) begin
          bearer = (bearer + 1) % BEARERS;
          if (!pdu_full[bearer] && !(full_skip_bearer && bearer == FULL_BEARER)) begin
            break;
          end
        end
        if (!pdu_full[bearer]) begin
          notify(bearer, 0, 100);
        end
      end
      for (int b = 0; b < BEARERS; b++) begin
        if (b != FULL_BEARER && scoreboard[b].occupancy() > 600 && status_in_flight[b] == 0) begin
          status_pdu pdu;
          pdu = new(b, 1);
          pdu.ack_sn = (scoreboard[b].tx_next_ack() + 400) & 18'h3FFFF;
          pdu.encode();
          status_in_flight[b]++;
          status_queue.push_back(pdu);
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic count_link(output int unsigned taken);
    int unsigned start;
    start = notifications_total;
    wait_cycles(RATE_CYCLES);
    taken = notifications_total - start;
  endtask

  task automatic test_full();
    int unsigned taken_before;
    int unsigned taken_after;

    write_top(TOP_TICK_DIVIDER, 0);
    repeat (900) begin
      notify(FULL_BEARER, 0, 100);
    end
    wait_sources_idle();

    // the link at one notification per cycle, bearers in turn
    full_feeding = 1;
    full_skip_bearer = 0;
    fork
      full_feed();
    join_none
    count_link(taken_before);
    while (!pdu_full[FULL_BEARER]) begin
      @(posedge clk);
    end
    wait_cycles(16);
    count_link(taken_after);
    $display("FIGURE notifications_before_full %0d", taken_before);
    $display("FIGURE notifications_while_full %0d", taken_after);
    if (taken_before < RATE_CYCLES - 8 || taken_after < RATE_CYCLES - 8) begin
      fail($sformatf("new-PDU link took %0d and then %0d notifications in %0d cycles", taken_before, taken_after,
                     RATE_CYCLES));
    end
    if (scoreboard[FULL_BEARER].occupancy() <= 1008 || scoreboard[FULL_BEARER].occupancy() > 1024) begin
      fail($sformatf("pdu_full set with %0d SNs in the window", scoreboard[FULL_BEARER].occupancy()));
    end
    full_feeding = 0;
    wait_sources_idle();
    drain();

    // past the flag: the window takes exactly 1,024 and the next notification waits for room
    while (scoreboard[FULL_BEARER].occupancy() + notification_queue.size() < 1025) begin
      notify(FULL_BEARER, 0, 100);
    end
    wait_cycles(300);
    if (scoreboard[FULL_BEARER].occupancy() != 1024) begin
      fail($sformatf("bearer %0d window holds %0d SNs, expected 1024", FULL_BEARER,
                     scoreboard[FULL_BEARER].occupancy()));
    end
    check_partition_register(FULL_BEARER, 6'h0A);
    check_partition_register(FULL_BEARER, REG_STATUS);
    begin
      status_pdu pdu;
      pdu = new(FULL_BEARER, 1);
      pdu.ack_sn = (scoreboard[FULL_BEARER].tx_next_ack() + 100) & 18'h3FFFF;
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    check_partition_register(FULL_BEARER, 6'h08);
    check_partition_register(FULL_BEARER, 6'h0A);
    check_partition_register(FULL_BEARER, 6'h16);
    check_partition_register(FULL_BEARER, REG_STATUS);
  endtask

  // poll counters and the poll timer, through the top's tick
  task automatic test_poll();
    longint unsigned armed;
    longint unsigned expired;
    int unsigned divider;
    int unsigned ticks;

    // Timers started by the poll PDUs below must not expire once the tick runs, and a later write
    // does not restart a running timer, so the long value goes in first.
    for (int b = 0; b < BEARERS; b++) begin
      write_partition(b, REG_T_POLL_RETRANSMIT, 16'hFFFF);
    end

    // pdu_poll of every bearer from the PDU and byte counters
    for (int b = 0; b < BEARERS; b++) begin
      write_partition(b, REG_POLL_PDU, 3 + b);
      write_partition(b, REG_POLL_BYTE, (b % 2) ? 1 : 0);
    end
    write_top(TOP_TICK_DIVIDER, 0);
    for (int round = 0; round < 12; round++) begin
      for (int b = 0; b < BEARERS; b++) begin
        notify(b, round == 9 && b < 4, 300 + 100 * b);
      end
      wait_sources_idle();
      wait_cycles(40);
    end
    drain();

    // timer expiry with TX_Next - 1 in the window: a poll retransmission
    scoreboard[2].timer_may_expire = 1;
    divider = 7;
    ticks = 9;
    write_top(TOP_TICK_DIVIDER, divider);
    for (int b = 0; b < BEARERS; b++) begin
      write_partition(b, REG_T_POLL_RETRANSMIT, (b == 2) ? ticks : 16'hFFFF);
    end
    notify(2, 0, 500);
    notify(2, 1, 600);
    wait_sources_idle();
    armed = cycle;
    while (!retx_valid && cycle - armed < 4 * divider * ticks + 200) begin
      @(posedge clk);
    end
    expired = cycle;
    if (!retx_valid) begin
      fail("no poll retransmission after the poll timer expired");
    end
    else begin
      $display("FIGURE poll_expiry_cycles %0d", expired - armed);
      if (expired - armed < divider * (ticks - 1) || expired - armed > divider * (ticks + 1) + 40) begin
        fail($sformatf("poll retransmission %0d cycles after the poll, expected about %0d", expired - armed,
                       divider * ticks));
      end
    end
    drain();
    check_partition_register(2, REG_POLL_EXPIRED);
    check_partition_register(2, REG_STATUS);

    // expiry while TX_Next - 1 is acknowledged: no descriptor, the timer stops
    begin
      status_pdu pdu;
      write_partition(2, REG_T_POLL_RETRANSMIT, ticks);
      notify(2, 1, 700);
      wait_sources_idle();
        wait_cycles(10);
      pdu = new(2, 1);
      pdu.ack_sn = scoreboard[2].tx_next();
      pdu.encode();
      status_queue.push_back(pdu);
      drain();
      wait_cycles(divider * (ticks + 2) + 40);
      scoreboard[2].poll_timer_expired();
      drain();
      check_partition_register(2, REG_POLL_EXPIRED);
      check_partition_register(2, REG_STATUS);
    end

    // the divider reads back and 0 stops the tick
    u_ring.expect_read(TOP, TOP_TICK_DIVIDER, divider, "TICK_DIVIDER");
    write_top(TOP_TICK_DIVIDER, 0);
    write_partition(5, REG_T_POLL_RETRANSMIT, 1);
    notify(5, 1, 100);
    wait_sources_idle();
    wait_cycles(300);
    drain();
    check_partition_register(5, REG_POLL_EXPIRED);
    check_partition_register(5, REG_STATUS);

    poll_timer_period();

    // expiry timed from a core reset, with the reset divider
    tick_after_reset();
  endtask

  // Each poll retransmission restarts the timer in the tick period of its expiry, so a bearer's
  // poll descriptors follow each other every T_POLL_RETRANSMIT ticks. The round-robin merge can
  // hold a descriptor back by up to one slot for each other bearer.
  localparam int POLL_PERIOD_DIVIDER = 32;
  localparam int POLL_PERIOD_CYCLES = 420;

  task automatic poll_timer_period();
    int unsigned ticks[BEARERS];
    int unsigned expected;
    int unsigned interval;
    phase_begin("poll_timer_period");
    for (int b = 0; b < BEARERS; b++) begin
      ticks[b] = 1 + b % 3;
      write_partition(b, REG_T_POLL_RETRANSMIT, ticks[b]);
      scoreboard[b].timer_may_expire = 1;
    end
    for (int b = 0; b < BEARERS; b++) begin
      notify(b, 0, 900);
      notify(b, 1, 1000);
    end
    wait_sources_idle();
    wait_cycles(40);
    for (int b = 0; b < BEARERS; b++) begin
      descriptor_cycles[b].delete();
    end
    recording_descriptors = 1;
    write_top(TOP_TICK_DIVIDER, POLL_PERIOD_DIVIDER);
    wait_cycles(POLL_PERIOD_CYCLES);
    write_top(TOP_TICK_DIVIDER, 0);
    wait_cycles(2 * POLL_PERIOD_DIVIDER);
    recording_descriptors = 0;

    for (int b = 0; b < BEARERS; b++) begin
      expected = ticks[b] * POLL_PERIOD_DIVIDER;
      if (descriptor_cycles[b].size() < 3) begin
        fail($sformatf("bearer %0d gave %0d poll retransmissions in %0d cycles with a period of %0d", b,
                       descriptor_cycles[b].size(), POLL_PERIOD_CYCLES, expected));
      end
      for (int i = 1; i < descriptor_cycles[b].size(); i++) begin
        interval = descriptor_cycles[b][i] - descriptor_cycles[b][i - 1];
        if (interval + BEARERS < expected || interval > expected + BEARERS) begin
          fail($sformatf("bearer %0d poll retransmissions %0d cycles apart, expected %0d (%0d ticks of %0d)", b,
                         interval, expected, ticks[b], POLL_PERIOD_DIVIDER));
        end
      end
    end

    // acknowledge everything, which stops every timer
    for (int b = 0; b < BEARERS; b++) begin
      status_pdu pdu;
      pdu = new(b, parser_long_sn[b]);
      pdu.ack_sn = scoreboard[b].tx_next();
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    for (int b = 0; b < BEARERS; b++) begin
      check_partition_register(b, REG_POLL_EXPIRED);
      check_partition_register(b, REG_STATUS);
      scoreboard[b].timer_may_expire = 0;
    end
    phase_end();
  endtask
