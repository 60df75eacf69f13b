The top rebuilt on the lane's views, the scan-enable slew and the lockup crossings
==================================================================================

What was open
-------------

Top-signoff-4 left three things that this record takes up:

- The top's eco had run with ``make -o`` on the lane views of commit 473c1a0. The views of lane-signoff-6 differ from them by parts of a picosecond, so make would rebuild the top from its clock tree.
- Setup at SS in func missed by 47.0 ps on two endpoints: the lockup latch ``scan_lockup_2_cfg_clk`` (core_clk, open low) into the scan input of ``u_reg_front.request_addr[10]`` (cfg_clk). Flat timing (flat-timing-3) missed the same way in each lane, from the lane's latch into ``u_out_fifo.read_word_q[10]`` SI against lclk (-64.8 to -90.9 ps).
- 69 pins at SS, 80 at TT and 119 at FF were over the 320 ps slew limit, on scan-enable and scan-input nets. The eco's slew repair had not taken them.

The lockup crossings in func
----------------------------

The scan flops' setup and hold checks on SI carry no condition on SE. So the func mode's case analysis on ``scan_en`` leaves the path from a lockup latch into the next domain's scan input timed as a synchronous path between two clocks with no fixed phase, although no scan input is read in that mode.

- Commit 0a21847 cut those paths with a false path in each level's func file. The lane's sign-off run on it (lane-signoff-7a, not of record) failed the command's crossings check: ``fail crossings/func: core_clk to lclk: no bound on the paths to u_out_fifo.read_word_q[10]$_SDFFE_PP0P_/SI``, with the note that a crossing must keep a ``set_max_delay -ignore_clock_latency`` bound.
- Commit 6e59148 bounds every path from a lockup latch by one period with ``-ignore_clock_latency`` and no hold check, as the other crossings are bounded. checks/flat_timing_lanes.sdc states the same for each lane copy in flat timing.
- Lane-signoff-7, on the lane database of lane-signoff-6: SIGNOFF PASS, 27 checks passed, setup +5.0 ps and hold +5.1 ps; exceptions 23 (21 before), excepted endpoints 294 (292) (runs/excerpts/lane-signoff-7.txt).
- Flat timing of lane-signoff-7 with top-signoff-4, func at SS and FF only (a scratch run of checks/flat_timing.sh): the lockup misses are gone. Func setup at SS is -13.7 ps on 2 endpoints, the command-input paths ``cmd_data[84]`` into ``u_intake.cmd_ready`` and ``u_intake.credit_some[0]`` (-0.6 ps). Hold -1.5 ps on 20 endpoints, the dac window at the top pins. FF passes.

The command-input paths in flat timing
--------------------------------------

Their budgets count from core_clk's mean arrival at the registers that the session sees. A new figure of the flat check shows the two means: at SS 462.4 ps over all 20,488 sinks, and 453.0 ps over the top's own 8,380 (the same scratch run). The top's own sign-off run reads the lanes by their views, so its reference is the top's registers alone. That accounts for 9.4 ps of the 13.7 ps. The rest has not been read.

Why the slew repair left the scan-enable nets
---------------------------------------------

A scratch session read top-signoff-4's database with the sign-off run's SS and FF parasitics and the flow's constraints, in which ``scan_en`` is free. It found the same 69 pins over the limit at SS and 119 at FF. ``repair_design -slew_margin 5``, as the eco runs it, reported ``Found 18 slew violations``, repaired 18 nets, inserted no buffer and resized no cell. The 69 pins were still over the limit afterwards.

Repair_design judges a net by its own estimate of the wire. On the top's detoured routes that estimate falls far short. The worst pin, ``u_frame_map.entry[58][7]`` SI, sits on net4205: 51 um between its pins, but extracted at 40.1 fF and 5.4 kohm, from a BUFx2 (``wire4205``). The platform's estimate for 51 um is about 9 fF.

With a 20% margin the same session buffered 542 nets and left that one pin over the limit in its own timer; with 35% it buffered 1,547 nets and left the same pin. That timer counts the new nets with no wire, so those figures are not the routed result.

Top-eco-margin20: a 20% slew margin and a third round
-----------------------------------------------------

Commit 753be6d set the top's ``eco_slew_margin`` to 20 and ``eco_rounds`` to 3. ``make -f flow.mk flow-top THREADS=12`` then rebuilt the top from its clock tree on the views of lane-signoff-6 (run top-rebuild):

- Clock tree 263 s, global route 985 s (no overflow; M2 49%, M4 49%, M6 48%), detailed route 3,348 s (0 violations), final 138 s.
- Eco round 1, on the extraction of the detailed route: before repair, SS setup -524.6 ps (a flow-only scan path) and hold -8.8 ps. Slew repair found 675 violations and inserted 781 buffers on 661 nets; 977 cells changed.
- The round's route stopped three times with ``DRT-1231``, each time on another pin of the start queues (``gen_queue[3]...slot_phase[1][20]`` SE, ``gen_queue[4]...queue_time[29]`` D, ``gen_queue[6]...slot_time[2][38]`` SI), and routed with 0 violations on its fourth and last allowed attempt. The first pin's neighbours are original cells, so the stops were not read as new buffers crowding a pin.
- Round 2, on the extraction of that routed result: SS setup -1,607.4 ps, TNS -215,865 ps. The worst path, ``u_carrier_phase.l3_release[26]`` into ``gen_queue[6].u_start_queue.slot_time[3][26]``, runs through ``wire4253`` (BUFx3, 98.5 fF, 938 ps in the next inverter) and ``load_slew4169`` (BUFx2, 111.0 fF, 1,036 ps in the next gate). Both are round 1's slew buffers: the top's eco makes no placement estimates, so repair sized them for no wire.
- Round 2's repair resized 1,044 cells on the same blind estimates. The run was stopped in round 2's route: a third round could only time what round 2 had done, and nothing would time round 3's changes.

