  localparam bit [15:0] ID_VALUE = 16'h4C52;

  task automatic test_ring();
    bit error;
    bit [15:0] data;
    ring_frame_t request;
    ring_frame_t response;
    bit found;
    bit [15:0] scratch_values[4] = '{16'hA55A, 16'h5AA5, 16'hFFFF, 16'h0001};
    bit [5:0] bad_addresses[3] = '{6'h1C, 6'h2A, 6'h3F};

    // top registers from reset
    u_ring.expect_read(TOP, TOP_ID, ID_VALUE, "ID");
    u_ring.expect_read(TOP, TOP_TICK_DIVIDER, 800, "TICK_DIVIDER");
    u_ring.expect_read(TOP, TOP_SN_LENGTH, 16'h00FF, "SN_LENGTH");
    u_ring.expect_read(TOP, TOP_SCRATCH, 0, "SCRATCH");
    check_top_counters();
    for (int address = 6; address < 64; address += 9) begin
      u_ring.expect_read(TOP, address, 0, "reserved top address");
    end

    // writes, read-only and reserved addresses
    foreach (scratch_values[i]) begin
      write_top(TOP_SCRATCH, scratch_values[i]);
      u_ring.expect_read(TOP, TOP_SCRATCH, scratch_values[i], "SCRATCH");
    end
    u_ring.write(TOP, TOP_ID, 16'h1234);
    u_ring.expect_read(TOP, TOP_ID, ID_VALUE, "ID after a write");
    u_ring.write(TOP, 6'h3E, 16'h1234);
    u_ring.expect_read(TOP, 6'h3E, 0, "reserved top address after a write");
    write_top(TOP_TICK_DIVIDER, 16'hC35A);
    u_ring.expect_read(TOP, TOP_TICK_DIVIDER, 16'hC35A, "TICK_DIVIDER");
    write_top(TOP_TICK_DIVIDER, 0);
    write_top(TOP_SN_LENGTH, 16'h00A5);
    u_ring.expect_read(TOP, TOP_SN_LENGTH, 16'h00A5, "SN_LENGTH");
    write_top(TOP_SN_LENGTH, 16'h00FF);

    // top counters count and clear
    begin
      status_pdu pdu;
      pdu = new(3, 1);
      pdu.cpt = 3'b010;
      pdu.encode();
      status_queue.push_back(pdu);
      pdu = new(6, 1);
      pdu.ack_sn = 0;
      pdu.extend_last = 1;
      pdu.encode();
      status_queue.push_back(pdu);
      pdu = new(1, 1);
      pdu.cut = 2;
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
    check_top_counters();
    write_top(TOP_STATUS_FORMAT, 16'h5555);
    write_top(TOP_STATUS_TRUNCATED, 16'h0);
    check_top_counters();

    // every partition from reset, then distinct values in each
    for (int b = 0; b < BEARERS; b++) begin
      check_partition_registers(b);
    end
    for (int b = 0; b < BEARERS; b++) begin
      write_partition(b, REG_POLL_PDU, 16'h1000 * b + 16'h0F1 + b);
      write_partition(b, REG_POLL_BYTE, 16'hF00F ^ (16'h0111 * b));
      write_partition(b, REG_T_POLL_RETRANSMIT, 16'h8000 >> b);
      write_partition(b, REG_MAX_RETX, 6'h2A ^ b);
      write_partition(b, REG_SN_LENGTH, b % 2);
    end
    for (int b = 0; b < BEARERS; b++) begin
      for (int address = 0; address < 5; address++) begin
        check_partition_register(b, address);
      end
      u_ring.write(b, 6'h0A, 16'h7777);
      u_ring.write(b, 6'h06, 16'h7777);
      check_partition_register(b, 6'h0A);
      check_partition_register(b, 6'h06);
      write_partition(b, REG_SN_LENGTH, 1);
    end

    // a partition counter counts and clears
    write_top(TOP_TICK_DIVIDER, 0);
    for (int b = 0; b < BEARERS; b++) begin
      notification_queue.push_back(notification_word(b, 5 + b, 20'h12345, 100, 0));
      notification_queue.push_back(notification_word(b, 0, 20'h12346, 0, 0));
    end
    wait_sources_idle();
    wait_cycles(40);
    for (int b = 0; b < BEARERS; b++) begin
      check_partition_register(b, 6'h16);
    end
    write_partition(2, 6'h16, 16'h9999);
    check_partition_register(2, 6'h16);
    check_partition_register(3, 6'h16);

    // error responses
    for (int target = 9; target < 16; target += 2) begin
      u_ring.expect_error(0, target, 6'h00);
      u_ring.expect_error(1, target, 6'h05);
    end
    foreach (bad_addresses[i]) begin
      u_ring.expect_error(0, i % BEARERS, bad_addresses[i]);
      u_ring.expect_error(1, (i + 5) % BEARERS, bad_addresses[i]);
    end
    u_ring.expect_read(TOP, TOP_SCRATCH, 16'h0001, "SCRATCH after error responses");

    // frames for other nodes and responses pass through, back to back and apart
    for (int i = 0; i < 6; i++) begin
      ring_frame_t frame;
      frame.header = {1'b0, i[0], 6'h00, (i < 3) ? 8'h02 + i[7:0] : 8'hFF - i[7:0]};
      frame.address = random_word();
      frame.data = random_word();
      u_ring.send_frame(frame);
      if (i % 2) begin
        u_ring.idle(1 + i);
      end
    end
    for (int i = 0; i < 3; i++) begin
      ring_frame_t frame;
      frame.header = {1'b1, i[0], 1'b0, 5'h00, 8'h01};
      frame.address = random_word();
      frame.data = random_word();
      u_ring.send_frame(frame);
    end
    u_ring.idle(8);
    if (u_ring.responses.size() != 0) begin
      fail("a passing frame was taken as a response of this node");
      u_ring.responses.delete();
    end

    // frames keep passing while a response waits
    request = u_ring.request_frame(0, TOP, TOP_ID, 0);
    u_ring.send_frame(request);
    for (int i = 0; i < 16; i++) begin
      ring_frame_t frame;
      frame.header = {1'b0, 1'b1, 6'h00, 8'h07};
      frame.address = i;
      frame.data = random_word();
      u_ring.send_frame(frame);
      if (u_ring.responses.size() != 0) begin
        fail("response sent while frames were passing");
      end
    end
    u_ring.wait_response(found, response);
    if (!found) begin
      fail("no response after the passing frames");
    end
    else begin
      u_ring.check_response(request, response);
      if (response.data != ID_VALUE) begin
        fail($sformatf("ID read %h behind passing frames", response.data));
      end
    end

    // a second request while the first is handled is discarded
    u_ring.send_frame(u_ring.request_frame(1, TOP, TOP_SCRATCH, 16'h1357));
    u_ring.send_frame(u_ring.request_frame(1, TOP, TOP_SCRATCH, 16'h2468));
    u_ring.wait_response(found, response);
    if (!found || response.data != 16'h1357) begin
      fail($sformatf("first of two requests answered %0d with %h", found, response.data));
    end
    u_ring.idle(80);
    if (u_ring.responses.size() != 0) begin
      fail("the discarded request was answered");
      u_ring.responses.delete();
    end
    u_ring.expect_read(TOP, TOP_SCRATCH, 16'h1357, "SCRATCH after a discarded request");

    // passing frames that arrive while a response leaves
    u_ring.idle(8);
    u_ring.delayed_passing = 1;
    for (int round = 0; round < 16; round++) begin
      bit [15:0] value;
      value = 16'h3C00 + round;
      request = u_ring.request_frame(1, TOP, TOP_SCRATCH, value);
      u_ring.send_frame(request);
      for (int i = 0; i < 24; i++) begin
        ring_frame_t frame;
        frame.header = {i[0], 1'b0, 6'h00, 8'h10 + round[7:0]};
        frame.address = random_word();
        frame.data = random_word();
        u_ring.send_frame(frame);
        u_ring.idle((i + round) % 3);
      end
      u_ring.wait_response(found, response);
      if (!found) begin
        fail($sformatf("no response to a write among passing frames, round %0d", round));
      end
      else begin
        u_ring.check_response(request, response);
      end
    end
    u_ring.idle(8);
    if (u_ring.passing_words.size() != 0) begin
      fail($sformatf("%0d passing words never left the node", u_ring.passing_words.size()));
    end
    u_ring.delayed_passing = 0;
    u_ring.idle(8);
    u_ring.expect_read(TOP, TOP_SCRATCH, 16'h3C0F, "SCRATCH after writes among passing frames");
  endtask

  longint unsigned core_release_cycle;

  // resets; the quiet checks start and stop on falling edges, clear of the edges they judge
  task automatic core_reset_pulse(real hold_ns);
    realtime fall;
    fall = $realtime;
    core_settling = 1;
    rst_n = 0;
    wait_cycles(CORE_RESET_ENTRY);
    @(negedge clk);
    core_quiet_required = 1;
    if ($realtime < fall + hold_ns) begin
      #(fall + hold_ns - $realtime);
    end
    rst_n = 1;
    core_release_cycle = cycle;
    if (u_ring.trace) begin
      $display("core reset released at ring cycle %0d, %.3f ns", u_ring.cycle, $realtime);
    end
    @(negedge clk);
    core_quiet_required = 0;
    core_reset_count++;
    start_over();
    for (int b = 0; b < BEARERS; b++) begin
      last_notification_cycle[b] = cycle + 32;
    end
    core_settling = 0;
  endtask

  task automatic ring_reset_pulse(real hold_ns);
    realtime fall;
    fall = $realtime;
    u_ring.checking = 0;
    ring_rst_n = 0;
    u_ring.flush();
    repeat (RING_RESET_ENTRY) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.quiet_required = 1;
    if ($realtime < fall + hold_ns) begin
      #(fall + hold_ns - $realtime);
    end
    ring_rst_n = 1;
    @(negedge ring_clk);
    u_ring.quiet_required = 0;
  endtask

  bit core_reset_wanted;
  bit ring_reset_wanted;

  // kind 0 core alone, 1 ring alone, 2 both at once
  task automatic reset_pulse(int unsigned kind);
    core_reset_wanted = kind != 1;
    ring_reset_wanted = kind != 0;
    if (u_ring.trace) begin
      $display("reset kind %0d at ring cycle %0d core cycle %0d", kind, u_ring.cycle, cycle);
    end
    fork
      begin
        if (core_reset_wanted) begin
          core_reset_pulse(RESET_NS);
        end
      end
      begin
        if (ring_reset_wanted) begin
          ring_reset_pulse(RESET_NS);
        end
      end
    join
  endtask

  task automatic ring_restart();
    u_ring.idle(RESTART_CYCLES);
    u_ring.flush();
    u_ring.checking = 1;
  endtask

  task automatic check_restart();
    bit status_seen;
    bit pdu_seen;
    status_seen = 0;
    pdu_seen = 0;
    for (int i = 0; i < RESTART_CYCLES + 1; i++) begin
      @(posedge clk);
      status_seen |= status_tready;
      pdu_seen |= pdu_ready;
    end
    if (!status_seen || !pdu_seen) begin
      fail($sformatf("ready not back %0d cycles after the core reset: status_tready %0d pdu_ready %0d",
                     RESTART_CYCLES, status_seen, pdu_seen));
    end
  endtask

  // the reset falls the given time after the request starts
  task automatic reset_during_access(int unsigned kind, real offset_ns, bit write);
    bit found;
    ring_frame_t response;
    bit [15:0] old_value;
    bit [15:0] value;
    bit [15:0] read_back;
    old_value = 16'h1000 + random_below(16'h8000);
    value = old_value ^ 16'h00FF;
    write_top(TOP_SCRATCH, old_value);

    fork
      u_ring.try_access(write, TOP, TOP_SCRATCH, value, 120, found, response);
      begin
        #(offset_ns);
        reset_pulse(kind);
      end
    join
    if (kind != 0) begin
      ring_restart();
    end
    if (kind != 1) begin
      check_restart();
    end

    // a core reset answers a request in progress with an error, never with changing data
    if (kind == 0 && !found) begin
      fail($sformatf("no response to a request cut by a core reset %.2f ns in", offset_ns));
    end
    if (found && !response.header[13] && !write && response.data != old_value
        && !(kind != 1 && response.data == 0)) begin
      fail($sformatf("read cut by a reset %.2f ns in returned %h, written %h", offset_ns, response.data, old_value));
    end
    u_ring.idle(40);
    u_ring.responses.delete();

    u_ring.read(TOP, TOP_SCRATCH, read_back);
    if (kind == 1) begin
      if (read_back != old_value && !(write && read_back == value)) begin
        fail($sformatf("SCRATCH %h after a ring reset, written %h then %h", read_back, old_value, value));
      end
    end
    else if (read_back != 0 && !(write && read_back == value)) begin
      fail($sformatf("SCRATCH %h after a core reset, expected 0", read_back));
    end
  endtask

  localparam bit [15:0] POLL_PDU_RESET = 16;
  localparam string RESET_NAMES[3] = '{"core", "ring", "core and ring"};

  // answers to cut partition reads, by reset kind: error, value held before, reset value, none
  int unsigned cut_answers[3][4];

  // ring cycles from the first word of a partition read to the last word of its answer
  task automatic partition_read_cycles(output int unsigned cycles);
    bit found;
    ring_frame_t response;
    int unsigned first;
    cycles = 0;
    for (int b = 0; b < BEARERS; b++) begin
      @(posedge ring_clk);
      first = u_ring.cycle;
      u_ring.try_access(0, b, REG_POLL_PDU, 0, 60, found, response);
      if (!found) begin
        fail($sformatf("no answer to a read of bearer %0d POLL_PDU", b));
      end
      else if (u_ring.cycle - first > cycles) begin
        cycles = u_ring.cycle - first;
      end
    end
  endtask

  // POLL_PDU holds neither 0 nor its reset value, so a good answer with data 0 can only be read
  // data cleared under the reset
  task automatic partition_read_cut(int unsigned kind, int unsigned ring_cycle, real offset_ns);
    bit found;
    ring_frame_t response;
    int unsigned bearer;
    bit [15:0] old_value;
    string cut;
    bearer = random_below(BEARERS);
    old_value = 16'h0100 + random_below(16'hFE00);
    write_partition(bearer, REG_POLL_PDU, old_value);
    cut = $sformatf("read of bearer %0d POLL_PDU (holding %h) cut by the %s reset in ring cycle %0d (%.2f ns)",
                    bearer, old_value, RESET_NAMES[kind], ring_cycle, offset_ns);

    @(posedge ring_clk);
    fork
      u_ring.try_access(0, bearer, REG_POLL_PDU, 0, 120, found, response);
      begin
        #(offset_ns);
        reset_pulse(kind);
      end
    join
    if (kind != 0) begin
      ring_restart();
    end
    if (kind != 1) begin
      check_restart();
    end

    // an error answer, or a good one with the value before the reset or after a core reset
    if (!found) begin
      cut_answers[kind][3]++;
      if (kind == 0) begin
        fail($sformatf("no answer to a %s", cut));
      end
    end
    else if (response.header[13]) begin
      cut_answers[kind][0]++;
    end
    else if (response.data == old_value) begin
      cut_answers[kind][1]++;
    end
    else if (kind != 1 && response.data == POLL_PDU_RESET) begin
      cut_answers[kind][2]++;
    end
    else begin
      fail($sformatf("good answer %h to a %s, expected %h%s or an error", response.data, cut, old_value,
                     kind != 1 ? $sformatf(" or %h", POLL_PDU_RESET) : ""));
    end
    u_ring.idle(40);
    u_ring.responses.delete();
    check_partition_register(bearer, REG_POLL_PDU);
  endtask

  // traffic with a reset of the given kind in the middle; an access in the first cycle after it
  task automatic reset_in_traffic(int unsigned kind);
    bit found;
    ring_frame_t response;
    fork
      random_traffic(1500 + random_below(1000));
      begin
        wait_cycles(700 + random_below(600));
        @(posedge ring_clk);
        #(random_below(10000) / 1000.0);
        reset_pulse(kind);
        if (kind != 0) begin
          ring_restart();
        end
        if (kind != 1) begin
          wait_cycles(RESTART_CYCLES);
          write_top(TOP_TICK_DIVIDER, 0);
        end
      end
    join
    drain();
    check_counters(random_below(BEARERS));
  endtask

  task automatic first_cycle_access(int unsigned kind);
    bit found;
    ring_frame_t response;
    status_pdu pdu;

    // held back until the reset ends, then offered in its first cycle
    reset_pulse(kind);
    if (kind != 1) begin
      notify(4, 0, 77);
      pdu = new(4, 1);
      pdu.ack_sn = 0;
      pdu.encode();
      status_queue.push_back(pdu);
    end
    @(posedge ring_clk);
    u_ring.try_access(0, 4'd4, REG_POLL_PDU, 0, 60, found, response);
    if (kind == 0 && !found) begin
      fail("no response to a ring read sent in the first ring cycle after a core reset");
    end
    if (found && !response.header[13] && response.data != 16 && kind != 1) begin
      fail($sformatf("POLL_PDU read %h in the first cycle after a reset", response.data));
    end
    if (kind != 0) begin
      ring_restart();
    end
    u_ring.idle(20);
    u_ring.responses.delete();
    if (kind != 1) begin
      drain();
      check_partition_register(4, 6'h0A);
      check_partition_register(4, 6'h10);
      write_top(TOP_TICK_DIVIDER, 0);
    end
    check_partition_register(4, REG_POLL_PDU);
  endtask

  task automatic test_resets();
    write_top(TOP_TICK_DIVIDER, 0);
    for (int kind = 0; kind < 3; kind++) begin
      reset_in_traffic(kind);
      first_cycle_access(kind);
    end

    // each cycle of a ring transfer, with a phase that moves against both clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 14; step++) begin
        @(posedge ring_clk);
        reset_during_access(kind, 10.0 * step + 0.37 * (step % 7) + 0.1 * kind, step % 3 == 2);
      end
      write_top(TOP_TICK_DIVIDER, 0);
    end

    // partition reads, cut in each ring cycle of their transfer and the two after it
    begin
      int unsigned transfer_cycles;
      foreach (cut_answers[k, i]) begin
        cut_answers[k][i] = 0;
      end
      partition_read_cycles(transfer_cycles);
      $display("partition read takes %0d ring cycles", transfer_cycles);
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < transfer_cycles + 2; step++) begin
          partition_read_cut(kind, step, 2.0 * ring_half_ns * step + 0.37 * (step % 7) + 0.1 * kind);
        end
        write_top(TOP_TICK_DIVIDER, 0);
        $display("partition reads cut by the %s reset: %0d error, %0d held value, %0d reset value, %0d no answer",
                 RESET_NAMES[kind], cut_answers[kind][0], cut_answers[kind][1], cut_answers[kind][2],
                 cut_answers[kind][3]);
      end
    end
  endtask
