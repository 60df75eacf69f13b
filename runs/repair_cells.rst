Repair cells, the eco's parasitics, the strip's lowest rail and the memories' clock
==================================================================================

Diagnosis of top-signoff-2 and lane-signoff-4
---------------------------------------------

Setup, slew and capacitance at the top. The worst setup path of top-signoff-2 (-645.9 ps at SS) runs from the reset fan-out to ``gen_dispatch[0].u_dispatch.st_phase[18]`` through ``wire4121``, an HB1xp67 delay cell that drives 100 um of wire (35.1 fF) at 845 ps of slew. Counting the repeaters by stage on the stage databases: the global route database held 34 HB1xp67 repeaters (``wire*``, ``load_slew*``, ``split*``, ``rebuffer*``), the eco database 143, and ``wire4121`` is absent from the first and present in the second. Two faults made them:

- flow/repair.tcl allowed the kit's delay cells (HB*) for every repair, where only hold repair needs them, and the placement stages set no dont-use list at all.
- The eco's repairs ran without estimated parasitics. Its log shows ``EST-0027 no estimated parasitics. Using wire load models.`` before repair_design, so each net that repair made or changed had no wire, and repair took the weakest buffer for 100 um runs. The eco's own report after repair therefore did not show the miss that sign-off read.

Fixes (commits 9589971 and e2f1173): repair keeps to synthesis's cells in every stage, the delay cells are allowed only around hold repair (``repair_hold``), and the eco makes placement estimates before it reads the extracted parasitics. On the top's eco database, two sessions, one with the extracted parasitics alone and one with placement estimates first, read the same capacitance on ``wire4121``'s and ``wire4244``'s nets (35.05-35.15 fF, 44.56-44.84 fF) and the same worst slack (-645.87 ps setup, -136.68 ps hold in the flow constraints), so the extracted values replace the estimates on every net they hold.

VSS drop at the top. Every node above 5 mV of VSS drop in top-signoff-2 (2,180 of them) lies on one row line, y = 119.34 um, from x = 0.9 to 304.7 um: the strip's lowest rail. On the pdn database the top's VSS M5 straps began at y = 119.857 um and VDD's at 119.587 um, and the VSS rail at 119.34 um had no via in x = 100 to 140 um (VDD rails there had 54). The lanes' macro grid halo (0.54 um) equals the gap between a lane and the strip's first row, so pdngen cut the straps at the rail and trimmed them back to their last via above it. With half the halo (flow/pdn_top_grid.tcl), the VSS straps begin at 119.317 um and the same span has 54 vias on that rail. The placed-top probe of the last session (flow/ir_probe.tcl) did not show this node.

Clock slew at the top. The 8 registers over the 60 ps limit at TT in top-signoff-2 share the leaf ``clknet_leaf_65_clk`` with the lookup frame SRAM's ``rclk`` and ``wclk``, which the tree stage hung on the nearest register leaf. In the TT SPEF that leaf has 6.5 fF of wire, 19 registers and a dummy load; the two SRAM pins are 25 fF each (Liberty). Each memory now gets its own clock buffer, driven from the leaf buffer's input and placed beside it (flow/cts.tcl).

Shift-mode hold at the top (-4.8 ps from ``cmd_data`` into ``u_intake``). The flow constraints held only the command and register outputs against scan_clk; the command and register inputs now are held too, so that hold repair pads them (sdc/drv_top.tcl).

The lane's core_rst_n bound (-1.3 ps at SS). Its cause is in rebuild.rst. ``core_rst_n`` now has a 460 ps budget of its own, the top's half of the input path in the constraints reference's estimate (455 ps) rounded up; the command and register inputs keep 560 ps (sdc/drv_lane.tcl, signoff/drv_lane.toml).

Top-trial-6: the top's tree and global route on the fixes, on the old lane views
--------------------------------------------------------------------------------