Commit 9c21c45 put the common 5% margin and two rounds back.

Top-rebuild: the eco at 5% and two rounds
-----------------------------------------

``make -f flow.mk flow-top THREADS=12`` at commit 9c21c45 found every top stage up to the final stage up to date (those of top-eco-margin20, which the settings change does not touch) and ran the eco alone: 4,634 s.

- Round 1, on the extraction of the detailed route: before repair, SS setup -524.6 ps (the flow constraints' scan paths, where ``scan_en`` is free) and hold -8.8 ps. 142 slew buffers, setup repair on 283 endpoints (138 cells resized, 6 cloned), hold repair on 68 endpoints; 332 cells changed.
- Its route stopped twice with ``DRT-1231``, on the same two pins as in top-eco-margin20 (``gen_queue[3]...slot_phase[1][20]`` SE, ``gen_queue[4]...queue_time[29]`` D), and routed with 0 violations on its third attempt. The stops follow the database, not the repair.
- Round 2, on the extraction of round 1's routed result: before repair, SS setup -534.7 ps (the same flow-only paths) and hold -6.2 ps. 15 slew buffers on 28 nets, 151 cells resized, 7 hold buffers; 128 cells changed, routed with 0 violations at the first attempt.
- The eco's final step wrote the database, netlist and GDS; the GDS holds the lane of lane-signoff-6 and -7.

The layout picture (runs/drv_top_routed.png) is this run's GDS, drawn by ``make -f flow.mk picture-routed PICTURE_ROUTED_LEVEL=drv_top``.

Top-signoff-5
-------------

``signoff run signoff/drv_top.toml -j 11 --record`` on top-rebuild's database: SIGNOFF FAIL, 26 checks passed; failed: clocks; open: slack, electrical (runs/excerpts/top-signoff-5.txt). DRC, LVS, routing, static drop (1.128%), gatesim, power (97.04 mW), crossings, constrained and exceptions pass. The lockup crossing of top-signoff-4 is gone from the misses.

- Setup at SS in func: -104.6 ps on 143 of 17,474 endpoints, 5,075 ps in all (top-signoff-4: -47.0 ps on 2). The worst path, ``u_reg_core.access_addr[1]`` into ``u_freq_table.read_data[1]``, spends 256 ps in ``clone4351`` (BUFx4) with its routed wire: a clone that the eco's setup repair made while it counted no wire on the nets it makes. TT +4.2 ps, FF +10.0 ps.
- The dac window through the lane's view at SS: -3.8 ps setup on 8 of 294 outputs and -3.1 ps hold on 186, as in top-signoff-4.
- Slew: 67 pins over the limit at SS, 64 at TT and 94 at FF (top-signoff-4: 69, 80, 119); worst ``_72747_/A1`` 411.7 ps at SS.
- Port skew (clocks): core_clk's command-link registers up to 57.5 ps from the mean at SS against 47.06 ps, 25 of 158 over. Top-signoff-4 passed it. The rebuilt tree clocks those registers farther apart, and the eco's port-register balancing found no nearer leaf within 30 um for most of them. The pending list had no row for it when the run was made, so the check failed rather than stood open; the row is written now.
- Clock slew 26.0 ps, core_clk latency 463.8 ps, wire 756,917 um.

What it shows: the rebuild on the same flow came out worse than the eco of top-signoff-4, which ran the same settings on top-route-3's detailed route. The top's eco repairs without wire estimates (``eco_estimate none``, chosen because setup repair stopped with GRT-0703 and GRT-0013 on estimates, runs/eco_rounds.rst), so its outcome depends on how far the nets it makes happen to run. The fix that this points to is an eco that estimates the nets it makes, for which the GRT-0703 stop has to be found first; it was not tried here.

Level-targets-4
---------------

``make check-level-targets`` on lane-signoff-7 and top-signoff-5: the same figures as level-targets-3. Lane utilization 58.2% at the start and 63.5% routed, SLVT 24.1% in the lane, 9.2% in the top and 19.8% over the block, all passing; the top's utilization (34.3% at the start, 41.5% routed, against 52%) and the 15.12 um column stay misses.

Flat-timing-4
-------------

``make check-flat-timing`` on lane-signoff-7 and top-signoff-5. Func at SS misses: setup -114.8 ps on 143 endpoints (5,331.5 ps in all), the top's own setup misses read flat, and hold -1.5 ps on 20 endpoints, the dac window at the top pins (-1.3 to -1.5 ps). Func at TT and FF and shift at every corner pass. Core_clk insertion 510.0 ps and skew 79.5 ps, lclk 165.2 ps and 29.2 ps, and the latency, 13.96 ns at the pins, pass. No lockup crossing misses. Core_clk's mean arrival is 459.6 ps at SS over all 20,488 sinks and 449.3 ps over the top's own 8,380.

Scan shift on top-rebuild
-------------------------

``SCAN_SHIFT_STAGE=final bash checks/scan_shift.sh drv_top`` on the final databases of top-rebuild and lane-signoff-7: 15 chains (8,462 top scan flops and 1 lockup latch, with the lanes'), 5,706 shift cycles, 0 with errors, ``scan_out`` low in every idle sample; PASS, 3,923 s of simulation.

Not run on top-rebuild
----------------------

- ``make signoff`` end to end in one command.
