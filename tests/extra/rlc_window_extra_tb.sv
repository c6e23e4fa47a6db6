`timescale 1ns / 1ps

module rlc_window_extra_tb;

  import rlc_model_pkg::*;

  localparam longint CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int SETTLE_CYCLES = 64;
  localparam int COMMAND_WAIT_LIMIT = 64;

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

  real         period_ns = 1.25;
  string       test_name = "depth";
  int unsigned seed = 1;

  rlc_window_model model;
  rlc_random       random;

  typedef struct {
    bit          write;
    int unsigned address;
    logic [15:0] data;
  } access_t;

  typedef struct {
    longint      due;
    int unsigned address;
    logic [15:0] expected;
  } response_t;

  typedef struct {
    longint      due;
    int unsigned handle;
  } pulse_t;

  longint      cycle = 0;
  int          errors = 0;
  bit          finished = 0;
  bit          verbose = 0;
  string       summary = "";

  logic [63:0] commands[$];
  logic [95:0] pdus[$];
  access_t     accesses[$];
  response_t   responses[$];
  pulse_t      pulses[$];
  int          owed[int unsigned];
  bit          released[int unsigned];
  longint      generated = 0;
  logic [15:0] read_seen[int unsigned];
  bit          compare_reads = 1;
  longint      answers = 0;

  // transfers at the coming edge
  bit          fire_nack = 0;
  bit          fire_pdu = 0;
  bit          fire_retx = 0;
  bit          fire_rel = 0;
  bit          fire_done = 0;
  bit          fire_cfg = 0;
  logic [95:0] seen_retx_data = '0;
  logic [31:0] seen_rel_data = '0;
  int unsigned done_handle = 0;
  bit          last_retx_valid = 0;
  logic [95:0] last_retx_data = '0;
  bit          last_rel_valid = 0;
  logic [31:0] last_rel_data = '0;

  // stimulus controls
  int          retx_ready_percent = 100;
  int          retx_ready_period = 0;
  int          rel_ready_percent = 100;
  int          done_delay_low = 1;
  int          done_delay_high = 4;
  bit          pulse_hold = 0;
  bit          reset_active = 1;
  int unsigned next_handle = 1;
  int unsigned next_length = 300;

  // bookkeeping
  longint      last_activity = 0;
  longint      retx_total = 0;
  longint      release_total = 0;
  longint      command_total = 0;
  longint      pdu_total = 0;
  longint      nack_wait_cycles = 0;
  longint      queue_full_cycles = 0;
  longint      retx_stuck = 0;
  longint      release_stuck = 0;

  // explicit expectations, in place of the model
  bit          explicit_checks = 0;
  logic [95:0] expected_descriptors[$];
  int unsigned expected_handles[$];
  int unsigned handles[int unsigned];
  longint      taken_next = 0;
  longint      window_low = 0;
  string       counter_names[COUNTER_COUNT] = '{"STATUS_DISCARDED", "NACK_DROPPED", "SEGMENT_WHOLE",
                                                "NACK_STALE", "STATUS_ERROR", "HOLE_FULL", "PDU_DROPPED",
                                                "MAX_RETX_REACHED", "RETX_SENT", "RELEASED", "POLL_EXPIRED",
                                                "NACK_CLIPPED"};
  logic [15:0] counters_read[COUNTER_COUNT];

  // reporting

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

  function automatic void expect_value(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endfunction

  // handles of descriptors that the model has just queued stay owed until their retx_done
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

  // transfers at the last rising edge

  function automatic void accept_command(logic [63:0] word);
    if (verbose) begin
      note($sformatf("command %s", command_text(word)));
    end
    if (!explicit_checks) begin
      model.command(word);
      sync_generated();
    end
    command_total++;
  endfunction

  function automatic void accept_pdu(logic [95:0] word);
    pdu_total++;
    if (explicit_checks) begin
      if (longint'(word[17:0]) - window_low >= WINDOW_SIZE) begin
        fail("notification accepted while the window holds 1024 SNs");
      end
      handles[word[17:0]] = word[37:18];
      taken_next = longint'(word[17:0]) + 1;
      return;
    end
    if (model.occupancy() >= WINDOW_SIZE) begin
      fail("notification accepted while the window holds 1024 SNs");
    end
    void'(model.notification(word));
  endfunction

  function automatic void observe_retx(logic [95:0] word);
    logic [95:0] expected;
    pulse_t pulse;
    if (verbose) begin
      note($sformatf("descriptor %s", descriptor_text(word)));
    end
    if (released.exists(word[37:18])) begin
      fail($sformatf("descriptor %s carries a released handle", descriptor_text(word)));
    end
    model.retx_sent();
    retx_total++;
    if (explicit_checks) begin
      if (expected_descriptors.size() == 0) begin
        fail($sformatf("descriptor %s with none expected", descriptor_text(word)));
      end else begin
        expected = expected_descriptors.pop_front();
        if (word !== expected) begin
          fail($sformatf("descriptor %s, expected %s", descriptor_text(word), descriptor_text(expected)));
        end
      end
    end else if (model.expected_retx.size() == 0) begin
      fail($sformatf("descriptor %s with none expected", descriptor_text(word)));
    end else begin
      expected = descriptor_word(model.expected_retx[0], 0);
      if (word !== expected) begin
        fail($sformatf("descriptor %s, expected %s", descriptor_text(word), descriptor_text(expected)));
      end
      void'(model.expected_retx.pop_front());
    end
    pulse.due = cycle + random.between(done_delay_low, done_delay_high);
    if (pulses.size() > 0 && pulses[pulses.size() - 1].due >= pulse.due) begin
      pulse.due = pulses[pulses.size() - 1].due + 1;
    end
    pulse.handle = word[37:18];
    pulses.push_back(pulse);
  endfunction

  function automatic void observe_release(logic [31:0] word);
    int unsigned handle;
    handle = word[19:0];
    release_total++;
    model.release_sent();
    if (word[31:20] != 0) begin
      fail($sformatf("release word %h has reserved or bearer bits set", word));
    end
    if (released.exists(handle)) begin
      fail($sformatf("handle %0d released twice", handle));
    end
    released[handle] = 1;
    if (explicit_checks) begin
      if (expected_handles.size() == 0) begin
        fail($sformatf("release of handle %0d with none expected", handle));
      end else begin
        if (expected_handles[0] != handle) begin
          fail($sformatf("release of handle %0d, expected handle %0d", handle, expected_handles[0]));
        end
        void'(expected_handles.pop_front());
      end
    end else if (model.expected_release.size() == 0) begin
      fail($sformatf("release of handle %0d with none expected", handle));
    end else begin
      if (model.expected_release[0].handle != handle) begin
        fail($sformatf("release of handle %0d, expected handle %0d of SN %0d", handle,
                       model.expected_release[0].handle, model.expected_release[0].sn));
      end
      void'(model.expected_release.pop_front());
    end
  endfunction

  function automatic void commit();
    if (fire_nack) begin
      accept_command(nack_data);
      last_activity = cycle;
    end
    if (fire_pdu) begin
      accept_pdu(pdu_data);
      last_activity = cycle;
    end
    if (fire_retx) begin
      observe_retx(seen_retx_data);
      last_activity = cycle;
    end
    if (fire_rel) begin
      observe_release(seen_rel_data);
      last_activity = cycle;
    end
    if (fire_done) begin
      if (!explicit_checks) begin
        model.retx_done();
        if (model.done > model.written) begin
          fail("more retx_done pulses than descriptors");
        end
      end
      if (owed.exists(done_handle)) begin
        owed[done_handle] = owed[done_handle] - 1;
      end
      last_activity = cycle;
    end
    if (fire_cfg) begin
      if (cfg_write) begin
        model.write_register(cfg_addr, cfg_wdata);
      end else begin
        response_t response;
        response.due = cycle + 1;
        response.address = cfg_addr;
        response.expected = model.read_register(cfg_addr);
        responses.push_back(response);
      end
    end
  endfunction

  // checks on the outputs after the edge

  function automatic int descriptors_due();
    return explicit_checks ? expected_descriptors.size() : model.expected_retx.size();
  endfunction

  function automatic int releases_due();
    return explicit_checks ? expected_handles.size() : model.expected_release.size();
  endfunction

  function automatic logic [95:0] next_descriptor();
    return explicit_checks ? expected_descriptors[0] : descriptor_word(model.expected_retx[0], 0);
  endfunction

  function automatic int unsigned next_release();
    return explicit_checks ? expected_handles[0] : model.expected_release[0].handle;
  endfunction

  function automatic void check_outputs();
    if (reset_active) begin
      return;
    end

    if (responses.size() > 0 && responses[0].due == cycle) begin
      response_t response;
      response = responses.pop_front();
      answers++;
      if (!cfg_rvalid) begin
        fail($sformatf("no read answer for address %h", response.address));
      end else begin
        read_seen[response.address] = cfg_rdata;
      end
      if (cfg_rvalid && compare_reads && cfg_rdata !== response.expected) begin
        fail($sformatf("register %h reads %h, expected %h", response.address, cfg_rdata, response.expected));
      end
    end else if (cfg_rvalid) begin
      fail("cfg_rvalid without a read two cycles before");
    end

    if (last_retx_valid && !fire_retx && (!retx_valid || retx_data !== last_retx_data)) begin
      fail("retx_valid or retx_data changed before the transfer");
    end
    if (last_rel_valid && !fire_rel && (!rel_valid || rel_data !== last_rel_data)) begin
      fail("rel_valid or rel_data changed before the transfer");
    end
    if (retx_valid && descriptors_due() == 0 && !(last_retx_valid && !fire_retx)) begin
      fail($sformatf("retx_valid with no descriptor expected: %s", descriptor_text(retx_data)));
    end
    if (rel_valid && releases_due() == 0 && !(last_rel_valid && !fire_rel)) begin
      fail($sformatf("rel_valid with no release expected: handle %0d", rel_data[19:0]));
    end
    if (rel_valid && owed.exists(rel_data[19:0]) && owed[rel_data[19:0]] > 0 && !(last_rel_valid && !fire_rel)) begin
      fail($sformatf("handle %0d offered for release while a descriptor carrying it is pending", rel_data[19:0]));
    end

    // progress
    if (descriptors_due() > 0 && retx_ready && !fire_retx) begin
      retx_stuck++;
    end else begin
      retx_stuck = 0;
    end
    if (retx_stuck > 3000) begin
      fail($sformatf("descriptor %s expected but none comes", descriptor_text(next_descriptor())));
      retx_stuck = 0;
    end
    if (releases_due() > 0 && rel_ready && !fire_rel &&
        !(owed.exists(next_release()) && owed[next_release()] > 0)) begin
      release_stuck++;
    end else begin
      release_stuck = 0;
    end
    if (release_stuck > 3000) begin
      if (explicit_checks) begin
        fail($sformatf("release of handle %0d expected but none comes", next_release()));
      end else begin
        fail($sformatf("release of SN %0d expected but none comes", model.expected_release[0].sn));
      end
      release_stuck = 0;
    end

    // stalls seen at the ports
    if (nack_valid && !nack_ready) begin
      nack_wait_cycles++;
      if (model.written - model.done >= 128) begin
        queue_full_cycles++;
      end
    end
  endfunction

  // inputs for the next edge

  function automatic bit pick(int percent);
    return percent >= 100 || (percent > 0 && random.chance(percent));
  endfunction

  function automatic void drive();
    rst_n = !reset_active;

    if (fire_nack || !nack_valid) begin
      nack_valid = 0;
      if (commands.size() > 0 && !reset_active) begin
        nack_data = commands.pop_front();
        nack_valid = 1;
      end
    end

    if (fire_pdu || !pdu_valid) begin
      pdu_valid = 0;
      if (pdus.size() > 0 && !reset_active && !pdu_full) begin
        pdu_data = pdus.pop_front();
        pdu_valid = 1;
      end
    end

    if (retx_ready_period > 0) begin
      retx_ready = (cycle % retx_ready_period) == 0;
    end else begin
      retx_ready = pick(retx_ready_percent);
    end
    rel_ready = pick(rel_ready_percent);

    retx_done = 0;
    if (pulses.size() > 0 && pulses[0].due <= cycle + 1 && !pulse_hold && !reset_active) begin
      done_handle = pulses[0].handle;
      void'(pulses.pop_front());
      retx_done = 1;
    end

    cfg_valid = 0;
    if (accesses.size() > 0 && !reset_active) begin
      access_t access;
      access = accesses.pop_front();
      cfg_valid = 1;
      cfg_write = access.write;
      cfg_addr = access.address[5:0];
      cfg_wdata = access.data;
    end

    if (reset_active) begin
      nack_valid = 0;
      pdu_valid = 0;
      retx_ready = 0;
      rel_ready = 0;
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

  event cycle_end;

  always @(negedge clk) begin
    cycle++;
    commit();
    check_outputs();
    drive();
    -> cycle_end;
  end

  task automatic steps(int count);
    repeat (count) begin
      @(cycle_end);
    end
  endtask

  function automatic bit settled();
    return (explicit_checks ? descriptors_due() == 0 && releases_due() == 0 : model.idle()) &&
           commands.size() == 0 && !nack_valid && pdus.size() == 0 && !pdu_valid &&
           pulses.size() == 0 && accesses.size() == 0 && responses.size() == 0 &&
           cycle >= last_activity + SETTLE_CYCLES;
  endfunction

  task automatic wait_settled(int limit = 30000);
    longint start;
    start = cycle;
    while (!settled()) begin
      if (cycle - start > limit) begin
        fail($sformatf("not settled after %0d cycles: %0d descriptors, %0d releases and %0d pulses outstanding",
                       limit, descriptors_due(), releases_due(), pulses.size()));
        return;
      end
      @(cycle_end);
    end
  endtask

  task automatic wait_commands(int limit = 30000);
    longint start;
    start = cycle;
    while (commands.size() > 0 || nack_valid) begin
      if (cycle - start > limit) begin
        fail("commands not accepted");
        return;
      end
      @(cycle_end);
    end
  endtask

  task automatic wait_pdus(int limit = 30000);
    longint start;
    start = cycle;
    while (pdus.size() > 0 || pdu_valid) begin
      if (cycle - start > limit) begin
        fail("notifications not accepted");
        return;
      end
      @(cycle_end);
    end
  endtask

  task automatic wait_accesses();
    while (accesses.size() > 0 || responses.size() > 0) begin
      @(cycle_end);
    end
  endtask

  // stimulus helpers

  function automatic int unsigned sn_after(int unsigned base, int offset);
    return model.wrap(longint'(base) + longint'(offset));
  endfunction

  function automatic int unsigned bank_of(int unsigned sn);
    return (sn & 7) ^ ((sn >> 3) & 7) ^ ((sn >> 6) & 7);
  endfunction

  function automatic int unsigned queued_sn();
    int unsigned sn;
    sn = model.tx_next;
    if (pdu_valid && pdu_data[17:0] == sn) begin
      sn = model.wrap(longint'(sn) + 1);
    end
    foreach (pdus[index]) begin
      if (pdus[index][17:0] == sn) begin
        sn = model.wrap(longint'(sn) + 1);
      end
    end
    return sn;
  endfunction

  function automatic void add_pdus(int count);
    repeat (count) begin
      pdus.push_back(pdu_word(queued_sn(), next_handle, next_length, 0, random.below(8)));
      next_handle = (next_handle + 1) & 'hFFFFF;
    end
  endfunction

  function automatic rlc_status status_for(int unsigned acknowledged);
    rlc_status status;
    status = new(acknowledged);
    return status;
  endfunction

  function automatic void send(rlc_status status);
    status.commands(commands);
  endfunction

  function automatic void write_register(int unsigned address, logic [15:0] data);
    access_t access;
    access.write = 1;
    access.address = address;
    access.data = data;
    accesses.push_back(access);
  endfunction

  function automatic void read_register(int unsigned address);
    access_t access;
    access.write = 0;
    access.address = address;
    access.data = 0;
    accesses.push_back(access);
  endfunction

  task automatic check_registers();
    wait_settled();
    for (int address = 0; address <= REG_COUNTER_LAST; address++) begin
      read_register(address);
    end
    read_register('h3F);
    wait_accesses();
    if (pdu_full != model.full()) begin
      fail($sformatf("pdu_full is %0d at occupancy %0d", pdu_full, model.occupancy()));
    end
    if (pdu_poll != model.poll_wanted) begin
      fail($sformatf("pdu_poll is %0d, model has %0d", pdu_poll, model.poll_wanted));
    end
  endtask

  task automatic ack_all();
    wait_pdus();
    wait_commands();
    wait_settled();
    send(status_for(model.tx_next));
    wait_commands();
    wait_settled();
  endtask

  // write buffer under back-pressure

  function automatic rlc_status burst_status(int unsigned base, int offsets[$], int ack_offset);
    rlc_status status;
    status = status_for(sn_after(base, ack_offset));
    status.add_whole(base, 0);
    foreach (offsets[index]) begin
      status.add_whole(sn_after(base, offsets[index]), 0);
    end
    return status;
  endfunction

  task automatic test_depth();
    int unsigned base;
    int unsigned banks[3];
    int offsets[$];
    int ack_offset;
    int limit;
    longint written_before;
    longint nacks_sent;

    if (seed % 2 == 0) begin
      write_register(REG_SN_LENGTH, 0);
    end
    write_register(REG_POLL_PDU, 0);
    write_register(REG_POLL_BYTE, 0);
    write_register(REG_MAX_RETX, 2);
    wait_accesses();
    check_registers();

    nacks_sent = 0;
    for (int round = 0; round < 8; round++) begin
      ack_all();
      next_length = 200 + random.below(800);
      add_pdus(600);
      wait_pdus();
      wait_settled();
      base = model.tx_next_ack;

      banks[0] = random.below(8);
      banks[1] = banks[0];
      banks[2] = banks[0];
      if (round % 2 == 1) begin
        banks[1] = (banks[0] + 1 + random.below(7)) % 8;
        do begin
          banks[2] = random.below(8);
        end while (banks[2] == banks[0] || banks[2] == banks[1]);
      end
      limit = random.between(400, 560);
      offsets.delete();
      for (int offset = 1; offset < limit; offset++) begin
        if (bank_of(sn_after(base, offset)) == banks[offsets.size() % 3]) begin
          offsets.push_back(offset);
        end
      end
      ack_offset = limit + random.between(1, 40);

      // First pass, with pulses free. Every SN that it names is fresh, so no pulse can change the
      // outcome, and the lowest SN stays NACKed, so the walker writes back every SN that it releases.
      retx_ready_period = 3 + round % 2;
      rel_ready_percent = 60 + random.below(41);
      done_delay_low = 1;
      done_delay_high = 6;
      add_pdus(200);
      send(burst_status(base, offsets, ack_offset));
      nacks_sent += offsets.size() + 1;
      wait_commands();

      // second pass, pulses held
      pulse_hold = 1;
      steps(4);
      written_before = model.written;
      add_pdus(200);
      send(burst_status(base, offsets, ack_offset));
      nacks_sent += offsets.size() + 1;
      wait_commands();
      wait_pdus();
      steps(200);

      pulse_hold = 0;
      retx_ready_period = 0;
      retx_ready_percent = 100;
      rel_ready_percent = 100;
      wait_settled();
      check_registers();
      note($sformatf("round %0d: banks %0d %0d %0d, %0d NACKs, ACK offset %0d, %0d descriptors from the repeats",
                     round, banks[0], banks[1], banks[2], offsets.size() + 1, ack_offset,
                     model.written - written_before));
    end
    ack_all();
    check_registers();
    summary = $sformatf(", %0d NACKs, nack_ready low for %0d cycles (%0d with the queue full)", nacks_sent,
                        nack_wait_cycles, queue_full_cycles);
  endtask

  // repeated segment NACKs of an acknowledged SN after a late STATUS

  // a register as it reads at the port; the model still checks it unless compare_reads is 0
  task automatic read_value(int unsigned address, output logic [15:0] value);
    longint target;
    longint start;
    target = answers + responses.size() + ((fire_cfg && !cfg_write) ? 1 : 0) + 1;
    foreach (accesses[index]) begin
      if (!accesses[index].write) begin
        target++;
      end
    end
    read_seen.delete(address);
    read_register(address);
    start = cycle;
    while (answers < target) begin
      if (cycle - start > 32 + 2 * accesses.size()) begin
        fail($sformatf("no answer to the read of register %h", address));
        break;
      end
      @(cycle_end);
    end
    value = read_seen.exists(address) ? read_seen[address] : 16'hxxxx;
  endtask

  task automatic read_tx_next_ack(output longint value);
    logic [15:0] low;
    logic [15:0] high;
    read_value(REG_TX_NEXT_ACK_LOW, low);
    read_value(REG_TX_NEXT_ACK_HIGH, high);
    value = (^{low, high} === 1'bx) ? -1 : (longint'(high[1:0]) << 16) | longint'(low);
  endtask

  // The bench's own figures, with no model comparison, after a run has already failed.
  task automatic report_state(string where);
    longint tx_next_ack;
    logic [15:0] stale;
    compare_reads = 0;
    read_tx_next_ack(tx_next_ack);
    read_value(REG_COUNTER_FIRST + NACK_STALE, stale);
    compare_reads = 1;
    note($sformatf("%s: TX_NEXT_ACK reads %0d, NACK_STALE reads %0d, nack_ready %0d, nack_valid %0d, %0d commands queued",
                   where, tx_next_ack, stale, nack_ready, nack_valid, commands.size()));
  endtask

  // Sends one STATUS, one command a cycle while nack_ready is high, and returns 1 when every command
  // was accepted with no command waiting more than limit cycles. Counts the cycles in which a command
  // waited at nack_ready low and the longest wait of one command.
  task automatic send_bounded(string label, rlc_status status, int limit, output bit accepted,
                              output int waited, output int longest);
    logic [63:0] words[$];
    int total;
    int index;
    int wait_now;
    longint since;
    status.commands(words);
    total = words.size();
    foreach (words[position]) begin
      commands.push_back(words[position]);
    end
    accepted = 0;
    waited = 0;
    longest = 0;
    index = 0;
    wait_now = 0;
    since = cycle;
    while (index < total) begin
      @(cycle_end);
      if (!nack_valid) begin
        continue;
      end
      if (nack_ready) begin
        index++;
        wait_now = 0;
        since = cycle;
      end else begin
        waited++;
        wait_now++;
        if (wait_now > longest) begin
          longest = wait_now;
        end
        if (wait_now > limit) begin
          fail($sformatf("%s: command %0d of %0d (%s) not accepted within %0d cycles, nack_ready low since cycle %0d, %0d of %0d commands accepted",
                         label, index + 1, total, command_text(nack_data), limit, since + 1, index, total));
          return;
        end
      end
    end
    accepted = 1;
  endtask

  // nack_ready high again within limit cycles once no command is offered
  task automatic wait_nack_ready(string label, int limit, output int low_cycles);
    low_cycles = 0;
    @(cycle_end);
    while (!nack_ready) begin
      if (low_cycles >= limit) begin
        fail($sformatf("%s: nack_ready still low %0d cycles after the last command was accepted", label, limit));
        return;
      end
      low_cycles++;
      @(cycle_end);
    end
  endtask

  task automatic check_released(string label, int unsigned first, int unsigned last);
    for (int unsigned sn = first; sn <= last; sn++) begin
      if (!released.exists(model.handle_of(sn))) begin
        fail($sformatf("%s: SN %0d (handle %0d) not released", label, sn, model.handle_of(sn)));
      end
    end
  endtask

  task automatic check_not_released(string label, int unsigned sn);
    if (released.exists(model.handle_of(sn))) begin
      fail($sformatf("%s: SN %0d (handle %0d) released", label, sn, model.handle_of(sn)));
    end
  endtask

  task automatic check_tx_next_ack(string label, longint expected);
    longint value;
    read_tx_next_ack(value);
    if (value != expected) begin
      fail($sformatf("%s: TX_NEXT_ACK reads %0d, expected %0d", label, value, expected));
    end
    note($sformatf("%s: TX_NEXT_ACK reads %0d", label, value));
  endtask

  task automatic settle(string label, int limit = 2000);
    int errors_at;
    errors_at = errors;
    wait_settled(limit);
    if (errors != errors_at) begin
      fail($sformatf("%s: the partition did not finish within %0d cycles", label, limit));
    end
  endtask

  task automatic test_repeats();
    rlc_status status;
    logic [15:0] value;
    longint retx_before;
    longint release_before;
    longint stale;
    bit accepted;
    int waited;
    int longest;
    int low_after;
    int waited_c;
    int longest_c;

    // every register at its reset value, which gives 18-bit SNs
    read_value(REG_SN_LENGTH, value);
    expect_value("SN_LENGTH", value, 1);
    done_delay_low = 1;
    done_delay_high = 4;
    retx_ready_percent = 100;
    rel_ready_percent = 100;

    // 1. SNs 0 to 39, 1,000 bytes each, handle 100 + SN
    for (int unsigned sn = 0; sn < 40; sn++) begin
      pdus.push_back(pdu_word(sn, 100 + sn, 1000, 0, 0));
    end
    wait_pdus(2000);
    settle("notifications");
    expect_value("TX_Next after the notifications", model.tx_next, 40);

    // 2. STATUS A: ACK 30, NACK 10
    retx_before = retx_total;
    release_before = release_total;
    status = status_for(30);
    status.add_whole(10, 0);
    send_bounded("STATUS A", status, COMMAND_WAIT_LIMIT, accepted, waited, longest);
    settle("STATUS A");
    expect_value("STATUS A: descriptors", retx_total - retx_before, 1);
    expect_value("STATUS A: releases", release_total - release_before, 29);
    check_released("STATUS A", 0, 9);
    check_released("STATUS A", 11, 29);
    check_not_released("STATUS A", 10);
    check_tx_next_ack("STATUS A", 10);

    // 3. STATUS B, older and late: ACK 20, NACK 10
    retx_before = retx_total;
    release_before = release_total;
    status = status_for(20);
    status.add_whole(10, 0);
    send_bounded("STATUS B", status, COMMAND_WAIT_LIMIT, accepted, waited, longest);
    settle("STATUS B");
    expect_value("STATUS B: descriptors", retx_total - retx_before, 1);
    expect_value("STATUS B: releases", release_total - release_before, 0);
    check_tx_next_ack("STATUS B", 10);

    // 4. STATUS C: ACK 20, NACK 15 whole, nine segment NACKs of SN 15, END, one command a cycle
    retx_before = retx_total;
    release_before = release_total;
    status = status_for(20);
    status.add_whole(15, 1);
    for (int segment = 0; segment < 9; segment++) begin
      status.add_nack(15, 1, 1, 10 * segment, 10 * segment + 5);
    end
    send_bounded("STATUS C", status, COMMAND_WAIT_LIMIT, accepted, waited, longest);
    if (!accepted) begin
      report_state("STATUS C");
      summary = $sformatf(", STATUS C not taken, nack_ready low for %0d cycles", waited);
      return;
    end
    waited_c = waited;
    longest_c = longest;
    note($sformatf("STATUS C: 12 commands accepted, nack_ready low for %0d cycles, longest wait %0d",
                   waited, longest));
    wait_nack_ready("STATUS C", COMMAND_WAIT_LIMIT, low_after);
    note($sformatf("STATUS C: nack_ready low for %0d cycles after its END was accepted", low_after));
    settle("STATUS C");
    expect_value("STATUS C: descriptors", retx_total - retx_before, 0);
    expect_value("STATUS C: releases", release_total - release_before, 1);
    check_released("STATUS C", 10, 10);
    read_value(REG_COUNTER_FIRST + NACK_STALE, value);
    stale = value;
    expect_value("STATUS C: NACK_STALE", stale, 10);
    note($sformatf("STATUS C: NACK_STALE reads %0d", stale));
    check_tx_next_ack("STATUS C", 30);
    if (!nack_ready) begin
      fail("STATUS C: nack_ready low after the STATUS has settled");
    end

    // 5. a later STATUS: ACK 40
    retx_before = retx_total;
    release_before = release_total;
    status = status_for(40);
    send_bounded("STATUS D", status, COMMAND_WAIT_LIMIT, accepted, waited, longest);
    if (!accepted) begin
      report_state("STATUS D");
      summary = $sformatf(", STATUS C: nack_ready low for %0d cycles after its END, STATUS D not taken",
                          low_after);
      return;
    end
    settle("STATUS D");
    expect_value("STATUS D: descriptors", retx_total - retx_before, 0);
    expect_value("STATUS D: releases", release_total - release_before, 10);
    check_released("STATUS D", 30, 39);
    check_tx_next_ack("STATUS D", 40);

    check_registers();
    summary = $sformatf(", STATUS C: nack_ready low for %0d cycles (longest %0d), low %0d cycles after its END, NACK_STALE %0d",
                        waited_c, longest_c, low_after, stale);
  endtask

  // NACKs that overlap a dropped NACK, checked against explicit values

  // These runs compare with values written here rather than with the model. The reuse run needs this,
  // because the model moves TX_Next_Ack only at END, which would cap its notifications 1,024 SNs above SN 5.

  function automatic void send_pdus(int unsigned first, int count);
    for (int unsigned sn = first; sn < first + count; sn++) begin
      pdus.push_back(pdu_word(sn, 100 + sn, 1000, 0, 0));
    end
  endfunction

  function automatic void expect_descriptor(int unsigned sn, int unsigned so_start, int unsigned so_end,
                                            bit segment);
    descriptor_t descriptor;
    descriptor = '{sn: sn, handle: handles[sn], so_start: so_start, so_end: so_end, poll: 0,
                   segment: segment, number: 0, optional: 0};
    expected_descriptors.push_back(descriptor_word(descriptor, 0));
    owed[descriptor.handle] = owed.exists(descriptor.handle) ? owed[descriptor.handle] + 1 : 1;
  endfunction

  function automatic void expect_releases(int unsigned first, int unsigned last);
    for (int unsigned sn = first; sn <= last; sn++) begin
      expected_handles.push_back(handles[sn]);
    end
  endfunction

  task automatic expect_register(string label, string name, int unsigned address, longint expected,
                                 output logic [15:0] value);
    read_value(address, value);
    if (value !== 16'(expected)) begin
      fail($sformatf("%s: %s reads %0d, expected %0d", label, name, value, expected));
    end
  endtask

  task automatic expect_counter(string label, int unsigned index, longint expected);
    logic [15:0] value;
    expect_register(label, counter_names[index], REG_COUNTER_FIRST + index, expected, value);
  endtask

  task automatic check_counters(string label, int unsigned expected[COUNTER_COUNT]);
    logic [15:0] value;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      expect_register(label, counter_names[index], REG_COUNTER_FIRST + index, expected[index], value);
      counters_read[index] = value;
    end
  endtask

  task automatic check_tx_next(string label, longint expected);
    logic [15:0] low;
    logic [15:0] high;
    longint value;
    read_value(REG_TX_NEXT_LOW, low);
    read_value(REG_TX_NEXT_HIGH, high);
    value = (^{low, high} === 1'bx) ? -1 : (longint'(high[1:0]) << 16) | longint'(low);
    if (value != expected) begin
      fail($sformatf("%s: TX_NEXT reads %0d, expected %0d", label, value, expected));
    end
  endtask

  task automatic start_explicit(int unsigned max_retx);
    logic [15:0] value;
    explicit_checks = 1;
    compare_reads = 0;
    done_delay_low = 1;
    done_delay_high = 4;
    retx_ready_percent = 100;
    rel_ready_percent = 100;
    expect_register("reset", "SN_LENGTH", REG_SN_LENGTH, 1, value);
    if (max_retx != 8) begin
      write_register(REG_MAX_RETX, max_retx);
      wait_accesses();
    end
    expect_register("start", "MAX_RETX", REG_MAX_RETX, max_retx, value);
  endtask

  task automatic test_overlap();
    int unsigned counts[COUNTER_COUNT];
    logic [15:0] value;

    start_explicit(2);

    // SNs 0 to 39
    send_pdus(0, 40);
    wait_pdus(2000);
    wait_settled(2000);
    check_tx_next("notifications", 40);

    // ACK 30, SNs 10 and 11 whole
    expect_descriptor(10, 0, END_OF_PDU, 0);
    expect_descriptor(11, 0, END_OF_PDU, 0);
    expect_releases(0, 9);
    expect_releases(13, 29);
    commands.push_back(ack_word(30));
    commands.push_back(nack_word(10, 2, 0, 0, 0));
    wait_commands(500);
    steps(200);
    expect_value("NACK 10 range 2: descriptors", retx_total, 2);
    expect_value("NACK 10 range 2: retx_done pulses outstanding", pulses.size(), 0);

    // segment of SN 10, which is not the last SN of the previous NACK
    commands.push_back(nack_word(10, 1, 1, 0, 5));
    wait_commands(500);
    steps(50);
    expect_value("segment NACK of SN 10: descriptors", retx_total, 2);
    expect_counter("segment NACK of SN 10", NACK_DROPPED, 1);
    if (release_total > 10) begin
      fail($sformatf("segment NACK of SN 10: %0d releases before the STATUS has named SN 12", release_total));
    end

    // SNs 10 to 12 with a byte range, where only SN 12 is new
    expect_descriptor(12, 0, 200, 1);
    commands.push_back(nack_word(10, 3, 1, 100, 200));
    commands.push_back(end_word(0));
    wait_commands(500);
    wait_settled(2000);
    expect_value("END: descriptors", retx_total, 3);
    expect_value("END: releases", release_total, 27);
    counts = '{default: 0};
    counts[NACK_DROPPED] = 1;
    counts[NACK_CLIPPED] = 1;
    counts[RETX_SENT] = 3;
    counts[RELEASED] = 27;
    check_counters("END", counts);
    expect_register("END", "MAX_RETX", REG_MAX_RETX, 2, value);
    check_tx_next_ack("END", 10);
    expect_register("END", "STATUS", REG_STATUS, 0, value);
    check_tx_next("END", 40);
    summary = $sformatf(", NACK_DROPPED %0d, NACK_CLIPPED %0d, MAX_RETX_REACHED %0d, STATUS %0d",
                        counters_read[NACK_DROPPED], counters_read[NACK_CLIPPED],
                        counters_read[MAX_RETX_REACHED], value);
  endtask

  task automatic test_reuse();
    int unsigned counts[COUNTER_COUNT];
    logic [15:0] value;
    longint tx_next;

    start_explicit(8);

    // SNs 0 to 59
    send_pdus(0, 60);
    wait_pdus(2000);
    wait_settled(2000);
    check_tx_next("notifications", 60);

    // STATUS A: ACK 50, NACK 5
    expect_descriptor(5, 0, END_OF_PDU, 0);
    expect_releases(0, 4);
    expect_releases(6, 49);
    commands.push_back(ack_word(50));
    commands.push_back(nack_word(5, 1, 0, 0, 0));
    commands.push_back(end_word(0));
    wait_commands(500);
    wait_settled(2000);
    expect_value("STATUS A: descriptors", retx_total, 1);
    expect_value("STATUS A: releases", release_total, 49);
    check_tx_next_ack("STATUS A", 5);
    window_low = 5;

    // STATUS B, left open: SNs 10 to 29, all acknowledged, then a segment of SN 10
    expect_releases(5, 5);
    commands.push_back(ack_word(50));
    commands.push_back(nack_word(10, 20, 0, 0, 0));
    commands.push_back(nack_word(10, 1, 1, 0, 5));
    wait_commands(500);
    steps(400);
    expect_value("STATUS B: descriptors", retx_total, 1);
    expect_value("STATUS B: releases", release_total, 50);
    expect_counter("STATUS B", NACK_STALE, 20);
    expect_counter("STATUS B", NACK_DROPPED, 1);

    // The window can grow past SN 1,034 only because TX_Next_Ack has moved while STATUS B is open.
    check_tx_next_ack("STATUS B", 29);
    window_low = 29;

    // notifications from SN 60 for 3,000 cycles, as pdu_full allows
    send_pdus(60, WINDOW_SIZE);
    steps(3000);
    pdus.delete();
    wait_pdus(100);
    steps(8);
    tx_next = taken_next;
    check_tx_next("notifications from SN 60", tx_next);
    if (tx_next <= 1034) begin
      fail($sformatf("notifications from SN 60: TX_Next is %0d, so SN 1034 does not hold the entry of SN 10", tx_next));
    end
    expect_register("notifications from SN 60", "STATUS", REG_STATUS, 4, value);
    note($sformatf("notifications from SN 60: TX_Next %0d, SN 1034 has handle %0d", tx_next, handles[1034]));

    // the segment of SN 10 again, now below the highest SN kept, and END
    commands.push_back(nack_word(10, 1, 1, 0, 5));
    commands.push_back(end_word(0));
    wait_commands(500);
    wait_settled(2000);
    expect_value("END: descriptors", retx_total, 1);
    expect_value("END: releases", release_total, 50);
    counts = '{default: 0};
    counts[NACK_DROPPED] = 2;
    counts[NACK_STALE] = 20;
    counts[RETX_SENT] = 1;
    counts[RELEASED] = 50;
    check_counters("END", counts);
    expect_register("END", "STATUS", REG_STATUS, 0, value);
    expect_register("END", "MAX_RETX", REG_MAX_RETX, 8, value);
    check_tx_next_ack("END", 50);
    check_tx_next("END", tx_next);
    summary = $sformatf(", TX_Next %0d before the last NACK, NACK_DROPPED %0d, NACK_STALE %0d", tx_next,
                        counters_read[NACK_DROPPED], counters_read[NACK_STALE]);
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
    steps(8);
    reset_active = 0;
    steps(20);
    case (test_name)
      "depth": test_depth();
      "repeats": test_repeats();
      "overlap": test_overlap();
      "reuse": test_reuse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
