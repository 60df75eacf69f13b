source flow/common.tcl
source flow/repair.tcl
settings layers

read_kit SS
read_db $out_dir/5_gpl.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# slew, capacitance and fanout, the scan enable's tree included, with synthesis's cells
set_repair_cells
estimate_parasitics -placement
repair_design

# the launch cells held at their pins join legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/placement_violations.json} message]} {
  fail "placement is not legal: $message"
}

# checks
check_macros
connect_supplies
check_supplies 1
check_constraints

# figures
estimate_parasitics -placement
report_design_area
tee -quiet -file $out_dir/reports/dpl_cells.txt {report_cell_usage -verbose}
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/reports/dpl_paths.txt
report_worst_slack -max >> $out_dir/reports/dpl_paths.txt
report_tns >> $out_dir/reports/dpl_paths.txt
write_db $out_dir/6_dpl.odb
