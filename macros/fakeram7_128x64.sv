module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  // rd_out holds through writes and idle cycles, and a write replaces the word instead of ORing into it
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // The clock gate passes the clock only in cycles that read or write the bank. In scan shift its
  // test enable holds the gate open, and the shift simulation says so with +scan_shift.
  bit scan_shift;

  initial scan_shift = $test$plusargs("scan_shift");

  always @(posedge clk) begin
    if (!ce_in && !scan_shift) begin
      $error("%m: bank clocked in a cycle with no access (row %0d)", addr_in);
    end
  end

  // Every instance is a window bank, whose entry keeps bits 63:56 reserved and written as zero. From
  // a random start the partition writes its start state until its registered reset acts, up to six
  // cycles after rst_n falls at the top, so the first 16 writes of a bank are not checked.
  localparam int UNCHECKED_WRITES = 16;

  int writes = 0;

  always @(posedge clk) begin
    if (ce_in && we_in && !scan_shift) begin
      if (writes >= UNCHECKED_WRITES && wd_in[63:56] != 8'd0) begin
        $error("%m: row %0d written with reserved bits 63:56 = %b", addr_in, wd_in[63:56]);
      end
      if (writes < UNCHECKED_WRITES) begin
        writes++;
      end
    end
  end

endmodule
