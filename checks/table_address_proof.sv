// the register port's table index is stable in the cycle before every table read or write, which makes the
// two-cycle path from the address register into the tables' registers true (sdc/drv_top.tcl); checks/table_address.sh
// proves it by k-induction
module drv_table_address_proof (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic             clear_done,
  input  logic [39:0]      block_time,
  input  logic             reserved_event,
  input  logic             order_event,
  input  logic             stale_event,
  input  logic             miss_event,
  input  logic [3:0]       late_event,
  input  logic [3:0]       lane_error,
  input  logic [7:0]       map_read_data,
  input  logic [23:0]      freq_read_data,
  input  logic             frame_done,
  input  logic [23:0]      frame_read_data,
  input  logic [3:0]       ctl_done,
  input  logic [3:0][31:0] ctl_rdata
);

  logic [5:0] table_index;
  logic       table_read;
  logic       map_write;
  logic       freq_write;

  drv_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (),
    .read_data      (),
    .core_ready     (),
    .clear_done     (clear_done),
    .block_time     (block_time),
    .reserved_event (reserved_event),
    .order_event    (order_event),
    .stale_event    (stale_event),
    .miss_event     (miss_event),
    .late_event     (late_event),
    .lane_error     (lane_error),
    .table_index    (table_index),
    .table_read     (table_read),
    .map_write      (map_write),
    .map_write_data (),
    .map_read_data  (map_read_data),
    .freq_write     (freq_write),
    .freq_write_data(),
    .freq_read_data (freq_read_data),
    .frame_request  (),
    .frame_write    (),
    .frame_value    (),
    .frame_done     (frame_done),
    .frame_read_data(frame_read_data),
    .ctl_valid      (),
    .ctl_write      (),
    .ctl_addr       (),
    .ctl_wdata      (),
    .ctl_done       (ctl_done),
    .ctl_rdata      (ctl_rdata)
  );

  logic       past_valid = 1'b0;
  logic [5:0] past_index;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_index <= table_index;
  end

  // the first cycle is a core reset
  always_comb begin
    if (!past_valid) assume (!rst_n);
  end

  always_comb begin
    if (past_valid && (table_read || map_write || freq_write)) assert (table_index == past_index);
  end

endmodule
