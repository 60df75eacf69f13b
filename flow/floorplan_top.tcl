source flow/common.tcl
settings floorplan

read_kit SS
read_lef $::env(LANE_LEF)
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC)

# outline: band along the south edge, four lanes above it, strip along the north edge
set core_left $edge_margin
set core_right [expr {$die_width - $edge_margin}]
set core_top [expr {$die_height - $north_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $south_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set band_top [expr {$south_margin + $band_height}]
set lane_y [expr {$band_top + $lane_halo}]
set strip_bottom [expr {$lane_y + $lane_height + $lane_halo}]
set lane_x {}
set x $edge_margin
foreach gap [list $channel_width $column_width $channel_width 0] {
  lappend lane_x $x
  set x [expr {$x + $lane_width + $gap}]
}
set column_left [expr {[lindex $lane_x 1] + $lane_width + $lane_halo}]
set column_right [expr {[lindex $lane_x 2] - $lane_halo}]

# lanes in a row, lane N at position N
set block [ord::get_db_block]
set lanes [find_insts drv_lane]
if {[llength $lanes] != 4} {
  fail "found [llength $lanes] lanes"
}
foreach lane $lanes {
  regexp {(\d)[^\d]*$} [$lane getName] -> number
  set lane_of($number) $lane
  place_macro_at $lane [lindex $lane_x $number] $lane_y R0
}

# no rows beside the lanes: the channels and the central column stay plain, with a hard placement
# blockage, and carry the nets between the band and the strip
set block [ord::get_db_block]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= [ord::microns_to_dbu $band_top] && $y < [ord::microns_to_dbu $strip_bottom]} {
    odb::dbRow_destroy $row
  }
}
foreach gap {0 1 2} {
  set left [expr {[lindex $lane_x $gap] + $lane_width}]
  set right [lindex $lane_x [expr {$gap + 1}]]
  odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $band_top] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $strip_bottom]
}

# frame SRAMs stacked at the strip's west end, flush with the north edge and mirrored so that their pins
# face east into the strip; at the strip's centre they walled off M2 and M4 across the cut that carries
# the traffic between its halves (run top-route-probe); the lookup copy is the upper one
set ram_pitch 0.048
set frame_rams [find_insts fakeregfile_64x64]
set frame_rams [lsort -command {apply {{a b} {expr {[string match *lookup* [$b getName]] - [string match *lookup* [$a getName]]}}}} $frame_rams]
set ram_master [[lindex $frame_rams 0] getMaster]
set ram_x [expr {$ram_pitch * ceil($core_left / $ram_pitch)}]
set ram_top $core_top
foreach ram $frame_rams orient $frame_ram_orient {
  set ram_y [expr {$ram_pitch * floor(($ram_top - [ord::dbu_to_microns [$ram_master getHeight]]) / $ram_pitch)}]
  place_macro_at $ram $ram_x $ram_y $orient
  set ram_top $ram_y
}

# south pins directly below the lanes' pins, under the new names
set lane_master [[ord::get_db] findMaster drv_lane]
foreach number {0 1 2 3} {
  set lane_origin [lindex $lane_x $number]
  foreach name [read_pin_order flow/pins/drv_lane.south] {
    set box [[$lane_master findMTerm $name] getBBox]
    set x [expr {$lane_origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set top_name [string map [list dac_ dac$number\_ fclk fclk$number lclk_rst_n lclk${number}_rst_n] $name]
    if {$name eq "lclk"} {
      set top_name lclk$number
    }
    place_pin_row [list $top_name] south $pin_layer_vertical $x 0
  }
}

# command link in the channels and the column, core clock and reset in the column
foreach {file left right} [list \
  drv_top.channel_west [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1] \
  drv_top.column $column_left $column_right \
  drv_top.channel_east [expr {[lindex $lane_x 2] + $lane_width}] [lindex $lane_x 3]] {
  set names [read_pin_order flow/pins/$file]
  set start [expr {($left + $right) / 2 - $channel_pin_pitch * ([llength $names] - 1) / 2}]
  place_pin_row $names south $pin_layer_vertical $start $channel_pin_pitch
}

# scan on the west edge, register port on the east edge, both in the strip; the register
# port needs two layers to fit
set names [read_pin_order flow/pins/drv_top.west]
place_pin_row $names west $pin_layer_horizontal $strip_bottom $side_pin_pitch
set names [read_pin_order flow/pins/drv_top.east]
place_pin_row [lmap {lower upper} $names {set lower}] east $pin_layer_horizontal $strip_bottom $side_pin_pitch
place_pin_row [lmap {lower upper} $names {expr {$upper eq "" ? [continue] : $upper}}] east M6 $strip_bottom 0.128

# a buffer at every port, one type for all; buffer_ports leaves the clocks out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach clock {core_clk cfg_clk scan_clk lclk0 lclk1 lclk2 lclk3} {
  insert_buffer -net $clock -buffer_cell $port_buffer -buffer_name port_buffer_$clock
}

# rows, taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# south port buffers in the band, each below its pin, spread over four rows
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < [ord::microns_to_dbu $band_top]} {
    lappend band_rows $row
  }
}
set band_rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $band_rows]
set band_rows [lrange $band_rows 3 6]
set south_ports [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap bterm [$block getBTerms] {expr {[[$bterm getBBox] yMin] == 0 ? $bterm : [continue]}}]]
set index 0
foreach bterm $south_ports {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    fail "port [$bterm getName] has no buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  set pin_box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set row [lindex $band_rows [expr {$index % [llength $band_rows]}]]
  set width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
  set x [expr {$core_left + [site_snap [expr {$pin_x - $width / 2 - $core_left}]]}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [ord::microns_to_dbu $x] [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  incr index
}

# the band keeps only the port buffers: a soft placement blockage over its rows once they stand, which
# global placement keeps out of and legalization may still use, so that no other cell is placed there and
# no net runs from the band to the strip across a lane; the port buffers' nets reach the strip through the
# channels and the column
set band_blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $south_margin] \
  [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $band_top]]
$band_blockage setSoft

# checks and figures; the top's region is the band and the strip
set macro_count [check_macros]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && [$master getName] ne "drv_lane"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set region_area [expr {($core_right - $core_left) * ($band_height + $core_top - $strip_bottom)}]
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "macros %d" $macro_count]
puts $report [format "region %.0f um2" $region_area]
puts $report [format "utilization %.1f%%" [expr {100 * $cell_area / $region_area}]]
close $report
write_db $out_dir/2_floorplan.odb
