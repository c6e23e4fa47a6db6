module lectoure_rlc (clk, scan_in, y);
  input clk;
  input [0:0] scan_in;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(scan_in[0]), .QN(n1));
  rlc_window u_bearer0 (.clk(clk), .d(n1), .q(y));
endmodule
