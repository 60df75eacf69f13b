# bad input: one frame SRAM flipped about its x axis, so that its pins face west into the die's edge
# fails: has orientation MX, the settings give MY MY
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
