source flow/common.tcl
source flow/repair.tcl
settings layers
settings cts
settings route
settings eco

# The eco runs in rounds, each an OpenROAD session of its own that reads the routed database before it,
# extracts its parasitics in a further session, repairs on them and routes what changed. The first round
# repairs the new nets on estimates, which the routed result missed by 19 ps on the lane's register
# read-back paths (run lane-signoff-5); the next round times that routed result on its own extraction.
# The input is the detailed route's database, which the eco never overwrites, so that a rerun of this
# stage starts from the same database as the first run did.
if {![info exists ::env(ECO_ROUND)]} {
  set input $out_dir/9_drt.odb
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set output $out_dir/10_eco_round$round.odb
    set log $out_dir/logs/eco_round$round.log
    puts "eco round $round: [clock format [clock seconds] -format %T]"
    # a round whose repair stops with GRT-0703 (the incremental global router joining two nets' routes
    # where a buffer went) on placement estimates runs once more without them, and says so
    if {[catch {exec env ECO_ROUND=$round ECO_INPUT=$input ECO_OUTPUT=$output openroad -no_init -exit \
                  -threads $::env(THREADS) flow/eco.tcl > $log 2>@1}]} {
      set handle [open $log]
      set stopped [regexp {GRT-0703} [read $handle]]
      close $handle
      if {!$stopped || $eco_estimate ne "placement"} {
        catch {puts [exec tail -n 20 $log]}
        fail "eco round $round stopped, see $log"
      }
      puts "eco round $round: stopped with GRT-0703 on placement estimates, see $log; run again without them"
      set log $out_dir/logs/eco_round${round}_no_estimate.log
      if {[catch {exec env ECO_ROUND=$round ECO_INPUT=$input ECO_OUTPUT=$output ECO_NO_ESTIMATE=1 openroad -no_init \
                    -exit -threads $::env(THREADS) flow/eco.tcl > $log 2>@1}]} {
        catch {puts [exec tail -n 20 $log]}
        fail "eco round $round stopped, see $log"
      }
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^(eco|slow|fast|typical) } $line]} {
        puts $line
      }
    }
    if {![regexp -line {^eco: ([0-9]+) cells added, resized or moved} $text -> changed]} {
      fail "eco round $round reported no count of changed cells, see $log"
    }
    if {$changed == 0} {
      set input $output
      break
    }
    # the route, started again in a new session after a stop with DRT-1231 (a pin without an access point,
    # on a net that repair had not touched: the top's u_frame_map.entry[33][3] SE pin in a scratch run),
    # with the wires of the named pin's cell taken up as well; a retry in the same session kept the first
    # attempt's 4,208 violations through all its iterations
    set unroute {}
    for {set attempt 1} {1} {incr attempt} {
      set log $out_dir/logs/eco_route_round${round}_$attempt.log
      puts "eco round $round route $attempt: [clock format [clock seconds] -format %T]"
      if {![catch {exec env ECO_ROUTE=1 ECO_ROUND=$round ECO_INPUT=$out_dir/10_eco_round${round}_placed.odb \
                     ECO_OUTPUT=$output ECO_UNROUTE=$unroute openroad -no_init -exit -threads $::env(THREADS) \
                     flow/eco.tcl > $log 2>@1}]} {
        break
      }
      set handle [open $log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![llength $pins] || $attempt >= $eco_route_attempts} {
        catch {puts [exec tail -n 20 $log]}
        fail "the eco's route of round $round stopped, see $log"
      }
      foreach {line pin} $pins {
        puts "eco: DRT-1231 on $pin"
        lappend unroute $pin
      }
    }
    set input $output
  }
  file copy -force $input $out_dir/10_eco.odb

  # fill, database, DEF, netlist and GDS as in the final stage
  set log $out_dir/logs/eco_final.log
  if {[catch {exec env FINAL_SOURCE=$out_dir/10_eco.odb openroad -no_init -exit -threads $::env(THREADS) flow/final.tcl > $log 2>@1}]} {
    fail "the eco's final step stopped, see $log"
  }
  exit
}

