module drv_reg_core #(
  parameter int TONES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             core_ready,
  input  logic             clear_done,
  input  logic [39:0]      block_time,
  input  logic             reserved_event,
  input  logic             order_event,
  input  logic             stale_event,
  input  logic             miss_event,
  input  logic [3:0]       late_event,
  input  logic [3:0]       lane_error,
  output logic [5:0]       table_index,
  output logic             table_read,
  output logic             map_write,
  output logic [7:0]       map_write_data,
  input  logic [7:0]       map_read_data,
  output logic             freq_write,
  output logic [23:0]      freq_write_data,
  input  logic [23:0]      freq_read_data,
  output logic             frame_request,
  output logic             frame_write,
  output logic [23:0]      frame_value,
  input  logic             frame_done,
  input  logic [23:0]      frame_read_data,
  output logic [3:0]       ctl_valid,
  output logic [3:0]       ctl_write,
  output logic [3:0][9:0]  ctl_addr,
  output logic [3:0][31:0] ctl_wdata,
  input  logic [3:0]       ctl_done,
  input  logic [3:0][31:0] ctl_rdata
);

  localparam logic [31:0] ID_VALUE = {24'h445256, 4'd1, 4'(TONES)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    LOCAL_WAIT,
    LANE_WAIT,
    FRAME_WAIT,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        cancelled;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  logic        local_access;
  logic [1:0]  access_lane;
  logic [9:0]  lane_address;
  logic        register_access;
  logic [3:0]  register_offset;
  logic        map_access;
  logic        freq_access;
  logic        frame_access;
  logic        execute;
  logic        local_write;
  logic [31:0] local_value;
  logic [31:0] local_read;
  logic        finish;
  logic [31:0] finish_value;

  logic [3:0]  lane_done;
  logic [31:0] lane_read_data [4];

  logic [4:0]  status;
  logic [4:0]  status_clear;
  logic        lane_any;
  logic        reserved_seen;
  logic        order_seen;
  logic        stale_seen;
  logic        miss_seen;
  logic [2:0]  late_seen;
  logic [31:0] late_count;
  logic [31:0] miss_count;
  logic [31:0] reserved_count;
  logic [32:0] late_sum;
  logic [7:0]  time_high;

  drv_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // address decode, registered in the cycle between the request and its execution
  always_ff @(posedge clk) begin
    local_access <= access_addr[11:10] == 2'b00;
    access_lane <= access_addr[11] ? access_addr[10:9] : access_addr[9:8];
    lane_address <= access_addr[11] ? {1'b1, access_addr[8:0]} : {2'b00, access_addr[7:0]};
    register_access <= access_addr[11:4] == 8'd0;
    map_access <= access_addr[11:6] == 6'b000001;
    freq_access <= access_addr[11:6] == 6'b000010;
    frame_access <= access_addr[11:6] == 6'b000011;
  end

  assign register_offset = access_addr[3:0];

  assign execute = state == EXECUTE;
  assign local_write = execute & access_write & local_access;
  assign table_index = access_addr[5:0];
  assign table_read = execute & (map_access | freq_access);
  assign map_write = local_write & map_access;
  assign map_write_data = access_wdata[7:0];
  assign freq_write = local_write & freq_access;
  assign freq_write_data = access_wdata[23:0];
  assign frame_write = access_write;
  assign frame_value = access_wdata[23:0];

  // local read data
  always_comb begin
    local_value = 32'd0;
    if (register_access) begin
      case (register_offset)
        4'h0: local_value = ID_VALUE;
        4'h1: local_value = {26'd0, lane_any, status};
        4'h2: local_value = late_count;
        4'h3: local_value = miss_count;
        4'h4: local_value = reserved_count;
        4'h8: local_value = block_time[31:0];
        4'h9: local_value = {24'd0, time_high};
        default: local_value = 32'd0;
      endcase
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_value = 32'd0;
    case (state)
      LOCAL_WAIT: begin
        finish = 1'b1;
        if (access_write) begin
          finish_value = 32'd0;
        end else if (map_access) begin
          finish_value = {24'd0, map_read_data};
        end else if (freq_access) begin
          finish_value = {8'd0, freq_read_data};
        end else begin
          finish_value = local_read;
        end
      end
      LANE_WAIT: begin
        finish = lane_done[access_lane];
        finish_value = access_write ? 32'd0 : lane_read_data[access_lane];
      end
      FRAME_WAIT: begin
        finish = frame_done;
        finish_value = access_write ? 32'd0 : {8'd0, frame_read_data};
      end
      default: begin
        finish = 1'b0;
        finish_value = 32'd0;
      end
    endcase
  end

  // one access at a time, and a register port reset cancels the acknowledge of the access in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cancelled <= 1'b0;
      acknowledge <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      frame_request <= execute & frame_access;
      case (state)
        IDLE: begin
          if (request_sync && core_ready && cfg_rst_n) begin
            state <= DECODE;
            cancelled <= 1'b0;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!local_access) state <= LANE_WAIT;
          else if (frame_access) state <= FRAME_WAIT;
          else state <= LOCAL_WAIT;
        end
        ACKNOWLEDGED: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
        end
      endcase
      if (finish) begin
        state <= ACKNOWLEDGED;
        if (!cancelled && cfg_rst_n) acknowledge <= 1'b1;
      end
      if (!cfg_rst_n) begin
        acknowledge <= 1'b0;
        if (state != IDLE) cancelled <= 1'b1;
      end
    end
  end

  // a local read is taken in the cycle of the access, the tables' into registers of their own, and returned
  // in the next cycle, because the tables' read multiplexers leave no time for the acknowledge logic
  always_ff @(posedge clk) begin
    if (execute) local_read <= local_value;
  end

  // read data is held through a core reset, because the register port may still take an acknowledge sent before it
  always_ff @(posedge clk) begin
    if (finish) read_data <= finish_value;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done;
    end
  end

  // lane accesses
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    logic issue;

    assign issue = execute & !local_access & (access_lane == 2'(l));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_valid[l] <= 1'b0;
        ctl_write[l] <= 1'b0;
        ctl_addr[l] <= 10'd0;
        ctl_wdata[l] <= 32'd0;
        lane_done[l] <= 1'b0;
      end else begin
        ctl_valid[l] <= issue;
        ctl_write[l] <= issue & access_write;
        ctl_addr[l] <= issue ? lane_address : 10'd0;
        ctl_wdata[l] <= issue ? access_wdata : 32'd0;
        lane_done[l] <= ctl_done[l];
      end
    end

    always_ff @(posedge clk) begin
      lane_read_data[l] <= ctl_rdata[l];
    end
  end

  // status and counters
  assign status_clear = (local_write && register_access && register_offset == 4'h1) ? access_wdata[4:0] : 5'd0;
  assign late_sum = {1'b0, late_count} + {30'd0, late_seen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_seen <= 1'b0;
      order_seen <= 1'b0;
      stale_seen <= 1'b0;
      miss_seen <= 1'b0;
      late_seen <= 3'd0;
      lane_any <= 1'b0;
    end else begin
      reserved_seen <= reserved_event;
      order_seen <= order_event;
      stale_seen <= stale_event;
      miss_seen <= miss_event;
      late_seen <= 3'(late_event[0]) + 3'(late_event[1]) + 3'(late_event[2]) + 3'(late_event[3]);
      lane_any <= |lane_error;
    end
  end

  // an event in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'd0;
      late_count <= 32'd0;
      miss_count <= 32'd0;
      reserved_count <= 32'd0;
      time_high <= 8'd0;
    end else begin
      status <= (status & ~status_clear) | {miss_seen, late_seen != 3'd0, stale_seen, order_seen, reserved_seen};

      if (local_write && register_access && register_offset == 4'h2) late_count <= {29'd0, late_seen};
      else if (late_sum[32]) late_count <= 32'hffff_ffff;
      else late_count <= late_sum[31:0];

      if (local_write && register_access && register_offset == 4'h3) miss_count <= {31'd0, miss_seen};
      else if (miss_seen && miss_count != 32'hffff_ffff) miss_count <= miss_count + 32'd1;

      if (local_write && register_access && register_offset == 4'h4) reserved_count <= {31'd0, reserved_seen};
      else if (reserved_seen && reserved_count != 32'hffff_ffff) reserved_count <= reserved_count + 32'd1;

      if (execute && !access_write && register_access && register_offset == 4'h8) time_high <= block_time[39:32];
    end
  end

endmodule
