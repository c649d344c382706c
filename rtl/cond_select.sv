// Condition select

module cond_select
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12,
  parameter int COPIES = 4
) (
  input  logic                            clock,
  input  event_entry_t [THREADS-1:0]      line,
  input  condition_fields_t [COPIES-1:0]  conditions,
  output logic [4*THREADS-1:0]            condition_a,
  output logic [4*THREADS-1:0]            condition_b,
  output logic                            window_valid
);

  logic [THREADS-1:0] word_valid;

  // Pick one event code, reserved codes read 0 and the last code reads 1
  function automatic logic pick(input logic [EVENT_CODES-1:0] events, input logic [5:0] code);
    logic [63:0] codes;

    codes = {1'b1, {(int'(CODE_ONE) - EVENT_CODES){1'b0}}, events};
    return codes[code];
  endfunction

  // Evaluate both conditions at every window position, oldest word first.
  // Words 2k and 2k+1 take their selects from copy k.
  always_ff @(posedge clock) begin
    for (int word = 0; word < THREADS; word++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        event_entry_t      entry;
        condition_fields_t fields;

        entry = line[THREADS-1-word];
        fields = conditions[word/2];
        condition_a[POSITIONS*word+position] <= entry.valid && (fields.invert_a ^ pick(entry.events[position], fields.select_a));
        condition_b[POSITIONS*word+position] <= entry.valid && (fields.invert_b ^ pick(entry.events[position], fields.select_b));
      end
    end
  end

  // Note whether every word of the window is valid
  always_comb begin
    for (int word = 0; word < THREADS; word++) begin
      word_valid[word] = line[word].valid;
    end
  end

  always_ff @(posedge clock) begin
    window_valid <= &word_valid;
  end

endmodule
