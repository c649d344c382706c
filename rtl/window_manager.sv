// Window manager

module window_manager
  import scawtite_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   fifo_valid,
  input  descriptor_t                            fifo_descriptor,
  output logic                                   fifo_read,
  input  logic                                   hold,
  input  logic                                   sample_reset_seen,
  input  logic [BLOCK_WIDTH-1:0]                 position_gray,
  output logic                                   bank_read,
  output logic [HISTORY_ADDRESS_WIDTH-1:0]       bank_address,
  output logic                                   bank_capture,
  input  logic [CHANNELS-1:0][CHANNEL_WIDTH-1:0] bank_data,
  output logic [BEAT_WIDTH-1:0]                  m_axis_tdata,
  output logic                                   m_axis_tvalid,
  output logic                                   m_axis_tlast,
  output logic                                   m_axis_tuser,
  input  logic                                   m_axis_tready,
  output logic [SERIAL_WIDTH-1:0]                replaced_gray,
  output logic [SERIAL_WIDTH-1:0]                stale_gray
);

  localparam int HALF_CHANNELS = CHANNELS / 2;
  localparam int STALE_DISTANCE = STALE_LIMIT + WINDOW_WORDS - 1;
  localparam int GUARD_DISTANCE = HISTORY_DEPTH - OVERWRITE_GUARD;

  logic [BLOCK_WIDTH-1:0]  position_gray_seen;
  logic [BLOCK_WIDTH-1:0]  position;
  logic [CYCLE_WIDTH-1:0]  position_word;
  logic                    waiting_valid;
  descriptor_t             waiting;
  logic [CYCLE_WIDTH-1:0]  waiting_first;
  logic [CYCLE_WIDTH-1:0]  waiting_distance;
  logic                    start_check;
  logic                    stale;
  logic                    start;
  logic                    discard_stale;
  logic                    discard_reset;
  logic                    replace;
  logic                    reading;
  descriptor_t             current;
  logic [CYCLE_WIDTH-1:0]  current_first;
  logic [CYCLE_WIDTH-1:0]  current_distance;
  logic [6:0]              word_index;
  logic                    poisoned;
  logic                    word_flag;
  logic [SERIAL_WIDTH-1:0] replaced_count;
  logic [SERIAL_WIDTH-1:0] stale_count;
  logic [SERIAL_WIDTH-1:0] replaced_next;
  logic [SERIAL_WIDTH-1:0] stale_next;
  logic                    issue;
  logic                    read_valid;
  logic                    read_first;
  logic                    read_last;
  logic                    read_flag;
  logic                    data_valid;
  logic                    data_first;
  logic                    data_last;
  logic                    data_flag;
  logic                    capture_valid;
  logic                    capture_half;
  logic                    capture_first;
  logic                    capture_last;
  logic                    capture_flag;
  logic                    tag_done;
  logic                    capture_load;
  logic                    capture_leaving;
  logic                    source_valid;
  logic                    source_is_tag;
  logic [BEAT_WIDTH-1:0]   source_data;
  logic                    source_last;
  logic                    source_user;
  logic                    source_transfer;
  logic [BEAT_WIDTH-1:0]   tag_beat;
  logic                    skid_valid;
  logic [BEAT_WIDTH-1:0]   skid_data;
  logic                    skid_last;
  logic                    skid_user;
  logic                    skid_tag;
  logic                    output_clock;

  // Bring the write position over in 8-cycle blocks
  sync_2ff #(.WIDTH(BLOCK_WIDTH)) position_sync (
    .clock(clock),
    .data_in(position_gray),
    .data_out(position_gray_seen)
  );

  always_ff @(posedge clock) begin
    position <= block_gray_to_binary(position_gray_seen);
  end

  assign position_word = {position, {BLOCK_SHIFT{1'b0}}};

  // Check the waiting window's age before starting it. Distances count from
  // the first word of a window to the write position.
  assign waiting_first = waiting.timestamp[STAMP_WIDTH-1:2] - CYCLE_WIDTH'(waiting.pretrigger);
  assign waiting_distance = position_word - waiting_first;
  assign stale = $signed(waiting_distance) > $signed(CYCLE_WIDTH'(STALE_DISTANCE));
  assign start_check = waiting_valid && !reading && !hold;
  assign start = start_check && !stale;
  assign discard_stale = start_check && stale;
  assign discard_reset = sample_reset_seen && waiting_valid;

  // Take every descriptor that leaves the FIFO. A newer one replaces the
  // waiting one.
  assign fifo_read = fifo_valid;
  assign replace = fifo_read && waiting_valid && !start_check;

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else if (fifo_read) begin
      waiting_valid <= 1'b1;
    end else if (start_check || discard_reset) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_read) begin
      waiting <= fifo_descriptor;
    end
  end

  // Count replaced and stale windows, with a Gray copy for the register file
  assign replaced_next = replaced_count + 1'b1;
  assign stale_next = stale_count + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      replaced_count <= '0;
      replaced_gray <= '0;
      stale_count <= '0;
      stale_gray <= '0;
    end else begin
      if (replace) begin
        replaced_count <= replaced_next;
        replaced_gray <= replaced_next ^ (replaced_next >> 1);
      end
      if (discard_stale || discard_reset) begin
        stale_count <= stale_next;
        stale_gray <= stale_next ^ (stale_next >> 1);
      end
    end
  end

  // Step through the words of the current window. Word j is read safely
  // while first + j + 512 is more than the guard ahead of the write position.
  // A window cut by a sample reset has every later word flagged, because the
  // write position restarts.
  assign word_flag = $signed(current_distance) >= $signed(CYCLE_WIDTH'(word_index) + CYCLE_WIDTH'(GUARD_DISTANCE)) || hold || poisoned;

  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= 1'b0;
      poisoned <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      poisoned <= 1'b0;
    end else begin
      if (issue && word_index == 7'(WINDOW_WORDS - 1)) begin
        reading <= 1'b0;
      end
      if (sample_reset_seen && reading) begin
        poisoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      current <= waiting;
      current_first <= waiting_first;
      word_index <= '0;
    end else if (issue) begin
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      current_distance <= waiting_distance;
    end else begin
      current_distance <= position_word - current_first;
    end
  end

  // Read a word once the one before it is on its way to the capture
  // registers. The memory output holds a read word until the next read.
  assign capture_leaving = capture_valid && capture_half && source_transfer;
  assign capture_load = data_valid && (!capture_valid || capture_leaving);
  assign issue = reading && !read_valid && (!data_valid || capture_load);

  assign bank_read = issue;
  assign bank_address = current_first[HISTORY_ADDRESS_WIDTH-1:0] + HISTORY_ADDRESS_WIDTH'(word_index);
  assign bank_capture = capture_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
      tag_done <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid || (data_valid && !capture_load);
      capture_valid <= capture_load || (capture_valid && !capture_leaving);
      if (capture_load) begin
        capture_half <= 1'b0;
        tag_done <= 1'b0;
      end else if (source_transfer && source_is_tag) begin
        tag_done <= 1'b1;
      end else if (source_transfer) begin
        capture_half <= 1'b1;
      end
    end
  end

  // Carry the word flags along with the data
  always_ff @(posedge clock) begin
    if (issue) begin
      read_first <= word_index == '0;
      read_last <= word_index == 7'(WINDOW_WORDS - 1);
      read_flag <= word_flag;
    end
    if (read_valid) begin
      data_first <= read_first;
      data_last <= read_last;
      data_flag <= read_flag || sample_reset_seen;
    end else if (sample_reset_seen) begin
      data_flag <= 1'b1;
    end
    if (capture_load) begin
      capture_first <= data_first;
      capture_last <= data_last;
      capture_flag <= data_flag || sample_reset_seen;
    end else if (sample_reset_seen) begin
      capture_flag <= 1'b1;
    end
  end

  // Form the beats: the tag, then channels 0 to 3 and 4 to 7 of each word
  assign tag_beat = {48'd0, current.serial, 4'd0, current.gap, current.pretrigger, current.thread, current.timestamp};
  assign source_valid = capture_valid;
  assign source_is_tag = capture_first && !tag_done;
  assign source_last = !source_is_tag && capture_half && capture_last;
  assign source_user = !source_is_tag && capture_flag;
  assign source_transfer = source_valid && !skid_valid;

  always_comb begin
    if (source_is_tag) begin
      source_data = tag_beat;
    end else if (capture_half) begin
      source_data = bank_data[CHANNELS-1:HALF_CHANNELS];
    end else begin
      source_data = bank_data[HALF_CHANNELS-1:0];
    end
  end

  // Drive the stream through an output register and a skid register, so
  // that m_axis_tready only selects between two prepared next states
  clock_gate output_gate (
    .clock(clock),
    .enable(reset || source_valid || skid_valid || m_axis_tvalid),
    .scan_en(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      skid_valid <= 1'b0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= skid_valid || source_valid;
      m_axis_tdata <= skid_valid ? skid_data : source_data;
      m_axis_tlast <= skid_valid ? skid_last : source_last;
      m_axis_tuser <= skid_valid ? skid_user : source_user;
      skid_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tvalid || source_valid;
      m_axis_tdata <= m_axis_tvalid ? m_axis_tdata : source_data;
      m_axis_tlast <= m_axis_tvalid ? m_axis_tlast : source_last;
      m_axis_tuser <= m_axis_tvalid ? m_axis_tuser : source_user;
      skid_valid <= m_axis_tvalid && (skid_valid || source_valid);
    end
  end

  // A data beat waiting in the skid register after a sample reset is flagged
  // like the beats behind it, because it has not reached the pins yet
  always_ff @(posedge output_clock) begin
    if (m_axis_tvalid && !skid_valid) begin
      skid_data <= source_data;
      skid_last <= source_last;
      skid_user <= source_user;
      skid_tag <= source_is_tag;
    end else if (sample_reset_seen && !skid_tag) begin
      skid_user <= 1'b1;
    end
  end

  // Check that the skid register only fills behind a waiting beat
  skid_only_behind_output : assert property (@(posedge clock) disable iff (reset !== 1'b0) !(skid_valid && !m_axis_tvalid));

endmodule
