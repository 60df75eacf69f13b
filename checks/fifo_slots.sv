`timescale 1ps / 100fs

module fifo_slots;

  localparam real PERIOD = 941.2;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int LCLK_RESET_CYCLES = 16;
  localparam int WINDOW_CYCLES = 150;
  localparam int MIN_WORDS = 120;
  localparam int DONE_CYCLES = 10;
  localparam int WORD_LIMIT = 4096;
  localparam logic [9:0] LANE_STATUS = 10'h080;
  localparam logic [9:0] FIFO_FILL = 10'h081;

  int   offset_ps;
  int   delay_ps = 100;

  logic core_clk = 1'b0;
  logic lclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic ctl_valid = 1'b0;
  logic ctl_write = 1'b0;
  logic [9:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic ctl_done;
  logic [31:0] ctl_rdata;

  logic rst_n;
  logic dac_rst_n;
  logic dac_rst_core_n;
  logic core_rst_dac_n;
  logic write_rst_n;
  logic read_rst_n;
  logic [31:0] cycle = '0;
  logic [64:0] write_word;
  logic [2:0] fill_set;
  logic fill_restart;
  logic [3:0] fill_in_use;
  logic fifo_drift;
  logic [64:0] read_word;

  // resets as the lane takes them
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  drv_reset_sync u_dac_reset_sync (
    .clk        (lclk),
    .async_rst_n(lclk_rst_n),
    .sync_rst_n (dac_rst_n)
  );

  drv_reset_sync u_dac_reset_to_core (
    .clk        (core_clk),
    .async_rst_n(lclk_rst_n),
    .sync_rst_n (dac_rst_core_n)
  );

  drv_reset_sync u_core_reset_to_dac (
    .clk        (lclk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_rst_dac_n)
  );

  assign write_rst_n = rst_n & dac_rst_core_n;
  assign read_rst_n = dac_rst_n & core_rst_dac_n;

  // register and fifo, wired as in drv_lane
  drv_lane_regs #(.TONES(1)) u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .fill_rst_n     (dac_rst_core_n),
    .ctl_valid      (ctl_valid),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_done       (ctl_done),
    .ctl_rdata      (ctl_rdata),
    .stage_write    (),
    .stage_data     (),
    .commit         (),
    .commit_entry   (),
    .read_entry     (),
    .read_word      (),
    .stage_read_data(32'd0),
    .entry_read_data(32'd0),
    .env_busy       (1'b0),
    .env_access     (),
    .env_write      (),
    .env_addr       (),
    .env_wdata      (),
    .env_read_data  (32'd0),
    .overlap        (1'b0),
    .fifo_drift     (fifo_drift),
    .tone_busy      (2'd0),
    .fill_in_use    (fill_in_use),
    .fill_set       (fill_set),
    .fill_restart   (fill_restart),
    .stat_active    (),
    .stat_error     ()
  );

  drv_out_fifo u_fifo (
    .write_clk  (core_clk),
    .write_rst_n(write_rst_n),
    .write_word (write_word),
    .fill_set   (fill_set),
    .restart    (fill_restart),
    .fill_in_use(fill_in_use),
    .drift      (fifo_drift),
    .read_clk   (lclk),
    .read_rst_n (read_rst_n),
    .read_word  (read_word)
  );

  // words numbered by core cycle, with the valid bit set
  always_ff @(posedge core_clk) begin
    cycle <= cycle + 32'd1;
  end

  assign write_word = {1'b1, 32'd0, cycle};

  // write pointer delayed into the first synchronizer stage, memory read path without delay. The stage is
  // forced in place of its input because Icarus joins an input port to the net that drives it, so a force
  // of the port would reach write_gray_q too.
  logic [3:0] pointer_late = '0;
  logic [3:0] pointer_stage = '0;

  always @(u_fifo.write_gray_q) pointer_late <= #(delay_ps) u_fifo.write_gray_q;
  always @(posedge lclk) pointer_stage <= pointer_late;
  initial force u_fifo.u_write_ptr_sync.stage1 = pointer_stage;

  // write side record
  real write_time [WORD_LIMIT];
  bit  first_known = 1'b0;
  int unsigned first_word;
  bit  restart_pending = 1'b1;

  always @(posedge core_clk) begin
    if (u_fifo.write_run_q === 1'b1 && write_word[31:0] < WORD_LIMIT) begin
      write_time[write_word[31:0]] = $realtime;
      if (!first_known) begin
        first_word = write_word[31:0];
        first_known = 1'b1;
      end
    end
    if (fill_restart === 1'b1) begin
      first_known = 1'b0;
      restart_pending = 1'b1;
    end
  end

  // read side judged against the SET in use, read back through the register port
  bit  monitoring = 1'b0;
  bit  reading = 1'b0;
  int  set_in_use = -1;
  int  run_set = -1;
  int unsigned due_word;
  int  words = 0;
  int  wrong = 0;
  int  latency_low = 0;
  int  latency_high = 0;
  string first_wrong = "";

  task automatic miss(string text);
    wrong++;
    if (first_wrong == "") first_wrong = text;
  endtask

  task automatic judge(real read_time);
    int unsigned word;
    real periods;
    int latency;

    if ($isunknown(read_word)) begin
      miss($sformatf("unknown word %h read at %0.1f ps", read_word, read_time));
      return;
    end
    if (read_word[64] !== 1'b1) begin
      if (reading && !restart_pending) miss($sformatf("read side stopped at %0.1f ps without a restart", read_time));
      reading = 1'b0;
      return;
    end

    word = read_word[31:0];
    if (!reading) begin
      if (!restart_pending) miss($sformatf("read side started at %0.1f ps without a restart", read_time));
      if (!first_known) begin
        miss($sformatf("word %0d read at %0.1f ps before the write side started", word, read_time));
        due_word = word;
      end else begin
        due_word = first_word;
      end
      restart_pending = 1'b0;
      run_set = set_in_use;
      reading = 1'b1;
    end

    words++;
    if (word >= WORD_LIMIT || write_time[word] == 0.0) begin
      miss($sformatf("word %0d read at %0.1f ps was never written", word, read_time));
      due_word = word + 1;
      return;
    end
    periods = (read_time - write_time[word]) / PERIOD;
    latency = $rtoi(periods);
    if (words == 1 || latency < latency_low) latency_low = latency;
    if (words == 1 || latency > latency_high) latency_high = latency;
    if (word != due_word)
      miss($sformatf("word %0d read %0.2f core periods after its write where word %0d was due", word, periods, due_word));
    else if (latency < run_set + 1 || latency > run_set + 2)
      miss($sformatf("word %0d read %0.2f core periods after its write, outside %0d to %0d", word, periods, run_set + 1,
                     run_set + 2));
    due_word = word + 1;
  endtask

  always @(posedge lclk) begin
    real read_time;
    read_time = $realtime;
    #1;
    if (monitoring) judge(read_time);
  end

  // register port
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge core_clk);
    ctl_valid <= 1'b1;
    ctl_write <= write;
    ctl_addr <= address;
    ctl_wdata <= data;
    @(posedge core_clk);
    ctl_valid <= 1'b0;
    for (int n = 0; n < DONE_CYCLES; n++) begin
      @(negedge core_clk);
      if (ctl_done === 1'b1) begin
        rdata = ctl_rdata;
        return;
      end
    end
    $display("fifo_slots: offset %0d ps, FAIL no ctl_done within %0d cycles of an access to %h", offset_ps, DONE_CYCLES,
             address);
    $finish;
  endtask

  // one window: the writes, words read for a while, then the fill in use and the fifo status bit
  task automatic window(string written);
    logic [31:0] rdata;
    int fill_read;
    int status;
    string verdict;

    repeat (WINDOW_CYCLES) @(posedge core_clk);
    access(1'b0, FIFO_FILL, 32'd0, rdata);
    fill_read = rdata[11:8];
    if (rdata[2:0] != set_in_use) miss($sformatf("SET read %0d after the window, %0d before it", rdata[2:0], set_in_use));
    if (reading && run_set != set_in_use) miss($sformatf("read side runs at SET %0d, the register holds %0d", run_set, set_in_use));
    access(1'b0, LANE_STATUS, 32'd0, rdata);
    status = rdata[2:0];
    if (rdata[0]) miss("LANE_STATUS.FIFO set");
    access(1'b1, LANE_STATUS, 32'd7, rdata);

    if (words == 0) miss("no words read");
    else if (words < MIN_WORDS) miss($sformatf("%0d words read, fewer than %0d", words, MIN_WORDS));
    if (wrong == 0)
      verdict = $sformatf("PASS %0d words in order, read %0d to %0d lclk cycles after their writes", words, latency_low,
                          latency_high);
    else
      verdict = $sformatf("FAIL %0d words, %0d %s, first: %s", words, wrong, wrong == 1 ? "miss" : "misses", first_wrong);
    $display("fifo_slots: offset %0d ps, %s, SET in use %0d, fill in use %0d, LANE_STATUS %0d: %s", offset_ps, written,
             set_in_use, fill_read, status, verdict);
    words = 0;
    wrong = 0;
    first_wrong = "";
  endtask

  initial begin
    logic [31:0] rdata;

    if (!$value$plusargs("offset_ps=%d", offset_ps) || offset_ps <= 0 || offset_ps >= PERIOD) begin
      $display("fifo_slots: FAIL cannot run: +offset_ps=N with 0 < N < %0.1f is needed", PERIOD);
      $finish;
    end
    void'($value$plusargs("delay_ps=%d", delay_ps));

    fork
      forever begin
        #(PERIOD / 2) core_clk = 1'b1;
        #(PERIOD / 2) core_clk = 1'b0;
      end
      begin
        #(PERIOD / 2 + offset_ps);
        forever begin
          lclk = 1'b1;
          #(PERIOD / 2) lclk = 1'b0;
          #(PERIOD / 2);
        end
      end
    join_none

    // core reset first, so that the SET after the lclk reset is read before the fifo starts
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    access(1'b0, FIFO_FILL, 32'd0, rdata);
    set_in_use = rdata[2:0];
    monitoring = 1'b1;
    @(negedge lclk);
    lclk_rst_n = 1'b1;
    window("after reset");

    for (int value = 1; value <= 7; value++) begin
      access(1'b1, FIFO_FILL, 32'(value), rdata);
      access(1'b0, FIFO_FILL, 32'd0, rdata);
      set_in_use = rdata[2:0];
      window($sformatf("FIFO_FILL %0d written", value));
    end

    $display("fifo_slots: offset %0d ps, pointer delay %0d ps, finished", offset_ps, delay_ps);
    $finish;
  end

endmodule
