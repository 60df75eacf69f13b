The eco in rounds, and the top's first sign-off on the fixes
============================================================

What the eco missed
-------------------

Lane-signoff-5 missed setup by 18.3 ps at SS on the lane's register read-back decode. The eco had left those paths at +7.35 ps. That figure came from placement estimates of the nets that the eco changed, and the eco never timed its routed result.

At the top, the eco of top-route-3 stopped in setup repair with ``GRT-0703`` (runs/repair_cells.rst). Two scratch sessions on top-route-3's database, each running the eco's first steps:

- ``estimate_parasitics -global_routing`` after ``global_route -start_incremental`` stopped setup repair at its first move with ``GRT-0013 Net net1261 is not present in FastRouteCore structures``.
- With no estimates at all, repair ran to its end. Before repair, core_clk read -69.5 ps at SS, on the reset fan-out from ``rst_n$_DFF_P_``. After repair, 10 endpoints were left, all of them the flow constraints' scan_en to scan_out paths, which the sign-off modes hold by case analysis.

Changes
-------

Commit 5207b6f: the eco runs in rounds.

- Each round is an OpenROAD session of its own. It reads the database before it, extracts that database in a further session, repairs on the extraction, legalizes and routes what changed.
- A round that changes no cell ends the eco. Two rounds are allowed (``eco_rounds``).
- The setup margin is 10 ps, since the eco's own extraction read the lane's read-back paths 6.6 ps better than sign-off did.
- The top makes no placement estimates (``eco_estimate none`` in its settings).
- The eco now starts from the detailed route's database, ``9_drt.odb``. Before, it read ``final.odb``, which its own final step overwrites, so a rerun of the stage would have repaired its own earlier result.

Commits b96bcde and 33b94c5: the route of each round runs in a session of its own, and is started again after ``DRT-1231``.

- In a scratch run of the eco on top-route-3's database, the router stopped with ``[ERROR DRT-1231] Pin u_frame_map.entry\[33\]\[3\]$_SDFFCE_PN0P_/SE does not have access point``. Pin access had reported ``#stdCellPinNoAp = 0``, and repair had not touched that net.
- Retrying in the same session (b96bcde) kept the stopped attempt's 4,208 violations through all 64 iterations.
- In 33b94c5 the round writes its placed database, and the driver starts the route in a new session. After a ``DRT-1231`` stop, it starts a new session again with the wires of the named pin's cell taken up, at most four times (``eco_route_attempts``).

A mistake on the way: OpenROAD reads its script as it runs, not all at once. Editing flow/eco.tcl while the lane's second round was running stopped that round with ``wrong # args`` at the edited line. The lane's eco was then run again from its start.

Lane-rounds: the lane's eco at commit 33b94c5
---------------------------------------------

``make -f flow.mk flow-lane THREADS=6`` ran in a clone of commit 33b94c5, with the lane's stage databases up to ``final`` copied in. Their signatures matched, so only the eco and the views ran.

- Time: eco 4,058 s, views 81 s. A scratch eco of the top ran beside it.
- Round 1: 12 slew buffers; setup repair on 20 endpoints (worst left +12.1 ps on the eco's estimates); 46 hold buffers; 71 cells changed.
- Round 2, on the extraction of round 1's routed database: 1 slew buffer; 4 cells resized; 2 pins swapped; 7 cells changed.
- Each route ended with 0 violations, and neither route met ``DRT-1231``.
- The views differ from those of lane-rebuild-6 by parts of a picosecond (for example 222.93 against 222.99 ps on one lclk arc).

Top-rounds: the top's eco at commit 33b94c5
-------------------------------------------

``make -f flow.mk flow-top THREADS=8 -o build/drv_lane/views/drv_lane.lef -o build/drv_lane/10_eco.odb`` ran the top's eco alone, on top-route-3's routed database, and so on the lane views of commit 473c1a0. This is a weakness, listed in README: make would have rebuilt the top from its tree on the new lane views.

- Time: eco 5,028 s.
- Round 1:

  - Before repair: slow setup -490.9 ps (scan_out paths of the flow mode), TNS -41.6 ns.
  - Repair: 177 slew buffers; 143 cells resized and 11 cloned in setup repair; 59 hold buffers; 379 cells changed.
  - Route: the first attempt stopped with ``DRT-1231`` on the same pin as in the scratch run. The second attempt, with that cell's nets taken up, routed to 0 violations in 32 minutes (peak 26.8 GB on 8 threads).

- Round 2:

  - Before repair, on the extraction of round 1's routed database: slow setup -499.3 ps, hold -6.2 ps.
  - Repair: 8 slew buffers; 65 cells resized; 7 hold buffers; 52 cells changed.
  - Route: 0 violations at the first attempt.

Top-signoff-3
-------------

``signoff run signoff/drv_top.toml -j 11 --record`` on the top's database: SIGNOFF FAIL, 24 passed.

- **ir and clocks:** failed only because their pending rows had become stale. Those rows are removed.

  - Static drop: 0.731% on VDD and 1.128% on VSS, against 2.0%, both at the lookup frame SRAM. It was 3.89% on VSS in top-signoff-2.
  - Clock slew: 28.4 ps at TT, against 60 ps (74.2 ps before).
  - core_clk port skew: 44.8 ps at SS, against 47.1 ps.

- **slack:** open.

  - Setup: -47.0 ps at SS in func on 2 endpoints, from the lockup latch ``scan_lockup_2_cfg_clk`` (core_clk, open low) into the scan input of ``u_reg_front.request_addr[10]`` (cfg_clk). This is a crossing that only shift uses; it has +58.8 ps at TT. Before, setup was -645.9 ps on 631 endpoints.
  - The dac window through the lane's view at SS: -3.8 ps setup on 8 outputs and -3.1 ps hold on 186.
  - Hold is met in both modes at every corner: +13.4 ps func SS, +4.7 ps func FF, +4.5 ps shift FF.

- **electrical:** open. Capacitance is met at every corner. 69 pins are over the 320 ps slew limit at SS, 80 at TT and 119 at FF.

  - Worst: ``u_frame_map.entry[58][7]`` SI at 371.3 ps, then scan-enable pins of ``gen_dispatch[3]`` on ``net1240`` (``wire1240``, a BUFx24 with 76 loads and 13 fF of wire) at 351 ps.
  - Read in a session on the final database with the flow constraints: the eco's own extraction (of round 1's database) gives the same 69 pins as sign-off's parasitics.
  - The eco's slew repair did not count those nets in either round, while it reported ``RSZ-0075 makeBufferedNet failed`` on the scan-enable buffer chain. Why it passed them over has not been found.

