// Scawtite-TRG shared definitions

package scawtite_pkg;

  // Sample word
  localparam int CHANNELS = 8;
  localparam int POSITIONS = 4;
  localparam int SAMPLE_WIDTH = 8;
  localparam int CHANNEL_WIDTH = POSITIONS * SAMPLE_WIDTH;
  localparam int WORD_WIDTH = CHANNELS * CHANNEL_WIDTH;

  // Events
  localparam int PATTERNS = 4;
  localparam int CHANNEL_EVENTS = 4 * CHANNELS;
  localparam int EVENT_CODES = CHANNEL_EVENTS + PATTERNS;
  localparam logic [5:0] CODE_ONE = 6'd63;

  // Cycle count and timestamps
  localparam int CYCLE_WIDTH = 46;
  localparam int STAMP_WIDTH = 48;
  localparam int BLOCK_SHIFT = 3;
  localparam int BLOCK_WIDTH = CYCLE_WIDTH - BLOCK_SHIFT;

  // History and windows
  localparam int HISTORY_ADDRESS_WIDTH = 9;
  localparam int HISTORY_DEPTH = 1 << HISTORY_ADDRESS_WIDTH;
  localparam int WINDOW_WORDS = 128;
  localparam int PRETRIGGER_WIDTH = 7;
  localparam int SERIAL_WIDTH = 16;
  localparam int BEAT_WIDTH = 128;

  // Readout limits in sample cycles, measured against the synchronized
  // write position, which runs up to about 13 cycles behind the writer
  localparam int OVERWRITE_GUARD = 24;
  localparam int STALE_LIMIT = 182;

  // Register offsets
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_PRETRIG = 12'h008;
  localparam logic [11:0] ADDRESS_INFO = 12'h00C;
  localparam logic [11:0] ADDRESS_TRIG_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_DROP_QUEUE = 12'h014;
  localparam logic [11:0] ADDRESS_DROP_REPLACED = 12'h018;
  localparam logic [11:0] ADDRESS_DROP_STALE = 12'h01C;
  localparam logic [11:0] ADDRESS_ARM_CYCLE_LO = 12'h020;
  localparam logic [11:0] ADDRESS_ARM_CYCLE_HI = 12'h024;
  localparam logic [11:0] ADDRESS_STOP_CYCLE_LO = 12'h028;
  localparam logic [11:0] ADDRESS_STOP_CYCLE_HI = 12'h02C;
  localparam logic [11:0] ADDRESS_CHANNEL = 12'h040;
  localparam logic [11:0] ADDRESS_PATTERN = 12'h060;
  localparam logic [11:0] ADDRESS_THREAD = 12'h100;
  localparam logic [11:0] ADDRESS_TABLE = 12'h800;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Combine codes
  localparam logic [1:0] COMBINE_A = 2'd0;
  localparam logic [1:0] COMBINE_AND = 2'd1;
  localparam logic [1:0] COMBINE_OR = 2'd2;
  localparam logic [1:0] COMBINE_AND_NOT = 2'd3;

  // Go codes
  localparam logic [2:0] GO_ANY_MATCH = 3'd0;
  localparam logic [2:0] GO_COUNTER0 = 3'd1;
  localparam logic [2:0] GO_COUNTER1 = 3'd2;
  localparam logic [2:0] GO_NO_MATCH = 3'd3;
  localparam logic [2:0] GO_TIMER = 3'd4;

  // Condition fields of a state word
  typedef struct packed {
    logic       invert_b;
    logic [5:0] select_b;
    logic       invert_a;
    logic [5:0] select_a;
  } condition_fields_t;

  // State word
  typedef struct packed {
    logic [8:0]        reserved;
    logic              clear;
    logic              fire;
    logic [15:0]       timeout;
    logic [7:0]        timeout_state;
    logic [7:0]        next;
    logic [2:0]        go;
    logic [1:0]        count;
    logic [1:0]        combine;
    condition_fields_t conditions;
  } state_word_t;

  // Events of one word
  typedef struct packed {
    logic                                  valid;
    logic [POSITIONS-1:0][EVENT_CODES-1:0] events;
  } event_entry_t;

  // Window descriptor
  typedef struct packed {
    logic [SERIAL_WIDTH-1:0]     serial;
    logic                        gap;
    logic [PRETRIGGER_WIDTH-1:0] pretrigger;
    logic [3:0]                  thread;
    logic [STAMP_WIDTH-1:0]      timestamp;
  } descriptor_t;

  // Convert Gray counts to binary
  function automatic logic [BLOCK_WIDTH-1:0] block_gray_to_binary(input logic [BLOCK_WIDTH-1:0] gray);
    logic [BLOCK_WIDTH-1:0] binary;
    for (int bit_index = 0; bit_index < BLOCK_WIDTH; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return binary;
  endfunction

  function automatic logic [SERIAL_WIDTH-1:0] count_gray_to_binary(input logic [SERIAL_WIDTH-1:0] gray);
    logic [SERIAL_WIDTH-1:0] binary;
    for (int bit_index = 0; bit_index < SERIAL_WIDTH; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return binary;
  endfunction

endpackage
