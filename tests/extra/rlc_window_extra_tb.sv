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
    model.command(word);
    sync_generated();
    command_total++;
  endfunction

  function automatic void accept_pdu(logic [95:0] word);
    if (model.occupancy() >= WINDOW_SIZE) begin
      fail("notification accepted while the window holds 1024 SNs");
    end
    void'(model.notification(word));
    pdu_total++;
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
    if (model.expected_retx.size() == 0) begin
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
    if (model.expected_release.size() == 0) begin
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
      model.retx_done();
      if (model.done > model.written) begin
        fail("more retx_done pulses than descriptors");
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
    if (retx_valid && model.expected_retx.size() == 0 && !(last_retx_valid && !fire_retx)) begin
      fail($sformatf("retx_valid with no descriptor expected: %s", descriptor_text(retx_data)));
    end
    if (rel_valid && model.expected_release.size() == 0 && !(last_rel_valid && !fire_rel)) begin
      fail($sformatf("rel_valid with no release expected: handle %0d", rel_data[19:0]));
    end
    if (rel_valid && owed.exists(rel_data[19:0]) && owed[rel_data[19:0]] > 0 && !(last_rel_valid && !fire_rel)) begin
      fail($sformatf("handle %0d offered for release while a descriptor carrying it is pending", rel_data[19:0]));
    end

    // progress
    if (model.expected_retx.size() > 0 && retx_ready && !fire_retx) begin
      retx_stuck++;
    end else begin
      retx_stuck = 0;
    end
    if (retx_stuck > 3000) begin
      fail($sformatf("descriptor %s expected but none comes",
                     descriptor_text(descriptor_word(model.expected_retx[0], 0))));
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
    return model.idle() && commands.size() == 0 && !nack_valid && pdus.size() == 0 && !pdu_valid &&
           pulses.size() == 0 && accesses.size() == 0 && responses.size() == 0 &&
           cycle >= last_activity + SETTLE_CYCLES;
  endfunction

  task automatic wait_settled(int limit = 30000);
    longint start;
    start = cycle;
    while (!settled()) begin
      if (cycle - start > limit) begin
        fail($sformatf("not settled after %0d cycles: %0d descriptors, %0d releases and %0d pulses outstanding",
                       limit, model.expected_retx.size(), model.expected_release.size(), pulses.size()));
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
