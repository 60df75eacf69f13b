# environment: FLAT_MODE, FLAT_CORNER, SIGNOFF_LANE and SIGNOFF_TOP (sign-off output folders), FLOW_HOME,
# and FLAT_TIMING_CASE for a bad input, sourced before anything is read

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes {0 1 2 3}

# a miss exits with 1, a session that cannot run with 2
proc cannot_run {message} {
  puts "flat_timing: FAIL cannot run: $message"
  exit 2
}
set misses 0
proc judge {passed item text} {
  global misses mode corner
  if {$passed} {
    puts "flat_timing: PASS $mode $corner $item: $text"
  } else {
    puts "flat_timing: FAIL $mode $corner $item: $text"
    incr misses
  }
}
proc figure {item text} {
  global mode corner
  puts "flat_timing: figure $mode $corner $item: $text"
}
proc ps {value} {
  format %.1f $value
}

# inputs
# The kit ships a later issue of one Liberty file beside the first, and sign-off reads the first.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      cannot_run "no $group $flavour Liberty for $corner in $nldm"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $nldm/fakeram7_256x32.lib $nldm/fakeregfile_64x64.lib
set netlists [list $::env(SIGNOFF_LANE)/layout/final.v $::env(SIGNOFF_TOP)/layout/final.v]
set top_parasitics $::env(SIGNOFF_TOP)/parasitics/$corner.spef
foreach lane $lanes {
  set lane_parasitics($lane) $::env(SIGNOFF_LANE)/parasitics/$corner.spef
}
set constraints [list sdc/drv_top.$mode.sdc checks/flat_timing_lanes.sdc]
if {[info exists ::env(FLAT_TIMING_CASE)] && $::env(FLAT_TIMING_CASE) ne ""} {
  source $::env(FLAT_TIMING_CASE)
  puts "flat_timing: case $::env(FLAT_TIMING_CASE) expects a miss in $mode $corner $expected_miss"
}
foreach file [concat $libraries $netlists $top_parasitics [lmap lane $lanes {set lane_parasitics($lane)}] $constraints] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}

# link the top with its four lanes as netlists
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design drv_top
set linked_lanes 0
foreach lane $lanes {
  set cell [get_cells -quiet u_lane$lane]
  if {[llength $cell] == 1 && [get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "drv_lane"} {
    incr linked_lanes
  }
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    incr leaves
    if {[get_property $cell liberty_cell] in {NULL ""}} {
      lappend unlinked [get_full_name $cell]
    }
  }
}
judge [expr {$linked_lanes == 4 && ![llength $unlinked]}] link \
  [string trim "$linked_lanes of 4 lanes linked as netlists, [llength $unlinked] of $leaves cells without Liberty [lrange $unlinked 0 4]"]
if {$linked_lanes != 4 || [llength $unlinked]} {
  puts "flat_timing: done $mode $corner with $misses misses"
  exit 1
}

# Parasitics, the top's first. OpenSTA joins a lane's part of a boundary net to the top's part only in this
# order, and in the other the top's part replaces the lane's.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider ""
  while {[gets $handle line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  if {$divider eq ""} {
    cannot_run "no DIVIDER in $file"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $top_parasitics
foreach lane $lanes {
  read_parasitics $lane_parasitics($lane) -path u_lane$lane
}

# unannotated drivers, leaving out those that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set drivers {}
set counted 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {![regexp {^  \S+$} $line] && $line ne ""} {
    cannot_run "unparsed annotation line: $line"
  }
}
if {[llength $drivers] != $counted} {
  cannot_run "the annotation report names [llength $drivers] of $counted drivers"
}
set loaded {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} {
    lappend loaded $name
  }
}
judge [expr {[llength $loaded] <= 10}] annotation \
  [string trim "[llength $loaded] loaded nets without parasitics (at most 10) [lrange $loaded 0 9]"]

# constraints with propagated clocks
set ::clock_tree_built 1
foreach file $constraints {
  read_sdc $file
}
if {[llength [info procs edit_design]]} {
  edit_design
}

# slack
foreach {side item} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  set report [sta::redirect_string_end]
  if {![regexp "worst slack $side (\\S+)" $report -> worst] || ![regexp "tns $side (\\S+)" $report -> total]} {
    cannot_run "unparsed slack report: $report"
  }
  judge [expr {$worst >= 0}] $item "WNS $worst ps, TNS $total ps, [llength $ends] endpoints below zero"
}
if {$mode ne "func"} {
  puts "flat_timing: done $mode $corner with $misses misses"
  exit [expr {$misses > 0}]
}

