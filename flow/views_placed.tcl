source flow/common.tcl
settings layers

source flow/forwarded_arcs.tcl

read_kit SS
read_db $out_dir/6_dpl.odb
# the constraints' own switch for views: no port drivers, fclk as a plain output
set ::timing_views 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# placement-level views for the top's first floorplan; routed views replace them later
file mkdir $out_dir/views
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef

# write_timing_model takes the clock's insertion from the placed net, which is unbuffered here (2.5 to 6.7 ns on
# core_clk), and the top subtracts it from every required time at the lane's pins; a tree built in this session
# alone, never written to the database, gives the model a realistic insertion
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${design}_placed_ss -cell_name $design $out_dir/views/$design.lib
forwarded_arcs $out_dir/views/$design.lib
