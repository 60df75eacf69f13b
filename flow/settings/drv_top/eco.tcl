# the top's eco stage, read after flow/settings/eco.tcl
#
# core_clk's port registers: at sign-off on the first routed top, 7 of the 158 registers on the command
# link's paths were clocked more than 5% of the period (47.1 ps) from core_clk's mean arrival, the worst
# u_intake.i0_data[98] 74.8 ps late (run top-signoff-1); the eco moves each register over 30 ps off to a
# nearby leaf of the tree that arrives nearer the mean
set eco_port_registers {core_clk {cmd_valid cmd_data[*] cmd_ready}}
# on the rebuilt tree (run top-signoff-5) 25 of the 158 registers stood over the limit, most of them with no
# leaf within 30 um that arrives nearer the mean; the top's leaves lie farther apart than the lane's, so it
# looks twice as far (at 0.2 ps an um in the leaf's cost)
set eco_port_radius 60

# placement estimates for the nets that repair makes, with setup repair removing no buffer. Without
# estimates (eco_estimate none, runs top-signoff-4 and top-signoff-5) the new nets counted no wire: setup
# repair cloned drivers whose routed wires then made them the worst paths (clone4351, 256 ps), and slew
# repair left 67 pins over the limit. The stop that had ruled estimates out, GRT-0703 (no segment connects
# to the pin position) at setup repair's first move, comes from the incremental global router joining the
# routes of the two nets of a removed buffer (mergeNetsRouting), which found no segment end at the buffer's
# pin on the routes it took from the detailed route. Setup repair therefore removes no buffer here; the
# driver runs a round that stops with GRT-0703 all the same once more without estimates (flow/eco.tcl).
set eco_estimate placement
set eco_setup_options {-skip_buffer_removal}

# The slew misses on the routed top (69 pins at SS, 119 at FF on scan-enable and scan-input nets, run
# top-signoff-4) stay with the common 5% margin. Repair_design judges a repaired net by its own estimate of
# the wire, which on the top's detoured routes falls far short (net4205, 51 um between its pins, extracted
# at 40.1 fF and 5.4 kohm), and with no placement estimates here the nets it makes count no wire at all.
# With a 20% margin and a third round (run top-eco-margin20), round 1 added 781 buffers on 661 nets, many
# of them BUFx2 and BUFx3 that the routed wires then loaded with about 100 fF: round 2 read -1,607.4 ps of
# setup at SS, against -524.6 ps before round 1, on a path through two such buffers, and the run was stopped

# a repeater on each routed net that repair_design leaves over the slew limit (flow/eco.tcl): on the routed
# top, repair_design found 16 such nets and changed none of them, the worst net4292 at 502 ps of slew
# (runs top-signoff-6 and top-eco-repeat-1). One round with repeaters on top-rebuild-3's eco database put
# 7 on those nets and left no pin over the limit at sign-off's three corners (run top-eco-repeat-1,
# runs/top_repeaters.rst)
set eco_repeater_cell BUFx12f_ASAP7_75t_R

# three rounds: the eco of commit 8bfd934 (two rounds, repeaters) left setup at -57.9 ps on 99 endpoints and
# one pin 0.2 ps over the slew limit at SS (run top-repeat-signoff-2); a third round with repeaters on two
# rounds without them left -39.2 ps on 59 endpoints and no pin over (run top-repeat-signoff-1)
set eco_rounds 3
