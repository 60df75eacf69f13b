# detour probe: each routed signal net's wire length against the half perimeter of its pins, summed over
# the nets that the database BEFORE does not hold (those that an eco made) and over every net. Not a stage
# of the flow; its figures are quoted in runs/top_repeaters.rst.
#   ODB     routed database
#   BEFORE  database before the eco (optional): its net names are read first, in a session of their own
#   OUT     folder for nets.txt (name, pins, half perimeter um, routed um) and the summary
#   openroad -no_init -exit flow/detour_probe.tcl
if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} {
  puts "detour_probe: FAIL cannot run: ODB and OUT are needed"
  exit 2
}
file mkdir $::env(OUT)
if {[info exists ::env(BEFORE)] && ![info exists ::env(DETOUR_NAMES)]} {
  # the names of the nets before, in a session of their own
  if {[catch {exec env ODB=$::env(BEFORE) OUT=$::env(OUT) DETOUR_NAMES=1 openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
    puts "detour_probe: FAIL cannot run: no net names from $::env(BEFORE)"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(DETOUR_NAMES)]} {
  set handle [open $::env(OUT)/before.txt w]
  foreach net [$block getNets] {
    puts $handle [string map {\\ ""} [$net getName]]
  }
  close $handle
  exit
}
set before {}
if {[info exists ::env(BEFORE)]} {
  set handle [open $::env(OUT)/before.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set before $name 1
  }
  close $handle
}
# half perimeter of each routed signal net's pins
set hpwl {}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # keyed by the name as sta prints it, without the escapes that the database keeps
  set name [string map {\\ ""} [$net getName]]
  dict set hpwl $name [expr {$span / double([$block getDbUnitsPerMicron])}]
  dict set pins $name [llength $xs]
}
# routed length from the router's own report
set csv $::env(OUT)/routed.csv
report_wire_length -net [get_nets *] -detailed_route -file $csv
set handle [open $csv]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set out [open $::env(OUT)/nets.txt w]
set sums {all {0 0 0} new {0 0 0} new_15 {0 0 0}}
set have_before [expr {[dict size $before] > 0}]
foreach line [lrange $lines 1 end] {
  if {![regexp {^\S+\s+(\S+)\s+([0-9.]+)\s+[0-9]+\s*$} $line -> name routed]} {
    puts "detour_probe: FAIL cannot run: unparsed line in $csv: $line"
    exit 2
  }
  if {![dict exists $hpwl $name]} {
    continue
  }
  set span [dict get $hpwl $name]
  puts $out [format "%s %d %.3f %.3f" $name [dict get $pins $name] $span $routed]
  set groups all
  if {$have_before && ![dict exists $before $name]} {
    lappend groups new
    if {$span >= 15} {
      lappend groups new_15
    }
  }
  foreach group $groups {
    lassign [dict get $sums $group] count total_span total_routed
    dict set sums $group [list [incr count] [expr {$total_span + $span}] [expr {$total_routed + $routed}]]
  }
}
close $out
dict for {group values} $sums {
  lassign $values count total_span total_routed
  if {$count == 0} {
    puts "detour_probe: $group: no nets"
    continue
  }
  puts [format "detour_probe: %s: %d nets, half perimeter %.1f um, routed %.1f um, ratio %.2f" $group $count $total_span $total_routed [expr {$total_routed / $total_span}]]
}