# the dac window, timed against each lane's fclk at the top pins with the shared clock path credited
foreach lane $lanes {
  set outputs [get_ports "dac${lane}_data[*] dac${lane}_valid"]
  foreach {side name} {max setup min hold} {
    set worst ""
    set checked 0
    foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_name [get_property $end endpoint_clock]] eq "fclk$lane"} {
        incr checked
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      set text "no output of [llength $outputs] timed against fclk$lane"
    } else {
      set text "worst slack [ps $worst] ps, $checked of [llength $outputs] outputs timed against fclk$lane"
    }
    if {$corner eq "TT"} {
      figure window${lane}_$name $text
    } else {
      judge [expr {$checked == [llength $outputs] && $worst >= 0}] window${lane}_$name $text
    }
  }
}

# launch to pin, which the bench leaves out of its latency figure
set launch_to_pin 0.0
foreach port [get_ports "dac*_data[*] dac*_valid"] {
  set pin [sta::get_port_pin_error port $port]
  foreach edge {rise fall} {
    set launch_to_pin [expr {max($launch_to_pin, [get_property $pin arrival_max_$edge])}]
  }
}
figure launch_to_pin "[ps $launch_to_pin] ps"

# Clock arrivals at every register and macro clock pin, late and derated. The earlier of the rise and the fall
# at a pin is the arrival of the source's rising edge, whether the tree inverts it or not.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}
foreach pin $sinks {
  foreach clock [get_property $pin clocks] {
    lappend arrivals([get_name $clock]) [list [get_full_name $pin] [arrival $pin]]
  }
}
proc spread {name entries reference insertion_limit skew_limit} {
  global corner
  set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set insertion [expr {[lindex $times end] - $reference}]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  set sinks "over [llength $times] sinks"
  if {$corner eq "SS"} {
    judge [expr {$insertion <= $insertion_limit}] ${name}_insertion "[ps $insertion] ps (at most $insertion_limit) $sinks"
    judge [expr {$skew <= $skew_limit}] ${name}_skew "[ps $skew] ps (at most $skew_limit) $sinks"
  } else {
    figure ${name}_insertion "[ps $insertion] ps $sinks"
    figure ${name}_skew "[ps $skew] ps $sinks"
  }
}

# core_clk from the top port to every sink, lanes included
if {![info exists arrivals(core_clk)]} {
  cannot_run "no sink of core_clk"
}
spread core_clk $arrivals(core_clk) [arrival [sta::get_port_pin_error port [get_ports core_clk]]] 595 100

# core_clk's mean late arrival over every sink and over the top's own: the command link's budgets count from
# the mean arrival at the registers that a session sees, here the lanes' too, where the top's own sign-off
# run, which reads the lanes by their views, counts from the top's registers alone
set own [lmap entry $arrivals(core_clk) {expr {[string match u_lane* [lindex $entry 0]] ? [continue] : [lindex $entry 1]}}]
set every [lmap entry $arrivals(core_clk) {lindex $entry 1}]
figure core_clk_mean "[ps [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]] ps over [llength $every] sinks,\
  [ps [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]] ps over the top's own [llength $own]"

# each lclk from the lane pin, taken at the top buffer that drives it
foreach lane $lanes {
  if {![info exists arrivals(lclk$lane)]} {
    cannot_run "no sink of lclk$lane"
  }
  set inside [lmap entry $arrivals(lclk$lane) {expr {[string match u_lane$lane/* [lindex $entry 0]] ? $entry : [continue]}}]
  if {[llength $inside] != [llength $arrivals(lclk$lane)]} {
    judge 0 lclk${lane}_sinks "[expr {[llength $arrivals(lclk$lane)] - [llength $inside]}] sinks outside u_lane$lane"
  }
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_lane$lane/lclk]]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    cannot_run "no driver of u_lane$lane/lclk"
  }
  spread lclk$lane $inside [arrival $driver] 350 80
}

puts "flat_timing: done $mode $corner with $misses misses"
exit [expr {$misses > 0}]
