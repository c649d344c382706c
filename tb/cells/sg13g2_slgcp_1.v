// Clock gate cell model for simulation

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  reg enable;

  // Hold the enable while the clock is high
  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
