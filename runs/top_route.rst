The top routed, its first sign-off run and flat timing
=====================================================

Top-route-0: the SRAMs at the strip's west end
----------------------------------------------

The floorplan of commit 6a63ac5 (frame SRAMs stacked at the strip's west end, mirrored to face east, 15% of each layer's tracks kept in reserve) went through the clock tree and global route stages on the lane views of the first eco round. Global route converged after seven extra rounds with no overflow (it had left 18,771 with the SRAMs at the strip's centre)::

    M2              732608        367905           50.22%             0 /  0 /  0
    M4              705035        348379           49.41%             0 /  0 /  0
    Total          3862284       1259788           32.62%             0 /  0 /  0

After the repair that follows global route, the flow still read the dac window at -577.5 ps at SS, and core_clk at -39.3 ps, since repair spent itself on the window. One-corner timing of the tree database (a scratch script, one session at SS) showed the cause in the lane's timing view::

     0.81   13.10  -92.86  -62.57 v u_lane0/fclk (drv_lane)

write_timing_model had written fclk, which the lane makes from lclk through an inverter, as a rising-edge and a falling-edge arc, each with a rise and a fall table. Two of the four tables are impossible: a fall 4.6 ps after lclk's rising edge, and a fall -94.6 ps from its falling edge (-2,253.9 ps from scan_clk's). The top timed fclk's falling edge through the second and took it 350 ps early. flow/forwarded_arcs.py now rewrites the two edge arcs of each clock as one combinational, negative unate arc of the two physical tables, in every view the lane writes, and stops on anything else (checks/forwarded_arcs_cases.sh shows it stop on a view with one edge arc). With the corrected view, the same database read +13.5 ps setup and -7.2 ps hold on dac0 at SS: the top had upsized the data's port buffers to BUFx6f_SL and left fclk's a BUFx4_L. The top now holds the dac and fclk port buffers as the floorplan typed them, the same cell on every bit and on fclk, while the rest is repaired (flow/repair.tcl, flow/settings/drv_top/cts.tcl).

Top-route-1: to GDS (commit 4a65feb)
------------------------------------

On the rewritten lane views: clock tree 210 s, global route 880 s with no overflow, detailed route 5,590 s on 6 threads (peak 24.8 GB), with 42,907, 12,823, 9,776 and then 14 violations after the first rounds and none at the end, fill and GDS 99 s (build/drv_top/reports/runtime.txt; excerpt in runs/excerpts/top-route-1-drt.txt). Wire 755,572 um. At SS after the tree (flow report, placement parasitics), core_clk reaches the top's registers at 441.1 ps mean and 496.3 ps latest, and the lanes' pins from 187.7 ps. The window through the lane's view, one corner a session on the tree database: -3.3 ps setup and -2.9 ps hold at SS, +10.3 and +14.7 ps at FF, on every lane. After global route and its repair the flow read core_clk at -3.1 ps setup (u_intake.i0_data[100]) and +4.4 ps hold.

The eco stage then read its own extraction of the routed top: 798 setup endpoints and 618 slew violations, which repair took to 9 (the flow-only scan outputs) and 48 hold endpoints, mended with 47 buffers; 975 cells were added, resized or moved. Its detailed route of them reached 1,253,066 violations at 30% of the first pass, at 30 GB, with the router's markers at x 16 to 33 um, y 120 to 145 um, beside the frame SRAMs, and it was stopped. The cause has not been found (signoff/pending eco_drv_top). The top's sign-off run is therefore on the final stage's database, before any eco.

Top-signoff-1: the sign-off command on the routed top
-----------------------------------------------------

``signoff run signoff/drv_top.toml -j 12 --record`` (build/signoff/drv_top, runs/signoff.csv, runs/excerpts/top-signoff-1.txt), 989 s::

    SIGNOFF FAIL drv_top (not signed off): 23 passed; failed: ir, slack, clocks, electrical, constrained; open: levels
    fail setup/func/SS: -0.093532 ns (at least 0), u_carrier_phase.l3_release[1]$_DFF_P_/QN to gen_queue[1].u_start_queue.slot_lag[1][2]$_DFFE_PP_/D; 678 of 17474 endpoints miss
    fail output_setup/func/SS: -0.003352 ns (at least 0), u_lane1/dac_data[33] to dac1_data[33]; 12 of 294 endpoints miss
    fail output_hold/func/SS: -0.002985 ns (at least 0), u_lane2/dac_data[48] to dac2_data[48]; 188 of 294 endpoints miss
    fail slew/func/SS: 1760 pins over; worst u_reg_core.ctl_wdata[65]$_SDFF_PN0_/SI 0.6475 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.074788 ns (at most 0.04706), u_intake.i0_data[98]$_DFF_P_/CLK at 0.4875, mean 0.4127
    fail drop/VDD: 2.1553 % (at most 2), 15.1 mV at u_frame_store.u_lookup_ram.u_macro (5.044, 168.96)
    fail drop/VSS: 4.5219 % (at most 2), 31.7 mV at u_frame_store.u_lookup_ram.u_macro (5.044, 168.96)
    fail output_delay/func: 12 outputs have no set_output_delay: scan_out[10], scan_out[11], ...

