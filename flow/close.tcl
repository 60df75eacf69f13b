source flow/common.tcl
source flow/repair.tcl
settings layers
settings route
settings eco
settings close
source flow/settings/synth.tcl

# The top's close stage, after its split: the last misses that the eco's rounds and the split leave on the
# routed top, each judged as sign-off judges it, and only the changed nets routed again. It runs in rounds:
# each round extracts its input, times it, mends what misses and routes what it changed; the next round times
# that route. A round that finds nothing to change ends the stage, and after close_rounds rounds that change
# something, one more timing round reports what its route leaves and changes nothing.
#   drivers       a pin over the slew limit: its net's driver gets a stronger cell of its family, judged on the
#                 extracted route of its nets; where no cell does, a repeater at half the routed length to the
#                 farthest load over the limit takes the loads, and the next round judges it on its own route
#   port registers a core_clk register of the command link whose clock pin alone sees too much slew joins a
#                 leaf beside it that keeps it within the limit; one that arrives too far from the mean gets
#                 a branch of its own from one or two levels above its clock net's parent, or, on a branch
#                 of an earlier round, that branch's second buffer moves; both are judged on placement
#                 estimates calibrated against the extraction, where the legalizer puts the cells; no
#                 register moves
#   hold          every endpoint short of its margin in sign-off's own modes, one corner a session, gets a
#                 delay cell at the pin, and so does every endpoint that a re-clocked register now launches
#                 into short of it; the margin is wider where a clock net above either register is routed again
# Settings: flow/settings/close.tcl.
#
# Sessions: this driver; per round the extraction (flow/extract.tcl), the netlist (CLOSE_STEP=netlist), one
# hold session for each mode and corner (CLOSE_STEP=holds, flow/close_flat.tcl), the close itself
# (CLOSE_STEP=close) and the route of what changed (flow/eco.tcl with ECO_ROUTE); then fill, netlist and GDS
# (flow/final.tcl).
set output $out_dir/12_close.odb
set hold_dir $out_dir/close

