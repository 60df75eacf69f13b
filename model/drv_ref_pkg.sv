package drv_ref_pkg;

  localparam int LANES = 4;
  localparam int FRAMES = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int MIN_LEAD = 16;
  localparam int DAC_DELAY = 9;
  localparam int RING = 1024;
  localparam int READ_SLACK = 16;
  localparam bit [31:0] ID_VALUE = 32'h4452_5610;
  localparam int FILL_MAX = 5;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int FILL_FREE = 0;
  localparam int FILL_HELD = 1;
  localparam int FILL_EITHER = 2;

  localparam int WORD_SHAPE0 = 0;
  localparam int WORD_AMP0 = 1;
  localparam int WORD_SHAPE1 = 2;
  localparam int WORD_AMP1 = 3;
  localparam int WORD_ROLE = 4;

  typedef bit [4:0][31:0] entry_t;

  typedef struct packed {
    bit [39:0] time_value;
    longint accepted;
    longint eligible;
    longint lead;
    bit [23:0] phase;
    bit [23:0] freq;
    bit [2:0] entry;
    int frame;
  } start_t;

  typedef struct packed {
    bit [23:0] phase;
    bit [23:0] freq;
    longint origin;
  } carrier_t;

  typedef struct packed {
    bit active;
    longint origin;
    bit [31:0] shape;
    bit [31:0] amp;
    int ram;
  } pulse_t;

  typedef struct packed {
    bit active;
    int role;
    longint origin;
    bit [39:0] time_value;
    entry_t words;
  } gate_t;

  typedef struct packed {
    longint cycle;
    bit [31:0] value;
  } change_t;

  typedef struct packed {
    longint first;
    longint last;
    bit [39:0] value;
  } span_t;

  typedef struct packed {
    int lane;
    longint due;
    bit [39:0] time_value;
    longint lead;
    bit late;
  } release_t;

  function automatic bit at_or_past(bit [39:0] a, bit [39:0] b);
    bit [39:0] difference;
    difference = a - b;
    return !difference[39];
  endfunction

  function automatic longint signed_difference(bit [39:0] a, bit [39:0] b);
    bit [39:0] difference;
    difference = a - b;
    return longint'({{24{difference[39]}}, difference});
  endfunction

  function automatic int pulse_length(bit [31:0] shape);
    return 2 * (int'(shape[15:8]) + 1) + int'(shape[31:16]);
  endfunction

  // value history of a register that traffic changes, read through a window
  class drv_ref_history;
    change_t changes[$];
    longint floor_cycle;

    function new(bit [31:0] value);
      changes.push_back('{cycle: -1000000, value: value});
      floor_cycle = -1000000;
    endfunction

    function bit [31:0] current();
      return changes[changes.size() - 1].value;
    endfunction

    function void record(longint cycle, bit [31:0] value);
      if (value == current()) return;
      changes.push_back('{cycle: cycle, value: value});
      while (changes.size() > 64) void'(changes.pop_front());
    endfunction

    function void set_floor(longint cycle);
      floor_cycle = cycle;
    endfunction

    function bit holds(longint first, longint last, bit [31:0] value, bit [31:0] mask);
      longint low;
      low = (first > floor_cycle) ? first : floor_cycle;
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].cycle <= last && ((changes[i].value ^ value) & mask) == 0) return 1;
        if (changes[i].cycle <= low) break;
      end
      return 0;
    endfunction

    function string values(longint first, longint last);
      string text;
      longint low;
      low = (first > floor_cycle) ? first : floor_cycle;
      text = "";
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].cycle <= last) text = {$sformatf("%0h@%0d ", changes[i].value, changes[i].cycle), text};
        if (changes[i].cycle <= low) break;
      end
      return text;
    endfunction
  endclass

  class drv_ref_lane;
    int index;
    int tones;
    int sine[257];

    bit [31:0] stage[5];
    entry_t table_words[8];
    bit [31:0] env[2][256];
    bit env_known[2][256];

    pulse_t pulse[2];
    gate_t gate;
    carrier_t carrier[2];
    bit carrier_known[2];

    bit overlap;
    bit refused;
    bit fifo;
    int fill_set;
    longint dac_fall[$];
    longint dac_rise[$];

    string errors[$];

    function new(int index, int tones, int sine[257]);
      this.index = index;
      this.tones = tones;
      this.sine = sine;
      fill_set = 2;
      dac_fall.push_back(-1000000);
      dac_rise.push_back(NEVER);
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 256; a++)
          env_known[t][a] = 0;
      reset_core();
    endfunction

    function void reset_core();
      for (int w = 0; w < 5; w++) stage[w] = 0;
      for (int e = 0; e < 8; e++) table_words[e] = '0;
      pulse[0] = '0;
      pulse[1] = '0;
      gate = '0;
      carrier_known[0] = 0;
      carrier_known[1] = 0;
      overlap = 0;
      refused = 0;
      fifo = 0;
    endfunction

    // lclk reset of the lane, by the cycles in which lclk_rst_n fell and rose
    function void reset_dac(longint cycle);
      fill_set = 2;
      dac_fall.push_back(cycle);
      dac_rise.push_back(NEVER);
      while (dac_fall.size() > 16) begin
        void'(dac_fall.pop_front());
        void'(dac_rise.pop_front());
      end
    endfunction

    function void release_dac(longint cycle);
      dac_rise[dac_rise.size() - 1] = cycle;
    endfunction

    // the reset reaches the fill setting through two core_clk flops, so a change of lclk_rst_n in cycle c
    // takes effect in cycle c + 1, c + 2 or c + 3, as the edges and the race at an edge fall
    function int fill_hold(longint cycle);
      foreach (dac_fall[i]) begin
        if (cycle >= dac_fall[i] + 3 && cycle <= dac_rise[i]) return FILL_HELD;
        if (cycle > dac_fall[i] && cycle < dac_fall[i] + 3) return FILL_EITHER;
        if (cycle > dac_rise[i] && cycle < dac_rise[i] + 3) return FILL_EITHER;
      end
      return FILL_FREE;
    endfunction

    // a valid setting taken in some cycle from first to last: refused while the reset holds the register
    function void write_fill(int value, longint first, longint last);
      bit held;
      bit free;
      held = 0;
      free = 0;
      for (longint c = first; c <= last; c++)
        case (fill_hold(c))
          FILL_HELD: held = 1;
          FILL_FREE: free = 1;
          default: begin
            held = 1;
            free = 1;
          end
        endcase
      if (held && free)
        error($sformatf("bench: FIFO_FILL write taken between cycles %0d and %0d, where the lclk reset's crossing decides whether it is refused",
                        first, last));
      else if (held) refused = 1;
      else if (dac_fall[dac_fall.size() - 1] < first) fill_set = value;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("lane %0d: %s", index, text));
    endfunction

    function bit [2:0] sticky();
      return {overlap, refused, fifo};
    endfunction

    function int gate_length();
      return 2 * pulse_length(gate.words[WORD_SHAPE0]) + 2 * pulse_length(gate.words[WORD_SHAPE1]);
    endfunction

    function bit pulse_covers(int tone, longint cycle);
      return pulse[tone].active && cycle >= pulse[tone].origin
             && cycle - pulse[tone].origin < pulse_length(pulse[tone].shape);
    endfunction

    function bit gate_covers(longint cycle);
      return gate.active && cycle >= gate.origin && cycle - gate.origin < gate_length();
    endfunction

    function bit busy(int tone, longint cycle);
      if (tone == 0) return pulse_covers(0, cycle) || gate_covers(cycle);
      if (tones == 1) return 0;
      return pulse_covers(1, cycle) || (gate_covers(cycle) && gate.role == 1);
    endfunction

    // the one SRAM at TONES = 1 is busy while tone 0 or the echo gate plays
    function bit ram_busy(int ram, longint cycle);
      if (tones == 1) return pulse_covers(0, cycle) || gate_covers(cycle);
      return busy(ram, cycle);
    endfunction

    function void start(int tone, bit [2:0] entry, bit [23:0] phase, bit [23:0] freq, bit [39:0] time_value,
                        longint cycle);
      entry_t words;
      int role;
      words = table_words[entry];
      role = int'(words[WORD_ROLE][1:0]);
      if (role == 3) role = 0;

      if (tone == 0) begin
        if (busy(0, cycle)) overlap = 1;
        if (role == 1 && pulse_covers(1, cycle)) begin
          overlap = 1;
          pulse[1].active = 0;
        end
        gate.active = 0;
        pulse[0].active = 0;
        carrier[0] = '{phase: phase, freq: freq, origin: cycle};
        carrier_known[0] = 1;
        if (role == 0) pulse[0] = '{active: 1, origin: cycle, shape: words[WORD_SHAPE0], amp: words[WORD_AMP0], ram: 0};
        else gate = '{active: 1, role: role, origin: cycle, time_value: time_value, words: words};
        return;
      end

      // carrier load: never ends a gate, nor overlaps one; ends a plain tone 1 pulse, and that is an overlap
      if (role == 1) begin
        if (pulse_covers(1, cycle)) overlap = 1;
        pulse[1].active = 0;
        carrier[1] = '{phase: phase, freq: freq, origin: cycle};
        carrier_known[1] = 1;
        return;
      end

      if (tones == 1) return;
      if (busy(1, cycle)) begin
        overlap = 1;
        if (gate.role == 1) gate.active = 0;
      end
      pulse[1] = '{active: 1, origin: cycle, shape: words[WORD_SHAPE1], amp: words[WORD_AMP1], ram: 1};
      carrier[1] = '{phase: phase, freq: freq, origin: cycle};
      carrier_known[1] = 1;
    endfunction

    function bit [31:0] env_word(int ram, bit [7:0] address);
      if (!env_known[ram][address]) error($sformatf("envelope word %0d of SRAM %0d read before it was written", address, ram));
      return env[ram][address];
    endfunction

    function void phasor(bit [23:0] theta, output longint cosine, output longint sinus);
      int i;
      i = int'(theta[21:14]);
      case (theta[23:22])
        2'd0: begin cosine = sine[256 - i]; sinus = sine[i]; end
        2'd1: begin cosine = -sine[i]; sinus = sine[256 - i]; end
        2'd2: begin cosine = -sine[256 - i]; sinus = -sine[i]; end
        default: begin cosine = sine[i]; sinus = -sine[256 - i]; end
      endcase
    endfunction

    // one tone's I and Q for both samples of cycle k of a pulse
    function void contribute(bit [31:0] shape, bit [31:0] amp, int ram, int k, carrier_t source, longint cycle, bit flip,
                             ref longint sum_i[2], ref longint sum_q[2]);
      int ramp;
      int flat;
      bit [7:0] address;
      bit [31:0] word;
      shortint envelope[2];
      longint step;
      bit [23:0] theta;
      longint base_i, base_q, cosine, sinus;
      ramp = int'(shape[15:8]);
      flat = int'(shape[31:16]);
      if (amp == 0) return;
      if (k <= ramp) begin
        address = shape[7:0] + 8'(k);
        word = env_word(ram, address);
        envelope[0] = word[15:0];
        envelope[1] = word[31:16];
      end else if (k <= ramp + flat) begin
        address = shape[7:0] + 8'(ramp);
        word = env_word(ram, address);
        envelope[0] = word[31:16];
        envelope[1] = word[31:16];
      end else begin
        address = shape[7:0] + 8'(2 * ramp + flat + 1 - k);
        word = env_word(ram, address);
        envelope[0] = word[31:16];
        envelope[1] = word[15:0];
      end
      for (int s = 0; s < 2; s++) begin
        step = 2 * (cycle - source.origin) + s;
        theta = source.phase + 24'(step * longint'(source.freq));
        if (flip) theta = theta + 24'h80_0000;
        phasor(theta, cosine, sinus);
        base_i = (longint'(envelope[s]) * longint'($signed(amp[15:0]))) >>> 15;
        base_q = (longint'(envelope[s]) * longint'($signed(amp[31:16]))) >>> 15;
        sum_i[s] += (base_i * cosine - base_q * sinus) >>> 15;
        sum_q[s] += (base_i * sinus + base_q * cosine) >>> 15;
      end
    endfunction

    function bit [15:0] saturate(longint value);
      if (value > 32767) return 16'h7fff;
      if (value < -32768) return 16'h8000;
      return 16'(value);
    endfunction

    function bit [64:0] word(longint cycle);
      longint sum_i[2];
      longint sum_q[2];
      int k, first, second, ram1;
      bit valid;
      sum_i = '{0, 0};
      sum_q = '{0, 0};
      valid = 0;
      ram1 = (tones == 2) ? 1 : 0;
      if (gate.active && !gate_covers(cycle)) gate.active = 0;
      for (int t = 0; t < 2; t++)
        if (pulse[t].active && !pulse_covers(t, cycle)) pulse[t].active = 0;

      if (gate.active) begin
        valid = 1;
        k = int'(cycle - gate.origin);
        first = pulse_length(gate.words[WORD_SHAPE0]);
        second = pulse_length(gate.words[WORD_SHAPE1]);
        if (k < first)
          contribute(gate.words[WORD_SHAPE0], gate.words[WORD_AMP0], 0, k, carrier[0], cycle, 0, sum_i, sum_q);
        else if (k < first + second) begin
          if (gate.role == 1) begin
            if (!carrier_known[1]) error("echo gate plays tone 1 with no carrier loaded since reset");
            contribute(gate.words[WORD_SHAPE1], gate.words[WORD_AMP1], ram1, k - first, carrier[1], cycle, 0, sum_i, sum_q);
          end
        end else if (k < 2 * first + second)
          contribute(gate.words[WORD_SHAPE0], gate.words[WORD_AMP0], 0, k - first - second, carrier[0], cycle, 1, sum_i, sum_q);
        else if (gate.role == 1)
          contribute(gate.words[WORD_SHAPE1], gate.words[WORD_AMP1], ram1, k - 2 * first - second, carrier[1], cycle, 0,
                     sum_i, sum_q);
      end
      for (int t = 0; t < 2; t++)
        if (pulse[t].active) begin
          valid = 1;
          contribute(pulse[t].shape, pulse[t].amp, pulse[t].ram, int'(cycle - pulse[t].origin), carrier[t], cycle, 0, sum_i, sum_q);
        end
      return {valid, saturate(sum_q[1]), saturate(sum_i[1]), saturate(sum_q[0]), saturate(sum_i[0])};
    endfunction
  endclass

  class drv_ref;
    int tones;
    int release_delay;
    int sine[257];

    bit running;
    bit [39:0] now;
    bit set_pending;
    bit [39:0] set_offset;
    bit set_held_in_cycle;
    span_t old_base[$];
    bit old_base_open;
    longint time_log_cycle[$];
    bit [39:0] time_log_value[$];
    bit time_log_running[$];

    bit [23:0] phase[FRAMES];
    bit [39:0] update_time[FRAMES];
    bit frame_valid[FRAMES];
    bit frame_recent[FRAMES];
    bit [23:0] freq[FRAMES];
    bit [7:0] map[FRAMES];
    bit [39:0] last_time;
    bit last_valid;
    bit last_recent;

    bit [4:0] status;
    bit [31:0] late_count;
    bit [31:0] miss_count;
    bit [31:0] reserved_count;

    // a clear that races with traffic leaves the bit or count unknown until the next quiet clear
    bit [4:0] status_unknown;
    longint status_set_cycle[5];
    bit counter_unknown[3];
    longint counter_set_cycle[3];

    start_t queue[LANES][2][$];
    bit head_due[LANES][2];
    bit [39:0] head_due_time[LANES][2];
    longint head_due_cycle[LANES][2];
    drv_ref_lane lanes[LANES];
    bit [64:0] output_ring[LANES][RING];
    release_t released[$];

    drv_ref_history status_history;
    drv_ref_history late_history;
    drv_ref_history miss_history;
    drv_ref_history reserved_history;
    drv_ref_history lane_status_history[LANES];
    drv_ref_history tone_status_history[LANES];

    bit trace_releases;
    bit freq_locked[FRAMES];
    bit map_locked;
    int map_lock_frame;
    bit [7:0] map_lock_value;

    string errors[$];

    function new(int tones);
      this.tones = tones;
      release_delay = -1;
      for (int k = 0; k <= 256; k++) sine[k] = int'($floor(32767.0 * $sin(3.141592653589793 * k / 512.0) + 0.5));
      for (int l = 0; l < LANES; l++) lanes[l] = new(l, tones, sine);
      status_history = new(0);
      late_history = new(0);
      miss_history = new(0);
      reserved_history = new(0);
      for (int l = 0; l < LANES; l++) begin
        lane_status_history[l] = new(0);
        tone_status_history[l] = new(0);
      end
      for (int f = 0; f < FRAMES; f++) begin
        freq_locked[f] = 0;
        phase[f] = 0;
        update_time[f] = 0;
      end
      map_locked = 0;
      reset_core(-1);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void set_tones(int tones);
      this.tones = tones;
      for (int l = 0; l < LANES; l++) lanes[l].tones = tones;
    endfunction

    function void reset_core(longint cycle);
      running = 0;
      set_pending = 0;
      set_held_in_cycle = 0;
      old_base_open = 0;
      for (int f = 0; f < FRAMES; f++) begin
        phase[f] = 0;
        update_time[f] = 0;
        frame_valid[f] = 0;
        frame_recent[f] = 0;
        freq[f] = 0;
        map[f] = 0;
      end
      last_valid = 0;
      last_recent = 0;
      status = 0;
      late_count = 0;
      miss_count = 0;
      reserved_count = 0;
      status_unknown = 0;
      for (int b = 0; b < 5; b++) status_set_cycle[b] = -1000000;
      for (int k = 0; k < 3; k++) begin
        counter_unknown[k] = 0;
        counter_set_cycle[k] = -1000000;
      end
      for (int l = 0; l < LANES; l++) begin
        queue[l][0].delete();
        queue[l][1].delete();
        head_due[l] = '{0, 0};
        lanes[l].reset_core();
      end
      log_time(cycle, 0, 0);
      record_dynamic(cycle);
    endfunction

    function bit [31:0] status_value();
      bit lane_error;
      lane_error = 0;
      for (int l = 0; l < LANES; l++) lane_error |= |lanes[l].sticky();
      return {26'b0, lane_error, status};
    endfunction

    function void record_dynamic(longint cycle, bit tones_too = 1);
      status_history.record(cycle, status_value());
      late_history.record(cycle, late_count);
      miss_history.record(cycle, miss_count);
      reserved_history.record(cycle, reserved_count);
      for (int l = 0; l < LANES; l++) begin
        lane_status_history[l].record(cycle, {29'b0, lanes[l].sticky()});
        if (tones_too) tone_status_history[l].record(cycle, {30'b0, lanes[l].busy(1, cycle), lanes[l].busy(0, cycle)});
      end
    endfunction

    function void flag(int index, longint cycle);
      status[index] = 1;
      status_unknown[index] = 0;
      status_set_cycle[index] = cycle;
      if (index == 3) counter_set_cycle[0] = cycle;
      if (index == 4) counter_set_cycle[1] = cycle;
      if (index == 0) counter_set_cycle[2] = cycle;
    endfunction

    function bit [31:0] saturating_increment(bit [31:0] value);
      return (value == 32'hffff_ffff) ? value : value + 1;
    endfunction

    function bit pending_starts();
      for (int l = 0; l < LANES; l++)
        if (queue[l][0].size() != 0 || queue[l][1].size() != 0) return 1;
      return 0;
    endfunction

    function string describe_queues();
      string text;
      text = "";
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < 2; t++)
          foreach (queue[l][t][i])
            text = {text, $sformatf(" lane %0d tone %0d time %0h (block time %0h) accepted in cycle %0d", l, t,
                                    queue[l][t][i].time_value, now, queue[l][t][i].accepted)};
      return text;
    endfunction

    function int queue_size(int lane, int tone);
      return queue[lane][tone].size();
    endfunction

    function bit [39:0] time_at(longint cycle, output bit known);
      known = 0;
      for (int i = time_log_cycle.size() - 1; i >= 0; i--)
        if (time_log_cycle[i] <= cycle) begin
          known = time_log_running[i];
          return time_log_value[i] + 40'(cycle - time_log_cycle[i]);
        end
      return 0;
    endfunction

    // old time base until cmd_ready rises after a timer set
    function bit [39:0] old_time_at(longint cycle, output bit found);
      found = 0;
      foreach (old_base[i])
        if (cycle >= old_base[i].first && cycle <= old_base[i].last) begin
          found = 1;
          return old_base[i].value + 40'(cycle - old_base[i].first);
        end
      return 0;
    endfunction

    function void log_time(longint cycle, bit running_now, bit [39:0] value);
      time_log_cycle.push_back(cycle);
      time_log_running.push_back(running_now);
      time_log_value.push_back(value);
      while (time_log_cycle.size() > 16) begin
        void'(time_log_cycle.pop_front());
        void'(time_log_running.pop_front());
        void'(time_log_value.pop_front());
      end
    endfunction

    // frame ageing at every block time with bits [36:0] zero
    function void age();
      for (int f = 0; f < FRAMES; f++) begin
        if (!frame_recent[f]) frame_valid[f] = 0;
        frame_recent[f] = 0;
      end
      if (!last_recent) last_valid = 0;
      last_recent = 0;
    endfunction

    function int map_lookup(bit [6:0] qubit);
      for (int f = 0; f < FRAMES; f++)
        if (map[f][7] && map[f][6:0] == qubit) return f;
      return -1;
    endfunction

    // one start per lane and cycle reaches the lane, tone 0 whenever one is due; a due tone 1 start leaves in the
    // first cycle with none, and is late if it waited more than one cycle
    function void release_starts(longint cycle);
      start_t head;
      int chosen;
      bit late;
      bit [23:0] carrier_phase;
      for (int l = 0; l < LANES; l++) begin
        chosen = -1;
        for (int t = 0; t < 2; t++)
          if (queue[l][t].size() != 0) begin
            head = queue[l][t][0];
            if (cycle >= head.eligible && at_or_past(now, head.time_value)) begin
              if (!head_due[l][t]) begin
                head_due[l][t] = 1;
                head_due_time[l][t] = now;
                head_due_cycle[l][t] = cycle;
              end
              if (chosen < 0) chosen = t;
            end
          end
        if (chosen >= 0) begin
          head = queue[l][chosen].pop_front();
          late = (head_due_time[l][chosen] != head.time_value) || (cycle - head_due_cycle[l][chosen] > 1);
          head_due[l][chosen] = 0;
          if (late) begin
            flag(3, cycle);
            late_count = saturating_increment(late_count);
          end
          carrier_phase = head.phase + 24'(2 * longint'(head.freq) * longint'(now));
          if (trace_releases)
            $display("model: cycle %0d lane %0d tone %0d entry %0d role %0d time %0h late %0b waited %0d accepted %0d busy %0b%0b gate %0b",
                     cycle, l, chosen, head.entry, lanes[l].table_words[head.entry][WORD_ROLE], head.time_value, late,
                     cycle - head_due_cycle[l][chosen],
                     head.accepted, lanes[l].busy(1, cycle), lanes[l].busy(0, cycle), lanes[l].gate_covers(cycle));
          lanes[l].start(chosen, head.entry, carrier_phase, head.freq, head.time_value, cycle);
          released.push_back('{lane: l, due: cycle, time_value: head.time_value, lead: head.lead, late: late});
          while (released.size() > 256) void'(released.pop_front());
        end
      end
    endfunction

    function bit reserved_word(bit [127:0] word);
      case (word[41:40])
        2'd0: return (word[127:88] != 0) || (word[42] && !word[43] && word[50]);
        2'd1: return word[127:42] != 0;
        default: return 1;
      endcase
    endfunction

    function void accept(longint cycle, bit [127:0] word, longint presented);
      bit [39:0] time_value;
      int frame;
      start_t entry;
      int lane, tone;
      time_value = word[39:0];
      if (reserved_word(word)) begin
        flag(0, cycle);
        reserved_count = saturating_increment(reserved_count);
        return;
      end

      // presented while cmd_ready is low, a timer-set word needs an empty block
      if (word[41:40] == 2'd1) begin
        if (cycle != presented && pending_starts())
          error($sformatf("cycle %0d: timer-set word presented in cycle %0d, while cmd_ready was low, taken with starts queued or in flight:%s",
                          cycle, presented, describe_queues()));
        set_pending = 1;
        set_offset = time_value - 40'(presented);
        return;
      end

      if (last_valid && !at_or_past(time_value, last_time)) flag(1, cycle);
      last_time = time_value;
      last_valid = 1;
      last_recent = 1;

      if (word[42]) begin
        if (word[43]) begin
          if (map_locked && ((map[map_lock_frame][7] && map[map_lock_frame][6:0] == word[50:44])
                             || (map_lock_value[7] && map_lock_value[6:0] == word[50:44])))
            error($sformatf("cycle %0d: broadcast to qubit %0d while a frame map write that changes it is outstanding",
                            cycle, word[50:44]));
          frame = map_lookup(word[50:44]);
        end else frame = int'(word[49:44]);
        if (frame < 0) begin
          flag(4, cycle);
          miss_count = saturating_increment(miss_count);
        end else begin
          phase[frame] = phase[frame] + word[74:51];
          update_time[frame] = time_value;
          frame_valid[frame] = 1;
          frame_recent[frame] = 1;
        end
      end

      if (word[75]) begin
        frame = int'(word[81:76]);
        lane = int'(word[83:82]);
        tone = int'(word[84]);
        if (freq_locked[frame]) error($sformatf("cycle %0d: start of frame %0d while its frequency write is outstanding", cycle, frame));
        if (frame_valid[frame] && !at_or_past(time_value, update_time[frame])) flag(2, cycle);
        entry.time_value = time_value;
        entry.accepted = cycle;
        entry.lead = signed_difference(time_value, now);
        if (entry.lead < MIN_LEAD && release_delay < 0)
          error($sformatf("cycle %0d: start with lead %0d before the release delay is known", cycle, entry.lead));
        entry.eligible = cycle + ((release_delay < 0) ? MIN_LEAD : release_delay);
        entry.phase = phase[frame];
        entry.freq = freq[frame];
        entry.entry = word[87:85];
        entry.frame = frame;
        queue[lane][tone].push_back(entry);
        if (queue[lane][tone].size() > QUEUE_DEPTH)
          error($sformatf("cycle %0d: start accepted into lane %0d tone %0d with %0d starts already waiting",
                          cycle, lane, tone, QUEUE_DEPTH));
      end
    endfunction

    // one core cycle: block time, releases, the accepted word, then every lane's word for cycle + 9
    function void step(longint cycle, bit ready, bit accepted, bit [127:0] word, longint presented);
      if (!running && ready) begin
        running = 1;
        now = 0;
        log_time(cycle, 1, 0);
      end
      if (old_base_open && ready) begin
        old_base[old_base.size() - 1].last = cycle;
        old_base_open = 0;
      end
      if (running) begin
        if (now[36:0] == 0) age();
        release_starts(cycle);
        if (accepted && set_pending)
          error($sformatf("cycle %0d: word transferred while a timer-set word is held inside", cycle));
        else if (accepted) accept(cycle, word, presented);
      end else if (accepted) error($sformatf("cycle %0d: word transferred before the block time started", cycle));
      set_held_in_cycle = set_pending;

      for (int l = 0; l < LANES; l++) output_ring[l][(cycle + DAC_DELAY) % RING] = lanes[l].word(cycle);
      record_dynamic(cycle);

      // timer set once every queue is empty
      if (running) begin
        if (set_pending && !pending_starts()) begin
          old_base.push_back('{first: cycle + 1, last: 64'h7fff_ffff_ffff_ffff, value: now + 1});
          while (old_base.size() > 16) void'(old_base.pop_front());
          old_base_open = 1;
          now = set_offset + 40'(cycle + 1);
          set_pending = 0;
          log_time(cycle + 1, 1, now);
          for (int f = 0; f < FRAMES; f++) begin
            frame_valid[f] = 0;
            frame_recent[f] = 0;
          end
          last_valid = 0;
          last_recent = 0;
        end else now = now + 1;
      end
    endfunction

    function bit [64:0] expected(int lane, longint cycle);
      return output_ring[lane][cycle % RING];
    endfunction

    function bit [39:0] block_time();
      return now;
    endfunction

    function bit queues_empty_for(int lane);
      return queue[lane][0].size() == 0 && queue[lane][1].size() == 0;
    endfunction

    function bit lane_idle(int lane, longint cycle);
      return queues_empty_for(lane) && !lanes[lane].busy(0, cycle) && !lanes[lane].busy(1, cycle)
             && !lanes[lane].gate_covers(cycle);
    endfunction

    // frame store access through the register port, in link order
    function void frame_set(int frame, bit [23:0] value);
      phase[frame] = value;
    endfunction

    function bit [31:0] frame_read(int frame);
      return {8'b0, phase[frame]};
    endfunction

    // first and last bound the acknowledge; a lane takes the write between taken_first and taken_last
    function void write_register(bit [11:0] address, bit [31:0] data, longint cycle, longint first, longint taken_first,
                                 longint taken_last);
      int lane, offset, entry;
      bit known;
      if (address == 12'h001) begin
        for (int b = 0; b < 5; b++)
          if (data[b]) begin
            status_unknown[b] = status_set_cycle[b] >= first - READ_SLACK;
            status[b] = 0;
          end
        status_history.set_floor(cycle);
      end else if (address == 12'h002) begin
        counter_unknown[0] = counter_set_cycle[0] >= first - READ_SLACK;
        late_count = 0;
        late_history.set_floor(cycle);
      end else if (address == 12'h003) begin
        counter_unknown[1] = counter_set_cycle[1] >= first - READ_SLACK;
        miss_count = 0;
        miss_history.set_floor(cycle);
      end else if (address == 12'h004) begin
        counter_unknown[2] = counter_set_cycle[2] >= first - READ_SLACK;
        reserved_count = 0;
        reserved_history.set_floor(cycle);
      end else if (address >= 12'h040 && address < 12'h080) map[address - 12'h040] = data[7:0];
      else if (address >= 12'h080 && address < 12'h0c0) freq[address - 12'h080] = data[23:0];
      else if (address >= 12'h400 && address < 12'h800) begin
        lane = int'(address[9:8]);
        offset = int'(address[7:0]);
        if (offset < 5) lanes[lane].stage[offset] = (offset == WORD_ROLE) ? {30'b0, data[1:0]} : data;
        else if (offset == 5) begin
          entry = int'(data[2:0]);
          for (int w = 0; w < 5; w++) lanes[lane].table_words[entry][w] = lanes[lane].stage[w];
        end else if (offset == 8'h80) begin
          if (data[0]) lanes[lane].fifo = 0;
          if (data[1]) lanes[lane].refused = 0;
          if (data[2]) lanes[lane].overlap = 0;
          lane_status_history[lane].set_floor(cycle);
          status_history.set_floor(cycle);
        end else if (offset == 8'h81 && data[3:0] >= 1 && data[3:0] <= FILL_MAX)
          lanes[lane].write_fill(int'(data[3:0]), taken_first, taken_last);
      end else if (address >= 12'h800) void'(envelope_access(address, 1, data, cycle, known));
      record_dynamic(cycle, 0);
    endfunction

    function bit [31:0] envelope_access(bit [11:0] address, bit write, bit [31:0] data, longint cycle,
                                        output bit known);
      int lane, ram;
      bit [7:0] word_address;
      known = 1;
      lane = int'(address[10:9]);
      ram = int'(address[8]);
      word_address = address[7:0];
      if (tones == 1 && ram == 1) return 0;
      // register events come before the step of their cycle, so the lane state is that of the cycle before
      if (lanes[lane].ram_busy(ram, cycle - 1)) begin
        lanes[lane].refused = 1;
        return 0;
      end
      if (write) begin
        lanes[lane].env[ram][word_address] = data;
        lanes[lane].env_known[ram][word_address] = 1;
        return 0;
      end
      known = lanes[lane].env_known[ram][word_address];
      return lanes[lane].env[ram][word_address];
    endfunction

    // registers whose value traffic does not change; dynamic ones are checked through their history
    function bit [31:0] read_static(bit [11:0] address, output bit known);
      int lane, offset, entry, word_index;
      known = 1;
      if (address == 12'h000) return ID_VALUE | 32'(tones);
      if (address >= 12'h040 && address < 12'h080) return {24'b0, map[address - 12'h040]};
      if (address >= 12'h080 && address < 12'h0c0) return {8'b0, freq[address - 12'h080]};
      if (address >= 12'h400 && address < 12'h800) begin
        lane = int'(address[9:8]);
        offset = int'(address[7:0]);
        if (offset < 5) return lanes[lane].stage[offset];
        if (offset >= 8'h40 && offset < 8'h80) begin
          entry = (offset - 8'h40) / 8;
          word_index = (offset - 8'h40) % 8;
          if (word_index >= 5) return 0;
          return lanes[lane].table_words[entry][word_index];
        end
        if (offset == 8'h81) begin
          known = 0;
          return {28'b0, 4'(lanes[lane].fill_set)};
        end
        return 0;
      end
      return 0;
    endfunction

    function bit dynamic_register(bit [11:0] address);
      if (address >= 12'h001 && address <= 12'h004) return 1;
      if (address >= 12'h400 && address < 12'h800 && (address[7:0] == 8'h80 || address[7:0] == 8'h82)) return 1;
      return 0;
    endfunction

    function bit check_dynamic(bit [11:0] address, bit [31:0] seen, longint first, longint last, output string text);
      drv_ref_history history;
      bit [31:0] mask;
      int lane;
      mask = 32'hffff_ffff;
      case (address)
        12'h001: history = status_history;
        12'h002: history = late_history;
        12'h003: history = miss_history;
        12'h004: history = reserved_history;
        default: begin
          lane = int'(address[9:8]);
          history = (address[7:0] == 8'h80) ? lane_status_history[lane] : tone_status_history[lane];
        end
      endcase
      if (address == 12'h001) mask[4:0] = ~status_unknown;
      if (address >= 12'h002 && address <= 12'h004 && counter_unknown[address - 12'h002]) mask = 0;
      text = history.values(first, last);
      return history.holds(first, last, seen, mask);
    endfunction
  endclass

endpackage
