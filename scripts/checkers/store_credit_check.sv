module store_credit_check #(
  parameter int ENTRIES = 14
) (
  input logic               clk,
  input logic               rst_n,
  input logic [4:0]         credits,
  input logic               stage2_valid,
  input logic               stage3_valid,
  input logic               stage4_valid,
  input logic [1:0]         tokens,
  input logic               walker_write,
  input logic [ENTRIES-1:0] buffer_valid
);

  localparam int PRINTED_ERRORS = 10;

  longint cycle = 0;
  longint checked = 0;
  longint errors = 0;
  int     lowest = ENTRIES;
  bit     armed = 0;
  string  path = $sformatf("%m");

  // Credits taken but not yet written are the operations in cycles 2 to 4 of update_pipe (a
  // write-back is posted in cycle 4, or its credit returns there), the walker's unused tokens and its
  // registered write. A PDU write takes its credit in the cycle that writes it, so it holds none
  // across an edge.
  int held;
  int promised;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1;
    end else if (armed) begin
      checked++;
      held = $countones(buffer_valid);
      promised = int'(stage2_valid) + int'(stage3_valid) + int'(stage4_valid) + int'(tokens) +
                 int'(walker_write);
      if (int'(credits) < lowest) begin
        lowest = int'(credits);
      end
      if (int'(credits) + held + promised != ENTRIES) begin
        errors++;
        if (errors <= PRINTED_ERRORS) begin
          $display("CHECK ERROR credits %s cycle %0d (%0.2f ns): %0d free + %0d held + %0d taken (cycles 2 to 4 %0d%0d%0d, tokens %0d, walker write %0d) is not %0d",
                   path, cycle, $realtime, credits, held, promised, stage2_valid, stage3_valid, stage4_valid,
                   tokens, walker_write, ENTRIES);
        end
      end
    end
  end

  final begin
    $display("CHECK credits %s: %0d cycles, lowest free %0d, %0d errors", path, checked, lowest, errors);
  end

endmodule
