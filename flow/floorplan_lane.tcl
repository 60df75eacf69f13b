source flow/common.tcl
settings floorplan

read_kit SS
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC)

# outline
set core_right [expr {$lane_width - $lane_margin_x}]
set core_top [expr {$lane_height - $lane_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $lane_margin_x $lane_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# envelope SRAMs at the north corners, pin edges facing inward; tone 0 west
set ram_pitch 0.048
set env_rams [find_insts fakeram7_256x32]
set ram_master [[lindex $env_rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_y [expr {$ram_pitch * floor(($core_top - $ram_height) / $ram_pitch)}]
place_macro_at [lindex $env_rams 0] $lane_margin_x $ram_y [lindex $env_ram_orient 0]
if {[llength $env_rams] > 1} {
  set east_x [expr {$ram_pitch * floor(($core_right - $ram_width) / $ram_pitch)}]
  place_macro_at [lindex $env_rams 1] $east_x $ram_y [lindex $env_ram_orient 1]
}

# south pins in the PHY's order, spread over the core's width
set south_pins [read_pin_order flow/pins/drv_lane.south]
set south_span [expr {$core_right - $lane_margin_x - 2.0}]
set south_pitch [expr {0.048 * floor($south_span / ([llength $south_pins] - 1) / 0.048)}]
set south_start [expr {$lane_width / 2 - $south_pitch * ([llength $south_pins] - 1) / 2}]
place_pin_row $south_pins south $pin_layer_vertical $south_start $south_pitch

# north pins between the SRAMs, facing the top's strip
set north_pins [read_pin_order flow/pins/drv_lane.north]
set north_start [expr {$lane_width / 2 - $lane_north_pitch * ([llength $north_pins] - 1) / 2}]
place_pin_row $north_pins north $pin_layer_vertical $north_start $lane_north_pitch

# a buffer at every port, one type for all; buffer_ports leaves the clocks out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach clock {core_clk lclk scan_clk} {
  insert_buffer -net $clock -buffer_cell $port_buffer -buffer_name port_buffer_$clock
}

# rows, taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# launch stage and lclk entry under their pins: the port buffer in the first row, the
# cells behind it in the rows above, alternating by bit; firm through global placement,
# legalized after
set block [ord::get_db_block]
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set index 0
foreach name $south_pins {
  set bterm [$block findBTerm $name]
  set pin_box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set net [$bterm getNet]
  for {set level 0} {$level < 3} {incr level} {
    if {[$bterm getIoType] eq "INPUT"} {
      # lclk and its reset: the port buffer, then the clock mux or the first stage it feeds
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set inst [[$net getFirstOutput] getInst]
    }
    set row [lindex $rows [expr {$level == 0 ? 0 : 2 * $level - 1 + $index % 2}]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$lane_margin_x + [site_snap [expr {$pin_x - $width / 2 - $lane_margin_x}]]}]
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $x] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] isSequential]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {[$bterm getIoType] ne "INPUT" && [llength [$net getITerms]] > 2} {
      break
    }
  }
  incr index
}

# checks and figures
set macro_count [check_macros]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {($core_right - $lane_margin_x) * ($core_top - $lane_margin)}]
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "macros %d" $macro_count]
puts $report [format "utilization %.1f%%" [expr {100 * $cell_area / $core_area}]]
close $report
write_db $out_dir/2_floorplan.odb
