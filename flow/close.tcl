source flow/common.tcl
source flow/repair.tcl
settings layers
settings route
settings eco
settings close
source flow/settings/synth.tcl

# The top's close stage, after its split: the last misses that the eco's rounds and the split leave on the
# routed top, each judged as sign-off judges it, and only the changed nets routed again.
#   drivers       a driver pin over the slew limit gets a stronger cell of its family (the split only
#                 splits loads, and a net with one load has none to split)
#   port registers a core_clk register of the command link whose clock pin alone sees too much slew joins a
#                 leaf beside it that keeps it within the limit; one that arrives too far from the mean gets
#                 a branch of its own from one level above its clock net's parent; no register moves
#   hold          every endpoint short of its margin in sign-off's own modes, one corner a session, gets a
#                 delay cell at the pin, and so does every endpoint that a re-clocked register now launches
#                 into short of it
# Settings: flow/settings/close.tcl.
#
# Sessions: this driver; the extraction (flow/extract.tcl); one hold session for each mode and corner
# (CLOSE_STEP=holds); the close itself (CLOSE_STEP=close); the route of what changed (flow/eco.tcl with
# ECO_ROUTE); fill, netlist and GDS (flow/final.tcl).
set input $out_dir/11_split.odb
set placed_db $out_dir/12_close_placed.odb
set output $out_dir/12_close.odb
set spef $out_dir/eco/extracted_close.spef
set hold_dir $out_dir/close

if {![info exists ::env(CLOSE_STEP)]} {
  file mkdir $out_dir/eco $hold_dir
  set log $out_dir/logs/close_extract.log
  if {[catch {exec env ODB=$input SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
                > $log 2>@1}]} {
    fail "the close stage's extraction stopped, see $log"
  }
  # the top's netlist, for the flat sessions
  set top_netlist $hold_dir/$design.v
  set log $out_dir/logs/close_netlist.log
  if {[catch {exec env CLOSE_STEP=netlist CLOSE_NETLIST=$top_netlist openroad -no_init -exit -threads 1 flow/close.tcl \
                > $log 2>@1}]} {
    fail "the close stage's netlist stopped, see $log"
  }
  # the hold sessions, each on one thread, at most close_sessions at once: the top through its lanes' views, and
  # the top with its lanes flat
  set sessions {}
  foreach mode $close_modes {
    foreach corner $close_corners {
      set list $hold_dir/holds_${mode}_$corner.txt
      file delete $list
      lappend sessions [list $list $out_dir/logs/close_holds_${mode}_$corner.log \
        env CLOSE_STEP=holds CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_LIST=$list THREADS=1 \
        openroad -no_init -exit -threads 1 flow/close.tcl]
    }
  }
  foreach mode $close_modes {
    foreach corner $close_corners {
      set list $hold_dir/flat_${mode}_$corner.txt
      file delete $list
      set role [dict get {SS slow FF fast TT typical} $corner]
      lappend sessions [list $list $out_dir/logs/close_flat_${mode}_$corner.log \
        env CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_LIST=$list CLOSE_TOP_NETLIST=$top_netlist CLOSE_TOP_SPEF=$spef \
        CLOSE_LANE_NETLIST=$close_lane_netlist CLOSE_LANE_SPEF=[string map [list ROLE $role] $close_lane_parasitics] \
        sta -no_init -no_splash -exit -threads 1 flow/close_flat.tcl]
    }
  }
  set running {}
  while {[llength $sessions] || [dict size $running]} {
    while {[llength $sessions] && [dict size $running] < $close_sessions} {
      set sessions [lassign $sessions session]
      lassign $session list log
      set pid [exec {*}[lrange $session 2 end] > $log 2>@1 &]
      dict set running $pid [list $list $log]
    }
    after 5000
    dict for {pid session} $running {
      if {[catch {exec kill -0 $pid}]} {
        dict unset running $pid
        lassign $session list log
        if {![file exists $list]} {
          catch {puts [exec tail -n 20 $log]}
          fail "the hold session of $log wrote no list"
        }
        set handle [open $list]
        set text [read $handle]
        close $handle
        if {![regexp -line {^done ([0-9]+) endpoints} $text -> count]} {
          fail "the hold list $list has no closing line"
        }
        puts "close: [file rootname [file tail $list]]: $count endpoints short of their margin"
      }
    }
  }

  set log $out_dir/logs/close_repair.log
  if {[catch {exec env CLOSE_STEP=close openroad -no_init -exit -threads $::env(THREADS) flow/close.tcl > $log 2>@1}]} {
    catch {puts [exec tail -n 20 $log]}
    fail "the close stopped, see $log"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[string match "close*" $line]} {
      puts $line
    }
  }
  if {![regexp -line {^close: ([0-9]+) cells added, resized or moved} $text -> changed]} {
    fail "the close reported no count of changed cells, see $log"
  }
  if {$changed == 0} {
    file copy -force $input $output
  } else {
    set unroute {}
    for {set attempt 1} {1} {incr attempt} {
      set log $out_dir/logs/close_route_$attempt.log
      puts "close route $attempt: [clock format [clock seconds] -format %T]"
      if {![catch {exec env ECO_ROUTE=1 ECO_ROUND=close ECO_INPUT=$placed_db ECO_OUTPUT=$output \
                     ECO_UNROUTE=$unroute openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl \
                     > $log 2>@1}]} {
        break
      }
      set handle [open $log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![llength $pins] || $attempt >= $eco_route_attempts} {
        catch {puts [exec tail -n 20 $log]}
        fail "the close's route stopped, see $log"
      }
      foreach {line pin} $pins {
        puts "close: DRT-1231 on $pin"
        lappend unroute $pin
      }
    }
  }
  set log $out_dir/logs/close_final.log
  if {[catch {exec env FINAL_SOURCE=$output openroad -no_init -exit -threads $::env(THREADS) flow/final.tcl \
                > $log 2>@1}]} {
    fail "the close stage's final step stopped, see $log"
  }
  exit
}

