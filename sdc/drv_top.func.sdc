set timing_mode func
source [file join [file dirname [info script]] drv_top.tcl]

# Each lane gates its scan outputs with scan_en (an AND after the last flop of every chain, flow/scan_stitch.tcl),
# so with scan_en low they are constant, as the lane's own functional constraints find. The top reads a lane
# through its timing view, which keeps the arc from the last flop and loses the gate; the constant is stated
# here at the lane pins. The top's own chains are gated the same way and need no statement.
set_case_analysis 0 [get_pins {u_lane*/scan_out[*]}]

# A chain changes clock domain only behind a lockup latch (flow/scan_stitch.tcl), clocked by the domain
# before it, whose output drives nothing but the scan input of the next domain's first flop. The scan
# flops' setup and hold checks on SI carry no condition on SE, so the timer checks that input against
# the other functional clock, although in this mode scan_en is low, every scan flop takes D and no scan
# input is read. Each latch's path is bounded as the other crossings are, by a period without the clocks'
# latencies, and has no hold check, since the two clocks have no fixed phase; shift mode times the chains
# on scan_clk.
set_max_delay $period -ignore_clock_latency -from [get_cells scan_lockup_*]
set_false_path -hold -from [get_cells scan_lockup_*]
