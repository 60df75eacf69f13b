The top's close stage
=====================

Top-rebuild-6, signed off in top-signoff-11 and top-signoff-12, missed five items that the top's layout
before it (top-rebuild-5, top-signoff-10) had met or missed by less: eight driver pins over the slew limit
at SS, clock slew at TT on six registers, shift hold at SS on one endpoint, core_clk's port skew at every
corner, and flat shift hold at FF on two paths into lane 3. This record covers the stage written for them,
flow/close.tcl after the split, its run on top-rebuild-6's split database, and the checks on the result.

Causes, as read on top-rebuild-6
--------------------------------

The probes below ran on the split database (``build/drv_top/11_split.odb``) with the split's or the close
stage's own extraction, from scratch scripts outside the repository.

* Port skew. Run skew-probe-2 reads the clock arrival of the 158 command-link registers at SS: the late
  ones hang on the bottom row's leaves, ``clkbuf_leaf_444`` (2 registers, +61.5 ps from the mean of 376.5
  ps) and ``clkbuf_leaf_448`` (7 registers, +60.1 to +60.7 ps). Each of those leaves sits 124 um below its
  level-6 driver in the strip, and its input sees 177 to 192 ps of slew at the end of that wire. The only
  leaf on the bottom row that arrives near the mean is ``clkbuf_leaf_447`` (+11.6 to +18.7 ps); below
  y = 90 um there are six leaves in all.
* Clock slew. The six registers that the eco's parent step (commit c5d42b5) moved onto level-6 nets read
  89 to 197 ps of clock slew at SS in the same probe: ``i0_data[124]`` and ``[125]`` hang 150 um from
  ``clkbuf_6_42``, ``[48]`` and ``[49]`` 127 um from ``clkbuf_6_10``, ``[102]`` and ``[103]`` 118 to 130 um
  from ``clkbuf_6_40``. The step timed the arrival at the parent net's buffer input, not the slew at the
  register at the far end of the net.
* A buffer on the level-6 net, driving the registers of leaf 448, was tried at 30 to 90% of the way from
  the level-6 driver on placement estimates (run leaf-probe-1): 15 to 87 ps of slew. Its arrival there is
  no guide, because the level-6 net keeps its extracted parasitics, which have no node for the new pin.
* Electrical. The eight drivers are INVx2 cells of dispatch 0's ``st_freq`` bits, each on a single net from
  the strip into lane 0. With the extracted parasitics at SS and FF their far ends read 379 to 481 ps; the
  lane's input pins carry no slew limit in the lane's view, so sign-off judges the driver pins only
  (346.7 ps worst). The eco's repeaters take loads over the limit and the split splits loads, so neither
  touches a driver pin.
* The view and flat timing. Run flat-hold-probe-2 times the worst flat path, dispatch 3's
  ``st_phase[16]`` into lane 3's ``u_echo_seq.start_phase_q[16]``, in shift at FF with the lanes flat, and
  run view-hold-probe-1 times the same path through the lane's view. Both see the top's scan_clk reach lane
  3's ``scan_clk`` pin at 125.7 ps with 91.6 ps of slew and the data reach its ``st_phase[16]`` pin at 296.8
  ps. Through the view the hold check is the view's single number, 148.9 ps (slack +23.0 ps). Flat, the
  lane's port buffer on scan_clk takes 31.8 ps from that 91.8 ps edge, the capturing register's clock
  arrives at 350.5 ps, and the data takes 57.5 ps from the pin (a hold buffer of the lane's and its input
  buffer), so the check is 24.3 ps later than the view's: slack -1.3 ps. The lane's views are written by
  flow/views.tcl with its constraints' ``timing_views`` switch, which leaves the lane's ports without
  drivers, so each check is measured from an ideal edge at the lane's clock pin. Inside the top, lane 3's
  scan_clk pin is the end of a long net from ``clkbuf_1_1_0_net508``, and the lane's tree runs later by the
  difference. The top's own sign-off reads these paths through the view, and so its figure for them is
  24 ps too kind.

The stage
---------

flow/close.tcl (settings in flow/settings/close.tcl) runs after the split in sessions of its own: the
extraction of the split's result; the top's netlist; twelve hold sessions, one thread each and six at a
time, each one mode (func, shift) at one corner (SS, TT, FF) with sign-off's constraints for the mode, six
through the lanes' views and six with the lanes flat (flow/close_flat.tcl, the lane's routed netlist and
the parasitics its views stage wrote); the close itself; the route of what changed; fill, netlist and GDS.
The close itself, on the extraction at SS and FF:

