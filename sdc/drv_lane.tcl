# times in ps, loads in fF
set period 941.2

# a session that writes timing views sets timing_views to 1, because write_timing_model counts the port drivers
# into every arc and leaves a port that carries a generated clock with no arc from its master
set timing_views [expr {[info exists ::timing_views] && $::timing_views}]

# clocks
if {$timing_mode ne "shift"} {
  create_clock -name core_clk -period $period [get_ports core_clk]
  create_clock -name lclk -period $period [get_ports lclk]
  if {!$timing_views} {
    create_generated_clock -name fclk -source [get_ports lclk] -divide_by 1 -invert [get_ports fclk]
  }
}
if {$timing_mode ne "func"} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
}
if {$timing_mode eq "shift"} {
  create_generated_clock -name fclk -source [get_ports scan_clk] -divide_by 1 -invert [get_ports fclk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$timing_mode eq "func"} {
  # functional mode: every clock mux passes its functional clock and the scan flops take D
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: the scan enable is low, which also holds scan_out low
  set_case_analysis 0 [get_ports scan_en]
  # the scan clock is stopped in functional mode
  set_case_analysis 0 [get_ports scan_clk]
  # scan_in is read only while scan_en is high
  set_case_analysis 0 [get_ports {scan_in[*]}]
}
if {$timing_mode eq "shift"} {
  # shift mode: every clock mux passes scan_clk
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: the scan flops take SI and the clock gates are open
  set_case_analysis 1 [get_ports scan_en]
  # the functional clocks are stopped while the chains shift
  set_case_analysis 0 [get_ports {core_clk lclk}]
  # the dac reset is held inactive while the chains shift
  set_case_analysis 1 [get_ports lclk_rst_n]
}
if {$timing_mode eq "flow"} {
  set functional_clocks [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] scan_clk]
  # the functional clocks and scan_clk share the clock muxes but never run together
  set_clock_groups -logically_exclusive -group [get_clocks $functional_clocks] -group [get_clocks scan_clk]

  # paths from one functional clock through a scan input into another are cut, because a scan input is read only
  # while scan_en is high, when every register runs on scan_clk; the scan flops exist from the flow's scan stage on
  set scan_data_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_data_pins]} {
    foreach clock $functional_clocks {
      set_false_path -from [get_clocks $clock] -through $scan_data_pins -to [get_clocks [lsearch -all -inline -not -exact $functional_clocks $clock]]
    }
  }
}

# drivers and loads
if {!$timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk lclk scan_clk}]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl

# the north edge is timed against core_clk, or against scan_clk while shifting
set core_clocks [dict get {func core_clk shift scan_clk flow {core_clk scan_clk}} $timing_mode]

# north edge budgets, counted from the mean clock arrival at the lane's registers; core_rst_n has a budget of
# its own, the top's half of the input path as estimated in the constraints reference (455 ps), since it
# also enters the crossing bound below, which keeps the reference's latency despite -ignore_clock_latency:
# with 560 ps the lane had 60 ps for its 79 ps path into u_core_reset_to_dac (setup -1.3 ps at SS)
set north_inputs [get_ports {st_* ctl_valid ctl_write ctl_addr[*] ctl_wdata[*]}]
set north_outputs [get_ports {ctl_done ctl_rdata[*] stat_active[*] stat_error}]
set reset_input [get_ports core_rst_n]
foreach clock $core_clocks {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max 560 -add_delay $north_inputs
  set_input_delay {*}$reference -min 0 -add_delay $north_inputs
  set_input_delay {*}$reference -max 460 -add_delay $reset_input
  set_input_delay {*}$reference -min 0 -add_delay $reset_input
  set_output_delay {*}$reference -max 560 -add_delay $north_outputs
  set_output_delay {*}$reference -min 0 -add_delay $north_outputs
}

# the flow's check_setup sees the reset's synchronizers as unconstrained unless the pin has an arrival, which the bound then replaces
if {$timing_mode eq "flow"} {
  set_input_delay -clock lclk 0 [get_ports lclk_rst_n]
}

