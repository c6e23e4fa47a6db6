  localparam int WORKLOAD_WINDOW = 768;
  localparam int WORKLOAD_STATUS = 4;
  localparam int SUSTAINED_CYCLES = 4096;
  localparam int MAC_GRANT_DELAY = 64;

  bit workload_feeding;

  // both rates over the cycles that start with the first release
  always @(posedge clk) begin
    if (measuring && !core_settling) begin
      if (measure_start == 0 && rel_valid && rel_ready) begin
        measure_start = cycle;
      end
      if (measure_start != 0 && cycle < measure_start + SUSTAINED_CYCLES) begin
        sustained_retx += (retx_valid && retx_ready) ? 1 : 0;
        sustained_releases += (rel_valid && rel_ready) ? 1 : 0;
      end
    end
  end

  // keeps each bearer's window near its target, the bearers in turn
  task automatic workload_feed(int unsigned target);
    workload_feeding = 1;
    while (workload_feeding) begin
      for (int b = 0; b < BEARERS; b++) begin
        int unsigned outstanding;
        outstanding = (next_sn[b] - scoreboard[b].tx_next_ack()) & sn_mask(b);
        if (outstanding < target && !pdu_full[b] && notification_queue.size() < 4) begin
          notify(b, 0, 64 + 16 * b);
        end
      end
      @(posedge clk);
    end
  endtask

  function automatic status_pdu workload_status(int unsigned bearer, int unsigned k);
    status_pdu pdu;
    pdu = new(bearer, 1);
    pdu.ack_sn = 256 * (k + 1);
    pdu.add_nack(256 * k, 0, 0, 0, 1, 255);
    pdu.add_nack(256 * k + 255);
    pdu.encode();
    return pdu;
  endfunction

  task automatic wait_settled_sn(int unsigned bearer, int unsigned sn);
    while (((settled_next_sn[bearer] - scoreboard[bearer].tx_next_ack()) & 18'h3FFFF)
           < ((sn - scoreboard[bearer].tx_next_ack()) & 18'h3FFFF)) begin
      @(posedge clk);
    end
  endtask

  task automatic test_workload();
    int unsigned retx_at_start;
    int unsigned releases_at_start;
    longint unsigned granted;

    // windows filled to the working level before the first STATUS
    retx_ready_mode = READY_LOW;
    rel_ready_mode = READY_HIGH;
    fork
      workload_feed(WORKLOAD_WINDOW);
    join_none
    for (int b = 0; b < BEARERS; b++) begin
      wait_settled_sn(b, WORKLOAD_WINDOW);
    end

    // the STATUS PDUs of the bearers in turn
    fork
      begin
        for (int k = 0; k < WORKLOAD_STATUS; k++) begin
          for (int b = 0; b < BEARERS; b++) begin
            wait_settled_sn(b, 256 * (k + 1));
            status_queue.push_back(workload_status(b, k));
          end
        end
      end
    join_none

    // the MAC grants 64 cycles after the first descriptor
    sustained_retx = 0;
    sustained_releases = 0;
    measure_start = 0;
    measuring = 1;
    while (!retx_valid) begin
      @(posedge clk);
    end
    wait_cycles(MAC_GRANT_DELAY);
    retx_ready_mode = READY_HIGH;
    granted = cycle;
    while ((measure_start == 0 && cycle - granted < 20000)
           || (measure_start != 0 && cycle < measure_start + SUSTAINED_CYCLES)) begin
      @(posedge clk);
    end
    measuring = 0;
    if (measure_start == 0) begin
      fail("no release in the 20,000 cycles after the MAC grant");
    end
    $display("FIGURE sustained_start %0d", measure_start);
    $display("FIGURE sustained_cycles %0d", SUSTAINED_CYCLES);
    $display("FIGURE sustained_retx %0d", sustained_retx);
    $display("FIGURE sustained_releases %0d", sustained_releases);
    if (sustained_retx < SUSTAINED_CYCLES || sustained_releases < SUSTAINED_CYCLES) begin
      fail($sformatf("sustained rates below one per cycle: %0d descriptors and %0d releases in %0d cycles",
                     sustained_retx, sustained_releases, SUSTAINED_CYCLES));
    end

    wait_sources_idle();
    drain(40000);

    // single NACKs with strides of 8 and then 64, on every bearer
    workload_stride(8, 48);
    workload_stride(64, 11);
    workload_feeding = 0;
    drain();
    for (int b = 0; b < BEARERS; b += 3) begin
      check_counters(b);
    end
  endtask

  task automatic workload_stride(int unsigned stride, int unsigned count);
    for (int b = 0; b < BEARERS; b++) begin
      status_pdu pdu;
      bit [17:0] base;
      base = scoreboard[b].tx_next_ack();
      wait_settled_sn(b, (base + stride * count + 1) & 18'h3FFFF);
      pdu = new(b, 1);
      pdu.ack_sn = (base + stride * count) & 18'h3FFFF;
      for (int i = 0; i < count; i++) begin
        pdu.add_nack((base + stride * i + 1) & 18'h3FFFF);
      end
      pdu.encode();
      status_queue.push_back(pdu);
    end
    drain();
  endtask
