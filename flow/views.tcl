source flow/common.tcl
settings layers

source flow/forwarded_arcs.tcl

# one corner a session, because with several loaded every view gets the slow corner's clock to output;
# the session without a corner writes the abstract and the slow view, then starts the other two
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set role [dict get {SS slow FF fast TT typical} $corner]
read_kit $corner
read_db $out_dir/final.odb

# the constraints' own switch for views: no port drivers, which write_timing_model would count into every
# arc, and fclk as a plain output
set ::timing_views 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics from the routed wires
file mkdir $out_dir/views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/views/$design.$role.spef
read_spef $out_dir/views/$design.$role.spef

write_timing_model -library_name ${design}_$role -cell_name $design $out_dir/views/${design}_$role.lib
forwarded_arcs $out_dir/views/${design}_$role.lib
if {[info exists ::env(VIEW_CORNER)]} {
  exit
}

# the abstract, and the slow view under the name that the top's synthesis reads
write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
file copy -force $out_dir/views/${design}_slow.lib $out_dir/views/$design.lib
foreach other {FF TT} {
  set log $out_dir/logs/views_$other.log
  if {[catch {exec env VIEW_CORNER=$other openroad -no_init -exit -threads $::env(THREADS) flow/views.tcl > $log 2>@1}]} {
    fail "the $other view stopped, see $log"
  }
}
