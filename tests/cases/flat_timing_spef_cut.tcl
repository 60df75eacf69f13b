# bad input: the parasitics of u_lane2 cut off after the first half of their nets, as a truncated file would be
set expected_miss annotation
set handle [open $lane_parasitics(2)]
set text [read $handle]
close $handle
set cut [string first "\n*D_NET" $text [expr {[string length $text] / 2}]]
set lane_parasitics(2) $::env(FLAT_TIMING_OUT)/u_lane2_cut.spef
set handle [open $lane_parasitics(2) w]
puts -nonewline $handle [string range $text 0 $cut]
close $handle