The top was placed by make at commit 20521ad (the fixes above but the eco's) with the lane's views of lane-signoff-4, and flow/cts.tcl and flow/global_route.tcl then ran on it in a scratch folder (6 threads): tree 281 s, global route 1,238 s. Figures are the flow's own, placement parasitics after the tree and global-route parasitics after global route.

- Tree: both frame SRAMs on buffers of their own (``clkbuf_macro_1`` beside ``clkbuf_leaf_65_clk``, ``clkbuf_macro_2`` beside ``clkbuf_leaf_17_clk``); after repair core_clk +7.35 ps at SS (``gen_queue[3].u_start_queue.slot_time[0][38]``), against +6.41 ps in top-route-2's tree stage.
- Global route: no overflow (M2 49.3%, M4 49.3%, M6 48.0% of their tracks), 828,320 um. Repair then inserted 1,947 buffers in 912 nets for slew and capacitance, none of them a delay cell (0 HB1xp67 repeaters on the database, against 34 in top-route-2's). After repair core_clk +1.26 ps setup at SS on ``u_intake.i0_data[127]`` and -0.68 ps hold on ``u_intake.i0_data[123]``: the command inputs are now padded for shift hold and meet core_clk setup by little.

The scan_clk group's worst setup (-516 ps at ``scan_out[13]``) is the flow constraints' own scan_en to scan_out path, which the sign-off modes hold by case analysis; it is left out here as in the earlier runs.

Lane-rebuild-6 and lane-signoff-5: the lane on the fixes
---------------------------------------------------------

``make THREADS=8 flow-lane`` rebuilt the lane from its floorplan, since its constraints changed (commit 473c1a0): clock tree 1,056 s, global route 775 s (270,458 um, no overflow), detailed route 3,098 s on 4 threads, eco 2,748 s, views 86 s (build/drv_lane/reports/runtime.txt). Two of its runs stopped on the way and were started again: the first was stopped in the tree stage to add the memories' own clock buffers, the second in detailed route to move the eco's estimates, and the eco of the third stopped with ``EST-0104 inconsistent parasitics state`` at repair_design, because the placement estimates had been made before ``global_route -start_incremental``. Three sessions on the lane's final database then compared the orders: estimates before the incremental route stopped as the stage had; estimates after it, with the extracted parasitics read again, repaired 37 nets with 49 buffers and left the worst slack as read from the extracted parasitics alone (-127.13 ps in the flow constraints, before and after). That order is the committed one. No stage input was edited while a make ran.

The envelope SRAM hangs on ``clkbuf_macro_1`` beside ``clkbuf_leaf_27_clk_regs``. After global route the flow read core_clk +7.6 ps and hold +5.0 ps at FF, and core_rst_n's bound +51.2 ps. The eco trimmed the fclk window (63 cells swapped, margin 5.2 ps), repaired setup on 17 register read-back endpoints from -36.0 to +7.35 ps on its own extraction, added 46 hold buffers, and routed 68 changed cells with 0 violations.

Lane-signoff-5 (``signoff run signoff/drv_lane.toml -j 4 --record``): SIGNOFF OPEN, 26 checks passed, the one open item slack. core_rst_n's bound has +73.7 ps. Setup misses by 18.3 ps at SS on 5 register read-back endpoints (``u_regs.addr_q[4]`` to ``u_regs.ctl_rdata[19]``, 32.9 ps in all), paths that the eco had left at +7.35 ps. On the eco's database, with the flow constraints in a session of one corner, the path reads -18.3 ps on the sign-off run's SS parasitics, the same as sign-off, and -11.7 ps on the eco's own extraction, which is of the database before the eco and so leaves its new and changed nets unannotated. The eco judges the nets that it changes by placement estimates and does not time its result after its route, so its +7.35 ps was an estimate that the routed wires did not keep; a second eco round on the sign-off run's parasitics (ECO_PARASITICS) was not run, since it would rebuild the top's tree and routes on new lane views. Hold +5.1 ps, power 13.90 mW, static drop 0.209% on VDD and 0.201% on VSS, worst clock slew 30.4 ps at TT, wire 218,371 um (runs/excerpts/lane-signoff-5.txt).

Top-route-3: the top on the rebuilt lane's views
-------------------------------------------------

``make THREADS=12 flow-top`` on lane-rebuild-6's views (commit 473c1a0). The lane's abstract had changed, so the top ran from its floorplan: tree 233 s, global route 927 s, detailed route 2,885 s on 12 threads (peak 27.9 GB), final 116 s (build/drv_top/reports/runtime.txt).

- Tree: both frame SRAMs on buffers of their own, as in top-trial-6.
- Global route: no overflow, 827,651 um; after its repair core_clk +0.89 ps setup at SS (``u_intake.i0_data[101]``) and hold met (+5.09 ps), the flow's figures on global-route parasitics.
- Detailed route: 0 violations after its 7th iteration.
- Eco: stopped in setup repair with ``GRT-0703 No segment was found in the routing that connects to the pin position``, after slew repair (177 buffers in 190 nets), before which it read -490.9 ps setup at SS in the flow constraints (the scan_out paths of the flow mode) and 295 endpoints to repair. A first guess blamed the three command-port registers that it had moved to ``clknet_leaf_448_clk`` before repair; with the moves after repair (``make -o build/drv_lane/views/drv_lane.lef``, so that the lane's eco, which moves none, was not run again) it stopped at the same point with the same error, so that guess was wrong and its commit was reverted. The stop comes with the placement estimates that commit 473c1a0 makes after ``global_route -start_incremental``: the lane's eco ran to its end with them, the top's does not, and the cause in the router was not found.

The top therefore has no eco database and no sign-off run on these fixes. Its figures in signoff/pending and README remain those of top-signoff-2, on the database before the fixes. Next steps: time the top's final database (``build/drv_top/final.odb``, routed with 0 violations) with the sign-off command, and make the eco's estimates work at the top or go back to reading the extracted parasitics alone with the delay cells barred.
