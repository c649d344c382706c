// Match reduction

module match_reduce
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                 clock,
  input  logic [4*THREADS-1:0] condition_a,
  input  logic [4*THREADS-1:0] condition_b,
  input  logic                 window_valid,
  input  logic [1:0]           combine,
  output logic [5:0]           match_count,
  output logic [5:0]           stamp_index,
  output logic                 any_match,
  output logic                 quiet_window
);

  logic [4*THREADS-1:0] match;
  logic [5:0]           count;
  logic [5:0]           first;

  // Combine the conditions
  always_comb begin
    for (int position = 0; position < 4*THREADS; position++) begin
      case (combine)
        COMBINE_A: match[position] = condition_a[position];
        COMBINE_AND: match[position] = condition_a[position] && condition_b[position];
        COMBINE_OR: match[position] = condition_a[position] || condition_b[position];
        COMBINE_AND_NOT: match[position] = condition_a[position] && !condition_b[position];
        default: match[position] = 1'b0;
      endcase
    end
  end

  // Count matches and find the first one, or else take the last position
  always_comb begin
    count = '0;
    first = 6'(4*THREADS - 1);
    for (int position = 4*THREADS - 1; position >= 0; position--) begin
      count = count + 6'(match[position]);
      if (match[position]) begin
        first = 6'(position);
      end
    end
  end

  always_ff @(posedge clock) begin
    match_count <= count;
    stamp_index <= first;
    any_match <= |match;
    quiet_window <= !(|match) && window_valid;
  end

endmodule