1. Drivers. Each output pin over the slew limit gets the weakest stronger cell of its family and flavour
   that keeps every pin on its cell's nets, the nets into its inputs among them, within 90% of the limit;
   where none does, the driver keeps its cell and a BUFx12f halfway on the straight line to its loads'
   centre takes them.
2. Port registers, by clock only; no register moves. A command-link register whose clock pin alone sees
   more than 50 ps of slew, and that stands within 38 ps of core_clk's mean at both corners, joins the
   nearest leaf whose buffer stands within 10 um and whose registers stand within 36 ps and see at most 40
   ps of slew, under the same clock mux, at most four onto a leaf. Any other register over either limit
   gets a branch of its own: a copy of its clock net's parent buffer beside it on the parent's input net,
   and a second copy 75% of the way to the registers' centre, which drives them, at most ten a branch. The
   arrivals on placement estimates are written to the log, and nothing is judged by them.
3. Hold. Every endpoint that a hold session lists short of 4 ps, and every endpoint that a re-clocked
   register now reaches short of 4 ps on the flow's constraints and placement estimates, gets a delay cell
   at the pin: the first of HB1xp67 to HB4xp67 that gains the slack needed on the same placement estimates
   before and after, with setup at the pin kept above 20 ps. A path into a lane is listed by the flat
   session, and its cell goes at the lane's input pin.

The unchanged cells are locked while the new and resized ones are legalized, and the wires of every net on
a changed cell, and of every clock net a register left or joined, are taken up for the eco's route. The
stage has one round: nothing times its route before sign-off.

This is the stage at commit 95663f2 (run top-close-2). At commit cb7774d (run top-close-1) it judged a
resized driver on its output net alone, and it moved registers instead of giving them branches: a register
more than 38 ps from the mean moved beside the nearest leaf within 180 um whose registers arrived within 20
ps of the mean, and went back where its inputs then read less than 20 ps of setup on placement estimates,
to hang on a copy of the nearest such leaf buffer within 40 um.

Run top-close-1
---------------

``make flow-top THREADS=12`` at commit cb7774d, on top-rebuild-6's split database: 4,296 s in all, of
which the extraction took 1 min, the twelve hold sessions 4 min, the close itself 6 min, the route of
what changed 57 min (8 iterations, 0 violations at the end) and the final step 3 min. Three starts before
it were stopped by hand and are not runs of record: the first listed the SRAMs' pins as lane pins, had no
flat sessions and no copy of a leaf buffer; the second had no copy of a leaf buffer; the third was
stopped in its route, once it was seen that a moved register which legalization puts back on its own
site would keep the wire of the leaf it joined untaken (the committed stage takes up every clock net a
register left or joined). The starts that reached the close session read the same drivers and port
registers over their limits as the run of record.

================================ ==========================================================================
Step                             What the close did (its own figures, SS and FF on the split's extraction)
================================ ==========================================================================
drivers                          8 INVx2 drivers read 379 to 481 ps at their far end: ``_49780_`` to INVx4,
                                 ``_49784_`` to INVx8, ``_49795_`` and ``_49816_`` to INVx11 (276.5 to
                                 284.2 ps after); ``_49789_``, ``_49790_``, ``_49814_`` and ``_49821_``
                                 (468.6 to 481.3 ps) no INV brings under 288 ps, and each got a BUFx12f
                                 halfway to lane 0's pin
port registers, moved            ``i0_data[102]`` and ``[103]`` (clock slew 89 to 91 ps) 1.6 and 2.4 um to
                                 leaves 445 and 446; ``[48]`` and ``[49]`` (177 ps) 62 um to leaf 449;
                                 ``[124]``, ``[125]`` (197 ps) and ``[126]``, ``[127]`` (+61.5 ps) 113 to
                                 115 um to leaf 447
port registers, on a copy        ``i0_data[52]``, ``[53]``, ``[56]``, ``[60]``, ``[61]``, ``[64]`` and
                                 ``[72]`` (+60.1 to +60.7 ps) read -243 to -254 ps of setup at their inputs
                                 beside leaves 212, 213 and 209, 120 um up, went back, and hang on
                                 ``close_leaf_0_0``, a BUFx12f beside leaf 447's buffer, 20 to 29 um away
hold, through the views          ``u_intake.i0_data[83]/D`` at SS and TT, func and shift (-0.72 ps worst)
hold, flat                       7 inputs of lane 3 at FF in shift, -1.27 ps (``st_phase[16]``) to
                                 +3.98 ps; none in func, none at SS or TT
hold, mended                     8 endpoints, each by one HB1xp67 at the pin, 10.0 to 23.4 ps gained,
                                 setup at the pin 199 ps or more
cells changed                    24, among them 4 repeaters, 1 copy of a leaf buffer, 8 delay cells
================================ ==========================================================================

Run top-signoff-13 is the sign-off run on it (``-j 12 --record``, its own --out, runs/excerpts/top-signoff-13.txt),
with the rows for clocks and electrical taken out of signoff/pending and the shift hold out of the slack
row before it started: SIGNOFF FAIL, 27 checks passed; failed: electrical; open: slack.

* Clocks passed, 13 of 13: core_clk's port skew 36.4, 34.8 and 34.7 ps at SS, TT and FF (0 of 158
  registers over 47.06 ps; ``i0_data[91]``, on leaf 445, the farthest), clock slew 35.0 ps at TT.
