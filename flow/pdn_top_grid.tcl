# the top's power grid, sourced by the pdn stage and by flow/ir_probe.tcl after flow/settings/pdn.tcl

# the lower grid in the top's own rows, M7 over the whole die, M8 for the chip's M9
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M8
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $upper_cut_pitch

# lanes: the top's M7 lands on their M6 supply pins; the halo keeps the top's own M5 and
# M6 straps off the lanes, and is half the gap between a lane and the rows beside it: at the full gap
# the straps ended above the strip's lowest rail, a VSS rail that then had no via along the whole
# strip (3.89% drop at sign-off, run top-signoff-2)
set halo [lrepeat 4 [expr {$lane_halo / 2}]]
define_pdn_grid -name lane -macro -cells drv_lane -voltage_domains CORE -halo $halo
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $upper_cut_pitch

# frame SRAMs: denser M5 straps over them, down to their M4 pins
define_pdn_grid -name frame_ram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid frame_ram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $ram_m5_pitch -offset 0.5
add_pdn_connect -grid frame_ram -layers {M4 M5}
add_pdn_connect -grid frame_ram -layers {M5 M6}
