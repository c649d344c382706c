// Thread issue

module thread_issue #(
  parameter int THREADS = 12
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       arm,
  input  logic       disarming,
  input  logic       lite_reset,
  output logic [3:0] next_thread,
  output logic       next_evaluates,
  output logic       rotation_load_start,
  output logic       rotation_stop,
  output logic [3:0] count_thread,
  output logic       writeback_valid,
  output logic       writeback_load,
  output logic [3:0] writeback_thread,
  output logic       running
);

  localparam int STAGES = 5;

  logic [3:0]             slot;
  logic                   rotation_armed;
  logic                   rotation_loading;
  logic                   armed_now;
  logic                   next_rotation_armed;
  logic                   next_rotation_loading;
  logic                   issue;
  logic                   issue_load;
  logic [STAGES:1]        stage_valid;
  logic [STAGES:1]        stage_load;
  logic [STAGES:1][3:0]   stage_thread;

  // Count slots
  assign next_thread = slot == 4'(THREADS - 1) ? 4'd0 : slot + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= '0;
    end else begin
      slot <= next_thread;
    end
  end

  // Look at the arm bit at the first slot of each rotation. A lite reset
  // stops issue in the cycle in which it is seen.
  assign armed_now = arm && !disarming && !lite_reset;
  assign next_rotation_armed = slot == '0 ? armed_now : rotation_armed && !lite_reset;
  assign next_rotation_loading = slot == '0 ? armed_now && !rotation_armed : rotation_loading;

  always_ff @(posedge clock) begin
    if (reset) begin
      rotation_armed <= 1'b0;
      rotation_loading <= 1'b0;
    end else begin
      rotation_armed <= next_rotation_armed;
      rotation_loading <= next_rotation_loading;
    end
  end

  assign issue = next_rotation_armed;
  assign issue_load = next_rotation_loading;
  assign rotation_load_start = slot == '0 && armed_now && !rotation_armed;
  assign rotation_stop = slot == '0 && rotation_armed && !armed_now && !lite_reset;

  // Request the state word one cycle ahead. At a rotation boundary this
  // assumes the arm bit seen now, which a disarm can only turn into an
  // unused read.
  always_comb begin
    if (next_thread == '0) begin
      next_evaluates = armed_now && next_rotation_armed;
    end else begin
      next_evaluates = next_rotation_armed && !next_rotation_loading;
    end
  end

  // Track steps in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= '0;
      running <= 1'b0;
    end else begin
      stage_valid <= lite_reset ? '0 : {stage_valid[STAGES-1:1], issue};
      running <= !lite_reset && (issue || |stage_valid[STAGES-1:1]);
    end
  end

  always_ff @(posedge clock) begin
    stage_load <= {stage_load[STAGES-1:1], issue_load};
    stage_thread <= {stage_thread[STAGES-1:1], slot};
  end

  assign count_thread = stage_thread[3];
  assign writeback_valid = stage_valid[STAGES] && !lite_reset;
  assign writeback_load = stage_load[STAGES];
  assign writeback_thread = stage_thread[STAGES];

  // Check that a thread never has two steps in flight
  one_step_per_thread : assert property (@(posedge clock) disable iff (reset !== 1'b0) !(writeback_valid && issue && slot == writeback_thread));

endmodule
