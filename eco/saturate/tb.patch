--- a/tb/scawtite_trg_tb.sv
+++ b/tb/scawtite_trg_tb.sv
@@ -2420,6 +2420,247 @@
   endtask
 
 
+  // Drop counts past 65,535. Every thread fires in every step, one trigger a
+  // cycle. A descriptor holds its queue entry for 130 - PRETRIG cycles, so a
+  // PRETRIG of 130 - 2 * THREADS lets half the triggers into the queue and
+  // drops the others. Nearly all that pass replace the window waiting on the
+  // readout side, so DROP_QUEUE and DROP_REPLACED rise together and reach
+  // 0xFFFF after about 132,000 cycles.
+  localparam int SATURATE_POLL_CYCLES = 8000;
+  localparam int SATURATE_HOLD_CYCLES = 1000;
+  localparam int SATURATE_CYCLES_MAX = 200000;
+  localparam int SATURATE_HOLD_POLLS = 3;
+  localparam int SATURATE_MARGIN = 500;
+
+  // Queue drops of one epoch by the queue model, past the register's largest value
+  function automatic longint queue_drops_total(int e);
+    longint entry[$];
+    longint last[$];
+    foreach (pulses[i])
+      if (pulses[i].epoch == e) begin
+        entry.push_back(pulses[i].cycle);
+        last.push_back(pulses[i].last_word);
+      end
+    return trg_queue_model::drops_total(entry, last, threads);
+  endfunction
+
+  // Read DROP_QUEUE while triggers go on, against the queue model before and
+  // after the read, for an epoch in which the readout side never held the
+  // queue. A burst of more than four descriptors leaving in consecutive cycles
+  // holds the fifth for a few cycles, which the model leaves out, so the count
+  // may differ from it by up to one rotation of triggers.
+  task automatic poll_drop_queue(inout int previous);
+    longint drops_before;
+    longint drops_after;
+    bit [31:0] data;
+    int value;
+    drops_before = queue_drops_total(epoch);
+    reg_read(REG_DROP_QUEUE, data);
+    drops_after = queue_drops_total(epoch);
+    value = int'(data[15:0]);
+    if (value < drop_count(drops_before - threads) || value > drop_count(drops_after + threads))
+      fail($sformatf("DROP_QUEUE %0d, the queue model counts %0d to %0d drops", value, drops_before,
+                     drops_after));
+    if (value < previous)
+      fail($sformatf("DROP_QUEUE went from %0d to %0d", previous, value));
+    previous = value;
+  endtask
+
+  // Read a drop count that may only rise, and once at 0xFFFF stays there
+  task automatic poll_drop_count(input bit [11:0] addr, input string name, inout int previous);
+    int value;
+    read_drop(addr, value);
+    if (value < previous)
+      fail($sformatf("%s went from %0d to %0d", name, previous, value));
+    previous = value;
+  endtask
+
+  // Infer the windows replaced since the last base from every trigger's fate
+  // at a quiet point. What no register holds is the replaced count, plus any
+  // descriptor that a reset discarded since then.
+  task automatic infer_replaced(input longint queue_drops, output longint replaced,
+                                output int stale);
+    read_drop(REG_DROP_STALE, stale);
+    replaced = pulses.size() - streamed_total - queue_drops - drop_replaced_base -
+               (drop_stale_base + stale);
+  endtask
+
+  // Run about twice as many cycles as the lower count lacks, since each rises
+  // by about one in two cycles, and poll at least once per step
+  function automatic int saturate_step(int lower);
+    int step;
+    step = 2 * (DROP_COUNT_MAX - lower) + 200;
+    if (step > SATURATE_POLL_CYCLES)
+      step = SATURATE_POLL_CYCLES;
+    return step;
+  endfunction
+
+  task automatic test_saturate();
+    int drop_queue;
+    int drop_replaced;
+    int value;
+    int stale;
+    int old_epoch;
+    int polls;
+    longint queue_total;
+    longint replaced;
+    longint start;
+    bit [31:0] data;
+    bit [1:0] resp;
+    realtime accepted_at;
+    realtime released;
+
+    for (int c = 0; c < 8; c++)
+      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
+    write_state(1, state_edge(CODE_ONE, 1));
+    for (int t = 0; t < threads; t++)
+      set_thread(t, 1);
+    reg_write(REG_PRETRIG, 130 - 2 * threads);
+
+    // Drive both counts to 0xFFFF, in shorter steps near the end. Stop at the
+    // first error, so that a count that wraps ends the run early.
+    note("every thread firing in every step until DROP_QUEUE and DROP_REPLACED reach 0xFFFF");
+    drop_queue = 0;
+    drop_replaced = 0;
+    polls = 0;
+    arm();
+    start = cycle;
+    while ((drop_queue != DROP_COUNT_MAX || drop_replaced != DROP_COUNT_MAX) && error_count == 0) begin
+      if (cycle - start > SATURATE_CYCLES_MAX) begin
+        fail($sformatf("DROP_QUEUE %0d and DROP_REPLACED %0d after %0d cycles", drop_queue,
+                       drop_replaced, cycle - start));
+        break;
+      end
+      run_cycles(saturate_step(drop_queue < drop_replaced ? drop_queue : drop_replaced));
+      value = drop_queue;
+      poll_drop_queue(drop_queue);
+      if (drop_queue == DROP_COUNT_MAX && value != DROP_COUNT_MAX)
+        note($sformatf("DROP_QUEUE reads 0xFFFF after %0d cycles", cycle - start));
+      value = drop_replaced;
+      poll_drop_count(REG_DROP_REPLACED, "DROP_REPLACED", drop_replaced);
+      if (drop_replaced == DROP_COUNT_MAX && value != DROP_COUNT_MAX)
+        note($sformatf("DROP_REPLACED reads 0xFFFF after %0d cycles", cycle - start));
+      polls++;
+      if (polls % 4 == 0)
+        note($sformatf("%0d triggers, DROP_QUEUE %0d, DROP_REPLACED %0d", pulses.size(),
+                       drop_queue, drop_replaced));
+    end
+
+    if (error_count > 0)
+      return;
+
+    // Hold both there while drops go on
+    for (int k = 0; k < SATURATE_HOLD_POLLS; k++) begin
+      run_cycles(SATURATE_HOLD_CYCLES);
+      poll_drop_queue(drop_queue);
+      poll_drop_count(REG_DROP_REPLACED, "DROP_REPLACED", drop_replaced);
+      if (drop_queue != DROP_COUNT_MAX || drop_replaced != DROP_COUNT_MAX)
+        fail($sformatf("DROP_QUEUE %0d and DROP_REPLACED %0d with drops going on after 0xFFFF",
+                       drop_queue, drop_replaced));
+    end
+    disarm();
+    drain();
+
+    // Check both counts against every trigger's fate
+    queue_total = queue_drops_total(epoch);
+    poll_drop_queue(drop_queue);
+    infer_replaced(queue_total, replaced, stale);
+    read_drop(REG_DROP_REPLACED, value);
+    note($sformatf("%0d triggers in %0d cycles: %0d dropped at the queue, %0d replaced, %0d stale, %0d streamed",
+                   pulses.size(), cycle - start, queue_total, replaced, stale, streamed_total));
+    if (value != drop_count(replaced))
+      fail($sformatf("DROP_REPLACED %0d after %0d replaced windows", value, replaced));
+    if (queue_total < DROP_COUNT_MAX + SATURATE_MARGIN ||
+        replaced < DROP_COUNT_MAX + SATURATE_MARGIN)
+      fail($sformatf("%0d queue drops and %0d replaced windows, too few to show a count held at 0xFFFF",
+                     queue_total, replaced));
+    drop_replaced_base += replaced;
+
+    // Reset the sample domain in mid-traffic, with a read of DROP_QUEUE
+    // presented during the reset, so that it is taken in the first cycle after
+    // the release
+    note("sample reset with both counts at 0xFFFF");
+    arm();
+    run_cycles(600);
+    poll_drop_queue(drop_queue);
+    if (drop_queue != DROP_COUNT_MAX)
+      fail($sformatf("DROP_QUEUE %0d with drops going on after 0xFFFF", drop_queue));
+    old_epoch = epoch;
+    fork
+      sample_reset(8, 1'b1);
+      begin
+        repeat (4) @(posedge clk_sample);
+        axil_read(REG_DROP_QUEUE, data, resp);
+        accepted_at = last_accept_time;
+        if (resp !== RESP_OKAY || data !== 32'd0)
+          fail($sformatf("DROP_QUEUE read after the sample reset: response %0d data %0d", resp,
+                         data));
+      end
+    join
+    if (accepted_at - sample_release_time > 12 * period_ns)
+      fail($sformatf("first access after the sample reset taken %0.1f ns after the release",
+                     accepted_at - sample_release_time));
+    poll_drop_count(REG_DROP_REPLACED, "DROP_REPLACED", drop_replaced);
+    if (drop_replaced != DROP_COUNT_MAX)
+      fail($sformatf("DROP_REPLACED %0d after a sample reset, expected it held at 0xFFFF",
+                     drop_replaced));
+    run_cycles(1500);
+    disarm();
+    drain();
+
+    // Count again from 0 in the new epoch, then take the old epoch into the bases
+    drop_queue = 0;
+    poll_drop_queue(drop_queue);
+    note($sformatf("DROP_QUEUE %0d, queue model %0d", drop_queue, queue_drops_total(epoch)));
+    if (drop_queue == 0)
+      fail("DROP_QUEUE did not count again after the sample reset");
+    drop_queue_base += queue_drops_total(old_epoch);
+    infer_replaced(drop_queue_base + drop_queue, replaced, stale);
+    read_drop(REG_DROP_REPLACED, value);
+    if (replaced < 0 || value != DROP_COUNT_MAX)
+      fail($sformatf("DROP_REPLACED %0d with %0d more windows replaced or discarded", value,
+                     replaced));
+    drop_replaced_base += replaced;
+    drop_stale_base += stale;
+
+    // Reset the readout domain while the threads fire, then read DROP_REPLACED
+    // in the first cycle after the release
+    note("readout reset with DROP_REPLACED at 0xFFFF");
+    discard_allowance += 1 + 4 + 2;
+    @(posedge clk_readout);
+    #(0.25 * readout_period_ns);
+    rst_readout_n = 0;
+    arm();
+    run_cycles(200);
+    read_drop(REG_DROP_REPLACED, value);
+    read_drop(REG_DROP_STALE, stale);
+    if (value != 0 || stale != 0)
+      fail($sformatf("drop counts %0d and %0d during the readout reset", value, stale));
+    poll_drop_count(REG_DROP_QUEUE, "DROP_QUEUE", drop_queue);
+    @(posedge clk_readout);
+    #(0.41 * readout_period_ns);
+    rst_readout_n = 1;
+    released = $realtime;
+    axil_read(REG_DROP_REPLACED, data, resp);
+    if (last_accept_time - released > 12 * period_ns)
+      fail($sformatf("first access after the readout reset taken %0.1f ns after the release",
+                     last_accept_time - released));
+    if (resp !== RESP_OKAY || data > threads)
+      fail($sformatf("DROP_REPLACED read after the readout reset: response %0d data %0d", resp,
+                     data));
+    note($sformatf("DROP_REPLACED %0d right after the readout reset", data));
+    drop_replaced = int'(data);
+    run_cycles(1500);
+    poll_drop_count(REG_DROP_REPLACED, "DROP_REPLACED", drop_replaced);
+    if (drop_replaced == 0 || drop_replaced == DROP_COUNT_MAX)
+      fail($sformatf("DROP_REPLACED %0d after the readout reset with windows replaced",
+                     drop_replaced));
+    poll_drop_count(REG_DROP_QUEUE, "DROP_QUEUE", drop_queue);
+    disarm();
+    drain();
+    account();
+  endtask
+
   // ---------------------------------------------------------------------
   // Run control
 
@@ -2516,6 +2757,7 @@
       "reset_lite": test_reset_lite();
       "reset_readout": test_reset_readout();
       "axil": test_axil();
+      "saturate": test_saturate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/window_manager_saturate_tb.sv
@@ -0,0 +1,266 @@
+// Window manager drop counts at their limit
+
+`timescale 1ns/1ps
+
+module window_manager_saturate_tb;
+
+  import scawtite_pkg::*;
+
+  localparam real PERIOD_NS = 7.667;
+  localparam int COUNT_MAX = (1 << SERIAL_WIDTH) - 1;
+  localparam int HELD_EVENTS = 1000;
+  localparam int AFTER_RESET_CYCLES = 500;
+  localparam int PHASE_CYCLES_MAX = 200000;
+  localparam int ERRORS_SHOWN = 10;
+
+  // Every descriptor starts 8,000 words behind the write position, far past
+  // the stale limit, so the window manager never starts a window and each
+  // descriptor ends as replaced or stale
+  localparam logic [BLOCK_WIDTH-1:0] POSITION_BLOCK = BLOCK_WIDTH'(1000);
+
+  logic                                   clock;
+  logic                                   reset;
+  logic                                   fifo_valid;
+  descriptor_t                            fifo_descriptor;
+  logic                                   fifo_read;
+  logic                                   hold;
+  logic                                   sample_reset_seen;
+  logic [BLOCK_WIDTH-1:0]                 position_gray;
+  logic                                   bank_read;
+  logic [HISTORY_ADDRESS_WIDTH-1:0]       bank_address;
+  logic                                   bank_capture;
+  logic [CHANNELS-1:0][CHANNEL_WIDTH-1:0] bank_data;
+  logic [BEAT_WIDTH-1:0]                  m_axis_tdata;
+  logic                                   m_axis_tvalid;
+  logic                                   m_axis_tlast;
+  logic                                   m_axis_tuser;
+  logic                                   m_axis_tready;
+  logic [SERIAL_WIDTH-1:0]                replaced_gray;
+  logic [SERIAL_WIDTH-1:0]                stale_gray;
+
+  window_manager dut (
+    .clock(clock),
+    .reset(reset),
+    .scan_en(1'b0),
+    .fifo_valid(fifo_valid),
+    .fifo_descriptor(fifo_descriptor),
+    .fifo_read(fifo_read),
+    .hold(hold),
+    .sample_reset_seen(sample_reset_seen),
+    .position_gray(position_gray),
+    .bank_read(bank_read),
+    .bank_address(bank_address),
+    .bank_capture(bank_capture),
+    .bank_data(bank_data),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tuser(m_axis_tuser),
+    .m_axis_tready(m_axis_tready),
+    .replaced_gray(replaced_gray),
+    .stale_gray(stale_gray)
+  );
+
+  // Expected state after the last clock edge
+  bit waiting;
+  int stale_expected;
+  int replaced_expected;
+  int stale_held;
+  int replaced_held;
+  longint cycle;
+  int errors;
+  bit [63:0] random_state;
+  logic [SERIAL_WIDTH-1:0] stale_gray_previous;
+  logic [SERIAL_WIDTH-1:0] replaced_gray_previous;
+
+  function automatic void fail(string kind, string message);
+    errors++;
+    if (errors <= ERRORS_SHOWN)
+      $display("ERROR %s: cycle %0d: %s", kind, cycle, message);
+  endfunction
+
+  function automatic void note(string message);
+    $display("[cycle %0d] %s", cycle, message);
+  endfunction
+
+  function automatic bit [SERIAL_WIDTH-1:0] gray(int count);
+    bit [SERIAL_WIDTH-1:0] binary;
+    binary = SERIAL_WIDTH'(count);
+    return binary ^ (binary >> 1);
+  endfunction
+
+  // Draw with a fixed generator, so that every simulator sees the same inputs
+  function automatic bit chance(int per_thousand);
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[63:32] % 1000 < per_thousand;
+  endfunction
+
+  initial begin
+    clock = 0;
+    forever #(PERIOD_NS / 2.0) clock = !clock;
+  end
+
+  // Check the counts that the Gray copies show, one bit changing at a time
+  // except at a reset, which the reader ignores the counts through
+  task automatic check_counts(bit after_reset);
+    int stale_seen;
+    int replaced_seen;
+    if ($isunknown(stale_gray) || $isunknown(replaced_gray)) begin
+      fail("count", $sformatf("Gray copies %h and %h are unknown", stale_gray, replaced_gray));
+      return;
+    end
+    stale_seen = int'(count_gray_to_binary(stale_gray));
+    replaced_seen = int'(count_gray_to_binary(replaced_gray));
+    if (stale_seen != stale_expected)
+      fail((stale_expected == COUNT_MAX && stale_held > 0) ? "saturation" : "count",
+           $sformatf("stale count %0d (Gray %h), expected %0d", stale_seen, stale_gray,
+                     stale_expected));
+    if (replaced_seen != replaced_expected)
+      fail((replaced_expected == COUNT_MAX && replaced_held > 0) ? "saturation" : "count",
+           $sformatf("replaced count %0d (Gray %h), expected %0d", replaced_seen, replaced_gray,
+                     replaced_expected));
+    if (!after_reset && $countones(stale_gray ^ stale_gray_previous) > 1)
+      fail("gray", $sformatf("stale Gray copy went from %h to %h", stale_gray_previous, stale_gray));
+    if (!after_reset && $countones(replaced_gray ^ replaced_gray_previous) > 1)
+      fail("gray", $sformatf("replaced Gray copy went from %h to %h", replaced_gray_previous,
+                             replaced_gray));
+    stale_gray_previous = stale_gray;
+    replaced_gray_previous = replaced_gray;
+  endtask
+
+  // Apply inputs for one clock edge and step the expected counts with them
+  task automatic step(bit next_reset, bit next_valid, bit next_hold, bit next_seen);
+    bit start_check;
+    bit discard_reset;
+    bit replace;
+    reset = next_reset;
+    fifo_valid = next_valid;
+    hold = next_hold;
+    sample_reset_seen = next_seen;
+    fifo_descriptor.serial = SERIAL_WIDTH'(cycle);
+    fifo_descriptor.thread = 4'(cycle % 12);
+
+    if (next_reset) begin
+      waiting = 0;
+      stale_expected = 0;
+      replaced_expected = 0;
+    end else begin
+      start_check = waiting && !next_hold;
+      discard_reset = next_seen && waiting;
+      replace = next_valid && waiting && !start_check;
+      if (start_check || discard_reset) begin
+        if (stale_expected < COUNT_MAX)
+          stale_expected++;
+        else
+          stale_held++;
+      end
+      if (replace) begin
+        if (replaced_expected < COUNT_MAX)
+          replaced_expected++;
+        else
+          replaced_held++;
+      end
+      if (next_valid)
+        waiting = 1;
+      else if (start_check || discard_reset)
+        waiting = 0;
+    end
+
+    @(negedge clock);
+    cycle++;
+    check_counts(next_reset);
+  endtask
+
+  // Random traffic with the given chances per thousand
+  task automatic traffic(int valid_rate, int hold_rate, int seen_rate);
+    step(0, chance(valid_rate), chance(hold_rate), chance(seen_rate));
+  endtask
+
+  // Drive one count past its limit and on for HELD_EVENTS more events
+  task automatic saturate(string name, int valid_rate, int hold_rate, int seen_rate);
+    int start;
+    bit reached;
+    start = int'(cycle);
+    reached = 0;
+    note($sformatf("driving the %s count to its limit", name));
+    while ((name == "stale" ? stale_held : replaced_held) < HELD_EVENTS) begin
+      traffic(valid_rate, hold_rate, seen_rate);
+      if (!reached && (name == "stale" ? stale_expected : replaced_expected) == COUNT_MAX) begin
+        reached = 1;
+        note($sformatf("%s count at %0d after %0d cycles", name, COUNT_MAX, cycle - start));
+      end
+      if (cycle - start > PHASE_CYCLES_MAX) begin
+        fail("count", $sformatf("%s count short of its limit after %0d cycles", name,
+                                PHASE_CYCLES_MAX));
+        break;
+      end
+    end
+    note($sformatf("%s count held at %0d through %0d more events", name, COUNT_MAX, HELD_EVENTS));
+  endtask
+
+  // Readout reset at the limit, with descriptors still arriving, then a
+  // descriptor in the first cycle after it and a discard in the next
+  task automatic reset_at_limit(string name);
+    note($sformatf("readout reset with the %s count at its limit", name));
+    for (int k = 0; k < 4; k++)
+      step(1, 1, k[0], k[1]);
+    if (stale_gray !== '0 || replaced_gray !== '0)
+      fail("reset", $sformatf("Gray copies %h and %h during the reset", stale_gray, replaced_gray));
+    step(0, 1, 1, 0);
+    step(0, 0, 0, 0);
+    if (stale_expected != 1 || count_gray_to_binary(stale_gray) != 1)
+      fail("reset", $sformatf("stale count %0d after one discard since the reset",
+                              count_gray_to_binary(stale_gray)));
+    stale_held = 0;
+    replaced_held = 0;
+    repeat (AFTER_RESET_CYCLES)
+      traffic(900, 500, 20);
+    note($sformatf("counting again from 0: stale %0d, replaced %0d", stale_expected,
+                   replaced_expected));
+  endtask
+
+  initial begin
+    errors = 0;
+    cycle = 0;
+    random_state = 64'h9e37_79b9_7f4a_7c15;
+    stale_held = 0;
+    replaced_held = 0;
+    fifo_descriptor = '0;
+    bank_data = '0;
+    m_axis_tready = 1;
+    position_gray = POSITION_BLOCK ^ (POSITION_BLOCK >> 1);
+    reset = 1;
+    fifo_valid = 0;
+    hold = 0;
+    sample_reset_seen = 0;
+    stale_gray_previous = '0;
+    replaced_gray_previous = '0;
+
+    // Reset, and let the write position pass its synchronizer
+    repeat (2)
+      @(negedge clock);
+    for (int k = 0; k < 4; k++)
+      step(1, 0, 0, 0);
+    repeat (4)
+      step(0, 0, 0, 0);
+
+    // Stale discards, through the age check and through sample resets
+    saturate("stale", 900, 100, 50);
+    reset_at_limit("stale");
+
+    // Replaced windows while the readout side is held
+    saturate("replaced", 950, 900, 20);
+    reset_at_limit("replaced");
+
+    if (errors == 0) begin
+      $display("UNIT PASS");
+      $finish;
+    end else begin
+      $display("UNIT FAIL: %0d errors", errors);
+      $fatal(1, "window manager drop counts");
+    end
+  end
+
+endmodule
