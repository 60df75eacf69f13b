# bad input: u_lane0 placed 1.5 um further west, which widens the plain channel east of it to 10.14 um
set expected_miss {drv_top channel0}
proc edit_design {} {
  global level block
  if {$level eq "drv_top"} {
    set lane [$block findInst u_lane0]
    lassign [$lane getLocation] x y
    $lane setPlacementStatus PLACED
    $lane setLocation [expr {$x - [ord::microns_to_dbu 1.5]}] $y
  }
}
