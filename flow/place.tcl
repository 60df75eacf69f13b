source flow/common.tcl
source flow/repair.tcl
settings layers
settings place

read_kit SS
read_db $out_dir/4_scan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# inputs must be legal before anything moves
check_macros
connect_supplies
check_supplies

# global placement
global_placement -density $place_density($design) -pad_left $place_padding -pad_right $place_padding \
  -routability_driven

# scan chains by location, then the new cells on the supplies
source flow/scan_stitch.tcl
connect_supplies
check_supplies
check_constraints

# high fanout nets, such as the reset and enable trees of about a thousand flops, buffered before timing is judged,
# with synthesis's cells
set_repair_cells
estimate_parasitics -placement
repair_design

# the fclk window is judged with ideal clocks here, which means nothing before the tree, so the cells from each
# dac port back to its launch register are held while setup is repaired
set window_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match dac* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      break
    }
    lappend window_cells $driver
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
foreach inst $window_cells {
  $inst setDoNotTouch 1
}
if {$place_repair_timing($design)} {
  repair_timing -setup -setup_margin $place_setup_margin {*}$place_repair_options($design)
}
foreach inst $window_cells {
  $inst setDoNotTouch 0
}

# figures
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/reports/place_paths.txt
report_worst_slack -max >> $out_dir/reports/place_paths.txt
report_tns >> $out_dir/reports/place_paths.txt
write_db $out_dir/5_gpl.odb
