// Clock gate

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sg13g2_slgcp_1 gate (
    .GCLK(gated_clock),
    .GATE(enable),
    .CLK(clock),
    .SCE(scan_en)
  );

endmodule
