# the top's eco stage, read after flow/settings/eco.tcl
#
# core_clk's port registers: at sign-off on the first routed top, 7 of the 158 registers on the command
# link's paths were clocked more than 5% of the period (47.1 ps) from core_clk's mean arrival, the worst
# u_intake.i0_data[98] 74.8 ps late (run top-signoff-1); the eco moves each register over 30 ps off to a
# nearby leaf of the tree that arrives nearer the mean
set eco_port_registers {core_clk {cmd_valid cmd_data[*] cmd_ready}}

# no placement estimates: at the top, repair_timing -setup stopped at its first move with GRT-0703 (no
# segment connects to the pin position) after estimate_parasitics -placement, and with GRT-0013 after
# estimate_parasitics -global_routing, both made after global_route -start_incremental; without estimates
# it ran to its end (top-route-3's database, scratch sessions); the new nets count no wire in the first
# round, and the second round repairs on their extraction
set eco_estimate none

# The slew misses on the routed top (69 pins at SS, 119 at FF on scan-enable and scan-input nets, run
# top-signoff-4) stay with the common 5% margin. Repair_design judges a repaired net by its own estimate of
# the wire, which on the top's detoured routes falls far short (net4205, 51 um between its pins, extracted
# at 40.1 fF and 5.4 kohm), and with no placement estimates here the nets it makes count no wire at all.
# With a 20% margin and a third round (run top-eco-margin20), round 1 added 781 buffers on 661 nets, many
# of them BUFx2 and BUFx3 that the routed wires then loaded with about 100 fF: round 2 read -1,607.4 ps of
# setup at SS, against -524.6 ps before round 1, on a path through two such buffers, and the run was stopped
