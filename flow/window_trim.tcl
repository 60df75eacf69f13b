source flow/common.tcl
settings layers
settings cts

# one corner a session, as for the delay chain; every threshold flavour of the logic cells on each bit's
# path and of the cells on the fclk path is timed, the port buffers aside, since every output leaves
# through the same cell, and the registers, whose flavours differ by more than the window
read_kit $::env(CORNER)
read_db $::env(ODB)
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc flavours {inst} {
  set name [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $name {} base
  return [lmap vt {L R SL} {expr {[$::db findMaster ${base}_$vt] ne "NULL" ? "${base}_$vt" : [continue]}}]
}

proc variants {cells} {
  set found [list {}]
  foreach inst $cells {
    set longer {}
    foreach variant $found {
      foreach master [flavours $inst] {
        lappend longer [concat $variant $master]
      }
    }
    set found $longer
  }
  return $found
}

# a flavour swap is timed only once the wires are estimated again; the incremental timer alone keeps
# the old delays on the clock side
proc apply {cells variant} {
  foreach inst $cells master $variant {
    $inst swapMaster [$::db findMaster $master]
  }
  estimate_parasitics -placement
}

proc slacks {port} {
  set setup [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
  return [list $setup $hold]
}

proc path_cells {net stops} {
  set cells {}
  while {$net ne "NULL" && $net ni $stops && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0] getNet]
  }
  return $cells
}

set report [open $::env(TRIM_REPORT) w]
set ports [get_ports $window_ports]

# each bit's slack as it stands, with the extracted parasitics where they are given
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
foreach port $ports {
  puts $report [list base [get_full_name $port] {} {} {*}[slacks $port]]
}

# every change as a shift from the same state with estimated wires
estimate_parasitics -placement
set baseline {}
foreach port $ports {
  dict set baseline [get_full_name $port] [slacks $port]
}
proc shift {port} {
  lassign [dict get $::baseline [get_full_name $port]] setup_now hold_now
  lassign [slacks $port] setup hold
  return [list [expr {$setup - $setup_now}] [expr {$hold - $hold_now}]]
}

# data side, bit by bit
set launch_nets {}
foreach port $ports {
  set name [get_full_name $port]
  set path [lrange [path_cells [[$block findBTerm $name] getNet] {}] 1 end]
  lappend launch_nets [[[lindex $path end] findITerm CLK] getNet]
  set cells [lrange $path 0 end-1]
  set current [lmap inst $cells {[$inst getMaster] getName}]
  foreach variant [variants $cells] {
    apply $cells $variant
    puts $report [list data $name [lmap inst $cells {$inst getName}] $variant {*}[shift $port]]
  }
  apply $cells $current
}

# fclk side: the generator and its delay cells, read at one bit
set reference [lindex $ports 0]
set cells [lrange [path_cells [[$block findBTerm $forwarded_port] getNet] $launch_nets] 1 end]
set current [lmap inst $cells {[$inst getMaster] getName}]
foreach variant [variants $cells] {
  apply $cells $variant
  puts $report [list fclk $forwarded_port [lmap inst $cells {$inst getName}] $variant {*}[shift $reference]]
}
apply $cells $current
close $report
