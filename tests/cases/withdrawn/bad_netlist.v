module window_bank (clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [63:0] wd;
  output [63:0] rd;

  fakeram_256x64 u_bank0 (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );
endmodule
