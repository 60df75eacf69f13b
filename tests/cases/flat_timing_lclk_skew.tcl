# bad input: 100 ps more on the clock wire to the valid launch flop of u_lane3, which skews it against the rest
set expected_miss lclk3_skew
proc edit_design {} {
  set sink [lindex [get_pins u_lane3/u_launch*dac_valid*/CLK] 0]
  foreach pin [get_pins -of_objects [get_nets -of_objects $sink]] {
    if {[get_property $pin direction] eq "output"} {
      set_assigned_delay -net -from $pin -to $sink 100
    }
  }
}
