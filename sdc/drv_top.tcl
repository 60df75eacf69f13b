# times in ps, loads in fF
set period 941.2

# a session that writes timing views sets timing_views to 1, because write_timing_model counts the port drivers
# into every arc and leaves a port that carries a generated clock with no arc from its master
set timing_views [expr {[info exists ::timing_views] && $::timing_views}]

# clocks
set lanes {0 1 2 3}
if {$timing_mode ne "shift"} {
  create_clock -name core_clk -period $period [get_ports core_clk]
  create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
  foreach lane $lanes {
    create_clock -name lclk$lane -period $period [get_ports lclk$lane]
    if {!$timing_views} {
      create_generated_clock -name fclk$lane -source [get_ports lclk$lane] -divide_by 1 -invert [get_ports fclk$lane]
    }
  }
}
if {$timing_mode ne "func"} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
set lane_clocks [get_ports {lclk0 lclk1 lclk2 lclk3}]
set lane_resets [get_ports {lclk0_rst_n lclk1_rst_n lclk2_rst_n lclk3_rst_n}]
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
  set_case_analysis 0 [concat [get_ports {core_clk cfg_clk}] $lane_clocks]
  # the resets are held inactive while the chains shift
  set_case_analysis 1 [concat [get_ports {core_rst_n cfg_rst_n}] $lane_resets]
}
if {$timing_mode eq "flow"} {
  set functional_clocks [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] scan_clk]
  # the functional clocks and scan_clk share the clock muxes but never run together
  set_clock_groups -logically_exclusive -group [get_clocks $functional_clocks] -group [get_clocks scan_clk]

  # paths from one functional clock through a scan input into another are cut, because a scan input is read only
  # while scan_en is high, when every register runs on scan_clk; a chain changes domain only behind a lockup latch,
  # so only the scan inputs that the latches drive are named: a list of every scan input made the timer spend tens
  # of minutes printing this exception once the clock tree was built
  set scan_data_pins [get_pins -quiet -of_objects [get_nets -quiet scan_lockup_*_q] -filter "direction == input"]
  if {[llength $scan_data_pins]} {
    foreach clock $functional_clocks {
      set_false_path -from [get_clocks $clock] -through $scan_data_pins -to [get_clocks [lsearch -all -inline -not -exact $functional_clocks $clock]]
    }
  }
}

# drivers and loads
if {!$timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {core_clk cfg_clk scan_clk}] $lane_clocks]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# command link, counted from the mean core_clk arrival at the top's registers
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
if {$timing_mode ne "shift"} {
  set core_reference [at_mean_arrival core_clk]
  set_input_delay {*}$core_reference -max 470 -add_delay $command_inputs
  set_input_delay {*}$core_reference -min 0 -add_delay $command_inputs
  set_output_delay {*}$core_reference -max 420 -add_delay $command_outputs
  set_output_delay {*}$core_reference -min 0 -add_delay $command_outputs
}

# register port, counted from the mean cfg_clk arrival
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
if {$timing_mode ne "shift"} {
  set cfg_reference [at_mean_arrival cfg_clk]
  set_input_delay {*}$cfg_reference -max 3200 -add_delay $register_inputs
  set_input_delay {*}$cfg_reference -min 0 -add_delay $register_inputs
  set_output_delay {*}$cfg_reference -max 3200 -add_delay $register_outputs
  set_output_delay {*}$cfg_reference -min 0 -add_delay $register_outputs
}

# the flow's check_setup sees the resets' synchronizers as unconstrained unless the pins have an arrival, which the bounds then replace
if {$timing_mode eq "flow"} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
  foreach lane $lanes {
    set_input_delay -clock lclk$lane 0 [get_ports lclk${lane}_rst_n]
  }
}

# dac outputs of each lane against the falling edge of its fclk at the pins
set dac_outputs {}
foreach lane $lanes {
  set outputs [get_ports "dac${lane}_data[*] dac${lane}_valid"]
  lappend dac_outputs {*}$outputs
  if {$timing_mode ne "shift" && $timing_views} {
    # views only: fclk and the dac outputs as plain lclk outputs
    set_output_delay -clock lclk$lane 0 [concat $outputs [get_ports fclk$lane]]
  }
  if {$timing_mode ne "shift" && !$timing_views} {
    set_output_delay -clock fclk$lane -clock_fall -max -50 -add_delay $outputs
    set_output_delay -clock fclk$lane -clock_fall -min 50 -add_delay $outputs
    # the window is centred on the fclk edge that leaves with the launching lclk edge, so setup is checked on that edge
    set_multicycle_path -setup 0 -from [get_clocks lclk$lane] -to $outputs
    # hold is checked on the same fclk edge as setup
    set_multicycle_path -hold -1 -from [get_clocks lclk$lane] -to $outputs
  }
}

