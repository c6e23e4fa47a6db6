`timescale 1ns / 1ps

module lectoure_rlc_tb;

  import status_pdu_pkg::*;
  import window_scoreboard_pkg::*;
  import ring_frame_pkg::*;

  localparam int BEARERS = 8;
  localparam bit [3:0] TOP = 4'd8;
  localparam int WATCHDOG_CYCLES = 400000;

  // cycles after a reset pin falls before every output of its domain must be low
  localparam int CORE_RESET_ENTRY = 8;
  localparam int RING_RESET_ENTRY = 4;
  localparam int RESTART_CYCLES = 16;
  localparam real RESET_NS = 40.0;

  // top registers
  localparam bit [5:0] TOP_ID = 6'h00;
  localparam bit [5:0] TOP_TICK_DIVIDER = 6'h01;
  localparam bit [5:0] TOP_SN_LENGTH = 6'h02;
  localparam bit [5:0] TOP_STATUS_FORMAT = 6'h03;
  localparam bit [5:0] TOP_STATUS_TRUNCATED = 6'h04;
  localparam bit [5:0] TOP_SCRATCH = 6'h05;

  // partition registers
  localparam bit [5:0] REG_SN_LENGTH = 6'h00;
  localparam bit [5:0] REG_POLL_PDU = 6'h01;
  localparam bit [5:0] REG_POLL_BYTE = 6'h02;
  localparam bit [5:0] REG_T_POLL_RETRANSMIT = 6'h03;
  localparam bit [5:0] REG_MAX_RETX = 6'h04;
  localparam bit [5:0] REG_STATUS = 6'h0C;
  localparam bit [5:0] REG_POLL_EXPIRED = 6'h1A;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_half_ns;
  real         ring_phase_ns;
  int unsigned random_state;
  int unsigned noise_state;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] status_tdata;
  logic [15:0]  status_tkeep;
  logic         status_tlast;
  logic [2:0]   status_tdest;
  logic         status_tvalid;
  logic         status_tready;
  logic [95:0]  pdu_data;
  logic         pdu_valid;
  logic         pdu_ready;
  logic [7:0]   pdu_full;
  logic [7:0]   pdu_poll;
  logic [31:0]  rel_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [95:0]  retx_data;
  logic         retx_valid;
  logic         retx_ready;
  logic [15:0]  ring_in;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [15:0]  ring_out;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lectoure_rlc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .status_tdata   (status_tdata),
    .status_tkeep   (status_tkeep),
    .status_tlast   (status_tlast),
    .status_tdest   (status_tdest),
    .status_tvalid  (status_tvalid),
    .status_tready  (status_tready),
    .pdu_data       (pdu_data),
    .pdu_valid      (pdu_valid),
    .pdu_ready      (pdu_ready),
    .pdu_full       (pdu_full),
    .pdu_poll       (pdu_poll),
    .rel_data       (rel_data),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .retx_data      (retx_data),
    .retx_valid     (retx_valid),
    .retx_ready     (retx_ready),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  window_scoreboard scoreboard[BEARERS];

  int unsigned errors;
  longint unsigned cycle;
  bit command_trace;

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Gaps, ready patterns and idle bus values draw from their own stream, so the number of cycles
  // that the design takes does not move the stimulus sequence.
  function int unsigned noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function bit noise_chance(int unsigned percent);
    return noise_word() % 100 < percent;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random_word());
    noise_state = random_state ^ 32'h6A09E667;
    if (noise_state == 0) begin
      noise_state = 1;
    end

    // ring_clk stays within 1% of 10 ns but drifts against clk, and its phase differs per run
    ring_half_ns = 5.0 + 0.001 * (1 + random_below(23));
    ring_phase_ns = 0.173 + 0.0371 * random_below(200);

    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #(ring_phase_ns);
    forever begin
      #(ring_half_ns) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset state seen by the checkers
  bit          core_quiet_required;
  bit          core_settling;
  bit          ring_pin_low;
  int unsigned core_reset_count;

  // STATUS and notification sources
  status_pdu       status_queue[$];
  bit [95:0]       notification_queue[$];
  bit              status_busy;
  bit              notification_busy;
  int unsigned     status_gap_percent;
  int unsigned     notification_gap_percent;

  // parser settings as the bench wrote them
  bit [7:0]        parser_long_sn;
  int unsigned     expected_status_format;
  int unsigned     expected_status_truncated;

  // per-bearer bookkeeping
  bit [17:0]       next_sn[BEARERS];
  int unsigned     next_handle[BEARERS];
  bit [17:0]       settled_next_sn[BEARERS];
  bit [17:0]       next_sn_history[BEARERS][0:63];
  longint unsigned last_notification_cycle[BEARERS];
  longint unsigned last_command_cycle[BEARERS];
  longint unsigned last_release_cycle[BEARERS];
  longint unsigned last_descriptor_cycle[BEARERS];
  int unsigned     descriptors_seen[BEARERS];
  int unsigned     releases_seen[BEARERS];
  int unsigned     status_in_flight[BEARERS];
  bit              live_handle[BEARERS][bit [19:0]];
  int unsigned     descriptors_total;
  int unsigned     notifications_total;
  int unsigned     releases_total;

  // ready sources
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t retx_ready_mode;
  ready_mode_t rel_ready_mode;
  int unsigned ready_percent;

  // sustained window, opened by the first release
  bit              measuring;
  longint unsigned measure_start;
  int unsigned     sustained_retx;
  int unsigned     sustained_releases;
  longint unsigned first_descriptor_cycle;
  longint unsigned last_status_cycle;

  // STATUS beats taken by the top
  byte unsigned    beat_bytes[$];
  bit [2:0]        beat_bearer;
  bit              beat_open;

  // The parser sends commands before the last beat of their STATUS is taken, while the model gets
  // the whole PDU at the last beat, so the bearer's port words wait here until then. A word that
  // the model already owes from earlier commands is checked at once instead, because its retx_done
  // reaches the partition before the later NACKs of the open STATUS and makes their SNs not pending.
  typedef struct {
    bit        is_release;
    bit [95:0] word;
  } port_word_t;

  port_word_t      deferred_words[$];

  // accept cycles of descriptors, while a phase times them
  bit              recording_descriptors;
  longint unsigned descriptor_cycles[BEARERS][$];

  function void start_over();
    for (int b = 0; b < BEARERS; b++) begin
      scoreboard[b].reset();
      next_sn[b] = 0;
      settled_next_sn[b] = 0;
      for (int i = 0; i < 64; i++) begin
        next_sn_history[b][i] = 0;
      end
      status_in_flight[b] = 0;
      live_handle[b].delete();
    end
    parser_long_sn = 8'hFF;
    beat_bytes.delete();
    beat_open = 0;
    deferred_words.delete();
  endfunction

  // words of one kind keep their order, so once one waits the rest of that kind wait behind it
  function bit must_defer(int unsigned bearer, bit is_release);
    if (!(beat_open && beat_bearer == bearer)) begin
      return 0;
    end
    foreach (deferred_words[i]) begin
      if (deferred_words[i].is_release == is_release) begin
        return 1;
      end
    end
    if (is_release) begin
      return scoreboard[bearer].model.expected_release.size() == 0;
    end
    return scoreboard[bearer].model.expected_retx.size() == 0;
  endfunction

  function void replay_deferred();
    while (deferred_words.size() != 0) begin
      port_word_t item;
      item = deferred_words.pop_front();
      if (item.is_release) begin
        check_release(item.word[31:0]);
      end
      else begin
        check_descriptor(item.word);
      end
    end
  endfunction

  // quiet outputs in reset
  always @(posedge clk) begin
    if (core_quiet_required) begin
      if (status_tready || pdu_ready || retx_valid || rel_valid) begin
        fail($sformatf("core outputs active in reset: status_tready %0d pdu_ready %0d retx_valid %0d rel_valid %0d",
                       status_tready, pdu_ready, retx_valid, rel_valid));
      end
    end
  end

  // retransmission port
  bit        retx_hold;
  bit [95:0] retx_held;

  always @(posedge clk) begin
    if (retx_hold && !core_settling && (!retx_valid || retx_data != retx_held)) begin
      fail($sformatf("retx_data changed or retx_valid fell before retx_ready: %h then %0d %h", retx_held, retx_valid,
                     retx_data));
    end
    retx_hold = retx_valid && !retx_ready;
    retx_held = retx_data;
    if (retx_valid && retx_ready && !core_settling) begin
      take_descriptor(retx_data);
    end
  end

  function void take_descriptor(bit [95:0] word);
    int unsigned bearer;
    string problem;
    bearer = word[95:93];
    if (first_descriptor_cycle == 0) begin
      first_descriptor_cycle = cycle;
    end
    if (word[92:72] != 0) begin
      fail($sformatf("descriptor %h has reserved bits set", word));
    end
    if (command_trace) begin
      $display("cycle %0d descriptor %s", cycle, rlc_model_pkg::descriptor_text(word));
    end
    descriptors_seen[bearer]++;
    descriptors_total++;
    if (recording_descriptors) begin
      descriptor_cycles[bearer].push_back(cycle);
    end
    last_descriptor_cycle[bearer] = cycle;
    if (must_defer(bearer, 0)) begin
      deferred_words.push_back('{is_release: 0, word: word});
    end
    else begin
      check_descriptor(word);
    end
  endfunction

  function void check_descriptor(bit [95:0] word);
    int unsigned bearer;
    string problem;
    bearer = word[95:93];
    problem = scoreboard[bearer].descriptor(word);
    if (problem != "") begin
      fail($sformatf("bearer %0d descriptor %h: %s", bearer, word, problem));
    end
  endfunction

  // release port
  bit        rel_hold;
  bit [31:0] rel_held;

  always @(posedge clk) begin
    if (rel_hold && !core_settling && (!rel_valid || rel_data != rel_held)) begin
      fail($sformatf("rel_data changed or rel_valid fell before rel_ready: %h then %0d %h", rel_held, rel_valid,
                     rel_data));
    end
    rel_hold = rel_valid && !rel_ready;
    rel_held = rel_data;
    if (rel_valid && rel_ready && !core_settling) begin
      take_release(rel_data);
    end
  end

  function void take_release(bit [31:0] word);
    int unsigned bearer;
    bearer = word[31:29];
    if (word[28:20] != 0) begin
      fail($sformatf("release %h has reserved bits set", word));
    end
    if (command_trace) begin
      $display("cycle %0d bearer %0d release handle %0d", cycle, bearer, word[19:0]);
    end
    releases_seen[bearer]++;
    releases_total++;
    last_release_cycle[bearer] = cycle;
    if (must_defer(bearer, 1)) begin
      deferred_words.push_back('{is_release: 1, word: {64'h0, word}});
    end
    else begin
      check_release(word);
    end
  endfunction

  function void check_release(bit [31:0] word);
    int unsigned bearer;
    bit [19:0] handle;
    string problem;
    bearer = word[31:29];
    handle = word[19:0];

    // a handle is released once, and never while a descriptor carrying it waits at the retransmission port
    if (scoreboard[bearer].handle_queued(handle)) begin
      fail($sformatf("bearer %0d handle %h released while its descriptor has not been accepted", bearer, handle));
    end
    if (!live_handle[bearer].exists(handle)) begin
      fail($sformatf("bearer %0d handle %h released twice or never notified", bearer, handle));
    end
    else begin
      live_handle[bearer].delete(handle);
    end

    problem = scoreboard[bearer].release_word(word);
    if (problem != "") begin
      fail($sformatf("bearer %0d release %h: %s", bearer, word, problem));
    end
  endfunction

  // notifications taken by the top
  always @(posedge clk) begin
    if (pdu_valid && pdu_ready && !core_settling) begin
      int unsigned bearer;
      bearer = pdu_data[95:93];
      if (command_trace) begin
        $display("cycle %0d bearer %0d notification sn %0d handle %0d length %0d poll %0d", cycle, bearer,
                 pdu_data[17:0], pdu_data[37:18], pdu_data[51:38], pdu_data[52]);
      end
      if (scoreboard[bearer].notification(pdu_data)) begin
        live_handle[bearer][pdu_data[37:18]] = 1;
      end
      last_notification_cycle[bearer] = cycle;
      notifications_total++;
    end
    for (int b = 0; b < BEARERS; b++) begin
      for (int i = 63; i > 0; i--) begin
        next_sn_history[b][i] = next_sn_history[b][i - 1];
      end
      next_sn_history[b][0] = scoreboard[b].tx_next();
      settled_next_sn[b] = next_sn_history[b][40];
    end
  end

  // STATUS beats taken by the top
  always @(posedge clk) begin
    if (status_tvalid && status_tready && !core_settling) begin
      if (beat_open && status_tdest != beat_bearer) begin
        fail("status_tdest changed within a PDU");
      end
      beat_open = 1;
      beat_bearer = status_tdest;
      last_command_cycle[status_tdest] = cycle;
      for (int i = 0; i < 16; i++) begin
        if (status_tkeep[i]) begin
          beat_bytes.push_back(status_tdata[8 * i +: 8]);
        end
      end
      if (status_tlast) begin
        last_status_cycle = cycle;
        take_status(beat_bearer, beat_bytes);
        beat_bytes.delete();
        beat_open = 0;
        replay_deferred();
      end
    end
  end

  function void take_status(int unsigned bearer, byte unsigned bytes[$]);
    status_expectation expectation;
    bit long_sn;
    long_sn = parser_long_sn[bearer];
    expectation = new();
    expectation.decode(bytes, long_sn);
    if (status_in_flight[bearer] != 0) begin
      status_in_flight[bearer]--;
    end
    case (expectation.outcome)
      STATUS_BAD_FORMAT: begin
        expected_status_format++;
      end
      STATUS_SHORT: begin
        expected_status_truncated++;
      end
      default: begin
        if (expectation.error) begin
          expected_status_truncated++;
        end
        foreach (expectation.commands[i]) begin
          if (command_trace) begin
            $display("cycle %0d bearer %0d command %s", cycle, bearer, rlc_model_pkg::command_text(expectation.commands[i]));
          end
          scoreboard[bearer].command(expectation.commands[i]);
        end
      end
    endcase
  endfunction

  // pdu_full and pdu_poll once a bearer has been still long enough
  always @(posedge clk) begin
    if (!core_settling && cycle > 64) begin
      for (int b = 0; b < BEARERS; b++) begin
        if (cycle - last_notification_cycle[b] > 24 && cycle - last_command_cycle[b] > 48
            && cycle - last_release_cycle[b] > 24 && cycle - last_descriptor_cycle[b] > 24
            && scoreboard[b].settled() && !(beat_open && beat_bearer == b)) begin
          if (pdu_full[b] != scoreboard[b].full()) begin
            fail($sformatf("bearer %0d pdu_full %0d with %0d SNs in the window", b, pdu_full[b],
                           scoreboard[b].occupancy()));
          end
          // a poll retransmission shows on pdu_poll a few cycles before its descriptor
          if (pdu_poll[b] && !scoreboard[b].poll() && scoreboard[b].timer_may_expire
              && scoreboard[b].model.timer_running) begin
            scoreboard[b].poll_timer_expired();
          end
          if (pdu_poll[b] != scoreboard[b].poll()) begin
            fail($sformatf("bearer %0d pdu_poll %0d, expected %0d", b, pdu_poll[b], scoreboard[b].poll()));
          end
        end
      end
    end
  end

  // The sources change their outputs on the falling edge and read ready there, where it already
  // holds the value that the next rising edge samples.
  task automatic status_source();
    forever begin
      @(negedge clk);
      if (status_queue.size() == 0) begin
        status_busy = 0;
        status_tvalid = 0;
        status_tlast = 0;
        status_tdata = {noise_word(), noise_word(), noise_word(), noise_word()};
        status_tkeep = noise_word();
      end
      else begin
        status_pdu pdu;
        int unsigned beats;
        status_busy = 1;
        pdu = status_queue.pop_front();
        beats = (pdu.bytes.size() + 15) / 16;
        for (int beat = 0; beat < beats; beat++) begin
          logic [127:0] data;
          logic [15:0] keep;
          if (beat != 0) begin
            @(negedge clk);
          end
          while (noise_chance(status_gap_percent)) begin
            status_tvalid = 0;
            status_tdata = {noise_word(), noise_word(), noise_word(), noise_word()};
            @(negedge clk);
          end
          data = {noise_word(), noise_word(), noise_word(), noise_word()};
          keep = 0;
          for (int i = 0; i < 16; i++) begin
            if (16 * beat + i < pdu.bytes.size()) begin
              data[8 * i +: 8] = pdu.bytes[16 * beat + i];
              keep[i] = 1;
            end
          end
          status_tdata = data;
          status_tkeep = keep;
          status_tlast = (beat == beats - 1);
          status_tdest = pdu.bearer;
          status_tvalid = 1;
          while (!status_tready) begin
            @(negedge clk);
          end
        end
      end
    end
  endtask

  task automatic notification_source();
    forever begin
      @(negedge clk);
      if (notification_queue.size() == 0 || noise_chance(notification_gap_percent)) begin
        notification_busy = notification_queue.size() != 0;
        pdu_valid = 0;
        pdu_data = {noise_word(), noise_word(), noise_word()};
      end
      else begin
        notification_busy = 1;
        pdu_data = notification_queue.pop_front();
        pdu_valid = 1;
        while (!pdu_ready) begin
          @(negedge clk);
        end
      end
    end
  endtask

  // ready sources
  always @(posedge clk) begin
    case (retx_ready_mode)
      READY_HIGH: retx_ready <= 1;
      READY_LOW: retx_ready <= 0;
      default: retx_ready <= noise_chance(ready_percent);
    endcase
    case (rel_ready_mode)
      READY_HIGH: rel_ready <= 1;
      READY_LOW: rel_ready <= 0;
      default: rel_ready <= noise_chance(ready_percent);
    endcase
  end

  function automatic bit [95:0] notification_word(int unsigned bearer, bit [17:0] sn, bit [19:0] handle,
                                                  bit [13:0] length, bit poll);
    bit [95:0] word;
    word = '0;
    word[17:0] = sn;
    word[37:18] = handle;
    word[51:38] = length;
    word[52] = poll;
    word[95:93] = bearer;
    return word;
  endfunction

  function automatic bit [17:0] sn_mask(int unsigned bearer);
    return scoreboard[bearer].long_sn() ? 18'h3FFFF : 18'h00FFF;
  endfunction

  // queues the bearer's next in-window notification
  function void notify(int unsigned bearer, bit poll = 0, int unsigned length = 0);
    bit [19:0] handle;
    if (length == 0) begin
      length = 1 + random_below(16383);
    end
    handle = {bearer[2:0], next_handle[bearer][16:0]};
    next_handle[bearer]++;
    notification_queue.push_back(notification_word(bearer, next_sn[bearer], handle, length, poll));
    next_sn[bearer] = (next_sn[bearer] + 1) & sn_mask(bearer);
  endfunction

  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sources_idle();
    while (status_queue.size() != 0 || status_busy || notification_queue.size() != 0 || notification_busy) begin
      @(posedge clk);
    end
  endtask

  // waits until every bearer has delivered what its model expects
  task automatic drain(int unsigned timeout = 20000);
    int unsigned waited;
    ready_mode_t saved_retx;
    ready_mode_t saved_rel;
    wait_sources_idle();
    saved_retx = retx_ready_mode;
    saved_rel = rel_ready_mode;
    retx_ready_mode = READY_HIGH;
    rel_ready_mode = READY_HIGH;
    waited = 0;
    while (waited < timeout) begin
      bit done;
      done = 1;
      for (int b = 0; b < BEARERS; b++) begin
        if (!scoreboard[b].settled()) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      for (int b = 0; b < BEARERS; b++) begin
        if (!scoreboard[b].settled()) begin
          fail($sformatf("bearer %0d still owes %s after %0d cycles", b, scoreboard[b].describe_due(), timeout));
        end
      end
    end

    // nothing else may follow
    wait_cycles(64);
    if (retx_valid || rel_valid) begin
      fail($sformatf("output still valid after the expected words: retx %0d %h rel %0d %h", retx_valid, retx_data,
                     rel_valid, rel_data));
    end
    retx_ready_mode = saved_retx;
    rel_ready_mode = saved_rel;
  endtask

  // register access
  task automatic write_partition(int unsigned bearer, bit [5:0] address, bit [15:0] data);
    u_ring.write(bearer[3:0], address, data);
    scoreboard[bearer].write_register(address, data);
  endtask

  task automatic write_top(bit [5:0] address, bit [15:0] data);
    u_ring.write(TOP, address, data);
    if (address == TOP_SN_LENGTH) begin
      parser_long_sn = data[7:0];
    end
    if (address == TOP_STATUS_FORMAT) begin
      expected_status_format = 0;
    end
    if (address == TOP_STATUS_TRUNCATED) begin
      expected_status_truncated = 0;
    end
  endtask

  task automatic check_partition_register(int unsigned bearer, bit [5:0] address);
    u_ring.expect_read(bearer[3:0], address, scoreboard[bearer].read_register(address),
                       $sformatf("bearer %0d register", bearer));
  endtask

  task automatic check_partition_registers(int unsigned bearer);
    for (int address = 0; address < 28; address++) begin
      if (address < 5 || (address >= 8 && address <= 12) || address >= 16) begin
        check_partition_register(bearer, address);
      end
    end
  endtask

  task automatic check_counters(int unsigned bearer);
    check_partition_register(bearer, 6'h08);
    check_partition_register(bearer, 6'h09);
    check_partition_register(bearer, 6'h0A);
    check_partition_register(bearer, 6'h0B);
    for (int address = 16; address < 28; address++) begin
      check_partition_register(bearer, address);
    end
  endtask

  task automatic check_top_counters();
    u_ring.expect_read(TOP, TOP_STATUS_FORMAT, expected_status_format, "STATUS_FORMAT");
    u_ring.expect_read(TOP, TOP_STATUS_TRUNCATED, expected_status_truncated, "STATUS_TRUNCATED");
  endtask

  task automatic set_sn_length(int unsigned bearer, bit long_sn);
    bit [7:0] lengths;
    lengths = parser_long_sn;
    lengths[bearer] = long_sn;
    write_top(TOP_SN_LENGTH, {8'h00, lengths});
    write_partition(bearer, REG_SN_LENGTH, {15'h0, long_sn});
    next_sn[bearer] = 0;
  endtask

  `include "top/tests_workload.svh"
  `include "top/tests_traffic.svh"
  `include "top/tests_ring.svh"
  `include "top/tests_corner.svh"
  `include "top/tests_probes.svh"

  // watchdog
  initial begin
    #1;
    wait_cycles(WATCHDOG_CYCLES);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  initial begin
    errors = 0;
    cycle = 0;
    command_trace = $test$plusargs("command_trace");
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    status_tvalid = 0;
    status_tdata = 0;
    status_tkeep = 0;
    status_tlast = 0;
    status_tdest = 0;
    pdu_valid = 0;
    pdu_data = 0;
    retx_ready_mode = READY_HIGH;
    rel_ready_mode = READY_HIGH;
    ready_percent = 50;
    status_gap_percent = 0;
    notification_gap_percent = 0;
    core_quiet_required = 0;
    core_settling = 1;
    ring_pin_low = 1;
    measuring = 0;
    measure_start = 0;
    expected_status_format = 0;
    expected_status_truncated = 0;
    for (int b = 0; b < BEARERS; b++) begin
      scoreboard[b] = new(b);
      next_handle[b] = 1 + 1000 * b;
      last_notification_cycle[b] = 0;
      last_command_cycle[b] = 0;
      last_release_cycle[b] = 0;
      last_descriptor_cycle[b] = 0;
      descriptors_seen[b] = 0;
      releases_seen[b] = 0;
    end
    start_over();
    #1;

    fork
      status_source();
      notification_source();
    join_none

    // both resets from power-up
    u_ring.checking = 0;
    wait_cycles(CORE_RESET_ENTRY);
    core_quiet_required = 1;
    repeat (RING_RESET_ENTRY) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.quiet_required = 1;
    #(RESET_NS * 2);
    rst_n = 1;
    core_quiet_required = 0;
    @(posedge ring_clk);
    ring_rst_n <= 1;
    u_ring.quiet_required = 0;
    ring_pin_low = 0;
    wait_cycles(RESTART_CYCLES + 4);
    core_settling = 0;
    repeat (4) @(posedge ring_clk);

    // from a random start the node can send a frame before its reset acts, which answers nothing
    u_ring.flush();
    u_ring.checking = 1;
    u_ring.idle(RESTART_CYCLES);

    $display("test %s seed %0d clk %.3f ns ring_clk %.4f ns phase %.4f ns", test_name, seed, period_ns,
             2.0 * ring_half_ns, ring_phase_ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "parser": test_parser();
      "full": test_full();
      "ring": test_ring();
      "poll": test_poll();
      "resets": test_resets();
      "ordering": test_ordering();
      "wrap": test_wrap();
      "holes": test_holes();
      "probes": test_probes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int unsigned total_errors;
    total_errors = errors + u_ring.errors;
    $display("SUMMARY test %s seed %0d cycles %0d descriptors %0d releases %0d ring words passed %0d errors %0d",
             test_name, seed, cycle, descriptors_total, releases_total, u_ring.passed_words, total_errors);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
