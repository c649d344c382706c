// Event line

module event_line
  import scawtite_pkg::*;
#(
  parameter int THREADS = 12
) (
  input  logic                       clock,
  input  logic                       reset,
  input  event_entry_t               entry,
  output event_entry_t [THREADS-1:0] line
);

  // Shift in the newest word at entry 0
  always_ff @(posedge clock) begin
    line[0].events <= entry.events;
    for (int index = 1; index < THREADS; index++) begin
      line[index].events <= line[index-1].events;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int index = 0; index < THREADS; index++) begin
        line[index].valid <= 1'b0;
      end
    end else begin
      line[0].valid <= entry.valid;
      for (int index = 1; index < THREADS; index++) begin
        line[index].valid <= line[index-1].valid;
      end
    end
  end

endmodule
