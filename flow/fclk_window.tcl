source flow/common.tcl
settings layers
settings cts

# one corner a session, because with several a generated clock takes the slow corner's latency
read_kit $::env(CORNER)
read_db $::env(ODB)

# the window is timed against fclk alone, so the port budgets may stay as before the tree; measured
# after it, they take minutes to read
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc window_slack {} {
  set setup {}
  set hold {}
  foreach port [get_ports $::window_ports] {
    lappend setup [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
    lappend hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# the chain goes in front of the fclk port buffer
set port_buffer [[[[$block findBTerm $forwarded_port] getNet] getFirstOutput] getInst]
set buffer_input [$port_buffer findITerm A]
set chain_input [$buffer_input getNet]
lassign [$port_buffer getLocation] x y

# each candidate: cells put in, slack read, cells taken out
set report [open $::env(WINDOW_REPORT) w]
foreach candidate $::env(CANDIDATES) {
  set cells {}
  set net $chain_input
  foreach master $candidate {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] fclk_trial_[llength $cells]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fclk_trial_net_[llength $cells]]
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $buffer_input disconnect
  $buffer_input connect $net
  # with extracted parasitics the trial nets, all short, carry pin loads only
  if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
  }
  puts $report [list $candidate {*}[window_slack]]
  flush $report
  $buffer_input disconnect
  $buffer_input connect $chain_input
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}
close $report
