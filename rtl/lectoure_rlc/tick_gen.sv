module tick_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] divider,
  output logic        tick
);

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

endmodule
