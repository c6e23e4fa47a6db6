module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // x5 keeps a macro clock pin (25 fF plus its wire) under the 60 ps clock slew limit at the typical
  // corner; the flow cannot upsize it later, because the platform lists every ICG cell as dont_use
  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
