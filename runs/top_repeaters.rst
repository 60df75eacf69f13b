Routed detours and slew repeaters in the top's eco
===================================================

The top's sign-off run on top-rebuild-3 (top-signoff-6) missed setup at SS by 99.1 ps on 134 endpoints and
the 320 ps slew limit on 24 pins at SS, 21 at TT and 32 at FF. Both worst figures sat on one net, net4292,
which the eco's slew repair had made in its first round: wire4292 (BUFx16f) drove three loads 95 um away,
and the loads saw 502 ps of slew. This record finds why the eco left that net as it was, tries four ways of
letting the eco see the routed wire, and keeps the one that worked: a repeater on each routed net that
repair_design leaves over the limit. The top scan shift on the same database is at the end.

The eco's new nets detour
-------------------------

flow/detour_probe.tcl reads a routed database, takes each signal net's half perimeter over its pins, and
sets it against the detailed route's length (report_wire_length). Run on top-rebuild-3's final database,
with the detailed route's database (9_drt.odb) as the one before the eco (run detour-probe-1):

================================== ====== ================== ============ =====
Nets                               Count  Half perimeter um  Routed um    Ratio
================================== ====== ================== ============ =====
every routed signal net            53,770 617,097.2          716,484.1    1.16
made by the eco                    211    7,640.5            16,382.7     2.14
made by the eco, 15 um and over    138    7,302.5            16,018.8     2.19
================================== ====== ================== ============ =====

The probe counts the nets that the router's report lists with a detailed route (53,770 of the block's
signal nets; the rest, such as the lanes' status outputs wired straight to ports, have none of their own).

net4292 spans 94.7 um and is routed over 245.8 um, at 8.6 kohm and 47 fF in the extraction. Its guides,
read from the same database in an OpenROAD session of their own, already run from y = 119.1 to 159.0 um for pins between y = 121.9 and 122.4 um: the eco's incremental global
route sent the net 37 um north and back, through the band above the lanes (y from 118.8 um) where the top's
logic sits, and the detailed route followed. The same holds for the other long nets that the eco's first
round made there (net4372, net4346, net4326: 45 to 53 um apart, routed over 145 to 203 um).

The eco repairs on the extracted parasitics, but a net that repair makes or changes is estimated from
placement, along a Steiner tree. repair_design found 16 nets over its limit in the next round (run
top-eco-repeat-1, before its own step) and left every one of them as it was: by its estimate of the wire,
a BUFx16f driving 95 um is within the limit.

Four ways that did not work
---------------------------

Each was one eco round on top-rebuild-3's eco database, in a scratch clone of commit 7745de3 with the change
named, on 8 threads.

- **Global-route estimates for the whole round (top-eco-gr-1).** ``estimate_parasitics -global_routing``
  in place of the placement estimates, after ``global_route -start_incremental``. repair_design stopped at
  once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_64505_/Y' and net '_29472_' at grid (81795, 146205): found route to 9 pins, expected 10

  The incremental router takes each routed net's route from its detailed wires, and those do not reach
  every pin on the routing grid. A ``pin_access`` and a full ``global_route`` ahead of it changed nothing:
  the router printed no line and repair_design stopped on the same net.

- **Estimates at 2.2 times the wire's resistance and capacitance (top-eco-scale-1).** The factor is the
  ratio of routed length to half perimeter over the eco's nets of 15 um and more. repair_design then
  buffered all 16 nets, but every net that setup repair touched lost its extracted parasitics for the
  scaled estimate, most of them nets that route straight: setup repair went from -613.5 ps on 249
  endpoints to -835.0 ps on 1,012, resizing 1,520 cells. Stopped before its route.

- **Setup and hold repair on global-route estimates (top-eco-gr-2).** repair_design on placement estimates
  as before, then ``estimate_parasitics -global_routing`` for setup and hold repair. The routes taken from
  the wires read far better than the extraction: at SS, -2,942.1 ps of TNS on 32 endpoints where the
  extraction read -40,464.7 ps on 249 (flow constraints, flow-only scan outputs included). Repair on them
  would leave most misses in place. Stopped before its route.

- **No track reserve in the eco's incremental global route (top-eco-adj0).** The eco's global route keeps
  the stage's 15% of each layer in reserve; with 0%, so that the new nets might route straight, the round
  stopped at ``global_route -end_incremental`` with GRT-0116 (global routing finished with congestion).

