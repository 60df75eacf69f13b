module drv_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         lclk0,
  input  logic         lclk1,
  input  logic         lclk2,
  input  logic         lclk3,
  input  logic         lclk0_rst_n,
  input  logic         lclk1_rst_n,
  input  logic         lclk2_rst_n,
  input  logic         lclk3_rst_n,
  output logic [63:0]  dac0_data,
  output logic [63:0]  dac1_data,
  output logic [63:0]  dac2_data,
  output logic [63:0]  dac3_data,
  output logic         dac0_valid,
  output logic         dac1_valid,
  output logic         dac2_valid,
  output logic         dac3_valid,
  output logic         fclk0,
  output logic         fclk1,
  output logic         fclk2,
  output logic         fclk3,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [14:0]  scan_in,
  output logic [14:0]  scan_out
);

  // the lanes keep their default, which the ID register reports
  localparam int TONES = 1;

  logic         clk;
  logic         cfg_clock;
  logic         core_sync_rst_n;
  logic         cfg_sync_rst_n;
  logic         core_in_cfg_rst_n;
  logic         cfg_in_core_rst_n;
  logic         front_rst_n;

  logic [39:0]  block_time;
  logic [39:0]  time_next;
  logic [39:0]  time_after;
  logic [39:0]  time_lead;
  logic         tick;
  logic         time_set;
  logic         time_load;
  logic [39:0]  time_set_value;
  logic         time_set_carry;

  logic         clear_done;
  logic         frame_busy;
  logic         carrier_busy;
  logic         downstream_busy;

  logic [6:0]   map_target;
  logic         map_hit;
  logic [5:0]   map_frame;
  logic         op_valid;
  logic         op_set;
  logic         op_read;
  logic [5:0]   op_frame;
  logic [23:0]  op_operand;
  logic [39:0]  op_time;
  logic         start_valid;
  logic [5:0]   start_frame;
  logic [2:0]   start_queue;
  logic [2:0]   start_entry;
  logic [39:0]  start_time;
  logic         reserved_event;
  logic         miss_event;
  logic         order_event;
  logic         stale_event;

  logic [5:0]   lookup_frame;
  logic [23:0]  lookup_phase;
  logic [23:0]  lookup_frequency;
  logic         access_done;
  logic [23:0]  access_phase;

  logic         write_valid;
  logic [2:0]   write_queue;
  logic [39:0]  write_time;
  logic [23:0]  write_phase;
  logic [23:0]  write_frequency;
  logic [2:0]   write_entry;
  logic         write_late;
  logic         write_due;

  logic [7:0]        queue_due_next;
  logic [7:0][2:0]   queue_lag_next;
  logic [7:0][23:0]  queue_phase;
  logic [7:0][23:0]  queue_frequency;
  logic [7:0][2:0]   queue_entry;
  logic [7:0]        queue_late;
  logic [7:0]        queue_release;

  logic [3:0]        st_valid;
  logic [3:0]        st_tone;
  logic [3:0][2:0]   st_entry;
  logic [3:0][23:0]  st_phase;
  logic [3:0][23:0]  st_freq;
  logic [3:0]        late_event;

  logic              request;
  logic              request_write;
  logic [11:0]       request_addr;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       core_read_data;
  logic              core_ready;
  logic [5:0]        table_index;
  logic              table_read;
  logic              map_write;
  logic [7:0]        map_write_data;
  logic [7:0]        map_read_data;
  logic              freq_write;
  logic [23:0]       freq_write_data;
  logic [23:0]       freq_read_data;
  logic              frame_request;
  logic              frame_write;
  logic [23:0]       frame_value;

  logic [3:0]        ctl_valid;
  logic [3:0]        ctl_write;
  logic [3:0][9:0]   ctl_addr;
  logic [3:0][31:0]  ctl_wdata;
  logic [3:0]        ctl_done;
  logic [3:0][31:0]  ctl_rdata;
  logic [3:0][1:0]   stat_active;
  logic [3:0]        stat_error;

  // clocks
  drv_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk)
  );

  drv_clock_mux u_cfg_clock_mux (
    .func_clk (cfg_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (cfg_clock)
  );

  // resets, each also carried into the other side of the register port
  drv_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  drv_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .async_rst_n(cfg_rst_n),
    .sync_rst_n (cfg_sync_rst_n)
  );

  drv_reset_sync u_core_reset_cfg_sync (
    .clk        (cfg_clock),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_in_cfg_rst_n)
  );

  drv_reset_sync u_cfg_reset_core_sync (
    .clk        (clk),
    .async_rst_n(cfg_rst_n),
    .sync_rst_n (cfg_in_core_rst_n)
  );

  // core reset register, one copy per unit and one inside each lane, so every core flop leaves reset on the
  // same cycle; a single copy for the top could not reach the far units' flops in one cycle at the slow corner
  (* keep *) logic rst_timer_n;
  (* keep *) logic rst_intake_n;
  (* keep *) logic rst_frame_map_n;
  (* keep *) logic rst_frame_store_n;
  (* keep *) logic rst_freq_table_n;
  (* keep *) logic rst_carrier_n;
  (* keep *) logic rst_reg_core_n;

  always_ff @(posedge clk) begin
    rst_timer_n <= core_sync_rst_n;
    rst_intake_n <= core_sync_rst_n;
    rst_frame_map_n <= core_sync_rst_n;
    rst_frame_store_n <= core_sync_rst_n;
    rst_freq_table_n <= core_sync_rst_n;
    rst_carrier_n <= core_sync_rst_n;
    rst_reg_core_n <= core_sync_rst_n;
  end

  assign front_rst_n = cfg_sync_rst_n & core_in_cfg_rst_n;

  // timer
  drv_timer u_timer (
    .clk       (clk),
    .rst_n     (rst_timer_n),
    .start     (cmd_ready),
    .set       (time_load),
    .set_value (time_set_value),
    .set_carry (time_set_carry),
    .block_time(block_time),
    .time_next (time_next),
    .time_after(time_after),
    .time_lead (time_lead),
    .tick      (tick)
  );

  // command intake
  assign downstream_busy = frame_busy | carrier_busy;

  drv_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_intake_n),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .clear_done     (clear_done),
    .tick           (tick),
    .queue_release  (queue_release),
    .downstream_busy(downstream_busy),
    .time_set       (time_set),
    .time_load      (time_load),
    .time_set_value (time_set_value),
    .time_set_carry (time_set_carry),
    .frame_request  (frame_request),
    .frame_write    (frame_write),
    .frame_index    (table_index),
    .frame_value    (frame_value),
    .map_target     (map_target),
    .map_hit        (map_hit),
    .map_frame      (map_frame),
    .op_valid       (op_valid),
    .op_set         (op_set),
    .op_read        (op_read),
    .op_frame       (op_frame),
    .op_operand     (op_operand),
    .op_time        (op_time),
    .start_valid    (start_valid),
    .start_frame    (start_frame),
    .start_queue    (start_queue),
    .start_entry    (start_entry),
    .start_time     (start_time),
    .reserved_event (reserved_event),
    .miss_event     (miss_event),
    .order_event    (order_event)
  );

  drv_frame_map u_frame_map (
    .clk       (clk),
    .rst_n     (rst_frame_map_n),
    .write     (map_write),
    .read      (table_read),
    .index     (table_index),
    .write_data(map_write_data),
    .read_data (map_read_data),
    .target    (map_target),
    .hit       (map_hit),
    .frame     (map_frame)
  );

  // frame store, frequencies and carrier phase
  drv_frame_store u_frame_store (
    .clk         (clk),
    .rst_n       (rst_frame_store_n),
    .tick        (tick),
    .time_set    (time_set),
    .op_valid    (op_valid),
    .op_set      (op_set),
    .op_read     (op_read),
    .op_frame    (op_frame),
    .op_operand  (op_operand),
    .op_time     (op_time),
    .start_valid (start_valid),
    .start_frame (start_frame),
    .start_time  (start_time),
    .clear_done  (clear_done),
    .access_done (access_done),
    .access_phase(access_phase),
    .lookup_frame(lookup_frame),
    .lookup_phase(lookup_phase),
    .stale_event (stale_event),
    .busy        (frame_busy)
  );

  drv_freq_table u_freq_table (
    .clk             (clk),
    .rst_n           (rst_freq_table_n),
    .write           (freq_write),
    .read            (table_read),
    .index           (table_index),
    .write_data      (freq_write_data),
    .read_data       (freq_read_data),
    .lookup_frame    (lookup_frame),
    .lookup_frequency(lookup_frequency)
  );

  drv_carrier_phase u_carrier_phase (
    .clk            (clk),
    .rst_n          (rst_carrier_n),
    .block_time     (block_time),
    .time_lead      (time_lead),
    .time_after     (time_after),
    .start_valid    (start_valid),
    .start_queue    (start_queue),
    .start_entry    (start_entry),
    .start_time     (start_time),
    .frequency      (lookup_frequency),
    .frame_phase    (lookup_phase),
    .queue_release  (queue_release),
    .write_valid    (write_valid),
    .write_queue    (write_queue),
    .write_time     (write_time),
    .write_phase    (write_phase),
    .write_frequency(write_frequency),
    .write_entry    (write_entry),
    .write_late     (write_late),
    .write_due      (write_due),
    .busy           (carrier_busy)
  );

  // start queues, numbered 2 * lane + tone
  for (genvar q = 0; q < 8; q++) begin : gen_queue
    (* keep *) logic rst_queue_n;

    always_ff @(posedge clk) begin
      rst_queue_n <= core_sync_rst_n;
    end

    logic priority_due_next;

    // tone 0 of a lane goes first
    if (q % 2 == 1) begin : gen_second
      assign priority_due_next = queue_due_next[q-1];
    end else begin : gen_first
      assign priority_due_next = 1'b0;
    end

    drv_start_queue #(
      .WAITS(q % 2 == 1)
    ) u_start_queue (
      .clk              (clk),
      .rst_n            (rst_queue_n),
      .core_rst_n       (core_rst_n),
      .time_next        (time_next),
      .time_after       (time_after),
      .write            (write_valid && write_queue == 3'(q)),
      .write_time       (write_time),
      .write_phase      (write_phase),
      .write_frequency  (write_frequency),
      .write_entry      (write_entry),
      .write_late       (write_late),
      .write_due        (write_due),
      .priority_due_next(priority_due_next),
      .due_next         (queue_due_next[q]),
      .lag_next         (queue_lag_next[q]),
      .release_phase    (queue_phase[q]),
      .head_frequency   (queue_frequency[q]),
      .head_entry       (queue_entry[q]),
      .head_late        (queue_late[q])
    );
  end

  // dispatch
  for (genvar l = 0; l < 4; l++) begin : gen_dispatch
    (* keep *) logic rst_dispatch_n;

    always_ff @(posedge clk) begin
      rst_dispatch_n <= core_sync_rst_n;
    end

    drv_dispatch u_dispatch (
      .clk           (clk),
      .rst_n         (rst_dispatch_n),
      .core_rst_n    (core_rst_n),
      .due_next      (queue_due_next[2*l+1:2*l]),
      .lag_next      (queue_lag_next[2*l+1:2*l]),
      .release_phase (queue_phase[2*l+1:2*l]),
      .head_frequency(queue_frequency[2*l+1:2*l]),
      .head_entry    (queue_entry[2*l+1:2*l]),
      .head_late     (queue_late[2*l+1:2*l]),
      .released      (queue_release[2*l+1:2*l]),
      .st_valid      (st_valid[l]),
      .st_tone       (st_tone[l]),
      .st_entry      (st_entry[l]),
      .st_phase      (st_phase[l]),
      .st_freq       (st_freq[l]),
      .late_event    (late_event[l])
    );
  end

  // register port
  drv_reg_front u_reg_front (
    .clk           (cfg_clock),
    .rst_n         (front_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .acknowledge   (acknowledge),
    .core_ready    (core_ready),
    .core_read_data(core_read_data),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata)
  );

  drv_reg_core #(
    .TONES(TONES)
  ) u_reg_core (
    .clk            (clk),
    .rst_n          (rst_reg_core_n),
    .cfg_rst_n      (cfg_in_core_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (core_read_data),
    .core_ready     (core_ready),
    .clear_done     (clear_done),
    .block_time     (block_time),
    .reserved_event (reserved_event),
    .order_event    (order_event),
    .stale_event    (stale_event),
    .miss_event     (miss_event),
    .late_event     (late_event),
    .lane_error     (stat_error),
    .table_index    (table_index),
    .table_read     (table_read),
    .map_write      (map_write),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data),
    .freq_write     (freq_write),
    .freq_write_data(freq_write_data),
    .freq_read_data (freq_read_data),
    .frame_request  (frame_request),
    .frame_write    (frame_write),
    .frame_value    (frame_value),
    .frame_done     (access_done),
    .frame_read_data(access_phase),
    .ctl_valid      (ctl_valid),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_done       (ctl_done),
    .ctl_rdata      (ctl_rdata)
  );

  // lanes
  drv_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .st_valid   (st_valid[0]),
    .st_tone    (st_tone[0]),
    .st_entry   (st_entry[0]),
    .st_phase   (st_phase[0]),
    .st_freq    (st_freq[0]),
    .ctl_valid  (ctl_valid[0]),
    .ctl_write  (ctl_write[0]),
    .ctl_addr   (ctl_addr[0]),
    .ctl_wdata  (ctl_wdata[0]),
    .ctl_done   (ctl_done[0]),
    .ctl_rdata  (ctl_rdata[0]),
    .stat_active(stat_active[0]),
    .stat_error (stat_error[0]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3]),
    .lclk       (lclk0),
    .lclk_rst_n (lclk0_rst_n),
    .dac_data   (dac0_data),
    .dac_valid  (dac0_valid),
    .fclk       (fclk0)
  );

  drv_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .st_valid   (st_valid[1]),
    .st_tone    (st_tone[1]),
    .st_entry   (st_entry[1]),
    .st_phase   (st_phase[1]),
    .st_freq    (st_freq[1]),
    .ctl_valid  (ctl_valid[1]),
    .ctl_write  (ctl_write[1]),
    .ctl_addr   (ctl_addr[1]),
    .ctl_wdata  (ctl_wdata[1]),
    .ctl_done   (ctl_done[1]),
    .ctl_rdata  (ctl_rdata[1]),
    .stat_active(stat_active[1]),
    .stat_error (stat_error[1]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6]),
    .lclk       (lclk1),
    .lclk_rst_n (lclk1_rst_n),
    .dac_data   (dac1_data),
    .dac_valid  (dac1_valid),
    .fclk       (fclk1)
  );

  drv_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .st_valid   (st_valid[2]),
    .st_tone    (st_tone[2]),
    .st_entry   (st_entry[2]),
    .st_phase   (st_phase[2]),
    .st_freq    (st_freq[2]),
    .ctl_valid  (ctl_valid[2]),
    .ctl_write  (ctl_write[2]),
    .ctl_addr   (ctl_addr[2]),
    .ctl_wdata  (ctl_wdata[2]),
    .ctl_done   (ctl_done[2]),
    .ctl_rdata  (ctl_rdata[2]),
    .stat_active(stat_active[2]),
    .stat_error (stat_error[2]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9]),
    .lclk       (lclk2),
    .lclk_rst_n (lclk2_rst_n),
    .dac_data   (dac2_data),
    .dac_valid  (dac2_valid),
    .fclk       (fclk2)
  );

  drv_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .st_valid   (st_valid[3]),
    .st_tone    (st_tone[3]),
    .st_entry   (st_entry[3]),
    .st_phase   (st_phase[3]),
    .st_freq    (st_freq[3]),
    .ctl_valid  (ctl_valid[3]),
    .ctl_write  (ctl_write[3]),
    .ctl_addr   (ctl_addr[3]),
    .ctl_wdata  (ctl_wdata[3]),
    .ctl_done   (ctl_done[3]),
    .ctl_rdata  (ctl_rdata[3]),
    .stat_active(stat_active[3]),
    .stat_error (stat_error[3]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:12]),
    .scan_out   (scan_out[14:12]),
    .lclk       (lclk3),
    .lclk_rst_n (lclk3_rst_n),
    .dac_data   (dac3_data),
    .dac_valid  (dac3_valid),
    .fclk       (fclk3)
  );

  // the top's own chains are stitched after placement
  assign scan_out[2:0] = 3'b000;

endmodule
