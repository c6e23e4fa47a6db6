module poll_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,

  // registers
  input  logic [15:0] poll_pdu,
  input  logic [15:0] poll_byte,
  input  logic [15:0] t_poll_retransmit,

  // window events
  input  logic        pdu_taken,
  input  logic [13:0] pdu_length,
  input  logic        pdu_poll_bit,
  input  logic [17:0] pdu_sn,
  input  logic        sn_long,
  input  logic [17:0] ack_sn,
  input  logic        poll_inject,
  input  logic        poll_restart,
  input  logic [17:0] restart_sn,

  output logic        pdu_poll,
  output logic [17:0] poll_sn,
  output logic        active,
  output logic        expired
);

  logic [15:0] pdu_count;
  logic [25:0] byte_count;
  logic [15:0] remaining;
  logic [26:0] byte_sum;
  logic        pdu_reached;
  logic        byte_reached;
  logic        expire;
  logic        running;
  logic        poll_newer;
  logic [17:0] ack_diff;
  logic        answered;

  assign byte_sum = {1'b0, byte_count} + {13'd0, pdu_length};
  assign pdu_reached = poll_pdu != 16'd0 && pdu_count >= poll_pdu;
  assign byte_reached = poll_byte != 16'd0 && byte_count >= {poll_byte, 10'd0};

  // The last good ACK_SN above POLL_SN (the distance in [1, half the SN range]) answers the poll.
  // Compared every cycle, this stops the timer whatever the order of the ACK, the expiry and a poll
  // retransmission's restart: the timer reads as stopped from the cycle after the later of the ACK
  // taking effect and the restart, and cannot expire again.
  assign ack_diff = ack_sn - poll_sn;
  always_comb begin
    if (sn_long) begin
      answered = ack_diff != 18'd0 && (!ack_diff[17] || ack_diff[16:0] == 17'd0);
    end else begin
      answered = ack_diff[11:0] != 12'd0 && (!ack_diff[11] || ack_diff[10:0] == 11'd0);
    end
  end

  assign active = running && !answered;
  assign expire = active && tick && remaining <= 16'd1;

  // PDU and byte counters since the last poll
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_count <= 16'd0;
      byte_count <= 26'd0;
    end else if (pdu_taken && pdu_poll_bit) begin
      pdu_count <= 16'd0;
      byte_count <= 26'd0;
    end else if (pdu_taken) begin
      if (pdu_count != 16'hffff) begin
        pdu_count <= pdu_count + 16'd1;
      end
      byte_count <= byte_sum[26] ? 26'h3ffffff : byte_sum[25:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_poll <= 1'b0;
    end else if (pdu_taken && pdu_poll_bit) begin
      pdu_poll <= 1'b0;
    end else if (pdu_reached || byte_reached || expire) begin
      pdu_poll <= 1'b1;
    end
  end

  // a notification with the poll bit since the last poll retransmission entered the pipeline has a
  // higher SN than the retransmitted one, and stays POLL_SN when the retransmission restarts the timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_newer <= 1'b0;
    end else if (pdu_taken && pdu_poll_bit) begin
      poll_newer <= 1'b1;
    end else if (poll_inject) begin
      poll_newer <= 1'b0;
    end
  end

  // t-PollRetransmit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= 16'd0;
      poll_sn <= 18'd0;
      expired <= 1'b0;
    end else begin
      expired <= expire;
      if (pdu_taken && pdu_poll_bit) begin
        running <= 1'b1;
        remaining <= t_poll_retransmit;
        poll_sn <= pdu_sn;
      end else if (poll_restart) begin
        running <= 1'b1;
        remaining <= t_poll_retransmit;
        if (!poll_newer) begin
          poll_sn <= restart_sn;
        end
      end else if (answered || expire) begin
        running <= 1'b0;
      end else if (running && tick) begin
        remaining <= remaining - 16'd1;
      end
    end
  end

endmodule
