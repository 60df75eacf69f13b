source flow/common.tcl
source flow/repair.tcl
settings layers
settings cts
settings route
settings eco

# parasitics per corner: the sign-off run's where it is named, else extracted here by the same rules
read_kit SS FF
read_db $out_dir/final.odb
file copy -force $out_dir/final.odb $out_dir/10_eco_start.odb
set spef_dir $out_dir/eco
file mkdir $spef_dir
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set spef_pattern $::env(ECO_PARASITICS)/CORNER.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_dir/extracted.spef
  set spef_pattern $spef_dir/extracted.spef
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
puts "before the eco"
report_corner_slack

# the window by threshold flavours, which keep every route
set window_margin ""
if {[llength [window_port_names $window_ports]] && [[ord::get_db_block] findBTerm $forwarded_port] ne "NULL"} {
  set window_margin [trim_window $out_dir/10_eco_start.odb $spef_pattern]
}

# setup and hold on the extracted parasitics; only the nets that repair touched are routed again
set window_objects [hold_window $window_ports $forwarded_port]
set_repair_cells
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement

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
global_route -end_incremental
release_window $window_objects
puts "eco: $changed cells added, resized or moved"

# detailed route of what changed
if {$changed} {
  set_thread_count [expr {min($route_threads, $::env(THREADS))}]
    detailed_route -output_drc $out_dir/reports/eco_drt_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
  set_thread_count $::env(THREADS)
  set violations 0
  if {[file exists $out_dir/reports/eco_drt_violations.rpt]} {
    set handle [open $out_dir/reports/eco_drt_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  if {$violations || ![design_is_routed -verbose]} {
    write_db $out_dir/10_eco_failed.odb
    fail "the eco's detailed route left $violations violations or open nets"
  }
}
connect_supplies
write_db $out_dir/10_eco.odb

# fill, database, DEF, netlist and GDS as in the final stage
set log $out_dir/logs/eco_final.log
if {[catch {exec env FINAL_SOURCE=$out_dir/10_eco.odb openroad -no_init -exit -threads $::env(THREADS) flow/final.tcl > $log 2>@1}]} {
  fail "the eco's final step stopped, see $log"
}
