// Small case: an enable register behind a reset synchronizer with a test bypass
// The reset synchronizer is built as in the design: two flops on the reset pin,
// then one library multiplexer that passes the pin itself in test mode. The
// register loads on en and clears on the synchronous reset, so its load enable
// reads the reset, and through the multiplexer the reset pin.
module gating_reset_bypass (
  input  logic       clock,
  input  logic       reset_pin_n,
  input  logic       scan_mode,
  input  logic       en,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic first_stage_n;
  logic second_stage_n;
  logic reset_n;

  always_ff @(posedge clock) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  sg13g2_mux2_1 bypass (
    .A0(second_stage_n),
    .A1(reset_pin_n),
    .S(scan_mode),
    .X(reset_n)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      q <= '0;
    end else if (en) begin
      q <= d;
    end
  end

endmodule
