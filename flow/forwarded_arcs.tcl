# the forwarded clock: write_timing_model gives the lane's fclk, which is lclk (scan_clk in test mode) through
# an inverter, an edge arc of each sense from each clock, two of them impossible; flow/forwarded_arcs.py keeps
# the inverting tables as one combinational arc, and stops where the arcs are not as described
proc forwarded_arcs {lib} {
  if {[catch {exec python3 flow/forwarded_arcs.py $lib fclk lclk scan_clk} message]} {
    fail "forwarded clock arcs in $lib: $message"
  }
  puts $message
}