if {$::env(CLOSE_STEP) eq "netlist"} {
  read_kit SS
  read_db $input
  write_verilog $::env(CLOSE_NETLIST)
  exit
}

# one mode at one corner, with sign-off's constraints for the mode and the lanes as their views: every endpoint
# inside the top short of the margin, with its slack, one a line, then a closing line with the count; the lanes'
# input pins are judged flat (flow/close_flat.tcl) and left out here
if {$::env(CLOSE_STEP) eq "holds"} {
  set mode $::env(CLOSE_MODE)
  set corner $::env(CLOSE_CORNER)
  read_kit $corner
  read_db $input
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints sdc/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  set lanes [split [string trim $::env(BLACK_BOXES)]]
  set lines {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $close_hold_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $lanes} {
      continue
    }
    lappend lines [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
  }
  set handle [open $::env(CLOSE_LIST) w]
  foreach line $lines {
    puts $handle $line
  }
  puts $handle "done [llength $lines] endpoints"
  close $handle
  exit
}

# the close itself, on the extraction of the split's result at SS and FF
read_kit SS FF
read_db $input
foreach role {slow fast} {
  read_spef -corner $role $spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
set block [ord::get_db_block]
set db [ord::get_db]
set_repair_cells

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set_global_routing_layer_adjustment [join $signal_layers($design) -] $route_adjustment
global_route -start_incremental

# pins over the slew limit, each with its limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit]} {
      dict set found $name $limit
    } elseif {[string match *VIOLATED* $line]} {
      fail "unparsed line in the slew report: $line"
    }
  }
  if {[sta::max_slew_violation_count] > 0 && ![dict size $found]} {
    fail "sta counts [sta::max_slew_violation_count] pins over the slew limit, and its report lists none"
  }
  return $found
}

# a cell's family, drive and flavour from its name (INVx2_ASAP7_75t_R: INV, 2, R; INVxp67: 0.67)
proc cell_drive {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $name -> family fraction drive flavour]} {
    return ""
  }
  return [list $family [expr {$fraction eq "p" ? "0.$drive" : $drive}] $flavour]
}

# the cells of a family and flavour stronger than the named one, weakest first, none that repair may not use
proc stronger_cells {name} {
  set own [cell_drive $name]
  if {$own eq ""} {
    return {}
  }
  lassign $own family drive flavour
  set found {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set other [get_name $cell]
    set theirs [cell_drive $other]
    if {$theirs eq "" || [lindex $theirs 0] ne $family || [lindex $theirs 1] <= $drive} {
      continue
    }
    set allowed 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $other]} {
        set allowed 0
      }
    }
    if {$allowed} {
      lappend found [list $other [lindex $theirs 1]]
    }
  }
  return [lmap item [lsort -real -index 1 [lsort -unique $found]] {lindex $item 0}]
}

