module drv_lane_regs #(
  parameter int TONES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fill_rst_n,
  input  logic                   ctl_valid,
  input  logic                   ctl_write,
  input  logic [9:0]             ctl_addr,
  input  logic [31:0]            ctl_wdata,
  output logic                   ctl_done,
  output logic [31:0]            ctl_rdata,
  output logic [4:0]             stage_write,
  output logic [31:0]            stage_data,
  output logic                   commit,
  output logic [2:0]             commit_entry,
  output logic [2:0]             read_entry,
  output logic [2:0]             read_word,
  input  logic [31:0]            stage_read_data,
  input  logic [31:0]            entry_read_data,
  input  logic [TONES-1:0]       env_busy,
  output logic [TONES-1:0]       env_access,
  output logic                   env_write,
  output logic [7:0]             env_addr,
  output logic [31:0]            env_wdata,
  input  logic [TONES-1:0][31:0] env_read_data,
  input  logic                   overlap,
  input  logic                   fifo_drift,
  input  logic [1:0]             tone_busy,
  input  logic [3:0]             fill_in_use,
  output logic [2:0]             fill_set,
  output logic                   fill_restart,
  output logic [1:0]             stat_active,
  output logic                   stat_error
);

  localparam logic [7:0] COMMIT = 8'h05;
  localparam logic [7:0] LANE_STATUS = 8'h80;
  localparam logic [7:0] FIFO_FILL = 8'h81;
  localparam logic [7:0] TONE_STATUS = 8'h82;

  logic                 valid_q;
  logic                 write_q;
  logic [9:0]           addr_q;
  logic [31:0]          wdata_q;
  logic [7:0]           offset;
  logic                 register_access;
  logic                 register_write;
  logic                 envelope_access;
  logic [TONES-1:0]     env_selected;
  logic                 env_refused;
  logic                 immediate;
  logic                 entry_word;
  logic                 fill_valid;
  logic                 fill_write;
  logic                 fill_refused;
  logic [2:0]           status_set;
  logic [2:0]           status_clear;
  logic [2:0]           status_q;
  logic [2:0]           fill_set_q;
  logic [31:0]          register_data;
  logic                 env_pending_q;
  logic                 env_read_q;
  logic [31:0]          env_data;

  // access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      valid_q <= ctl_valid;
      write_q <= ctl_write;
      addr_q <= ctl_addr;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= ctl_wdata;
  end

  // decode
  assign offset = addr_q[7:0];
  assign register_access = valid_q & addr_q[9:8] == 2'b00;
  assign register_write = register_access & write_q;
  assign envelope_access = valid_q & addr_q[9];
  assign entry_word = offset[7:6] == 2'b01 && offset[2:0] < 3'd5;

  for (genvar t = 0; t < TONES; t++) begin : gen_tone
    assign env_selected[t] = envelope_access & addr_q[8] == 1'(t);
  end

  // envelope words: an idle tone's macro is accessed, a busy one refuses at once
  assign env_access = env_selected & ~env_busy;
  assign env_refused = |(env_selected & env_busy);
  assign env_write = write_q;
  assign env_addr = offset;
  assign env_wdata = wdata_q;

  // gate table
  for (genvar w = 0; w < 5; w++) begin : gen_stage_word
    assign stage_write[w] = register_write & offset == 8'(w);
  end

  assign stage_data = wdata_q;
  assign commit = register_write & offset == COMMIT;
  assign commit_entry = wdata_q[2:0];
  assign read_entry = offset[5:3];
  assign read_word = offset[2:0];

  // sticky status, a new event wins over the clear
  assign status_set = {overlap, env_refused | fill_refused, fifo_drift};
  assign status_clear = register_write && offset == LANE_STATUS ? wdata_q[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) status_q <= '0;
    else status_q <= (status_q & ~status_clear) | status_set;
  end

  // fill setting survives a core reset and returns to 2 with the dac side reset; at most 5, so that the
  // read side takes each of the fifo's 8 words at least one core cycle before the write side rewrites it;
  // a write of a valid setting while the dac side reset holds the register is refused
  assign fill_valid = register_write && offset == FIFO_FILL && wdata_q[3:0] >= 4'd1 && wdata_q[3:0] <= 4'd5;
  assign fill_write = fill_valid & fill_rst_n;
  assign fill_refused = fill_valid & ~fill_rst_n;

  always_ff @(posedge clk) begin
    if (!fill_rst_n) fill_set_q <= 3'd2;
    else if (fill_write) fill_set_q <= wdata_q[2:0];
  end

  assign fill_set = fill_set_q;
  assign fill_restart = fill_write;

  // read data
  always_comb begin
    register_data = '0;
    if (offset < COMMIT) register_data = stage_read_data;
    else if (entry_word) register_data = entry_read_data;
    else if (offset == LANE_STATUS) register_data = {29'd0, status_q};
    else if (offset == FIFO_FILL) register_data = {20'd0, fill_in_use, 5'd0, fill_set_q};
    else if (offset == TONE_STATUS) register_data = {30'd0, tone_busy};
  end

  // everything but an accepted envelope access completes in the next cycle
  assign immediate = valid_q & ~(|env_access);

  if (TONES == 1) begin : gen_one_macro
    assign env_data = env_read_data[0];
  end else begin : gen_two_macros
    logic env_tone_q;

    always_ff @(posedge clk) begin
      if (!rst_n) env_tone_q <= 1'b0;
      else env_tone_q <= addr_q[8];
    end

    assign env_data = env_tone_q ? env_read_data[1] : env_read_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      env_pending_q <= 1'b0;
      env_read_q <= 1'b0;
    end else begin
      env_pending_q <= |env_access;
      env_read_q <= ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      ctl_done <= immediate | env_pending_q;
      if (env_pending_q && env_read_q) ctl_rdata <= env_data;
      else if (register_access && !write_q) ctl_rdata <= register_data;
      else ctl_rdata <= '0;
    end
  end

  assign stat_active = tone_busy;
  assign stat_error = |status_q;

endmodule