Passed: drc (the deck ran on 118 of the die's 589 windows), lvs, routing, gatesim, power (96.55 mW), equiv, crossings, rtl, bench, coverage, mutants, macros, grid, parasitics, placement, corners and the rest. Levels is open because the lane's run says OPEN.

Diagnosis, from the reports read:

- Setup: the worst path runs through a BUFx2 that drives nine loads on 37.6 fF (213 ps of slew); routed nets are longer than global route estimated, so the repair after global route left them. The eco would have repaired them.
- Slew: the same cause; 1,760 pins at SS.
- Window: timed through the lane's view, the top cannot credit the lclk path that data and fclk share inside the lane, about 250 ps at SS with 5% OCV on it; the specification foresaw this and takes flat timing as the proof at the pins.
- Port skew: seven of the command port's registers are clocked 75 ps after the mean; the tree does not balance the port registers as a group.
- IR: the SRAMs' new place at the die's west edge is reached by the top grid from one side only; the worst point of both rails is the lookup SRAM.
- Constrained: the lanes gate their scan outputs with scan_en, but the top reads a lane through its view, which loses the gate. sdc/drv_top.func.sdc now states the constant at the lane pins, and a sign-off run of constrained and slack alone on the same database (run top-signoff-constrained, build/signoff-top-constrained) passes constrained, 19 of 19.

Lane-signoff-3
--------------

The lane's database is that of run lane-signoff-2 (the first eco round; a second round, which had left core_rst_n at -1.6 ps, was set aside). Its views were written again by the views stage of commit 4a65feb (the abstract is byte for byte the same; with the rewrite applied to the old views, all 633 timing groups of each of the three views hold the same tables, read group by group). ``signoff run signoff/drv_lane.toml -j 6 --record``: SIGNOFF OPEN, 26 passed, open only slack (setup -0.9 ps at SS on core_rst_n, a listed miss), with the same figures as lane-signoff-2 (runs/excerpts/lane-signoff-3.txt).

Flat-timing-1 and the level targets
-----------------------------------

``make check-flat-timing`` on both sign-off runs (checks/flat_timing.sh; build/checks/flat_timing, six sessions)::

    FAIL func SS setup: WNS -122.7 ps, TNS -15190.1 ps, 685 endpoints below zero
    FAIL func SS hold: WNS -1.2 ps, TNS -11.9 ps, 20 endpoints below zero
    PASS func SS window0_setup: worst slack 1.1 ps, 65 of 65 outputs timed against fclk0
    FAIL func SS window0_hold: worst slack -1.0 ps, 65 of 65 outputs timed against fclk0
    PASS func SS core_clk_insertion: 519.7 ps (at most 595) over 20488 sinks
    PASS func SS core_clk_skew: 95.9 ps (at most 100) over 20488 sinks
    PASS func SS lclk0_insertion: 166.0 ps (at most 350) over 159 sinks
    PASS func SS lclk0_skew: 29.4 ps (at most 80) over 159 sinks
    FAIL func FF hold: WNS -7.8 ps, TNS -9.9 ps, 4 endpoints below zero
    PASS func FF window0_setup: worst slack 12.2 ps ...   PASS func FF window0_hold: worst slack 17.5 ps
    FAIL shift SS hold: WNS -84.2 ps, TNS -2273.0 ps, 40 endpoints below zero
    PASS func SS latency: 13.9561 ns at the pins (at most 16.9416), bench 13.6286 ns plus 327.5 ps

Lanes 1 to 3 read as lane 0 within 0.2 ps. The check's bad inputs on the same runs (``make check-flat-timing-cases``, func at SS): the lane left as a box, a cut SPEF and a skewed lclk each fail their item as they must; the late-fclk case cannot be judged, since the item it breaks (window0_hold) already fails on the design's own data, and the harness reports that it proves nothing. Credited for the shared lclk path, the window at the top pins is +1.1 ps setup and -1.0 to -1.2 ps hold at SS, and met at TT and FF.

``make check-level-targets`` on both levels' routed databases (checks/level_targets.sh, run level-targets-1): lane utilization 58.2% at the start, 63.5% routed, SLVT 24.1% (lane), 8.9% (top), 19.8% (block); top utilization of band and strip 34.3% at the start and 40.0% routed against 52% (miss, listed under top_die); channels 8.64 um, and 15.12 um between lanes 1 and 2 where the column, now plain, counts as a channel (miss, channel_column).

Scan-shift-final
----------------

``SCAN_SHIFT_STAGE=final bash checks/scan_shift.sh`` on the routed netlists (run scan-shift-final): the lane's three chains (1,061 to 1,062 flops, 2,188 shift cycles, 213 s) and the top's fifteen, its own three of 2,820 to 2,821 flops and the lanes' twelve (5,706 shift cycles, 2,747 s), each shift out as shifted in, with scan_out low while idle: PASS at both levels.

Next
----

The eco's detailed route on the top is the first thing to read: without it the top keeps the routed-wire misses. Then a macro grid over the frame SRAMs for the drop, the port registers as one balanced group in the tree, and the column at a channel's width.
