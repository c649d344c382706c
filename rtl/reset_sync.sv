// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic reset_n;

  // Both edges of the pin pass through two flops, so the domain enters and
  // leaves reset on its own clock
  always_ff @(posedge clock) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  // Bypass in test mode through one library multiplexer. Synthesis otherwise
  // adds a consensus term of the pin and the second stage, which gives the pin
  // a path to every flop of the domain that scan_mode does not block.
  sg13g2_mux2_1 bypass (
    .A0(second_stage_n),
    .A1(reset_pin_n),
    .S(scan_mode),
    .X(reset_n)
  );

  assign reset = !reset_n;

endmodule