# every data port while shifting, and the scan ports in the flow
if {$timing_mode ne "func"} {
  set scan_reference [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {scan_in[*]}]
  set shift_outputs [get_ports {scan_out[*]}]
  if {$timing_mode eq "shift"} {
    lappend shift_inputs {*}$command_inputs {*}$register_inputs
    lappend shift_outputs {*}$command_outputs {*}$register_outputs {*}$dac_outputs {*}[get_ports {fclk*}]
  } else {
    # the flow also holds the command and register ports against scan_clk, as shift mode does, so that
    # hold repair pads them: their registers sit early or late on the scan_clk tree (shift output hold
    # -83.4 ps on cfg_rdata in run top-signoff-1, input hold -4.8 ps from cmd_data in top-signoff-2); the
    # dac outputs keep the window's own shift delay
    lappend shift_inputs {*}[get_ports scan_en] {*}$command_inputs {*}$register_inputs
    lappend shift_outputs {*}$command_outputs {*}$register_outputs
  }
  set_input_delay {*}$scan_reference -max 2000 -add_delay $shift_inputs
  set_input_delay {*}$scan_reference -min 0 -add_delay $shift_inputs
  set_output_delay {*}$scan_reference -max 2000 -add_delay $shift_outputs
  set_output_delay {*}$scan_reference -min 0 -add_delay $shift_outputs
}

# crossings, each into the first stage of a synchronizer or a register that a synchronized handshake qualifies
if {$timing_mode ne "shift"} {
  set core_reset_first [get_pins -hierarchical {u_core_reset_sync*stage1*/D u_core_reset_cfg_sync*stage1*/D}]
  set cfg_reset_first [get_pins -hierarchical {u_cfg_reset_sync*stage1*/D u_cfg_reset_core_sync*stage1*/D}]
  set request_first [get_pins -hierarchical u_reg_core*u_request_sync*stage1*/D]
  set acknowledge_first [get_pins -hierarchical u_reg_front*u_acknowledge_sync*stage1*/D]
  set ready_first [get_pins -hierarchical u_reg_front*u_ready_sync*stage1*/D]
  set held_request [get_cells -hierarchical {u_reg_front*request_write* u_reg_front*request_addr* u_reg_front*request_wdata*}]
  set held_read_data [get_pins -hierarchical u_reg_front*cfg_rdata*/D]
  set lane_reset [get_cells -hierarchical u_core_reset_sync*stage2*]

  # core_rst_n is asynchronous and reaches only its synchronizers in core_clk and cfg_clk
  set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first

  # cfg_rst_n is asynchronous and reaches only its synchronizers in cfg_clk and core_clk
  set_max_delay $period -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_first

  # register request level into core_clk; it returns to zero only after the acknowledge
  set_max_delay $period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_first

  # acknowledge level into cfg_clk, which falls only after the request has fallen
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first

  # core-ready status into cfg_clk, a level that changes only around a core reset
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $ready_first

  # address and data are held while the request is up, so they are stable two cfg_clk cycles before core_clk takes them;
  # named at their source, because synthesis can rebuild some of the core side's address registers without their names
  set_max_delay $period -ignore_clock_latency -from $held_request -to [get_clocks core_clk]

  # read data is held from the acknowledge until the request falls, and cfg_clk takes it behind the synchronized acknowledge
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $held_read_data

  foreach lane $lanes {
    # each lane synchronizes its own dac reset, so the top only carries it to the lane's pin
    set_max_delay $period -ignore_clock_latency -from [get_ports lclk${lane}_rst_n] -to [get_pins u_lane$lane/lclk_rst_n]
    # the synchronized core reset also enters the lane's reset synchronizer in lclk
    set_max_delay $period -ignore_clock_latency -from $lane_reset -to [get_clocks lclk$lane]
    # core_clk and lclk have no fixed phase, so that path has no hold check
    set_false_path -hold -from $lane_reset -to [get_clocks lclk$lane]
  }

  # the reset inputs have no clock, so their synchronizers take them without a hold check
  set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [concat $core_reset_first $cfg_reset_first]

  # the dac resets have no clock, so the lanes take them without a hold check
  set_false_path -hold -from $lane_resets -to [get_pins u_lane*/lclk_rst_n]

  # core_clk and cfg_clk have no fixed phase, so the crossings into core_clk have no hold check
  set_false_path -hold -from [get_clocks cfg_clk] -to $request_first

  # nor has the held address and data
  set_false_path -hold -from $held_request -to [get_clocks core_clk]

  # nor have the crossings into cfg_clk
  set_false_path -hold -from [get_clocks core_clk] -to [concat $acknowledge_first $ready_first $held_read_data]

  # The register port's address is loaded only in IDLE, and the frame map and frequency table take its low six
  # bits (the table index) only in EXECUTE, which follows DECODE: the index is stable in the cycle before every
  # table read or write (proved by checks/table_address.sh), so the path from it into the tables' registers has
  # two cycles; the hold check stays at the launch edge
  set table_address {}
  foreach bit {0 1 2 3 4 5} {
    lappend table_address {*}[get_cells -hierarchical "u_reg_core*access_addr?${bit}?\$*"]
  }
  set table_registers [get_pins -hierarchical {u_frame_map.entry*/D u_frame_map.read_data*/D u_freq_table.frequency*/D u_freq_table.read_data*/D}]
  set_multicycle_path -setup 2 -from $table_address -to $table_registers
  set_multicycle_path -hold 1 -from $table_address -to $table_registers
}
