# the top's close stage after its split (flow/close.tcl)

# rounds that change the layout; each one's route is timed by the next round, and the last one's by a round
# that only reports. One round's route moves clock arrivals and hold slack of paths it never touched, so a
# single round leaves misses of its own; a second round mends them with delay cells, whose nets carry no clock
set close_rounds 3

# drivers: the driver of a net with a pin over the slew limit on the extraction is swapped for the weakest
# cell of its family and threshold flavour with which every pin on its nets, the nets into its inputs among
# them, keeps this share of the limit in hand at SS and FF, on the extracted route of those nets. The eco's
# repeaters take loads over the limit and the split splits loads, so neither mends a weak driver of one load
set close_slew_margin 10
# where no cell of the family brings the far end within that share, the wire's own resistance makes the slew:
# this repeater goes at half the routed length from the driver to the farthest load over the limit, since a
# detoured route puts the straight line's midpoint far from the wire's, and the next round judges it and its
# driver on their own route
set close_repeater_cell BUFx12f_ASAP7_75t_R
# the routed length is read from the net's wire, whose paths the router can end a via's offset (0.09 um seen)
# short of the path they join; points this close (um) count as joined
set close_wire_gap 0.2

# port registers of core_clk (its command link), against the mean over all core_clk registers at either
# corner. Sign-off's limits are 5% of the period, 47.06 ps, and 60 ps of clock-pin slew at TT; the stage holds
# its registers to close_port_skew and close_clock_slew, which leave room for the route. No register moves, so
# that no data wire grows, and so that no scan input, driven by a hold buffer, gets a long wire.
# * A register whose clock pin sees more than close_clock_slew, and that stands within close_port_skew, joins
#   the nearest leaf whose buffer stands within close_reconnect_radius um and whose registers keep
#   close_leaf_keep ps inside close_port_skew with at most close_leaf_slew ps of slew, under the same clock
#   gate, inverter or mux, at most close_leaf_moves onto one leaf.
# * Any other register over either limit gets a branch of its own: a copy of its clock net's parent buffer
#   (the buffer above its leaf, or the one that drives it where it hangs above the leaves), and a second copy
#   that drives the registers, at most close_branch_loads registers a branch. A leaf far below its parent's
#   driver sees a slow edge at its input, and a branch that starts higher up gives its registers an edge of
#   their own.
# * The branch starts beside the parent or, up to close_branch_levels levels up, beside a plain buffer above
#   it, on that buffer's input net, with its second copy at the share of the way from the first to the
#   registers' centre, among close_branch_shares, that brings its registers nearest the mean on placement
#   estimates calibrated against the extraction, each place judged where the legalizer puts it. A branch's
#   registers take the extraction less the estimate at the input of the buffer the branch starts beside, where
#   the branch joins the tree, and every other register its own. That corrects the tree above the branch,
#   not the branch's own new wire, whose estimate stood 18 to 20 ps above its route (run branch-cal-probe-1):
#   the next round calibrates each register of a branch on its route, and moves the branch's second copy
#   where it still misses.
set close_port_registers {core_clk {cmd_valid cmd_data[*] cmd_ready}}
set close_port_skew 38
set close_clock_slew 50
set close_leaf_keep 2
set close_leaf_slew 40
set close_leaf_moves 4
set close_reconnect_radius 10
set close_branch_levels 2
set close_branch_shares {0.5 0.75 0.9}
set close_branch_loads 10

# hold, as sign-off times it: each mode's own constraints (sdc/drv_top.MODE.sdc) and one corner a session, on
# the extraction of the round's input, the top through its lanes' views, and the paths into the lanes with the
# lanes flat, as the project's flat timing reads them (flow/close_flat.tcl, from the lane's routed netlist and
# the parasitics that its views stage wrote), since a lane's timing view holds each input's hold check as one
# number from an ideal clock edge at the lane's pin. Every endpoint with less than close_hold_margin ps of
# hold slack gets a delay cell right at the pin, for a path into a lane at the lane's input pin, the first of
# close_hold_cells that gives the slack needed without taking setup below close_setup_floor.
# Where the launching or the capturing register (or lane) hangs below a clock net that the round routes again,
# the margin is close_hold_margin + close_reroute_margin, since the new route moves that register's clock.
set close_modes {func shift}
set close_corners {SS TT FF}
set close_hold_margin 4
set close_reroute_margin 8
set close_list_margin [expr {$close_hold_margin + $close_reroute_margin}]
set close_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set close_setup_floor 20
set close_lane_netlist build/drv_lane/final.v
set close_lane_parasitics build/drv_lane/views/drv_lane.ROLE.spef
# hold sessions at once, each on one thread
set close_sessions 6