Repeaters on the routed nets over the limit
-------------------------------------------

flow/eco.tcl now runs routed_slew_repeaters after repair_design where a level names a repeater
(eco_repeater_cell; BUFx12f_ASAP7_75t_R at the top, none at the lane, whose routed nets meet the limit).
It reads sta's pins over the slew limit, on the extracted parasitics of every net that repair has not
touched. On each net with loads over the limit, it puts one repeater halfway between the driver and those
loads' centre, driving them and any other load nearer that centre than the driver. A pin over the limit
at a driver's own output is left to sizing, and clock nets to the tree. The repeater's new nets are then
estimated and routed like any other repair's.

Run top-eco-repeat-1 is one such round on top-rebuild-3's eco database (scratch clone, the change of
commit 8bfd934 with one round, 8 threads, 3,939 s). Its log::

  eco: slew over the limit at the driver pin _55902_/Y, left to sizing
  eco: slew over the limit at the driver pin u_frame_map.entry[44][0]$_SDFFCE_PN0P_/QN, left to sizing
  eco: repeater slew_repeater4517 on net4292 at 90.583 122.22 um for 3 loads over the slew limit, driving 3
  eco: repeater slew_repeater4518 on net3840 at 71.198 124.47 um for 1 loads over the slew limit, driving 1
  eco: repeater slew_repeater4519 on _05186_ at 88.605 138.785 um for 4 loads over the slew limit, driving 4
  eco: repeater slew_repeater4520 on net4291 at 107.581 121.95 um for 3 loads over the slew limit, driving 3
  eco: repeater slew_repeater4521 on net1240 at 270.642 124.423 um for 25 loads over the slew limit, driving 44
  eco: repeater slew_repeater4522 on access_phase\[11\] at 37.146 125.615 um for 2 loads over the slew limit, driving 2
  eco: repeater slew_repeater4523 on u_intake.d_delta\[19\] at 93.839 122.451 um for 1 loads over the slew limit, driving 1
  eco: 7 slew repeaters
  eco: 49 cells added, resized or moved

Setup repair then worked on 226 endpoints (30 cells resized, 1 cloned), hold repair added 6 buffers, and
the round moved 4 port registers to nearer leaves, among them u_intake.i0_data[89] and [90]. The route
ended with 0 violations at its first attempt (758,338 um).

Sign-off's slack, electrical and clocks checks on it (run top-repeat-signoff-1: ``signoff run
signoff/drv_top.toml --only slack,electrical,clocks -j 6``, in the scratch clone, so no sign-off):

======================================== ============================== ==============================
Item                                     top-signoff-6                  top-repeat-signoff-1
======================================== ============================== ==============================
setup, func, SS                          -99.1 ps on 134 endpoints      -39.2 ps on 59 endpoints
                                         (3,606 ps in all)              (890 ps in all)
worst setup path                         rst_n into u_reg_core          u_reg_core.access_addr[0] into
                                         .ctl_wdata[15], via wire4292   u_frame_map.read_data[2]
setup, func, TT / FF                     +117.1 / +187.5 ps             +143.8 / +187.4 ps
hold, shift, SS                          -2.0 ps on 2 endpoints         -2.2 ps on 2 endpoints
dac window through the lane view, SS     -3.8 setup / -3.1 ps hold      -3.8 / -3.1 ps
slew, pins over at SS / TT / FF          24 / 21 / 32 (worst 502.0 ps)  0 / 0 / 0 (worst 319.1 ps)
core_clk port skew, SS                   52.3 ps, 2 registers over      41.2 ps, none over
======================================== ============================== ==============================

Both electrical and clocks then fail only on their pending rows, which name misses that no longer occur.
The round's worst slew, 319.1 ps at wire4377/A, is 0.9 ps inside the limit.

The full eco on the committed flow
----------------------------------

