// Window queue

module window_queue
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        trigger,
  input  logic [STAMP_WIDTH-1:0]      timestamp,
  input  logic [3:0]                  thread,
  input  logic [SERIAL_WIDTH-1:0]     serial,
  input  logic [PRETRIGGER_WIDTH-1:0] pretrigger,
  input  logic                        word_valid,
  input  logic [7:0]                  cycle_low,
  output logic                        queue_drop,
  input  logic                        fifo_ready,
  output logic                        fifo_write,
  output descriptor_t                 fifo_descriptor
);

  // Validity is judged this many words behind the input register, which is
  // far enough for the last word of every new window to lie ahead
  localparam int DELAY = THREADS + 6;
  localparam int INDEX_WIDTH = $clog2(THREADS);

  logic [DELAY-1:0]                 validity;
  logic [7:0]                       age;
  logic [7:0]                       age_next;
  logic [7:0]                       judged_word;
  descriptor_t [THREADS-1:0]        entry;
  logic [THREADS-1:0][7:0]          last_word;
  logic [THREADS-1:0]               judged;
  logic [THREADS-1:0]               gap;
  logic [INDEX_WIDTH-1:0]           head;
  logic [INDEX_WIDTH-1:0]           tail;
  logic [3:0]                       used;
  logic                             accept;
  logic                             head_judged;

  // Track the age of the last invalid word. Every word before word 0 counts
  // as invalid.
  assign age_next = !validity[DELAY-1] ? '0 : age[7] ? age : age + 1'b1;
  assign judged_word = cycle_low - 8'(DELAY + 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      validity <= '0;
      age <= '0;
    end else begin
      validity <= {validity[DELAY-2:0], word_valid};
      age <= age_next;
    end
  end

  // Take a new descriptor unless the queue is full
  assign accept = trigger && used != 4'(THREADS);
  assign queue_drop = trigger && used == 4'(THREADS);

  always_ff @(posedge clock) begin
    for (int index = 0; index < THREADS; index++) begin
      if (accept && tail == INDEX_WIDTH'(index)) begin
        entry[index].serial <= serial;
        entry[index].pretrigger <= pretrigger;
        entry[index].thread <= thread;
        entry[index].timestamp <= timestamp;
        last_word[index] <= timestamp[9:2] - 8'(pretrigger) + 8'(WINDOW_WORDS - 1);
      end
    end
  end

  // Judge each window when its last word has been written. A window holds
  // an invalid word when the last one is at most 127 words older.
  always_ff @(posedge clock) begin
    if (reset) begin
      judged <= '0;
      gap <= '0;
    end else begin
      for (int index = 0; index < THREADS; index++) begin
        if (accept && tail == INDEX_WIDTH'(index)) begin
          judged[index] <= 1'b0;
        end else if (!judged[index] && last_word[index] == judged_word) begin
          judged[index] <= 1'b1;
          gap[index] <= !age_next[7];
        end
      end
    end
  end

  // Pass judged descriptors on in order
  always_comb begin
    fifo_descriptor = '0;
    head_judged = 1'b0;
    for (int index = 0; index < THREADS; index++) begin
      if (head == INDEX_WIDTH'(index)) begin
        fifo_descriptor = entry[index];
        fifo_descriptor.gap = gap[index];
        head_judged = judged[index];
      end
    end
  end

  assign fifo_write = used != '0 && head_judged && fifo_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (accept) begin
        tail <= tail == INDEX_WIDTH'(THREADS - 1) ? '0 : tail + 1'b1;
      end
      if (fifo_write) begin
        head <= head == INDEX_WIDTH'(THREADS - 1) ? '0 : head + 1'b1;
      end
      used <= used + 4'(accept) - 4'(fifo_write);
    end
  end

  // Check the occupancy
  occupancy_in_range : assert property (@(posedge clock) disable iff (reset !== 1'b0) used <= 4'(THREADS));

endmodule
