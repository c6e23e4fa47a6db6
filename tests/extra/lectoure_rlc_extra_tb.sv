`timescale 1ns / 1ps

module lectoure_rlc_extra_tb;

  import ring_frame_pkg::*;

  localparam int BEARERS = 8;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RESTART_CYCLES = 16;
  localparam real RESET_NS = 40.0;
  localparam bit [5:0] REG_POLL_PDU = 6'h01;
  localparam bit [15:0] POLL_PDU_RESET = 16;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_half_ns;
  real         ring_phase_ns;
  int unsigned random_state;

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

  int unsigned errors;
  longint unsigned cycle;

  function void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pollreset";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    random_state = 32'h7F4A7C15 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random_word());

    // ring_clk within 1% of 10 ns, drifting against clk, with a phase of its own in each run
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

  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // resets

  task automatic core_reset_pulse(real hold_ns);
    rst_n = 0;
    #(hold_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(real hold_ns);
    u_ring.checking = 0;
    ring_rst_n = 0;
    u_ring.flush();
    #(hold_ns);
    ring_rst_n = 1;
  endtask

  // kind 0 core alone, 2 core and ring together
  task automatic reset_pulse(int unsigned kind, real hold_ns);
    fork
      core_reset_pulse(hold_ns);
      begin
        if (kind == 2) begin
          ring_reset_pulse(hold_ns);
        end
      end
    join
  endtask

  // ring cycles from the first word of a partition read to the last word of its answer
  task automatic read_cycles(output int unsigned cycles);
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
      end else if (u_ring.cycle - first > cycles) begin
        cycles = u_ring.cycle - first;
      end
    end
  endtask

  // POLL_PDU read cut by a reset

  localparam string RESET_NAMES[3] = '{"core", "ring", "core and ring"};
  localparam string ANSWER_NAMES[4] = '{"error", "held value", "reset value", "no answer"};

  int unsigned answers[3][4];

  task automatic cut_read(int unsigned kind, real offset_ns, real hold_ns);
    bit found;
    ring_frame_t response;
    int unsigned bearer;
    bit [15:0] old_value;
    bit [15:0] read_back;
    string cut;

    bearer = random_below(BEARERS);
    old_value = 16'h0100 + random_below(16'hFE00);
    u_ring.write(bearer[3:0], REG_POLL_PDU, old_value);
    cut = $sformatf("read of bearer %0d POLL_PDU (holding %h), %s reset of %.1f ns falling %.2f ns after the last request word was taken",
                    bearer, old_value, RESET_NAMES[kind], hold_ns, offset_ns);

    @(posedge ring_clk);
    fork
      u_ring.try_access(0, bearer[3:0], REG_POLL_PDU, 0, 120, found, response);
      begin
        // the three request words are driven on the next three falling edges and taken on the rising ones
        repeat (3) @(posedge ring_clk);
        #(offset_ns);
        reset_pulse(kind, hold_ns);
      end
    join

    if (kind == 2) begin
      u_ring.idle(RESTART_CYCLES);
      u_ring.flush();
      u_ring.checking = 1;
    end
    wait_cycles(RESTART_CYCLES + 4);

    // The request was whole at the node before the reset fell. An error or the held value is right,
    // and the reset value belongs only to a request that reaches the node after the reset.
    if (!found) begin
      answers[kind][3]++;
      if (kind == 0) begin
        fail($sformatf("no answer to a %s", cut));
      end
    end else if (response.header[13]) begin
      answers[kind][0]++;
    end else if (response.data == old_value) begin
      answers[kind][1]++;
    end else if (response.data == POLL_PDU_RESET) begin
      answers[kind][2]++;
      fail($sformatf("good answer %h, the reset value, to a %s, expected an error or %h", response.data, cut, old_value));
    end else begin
      answers[kind][3]++;
      fail($sformatf("good answer %h to a %s, expected an error or %h", response.data, cut, old_value));
    end
    u_ring.idle(8);
    u_ring.responses.delete();

    // the core reset took effect
    u_ring.read(bearer[3:0], REG_POLL_PDU, read_back);
    if (read_back != POLL_PDU_RESET) begin
      fail($sformatf("POLL_PDU of bearer %0d reads %h after the %s, expected %h", bearer, read_back, cut, POLL_PDU_RESET));
    end
  endtask

  task automatic test_pollreset();
    int unsigned transfer_cycles;
    real ring_ns;

    foreach (answers[k, i]) begin
      answers[k][i] = 0;
    end
    read_cycles(transfer_cycles);
    $display("partition read takes %0d ring cycles", transfer_cycles);
    ring_ns = 2.0 * ring_half_ns;

    // from the edge that takes the last request word to two ring cycles past the answer, in half ring
    // cycles for the core reset and whole ones for both, with a small shift against clk
    foreach (RESET_NAMES[kind]) begin
      int unsigned parts;
      if (kind == 1) begin
        continue;
      end
      parts = kind == 0 ? 2 : 1;
      for (int step = 0; step < parts * (transfer_cycles + 2); step++) begin
        cut_read(kind, ring_ns * step / parts + 0.11 * (step % 11), step % 4 == 3 ? 1.5 * RESET_NS : RESET_NS);
      end
      $display("partition reads cut by the %s reset: %0d %s, %0d %s, %0d %s, %0d %s", RESET_NAMES[kind],
               answers[kind][0], ANSWER_NAMES[0], answers[kind][1], ANSWER_NAMES[1], answers[kind][2],
               ANSWER_NAMES[2], answers[kind][3], ANSWER_NAMES[3]);
    end
  endtask

  // watchdog
  initial begin
    #1;
    wait_cycles(WATCHDOG_CYCLES);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    cycle = 0;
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
    retx_ready = 1;
    rel_ready = 1;
    #1;
    u_ring.checking = 0;

    // both resets from power-up
    #(2.5 * RESET_NS);
    rst_n = 1;
    @(posedge ring_clk);
    ring_rst_n <= 1;
    wait_cycles(RESTART_CYCLES + 4);
    repeat (4) @(posedge ring_clk);
    u_ring.idle(RESTART_CYCLES);
    u_ring.flush();
    u_ring.checking = 1;

    $display("test %s seed %0d clk %.3f ns ring_clk %.4f ns phase %.4f ns", test_name, seed, period_ns,
             2.0 * ring_half_ns, ring_phase_ns);
    case (test_name)
      "pollreset": test_pollreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY test %s seed %0d cycles %0d errors %0d", test_name, seed, cycle, errors + u_ring.errors);
    if (errors + u_ring.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
