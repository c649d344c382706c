// Scawtite-TRG reference model

`timescale 1ns/1ps

package scawtite_trg_model_pkg;

  localparam int MAX_THREADS = 12;
  localparam int WINDOW_WORDS = 128;
  localparam int HISTORY_WORDS = 512;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_PRETRIG = 12'h008;
  localparam bit [11:0] REG_INFO = 12'h00c;
  localparam bit [11:0] REG_TRIG_COUNT = 12'h010;
  localparam bit [11:0] REG_DROP_QUEUE = 12'h014;
  localparam bit [11:0] REG_DROP_REPLACED = 12'h018;
  localparam bit [11:0] REG_DROP_STALE = 12'h01c;
  localparam bit [11:0] REG_ARM_CYCLE_LO = 12'h020;
  localparam bit [11:0] REG_ARM_CYCLE_HI = 12'h024;
  localparam bit [11:0] REG_STOP_CYCLE_LO = 12'h028;
  localparam bit [11:0] REG_STOP_CYCLE_HI = 12'h02c;
  localparam bit [11:0] REG_CHANNEL = 12'h040;
  localparam bit [11:0] REG_PATTERN = 12'h060;
  localparam bit [11:0] REG_THREAD = 12'h100;
  localparam bit [11:0] REG_TABLE = 12'h800;

  // go conditions
  localparam int GO_ANY = 0;
  localparam int GO_COUNT0 = 1;
  localparam int GO_COUNT1 = 2;
  localparam int GO_NONE = 3;
  localparam int GO_TIMER = 4;
  localparam int GO_NEVER = 5;

  // combine modes
  localparam int COMBINE_A = 0;
  localparam int COMBINE_AND = 1;
  localparam int COMBINE_OR = 2;
  localparam int COMBINE_AND_NOT = 3;

  // event codes
  function automatic int code_above(int channel);
    return 4 * channel;
  endfunction

  function automatic int code_inside(int channel);
    return 4 * channel + 1;
  endfunction

  function automatic int code_rise(int channel);
    return 4 * channel + 2;
  endfunction

  function automatic int code_fall(int channel);
    return 4 * channel + 3;
  endfunction

  function automatic int code_pattern(int index);
    return 32 + index;
  endfunction

  localparam int CODE_ONE = 63;

  // State word fields
  typedef struct {
    int sel_a;
    bit inv_a;
    int sel_b;
    bit inv_b;
    int combine;
    int count;
    int go;
    int next;
    int timeout_state;
    int timeout;
    bit fire;
    bit clear;
  } state_fields_t;

  function automatic state_fields_t state_default();
    state_fields_t f;
    f.sel_a = 0;
    f.inv_a = 0;
    f.sel_b = 0;
    f.inv_b = 0;
    f.combine = COMBINE_A;
    f.count = 0;
    f.go = GO_NEVER;
    f.next = 0;
    f.timeout_state = 0;
    f.timeout = 0;
    f.fire = 0;
    f.clear = 0;
    return f;
  endfunction

  function automatic bit [63:0] state_pack(state_fields_t f);
    bit [63:0] w;
    w = '0;
    w[5:0] = f.sel_a[5:0];
    w[6] = f.inv_a;
    w[12:7] = f.sel_b[5:0];
    w[13] = f.inv_b;
    w[15:14] = f.combine[1:0];
    w[17:16] = f.count[1:0];
    w[20:18] = f.go[2:0];
    w[28:21] = f.next[7:0];
    w[36:29] = f.timeout_state[7:0];
    w[52:37] = f.timeout[15:0];
    w[53] = f.fire;
    w[54] = f.clear;
    return w;
  endfunction

  function automatic state_fields_t state_unpack(bit [63:0] w);
    state_fields_t f;
    f.sel_a = int'(w[5:0]);
    f.inv_a = w[6];
    f.sel_b = int'(w[12:7]);
    f.inv_b = w[13];
    f.combine = int'(w[15:14]);
    f.count = int'(w[17:16]);
    f.go = int'(w[20:18]);
    f.next = int'(w[28:21]);
    f.timeout_state = int'(w[36:29]);
    f.timeout = int'(w[52:37]);
    f.fire = w[53];
    f.clear = w[54];
    return f;
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] a, longint b);
    longint sum;
    sum = longint'(a) + b;
    if (sum > 64'h0000_0000_ffff_ffff)
      return 32'hffff_ffff;
    return sum[31:0];
  endfunction

  // Small deterministic generator, so that runs repeat in every simulator
  class trg_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // Register file and state table, as seen over AXI4-Lite
  class trg_regs;
    int threads;
    bit arm;
    bit [6:0] pretrig;
    bit [23:0] channel[8];
    bit [31:0] pattern_value[4];
    bit [31:0] pattern_mask[4];
    bit [7:0] start[MAX_THREADS];
    bit [31:0] limit0[MAX_THREADS];
    bit [31:0] limit1[MAX_THREADS];
    bit [63:0] table_word[256];
    bit [7:0] table_known[256];

    function new(int threads_in);
      threads = threads_in;
      foreach (table_word[s]) begin
        table_word[s] = '0;
        table_known[s] = '0;
      end
      reset();
    endfunction

    // Return registers to their reset values; the table keeps its contents
    function void reset();
      arm = 0;
      pretrig = 0;
      foreach (channel[c])
        channel[c] = '0;
      for (int m = 0; m < 4; m++) begin
        pattern_value[m] = '0;
        pattern_mask[m] = '0;
      end
      for (int t = 0; t < MAX_THREADS; t++) begin
        start[t] = '0;
        limit0[t] = '0;
        limit1[t] = '0;
      end
    endfunction

    function bit [7:0] level(int c);
      return channel[c][7:0];
    endfunction

    function bit [7:0] low(int c);
      return channel[c][15:8];
    endfunction

    function bit [7:0] high(int c);
      return channel[c][23:16];
    endfunction

    static function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
      bit [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    // Classify an address: 0 unmapped, 1 register, 2 table
    function int kind(bit [11:0] addr);
      bit [11:0] a;
      int t;
      a = {addr[11:2], 2'b00};
      if (a >= REG_TABLE)
        return 2;
      if (a <= REG_STOP_CYCLE_HI)
        return 1;
      if (a >= REG_CHANNEL && a < REG_CHANNEL + 12'h020)
        return 1;
      if (a >= REG_PATTERN && a < REG_PATTERN + 12'h020)
        return 1;
      if (a >= REG_THREAD) begin
        t = int'((a - REG_THREAD) >> 4);
        if (t >= threads)
          return 0;
        if (a[3:0] == 4'hc)
          return 0;
        return 1;
      end
      return 0;
    endfunction

    // Predict a write's response and apply its effect
    function bit [1:0] write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [11:0] a;
      int index;
      a = {addr[11:2], 2'b00};
      case (kind(addr))
        0: return RESP_SLVERR;
        2: begin
          if (arm)
            return RESP_SLVERR;
          index = int'((a - REG_TABLE) >> 3);
          if (a[2]) begin
            table_word[index][63:32] = merge(table_word[index][63:32], data, strb);
            table_known[index][7:4] |= strb;
          end else begin
            table_word[index][31:0] = merge(table_word[index][31:0], data, strb);
            table_known[index][3:0] |= strb;
          end
          return RESP_OKAY;
        end
        default: ;
      endcase
      if (a == REG_CTRL) begin
        if (strb[0])
          arm = data[0];
      end else if (a == REG_PRETRIG) begin
        if (strb[0])
          pretrig = data[6:0];
      end else if (a >= REG_CHANNEL && a < REG_CHANNEL + 12'h020) begin
        index = int'((a - REG_CHANNEL) >> 2);
        channel[index] = merge({8'h00, channel[index]}, data, strb) & 32'h00ff_ffff;
      end else if (a >= REG_PATTERN && a < REG_PATTERN + 12'h020) begin
        index = int'((a - REG_PATTERN) >> 3);
        if (a[2])
          pattern_mask[index] = merge(pattern_mask[index], data, strb);
        else
          pattern_value[index] = merge(pattern_value[index], data, strb);
      end else if (a >= REG_THREAD) begin
        index = int'((a - REG_THREAD) >> 4);
        case (a[3:0])
          4'h0: if (strb[0]) start[index] = data[7:0];
          4'h4: limit0[index] = merge(limit0[index], data, strb);
          4'h8: limit1[index] = merge(limit1[index], data, strb);
          default: ;
        endcase
      end
      return RESP_OKAY;
    endfunction

    // Predict a read; mask marks the bits that the prediction fixes
    function void read(bit [11:0] addr, output bit [1:0] resp, output bit [31:0] data,
                       output bit [31:0] mask);
      bit [11:0] a;
      int index;
      a = {addr[11:2], 2'b00};
      resp = RESP_OKAY;
      data = '0;
      mask = 32'hffff_ffff;
      case (kind(addr))
        0: begin
          resp = RESP_SLVERR;
          mask = '0;
          return;
        end
        2: begin
          if (arm) begin
            resp = RESP_SLVERR;
            mask = '0;
            return;
          end
          index = int'((a - REG_TABLE) >> 3);
          if (a[2]) begin
            data = table_word[index][63:32];
            for (int b = 0; b < 4; b++)
              mask[8*b +: 8] = {8{table_known[index][4+b]}};
          end else begin
            data = table_word[index][31:0];
            for (int b = 0; b < 4; b++)
              mask[8*b +: 8] = {8{table_known[index][b]}};
          end
          return;
        end
        default: ;
      endcase
      case (a)
        REG_CTRL: data = {31'b0, arm};
        REG_STATUS: mask = 32'hffff_fff8;
        REG_PRETRIG: data = {25'b0, pretrig};
        REG_INFO: data = threads;
        REG_TRIG_COUNT: mask = '0;
        REG_DROP_QUEUE, REG_DROP_REPLACED, REG_DROP_STALE: mask = 32'hffff_0000;
        REG_ARM_CYCLE_LO, REG_STOP_CYCLE_LO: mask = '0;
        REG_ARM_CYCLE_HI, REG_STOP_CYCLE_HI: mask = 32'hffff_c000;
        default: begin
          if (a >= REG_CHANNEL && a < REG_CHANNEL + 12'h020) begin
            data = {8'h00, channel[(a - REG_CHANNEL) >> 2]};
          end else if (a >= REG_PATTERN && a < REG_PATTERN + 12'h020) begin
            index = int'((a - REG_PATTERN) >> 3);
            data = a[2] ? pattern_mask[index] : pattern_value[index];
          end else begin
            index = int'((a - REG_THREAD) >> 4);
            case (a[3:0])
              4'h0: data = {24'b0, start[index]};
              4'h4: data = limit0[index];
              default: data = limit1[index];
            endcase
          end
        end
      endcase
    endfunction
  endclass

  // Channel and pattern settings in force during one armed period
  class trg_config;
    bit [7:0] level[8];
    bit [7:0] low[8];
    bit [7:0] high[8];
    bit [31:0] pattern_value[4];
    bit [31:0] pattern_mask[4];
    bit [7:0] start[MAX_THREADS];
    bit [31:0] limit0[MAX_THREADS];
    bit [31:0] limit1[MAX_THREADS];

    function new(trg_regs regs);
      for (int c = 0; c < 8; c++) begin
        level[c] = regs.level(c);
        low[c] = regs.low(c);
        high[c] = regs.high(c);
      end
      for (int m = 0; m < 4; m++) begin
        pattern_value[m] = regs.pattern_value[m];
        pattern_mask[m] = regs.pattern_mask[m];
      end
      for (int t = 0; t < MAX_THREADS; t++) begin
        start[t] = regs.start[t];
        limit0[t] = regs.limit0[t];
        limit1[t] = regs.limit1[t];
      end
    endfunction
  endclass

  // One trigger seen at the pins, with its window
  class trg_pulse;
    int epoch;
    longint cycle;
    int thread;
    longint timestamp;
    int seq;
    int pretrig;
    longint first_word;
    longint last_word;
    bit streamed;
  endclass

  // One predicted trigger
  class trg_trigger;
    longint issue_cycle;
    longint pulse_cycle;
    int thread;
    longint timestamp;
    bit optional;
  endclass

  // Threads of one sample epoch, from one release of the sample reset
  class trg_model;
    int threads;
    trg_regs regs;
    trg_config config_now;

    bit [255:0] word_data[$];
    bit word_valid_bit[$];

    longint next_cycle;
    longint limit_cycle;
    longint segment_arm[$];
    longint segment_stop[$];
    longint optional_from;
    longint optional_to;

    int state[MAX_THREADS];
    bit [31:0] counter0[MAX_THREADS];
    bit [31:0] counter1[MAX_THREADS];
    bit [31:0] timer[MAX_THREADS];

    trg_trigger expected[$];
    int predicted_count;
    int step_count;

    function new(int threads_in, trg_regs regs_in);
      threads = threads_in;
      regs = regs_in;
      config_now = new(regs);
      next_cycle = 0;
      limit_cycle = NEVER;
      optional_from = NEVER;
      optional_to = NEVER;
      predicted_count = 0;
      step_count = 0;
      for (int t = 0; t < MAX_THREADS; t++) begin
        state[t] = 0;
        counter0[t] = '0;
        counter1[t] = '0;
        timer[t] = '0;
      end
    endfunction

    function void push_word(bit [255:0] data, bit valid);
      word_data.push_back(data);
      word_valid_bit.push_back(valid);
    endfunction

    function longint words_seen();
      return longint'(word_data.size());
    endfunction

    function bit word_valid(longint n);
      if (n < 0 || n >= word_data.size())
        return 0;
      return word_valid_bit[n];
    endfunction

    function bit [255:0] word(longint n);
      if (n < 0 || n >= word_data.size())
        return '0;
      return word_data[n];
    endfunction

    // Start an armed period whose load rotation begins at cycle arm_at
    function bit begin_armed(longint arm_at);
      config_now = new(regs);
      segment_arm.push_back(arm_at);
      segment_stop.push_back(NEVER);
      limit_cycle = NEVER;
      return arm_at >= next_cycle;
    endfunction

    // Hold prediction at cycle, until the outcome of a control write is known
    function void hold_at(longint cycle);
      if (cycle < limit_cycle)
        limit_cycle = cycle;
    endfunction

    function void end_armed(longint stop_at);
      if (segment_stop.size() > 0 && segment_stop[$] > stop_at)
        segment_stop[$] = stop_at;
      limit_cycle = NEVER;
    endfunction

    // Steps whose pulse falls in [from, to] may be suppressed, later ones are
    function void cut_off(longint from, longint to);
      optional_from = from;
      optional_to = to;
      end_armed(to - 5);
    endfunction

    // Kind of step issued in cycle c: 0 none, 1 load, 2 evaluate
    function int step_kind(longint c);
      for (int i = segment_arm.size() - 1; i >= 0; i--) begin
        if (c >= segment_arm[i] && c < segment_stop[i])
          return (c < segment_arm[i] + threads) ? 1 : 2;
        if (c >= segment_arm[i])
          return 0;
      end
      return 0;
    endfunction

    function bit [63:0] events(longint n, int p);
      bit [63:0] codes;
      bit [7:0] sample;
      bit [7:0] previous;
      bit above;
      bit above_before;
      bit previous_ok;
      codes = '0;
      if (!word_valid(n))
        return codes;
      for (int c = 0; c < 8; c++) begin
        sample = word_data[n][32*c + 8*p +: 8];
        if (p > 0) begin
          previous = word_data[n][32*c + 8*(p-1) +: 8];
          previous_ok = 1;
        end else begin
          previous_ok = word_valid(n - 1);
          previous = previous_ok ? word_data[n-1][32*c + 24 +: 8] : 8'h00;
        end
        above = sample >= config_now.level[c];
        above_before = previous >= config_now.level[c];
        codes[4*c + 0] = above;
        codes[4*c + 1] = (sample >= config_now.low[c]) && (sample <= config_now.high[c]);
        codes[4*c + 2] = previous_ok && above && !above_before;
        codes[4*c + 3] = previous_ok && !above && above_before;
      end
      for (int m = 0; m < 4; m++)
        codes[32 + m] = ((codes[31:0] ^ config_now.pattern_value[m]) &
                         config_now.pattern_mask[m]) == 32'h0;
      codes[CODE_ONE] = 1'b1;
      return codes;
    endfunction

    // Evaluate the step of one thread that issues in cycle c
    function void evaluate(longint c);
      int t;
      state_fields_t f;
      longint base;
      int match_count;
      int first;
      bit all_valid;
      bit [63:0] codes;
      bit a;
      bit b;
      bit hit;
      bit go;
      bit timed_out;
      trg_trigger trigger;

      t = int'(c % threads);
      f = state_unpack(regs.table_word[state[t]]);
      base = c - threads;
      match_count = 0;
      first = -1;
      all_valid = 1;
      for (int w = 0; w < threads; w++) begin
        if (!word_valid(base + w)) begin
          all_valid = 0;
          continue;
        end
        for (int p = 0; p < 4; p++) begin
          codes = events(base + w, p);
          a = codes[f.sel_a] ^ f.inv_a;
          b = codes[f.sel_b] ^ f.inv_b;
          case (f.combine)
            COMBINE_A: hit = a;
            COMBINE_AND: hit = a & b;
            COMBINE_OR: hit = a | b;
            default: hit = a & !b;
          endcase
          if (hit) begin
            match_count++;
            if (first < 0)
              first = 4 * w + p;
          end
        end
      end

      if (f.count[0])
        counter0[t] = saturating_add(counter0[t], match_count);
      if (f.count[1])
        counter1[t] = saturating_add(counter1[t], match_count);
      timer[t] = saturating_add(timer[t], threads);

      case (f.go)
        GO_ANY: go = match_count != 0;
        GO_COUNT0: go = counter0[t] >= config_now.limit0[t];
        GO_COUNT1: go = counter1[t] >= config_now.limit1[t];
        GO_NONE: go = (match_count == 0) && all_valid;
        GO_TIMER: go = timer[t] >= f.timeout;
        default: go = 0;
      endcase
      timed_out = (f.timeout != 0) && (timer[t] >= f.timeout);

      if (go || timed_out) begin
        state[t] = go ? f.next : f.timeout_state;
        timer[t] = '0;
        if (f.clear) begin
          counter0[t] = '0;
          counter1[t] = '0;
        end
      end

      if (go && f.fire) begin
        trigger = new();
        trigger.issue_cycle = c;
        trigger.pulse_cycle = c + 6;
        trigger.thread = t;
        trigger.timestamp = 4 * base + ((first >= 0) ? first : 4 * threads - 1);
        trigger.optional = (c + 6 >= optional_from) && (c + 6 <= optional_to);
        expected.push_back(trigger);
        predicted_count++;
      end
      step_count++;
    endfunction

    function void load(longint c);
      int t;
      t = int'(c % threads);
      state[t] = config_now.start[t];
      counter0[t] = '0;
      counter1[t] = '0;
      timer[t] = '0;
    endfunction

    // Compute every step that the known words and control allow
    function void advance();
      if (threads == 0)
        return;
      while (next_cycle < limit_cycle && next_cycle <= words_seen()) begin
        case (step_kind(next_cycle))
          1: load(next_cycle);
          2: evaluate(next_cycle);
          default: ;
        endcase
        next_cycle++;
      end
    endfunction

    // Window of a trigger
    function longint window_first(longint timestamp, int pretrig);
      return (timestamp >> 2) - pretrig;
    endfunction

    function bit window_gap(longint timestamp, int pretrig);
      longint first;
      first = window_first(timestamp, pretrig);
      for (longint n = first; n < first + WINDOW_WORDS; n++)
        if (!word_valid(n))
          return 1;
      return 0;
    endfunction
  endclass

  // DROP_QUEUE from each trigger's pulse and window end; an entry frees for a
  // pulse that leaves threads + 9 or more cycles after the window's last word
  class trg_queue_model;
    static function int drops(longint pulse[$], longint last_word[$], int depth);
      longint held[$];
      int count;
      count = 0;
      foreach (pulse[i]) begin
        while (held.size() > 0 && held[0] + depth + 9 <= pulse[i])
          void'(held.pop_front());
        if (held.size() >= depth)
          count++;
        else
          held.push_back(last_word[i]);
      end
      return count;
    endfunction
  endclass

endpackage
