// Thread bank

module thread_bank #(
  parameter int THREADS = 12
) (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [3:0]  issue_thread,
  output logic [7:0]  issue_state,
  input  logic [3:0]  count_thread,
  output logic [31:0] counter0,
  output logic [31:0] counter1,
  output logic [31:0] timer,
  input  logic        write,
  input  logic [3:0]  write_thread,
  input  logic        write_transition,
  input  logic [7:0]  write_state,
  input  logic [31:0] write_counter0,
  input  logic [31:0] write_counter1,
  input  logic [31:0] write_timer
);

  logic [THREADS-1:0][7:0]  state;
  logic [THREADS-1:0][31:0] counter0_bank;
  logic [THREADS-1:0][31:0] counter1_bank;
  logic [THREADS-1:0][31:0] timer_bank;
  logic [7:0]               stored_state;

  // Hold each thread behind its own clock gate. The bank needs no reset,
  // because every thread is loaded by its load step before it evaluates.
  for (genvar thread = 0; thread < THREADS; thread++) begin : threads
    logic        thread_clock;
    logic [7:0]  thread_state;
    logic [31:0] thread_counter0;
    logic [31:0] thread_counter1;
    logic [31:0] thread_timer;

    clock_gate gate (
      .clock(clock),
      .enable(write && write_thread == 4'(thread)),
      .scan_en(scan_en),
      .gated_clock(thread_clock)
    );

    always_ff @(posedge thread_clock) begin
      if (write_transition) begin
        thread_state <= write_state;
      end
      thread_counter0 <= write_counter0;
      thread_counter1 <= write_counter1;
      thread_timer <= write_timer;
    end

    assign state[thread] = thread_state;
    assign counter0_bank[thread] = thread_counter0;
    assign counter1_bank[thread] = thread_counter1;
    assign timer_bank[thread] = thread_timer;
  end

  // Read the state index one cycle before issue, and the counters and timer
  // for the count stage
  always_comb begin
    stored_state = '0;
    counter0 = '0;
    counter1 = '0;
    timer = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (issue_thread == 4'(thread)) begin
        stored_state = state[thread];
      end
      if (count_thread == 4'(thread)) begin
        counter0 = counter0_bank[thread];
        counter1 = counter1_bank[thread];
        timer = timer_bank[thread];
      end
    end
  end

  // With six threads the thread that issues next writes back in the same
  // cycle, so its new state is taken straight from the write port
  if (THREADS == 6) begin : same_cycle_writeback
    assign issue_state = write && write_transition ? write_state : stored_state;
  end else begin : earlier_writeback
    assign issue_state = stored_state;
  end

  // Check that writeback and the next issue meet only with six threads
  writeback_before_read : assert property (@(posedge clock) !(write === 1'b1 && THREADS > 6 && write_thread == issue_thread));

endmodule
