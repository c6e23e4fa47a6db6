module lectoure_rlc (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(a), .QN(n1));
  rlc_window u_bearer0 (.clk(clk), .d(n1), .q(y));
endmodule
