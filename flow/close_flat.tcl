# The close stage's flat hold session (flow/close.tcl), in sta: the top's netlist with its four lanes as
# netlists, their parasitics, and sign-off's constraints for one mode at one corner, with the lanes' own
# crossings (checks/flat_timing_lanes.sdc), as the project's flat timing reads them. Every path into a lane
# that holds less than close_list_margin is listed by the top's pin that drives it across the lane's boundary,
# with its slack, its endpoint and its startpoint: a lane's timing view holds each input's hold check as one
# number from an ideal clock edge at the lane's pin, so the lanes' inputs are judged here as flat timing
# judges them.
# environment: CLOSE_MODE, CLOSE_CORNER, KIT_LIB, CLOSE_TOP_NETLIST, CLOSE_TOP_SPEF, CLOSE_LANE_NETLIST,
# CLOSE_LANE_SPEF (a lane's parasitics at this corner), CLOSE_LIST (the list written)
source flow/settings/close.tcl
set mode $::env(CLOSE_MODE)
set corner $::env(CLOSE_CORNER)
set lanes {0 1 2 3}
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# the kit's Liberty for the corner, one file a group as the flow reads it, and the macros'
set libraries {}
set groups {}
foreach lib [lsort [glob $::env(KIT_LIB)/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib]] {
  set group [regsub {_nldm_.*} [file tail $lib] {}]
  if {![dict exists $groups $group]} {
    dict set groups $group 1
    lappend libraries $lib
  }
}
lappend libraries $::env(KIT_LIB)/fakeram7_256x32.lib $::env(KIT_LIB)/fakeregfile_64x64.lib
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(CLOSE_LANE_NETLIST)
read_verilog $::env(CLOSE_TOP_NETLIST)
link_design drv_top
foreach lane $lanes {
  set cell [get_cells -quiet u_lane$lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "drv_lane"} {
    fail "u_lane$lane is not linked as a netlist"
  }
}

# parasitics, the top's first, so that a lane's part of a boundary net joins the top's part
proc read_parasitics {file args} {
  set handle [open $file]
  set divider ""
  while {[gets $handle line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  if {$divider eq ""} {
    fail "no DIVIDER in $file"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $::env(CLOSE_TOP_SPEF)
foreach lane $lanes {
  read_parasitics $::env(CLOSE_LANE_SPEF) -path u_lane$lane
}
set ::clock_tree_built 1
read_sdc sdc/drv_top.$mode.sdc
read_sdc checks/flat_timing_lanes.sdc

set lines {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $close_list_margin] {
  set end [get_full_name [get_property $path endpoint]]
  if {![regexp {^u_lane([0-3])/} $end -> lane]} {
    continue
  }
  # the top's pin before the first point inside the lane
  set driver ""
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match u_lane$lane/* $name]} {
      set driver $previous
      break
    }
    set previous $name
  }
  if {$driver eq ""} {
    # a path that starts inside the lane is the lane's own, signed off with it
    continue
  }
  lappend lines [format "%s %d %.2f %s %s" $driver $lane [get_property $path slack] $end [get_full_name [get_property $path startpoint]]]
}
set handle [open $::env(CLOSE_LIST) w]
foreach line $lines {
  puts $handle $line
}
puts $handle "done [llength $lines] endpoints"
close $handle
