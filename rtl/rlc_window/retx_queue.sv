module retx_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // queue word from the update pipeline
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic [17:0] word_sn,

  // SN rebuild
  input  logic [17:0] tx_next_ack,
  input  logic        sn_long,

  // retransmission port
  input  logic        direct_valid,
  input  logic [71:0] direct_descriptor,
  output logic        direct_ok,

  output logic        retx_valid,
  output logic [95:0] retx_data,
  input  logic        retx_ready,
  output logic        sent
);

  localparam int OUT_DEPTH = 5;

  // descriptor fields: segment, poll, SOend, SOstart, handle, SN
  typedef logic [71:0] descriptor_t;

  logic [6:0]  head;
  logic [6:0]  tail;
  logic [7:0]  stored;
  logic        read_issued;
  logic        read_held;
  logic [62:0] read_word;
  logic [2:0]  out_count;
  descriptor_t out_entry [OUT_DEPTH];

  // queue macro

  logic        room;
  logic        read_now;
  logic        bypass;
  logic        write_now;
  logic [63:0] macro_data;
  logic [2:0]  in_flight;

  assign in_flight = {2'd0, read_issued} + {2'd0, read_held};
  assign room = out_count + in_flight < 3'(OUT_DEPTH);
  assign read_now = stored != 8'd0 && room;

  // with nothing stored or in flight the word goes straight to the output buffer
  assign bypass = word_valid && stored == 8'd0 && in_flight == 3'd0 && out_count != 3'(OUT_DEPTH);
  assign write_now = word_valid && !bypass;
  assign direct_ok = out_count == 3'd0 && stored == 8'd0 && in_flight == 3'd0 && !word_valid;

  sram_2c_128x64 u_queue (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_now),
    .write_address (tail),
    .write_data    (word),
    .read_enable   (read_now),
    .read_address  (head),
    .read_data     (macro_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd0;
      tail <= 7'd0;
      stored <= 8'd0;
      read_issued <= 1'b0;
      read_held <= 1'b0;
    end else begin
      if (write_now) begin
        tail <= tail + 7'd1;
      end
      if (read_now) begin
        head <= head + 7'd1;
      end
      stored <= stored + {7'd0, write_now} - {7'd0, read_now};
      read_issued <= read_now;
      read_held <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_word <= macro_data[62:0];
    end
  end

  // full SN from the window index, since a pending SN stays in the window

  logic [9:0]  index_distance;
  logic [17:0] rebuilt_sn;
  descriptor_t held_descriptor;
  descriptor_t bypass_descriptor;
  descriptor_t push_descriptor;
  logic        push;
  logic        pop;

  assign index_distance = read_word[9:0] - tx_next_ack[9:0];
  assign rebuilt_sn = (tx_next_ack + {8'd0, index_distance}) & (sn_long ? 18'h3ffff : 18'h00fff);

  function automatic descriptor_t describe(input logic [52:0] fields, input logic [17:0] sn);
    descriptor_t value;
    value[17:0] = sn;
    value[70:18] = fields;
    value[71] = fields[35:20] != 16'd0 || fields[51:36] != 16'hffff;
    return value;
  endfunction

  assign held_descriptor = describe(read_word[62:10], rebuilt_sn);
  assign bypass_descriptor = describe(word[62:10], word_sn);
  assign push = read_held || bypass;
  assign push_descriptor = read_held ? held_descriptor : bypass_descriptor;
  assign pop = retx_valid && retx_ready;
  assign sent = pop;

  // output buffer, entry 0 drives the port

  logic [2:0] push_slot;

  assign push_slot = out_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 3'd0;
      retx_valid <= 1'b0;
    end else if (direct_ok) begin
      out_count <= {2'd0, direct_valid};
      retx_valid <= direct_valid;
    end else begin
      out_count <= out_count + {2'd0, push} - {2'd0, pop};
      retx_valid <= (out_count + {2'd0, push} - {2'd0, pop}) != 3'd0;
    end
  end

  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_out
    descriptor_t above;
    logic        pushed;
    logic        entry_clk;
    descriptor_t entry_q;

    if (slot < OUT_DEPTH - 1) begin : g_shift
      assign above = out_entry[slot + 1];
    end else begin : g_top
      // nothing shifts into the last entry, which a pop alone leaves as it is
      assign above = '0;
    end

    logic        direct_load;

    if (slot == 0) begin : g_head
      assign direct_load = direct_ok;
    end else begin : g_behind
      assign direct_load = 1'b0;
    end

    assign pushed = push && push_slot == 3'(slot);

    logic shift_in;

    assign shift_in = pop && slot < OUT_DEPTH - 1;

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (direct_load || (!direct_ok && (pushed || shift_in))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // the gate opens for one of the three, so each is one AND term of an AND-OR select
    always_ff @(posedge entry_clk) begin
      entry_q <= ({72{direct_load}} & direct_descriptor) |
                 ({72{!direct_load && pushed}} & push_descriptor) |
                 ({72{!direct_load && !pushed}} & above);
    end

    assign out_entry[slot] = entry_q;
  end

  assign retx_data = {3'd0, 21'd0, out_entry[0]};

endmodule
