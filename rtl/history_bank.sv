// History bank

module history_bank
  import scawtite_pkg::*;
(
  input  logic                             sample_clock,
  input  logic                             sample_reset,
  input  logic [HISTORY_ADDRESS_WIDTH-1:0] write_address_next,
  input  logic [CHANNEL_WIDTH-1:0]         write_data_next,
  input  logic                             readout_clock,
  input  logic                             readout_reset,
  input  logic                             scan_en,
  input  logic                             read_next,
  input  logic [HISTORY_ADDRESS_WIDTH-1:0] read_address_next,
  input  logic                             capture,
  output logic [CHANNEL_WIDTH-1:0]         read_data
);

  logic                             write_enable;
  logic [HISTORY_ADDRESS_WIDTH-1:0] write_address;
  logic [CHANNEL_WIDTH-1:0]         write_data;
  logic                             read_enable;
  logic [HISTORY_ADDRESS_WIDTH-1:0] read_address;
  logic [CHANNEL_WIDTH-1:0]         memory_data;
  logic                             capture_clock;

  // Write every word from the first cycle out of reset
  always_ff @(posedge sample_clock) begin
    if (sample_reset) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= 1'b1;
      write_address <= write_address_next;
      write_data <= write_data_next;
    end
  end

  // Register the read request at the pins
  always_ff @(posedge readout_clock) begin
    if (readout_reset) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= read_next;
      if (read_next) begin
        read_address <= read_address_next;
      end
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist memory (
    .A_CLK(sample_clock),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({CHANNEL_WIDTH{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(readout_clock),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(memory_data),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // Capture the read word at the pins when the window manager takes it
  clock_gate capture_gate (
    .clock(readout_clock),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= memory_data;
  end

endmodule
