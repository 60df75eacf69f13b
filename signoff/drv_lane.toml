include = "signoff/drv_lane.limits.toml"
design = "designs/drv_lane.json"
patience = 4

[files]
synth = "build/drv_lane/1_synth.v"
odb = "build/drv_lane/final.odb"
gds = "build/drv_lane/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["sdc/drv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drv_lane.shift.sdc"]

# north edge, the lane's share of one core period at the boundary with the top
[[timing.port]]
name = ["st_*", "ctl_valid", "ctl_write", "ctl_addr", "ctl_wdata"]
input_ns = [0.0, 0.56]

# the core reset, whose budget also enters its crossing bound into lclk
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["ctl_done", "ctl_rdata", "stat_active", "stat_error"]
output_ns = [0.0, 0.56]

# the dac outputs carry shifted data only
[[timing.port]]
name = ["dac_data", "dac_valid"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray_q"]
reason = "Gray write pointer of the output fifo into lclk, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_gray_q"]
reason = "Gray read pointer of the output fifo into core_clk for the fill monitor"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_run_q", "u_out_fifo.read_ready_q"]
reason = "run and ready levels of the fifo's two sides, each changing once per restart"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fill_set_q"]
reason = "FIFO_FILL.SET, written only with a restart, long before the read side compares against it"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.memory_q"]
to = ["u_out_fifo.read_word_q"]
reason = "fifo words, read through a pointer that only advances behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["lclk_rst_n"]
to = ["u_dac_reset_sync.stage1", "u_dac_reset_to_core.stage1"]
modes = ["func"]
reason = "asynchronous dac reset, synchronized into lclk and into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_to_dac.stage1"]
modes = ["func"]
reason = "core reset from the top, synchronized into lclk so that it clears the read side of the fifo"

# the launch flops sit on their own lclk branch beside the fclk generator, away from the mean of the lclk registers
[[timing.offset]]
name = ["u_launch.dac_data*", "u_launch.dac_valid*"]
reason = "launch flops on their own lclk branch with the fclk generator, so that the dac window holds at the pins"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["stat_active[1]"]
reason = "at TONES = 1 the lane has no tone 1, so its busy bit stays low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stitch after global placement chains the flops through their scan inputs and drives scan_out; the RTL declares the scan ports and ties scan_out low"

[[retimed]]
registers = ["gen_tone[*].u_tone_engine.angle_late_q*"]
reason = "Yosys merges the phasor ROM's address register (angle_late_q, bits 7 to 0) into the ROM's read port and maps the ROM with registered sine and cosine outputs (u_phasor_rom.sine, u_phasor_rom.cosine), so the magnitude registers behind it see the same values one register earlier in the logic"
