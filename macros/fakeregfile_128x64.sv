module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word that the same edge writes returns the old word, because wclk and rclk both
  // come from clk; the design relies on no other outcome
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Each clock gate passes its clock only in cycles that use its port. In scan shift their test
  // enable holds the gates open, and the shift simulation says so with +scan_shift.
  bit scan_shift;

  initial scan_shift = $test$plusargs("scan_shift");

  always @(posedge wclk) begin
    if (!wen_in && !scan_shift) begin
      $error("%m: write clock ran with no write (word %0d)", waddr_in);
    end
  end

  always @(posedge rclk) begin
    if (!ren_in && !scan_shift) begin
      $error("%m: read clock ran with no read (word %0d)", raddr_in);
    end
  end

endmodule
