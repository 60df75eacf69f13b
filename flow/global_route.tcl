source flow/common.tcl
source flow/repair.tcl
settings layers
settings cts
settings route

read_kit SS FF
read_db $out_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set signal_range [join $signal_layers($design) -]
set_routing_layers -signal $signal_range -clock [join $clock_layers($design) -]
set_global_routing_layer_adjustment $signal_range $route_adjustment

# global route; overflow stops it here rather than in detailed routing
pin_access
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# timing on the routes; the window keeps its cells, as after the tree
report_corner_slack
set window_objects [hold_window $window_ports $forwarded_port]
set_repair_cells
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
release_window $window_objects

# checks
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/grt_placement_violations.json} message]} {
  fail "placement is not legal: $message"
}
connect_supplies
check_supplies 1
check_antennas -report_file $out_dir/reports/grt_antennas.txt

# figures
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/reports/grt_paths.txt
report_checks -path_delay min -group_path_count 3 -format end >> $out_dir/reports/grt_paths.txt
report_corner_slack $out_dir/reports/grt_paths.txt
report_design_area
write_db $out_dir/8_grt.odb
