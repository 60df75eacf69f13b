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

# slew repair keeps a fifth of the limit in hand at the top. On the routed top of run top-signoff-4, 69 pins
# at SS and 119 at FF were over the 320 ps limit, on scan-enable and scan-input nets. With the common 5%,
# repair_design on the sign-off run's parasitics named 18 of those nets and changed none of them: it judges
# a repaired net by its own estimate of the wire, which on the detoured routes of the top falls far short
# (net4205, 51 um between its pins, extracted at 40.1 fF and 5.4 kohm). With 20% it buffered 542 nets and
# left one pin over the limit in that timer, and with 35% it buffered 1,547 and left the same pin (scratch
# sessions on the database of top-signoff-4)
set eco_slew_margin 20

# a third round, because the nets that the slew repair makes count no wire until the round after
set eco_rounds 3