# the route of a round: the placed database's changed nets, and the wires of every net on a cell that
# ECO_UNROUTE names (pins, inst/pin), routed in detail
if {[info exists ::env(ECO_ROUTE)]} {
  read_kit SS
  read_db $::env(ECO_INPUT)
  set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
  foreach pin $::env(ECO_UNROUTE) {
    # the block keeps a name's escapes, as the router prints it; the plain name is tried after it
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      fail "DRT-1231 names $pin, which is no cell of the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: net [$net getName] on [$inst getName] routed again"
      }
    }
  }
  set_thread_count [expr {min($route_threads, $::env(THREADS))}]
  set report $out_dir/reports/eco_drt_violations_round$::env(ECO_ROUND).rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
  set_thread_count $::env(THREADS)
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  if {$violations || ![design_is_routed -verbose]} {
    write_db $out_dir/10_eco_round$::env(ECO_ROUND)_failed.odb
    fail "the eco's detailed route left $violations violations or open nets"
  }
  connect_supplies
  write_db $::env(ECO_OUTPUT)
  exit
}

# one round: parasitics per corner, the sign-off run's where they are named (first round only), else
# extracted from the round's input by the same rules
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_kit SS FF
read_db $input
set spef_dir $out_dir/eco
file mkdir $spef_dir
if {$round == 1 && [info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set spef_pattern $::env(ECO_PARASITICS)/CORNER.spef
} else {
  # extracted in a session of its own: extraction here drops the router's patches, and the eco's detailed
  # route then found hundreds of thousands of violations in a lane where 59 cells had changed
  set log $out_dir/logs/eco_extract_round$round.log
  if {[catch {exec env ODB=$input SPEF=$spef_dir/extracted_round$round.spef openroad -no_init -exit \
                -threads $::env(THREADS) flow/extract.tcl > $log 2>@1}]} {
    fail "the eco's extraction stopped, see $log"
  }
  set spef_pattern $spef_dir/extracted_round$round.spef
}
proc read_parasitics {pattern} {
  foreach {corner role} {SS slow FF fast} {
    read_spef -corner $role [string map [list CORNER $corner] $pattern]
  }
}
read_parasitics $spef_pattern
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
puts "eco round $round, before repair"
report_corner_slack
# the worst endpoints of every path group, since repair's summary names only its single worst endpoint,
# which hid core_clk's misses behind a flow-only scan output (run corr-probe-2)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -format end

# the window by threshold flavours, which keep every route
set window_margin ""
if {$round == 1 && [llength [window_port_names $window_ports]] && [[ord::get_db_block] findBTerm $forwarded_port] ne "NULL"} {
  set window_margin [trim_window $input $spef_pattern]
}

# port registers: each register on a path from or to a clock's listed ports whose clock arrives more than
# eco_port_skew from the clock's mean arrival over all its registers, at either corner, moves to a leaf of
# the same tree within eco_port_radius um whose registers arrive nearest that mean and see at most
# eco_port_slew ps at their clock pins, at most two onto one leaf; both leaf nets are routed again
proc port_registers {patterns} {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  return [lsort -unique $registers]
}
# a late register with no nearer leaf can go one level up, onto the net that feeds its own leaf buffer,
# where the clock arrives one buffer stage earlier. Only a plain buffer's input qualifies, since an inverter
# or a clock gate would change the register's clock, and only where the slew at that input, which the
# register's clock pin would see and more, is at most eco_port_slew: a level-6 net of the top that runs
# far down to its leaves brings its slew there to nearly 200 ps.
# Returns {net offset}, the offset being the worst at either corner of the arrival at that input
proc parent_leaf {leaf_net clock means} {
  set driver [$leaf_net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  set inputs [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    return ""
  }
  set input [lindex $inputs 0]
  set pin [get_pins [$buffer getName]/[[$input getMTerm] getName]]
  if {[get_property $pin slew_max] > $::eco_port_slew} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  set corners [dict get $arrivals $clock]
  set offset 0.0
  dict for {corner mean} $means {
    if {![dict exists $corners $corner]} {
      return ""
    }
    set offset [expr {max($offset, abs([dict get $corners $corner] - $mean))}]
  }
  return [list [$input getNet] $offset]
}

proc balance_port_registers {clock patterns limit} {
  set block [ord::get_db_block]
  set found [dict get [::clock_arrival::latencies] $clock]
  # per register: {corner seconds}; the mean per corner over every register of the clock
  set arrival {}
  set insts {}
  set clock_pins {}
  set sums {}
  dict for {pin corners} $found {
    dict set arrival [get_full_name [$pin instance]] $corners
    dict set insts [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
    dict set clock_pins [get_full_name [$pin instance]] $pin
    dict for {corner seconds} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
    }
  }
  set count [dict size $found]
  set means [dict map {corner sum} $sums {expr {$sum / $count}}]
  # leaf nets: clock nets that drive registers of the clock, with their registers' arrivals, and the worst
  # slew at those registers' clock pins (ps)
  set leaves {}
  set leaf_slews {}
  dict for {name corners} $arrival {
    set iterm [[dict get $insts $name] findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list $name $corners]
    set slew [get_property [dict get $clock_pins $name] slew_max]
    if {![dict exists $leaf_slews [$net getName]] || $slew > [dict get $leaf_slews [$net getName]]} {
      dict set leaf_slews [$net getName] $slew
    }
  }
  # each leaf takes at most two moved registers, so that its load and arrival stay as measured
  set moved {}
  set taken {}
  foreach name [port_registers $patterns] {
    if {![dict exists $arrival $name]} {
      continue
    }
    set corners [dict get $arrival $name]
    set offset [tcl::mathfunc::max {*}[lmap {corner seconds} $corners {expr {abs($seconds - [dict get $means $corner])}}]]
    if {$offset <= $limit} {
      continue
    }
    set inst [dict get $insts $name]
    set iterm [$inst findITerm CLK]
    set old [$iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_cost inf
    dict for {leaf members} $leaves {
      set net [$block findNet $leaf]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net eq $old || [dict exists $taken $leaf] && [dict get $taken $leaf] >= 2
          || [dict get $leaf_slews $leaf] > $::eco_port_slew} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {[ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]}]
      if {$distance > $::eco_port_radius} {
        continue
      }
      # the leaf's worst offset from the means over its registers, at either corner
      set leaf_offset 0.0
      foreach member $members {
        foreach {corner seconds} [lindex $member 1] {
          set leaf_offset [expr {max($leaf_offset, abs($seconds - [dict get $means $corner]))}]
        }
      }
      set cost [expr {$leaf_offset + 0.2e-12 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq "" || $best_cost >= $offset} {
      if {[catch {parent_leaf $old $clock $means} best]} {
        puts "eco: port register $name, its leaf's parent not judged: $best"
        set best ""
      }
      if {$best ne ""} {
        lassign $best best best_cost
      }
    }
    if {$best eq "" || $best_cost >= $offset || [dict exists $taken [$best getName]] && [dict get $taken [$best getName]] >= 2} {
      puts "eco: port register $name [format %.1f [expr {$offset * 1e12}]] ps from the mean, no nearer leaf"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr taken [$best getName]
    lappend moved $old $best
    puts "eco: port register $name [format %.1f [expr {$offset * 1e12}]] ps from the mean, from [$old getName] to [$best getName] (its registers within [format %.1f [expr {$best_cost * 1e12}]] ps)"
  }
  return [lsort -unique $moved]
}
set clock_nets_moved {}
dict for {clock patterns} [expr {$round == 1 ? $eco_port_registers : {}}] {
  lappend clock_nets_moved {*}[balance_port_registers $clock $patterns [expr {$eco_port_skew * 1e-12}]]
}

# repeaters on the routed nets that repair_design leaves over the slew limit. It judges a net that it would
# buffer on its own estimate of the wire, which misses a routed detour: on the routed top it kept net4292
# as it was, 95 um between its driver and its three loads, routed over 246 um at 8.6 kohm, with 502 ps of
# slew at the loads (run top-signoff-6). Each such net gets one repeater (eco_repeater_cell) halfway between
# its driver and the loads over the limit, driving those loads and any load nearer them than the driver; a
# pin over the limit at a driver's own output is left to sizing, and clock nets to the tree
proc routed_slew_repeaters {cell} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend names $name
    } elseif {[string match *VIOLATED* $line]} {
      fail "unparsed line in the slew report: $line"
    }
  }
  if {[sta::max_slew_violation_count] > 0 && ![llength $names]} {
    fail "sta counts [sta::max_slew_violation_count] pins over the slew limit, and its report lists none"
  }
  # the loads over the limit, by net
  set over {}
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      puts "eco: slew over the limit at the driver pin $name, left to sizing"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend over [$net getName] $pin
  }
  set block [ord::get_db_block]
  set added 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] -> dx dy
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      fail "net $name has loads over the slew limit and no driver"
    }
    set cx 0.0
    set cy 0.0
    set over_names {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      set cx [expr {$cx + $x / double([llength $pins])}]
      set cy [expr {$cy + $y / double([llength $pins])}]
      lappend over_names [get_full_name $pin]
    }
    # the loads over the limit, and every other load nearer their centre than the driver
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
      if {[lsearch -exact $over_names [get_full_name $load]] >= 0
          || abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend loads $load
      }
    }
    set x [ord::dbu_to_microns [expr {round(($dx + $cx) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($dy + $cy) / 2)}]]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x $y] -buffer_name slew_repeater]
    puts "eco: repeater [get_full_name $buffer] on $name at $x $y um for [llength $pins] loads over the slew limit, driving [llength $loads]"
    incr added
  }
  puts "eco: $added slew repeaters"
}

