Flow to GDS and the top's routing probes
========================================

Lane
----

The flow's clock tree, global route, detailed route, final and eco stages (flow.mk, flow/cts.tcl, flow/global_route.tcl, flow/detail_route.tcl, flow/final.tcl, flow/eco.tcl) took the lane from detailed placement to GDS: tree 914 s, global route 614 s with no overflow, detailed route 2,802 s on 4 threads with 0 violations, fill and GDS 30 s (build/drv_lane/reports/runtime.txt). Clock tree at SS (flow report): core_clk 242.6 / 253.6 / 285.7 ps min / mean / max, 43.1 ps skew; lclk 132.0 / 148.2 / 159.6 ps, 27.6 ps skew. Launch registers now hang on two buffers, one for each half of the row, where one buffer left 78 ps of clock slew at TT.

Sign-off of that database (run lane-flow-route, scratch folder): gatesim, power, IR, parasitics and clocks passed, which the trial's scratch route had failed (bracketed scan net names are gone, the launch branch slew is met). Left::

    fail setup/func/SS: -0.045495 ns (at least 0), u_regs.addr_q[0]$_SDFF_PN0_/QN to u_regs.ctl_rdata[23]$_SDFF_PN0_/D; 18 of 6409 endpoints miss
    fail hold/func/FF: -0.001671 ns (at least 0), ... rotate_q_carry_q[30]$_DFF_P_/QN to u_out_fifo.memory_q[2][32]$_DFFE_PP_/SI
    fail slew/func/SS: 3 pins over; worst _41640_/A 0.3236 ns (at most 0.32)
    fail registers: 60 of 3159 registers' next states differ from the RTL

The setup path runs through an INVx1 and an AND3x1 that each drive nine loads (0.23 and 0.28 ns of slew). The flow's slack report had read -2.0 ps at SS for the same database: with several path groups, one find_timing_paths search returns the first group's worst path only. flow/repair.tcl now sorts every group's worst path.

The eco stage read the sign-off command's parasitics (SS and FF), repaired slew, setup and hold with 5 ps margins, and routed the 133 cells it resized, added or moved, with no violation (2,568 s). The rtl check's 60 registers are those behind the phasor ROM, whose 8-bit address register Yosys merges into the ROM's read port; signoff/drv_lane.toml lists angle_late_q under [[retimed]], and the check then passes.

Run of record lane-signoff-2 (build/signoff/drv_lane, runs/signoff.csv)::

    SIGNOFF FAIL drv_lane (not signed off): 24 passed; failed: rtl, electrical; open: slack
    fail pending/*: nothing fails under the pending row drv_lane:rtl: remove the row
    fail pending/*: nothing fails under the pending row drv_lane:electrical: remove the row
    fail setup/func/SS: -0.000867 ns (at least 0), core_rst_n to u_core_reset_to_dac.stage1$_DFF_P_/D; 1 of 6409 endpoints miss

The two failures are pending rows that the run proved stale; they are removed. Figures: IR drop 0.211%, power 13.89 mW, clock skew 68.5 ps, DRC 0, router violations 0, wire 218,648 um. A second eco round on that run's parasitics ended without error (all nets routed); its sign-off run had not finished when this record was written, and the run of record stays lane-signoff-2.

Top
---

The top's die grew from 305.64 x 152.82 to 305.64 x 183.6 um (flow/settings/drv_top/floorplan.tcl gives the reason), with placement density 0.40 (the placer raised it to 0.47) and a soft blockage that keeps the south band to its port buffers.

Top-cts-1: rows in the central column, frame SRAMs stacked above it. The tree and repair took 1,833 s; global route ran 100 rounds without converging and was stopped. A three-round probe of that database::

    M2              637543        395745           62.07%             8 /  1 / 7537
    M4              626875        338145           53.94%             9 /  1 / 7876
    Total          3420976       1341553           39.22%            31 / 25 / 22970

Binned by place, 12,000 of the overflow lay in the strip at x 140 to 160 um (the SRAM stack at the centre) and 9,400 over lanes 1 and 2 in cells of no capacity, beside the crowded column.

Top-cts-2: no rows in the column or the channels, SRAMs side by side at the strip's centre. Tree and repair 221 s; core_clk setup +3.7 ps and hold +3.0 ps after repair (flow estimate, placement parasitics); core_clk at SS 411.0 ps mean and 459.5 ps latest at the top's registers and SRAMs, lane pins from 158.4 ps. Probe of its placed database (run top-route-probe)::

    M2              646319        362675           56.11%             7 /  1 / 5522
    M4              630058        352735           55.98%             9 /  1 / 10574
    Total          3439831       1331239           38.70%            27 / 21 / 18771

Now 15,800 of it lies in the strip at x 120 to 180 um, horizontal, over the strip's whole height: the cut between the strip's halves, which the two SRAMs (28 um tall) close on M2 to M4 over their height. The next floorplan (committed, not yet routed) stacks the SRAMs at the strip's west end, facing east, and the top's global route keeps 15% of each layer in reserve instead of 25%. The top has no routed database, GDS or sign-off run yet.
