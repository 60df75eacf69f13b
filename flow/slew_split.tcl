source flow/common.tcl
source flow/repair.tcl
settings layers
settings route
settings eco
settings split

# The split stage, after the eco: every routed net with a load over the slew limit on the extraction of
# the eco's result has its loads split into groups of at most split_loads, by position, each group behind
# a buffer of its own (split_cell) at the group's centre, driven from the net's driver. The eco's last
# round repairs on the route before it, so a buffer that its repair_design makes is never timed on its own
# route: in the lane built at commit 69d5d88 such a buffer of round 3 (a BUFx24 into 66 scan-enable loads)
# stood 27 ps over the limit at FF on the sign-off run's parasitics (run lane-signoff-12). Nothing else is
# repaired here, and only the split nets are routed again.
#
# Sessions, as in the eco: this driver; the extraction (flow/extract.tcl); the split (SPLIT_STEP=split);
# the route of what changed (flow/eco.tcl with ECO_ROUTE); fill, netlist and GDS (flow/final.tcl).
set input $out_dir/10_eco.odb
set placed_db $out_dir/11_split_placed.odb
set output $out_dir/11_split.odb

if {![info exists ::env(SPLIT_STEP)]} {
  file mkdir $out_dir/eco
  set spef $out_dir/eco/extracted_split.spef
  set log $out_dir/logs/split_extract.log
  if {[catch {exec env ODB=$input SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
                > $log 2>@1}]} {
    fail "the split stage's extraction stopped, see $log"
  }
  set log $out_dir/logs/split_repair.log
  if {[catch {exec env SPLIT_STEP=split SPLIT_SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) \
                flow/slew_split.tcl > $log 2>@1}]} {
    catch {puts [exec tail -n 20 $log]}
    fail "the split stopped, see $log"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[string match "split*" $line]} {
      puts $line
    }
  }
  if {![regexp -line {^split: ([0-9]+) nets split} $text -> nets]} {
    fail "the split reported no count of split nets, see $log"
  }
  if {$nets == 0} {
    file copy -force $input $output
  } else {
    set unroute {}
    for {set attempt 1} {1} {incr attempt} {
      set log $out_dir/logs/split_route_$attempt.log
      puts "split route $attempt: [clock format [clock seconds] -format %T]"
      if {![catch {exec env ECO_ROUTE=1 ECO_ROUND=split ECO_INPUT=$placed_db ECO_OUTPUT=$output \
                     ECO_UNROUTE=$unroute openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl \
                     > $log 2>@1}]} {
        break
      }
      set handle [open $log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![llength $pins] || $attempt >= $eco_route_attempts} {
        catch {puts [exec tail -n 20 $log]}
        fail "the split's route stopped, see $log"
      }
      foreach {line pin} $pins {
        puts "split: DRT-1231 on $pin"
        lappend unroute $pin
      }
    }
  }
  set log $out_dir/logs/split_final.log
  if {[catch {exec env FINAL_SOURCE=$output openroad -no_init -exit -threads $::env(THREADS) flow/final.tcl \
                > $log 2>@1}]} {
    fail "the split stage's final step stopped, see $log"
  }
  exit
}

# the split itself, on the extraction of the eco's result at SS and FF
read_kit SS FF
read_db $input
foreach {corner role} {SS slow FF fast} {
  read_spef -corner $role $::env(SPLIT_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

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
puts "split: [llength $names] pins over the slew limit"
set nets {}
foreach name $names {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} {
    puts "split: slew over the limit at the driver pin $name, left as it is"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    puts "split: $name is on a clock or supply net, left as it is"
    continue
  }
  lappend nets [$net getName]
}
set nets [lsort -unique $nets]

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set_global_routing_layer_adjustment [join $signal_layers($design) -] $route_adjustment
global_route -start_incremental
set block [ord::get_db_block]
foreach name $nets {
  # the loads in order along the longer side of their box, cut into runs of at most split_loads
  set loads {}
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
    lappend loads [list $load $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set key [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
                 [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set loads [lsort -integer -index $key $loads]
  set groups [expr {int(ceil([llength $loads] / double($split_loads)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set cx 0.0
    set cy 0.0
    foreach load $group {
      set cx [expr {$cx + [lindex $load 1] / double([llength $group])}]
      set cy [expr {$cy + [lindex $load 2] / double([llength $group])}]
    }
    set x [ord::dbu_to_microns [expr {round($cx)}]]
    set y [ord::dbu_to_microns [expr {round($cy)}]]
    set buffer [insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $split_cell \
                  -location [list $x $y] -buffer_name slew_split]
    puts "split: [get_full_name $buffer] on $name at $x $y um, driving [llength $group] of its [llength $loads] loads"
  }
}

# the unchanged cells locked while the new ones are legalized, and the wires of every net on a new or
# moved cell taken up for the router
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
global_route -end_incremental
puts "split: $changed cells added or moved"
puts "split: [llength $nets] nets split"
write_db $placed_db
