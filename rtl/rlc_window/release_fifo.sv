module release_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // walker
  input  logic [1:0]  push_count,
  input  logic [19:0] push_handle0,
  input  logic [19:0] push_handle1,
  input  logic        walker_busy,
  output logic        room1,
  output logic        room2,

  // release port
  output logic        rel_valid,
  output logic [31:0] rel_data,
  input  logic        rel_ready,
  output logic        released
);

  localparam int DEPTH = 16;

  // The port starts only once 12 handles wait or the walker has stopped. The backlog then covers the
  // few cycles in which one STATUS hands the walker over to the next, so releases leave every cycle.
  // Handles also start after 16 cycles of waiting, because a walker that stops at pending SNs can
  // hold fewer than 12 for a long time while the top's release merge has nothing else to send.
  localparam logic [4:0] START_LEVEL = 5'd12;

  // even and odd positions are kept apart, so each entry is written from one handle only
  logic [19:0] even_handle [DEPTH / 2];
  logic [19:0] odd_handle [DEPTH / 2];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic        flowing;
  logic [3:0]  hold_cycles;
  logic        load;
  logic        pop;
  logic [4:0]  count_next;

  assign pop = rel_valid && rel_ready;
  assign load = count != 5'd0 && flowing && (!rel_valid || rel_ready);
  assign count_next = count + {3'd0, push_count} - {4'd0, load};
  assign released = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
      flowing <= 1'b0;
      hold_cycles <= 4'd0;
      room1 <= 1'b0;
      room2 <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      tail <= tail + {2'd0, push_count};
      head <= head + {3'd0, load};
      count <= count_next;
      flowing <= count_next >= START_LEVEL || !walker_busy || hold_cycles == 4'd15 || (flowing && count_next != 5'd0);
      if (flowing || count == 5'd0) begin
        hold_cycles <= 4'd0;
      end else if (hold_cycles != 4'd15) begin
        hold_cycles <= hold_cycles + 4'd1;
      end
      // the walker's pushes arrive one cycle after its room check, up to two of them
      room1 <= count_next <= 5'(DEPTH - 3);
      room2 <= count_next <= 5'(DEPTH - 4);
      if (load) begin
        rel_valid <= 1'b1;
      end else if (pop) begin
        rel_valid <= 1'b0;
      end
    end
  end

  logic [2:0]  even_slot;
  logic [2:0]  odd_slot;
  logic        even_write;
  logic        odd_write;
  logic [19:0] even_data;
  logic [19:0] odd_data;

  // a pair of pushes fills one even and one odd position, whichever comes first
  assign even_slot = tail[0] ? tail[3:1] + 3'd1 : tail[3:1];
  assign odd_slot = tail[3:1];
  assign even_write = tail[0] ? push_count == 2'd2 : push_count != 2'd0;
  assign odd_write = tail[0] ? push_count != 2'd0 : push_count == 2'd2;
  assign even_data = tail[0] ? push_handle1 : push_handle0;
  assign odd_data = tail[0] ? push_handle0 : push_handle1;

  for (genvar slot = 0; slot < DEPTH / 2; slot++) begin : g_slot
    logic even_clk;
    logic odd_clk;

    clock_gate u_even_clock_gate (
      .clk         (clk),
      .enable      (even_write && even_slot == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_clock_gate (
      .clk         (clk),
      .enable      (odd_write && odd_slot == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (odd_clk)
    );

    logic [19:0] even_q;
    logic [19:0] odd_q;

    always_ff @(posedge even_clk) begin
      even_q <= even_data;
    end

    always_ff @(posedge odd_clk) begin
      odd_q <= odd_data;
    end

    assign even_handle[slot] = even_q;
    assign odd_handle[slot] = odd_q;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rel_data <= {12'd0, head[0] ? odd_handle[head[3:1]] : even_handle[head[3:1]]};
    end
  end

endmodule
