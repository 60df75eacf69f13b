The top's eco on placement estimates
====================================

What was open
-------------

Commit 612d0d1 gave the top's eco placement estimates for the nets that its repairs make, with setup repair removing no buffer, so that the incremental global router merges no nets (``GRT-0703``, runs/new_machine.rst). It had not run on the top: the top's detailed route, eco and sign-off had not been reached on the new machine. The top's figures of record were those of top-signoff-5 (setup -104.6 ps at SS on 143 endpoints, 67 to 94 pins over the slew limit, core_clk port skew 57.5 ps on 25 registers).

The build folder of the previous session survived, with the lane built and signed off (lane-rebuild-7, lane-signoff-8) and the top up to global route (top-rebuild-2).

Top-rebuild-3
-------------

``make signoff`` with ``THREADS=12 SIDE_JOBS=2`` at commit 8e3f1d9 (the eco of 612d0d1; later commits touch only records). Make found every lane stage and the top's stages up to global route up to date and went on from the top's detailed route. Stage times (build/drv_top/reports/runtime.txt): detailed route 5,810 s (0 violations, 751,291 um), final stage 249 s, eco 8,785 s.

Eco round 1, on the extraction of the detailed route (build/drv_top/logs/eco.log and eco_round1.log):

- Before repair, in the flow constraints: SS setup -540.3 ps (TNS -41,226.7 ps), hold -27.8 ps; FF setup -132.6 ps, hold -136.0 ps. The worst setup is ``scan_out[10]``, a flow-only scan path (the flow leaves ``scan_en`` free).
- Port registers: 14 of core_clk's command-link registers more than 30 ps from the mean moved to a leaf within 60 um that arrives nearer it; 6 found none (``u_intake.i0_data[89]`` and ``[90]`` 53.7 ps off, the worst).
- Slew repair: 148 violations, 146 buffers, 4 cells resized. Setup repair on 399 endpoints: 60 cells resized, 4 buffers, 1 clone, 1 pin swap; on its estimates 10 endpoints were left failing, all of them flow-only scan outputs (``scan_out[13]`` -509.3 ps), and it stopped with ``RSZ-0062``. Hold repair: 38 buffers and 2 cells resized on 60 endpoints. 275 cells changed in all.
- No ``GRT-0703``: no round ran again without estimates.
- The route stopped twice with ``DRT-1231`` (``u_intake.d_value[6]`` SE, then ``gen_queue[5].u_start_queue.slot_frequency[1][5]`` SE) and routed with 0 violations at its third attempt; the round took 84 minutes.

Eco round 2, on the extraction of round 1's routed result:

- Before repair: SS setup -575.0 ps (TNS -42,033.9 ps), hold -6.2 ps; FF setup -163.5 ps, hold -136.0 ps. Setup repair found 358 failing endpoints, where round 1's estimates had left 10: the routed nets that round 1 made or resized are slower than their placement estimates.
- Slew repair: 23 violations, 5 buffers, 1 cell resized. Setup repair: 61 cells resized, 2 buffers (``RSZ-0062``). Hold repair: 2 cells resized on 3 endpoints. 60 cells changed, routed with 0 violations at the first attempt (45 minutes).

Top-signoff-6
-------------

The same command's sign-off run of the top (``signoff run signoff/drv_top.toml -j 12``, without ``--record``, 2,572 s; runs/excerpts/top-signoff-6.txt): **SIGNOFF OPEN, 27 checks passed**; open: slack, clocks, electrical, each on its row in signoff/pending. Its record check compared its figures with runs/signoff.csv (top-signoff-5's) and passed 19 of 19. The pending rows it quoted were still top-signoff-5's; they were rewritten with its figures after it.

===================================== ============================== ==============================
Figure                                top-signoff-5 (no estimates)   top-signoff-6 (estimates)
===================================== ============================== ==============================
setup, func, SS                       -104.6 ps, 143 endpoints,      -99.1 ps, 134 endpoints,
                                      5,075 ps in all                3,606 ps in all
setup, func, TT and FF                +4.2 ps, +10.0 ps              +117.1 ps, +187.5 ps
hold, shift, SS                       met                            -2.0 ps, 2 endpoints
dac window via the lane's view, SS    -3.8 ps setup, -3.1 ps hold    -3.8 ps setup, -3.1 ps hold
pins over the slew limit, SS/TT/FF    67, 64, 94                     24, 21, 32
worst slew                            411.7 ps                       502.0 ps
core_clk port skew, SS/TT/FF          57.5, 58.4, 59.6 ps (25 regs)  52.3, 47.8, 46.0 ps (2 regs)
static drop, VDD and VSS              1.128% (VSS)                   0.731%, 1.128%
power (TT, workload)                  97.04 mW                       97.07 mW
DRC, LVS, routing                     pass                           pass
===================================== ============================== ==============================

