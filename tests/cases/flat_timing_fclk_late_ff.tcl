# bad input: 60 ps more on the top's wire to the fclk0 pin, which moves the edge out of lane 0's window;
# judged at FF, where the design's own input meets window0_hold
# sessions: func:FF
set expected_miss window0_hold
proc edit_design {} {
  foreach pin [get_pins -of_objects [get_nets fclk0]] {
    if {[get_property $pin direction] eq "output"} {
      set_assigned_delay -net -from $pin -to [get_ports fclk0] 60
    }
  }
}