# the worst slew, at either corner, on the nets of a driver pin's cell: every pin of its output net, and of each
# net into its inputs, whose drivers see the new cell's input
proc net_slew {pin} {
  set worst 0.0
  foreach net [get_nets -of_objects [get_pins -of_objects [$pin instance]]] {
    foreach other [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $other slew_max])}]
    }
  }
  return $worst
}

set sized 0
set repeated 0
dict for {name limit} [slew_violators] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    puts "close: slew over the limit at the load pin $name, left to the split"
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set original [[$inst getMaster] getName]
  set target [expr {$limit * (1.0 - $close_slew_margin / 100.0)}]
  set before [net_slew $pin]
  set done 0
  foreach cell [stronger_cells $original] {
    replace_cell [[get_pins $name] instance] $cell
    set after [net_slew [get_pins $name]]
    if {$after <= $target} {
      puts [format "close: driver %s %s to %s, slew %.1f to %.1f ps (at most %.1f)" [$inst getName] $original $cell $before $after $target]
      incr sized
      set done 1
      break
    }
  }
  if {$done} {
    continue
  }
  # the wire itself keeps the far end over the target whatever drives it: the driver stays as it was, and a
  # repeater halfway to its loads' centre takes them
  replace_cell [[get_pins $name] instance] $original
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] -> dx dy
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
    set cx [expr {$cx + $x / double([llength $loads])}]
    set cy [expr {$cy + $y / double([llength $loads])}]
  }
  set x [ord::dbu_to_microns [expr {round(($dx + $cx) / 2)}]]
  set y [ord::dbu_to_microns [expr {round(($dy + $cy) / 2)}]]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $close_repeater_cell -location [list $x $y] -buffer_name close_repeater]
  puts [format "close: driver %s (%s) at %.1f ps, which no cell of its family brings to %.1f at its loads: repeater %s at %s %s um for %d loads" \
          [$inst getName] $original $before $target [get_full_name $buffer] $x $y [llength $loads]]
  incr repeated
}
puts "close: $repeated repeaters"
puts "close: $sized drivers resized"

# the command link's registers, as the eco names them: every register on a path from or to the ports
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

# the first cell above a clock net that is not a plain buffer (a clock gate, an inverter, the clock mux), or the
# port: two registers under the same one get the same clock
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return "cell [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# worst setup slack of the paths into a pin, or from a register's clock pin
proc worst_slack {side args} {
  set worst inf
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# a net that feeds a buffer's input is above the leaves; the buffer two levels above a register on a leaf, or
# the one that drives a register that hangs on a net above the leaves
proc feeds_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc branch_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set parent [$driver getInst]
  if {![feeds_buffer $net]} {
    set inputs [signal_inputs $parent]
    if {[llength $inputs] != 1 || [set above [[lindex $inputs 0] getNet]] eq "NULL" || [$above getFirstOutput] eq "NULL"} {
      return ""
    }
    set parent [[$above getFirstOutput] getInst]
  }
  set inputs [signal_inputs $parent]
  if {![string match BUF* [[$parent getMaster] getName]] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    return ""
  }
  return $parent
}