Run top-eco-repeat-2 is the top's eco stage as commit 8bfd934 has it (two rounds, repeaters) from
top-rebuild-3's detailed route, in a scratch clone on 6 threads where make uses 12, on the lane views of
lane-rebuild-7. It took 12,498 s, of which about 33 min were spent held while another top route ran, since
two do not fit in memory. Round 1 put 2 repeaters (net3840, and net1240 for 22 scan-enable loads), found
399 setup endpoints, resized 60 cells, added 38 hold buffers and moved 14 port registers; its route hit
DRT-1231 twice and ended clean at the third attempt, as top-rebuild-3's did. Round 2 put 5 repeaters
(net4291 among them) and changed 61 cells; its route ended clean at the first attempt (758,192 um).

Sign-off's slack, electrical and clocks checks on it (run top-repeat-signoff-2, ``--only``, ``-j 4``):

======================================== ============================== ==============================
Item                                     top-signoff-6                  top-repeat-signoff-2
======================================== ============================== ==============================
setup, func, SS                          -99.1 ps on 134 endpoints      -57.9 ps on 99 endpoints
                                         (3,606 ps in all)              (1,301 ps in all), worst rst_n
                                                                        into gen_dispatch[0].u_dispatch
                                                                        .st_phase[12]
setup, func, TT / FF                     +117.1 / +187.5 ps             +137.1 / +183.3 ps
hold, shift, SS                          -2.0 ps on 2 endpoints         +0.3 ps, met
slew, pins over at SS / TT / FF          24 / 21 / 32 (worst 502.0 ps)  1 / 0 / 0 (320.2 ps at
                                                                        u_intake.m_delta[19]/D)
core_clk port skew, SS / TT / FF         52.3 / 47.8 / 46.0 ps          51.4 / 47.0 / 45.1 ps, 2 registers
                                                                        over at SS
======================================== ============================== ==============================

The third round that top-eco-repeat-1 added on top of two rounds did better on setup and slew than these
two rounds with repeaters, so the top's eco now runs three rounds (flow/settings/drv_top/eco.tcl, commit
after 8bfd934). The port registers move in the first round only, and here u_intake.i0_data[89] and [90]
again found no nearer leaf; in top-eco-repeat-1 they moved because that scratch round was a first round.

The lane's eco on the committed flow
------------------------------------

