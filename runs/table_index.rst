The top built on the table index's multicycle, and where the dac window is lost
================================================================================

Commit 58960b9 gave the register port's table index two cycles into the frame map and the frequency
table (sdc/drv_top.tcl, proved by checks/table_address.sh). The top's constraints feed every top stage
from the floorplan, so the top was built again from there. This record gives that build and its sign-off
run, and then three probes that find where the two remaining kinds of miss come from: the dac window read
through the lane's view, and the port skew of two command-link registers.

The top built again
-------------------

Run top-rebuild-5 is ``make flow-top THREADS=12`` at commit c9b732a. Before it, each stage's signature was
computed again by its own command into a scratch file: the top's floorplan, placement, tree, global route
and eco were out of date, every lane stage current. The build took 16,506 s (4 h 35 min) from the
floorplan: global placement 172 s, detailed placement 142 s, tree 403 s, global route 1,708 s, detailed
route 4,828 s, final 212 s and the eco 8,998 s. The stages before the eco took 57 to 83% of their time in
top-rebuild-4 on this machine; the eco took about as long.

Global route ended with no overflow. After its repair the flow read core_clk at SS at -1.0 ps
(``u_intake.i0_data[127]``, a command input), where top-rebuild-2 read -481.5 ps before its repair; the
other worst readings are the flow-only scan outputs. The eco ran three rounds; round 1's route stopped once
on DRT-1231 and ran again, and every eco route ended with no violation.

===== ========================================================= ========= ========= ============== =============
Round Read before repair (flow, SS)                             Slew pins Repeaters Hold endpoints Cells changed
===== ========================================================= ========= ========= ============== =============
1     the detailed route: -595.8 ps                             147       6         76             274
2     round 1's route: -559.4 ps                                16        4         8              39
3     round 2's route: -538.0 ps, TNS -37,906 ps, hold -6.2 ps  10        0         2              16
===== ========================================================= ========= ========= ============== =============

The worst readings are the flow-only scan outputs. Round 1 moved 14 command-link registers to nearer
leaves and again found none for ``u_intake.i0_data[89]`` and ``[90]`` (54.1 ps off the mean). Each
round's setup repair stopped with RSZ-0062 and 10 endpoints below zero; its summary names only the worst,
a flow-only scan output, so the core_clk endpoints among them do not show in the log.

Top-signoff-10 is ``signoff run signoff/drv_top.toml -j 12 --record`` on this build, with the pending
rows of top-signoff-9, in 1,857 s. Its verdict is SIGNOFF OPEN: 27 checks passed; open: slack and clocks.
It renewed runs/signoff.csv (runs/excerpts/top-signoff-10.txt).

============================== ============================ ============================
Item (SS unless named)          top-signoff-9 (rebuild-4)    top-signoff-10 (rebuild-5)
============================== ============================ ============================
setup, func                     -36.0 ps, 35 endpoints,      -65.7 ps, 38 endpoints,
                                456 ps in all                520 ps in all
worst setup path                read-back decode             l3_release[1] into slot_lag
setup, func, TT and FF          +137.0 / +183.1 ps           +102.8 / +147.3 ps
hold, shift                     -0.3 ps on 1 (cmd_valid)     +4.2 ps
dac window via the lane view    -3.8 / -3.1 ps               -3.8 / -3.1 ps
core_clk port skew SS / TT      51.6 / 47.16 ps (2 over)     52.6 / 47.37 ps (3 and 2)
slew, pins over SS / TT / FF    0 / 0 / 0                    0 / 0 / 0 (worst 315.3 ps)
power (TT, workload)            97.07 mW                     97.10 mW
static drop (VSS)               1.128%                       1.128%
wire                            n/a                          758,346 um
DRC, LVS                        pass                         pass
============================== ============================ ============================