set reconnected 0
set clock_nets {}
set relaunched {}
set branches {}
dict for {clock patterns} $close_port_registers {
  set found [dict get [::clock_arrival::latencies] $clock]
  set sums {}
  dict for {pin corners} $found {
    dict for {corner seconds} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $found]}}]
  # each register's offset (ps, worst corner) and clock-pin slew; each leaf's worst over its registers
  set registers {}
  set leaves {}
  dict for {pin corners} $found {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_name [$pin port]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set offset 0.0
    dict for {corner seconds} $corners {
      set offset [expr {max($offset, abs($seconds - [dict get $means $corner]) * 1e12)}]
    }
    set slew [get_property $pin slew_max]
    set net [$iterm getNet]
    dict set registers [get_full_name [$pin instance]] [list $offset $slew $iterm $pin]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      dict set leaves $name [list 0.0 0.0 $net]
    }
    lassign [dict get $leaves $name] worst_offset worst_slew
    dict set leaves $name [list [expr {max($worst_offset, $offset)}] [expr {max($worst_slew, $slew)}] $net]
  }
  set good {}
  dict for {name leaf} $leaves {
    lassign $leaf offset slew net
    if {$offset <= $close_port_skew - $close_leaf_keep && $slew <= $close_leaf_slew && [$net getFirstOutput] ne "NULL"
        && ![feeds_buffer $net]} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend good [list $net $x $y [clock_source $net] $offset]
    }
  }
  puts "close: $clock: [dict size $found] registers, [dict size $leaves] clock nets with registers, [llength $good] leaves within [expr {$close_port_skew - $close_leaf_keep}] ps and $close_leaf_slew ps of slew"
  set taken {}
  foreach name [port_registers $patterns] {
    if {![dict exists $registers $name]} {
      continue
    }
    lassign [dict get $registers $name] offset slew iterm clock_pin
    if {$offset <= $close_port_skew && $slew <= $close_clock_slew} {
      continue
    }
    set old [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    # a register that only sees too much slew joins the nearest leaf within close_reconnect_radius um whose
    # registers keep close_leaf_keep ps inside the limit, and stays where it is
    if {$offset <= $close_port_skew} {
      set source [clock_source $old]
      set best ""
      set best_distance inf
      foreach leaf $good {
        lassign $leaf net lx ly leaf_source
        if {$net eq $old || $leaf_source ne $source || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $close_leaf_moves} {
          continue
        }
        set distance [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
        if {$distance <= $close_reconnect_radius && $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict incr taken [$best getName]
        lappend clock_nets $old $best
        dict set relaunched $name $clock_pin
        incr reconnected
        puts [format "close: port register %s %.1f ps from the mean at %.1f ps of slew, from %s onto %s, whose buffer stands %.1f um away" \
                $name $offset $slew [$old getName] [$best getName] $best_distance]
        continue
      }
    }
    # any other gets a branch of its own, from the net above its clock net's parent buffer
    set parent [branch_parent $old]
    if {$parent eq ""} {
      puts [format "close: port register %s %.1f ps from the mean at %.1f ps of slew, on %s, which has no plain buffer above it to branch from" \
              $name $offset $slew [$old getName]]
      continue
    }
    dict lappend branches [$parent getName] [list $name $iterm $clock_pin $offset $slew]
  }
}
puts "close: $reconnected port registers onto a nearer leaf"

# a branch: a copy of the parent buffer beside it on the parent's input net, so that it starts where the parent
# does, and a second copy close_branch_share of the way from the parent to its registers' centre, which drives
# them, at most close_branch_loads registers a branch
set branched 0
dict for {parent_name members} $branches {
  set parent [$block findInst $parent_name]
  set master [$parent getMaster]
  set tap [[lindex [signal_inputs $parent] 0] getNet]
  lassign [$parent getLocation] px py
  for {set first 0} {$first < [llength $members]} {incr first $close_branch_loads} {
    set group [lrange $members $first [expr {$first + $close_branch_loads - 1}]]
    set cx 0.0
    set cy 0.0
    foreach member $group {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      set cx [expr {$cx + $x / double([llength $group])}]
      set cy [expr {$cy + $y / double([llength $group])}]
    }
    set index [dict size $relaunched]
    set head [odb::dbInst_create $block $master close_branch_${index}_a]
    $head setLocation $px $py
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $tap
    set middle [odb::dbNet_create $block close_branch_net_${index}_a]
    $middle setSigType CLOCK
    [$head findITerm Y] connect $middle
    set tail [odb::dbInst_create $block $master close_branch_${index}_b]
    set bx [expr {round($px + $close_branch_share * ($cx - $px))}]
    set by [expr {round($py + $close_branch_share * ($cy - $py))}]
    $tail setLocation $bx $by
    $tail setPlacementStatus PLACED
    [$tail findITerm A] connect $middle
    set end [odb::dbNet_create $block close_branch_net_${index}_b]
    $end setSigType CLOCK
    [$tail findITerm Y] connect $end
    puts [format "close: branch %s and %s (%s) from %s's input net %s, the second at %.1f %.1f um" [$head getName] [$tail getName] \
            [$master getName] $parent_name [$tap getName] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
    foreach member $group {
      lassign $member name iterm clock_pin offset slew
      lappend clock_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $end
      dict set relaunched $name $clock_pin
      incr branched
      puts [format "close: port register %s %.1f ps from the mean at %.1f ps of slew onto %s" $name $offset $slew [$end getName]]
    }
  }
}
puts "close: $branched port registers on branches of their own"

# from here on the nets are estimated from placement, as the new cells and the changed clock nets have no route
estimate_parasitics -placement

# the changed registers on those estimates, against the mean on the same estimates: a record, not a judgement,
# since a clock net's estimate is no guide to its route
if {[dict size $relaunched]} {
  dict for {clock patterns} $close_port_registers {
    set found [dict get [::clock_arrival::latencies] $clock]
    set sums {}
    dict for {pin corners} $found {
      dict for {corner seconds} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
      }
    }
    set means [dict map {corner sum} $sums {expr {$sum / [dict size $found]}}]
    dict for {pin corners} $found {
      set name [get_full_name [$pin instance]]
      if {[dict exists $relaunched $name]} {
        set text ""
        dict for {corner seconds} $corners {
          append text [format " %s %+.1f ps" $corner [expr {($seconds - [dict get $means $corner]) * 1e12}]]
        }
        puts [format "close: estimate of %s:%s from the mean, %.1f ps of clock slew" $name $text [get_property $pin slew_max]]
      }
    }
  }
}

# the hold needs: sign-off's modes and corners from the hold sessions, and the endpoints that a re-clocked
# register now launches into short of the margin, on the flow's constraints
set needs {}
proc need {name value} {
  if {![dict exists $::needs $name] || [dict get $::needs $name] < $value} {
    dict set ::needs $name $value
  }
}
foreach mode $close_modes {
  foreach corner $close_corners {
    set handle [open $hold_dir/holds_${mode}_$corner.txt]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
        need $name [expr {$close_hold_margin - $slack}]
      } elseif {$line ne "" && ![string match "done *" $line]} {
        fail "unparsed line in the hold list of $mode at $corner: $line"
      }
    }
    close $handle
    # flat: the top's driver across the boundary names the net, and the lane's pins on it take the need
    set handle [open $hold_dir/flat_${mode}_$corner.txt]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+) ([0-3]) (-?[0-9.]+) (\S+)$} $line -> driver lane slack end]} {
        set pin [get_pins -quiet $driver]
        if {![llength $pin]} {
          set pin [get_ports -quiet $driver]
        }
        if {[llength $pin] != 1} {
          fail "the flat hold list of $mode at $corner names $driver, which is no pin of the top"
        }
        set net [expr {[$pin is_top_level_port] ? [[sta::sta_to_db_port $pin] getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
        set found 0
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getName] eq "u_lane$lane" && [$iterm isInputSignal]} {
            need [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] [expr {$close_hold_margin - $slack}]
            incr found
          }
        }
        if {!$found} {
          fail "the flat hold list of $mode at $corner names $driver, whose net reaches no input of u_lane$lane"
        }
      } elseif {$line ne "" && ![string match "done *" $line]} {
        fail "unparsed line in the flat hold list of $mode at $corner: $line"
      }
    }
    close $handle
  }
}
puts "close: [dict size $needs] endpoints short of their hold margin in sign-off's modes and corners"
dict for {name clock_pin} $relaunched {
  foreach path [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $close_hold_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set value [expr {$close_hold_margin - [get_property $path slack]}]
    if {$value > 0} {
      need [get_full_name $pin] $value
      puts [format "close: %s, launched by %s on its new leaf, %.1f ps short of its hold margin" [get_full_name $pin] $name $value]
    }
  }
}