if {![info exists ::env(CLOSE_STEP)]} {
  file mkdir $out_dir/eco $hold_dir
  set source $out_dir/11_split.odb
  for {set round 1} {1} {incr round} {
    set check [expr {$round > $close_rounds}]
    set spef $out_dir/eco/extracted_close_round$round.spef
    set lists $hold_dir/round$round
    file delete -force $lists
    file mkdir $lists
    puts "close round $round[expr {$check ? ", timing only" : ""}]: [clock format [clock seconds] -format %T]"
    set log $out_dir/logs/close_extract_round$round.log
    if {[catch {exec env ODB=$source SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
                  > $log 2>@1}]} {
      fail "the close stage's extraction stopped, see $log"
    }
    # the top's netlist, for the flat sessions
    set top_netlist $lists/$design.v
    set log $out_dir/logs/close_netlist_round$round.log
    if {[catch {exec env CLOSE_STEP=netlist CLOSE_INPUT=$source CLOSE_NETLIST=$top_netlist openroad -no_init -exit \
                  -threads 1 flow/close.tcl > $log 2>@1}]} {
      fail "the close stage's netlist stopped, see $log"
    }
    # the hold sessions, each on one thread, at most close_sessions at once: the top through its lanes' views,
    # and the top with its lanes flat
    set sessions {}
    foreach mode $close_modes {
      foreach corner $close_corners {
        lappend sessions [list $lists/holds_${mode}_$corner.txt $out_dir/logs/close_holds_round${round}_${mode}_$corner.log \
          env CLOSE_STEP=holds CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_INPUT=$source CLOSE_SPEF=$spef \
          CLOSE_LIST=$lists/holds_${mode}_$corner.txt THREADS=1 openroad -no_init -exit -threads 1 flow/close.tcl]
      }
    }
    foreach mode $close_modes {
      foreach corner $close_corners {
        set role [dict get {SS slow FF fast TT typical} $corner]
        lappend sessions [list $lists/flat_${mode}_$corner.txt $out_dir/logs/close_flat_round${round}_${mode}_$corner.log \
          env CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_LIST=$lists/flat_${mode}_$corner.txt CLOSE_TOP_NETLIST=$top_netlist \
          CLOSE_TOP_SPEF=$spef CLOSE_LANE_NETLIST=$close_lane_netlist \
          CLOSE_LANE_SPEF=[string map [list ROLE $role] $close_lane_parasitics] \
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
          puts "close: round $round, [file rootname [file tail $list]]: $count endpoints within $close_list_margin ps"
        }
      }
    }

    set placed_db $out_dir/12_close_round${round}_placed.odb
    set log $out_dir/logs/close_round$round.log
    if {[catch {exec env CLOSE_STEP=close CLOSE_ROUND=$round CLOSE_CHECK=$check CLOSE_INPUT=$source CLOSE_SPEF=$spef \
                  CLOSE_LISTS=$lists CLOSE_PLACED=$placed_db openroad -no_init -exit -threads $::env(THREADS) flow/close.tcl \
                  > $log 2>@1}]} {
      catch {puts [exec tail -n 20 $log]}
      fail "the close of round $round stopped, see $log"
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
      fail "the close of round $round reported no count of changed cells, see $log"
    }
    if {$check} {
      puts "close: the route of round [expr {$round - 1}] leaves $changed cells that a further round would change; none changed"
      break
    }
    if {$changed == 0} {
      break
    }
    set routed $out_dir/12_close_round$round.odb
    set unroute {}
    for {set attempt 1} {1} {incr attempt} {
      set log $out_dir/logs/close_route_round${round}_$attempt.log
      puts "close route, round $round, attempt $attempt: [clock format [clock seconds] -format %T]"
      if {![catch {exec env ECO_ROUTE=1 ECO_ROUND=close$round ECO_INPUT=$placed_db ECO_OUTPUT=$routed \
                     ECO_UNROUTE=$unroute openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl \
                     > $log 2>@1}]} {
        break
      }
      set handle [open $log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![llength $pins] || $attempt >= $eco_route_attempts} {
        catch {puts [exec tail -n 20 $log]}
        fail "the close's route of round $round stopped, see $log"
      }
      foreach {line pin} $pins {
        puts "close: DRT-1231 on $pin"
        lappend unroute $pin
      }
    }
    set source $routed
  }
  file copy -force $source $output
  set log $out_dir/logs/close_final.log
  if {[catch {exec env FINAL_SOURCE=$output openroad -no_init -exit -threads $::env(THREADS) flow/final.tcl \
                > $log 2>@1}]} {
    fail "the close stage's final step stopped, see $log"
  }
  exit
}

set input $::env(CLOSE_INPUT)
if {$::env(CLOSE_STEP) ne "netlist"} {
  set spef $::env(CLOSE_SPEF)
}

if {$::env(CLOSE_STEP) eq "netlist"} {
  read_kit SS
  read_db $input
  write_verilog $::env(CLOSE_NETLIST)
  exit
}

# one mode at one corner, with sign-off's constraints for the mode and the lanes as their views: every endpoint
# inside the top within close_list_margin, with its slack and the pin its path starts from, one a line, then a
# closing line with the count; the lanes' input pins are judged flat (flow/close_flat.tcl) and left out here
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
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $close_list_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $lanes} {
      continue
    }
    lappend lines [format "%s %.2f %s" [get_full_name $pin] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  set handle [open $::env(CLOSE_LIST) w]
  foreach line $lines {
    puts $handle $line
  }
  puts $handle "done [llength $lines] endpoints"
  close $handle
  exit
}

# the close itself, on the extraction of the round's input at SS and FF; in the timing round (CLOSE_CHECK=1) it
# reports what it would change and writes nothing
set round $::env(CLOSE_ROUND)
set check $::env(CLOSE_CHECK)
set hold_dir $::env(CLOSE_LISTS)
set placed_db $::env(CLOSE_PLACED)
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

# the timer's pin of a full name, whose brackets may be part of the name and no bus index
proc timer_pin {name {quiet 0}} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    if {$quiet} {
      return ""
    }
    fail "no single pin of the top is named $name"
  }
  return $pin
}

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

