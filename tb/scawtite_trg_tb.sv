// Scawtite-TRG top-level testbench

`timescale 1ns/1ps

module scawtite_trg_tb;

  import scawtite_trg_model_pkg::*;

  // clocks and resets
  real period_ns;
  real readout_period_ns;
  logic clk_sample;
  logic clk_lite;
  logic clk_readout;
  logic rst_sample_n;
  logic rst_lite_n;
  logic rst_readout_n;

  // sample bus and trigger
  logic [255:0] smp_data;
  logic smp_valid;
  wire trig_pulse;
  wire [3:0] trig_thread;
  wire [47:0] trig_timestamp;

  // stream
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  // scan
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  scawtite_trg dut (
    .clk_sample(clk_sample),
    .clk_lite(clk_lite),
    .clk_readout(clk_readout),
    .rst_sample_n(rst_sample_n),
    .rst_lite_n(rst_lite_n),
    .rst_readout_n(rst_readout_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .trig_pulse(trig_pulse),
    .trig_thread(trig_thread),
    .trig_timestamp(trig_timestamp),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  longint start_cycle;
  int error_count;
  bit checks_on;
  int threads;
  trg_regs regs;
  trg_random stimulus_random;
  trg_random test_random;

  // Figures
  int window_cycles_max;
  int window_pairs;
  int skipped_positions;
  int trigger_latency_max;

  // Accounting across resets
  int streamed_total;
  longint drop_queue_base;
  longint drop_replaced_base;
  longint drop_stale_base;
  int discard_allowance;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  // Both periods come from plusargs. The readout period must meet the
  // requirement of the interface specification, section Readout clock,
  // which the run checks at its start.
  initial begin
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    readout_period_ns = 10.0;
    if ($value$plusargs("readout_period_ns=%f", readout_period_ns))
      ;
    clk_sample = 0;
    clk_lite = 0;
    forever begin
      #(period_ns / 2.0);
      clk_sample = 1;
      clk_lite = !clk_lite;
      #(period_ns / 2.0);
      clk_sample = 0;
    end
  end

  // Start the readout clock at an odd phase, because it is asynchronous to the others
  initial begin
    clk_readout = 0;
    #3.217;
    forever begin
      #(readout_period_ns / 2.0);
      clk_readout = !clk_readout;
    end
  end

  // ---------------------------------------------------------------------
  // Sample stimulus

  int wave_kind[8];
  int wave_period[8];
  int wave_phase[8];
  int wave_low[8];
  int wave_high[8];
  int invalid_rate;
  int invalid_burst;
  longint invalid_at[$];

  localparam int WAVE_NOISE = 0;
  localparam int WAVE_TRIANGLE = 1;
  localparam int WAVE_SQUARE = 2;
  localparam int WAVE_CONSTANT = 3;
  localparam int WAVE_SAW = 4;

  function automatic void set_wave(int c, int kind, int period, int phase, int low, int high);
    wave_kind[c] = kind;
    wave_period[c] = (period < 2) ? 2 : period;
    wave_phase[c] = phase;
    wave_low[c] = low;
    wave_high[c] = high;
  endfunction

  function automatic bit [7:0] wave_sample(int c, longint position);
    longint t;
    longint half;
    longint span;
    t = (position + wave_phase[c]) % wave_period[c];
    half = wave_period[c] / 2;
    span = wave_high[c] - wave_low[c];
    case (wave_kind[c])
      WAVE_TRIANGLE: begin
        if (t < half)
          return 8'(wave_low[c] + span * t / half);
        return 8'(wave_high[c] - span * (t - half) / (wave_period[c] - half));
      end
      WAVE_SQUARE: return 8'((t < half) ? wave_high[c] : wave_low[c]);
      WAVE_CONSTANT: return 8'(wave_low[c]);
      WAVE_SAW: return 8'(wave_low[c] + span * t / wave_period[c]);
      default: return 8'(stimulus_random.range(wave_low[c], wave_high[c]));
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Sample domain bookkeeping

  longint sample_edge;
  int high_edges;
  longint cycle;
  int epoch;
  trg_model epochs[$];
  trg_model model;
  realtime epoch_word0_time[$];
  longint epoch_word0_edge[$];
  bit epoch_word0_lite[$];
  realtime epoch_reset_time[$];
  int epoch_first_pulse[$];
  int epoch_pulse_count[$];
  int epoch_last_seq[$];
  trg_pulse pulses[$];
  int pending_pulses[$];
  bit sample_in_reset;
  longint sample_reset_edge;
  realtime lite_block_time;
  realtime sample_release_time;
  bit release_with_lite_edge;
  bit lite_blocked;
  int pulses_after_cut;

  function automatic void start_epoch();
    trg_model next_model;
    if (epoch >= 0)
      finish_trigger_check();
    next_model = new(threads, regs);
    epochs.push_back(next_model);
    epoch_word0_time.push_back($realtime);
    epoch_word0_edge.push_back(sample_edge);
    epoch_word0_lite.push_back(!clk_lite);
    epoch_reset_time.push_back(0.0);
    epoch_first_pulse.push_back(pulses.size());
    epoch_pulse_count.push_back(0);
    epoch_last_seq.push_back(-1);
    epoch = epochs.size() - 1;
    model = next_model;
    pending_pulses.delete();
    if (regs.arm && threads > 0) begin
      void'(model.begin_armed(0));
      note("sample reset released while armed, load rotation from cycle 0");
    end
  endfunction

  // Drive and sample the pins half a cycle before each edge, so that the bench never races the design
  always @(negedge clk_sample) begin
    bit [255:0] next_data;
    bit next_valid;
    trg_pulse pulse;

    sample_edge++;
    if (rst_sample_n === 1'b1)
      high_edges++;
    else
      high_edges = 0;
    cycle++;
    if (high_edges == 3) begin
      cycle = 0;
      start_epoch();
    end

    // Drive the word for the coming edge
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < 4; p++)
        next_data[32*c + 8*p +: 8] = wave_sample(c, 4 * sample_edge + p);
    next_valid = 1;
    if (invalid_burst > 0) begin
      next_valid = 0;
      invalid_burst--;
    end else if (invalid_rate > 0 && stimulus_random.below(1000) < invalid_rate) begin
      next_valid = 0;
      if (stimulus_random.below(8) == 0)
        invalid_burst = stimulus_random.range(1, 3);
    end
    if (invalid_at.size() > 0 && invalid_at[0] == cycle && high_edges >= 3) begin
      next_valid = 0;
      void'(invalid_at.pop_front());
    end
    smp_data = next_data;
    smp_valid = next_valid;

    if (epoch >= 0)
      model.push_word(next_data, next_valid && high_edges >= 3);

    // Record a trigger
    if (checks_on) begin
      if (trig_pulse !== 1'b0 && trig_pulse !== 1'b1)
        fail("trig_pulse is unknown");
      if (trig_pulse === 1'b1) begin
        if (sample_in_reset && sample_edge > sample_reset_edge + 4)
          fail("trig_pulse while the sample domain is in reset");
        if (epoch < 0) begin
          fail("trig_pulse before the first sample epoch");
        end else begin
          pulse = new();
          pulse.epoch = epoch;
          pulse.cycle = cycle;
          pulse.thread = int'(trig_thread);
          pulse.timestamp = longint'(trig_timestamp);
          pulse.seq = epoch_pulse_count[epoch];
          pulse.pretrig = int'(regs.pretrig);
          pulse.first_word = (pulse.timestamp >> 2) - pulse.pretrig;
          pulse.last_word = pulse.first_word + WINDOW_WORDS - 1;
          pulse.streamed = 0;
          epoch_pulse_count[epoch]++;
          pulses.push_back(pulse);
          pending_pulses.push_back(pulses.size() - 1);
        end
      end
    end

    if (epoch >= 0 && threads > 0) begin
      model.advance();
      compare_triggers(0);
    end
  end

  // Match triggers seen at the pins against the model, in issue order
  function automatic void compare_triggers(bit final_pass);
    trg_pulse pulse;
    trg_trigger expected;
    int found;
    longint horizon;

    horizon = model.next_cycle + 1;
    while (pending_pulses.size() > 0 &&
           (final_pass || pulses[pending_pulses[0]].cycle <= horizon)) begin
      pulse = pulses[pending_pulses.pop_front()];
      found = -1;
      foreach (model.expected[i]) begin
        if (model.expected[i].pulse_cycle > pulse.cycle + 4)
          break;
        if (model.expected[i].thread == pulse.thread &&
            model.expected[i].timestamp == pulse.timestamp &&
            model.expected[i].pulse_cycle >= pulse.cycle - 4) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        skipped_positions++;
        fail($sformatf("unexpected trigger: cycle %0d thread %0d timestamp %0d",
                       pulse.cycle, pulse.thread, pulse.timestamp));
        continue;
      end
      for (int i = 0; i < found; i++) begin
        expected = model.expected.pop_front();
        report_missing(expected);
      end
      expected = model.expected.pop_front();
      if (pulse.cycle != expected.pulse_cycle)
        fail($sformatf("trigger of thread %0d issued in cycle %0d left in cycle %0d, expected %0d",
                       pulse.thread, expected.issue_cycle, pulse.cycle, expected.pulse_cycle));
      if (pulse.cycle - (expected.issue_cycle - 1) > trigger_latency_max)
        trigger_latency_max = int'(pulse.cycle - (expected.issue_cycle - 1));
    end

    // Expire predictions that the pins can no longer meet
    while (model.expected.size() > 0 &&
           (final_pass || (model.expected[0].pulse_cycle + 4 < cycle &&
                           model.expected[0].pulse_cycle + 4 < horizon &&
                           pending_pulses.size() == 0))) begin
      expected = model.expected.pop_front();
      report_missing(expected);
    end
  endfunction

  function automatic void report_missing(trg_trigger expected);
    if (expected.optional)
      return;
    skipped_positions++;
    fail($sformatf("missing trigger: thread %0d issued in cycle %0d timestamp %0d",
                   expected.thread, expected.issue_cycle, expected.timestamp));
  endfunction

  function automatic void finish_trigger_check();
    model.advance();
    compare_triggers(1);
  endfunction

  // ---------------------------------------------------------------------
  // Stream monitor

  longint readout_edge;
  int readout_low_edges;
  int beat_index;
  trg_pulse window_pulse;
  trg_model window_model;
  int window_epoch;
  bit window_tready_low;
  bit window_fresh;
  bit window_flagged;
  longint window_age;
  longint last_tag_edge;
  bit tready_low_since_tag;
  realtime last_window_end;
  realtime beat_present_time;
  longint beat_present_cycle;
  bit previous_valid;
  bit previous_ready;
  bit previous_last;
  bit previous_user;
  bit [127:0] previous_data;
  int windows_streamed;
  bit note_first_window;
  int first_window_seq;
  longint first_window_cycle;
  int windows_gap;
  int beats_flagged;
  longint window_first_edge;

  // Readout clock requirement and the bounds that rest on the clock ratio.
  // The interface specification, section Readout clock, asks for a readout
  // period of at most 1.16 sample periods. The specification, section
  // Memories and windows, bounds the start of a window that streams clean at
  // 487 - 254 * Tr / Ts cycles, above the stale limit's 180 to 200 within
  // the requirement. The readout side learns of a sample reset within about
  // two sample and three readout cycles (interface specification, section
  // Resets), allowed twice over here.
  localparam real READOUT_RATIO_MAX = 1.16;
  localparam int STALE_AGE_LOW = 180;
  localparam int STALE_AGE_HIGH = 200;
  localparam int TAG_READOUT_CYCLES = 8;
  real readout_ratio;
  int fresh_age_max;
  int start_age_max;
  realtime old_epoch_margin_ns;

  task automatic check_clocks();
    real clean_bound;
    readout_ratio = readout_period_ns / period_ns;
    clean_bound = 487.0 - 254.0 * readout_ratio;
    fresh_age_max = (clean_bound < STALE_AGE_LOW) ? int'($floor(clean_bound)) : STALE_AGE_LOW;
    start_age_max = STALE_AGE_HIGH + int'($ceil(TAG_READOUT_CYCLES * readout_ratio));
    old_epoch_margin_ns = 2.0 * (2.0 * period_ns + 3.0 * readout_period_ns);
    $display("scawtite_trg_tb: readout period %0.3f ns, %0.4f sample periods", readout_period_ns,
             readout_ratio);
    if (readout_ratio > READOUT_RATIO_MAX) begin
      $display("ERROR: the readout period of %0.3f ns is %0.4f sample periods of %0.3f ns, more than the %0.2f of the readout clock requirement",
               readout_period_ns, readout_ratio, period_ns, READOUT_RATIO_MAX);
      $display("BENCH FAIL: the clocks break the readout clock requirement");
      $fatal(1, "clocks outside the requirement");
    end
  endtask

  function automatic realtime word_time(int e, longint n);
    return epoch_word0_time[e] + n * period_ns;
  endfunction

  function automatic trg_pulse find_window(bit [127:0] tag, output int found_epoch);
    int seq;
    int index;
    trg_pulse pulse;
    found_epoch = -1;
    seq = int'(tag[79:64]);
    for (int e = epoch; e >= 0 && e >= epoch - 1; e--) begin
      for (int k = 0; k < 4; k++) begin
        index = seq + 65536 * k;
        if (index >= epoch_pulse_count[e])
          break;
        pulse = pulses[epoch_first_pulse[e] + index];
        if (pulse.timestamp == longint'(tag[47:0]) && pulse.thread == int'(tag[51:48]) &&
            !pulse.streamed) begin
          found_epoch = e;
          return pulse;
        end
      end
    end
    return null;
  endfunction

  function automatic void stream_tag(bit [127:0] tag);
    trg_pulse pulse;
    int e;
    bit gap;
    longint age;

    if (m_axis_tuser !== 1'b0)
      fail("m_axis_tuser set on a tag beat");
    if (m_axis_tlast !== 1'b0)
      fail("m_axis_tlast set on a tag beat");
    if (tag[63:60] != 0 || tag[127:80] != 0)
      fail($sformatf("reserved tag bits set: %h", tag));
    pulse = find_window(tag, e);
    window_pulse = pulse;
    window_epoch = e;
    window_tready_low = 0;
    window_flagged = 0;
    window_fresh = 0;
    window_first_edge = readout_edge;
    if (pulse == null) begin
      fail($sformatf("window matches no trigger: seq %0d thread %0d timestamp %0d",
                     tag[79:64], tag[51:48], tag[47:0]));
      window_model = null;
      return;
    end
    window_model = epochs[e];
    pulse.streamed = 1;
    if (note_first_window) begin
      first_window_seq = pulse.seq;
      first_window_cycle = cycle;
      note_first_window = 0;
    end
    streamed_total++;
    windows_streamed++;
    if (int'(tag[58:52]) != pulse.pretrig)
      fail($sformatf("window seq %0d carries PRETRIG %0d, expected %0d", pulse.seq, tag[58:52],
                     pulse.pretrig));
    if (pulse.seq <= epoch_last_seq[e])
      fail($sformatf("window seq %0d streamed after seq %0d", pulse.seq, epoch_last_seq[e]));
    epoch_last_seq[e] = pulse.seq;
    if (pulse.last_word >= window_model.words_seen())
      fail($sformatf("window seq %0d streamed before its last word %0d arrived", pulse.seq,
                     pulse.last_word));
    gap = window_model.window_gap(pulse.timestamp, pulse.pretrig);
    if (tag[59] != gap)
      fail($sformatf("window seq %0d gap flag %0d, expected %0d", pulse.seq, tag[59], gap));
    if (gap)
      windows_gap++;
    if (e != epoch) begin
      if (beat_present_time > epoch_reset_time[e] + old_epoch_margin_ns)
        fail($sformatf("window seq %0d of a reset epoch started after the sample reset", pulse.seq));
    end else begin
      // Count the age in sample cycles, because the simulated clock period
      // differs from period_ns by its rounding to the time precision
      age = beat_present_cycle - pulse.last_word;
      window_age = age;
      if (age > start_age_max)
        fail($sformatf("window seq %0d started %0d cycles after its last word", pulse.seq, age));
      window_fresh = age <= fresh_age_max;
    end

    // Measure the distance between windows that follow each other
    if (last_tag_edge >= 0 && !tready_low_since_tag &&
        word_time(e, pulse.last_word) + 40 * period_ns <= last_window_end) begin
      window_pairs++;
      if (readout_edge - last_tag_edge > window_cycles_max)
        window_cycles_max = int'(readout_edge - last_tag_edge);
    end
    last_tag_edge = readout_edge;
    tready_low_since_tag = 0;
  endfunction

  function automatic void stream_data(int k, bit [127:0] data, bit user, bit last);
    longint n;
    bit [255:0] word;
    bit old_epoch;
    if (last != (k == 255))
      fail($sformatf("m_axis_tlast %0d on data beat %0d", last, k));
    if (window_model == null)
      return;
    n = window_pulse.first_word + k / 2;
    // Treat a window as old from the sample reset pin of its epoch, not only from the next word 0
    old_epoch = window_epoch != epoch || epoch_reset_time[window_epoch] > 0.0;
    if (user) begin
      beats_flagged++;
      window_flagged = 1;
      if (!old_epoch && cycle < n + HISTORY_WORDS - 34)
        fail($sformatf("window seq %0d beat %0d flagged while word %0d was %0d cycles old",
                       window_pulse.seq, k, n, cycle - n));
      return;
    end
    if (old_epoch && beat_present_time > epoch_reset_time[window_epoch] + old_epoch_margin_ns)
      fail($sformatf("window seq %0d beat %0d of a reset epoch streamed unflagged",
                     window_pulse.seq, k));
    if (!window_model.word_valid(n))
      return;
    word = window_model.word(n);
    if (data != word[128 * (k % 2) +: 128])
      fail($sformatf("window seq %0d beat %0d (word %0d): data %h, expected %h", window_pulse.seq,
                     k, n, data, word[128 * (k % 2) +: 128]));
  endfunction

  always @(negedge clk_readout) begin
    bit valid;
    bit ready;
    readout_edge++;
    valid = m_axis_tvalid === 1'b1;
    ready = m_axis_tready === 1'b1;
    if (!checks_on) begin
      previous_valid = 0;
    end else if (rst_readout_n !== 1'b1) begin
      readout_low_edges++;
      if (readout_low_edges > 3 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low during the readout reset");
      beat_index = 0;
      window_model = null;
      last_tag_edge = -1;
      previous_valid = 0;
    end else begin
      readout_low_edges = 0;
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (previous_valid && !previous_ready) begin
        if (!valid || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last ||
            m_axis_tuser !== previous_user)
          fail("stream beat changed before it was taken");
      end else if (valid) begin
        beat_present_time = $realtime;
        beat_present_cycle = cycle;
      end
      if (!ready) begin
        tready_low_since_tag = 1;
        if (beat_index > 0)
          window_tready_low = 1;
      end
      if (valid && ready) begin
        if (beat_index == 0) begin
          stream_tag(m_axis_tdata);
          beat_index = 1;
        end else begin
          stream_data(beat_index - 1, m_axis_tdata, m_axis_tuser === 1'b1, m_axis_tlast === 1'b1);
          if (m_axis_tlast === 1'b1 || beat_index == 256) begin
            if (window_fresh && !window_tready_low && window_flagged &&
                epoch_reset_time[window_epoch] == 0.0)
              fail($sformatf("window seq %0d started %0d cycles old and streamed with tready high, but has flagged beats",
                             window_pulse.seq, window_age));
            beat_index = 0;
            last_window_end = $realtime;
          end else begin
            beat_index++;
          end
        end
      end
      previous_valid = valid;
      previous_ready = ready;
      previous_last = m_axis_tlast;
      previous_user = m_axis_tuser;
      previous_data = m_axis_tdata;
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite protocol monitor

  bit lite_outstanding;
  bit lite_previous_bvalid;
  bit lite_previous_bready;
  bit [1:0] lite_previous_bresp;
  bit lite_previous_rvalid;
  bit lite_previous_rready;
  bit [1:0] lite_previous_rresp;
  bit [31:0] lite_previous_rdata;
  int lite_accept_order;
  int lite_last_write_order;
  int lite_last_read_order;
  int lite_write_responses;
  int lite_write_errors;

  always @(negedge clk_lite) begin
    bit write_taken;
    bit read_taken;
    if (checks_on && lite_blocked && $realtime > lite_block_time + 6 * period_ns &&
        ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_arvalid && s_axil_arready === 1'b1)))
      fail("access accepted while a domain behind the port is in reset");
    if (checks_on && rst_lite_n === 1'b1) begin
      if ((s_axil_awready === 1'b1) !== (s_axil_wready === 1'b1))
        fail("s_axil_awready and s_axil_wready differ");
      write_taken = s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1;
      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_awvalid && s_axil_awready === 1'b1 && !s_axil_wvalid)
        fail("write address taken without its data");
      if (write_taken && read_taken)
        fail("write and read accepted in one cycle");
      if ((write_taken || read_taken) && lite_outstanding)
        fail("access accepted before the last response was taken");
      if (write_taken) begin
        lite_outstanding = 1;
        lite_accept_order++;
        lite_last_write_order = lite_accept_order;
      end
      if (read_taken) begin
        lite_outstanding = 1;
        lite_accept_order++;
        lite_last_read_order = lite_accept_order;
      end
      if (lite_previous_bvalid && !lite_previous_bready &&
          (s_axil_bvalid !== 1'b1 || s_axil_bresp !== lite_previous_bresp))
        fail("write response changed before it was taken");
      if (lite_previous_rvalid && !lite_previous_rready &&
          (s_axil_rvalid !== 1'b1 || s_axil_rresp !== lite_previous_rresp ||
           s_axil_rdata !== lite_previous_rdata))
        fail("read response changed before it was taken");
      if ((s_axil_bvalid === 1'b1 && s_axil_bready) || (s_axil_rvalid === 1'b1 && s_axil_rready))
        lite_outstanding = 0;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        lite_write_responses++;
        if (s_axil_bresp !== RESP_OKAY)
          lite_write_errors++;
      end
      lite_previous_bvalid = s_axil_bvalid === 1'b1;
      lite_previous_bready = s_axil_bready;
      lite_previous_bresp = s_axil_bresp;
      lite_previous_rvalid = s_axil_rvalid === 1'b1;
      lite_previous_rready = s_axil_rready;
      lite_previous_rresp = s_axil_rresp;
      lite_previous_rdata = s_axil_rdata;
    end else begin
      lite_outstanding = 0;
      lite_previous_bvalid = 0;
      lite_previous_rvalid = 0;
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  longint last_accept_cycle;
  realtime last_accept_time;
  int lite_timeout;

  // Step to a quiet point of the lite clock, a quarter sample period after its edge
  task automatic lite_quiet();
    @(posedge clk_lite);
    #(period_ns / 4.0);
  endtask

  task automatic axil_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            output bit [1:0] resp, input int data_delay = 0,
                            input int ready_delay = 0);
    int waited;
    lite_quiet();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = (data_delay == 0);
    waited = 0;
    while (!(s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      lite_quiet();
      waited++;
      if (waited == data_delay)
        s_axil_wvalid = 1;
      if (waited > lite_timeout) begin
        fail($sformatf("write to %h not accepted", addr));
        break;
      end
    end
    lite_quiet();
    last_accept_cycle = cycle;
    last_accept_time = $realtime;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    repeat (ready_delay) lite_quiet();
    s_axil_bready = 1;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      lite_quiet();
      waited++;
      if (waited > lite_timeout) begin
        fail($sformatf("no write response from %h", addr));
        break;
      end
    end
    resp = s_axil_bresp;
    lite_quiet();
    s_axil_bready = 0;
  endtask

  task automatic axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                           input int ready_delay = 0);
    int waited;
    lite_quiet();
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      lite_quiet();
      waited++;
      if (waited > lite_timeout) begin
        fail($sformatf("read of %h not accepted", addr));
        break;
      end
    end
    lite_quiet();
    last_accept_cycle = cycle;
    last_accept_time = $realtime;
    s_axil_arvalid = 0;
    repeat (ready_delay) lite_quiet();
    s_axil_rready = 1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      lite_quiet();
      waited++;
      if (waited > lite_timeout) begin
        fail($sformatf("no read response from %h", addr));
        break;
      end
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    lite_quiet();
    s_axil_rready = 0;
  endtask

  // Write with the response that the register model predicts
  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data,
                           input bit [3:0] strb = 4'hf);
    bit [1:0] expected;
    bit [1:0] resp;
    expected = regs.write(addr, data, strb);
    axil_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, addr, resp, expected));
  endtask

  // Read and compare the bits that the register model predicts
  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] expected_resp;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] resp;
    regs.read(addr, expected_resp, expected, mask);
    axil_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, expected_resp));
    else if (resp == RESP_OKAY && ((data ^ expected) & mask) != 0)
      fail($sformatf("read of %h: %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  task automatic reg_check(input bit [11:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic read_cycle_register(input bit [11:0] addr, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(addr, low);
    reg_read(addr + 12'h004, high);
    value = {high[13:0], low};
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // ---------------------------------------------------------------------
  // Programs

  task automatic write_state(int s, state_fields_t f);
    bit [63:0] w;
    w = state_pack(f);
    reg_write(REG_TABLE + 12'(8 * s), w[31:0]);
    reg_write(REG_TABLE + 12'(8 * s + 4), w[63:32]);
  endtask

  function automatic state_fields_t state_edge(int code, int next);
    state_fields_t f;
    f = state_default();
    f.sel_a = code;
    f.go = GO_ANY;
    f.fire = 1;
    f.next = next;
    return f;
  endfunction

  function automatic state_fields_t state_wait(int timeout, int next);
    state_fields_t f;
    f = state_default();
    f.go = GO_TIMER;
    f.timeout = timeout;
    f.next = next;
    return f;
  endfunction

  task automatic set_channel(int c, int level, int low, int high);
    reg_write(REG_CHANNEL + 12'(4 * c), {8'h00, 8'(high), 8'(low), 8'(level)});
  endtask

  task automatic set_thread(int t, int start, bit [31:0] limit0 = 0, bit [31:0] limit1 = 0);
    reg_write(REG_THREAD + 12'(16 * t), start);
    reg_write(REG_THREAD + 12'(16 * t + 4), limit0);
    reg_write(REG_THREAD + 12'(16 * t + 8), limit1);
  endtask

  // ---------------------------------------------------------------------
  // Control

  // Arm, then learn the load rotation from ARM_CYCLE
  task automatic arm();
    longint written;
    longint arm_cycle;
    bit [31:0] status;
    int tries;
    repeat (12) @(posedge clk_sample);
    model.hold_at(cycle);
    reg_write(REG_CTRL, 1);
    written = last_accept_cycle;
    tries = 0;
    do begin
      read_status(status);
      read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
      tries++;
    end while ((status[1:0] != 2'b01 || arm_cycle < written - 2) && tries < 100);
    if (tries >= 100)
      fail("the trigger did not start after arming");
    check_arm_cycle(arm_cycle, written - 2, written + threads + 10);
    if (!model.begin_armed(arm_cycle))
      fail($sformatf("ARM_CYCLE %0d lies before cycles the model already stepped", arm_cycle));
  endtask

  function automatic void check_arm_cycle(longint value, longint low, longint high);
    if (value % threads != 0)
      fail($sformatf("ARM_CYCLE %0d is not the first slot of a rotation", value));
    if (value < low || value > high)
      fail($sformatf("ARM_CYCLE %0d outside %0d to %0d", value, low, high));
  endfunction

  // Disarm, then learn the stopped rotation from STOP_CYCLE
  task automatic disarm();
    longint written;
    longint stop_cycle;
    model.hold_at(cycle);
    reg_write(REG_CTRL, 0);
    written = last_accept_cycle;
    wait_idle();
    read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
    check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
    model.end_armed(stop_cycle);
  endtask

  function automatic void check_stop_cycle(longint value, longint low, longint high);
    if (value % threads != 0)
      fail($sformatf("STOP_CYCLE %0d is not the first slot of a rotation", value));
    if (value < low || value > high)
      fail($sformatf("STOP_CYCLE %0d outside %0d to %0d", value, low, high));
  endfunction

  // Wait until running and disarming have cleared
  task automatic wait_idle();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      if (status[0] && !status[1])
        fail("STATUS.running set without STATUS.disarming after a disarm");
      tries++;
    end while (status[1:0] != 0 && tries < 100);
    if (tries >= 100)
      fail("STATUS.running or STATUS.disarming stayed set");
  endtask

  // Write CTRL.arm clear and then set, the second write presented while the first completes
  task automatic ctrl_back_to_back(output longint disarm_accept, output longint arm_accept);
    int waited;
    int responses_before;
    int errors_before;
    void'(regs.write(REG_CTRL, 0, 4'hf));
    void'(regs.write(REG_CTRL, 1, 4'hf));
    lite_quiet();
    s_axil_awaddr = REG_CTRL;
    s_axil_wdata = 0;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    responses_before = lite_write_responses;
    errors_before = lite_write_errors;
    for (int k = 0; k < 2; k++) begin
      waited = 0;
      while (s_axil_awready !== 1'b1 && waited <= lite_timeout) begin
        lite_quiet();
        waited++;
      end
      if (waited > lite_timeout)
        fail("CTRL write not accepted");
      lite_quiet();
      if (k == 0) begin
        disarm_accept = cycle;
        s_axil_wdata = 1;
      end else begin
        arm_accept = cycle;
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
    end
    waited = 0;
    while (lite_write_responses < responses_before + 2 && waited <= lite_timeout) begin
      lite_quiet();
      waited++;
    end
    if (lite_write_responses < responses_before + 2)
      fail("no response to a back-to-back CTRL write");
    if (lite_write_errors != errors_before)
      fail("CTRL write answered with an error");
    s_axil_bready = 0;
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic power_up();
    bit [31:0] data;
    bit [1:0] resp;
    rst_sample_n = 0;
    rst_lite_n = 0;
    rst_readout_n = 0;
    repeat (10) @(posedge clk_sample);
    #(period_ns / 4.0);
    rst_readout_n = 1;
    rst_lite_n = 1;
    rst_sample_n = 1;
    release_with_lite_edge = clk_lite;
    repeat (4) @(posedge clk_sample);
    checks_on = 1;
    axil_read(REG_INFO, data, resp);
    threads = int'(data[7:0]);
    note($sformatf("INFO reports %0d threads", threads));
    if (threads < 6 || threads > 12) begin
      fail($sformatf("INFO.THREADS %0d outside 6 to 12", threads));
      threads = 8;
    end
    regs.threads = threads;
    foreach (epochs[e])
      epochs[e].threads = threads;
    read_status(data);
    if (data[1:0] != 0)
      fail($sformatf("STATUS %h after power-up", data));
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS %h after clearing readout_reset", data));
  endtask

  // Wait for a sample edge that is, or is not, also a lite edge
  task automatic sample_edge_with_lite(bit with_lite);
    forever begin
      @(posedge clk_sample);
      #(period_ns / 4.0);
      if (clk_lite == with_lite)
        break;
    end
  endtask

  // Add DROP_QUEUE to the total before a sample reset clears it
  task automatic save_drop_queue();
    bit [31:0] count;
    reg_read(REG_DROP_QUEUE, count);
    drop_queue_base += count[15:0];
  endtask

  // Assert the sample reset a quarter cycle after an edge; the queue and FIFO may be discarded
  task automatic sample_reset(int hold_cycles, bit release_with_lite);
    longint r;
    discard_allowance += threads + 4 + 2;
    @(posedge clk_sample);
    #(period_ns / 4.0);
    r = cycle;
    model.cut_off(r + 1, r + 4);
    epoch_reset_time[epoch] = $realtime;
    sample_in_reset = 1;
    sample_reset_edge = sample_edge;
    lite_blocked = 1;
    lite_block_time = $realtime;
    rst_sample_n = 0;
    note($sformatf("sample reset asserted after cycle %0d", r));
    repeat (hold_cycles) @(posedge clk_sample);
    sample_edge_with_lite(release_with_lite);
    rst_sample_n = 1;
    release_with_lite_edge = release_with_lite;
    sample_in_reset = 0;
    lite_blocked = 0;
    sample_release_time = $realtime;
    note("sample reset released");
  endtask

  // ---------------------------------------------------------------------
  // Draining and accounting

  task automatic drain();
    longint last_word;
    int quiet;
    int guard;
    last_word = 0;
    foreach (pulses[i])
      if (pulses[i].epoch == epoch && pulses[i].last_word > last_word)
        last_word = pulses[i].last_word;
    guard = 0;
    while (cycle < last_word + 30 && guard < 20000) begin
      @(posedge clk_sample);
      guard++;
    end
    quiet = 0;
    guard = 0;
    while (quiet < 700 && guard < 40000) begin
      @(negedge clk_readout);
      guard++;
      if (m_axis_tvalid === 1'b1 || beat_index != 0)
        quiet = 0;
      else
        quiet++;
    end
    if (guard >= 40000)
      fail("the stream did not go idle");
  endtask

  task automatic account();
    bit [31:0] trig_count;
    bit [31:0] drop_queue;
    bit [31:0] drop_replaced;
    bit [31:0] drop_stale;
    longint unaccounted;
    repeat (8) @(posedge clk_lite);
    finish_trigger_check();
    reg_read(REG_TRIG_COUNT, trig_count);
    reg_read(REG_DROP_QUEUE, drop_queue);
    reg_read(REG_DROP_REPLACED, drop_replaced);
    reg_read(REG_DROP_STALE, drop_stale);
    if (trig_count != epoch_pulse_count[epoch])
      fail($sformatf("TRIG_COUNT %0d, %0d triggers seen since the sample reset", trig_count,
                     epoch_pulse_count[epoch]));
    unaccounted = pulses.size() - streamed_total - (drop_queue_base + drop_queue[15:0]) -
                  (drop_replaced_base + drop_replaced[15:0]) - (drop_stale_base + drop_stale[15:0]);
    note($sformatf("%0d triggers, %0d windows streamed, DROP_QUEUE %0d, DROP_REPLACED %0d, DROP_STALE %0d, %0d discarded by resets (at most %0d)",
                   pulses.size(), streamed_total, drop_queue_base + drop_queue[15:0],
                   drop_replaced_base + drop_replaced[15:0], drop_stale_base + drop_stale[15:0],
                   unaccounted, discard_allowance));
    if (unaccounted < 0 || unaccounted > discard_allowance)
      fail($sformatf("%0d triggers are not accounted for", unaccounted));
  endtask

  // DROP_QUEUE against the queue model, for an epoch with no other reset
  task automatic check_drop_queue();
    longint entry[$];
    longint last[$];
    int expected;
    bit [31:0] count;
    foreach (pulses[i])
      if (pulses[i].epoch == epoch) begin
        entry.push_back(pulses[i].cycle);
        last.push_back(pulses[i].last_word);
      end
    expected = trg_queue_model::drops(entry, last, threads);
    reg_read(REG_DROP_QUEUE, count);
    note($sformatf("DROP_QUEUE %0d, queue model %0d", count[15:0], expected));
    if (count[15:0] != expected)
      fail($sformatf("DROP_QUEUE %0d, expected %0d", count[15:0], expected));
  endtask

  // Read a drop count in the readout domain after its synchronizer has settled
  task automatic read_drop(input bit [11:0] addr, output int value);
    bit [31:0] data;
    repeat (6) @(posedge clk_lite);
    reg_read(addr, data);
    value = int'(data[15:0]);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Change m_axis_tready away from the readout clock edge
  task automatic set_tready(bit value);
    @(posedge clk_readout);
    #(0.1 * readout_period_ns);
    m_axis_tready = value;
  endtask

  // Wait for a number of sample cycles
  task automatic run_cycles(int count);
    repeat (count) @(posedge clk_sample);
  endtask

  // Idle every thread from start on state 255
  task automatic idle_all_threads();
    state_fields_t f;
    f = state_default();
    write_state(255, f);
    for (int t = 0; t < threads; t++)
      set_thread(t, 255);
  endtask

  // Wait until the current cycle falls in slot, at a lite edge
  task automatic wait_slot(int slot);
    for (int tries = 0; tries < 4 * threads; tries++) begin
      @(posedge clk_lite);
      #(period_ns / 4.0);
      if ((cycle + 2) % threads == slot)
        return;
    end
  endtask

  // Workload mix: every thread busy, a trigger about every 115 cycles
  task automatic load_mix();
    state_fields_t f;
    int base;
    set_wave(0, WAVE_TRIANGLE, 3680, 0, 0, 255);
    set_wave(1, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(2, WAVE_SQUARE, 3680, 900, 20, 230);
    set_wave(3, WAVE_TRIANGLE, 3680, 1800, 0, 255);
    set_wave(4, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(5, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(6, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(7, WAVE_SAW, 1000, 0, 0, 255);
    set_channel(0, 128, 0, 255);
    set_channel(1, 128, 100, 139);
    set_channel(2, 128, 0, 255);
    set_channel(3, 200, 0, 255);
    set_channel(4, 128, 0, 255);
    set_channel(5, 128, 0, 255);
    set_channel(6, 250, 0, 30);
    set_channel(7, 128, 0, 255);
    reg_write(REG_PATTERN, 32'h0001_0000);
    reg_write(REG_PATTERN + 12'h004, 32'h0011_0000);

    for (int t = 0; t < threads; t++) begin
      base = 16 * t;
      case (t % 8)
        0: begin
          write_state(base, state_edge(code_rise(0), base));
          set_thread(t, base);
        end
        1: begin
          f = state_default();
          f.sel_a = code_inside(1);
          f.count = 1;
          f.go = GO_COUNT0;
          f.fire = 1;
          f.clear = 1;
          f.next = base;
          write_state(base, f);
          set_thread(t, base, 560);
        end
        2, 3: begin
          write_state(base, state_edge(code_rise(2), base));
          set_thread(t, base);
        end
        4: begin
          f = state_default();
          f.sel_a = code_above(3);
          f.go = GO_ANY;
          f.next = base + 1;
          write_state(base, f);
          f = state_edge(code_fall(3), base);
          f.timeout = 64;
          f.timeout_state = base;
          write_state(base + 1, f);
          set_thread(t, base);
        end
        5: begin
          f = state_edge(code_pattern(0), base + 1);
          f.combine = COMBINE_AND_NOT;
          f.sel_b = 40;
          write_state(base, f);
          write_state(base + 1, state_wait(900, base));
          set_thread(t, base);
        end
        6: begin
          f = state_wait(920, base);
          f.sel_a = code_above(7);
          f.count = 2;
          f.fire = 1;
          write_state(base, f);
          set_thread(t, base);
        end
        default: begin
          f = state_default();
          f.sel_a = code_above(6);
          f.combine = COMBINE_OR;
          f.sel_b = code_fall(6);
          f.go = GO_NONE;
          f.fire = 1;
          f.next = base + 1;
          write_state(base, f);
          write_state(base + 1, state_wait(880, base));
          set_thread(t, base);
        end
      endcase
    end
  endtask

  task automatic test_workload();
    int run_length;
    run_length = 24000;
    note("loading the workload mix");
    invalid_rate = 1;
    reg_write(REG_PRETRIG, 32);
    load_mix();
    arm();
    for (int part = 0; part < 8; part++) begin
      run_cycles(run_length / 8);
      note($sformatf("%0d triggers, %0d windows streamed", pulses.size(), windows_streamed));
    end
    disarm();
    drain();
    account();
    check_drop_queue();
    if (window_pairs == 0)
      fail("no pair of consecutive windows was measured");
    $display("FIGURE window_cycles %0d", window_cycles_max);
    $display("FIGURE skipped_positions %0d", skipped_positions);
    $display("FIGURE trigger_latency_cycles %0d", trigger_latency_max);
    if (window_cycles_max > 257)
      fail($sformatf("window_cycles %0d above 257", window_cycles_max));
    if (trigger_latency_max > 10 || trigger_latency_max == 0)
      fail($sformatf("trigger_latency_cycles %0d", trigger_latency_max));
    if (pulses.size() < run_length / 160)
      fail($sformatf("only %0d triggers in %0d cycles", pulses.size(), run_length));
  endtask

  // Queue full: one thread firing in every rotation, then every thread
  task automatic test_queue_full();
    int streamed_before;
    int expected;
    for (int c = 0; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    idle_all_threads();
    write_state(1, state_edge(CODE_ONE, 1));
    set_thread(0, 1);
    note("one thread firing in every rotation");
    streamed_before = windows_streamed;
    arm();
    run_cycles(2400);
    disarm();
    expected = int'(2400 * period_ns / (257 * readout_period_ns)) - 2;
    if (windows_streamed - streamed_before < expected)
      fail($sformatf("%0d windows streamed while one thread fired in every rotation, expected %0d",
                     windows_streamed - streamed_before, expected));
    check_drop_queue();

    note("every thread firing");
    for (int t = 0; t < threads; t++)
      set_thread(t, 1);
    streamed_before = windows_streamed;
    arm();
    run_cycles(1800);
    disarm();
    expected = int'(1800 * period_ns / (257 * readout_period_ns)) - 2;
    if (windows_streamed - streamed_before < expected)
      fail($sformatf("%0d windows streamed while every thread fired, expected %0d",
                     windows_streamed - streamed_before, expected));
    drain();
    account();
    check_drop_queue();

    // Run the bursts twice, the second time one descriptor later, so that
    // the bursts start at descriptor positions of both parities
    note("bursts of four windows leaving at the queue boundary");
    queue_bursts(0);
    note("the same bursts after one more window");
    queue_bursts(1);
    drain();
    account();
    check_drop_queue();
  endtask

  // Threads fire in waves of four consecutive slots, wave w one rotation
  // after wave w - 1, so that the descriptors of a wave leave the queue in
  // four consecutive cycles. Each thread fires again in the first cycle in
  // which the queue may take a trigger into its last entry, because the timer
  // period plus PRETRIG is 130 cycles and every trigger is stamped at the
  // first position of its window. The queue is full at each refire, so a
  // descriptor that leaves late drops the trigger behind it.
  task automatic queue_bursts(bit lead_window);
    state_fields_t f;
    int steps;
    int period;
    int shift;
    steps = 130 / threads;
    period = steps * threads;
    shift = lead_window ? 1 : 0;

    // Fire every period
    f = state_wait(period, 50);
    f.sel_a = CODE_ONE;
    f.fire = 1;
    write_state(50, f);

    // Take one step first, firing once or not
    f = state_edge(CODE_ONE, 50);
    write_state(51, f);
    f.fire = 0;
    write_state(52, f);

    // Hold each later wave back by one more rotation
    for (int wave = 1; 4 * wave < threads; wave++)
      write_state(52 + wave, state_wait((wave + shift) * threads, 50));

    for (int t = 0; t < threads; t++)
      if (t >= 4)
        set_thread(t, 52 + t / 4);
      else if (lead_window)
        set_thread(t, (t == 0) ? 51 : 52);
      else
        set_thread(t, 50);
    reg_write(REG_PRETRIG, 130 - period);
    arm();
    run_cycles(7 * period / 2);
    disarm();
    note($sformatf("%0d triggers so far", pulses.size()));
    check_drop_queue();
  endtask

  // Back-pressure, replaced and stale windows
  task automatic test_stream();
    int replaced_before;
    int stale_before;
    int replaced_after;
    int stale_after;
    int guard;
    if (start_cycle > 0) begin
      note($sformatf("idling until cycle %0d", start_cycle));
      while (cycle < start_cycle) begin
        run_cycles(int'((start_cycle - cycle > 65536) ? 65536 : start_cycle - cycle));
        note($sformatf("cycle %0d", cycle));
      end
    end
    set_wave(0, WAVE_TRIANGLE, 1200, 0, 0, 255);
    set_wave(1, WAVE_SQUARE, 1000, 300, 10, 240);
    for (int c = 2; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_channel(0, 128, 0, 255);
    set_channel(1, 100, 0, 255);
    idle_all_threads();
    write_state(1, state_edge(code_rise(0), 1));
    write_state(2, state_edge(code_rise(1), 2));
    set_thread(0, 1);
    set_thread(1 % threads, 2);
    reg_write(REG_PRETRIG, 64);
    arm();

    note("random back-pressure");
    for (int i = 0; i < 3000; i++)
      set_tready(test_random.chance(700));
    set_tready(1);

    note("long stall with windows arriving");
    guard = 0;
    while (beat_index < 20 && guard < 5000) begin
      @(posedge clk_readout);
      guard++;
    end
    set_tready(0);
    run_cycles(1500);
    disarm();
    run_cycles(450);
    read_drop(REG_DROP_REPLACED, replaced_before);
    read_drop(REG_DROP_STALE, stale_before);
    set_tready(1);
    drain();
    read_drop(REG_DROP_REPLACED, replaced_after);
    read_drop(REG_DROP_STALE, stale_after);
    note($sformatf("after the stall: DROP_REPLACED %0d to %0d, DROP_STALE %0d to %0d",
                   replaced_before, replaced_after, stale_before, stale_after));
    if (stale_after != stale_before + 1)
      fail("the window left waiting through the stall was not discarded as stale");
    if (replaced_before == 0)
      fail("no waiting window was replaced during the stall");
    account();
  endtask

  // Conditions on invalid words: inverted, constant, A and not B, no match
  task automatic test_conditions();
    state_fields_t f;
    int base;
    set_wave(0, WAVE_CONSTANT, 2, 0, 200, 200);
    set_wave(1, WAVE_SQUARE, 800, 0, 50, 200);
    set_wave(2, WAVE_CONSTANT, 2, 0, 90, 90);
    set_wave(3, WAVE_SQUARE, 16, 0, 10, 240);
    set_wave(4, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(5, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(6, WAVE_SAW, 2000, 0, 0, 255);
    set_wave(7, WAVE_TRIANGLE, 600, 0, 0, 255);
    set_channel(0, 100, 0, 255);
    set_channel(1, 100, 0, 255);
    set_channel(2, 50, 0, 255);
    set_channel(3, 128, 0, 255);
    set_channel(4, 128, 40, 200);
    set_channel(5, 128, 0, 200);
    set_channel(6, 128, 20, 60);
    set_channel(7, 64, 100, 160);
    reg_write(REG_PATTERN + 12'h008, 32'h0000_1010);
    reg_write(REG_PATTERN + 12'h00c, 32'h0001_1011);
    reg_write(REG_PATTERN + 12'h010, 32'h1000_0000);
    reg_write(REG_PATTERN + 12'h014, 32'hf000_0000);
    reg_write(REG_PRETRIG, 20);

    for (int t = 0; t < threads; t++) begin
      base = 16 * t;
      case (t % 8)
        0: begin
          f = state_edge(code_above(0), base);
          f.inv_a = 1;
          write_state(base, f);
          set_thread(t, base);
        end
        1: begin
          f = state_default();
          f.sel_a = CODE_ONE;
          f.count = 1;
          f.go = GO_COUNT0;
          f.fire = 1;
          f.clear = 1;
          f.next = base;
          write_state(base, f);
          set_thread(t, base, 600);
        end
        2: begin
          f = state_edge(CODE_ONE, base + 1);
          f.combine = COMBINE_AND_NOT;
          f.sel_b = code_above(1);
          write_state(base, f);
          write_state(base + 1, state_wait(300, base));
          set_thread(t, base);
        end
        3: begin
          f = state_edge(code_rise(2), base + 1);
          f.go = GO_NONE;
          write_state(base, f);
          write_state(base + 1, state_wait(120, base));
          set_thread(t, base);
        end
        4: begin
          f = state_default();
          f.sel_a = code_rise(3);
          f.combine = COMBINE_OR;
          f.sel_b = code_fall(3);
          f.count = 3;
          f.go = GO_COUNT1;
          f.fire = 1;
          f.clear = 1;
          f.next = base;
          write_state(base, f);
          set_thread(t, base, 0, 70);
        end
        5: begin
          f = state_default();
          f.sel_a = code_pattern(1);
          f.inv_a = 1;
          f.combine = COMBINE_AND;
          f.sel_b = code_inside(4);
          f.count = 1;
          f.go = GO_COUNT0;
          f.fire = 1;
          f.clear = 1;
          f.next = base + 1;
          write_state(base, f);
          f = state_edge(code_pattern(2), base);
          f.inv_a = 1;
          f.combine = COMBINE_OR;
          f.sel_b = 50;
          f.timeout = 200;
          f.timeout_state = base;
          f.fire = 0;
          write_state(base + 1, f);
          set_thread(t, base, 150);
        end
        6: begin
          f = state_wait(500, base);
          f.sel_a = CODE_ONE;
          f.inv_a = 1;
          f.combine = COMBINE_OR;
          f.sel_b = 45;
          f.fire = 1;
          write_state(base, f);
          set_thread(t, base);
        end
        default: begin
          f = state_edge(code_inside(6), base + 1);
          f.go = GO_NONE;
          f.combine = COMBINE_AND;
          f.sel_b = code_fall(7);
          f.inv_b = 1;
          write_state(base, f);
          f = state_default();
          f.sel_a = code_rise(7);
          f.go = GO_ANY;
          f.next = base;
          f.timeout = 400;
          f.timeout_state = base;
          write_state(base + 1, f);
          set_thread(t, base);
        end
      endcase
    end

    invalid_rate = 15;
    arm();
    for (int part = 0; part < 4; part++) begin
      run_cycles(2000);
      note($sformatf("%0d triggers, %0d windows streamed", pulses.size(), windows_streamed));
    end
    disarm();
    sweep_event_codes();
    invalid_rate = 0;
    drain();
    account();
    check_drop_queue();
  endtask

  // Count every event code over every window position, so that each event
  // bit of each word shifts the trigger times when it is wrong
  task automatic sweep_event_codes();
    state_fields_t f;
    int codes[$];
    int code_index;
    for (int k = 0; k < 36; k++)
      codes.push_back(k);
    codes.push_back(36);
    codes.push_back(49);
    codes.push_back(62);
    codes.push_back(CODE_ONE);
    for (int c = 0; c < 8; c++) begin
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
      set_channel(c, 80 + 12 * c, 40 + 6 * c, 150 + 10 * c);
    end
    for (int m = 0; m < 4; m++) begin
      reg_write(REG_PATTERN + 12'(8 * m), (m % 2 == 0) ? 32'(1) << (4 * m) : 32'(1) << (4 * m + 17));
      reg_write(REG_PATTERN + 12'(8 * m + 4), (32'(1) << (4 * m)) | (32'(1) << (4 * m + 17)));
    end
    invalid_rate = 4;
    code_index = 0;
    while (code_index < codes.size()) begin
      for (int t = 0; t < threads; t++) begin
        f = state_default();
        f.sel_a = codes[(code_index + t) % codes.size()];
        f.inv_a = code_index + t >= codes.size();
        f.count = 1;
        f.go = GO_COUNT0;
        f.fire = 1;
        f.clear = 1;
        f.next = 200 + t;
        write_state(200 + t, f);
        set_thread(t, 200 + t, 50 + 7 * t);
      end
      note($sformatf("counting event codes from list entry %0d", code_index));
      arm();
      run_cycles(480);
      disarm();
      code_index += threads;
    end
  endtask

  // Arming and disarming in every slot, quick disarm and re-arm, table loads racing the pipeline
  task automatic test_arming();
    state_fields_t f;
    bit [MAX_THREADS-1:0] arm_slots;
    bit [MAX_THREADS-1:0] stop_slots;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [31:0] status;
    longint written;
    longint stop_cycle;
    longint arm_cycle;
    int tries;

    set_wave(0, WAVE_TRIANGLE, 800, 0, 0, 255);
    set_wave(1, WAVE_TRIANGLE, 1000, 200, 0, 255);
    for (int c = 2; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_channel(0, 128, 0, 255);
    set_channel(1, 128, 0, 255);
    write_state(120, state_edge(code_rise(0), 120));
    for (int t = 0; t < threads; t++) begin
      write_state(100 + t, state_edge(CODE_ONE, 120));
      set_thread(t, 100 + t);
    end
    reg_write(REG_PRETRIG, 127);
    arm_slots = '0;
    stop_slots = '0;

    // Arm and disarm at each slot, the two parities in two sample epochs
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < threads; slot++) begin
        wait_slot(slot);
        model.hold_at(cycle);
        reg_write(REG_CTRL, 1);
        written = last_accept_cycle;
        tries = 0;
        do begin
          read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
          tries++;
        end while (arm_cycle < written - 2 && tries < 50);
        check_arm_cycle(arm_cycle, written - 2, written + threads + 10);
        if (!model.begin_armed(arm_cycle))
          fail($sformatf("ARM_CYCLE %0d lies before cycles already stepped", arm_cycle));
        arm_slots[written % threads] = 1;
        run_cycles(3 * threads + test_random.below(40));
        wait_slot((slot * 3 + half) % threads);
        model.hold_at(cycle);
        reg_write(REG_CTRL, 0);
        written = last_accept_cycle;
        stop_slots[written % threads] = 1;
        wait_idle();
        read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
        check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
        model.end_armed(stop_cycle);
      end
      if (half == 0) begin
        drain();
        save_drop_queue();
        sample_reset(6, !release_with_lite_edge);
      end
    end
    note($sformatf("arm writes landed in slots %b, disarm writes in slots %b", arm_slots,
                   stop_slots));
    for (int slot = 0; slot < threads; slot++)
      if (!arm_slots[slot])
        fail($sformatf("no arm write landed in slot %0d", slot));

    // Quick disarm and re-arm within one rotation
    note("quick disarm and re-arm");
    arm();
    run_cycles(5 * threads);
    model.hold_at(cycle);
    reg_write(REG_CTRL, 0);
    written = last_accept_cycle;
    reg_write(REG_CTRL, 1);
    if (last_accept_cycle - written >= threads)
      note($sformatf("re-arm came %0d cycles after the disarm", last_accept_cycle - written));
    read_status(status);
    tries = 0;
    do begin
      read_status(status);
      read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
      tries++;
    end while ((status[1:0] != 2'b01 || arm_cycle < written) && tries < 100);
    read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
    check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
    check_arm_cycle(arm_cycle, stop_cycle + 1, stop_cycle + 3 * threads + 20);
    model.end_armed(stop_cycle);
    if (!model.begin_armed(arm_cycle))
      fail($sformatf("ARM_CYCLE %0d lies before cycles already stepped", arm_cycle));
    run_cycles(6 * threads);

    // Rewrite arm while armed, which changes nothing
    note("arm written again while armed");
    read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
    reg_write(REG_CTRL, 1);
    run_cycles(3 * threads);
    read_status(status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS %h after writing arm again while armed", status));
    begin
      longint arm_again;
      longint stop_again;
      read_cycle_register(REG_ARM_CYCLE_LO, arm_again);
      read_cycle_register(REG_STOP_CYCLE_LO, stop_again);
      if (arm_again != arm_cycle || stop_again != stop_cycle)
        fail($sformatf("ARM_CYCLE %0d and STOP_CYCLE %0d moved to %0d and %0d when arm was written again",
                       arm_cycle, stop_cycle, arm_again, stop_again));
    end

    // Disarm and re-arm back to back, each pair starting in another slot
    note("back-to-back disarm and re-arm in every slot");
    for (int slot = 0; slot < threads; slot++) begin
      longint rearmed;
      wait_slot(slot);
      model.hold_at(cycle);
      ctrl_back_to_back(written, rearmed);
      if (slot == 0)
        note($sformatf("re-arm accepted %0d cycles after the disarm", rearmed - written));
      tries = 0;
      do begin
        read_status(status);
        read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
        tries++;
      end while ((status[1:0] != 2'b01 || arm_cycle < written) && tries < 100);
      if (tries >= 100)
        fail($sformatf("no load rotation after a disarm and re-arm from slot %0d", slot));
      read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
      check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
      check_arm_cycle(arm_cycle, stop_cycle + 1, stop_cycle + 3 * threads + 20);
      model.end_armed(stop_cycle);
      if (!model.begin_armed(arm_cycle))
        fail($sformatf("ARM_CYCLE %0d lies before cycles already stepped", arm_cycle));
      run_cycles(2 * threads + test_random.below(threads));
    end

    // Table access while armed is refused and changes nothing
    reg_write(REG_TABLE + 12'(8 * 120), 32'h0);
    reg_check(REG_TABLE + 12'(8 * 120));

    // Disarm, then a table write that waits for the pipeline, then re-arm
    note("table write racing the pipeline");
    old_word = regs.table_word[120];
    model.hold_at(cycle);
    reg_write(REG_CTRL, 0);
    written = last_accept_cycle;
    f = state_edge(code_rise(1), 120);
    reg_write(REG_TABLE + 12'(8 * 120), state_pack(f) & 64'hffff_ffff);
    new_word = regs.table_word[120];
    regs.table_word[120] = old_word;
    wait_idle();
    read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
    check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
    model.end_armed(stop_cycle);
    model.advance();
    regs.table_word[120] = new_word;
    reg_check(REG_TABLE + 12'(8 * 120));
    arm();
    run_cycles(900);

    // Disarm and re-arm with a table access between them
    note("disarm, table access, re-arm");
    model.hold_at(cycle);
    reg_write(REG_CTRL, 0);
    written = last_accept_cycle;
    old_word = regs.table_word[120];
    reg_check(REG_TABLE + 12'(8 * 120 + 4));
    reg_write(REG_CTRL, 1);
    tries = 0;
    do begin
      read_status(status);
      read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
      tries++;
    end while ((status[1:0] != 2'b01 || arm_cycle < written) && tries < 100);
    read_cycle_register(REG_STOP_CYCLE_LO, stop_cycle);
    check_stop_cycle(stop_cycle, written - 2, written + threads + 10);
    check_arm_cycle(arm_cycle, stop_cycle + 1, stop_cycle + 3 * threads + 40);
    model.end_armed(stop_cycle);
    if (!model.begin_armed(arm_cycle))
      fail($sformatf("ARM_CYCLE %0d lies before cycles already stepped", arm_cycle));
    run_cycles(600);
    disarm();
    drain();
    account();
  endtask

  // A table access waiting for the pipeline when the sample reset arrives
  task automatic test_table_reset();
    bit [63:0] kept;
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] pretrig;
    longint accepted;
    for (int c = 0; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    idle_all_threads();
    kept = 64'h0012_3456_789a_bcde;
    reg_write(REG_TABLE + 12'(8 * 200), kept[31:0]);
    reg_write(REG_TABLE + 12'(8 * 200 + 4), kept[63:32]);
    reg_check(REG_TABLE + 12'(8 * 200));
    reg_check(REG_TABLE + 12'(8 * 200 + 4));

    for (int round = 0; round < 2; round++) begin
      arm();
      run_cycles(4 * threads);
      note(round == 0 ? "table write waiting for the pipeline, then a sample reset"
                      : "table read waiting for the pipeline, then a sample reset");

      // Clear arm early in a rotation, so that the pipeline still runs when the access arrives
      do
        lite_quiet();
      while ((cycle + 2) % threads > 1);
      model.hold_at(cycle);
      reg_write(REG_CTRL, 0);
      fork
        begin
          if (round == 0)
            axil_write(REG_TABLE + 12'(8 * 200), 32'hffff_ffff, 4'hf, resp);
          else
            axil_read(REG_TABLE + 12'(8 * 200 + 4), data, resp);
        end
        begin
          do
            lite_quiet();
          while (!((s_axil_awvalid && s_axil_awready === 1'b1) ||
                   (s_axil_arvalid && s_axil_arready === 1'b1)));
          accepted = cycle;
          sample_reset(6, round[0]);
        end
      join
      if (resp !== RESP_SLVERR)
        fail($sformatf("waiting table access ended with response %0d across a sample reset", resp));

      // Accept either word from a write that ended with SLVERR, but no mixture
      if (round == 0) begin
        axil_read(REG_TABLE + 12'(8 * 200), data, resp);
        if (resp === RESP_OKAY && data === 32'hffff_ffff) begin
          note("the refused table write took effect");
          void'(regs.write(REG_TABLE + 12'(8 * 200), 32'hffff_ffff, 4'hf));
        end
      end
      reg_check(REG_TABLE + 12'(8 * 200));
      reg_check(REG_TABLE + 12'(8 * 200 + 4));
      reg_check(REG_TABLE + 12'(8 * 255));
      reg_check(REG_TABLE + 12'(8 * 255 + 4));
    end

    // A register read and a table read presented as the sample reset asserts
    note("accesses presented at the sample reset");
    reg_write(REG_PRETRIG, 77);
    fork
      begin
        axil_read(REG_PRETRIG, pretrig, resp);
        if (resp !== RESP_OKAY || pretrig !== 32'd77)
          fail($sformatf("PRETRIG read across a sample reset: response %0d data %0d", resp, pretrig));
      end
      sample_reset(6, 1'b0);
    join
    fork
      begin
        axil_read(REG_TABLE + 12'(8 * 200), data, resp);
        if (resp == RESP_OKAY && data !== regs.table_word[200][31:0])
          fail($sformatf("table read across a sample reset returned %h", data));
      end
      sample_reset(6, 1'b1);
    join

    // A write presented during the reset is taken after the release
    fork
      sample_reset(10, 1'b0);
      begin
        repeat (3) @(posedge clk_sample);
        reg_write(REG_PRETRIG, 5);
        if (last_accept_time < sample_release_time)
          fail("write accepted during the sample reset");
      end
    join
    reg_check(REG_PRETRIG);
    reg_check(REG_TABLE + 12'(8 * 200));
    reg_check(REG_TABLE + 12'(8 * 200 + 4));
    drain();
    account();
  endtask

  // Sample reset with one window streaming and another waiting
  task automatic test_reset_sample();
    state_fields_t f;
    int stale_before;
    int stale_after;
    int gap_before;
    int guard;
    longint stall_cycle;
    bit [31:0] data;
    bit [1:0] resp;
    realtime accepted_at;
    longint arm_cycle;
    bit found;

    for (int c = 0; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(1, WAVE_TRIANGLE, 1600, 0, 0, 255);
    set_channel(1, 128, 0, 255);
    idle_all_threads();
    write_state(10, state_edge(CODE_ONE, 11));
    write_state(11, state_default());
    write_state(12, state_edge(code_rise(1), 12));
    f = state_wait(600, 13);
    f.fire = 1;
    write_state(13, f);
    set_thread(0, 10);
    set_thread(1, 12);
    set_thread(2, 13);
    reg_write(REG_PRETRIG, 100);
    arm();
    run_cycles(1300);

    // Stall the stream near the end of a window, until a newer window waits
    note("stalling a window with a newer one waiting");
    guard = 0;
    while (beat_index < 240 && guard < 20000) begin
      @(posedge clk_readout);
      guard++;
    end
    set_tready(0);
    stall_cycle = cycle;
    found = 0;
    guard = 0;
    while (!found && guard < 3000) begin
      run_cycles(10);
      guard += 10;
      foreach (pulses[i])
        if (pulses[i].epoch == epoch && pulses[i].cycle > stall_cycle &&
            pulses[i].last_word + 60 < cycle)
          found = 1;
    end
    if (!found)
      fail("no window came to wait behind the stalled one");
    read_drop(REG_DROP_STALE, stale_before);
    gap_before = windows_gap;

    // Present a read during the reset, so that it is taken right after the release
    save_drop_queue();
    fork
      sample_reset(8, 1'b1);
      begin
        repeat (4) @(posedge clk_sample);
        axil_read(REG_PRETRIG, data, resp);
        accepted_at = last_accept_time;
        if (resp !== RESP_OKAY || data !== 32'd100)
          fail($sformatf("PRETRIG read after the sample reset: response %0d data %0d", resp, data));
      end
    join
    set_tready(1);
    if (accepted_at - sample_release_time > 12 * period_ns)
      fail($sformatf("first access after the sample reset taken %0.1f ns after the release",
                     accepted_at - sample_release_time));
    reg_check(REG_CTRL);
    read_cycle_register(REG_ARM_CYCLE_LO, arm_cycle);
    if (arm_cycle != 0)
      fail($sformatf("ARM_CYCLE %0d after a sample reset while armed", arm_cycle));

    // Count the discarded waiting window before new windows can grow stale
    read_drop(REG_DROP_STALE, stale_after);
    if (stale_after != stale_before + 1)
      fail($sformatf("DROP_STALE went from %0d to %0d across the sample reset, expected one more",
                     stale_before, stale_after));
    run_cycles(1500);
    if (windows_gap == gap_before)
      fail("no window reaching back before the sample reset carried the gap flag");
    disarm();
    drain();
    account();
    reset_sweep_address_zero();
  endtask

  // Rise of channel 0 for the reset sweep
  localparam int RISE_WORD = 512;
  localparam int RISE_PERIOD = 4096;

  // Put the rise at the first position of word RISE_WORD of the new epoch
  task automatic place_rise();
    longint position;
    while (high_edges < 4)
      @(negedge clk_sample);
    position = 4 * (epoch_word0_edge[epoch] + RISE_WORD);
    set_wave(0, WAVE_SQUARE, RISE_PERIOD, int'((RISE_PERIOD - position % RISE_PERIOD) % RISE_PERIOD),
             20, 230);
  endtask

  // Sweep sample resets across the read of history address 0 by an old
  // window. Each epoch has one trigger, at the rise of channel 0 in word 512,
  // whose window holds that word at index 64 with PRETRIG at 64. Every round
  // asserts the reset one beat later against the stream, from 14 beats before
  // the word's first beat to 1 beat after it, so that the read of the word
  // meets every step of the reset on its way to the readout side.
  task automatic reset_sweep_address_zero();
    int guard;
    int lead;
    note("sample resets swept across the read of history address 0");
    for (int c = 1; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_channel(0, 128, 0, 255);
    idle_all_threads();
    write_state(60, state_edge(code_rise(0), 255));
    set_thread(0, 60);
    reg_write(REG_PRETRIG, 64);
    save_drop_queue();
    sample_reset(6, !release_with_lite_edge);
    place_rise();
    arm();
    for (int round = 0; round < 16; round++) begin
      lead = 14 - round;

      // Wait for the window, then take DROP_QUEUE before its beats come near the word
      guard = 0;
      while (!(window_model != null && window_epoch == epoch &&
               window_pulse.first_word == RISE_WORD - 64) && guard < 20000) begin
        @(posedge clk_readout);
        guard++;
      end
      if (guard >= 20000) begin
        fail($sformatf("the window of word %0d did not stream in round %0d", RISE_WORD, round));
        break;
      end
      save_drop_queue();
      while (beat_index < 2 * 64 + 1 - lead && window_model != null)
        @(posedge clk_readout);
      note($sformatf("round %0d: reset at beat %0d, the word's first beat is %0d", round,
                     beat_index - 1, 2 * 64));
      sample_reset(6, round[0]);
      place_rise();
    end
    disarm();
    drain();
    account();
  endtask

  // Lite reset in each slot of a rotation under a counter-limit program
  task automatic test_reset_lite();
    state_fields_t f;
    bit [31:0] data;
    bit [1:0] resp;
    longint r;
    realtime released;
    for (int c = 2; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(0, WAVE_CONSTANT, 2, 0, 200, 200);
    set_wave(1, WAVE_TRIANGLE, 400, 0, 0, 255);
    f = state_default();
    f.sel_a = code_above(0);
    f.count = 1;
    f.go = GO_COUNT0;
    f.fire = 1;
    f.clear = 1;
    f.next = 20;
    write_state(20, f);
    write_state(21, state_edge(code_rise(1), 21));
    write_state(22, state_default());

    for (int slot = 0; slot < threads; slot++) begin
      set_channel(0, 100, 0, 255);
      set_channel(1, 128, 0, 255);
      reg_write(REG_PRETRIG, 16);
      for (int t = 0; t < threads; t++)
        set_thread(t, (t == 0) ? 20 : (t == 1) ? 21 : 22, (t == 0) ? 32'd1000000 : 32'd0);
      arm();
      run_cycles(test_random.range(60, 200));
      do begin
        @(posedge clk_sample);
        #(period_ns / 4.0);
      end while (cycle % threads != slot);
      r = cycle;
      model.cut_off(r + 1, r + 8);
      regs.reset();
      lite_blocked = 1;
      lite_block_time = $realtime;
      rst_lite_n = 0;
      note($sformatf("lite reset asserted after cycle %0d, slot %0d", r, r % threads));
      repeat (4) @(posedge clk_lite);
      #(period_ns * (0.3 + slot % 3));
      rst_lite_n = 1;
      released = $realtime;
      lite_blocked = 0;
      axil_read(REG_THREAD + 12'h004, data, resp);
      if (last_accept_time - released > 12 * period_ns)
        fail($sformatf("first access after the lite reset taken %0.1f ns after the release",
                       last_accept_time - released));
      if (resp !== RESP_OKAY || data !== 0)
        fail($sformatf("LIMIT0 after a lite reset: response %0d data %h", resp, data));
      reg_check(REG_CTRL);
      reg_check(REG_PRETRIG);
      reg_check(REG_CHANNEL);
      run_cycles(4 * threads + 40);
      if (slot == threads / 2 - 1) begin
        drain();
        save_drop_queue();
        sample_reset(6, !release_with_lite_edge);
      end
    end
    drain();
    account();
  endtask

  // Readout reset in mid-window with triggers going on
  task automatic test_reset_readout();
    state_fields_t f;
    bit [31:0] data;
    int replaced;
    int stale;
    int guard;
    bit fresh;
    longint released_edge;
    for (int c = 1; c < 8; c++)
      set_wave(c, WAVE_NOISE, 2, 0, 0, 255);
    set_wave(0, WAVE_TRIANGLE, 480, 0, 0, 255);
    set_channel(0, 128, 0, 255);
    idle_all_threads();
    write_state(1, state_edge(code_rise(0), 1));
    f = state_wait(350, 2);
    f.fire = 1;
    write_state(2, f);
    set_thread(0, 1);
    set_thread(1, 2);
    reg_write(REG_PRETRIG, 40);
    arm();
    run_cycles(1500);

    note("readout reset in mid-window");
    guard = 0;
    while (beat_index < 100 && guard < 5000) begin
      @(posedge clk_readout);
      guard++;
    end
    read_drop(REG_DROP_REPLACED, replaced);
    read_drop(REG_DROP_STALE, stale);
    drop_replaced_base += replaced;
    drop_stale_base += stale;
    discard_allowance += 1 + 4 + 2;
    @(posedge clk_readout);
    #(0.25 * readout_period_ns);
    rst_readout_n = 0;
    run_cycles(100);
    read_drop(REG_DROP_REPLACED, replaced);
    read_drop(REG_DROP_STALE, stale);
    if (replaced != 0 || stale != 0)
      fail($sformatf("drop counts %0d and %0d during the readout reset", replaced, stale));
    run_cycles(200);
    @(posedge clk_readout);
    #(0.41 * readout_period_ns);
    rst_readout_n = 1;
    released_edge = readout_edge;
    fresh = 0;
    foreach (pulses[i])
      if (pulses[i].epoch == epoch && !pulses[i].streamed && pulses[i].last_word + 20 < cycle &&
          pulses[i].last_word + 120 > cycle)
        fresh = 1;
    note($sformatf("readout reset released, %s window waiting", fresh ? "a fresh" : "no fresh"));
    guard = 0;
    while (m_axis_tvalid !== 1'b1 && guard < 400) begin
      @(posedge clk_readout);
      guard++;
    end
    if (fresh && guard > 40)
      fail($sformatf("stream started %0d readout cycles after the readout reset", guard));
    read_status(data);
    if (!data[2])
      fail("STATUS.readout_reset not set after a readout reset");
    reg_write(REG_STATUS, 32'h4);
    read_status(data);
    if (data[2])
      fail("STATUS.readout_reset did not clear on a write of 1");
    run_cycles(1200);
    disarm();
    drain();
    account();

    // Let a full queue of windows complete during a readout reset, then take
    // them in a burst. Thread t fires about 24*t cycles after the load
    // rotation, and the release is timed so that the burst runs from stale
    // windows to fresh ones.
    write_state(40, state_edge(CODE_ONE, 255));
    for (int t = 0; t < threads; t++) begin
      write_state(20 + t, state_wait(24 * t, 40));
      set_thread(t, 20 + t);
    end
    read_drop(REG_DROP_REPLACED, replaced);
    read_drop(REG_DROP_STALE, stale);
    drop_replaced_base += replaced;
    drop_stale_base += stale;
    for (int round = 0; round < 6; round++) begin
      int streamed_before;
      int pulses_before;
      int taken;
      longint release_cycle;
      note($sformatf("%0d windows completing during a readout reset", threads));
      streamed_before = windows_streamed;
      pulses_before = pulses.size();
      @(posedge clk_readout);
      #(0.25 * readout_period_ns);
      rst_readout_n = 0;
      arm();
      while (pulses.size() < pulses_before + threads / 2 + round)
        @(posedge clk_sample);
      release_cycle = pulses[$].last_word + 130;
      while (cycle < release_cycle)
        @(posedge clk_sample);
      @(posedge clk_readout);
      #(0.41 * readout_period_ns);
      rst_readout_n = 1;
      note_first_window = 1;
      disarm();
      drain();
      note_first_window = 0;
      read_drop(REG_DROP_REPLACED, replaced);
      read_drop(REG_DROP_STALE, stale);
      taken = windows_streamed - streamed_before + replaced + stale;
      note($sformatf("%0d triggers, %0d windows streamed, %0d replaced, %0d stale",
                     pulses.size() - pulses_before, windows_streamed - streamed_before, replaced,
                     stale));
      if (taken != pulses.size() - pulses_before)
        fail($sformatf("%0d windows reached the readout side after the reset, %0d were queued",
                       taken, pulses.size() - pulses_before));

      // The first window streamed must be the oldest one that was not stale
      if (windows_streamed > streamed_before) begin
        for (int i = pulses_before; i < pulses.size(); i++)
          if (pulses[i].seq < first_window_seq && first_window_cycle - pulses[i].last_word < 175)
            fail($sformatf("window seq %0d was %0d cycles old when seq %0d streamed first after the readout reset",
                           pulses[i].seq, first_window_cycle - pulses[i].last_word,
                           first_window_seq));
      end
      if (round < 5) begin
        read_drop(REG_DROP_REPLACED, replaced);
        read_drop(REG_DROP_STALE, stale);
        drop_replaced_base += replaced;
        drop_stale_base += stale;
      end
    end
    account();
  endtask

  // Register access rules
  task automatic test_axil();
    bit [31:0] data;
    bit [1:0] resp;
    bit [11:0] unmapped[$];
    bit [1:0] read_resp;
    bit [31:0] read_data;
    longint cycle_value;

    note("reset values");
    reg_check(REG_CTRL);
    reg_check(REG_PRETRIG);
    reg_check(REG_INFO);
    reg_check(REG_TRIG_COUNT);
    reg_check(REG_DROP_QUEUE);
    reg_check(REG_DROP_REPLACED);
    reg_check(REG_DROP_STALE);
    reg_check(REG_ARM_CYCLE_HI);
    reg_check(REG_STOP_CYCLE_HI);
    for (int c = 0; c < 8; c++)
      reg_check(REG_CHANNEL + 12'(4 * c));
    for (int m = 0; m < 8; m++)
      reg_check(REG_PATTERN + 12'(4 * m));
    for (int t = 0; t < threads; t++)
      for (int k = 0; k < 3; k++)
        reg_check(REG_THREAD + 12'(16 * t + 4 * k));

    note("unmapped addresses and thread blocks past THREADS");
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03c, 12'h080, 12'h0a4, 12'h0fc, 12'h10c, 12'h7fc};
    for (int k = 0; k < 3; k++)
      unmapped.push_back(REG_THREAD + 12'(16 * threads + 4 * k));
    unmapped.push_back(REG_THREAD + 12'(16 * 111));
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_check(unmapped[i]);
    end
    reg_check(REG_PRETRIG);
    reg_check(REG_THREAD + 12'(16 * (threads - 1) + 8));

    note("byte strobes and reserved bits");
    reg_write(REG_PRETRIG, 32'hffff_ffff, 4'b0001);
    reg_check(REG_PRETRIG);
    reg_write(REG_PRETRIG, 32'h0000_0000, 4'b1110);
    reg_check(REG_PRETRIG);
    reg_write(REG_CHANNEL + 12'h008, 32'hffff_ffff, 4'b1010);
    reg_check(REG_CHANNEL + 12'h008);
    reg_write(REG_CHANNEL + 12'h008, 32'h1234_5678, 4'b0101);
    reg_check(REG_CHANNEL + 12'h008);
    reg_write(REG_PATTERN + 12'h01c, 32'hdead_beef, 4'b1001);
    reg_check(REG_PATTERN + 12'h01c);
    reg_write(REG_THREAD + 12'h014, 32'h8765_4321, 4'b0110);
    reg_check(REG_THREAD + 12'h014);
    reg_write(REG_THREAD + 12'h010, 32'hffff_ffff);
    reg_check(REG_THREAD + 12'h010);
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'hffff_ffff, 4'b1110);
    reg_check(REG_CTRL);

    note("read-only registers ignore writes");
    reg_write(REG_INFO, 32'h0000_00ff);
    reg_check(REG_INFO);
    reg_write(REG_TRIG_COUNT, 32'h1234_5678);
    reg_check(REG_TRIG_COUNT);
    reg_write(REG_DROP_QUEUE, 32'hffff);
    reg_write(REG_ARM_CYCLE_LO, 32'hffff_ffff);
    read_cycle_register(REG_ARM_CYCLE_LO, cycle_value);
    if (cycle_value != 0)
      fail($sformatf("ARM_CYCLE %0d after a write", cycle_value));
    reg_write(REG_STATUS, 32'h3);
    read_status(data);
    if (data != 0)
      fail($sformatf("STATUS %h after writing ones to running and disarming", data));

    note("low address bits, late data and late response ready");
    reg_write(12'h00b, 32'h0000_0055);
    reg_check(REG_PRETRIG);
    resp = regs.write(REG_CHANNEL + 12'h01c, 32'h00aa_bbcc, 4'hf);
    axil_write(REG_CHANNEL + 12'h01c, 32'h00aa_bbcc, 4'hf, resp, 3, 2);
    if (resp !== RESP_OKAY)
      fail("write with late data failed");
    axil_read(REG_CHANNEL + 12'h01e, data, resp, 3);
    if (resp !== RESP_OKAY || data !== 32'h00aa_bbcc)
      fail($sformatf("read with late ready: response %0d data %h", resp, data));

    note("write and read presented together");
    void'(regs.write(REG_PRETRIG, 32'h0000_0033, 4'hf));
    fork
      axil_write(REG_PRETRIG, 32'h0000_0033, 4'hf, resp);
      axil_read(REG_PRETRIG, read_data, read_resp);
    join
    if (lite_last_write_order > lite_last_read_order)
      fail("read served before the write presented with it");
    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== 32'h33)
      fail($sformatf("simultaneous write and read: responses %0d %0d, read %h", resp, read_resp,
                     read_data));

    note("two accesses to one register");
    reg_write(REG_THREAD + 12'h008, 32'h1111_1111);
    reg_write(REG_THREAD + 12'h008, 32'h2222_2222);
    reg_check(REG_THREAD + 12'h008);
    reg_write(REG_THREAD + 12'h008, 32'h0000_00ff, 4'b0001);
    reg_check(REG_THREAD + 12'h008);

    note("every thread register");
    for (int t = 0; t < threads; t++)
      for (int k = 0; k < 3; k++)
        reg_write(REG_THREAD + 12'(16 * t + 4 * k), {8'(t + 1), 8'(k + 1), 8'(8'h5a ^ t), 8'(16 * k + t + 1)});
    for (int t = 0; t < threads; t++)
      for (int k = 0; k < 3; k++)
        reg_check(REG_THREAD + 12'(16 * t + 4 * k));

    note("state table while armed and disarmed");
    idle_all_threads();
    reg_write(REG_TABLE + 12'h010, 32'h0102_0304);
    reg_write(REG_TABLE + 12'h014, 32'h0006_0708);
    reg_write(REG_TABLE + 12'h010, 32'hffff_ffff, 4'b0100);
    reg_check(REG_TABLE + 12'h010);
    reg_check(REG_TABLE + 12'h014);
    arm();
    reg_write(REG_TABLE + 12'h010, 32'h0);
    reg_check(REG_TABLE + 12'h010);
    reg_check(REG_TABLE + 12'hff8);
    disarm();
    reg_check(REG_TABLE + 12'h010);
    reg_write(REG_TABLE + 12'hffc, 32'h0055_aa55, 4'b0011);
    reg_check(REG_TABLE + 12'hffc);
    drain();
    account();
  endtask


  // ---------------------------------------------------------------------
  // Run control

  initial begin
    real watchdog_us;
    error_count = 0;
    checks_on = 0;
    threads = 0;
    epoch = -1;
    cycle = -1;
    sample_edge = 0;
    high_edges = 0;
    readout_edge = 0;
    readout_low_edges = 0;
    beat_index = 0;
    last_tag_edge = -1;
    window_model = null;
    window_cycles_max = 0;
    window_pairs = 0;
    skipped_positions = 0;
    trigger_latency_max = 0;
    streamed_total = 0;
    windows_streamed = 0;
    windows_gap = 0;
    beats_flagged = 0;
    drop_queue_base = 0;
    drop_replaced_base = 0;
    drop_stale_base = 0;
    discard_allowance = 0;
    sample_in_reset = 0;
    lite_blocked = 0;
    lite_outstanding = 0;
    lite_accept_order = 0;
    lite_write_responses = 0;
    lite_write_errors = 0;
    lite_timeout = 400;
    invalid_rate = 0;
    invalid_burst = 0;
    for (int c = 0; c < 8; c++)
      set_wave(c, WAVE_CONSTANT, 2, 0, 0, 0);

    rst_sample_n = 0;
    rst_lite_n = 0;
    rst_readout_n = 0;
    smp_data = '0;
    smp_valid = 0;
    m_axis_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("start_cycle=%d", start_cycle))
      start_cycle = 0;
    stimulus_random = new(seed);
    test_random = new(seed * 7919 + 17);
    regs = new(MAX_THREADS);
    $display("scawtite_trg_tb: test %s, seed %0d, sample period %0.3f ns", test_name, seed,
             period_ns);

    check_clocks();
    watchdog_us = 2000.0 + start_cycle * period_ns / 1000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "queue_full": test_queue_full();
      "stream": test_stream();
      "conditions": test_conditions();
      "arming": test_arming();
      "table_reset": test_table_reset();
      "reset_sample": test_reset_sample();
      "reset_lite": test_reset_lite();
      "reset_readout": test_reset_readout();
      "axil": test_axil();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d windows streamed, %0d with the gap flag, %0d flagged beats",
                   windows_streamed, windows_gap, beats_flagged));
    // Keep the verdicts exclusive, because the simulator can run on past $finish to the end of the block
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

endmodule