# a delay cell right at the pin, the first of the list that gives the slack needed, on the same estimates
# before and after, and leaves setup at the pin above the floor
proc pin_slack {name side} {
  return [worst_slack $side -to [get_pins $name]]
}
set mended 0
set unmended 0
dict for {name need} $needs {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] -> x y
  set hold_before [pin_slack $name min]
  set setup_before [pin_slack $name max]
  set done 0
  if {$hold_before == inf} {
    puts "close: hold at $name not mended, no path ends there on the flow's constraints"
    incr unmended
    continue
  }
  foreach master $close_hold_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master] close_hold_$mended]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block close_hold_net_$mended]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output_net
    $iterm connect $output_net
    estimate_parasitics -placement
    set hold [pin_slack $name min]
    set setup [pin_slack $name max]
    if {$hold - $hold_before >= $need && $setup >= min($close_setup_floor, $setup_before)} {
      puts [format "close: hold at %s mended by %s, %.1f ps gained of %.1f needed, setup %.1f ps" $name $master [expr {$hold - $hold_before}] $need $setup]
      incr mended
      set done 1
      break
    }
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    $iterm connect $net
  }
  if {!$done} {
    estimate_parasitics -placement
    puts [format "close: hold at %s not mended, %.1f ps needed" $name $need]
    incr unmended
  }
}
puts "close: $mended hold endpoints mended, $unmended not"

# the unchanged cells locked while the new and resized ones are legalized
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

# the wires of every net on a new, resized or moved cell, and of each clock net that a register left or joined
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
foreach net [lsort -unique $clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "close: $changed cells added, resized or moved"
write_db $placed_db
