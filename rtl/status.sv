// Sample-domain status

module status
  import scawtite_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic [CYCLE_WIDTH-1:0] cycle,
  input  logic                   trigger,
  input  logic                   queue_drop,
  input  logic                   rotation_load_start,
  input  logic                   rotation_stop,
  output logic [31:0]            trigger_count,
  output logic [15:0]            queue_drop_count,
  output logic [CYCLE_WIDTH-1:0] arm_cycle,
  output logic [CYCLE_WIDTH-1:0] stop_cycle
);

  // Count triggers and dropped descriptors
  always_ff @(posedge clock) begin
    if (reset) begin
      trigger_count <= '0;
      queue_drop_count <= '0;
    end else begin
      if (trigger) begin
        trigger_count <= trigger_count + 1'b1;
      end
      if (queue_drop) begin
        queue_drop_count <= queue_drop_count + 1'b1;
      end
    end
  end

  // Keep the first cycles of the last load and stop rotations
  always_ff @(posedge clock) begin
    if (reset) begin
      arm_cycle <= '0;
      stop_cycle <= '0;
    end else begin
      if (rotation_load_start) begin
        arm_cycle <= cycle;
      end
      if (rotation_stop) begin
        stop_cycle <= cycle;
      end
    end
  end

endmodule
