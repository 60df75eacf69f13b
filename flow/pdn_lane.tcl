source flow/common.tcl
settings pdn

read_kit SS
read_db $out_dir/2_floorplan.odb
connect_supplies

# rows: M1 and M2 rails, M5 and M6 straps, supply pins on M6 and nothing above
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# envelope SRAMs: denser M5 straps over them, down to their M4 pins
define_pdn_grid -name env_ram -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid env_ram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $ram_m5_pitch -offset 0.5
add_pdn_connect -grid env_ram -layers {M4 M5}
add_pdn_connect -grid env_ram -layers {M5 M6}

pdngen
check_supplies
write_db $out_dir/3_pdn.odb
