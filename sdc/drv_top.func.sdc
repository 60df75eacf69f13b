set timing_mode func
source [file join [file dirname [info script]] drv_top.tcl]

# Each lane gates its scan outputs with scan_en (an AND after the last flop of every chain, flow/scan_stitch.tcl),
# so with scan_en low they are constant, as the lane's own functional constraints find. The top reads a lane
# through its timing view, which keeps the arc from the last flop and loses the gate; the constant is stated
# here at the lane pins. The top's own chains are gated the same way and need no statement.
set_case_analysis 0 [get_pins {u_lane*/scan_out[*]}]
