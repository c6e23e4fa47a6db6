module rlc_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] nack_data,
  input  logic        nack_valid,
  output logic        nack_ready,

  input  logic [95:0] pdu_data,
  input  logic        pdu_valid,
  output logic        pdu_ready,
  output logic        pdu_full,
  output logic        pdu_poll,

  output logic [95:0] retx_data,
  output logic        retx_valid,
  input  logic        retx_ready,
  input  logic        retx_done,

  output logic [31:0] rel_data,
  output logic        rel_valid,
  input  logic        rel_ready,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_rvalid,

  input  logic        tick,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int STORE_ENTRIES = 14;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // port registers

  logic        reset_n;
  logic        tick_q;
  logic        retx_done_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic        cmd_valid;
  logic        ack_accept;
  logic        cmd_ready;
  logic [60:0] cmd_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_q <= 1'b0;
      retx_done_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      tick_q <= tick;
      retx_done_q <= retx_done;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // reserved command bits 61:59 are not kept
  window_skid #(
    .WIDTH (61)
  ) u_nack_skid (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .in_valid    (nack_valid),
    .in_ready    (nack_ready),
    .in_data     ({nack_data[63:62], nack_data[58:0]}),
    .out_valid   (cmd_valid),
    .out_ready   (cmd_ready),
    .out_data    (cmd_data)
  );

  assign ack_accept = nack_valid && nack_ready && nack_data[63:62] == 2'b01;

  // units

  logic        sn_long;
  logic [15:0] poll_pdu;
  logic [15:0] poll_byte;
  logic [15:0] t_poll_retransmit;
  logic [5:0]  max_retx;
  logic [17:0] poll_sn;
  logic        poll_running;
  logic        poll_expired;
  logic        pdu_taken;
  logic [13:0] pdu_length;
  logic        pdu_poll_bit;
  logic [17:0] pdu_sn;
  logic [17:0] ack_sn;
  logic        poll_inject;
  logic        poll_restart;
  logic [13:0] done_count;
  logic [13:0] write_count;
  logic        count_wrap;
  logic        nack_read;
  logic [9:0]  nack_index;
  logic [63:0] nack_entry;
  logic        post_valid;
  logic [9:0]  post_index;
  logic [63:0] post_data;
  logic        pdu_write;
  logic [9:0]  pdu_write_index;
  logic [63:0] pdu_write_data;
  logic [2:0]  store_returned;
  logic        walk_start;
  logic [10:0] walk_end;
  logic [9:0]  walk_base;
  logic [10:0] walk_top;
  logic        range_push;
  logic [10:0] range_first;
  logic [10:0] range_last;
  logic        range_full;
  logic        end_limit_valid;
  logic [10:0] end_limit;
  logic [11:0] older_front;
  logic        stage2_valid;
  logic [9:0]  stage2_index;
  logic        stage3_valid;
  logic [9:0]  stage3_index;
  logic        poll_busy;
  logic        walker_busy;
  logic [1:0]  walker_advance;
  logic        walker_scrub_hold;
  logic        walker_write_now;
  logic        walker_token;
  logic        walker_read_a;
  logic [9:0]  walker_read_a_index;
  logic [2:0]  walker_read_a_bank;
  logic        walker_read_b;
  logic [9:0]  walker_read_b_index;
  logic [2:0]  walker_read_b_bank;
  logic        status_epoch;
  logic [10:0] posted_front;
  logic        hot_valid;
  logic [2:0]  hot_bank;
  logic        walker_grant_a;
  logic        walker_grant_b;
  logic [35:0] walker_entry_a;
  logic [35:0] walker_entry_b;
  logic        walker_write;
  logic [9:0]  walker_write_index;
  logic [63:0] walker_write_data;
  logic        hole_lookup;
  logic [9:0]  hole_index;
  logic [15:0] hole_start;
  logic [15:0] hole_end;
  logic        hole_covered;
  logic        hole_reserved;
  logic        hole_commit;
  logic [13:0] hole_number;
  logic        queue_write;
  logic [63:0] queue_word;
  logic [17:0] queue_sn;
  logic        queue_sent;
  logic        direct_valid;
  logic [71:0] direct_descriptor;
  logic        direct_ok;
  logic [17:0] tx_next_ack;
  logic [17:0] tx_next;
  logic [10:0] occupancy;
  logic        release_room1;
  logic        release_room2;
  logic [1:0]  release_count;
  logic [19:0] release_handle0;
  logic [19:0] release_handle1;
  logic        released;
  logic        sent_q;
  logic        released_q;
  logic [11:0] events;

  update_pipe #(
    .STORE_ENTRIES (STORE_ENTRIES)
  ) u_update (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_enable            (scan_en),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_data               (cmd_data),
    .ack_accept             (ack_accept),
    .pdu_valid              (pdu_valid),
    .pdu_ready              (pdu_ready),
    .pdu_data               (pdu_data[52:0]),
    .pdu_full               (pdu_full),
    .sn_long                (sn_long),
    .max_retx               (max_retx),
    .poll_expired           (poll_expired),
    .pdu_taken              (pdu_taken),
    .pdu_length             (pdu_length),
    .pdu_poll_bit           (pdu_poll_bit),
    .pdu_sn                 (pdu_sn),
    .ack_sn                 (ack_sn),
    .poll_inject            (poll_inject),
    .poll_restart           (poll_restart),
    .retx_done              (retx_done_q),
    .done_count             (done_count),
    .write_count            (write_count),
    .count_wrap             (count_wrap),
    .nack_read              (nack_read),
    .nack_index             (nack_index),
    .nack_entry             (nack_entry),
    .post_valid             (post_valid),
    .post_index             (post_index),
    .post_data              (post_data),
    .pdu_write              (pdu_write),
    .pdu_write_index        (pdu_write_index),
    .pdu_write_data         (pdu_write_data),
    .store_returned         (store_returned),
    .walker_write_valid     (walker_write),
    .walk_start             (walk_start),
    .walk_end               (walk_end),
    .walk_base              (walk_base),
    .walk_top               (walk_top),
    .status_epoch           (status_epoch),
    .range_push             (range_push),
    .range_first            (range_first),
    .range_last             (range_last),
    .range_full             (range_full),
    .posted_front           (posted_front),
    .end_limit_valid        (end_limit_valid),
    .end_limit              (end_limit),
    .older_front            (older_front),
    .stage2_valid           (stage2_valid),
    .stage2_index           (stage2_index),
    .stage3_valid           (stage3_valid),
    .stage3_index           (stage3_index),
    .poll_busy              (poll_busy),
    .walker_busy            (walker_busy),
    .walker_advance         (walker_advance),
    .walker_scrub_hold      (walker_scrub_hold),
    .walker_write           (walker_write_now),
    .walker_token           (walker_token),
    .hot_valid              (hot_valid),
    .hot_bank               (hot_bank),
    .walker_read_a          (walker_read_a),
    .walker_read_a_bank     (walker_read_a_bank),
    .walker_read_b          (walker_read_b),
    .walker_read_b_bank     (walker_read_b_bank),
    .hole_lookup            (hole_lookup),
    .hole_index             (hole_index),
    .hole_start             (hole_start),
    .hole_end               (hole_end),
    .hole_covered           (hole_covered),
    .hole_reserved          (hole_reserved),
    .hole_commit            (hole_commit),
    .hole_number            (hole_number),
    .queue_write            (queue_write),
    .queue_word             (queue_word),
    .queue_sn               (queue_sn),
    .queue_sent             (queue_sent),
    .direct_valid           (direct_valid),
    .direct_descriptor      (direct_descriptor),
    .direct_ok              (direct_ok),
    .tx_next_ack            (tx_next_ack),
    .tx_next                (tx_next),
    .occupancy              (occupancy),
    .event_status_discarded (events[0]),
    .event_nack_dropped     (events[1]),
    .event_segment_whole    (events[2]),
    .event_nack_stale       (events[3]),
    .event_status_error     (events[4]),
    .event_hole_full        (events[5]),
    .event_pdu_dropped      (events[6]),
    .event_max_retx         (events[7]),
    .event_nack_clipped     (events[11])
  );

  window_walker u_walker (
    .clk             (clk),
    .test_enable     (scan_en),
    .rst_n           (reset_n),
    .start           (walk_start),
    .start_end       (walk_end),
    .start_base      (walk_base),
    .start_top       (walk_top),
    .status_epoch    (status_epoch),
    .range_push      (range_push),
    .range_first     (range_first),
    .range_last      (range_last),
    .range_full      (range_full),
    .posted_front    (posted_front),
    .end_limit_valid (end_limit_valid),
    .end_limit       (end_limit),
    .older_front     (older_front),
    .stage2_valid    (stage2_valid),
    .stage2_index    (stage2_index),
    .stage3_valid    (stage3_valid),
    .stage3_index    (stage3_index),
    .post_valid      (post_valid),
    .post_index      (post_index),
    .post_fields     ({post_data[55:40], post_data[19:0]}),
    .poll_busy       (poll_busy),
    .done_count      (done_count),
    .write_count     (write_count),
    .count_wrap      (count_wrap),
    .retx_done       (retx_done_q),
    .hot_valid       (hot_valid),
    .hot_bank        (hot_bank),
    .read_a          (walker_read_a),
    .read_a_index    (walker_read_a_index),
    .read_a_bank     (walker_read_a_bank),
    .read_b          (walker_read_b),
    .read_b_index    (walker_read_b_index),
    .read_b_bank     (walker_read_b_bank),
    .grant_a         (walker_grant_a),
    .grant_b         (walker_grant_b),
    .entry_a         (walker_entry_a),
    .entry_b         (walker_entry_b),
    .token           (walker_token),
    .write_now       (walker_write_now),
    .write_valid     (walker_write),
    .write_index     (walker_write_index),
    .write_data      (walker_write_data),
    .busy            (walker_busy),
    .advance         (walker_advance),
    .scrub_hold      (walker_scrub_hold),
    .release_room1   (release_room1),
    .release_room2   (release_room2),
    .release_count   (release_count),
    .release_handle0 (release_handle0),
    .release_handle1 (release_handle1)
  );

  window_store #(
    .ENTRIES (STORE_ENTRIES)
  ) u_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .nack_read    (nack_read),
    .nack_index   (nack_index),
    .nack_entry   (nack_entry),
    .read_a       (walker_read_a),
    .read_a_index (walker_read_a_index),
    .read_a_bank  (walker_read_a_bank),
    .read_b       (walker_read_b),
    .read_b_index (walker_read_b_index),
    .read_b_bank  (walker_read_b_bank),
    .grant_a      (walker_grant_a),
    .grant_b      (walker_grant_b),
    .entry_a      (walker_entry_a),
    .entry_b      (walker_entry_b),
    .post_valid   (post_valid),
    .post_index   (post_index),
    .post_data    (post_data),
    .pdu_write    (pdu_write),
    .pdu_index    (pdu_write_index),
    .pdu_data     (pdu_write_data),
    .walker_write (walker_write),
    .walker_index (walker_write_index),
    .walker_data  (walker_write_data),
    .returned     (store_returned)
  );

  hole_cam u_holes (
    .clk          (clk),
    .test_enable  (scan_en),
    .rst_n        (reset_n),
    .lookup       (hole_lookup),
    .lookup_index (hole_index),
    .lookup_start (hole_start),
    .lookup_end   (hole_end),
    .covered      (hole_covered),
    .reserved     (hole_reserved),
    .commit       (hole_commit),
    .number       (hole_number),
    .retx_done    (retx_done_q),
    .done_count   (done_count)
  );

  poll_timer u_poll (
    .clk               (clk),
    .rst_n             (reset_n),
    .tick              (tick_q),
    .poll_pdu          (poll_pdu),
    .poll_byte         (poll_byte),
    .t_poll_retransmit (t_poll_retransmit),
    .pdu_taken         (pdu_taken),
    .pdu_length        (pdu_length),
    .pdu_poll_bit      (pdu_poll_bit),
    .pdu_sn            (pdu_sn),
    .sn_long           (sn_long),
    .ack_sn            (ack_sn),
    .poll_inject       (poll_inject),
    .poll_restart      (poll_restart),
    .restart_sn        (queue_sn),
    .pdu_poll          (pdu_poll),
    .poll_sn           (poll_sn),
    .active            (poll_running),
    .expired           (poll_expired)
  );

  retx_queue u_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .word_valid  (queue_write),
    .word        (queue_word),
    .word_sn     (queue_sn),
    .direct_valid      (direct_valid),
    .direct_descriptor (direct_descriptor),
    .direct_ok         (direct_ok),
    .tx_next_ack (tx_next_ack),
    .sn_long     (sn_long),
    .retx_valid  (retx_valid),
    .retx_data   (retx_data),
    .retx_ready  (retx_ready),
    .sent        (queue_sent)
  );

  release_fifo u_release (
    .clk          (clk),
    .test_enable  (scan_en),
    .rst_n        (reset_n),
    .push_count   (release_count),
    .push_handle0 (release_handle0),
    .push_handle1 (release_handle1),
    .walker_busy  (walker_busy),
    .room1        (release_room1),
    .room2        (release_room2),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_ready    (rel_ready),
    .released     (released)
  );

  // registers

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_q <= 1'b0;
      released_q <= 1'b0;
    end else begin
      sent_q <= queue_sent;
      released_q <= released;
    end
  end

  assign events[8] = sent_q;
  assign events[9] = released_q;
  assign events[10] = poll_expired;

  cfg_regs u_cfg (
    .clk               (clk),
    .test_enable       (scan_en),
    .rst_n             (reset_n),
    .access            (cfg_valid_q),
    .write             (cfg_write_q),
    .address           (cfg_addr_q),
    .write_data        (cfg_wdata_q),
    .read_data         (cfg_rdata),
    .read_valid        (cfg_rvalid),
    .sn_long           (sn_long),
    .poll_pdu          (poll_pdu),
    .poll_byte         (poll_byte),
    .t_poll_retransmit (t_poll_retransmit),
    .max_retx          (max_retx),
    .tx_next_ack       (tx_next_ack),
    .tx_next           (tx_next),
    .window_empty      (occupancy == 11'd0),
    .poll_running      (poll_running),
    .pdu_full          (pdu_full),
    .events            (events)
  );

endmodule
