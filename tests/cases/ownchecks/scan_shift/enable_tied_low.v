module rlc_window (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  INVx1_ASAP7_75t_R invert (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_SL second (.CLK(clk), .D(1'b1), .SE(1'b0), .SI(n2), .QN(n3));
  SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n3), .QN(n4));
  BUFx2_ASAP7_75t_R out (.A(n4), .Y(scan_out[0]));
endmodule
