// Sample bus input

module sample_input
  import scawtite_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic [WORD_WIDTH-1:0]            smp_data,
  input  logic                             smp_valid,
  output logic [WORD_WIDTH-1:0]            word_data,
  output logic                             word_valid,
  output logic [CYCLE_WIDTH-1:0]           cycle,
  output logic [HISTORY_ADDRESS_WIDTH-1:0] history_address,
  output logic [BLOCK_WIDTH-1:0]           position_gray
);

  logic [BLOCK_WIDTH-1:0] block;

  // Register the bus at the pins
  always_ff @(posedge clock) begin
    word_data <= smp_data;
  end

  // Count cycles from word 0
  always_ff @(posedge clock) begin
    if (reset) begin
      word_valid <= 1'b0;
      cycle <= '0;
    end else begin
      word_valid <= smp_valid;
      cycle <= cycle + 1'b1;
    end
  end

  // The registered word arrived in the previous cycle
  assign history_address = cycle[HISTORY_ADDRESS_WIDTH-1:0] - 1'b1;

  // Publish the write position in 8-cycle blocks. This register has no reset
  // of its own: it follows the cleared cycle count one cycle later, which lets
  // the reset flag reach the readout side ahead of the position change.
  assign block = cycle[CYCLE_WIDTH-1:BLOCK_SHIFT];

  always_ff @(posedge clock) begin
    position_gray <= block ^ (block >> 1);
  end

endmodule
