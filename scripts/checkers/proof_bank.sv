// the bank's read data are left free, since no property reads them
module sram_sp_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
