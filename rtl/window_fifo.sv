// Window descriptor FIFO

module window_fifo
  import scawtite_pkg::*;
(
  input  logic        sample_clock,
  input  logic        sample_reset,
  input  logic        readout_reset_seen,
  input  logic        write,
  input  descriptor_t write_descriptor,
  output logic        write_ready,
  input  logic        readout_clock,
  input  logic        readout_reset,
  input  logic        sample_reset_seen,
  input  logic        read,
  output logic        read_valid,
  output descriptor_t read_descriptor,
  output logic        read_hold
);

  // Each side stops using the other side's pointer while either domain is
  // in reset, as far as it can see, and for some cycles after. The write
  // side waits longer, so that after a sample reset the read side has
  // stopped discarding before the first new entry is written.
  localparam logic [3:0] WRITE_SETTLE_CYCLES = 4'd15;
  localparam logic [2:0] READ_SETTLE_CYCLES = 3'd7;

  descriptor_t [3:0] storage;
  logic [2:0]        write_pointer;
  logic [2:0]        write_binary;
  logic [2:0]        write_next;
  logic [2:0]        read_pointer_seen;
  logic [2:0]        read_binary_seen;
  logic [3:0]        write_settle;
  logic              write_hold;
  logic [2:0]        read_pointer;
  logic [2:0]        read_binary;
  logic [2:0]        read_next;
  logic [2:0]        write_pointer_seen;
  logic [2:0]        read_settle;

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side
  sync_2ff #(.WIDTH(3)) read_pointer_sync (
    .clock(sample_clock),
    .data_in(read_pointer),
    .data_out(read_pointer_seen)
  );

  always_ff @(posedge sample_clock) begin
    if (sample_reset || readout_reset_seen) begin
      write_settle <= WRITE_SETTLE_CYCLES;
    end else if (write_settle != '0) begin
      write_settle <= write_settle - 1'b1;
    end
  end

  assign write_hold = sample_reset || readout_reset_seen || write_settle != '0;
  assign write_binary = to_binary(write_pointer);
  assign read_binary_seen = to_binary(read_pointer_seen);
  assign write_next = to_gray(write_binary + 1'b1);
  assign write_ready = !write_hold && (write_binary ^ read_binary_seen) != 3'b100;

  // The write pointer is cleared only while both domains are in reset, so
  // it never jumps while the read side looks at it
  always_ff @(posedge sample_clock) begin
    if (sample_reset && readout_reset_seen) begin
      write_pointer <= '0;
    end else if (write && write_ready) begin
      write_pointer <= write_next;
    end
  end

  always_ff @(posedge sample_clock) begin
    if (write && write_ready) begin
      storage[write_binary[1:0]] <= write_descriptor;
    end
  end

  // Read side
  sync_2ff #(.WIDTH(3)) write_pointer_sync (
    .clock(readout_clock),
    .data_in(write_pointer),
    .data_out(write_pointer_seen)
  );

  always_ff @(posedge readout_clock) begin
    if (readout_reset || sample_reset_seen) begin
      read_settle <= READ_SETTLE_CYCLES;
    end else if (read_settle != '0) begin
      read_settle <= read_settle - 1'b1;
    end
  end

  assign read_hold = readout_reset || sample_reset_seen || read_settle != '0;
  assign read_binary = to_binary(read_pointer);
  assign read_next = to_gray(read_binary + 1'b1);
  assign read_valid = !read_hold && read_pointer != write_pointer_seen;
  assign read_descriptor = storage[read_binary[1:0]];

  // Discard everything in flight while held by following the write pointer,
  // which comes to rest before the hold ends
  always_ff @(posedge readout_clock) begin
    if (read_hold) begin
      read_pointer <= write_pointer_seen;
    end else if (read && read_valid) begin
      read_pointer <= read_next;
    end
  end

  // Check that the FIFO never holds more than four entries
  never_overflows : assert property (@(posedge sample_clock) disable iff (write_hold !== 1'b0) 3'(write_binary - read_binary_seen) <= 3'd4);

endmodule
