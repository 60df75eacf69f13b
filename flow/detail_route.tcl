source flow/common.tcl
settings layers
settings route

read_kit SS
read_db $out_dir/8_grt.odb
set_thread_count [expr {min($route_threads, $::env(THREADS))}]
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
if {![grt::have_routes]} {
  fail "8_grt.odb holds no global routes"
}

detailed_route -output_drc $out_dir/reports/drt_violations.rpt -output_maze $out_dir/reports/drt_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

# the stage fails on any violation or open net, and keeps the database aside for a look at what is left
check_antennas -report_file $out_dir/reports/drt_antennas.txt
set violations 0
if {[file exists $out_dir/reports/drt_violations.rpt]} {
  set handle [open $out_dir/reports/drt_violations.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set report [open $out_dir/reports/drt.txt w]
puts $report "violations $violations"
close $report
report_design_area
if {$violations || ![design_is_routed -verbose]} {
  write_db $out_dir/9_drt_failed.odb
  fail "detailed routing left $violations violations or open nets"
}
write_db $out_dir/9_drt.odb