The estimates took the slew misses from 67 to 24 pins at SS and the port-skew misses from 25 registers to 2, and setup at TT and FF from a few picoseconds to over 100. Setup at SS improved only a little, and its worst path is new:

- ``rst_n$_DFF_P_`` into ``u_reg_core.ctl_wdata[15]``, the synchronous reset's fan-out. The path runs through ``wire4292`` (BUFx16f, 48.6 fF) into ``_65870_`` (BUFx2, 217.9 ps with its input wire). ``wire4292`` is one of round 1's slew buffers: it is not in the detailed route's database and stands at x = 136.2 um, 91 um from its three loads (``_65870_``, ``_65882_``, ``_88808_``, at x = 42.9 to 45.7 um). On the routed net those loads see 502 ps of slew, the three worst pins of the electrical check. Repair placed the buffer by its estimate of the wire, which the route exceeds.
- The shift-mode hold miss is ``cmd_data[83]`` into ``u_intake.i0_data[83]`` (-2.0 ps), a register whose clock arrives 64.9 ps after the input budget's reference register's on the early path.
- The dac window through the lane's view is unchanged, as its cause lies in the view (flat_timing in signoff/pending).

Diagnosis: the eco's repairs are judged on placement estimates for the nets they make or change, and the extracted parasitics for the rest. Round 1 left 10 flow endpoints failing on its estimates; the extraction of its routed result read 358. So each round mends what the last route showed and makes new misses where its own estimates fall short of the route. Not tried: judging repairs on the global route's parasitics (``estimate_parasitics -global_routing`` after the incremental global route), which see the detours, and capping the slew buffers' distance from their loads.

Flat timing and level targets
-----------------------------

The same command then ran checks/flat_timing.sh (628 s) and checks/level_targets.sh (25 s) on lane-signoff-9 and top-signoff-6 (runs flat-timing-5 and level-targets-5), from build/checks and the command's log:

- Flat timing at SS in func: setup -99.1 ps on 134 endpoints (3,605.7 ps in all), the top's own misses read flat; hold -1.5 ps on 20 endpoints, the dac window at the top pins (window hold -1.2 to -1.5 ps, setup +1.7 to +2.0 ps). Shift at SS: setup +340.9 ps, hold -3.5 ps on 2 endpoints (5.2 ps in all): ``cmd_data[83]`` into ``u_intake.i0_data[83]`` (-3.5 ps) and ``cmd_valid`` into ``u_intake.timer_ok`` (-1.7 ps). The check prints no path; these two were read afterwards by running it in shift at SS alone with a report_checks probe passed as its case file (``FLAT_TIMING_SESSIONS=shift:SS``, a file outside the repository), which exits 2 since the probe names no item. TT and FF pass in both modes (func hold at FF +4.4 ps).
- Clocks, flat at SS: core_clk insertion 509.3 ps and skew 74.6 ps over 20,488 sinks (595 and 100 ps allowed); lclk insertion 165.3 ps and skew 29.2 ps in each lane; latency 13.96 ns at the pins. flat-timing-4's figures were 510.0, 79.5, 165.2 and 29.2 ps.
- Flat timing's bad inputs (checks/run_cases.sh): three failed their items as they must; ``flat_timing_fclk_late`` proves nothing, since its item, window0_hold at SS, already fails on the design's own input. The step therefore failed, and stands in signoff/pending (flat_timing_cases).
- Level targets: lane utilization 58.2% at the start and 63.5% routed, SLVT 24.1% in the lane, 9.0% in the top and 19.7% in the block, channels 0 and 2 at 8.64 um pass; the top's utilization (34.3% at the start, 41.6% routed, against 52%) and the plain column (15.12 um) miss as before (top_die, channel_column). Its bad inputs failed as they must.

Top scan shift
--------------

The same command's ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` (run top-scan-shift-6), beside the top's sign-off run, wrote the netlists of top-rebuild-3 and lane-rebuild-7 (8,462 top scan flops and 1 lockup latch, with the lanes') and stopped at its time limit: ``scan_shift: FAIL cannot run: simulation ran past 7200 s`` (7,279 s in all). It counts as failed and stands in signoff/pending (scan_shift_top). On the first build machine the same check took 3,696 and 3,923 s of simulation (runs/eco_rounds.rst, runs/top_rebuild.rst); here the lane's scan shift took 276 to 467 s against 152 to 178 s there. checks/scan_shift.sh now gives the top 14,400 s; that limit has not run.

Not run in this session
-----------------------

- A third eco round, or any change to the eco: each round and its route take about an hour and a half on the top here, and a sign-off run 45 minutes more.
