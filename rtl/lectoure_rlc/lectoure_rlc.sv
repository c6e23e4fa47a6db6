module lectoure_rlc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] status_tdata,
  input  logic [15:0]  status_tkeep,
  input  logic         status_tlast,
  input  logic [2:0]   status_tdest,
  input  logic         status_tvalid,
  output logic         status_tready,
  input  logic [95:0]  pdu_data,
  input  logic         pdu_valid,
  output logic         pdu_ready,
  output logic [7:0]   pdu_full,
  output logic [7:0]   pdu_poll,
  output logic [31:0]  rel_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [95:0]  retx_data,
  output logic         retx_valid,
  input  logic         retx_ready,
  input  logic [15:0]  ring_in,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  output logic [15:0]  ring_out,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             core_reset;
  logic             bearer_rst_n;
  logic             ring_reset;
  logic             core_reset_ring;
  logic             ring_reset_core;

  logic [15:0]      tick_divider;
  logic [7:0]       sn_length;
  logic [3:0]       column_tick;

  logic             cmd_valid;
  logic             cmd_ready;
  logic [63:0]      cmd_data;
  logic [2:0]       cmd_bearer;
  logic             format_event;
  logic             truncated_event;

  logic [3:0][63:0] column_nack_data;
  logic [7:0]       bearer_nack_valid;
  logic [7:0]       bearer_nack_ready;
  logic [3:0][95:0] column_pdu_data;
  logic [7:0]       bearer_pdu_valid;
  logic [7:0]       bearer_pdu_ready;
  logic [7:0]       bearer_pdu_full;
  logic [7:0]       bearer_pdu_poll;
  logic [7:0][95:0] bearer_retx_data;
  logic [7:0]       bearer_retx_valid;
  logic [7:0]       bearer_retx_ready;
  logic [7:0]       bearer_retx_done;
  logic [7:0][31:0] bearer_rel_data;
  logic [7:0]       bearer_rel_valid;
  logic [7:0]       bearer_rel_ready;
  logic [7:0]       bearer_cfg_valid;
  logic             cfg_write;
  logic [5:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [7:0][15:0] bearer_cfg_rdata;
  logic [7:0]       bearer_cfg_rvalid;
  logic [7:0][7:0]  scan_chain;

  logic             request_start;
  logic             request_write;
  logic [3:0]       request_target;
  logic [5:0]       request_address;
  logic [15:0]      request_wdata;
  logic             request_idle;
  logic             response_done;
  logic             response_error;
  logic [15:0]      response_rdata;
  logic             access_start;
  logic             access_write;
  logic [3:0]       access_target;
  logic [5:0]       access_address;
  logic [15:0]      access_wdata;
  logic             access_done;
  logic [15:0]      access_rdata;

  // resets and timer base
  reset_pipe u_reset_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .bearer_rst_n    (bearer_rst_n),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core)
  );

  tick_gen u_tick_gen (
    .clk         (clk),
    .reset       (core_reset),
    .divider     (tick_divider),
    .column_tick (column_tick)
  );

  // status path
  status_parser u_status_parser (
    .clk             (clk),
    .reset           (core_reset),
    .status_tdata    (status_tdata),
    .status_tkeep    (status_tkeep),
    .status_tlast    (status_tlast),
    .status_tdest    (status_tdest),
    .status_tvalid   (status_tvalid),
    .status_tready   (status_tready),
    .sn_length       (sn_length),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_bearer      (cmd_bearer),
    .format_event    (format_event),
    .truncated_event (truncated_event)
  );

  nack_dispatch u_nack_dispatch (
    .clk               (clk),
    .reset             (core_reset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cmd_bearer        (cmd_bearer),
    .column_nack_data  (column_nack_data),
    .bearer_nack_valid (bearer_nack_valid),
    .bearer_nack_ready (bearer_nack_ready)
  );

  // new PDUs from the west edge
  pdu_dispatch u_pdu_dispatch (
    .clk              (clk),
    .reset            (core_reset),
    .pdu_data         (pdu_data),
    .pdu_valid        (pdu_valid),
    .pdu_ready        (pdu_ready),
    .pdu_full         (pdu_full),
    .pdu_poll         (pdu_poll),
    .column_pdu_data  (column_pdu_data),
    .bearer_pdu_valid (bearer_pdu_valid),
    .bearer_pdu_ready (bearer_pdu_ready),
    .bearer_pdu_full  (bearer_pdu_full),
    .bearer_pdu_poll  (bearer_pdu_poll)
  );

  // retransmissions to the east edge, releases to the west edge
  retx_merge u_retx_merge (
    .clk               (clk),
    .reset             (core_reset),
    .bearer_retx_data  (bearer_retx_data),
    .bearer_retx_valid (bearer_retx_valid),
    .bearer_retx_ready (bearer_retx_ready),
    .bearer_retx_done  (bearer_retx_done),
    .retx_data         (retx_data),
    .retx_valid        (retx_valid),
    .retx_ready        (retx_ready)
  );

  release_merge u_release_merge (
    .clk              (clk),
    .reset            (core_reset),
    .bearer_rel_data  (bearer_rel_data),
    .bearer_rel_valid (bearer_rel_valid),
    .bearer_rel_ready (bearer_rel_ready),
    .rel_data         (rel_data),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready)
  );

  // register ring
  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_idle    (request_idle),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  reg_bridge u_reg_bridge (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_start      (request_start),
    .ring_write      (request_write),
    .ring_target     (request_target),
    .ring_address    (request_address),
    .ring_wdata      (request_wdata),
    .ring_idle       (request_idle),
    .ring_done       (response_done),
    .ring_error      (response_error),
    .ring_rdata      (response_rdata),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_target   (access_target),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  reg_file u_reg_file (
    .clk                    (clk),
    .reset                  (core_reset),
    .access_start           (access_start),
    .access_write           (access_write),
    .access_target          (access_target),
    .access_address         (access_address),
    .access_wdata           (access_wdata),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .status_format_event    (format_event),
    .status_truncated_event (truncated_event),
    .tick_divider           (tick_divider),
    .sn_length              (sn_length),
    .bearer_cfg_valid       (bearer_cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .bearer_cfg_rvalid      (bearer_cfg_rvalid),
    .bearer_cfg_rdata       (bearer_cfg_rdata)
  );

  // window partitions, bearers 0 to 3 in the south row and 4 to 7 in the north row
  rlc_window u_bearer0 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[0]),
    .nack_valid (bearer_nack_valid[0]),
    .nack_ready (bearer_nack_ready[0]),
    .pdu_data   (column_pdu_data[0]),
    .pdu_valid  (bearer_pdu_valid[0]),
    .pdu_ready  (bearer_pdu_ready[0]),
    .pdu_full   (bearer_pdu_full[0]),
    .pdu_poll   (bearer_pdu_poll[0]),
    .retx_data  (bearer_retx_data[0]),
    .retx_valid (bearer_retx_valid[0]),
    .retx_ready (bearer_retx_ready[0]),
    .retx_done  (bearer_retx_done[0]),
    .rel_data   (bearer_rel_data[0]),
    .rel_valid  (bearer_rel_valid[0]),
    .rel_ready  (bearer_rel_ready[0]),
    .cfg_valid  (bearer_cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[0]),
    .cfg_rvalid (bearer_cfg_rvalid[0]),
    .tick       (column_tick[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_chain[0])
  );

  rlc_window u_bearer1 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[1]),
    .nack_valid (bearer_nack_valid[1]),
    .nack_ready (bearer_nack_ready[1]),
    .pdu_data   (column_pdu_data[1]),
    .pdu_valid  (bearer_pdu_valid[1]),
    .pdu_ready  (bearer_pdu_ready[1]),
    .pdu_full   (bearer_pdu_full[1]),
    .pdu_poll   (bearer_pdu_poll[1]),
    .retx_data  (bearer_retx_data[1]),
    .retx_valid (bearer_retx_valid[1]),
    .retx_ready (bearer_retx_ready[1]),
    .retx_done  (bearer_retx_done[1]),
    .rel_data   (bearer_rel_data[1]),
    .rel_valid  (bearer_rel_valid[1]),
    .rel_ready  (bearer_rel_ready[1]),
    .cfg_valid  (bearer_cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[1]),
    .cfg_rvalid (bearer_cfg_rvalid[1]),
    .tick       (column_tick[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  rlc_window u_bearer2 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[2]),
    .nack_valid (bearer_nack_valid[2]),
    .nack_ready (bearer_nack_ready[2]),
    .pdu_data   (column_pdu_data[2]),
    .pdu_valid  (bearer_pdu_valid[2]),
    .pdu_ready  (bearer_pdu_ready[2]),
    .pdu_full   (bearer_pdu_full[2]),
    .pdu_poll   (bearer_pdu_poll[2]),
    .retx_data  (bearer_retx_data[2]),
    .retx_valid (bearer_retx_valid[2]),
    .retx_ready (bearer_retx_ready[2]),
    .retx_done  (bearer_retx_done[2]),
    .rel_data   (bearer_rel_data[2]),
    .rel_valid  (bearer_rel_valid[2]),
    .rel_ready  (bearer_rel_ready[2]),
    .cfg_valid  (bearer_cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[2]),
    .cfg_rvalid (bearer_cfg_rvalid[2]),
    .tick       (column_tick[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  rlc_window u_bearer3 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[3]),
    .nack_valid (bearer_nack_valid[3]),
    .nack_ready (bearer_nack_ready[3]),
    .pdu_data   (column_pdu_data[3]),
    .pdu_valid  (bearer_pdu_valid[3]),
    .pdu_ready  (bearer_pdu_ready[3]),
    .pdu_full   (bearer_pdu_full[3]),
    .pdu_poll   (bearer_pdu_poll[3]),
    .retx_data  (bearer_retx_data[3]),
    .retx_valid (bearer_retx_valid[3]),
    .retx_ready (bearer_retx_ready[3]),
    .retx_done  (bearer_retx_done[3]),
    .rel_data   (bearer_rel_data[3]),
    .rel_valid  (bearer_rel_valid[3]),
    .rel_ready  (bearer_rel_ready[3]),
    .cfg_valid  (bearer_cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[3]),
    .cfg_rvalid (bearer_cfg_rvalid[3]),
    .tick       (column_tick[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  rlc_window u_bearer4 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[0]),
    .nack_valid (bearer_nack_valid[4]),
    .nack_ready (bearer_nack_ready[4]),
    .pdu_data   (column_pdu_data[0]),
    .pdu_valid  (bearer_pdu_valid[4]),
    .pdu_ready  (bearer_pdu_ready[4]),
    .pdu_full   (bearer_pdu_full[4]),
    .pdu_poll   (bearer_pdu_poll[4]),
    .retx_data  (bearer_retx_data[4]),
    .retx_valid (bearer_retx_valid[4]),
    .retx_ready (bearer_retx_ready[4]),
    .retx_done  (bearer_retx_done[4]),
    .rel_data   (bearer_rel_data[4]),
    .rel_valid  (bearer_rel_valid[4]),
    .rel_ready  (bearer_rel_ready[4]),
    .cfg_valid  (bearer_cfg_valid[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[4]),
    .cfg_rvalid (bearer_cfg_rvalid[4]),
    .tick       (column_tick[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  rlc_window u_bearer5 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[1]),
    .nack_valid (bearer_nack_valid[5]),
    .nack_ready (bearer_nack_ready[5]),
    .pdu_data   (column_pdu_data[1]),
    .pdu_valid  (bearer_pdu_valid[5]),
    .pdu_ready  (bearer_pdu_ready[5]),
    .pdu_full   (bearer_pdu_full[5]),
    .pdu_poll   (bearer_pdu_poll[5]),
    .retx_data  (bearer_retx_data[5]),
    .retx_valid (bearer_retx_valid[5]),
    .retx_ready (bearer_retx_ready[5]),
    .retx_done  (bearer_retx_done[5]),
    .rel_data   (bearer_rel_data[5]),
    .rel_valid  (bearer_rel_valid[5]),
    .rel_ready  (bearer_rel_ready[5]),
    .cfg_valid  (bearer_cfg_valid[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[5]),
    .cfg_rvalid (bearer_cfg_rvalid[5]),
    .tick       (column_tick[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  rlc_window u_bearer6 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[2]),
    .nack_valid (bearer_nack_valid[6]),
    .nack_ready (bearer_nack_ready[6]),
    .pdu_data   (column_pdu_data[2]),
    .pdu_valid  (bearer_pdu_valid[6]),
    .pdu_ready  (bearer_pdu_ready[6]),
    .pdu_full   (bearer_pdu_full[6]),
    .pdu_poll   (bearer_pdu_poll[6]),
    .retx_data  (bearer_retx_data[6]),
    .retx_valid (bearer_retx_valid[6]),
    .retx_ready (bearer_retx_ready[6]),
    .retx_done  (bearer_retx_done[6]),
    .rel_data   (bearer_rel_data[6]),
    .rel_valid  (bearer_rel_valid[6]),
    .rel_ready  (bearer_rel_ready[6]),
    .cfg_valid  (bearer_cfg_valid[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[6]),
    .cfg_rvalid (bearer_cfg_rvalid[6]),
    .tick       (column_tick[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6])
  );

  rlc_window u_bearer7 (
    .clk        (clk),
    .rst_n      (bearer_rst_n),
    .nack_data  (column_nack_data[3]),
    .nack_valid (bearer_nack_valid[7]),
    .nack_ready (bearer_nack_ready[7]),
    .pdu_data   (column_pdu_data[3]),
    .pdu_valid  (bearer_pdu_valid[7]),
    .pdu_ready  (bearer_pdu_ready[7]),
    .pdu_full   (bearer_pdu_full[7]),
    .pdu_poll   (bearer_pdu_poll[7]),
    .retx_data  (bearer_retx_data[7]),
    .retx_valid (bearer_retx_valid[7]),
    .retx_ready (bearer_retx_ready[7]),
    .retx_done  (bearer_retx_done[7]),
    .rel_data   (bearer_rel_data[7]),
    .rel_valid  (bearer_rel_valid[7]),
    .rel_ready  (bearer_rel_ready[7]),
    .cfg_valid  (bearer_cfg_valid[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (bearer_cfg_rdata[7]),
    .cfg_rvalid (bearer_cfg_rvalid[7]),
    .tick       (column_tick[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[6]),
    .scan_out   (scan_chain[7])
  );

  // partition scan chains are joined in bearer order
  assign scan_out = scan_chain[7];

endmodule
