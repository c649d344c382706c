// Thread step

module thread_step
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                         clock,
  input  logic                         pipeline_clock,
  input  logic                         reset,
  input  state_word_t                  word,
  output logic [1:0]                   combine,
  input  logic [5:0]                   match_count,
  input  logic [5:0]                   stamp_index,
  input  logic                         any_match,
  input  logic                         quiet_window,
  input  logic [3:0]                   count_thread,
  input  logic [31:0]                  counter0,
  input  logic [31:0]                  counter1,
  input  logic [31:0]                  timer,
  input  logic [THREADS-1:0][31:0]     limit0,
  input  logic [THREADS-1:0][31:0]     limit1,
  input  logic [THREADS-1:0][7:0]      start,
  input  logic [CYCLE_WIDTH-1:0]       cycle,
  input  logic                         writeback_valid,
  input  logic                         writeback_load,
  input  logic [3:0]                   writeback_thread,
  output logic                         write_transition,
  output logic [7:0]                   write_state,
  output logic [31:0]                  write_counter0,
  output logic [31:0]                  write_counter1,
  output logic [31:0]                  write_timer,
  output logic                         trig_pulse,
  output logic [3:0]                   trig_thread,
  output logic [STAMP_WIDTH-1:0]       trig_timestamp
);

  typedef struct packed {
    logic        clear;
    logic        fire;
    logic [15:0] timeout;
    logic [7:0]  timeout_state;
    logic [7:0]  next;
    logic [2:0]  go;
    logic [1:0]  count;
  } step_fields_t;

  step_fields_t              reduce_fields;
  logic [1:0]                reduce_combine;
  step_fields_t              count_fields;
  logic [31:0]               count_counter0;
  logic [31:0]               count_counter1;
  logic [31:0]               count_timer;
  logic                      count_timer_reached;
  logic [32:0]               count_remaining0;
  logic [32:0]               count_remaining1;
  logic [31:0]               reduce_timer;
  logic [5:0]                added0;
  logic [5:0]                added1;
  logic [31:0]               new_counter0;
  logic [31:0]               new_counter1;
  logic                      go_holds;
  logic [CYCLE_WIDTH-1:0]    stamp_word;
  logic                      decide_clear;
  logic                      decide_fire;
  logic [7:0]                decide_next;
  logic [7:0]                decide_timeout_state;
  logic                      decide_go;
  logic                      decide_timeout;
  logic [31:0]               decide_counter0;
  logic [31:0]               decide_counter1;
  logic [31:0]               decide_timer;
  logic [STAMP_WIDTH-1:0]    decide_stamp;
  logic                      clear_counters;
  logic [31:0]               thread_limit0;
  logic [31:0]               thread_limit1;
  logic [7:0]                thread_start;
  logic                      fire;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [31:0] amount);
    logic [32:0] sum;

    sum = {1'b0, value} + {1'b0, amount};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Reduce stage: keep the fields that later stages use
  always_ff @(posedge pipeline_clock) begin
    reduce_combine <= word.combine;
    reduce_fields.clear <= word.clear;
    reduce_fields.fire <= word.fire;
    reduce_fields.timeout <= word.timeout;
    reduce_fields.timeout_state <= word.timeout_state;
    reduce_fields.next <= word.next;
    reduce_fields.go <= word.go;
    reduce_fields.count <= word.count;
  end

  assign combine = reduce_combine;

  // Reduce stage: read the thread's counters and timer, step the timer and
  // find how far each counter is from its limit, so that the count stage
  // only has to compare the match count with that distance
  assign reduce_timer = saturating_add(timer, 32'(THREADS));

  always_comb begin
    thread_limit0 = '0;
    thread_limit1 = '0;
    thread_start = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (count_thread == 4'(thread)) begin
        thread_limit0 = limit0[thread];
        thread_limit1 = limit1[thread];
      end
      if (writeback_thread == 4'(thread)) begin
        thread_start = start[thread];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    count_fields <= reduce_fields;
    count_counter0 <= counter0;
    count_counter1 <= counter1;
    count_timer <= reduce_timer;
    count_timer_reached <= reduce_timer >= 32'(reduce_fields.timeout);
    count_remaining0 <= {1'b0, thread_limit0} - {1'b0, counter0};
    count_remaining1 <= {1'b0, thread_limit1} - {1'b0, counter1};
  end

  // Count stage: add the matches and decide whether go holds. A saturated
  // counter still reaches every limit, as the plain sum would.
  assign added0 = count_fields.count[0] ? match_count : '0;
  assign added1 = count_fields.count[1] ? match_count : '0;
  assign new_counter0 = saturating_add(count_counter0, 32'(added0));
  assign new_counter1 = saturating_add(count_counter1, 32'(added1));

  always_comb begin
    case (count_fields.go)
      GO_ANY_MATCH: go_holds = any_match;
      GO_COUNTER0: go_holds = $signed({27'd0, added0}) >= $signed(count_remaining0);
      GO_COUNTER1: go_holds = $signed({27'd0, added1}) >= $signed(count_remaining1);
      GO_NO_MATCH: go_holds = quiet_window;
      GO_TIMER: go_holds = count_timer_reached;
      default: go_holds = 1'b0;
    endcase
  end

  // Count stage: the window of a step that issued in cycle c starts at word
  // c - THREADS, and this stage runs in cycle c + 4
  assign stamp_word = cycle - CYCLE_WIDTH'(THREADS + 4) + CYCLE_WIDTH'(stamp_index[5:2]);

  always_ff @(posedge pipeline_clock) begin
    decide_clear <= count_fields.clear;
    decide_fire <= count_fields.fire;
    decide_next <= count_fields.next;
    decide_timeout_state <= count_fields.timeout_state;
    decide_go <= go_holds;
    decide_timeout <= count_fields.timeout != '0 && count_timer_reached;
    decide_counter0 <= new_counter0;
    decide_counter1 <= new_counter1;
    decide_timer <= count_timer;
    decide_stamp <= {stamp_word, stamp_index[1:0]};
  end

  // Decide stage: take at most one transition and write back. A load step
  // takes the start state and clears the counters and timer.
  assign write_transition = writeback_load || decide_go || decide_timeout;
  assign clear_counters = writeback_load || (write_transition && decide_clear);

  always_comb begin
    if (writeback_load) begin
      write_state = thread_start;
    end else if (decide_go) begin
      write_state = decide_next;
    end else begin
      write_state = decide_timeout_state;
    end
  end

  assign write_counter0 = clear_counters ? '0 : decide_counter0;
  assign write_counter1 = clear_counters ? '0 : decide_counter1;
  assign write_timer = write_transition ? '0 : decide_timer;
  assign fire = writeback_valid && !writeback_load && decide_go && decide_fire;

  // Drive the trigger pins
  always_ff @(posedge clock) begin
    if (reset) begin
      trig_pulse <= 1'b0;
      trig_thread <= '0;
      trig_timestamp <= '0;
    end else begin
      trig_pulse <= fire;
      if (fire) begin
        trig_thread <= writeback_thread;
        trig_timestamp <= decide_stamp;
      end
    end
  end

endmodule