- **levels:** open, because it read the lane's sign-off of that time (lane-signoff-5, OPEN).
- **Other checks:** drc passed on 118 of 589 windows, the deck's default draw. lvs, routing, power (97.0 mW), gatesim, equivalence, crossings, bench, coverage and mutants passed.

The top's GDS was merged with the lane's GDS of commit 473c1a0, the lane that its views came from.

Top-signoff-4: the top's GDS on the new lane
--------------------------------------------

A second run of the sign-off command on the same top database stopped LVS with ``drv_lane is not drawn as in its library``. The top's GDS held the lane GDS of commit 473c1a0, while build/drv_lane now held the lane of lane-signoff-6. That run was stopped.

The eco's final step was then run by hand on the top's eco database (``FINAL_SOURCE=build/drv_top/10_eco.odb openroad flow/final.tcl``, the command that the eco's driver runs; 125 s). It fills the database and merges the GDS with the lane GDS of commit 33b94c5. The lane's LEF is byte for byte the same as before.

``signoff run signoff/drv_top.toml -j 9 --record``: **SIGNOFF OPEN, 27 checks passed**, open: slack and electrical.

- LVS, DRC (118 windows), static drop, clocks and the lane level pass.
- Timing now reads the lane views of lane-signoff-6. Setup, the window and slew read as in top-signoff-3, to a tenth of a picosecond.

Flat-timing-3
-------------

``make check-flat-timing`` on lane-signoff-6 and top-signoff-4 (checks/flat_timing.sh; both netlists, each level's sign-off SPEF, func and shift at SS, TT and FF). Then a session of the same script with ``report_checks`` appended read the worst paths.

- **Fails at func SS:**

  - Setup: -90.9 ps on 7 endpoints:

    - the scan input of ``u_out_fifo.read_word_q[10]`` in each lane, behind the lane's lclk lockup latch (-64.8 to -90.9 ps);
    - the top's lockup crossing (-47.0 ps);
    - ``cmd_data[84]`` into ``u_intake.cmd_ready`` (-13.7 ps) and ``u_intake.credit_some[0]`` (-0.6 ps).

  - Hold: -1.5 ps on 20 endpoints, the dac window's hold at the top pins (-1.2 to -1.5 ps). Window setup has +1.7 ps.

- **Passes:**

  - func at TT and FF, and shift at every corner;
  - core_clk insertion 514.2 ps and skew 80.6 ps at SS;
  - lclk insertion 165.3 ps and skew 29.2 ps;
  - the latency, 13.96 ns at the pins.

The lanes' lockup crossing and the command-input paths pass in the single-level sign-off runs. Why they miss flat has not been read.

Level-targets-3 and scan shift
------------------------------

``make check-level-targets`` (level-targets-3):

- Lane utilization: 58.2% at the start, 63.5% routed.
- SLVT share: lane 24.1%, top 9.2%, block 19.8%.
- Listed misses: top utilization of band and strip, 34.3% at the start and 41.5% routed against 52%; the 15.12 um column.

``SCAN_SHIFT_STAGE=final bash checks/scan_shift.sh drv_lane`` passed: 3 chains, 2,188 shift cycles, 0 errors, 178 s of simulation. ``SCAN_SHIFT_STAGE=final bash checks/scan_shift.sh drv_top`` (the top's final database with the lanes' of lane-signoff-6) passed: 15 chains, 5,706 shift cycles, 0 errors, 3,696 s of simulation in Icarus.
