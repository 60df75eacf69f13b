module drv_lane #(
  parameter int TONES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        st_valid,
  input  logic        st_tone,
  input  logic [2:0]  st_entry,
  input  logic [23:0] st_phase,
  input  logic [23:0] st_freq,
  input  logic        ctl_valid,
  input  logic        ctl_write,
  input  logic [9:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_done,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  stat_active,
  output logic        stat_error,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        lclk,
  input  logic        lclk_rst_n,
  output logic [63:0] dac_data,
  output logic        dac_valid,
  output logic        fclk
);

  logic                          clk;
  logic                          dac_clk;
  logic                          rst_n;
  logic                          dac_rst_n;
  logic                          dac_rst_core_n;
  logic                          core_rst_dac_n;
  logic                          write_rst_n;
  logic                          read_rst_n;
  logic [2:0]                    entry_select;
  logic [129:0]                  entry_fields;
  logic [4:0]                    stage_write;
  logic [31:0]                   stage_data;
  logic                          commit;
  logic [2:0]                    commit_entry;
  logic [2:0]                    read_entry;
  logic [2:0]                    read_word;
  logic [31:0]                   stage_read_data;
  logic [31:0]                   entry_read_data;
  logic [1:0]                    carrier_load;
  logic [23:0]                   carrier_phase;
  logic [23:0]                   carrier_freq;
  logic [TONES-1:0]              engine_busy;
  logic [TONES-1:0]              engine_play;
  logic [TONES-1:0]              engine_read;
  logic [TONES-1:0][7:0]         engine_addr;
  logic [TONES-1:0][1:0]         engine_mode;
  logic [TONES-1:0]              engine_tone;
  logic [TONES-1:0]              engine_flip;
  logic [TONES-1:0][31:0]        engine_amp;
  logic [1:0]                    tone_busy;
  logic                          overlap;
  logic [TONES-1:0]              env_access;
  logic                          env_write;
  logic [7:0]                    env_addr;
  logic [31:0]                   env_wdata;
  logic [TONES-1:0][31:0]        env_read_data;
  logic [TONES-1:0][3:0][16:0]   samples;
  logic [TONES-1:0]              sample_busy;
  logic [64:0]                   write_word;
  logic [2:0]                    fill_set;
  logic                          fill_restart;
  logic [3:0]                    fill_in_use;
  logic                          fifo_drift;
  logic [64:0]                   dac_word;

  // clock muxes
  drv_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk)
  );

  drv_clock_mux u_dac_clock_mux (
    .func_clk (lclk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (dac_clk)
  );

  // core reset, taken once into the lane and fanned out from here
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // resets, each carried into the other clock
  drv_reset_sync u_dac_reset_sync (
    .clk        (dac_clk),
    .async_rst_n(lclk_rst_n),
    .sync_rst_n (dac_rst_n)
  );

  drv_reset_sync u_dac_reset_to_core (
    .clk        (clk),
    .async_rst_n(lclk_rst_n),
    .sync_rst_n (dac_rst_core_n)
  );

  drv_reset_sync u_core_reset_to_dac (
    .clk        (dac_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_rst_dac_n)
  );

  assign write_rst_n = rst_n & dac_rst_core_n;
  assign read_rst_n = dac_rst_n & core_rst_dac_n;

  // registers and gate table
  drv_lane_regs #(.TONES(TONES)) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_rst_n     (dac_rst_core_n),
    .ctl_valid      (ctl_valid),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_done       (ctl_done),
    .ctl_rdata      (ctl_rdata),
    .stage_write    (stage_write),
    .stage_data     (stage_data),
    .commit         (commit),
    .commit_entry   (commit_entry),
    .read_entry     (read_entry),
    .read_word      (read_word),
    .stage_read_data(stage_read_data),
    .entry_read_data(entry_read_data),
    .env_busy       (engine_busy),
    .env_access     (env_access),
    .env_write      (env_write),
    .env_addr       (env_addr),
    .env_wdata      (env_wdata),
    .env_read_data  (env_read_data),
    .overlap        (overlap),
    .fifo_drift     (fifo_drift),
    .tone_busy      (tone_busy),
    .fill_in_use    (fill_in_use),
    .fill_set       (fill_set),
    .fill_restart   (fill_restart),
    .stat_active    (stat_active),
    .stat_error     (stat_error)
  );

  drv_gate_table u_gate_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_write    (stage_write),
    .stage_data     (stage_data),
    .commit         (commit),
    .commit_entry   (commit_entry),
    .read_entry     (read_entry),
    .read_word      (read_word),
    .stage_read_data(stage_read_data),
    .entry_read_data(entry_read_data),
    .start_entry    (entry_select),
    .start_fields   (entry_fields)
  );

  // starts, echo segments and envelope addresses
  drv_echo_seq #(.TONES(TONES)) u_echo_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .st_valid     (st_valid),
    .st_tone      (st_tone),
    .st_entry     (st_entry),
    .st_phase     (st_phase),
    .st_freq      (st_freq),
    .entry_select (entry_select),
    .entry_fields (entry_fields),
    .carrier_load (carrier_load),
    .carrier_phase(carrier_phase),
    .carrier_freq (carrier_freq),
    .engine_busy  (engine_busy),
    .engine_play  (engine_play),
    .engine_read  (engine_read),
    .engine_addr  (engine_addr),
    .engine_mode  (engine_mode),
    .engine_tone  (engine_tone),
    .engine_flip  (engine_flip),
    .engine_amp   (engine_amp),
    .tone_busy    (tone_busy),
    .overlap      (overlap)
  );

  // at one tone the single engine keeps both carriers
  for (genvar t = 0; t < TONES; t++) begin : gen_tone
    drv_tone_engine #(.CARRIERS(3 - TONES)) u_tone_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .carrier_load (carrier_load[t +: 3 - TONES]),
      .carrier_phase(carrier_phase),
      .carrier_freq (carrier_freq),
      .busy         (engine_busy[t]),
      .play         (engine_play[t]),
      .read         (engine_read[t]),
      .addr         (engine_addr[t]),
      .mode         (engine_mode[t]),
      .tone         (engine_tone[t]),
      .flip         (engine_flip[t]),
      .amp          (engine_amp[t]),
      .access       (env_access[t]),
      .write        (env_write),
      .access_addr  (env_addr),
      .access_data  (env_wdata),
      .ram_data     (env_read_data[t]),
      .samples      (samples[t]),
      .sample_busy  (sample_busy[t])
    );
  end

  drv_summer #(.TONES(TONES)) u_summer (
    .clk    (clk),
    .rst_n  (rst_n),
    .samples(samples),
    .busy   (sample_busy),
    .word   (write_word)
  );

  // crossing into the dac clock
  drv_out_fifo u_out_fifo (
    .write_clk  (clk),
    .write_rst_n(write_rst_n),
    .write_word (write_word),
    .fill_set   (fill_set),
    .restart    (fill_restart),
    .fill_in_use(fill_in_use),
    .drift      (fifo_drift),
    .read_clk   (dac_clk),
    .read_rst_n (read_rst_n),
    .read_word  (dac_word)
  );

  drv_launch u_launch (
    .clk      (dac_clk),
    .rst_n    (read_rst_n),
    .word     (dac_word),
    .dac_data (dac_data),
    .dac_valid(dac_valid),
    .fclk     (fclk)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
