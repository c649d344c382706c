// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  // Both edges of the pin pass through two flops, so the domain enters and
  // leaves reset on its own clock
  always_ff @(posedge clock) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  assign reset = scan_mode ? !reset_pin_n : !second_stage_n;

endmodule
