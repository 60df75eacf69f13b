# slew repair on the extracted parasitics keeps this share of the limit in hand, because routing
# left a few pins a few ps over it
set eco_slew_margin 5

# setup and hold margins on the extracted parasitics; the eco's own extraction read the lane's register
# read-back paths 6.6 ps better than the sign-off run's parasitics did (-11.7 against -18.3 ps on the eco
# database of run lane-signoff-5), so setup keeps 10 ps in hand
set eco_setup_margin 10
set eco_hold_margin 5

# rounds: the first repairs on the extraction of the detailed route's database, each later one on the
# extraction of the round before it; a round that changes no cell ends the eco
set eco_rounds 2

# detailed routes a round may start, each after a stop with DRT-1231 (a pin without an access point)
set eco_route_attempts 4

# placement estimates for the nets that repair makes (placement) or none, so that those nets count no wire
set eco_estimate placement

# the repeater that the eco puts on a routed net which repair_design leaves over the slew limit, or none
# (none here: the lane's routed nets meet the limit, by 15.5 ps at FF in run lane-signoff-9; a level sets
# its own)
set eco_repeater_cell ""

# options of the setup repair beside its margin (none here; a level lists its own)
set eco_setup_options {}

# clocks, each with the ports whose registers are brought within this many ps of the clock's mean
# arrival (none here; a level lists its own)
set eco_port_registers {}
set eco_port_skew 30
# a port register moves only to a leaf whose driver stands within this many um of it
set eco_port_radius 30
# and only onto a net whose slew, at the registers of a leaf or at the input of the register's own leaf
# buffer, is at most this many ps at the eco's corners: sign-off holds clock pins to 60 ps at TT, and the
# moved register's own wire adds to the slew at the point it joins
set eco_port_slew 40