The table index's multicycle did what mcp-probe-2 showed: the read-back decode and the frequency table's
lookup are met. The build then found other worst paths, in the eco's last round. The worst,
``u_carrier_phase.l3_release[1]`` into ``gen_queue[1].u_start_queue.slot_lag[1][2]``, reads -65.7 ps. Its
cells lie between x = 181 and 281 um on the strip, and the path runs east and west across that span four
times. One INVx3 stage (``_70589_``) takes 152 ps at 125 ps of slew, and a BUFx2 (``_86957_``) drives ten
loads at 191 ps of slew. The eco made that path: round 1 added the BUFx16f ``wire4519`` 70 um west of
``_70589_``, round 2 sized ``_70589_`` from INVx2 to INVx3, and round 3 swapped it to the SL flavour.

Corr-probe-1 times the path on the final database, in the flow's constraints, once with the eco's round-3
extraction (of round 2's route) and once with the sign-off run's SS parasitics. Both read -65.7 ps, so the
two extractions agree. Corr-probe-2 times it on round 2's routed database with the same round-3
extraction, as round 3's repair saw it: -88.6 ps, with ``_70589_`` as INVx3 of the L flavour taking 174 ps.
So round 3's repair saw the path and gained 22.9 ps on it, 22.2 ps of them at the inverter's flavour swap, and then stopped (RSZ-0062):
the path's length is its placement, which the eco keeps. The fix belongs before the eco, where the wire
that round 1 split (``_69224_``'s net, from x = 181 to 272 um) can still move its loads. The reset's
fan-out from ``rst_n`` is the second family (-33.1 ps, 32 endpoints, where top-signoff-9 read -10.4 ps);
the other misses are the slot_lag registers from ``l3_release[1]`` (6 endpoints) and the four lanes'
``dac_data[32]`` and ``[33]`` through the view.

The project's checks on this build
----------------------------------

Flat-timing-7 is ``make check-flat-timing`` on lane-signoff-10 and top-signoff-10, in 592 s:

- func setup at SS -65.7 ps on 38 endpoints (520.2 ps in all), the top's own misses read flat;
- func hold at SS -1.5 ps on 21 endpoints, the dac window's hold at the top pins (-1.2 to -1.5 ps, with
  setup +1.7 to +2.0 ps);
- shift hold now passes at every corner (+4.0 ps at SS), and func timing at TT (+8.1 ps) and FF (+12.7 ps);
- core_clk insertion 509.6 ps and skew 80.5 ps, lclk 165.3 ps and 29.2 ps, latency 13.96 ns: all pass.

Level-targets-7 misses as before on the top's utilization (34.3% at the start, 41.8% routed, against 52%)
and the plain column (15.12 um); the SLVT shares are 24.1% (lane), 8.8% (top) and 19.7% (block).
Flat-timing-cases-8 and level-targets-cases-7 ran the bad inputs on the same runs: flat_timing_fclk_late
again proves nothing at SS, where the design's own window hold misses; every other case failed its item as
it must (flat_timing_fclk_late_ff at -45.1 ps).

Top-scan-shift-9 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` on the final databases
of this build and of lane-rebuild-8, on one core beside the sign-off run::

  scan_shift: 15 chains, 5706 shift cycles, 0 with errors, 0 idle samples with scan_out not low
  scan_shift: simulation took 6201 s
  scan_shift: PASS

The dac window through the lane's view
--------------------------------------

The top times each lane through its Liberty view, whose arcs from ``lclk`` to the dac outputs and to
``fclk`` cannot credit the clock path that they share inside the lane (doc/constraints.rst, Output
window). The shorter those arcs, the less of the window their derating takes; the specification (Output
window) hangs the launch registers and the generator on a short branch of their own for that reason. On the
routed lane the arcs are 265 ps (data) and 233 ps (fclk) at SS (lane-signoff-10, ``dac_data[17]``):

========================= ========= ======================================================
Stage                     Delay ps  Note
========================= ========= ======================================================
port buffer (BUFx4)       26.3
lclk mux (AO22x2)         72.9      output slew 99.8 ps into 12.2 fF
launch buffer (BUFx16f)   36.5      one of two, 17 and 15 um from the mux
register CLK to QN        70.7      SDFHx1
inverter (INVx1)          16.8      the register has QN only
output buffer (BUFx4)     38.0
========================= ========= ======================================================

Launch-root-probe-1 tried the obvious cut first: one BUFx16f at the mux output, driving both launch
buffers, so that the mux sees one short load. It is the lane's clock tree stage from lane-rebuild-8's
placed database in a scratch clone (2 threads), with the window read on placement parasitics at SS and FF,
with and without the shared path's credit (CRPR):

=================== ============================= =============================
Window slack ps     with the credit (setup/hold)  without it (setup/hold)
=================== ============================= =============================
SS, as built        +5.4 / +1.9                   -17.3 / -15.2
SS, root buffer     +6.1 / +2.6                   -15.8 / -15.1
FF, as built        +14.7 / +18.2                 +4.8 / +9.3
FF, root buffer     +16.4 / +18.0                 +5.0 / +8.8
=================== ============================= =============================

About 1.5 ps: not the fix, and not committed.

Dac-bits-probe-1 splits each bit's window at the top into its lane arc and the top's own part. It is a
report_checks session on the sign-off run's layout and parasitics (mcp-probe-2, the layout of
top-rebuild-4) in func at SS, with the sign-off run's libraries and constraints, for the 65 outputs of
lane 0:

- the top's part, from the lane pin to the port, is 38.0 to 38.4 ps (max) and 30.5 to 30.9 ps (min) on
  every bit: within 0.4 ps;
- the lane arcs differ by bit: the max arc from 276.5 ps (``dac_data[44]``) to 285.9 ps
  (``dac_data[33]``), the min arc from 248.3 to 257.7 ps;
- every bit's setup and hold slack sum to at least +1.8 ps (``dac0_data[17]``: +1.0 and +0.8 ps). The
  worst setup, -3.58 ps on ``dac0_data[33]``, has +6.24 ps of hold; the worst hold, -3.14 ps on
  ``dac0_data[44]``, has +5.87 ps of setup.

So the window read through the view misses because the bits are not centred on ``fclk`` one by one, by up
to 4.9 ps, and the spread of 9.4 ps between them is the lane's. The lane's window trim
(flow/window_trim.tcl) centres each bit with the shared path credited, and its only knob is the inverter's
threshold flavour: its report gives bits 34 to 63 11.2 to 13.5 ps of margin and bits 25 to 33 only 6.5 to
8.2 ps. The fix is the lane's: a trim that centres each bit's arc on the mean of the lane's arcs, with
finer steps (inverter sizes as well as flavours), and then the lane's eco, views and the top from its
tree. That is two builds longer than this session and is not started.

The port skew of two command-link registers
-------------------------------------------

Skew-probe-1 reads the top's final database of this build with the eco's first extraction in the flow
constraints. ``u_intake.i0_data[89]`` and ``[90]`` sit at the south edge (165.0, 3.2 um), on leaf
``clkbuf_leaf_448_clk`` beside them, whose driver ``clkbuf_6_50__f_clk`` stands 118 um north at (197.7,
121.2 um) among its other eight leaves. The leaf's stage takes 65.1 ps at SS, where the other leaves take
28 to 32, and the registers' clock arrives at 480.8 ps against a mean of 426.7 ps over the clock's 8,382
registers (+54.1 ps). The eco finds no leaf within 60 um that arrives nearer the mean.

Reparent-probe-1 moves that leaf onto the net one level up (``clkbuf_5_25_0_clk``, 27 ps earlier) in an
OpenROAD session on placement estimates: the registers' clock comes 16.2 ps earlier at SS and 6.5 ps at FF,
and their offset in those estimates falls from 66.6 to 50.4 ps. A leaf of their own on a net nearer the
root, made by the eco, is the next step; it is not committed.
