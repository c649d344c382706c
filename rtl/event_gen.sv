// Event generation

module event_gen
  import scawtite_pkg::*;
(
  input  logic                                       clock,
  input  logic                                       reset,
  input  logic [WORD_WIDTH-1:0]                      word_data,
  input  logic                                       word_valid,
  input  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0]      level,
  input  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0]      low,
  input  logic [CHANNELS-1:0][SAMPLE_WIDTH-1:0]      high,
  input  logic [PATTERNS-1:0][CHANNEL_EVENTS-1:0]    pattern_value,
  input  logic [PATTERNS-1:0][CHANNEL_EVENTS-1:0]    pattern_mask,
  output event_entry_t                               entry
);

  logic [POSITIONS-1:0][CHANNELS-1:0]       above;
  logic [POSITIONS-1:0][CHANNEL_EVENTS-1:0] channel_events_next;
  logic [POSITIONS-1:0][CHANNEL_EVENTS-1:0] channel_events;
  logic                                     events_valid;

  // Compare samples with the levels
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [SAMPLE_WIDTH-1:0] sample;

        sample = word_data[CHANNEL_WIDTH*channel + SAMPLE_WIDTH*position +: SAMPLE_WIDTH];
        above[position][channel] = sample >= level[channel];
        channel_events_next[position][4*channel] = above[position][channel];
        channel_events_next[position][4*channel+1] = sample >= low[channel] && sample <= high[channel];
      end
    end

    // Find crossings, position 0 against position 3 of the word before
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic previous_above;

      previous_above = channel_events[POSITIONS-1][4*channel];
      channel_events_next[0][4*channel+2] = events_valid && above[0][channel] && !previous_above;
      channel_events_next[0][4*channel+3] = events_valid && !above[0][channel] && previous_above;
      for (int position = 1; position < POSITIONS; position++) begin
        channel_events_next[position][4*channel+2] = above[position][channel] && !above[position-1][channel];
        channel_events_next[position][4*channel+3] = !above[position][channel] && above[position-1][channel];
      end
    end
  end

  always_ff @(posedge clock) begin
    channel_events <= channel_events_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      events_valid <= 1'b0;
    end else begin
      events_valid <= word_valid;
    end
  end

  // Match the cross-channel patterns
  always_comb begin
    entry.valid = events_valid;
    for (int position = 0; position < POSITIONS; position++) begin
      entry.events[position][CHANNEL_EVENTS-1:0] = channel_events[position];
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        entry.events[position][CHANNEL_EVENTS+pattern] = ((channel_events[position] ^ pattern_value[pattern]) & pattern_mask[pattern]) == '0;
      end
    end
  end

endmodule
