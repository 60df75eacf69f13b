# bad input: the register port's request moved from the east edge onto the north edge
# fails: pin cfg_req is on the north edge, not the east
place_pin -pin_name cfg_req -layer M5 -location {150.0 183.6} -pin_size {0.032 0.12} -force_to_die_boundary
