`timescale 1ns / 1ps

module lockstep_tb;

  // options
  longint      seed = 1;
  int          mode = 0;
  longint      cycles = 20000;
  int          reset_cycles = 24;
  bit          qualify = 0;
  bit          trace = 0;

  // modes
  localparam int MODE_TRAFFIC = 0;
  localparam int MODE_UNIFORM = 1;
  localparam int MODE_STEERED = 2;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [63:0] nack_data = '0;
  logic        nack_valid = 0;
  logic [95:0] pdu_data = '0;
  logic        pdu_valid = 0;
  logic        retx_ready = 0;
  logic        retx_done = 0;
  logic        rel_ready = 0;
  logic        cfg_valid = 0;
  logic        cfg_write = 0;
  logic [5:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        tick = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;

  logic        old_nack_ready, new_nack_ready;
  logic        old_pdu_ready, new_pdu_ready;
  logic        old_pdu_full, new_pdu_full;
  logic        old_pdu_poll, new_pdu_poll;
  logic [95:0] old_retx_data, new_retx_data;
  logic        old_retx_valid, new_retx_valid;
  logic [31:0] old_rel_data, new_rel_data;
  logic        old_rel_valid, new_rel_valid;
  logic [15:0] old_cfg_rdata, new_cfg_rdata;
  logic        old_cfg_rvalid, new_cfg_rvalid;
  logic [7:0]  old_scan_out, new_scan_out;

  old_rlc_window u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .nack_data  (nack_data),
    .nack_valid (nack_valid),
    .nack_ready (old_nack_ready),
    .pdu_data   (pdu_data),
    .pdu_valid  (pdu_valid),
    .pdu_ready  (old_pdu_ready),
    .pdu_full   (old_pdu_full),
    .pdu_poll   (old_pdu_poll),
    .retx_data  (old_retx_data),
    .retx_valid (old_retx_valid),
    .retx_ready (retx_ready),
    .retx_done  (retx_done),
    .rel_data   (old_rel_data),
    .rel_valid  (old_rel_valid),
    .rel_ready  (rel_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (old_cfg_rdata),
    .cfg_rvalid (old_cfg_rvalid),
    .tick       (tick),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (old_scan_out)
  );

  rlc_window u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .nack_data  (nack_data),
    .nack_valid (nack_valid),
    .nack_ready (new_nack_ready),
    .pdu_data   (pdu_data),
    .pdu_valid  (pdu_valid),
    .pdu_ready  (new_pdu_ready),
    .pdu_full   (new_pdu_full),
    .pdu_poll   (new_pdu_poll),
    .retx_data  (new_retx_data),
    .retx_valid (new_retx_valid),
    .retx_ready (retx_ready),
    .retx_done  (retx_done),
    .rel_data   (new_rel_data),
    .rel_valid  (new_rel_valid),
    .rel_ready  (rel_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (new_cfg_rdata),
    .cfg_rvalid (new_cfg_rvalid),
    .tick       (tick),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (new_scan_out)
  );

  always #5 clk = ~clk;

  // The generator is a plain xorshift64 instead of $urandom, so that a seed gives the same stimulus
  // in Verilator and in Icarus.
  longint unsigned state;

  function automatic longint unsigned next64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return int'(next64() % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // comparison
  longint cycle = 0;
  bit     comparing = 0;
  longint compared = 0;
  bit     stopped = 0;

  task automatic mismatch(string port, string old_value, string new_value);
    if (!stopped) begin
      $display("LOCKSTEP MISMATCH cycle %0d port %s old %s new %s (seed %0d mode %0d)",
               cycle, port, old_value, new_value, seed, mode);
      stopped = 1;
      $finish;
    end
  endtask

  `define COMPARE(port, when) \
    if ((when) && old_``port !== new_``port) \
      mismatch(`"port`", $sformatf("'h%0h", old_``port), $sformatf("'h%0h", new_``port));

  // With +qualify the data ports are compared only while their valid is asserted, because from a
  // random start the registers without reset hold different values in the two copies.
  task automatic compare_ports();
    `COMPARE(nack_ready, 1)
    `COMPARE(pdu_ready, 1)
    `COMPARE(pdu_full, 1)
    `COMPARE(pdu_poll, 1)
    `COMPARE(retx_valid, 1)
    `COMPARE(retx_data, !qualify || new_retx_valid)
    `COMPARE(rel_valid, 1)
    `COMPARE(rel_data, !qualify || new_rel_valid)
    `COMPARE(cfg_rvalid, 1)
    `COMPARE(cfg_rdata, !qualify || new_cfg_rvalid)
    `COMPARE(scan_out, 1)
    compared++;
  endtask

  // activity
  longint nack_fires = 0;
  longint pdu_fires = 0;
  longint retx_fires = 0;
  longint rel_fires = 0;
  longint cfg_reads = 0;
  longint full_cycles = 0;
  longint poll_cycles = 0;
  longint done_pulses = 0;
  longint resets = 0;
  int     peak_window = 0;
  int     peak_holes = 0;
  longint event_counts[12];

  // handshakes at the last edge
  logic nack_ready_seen = 0;
  logic pdu_ready_seen = 0;
  logic retx_valid_seen = 0;
  logic rel_valid_seen = 0;

  // traffic state
  logic [63:0]  command_queue[$];
  longint       done_queue[$];
  logic [17:0]  next_sn = '0;
  int           tick_period = 10;
  int           tick_count = 0;
  int           reset_left = 0;
  int           pdu_idle = 0;
  int           status_percent = 2;
  int           pdu_percent = 50;
  int           retx_ready_percent = 80;
  int           rel_ready_percent = 80;
  int           nack_gap_percent = 20;
  bit           filling = 0;
  bit           stalling = 0;
  bit           short_sn = 0;
  int           settle = 0;

  function automatic logic [17:0] sn_mask();
    return u_new.sn_long ? 18'h3ffff : 18'h00fff;
  endfunction

  function automatic logic [63:0] nack_word(logic [17:0] sn, logic [7:0] range, bit segment,
                                            logic [15:0] so_start, logic [15:0] so_end);
    return {2'b00, 3'b000, so_end, so_start, segment, range, sn};
  endfunction

  // STATUS as ACK, rising NACKs, END
  task automatic build_status();
    logic [17:0] mask;
    logic [17:0] ack_next;
    int          window;
    int          ack_offset;
    int          nacks;
    int          offset;
    logic [17:0] sn;
    logic [7:0]  range;
    bit          segment;
    logic [15:0] so_start;
    logic [15:0] so_end;
    logic [17:0] last_sn;

    mask = sn_mask();
    ack_next = u_new.tx_next_ack;
    window = int'((u_new.tx_next - ack_next) & mask);
    ack_offset = below(window + 1);
    if (chance(5)) begin
      command_queue.push_back({2'b01, 44'd0, 18'(next64()) & mask});
    end else begin
      command_queue.push_back({2'b01, 44'd0, (ack_next + 18'(ack_offset)) & mask});
    end

    nacks = stalling ? below(40) : below(7);
    offset = -int'(below(3));
    last_sn = '0;
    for (int n = 0; n < nacks; n++) begin
      offset += int'(below(n == 0 ? ack_offset / (stalling ? 4 : 1) + 3 : 1 + (ack_offset + 3) / (stalling ? 40 : 4)));
      sn = (ack_next + 18'(offset)) & mask;
      range = chance(60) ? 8'(below(2)) : (chance(90) ? 8'(2 + below(20)) : 8'(next64()));
      segment = chance(30);
      so_start = chance(50) ? 16'(below(300)) : 16'(next64());
      so_end = chance(30) ? 16'hffff : (chance(70) ? so_start + 16'(below(400)) : 16'(next64()));
      // stalls fill the hole table
      if (stalling && chance(80)) begin
        range = 8'd1;
        segment = 1;
        so_start = 16'(1 + below(300));
        so_end = so_start + 16'(below(400));
      end
      command_queue.push_back(nack_word(sn, range, segment, so_start, so_end));
      last_sn = (sn + 18'(range > 8'd1 ? range - 8'd1 : 8'd0)) & mask;
      offset += int'(range > 8'd1 ? range - 8'd1 : 8'd0);
      // second segment of last SN
      if (segment && chance(25)) begin
        so_start = so_end + 16'd1;
        so_end = chance(50) ? 16'hffff : so_start + 16'(below(200));
        command_queue.push_back(nack_word(last_sn, 8'd1, 1'b1, so_start, so_end));
      end
      offset += 1;
    end

    command_queue.push_back({2'b10, 61'd0, chance(10)});
    if (chance(2)) begin
      command_queue.push_back({2'b11, 62'(next64())});
    end
  endtask

  task automatic drive_traffic();
    // commands
    if (nack_valid && nack_ready_seen) begin
      void'(command_queue.pop_front());
      nack_valid = 0;
    end
    // fill and stall phases
    if (cycle % 4000 == 0) begin
      filling = chance(30);
      stalling = chance(25);
    end
    if (command_queue.size() == 0 && !filling && chance(status_percent)) begin
      build_status();
    end
    if (!nack_valid && command_queue.size() > 0 && !chance(nack_gap_percent)) begin
      nack_valid = 1;
    end
    nack_data = nack_valid ? command_queue[0] : next64();

    // new PDUs
    if (pdu_valid && pdu_ready_seen) begin
      if (pdu_data[17:0] == next_sn && pdu_data[51:38] != 14'd0) begin
        next_sn = (next_sn + 18'd1) & sn_mask();
      end
      pdu_valid = 0;
    end
    pdu_idle = pdu_valid ? 0 : pdu_idle + 1;
    if (pdu_idle > 8) begin
      next_sn = u_new.tx_next;
    end
    if (!pdu_valid && !new_pdu_full && settle > 24 && chance(pdu_percent)) begin
      pdu_valid = 1;
      pdu_data = '0;
      pdu_data[17:0] = chance(95) ? next_sn : 18'(next64()) & sn_mask();
      pdu_data[37:18] = 20'(next64());
      pdu_data[51:38] = chance(99) ? 14'(1 + below(16383)) : 14'd0;
      pdu_data[52] = chance(10);
      pdu_data[95:93] = 3'(next64());
    end else if (!pdu_valid) begin
      pdu_data[63:0] = next64();
      pdu_data[95:64] = 32'(next64());
    end

    // descriptors and done pulses
    if (retx_valid_seen && retx_ready) begin
      longint due;
      due = cycle + 1 + below(3);
      if (done_queue.size() > 0 && due <= done_queue[$]) begin
        due = done_queue[$] + 1;
      end
      done_queue.push_back(due);
    end
    retx_done = 0;
    if (done_queue.size() > 0 && done_queue[0] <= cycle + 1) begin
      retx_done = 1;
      void'(done_queue.pop_front());
    end
    retx_ready = chance(stalling ? 2 : retx_ready_percent);
    rel_ready = chance(rel_ready_percent);

    // registers
    cfg_valid = chance(6);
    cfg_write = chance(40);
    cfg_addr = 6'(below(32));
    cfg_wdata = 16'(next64());
    // SN_LENGTH is written first, while the window is still empty after reset.
    settle += int'(settle < 32);
    if (settle == 20) begin
      cfg_valid = 1;
      cfg_write = 1;
      cfg_addr = 6'h00;
      cfg_wdata = short_sn ? 16'd0 : 16'd1;
    end else if (cfg_valid && cfg_write) begin
      case (below(8))
        0: begin cfg_addr = 6'h00; cfg_wdata = chance(95) ? 16'(!short_sn) : 16'(short_sn); end
        1: begin cfg_addr = 6'h01; cfg_wdata = 16'(1 + below(40)); end
        2: begin cfg_addr = 6'h02; cfg_wdata = 16'(1 + below(100)); end
        3: begin cfg_addr = 6'h03; cfg_wdata = 16'(2 + below(60)); end
        4: begin cfg_addr = 6'h04; cfg_wdata = 16'(1 + below(12)); end
        5: begin cfg_addr = 6'h0c; cfg_wdata = 16'(below(8)); end
        default: ;
      endcase
    end

    // timer base
    tick_count++;
    tick = 0;
    if (tick_count >= tick_period) begin
      tick = 1;
      tick_count = 0;
    end
  endtask

  task automatic drive_uniform();
    // Each statement takes one draw, so that both simulators draw in the same order.
    nack_data = next64();
    pdu_data[63:0] = next64();
    pdu_data[95:64] = 32'(next64());
    {nack_valid, pdu_valid, retx_ready, retx_done, rel_ready, cfg_valid, cfg_write, tick} = 8'(next64());
    cfg_addr = 6'(next64());
    cfg_wdata = 16'(next64());
    scan_in = 8'(next64());
  endtask

  // Valid, data and done pulses ignore the protocol here. Only the SN fields are pulled towards the
  // window, so that PDUs are taken and NACKs hit.
  task automatic drive_steered();
    logic [17:0] mask;
    int          window;

    drive_uniform();
    mask = sn_mask();
    window = int'((u_new.tx_next - u_new.tx_next_ack) & mask);
    if (chance(70)) begin
      pdu_data[17:0] = chance(90) ? u_new.tx_next : (u_new.tx_next + 18'(below(4))) & mask;
    end
    if (chance(70)) begin
      nack_data[17:0] = (u_new.tx_next_ack + 18'(below(window + 4)) - 18'd2) & mask;
      nack_data[25:18] = chance(70) ? 8'(below(3)) : nack_data[25:18];
    end
    nack_valid = chance(60);
    pdu_valid = chance(60);
    cfg_valid = chance(15);
    retx_done = chance(3);
    retx_ready = chance(70);
    rel_ready = chance(80);
    if (cfg_valid && cfg_write && cfg_addr == 6'h00 && chance(90)) begin
      cfg_wdata[0] = 1'b1;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("cycles=%d", cycles));
    qualify = $test$plusargs("qualify");
    trace = $test$plusargs("trace");
    state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (state == 0) state = 1;

    // per-seed settings
    tick_period = 3 + below(20);
    status_percent = 1 + below(4);
    pdu_percent = 20 + below(70);
    retx_ready_percent = 30 + below(70);
    rel_ready_percent = 30 + below(70);
    nack_gap_percent = below(50);
    short_sn = seed % 2 == 0;

    $display("LOCKSTEP START seed %0d mode %0d cycles %0d qualify %0d", seed, mode, cycles, qualify);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1;
    comparing = 1;
  end

  always @(negedge clk) begin
    if (comparing && !stopped) begin
      compare_ports();
      if (trace) begin
        $display("TRACE %0d in %b%b%b%b%b%b%b %h %h out %b%b%b%b%b%b%b %h %h %h window %h %h",
                 cycle, rst_n, nack_valid, pdu_valid, retx_ready, retx_done, rel_ready, cfg_valid,
                 nack_data, pdu_data, new_nack_ready, new_pdu_ready, new_pdu_full, new_pdu_poll,
                 new_retx_valid, new_rel_valid, new_cfg_rvalid, new_retx_valid ? new_retx_data : '0,
                 new_rel_valid ? new_rel_data : '0, new_cfg_rvalid ? new_cfg_rdata : '0,
                 u_new.tx_next_ack, u_new.tx_next);
      end
    end

    // transfers at the last edge
    if (comparing) begin
      nack_fires += longint'(nack_valid && nack_ready_seen);
      pdu_fires += longint'(pdu_valid && pdu_ready_seen);
      retx_fires += longint'(retx_valid_seen && retx_ready);
      rel_fires += longint'(rel_valid_seen && rel_ready);
      cfg_reads += longint'(new_cfg_rvalid);
      full_cycles += longint'(new_pdu_full);
      poll_cycles += longint'(new_pdu_poll);
      done_pulses += longint'(retx_done);
      if (int'(u_new.occupancy) > peak_window) peak_window = int'(u_new.occupancy);
      if ($countones(u_new.u_holes.hole_valid) > peak_holes) peak_holes = $countones(u_new.u_holes.hole_valid);
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        event_counts[bit_index] += longint'(u_new.events[bit_index]);
      end
    end

    if (comparing && !stopped) begin
      // resets in flight, two cycles or more
      if (reset_left > 0) begin
        reset_left--;
        rst_n = reset_left == 0;
      end else if (below(15000) == 0) begin
        reset_left = 2 + below(8);
        rst_n = 0;
        resets++;
        command_queue.delete();
        done_queue.delete();
        nack_valid = 0;
        pdu_valid = 0;
        next_sn = '0;
        settle = 0;
      end

      case (mode)
        MODE_UNIFORM: drive_uniform();
        MODE_STEERED: drive_steered();
        default:      drive_traffic();
      endcase

      nack_ready_seen = new_nack_ready;
      pdu_ready_seen = new_pdu_ready;
      retx_valid_seen = new_retx_valid;
      rel_valid_seen = new_rel_valid;

      cycle++;
      if (cycle >= cycles) begin
        $display("LOCKSTEP ACTIVITY commands %0d pdus %0d descriptors %0d releases %0d reads %0d done %0d full %0d poll %0d peak_window %0d peak_holes %0d resets %0d",
                 nack_fires, pdu_fires, retx_fires, rel_fires, cfg_reads, done_pulses, full_cycles,
                 poll_cycles, peak_window, peak_holes, resets);
        $display("LOCKSTEP EVENTS discarded %0d dropped %0d segment_whole %0d stale %0d error %0d hole_full %0d pdu_dropped %0d max_retx %0d sent %0d released %0d poll_expired %0d clipped %0d",
                 event_counts[0], event_counts[1], event_counts[2], event_counts[3], event_counts[4],
                 event_counts[5], event_counts[6], event_counts[7], event_counts[8], event_counts[9],
                 event_counts[10], event_counts[11]);
        $display("LOCKSTEP PASS seed %0d mode %0d cycles %0d compared %0d", seed, mode, cycle, compared);
        $finish;
      end
    end
  end

endmodule