# dac outputs against the falling edge of fclk at the pins
set dac_outputs [get_ports {dac_data[*] dac_valid}]
if {$timing_mode ne "shift" && $timing_views} {
  # views only: fclk and the dac outputs as plain lclk outputs
  set_output_delay -clock lclk 0 [concat $dac_outputs [get_ports fclk]]
}
if {$timing_mode ne "shift" && !$timing_views} {
  set_output_delay -clock fclk -clock_fall -max -50 -add_delay $dac_outputs
  set_output_delay -clock fclk -clock_fall -min 50 -add_delay $dac_outputs
  # the window is centred on the fclk edge that leaves with the launching lclk edge, so setup is checked on that edge
  set_multicycle_path -setup 0 -from [get_clocks lclk] -to $dac_outputs
  # hold is checked on the same fclk edge as setup
  set_multicycle_path -hold -1 -from [get_clocks lclk] -to $dac_outputs
}

# scan ports, and the dac outputs while shifting
if {$timing_mode ne "func"} {
  set scan_reference [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  if {$timing_mode eq "flow"} {
    lappend scan_inputs {*}[get_ports scan_en]
  }
  lappend scan_outputs {*}$dac_outputs
  set_input_delay {*}$scan_reference -max 2000 -add_delay $scan_inputs
  set_input_delay {*}$scan_reference -min 0 -add_delay $scan_inputs
  set_output_delay {*}$scan_reference -max 2000 -add_delay $scan_outputs
  set_output_delay {*}$scan_reference -min 0 -add_delay $scan_outputs
}

# crossings, each into the first stage of a synchronizer or a register that a synchronized pointer qualifies
if {$timing_mode ne "shift"} {
  set dac_reset_first [get_pins -hierarchical {u_dac_reset_sync*stage1*/D u_dac_reset_to_core*stage1*/D}]
  set core_reset_first [get_pins -hierarchical u_core_reset_to_dac*stage1*/D]
  set write_pointer_first [get_pins -hierarchical u_out_fifo*u_write_ptr_sync*stage1*/D]
  set read_pointer_first [get_pins -hierarchical u_out_fifo*u_read_ptr_sync*stage1*/D]
  set write_run_first [get_pins -hierarchical u_out_fifo*u_write_run_sync*stage1*/D]
  set read_ready_first [get_pins -hierarchical u_out_fifo*u_read_ready_sync*stage1*/D]
  set fill_set_first [get_pins -hierarchical u_out_fifo*u_fill_set_sync*stage1*/D]
  set fifo_read_word [get_pins -hierarchical u_out_fifo*read_word*/D]

  # lclk_rst_n is asynchronous and reaches only its synchronizers in lclk and core_clk
  set_max_delay $period -ignore_clock_latency -from [get_ports lclk_rst_n] -to $dac_reset_first

  # core_rst_n is resynchronized into lclk, so that a core reset also clears the read side of the fifo
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_first

  # gray write pointer into lclk; one bit changes per word, so the bits may differ in delay by up to one period
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_first

  # gray read pointer into core_clk for the fill monitor, bounded as the write pointer
  set_max_delay $period -ignore_clock_latency -from [get_clocks lclk] -to $read_pointer_first

  # write side running, a level that changes once per restart
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $write_run_first

  # read side ready, a level that changes once per restart
  set_max_delay $period -ignore_clock_latency -from [get_clocks lclk] -to $read_ready_first

  # fill setting, which changes only with a restart, long before the read side looks at it again
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $fill_set_first

  # fifo words, the only core_clk paths into the read register, are read at least two lclk cycles after they are written
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $fifo_read_word

  # lclk_rst_n has no clock, so its synchronizers take it without a hold check
  set_false_path -hold -from [get_ports lclk_rst_n] -to $dac_reset_first

  # core_clk and lclk have no fixed phase, so the crossings into lclk have no hold check
  set_false_path -hold -from [get_clocks core_clk] -to [concat $core_reset_first $write_pointer_first $write_run_first $fill_set_first $fifo_read_word]

  # nor have the crossings into core_clk
  set_false_path -hold -from [get_clocks lclk] -to [concat $read_pointer_first $read_ready_first]
}
