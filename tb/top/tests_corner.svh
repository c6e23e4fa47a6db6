  localparam int RESET_TICK_DIVIDER = 800;
  localparam int RESET_TICK_BEARER = 2;
  localparam int RESET_TICK_TICKS = 2;

  // The tick counter starts from the release of rst_n, so with the reset divider the poll timer
  // expires between divider * T cycles after the release and 40 cycles later, which covers the
  // reset pipeline and the path from tick to retx_valid.
  task automatic tick_after_reset();
    longint unsigned released;
    longint unsigned expired;
    int unsigned bearer;
    status_pdu pdu;
    bearer = RESET_TICK_BEARER;
    reset_pulse(0);
    released = core_release_cycle;
    scoreboard[bearer].timer_may_expire = 1;
    write_partition(bearer, REG_T_POLL_RETRANSMIT, RESET_TICK_TICKS);
    notify(bearer, 1, 400);
    wait_sources_idle();
    while (!retx_valid && cycle - released < RESET_TICK_DIVIDER * (RESET_TICK_TICKS + 2)) begin
      @(posedge clk);
    end
    expired = cycle;
    $display("FIGURE reset_poll_expiry_cycles %0d", expired - released);
    if (!retx_valid) begin
      fail("no poll retransmission after a core reset");
    end
    else if (expired - released < RESET_TICK_DIVIDER * RESET_TICK_TICKS
             || expired - released > RESET_TICK_DIVIDER * RESET_TICK_TICKS + 40) begin
      fail($sformatf("poll retransmission %0d cycles after the core reset, expected %0d to %0d", expired - released,
                     RESET_TICK_DIVIDER * RESET_TICK_TICKS, RESET_TICK_DIVIDER * RESET_TICK_TICKS + 40));
    end

    // acknowledged before the next expiry
    pdu = new(bearer, 1);
    pdu.ack_sn = scoreboard[bearer].tx_next();
    pdu.encode();
    status_queue.push_back(pdu);
    drain();
    write_top(TOP_TICK_DIVIDER, 0);
    check_partition_register(bearer, REG_POLL_EXPIRED);
    check_partition_register(bearer, REG_STATUS);
    scoreboard[bearer].timer_may_expire = 0;
  endtask

  task automatic send_status(status_pdu pdu);
    pdu.encode();
    status_queue.push_back(pdu);
    wait_sources_idle();
  endtask

  // an ACK that waits behind pending releases, with notifications arriving meanwhile
  task automatic ack_behind_releases(int unsigned bearer);
    status_pdu pdu;
    bit [17:0] late_ack;
    repeat (40) begin
      notify(bearer, 0, 300);
    end
    wait_notifications_landed(bearer);
    retx_ready_mode = READY_LOW;

    pdu = new(bearer, 1);
    pdu.ack_sn = 4;
    pdu.add_nack(3);
    send_status(pdu);
    pdu = new(bearer, 1);
    pdu.ack_sn = 20;
    send_status(pdu);

    // above TX_Next when taken, inside the window once the notifications below land
    late_ack = (scoreboard[bearer].tx_next() + 4) & 18'h3FFFF;
    pdu = new(bearer, 1);
    pdu.ack_sn = late_ack;
    send_status(pdu);
    wait_cycles(40);
    repeat (8) begin
      notify(bearer, 0, 300);
    end
    wait_notifications_landed(bearer);
    wait_cycles(100);

    // a good one behind it, still waiting
    pdu = new(bearer, 1);
    pdu.ack_sn = late_ack;
    send_status(pdu);
    wait_cycles(100);
    retx_ready_mode = READY_HIGH;
    drain();
    check_counters(bearer);
  endtask

  // hole table: entries settle in consecutive cycles while retx_ready is low
  task automatic holes_nearly_full(int unsigned bearer);
    status_pdu pdu;
    repeat (64) begin
      notify(bearer, 0, 1000);
    end
    wait_notifications_landed(bearer);
    retx_ready_mode = READY_LOW;

    pdu = new(bearer, 1);
    pdu.ack_sn = 60;
    for (int i = 0; i < 11; i++) begin
      pdu.add_nack(2 + 2 * i, 1, 100 + 10 * i, 199 + 10 * i);
    end
    pdu.add_nack(30, 1, 0, 49);
    pdu.add_nack(30, 1, 300, 349);
    pdu.add_nack(30, 1, 500, 599);
    pdu.add_nack(31, 1, 20, 29);
    send_status(pdu);
    wait_cycles(60);

    // covered, uncovered, then past the last free entry
    pdu = new(bearer, 1);
    pdu.ack_sn = 62;
    for (int i = 0; i < 11; i++) begin
      if (i % 3 == 2) begin
        pdu.add_nack(2 + 2 * i, 1, 120 + 10 * i, 180 + 10 * i);
      end
      else begin
        pdu.add_nack(2 + 2 * i, 1, 150 + 10 * i, 250 + 10 * i);
      end
    end
    pdu.add_nack(30, 1, 10, 40);
    pdu.add_nack(30, 1, 320, 330);
    pdu.add_nack(30, 1, 700, 799);
    pdu.add_nack(31, 1, 20, 29);
    pdu.add_nack(31, 1, 40, 50);
    pdu.add_nack(61, 1, 5, 6);
    send_status(pdu);
    wait_cycles(100);
    retx_ready_mode = READY_HIGH;
    drain();
    check_counters(bearer);

    // the table again after every entry has gone
    pdu = new(bearer, 1);
    pdu.ack_sn = 63;
    pdu.add_nack(62, 1, 10, 20);
    pdu.add_nack(62, 1, 30, 40);
    send_status(pdu);
    drain();
    check_counters(bearer);
  endtask

  task automatic test_ordering();
    write_top(TOP_TICK_DIVIDER, 0);
    ack_behind_releases(2);
    holes_nearly_full(4);
    check_partition_register(2, REG_STATUS);
    check_partition_register(4, REG_STATUS);
  endtask

  // descriptor numbers wrap while one SN keeps an old number
  localparam int WRAP_BEARER = 5;
  localparam int WRAP_KEPT = 1000;

  function automatic status_pdu wrap_status(bit [17:0] ack_sn, int unsigned count, bit with_kept);
    status_pdu pdu;
    pdu = new(WRAP_BEARER, 1);
    pdu.ack_sn = ack_sn;
    for (int first = 0; first < count; first += 255) begin
      int unsigned range;
      range = (count - first > 255) ? 255 : count - first;
      pdu.add_nack(first, 0, 0, 0, 1, range);
    end
    if (with_kept) begin
      pdu.add_nack(WRAP_KEPT);
    end
    pdu.encode();
    return pdu;
  endfunction

  task automatic test_wrap();
    longint stale_number;
    longint target_number;
    rlc_model_pkg::rlc_window_model model;
    model = scoreboard[WRAP_BEARER].model;
    write_top(TOP_TICK_DIVIDER, 0);
    repeat (WRAP_KEPT + 1) begin
      notify(WRAP_BEARER, 0, 200);
    end
    wait_notifications_landed(WRAP_BEARER);
    status_queue.push_back(wrap_status(WRAP_KEPT + 1, WRAP_KEPT, 1));
    drain();

    stale_number = model.entries[WRAP_KEPT].latest;
    target_number = stale_number + 16384;

    // SNs 0 to 999 again and again, SN 1000 left alone
    while (model.written + WRAP_KEPT <= target_number - 60) begin
      status_queue.push_back(wrap_status(WRAP_KEPT, WRAP_KEPT, 0));
      drain();
    end
    if (target_number - 60 > model.written) begin
      status_queue.push_back(wrap_status(WRAP_KEPT, target_number - 60 - model.written, 0));
      drain();
    end

    // the old number of SN 1000 now lies among the descriptors in flight
    retx_ready_mode = READY_LOW;
    status_queue.push_back(wrap_status(WRAP_KEPT + 1, 120, 1));
    wait_sources_idle();
    wait_cycles(300);
    $display("FIGURE wrap_kept_number %0d", stale_number);
    $display("FIGURE wrap_written %0d", model.written);
    $display("FIGURE wrap_done %0d", model.done);
    if (!(model.written > target_number && target_number >= model.done)) begin
      fail("the descriptor number wrap was not set up");
    end
    retx_ready_mode = READY_HIGH;
    drain();
    check_counters(WRAP_BEARER);

    begin
      status_pdu pdu;
      pdu = new(WRAP_BEARER, 1);
      pdu.ack_sn = scoreboard[WRAP_BEARER].tx_next();
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    check_counters(WRAP_BEARER);
  endtask