# the routed wire of a net as segments {x1 y1 x2 y2} (dbu) between the points of its paths
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set id [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      dict set points [$decoder getJunctionId] $point
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} {
        dict set points [$decoder getJunctionId] $previous
      }
    }
  }
  $decoder -delete
  return $segments
}

# the node nearest a point
proc nearest {nodes xy} {
  set best ""
  set best_distance inf
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - [lindex $xy 0]) + abs([lindex $node 1] - [lindex $xy 1])}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# the point at half the routed length from a net's driver to the load farthest along the route among the
# given loads, {x y length} in dbu, or "" where the wire does not join them: the wire's points form a graph,
# each segment split where another path starts on it, and the driver and each load take the nearest point
proc routed_midpoint {net driver_xy load_xys} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set segments [wire_segments $wire]
  set nodes {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set nodes "$x1 $y1" 1
    dict set nodes "$x2 $y2" 1
  }
  set edges {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on [list [list $x1 $y1] [list $x2 $y2]]
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend on [list $x $y]
      }
    }
    set key [expr {$x1 == $x2 ? 1 : 0}]
    set on [lsort -integer -index $key [lsort -integer -index [expr {1 - $key}] $on]]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}]]
      set b [lindex $on $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  # the router's paths can end a via's offset short of the path they join: points within close_wire_gap um
  # are joined
  set gap [expr {round($::close_wire_gap * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nodes [dict keys $edges]
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    lassign [lindex $nodes $i] ax ay
    for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
      lassign [lindex $nodes $j] bx by
      set length [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$length <= $gap} {
        dict lappend edges [list $ax $ay] [list [list $bx $by] $length]
        dict lappend edges [list $bx $by] [list [list $ax $ay] $length]
      }
    }
  }
  # a route can also reach a pin at one access point and leave it from another: the points on or beside one
  # pin of the net are joined through it
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set on {}
    foreach node $nodes {
      lassign $node x y
      if {$x >= [$box xMin] - $gap && $x <= [$box xMax] + $gap && $y >= [$box yMin] - $gap && $y <= [$box yMax] + $gap} {
        lappend on $node
      }
    }
    foreach a $on {
      foreach b $on {
        if {$a ne $b} {
          dict lappend edges $a [list $b [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
        }
      }
    }
  }
  if {![dict size $edges]} {
    return ""
  }
  set start [nearest [dict keys $edges] $driver_xy]
  # shortest routed distance from the driver to every point
  set distance [dict create $start 0]
  set previous {}
  set open [list $start]
  set done {}
  while {[llength $open]} {
    set node ""
    foreach candidate $open {
      if {$node eq "" || [dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    foreach edge [dict get $edges $node] {
      lassign $edge other length
      if {[dict exists $done $other]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $other] || $through < [dict get $distance $other]} {
        if {![dict exists $distance $other]} {
          lappend open $other
        }
        dict set distance $other $through
        dict set previous $other $node
      }
    }
  }
  set far ""
  foreach xy $load_xys {
    set node [nearest [dict keys $edges] $xy]
    if {![dict exists $distance $node]} {
      return ""
    }
    if {$far eq "" || [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }
  set total [dict get $distance $far]
  set half [expr {$total / 2.0}]
  set node $far
  while {[dict exists $previous $node]} {
    set before [dict get $previous $node]
    if {[dict get $distance $before] <= $half} {
      set share [expr {($half - [dict get $distance $before]) / double([dict get $distance $node] - [dict get $distance $before])}]
      set x [expr {round([lindex $before 0] + $share * ([lindex $node 0] - [lindex $before 0]))}]
      set y [expr {round([lindex $before 1] + $share * ([lindex $node 1] - [lindex $before 1]))}]
      return [list $x $y $total]
    }
    set node $before
  }
  return [list {*}$start $total]
}

# each pin over the limit names the driver of its net: an output pin itself, a load pin its net's driver in the
# top (a port or a lane's output is left as it is, with a line)
set drivers {}
dict for {name limit} [slew_violators] {
  set pin [timer_pin $name]
  set loads {}
  if {[get_property $pin direction] ne "output"} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
      puts "close: slew over the limit at the load pin $name, whose net no cell of the top drives"
      continue
    }
    set loads [list $name]
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [timer_pin $name]
    set name [get_full_name $pin]
  }
  if {![dict exists $drivers $name]} {
    dict set drivers $name [list $limit {}]
  }
  lassign [dict get $drivers $name] worst_limit over
  dict set drivers $name [list [expr {min($worst_limit, $limit)}] [concat $over $loads]]
}

set sized 0
set repeated 0
dict for {name item} $drivers {
  lassign $item limit over
  set pin [timer_pin $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set original [[$inst getMaster] getName]
  set target [expr {$limit * (1.0 - $close_slew_margin / 100.0)}]
  set before [net_slew $pin]
  set done 0
  foreach cell [stronger_cells $original] {
    replace_cell [[timer_pin $name] instance] $cell
    set after [net_slew [timer_pin $name]]
    if {$after <= $target} {
      puts [format "close: driver %s %s to %s, slew %.1f to %.1f ps (at most %.1f) on its extracted nets" \
              [$inst getName] $original $cell $before $after $target]
      incr sized
      set done 1
      break
    }
  }
  if {$done} {
    continue
  }
  # the wire itself keeps the far end over the target whatever drives it: the driver stays as it was, and a
  # repeater at half the routed length to the farthest load over the limit takes every load over it and every
  # load nearer it than the driver
  replace_cell [[timer_pin $name] instance] $original
  set net [[sta::sta_to_db_pin [timer_pin $name]] getNet]
  lassign [[sta::sta_to_db_pin [timer_pin $name]] getAvgXY] -> dx dy
  set loads [get_pins -of_objects [get_nets -of_objects [timer_pin $name]] -filter "direction == input"]
  if {![llength $over]} {
    foreach load $loads {
      if {[get_property $load slew_max] > $target} {
        lappend over [get_full_name $load]
      }
    }
  }
  if {![llength $over]} {
    set over [lmap load $loads {get_full_name $load}]
  }
  set over_xys {}
  foreach load $over {
    lassign [[sta::sta_to_db_pin [timer_pin $load]] getAvgXY] -> x y
    lappend over_xys [list $x $y]
  }
  set middle [routed_midpoint $net [list $dx $dy] $over_xys]
  if {$middle eq ""} {
    puts "close: driver [$inst getName] ($original) over the limit, whose routed wire does not join its loads: left as it is"
    continue
  }
  lassign $middle mx my length
  set taken {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
    if {[get_full_name $load] in $over || abs($x - $mx) + abs($y - $my) < abs($x - $dx) + abs($y - $dy)} {
      lappend taken $load
    }
  }
  set x [ord::dbu_to_microns $mx]
  set y [ord::dbu_to_microns $my]
  set buffer [insert_buffer -load_pins $taken -buffer_cell $close_repeater_cell -location [list $x $y] \
                -buffer_name close_r${round}_repeater]
  puts [format "close: driver %s (%s) at %.1f ps, which no cell of its family brings to %.1f: repeater %s at %s %s um, half of %.1f um routed, for %d loads" \
          [$inst getName] $original $before $target [get_full_name $buffer] $x $y [ord::dbu_to_microns $length] [llength $taken]]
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

# a clock's arrival per register (instance name: {corner seconds}) on the parasitics in use
proc register_arrivals {clock} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict set arrivals [get_full_name [$pin instance]] $corners
  }
  return $arrivals
}
# a clock's arrival at one pin, {corner seconds}
proc pin_arrival {clock pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [dict get $arrivals $clock]
}
# the changed registers judged on the placement estimates in use against the mean over every register, each
# register's estimate calibrated by the extraction less the estimate before the change (offsets: name
# {corner seconds}), or, for a changed register, by its own calibration (name {corner seconds}):
# name {worst offset (ps), clock-pin slew (ps), text}
proc judged_offsets {clock offsets calibration} {
  set estimated [register_arrivals $clock]
  set sums {}
  set values {}
  dict for {name corners} $estimated {
    if {[dict exists $calibration $name]} {
      set shift [dict get $calibration $name]
    } elseif {[dict exists $offsets $name]} {
      set shift [dict get $offsets $name]
    } else {
      fail "register $name has no calibration of its clock arrival"
    }
    set corners [dict map {corner seconds} $corners {expr {$seconds + [dict get $shift $corner]}}]
    dict set values $name $corners
    dict for {corner seconds} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $values]}}]
  set judged {}
  dict for {name -} $calibration {
    set worst 0.0
    set text ""
    dict for {corner seconds} [dict get $values $name] {
      set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
      set worst [expr {max($worst, abs($offset))}]
      append text [format " %s %+.1f ps" $corner $offset]
    }
    dict set judged $name [list $worst [get_property [dict get $::relaunched $name] slew_max] $text]
  }
  return $judged
}
# the worst judged offset and slew over a group of registers
proc group_worst {judged names} {
  set offset 0.0
  set slew 0.0
  foreach name $names {
    lassign [dict get $judged $name] register_offset register_slew
    set offset [expr {max($offset, $register_offset)}]
    set slew [expr {max($slew, $register_slew)}]
  }
  return [list $offset $slew]
}

# the new, resized and moved cells legalized with every unchanged cell locked
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name]
        && [dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set reconnected 0
set branched 0
set retuned 0
set judging {}
set clock_nets {}
set relaunched {}
set retunes {}
dict for {clock patterns} $close_port_registers {
  set found [dict get [::clock_arrival::latencies] $clock]
  set extracted [register_arrivals $clock]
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
  set members {}
  set timer_names {}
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
    dict set timer_names [$inst getName] [get_full_name [$pin instance]]
    set name [$net getName]
    dict lappend members $name [get_full_name [$pin instance]]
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
  # the decisions on the extraction: reconnects {name iterm net}, branches {parent: members}, retunes {tail: members}
  set reconnects {}
  set branches {}
  set retunes {}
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
    # on the branch of an earlier round: the branch's second buffer moves, with every register it drives
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match close_*branch_*_b [[$driver getInst] getName]]} {
      dict set retunes [[$driver getInst] getName] 1
      puts [format "close: port register %s %.1f ps from the mean at %.1f ps of slew, on the branch of %s" \
              $name $offset $slew [[$driver getInst] getName]]
      continue
    }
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
        dict incr taken [$best getName]
        lappend reconnects [list $name $iterm $best]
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
  if {![llength $reconnects] && ![dict size $branches] && ![dict size $retunes]} {
    continue
  }

  # calibration: the extraction less the placement estimate of the design as it stands, at each register and
  # at the input of each buffer that a branch can start beside, where the branch joins the tree: the branch
  # parent's and, up to close_branch_levels levels, the plain buffers above it
  set tap_extracted {}
  set tap_levels {}
  dict for {parent_name group} $branches {
    set level [$block findInst $parent_name]
    set levels {}
    for {set depth 1} {$depth <= $close_branch_levels} {incr depth} {
      set inputs [signal_inputs $level]
      if {![string match BUF* [[$level getMaster] getName]] || [llength $inputs] != 1} {
        break
      }
      set tap_pin [get_pins "[$level getName]/[[[lindex $inputs 0] getMTerm] getName]"]
      dict set tap_extracted [$level getName] [pin_arrival $clock $tap_pin]
      lappend levels $level
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set level [$driver getInst]
    }
    dict set tap_levels $parent_name $levels
  }
  estimate_parasitics -placement
  set estimated [register_arrivals $clock]
  set offsets {}
  dict for {name corners} $extracted {
    if {[dict exists $estimated $name]} {
      dict set offsets $name [dict map {corner seconds} $corners {expr {$seconds - [dict get $estimated $name $corner]}}]
    }
  }
  set calibration {}
  # a register that joins a leaf takes the mean offset of the leaf's own registers
  foreach item $reconnects {
    lassign $item name iterm net
    set sums {}
    set count 0
    foreach other [dict get $members [$net getName]] {
      if {[dict exists $offsets $other]} {
        dict for {corner seconds} [dict get $offsets $other] {
          dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
        }
        incr count
      }
    }
    if {!$count} {
      fail "leaf [$net getName] has no register to calibrate its estimate by"
    }
    dict set calibration $name [dict map {corner sum} $sums {expr {$sum / $count}}]
    lappend clock_nets [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    dict set relaunched $name [lindex [dict get $registers $name] 3]
    incr reconnected
  }
  # a branch's registers take the offset at the input of the buffer it starts beside
  set groups {}
  dict for {parent_name group} $branches {
    set parent [$block findInst $parent_name]
    set master [$parent getMaster]
    set options {}
    foreach level [dict get $tap_levels $parent_name] {
      set tap_iterm [lindex [signal_inputs $level] 0]
      set tap_pin [get_pins "[$level getName]/[[$tap_iterm getMTerm] getName]"]
      set tap_estimated [pin_arrival $clock $tap_pin]
      set tap_offset [dict map {corner seconds} [dict get $tap_extracted [$level getName]] {expr {$seconds - [dict get $tap_estimated $corner]}}]
      lassign [$level getLocation] px py
      lappend options [list "beside [$level getName] on [[$tap_iterm getNet] getName]" [$tap_iterm getNet] $px $py $tap_offset]
    }
    lassign [lindex $options 0] - tap px py
    for {set first 0} {$first < [llength $group]} {incr first $close_branch_loads} {
      set part [lrange $group $first [expr {$first + $close_branch_loads - 1}]]
      set index [llength $groups]
      set head [odb::dbInst_create $block $master close_r${round}_branch_${index}_a]
      $head setLocation $px $py
      $head setPlacementStatus PLACED
      [$head findITerm A] connect $tap
      set middle [odb::dbNet_create $block close_r${round}_branch_net_${index}_a]
      $middle setSigType CLOCK
      [$head findITerm Y] connect $middle
      set tail [odb::dbInst_create $block $master close_r${round}_branch_${index}_b]
      $tail setLocation $px $py
      $tail setPlacementStatus PLACED
      [$tail findITerm A] connect $middle
      set end [odb::dbNet_create $block close_r${round}_branch_net_${index}_b]
      $end setSigType CLOCK
      [$tail findITerm Y] connect $end
      set names {}
      set insts {}
      foreach member $part {
        lassign $member name iterm clock_pin offset slew
        lappend insts [$iterm getInst]
        lappend clock_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $end
        dict set relaunched $name $clock_pin
        lappend names $name
        incr branched
        puts [format "close: port register %s %.1f ps from the mean at %.1f ps of slew onto %s" $name $offset $slew [$end getName]]
      }
      lappend groups [list $tail $head $names $insts "branch [$head getName] and [$tail getName] for $parent_name's registers" $options]
    }
  }
  # a branch of an earlier round: each of its registers keeps its own offset
  dict for {tail_name -} $retunes {
    set tail [$block findInst $tail_name]
    set head [[[$tail findITerm A] getNet] getFirstOutput]
    if {$head eq "NULL"} {
      fail "the branch buffer $tail_name has no driver"
    }
    set names {}
    set insts {}
    foreach iterm [[[$tail findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        if {![dict exists $timer_names [[$iterm getInst] getName]]} {
          fail "[[$iterm getInst] getName] on the branch of $tail_name is no register of $clock"
        }
        set name [dict get $timer_names [[$iterm getInst] getName]]
        lappend insts [$iterm getInst]
        if {![dict exists $offsets $name]} {
          fail "$name on the branch of $tail_name has no clock arrival"
        }
        if {![dict exists $registers $name]} {
          fail "$name on the branch of $tail_name is no register of $clock"
        }
        dict set calibration $name [dict get $offsets $name]
        dict set relaunched $name [lindex [dict get $registers $name] 3]
        lappend names $name
      }
    }
    incr retuned [llength $names]
    lassign [[$head getInst] getLocation] px py
    lappend groups [list $tail [$head getInst] $names $insts "branch $tail_name, moved" \
                      [list [list "as it starts" [[[$head getInst] findITerm A] getNet] $px $py ""]]]
  }
  # each branch's start (beside which buffer) and second buffer's place: the second buffer at the share of the
  # way from the first to its registers' centre, among close_branch_shares, that brings the registers nearest
  # the mean on the calibrated estimates. Each place is judged where the legalizer puts it, since a full row
  # or a block can push the buffer tens of um away
  foreach item $groups {
    lassign $item tail head names insts text options
    set cx 0.0
    set cy 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set cx [expr {$cx + $x / double([llength $insts])}]
      set cy [expr {$cy + $y / double([llength $insts])}]
    }
    set best ""
    foreach option $options {
      lassign $option start tap px py tap_offset
      if {[[$head findITerm A] getNet] ne $tap} {
        [$head findITerm A] disconnect
        [$head findITerm A] connect $tap
      }
      $head setLocation $px $py
      if {$tap_offset ne ""} {
        foreach name $names {
          dict set calibration $name $tap_offset
        }
      }
      foreach share $close_branch_shares {
        set bx [expr {round($px + $share * ($cx - $px))}]
        set by [expr {round($py + $share * ($cy - $py))}]
        $tail setLocation $bx $by
        legalize_changed
        lassign [$tail getLocation] lx ly
        estimate_parasitics -placement
        lassign [group_worst [judged_offsets $clock $offsets $calibration] $names] offset slew
        puts [format "close: %s, %s, the second at %.2f of the way, legalized %.1f um from there: %.1f ps from the mean at %.1f ps of slew, calibrated" \
                $text $start $share [ord::dbu_to_microns [expr {abs($lx - $bx) + abs($ly - $by)}]] $offset $slew]
        set cost [expr {$offset + ($slew > $close_leaf_slew ? 1000.0 : 0.0)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $option $share $lx $ly]
        }
      }
    }
    lassign $best - option share bx by
    lassign $option start tap px py tap_offset
    if {[[$head findITerm A] getNet] ne $tap} {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $tap
    }
    $head setLocation $px $py
    if {$tap_offset ne ""} {
      foreach name $names {
        dict set calibration $name $tap_offset
      }
    }
    $tail setLocation $bx $by
    puts [format "close: %s: %s, the second at %.2f of the way, %.1f %.1f um" $text $start $share \
            [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
  }
  dict set judging $clock [list $offsets $calibration]
}
puts "close: $reconnected port registers onto a nearer leaf"
puts "close: $branched port registers on branches of their own"
puts "close: $retuned port registers on a branch whose second buffer moved"

# from here on the nets are estimated from placement, as the new cells and the changed clock nets have no route
estimate_parasitics -placement

# registers and lanes under a clock net whose wire goes: the nets that registers left or joined, and the clock
# nets of every new, resized or moved cell, a branch's start among them; their clock arrival moves with the
# new route
set rerouted $clock_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend rerouted [$iterm getNet]
    }
  }
}
set affected {}
set seen {}
set queue [lsort -unique $rerouted]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential]} {
      dict set affected [$inst getName] 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "close: [dict size $affected] registers and lanes under [llength [lsort -unique $rerouted]] clock nets routed again"
# the instance of a pin's full name as the top names it: a lane's own pin stands for the lane
proc pin_instance {name} {
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  set pin [timer_pin $name 1]
  if {[llength $pin] != 1} {
    return ""
  }
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}
# the hold margin of a path: wider where either end hangs under a clock net routed again
proc hold_margin {end start} {
  if {[dict exists $::affected [pin_instance $end]] || [dict exists $::affected [pin_instance $start]]} {
    return [expr {$::close_hold_margin + $::close_reroute_margin}]
  }
  return $::close_hold_margin
}

# the hold needs: sign-off's modes and corners from the hold sessions, and the endpoints that a re-clocked
# register now launches into short of the margin, on the flow's constraints
set needs {}
proc need {name value} {
  if {$value > 0 && (![dict exists $::needs $name] || [dict get $::needs $name] < $value)} {
    dict set ::needs $name $value
  }
}
foreach mode $close_modes {
  foreach corner $close_corners {
    set handle [open $hold_dir/holds_${mode}_$corner.txt]
    foreach line [split [read $handle] "\n"] {
      if {[string match "done *" $line]} {
        continue
      } elseif {[regexp {^(\S+) (-?[0-9.]+) (\S+)$} $line -> name slack start]} {
        need $name [expr {[hold_margin $name $start] - $slack}]
      } elseif {$line ne "" && ![string match "done *" $line]} {
        fail "unparsed line in the hold list of $mode at $corner: $line"
      }
    }
    close $handle
    # flat: the top's driver across the boundary names the net, and the lane's pins on it take the need
    set handle [open $hold_dir/flat_${mode}_$corner.txt]
    foreach line [split [read $handle] "\n"] {
      if {[string match "done *" $line]} {
        continue
      } elseif {[regexp {^(\S+) ([0-3]) (-?[0-9.]+) (\S+) (\S+)$} $line -> driver lane slack end start]} {
        set pin [timer_pin $driver 1]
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
            need [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] [expr {[hold_margin $end $start] - $slack}]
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
                  -slack_max $close_list_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set value [expr {$close_list_margin - [get_property $path slack]}]
    if {$value > 0} {
      need [get_full_name $pin] $value
      puts [format "close: %s, launched by %s on its new leaf, %.1f ps short of its hold margin" [get_full_name $pin] $name $value]
    }
  }
}

# a delay cell right at the pin, the first of the list that gives the slack needed, on the same estimates
# before and after, and leaves setup at the pin above the floor. The endpoints are mended side by side, one
# estimate for each cell of the list, since a delay cell at one pin barely loads the nets of another
proc pin_slack {name side} {
  return [worst_slack $side -to [timer_pin $name]]
}
set mended 0
set unmended 0
set pending {}
dict for {name need} $needs {
  set hold_before [pin_slack $name min]
  if {$hold_before == inf} {
    puts "close: hold at $name not mended, no path ends there on the flow's constraints"
    incr unmended
    continue
  }
  set iterm [sta::sta_to_db_pin [timer_pin $name]]
  dict set pending $name [list $need $iterm [$iterm getNet] $hold_before [pin_slack $name max] "" ""]
}
set index 0
foreach master $close_hold_cells {
  if {![dict size $pending]} {
    break
  }
  dict for {name item} $pending {
    lassign $item need iterm net hold_before setup_before cell output_net
    if {$cell ne ""} {
      $iterm disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      $iterm connect $net
    }
    lassign [$iterm getAvgXY] -> x y
    set cell [odb::dbInst_create $block [$db findMaster $master] close_r${round}_hold_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block close_r${round}_hold_net_$index]
    incr index
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output_net
    $iterm connect $output_net
    dict set pending $name [list $need $iterm $net $hold_before $setup_before $cell $output_net]
  }
  estimate_parasitics -placement
  dict for {name item} $pending {
    lassign $item need iterm net hold_before setup_before cell output_net
    set hold [pin_slack $name min]
    set setup [pin_slack $name max]
    if {$hold - $hold_before >= $need && $setup >= min($close_setup_floor, $setup_before)} {
      puts [format "close: hold at %s mended by %s, %.1f ps gained of %.1f needed, setup %.1f ps" $name $master [expr {$hold - $hold_before}] $need $setup]
      incr mended
      dict unset pending $name
    }
  }
}
dict for {name item} $pending {
  lassign $item need iterm net hold_before setup_before cell output_net
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  $iterm connect $net
  puts [format "close: hold at %s not mended, %.1f ps needed" $name $need]
  incr unmended
}
if {[dict size $pending]} {
  estimate_parasitics -placement
}
puts "close: $mended hold endpoints mended, $unmended not"

# the unchanged cells locked while the new and resized ones are legalized
legalize_changed

# the judgement of every re-clocked register where its cells now stand
if {[dict size $judging]} {
  estimate_parasitics -placement
  dict for {clock item} $judging {
    lassign $item offsets calibration
    dict for {name judged} [judged_offsets $clock $offsets $calibration] {
      lassign $judged offset slew text
      set verdict [expr {$offset <= $close_port_skew && $slew <= $close_clock_slew ? "within" : "over"}]
      puts [format "close: port register %s on calibrated estimates:%s from the mean, %.1f ps of clock slew, %s the stage's limits" \
              $name $text $slew $verdict]
    }
  }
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
puts "close: $changed cells added, resized or moved"
if {$check} {
  puts "close: a timing round, nothing written"
  exit
}
global_route -end_incremental
write_db $placed_db
