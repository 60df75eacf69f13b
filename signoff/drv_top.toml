include = ["signoff/drv_top.limits.toml", "signoff/drv_top.sources.toml"]
design = "designs/drv_top.json"
patience = 8

[files]
synth = "build/drv_top/1_synth.v"
odb = "build/drv_top/final.odb"
gds = "build/drv_top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "drv_lane"
lef = "build/drv_lane/views/drv_lane.lef"
gds = "build/drv_lane/final.gds"
lib = { slow = "build/drv_lane/views/drv_lane_slow.lib", fast = "build/drv_lane/views/drv_lane_fast.lib", typical = "build/drv_lane/views/drv_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["sdc/drv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drv_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "register request level into core_clk, returning to zero only after the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge"]
reason = "acknowledge level into cfg_clk, falling only after the request has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ready"]
reason = "core-ready status into cfg_clk, changing only around a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write", "u_reg_front.request_addr", "u_reg_front.request_wdata"]
reason = "held while the request is up, and taken by core_clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_front.cfg_rdata"]
reason = "held until the request falls, and taken by cfg_clk behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_cfg_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronized into core_clk and cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous register port reset, synchronized into cfg_clk and core_clk"

[[crossing]]
scheme = "other"
from = ["lclk0_rst_n", "lclk1_rst_n", "lclk2_rst_n", "lclk3_rst_n"]
to = ["u_lane*.lclk_rst_n"]
modes = ["func"]
reason = "each lane synchronizes its own dac reset (u_dac_reset_sync, u_dac_reset_to_core), proved at the lane's level"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "the synchronized core reset enters each lane's synchronizer into lclk (u_core_reset_to_dac), proved at the lane's level"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain changes clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stitch after global placement chains the flops through their scan inputs and drives scan_out; the RTL declares the scan ports and ties scan_out low"
