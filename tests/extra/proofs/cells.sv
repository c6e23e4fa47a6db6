// Proof models. The clock gate keeps the cell's latch, and each macro returns an arbitrary word at
// every read. stored_word has no driver, and the scripts make every undriven net free.

module ICGx5_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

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

  logic [63:0] stored_word;
  logic [63:0] every_edge_data;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored_word;
    end
  end

  // the read register of the mutant that holds ren_in at 1, loaded at every read clock edge
  always_ff @(posedge rclk) begin
    every_edge_data <= stored_word;
  end

endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] stored_word;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= stored_word;
    end
  end

endmodule
