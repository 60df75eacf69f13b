source flow/common.tcl
settings final

# the routed database, or the eco's where it comes after
read_kit SS
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$out_dir/9_drt.odb"}]
read_db $source

# fill every gap in the rows, then every supply pin on its net
remove_fillers
filler_placement $final_filler_cells
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/final_placement_violations.json} message]} {
  fail "placement is not legal: $message"
}
connect_supplies
check_supplies 1
check_macros

# the database, the DEF it streams from, and the netlist
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
report_design_area

# GDS: the kit's cells merged into the routed DEF by KLayout
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_64x64.lef
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  lappend lefs [file rootname $lib].lef
}
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  lappend gds_files [file dirname [file dirname $lib]]/final.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set command [list $python flow/gds.py $out_dir/final.def $out_dir/final.gds $design $platform/KLayout/asap7.lyt \
  --lef {*}$lefs --gds {*}$gds_files --empty {*}$gds_empty_cells]
if {[catch {exec {*}$command > $out_dir/logs/gds.log 2>@1}]} {
  file delete $out_dir/final.gds
  fail "the GDS merge failed, see $out_dir/logs/gds.log"
}
puts [exec cat $out_dir/logs/gds.log]