Run lane-rebuild-8 is ``make flow-lane THREADS=8`` at commit 8bfd934, which found only the lane's eco and
views out of date (the eco's script and settings changed; the lane names no repeater). The eco took
7,272 s and the views 153 s. Against lane-rebuild-7's files, compared byte for byte: the eco and final
databases, DEF, netlist, abstract and slow Liberty are the same; the three SPEF views differ only in their
``*DATE`` line; the GDS differs only in its records' timestamps; and the fast and typical Liberty views hold
the same lines in another order (sorted, they are equal), so the timing model writer does not keep its
order from run to run. The top's clock tree stage follows the bytes of the slow and fast views, so the new
order would have made make rebuild the top from its tree (about five hours here) for no change; the fast
and typical views of lane-rebuild-7, which the same stage wrote from the same database, were put back.
With them, every top stage up to the final stage is current at commit 8bfd934 and only its eco is out of
date (each stage's signature computed again by its own command, to a scratch file). Lane-signoff-9 stands
for this database, which is lane-rebuild-7's.

What this does not show
-----------------------

- The top has not been built by make on commit 8bfd934: its eco stage is out of date there, and the
  sign-off runs of record (top-signoff-6 and top-signoff-7) stay those of top-rebuild-3.
- top-eco-repeat-1 is a third round on a database that two rounds without repeaters made, and
  top-eco-repeat-2 ran on 6 threads where make uses 12; the three rounds that the committed flow now makes
  have not run.
- The repeater's new nets are estimated from placement like any repair's, and can detour as net4292 did;
  the step reads only the extraction of the database it starts from.
- The shift-mode hold on cmd_data[83] and the dac window are not touched by this change.
- A stage that follows a lane view follows its bytes, and the timing model writer's order is not stable
  from run to run; a lane rebuild that changes nothing can therefore still rebuild the top.

Top scan shift on top-rebuild-3
-------------------------------

Run top-scan-shift-7 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` at commit 7745de3
on the final databases of top-rebuild-3 and lane-rebuild-7, with the top's new limit of 14,400 s:
15 chains, 5,706 shift cycles, every bit out as shifted in, and scan_out low whenever scan_en is low::

  scan_shift: 15 chains, 5706 shift cycles, 0 with errors, 0 idle samples with scan_out not low
  scan_shift: simulation took 7182 s
  scan_shift: PASS

The simulation took 7,182 s, 18 s under the old limit that top-scan-shift-6 ran past.

The top built by make on the committed eco
------------------------------------------

Run top-rebuild-4 is ``make flow-top THREADS=12`` at commit 013d9f1. Before it, each stage's signature
was computed again by its own command into a scratch file: only the top's eco was out of date. The eco
ran its three rounds from the detailed route in 8,739 s; round 1's route needed three attempts after
DRT-1231 stops, rounds 2 and 3 one each. The eco routes ended with no violation, and afterwards every stage
was current again.

===== ======================================================== ========= ========= ============== =============
Round Read before repair (flow, SS)                            Slew pins Repeaters Hold endpoints Cells changed
===== ======================================================== ========= ========= ============== =============
1     the detailed route, not extracted                        148       2         60             276
2     round 1's route: -582.8 ps                               21        5         3              61
3     round 2's route: -589.9 ps, TNS -38,309 ps, hold -6.2 ps 10        1         2              31
===== ======================================================== ========= ========= ============== =============

The flow's worst setup reading is the flow-only scan outputs (scan_out[10] and [13]), which the sign-off
modes constrain otherwise. Cells changed counts those added, resized or moved. Round 1 moved 14 command-link registers to nearer leaves; it again found none
for ``u_intake.i0_data[89]`` and ``[90]`` (53.7 ps off the mean). Round 3's setup repair stopped with
RSZ-0062.

The lane's sign-off run had to be made again on the lane's GDS of lane-rebuild-8, whose bytes differ from
lane-rebuild-7's only in timestamps. Without that run, the top's first sign-off run (top-signoff-8) failed
levels ("no run of its own has judged this GDS"), and its power counted the lanes only by their Liberty:
41.5 mW, where the lanes' own runs give 97.1 mW. Run lane-signoff-10 is ``signoff run
signoff/drv_lane.toml -j 10`` on that GDS. Its verdict is SIGNOFF PASS with 28 checks, in 855 s, with
lane-signoff-9's figures: setup +5.0 ps, hold +5.1 ps, 13.90 mW.

Top-signoff-8 is ``signoff run signoff/drv_top.toml -j 12`` on top-rebuild-4. Its verdict is SIGNOFF FAIL:
electrical passed, so its pending row had to go; levels and the lanes' power were as above; and record
found setup and power outside 2%. The pending rows were rewritten from its figures. Run top-signoff-9 is
the same command with ``--record``, which renewed runs/signoff.csv; its verdict is below.

============================== ============================ ============================
Item (SS unless named)          top-signoff-6 (rebuild-3)    top-signoff-8 (rebuild-4)
============================== ============================ ============================
setup, func                     -99.1 ps, 134 endpoints,     -36.0 ps, 35 endpoints,
                                3,606 ps in all              456 ps in all
setup, func, TT and FF          +117.1 / +187.5 ps           +137.0 / +183.1 ps
hold, shift                     -2.0 ps on 2 endpoints       -0.3 ps on 1 (cmd_valid into
                                                             u_intake.timer_ok)
slew, pins over SS / TT / FF    24 / 21 / 32 (502 ps)        0 / 0 / 0 (worst 312.6 ps SS,
                                                             318.8 ps FF)
core_clk port skew SS/TT/FF     52.3 / 47.8 / 46.0 ps        51.6 / 47.16 / 45.3 ps
dac window via the lane view    -3.8 / -3.1 ps               -3.8 / -3.1 ps
============================== ============================ ============================

The worst setup path is now the register read-back decode: ``u_reg_core.access_addr[0]`` through five
fan-out buffers, an OA211 (157 ps) and four AND and OR levels into ``u_frame_map.read_data[2]``, -36.0 ps.
After it come the frame map's entry 31 and 39 registers on the same address bit, the frequency table's
lookup (-13.2 ps) and the synchronous reset's fan-out from ``rst_n`` (-10.4 ps). The path is logic depth,
which the eco's resizing cannot remove. The state machine already gives those paths two cycles; the next
section shows what that exception gains.

Flat timing of the two runs (run flat-timing-6: ``checks/flat_timing.sh`` on lane-signoff-10 and
top-signoff-8, which hold the same layout and parasitics as top-signoff-9). Func setup at SS is -36.0 ps
on 35 endpoints, the top's own misses read flat. Func hold at SS is -1.5 ps on 20 endpoints: the dac window
at the top pins, -1.2 to -1.5 ps in each lane, with setup +1.7 to +2.0 ps. Shift hold at SS is -0.45 ps on
1 endpoint, cmd_valid into ``u_intake.timer_ok`` (a report_checks probe in a session of the check, run
probe-shift-hold-1). Everything else is met at TT and FF. Core_clk insertion is 508.5 ps with 73.9 ps of
skew, lclk 165.3 ps with 29.2 ps, and the latency 13.96 ns; all pass.

Level-targets-6 (``checks/level_targets.sh`` on the same two runs) gives the same figures as level-targets-5,
except the top's routed utilization, 41.7% (41.6%). The top's starting utilization (34.3% against 52%) and
the plain column (15.12 um) still fail.

The flat timing cases on the same two runs (run flat-timing-cases-7): the late fclk0 judged at FF failed
window0_hold at -45.1 ps, where the design has +17.3 ps; the lane netlist left out, the parasitics cut and
the lclk skew failed their items; the late fclk0 at SS again proves nothing, since the design's own
window0_hold at SS misses by 1.5 ps. The level targets' three cases failed their items as they must (run
level-targets-cases-6).

Run top-scan-shift-8 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` on the final
databases of top-rebuild-4 and lane-rebuild-8, on one core beside top-signoff-8::

  scan_shift: 15 chains, 5706 shift cycles, 0 with errors, 0 idle samples with scan_out not low
  scan_shift: simulation took 6319 s
  scan_shift: PASS

A probe of the read-back's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's address register ``u_reg_core.access_addr`` is loaded only in the IDLE state, and
the two tables take a read or write only in EXECUTE, which follows DECODE. So the address changes at
least two edges before any table register takes it, and a multicycle of two cycles from it into the
tables' registers is true by the state machine. Run mcp-probe-1 is a scratch clone of commit e2d7279
whose sdc/drv_top.tcl adds, in func mode only::

  set_multicycle_path -setup 2 -from $table_address -to $table_registers
  set_multicycle_path -hold 1 -from $table_address -to $table_registers

Here $table_address is ``u_reg_core*access_addr*``, and $table_registers are the D pins of the frame
map's entries and read data and of the frequency table's entries and read data. It ran ``signoff run
signoff/drv_top.toml -j 12 --only slack,exceptions,sdc`` on top-rebuild-4's database, which was built
without the exception.

- Setup at SS reads -13.2 ps on 23 endpoints (110.7 ps in all), where top-signoff-9 read -36.0 ps on 35.
- What remains is the frequency table's lookup (``u_freq_table.lookup_index[1]`` into
  ``lookup_frequency[19]``, -13.2 ps), the synchronous reset's fan-out from ``rst_n`` (-10.4 ps and
  less, 12 endpoints) and the frame map's entry 31 from ``u_reg_core.state[2]`` (-2.7 ps and less).
- The exceptions and sdc checks pass with the exception.

Commit 58960b9 then committed the exception with its proof. checks/table_address.sh proves by
k-induction on ``drv_reg_core`` that the table index is stable in the cycle before every table read or
write. Its bad input, IDLE straight to EXECUTE, fails the proof at step 3. CI runs both.

Run mcp-probe-2 is the same three checks at that commit. Its figures are mcp-probe-1's, and the exceptions
and sdc checks pass. The change puts every top stage from the floorplan out of date (signatures computed
again), so the top is to be built again from there, about 5.5 hours here. That has not run.

What this does not show
~~~~~~~~~~~~~~~~~~~~~~~

- The top has not been built on the table index's multicycle, so the setup miss of record stands; whether
  the flow then meets the rest (the frequency table's lookup and the reset's fan-out, -13.2 and -10.4 ps)
  is not known.
- The two command-link registers over the port-skew limit and the shift hold on cmd_valid were not worked
  on here.
- The dac window through the lane's view is unchanged; its cause is in the lane's view, as before.
- Flat timing, level targets and the cases read top-signoff-8's output, not top-signoff-9's. Both runs
  read the same build: their netlists are byte for byte the same, and their SPEF at each corner differ only
  in the date line (compared with cmp and diff).
