// Behavioural ICG for simulation only. The enable latch is transparent while CLK is low, as in the
// cell, and the timing checks of the library model are left out.
module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
