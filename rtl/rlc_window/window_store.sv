module window_store #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // update pipeline read, cycle 1
  input  logic        nack_read,
  input  logic [9:0]  nack_index,
  output logic [63:0] nack_entry,

  // walker reads, cycle 1
  input  logic        read_a,
  input  logic [9:0]  read_a_index,
  input  logic [2:0]  read_a_bank,
  input  logic        read_b,
  input  logic [9:0]  read_b_index,
  input  logic [2:0]  read_b_bank,
  output logic        grant_a,
  output logic        grant_b,
  output logic [35:0] entry_a,
  output logic [35:0] entry_b,

  // posted writes
  input  logic        post_valid,
  input  logic [9:0]  post_index,
  input  logic [63:0] post_data,
  input  logic        pdu_write,
  input  logic [9:0]  pdu_index,
  input  logic [63:0] pdu_data,
  input  logic        walker_write,
  input  logic [9:0]  walker_index,
  input  logic [63:0] walker_data,
  output logic [2:0]  returned
);

  localparam int SLOT_BITS = $clog2(ENTRIES);

  function automatic logic [2:0] bank_of(input logic [8:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6];
  endfunction

  // write buffer
  logic [ENTRIES-1:0] buffer_valid;
  logic [9:0]         buffer_index [ENTRIES];
  logic [2:0]         buffer_bank [ENTRIES];
  logic [63:0]        buffer_data [ENTRIES];

  // drain candidate
  logic       candidate_valid;
  logic [SLOT_BITS-1:0] candidate;

  // bank arbitration: update read, then walker reads, then drains

  logic [2:0] nack_bank;
  logic [2:0] a_bank;
  logic [2:0] b_bank;
  logic [2:0] post_bank;
  logic [2:0] pdu_bank;
  logic [7:0] read_busy;
  logic [7:0] read_claim;
  logic       post_direct;
  logic       pdu_direct;
  logic        drain;
  logic [2:0]  drain_target;
  logic [6:0]  drain_row;
  logic [63:0] drain_data;

  assign nack_bank = bank_of(nack_index[8:0]);
  assign a_bank = read_a_bank;
  assign b_bank = read_b_bank;
  assign post_bank = bank_of(post_index[8:0]);
  assign pdu_bank = bank_of(pdu_index[8:0]);

  assign grant_a = read_a && !(nack_read && a_bank == nack_bank);
  assign grant_b = read_b && grant_a && b_bank != a_bank && !(nack_read && b_bank == nack_bank);

  // writes keep off every bank that a read asks for, granted or not, which keeps the walker's
  // arbitration out of the write paths
  always_comb begin
    read_claim = 8'd0;
    if (nack_read) begin
      read_claim[nack_bank] = 1'b1;
    end
    if (read_a) begin
      read_claim[a_bank] = 1'b1;
    end
    if (read_b) begin
      read_claim[b_bank] = 1'b1;
    end
  end

  always_comb begin
    read_busy = 8'd0;
    if (nack_read) begin
      read_busy[nack_bank] = 1'b1;
    end
    if (grant_a) begin
      read_busy[a_bank] = 1'b1;
    end
    if (grant_b) begin
      read_busy[b_bank] = 1'b1;
    end
  end

  assign drain_target = buffer_bank[candidate];
  assign drain_row = buffer_index[candidate][9:3];
  assign drain_data = buffer_data[candidate];
  assign drain = candidate_valid && !read_claim[drain_target] &&
                 !(post_direct && post_bank == drain_target) &&
                 !(pdu_direct && pdu_bank == drain_target);

  // banks

  logic [6:0]  nack_row;
  logic [6:0]  a_row;
  logic [6:0]  b_row;
  logic [63:0] bank_read_data [8];

  assign nack_row = nack_index[9:3];
  assign a_row = read_a_index[9:3];
  assign b_row = read_b_index[9:3];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       nack_here;
    logic       a_here;
    logic       b_here;
    logic       post_here;
    logic       pdu_here;
    logic       drain_here;
    logic [6:0] address;
    logic [63:0] data;

    assign nack_here = nack_read && nack_bank == 3'(bank);
    assign a_here = grant_a && a_bank == 3'(bank);
    assign b_here = grant_b && b_bank == 3'(bank);
    assign post_here = post_direct && post_bank == 3'(bank);
    assign pdu_here = pdu_direct && pdu_bank == 3'(bank);
    assign drain_here = drain && drain_target == 3'(bank);

    // one AND term for each access in the order of the arbitration; an idle bank gets row 0
    logic a_sel;
    logic b_sel;
    logic post_sel;
    logic pdu_sel;
    logic drain_sel;

    assign a_sel = a_here && !nack_here;
    assign b_sel = b_here && !nack_here && !a_here;
    assign post_sel = post_here && !nack_here && !a_here && !b_here;
    assign pdu_sel = pdu_here && !nack_here && !a_here && !b_here && !post_here;
    assign drain_sel = drain_here && !nack_here && !a_here && !b_here && !post_here && !pdu_here;

    assign address = ({7{nack_here}} & nack_row) | ({7{a_sel}} & a_row) | ({7{b_sel}} & b_row) |
                     ({7{post_sel}} & post_index[9:3]) | ({7{pdu_sel}} & pdu_index[9:3]) |
                     ({7{drain_sel}} & drain_row);

    always_comb begin
      if (post_here) begin
        data = post_data;
      end else if (pdu_here) begin
        data = pdu_data;
      end else begin
        data = drain_data;
      end
    end

    sram_sp_128x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (read_busy[bank] || drain_here || post_here || pdu_here),
      .write_enable (drain_here || post_here || pdu_here),
      .address      (address),
      .write_data   (data),
      .read_data    (bank_read_data[bank])
    );
  end

  // cycle 2: bank select and forward from the write buffer and the writes in flight

  logic [9:0] nack_index_q;
  logic [9:0] a_index_q;
  logic [9:0] b_index_q;

  always_ff @(posedge clk) begin
    nack_index_q <= nack_index;
    a_index_q <= read_a_index;
    b_index_q <= read_b_index;
  end

  // indices in the buffer are unique, so a hit selects with one level of AND-OR
  function automatic logic [63:0] forward(input logic [9:0] index, input logic [63:0] stored);
    logic [63:0] held;
    logic        hit;
    held = '0;
    hit = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (buffer_valid[slot] && buffer_index[slot] == index) begin
        hit = 1'b1;
      end
      held = held | ({64{buffer_valid[slot] && buffer_index[slot] == index}} & buffer_data[slot]);
    end
    if (post_valid && post_index == index) begin
      return post_data;
    end else if (walker_write && walker_index == index) begin
      return walker_data;
    end else if (hit) begin
      return held;
    end
    return stored;
  endfunction

  // number, state and handle
  function automatic logic [35:0] walker_fields(input logic [63:0] value);
    return {value[55:40], value[19:0]};
  endfunction

  logic [63:0] nack_stored;
  logic [63:0] a_stored;
  logic [63:0] b_stored;

  assign nack_stored = bank_read_data[bank_of(nack_index_q[8:0])];
  assign a_stored = bank_read_data[bank_of(a_index_q[8:0])];
  assign b_stored = bank_read_data[bank_of(b_index_q[8:0])];

  assign nack_entry = forward(nack_index_q, nack_stored);
  assign entry_a = walker_fields(forward(a_index_q, a_stored));
  assign entry_b = walker_fields(forward(b_index_q, b_stored));

  // write buffer: a write to an index already held merges into its entry

  logic [ENTRIES-1:0] post_match;
  logic [ENTRIES-1:0] pdu_match;
  logic [ENTRIES-1:0] walker_match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] post_slot;
  logic [ENTRIES-1:0] pdu_slot;
  logic [ENTRIES-1:0] walker_slot;
  logic [ENTRIES-1:0] drained;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      post_match[slot] = buffer_valid[slot] && buffer_index[slot] == post_index;
      pdu_match[slot] = buffer_valid[slot] && buffer_index[slot] == pdu_index;
      walker_match[slot] = buffer_valid[slot] && buffer_index[slot] == walker_index;
      drained[slot] = drain && candidate == SLOT_BITS'(slot);
    end
  end

  assign free = ~buffer_valid;

  // a write goes straight to a bank free of reads, unless an older write to its index still waits
  assign post_direct = post_valid && !read_claim[post_bank] && post_match == '0;
  assign pdu_direct = pdu_write && !read_claim[pdu_bank] && pdu_match == '0 && !(post_direct && post_bank == pdu_bank);

  // free entries are picked apart: lowest, highest and lowest but the posted one
  logic [ENTRIES-1:0] post_free;
  logic [ENTRIES-1:0] pdu_free;
  logic [ENTRIES-1:0] walker_free;

  assign post_slot = (!post_valid || post_direct) ? '0 : (post_match != '0 ? post_match : post_free);
  assign pdu_slot = (!pdu_write || pdu_direct) ? '0 : (pdu_match != '0 ? pdu_match : pdu_free);
  assign walker_slot = !walker_write ? '0 : (walker_match != '0 ? walker_match : walker_free);

  always_comb begin
    post_free = '0;
    pdu_free = '0;
    walker_free = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        post_free = '0;
        post_free[slot] = 1'b1;
      end
    end
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (free[slot]) begin
        pdu_free = '0;
        pdu_free[slot] = 1'b1;
      end
    end
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (free[slot] && !post_slot[slot]) begin
        walker_free = '0;
        walker_free[slot] = 1'b1;
      end
    end
  end

  // an entry drained in the cycle of a merge keeps the new data and stays valid
  logic [2:0] merge_back;
  logic [2:0] drain_back;

  assign merge_back = {2'd0, post_valid && post_match != '0} +
                      {2'd0, pdu_write && pdu_match != '0} +
                      {2'd0, walker_write && walker_match != '0};
  assign drain_back = {2'd0, drain && !(post_valid && post_match[candidate]) &&
                              !(pdu_write && pdu_match[candidate]) &&
                              !(walker_write && walker_match[candidate])};
  // credits come back at the edge that writes or frees the entry
  assign returned = merge_back + drain_back + {2'd0, post_direct} + {2'd0, pdu_direct};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~drained) | post_slot | pdu_slot | walker_slot;
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_buffer
    assign buffer_bank[slot] = bank_of(buffer_index[slot][8:0]);

    logic slot_clk;

    clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (post_slot[slot] || pdu_slot[slot] || walker_slot[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    logic [9:0]  index_q;
    logic [63:0] data_q;

    // The gate opens only for a write to this entry, so each port is one AND term of an AND-OR
    // select, the posted write first, then the PDU write, then the walker's. The walker's term
    // takes its registered write valid rather than its slot, which is decided late in the cycle.
    logic post_load;
    logic pdu_load;
    logic walker_load;

    assign post_load = post_slot[slot];
    assign pdu_load = pdu_slot[slot] && !post_slot[slot];
    assign walker_load = walker_write && !post_slot[slot] && !pdu_slot[slot];

    always_ff @(posedge slot_clk) begin
      index_q <= ({10{post_load}} & post_index) | ({10{pdu_load}} & pdu_index) |
                 ({10{walker_load}} & walker_index);
      data_q <= ({64{post_load}} & post_data) | ({64{pdu_load}} & pdu_data) |
                ({64{walker_load}} & walker_data);
    end

    assign buffer_index[slot] = index_q;
    assign buffer_data[slot] = data_q;
  end

  // next drain candidate: the lowest entry whose bank was free of reads
  //
  // The current candidate is passed over whether or not it drains, which keeps the drain decision
  // out of the next choice. A candidate that lost its bank is picked again a cycle later.

  logic [ENTRIES-1:0] eligible;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      eligible[slot] = buffer_valid[slot] && !(candidate_valid && candidate == SLOT_BITS'(slot)) &&
                       !read_claim[buffer_bank[slot]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= eligible != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        candidate <= SLOT_BITS'(slot);
      end
    end
  end

endmodule
