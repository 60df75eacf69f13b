module drv_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import drv_ref_pkg::*;
  import drv_tb_pkg::*;

  localparam int LAG = 64;
  localparam int TRACE = 4096;
  localparam int OFFSET_MIN = 1;
  localparam int OFFSET_MAX = 40;
  localparam int CORE_GRACE = 5;
  localparam int CLEAR_CYCLES = 64;
  localparam int CLEAR_SLACK = 16;
  localparam int DAC_GRACE = 16;
  localparam int LCLK_GRACE = 6;
  localparam int CFG_GRACE = 4;
  localparam int CFG_TIMEOUT = 400;
  localparam int HOLD_LIMIT = 24;
  localparam int CORE_RESET_MIN = 48;
  localparam int CFG_RESET_MIN = 4;
  localparam int LCLK_RESET_MIN = 16;
  localparam int ENV_TOP = 31;

  // a lane takes a register access at least 14 core cycles after cfg_req rises (the next cfg_clk edge, the
  // request synchronizer, the access states and the lane's input register) and at least 28 before cfg_ack is
  // seen (three cfg_clk edges of the acknowledge crossing and the bench's own sampling edge)
  localparam int LANE_TAKE_AFTER = 14;
  localparam int LANE_TAKE_BEFORE = 28;

  localparam int EV_CORE_RESET = 0;
  localparam int EV_WRITE = 1;
  localparam int EV_READ = 2;
  localparam int EV_READ_DYNAMIC = 3;
  localparam int EV_FRAME_SET = 4;
  localparam int EV_FRAME_READ = 5;
  localparam int EV_LOCK_FREQ = 6;
  localparam int EV_UNLOCK_FREQ = 7;
  localparam int EV_LOCK_MAP = 8;
  localparam int EV_UNLOCK_MAP = 9;
  localparam int EV_DAC_RESET = 10;
  localparam int EV_FIFO_DRIFT = 11;
  localparam int EV_ENV_CHECK = 12;
  localparam int EV_DAC_RELEASE = 13;

  localparam int TAG_LIVE = 0;
  localparam int TAG_GRACE = 1;
  localparam int TAG_ZERO = 2;
  localparam int TAG_RESTART = 3;

  typedef struct packed {
    bit ready;
    bit valid;
    bit transfer;
    bit blocked;
    bit timer_held;
    bit [127:0] word;
    longint presented;
    bit time_known;
    bit [39:0] time_value;
  } trace_t;

  typedef struct packed {
    longint cycle;
    int kind;
    bit [11:0] address;
    bit [31:0] data;
    longint first;
    longint last;
    int flag;
  } event_t;

  typedef struct packed {
    bit [127:0] word;
    bit relative;
    longint lead;
    int gap;
    int blink;
    int id;
  } item_t;

  typedef struct {
    int tag;
    longint cycle;
    real launch;
    bit [64:0] word;
  } sample_t;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic cmd_valid = 0;
  logic [127:0] cmd_data = '0;
  wire cmd_ready;
  logic cfg_clk = 0;
  logic cfg_rst_n = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic lclk [4] = '{0, 0, 0, 0};
  logic lclk_rst_n [4] = '{0, 0, 0, 0};
  wire [63:0] dac_data [4];
  wire dac_valid [4];
  wire fclk [4];
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [14:0] scan_in = '0;
  wire [14:0] scan_out;

  drv_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .lclk0       (lclk[0]),
    .lclk0_rst_n (lclk_rst_n[0]),
    .dac0_data   (dac_data[0]),
    .dac0_valid  (dac_valid[0]),
    .fclk0       (fclk[0]),
    .lclk1       (lclk[1]),
    .lclk1_rst_n (lclk_rst_n[1]),
    .dac1_data   (dac_data[1]),
    .dac1_valid  (dac_valid[1]),
    .fclk1       (fclk[1]),
    .lclk2       (lclk[2]),
    .lclk2_rst_n (lclk_rst_n[2]),
    .dac2_data   (dac_data[2]),
    .dac2_valid  (dac_valid[2]),
    .fclk2       (fclk[2]),
    .lclk3       (lclk[3]),
    .lclk3_rst_n (lclk_rst_n[3]),
    .dac3_data   (dac_data[3]),
    .dac3_valid  (dac_valid[3]),
    .fclk3       (fclk[3]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name;
  int seed = 0;
  real period = 0;
  real cfg_period = 0;
  real lclk_offset [4];
  real cfg_offset = 0;
  int lclk_pause [4];
  int lclk_gap [4];
  bit clocks_run = 0;
  bit scan_phase = 0;
  real watchdog_ns = 0;
  bit verbose = 0;
  bit keep_going = 0;
  int failures = 0;

  drv_ref model;
  drv_random rng;

  // core side
  longint cyc = -1;
  real edge_time [TRACE];
  trace_t trace [TRACE];
  bit core_in_reset = 0;
  longint core_reset_cycle = 0;
  real core_reset_time = 0;
  bit core_clearing = 0;
  longint core_release_cycle = 0;
  bit previous_valid = 0;
  bit previous_transfer = 0;
  bit timer_held = 0;
  longint presented_cycle = 0;
  bit tracker_running = 0;
  bit [39:0] tracker_time = 0;
  longint model_cycle_done = -1;
  int hold_count = 0;
  event_t events[$];

  // link driver
  item_t link_queue[$];
  bit presenting = 0;
  item_t current_item;
  int current_age = 0;
  int blink_low = 0;
  int next_item_id = 0;
  bit flush_link = 0;
  longint accepted_cycle [int];
  longint accepted_count = 0;

  // register port
  semaphore cfg_lock;
  bit cfg_request_ready = 0;
  bit cfg_request_write = 0;
  bit [11:0] cfg_request_address = 0;
  bit [31:0] cfg_request_data = 0;
  bit cfg_result_ready = 0;
  bit [31:0] cfg_result_data = 0;
  bit cfg_result_lost = 0;
  longint cfg_result_first = 0;
  longint cfg_result_last = 0;
  bit cfg_waiting = 0;
  bit [44:0] cfg_burst[$];
  drv_random idle_rng;
  int cfg_wait_cycles = 0;
  longint cfg_first = 0;
  longint cfg_cyc = -1;
  int cfg_reset_cycles = 0;
  real cfg_reset_time = 0;
  bit cfg_checks = 0;
  int cfg_fill_steady = 0;
  bit [39:0] time_candidates[$];
  longint ack_count = 0;

  // lane checking
  sample_t lane_samples [4][$];
  real lane_grace_until [4];
  real lclk_last_edge [4];
  bit lane_acquiring [4];
  longint lane_restart [4];
  bit lane_candidate [4][OFFSET_MAX + 1];
  bit lane_latency_done [4];
  real lane_base_latency [4];
  bit lane_base_known [4];
  bit lane_delay_slack [4];
  real lane_latency [4];
  longint lane_checked [4];
  longint lane_nonzero [4];
  longint lane_restarts [4];
  longint minimum_lead_due [4][longint];
  real latency_worst = 0;
  int latency_count = 0;
  bit capture_on [4];
  bit [64:0] captured [4][longint];

  // workload figures
  bit sustained = 0;
  longint sustained_first = 0;
  longint sustained_last = 0;
  longint sustained_ops = 0;
  longint window_first = 0;
  longint window_last = 0;
  longint window_samples [4];
  longint window_valid [4];

  function automatic void fail(string text);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, text);
    failures++;
    if (!keep_going || failures >= 40) $finish;
  endfunction

  function automatic void note(string text);
    if (verbose) $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  initial begin : core_clock
    wait (clocks_run);
    #(period / 2);
    forever begin
      core_clk = 1;
      #(period / 2);
      core_clk = 0;
      #(period / 2);
    end
  end

  initial begin : cfg_clock
    wait (clocks_run);
    #(cfg_offset);
    forever begin
      cfg_clk = 1;
      #(cfg_period / 2);
      cfg_clk = 0;
      #(cfg_period / 2);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane_clock
    initial begin
      wait (clocks_run);
      #(period / 2 + lclk_offset[l]);
      forever begin
        lclk[l] = 1;
        #(period / 2);
        lclk[l] = 0;
        #(period / 2);
        if (lclk_pause[l] > 0) begin
          restart_lane(l, cyc);
          schedule('{cycle: cyc + 8, kind: EV_FIFO_DRIFT, address: 0, data: 0, first: 0, last: 0, flag: l});
          #(period * lclk_pause[l]);
          lclk_pause[l] = 0;
          lane_grace_until[l] = $realtime + (LCLK_GRACE + 4) * period;
        end
        if (lclk_gap[l] > 0) begin
          restart_lane(l, cyc);
          #(period * lclk_gap[l]);
          lane_delay_slack[l] = lclk_gap[l] == 1;
          lclk_gap[l] = 0;
        end
      end
    end

    // every DAC word, tagged by the reset state of its lane
    always @(posedge lclk[l]) begin
      sample_t sample;
      sample.cycle = cyc;
      sample.launch = lclk_last_edge[l];
      sample.word = {dac_valid[l], dac_data[l]};
      if ($realtime < lane_grace_until[l] || cyc < 0) sample.tag = TAG_GRACE;
      else if (!core_rst_n || !lclk_rst_n[l]) sample.tag = TAG_ZERO;
      else sample.tag = TAG_LIVE;
      if (!scan_phase) lane_samples[l].push_back(sample);
      lclk_last_edge[l] = $realtime;
    end

    // fclk is lclk inverted
    always @(posedge lclk[l]) begin
      #(period / 4);
      if (!scan_phase && fclk[l] !== 1'b0) fail($sformatf("fclk%0d is not low while lclk%0d is high", l, l));
    end

    always @(negedge lclk[l]) begin
      #(period / 4);
      if (!scan_phase && lclk[l] == 1'b0 && fclk[l] !== 1'b1) fail($sformatf("fclk%0d is not high while lclk%0d is low", l, l));
    end
  end

  // core cycle: sample the link, check the reset rules, step the model LAG cycles behind, drive the next word
  always @(posedge core_clk) begin
    longint done;
    done = cyc;
    cyc = cyc + 1;
    edge_time[cyc % TRACE] = $realtime;
    if (done >= 0 && !scan_phase) core_cycle_end(done);
    drive_link();
  end

  function automatic void core_cycle_end(longint done);
    trace_t record;
    bit ready;
    bit valid;
    bit transfer;
    bit [127:0] word;
    ready = cmd_ready;
    valid = cmd_valid;
    word = cmd_data;
    transfer = valid && ready;

    if (valid && (!previous_valid || previous_transfer)) presented_cycle = done;
    previous_valid = valid;
    previous_transfer = transfer;

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_clearing = 0;
        core_reset_cycle = done;
        tracker_running = 0;
        schedule('{cycle: done, kind: EV_CORE_RESET, address: 0, data: 0, first: 0, last: 0, flag: 0});
        for (int l = 0; l < 4; l++) restart_lane(l, done);
      end
      if (done - core_reset_cycle >= CORE_GRACE) begin
        if (ready) fail($sformatf("cmd_ready high in cycle %0d of a core reset", done - core_reset_cycle));
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_clearing = 1;
      core_release_cycle = done;
    end
    if (core_clearing && !core_in_reset) begin
      if (ready) begin
        if (done - core_release_cycle < CLEAR_CYCLES)
          fail($sformatf("cmd_ready high %0d cycles after the core reset ended, before the frame clear", done - core_release_cycle));
        core_clearing = 0;
      end else if (done - core_release_cycle > CLEAR_CYCLES + CLEAR_SLACK)
        fail($sformatf("cmd_ready still low %0d cycles after the core reset ended", done - core_release_cycle));
    end

    // timer-set word held inside
    if (timer_held && ready) timer_held = 0;
    if (core_in_reset) timer_held = 0;
    record.timer_held = timer_held;
    if (transfer && !core_in_reset && word[41:40] == 2'd1 && word[127:42] == 0) timer_held = 1;

    record.blocked = core_in_reset || core_clearing;
    record.ready = ready && !core_in_reset;
    record.valid = valid;
    record.transfer = transfer && !core_in_reset;
    record.word = word;
    record.presented = presented_cycle;

    if (!core_in_reset && !tracker_running && ready) begin
      tracker_running = 1;
      tracker_time = 0;
    end
    record.time_known = tracker_running;
    record.time_value = tracker_time;
    trace[done % TRACE] = record;
    if (tracker_running) begin
      if (record.transfer && word[41:40] == 2'd1 && word[127:42] == 0) tracker_time = word[39:0] + 40'(done + 1 - presented_cycle);
      else tracker_time = tracker_time + 1;
    end

    if (transfer) begin
      if (!presenting) fail("transfer of a word that the bench did not present");
      accepted_cycle[current_item.id] = done;
      presenting = 0;
      if (!core_in_reset) begin
        accepted_count++;
        if (sustained) begin
          if (sustained_first < 0) sustained_first = done;
          sustained_last = done;
          sustained_ops += word[42] + word[75];
        end
      end
    end else if (presenting) current_age++;

    if (done >= 10 && scan_out !== 15'b0) fail($sformatf("scan_out %h with scan_en low", scan_out));

    if (done - LAG >= 0) model_cycle(done - LAG);
  endfunction

  function automatic void drive_link();
    bit [127:0] word;
    if (flush_link) begin
      flush_link = 0;
      presenting = 0;
      blink_low = 0;
    end
    if (!presenting && blink_low == 0 && link_queue.size() != 0) begin
      if (link_queue[0].gap > 0) link_queue[0].gap--;
      else begin
        current_item = link_queue.pop_front();
        word = current_item.word;
        if (current_item.relative) word[39:0] = (tracker_running ? tracker_time : 40'd0) + 40'(current_item.lead);
        current_item.word = word;
        presenting = 1;
        current_age = 0;
      end
    end
    if (presenting && current_item.blink > 0 && current_age == current_item.blink && blink_low == 0) begin
      blink_low = 1;
      current_item.blink = 0;
    end
    if (blink_low > 0) begin
      blink_low--;
      cmd_valid <= 0;
      return;
    end
    cmd_valid <= presenting;
    if (presenting) cmd_data <= current_item.word;
  endfunction

  function automatic void schedule(event_t item);
    int position;
    position = events.size();
    while (position > 0 && events[position - 1].cycle > item.cycle) position--;
    events.insert(position, item);
  endfunction

  function automatic void restart_lane(int lane, longint cycle);
    sample_t marker;
    marker.launch = 0;
    marker.word = 0;
    marker.tag = TAG_RESTART;
    marker.cycle = cycle;
    lane_samples[lane].push_back(marker);
  endfunction

  // lagged model
  function automatic void model_cycle(longint c);
    trace_t record;
    event_t item;
    release_t release_record;
    bit known;
    bit [39:0] model_time;
    record = trace[c % TRACE];

    while (events.size() != 0 && events[0].cycle <= c) begin
      item = events.pop_front();
      if (item.cycle < c) fail($sformatf("bench: event of kind %0d for cycle %0d applied at cycle %0d", item.kind, item.cycle, c));
      apply_event(item);
    end

    if (record.transfer && record.word[41:40] == 2'd0 && record.word[75] && record.word[127:88] == 0
        && model.release_delay < 0 && record.time_known
        && signed_difference(record.word[39:0], record.time_value) < MIN_LEAD)
      calibrate(c, int'(record.word[83:82]));

    check_hold(c, record);
    model.step(c, record.ready, record.transfer, record.word, record.presented);
    model_cycle_done = c;

    model_time = model.time_at(c, known);
    if (!model.set_held_in_cycle && (known != record.time_known || (known && model_time != record.time_value)))
      fail($sformatf("bench: model time %0h and link time %0h disagree in cycle %0d", model_time, record.time_value, c));

    while (model.released.size() != 0) begin
      release_record = model.released.pop_front();
      if (release_record.lead == MIN_LEAD && !release_record.late)
        minimum_lead_due[release_record.lane][release_record.due + DAC_DELAY] = release_record.due;
    end

    if (model.errors.size() != 0) begin
      fail(model.errors[0]);
      model.errors.delete();
    end
    for (int l = 0; l < 4; l++)
      if (model.lanes[l].errors.size() != 0) begin
        fail(model.lanes[l].errors[0]);
        model.lanes[l].errors.delete();
      end

    for (int l = 0; l < 4; l++) check_lane(l, c + DAC_DELAY);
  endfunction

  // a held word needs a reason: a full queue or a timer-set word waiting for the queues
  function automatic void check_hold(longint c, trace_t record);
    bit reason;
    if (!record.valid || record.ready || record.blocked) begin
      hold_count = 0;
      return;
    end
    reason = model.set_pending;
    if (record.word[41:40] == 2'd1 && record.word[127:42] == 0 && model.pending_starts()) reason = 1;
    if (record.word[41:40] == 2'd0 && record.word[75]
        && model.queue_size(int'(record.word[83:82]), int'(record.word[84])) >= QUEUE_DEPTH) reason = 1;
    if (reason) hold_count = 0;
    else begin
      hold_count++;
      if (hold_count > HOLD_LIMIT) fail($sformatf("link held %0d cycles up to cycle %0d with no full queue or timer wait", hold_count, c));
    end
  endfunction

  // release delay of a late start, seen at the DAC of an idle, aligned lane
  function automatic void calibrate(longint c, int lane);
    int offset;
    longint release_cycle;
    offset = locked_offset(lane);
    if (offset < 0) fail($sformatf("bench: calibration on lane %0d, which is not aligned", lane));
    foreach (lane_samples[lane][i]) begin
      if (lane_samples[lane][i].tag == TAG_RESTART) fail("bench: calibration across a FIFO restart");
      if (lane_samples[lane][i].tag == TAG_LIVE && lane_samples[lane][i].word != 0
          && lane_samples[lane][i].cycle - offset > c) begin
        release_cycle = lane_samples[lane][i].cycle - offset - DAC_DELAY;
        model.release_delay = int'(release_cycle - c);
        $display("release delay of a late start: %0d cycles (lane %0d, accepted in cycle %0d)", model.release_delay, lane, c);
        if (model.release_delay < 1 || model.release_delay > MIN_LEAD)
          fail($sformatf("a start accepted at lead %0d left its queue %0d cycles after acceptance; the minimum lead is %0d",
                         0, model.release_delay, MIN_LEAD));
        return;
      end
    end
    fail($sformatf("the first sample of a late start on lane %0d did not appear within %0d cycles", lane, LAG));
  endfunction

  function automatic int locked_offset(int lane);
    int found;
    found = -1;
    if (lane_acquiring[lane]) return -1;
    for (int d = OFFSET_MIN; d <= OFFSET_MAX; d++)
      if (lane_candidate[lane][d]) begin
        if (found >= 0) return -1;
        found = d;
      end
    return found;
  endfunction

  // compare every lclk word against the model once the model has produced its cycle
  function automatic void check_lane(int lane, longint last);
    sample_t sample;
    int survivors;
    int offset;
    string text;
    while (lane_samples[lane].size() != 0 && lane_samples[lane][0].cycle - OFFSET_MIN <= last) begin
      sample = lane_samples[lane].pop_front();
      if (sample.tag == TAG_RESTART) begin
        lane_acquiring[lane] = 1;
        lane_restart[lane] = sample.cycle;
        lane_latency_done[lane] = 0;
        lane_restarts[lane]++;
        for (int d = 0; d <= OFFSET_MAX; d++) lane_candidate[lane][d] = 0;
        continue;
      end
      if (sample.tag == TAG_GRACE) continue;
      if (sample.tag == TAG_ZERO) begin
        if (sample.word != 0)
          fail($sformatf("lane %0d: DAC word %h with valid %0b during reset", lane, sample.word[63:0], sample.word[64]));
        continue;
      end

      if (lane_acquiring[lane]) begin
        if (sample.word == 0) continue;
        survivors = 0;
        for (int d = OFFSET_MIN; d <= OFFSET_MAX; d++) begin
          lane_candidate[lane][d] = sample.cycle - d >= lane_restart[lane] && model.expected(lane, sample.cycle - d) == sample.word;
          survivors += lane_candidate[lane][d];
        end
        if (survivors == 0) begin
          text = "";
          for (int d = OFFSET_MIN; d <= 16; d++) text = {text, $sformatf(" %h", model.expected(lane, sample.cycle - d))};
          fail($sformatf("lane %0d: first word %h after a FIFO start (sample cycle %0d, restart cycle %0d) matches no model word; model words before it:%s",
                         lane, sample.word, sample.cycle, lane_restart[lane], text));
        end
        lane_acquiring[lane] = 0;
      end else begin
        survivors = 0;
        text = "";
        for (int d = OFFSET_MIN; d <= OFFSET_MAX; d++)
          if (lane_candidate[lane][d]) begin
            if (model.expected(lane, sample.cycle - d) != sample.word) begin
              lane_candidate[lane][d] = 0;
              text = {text, $sformatf(" expected %h (valid %0b) for model cycle %0d;", model.expected(lane, sample.cycle - d)[63:0],
                                      model.expected(lane, sample.cycle - d)[64], sample.cycle - d)};
            end else survivors++;
          end
        if (survivors == 0)
          fail($sformatf("lane %0d: DAC word %h valid %0b launched at %0.3f ns:%s", lane, sample.word[63:0], sample.word[64],
                         sample.launch, text));
      end

      lane_checked[lane]++;
      if (sample.word != 0) lane_nonzero[lane]++;
      offset = locked_offset(lane);
      if (offset < 0) continue;
      lane_word_checked(lane, sample, sample.cycle - offset);
    end
  endfunction

  function automatic void lane_word_checked(int lane, sample_t sample, longint word_cycle);
    real latency;
    real expected_latency;
    if (!lane_latency_done[lane]) begin
      lane_latency_done[lane] = 1;
      lane_latency[lane] = sample.launch - edge_time[word_cycle % TRACE];
      if (!lane_base_known[lane]) begin
        lane_base_known[lane] = 1;
        lane_base_latency[lane] = lane_latency[lane] - (model.lanes[lane].fill_set - 2) * period;
        note($sformatf("lane %0d: FIFO write to launch %0.3f ns at fill %0d", lane, lane_latency[lane], model.lanes[lane].fill_set));
      end else begin
        expected_latency = lane_base_latency[lane] + (model.lanes[lane].fill_set - 2) * period;
        // a missing lclk edge leaves the read side one word further behind, or starts it one word late
        if (lane_delay_slack[lane] && lane_latency[lane] - expected_latency > period / 2) begin
          expected_latency += period;
          note($sformatf("lane %0d: one word later after a left-out lclk edge", lane));
        end
        lane_delay_slack[lane] = 0;
        if (lane_latency[lane] - expected_latency > 0.001 || expected_latency - lane_latency[lane] > 0.001)
          fail($sformatf("lane %0d: FIFO write to launch %0.3f ns after a restart at fill %0d, expected %0.3f ns",
                         lane, lane_latency[lane], model.lanes[lane].fill_set, expected_latency));
      end
    end
    if (minimum_lead_due[lane].exists(word_cycle)) begin
      latency = sample.launch - edge_time[minimum_lead_due[lane][word_cycle] % TRACE];
      if (latency > latency_worst) latency_worst = latency;
      latency_count++;
      minimum_lead_due[lane].delete(word_cycle);
    end
    if (capture_on[lane]) captured[lane][word_cycle] = sample.word;
    if (sustained && word_cycle >= window_first && word_cycle <= window_last) begin
      window_samples[lane]++;
      window_valid[lane] += sample.word[64];
    end
  endfunction

  function automatic void apply_event(event_t item);
    bit known;
    bit [31:0] expected;
    string text;
    int lane;
    case (item.kind)
      EV_CORE_RESET: model.reset_core(item.cycle);
      EV_WRITE: begin
        model.write_register(item.address, item.data, item.cycle, item.first, item.first + LANE_TAKE_AFTER,
                             item.cycle - LANE_TAKE_BEFORE);
        if (item.address >= 12'h800)
          schedule('{cycle: item.cycle + READ_SLACK, kind: EV_ENV_CHECK, address: item.address, data: 0,
                     first: item.first - READ_SLACK, last: item.cycle + READ_SLACK, flag: 0});
      end
      EV_READ: check_read(item);
      EV_READ_DYNAMIC: begin
        if (!model.check_dynamic(item.address, item.data, item.first, item.last, text))
          fail($sformatf("read of %03h returned %08h; the model held %s between cycles %0d and %0d", item.address, item.data,
                         text, item.first, item.last));
      end
      EV_FRAME_SET: model.frame_set(int'(item.address - 12'h0c0), item.data[23:0]);
      EV_FRAME_READ: begin
        expected = model.frame_read(int'(item.address - 12'h0c0));
        if (item.data != expected)
          fail($sformatf("FRAME_PHASE %0d read %08h at link cycle %0d, expected %08h", item.address - 12'h0c0, item.data, item.cycle, expected));
      end
      EV_LOCK_FREQ: model.freq_locked[item.address - 12'h080] = 1;
      EV_UNLOCK_FREQ: model.freq_locked[item.address - 12'h080] = 0;
      EV_LOCK_MAP: begin
        model.map_locked = 1;
        model.map_lock_frame = int'(item.address - 12'h040);
        model.map_lock_value = item.data[7:0];
      end
      EV_UNLOCK_MAP: model.map_locked = 0;
      EV_DAC_RESET: model.lanes[item.flag].reset_dac(item.cycle);
      EV_DAC_RELEASE: model.lanes[item.flag].release_dac(item.cycle);
      EV_FIFO_DRIFT: model.lanes[item.flag].fifo = 1;
      EV_ENV_CHECK: begin
        lane = int'(item.address[10:9]);
        if (!stable_tones(lane, item.first, item.last))
          fail($sformatf("bench: envelope access of lane %0d within %0d cycles of a pulse edge", lane, READ_SLACK));
      end
      default: fail("bench: unknown event");
    endcase
  endfunction

  function automatic bit stable_tones(int lane, longint first, longint last);
    drv_ref_history history;
    history = model.tone_status_history[lane];
    for (int i = history.changes.size() - 1; i >= 0; i--) begin
      if (history.changes[i].cycle <= first) return 1;
      if (history.changes[i].cycle <= last) return 0;
    end
    return 1;
  endfunction

  function automatic void check_read(event_t item);
    bit known;
    bit [31:0] expected;
    bit [39:0] value;
    bit matched;
    int lane;
    int fill_set;
    int fill;
    bit [39:0] time_matches[$];
    if (item.address == 12'h008) begin
      for (longint x = item.first; x <= item.last; x++) begin
        value = model.time_at(x, known);
        if (known && value[31:0] == item.data) time_matches.push_back(value);
        value = model.old_time_at(x, known);
        if (known && value[31:0] == item.data) time_matches.push_back(value);
      end
      if (time_matches.size() == 0) fail($sformatf("TIME_LO read %08h; block time between cycles %0d and %0d was %0h to %0h", item.data,
                                              item.first, item.last, model.time_at(item.first, known), model.time_at(item.last, known)));
      time_candidates = time_matches;
      return;
    end
    if (item.address == 12'h009) begin
      matched = 0;
      foreach (time_candidates[i]) if (item.data == {24'b0, time_candidates[i][39:32]}) matched = 1;
      if (!matched) fail($sformatf("TIME_HI read %08h, not the high bits captured by the last TIME_LO read", item.data));
      return;
    end
    if (item.address >= 12'h800) begin
      expected = model.envelope_access(item.address, 0, 0, item.cycle, known);
      if (known && item.data != expected)
        fail($sformatf("envelope read of %03h returned %08h, expected %08h", item.address, item.data, expected));
      schedule('{cycle: item.cycle + READ_SLACK, kind: EV_ENV_CHECK, address: item.address, data: 0,
                 first: item.first - READ_SLACK, last: item.cycle + READ_SLACK, flag: 0});
      return;
    end
    if (item.address >= 12'h400 && item.address[7:0] == 8'h81) begin
      lane = int'(item.address[9:8]);
      fill_set = model.lanes[lane].fill_set;
      fill = int'(item.data[11:8]);
      if (item.data[3:0] != 4'(fill_set) || item.data[31:12] != 0 || item.data[7:4] != 0)
        fail($sformatf("FIFO_FILL of lane %0d read %08h, set value %0d", lane, item.data, fill_set));
      if (item.flag != 0 && (fill < fill_set || fill > fill_set + 1))
        fail($sformatf("FIFO_FILL of lane %0d shows fill %0d in use with set value %0d", lane, fill, fill_set));
      return;
    end
    expected = model.read_static(item.address, known);
    if (known && item.data != expected)
      fail($sformatf("read of %03h returned %08h, expected %08h (request in cycle %0d, acknowledge in cycle %0d)", item.address,
                     item.data, expected, item.first, item.last));
  endfunction

  // register port: one request at a time, each bench thread through the lock
  always @(posedge cfg_clk) begin
    bit ack;
    bit [31:0] rdata;
    ack = cfg_ack;
    rdata = cfg_rdata;
    cfg_cyc++;

    if (!cfg_rst_n) begin
      if (cfg_reset_cycles == 0) cfg_reset_time = $realtime;
      cfg_reset_cycles++;
    end else cfg_reset_cycles = 0;

    if (cfg_checks) begin
      if (!ack && rdata != 0) fail($sformatf("cfg_rdata %08h without cfg_ack", rdata));
      if (ack && cfg_reset_cycles > CFG_GRACE) fail("cfg_ack during a register port reset");
      if (ack && !core_rst_n && $realtime - core_reset_time > CFG_GRACE * cfg_period)
        fail("cfg_ack during a core reset");
      if (ack && !cfg_waiting && cfg_reset_cycles == 0 && $realtime - cfg_reset_time > (CFG_GRACE + 1) * cfg_period)
        fail("cfg_ack with no request outstanding");
    end
    if (ack) ack_count++;

    if (cfg_waiting && !cfg_rst_n) begin
      cfg_req <= 0;
      cfg_waiting = 0;
      cfg_result_lost = 1;
      cfg_result_data = 0;
      if (cfg_request_write) unlock(cfg_request_address, cyc);
      if (cfg_request_write && fill_write(cfg_request_address, cfg_request_data))
        lane_grace_until[int'(cfg_request_address[9:8])] = $realtime;
      cfg_result_ready = 1;
    end else if (cfg_waiting) begin
      if (ack) begin
        cfg_req <= 0;
        cfg_waiting = 0;
        cfg_result_lost = 0;
        cfg_result_data = rdata;
        cfg_result_first = cfg_first;
        cfg_result_last = cyc;
        access_done(cfg_request_write, cfg_request_address, cfg_request_data, rdata, cfg_first, cyc);
        cfg_result_ready = 1;
      end else begin
        cfg_wait_cycles++;
        if (cfg_wait_cycles > CFG_TIMEOUT) fail($sformatf("no cfg_ack for the request to %03h", cfg_request_address));
      end
    end

    // next request of a burst
    if (!cfg_waiting && !cfg_request_ready && cfg_burst.size() != 0 && cfg_rst_n) begin
      {cfg_request_write, cfg_request_address, cfg_request_data} = cfg_burst.pop_front();
      cfg_request_ready = 1;
    end

    // port inputs random while idle
    if (!cfg_waiting && !cfg_request_ready) begin
      cfg_write <= idle_rng.chance(50);
      cfg_addr <= 12'(idle_rng.bits32());
      cfg_wdata <= idle_rng.bits32();
    end

    if (!cfg_waiting && cfg_request_ready && cfg_rst_n) begin
      cfg_req <= 1;
      cfg_write <= cfg_request_write;
      cfg_addr <= cfg_request_address;
      cfg_wdata <= cfg_request_data;
      cfg_request_ready = 0;
      cfg_waiting = 1;
      cfg_wait_cycles = 0;
      cfg_first = cyc;
      request_raised(cfg_request_write, cfg_request_address, cfg_request_data, cyc);
    end
  end

  function automatic void request_raised(bit write, bit [11:0] address, bit [31:0] data, longint cycle);
    if (!write) return;
    if (address >= 12'h080 && address < 12'h0c0)
      schedule('{cycle: cycle, kind: EV_LOCK_FREQ, address: address, data: 0, first: 0, last: 0, flag: 0});
    if (address >= 12'h040 && address < 12'h080)
      schedule('{cycle: cycle, kind: EV_LOCK_MAP, address: address, data: data, first: 0, last: 0, flag: 0});
    if (fill_write(address, data)) lane_grace_until[int'(address[9:8])] = 1.0e12;
  endfunction

  // FIFO_FILL writes that restart the FIFO
  function automatic bit fill_write(bit [11:0] address, bit [31:0] data);
    return address >= 12'h400 && address < 12'h800 && address[7:0] == 8'h81 && data[3:0] >= 1 && data[3:0] <= FILL_MAX;
  endfunction

  task automatic cfg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata, output bit lost);
    cfg_issue(write, address, data);
    cfg_collect(rdata, lost);
  endtask

  task automatic cfg_issue(bit write, bit [11:0] address, bit [31:0] data);
    cfg_lock.get(1);
    cfg_request_write = write;
    cfg_request_address = address;
    cfg_request_data = data;
    cfg_result_ready = 0;
    cfg_request_ready = 1;
  endtask

  // back-to-back requests
  task automatic cfg_run_burst(bit [44:0] requests[$]);
    cfg_lock.get(1);
    cfg_burst = requests;
    wait (cfg_burst.size() == 0 && !cfg_request_ready && !cfg_waiting);
    cfg_lock.put(1);
  endtask

  task automatic cfg_collect(output bit [31:0] rdata, output bit lost);
    wait (cfg_result_ready);
    rdata = cfg_result_data;
    lost = cfg_result_lost;
    cfg_lock.put(1);
  endtask

  function automatic void unlock(bit [11:0] address, longint cycle);
    if (address >= 12'h080 && address < 12'h0c0)
      schedule('{cycle: cycle, kind: EV_UNLOCK_FREQ, address: address, data: 0, first: 0, last: 0, flag: 0});
    if (address >= 12'h040 && address < 12'h080)
      schedule('{cycle: cycle, kind: EV_UNLOCK_MAP, address: address, data: 0, first: 0, last: 0, flag: 0});
  endfunction

  function automatic void access_done(bit write, bit [11:0] address, bit [31:0] data, bit [31:0] rdata, longint first, longint last);
    longint split;
    longint held;
    int low;
    if (write && rdata != 0) fail($sformatf("write acknowledge to %03h carried read data %08h", address, rdata));
    // one cycle with cmd_ready low, or any cycle of a held timer-set word
    if (address >= 12'h0c0 && address < 12'h100) begin
      low = 0;
      split = -1;
      held = -1;
      for (longint x = first + 1; x < last; x++)
        if (!trace[x % TRACE].ready && !trace[x % TRACE].blocked) begin
          if (trace[x % TRACE].timer_held) begin
            if (held < 0) held = x;
          end else begin
            low++;
            split = x;
          end
        end
      if (low == 0 && held >= 0) begin
        split = held;
        note($sformatf("frame store access to %03h during a held timer-set word, cycle %0d", address, split));
      end else if (low != 1) fail($sformatf("frame store access to %03h took %0d link cycles with cmd_ready low", address, low));
      schedule('{cycle: split, kind: write ? EV_FRAME_SET : EV_FRAME_READ, address: address, data: write ? data : rdata,
                 first: first, last: last, flag: 0});
      return;
    end
    if (write && fill_write(address, data)) begin
      restart_lane(int'(address[9:8]), first);
      lane_grace_until[int'(address[9:8])] = $realtime + LCLK_GRACE * period;
    end
    if (write) begin
      schedule('{cycle: last, kind: EV_WRITE, address: address, data: data, first: first, last: last, flag: 0});
      unlock(address, last);
      return;
    end
    if (model.dynamic_register(address))
      schedule('{cycle: last + READ_SLACK, kind: EV_READ_DYNAMIC, address: address, data: rdata, first: first - READ_SLACK,
                 last: last, flag: 0});
    else schedule('{cycle: last, kind: EV_READ, address: address, data: rdata, first: first, last: last, flag: cfg_fill_steady});
  endfunction

  task automatic cfg_write_word(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit lost;
    cfg_access(1, address, data, rdata, lost);
    if (lost) fail("bench: register write lost outside a register port reset");
  endtask

  task automatic cfg_read_word(bit [11:0] address, output bit [31:0] data);
    bit lost;
    cfg_access(0, address, 0, data, lost);
    if (lost) fail("bench: register read lost outside a register port reset");
  endtask

  task automatic cfg_read(bit [11:0] address);
    bit [31:0] data;
    cfg_read_word(address, data);
  endtask

  // link helpers
  function automatic int send(bit [127:0] word, int gap = 0);
    item_t item;
    item = '0;
    item.word = word;
    item.gap = gap;
    item.id = next_item_id++;
    link_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_lead(bit [127:0] word, longint lead, int gap = 0, int blink = 0);
    item_t item;
    item = '0;
    item.word = word;
    item.relative = 1;
    item.lead = lead;
    item.gap = gap;
    item.blink = blink;
    item.id = next_item_id++;
    link_queue.push_back(item);
    return item.id;
  endfunction

  // drop every waiting word, the one on the link too
  task automatic link_flush();
    link_queue.delete();
    flush_link = 1;
    @(posedge core_clk);
  endtask

  task automatic section(string name);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cyc, name);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (link_queue.size() != 0 || presenting) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) fail("link words not accepted");
    end
  endtask

  // every queue empty and every lane idle, as the model sees it, after the link has drained
  task automatic wait_quiet(int extra = 32);
    longint mark;
    int waited;
    wait_link();
    mark = cyc;
    waited = 0;
    while (model_cycle_done < mark || model.pending_starts() || !all_lanes_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) fail("block did not become idle");
    end
    wait_cycles(extra);
  endtask

  function automatic bit all_lanes_idle();
    for (int l = 0; l < 4; l++)
      if (!model.lane_idle(l, model_cycle_done)) return 0;
    return 1;
  endfunction

  task automatic wait_model(int extra = 0);
    longint mark;
    mark = cyc + extra;
    while (model_cycle_done < mark) @(posedge core_clk);
  endtask

  // resets
  task automatic core_reset(int cycles);
    note($sformatf("core reset from cycle %0d for %0d cycles", cyc, cycles));
    core_rst_n = 0;
    core_reset_time = $realtime;
    for (int l = 0; l < 4; l++) lane_grace_until[l] = $realtime + DAC_GRACE * period;
    repeat (cycles) @(posedge core_clk);
    #(period * rng.range(5, 95) / 100.0);
    core_rst_n = 1;
  endtask

  task automatic cfg_reset(int cycles);
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    #(cfg_period * rng.range(5, 95) / 100.0);
    cfg_rst_n = 1;
  endtask

  task automatic lclk_reset(int lane, int cycles);
    lclk_rst_n[lane] = 0;
    lane_grace_until[lane] = $realtime + LCLK_GRACE * period;
    restart_lane(lane, cyc);
    schedule('{cycle: cyc, kind: EV_DAC_RESET, address: 0, data: 0, first: 0, last: 0, flag: lane});
    repeat (cycles) @(posedge lclk[lane]);
    #(period * rng.range(5, 95) / 100.0);
    lclk_rst_n[lane] = 1;
    schedule('{cycle: cyc, kind: EV_DAC_RELEASE, address: 0, data: 0, first: 0, last: 0, flag: lane});
  endtask

  // resets run from agents of their own, one per reset, because Verilator loses the join of a fork
  // inside a function that the build splits
  bit reset_go [6];
  bit reset_on_request [6];
  int reset_delay [6];
  int reset_length [6];

  for (genvar k = 0; k < 6; k++) begin : reset_agent
    initial forever begin
      wait (reset_go[k]);
      if (reset_on_request[k]) wait (cfg_waiting);
      repeat (reset_delay[k]) @(posedge core_clk);
      if (k == 0) core_reset(reset_length[k]);
      else if (k == 1) cfg_reset(reset_length[k]);
      else lclk_reset(k - 2, reset_length[k]);
      reset_go[k] = 0;
    end
  end

  task automatic arm_reset(int index, int delay, int length, bit on_request = 0);
    reset_on_request[index] = on_request;
    reset_delay[index] = delay;
    reset_length[index] = length;
    reset_go[index] = 1;
  endtask

  task automatic wait_resets();
    for (int k = 0; k < 6; k++) wait (!reset_go[k]);
  endtask

  // lclk periods left out a set number of edges after the lane's lclk reset, on every lane at once, where the
  // FIFO must not see a drift
  bit gap_go [4];
  int gap_edges [4];
  int gap_periods [4];

  for (genvar l = 0; l < 4; l++) begin : gap_agent
    initial forever begin
      wait (gap_go[l]);
      lclk_reset(l, LCLK_RESET_MIN);
      repeat (gap_edges[l]) @(posedge lclk[l]);
      lclk_gap[l] = gap_periods[l];
      wait (lclk_gap[l] == 0);
      gap_go[l] = 0;
    end
  end

  task automatic lclk_gaps(int edges, int periods);
    for (int l = 0; l < 4; l++) begin
      gap_edges[l] = edges;
      gap_periods[l] = periods;
      gap_go[l] = 1;
    end
  endtask

  task automatic lclk_stop(int lane, int cycles);
    @(posedge lclk[lane]);
    lclk_pause[lane] = cycles;
    repeat (2) @(posedge lclk[lane]);
  endtask

  // setup helpers
  bit [31:0] stage_cache [4][5];
  bit stage_cache_valid [4][5];

  task automatic write_entry(int lane, int entry, bit [31:0] shape0, bit [31:0] amp0, bit [31:0] shape1, bit [31:0] amp1,
                             int role);
    bit [31:0] words [5];
    words = '{shape0, amp0, shape1, amp1, 32'(role)};
    for (int w = 0; w < 5; w++)
      if (!stage_cache_valid[lane][w] || stage_cache[lane][w] != words[w]) begin
        cfg_write_word(12'h400 + 12'(lane * 256 + w), words[w]);
        stage_cache[lane][w] = words[w];
        stage_cache_valid[lane][w] = 1;
      end
    cfg_write_word(12'h405 + 12'(lane * 256), 32'(entry));
  endtask

  function automatic void forget_staging();
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < 5; w++) stage_cache_valid[l][w] = 0;
  endfunction

  task automatic fill_envelopes(int first, int last);
    for (int l = 0; l < 4; l++)
      for (int t = 0; t < model.tones; t++)
        for (int a = first; a <= last; a++)
          cfg_write_word(12'h800 + 12'(l * 512 + t * 256 + (a % 256)), {rng.sample(), rng.sample()});
  endtask

  task automatic write_frequencies();
    for (int f = 0; f < 64; f++) cfg_write_word(12'h080 + 12'(f), {8'b0, rng.bits32()[23:0]});
  endtask

  function automatic bit [31:0] random_amp();
    return {rng.sample(), rng.sample()};
  endfunction

  function automatic bit [31:0] random_shape(int max_ramp, int max_flat);
    int ramp;
    ramp = rng.range(0, max_ramp);
    return shape_word(rng.range(0, ENV_TOP - ramp), ramp, rng.range(0, max_flat));
  endfunction

  // checks at the end of a run
  task automatic finish_run();
    wait_quiet(64);
    wait_model(LAG + 64);
    check_status_clean();
    for (int l = 0; l < 4; l++) begin
      if (lane_checked[l] == 0 || lane_nonzero[l] == 0)
        fail($sformatf("lane %0d: no DAC word was compared (%0d words, %0d with samples)", l, lane_checked[l], lane_nonzero[l]));
      note($sformatf("lane %0d: %0d words compared, %0d with samples, %0d FIFO starts", l, lane_checked[l], lane_nonzero[l],
                     lane_restarts[l]));
    end
    for (int l = 1; l < 4; l++)
      if (lane_base_known[0] && lane_base_known[l]) begin
        if (lane_relative_delay(0, l) >= period)
          fail($sformatf("lanes 0 and %0d: FIFO write to launch differs by %0.3f ns at equal fills", l, lane_relative_delay(0, l)));
      end
    $display("words %0d accepted, %0d register acknowledges, %0d cycles", accepted_count, ack_count, cyc);
    check_test_mode();
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

  // test mode hands every clock mux to scan_clk, so each fclk is scan_clk inverted whatever lclk does;
  // scan_clk is raised once and not run, because the design file states no period for it, and the block is
  // not judged after this, because the switch cuts its clocks short
  task automatic check_test_mode();
    section("test mode: every fclk follows scan_clk, scan_out stays low with scan_en low");
    scan_phase = 1;
    cfg_checks = 0;
    test_mode = 1;
    for (int step = 0; step < 3; step++) begin
      scan_clk = step == 1;
      repeat (8) begin
        #(period / 4);
        check_forwarded_clocks(!scan_clk);
      end
    end
    test_mode = 0;
    for (int l = 0; l < 4; l++) begin
      @(posedge lclk[l]);
      #(period / 4);
      if (fclk[l] !== 1'b0) fail($sformatf("fclk%0d does not follow lclk%0d again after test mode", l, l));
    end
  endtask

  function automatic void check_forwarded_clocks(bit expected);
    for (int l = 0; l < 4; l++)
      if (fclk[l] !== expected)
        fail($sformatf("fclk%0d is %b in test mode with scan_clk %b", l, fclk[l], scan_clk));
    if (scan_out !== 15'b0) fail($sformatf("scan_out %h in test mode with scan_en low", scan_out));
  endfunction

  function automatic real lane_relative_delay(int a, int b);
    real difference;
    difference = lane_base_latency[a] - lane_base_latency[b];
    return (difference < 0) ? -difference : difference;
  endfunction

  // read every status register; the model's history decides what may be seen
  task automatic check_status_clean();
    bit [44:0] requests[$];
    for (int a = 1; a <= 4; a++) requests.push_back({1'b0, 12'(a), 32'b0});
    for (int l = 0; l < 4; l++) begin
      requests.push_back({1'b0, 12'h480 + 12'(l * 256), 32'b0});
      requests.push_back({1'b0, 12'h482 + 12'(l * 256), 32'b0});
    end
    cfg_run_burst(requests);
  endtask

  task automatic clear_status();
    cfg_write_word(12'h001, 32'h1f);
    cfg_write_word(12'h002, 0);
    cfg_write_word(12'h003, 0);
    cfg_write_word(12'h004, 0);
    for (int l = 0; l < 4; l++) cfg_write_word(12'h480 + 12'(l * 256), 32'h7);
  endtask

  // power-on: every reset low from time 0, released in a random order
  bit power_go = 0;
  int power_cycles [6];
  real power_fraction [6];
  bit power_done [6] = '{0, 0, 0, 0, 0, 0};

  initial begin : core_power
    wait (power_go);
    repeat (power_cycles[0]) @(posedge core_clk);
    #(period * power_fraction[0]);
    core_rst_n = 1;
    power_done[0] = 1;
  end

  initial begin : cfg_power
    wait (power_go);
    repeat (CFG_GRACE) @(posedge cfg_clk);
    cfg_checks = 1;
    repeat (power_cycles[1] - CFG_GRACE) @(posedge cfg_clk);
    #(cfg_period * power_fraction[1]);
    cfg_rst_n = 1;
    power_done[1] = 1;
  end

  for (genvar l = 0; l < 4; l++) begin : lclk_power
    initial begin
      wait (power_go);
      repeat (power_cycles[l + 2]) @(posedge lclk[l]);
      lclk_rst_n[l] = 1;
      schedule('{cycle: cyc, kind: EV_DAC_RELEASE, address: 0, data: 0, first: 0, last: 0, flag: l});
      power_done[l + 2] = 1;
    end
  end

  task automatic power_on();
    bit [31:0] id;
    int waited;
    power_cycles[0] = CORE_RESET_MIN + rng.range(8, 24);
    power_cycles[1] = CFG_RESET_MIN + rng.range(1, 4);
    for (int l = 0; l < 4; l++) power_cycles[l + 2] = LCLK_RESET_MIN + rng.range(2, 24);
    power_fraction[0] = rng.range(5, 95) / 100.0;
    power_fraction[1] = rng.range(5, 95) / 100.0;
    power_go = 1;
    for (int k = 0; k < 6; k++) wait (power_done[k]);
    waited = 0;
    while (!tracker_running) begin
      @(posedge core_clk);
      if (++waited > 1000) fail("cmd_ready never rose after the power-on reset");
    end
    cfg_read_word(12'h000, id);
    if (id[3:0] != 1 && id[3:0] != 2) fail($sformatf("ID %08h gives TONES %0d", id, id[3:0]));
    model.set_tones(int'(id[3:0]));
    $display("ID %08h, TONES %0d", id, id[3:0]);
    cfg_fill_steady = 0;
    for (int l = 0; l < 4; l++) cfg_read(12'h481 + 12'(l * 256));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "starts": test_starts();
      "timebase": test_timebase();
      "pulses": test_pulses();
      "regs": test_regs();
      "fifo": test_fifo();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // plain entries of random shape on every lane; entry 0 is long enough to align a lane
  task automatic plain_entries(int max_ramp, int max_flat);
    for (int l = 0; l < 4; l++)
      for (int e = 0; e < 8; e++) begin
        if (e == 0) write_entry(l, e, shape_word(rng.range(0, 8), 4, rng.range(6, 12)), random_amp(), random_shape(max_ramp, max_flat),
                                random_amp(), 0);
        else write_entry(l, e, random_shape(max_ramp, max_flat), random_amp(), random_shape(max_ramp, max_flat), random_amp(),
                         rng.chance(20) ? 3 : 0);
      end
  endtask

  task automatic common_setup(int max_ramp = 6, int max_flat = 12);
    write_frequencies();
    fill_envelopes(0, ENV_TOP);
    plain_entries(max_ramp, max_flat);
  endtask

  // one pulse on every lane, so that each lane's DAC stream is aligned to the model
  task automatic align_lanes();
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, 0, 0), 24 + l));
    wait_quiet();
    wait_model(LAG + 32);
    for (int l = 0; l < 4; l++)
      if (locked_offset(l) < 0) fail($sformatf("lane %0d did not align to the model", l));
    if (model.release_delay < 0) calibrate_release();
  endtask

  task automatic calibrate_release();
    void'(send_lead(start_word(0, 6'd1, 0, 0, 0), 0));
    wait_quiet();
    if (model.release_delay < 0) fail("bench: release delay not found");
  endtask

  function automatic bit [127:0] traffic_word(int index, int frame_count, int frame_base, int map_percent);
    bit broadcast;
    bit [6:0] target;
    broadcast = rng.chance(map_percent);
    target = broadcast ? 7'(rng.below(16)) : 7'(frame_base + rng.below(frame_count));
    return gate_word(0, 1, broadcast, target, rng.bits32()[23:0], 1, 6'(frame_base + rng.below(frame_count)), 2'(index % 4),
                     1'((index / 4) % 2), 3'(rng.below(8)));
  endfunction

  // qubit q maps to frame 4q + 1, frame 0 holds qubit 5 too and wins, frame 63 holds qubit 3 and loses, frame 2 is invalid
  task automatic write_map();
    for (int q = 0; q < 16; q++) cfg_write_word(12'h040 + 12'(4 * q + 1), {24'b0, 1'b1, 7'(q)});
    cfg_write_word(12'h040, {24'b0, 1'b1, 7'd5});
    cfg_write_word(12'h07f, {24'b0, 1'b1, 7'd3});
    cfg_write_word(12'h042, {24'b0, 1'b0, 7'd7});
  endtask

  // sustained load: one update and one start in every word, every queue fed each eighth cycle at the minimum lead
  task automatic test_workload();
    int words;
    words = 6000;
    write_frequencies();
    fill_envelopes(0, ENV_TOP);
    write_map();
    for (int l = 0; l < 4; l++)
      for (int e = 0; e < 8; e++) begin
        int ramp0, ramp1;
        ramp0 = rng.range(0, 3);
        ramp1 = rng.range(0, 3);
        write_entry(l, e, shape_word(rng.range(0, ENV_TOP - ramp0), ramp0, 6 - 2 * ramp0), random_amp(),
                    shape_word(rng.range(0, ENV_TOP - ramp1), ramp1, 6 - 2 * ramp1), random_amp(), rng.chance(25) ? 3 : 0);
      end
    wait_quiet();

    for (int i = 0; i < words; i++) void'(send_lead(traffic_word(i, 64, 0, 30), MIN_LEAD));
    sustained = 1;
    window_first = cyc + MIN_LEAD + DAC_DELAY + 8;
    window_last = 64'h7fff_ffff_ffff;
    while (link_queue.size() > 200) begin
      case (rng.below(7))
        0: cfg_read(12'h001);
        1: begin
          cfg_read(12'h008);
          cfg_read(12'h009);
        end
        2: cfg_read(12'h080 + 12'(rng.below(64)));
        3: cfg_read(12'h482 + 12'(rng.below(4) * 256));
        4: cfg_read(12'h480 + 12'(rng.below(4) * 256));
        5: read_fills(1);
        default: cfg_read(12'h040 + 12'(rng.below(64)));
      endcase
    end
    wait_link();
    sustained = 0;
    window_last = sustained_last + MIN_LEAD + DAC_DELAY - 8;
    sustained = 1;
    wait_quiet();
    wait_model(LAG + 64);
    sustained = 0;
    report_workload();
  endtask

  task automatic report_workload();
    real ops;
    real samples;
    real lane_samples_per_cycle;
    ops = real'(sustained_ops) / real'(sustained_last - sustained_first + 1);
    samples = 2.0;
    for (int l = 0; l < 4; l++) begin
      if (window_samples[l] < 1000) fail($sformatf("lane %0d: only %0d words in the sustained window", l, window_samples[l]));
      lane_samples_per_cycle = 2.0 * real'(window_valid[l]) / real'(window_samples[l]);
      if (lane_samples_per_cycle < samples) samples = lane_samples_per_cycle;
    end
    if (latency_count < 1000) fail($sformatf("only %0d starts gave a latency", latency_count));
    $display("FIGURE frame_ops_per_cycle %0.4f", ops);
    $display("FIGURE samples_per_cycle %0.4f", samples);
    $display("FIGURE start_latency_ns %0.4f", latency_worst);
    if (latency_worst > 14 * period + 4 * period + 0.0005)
      fail($sformatf("start latency %0.4f ns exceeds 14 core and 4 lclk cycles", latency_worst));
  endtask

  // frame store: collisions of updates, lookups, broadcasts and register accesses under full link traffic
  task automatic frame_accesses(int count, int frame_a, int frame_b);
    bit [31:0] data;
    for (int i = 0; i < count; i++) begin
      int frame;
      frame = rng.chance(50) ? frame_a : frame_b;
      if (rng.chance(50)) cfg_read(12'h0c0 + 12'(frame));
      else cfg_write_word(12'h0c0 + 12'(frame), {8'b0, rng.bits32()[23:0]});
    end
  endtask

  task automatic test_frames();
    int frame_a;
    int frame_b;
    common_setup(3, 2);
    write_map();
    align_lanes();

    section("back-to-back updates of two frames, starts in the same and following words, broadcasts with and without a match");
    frame_a = 5;
    frame_b = 9;
    for (int i = 0; i < 1200; i++) begin
      bit [127:0] word;
      bit broadcast;
      bit [6:0] target;
      int frame;
      frame = rng.chance(60) ? frame_a : frame_b;
      broadcast = rng.chance(30);
      target = broadcast ? ((frame == frame_a) ? 7'd1 : 7'd2) : 7'(frame);
      if (rng.chance(4)) target = broadcast ? 7'd100 : target;
      word = gate_word(0, rng.chance(90), broadcast, target, rng.bits32()[23:0], 1, 6'(rng.chance(50) ? frame_a : frame_b),
                       2'(i % 4), 1'((i / 4) % 2), 3'(rng.below(8)));
      void'(send_lead(word, 20));
    end
    frame_accesses(40, frame_a, frame_b);
    wait_link();

    section("frequency and map writes under traffic, on frames and qubits that the traffic does not use");
    for (int i = 0; i < 600; i++) begin
      bit [127:0] word;
      word = gate_word(0, 1, rng.chance(40), rng.chance(40) ? 7'(rng.below(2) + 1) : 7'(frame_a), rng.bits32()[23:0], 1,
                       6'(frame_a), 2'(i % 4), 1'((i / 4) % 2), 3'(rng.below(8)));
      if (word[43]) word[50:44] = 7'(rng.below(2) + 1);
      void'(send_lead(word, 20));
    end
    for (int i = 0; i < 12; i++) cfg_write_word(12'h080 + 12'(32 + i), {8'b0, rng.bits32()[23:0]});
    cfg_write_word(12'h040 + 12'd40, {24'b0, 1'b1, 7'd20});
    cfg_write_word(12'h040 + 12'd37, {24'b0, 1'b1, 7'd21});
    cfg_write_word(12'h040 + 12'd53, {24'b0, 1'b0, 7'd20});
    wait_link();

    section("the new frequencies and map entries, then frame sets and reads with the link idle");
    for (int i = 0; i < 96; i++) begin
      bit [127:0] word;
      word = gate_word(0, 1, rng.chance(50), rng.chance(50) ? 7'(20 + rng.below(2)) : 7'(32 + rng.below(12)),
                       rng.bits32()[23:0], 1, 6'(32 + rng.below(12)), 2'(i % 4), 1'((i / 4) % 2), 3'(rng.below(8)));
      void'(send_lead(word, 20));
    end
    wait_quiet();
    for (int f = 0; f < 64; f++) cfg_read(12'h0c0 + 12'(f));
    for (int f = 0; f < 64; f++) cfg_read(12'h040 + 12'(f));
    check_status_clean();
    clear_status();
    check_status_clean();
    protocol_cases();
  endtask

  // counterexamples of the frame store protocol model, replayed as link sequences
  task automatic protocol_cases();
    section("update of a frame in four consecutive words, each word's start reading it");
    for (int i = 0; i < 4; i++)
      void'(send_lead(gate_word(0, 1, 0, 7'd12, 24'(i * 24'h111111 + 1), 1, 6'd12, 2'(i), 0, 0), 20));
    section("broadcast and local update of one frame in consecutive words, then a lookup");
    void'(send_lead(gate_word(0, 1, 1, 7'd3, 24'h345678, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd13, 24'h0f0f0f, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 1, 6'd13, 1, 1, 0), 20));
    section("update of one frame separated by one and two words from a lookup of it");
    void'(send_lead(gate_word(0, 1, 0, 7'd14, 24'hfedcba, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd15, 24'h000001, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 1, 6'd14, 2, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd16, 24'h800000, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd17, 24'h000002, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd18, 24'h000003, 0, 0, 0, 0, 0), 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 1, 6'd16, 3, 0, 0), 20));
    section("updates of one frame two words apart, with an empty word or an idle link cycle between");
    void'(send_lead(update_word(0, 6'd19, 24'h000010), 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 0, 0, 0, 0, 0), 20));
    void'(send_lead(update_word(0, 6'd19, 24'h000200), 20));
    void'(send_lead(update_word(0, 6'd19, 24'h003000), 20, 1));
    void'(send_lead(update_word(0, 6'd19, 24'h040000), 20, 2));
    void'(send_lead(start_word(0, 6'd19, 0, 1, 0), 20));
    section("an update and then a start of its frame in the next word, a start and then an update of its frame");
    void'(send_lead(update_word(0, 6'd22, 24'h5a5a5a), 20));
    void'(send_lead(start_word(0, 6'd22, 1, 1, 0), 20));
    void'(send_lead(start_word(0, 6'd23, 2, 1, 0), 20));
    void'(send_lead(update_word(0, 6'd23, 24'ha5a5a5), 20));
    wait_quiet();
    for (int f = 12; f <= 23; f++) cfg_read(12'h0c0 + 12'(f));
    section("an update, a timer-set word, and a start of that frame below the update's time in the new time base");
    void'(send_lead(update_word(0, 6'd24, 24'h000777), 3000));
    void'(send(timer_word(40'd100)));
    void'(send_lead(start_word(0, 6'd24, 3, 0, 0), 40));
    wait_quiet();
    check_status_clean();

    section("after a timer-set word an update of one frame leaves another frame, with an old update time, invalid");
    void'(send_lead(update_word(0, 6'd26, 24'h000999), 3000));
    void'(send(timer_word(40'd200)));
    void'(send_lead(update_word(0, 6'd27, 24'h000111), 20));
    void'(send_lead(start_word(0, 6'd26, 2, 0, 0), 40));
    void'(send_lead(gate_word(0, 1, 0, 7'd28, 24'h000222, 1, 6'd26, 1, 0, 0), 45));
    wait_quiet();
    check_status_clean();
  endtask

  // starts: leads around the minimum, late starts, queue order and a full queue
  task automatic test_starts();
    int leads [9];
    int lane;
    common_setup(4, 8);
    write_entry(0, 7, shape_word(2, 0, 0), random_amp(), shape_word(3, 0, 0), random_amp(), 0);
    write_entry(2, 7, shape_word(2, 0, 0), random_amp(), shape_word(3, 0, 0), random_amp(), 0);
    write_entry(3, 7, shape_word(2, 0, 0), random_amp(), shape_word(3, 0, 0), random_amp(), 0);
    align_lanes();

    leads = '{MIN_LEAD, MIN_LEAD - 1, MIN_LEAD + 1, 8, 1, 0, -3, -200, 40};
    for (int i = 0; i < 9; i++) begin
      lane = i % 4;
      void'(send_lead(start_word(0, 6'(rng.below(64)), lane, rng.below(2), rng.below(7)), leads[i]));
      wait_quiet();
    end
    check_status_clean();

    section("a start far in the past by modular time is late and leaves at once");
    void'(send_lead(start_word(0, 6'd3, 1, 0, 1), -(64'd1 << 39) + 10));
    wait_quiet();

    section("two starts of one queue with the same time, and two of one lane with the same time");
    void'(send_lead(start_word(0, 6'd4, 1, 0, 7), 30));
    void'(send_lead(start_word(0, 6'd5, 1, 0, 2), 29));
    wait_quiet();
    void'(send_lead(start_word(0, 6'd4, 2, 0, 1), 30));
    void'(send_lead(start_word(0, 6'd5, 2, 1, 2), 29));
    wait_quiet();

    section("six starts into one queue: the fifth and sixth wait for places");
    for (int i = 0; i < 6; i++) void'(send_lead(start_word(0, 6'(10 + i), 2, 1, 7), 150 + 30 * i - i));
    wait_quiet();

    section("a late start followed by traffic that fills its queue");
    void'(send_lead(start_word(0, 6'd20, 3, 0, 1), -50));
    for (int i = 0; i < 6; i++) void'(send_lead(start_word(0, 6'(21 + i), 3, 0, 7), 40 + 12 * i));
    for (int i = 0; i < 200; i++) void'(send_lead(traffic_word(i, 64, 0, 0), 20 + rng.below(8)));
    wait_quiet();

    section("random leads on every queue");
    for (int i = 0; i < 300; i++) void'(send_lead(start_word(0, 6'(rng.below(64)), rng.below(4), rng.below(2), rng.below(8)),
                                                  rng.range(-10, 60)));
    wait_quiet();
    check_status_clean();
    clear_status();
    check_status_clean();
  endtask

  // time base: wrap of the 40-bit time, timer-set words held and first presented, ageing across 2^37
  task automatic test_timebase();
    int id;
    bit [39:0] value;
    common_setup(4, 8);
    write_map();
    align_lanes();
    clear_status();

    section("traffic across the wrap with no false ORDER or STALE");
    void'(send(timer_word(40'hff_ffff_fe00)));
    for (int i = 0; i < 1000; i++) void'(send_lead(traffic_word(i, 64, 0, 20), 20));
    repeat (12) begin
      cfg_read(12'h008);
      cfg_read(12'h009);
    end
    wait_quiet();
    check_status_clean();

    section("a timer-set word taken at once behind queued starts; a second one presented while it is held, dropped for a cycle");
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, l % 2, 0), 300 + 7 * l));
    void'(send(timer_word(40'h00_0400_0000)));
    value = 40'h12_3456_7000;
    void'(send(timer_word(value), 0));
    link_queue[link_queue.size() - 1].blink = 60;
    void'(send(start_word(value + 300, 6'd7, 0, 0, 0)));
    void'(send(gate_word(value + 310, 1, 0, 7'd7, 24'h123456, 1, 6'd7, 1, 0, 1)));
    void'(send(start_word(value + 320, 6'd7, 2, 0, 2)));
    wait_cycles(4);

    section("a frame set and read, and the block time, while the timer-set word is held inside");
    cfg_write_word(12'h0c7, 32'h0065_4321);
    cfg_read(12'h0c7);
    cfg_read(12'h008);
    cfg_read(12'h009);
    wait_quiet();
    cfg_read(12'h008);
    cfg_read(12'h009);
    cfg_read(12'h0c7);

    section("a timer-set word right behind a start still in the pipeline");
    void'(send_lead(start_word(0, 6'd8, 1, 0, 0), MIN_LEAD));
    void'(send(timer_word(40'h00_0000_1000)));
    void'(send_lead(start_word(0, 6'd8, 2, 0, 0), 0));
    void'(send(timer_word(40'h00_0000_2000)));
    void'(send_lead(start_word(0, 6'd9, 3, 1, 0), 40));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("order and stale flags, and a timer-set word that forgets the last time");
    void'(send_lead(update_word(0, 6'd5, 24'h111111), 100));
    void'(send_lead(start_word(0, 6'd5, 0, 0, 0), 60));
    wait_quiet();
    check_status_clean();
    clear_status();
    void'(send(timer_word(40'h00_0100_0000)));
    void'(send_lead(update_word(0, 6'd5, 24'h222222), 10));
    void'(send_lead(start_word(0, 6'd6, 0, 0, 0), 30));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("ageing: frames updated before the 2^37 tick stay valid across it");
    void'(send(timer_word(40'h20_0000_0000 - 40'd400)));
    void'(send_lead(update_word(0, 6'd9, 24'h010101), 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 0, 0, 0, 0, 0), 25));
    wait_quiet(600);
    void'(send(start_word(40'h20_0000_0000 - 40'd390, 6'd9, 1, 0, 0)));
    void'(send(start_word(40'h20_0000_0000 - 40'd380, 6'd10, 2, 0, 0)));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("a tick with an update in every cycle around it leaves a frame not updated since the timer set invalid");
    void'(send(update_word(40'h20_0000_0000 + 40'd10000, 6'd12, 24'h000abc)));
    void'(send(timer_word(40'h20_0000_0000 - 40'd60)));
    for (int i = 0; i < 150; i++) void'(send_lead(update_word(0, 6'd11, 24'(i)), 20));
    void'(send_lead(start_word(0, 6'd12, 1, 0, 0), 30));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("the same for every frame: each holds a later time, and only the updated one is valid after the tick");
    for (int updated = 11; updated <= 12; updated++) begin
      for (int f = 0; f < 64; f++) void'(send(update_word(40'h20_0000_0000 + 40'd10000, 6'(f), 24'(f))));
      void'(send(timer_word(40'h20_0000_0000 - 40'd60)));
      for (int i = 0; i < 150; i++) void'(send_lead(update_word(0, 6'(updated), 24'(i)), 20));
      for (int f = 0; f < 64; f++)
        if (f != updated) void'(send_lead(start_word(0, 6'(f), f % 4, (f / 4) % 2, 1), 30));
      wait_quiet();
      check_status_clean();
      clear_status();
    end
    check_status_clean();
  endtask

  // pulses and echo gates
  task automatic echo_entries(int lane);
    for (int t = 0; t < model.tones; t++)
      for (int a = 248; a < 256; a++) cfg_write_word(12'h800 + 12'(lane * 512 + t * 256 + a), {rng.sample(), rng.sample()});
    write_entry(lane, 4, shape_word(rng.range(0, 20), rng.range(1, 6), rng.range(2, 20)), random_amp(),
                shape_word(rng.range(0, 20), rng.range(1, 6), rng.range(0, 10)), random_amp(), 1);
    write_entry(lane, 5, shape_word(rng.range(0, 20), rng.range(1, 6), rng.range(2, 20)), random_amp(),
                shape_word(rng.range(0, 20), rng.range(1, 6), rng.range(0, 10)), random_amp(), 2);
    write_entry(lane, 2, shape_word(250, 10, 3), random_amp(), shape_word(252, 7, 0), random_amp(), 0);
    write_entry(lane, 1, shape_word(rng.range(0, 31), 0, 0), random_amp(), shape_word(rng.range(0, 31), 0, 0), random_amp(), 0);
  endtask

  task automatic test_pulses();
    bit [31:0] shape;
    bit [31:0] amp;
    int id_a;
    int id_b;
    longint first;
    longint last;
    int equal;
    common_setup(8, 20);
    for (int l = 0; l < 4; l++) echo_entries(l);
    shape = shape_word(4, 5, 60);
    amp = random_amp();
    write_entry(2, 6, shape, amp, random_shape(4, 8), random_amp(), 0);
    write_entry(3, 6, shape, amp, random_shape(4, 8), random_amp(), 0);
    for (int a = 4; a <= 9; a++) begin
      bit [31:0] word;
      word = {rng.sample(), rng.sample()};
      cfg_write_word(12'h800 + 12'(2 * 512 + a), word);
      cfg_write_word(12'h800 + 12'(3 * 512 + a), word);
    end
    align_lanes();
    clear_status();

    section("plain pulses of random shape and amplitude on both tones, some overlapping");
    for (int i = 0; i < 200; i++) begin
      void'(send_lead(start_word(0, 6'(rng.below(64)), rng.below(4), rng.below(2), rng.chance(50) ? rng.below(4) : 7), 20 + rng.below(40)));
      if (rng.chance(30)) void'(send_lead(gate_word(0, 1, 0, 7'(rng.below(64)), rng.bits32()[23:0], 0, 0, 0, 0, 0), 20));
    end
    wait_quiet();
    check_status_clean();
    clear_status();

    section("CR gates from one control line to two targets in turn, and a target-role gate with its own tone 1 pulse");
    for (int g = 0; g < 3; g++) begin
      bit [39:0] gate_time;
      void'(send_lead(start_word(0, 6'(30 + g), 0, 0, 4), 40));
      void'(send_lead(start_word(0, 6'd20, 0, 1, 4), 39));
      void'(send_lead(start_word(0, 6'(30 + g), 1, 0, 5), 38));
      wait_quiet();
    end
    void'(send_lead(start_word(0, 6'd33, 1, 0, 5), 40));
    void'(send_lead(start_word(0, 6'd21, 1, 1, 0), 45));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("two lanes on one frame, sample for sample, at the same time and seven cycles apart");
    capture_on[2] = 1;
    capture_on[3] = 1;
    id_a = send_lead(start_word(0, 6'd40, 2, 0, 6), 40);
    id_b = send_lead(start_word(0, 6'd40, 3, 0, 6), 39);
    wait_quiet();
    wait_model(LAG + 32);
    first = accepted_cycle[id_a] + 40 + DAC_DELAY;
    last = first + pulse_length(shape) - 1;
    for (longint c = first; c <= last; c++) compare_captured(c, c);
    id_a = send_lead(start_word(0, 6'd40, 2, 0, 6), 40);
    id_b = send_lead(start_word(0, 6'd40, 3, 0, 6), 46);
    wait_quiet();
    wait_model(LAG + 32);
    first = accepted_cycle[id_a] + 40 + DAC_DELAY + 7 + 6;
    last = accepted_cycle[id_a] + 40 + DAC_DELAY + 6 + 60 - 1;
    for (longint c = first; c <= last; c++) compare_captured(c, c);
    capture_on[2] = 0;
    capture_on[3] = 0;

    section("a start on a busy tone, in a plain pulse and in both roles of an echo gate");
    void'(send_lead(start_word(0, 6'd1, 0, 0, 6), 30));
    void'(send_lead(start_word(0, 6'd2, 0, 0, 0), 40));
    wait_quiet();
    check_status_clean();
    clear_status();
    void'(send_lead(start_word(0, 6'd3, 1, 0, 4), 30));
    void'(send_lead(start_word(0, 6'd20, 1, 1, 4), 29));
    void'(send_lead(start_word(0, 6'd5, 1, 0, 0), 33));
    wait_quiet();
    void'(send_lead(start_word(0, 6'd3, 2, 0, 4), 30));
    void'(send_lead(start_word(0, 6'd20, 2, 1, 4), 29));
    void'(send_lead(start_word(0, 6'd6, 2, 1, 0), 40));
    wait_quiet();
    void'(send_lead(start_word(0, 6'd3, 3, 0, 5), 30));
    void'(send_lead(start_word(0, 6'd6, 3, 1, 1), 33));
    void'(send_lead(start_word(0, 6'd7, 3, 0, 1), 36));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("random echo gates and plain pulses together");
    for (int i = 0; i < 60; i++) begin
      int lane;
      lane = rng.below(4);
      if (rng.chance(50)) begin
        void'(send_lead(start_word(0, 6'(rng.below(64)), lane, 0, 4), 30));
        void'(send_lead(start_word(0, 6'(rng.below(64)), lane, 1, 4), 29));
      end else void'(send_lead(start_word(0, 6'(rng.below(64)), lane, 0, rng.below(8)), 30));
    end
    wait_quiet();
    check_status_clean();
    clear_status();

    section("carrier loads on tone 1: in a control gate that has its own, in a target gate, and in a plain tone 1 pulse");
    void'(send_lead(start_word(0, 6'd3, 0, 0, 4), 30));
    void'(send_lead(start_word(0, 6'd20, 0, 1, 4), 29));
    void'(send_lead(start_word(0, 6'd21, 0, 1, 4), 33));
    void'(send_lead(start_word(0, 6'd3, 1, 0, 5), 30));
    void'(send_lead(start_word(0, 6'd22, 1, 1, 4), 33));
    void'(send_lead(start_word(0, 6'd8, 2, 1, 2), 30));
    void'(send_lead(start_word(0, 6'd9, 2, 1, 4), 35));
    wait_quiet();
    check_status_clean();
  endtask

  function automatic void compare_captured(longint a, longint b);
    if (!captured[2].exists(a) || !captured[3].exists(b))
      fail($sformatf("lanes 2 and 3: cycle %0d of the common pulse was not seen on both lanes", a));
    if (captured[2][a] != captured[3][b])
      fail($sformatf("lanes 2 and 3 on one frame differ in cycle %0d: %h and %h", a, captured[2][a], captured[3][b]));
  endfunction

  // register map, status bits, envelope refusal and the gate table commit
  task automatic test_regs();
    bit [11:0] unmapped [14];
    bit [31:0] data;
    int train;
    bit [39:0] train_start;
    int ignored_fills [3];
    common_setup(4, 8);
    align_lanes();

    unmapped = '{12'h005, 12'h006, 12'h007, 12'h00a, 12'h03f, 12'h100, 12'h3ff, 12'h406, 12'h43f, 12'h445, 12'h447, 12'h583,
                 12'h6ff, 12'h7a0};
    foreach (unmapped[i]) begin
      cfg_write_word(unmapped[i], rng.bits32());
      cfg_read(unmapped[i]);
    end
    for (int i = 0; i < 16; i++) begin
      bit [11:0] address;
      case (rng.below(4))
        0: address = 12'h040 + 12'(rng.below(64));
        1: address = 12'h080 + 12'(rng.below(64));
        2: address = 12'h0c0 + 12'(rng.below(64));
        default: address = 12'h400 + 12'(rng.below(4) * 256 + rng.below(5));
      endcase
      cfg_write_word(address, rng.bits32());
      cfg_read(address);
    end
    forget_staging();
    for (int l = 0; l < 4; l++) begin
      cfg_read(12'h405 + 12'(l * 256));
      for (int w = 0; w < 8; w++) cfg_read(12'h440 + 12'(l * 256 + 8 * rng.below(8) + w));
    end
    cfg_write_word(12'h000, 32'hffff_ffff);
    cfg_read(12'h000);
    cfg_write_word(12'h008, 32'hffff_ffff);
    cfg_read(12'h008);
    cfg_read(12'h009);

    section("reserved words, a broadcast miss and an order error, then their bits and counts cleared one by one");
    void'(send_lead({86'b0, 2'd2, 40'd0}, 20));
    void'(send_lead({86'b0, 2'd3, 40'd0}, 20));
    void'(send_lead(gate_word(0, 0, 0, 0, 0, 1, 6'd1, 0, 0, 0) | (128'd1 << 100), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'h41, 24'h1, 0, 0, 0, 0, 0), 20));
    void'(send(timer_word(40'd5) | (128'd1 << 60)));
    void'(send_lead(gate_word(0, 0, 0, 7'h41, 24'h1, 1, 6'd2, 1, 0, 0), 20));
    void'(send_lead(gate_word(0, 1, 1, 7'd99, 24'h1, 0, 0, 0, 0, 0), 30));
    void'(send_lead(gate_word(0, 1, 0, 7'd8, 24'h1, 0, 0, 0, 0, 0), 10));
    wait_quiet();
    check_status_clean();
    cfg_write_word(12'h001, 32'h1);
    cfg_read(12'h001);
    cfg_write_word(12'h001, 32'h12);
    cfg_read(12'h001);
    cfg_write_word(12'h004, 32'h0);
    cfg_read(12'h004);
    cfg_read(12'h003);
    clear_status();
    check_status_clean();

    section("a dropped reserved word takes no part in the order check");
    void'(send_lead(update_word(0, 6'd8, 24'h1), 20));
    void'(send_lead(gate_word(0, 1, 0, 7'd9, 24'h1, 0, 0, 0, 0, 0) | (128'd1 << 127), 80));
    void'(send_lead(update_word(0, 6'd9, 24'h1), 30));
    void'(send_lead({86'b0, 2'd3, 40'd0}, 200));
    void'(send_lead(update_word(0, 6'd10, 24'h1), 40));
    wait_quiet();
    check_status_clean();
    clear_status();

    section("tone busy bits during long pulses");
    write_entry(0, 3, shape_word(1, 2, 400), random_amp(), shape_word(2, 2, 300), random_amp(), 0);
    void'(send_lead(start_word(0, 6'd1, 0, 0, 3), 20));
    wait_cycles(LAG);
    cfg_read(12'h482);
    void'(send_lead(start_word(0, 6'd2, 0, 1, 3), 20));
    wait_cycles(LAG);
    cfg_read(12'h482);
    wait_quiet();
    cfg_read(12'h482);

    section("envelope words: read back while idle, refused during a pulse train, and the other tone's SRAM still written");
    for (int i = 0; i < 8; i++) cfg_read(12'h800 + 12'(rng.below(4) * 512 + rng.below(model.tones) * 256 + rng.below(ENV_TOP + 1)));
    write_entry(1, 3, shape_word(0, 3, 200), random_amp(), shape_word(5, 3, 100), random_amp(), 0);
    train = pulse_length(shape_word(0, 3, 200));
    for (int i = 0; i < 3; i++) void'(send_lead(start_word(0, 6'd3, 1, 0, 3), 30 + (train - 1) * i));
    wait_cycles(100);
    cfg_write_word(12'h800 + 12'(1 * 512 + 2), rng.bits32());
    cfg_read(12'h800 + 12'(1 * 512 + 2));
    cfg_read(12'h480 + 12'(1 * 256));
    if (model.tones == 2) begin
      cfg_write_word(12'h800 + 12'(1 * 512 + 256 + 2), rng.bits32());
      cfg_read(12'h800 + 12'(1 * 512 + 256 + 2));
    end
    wait_cycles(train);
    cfg_write_word(12'h800 + 12'(1 * 512 + 3), rng.bits32());
    wait_quiet();
    cfg_read(12'h800 + 12'(1 * 512 + 2));
    cfg_read(12'h800 + 12'(1 * 512 + 3));
    cfg_read(12'h480 + 12'(1 * 256));
    void'(send_lead(start_word(0, 6'd3, 1, 0, 1), 30));
    void'(send_lead(start_word(0, 6'd3, 1, 1, 3), 30));
    wait_quiet();
    clear_status();

    section("staging writes between starts of the entry that they will replace, then the commit");
    write_entry(2, 5, shape_word(0, 2, 3), random_amp(), shape_word(8, 1, 2), random_amp(), 0);
    for (int w = 0; w < 5; w++) begin
      bit [31:0] value;
      case (w)
        0: value = shape_word(10, 3, 5);
        1: value = random_amp();
        2: value = shape_word(12, 2, 1);
        3: value = random_amp();
        default: value = 0;
      endcase
      cfg_write_word(12'h400 + 12'(2 * 256 + w), value);
      stage_cache[2][w] = value;
      void'(send_lead(start_word(0, 6'(w), 2, w % 2, 5), 20));
      wait_quiet();
      cfg_read(12'h445 + 12'(2 * 256 + w));
      cfg_read(12'h400 + 12'(2 * 256 + w));
    end
    cfg_write_word(12'h405 + 12'(2 * 256), 32'd5);
    for (int w = 0; w < 5; w++) cfg_read(12'h468 + 12'(2 * 256 + w));
    void'(send_lead(start_word(0, 6'd7, 2, 0, 5), 20));
    void'(send_lead(start_word(0, 6'd7, 2, 1, 5), 30));
    wait_quiet();

    section("a train of back-to-back short pulses: tone busy bits and envelope writes, all refused");
    write_entry(3, 2, shape_word(0, 1, 4), random_amp(), shape_word(6, 1, 4), random_amp(), 0);
    train_start = tracker_time + 40;
    for (int i = 0; i < 1000; i++) void'(send(start_word(train_start + 40'(8 * i), 6'd5, 3, 0, 2)));
    wait_cycles(120);
    for (int i = 0; i < 60; i++) begin
      wait_cycles(rng.below(17));
      cfg_read(12'h782);
      cfg_write_word(12'h800 + 12'(3 * 512 + rng.range(0, 1)), rng.bits32());
    end
    wait_quiet();
    cfg_read(12'h780);
    for (int a = 0; a <= 5; a++) cfg_read(12'h800 + 12'(3 * 512 + a));
    void'(send_lead(start_word(0, 6'd5, 3, 0, 2), 30));
    wait_quiet();
    clear_status();

    if (model.tones == 1) begin
      section("tone 1 envelope addresses unmapped at TONES = 1: they read zero, and the tone 0 words and pulses stay as written");
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < 4; i++) begin
          int word;
          word = (i == 0) ? 0 : rng.below(ENV_TOP + 1);
          cfg_write_word(12'h800 + 12'(l * 512 + 256 + word), rng.bits32() | 32'h1);
          cfg_read(12'h800 + 12'(l * 512 + 256 + word));
          cfg_read(12'h800 + 12'(l * 512 + word));
        end
      for (int l = 0; l < 4; l++) begin
        write_entry(l, 7, shape_word(0, ENV_TOP, 4), random_amp(), random_shape(4, 8), random_amp(), 0);
        void'(send_lead(start_word(0, 6'(l), l, 0, 7), 20 + l));
      end
      wait_quiet();
      for (int l = 0; l < 4; l++) cfg_read(12'h480 + 12'(l * 256));
      check_status_clean();
    end

    section("FIFO_FILL writes of 0, 7 and 15 during a pulse are ignored: the set value, the fill in use and the DAC stream go on");
    for (int l = 0; l < 4; l++) write_entry(l, 6, shape_word(0, 2, 3000), random_amp(), random_shape(4, 8), random_amp(), 0);
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, 0, 6), 20 + l));
    wait_cycles(60);
    ignored_fills = '{0, 7, 15};
    for (int l = 0; l < 4; l++)
      foreach (ignored_fills[i]) begin
        cfg_write_word(12'h481 + 12'(l * 256), {rng.bits32()[31:4], 4'(ignored_fills[i])});
        cfg_fill_steady = 1;
        cfg_read(12'h481 + 12'(l * 256));
        cfg_fill_steady = 0;
      end
    wait_quiet();
    read_fills(2);
    for (int l = 0; l < 4; l++) begin
      play_on(l);
    end
    check_status_clean();

    section("fill settings read back");
    for (int l = 0; l < 4; l++) cfg_read(12'h481 + 12'(l * 256));
    check_status_clean();
  endtask

  // output FIFO: every fill, a paused lclk, lane alignment after a reset with equal fills
  task automatic play_on(int lane);
    void'(send_lead(start_word(0, 6'(lane), lane, 0, 0), 24));
    wait_quiet();
    wait_model(LAG + 32);
    if (locked_offset(lane) < 0) fail($sformatf("lane %0d did not align after its FIFO restart", lane));
  endtask

  // fill in use of running FIFOs
  task automatic read_fills(int rounds);
    cfg_fill_steady = 1;
    repeat (rounds)
      for (int l = 0; l < 4; l++) begin
        cfg_read(12'h481 + 12'(l * 256));
        wait_cycles(rng.below(5));
      end
    cfg_fill_steady = 0;
  endtask

  task automatic test_fifo();
    int fills [5];
    common_setup(4, 8);
    write_entry(1, 6, shape_word(0, 4, 150), random_amp(), random_shape(4, 8), random_amp(), 0);
    align_lanes();
    fills = '{3, 1, 5, 4, 2};
    for (int l = 0; l < 4; l++)
      foreach (fills[i]) begin
        cfg_write_word(12'h481 + 12'(l * 256), 32'(fills[i]));
        play_on(l);
        cfg_fill_steady = 1;
        repeat (3) cfg_read(12'h481 + 12'(l * 256));
        cfg_fill_steady = 0;
      end
    read_fills(4);
    check_status_clean();

    section("a FIFO_FILL write of 6, like 0, 7 and 15, is ignored during a pulse: the set value, the fill in use and the DAC stream go on");
    for (int l = 0; l < 4; l++) begin
      cfg_write_word(12'h481 + 12'(l * 256), 32'(FILL_MAX - l));
      play_on(l);
    end
    for (int l = 0; l < 4; l++) write_entry(l, 7, shape_word(0, 2, 1500), random_amp(), random_shape(4, 8), random_amp(), 0);
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, 0, 7), 20 + l));
    wait_cycles(60);
    for (int l = 0; l < 4; l++) begin
      cfg_write_word(12'h481 + 12'(l * 256), {rng.bits32()[31:4], 4'd6});
      cfg_fill_steady = 1;
      cfg_read(12'h481 + 12'(l * 256));
      cfg_fill_steady = 0;
    end
    wait_quiet();
    read_fills(1);
    for (int l = 0; l < 4; l++) play_on(l);
    check_status_clean();

    section("lclk paused in the middle of a pulse: the FIFO restarts and flags it");
    void'(send_lead(start_word(0, 6'd1, 1, 0, 6), 20));
    wait_cycles(60);
    lclk_stop(1, 6);
    wait_quiet();
    wait_model(LAG + 32);
    cfg_read(12'h481 + 12'(1 * 256));
    cfg_read(12'h580);
    cfg_read(12'h001);
    play_on(1);
    clear_status();

    section("a FIFO_FILL write while lclk is paused restarts the stopped FIFO at the new fill");
    void'(send_lead(start_word(0, 6'd1, 1, 0, 6), 20));
    wait_cycles(60);
    @(posedge lclk[1]);
    lclk_pause[1] = 120;
    wait_cycles(16);
    cfg_write_word(12'h581, 32'd4);
    wait (lclk_pause[1] == 0);
    wait_quiet();
    wait_model(LAG + 32);
    cfg_read(12'h580);
    play_on(1);
    cfg_fill_steady = 1;
    repeat (3) cfg_read(12'h581);
    cfg_fill_steady = 0;
    clear_status();

    section("equal fills on every lane, a core reset in the middle of a pulse, and the lanes aligned again");
    for (int l = 0; l < 4; l++) cfg_write_word(12'h481 + 12'(l * 256), 32'd3);
    for (int l = 0; l < 4; l++) play_on(l);
    for (int l = 0; l < 4; l++) write_entry(l, 5, shape_word(0, 4, 400), random_amp(), random_shape(4, 8), random_amp(), 0);
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, 0, 5), 20 + l));
    wait_cycles(80);
    core_reset(CORE_RESET_MIN);
    wait_ready();
    forget_staging();
    for (int l = 0; l < 4; l++) cfg_read(12'h481 + 12'(l * 256));

    section("after the core reset the frequencies, map, staging registers and gate table read zero, and an unwritten entry plays silence");
    for (int i = 0; i < 16; i++) begin
      cfg_read(12'h080 + 12'(rng.below(64)));
      cfg_read(12'h040 + 12'(rng.below(64)));
    end
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < 5; w++) cfg_read(12'h400 + 12'(l * 256 + w));
      for (int e = 0; e < 8; e++) cfg_read(12'h440 + 12'(l * 256 + 8 * e + rng.below(5)));
    end
    write_frequencies();
    for (int l = 0; l < 4; l++) write_entry(l, 0, shape_word(rng.range(0, 8), 4, rng.range(6, 12)), random_amp(), random_shape(4, 8),
                                            random_amp(), 0);
    for (int l = 0; l < 4; l++) play_on(l);
    for (int l = 0; l < 4; l++) void'(send_lead(start_word(0, 6'(l), l, 0, 3 + l), 20 + 3 * l));
    wait_quiet();
    check_status_clean();
    plain_entries(4, 8);
    for (int l = 0; l < 4; l++) begin
      cfg_write_word(12'h481 + 12'(l * 256), 32'(4 + l % 2));
      play_on(l);
    end

    section("one lane's lclk reset during a pulse, the other lanes playing on; the reset sets the fill back to 2");
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) void'(send_lead(start_word(0, 6'(k), k, 0, 0), 20 + k));
      wait_cycles(30);
      lclk_reset(l, LCLK_RESET_MIN);
      play_on(l);
      cfg_read(12'h481 + 12'(l * 256));
    end
    check_status_clean();

    section("one lclk edge left out at each edge around the FIFO start after an lclk reset: no FIFO error");
    for (int edges = 0; edges < 32; edges++) begin
      lclk_gaps(edges, 1);
      for (int l = 0; l < 4; l++) wait (!gap_go[l]);
      align_lanes();
    end
    for (int l = 0; l < 4; l++) cfg_read(12'h480 + 12'(l * 256));

    section("FIFO_FILL writes while lclk stops before the read side is out of its reset: no FIFO error");
    lclk_gaps(0, 300);
    wait_cycles(40);
    for (int l = 0; l < 4; l++) cfg_write_word(12'h481 + 12'(l * 256), 32'(2 + l));
    for (int l = 0; l < 4; l++) wait (!gap_go[l]);
    align_lanes();
    for (int l = 0; l < 4; l++) cfg_read(12'h480 + 12'(l * 256));
    read_fills(1);
    check_status_clean();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!tracker_running || core_in_reset) begin
      @(posedge core_clk);
      if (++waited > 2000) fail("cmd_ready did not rise after a core reset");
    end
  endtask

  // resets alone in mid-traffic, at their minimum length in each cycle of a crossing, and together
  task automatic restore_after_core_reset();
    forget_staging();
    write_frequencies();
    plain_entries(4, 8);
  endtask

  task automatic background_traffic(int words, int frames = 64);
    bit [127:0] word;
    for (int i = 0; i < words; i++) begin
      word = traffic_word(i, frames, 0, 0);
      if (frames < 64) word[87:85] = {2'b0, word[85]};
      void'(send_lead(word, 24 + rng.below(20)));
    end
  endtask

  task automatic quick_restore();
    forget_staging();
    for (int f = 0; f < 8; f++) cfg_write_word(12'h080 + 12'(f), {8'b0, rng.bits32()[23:0]});
    for (int l = 0; l < 4; l++) begin
      write_entry(l, 0, shape_word(rng.range(0, 8), 4, rng.range(6, 30)), random_amp(), random_shape(4, 30), random_amp(), 0);
      write_entry(l, 1, random_shape(4, 30), random_amp(), random_shape(4, 30), random_amp(), 0);
    end
  endtask

  task automatic test_resets();
    longint acks;
    bit [31:0] data;
    bit lost;
    int lane;
    common_setup(4, 30);
    align_lanes();

    section("core reset alone with traffic, queued starts and a register write in flight; a word waits through it");
    background_traffic(300);
    wait_cycles(150);
    cfg_issue(1, 12'h481, 32'd2);
    wait_cycles(6);
    link_flush();
    void'(send(update_word(40'd50, 6'd3, 24'h000123)));
    wait_cycles(2);
    core_reset(CORE_RESET_MIN + rng.below(8));
    cfg_collect(data, lost);
    if (lost) fail("bench: register write lost outside a register port reset");
    wait_ready();
    cfg_read(12'h000);
    for (int f = 0; f < 64; f += 7) cfg_read(12'h080 + 12'(f));
    restore_after_core_reset();
    align_lanes();

    section("register port reset alone with a request outstanding and traffic running; the request is presented again");
    background_traffic(300);
    wait_cycles(100);
    cfg_issue(1, 12'h07f, 32'h0000_00cd);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    cfg_reset(CFG_RESET_MIN);
    cfg_collect(data, lost);
    if (!lost) fail("bench: the register port reset came after the acknowledge");
    cfg_write_word(12'h07f, 32'h0000_0056);
    cfg_read(12'h07f);
    wait_quiet();

    section("each lane's lclk reset alone during a pulse, the other lanes checked throughout");
    for (int l = 0; l < 4; l++) begin
      background_traffic(40);
      wait_cycles(50);
      lclk_reset(l, LCLK_RESET_MIN + rng.below(4));
      wait_quiet();
      play_on(l);
    end

    section("a FIFO_FILL write while the lane's lclk reset holds the setting is refused: SET stays 2, REFUSED is set, the FIFO runs at 2");
    for (int l = 0; l < 4; l++) fill_write_in_lclk_reset(l, 3 + l % 3);
    check_status_clean();

    section("core reset at its minimum length in each cycle of a register transfer");
    for (int offset = 0; offset < 36; offset++) core_reset_in_transfer(offset);
    restore_after_core_reset();

    section("register port reset at its minimum length in each cycle of a register transfer");
    for (int offset = 0; offset < 40; offset++) cfg_reset_in_transfer(offset);
    cfg_write_word(12'h481 + 12'(3 * 256), 32'd2);

    section("register port reset at its minimum length in each cycle of a lane register write");
    for (int offset = 0; offset < 28; offset++) cfg_reset_in_lane_write(offset);
    forget_staging();

    section("lclk and core resets in each cycle of the FIFO crossing of a pulse's first word");
    align_lanes();
    for (int offset = 0; offset < 12; offset++) begin
      int id;
      lane = offset % 4;
      id = send_lead(start_word(0, 6'(lane), lane, 0, 0), 20);
      wait_link();
      while (cyc < accepted_cycle[id] + 20 + DAC_DELAY + offset) @(posedge core_clk);
      lclk_reset(lane, LCLK_RESET_MIN);
      wait_quiet();
      play_on(lane);
    end
    for (int offset = 0; offset < 6; offset++) begin
      int id;
      id = send_lead(start_word(0, 6'd2, 2, 0, 0), 20);
      wait_link();
      while (cyc < accepted_cycle[id] + 20 + DAC_DELAY + 2 * offset) @(posedge core_clk);
      core_reset(CORE_RESET_MIN);
      wait_ready();
      forget_staging();
      write_entry(2, 0, shape_word(0, 4, 8), random_amp(), random_shape(4, 8), random_amp(), 0);
      cfg_write_word(12'h082, {8'b0, rng.bits32()[23:0]});
      play_on(2);
    end

    section("every reset together from a random state");
    quick_restore();
    for (int round = 0; round < 3; round++) resets_together();
    restore_after_core_reset();
    align_lanes();
    background_traffic(200);
    wait_quiet();
    check_status_clean();
  endtask

  // lclk_rst_n low for 40 lclk cycles, the lane taking the write 10 to 20 core cycles after the fall, and both
  // registers read 150 core cycles after the rise
  task automatic fill_write_in_lclk_reset(int lane, int value);
    bit [11:0] fill_address;
    bit [11:0] status_address;
    bit [31:0] data;
    bit lost;
    fill_address = 12'h481 + 12'(lane * 256);
    status_address = 12'h480 + 12'(lane * 256);
    cfg_write_word(fill_address, 32'(FILL_MAX));
    cfg_write_word(status_address, 32'h7);
    wait_cycles(40);

    // the request rises at the next cfg_clk edge, 7 ns on, and the lane takes it about 22 core cycles from here
    @(posedge cfg_clk);
    #(cfg_period / 8);
    arm_reset(2 + lane, rng.range(2, 10), 40);
    cfg_issue(1, fill_address, 32'(value));
    cfg_collect(data, lost);
    if (lost) fail("bench: register write lost outside a register port reset");
    wait_resets();
    wait_cycles(150);

    cfg_fill_steady = 1;
    cfg_read_word(fill_address, data);
    cfg_fill_steady = 0;
    if (data[3:0] != 4'd2)
      fail($sformatf("lane %0d: FIFO_FILL reads %08h after a write of %0d during its lclk reset; SET must stay 2", lane, data, value));
    cfg_read_word(status_address, data);
    if (!data[1])
      fail($sformatf("lane %0d: LANE_STATUS reads %08h after a FIFO_FILL write of %0d during its lclk reset; REFUSED must be set",
                     lane, data, value));
    play_on(lane);
    cfg_write_word(status_address, 32'h2);
  endtask

  task automatic core_reset_in_transfer(int offset);
    longint acks;
    bit [31:0] data;
    bit lost;
    acks = ack_count;
    if (offset % 2 == 0) cfg_issue(1, 12'h481 + 12'(3 * 256), 32'(1 + (offset / 2) % 6));
    else cfg_issue(0, 12'h000, 0);
    wait (cfg_waiting);
    repeat (offset) @(posedge core_clk);
    core_reset(CORE_RESET_MIN);
    cfg_collect(data, lost);
    if (lost) fail("bench: register access lost outside a register port reset");
    if (ack_count != acks + 1) fail($sformatf("%0d acknowledges for one request across a core reset", ack_count - acks));
    wait_ready();
    cfg_read(12'h481 + 12'(3 * 256));
  endtask

  task automatic cfg_reset_in_transfer(int offset);
    bit [31:0] data;
    bit lost;
    bit [31:0] first_value;
    bit [31:0] second_value;
    first_value = {24'b0, rng.bits32()[7:0]};
    second_value = {24'b0, rng.bits32()[7:0]};
    cfg_issue(1, 12'h07e, first_value);
    wait (cfg_waiting);
    repeat (offset) @(posedge core_clk);
    cfg_reset(CFG_RESET_MIN);
    cfg_collect(data, lost);
    if (lost) cfg_write_word(12'h07e, second_value);
    cfg_read(12'h07e);
    cfg_read(12'h000);
  endtask

  // a lane access outlasts the crossing of the register port reset, so the core may finish it unacknowledged
  task automatic cfg_reset_in_lane_write(int offset);
    bit [31:0] data;
    bit lost;
    cfg_issue(1, 12'h701, rng.bits32());
    wait (cfg_waiting);
    repeat (offset) @(posedge core_clk);
    cfg_reset(CFG_RESET_MIN);
    cfg_collect(data, lost);
    if (lost) cfg_write_word(12'h701, rng.bits32());
    cfg_read(12'h701);
    cfg_read(12'h000);
  endtask

  task automatic resets_together();
    int start [6];
    int length [6];
    background_traffic(100, 8);
    wait_cycles(rng.range(40, 120));
    link_flush();
    for (int k = 0; k < 6; k++) start[k] = rng.range(0, 40);
    length[0] = CORE_RESET_MIN + rng.below(20);
    length[1] = CFG_RESET_MIN + rng.below(3);
    for (int k = 2; k < 6; k++) length[k] = LCLK_RESET_MIN + rng.below(20);
    for (int k = 0; k < 6; k++) arm_reset(k, start[k], length[k]);
    wait_resets();
    wait_ready();
    cfg_read(12'h000);
    quick_restore();
  endtask

  // random traffic with every flag, echo gates, late starts, timer sets and register reads
  task automatic test_random();
    common_setup(6, 16);
    for (int l = 0; l < 4; l++) echo_entries(l);
    write_map();
    align_lanes();
    for (int l = 0; l < 4; l++) begin
      void'(send_lead(start_word(0, 6'(l), l, 0, 4), 40));
      void'(send_lead(start_word(0, 6'(l + 4), l, 1, 4), 39));
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 400; i++) begin
        bit [127:0] word;
        int lane;
        case (rng.below(20))
          0: word = {86'b0, 2'(2 + rng.below(2)), 40'd0};
          1: word = traffic_word(i, 64, 0, 50) | (128'd1 << (88 + rng.below(40)));
          2: word = gate_word(0, 1, 1, 7'(rng.range(16, 127)), rng.bits32()[23:0], 0, 0, 0, 0, 0);
          default: word = traffic_word(i, 64, 0, 30);
        endcase
        word[75] = rng.chance(60);
        word[84] = rng.below(2);
        if (word[84] && word[87:85] == 3'd4) word[87:85] = 3'd0;
        if (word[75] && word[87:85] == 3'd4 && !word[84] && rng.chance(80)) begin
          lane = int'(word[83:82]);
          void'(send_lead(word, 40));
          void'(send_lead(start_word(0, 6'(rng.below(64)), lane, 1, 4), 39));
          continue;
        end
        void'(send_lead(word, rng.chance(10) ? rng.range(-20, 15) : 40));
      end
      repeat (20) begin
        case (rng.below(5))
          0: cfg_read(12'h001 + 12'(rng.below(4)));
          1: begin
            cfg_read(12'h008);
            cfg_read(12'h009);
          end
          2: cfg_read(12'h480 + 12'(rng.below(4) * 256));
          3: cfg_read(12'h482 + 12'(rng.below(4) * 256));
          default: cfg_write_word(12'h001, {27'b0, 5'(rng.bits32())});
        endcase
      end
      wait_quiet();
      check_status_clean();
      if (rng.chance(50)) clear_status();
      if (round % 2 == 1) void'(send(timer_word({rng.bits32(), 8'h00})));
      for (int f = 0; f < 8; f++) cfg_read(12'h0c0 + 12'(rng.below(64)));
    end
  endtask

  initial begin : watchdog
    wait (clocks_run);
    #(watchdog_ns);
    fail("watchdog: the run did not end");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.9412;
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    cfg_period = 8.0;
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    idle_rng = new(64'(seed) + 64'h5a5a);
    model = new(2);
    model.trace_releases = $test$plusargs("trace");
    cfg_lock = new(1);
    for (int l = 0; l < 4; l++) begin
      lclk_offset[l] = period * rng.range(3, 97) / 100.0;
      lclk_pause[l] = 0;
      lclk_last_edge[l] = 0;
      lane_latency_done[l] = 0;
      lane_base_latency[l] = 0;
      lane_base_known[l] = 0;
      lane_delay_slack[l] = 0;
      lclk_gap[l] = 0;
      lane_latency[l] = 0;
      lane_checked[l] = 0;
      lane_nonzero[l] = 0;
      lane_restarts[l] = 0;
      capture_on[l] = 0;
      window_samples[l] = 0;
      window_valid[l] = 0;
      for (int d = 0; d <= OFFSET_MAX; d++) lane_candidate[l][d] = 0;
      for (int w = 0; w < 5; w++) begin
        stage_cache[l][w] = 0;
        stage_cache_valid[l][w] = 0;
      end
      lane_acquiring[l] = 1;
      lane_restart[l] = 0;
      lane_grace_until[l] = (DAC_GRACE + 4) * period;
    end
    cfg_offset = cfg_period * rng.range(0, 99) / 100.0;
    presented_cycle = -1;
    cyc = -1;
    cfg_cyc = -1;
    model_cycle_done = -1;
    for (int i = 0; i < TRACE; i++) begin
      edge_time[i] = 0;
      trace[i] = '0;
    end
    latency_worst = 0;
    sustained_first = -1;
    watchdog_ns = 400000.0;
    $display("test %s seed %0d period %0.4f ns lclk offsets %0.3f %0.3f %0.3f %0.3f ns", test_name, seed, period,
             lclk_offset[0], lclk_offset[1], lclk_offset[2], lclk_offset[3]);
    clocks_run = 1;
    power_on();
    run_test();
    finish_run();
  end

endmodule
