// Unit simulation of the respin's trigger outputs
// The trigger thread and timestamp load behind clock gates of four registers
// each. The interface specification has them valid with trig_pulse and held
// until the next pulse. Through the ports a timestamp bit above 27 first
// changes after 2^26 sample words, which no run of the block's bench reaches,
// so this bench drives the thread step's cycle count directly. It starts just
// below every power of two of the count, so that every bit of the timestamp
// changes in a run, and fires in a random third of the cycles. A model of the
// step's last two stages gives the expected pulse and timestamp; every cycle
// the outputs are compared with it, pulse or not.

`timescale 1ns/1ps

module trigger_stamp_tb;
  import scawtite_pkg::*;

  localparam int THREADS = 12;
  localparam int SEGMENT_CYCLES = 96;

  logic                         clock = 1'b0;
  logic                         reset;
  state_word_t                  word;
  logic [1:0]                   combine;
  logic [5:0]                   stamp_index;
  logic                         any_match;
  logic [CYCLE_WIDTH-1:0]       cycle;
  logic                         writeback_valid;
  logic                         writeback_load;
  logic [3:0]                   writeback_thread;
  logic                         write_transition;
  logic [7:0]                   write_state;
  logic [31:0]                  write_counter0;
  logic [31:0]                  write_counter1;
  logic [31:0]                  write_timer;
  logic                         trig_pulse;
  logic [3:0]                   trig_thread;
  logic [STAMP_WIDTH-1:0]       trig_timestamp;

  thread_step #(.THREADS(THREADS)) dut (
    .clock(clock),
    .pipeline_clock(clock),
    .scan_en(1'b0),
    .reset(reset),
    .word(word),
    .combine(combine),
    .match_count(6'd0),
    .stamp_index(stamp_index),
    .any_match(any_match),
    .quiet_window(1'b0),
    .count_thread(4'd0),
    .counter0(32'd0),
    .counter1(32'd0),
    .timer(32'd0),
    .limit0('0),
    .limit1('0),
    .start('0),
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

  always #3.333 clock = ~clock;

  // Model of the count and decide stages for a step that fires on any match
  logic [STAMP_WIDTH-1:0] decide_stamp_model;
  logic                   decide_go_model;
  logic                   fire_model;
  logic                   pulse_model;
  logic [3:0]             thread_model;
  logic [STAMP_WIDTH-1:0] stamp_model;
  int                     errors = 0;
  int                     pulses = 0;
  int                     checked = 0;
  logic [STAMP_WIDTH-1:0] changed = '0;

  assign fire_model = writeback_valid && !writeback_load && decide_go_model;

  always @(posedge clock) begin
    if (reset) begin
      pulse_model <= 1'b0;
      thread_model <= '0;
      stamp_model <= '0;
    end else begin
      pulse_model <= fire_model;
      if (fire_model) begin
        thread_model <= writeback_thread;
        if (decide_stamp_model != stamp_model) begin
          changed <= changed | (decide_stamp_model ^ stamp_model);
        end
        stamp_model <= decide_stamp_model;
      end
    end
    decide_go_model <= any_match;
    decide_stamp_model <= {cycle - CYCLE_WIDTH'(THREADS + 4) + CYCLE_WIDTH'(stamp_index[5:2]), stamp_index[1:0]};
  end

  // Compare the outputs with the model after every edge
  always @(negedge clock) begin
    if (!reset && checked >= 0) begin
      checked++;
      if (trig_pulse !== pulse_model) begin
        errors++;
        if (errors <= 10) $display("ERROR pulse: cycle %0d, trig_pulse %b, expected %b", cycle, trig_pulse, pulse_model);
      end
      if (trig_thread !== thread_model) begin
        errors++;
        if (errors <= 10) $display("ERROR thread: cycle %0d, trig_thread %0d, expected %0d", cycle, trig_thread, thread_model);
      end
      if (trig_timestamp !== stamp_model) begin
        errors++;
        if (errors <= 10)
          $display("ERROR timestamp: cycle %0d, trig_timestamp 0x%012h, expected 0x%012h (pulse %b, differing bits 0x%012h)",
                   cycle, trig_timestamp, stamp_model, pulse_model, trig_timestamp ^ stamp_model);
      end
      if (trig_pulse) pulses++;
    end
  end

  initial begin
    word = '0;
    word.fire = 1'b1;
    word.go = GO_ANY_MATCH;
    reset = 1'b1;
    any_match = 1'b0;
    stamp_index = '0;
    cycle = CYCLE_WIDTH'(64 - SEGMENT_CYCLES / 2);
    writeback_valid = 1'b0;
    writeback_load = 1'b0;
    writeback_thread = '0;
    repeat (4) @(posedge clock);
    #1 reset = 1'b0;
    // One segment below each power of two of the cycle count
    for (int bit_index = 6; bit_index <= CYCLE_WIDTH; bit_index++) begin
      cycle = (bit_index == CYCLE_WIDTH) ? '1 - CYCLE_WIDTH'(SEGMENT_CYCLES / 2)
                                         : (CYCLE_WIDTH'(1) << bit_index) - CYCLE_WIDTH'(SEGMENT_CYCLES / 2);
      for (int step = 0; step < SEGMENT_CYCLES; step++) begin
        any_match = ($urandom_range(2) == 0);
        stamp_index = 6'($urandom_range(63));
        writeback_valid = ($urandom_range(7) != 0);
        writeback_load = ($urandom_range(15) == 0);
        writeback_thread = 4'($urandom_range(THREADS - 1));
        @(posedge clock);
        #1 cycle = cycle + 1'b1;
      end
    end
    repeat (4) @(posedge clock);
    $display("UNIT %0d cycles compared, %0d pulses, timestamp bits that changed between pulses: 0x%012h",
             checked, pulses, changed);
    if (changed != '1) begin
      $display("ERROR coverage: not every timestamp bit changed between two pulses (0x%012h)", changed);
      errors++;
    end
    if (errors == 0 && pulses > 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
