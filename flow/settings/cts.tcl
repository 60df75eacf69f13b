# tree cells; SLVT buffers keep the lane's core_clk insertion near its planned 250 ps, where LVT gave 280
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_wire_layer M5

# the dac launch registers and the fclk generator hang on buffers of their own at the lclk mux, one
# for each half of the row, because one buffer across the whole row left 78 ps of clock slew at TT
# against the kit's 60
set launch_buffer BUFx16f_ASAP7_75t_SL
set launch_groups 2

# repair after the tree, both corners; hold keeps a margin for flat timing, which reads hold
# inside a block 4 to 6 ps worse than the block alone
set cts_setup_margin 5
set cts_hold_margin 5

# fclk window: the outputs timed against the forwarded clock, and the delay cells that may
# stand between the fclk generator and its port buffer, up to three in a chain
set window_ports {dac_data[*] dac_valid}
set forwarded_port fclk
set fclk_delay_cells {BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set fclk_delay_length 3

# delay on scan_clk into the lclk mux, tried in this order until shift-mode hold at the dac ports holds
set scan_clock scan_clk
set shift_delay_chains {
  {}
  {HB2xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
}

# delay cells for the hold misses that repair leaves, smallest first
set hold_mend_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# repeaters for the setup misses that repair leaves on long wires
set setup_mend_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