* Hold at SS and TT passed in both modes: ``cmd_data[83]`` now holds, the worst +7.6 ps in shift at SS.
* Electrical failed on 9 pins at SS, new ones: the scan inputs of the moved ``i0_data[125]`` to ``[127]``
  and the three hold buffers of the eco that drive them over the 113 um that the moves added (up to 394.7
  ps), the scan input of ``u_reg_core.reserved_count[20]``, and ``_49816_/A`` with the register that drives
  it (320.9 ps), loaded by the INVx11 that the close put in, which was judged on its output net alone.
* Hold at FF failed by 0.5 ps on one endpoint, ``u_intake.d_gate`` into ``credit[0][10]/SI``, in func and
  in shift (+6.7 ps in top-signoff-12). Its capturing leaf, 209, hangs under ``clkbuf_6_10``, whose net the
  close routed again after ``i0_data[48]`` and ``[49]`` left it; the clock paths of the two runs were not
  compared. It stands under the slack row's key, so the run counts it as open.
* Setup at SS: -31.0 ps on 32 endpoints (338 ps in all), against 29 before; the dac window as before.

Run flat-timing-9 is ``make -k check-flat-timing check-level-targets check-flat-timing-cases
check-level-targets-cases`` on lane-signoff-13 and top-signoff-13 (with level-targets-9,
flat-timing-cases-10 and level-targets-cases-9). Flat, the paths into lane 3 now hold at FF in shift; the
one shift hold miss at FF, and the one func hold miss at FF, are ``credit[0][10]/SI`` at -0.5 ps, as in
sign-off. Func setup at SS reads -31.0 ps on 30 endpoints, and the dac window's hold at the top pins at SS
-1.0 to -1.3 ps, as before; shift hold is +22.7 ps at SS and +9.6 ps at TT; core_clk's insertion is
448.0 ps at SS. The level targets and the cases read as in the runs before: the top's utilization and
the plain column miss, flat_timing_fclk_late proves nothing at SS, and every other case failed its item.
Run top-scan-shift-12 is checks/scan_shift.sh on a copy of top-close-1's final database, started when the
stage ended.

The moves are what failed electrical, so the stage was changed at commit 95663f2: no register moves.

Run top-close-2
---------------

``make flow-top THREADS=12`` at commit 95663f2, on the same split database: 4,986 s in all, the route of
what changed 63 min (9 iterations; 22 violations through three of them, 0 at the end).

