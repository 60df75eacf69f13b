# the top's close stage after its split (flow/close.tcl)

# drivers: a cell whose output pin stands over the slew limit on the extraction of the split's result is
# swapped for the weakest cell of its family and threshold flavour whose output and loads then keep this
# share of the limit in hand, at SS and FF. On the top built at commit 8cb438b, eight INVx2 drivers of
# dispatch 0's st_freq bits, each driving one net from the strip down to lane 0, stood at up to 346.7 ps
# against 320 ps at SS (run top-signoff-11): the eco's repeaters take loads over the limit, and the split
# splits loads, so neither touched a driver pin
set close_slew_margin 10
# where no cell of the family brings the net's far end within that share (a wire whose own resistance makes the
# slew), a repeater halfway between the driver and its loads' centre takes the loads
set close_repeater_cell BUFx12f_ASAP7_75t_R

# port registers of core_clk (its command link): a register whose clock arrives more than close_port_skew
# from the mean over all core_clk registers, at either corner, moves beside the driver of the nearest leaf
# whose registers all arrive within close_leaf_offset of the mean and see at most close_leaf_slew of clock
# slew; one whose clock pin's slew alone exceeds close_clock_slew, to the nearest leaf whose registers keep
# close_leaf_keep ps inside close_port_skew; in both, with the same clock gate, inverter or mux above the two
# leaves, at most close_leaf_moves onto one leaf, within close_move_radius um.
# The limit at sign-off is 5% of the period, 47.06 ps, and clock-pin slew 60 ps at TT. On the top of
# run top-signoff-11, the registers behind the bottom row's leaves (leaf 444 and 448, 124 um of level-6
# wire below their drivers at 177 to 192 ps of slew) arrived 60 to 61.5 ps late, and the eco's parent step
# had put six registers onto level-6 nets at 89 to 195 ps of slew (probe of the split database at SS)
set close_port_registers {core_clk {cmd_valid cmd_data[*] cmd_ready}}
set close_port_skew 38
set close_clock_slew 50
set close_leaf_offset 20
set close_leaf_keep 2
set close_leaf_slew 40
set close_leaf_moves 4
set close_move_radius 180
# a register that no leaf takes, or whose inputs would lose setup below close_setup_floor beside the new leaf
# (on placement estimates), stays where it is and hangs on a copy of the nearest leaf buffer within
# close_clone_radius um whose registers arrive within close_leaf_offset, placed beside it on its input net, at
# most close_clone_loads registers a copy: on the probe of this stage, the seven registers of leaf 448 read
# -243 to -254 ps of setup at their inputs 120 um up in the strip, beside the leaves that arrive near the mean
set close_clone_radius 40
set close_clone_loads 8

# hold, as sign-off times it: each mode's own constraints (sdc/drv_top.MODE.sdc) and one corner a session, on
# the extraction of the split's result, the top through its lanes' views, and the paths into the lanes with the
# lanes flat, as the project's flat timing reads them (flow/close_flat.tcl, from the lane's routed netlist and
# the parasitics that its views stage wrote). Every endpoint with less than close_hold_margin ps of hold slack
# gets a delay cell right at the pin, for a path into a lane at the lane's input pin, the first of
# close_hold_cells that gives the slack needed without taking setup below close_setup_floor. A lane's timing
# view holds each input's hold check as one number: flat timing read dispatch 3 into lane 3's echo sequencer
# at -1.3 ps at FF in shift where the view read +23.0 ps (runs flat-timing-8 and top-signoff-12)
set close_modes {func shift}
set close_corners {SS TT FF}
set close_hold_margin 4
set close_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set close_setup_floor 20
set close_lane_netlist build/drv_lane/final.v
set close_lane_parasitics build/drv_lane/views/drv_lane.ROLE.spef
# hold sessions at once, each on one thread
set close_sessions 6
