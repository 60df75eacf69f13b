# bad input: the core clock's pin moved from the central column into channel 0
# fails: core_clk is not in the central column
place_pin -pin_name core_clk -layer M5 -location {73.0 0.0} -pin_size {0.032 0.12} -force_to_die_boundary
