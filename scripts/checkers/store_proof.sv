module store_proof #(
  parameter int PROPERTY = 2
) (
  input logic        clk,
  input logic        rst_n,

  // requests of the store's callers, free in every cycle
  input logic        operation_enter,
  input logic        post_request,
  input logic [9:0]  post_index,
  input logic [63:0] post_data,
  input logic        pdu_offered,
  input logic        pdu_in_order,
  input logic [9:0]  pdu_index,
  input logic [63:0] pdu_data,
  input logic        walker_busy,
  input logic        walker_release,
  input logic [9:0]  walker_next_index,
  input logic [63:0] walker_next_data,
  input logic        nack_read,
  input logic [9:0]  nack_index,
  input logic        read_a,
  input logic [9:0]  read_a_index,
  input logic        read_b,
  input logic [9:0]  read_b_index
);

  localparam int ENTRIES = 14;

  // PROPERTY selects what is proved, or what is covered
  localparam int BALANCE = 0;
  localparam int UNIQUE = 1;
  localparam int WRITERS = 2;
  localparam int REACH = 3;

  function automatic logic [2:0] bank_of(input logic [8:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6];
  endfunction

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // credits of update_pipe
  logic [4:0]  credits;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic [1:0]  tokens;
  logic        walker_token;
  logic        pdu_ready;
  logic        pdu_valid;
  logic        walker_write;
  logic [9:0]  walker_index;
  logic [63:0] walker_data;
  logic [2:0]  returned;

  logic        enter;
  logic        token_take;
  logic [1:0]  token_drop;
  logic        write_now;
  logic        pdu_write;
  logic        post_valid;
  logic        operation_return;

  // update_pipe store_ok: an SN or a scrub enters cycle 1 with three credits free (the scrub needs seven)
  assign enter = operation_enter && credits >= 5'd3;

  // update_pipe token_take and token_drop: the walker holds up to two tokens while busy
  assign token_take = walker_busy && !tokens[1] && credits >= 5'd4;
  assign token_drop = walker_busy ? 2'd0 : tokens;

  // window_walker write_now: a blocked release writes, needs busy and, when blocked, a token
  assign write_now = walker_busy && walker_token && walker_release;

  // update_pipe p_take: a notification accepted under pdu_ready writes in the next cycle if its SN
  // is TX_Next
  assign pdu_write = pdu_valid && pdu_in_order;

  // update_pipe post_valid: only an operation in cycle 4 posts, and one that does not returns its credit
  assign post_valid = stage4_valid && post_request;
  assign operation_return = stage4_valid && !post_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(ENTRIES);
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      tokens <= 2'd0;
      walker_token <= 1'b0;
      pdu_ready <= 1'b0;
      pdu_valid <= 1'b0;
      walker_write <= 1'b0;
    end else begin
      credits <= credits - {4'd0, enter} - {4'd0, pdu_write} - {4'd0, token_take} +
                 {2'd0, returned} + {4'd0, operation_return} + {3'd0, token_drop};
      stage2_valid <= enter;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      tokens <= walker_busy ? tokens - {1'b0, write_now} + {1'b0, token_take} : 2'd0;
      walker_token <= walker_busy && (tokens[1] || (tokens[0] && !write_now) || token_take);
      // occupancy below 1,022 is left free, which only allows more notifications
      pdu_ready <= credits >= 5'd5;
      pdu_valid <= pdu_offered && pdu_ready;
      walker_write <= write_now;
    end
  end

  // window_walker registers the index and word of its write
  always_ff @(posedge clk) begin
    walker_index <= walker_next_index;
    walker_data <= walker_next_data;
  end

  // indices of writes in one cycle
  always_comb begin
    if (rst_n) begin
      // a PDU writes TX_Next, outside the window, since pdu_ready needs an occupancy of at most 1,021;
      // posted write-backs and walker writes name SNs inside the window
      assume (!(pdu_write && post_valid && pdu_index == post_index));
      assume (!(pdu_write && walker_write && pdu_index == walker_index));
      // window_walker head_in_flight: a release waits while its index is in cycle 3, which posts in
      // the cycle of the walker's write
      assume (!(post_valid && walker_write && post_index == walker_index));
    end
  end

  // store under proof, functional mode
  logic [63:0] nack_entry;
  logic        grant_a;
  logic        grant_b;
  logic [35:0] entry_a;
  logic [35:0] entry_b;

  window_store #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .nack_read    (nack_read),
    .nack_index   (nack_index),
    .nack_entry   (nack_entry),
    .read_a       (read_a),
    .read_a_index (read_a_index),
    .read_a_bank  (bank_of(read_a_index[8:0])),
    .read_b       (read_b),
    .read_b_index (read_b_index),
    .read_b_bank  (bank_of(read_b_index[8:0])),
    .grant_a      (grant_a),
    .grant_b      (grant_b),
    .entry_a      (entry_a),
    .entry_b      (entry_b),
    .post_valid   (post_valid),
    .post_index   (post_index),
    .post_data    (post_data),
    .pdu_write    (pdu_write),
    .pdu_index    (pdu_index),
    .pdu_data     (pdu_data),
    .walker_write (walker_write),
    .walker_index (walker_index),
    .walker_data  (walker_data),
    .returned     (returned)
  );

  // properties
  //
  // Each property is proved alone with the others taken as assumptions, which keeps each induction
  // small. The balance takes one entry per index from the cycle before, one writer per entry takes
  // the balance of its own cycle, and one entry per index takes both of its own cycle. No cycle can
  // therefore be the first in which one of them fails.
  logic       checking;
  logic [4:0] held;
  logic       balance_ok;
  logic       unique_ok;
  logic       writers_ok;
  logic       unique_before = 1'b1;

  assign checking = started && rst_n;

  always_comb begin
    held = 5'd0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      held = held + {4'd0, dut.buffer_valid[slot]};
    end
  end

  // free credits, held entries and credits taken but not yet written, with the bounds they rely on
  assign balance_ok = 6'(credits) + 6'(held) + 6'(stage2_valid) + 6'(stage3_valid) + 6'(stage4_valid) +
                      6'(tokens) + 6'(walker_write) == 6'(ENTRIES) &&
                      tokens <= 2'd2 &&
                      (!walker_token || tokens != 2'd0) &&
                      (!pdu_ready || credits >= 5'd2) &&
                      (!pdu_valid || credits >= 5'd1) &&
                      (!dut.candidate_valid || (dut.candidate < 4'(ENTRIES) && dut.buffer_valid[dut.candidate]));

  always_comb begin
    unique_ok = 1'b1;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (dut.buffer_valid[first] && dut.buffer_valid[second] &&
            dut.buffer_index[first] == dut.buffer_index[second]) begin
          unique_ok = 1'b0;
        end
      end
    end
  end

  always_comb begin
    writers_ok = 1'b1;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if ({1'b0, dut.post_slot[slot]} + {1'b0, dut.pdu_slot[slot]} + {1'b0, dut.walker_slot[slot]} > 2'd1) begin
        writers_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    unique_before <= !checking || unique_ok;
  end

  always_comb begin
    if (PROPERTY == BALANCE) begin
      assume (unique_before);
      assert (!checking || balance_ok);
    end else if (PROPERTY == UNIQUE) begin
      assume (!checking || (balance_ok && writers_ok));
      assert (!checking || unique_ok);
    end else if (PROPERTY == WRITERS) begin
      assume (!checking || balance_ok);
      assert (!checking || writers_ok);
    end
  end

  // the three writers each take a free entry in one cycle, which shows that the assumptions leave
  // the case open
  always_comb begin
    if (PROPERTY == REACH) begin
      cover (checking && post_valid && !dut.post_direct && dut.post_match == '0 &&
             pdu_write && !dut.pdu_direct && dut.pdu_match == '0 && walker_write && dut.walker_match == '0);
    end
  end

endmodule
