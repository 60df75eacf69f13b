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
