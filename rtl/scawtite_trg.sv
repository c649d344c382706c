// Scawtite-TRG trigger processor

module scawtite_trg
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                    clk_sample,
  input  logic                    clk_lite,
  input  logic                    clk_readout,
  input  logic                    rst_sample_n,
  input  logic                    rst_lite_n,
  input  logic                    rst_readout_n,
  input  logic [WORD_WIDTH-1:0]   smp_data,
  input  logic                    smp_valid,
  output logic                    trig_pulse,
  output logic [3:0]              trig_thread,
  output logic [STAMP_WIDTH-1:0]  trig_timestamp,
  output logic [BEAT_WIDTH-1:0]   m_axis_tdata,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tuser,
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [11:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // Words 2k and 2k+1 of the event line share one copy of the selects
  localparam int COPIES = (THREADS + 1) / 2;

  // Resets
  logic sample_reset;
  logic lite_reset;
  logic readout_reset;
  logic readout_reset_seen;
  logic sample_reset_seen;

  // Sample input
  logic [WORD_WIDTH-1:0]            word_data;
  logic                             word_valid;
  logic [CYCLE_WIDTH-1:0]           cycle;
  logic [HISTORY_ADDRESS_WIDTH-1:0] history_address;
  logic [BLOCK_WIDTH-1:0]           position_gray;

  // Events
  logic                       event_clock;
  event_entry_t               entry;
  event_entry_t [THREADS-1:0] line;

  // Threads
  logic                           pipeline_clock;
  logic [3:0]                     next_thread;
  logic                           next_evaluates;
  logic                           rotation_load_start;
  logic                           rotation_stop;
  logic [3:0]                     count_thread;
  logic                           writeback_valid;
  logic                           writeback_load;
  logic [3:0]                     writeback_thread;
  logic                           running;
  logic [7:0]                     issue_state;
  state_word_t                    state_word;
  condition_fields_t [COPIES-1:0] conditions;
  logic [4*THREADS-1:0]           condition_a;
  logic [4*THREADS-1:0]           condition_b;
  logic                           window_valid;
  logic [1:0]                     combine;
  logic [5:0]                     match_count;
  logic [5:0]                     stamp_index;
  logic                           any_match;
  logic                           quiet_window;
  logic [31:0]                    counter0;
  logic [31:0]                    counter1;
  logic [31:0]                    timer;
  logic                           write_transition;
  logic [7:0]                     write_state;
  logic [31:0]                    write_counter0;
  logic [31:0]                    write_counter1;
  logic [31:0]                    write_timer;

  // Windows
  logic                            queue_drop;
  logic                            fifo_write;
  logic                            fifo_write_ready;
  descriptor_t                     fifo_write_descriptor;
  logic                            fifo_read;
  logic                            fifo_read_valid;
  descriptor_t                     fifo_read_descriptor;
  logic                            read_hold;
  logic                            bank_read;
  logic [HISTORY_ADDRESS_WIDTH-1:0] bank_address;
  logic                            bank_capture;
  logic [CHANNELS-1:0][CHANNEL_WIDTH-1:0] bank_data;
  logic [SERIAL_WIDTH-1:0]         replaced_gray;
  logic [SERIAL_WIDTH-1:0]         stale_gray;

  // Status and registers
  logic [31:0]                           trigger_count;
  logic [15:0]                           queue_drop_count;
  logic [CYCLE_WIDTH-1:0]                arm_cycle;
  logic [CYCLE_WIDTH-1:0]                stop_cycle;
  logic                                  arm;
  logic                                  disarming;
  logic [PRETRIGGER_WIDTH-1:0]           pretrigger;
  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] level;
  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] low;
  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0] high;
  logic [PATTERNS-1:0][31:0]             pattern_value;
  logic [PATTERNS-1:0][31:0]             pattern_mask;
  logic [THREADS-1:0][7:0]               start;
  logic [THREADS-1:0][31:0]              limit0;
  logic [THREADS-1:0][31:0]              limit1;
  logic                                  table_go;
  logic                                  table_write;
  logic [7:0]                            table_index;
  logic                                  table_high;
  logic [31:0]                           table_data;
  logic [3:0]                            table_strobe;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  reset_sync sample_reset_sync (
    .clock(clk_sample),
    .reset_pin_n(rst_sample_n),
    .scan_mode(scan_mode),
    .reset(sample_reset)
  );

  reset_sync lite_reset_sync (
    .clock(clk_lite),
    .reset_pin_n(rst_lite_n),
    .scan_mode(scan_mode),
    .reset(lite_reset)
  );

  reset_sync readout_reset_sync (
    .clock(clk_readout),
    .reset_pin_n(rst_readout_n),
    .scan_mode(scan_mode),
    .reset(readout_reset)
  );

  sync_2ff readout_reset_state_sync (
    .clock(clk_sample),
    .data_in(readout_reset),
    .data_out(readout_reset_seen)
  );

  sync_2ff sample_reset_state_sync (
    .clock(clk_readout),
    .data_in(sample_reset),
    .data_out(sample_reset_seen)
  );

  // Sample input
  sample_input sample_input (
    .clock(clk_sample),
    .reset(sample_reset),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .word_data(word_data),
    .word_valid(word_valid),
    .cycle(cycle),
    .history_address(history_address),
    .position_gray(position_gray)
  );

  // Events, stopped while the trigger is disarmed and idle
  clock_gate event_gate (
    .clock(clk_sample),
    .enable(sample_reset || arm || running),
    .scan_en(scan_en),
    .gated_clock(event_clock)
  );

  event_gen event_gen (
    .clock(event_clock),
    .reset(sample_reset),
    .word_data(word_data),
    .word_valid(word_valid),
    .level(level),
    .low(low),
    .high(high),
    .pattern_value(pattern_value),
    .pattern_mask(pattern_mask),
    .entry(entry)
  );

  event_line #(.THREADS(THREADS)) event_line (
    .clock(event_clock),
    .reset(sample_reset),
    .entry(entry),
    .line(line)
  );

  // Thread pipeline
  thread_issue #(.THREADS(THREADS)) thread_issue (
    .clock(clk_sample),
    .reset(sample_reset),
    .arm(arm),
    .disarming(disarming),
    .lite_reset(lite_reset),
    .next_thread(next_thread),
    .next_evaluates(next_evaluates),
    .rotation_load_start(rotation_load_start),
    .rotation_stop(rotation_stop),
    .count_thread(count_thread),
    .writeback_valid(writeback_valid),
    .writeback_load(writeback_load),
    .writeback_thread(writeback_thread),
    .running(running)
  );

  clock_gate pipeline_gate (
    .clock(clk_sample),
    .enable(running),
    .scan_en(scan_en),
    .gated_clock(pipeline_clock)
  );

  thread_bank #(.THREADS(THREADS)) thread_bank (
    .clock(clk_sample),
    .scan_en(scan_en),
    .issue_thread(next_thread),
    .issue_state(issue_state),
    .count_thread(count_thread),
    .counter0(counter0),
    .counter1(counter1),
    .timer(timer),
    .write(writeback_valid),
    .write_thread(writeback_thread),
    .write_transition(write_transition),
    .write_state(write_state),
    .write_counter0(write_counter0),
    .write_counter1(write_counter1),
    .write_timer(write_timer)
  );

  state_table #(.COPIES(COPIES)) state_table (
    .clock(clk_sample),
    .reset(sample_reset),
    .scan_en(scan_en),
    .read_next(next_evaluates),
    .read_index(issue_state),
    .table_go(table_go),
    .table_write(table_write),
    .table_index(table_index),
    .table_high(table_high),
    .table_data(table_data),
    .table_strobe(table_strobe),
    .word(state_word),
    .conditions(conditions)
  );

  cond_select #(.THREADS(THREADS), .COPIES(COPIES)) cond_select (
    .clock(pipeline_clock),
    .line(line),
    .conditions(conditions),
    .condition_a(condition_a),
    .condition_b(condition_b),
    .window_valid(window_valid)
  );

  match_reduce #(.THREADS(THREADS)) match_reduce (
    .clock(pipeline_clock),
    .condition_a(condition_a),
    .condition_b(condition_b),
    .window_valid(window_valid),
    .combine(combine),
    .match_count(match_count),
    .stamp_index(stamp_index),
    .any_match(any_match),
    .quiet_window(quiet_window)
  );

  thread_step #(.THREADS(THREADS)) thread_step (
    .clock(clk_sample),
    .pipeline_clock(pipeline_clock),
    .reset(sample_reset),
    .word(state_word),
    .combine(combine),
    .match_count(match_count),
    .stamp_index(stamp_index),
    .any_match(any_match),
    .quiet_window(quiet_window),
    .count_thread(count_thread),
    .counter0(counter0),
    .counter1(counter1),
    .timer(timer),
    .limit0(limit0),
    .limit1(limit1),
    .start(start),
    .cycle(cycle),
    .writeback_valid(writeback_valid),
    .writeback_load(writeback_load),
    .writeback_thread(writeback_thread),
    .write_transition(write_transition),
    .write_state(write_state),
    .write_counter0(write_counter0),
    .write_counter1(write_counter1),
    .write_timer(write_timer),
    .trig_pulse(trig_pulse),
    .trig_thread(trig_thread),
    .trig_timestamp(trig_timestamp)
  );

  status status (
    .clock(clk_sample),
    .reset(sample_reset),
    .cycle(cycle),
    .trigger(trig_pulse),
    .queue_drop(queue_drop),
    .rotation_load_start(rotation_load_start),
    .rotation_stop(rotation_stop),
    .trigger_count(trigger_count),
    .queue_drop_count(queue_drop_count),
    .arm_cycle(arm_cycle),
    .stop_cycle(stop_cycle)
  );

  // Windows
  window_queue #(.THREADS(THREADS)) window_queue (
    .clock(clk_sample),
    .reset(sample_reset),
    .trigger(trig_pulse),
    .timestamp(trig_timestamp),
    .thread(trig_thread),
    .serial(trigger_count[SERIAL_WIDTH-1:0]),
    .pretrigger(pretrigger),
    .word_valid(word_valid),
    .cycle_low(cycle[7:0]),
    .queue_drop(queue_drop),
    .fifo_ready(fifo_write_ready),
    .fifo_write(fifo_write),
    .fifo_descriptor(fifo_write_descriptor)
  );

  window_fifo window_fifo (
    .sample_clock(clk_sample),
    .sample_reset(sample_reset),
    .readout_reset_seen(readout_reset_seen),
    .write(fifo_write),
    .write_descriptor(fifo_write_descriptor),
    .write_ready(fifo_write_ready),
    .readout_clock(clk_readout),
    .readout_reset(readout_reset),
    .sample_reset_seen(sample_reset_seen),
    .read(fifo_read),
    .read_valid(fifo_read_valid),
    .read_descriptor(fifo_read_descriptor),
    .read_hold(read_hold)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : history
    history_bank bank (
      .sample_clock(clk_sample),
      .sample_reset(sample_reset),
      .write_address_next(history_address),
      .write_data_next(word_data[CHANNEL_WIDTH*channel +: CHANNEL_WIDTH]),
      .readout_clock(clk_readout),
      .readout_reset(readout_reset),
      .scan_en(scan_en),
      .read_next(bank_read),
      .read_address_next(bank_address),
      .capture(bank_capture),
      .read_data(bank_data[channel])
    );
  end

  window_manager window_manager (
    .clock(clk_readout),
    .reset(readout_reset),
    .scan_en(scan_en),
    .fifo_valid(fifo_read_valid),
    .fifo_descriptor(fifo_read_descriptor),
    .fifo_read(fifo_read),
    .hold(read_hold),
    .sample_reset_seen(sample_reset_seen),
    .position_gray(position_gray),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_capture(bank_capture),
    .bank_data(bank_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .replaced_gray(replaced_gray),
    .stale_gray(stale_gray)
  );

  // Register file
  axil_regs #(.THREADS(THREADS)) axil_regs (
    .clock(clk_lite),
    .reset(lite_reset),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .sample_reset(sample_reset),
    .running(running),
    .trigger_count(trigger_count),
    .queue_drop_count(queue_drop_count),
    .arm_cycle(arm_cycle),
    .stop_cycle(stop_cycle),
    .table_word(state_word),
    .readout_reset(readout_reset),
    .replaced_gray(replaced_gray),
    .stale_gray(stale_gray),
    .arm(arm),
    .disarming(disarming),
    .pretrigger(pretrigger),
    .level(level),
    .low(low),
    .high(high),
    .pattern_value(pattern_value),
    .pattern_mask(pattern_mask),
    .start(start),
    .limit0(limit0),
    .limit1(limit1),
    .table_go(table_go),
    .table_write(table_write),
    .table_index(table_index),
    .table_high(table_high),
    .table_data(table_data),
    .table_strobe(table_strobe)
  );

endmodule
