# the top's die, read after flow/settings/floorplan.tcl by the top's stages and checks
#
# The plan's die (305.64 x 152.82 um, twice as wide as tall) leaves a 32.94 um strip, sized for the
# 16,000 top cells of the first estimate. The top has 50,425 cells after synthesis, and its first global
# route at that size did not converge (247,176 overflow, M2 at 89% of its tracks in the strip): the top
# needed about 74 um of wire per um2 of its region against the lane's 36. The die keeps its width, which
# the four lanes, the channels and the column fix, and grows in height until the strip gives the top's
# wire about the lane's density: a 63.72 um strip, 21,930 um2 of top region.
set die_height 183.6

# frame SRAMs stacked at the strip's west end, both mirrored so that their pins face east into the strip
set frame_ram_orient {MY MY}
