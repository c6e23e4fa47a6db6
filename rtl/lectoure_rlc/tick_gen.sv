module tick_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] divider,
  output logic [3:0]  column_tick
);

  logic        tick;
  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      tick <= 1'b0;
    end else begin
      if (divider == 16'd0) begin
        count <= '0;
        tick <= 1'b0;
      end else if (count_next >= divider) begin
        count <= '0;
        tick <= 1'b1;
      end else begin
        count <= count_next;
        tick <= 1'b0;
      end
    end
  end

  // one stage at each column, outwards from the centre of the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      column_tick <= '0;
    end else begin
      column_tick[1] <= tick;
      column_tick[2] <= tick;
      column_tick[0] <= column_tick[1];
      column_tick[3] <= column_tick[2];
    end
  end

endmodule