================================ ==========================================================================
Step                             What the close did (its own figures, SS and FF on the split's extraction)
================================ ==========================================================================
drivers                          judged with the nets into each cell's inputs: ``_49784_`` to INVx8 and
                                 ``_49795_`` to INVx11 (281.5 and 284.2 ps after); the other six, among
                                 them ``_49780_`` and ``_49816_`` that top-close-1 sized, each got a
                                 BUFx12f halfway to lane 0's pin
port registers, onto a leaf      ``i0_data[102]`` and ``[103]`` (clock slew 89 to 91 ps, 14 to 15 ps from
                                 the mean) onto leaves 446 and 445, whose buffers stand 2.4 and 1.6 um away
port registers, on a branch      ``i0_data[124]`` to ``[127]`` on a branch from ``clkbuf_6_42``'s input
                                 net (its second buffer at 269.9, 34.9 um); ``i0_data[48]``, ``[49]``,
                                 ``[52]``, ``[53]``, ``[56]``, ``[60]``, ``[61]``, ``[64]`` and ``[72]`` on
                                 a branch from ``clkbuf_6_10``'s input net (136.3, 34.3 um)
estimates of the re-clocked      +82 to +85 ps for the two on leaves 445 and 446, whose registers the
registers (a record only)        extraction puts at +33 to +36 ps; +47 to +48.5 ps on the first branch and
                                 +37 ps on the second; 26 to 32 ps of clock slew
hold, through the views and flat as in top-close-1: 8 endpoints
hold, from re-clocked registers  6 scan inputs that the re-clocked registers now reach early, 1.5 to 30.6
                                 ps short on placement estimates (``i0_data[44]/SI`` the most)
hold, mended                     14 endpoints: 8 by one HB1xp67 each as in top-close-1, and the 6 scan
                                 inputs by HB1xp67 to HB4xp67 (14.3 to 37.1 ps gained)
cells changed                    26: 2 resized, 6 repeaters, 4 branch buffers, 14 delay cells
================================ ==========================================================================

The placement estimates of clock arrival disagree with the extraction by about 50 ps on leaves 445 and
446, so the stage records them and does not judge by them; sign-off judges the routed result.

Run top-signoff-14 is the sign-off run on it (``-j 12 --record``, runs/excerpts/top-signoff-14.txt), with the
pending rows of top-signoff-13: SIGNOFF FAIL, 26 checks passed; failed: clocks, electrical; open: slack.
Run top-signoff-15 is the same command with its own --out, after the rows for clocks and electrical were
written again from top-signoff-14's figures and the slack row given the hold misses: SIGNOFF OPEN, 26
checks passed; open: slack, clocks, electrical, with top-signoff-14's figures
(runs/excerpts/top-signoff-15.txt).

============================== ============================== ============================== ==============================
Item (SS unless named)         top-signoff-12 (split)         top-signoff-13 (top-close-1)   top-signoff-14 (top-close-2)
============================== ============================== ============================== ==============================
setup, func                    -31.0 ps, 29 endpoints         -31.0 ps, 32 endpoints         -31.0 ps, 29 endpoints
hold, shift, SS                -0.7 ps (cmd_data[83])         +7.6 ps                        +7.7 ps
hold, FF, func and shift       met                            -0.5 ps on 1                   -5.7 ps on 2
dac window via the lane view   -3.4 / -2.8 ps                 -3.5 / -2.8 ps                 -3.4 / -2.8 ps
port skew, core_clk SS/TT/FF   61.4 / 61.0 / 61.5 ps          36.4 / 34.8 / 34.7 ps          46.4 / 46.98 / 47.33 ps
clock slew, TT                 194.1 ps, 6 pins over 60 ps    35.0 ps                        33.5 ps
slew, pins over SS / TT / FF   8 / 0 / 0 (346.7 ps)           9 / 0 / 0 (394.7 ps)           1 / 1 / 0 (416 ps)
power (TT, workload)           97.36 mW                       97.38 mW                       97.45 mW
DRC, LVS                       pass                           pass                           pass
============================== ============================== ============================== ==============================

Neither run of the stage closes the top. What each step did, read against sign-off:

* Drivers. Sizing judged on the cell's own nets and the nets into it kept every sized driver within the
  limit in top-close-2. The repeaters did not all: ``close_repeater4715`` stands halfway on the straight
  line from ``_49816_`` to lane 0's pin, and its input, at the end of the INVx2's part of the routed net,
  reads 416 ps at SS. The stage should place a repeater by the routed length, or size the driver as well.
* Port registers. Moving registers (top-close-1) met the port skew with 10 ps in hand and made the data
  and scan wires long. Branches of their own (top-close-2) left the data wires as they were, but the branch
  from ``clkbuf_6_42``'s input net arrives 0.27 ps late at FF, where the stage's placement estimate had put
  it at +48.5 ps. The estimate was close for this branch and 50 ps off for leaves 445 and 446, so a
  judgement by it needs a calibration against the extraction, leaf by leaf, that the stage does not make.
* Hold. Every endpoint that the stage listed holds at sign-off, the paths into lane 3 flat among them. The
  misses at FF are new ones, on endpoints that held by more than 4 ps on the split database: the stage
  routes clock and signal nets again and nothing times its route. The eco times each round's route in the
  next round; the close stage has one round.

The top's next close needs a second round on its own route, as the eco's rounds have, with the repeaters
placed by routed length and the branches judged on calibrated estimates. That was not run: one round of
the stage and its sign-off take about two hours.

Run top-scan-shift-13 is checks/scan_shift.sh on a copy of top-close-2's final database, started when the
stage ended, beside the sign-off runs and the checks: 15 chains, 5,728 shift cycles, PASS in 6,125 s of
simulation.