# setup and hold on the extracted parasitics; only the nets that repair touched are routed again
set window_objects [hold_window $window_ports $forwarded_port]
set_repair_cells
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set signal_range [join $signal_layers($design) -]
set_global_routing_layer_adjustment $signal_range $route_adjustment
global_route -start_incremental
# placement estimates, where the level asks for them (eco_estimate), which the extracted parasitics then
# replace on every net they hold: the nets that repair makes or changes are estimated again from
# placement, where without an estimate they have no wire (EST-0027, wire load models); estimates made
# before the incremental global route stop repair with EST-0104
# (a round that stopped with GRT-0703 on them runs again without, ECO_NO_ESTIMATE, see the driver above)
if {[info exists ::env(ECO_NO_ESTIMATE)]} {
  puts "eco round $round: no placement estimates, after the stop of the attempt before"
} elseif {$eco_estimate eq "placement"} {
  estimate_parasitics -placement
  read_parasitics $spef_pattern
} elseif {$eco_estimate ne "none"} {
  fail "eco_estimate is $eco_estimate, not placement or none"
}
repair_design -slew_margin $eco_slew_margin
if {$eco_repeater_cell ne ""} {
  routed_slew_repeaters $eco_repeater_cell
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$eco_setup_options
repair_hold -hold_margin $eco_hold_margin

# the cells that repair left as they were are locked while the new and resized ones are legalized, so
# that only those move and the routes of the rest stand
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
    continue
  }
  if {[dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a new, resized or moved cell go, so that the router draws them afresh
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [lsort -unique $clock_nets_moved] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
global_route -end_incremental
release_window $window_objects
puts "eco: $changed cells added, resized or moved"

# the route of what changed comes in a session of its own (flow/eco.tcl with ECO_ROUTE), which the driver
# can start again
if {$changed} {
  write_db $out_dir/10_eco_round${round}_placed.odb
} else {
  connect_supplies
  write_db $::env(ECO_OUTPUT)
}
