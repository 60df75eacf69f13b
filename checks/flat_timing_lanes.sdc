# times in ps

# The lane's own crossings, as its constraints state them, for each copy in the flat netlist. The top's
# constraints time a lane through its pins only, so these must follow every change to the lane's crossings.
set period 941.2
foreach lane {0 1 2 3} {
  # shift mode has no lane clock, so no crossing either
  set lane_clock [get_clocks -quiet lclk$lane]
  if {![llength $lane_clock]} {
    continue
  }
  set dac_reset_first [get_pins "u_lane$lane/u_dac_reset_sync*stage1*/D u_lane$lane/u_dac_reset_to_core*stage1*/D"]
  set core_reset_first [get_pins u_lane$lane/u_core_reset_to_dac*stage1*/D]
  set write_pointer_first [get_pins u_lane$lane/u_out_fifo*u_write_ptr_sync*stage1*/D]
  set read_pointer_first [get_pins u_lane$lane/u_out_fifo*u_read_ptr_sync*stage1*/D]
  set write_run_first [get_pins u_lane$lane/u_out_fifo*u_write_run_sync*stage1*/D]
  set read_ready_first [get_pins u_lane$lane/u_out_fifo*u_read_ready_sync*stage1*/D]
  set fill_set_first [get_pins u_lane$lane/u_out_fifo*u_fill_set_sync*stage1*/D]
  set fifo_read_word [get_pins u_lane$lane/u_out_fifo*read_word*/D]

  # the dac reset is asynchronous and reaches only its synchronizers in lclk and core_clk
  set_max_delay $period -ignore_clock_latency -from [get_ports lclk${lane}_rst_n] -to $dac_reset_first

  # the core reset is resynchronized into lclk, so that a core reset also clears the read side of the fifo
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_first

  # gray write pointer into lclk; one bit changes per word, so the bits may differ in delay by up to one period
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_first

  # gray read pointer into core_clk for the fill monitor, bounded as the write pointer
  set_max_delay $period -ignore_clock_latency -from $lane_clock -to $read_pointer_first

  # write side running, a level that changes once per restart
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $write_run_first

  # read side ready, a level that changes once per restart
  set_max_delay $period -ignore_clock_latency -from $lane_clock -to $read_ready_first

  # fill setting, which changes only with a restart, long before the read side looks at it again
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $fill_set_first

  # fifo words, the only core_clk paths into the read register, are read at least two lclk cycles after they are written
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $fifo_read_word

  # the dac reset has no clock, so its synchronizers take it without a hold check
  set_false_path -hold -from [get_ports lclk${lane}_rst_n] -to $dac_reset_first

  # core_clk and lclk have no fixed phase, so the crossings into lclk have no hold check
  set_false_path -hold -from [get_clocks core_clk] -to [concat $core_reset_first $write_pointer_first $write_run_first $fill_set_first $fifo_read_word]

  # nor have the crossings into core_clk
  set_false_path -hold -from $lane_clock -to [concat $read_pointer_first $read_ready_first]

  # the lane's lockup latches lead only into the next domain's scan input, which functional mode, with
  # scan_en low, never reads: bounded as a crossing, with no hold check (sdc/drv_lane.func.sdc); shift
  # mode has no lane clock and skips this loop
  set_max_delay $period -ignore_clock_latency -from [get_cells u_lane$lane/scan_lockup_*]
  set_false_path -hold -from [get_cells u_lane$lane/scan_lockup_*]
}

# the envelope SRAM has only a typical view, so it carries the larger derate, as in the lane's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
