// AXI4-Lite slave and register file

module axil_regs
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [11:0]                           s_axil_awaddr,
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  output logic [1:0]                            s_axil_bresp,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  input  logic [11:0]                           s_axil_araddr,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  input  logic                                  sample_reset,
  input  logic                                  running,
  input  logic [31:0]                           trigger_count,
  input  logic [15:0]                           queue_drop_count,
  input  logic [CYCLE_WIDTH-1:0]                arm_cycle,
  input  logic [CYCLE_WIDTH-1:0]                stop_cycle,
  input  state_word_t                           table_word,
  input  logic                                  readout_reset,
  input  logic [SERIAL_WIDTH-1:0]               replaced_gray,
  input  logic [SERIAL_WIDTH-1:0]               stale_gray,
  output logic                                  arm,
  output logic                                  disarming,
  output logic [PRETRIGGER_WIDTH-1:0]           pretrigger,
  output logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] level,
  output logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] low,
  output logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] high,
  output logic [PATTERNS-1:0][31:0]             pattern_value,
  output logic [PATTERNS-1:0][31:0]             pattern_mask,
  output logic [THREADS-1:0][7:0]               start,
  output logic [THREADS-1:0][31:0]              limit0,
  output logic [THREADS-1:0][31:0]              limit1,
  output logic                                  table_go,
  output logic                                  table_write,
  output logic [7:0]                            table_index,
  output logic                                  table_high,
  output logic [31:0]                           table_data,
  output logic [3:0]                            table_strobe
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    TABLE_WAIT,
    TABLE_ACCESS,
    TABLE_FINISH,
    RESPOND
  } access_state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_FIXED,
    TARGET_CHANNEL,
    TARGET_PATTERN,
    TARGET_THREAD,
    TARGET_TABLE
  } target_t;

  typedef struct packed {
    target_t    target;
    logic [6:0] index;
    logic [1:0] field;
  } decoded_t;

  access_state_t         state;
  logic                  write_address_valid;
  logic                  write_data_valid;
  logic                  read_address_valid;
  logic                  access_write;
  logic                  table_failed;
  logic [11:2]           write_address;
  logic [31:0]           write_data;
  logic [3:0]            write_strobe;
  logic [11:2]           read_address;
  decoded_t              write_target;
  decoded_t              read_target;
  logic                  register_write;
  logic                  readout_reset_seen;
  logic [SERIAL_WIDTH-1:0] replaced_seen;
  logic [SERIAL_WIDTH-1:0] stale_seen;
  logic [SERIAL_WIDTH-1:0] drop_replaced;
  logic [SERIAL_WIDTH-1:0] drop_stale;
  logic                  readout_was_reset;
  logic                  readout_reset_before;
  logic [31:0]           register_data;
  logic                  register_error;
  logic                  pretrigger_clock;

  // Find the register or table word behind an address
  function automatic decoded_t decode(input logic [11:2] address);
    decoded_t   decoded;
    logic [6:0] block;

    decoded.target = TARGET_NONE;
    decoded.index = '0;
    decoded.field = address[3:2];
    block = address[10:4] - ADDRESS_THREAD[10:4];
    if ({address, 2'b00} >= ADDRESS_TABLE) begin
      decoded.target = TARGET_TABLE;
    end else if ({address, 2'b00} < 12'h030) begin
      decoded.target = TARGET_FIXED;
      decoded.index = 7'(address[5:2]);
    end else if (address[11:5] == ADDRESS_CHANNEL[11:5]) begin
      decoded.target = TARGET_CHANNEL;
      decoded.index = 7'(address[4:2]);
    end else if (address[11:5] == ADDRESS_PATTERN[11:5]) begin
      decoded.target = TARGET_PATTERN;
      decoded.index = 7'(address[4:2]);
    end else if ({address, 2'b00} >= ADDRESS_THREAD && address[3:2] != 2'd3 && block < 7'(THREADS)) begin
      decoded.target = TARGET_THREAD;
      decoded.index = block;
    end
    return decoded;
  endfunction

  // Apply the byte strobes of a write
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;

    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
    return merged;
  endfunction

  assign write_target = decode(write_address);
  assign read_target = decode(read_address);

  // Register the request valids at the pins. Their transfers are then
  // accepted one cycle later, which AXI allows because a valid holds until
  // its transfer.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      write_address_valid <= s_axil_awvalid;
      write_data_valid <= s_axil_wvalid;
      read_address_valid <= s_axil_arvalid;
    end
  end

  // Serve one access at a time, a write first when both are presented.
  // Nothing is accepted while the sample domain is in reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      access_write <= 1'b0;
      table_failed <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
      table_go <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!sample_reset && write_address_valid && write_data_valid) begin
            state <= WRITE_ACCEPT;
            access_write <= 1'b1;
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end else if (!sample_reset && read_address_valid) begin
            state <= READ_ACCEPT;
            access_write <= 1'b0;
            s_axil_arready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (write_target.target == TARGET_TABLE) begin
            state <= TABLE_WAIT;
          end else begin
            state <= RESPOND;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_target.target == TARGET_NONE ? RESPONSE_SLVERR : RESPONSE_OKAY;
          end
        end

        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          if (read_target.target == TARGET_TABLE) begin
            state <= TABLE_WAIT;
          end else begin
            state <= RESPOND;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= register_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axil_rdata <= register_data;
          end
        end

        // Refuse a table access while armed, wait while the pipeline runs
        TABLE_WAIT: begin
          table_failed <= 1'b0;
          if (sample_reset || arm) begin
            state <= RESPOND;
            s_axil_bvalid <= access_write;
            s_axil_bresp <= RESPONSE_SLVERR;
            s_axil_rvalid <= !access_write;
            s_axil_rresp <= RESPONSE_SLVERR;
            s_axil_rdata <= '0;
          end else if (!running && !disarming) begin
            state <= TABLE_ACCESS;
            table_go <= 1'b1;
          end
        end

        // The request lasts two sample cycles, so the memory is accessed
        // twice with the same word, which changes nothing
        TABLE_ACCESS: begin
          state <= TABLE_FINISH;
          table_go <= 1'b0;
          table_failed <= sample_reset;
        end

        TABLE_FINISH: begin
          state <= RESPOND;
          s_axil_bvalid <= access_write;
          s_axil_bresp <= table_failed || sample_reset ? RESPONSE_SLVERR : RESPONSE_OKAY;
          s_axil_rvalid <= !access_write;
          s_axil_rresp <= table_failed || sample_reset ? RESPONSE_SLVERR : RESPONSE_OKAY;
          s_axil_rdata <= table_failed || sample_reset ? '0 : read_address[2] ? table_word[63:32] : table_word[31:0];
        end

        RESPOND: begin
          if (s_axil_bvalid && s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request while idle, up to the cycle in which it is accepted
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      write_address <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Present a table access to the sample domain
  assign table_write = access_write;
  assign table_index = access_write ? write_address[10:3] : read_address[10:3];
  assign table_high = access_write ? write_address[2] : read_address[2];
  assign table_data = write_data;
  assign table_strobe = write_strobe;

  // Write a register at the end of the accept cycle
  assign register_write = state == WRITE_ACCEPT;

  // Control and status bits. Clearing arm starts a disarm, which holds
  // until the last step has written back. A readout reset is recorded when
  // it begins while this domain is out of reset, so a reset of all domains
  // together leaves the sticky bit clear.
  always_ff @(posedge clock) begin
    if (reset) begin
      arm <= 1'b0;
      disarming <= 1'b0;
      readout_was_reset <= 1'b0;
      readout_reset_before <= 1'b1;
    end else begin
      readout_reset_before <= readout_reset_seen;
      if (register_write && write_target.target == TARGET_FIXED && {write_address, 2'b00} == ADDRESS_CTRL && write_strobe[0]) begin
        arm <= write_data[0];
        disarming <= disarming || (arm && !write_data[0]);
      end else begin
        disarming <= disarming && running;
      end
      if (readout_reset_seen && !readout_reset_before) begin
        readout_was_reset <= 1'b1;
      end else if (register_write && {write_address, 2'b00} == ADDRESS_STATUS && write_strobe[0] && write_data[2]) begin
        readout_was_reset <= 1'b0;
      end
    end
  end

  // Pre-trigger length
  clock_gate pretrigger_gate (
    .clock(clock),
    .enable(reset || (register_write && write_target.target == TARGET_FIXED && {write_address, 2'b00} == ADDRESS_PRETRIG)),
    .scan_en(scan_en),
    .gated_clock(pretrigger_clock)
  );

  always_ff @(posedge pretrigger_clock) begin
    if (reset) begin
      pretrigger <= '0;
    end else if (write_strobe[0]) begin
      pretrigger <= write_data[PRETRIGGER_WIDTH-1:0];
    end
  end

  // Channel levels
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    logic        channel_clock;
    logic [23:0] channel_levels;

    clock_gate gate (
      .clock(clock),
      .enable(reset || (register_write && write_target.target == TARGET_CHANNEL && write_target.index == 7'(channel))),
      .scan_en(scan_en),
      .gated_clock(channel_clock)
    );

    always_ff @(posedge channel_clock) begin
      if (reset) begin
        channel_levels <= '0;
      end else begin
        channel_levels <= 24'(merge({8'd0, channel_levels}, write_data, write_strobe));
      end
    end

    assign {high[channel], low[channel], level[channel]} = channel_levels;
  end

  // Pattern values and masks
  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : patterns
    logic        value_clock;
    logic        mask_clock;
    logic [31:0] value;
    logic [31:0] mask;

    clock_gate value_gate (
      .clock(clock),
      .enable(reset || (register_write && write_target.target == TARGET_PATTERN && write_target.index == 7'(2*pattern))),
      .scan_en(scan_en),
      .gated_clock(value_clock)
    );

    clock_gate mask_gate (
      .clock(clock),
      .enable(reset || (register_write && write_target.target == TARGET_PATTERN && write_target.index == 7'(2*pattern + 1))),
      .scan_en(scan_en),
      .gated_clock(mask_clock)
    );

    always_ff @(posedge value_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= merge(value, write_data, write_strobe);
      end
    end

    always_ff @(posedge mask_clock) begin
      if (reset) begin
        mask <= '0;
      end else begin
        mask <= merge(mask, write_data, write_strobe);
      end
    end

    assign pattern_value[pattern] = value;
    assign pattern_mask[pattern] = mask;
  end

  // Thread start states and limits
  for (genvar thread = 0; thread < THREADS; thread++) begin : threads
    logic        start_clock;
    logic        limit0_clock;
    logic        limit1_clock;
    logic        thread_write;
    logic [7:0]  thread_start;
    logic [31:0] thread_limit0;
    logic [31:0] thread_limit1;

    assign thread_write = register_write && write_target.target == TARGET_THREAD && write_target.index == 7'(thread);

    clock_gate start_gate (
      .clock(clock),
      .enable(reset || (thread_write && write_target.field == 2'd0)),
      .scan_en(scan_en),
      .gated_clock(start_clock)
    );

    clock_gate limit0_gate (
      .clock(clock),
      .enable(reset || (thread_write && write_target.field == 2'd1)),
      .scan_en(scan_en),
      .gated_clock(limit0_clock)
    );

    clock_gate limit1_gate (
      .clock(clock),
      .enable(reset || (thread_write && write_target.field == 2'd2)),
      .scan_en(scan_en),
      .gated_clock(limit1_clock)
    );

    always_ff @(posedge start_clock) begin
      if (reset) begin
        thread_start <= '0;
      end else if (write_strobe[0]) begin
        thread_start <= write_data[7:0];
      end
    end

    always_ff @(posedge limit0_clock) begin
      if (reset) begin
        thread_limit0 <= '0;
      end else begin
        thread_limit0 <= merge(thread_limit0, write_data, write_strobe);
      end
    end

    always_ff @(posedge limit1_clock) begin
      if (reset) begin
        thread_limit1 <= '0;
      end else begin
        thread_limit1 <= merge(thread_limit1, write_data, write_strobe);
      end
    end

    assign start[thread] = thread_start;
    assign limit0[thread] = thread_limit0;
    assign limit1[thread] = thread_limit1;
  end

  // Bring the readout counts over. While the readout side is in reset its
  // counts are jumping to zero, so they read as zero.
  sync_2ff readout_reset_sync (
    .clock(clock),
    .data_in(readout_reset),
    .data_out(readout_reset_seen)
  );

  sync_2ff #(.WIDTH(SERIAL_WIDTH)) replaced_sync (
    .clock(clock),
    .data_in(replaced_gray),
    .data_out(replaced_seen)
  );

  sync_2ff #(.WIDTH(SERIAL_WIDTH)) stale_sync (
    .clock(clock),
    .data_in(stale_gray),
    .data_out(stale_seen)
  );

  assign drop_replaced = readout_reset_seen ? '0 : count_gray_to_binary(replaced_seen);
  assign drop_stale = readout_reset_seen ? '0 : count_gray_to_binary(stale_seen);

  // Read a register
  always_comb begin
    register_data = '0;
    register_error = 1'b0;
    case (read_target.target)
      TARGET_FIXED: begin
        case ({read_address, 2'b00})
          ADDRESS_CTRL: register_data = 32'(arm);
          ADDRESS_STATUS: register_data = 32'({readout_was_reset, disarming, running});
          ADDRESS_PRETRIG: register_data = 32'(pretrigger);
          ADDRESS_INFO: register_data = 32'(THREADS);
          ADDRESS_TRIG_COUNT: register_data = trigger_count;
          ADDRESS_DROP_QUEUE: register_data = 32'(queue_drop_count);
          ADDRESS_DROP_REPLACED: register_data = 32'(drop_replaced);
          ADDRESS_DROP_STALE: register_data = 32'(drop_stale);
          ADDRESS_ARM_CYCLE_LO: register_data = arm_cycle[31:0];
          ADDRESS_ARM_CYCLE_HI: register_data = 32'(arm_cycle[CYCLE_WIDTH-1:32]);
          ADDRESS_STOP_CYCLE_LO: register_data = stop_cycle[31:0];
          ADDRESS_STOP_CYCLE_HI: register_data = 32'(stop_cycle[CYCLE_WIDTH-1:32]);
          default: register_error = 1'b1;
        endcase
      end
      TARGET_CHANNEL: begin
        register_data = {8'd0, high[read_target.index[2:0]], low[read_target.index[2:0]], level[read_target.index[2:0]]};
      end
      TARGET_PATTERN: begin
        register_data = read_target.index[0] ? pattern_mask[read_target.index[2:1]] : pattern_value[read_target.index[2:1]];
      end
      TARGET_THREAD: begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (read_target.index == 7'(thread)) begin
            case (read_target.field)
              2'd0: register_data = 32'(start[thread]);
              2'd1: register_data = limit0[thread];
              default: register_data = limit1[thread];
            endcase
          end
        end
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

endmodule
