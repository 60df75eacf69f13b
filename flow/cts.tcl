source flow/common.tcl
source flow/repair.tcl
settings layers
settings cts

read_kit SS FF
read_db $out_dir/6_dpl.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
set block [ord::get_db_block]
set db [ord::get_db]

# clock gates drive their own subtrees, so they get the strong cell
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
  }
}

# the tree builder puts memories on a macro tree of their own, clocked well before the flops;
# their clock pins come off now and go onto the register tree's leaves once it is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# delay cells in series ahead of input pins on one net, at the first pin's cell until legalized
proc insert_chain {iterms masters prefix} {
  set block [ord::get_db_block]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set cells {}
  foreach master $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[llength $cells]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_[llength $cells]]
    $net setSigType [[[$cell findITerm A] getNet] getSigType]
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $cells
}

# launch branch: the registers behind the dac ports and the fclk generator come off the tree,
# and hang on one buffer of their own at the lclk mux after it
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set launch_pins {}
foreach bterm [$block getBTerms] {
  if {![string match dac_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [port_driver [$bterm getName]]
  if {$register ne "" && [[$register getMaster] isSequential]} {
    lappend launch_pins [$register findITerm CLK]
  }
}
set launch_root ""
if {[llength $launch_pins]} {
  set launch_root [[lindex $launch_pins 0] getNet]
}

# the fclk generator is the first cell back from the fclk port that the launch clock feeds
set forwarded [$block findBTerm fclk]
if {$launch_root ne "" && $forwarded ne "NULL"} {
  set net [$forwarded getNet]
  set generator_pin ""
  while {$generator_pin eq "" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq $launch_root} {
          set generator_pin $iterm
        }
      }
    }
  }
  if {$generator_pin eq ""} {
    fail "fclk is not generated from the launch registers' clock [$launch_root getName]"
  }
  lappend launch_pins $generator_pin
}
foreach iterm $launch_pins {
  if {[$iterm getNet] ne $launch_root} {
    fail "launch register [[$iterm getInst] getName] is not on [$launch_root getName]"
  }
  $iterm disconnect
}

# tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# launch buffers: the launch registers in groups side by side, each group on one buffer at its centre,
# every buffer on the mux, and the generator with the group nearest to it
set launch_buffers {}
if {$launch_root ne ""} {
  set registers {}
  set generator_pin ""
  foreach iterm $launch_pins {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set box [[$iterm getInst] getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
    } else {
      set generator_pin $iterm
    }
  }
  set registers [lsort -integer -index 0 $registers]
  set count [llength $registers]
  set centres {}
  for {set group 0} {$group < $launch_groups} {incr group} {
    set members [lrange $registers [expr {$group * $count / $launch_groups}] [expr {($group + 1) * $count / $launch_groups - 1}]]
    set xs [lmap member $members {lindex $member 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster $launch_buffer] clkbuf_launch_$group]
    set net [odb::dbNet_create $block clk_launch_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $launch_root
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [lindex $member 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend launch_buffers $buffer
    lappend centres $x
  }
  if {$generator_pin ne ""} {
    set box [[$generator_pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 0
    foreach centre $centres index [lsearch -all $centres *] {
      if {abs($centre - $x) < abs([lindex $centres $nearest] - $x)} {
        set nearest $index
      }
    }
    $generator_pin connect [[[lindex $launch_buffers $nearest] findITerm Y] getNet]
  }
}

# memories onto the nearest leaf buffer below their old clock net, gated branches left out
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [$load isInputSignal]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $leaves
}
# each memory gets a buffer of its own beside that leaf, on the leaf's input: a memory's clock pins are
# 25 fF each, and two of them on a register leaf left its registers at 74 ps of clock slew at TT against 60
# (run top-signoff-2)
set macro_pins {}
set macro_count 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register tree below [$root getName] for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clkbuf_macro_[incr macro_count]]
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked from [$buffer getName], beside [$best getName]"
}
connect_supplies

# timing with the tree: port budgets follow the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift delay: in shift mode the dac outputs are held against scan_clk's mean arrival over every register,
# which the lclk side reaches well before the core tree; delay cells on scan_clk's way into the mux that
# drives the launch buffers move shift timing alone, so the functional lclk tree and window stand, and
# the shortest chain that gives the hold margin at both corners is kept
proc shift_hold {ports} {
  set worst inf
  foreach corner {slow fast} {
    foreach port [get_ports $ports] {
      foreach path [find_timing_paths -from [get_clocks $::scan_clock] -to $port -path_delay min -corner $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

# the port behind an input pin, through buffers only
proc from_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set shift_chain {}
if {$launch_root ne "" && $scan_clock in [lmap clock [all_clocks] {get_name $clock}]} {
  set mux [[$launch_root getFirstOutput] getInst]
  set test_pin ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [from_port $iterm] eq $scan_clock} {
      set test_pin $iterm
    }
  }
  if {$test_pin eq ""} {
    fail "[$mux getName] drives the launch buffers but takes no $scan_clock"
  }
  set last [lindex $shift_delay_chains end]
  foreach chain $shift_delay_chains {
    set cells [insert_chain $test_pin $chain shift_delay]
    estimate_parasitics -placement
    set slack [shift_hold $window_ports]
    puts "shift delay {$chain}: dac hold in shift [format %.1f $slack] ps"
    set shift_chain $chain
    if {$slack >= $cts_hold_margin || $chain eq $last} {
      break
    }
    if {[llength $cells]} {
      set root [[[lindex $cells 0] findITerm A] getNet]
      $test_pin disconnect
      foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      $test_pin connect $root
    }
  }
}

# fclk delay: every chain of delay cells up to the set length is timed at the slow and the fast corner,
# each in a session of its own, and the one with the widest margin on both sides of the window is kept
proc chains {cells length} {
  if {$length == 0} {
    return [list {}]
  }
  set found [list {}]
  foreach index [lsearch -all $cells *] {
    foreach tail [chains [lrange $cells $index end] [expr {$length - 1}]] {
      lappend found [concat [lindex $cells $index] $tail]
    }
  }
  return [lsort -unique $found]
}

proc window_trials {odb candidates} {
  global design out_dir
  set results {}
  foreach corner {SS FF} {
    set report $out_dir/reports/fclk_trials_$corner.txt
    set log $out_dir/logs/fclk_window_$corner.log
    set env_args [list ODB=$odb CORNER=$corner CANDIDATES=$candidates WINDOW_REPORT=$report]
    if {[catch {exec env {*}$env_args openroad -no_init -exit -threads $::env(THREADS) flow/fclk_window.tcl > $log 2>@1}]} {
      fail "fclk window trial at $corner stopped, see $log"
    }
    set handle [open $report]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line chain setup hold
      dict lappend results $chain $setup $hold
    }
    close $handle
  }
  return $results
}

set generator_chain {}
if {$launch_root ne "" && $forwarded ne "NULL"} {
  write_db $out_dir/7_cts_tree.odb
  set trials [window_trials $out_dir/7_cts_tree.odb [chains $fclk_delay_cells $fclk_delay_length]]
  set best_margin -inf
  dict for {chain slacks} $trials {
    set margin [tcl::mathfunc::min {*}$slacks]
    if {$margin > $best_margin} {
      set best_margin $margin
      set generator_chain $chain
    }
  }
  puts "fclk delay chain {$generator_chain}, window margin [format %.1f $best_margin] ps"

  set port_buffer [[[$forwarded getNet] getFirstOutput] getInst]
  insert_chain [$port_buffer findITerm A] $generator_chain fclk_delay
  connect_supplies
  estimate_parasitics -placement
}

set window_objects [hold_window $window_ports $forwarded_port]

# repair, setup then hold
set_repair_cells
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_hold -hold_margin $cts_hold_margin

# the few endpoints that repair leaves, often on a net whose other load has no slack to give:
# for hold a delay cell right at the pin, for setup a repeater halfway along the pin's wire,
# each the first of its list that gives the margin without costing the other side
proc pin_slack {name side} {
  set worst inf
  foreach path [find_timing_paths -to [get_pins $name] -path_delay $side] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# path objects go stale once the netlist changes, so the endpoints are named first
proc failing_ends {side limit} {
  set names {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

proc mend {name side masters margin} {
  set other [dict get {min max max min} $side]
  set other_margin [expr {$side eq "min" ? 0 : $::cts_hold_margin}]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver [[$iterm getNet] getFirstOutput]
  set trials {}
  foreach master $masters {
    foreach share [expr {$side eq "max" ? {0.5 0.75 1.0} : {1.0}}] {
      lappend trials [list $master $share]
    }
  }
  foreach trial $trials {
    lassign $trial master share
    set cell [insert_chain $iterm [list $master] mend_$::mended]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x0 y0
      lassign [[$iterm getInst] getLocation] x1 y1
      $cell setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    }
    estimate_parasitics -placement
    set slack [pin_slack $name $side]
    puts "$name trial $master at $share: [format %.1f $slack] ps, other side [format %.1f [pin_slack $name $other]] ps"
    if {$slack >= $margin && [pin_slack $name $other] >= $other_margin} {
      puts "$name ([dict get {min hold max setup} $side]) mended by $master at $share of its wire: [format %.1f $slack] ps"
      incr ::mended
      return 1
    }
    set root [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    $iterm connect $root
  }
  estimate_parasitics -placement
  puts "$name ([dict get {min hold max setup} $side]) not mended: [format %.1f [pin_slack $name $side]] ps"
  return 0
}

set mended 0
foreach name [failing_ends max 0] {
  mend $name max $setup_mend_cells 0
}
foreach name [failing_ends min 0] {
  mend $name min $hold_mend_cells $cts_hold_margin
}
repair_hold -hold_margin $cts_hold_margin
release_window $window_objects

# legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/cts_placement_violations.json} message]} {
  fail "placement is not legal: $message"
}
check_macros
connect_supplies
check_supplies 1
check_constraints

# insertion and skew of each clock's registers, both corners
estimate_parasitics -placement
set report [open $out_dir/reports/clock_tree.txt w]
puts $report [format "%-10s %-6s %8s %8s %8s %8s %6s" clock corner min mean max skew sinks]
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-10s %-6s %8.1f %8.1f %8.1f %8.1f %6d" $clock $corner $low $mean $high [expr {$high - $low}] [llength $values]]
  }
}
close $report

# timing after repair; the window is judged below, one corner a session
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -format end >> $out_dir/reports/cts_paths.txt
report_worst_slack -max >> $out_dir/reports/cts_paths.txt
report_worst_slack -min >> $out_dir/reports/cts_paths.txt
report_tns >> $out_dir/reports/cts_paths.txt
report_design_area
write_db $out_dir/7_cts.odb
file delete $out_dir/7_cts_tree.odb

# the window as built
if {$launch_root ne ""} {
  set window [window_trials $out_dir/7_cts.odb [list {}]]
  set report [open $out_dir/reports/fclk_window.txt w]
  puts $report "delay chain {$generator_chain}"
  lassign [dict get $window {}] setup_slow hold_slow setup_fast hold_fast
  puts $report [format "slow setup %.1f hold %.1f ps" $setup_slow $hold_slow]
  puts $report [format "fast setup %.1f hold %.1f ps" $setup_fast $hold_fast]
  close $report
}
