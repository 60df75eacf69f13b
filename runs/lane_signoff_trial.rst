Lane clock tree, routing and first full sign-off
================================================

Run lane-cts is the clock tree stage (flow/cts.tcl, with flow/fclk_window.tcl and flow/settings/cts.tcl) on the lane's placed database of commit f2ba7a3, on 8 threads. Run lane-signoff-trial routed an earlier output of the same stage, filled it, streamed a GDS and ran the sign-off command in full on it. Its route, fill and GDS were made by scratch scripts (OpenROAD global and detailed route on M2 to M6 at a 0.25 adjustment, filler_placement with the kit's DECAP and FILLER cells, the platform's def2stream.py through KLayout); they are not yet stages of the flow.

Clock tree (run lane-cts)
-------------------------

SLVT BUFx12f buffers with the clock wires estimated on M5. The SRAM's clock pin comes off the tree before it is built and goes onto the nearest leaf buffer after it. The 65 launch flops and the ``fclk`` generator hang on one BUFx24 of their own beside the ``lclk`` mux (finding R7), and the delay chain between the generator and its port buffer is chosen from every chain of up to three delay cells, each timed at SS and at FF in a session of its own. The flow's report::

    clock      corner      min     mean      max     skew  sinks
    core_clk   slow      242.6    253.6    285.7     43.1   3027
    core_clk   fast      146.1    153.8    185.3     39.1   3027
    scan_clk   slow      268.3    324.4    358.7     90.4   3186
    lclk       slow      118.8    132.4    138.9     20.1    159
    lclk       fast       64.8     75.5     79.9     15.1    159

    delay chain {BUFx2_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
    slow setup 2.1 hold 9.7 ps
    fast setup 7.7 hold 24.9 ps

The window margins are the flow's own, with placement parasitics; ``core_clk`` setup after repair was +5.5 ps (``u_regs.ctl_rdata``) in the same estimate.

Route (run lane-signoff-trial)
------------------------------

Global route: no overflow. Detailed route: 12,913 violations after the first pass, 2,777, 2,467, 17, 8 and none at the end, in 53 min 16 s on 4 threads with a peak of 16.1 GB (the earlier trial, run lane-route-trial, took 34 min 42 s on 6 threads). 36,294 filler and decap cells. The GDS kept its vias (VIA12 to VIA56 cells present); the SRAM is an empty cell, as the platform allows.

Sign-off (run lane-signoff-trial)
---------------------------------

``signoff run signoff/drv_lane.toml`` in full took 14 minutes on 6 threads. SIGNOFF FAIL, 17 checks passed: lock, design, placement, grid, size, crossings, lvs, macros, routing, bench, coverage, corners, constrained, sdc, exceptions, drc (36 of 84 windows drawn) and mutants. The failures, with the command's own lines, and their causes:

- structure: "1 latches not listed under [[allow]] what = "latch": scan_lockup_1_lclk" and "1 constant outputs ...: stat_active[1]". The lockup latch and ``stat_active[1]`` (no tone 1 at TONES = 1) are now listed under [[allow]]; the check passes.
- equiv: "3 of 105 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], scan_out[2]" and 3,184 registers. Scan is now declared under [[inserted]], compared with ``scan_en`` and ``test_mode`` at 0; the check passes.
- rtl: 4 of 105 outputs differ from the RTL (``scan_out``, ``stat_active[0]``) and 1 of 43 macro inputs (``u_env_ram.u_macro/ce_in``). Open.
- gatesim: every run, from seed 2 and from all ones, stops on "drv_start_queue.sv:86: Assertion failed". The top's RTL queues, simulated around the lane netlist, assert before the first reset has reached them; the assertions need arming after a reset.
- parasitics: "6 of 34306 loaded nets have no or partial parasitics (unrouted or open?): scan_in[1], scan_in[2], scan_in[0]_buffered ...". The scan stitch names the port buffers' nets ``scan_in[0]_buffered``, with brackets that are not a bus; they need plain names.
- power and ir: "the parasitics do not fit the layout (net port_buffer_scan_in\[0\] not found)", the same names.
- clocks: "[[timing.offset]] u_launch.dac_data matches no register". The names now carry a wildcard for the register suffix.
- electrical: slew 128 pins over at SS, worst 0.4137 ns at scan enable pins (at most 0.32). The scan enable tree was not repaired after routing.
- slack: setup -181.9 ps at SS (``u_regs.addr_q`` to ``ctl_rdata``, 123 of 6,409 endpoints), DAC output setup -13.4 ps at SS (41 of 100), hold -5.3 ps (``core_rst_n`` to ``rst_n``), shift hold -42.4 ps (``scan_in`` to SI). No repair ran after routing, and the tree was an early one; the later tree of run lane-cts and an ECO stage are next.
- record: "runs/signoff.csv has no row for drv_lane"; the run of record writes it with --record.

Figures (report.json): synth_cells 33,258, die 7,764.5 um2, core 7,593.3 um2, cell area 4,466.9 um2, wire 216,480 um, setup slack -0.182 ns, hold slack -0.042 ns.

Run of record (run lane-signoff-record)
---------------------------------------

``signoff run signoff/drv_lane.toml -j 8 --record --out build/signoff/drv_lane`` on the same database, with the [[allow]], [[inserted]] and offset entries above, took 13 minutes. SIGNOFF FAIL, 19 checks passed (structure and equiv now among them); failed: gatesim, rtl, power, ir, parasitics, slack, clocks and electrical, each listed in signoff/pending with its figure and cause. Against the trial, the RTL compare now differs in 60 of 3,159 registers, all in the tone engine's phasor and magnitude pipeline, and the clocks check, which now finds the launch registers, fails on their clock slew at TT (78.1 ps against 60 ps at 36 of 3,185 clock pins). The run wrote its figures to runs/signoff.csv, which the command generates and the project commits.
