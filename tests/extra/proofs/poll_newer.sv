module poll_newer_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] nack_data,
  input  logic        nack_valid,
  input  logic [95:0] pdu_data,
  input  logic        pdu_valid,
  input  logic        retx_ready,
  input  logic        retx_done,
  input  logic        rel_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        tick,
  input  logic        scan_en,
  input  logic [7:0]  scan_in
);

  localparam logic [1:0] OP_POLL = 2'd1;

  logic        nack_ready;
  logic        pdu_ready;
  logic        pdu_full;
  logic        pdu_poll;
  logic [95:0] retx_data;
  logic        retx_valid;
  logic [31:0] rel_data;
  logic        rel_valid;
  logic [15:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [7:0]  scan_out;

  rlc_window partition (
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

  // The flag of the mutant whose poll_newer is set at reset. poll_newer is read only in a cycle that
  // restarts the timer, so the two designs agree at every port if the flags agree in those cycles.
  logic mutant_newer;

  always_ff @(posedge clk) begin
    if (!partition.u_poll.rst_n) begin
      mutant_newer <= 1'b1;
    end else if (partition.u_poll.pdu_taken && partition.u_poll.pdu_poll_bit) begin
      mutant_newer <= 1'b1;
    end else if (partition.u_poll.poll_inject) begin
      mutant_newer <= 1'b0;
    end
  end

  // every run starts with a reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!partition.reset_n);
    end
  end

  logic differ;
  logic restart_reads_flag;

  assign differ = mutant_newer != partition.u_poll.poll_newer;
  assign restart_reads_flag = partition.u_poll.poll_restart &&
                              !(partition.u_poll.pdu_taken && partition.u_poll.pdu_poll_bit);

  always_comb begin
    if (!first) begin
      assert (!(restart_reads_flag && differ));
      assert (partition.u_update.run_count != 2'd3);

      // the flags differ only until the first poll injection or poll notification after a reset
      if (differ) begin
        assert (!partition.u_poll.running);
        assert (!partition.u_poll.expired);
        assert (!partition.u_poll.poll_restart);
        assert (!partition.u_update.poll_request);
        assert (!partition.u_update.poll_wait);
        assert (!(partition.u_update.exp_valid && partition.u_update.exp_run.poll));
        assert (!(partition.u_update.run_count != 2'd0 && partition.u_update.run0.poll));
        assert (!(partition.u_update.run_count == 2'd2 && partition.u_update.run1.poll));
        assert (!(partition.u_update.s2_valid && partition.u_update.s2_kind == OP_POLL));
        assert (!(partition.u_update.s3_valid && partition.u_update.s3_kind == OP_POLL));
      end
    end
  end

endmodule
