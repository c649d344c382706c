// State table

module state_table
  import scawtite_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          read_next,
  input  logic [7:0]                    read_index,
  input  logic                          table_go,
  input  logic                          table_write,
  input  logic [7:0]                    table_index,
  input  logic                          table_high,
  input  logic [31:0]                   table_data,
  input  logic [3:0]                    table_strobe,
  output state_word_t                   word,
  output condition_fields_t [COPIES-1:0] conditions
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] data;
  logic [7:0]  byte_mask;
  logic [63:0] bit_mask;
  logic [63:0] read_data;
  logic        read_done;
  logic        capture_clock;

  condition_fields_t [COPIES-1:1] condition_copies;

  // Share the port between the pipeline and the load path, which only
  // asks while the pipeline is idle
  always_ff @(posedge clock) begin
    if (reset) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
      data <= '0;
      byte_mask <= '0;
    end else if (read_next) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b0;
      read_enable <= 1'b1;
      address <= read_index;
    end else if (table_go) begin
      memory_enable <= 1'b1;
      write_enable <= table_write;
      read_enable <= !table_write;
      address <= table_index;
      data <= table_data;
      byte_mask <= table_high ? {table_strobe, 4'b0000} : {4'b0000, table_strobe};
    end else begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      bit_mask[8*byte_index +: 8] = {8{byte_mask[byte_index]}};
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist memory (
    .A_CLK(clock),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN({data, data}),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Capture every read at the pins. The condition fields are captured in
  // several copies, each feeding the selects of two event-line words.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= memory_enable && read_enable;
    end
  end

  clock_gate capture_gate (
    .clock(clock),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    word <= read_data;
    for (int copy = 1; copy < COPIES; copy++) begin
      condition_copies[copy] <= read_data[$bits(condition_fields_t)-1:0];
    end
  end

  assign conditions = {condition_copies, word.conditions};

  // Check that the load path never meets a pipeline read
  port_shared_in_turn : assert property (@(posedge clock) disable iff (reset !== 1'b0) !(read_next && table_go));

endmodule
