# the top's close stage after its split (flow/close.tcl)

# drivers: a cell whose output pin stands over the slew limit on the extraction of the split's result is
# swapped for the weakest cell of its family and threshold flavour with which every pin on its nets, the
# nets into its inputs among them, keeps this share of the limit in hand, at SS and FF. The eco's repeaters
# take loads over the limit and the split splits loads, so neither touches a driver pin: on top-rebuild-6,
# eight INVx2 drivers of dispatch 0's st_freq bits, each on one net from the strip into lane 0, stood at up
# to 346.7 ps against 320 ps at SS (top-signoff-11)
set close_slew_margin 10
# where no cell of the family brings the net's far end within that share (a wire whose own resistance makes the
# slew), a repeater halfway between the driver and its loads' centre takes the loads
set close_repeater_cell BUFx12f_ASAP7_75t_R

# port registers of core_clk (its command link), against the mean over all core_clk registers at either
# corner; the limit at sign-off is 5% of the period, 47.06 ps, and clock-pin slew 60 ps at TT. No register
# moves, so that no data wire grows: registers moved up to 115 um left their scan inputs, driven by hold
# buffers, at up to 394.7 ps of slew at SS (top-close-1, top-signoff-13).
# * A register whose clock pin sees more than close_clock_slew, and that stands within close_port_skew, joins
#   the nearest leaf whose buffer stands within close_reconnect_radius um and whose registers keep
#   close_leaf_keep ps inside close_port_skew with at most close_leaf_slew of slew, under the same clock gate,
#   inverter or mux, at most close_leaf_moves onto one leaf. On top-rebuild-6 the eco's parent step had put
#   six registers onto level-6 nets at 89 to 197 ps of slew (skew-probe-2).
# * Any other register over either limit gets a branch of its own: a copy of its clock net's parent buffer
#   (the buffer above its leaf, or the one that drives it where it hangs above the leaves) beside that buffer
#   on the parent's input net, and a second copy close_branch_share of the way to the registers' centre that
#   drives them, at most close_branch_loads registers a branch. On top-rebuild-6, the bottom row's leaves 444
#   and 448 stand 124 um below their level-6 drivers, see 177 to 192 ps of slew at their inputs, and clock
#   their registers 60 to 61.5 ps late; a BUFx12f driving seven of them from 31 um away read 27 ps of slew
#   on placement estimates (leaf-probe-1).
set close_port_registers {core_clk {cmd_valid cmd_data[*] cmd_ready}}
set close_port_skew 38
set close_clock_slew 50
set close_leaf_keep 2
set close_leaf_slew 40
set close_leaf_moves 4
set close_reconnect_radius 10
set close_branch_share 0.75
set close_branch_loads 10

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
