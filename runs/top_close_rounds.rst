The top's close stage in rounds
===============================

Top-close-2 (runs/top_close.rst) left the top with one repeater input over the slew limit, core_clk's port
skew 0.27 ps over its limit at FF on one branch's four registers, and two new hold misses at FF that the
stage's own route made. The eco's parent step, which had put six registers at up to 197 ps of clock slew,
was still in flow/eco.tcl. This record covers the changes to both stages, the probes that shaped them, the
rebuild of both levels' eco stages, and the close stage's runs with their sign-off.

The changes
-----------

* Commit 5f660da, flow/eco.tcl: a port register moves only onto a net whose slew, at the registers of a
  leaf or at the input of its own leaf buffer, is at most ``eco_port_slew`` (40 ps). The lane lists no port
  registers, so its eco takes no such step.
* Commit 16599a9, flow/close.tcl: the stage runs in rounds, each extracting and timing the route of the one
  before, then a timing round that changes nothing; a load pin over the slew limit names its net's driver,
  and a repeater goes at half the routed length to the farthest load over the limit, read from the net's
  wire; a branch starts beside the parent or one buffer above it, with its second buffer where calibrated
  placement estimates bring its registers nearest the mean, each place judged after legalization; a branch
  of an earlier round is calibrated register by register on its route; the hold lists carry each path's
  startpoint, and the margin is 4 + 8 ps where either end hangs under a clock net that the round routes
  again; endpoints are mended side by side.
* Commit 820c32f, flow/close.tcl: the routed wire of a net is joined across via offsets and through its
  pins, and the stage has three rounds that change the layout.

Probes
------

The probes ran on copies of the build in scratch folders outside the repository, with the stage's timing
round (``close_rounds 0``) or short scripts of their own.

* Close-round-probe-1: the timing round of the working tree of commit 16599a9 on top-close-2's routed
  database. The repeater input ``close_repeater4715/A`` named its driver ``_49816_``; no INV brings its
  far end under 288 ps on the extracted nets, and its routed net from the INVx2 to the repeater is 156.7 um
  long, where top-close-2 had placed the repeater halfway along the straight line. The branch of
  ``clkbuf_6_42`` had been placed at 269.9, 34.9 um and legalized to 269.9, 3.5 um, 31.5 um away.
* Branch-cal-probe-1: the same database, its extraction against the placement estimates. ``i0_data[124]``
  reads +46.5 ps from the mean at SS on the extraction and +66.3 ps on the estimates, +47.4 and +67.1 ps at
  FF: the estimate of the branch's own new wire stands 19.7 to 19.8 ps above its route. On top-rebuild-6's
  split database the same comparison for the registers on the tree's own leaves and for the buffers a
  branch can start beside differs by -3.0 to +8.0 ps. Calibrated register by register, the estimates at the
  routed place read 47.4 ps at FF, as the extraction. Stronger cells for both branch buffers (BUFx16f,
  BUFx24) read 3 to 17 ps later on the calibrated estimates, so the stage keeps the parent's cell.
* Close-round-probe-2: the timing round on top-rebuild-6's split database (the input of top-close-1 and
  top-close-2): 6 repeaters at half of 141 to 184 um of route, 2 drivers resized, 2 registers onto a
  nearer leaf, 2 branches started one level up, and 109 of 110 hold endpoints mended on estimates. The
  close session took 33 minutes with the endpoints mended one by one and 7 with them side by side.
* Wire-probe-1: the net of ``load_slew1139`` on top-close-3's final database decodes into 28 pieces, 13
  with points within 0.2 um joined, and into one once the points on each pin are joined: 29.8 um of route
  from the driver to its farthest load.
* Wire-probe-2: the nets of ``load_slew1139`` and ``_73668_`` on copies of top-close-3's databases after
  round 1's route, before round 2's route and after it: the first 89.4 um, no wire, 90.9 um, with the same
  77 cells, of the same cells and at the same places, in the first two; the second 240.3 um with the same points
  after both routes.

Runs top-rebuild-7 and lane-rebuild-11
--------------------------------------

Top-rebuild-7 is ``make build/drv_top/11_split.odb THREADS=12 -o build/drv_lane/views/drv_lane.lef`` at
commit 5f660da: the top's eco (6,153 s) and split (231 s) on the lane views of lane-rebuild-10, with the
lane's views held as they were while the lane's own eco ran again beside it. The parent step moved no
register: ``i0_data[102]`` to ``[127]`` and ``[48]`` to ``[72]`` that it had moved on top-rebuild-6 stayed
on their leaves (30.9 to 57.3 ps from the mean), and six went to leaves 445 to 447 as before. Round 3 read
-457.8 ps and -36,336 ps of setup and -5.9 ps of hold at SS on the extraction of round 2's route before its
repair (-456.6, -36,631 and -5.9 on top-rebuild-6); the route of round 3 left 0 violations; the split read
the same 9 driver pins over the slew limit as on top-rebuild-6 and left them to the close stage.

Lane-rebuild-11 is ``make flow-lane THREADS=12`` at commit 5f660da in a clean clone with a copy of the
lane's build folder, run beside top-rebuild-7 (eco 6,288 s, split 1,530 s, views 86 s). Its eco, split
and final databases, its netlist, DEF and abstract are byte for byte those of lane-rebuild-10; its GDS
and parasitics differ in their dates only, and two of its Liberty views in line order only. The build
folder keeps lane-rebuild-10's files, with lane-rebuild-11's stage signatures. Lane-signoff-14 is the
lane's sign-off on it (SIGNOFF PASS, 27 checks, lane-signoff-13's figures;
runs/excerpts/lane-signoff-14.txt), and lane-scan-shift-1 is checks/scan_shift.sh on its final database
(3 chains, 2,188 shift cycles, PASS in 124 s).

Run top-close-3
---------------

``make flow-top THREADS=12 -o build/drv_lane/views/drv_lane.lef`` at commit 16599a9, on top-rebuild-7's
split database: 4,522 s in all, two rounds that changed the layout and a timing round.

================================ ==========================================================================
Round                            What the close did (its own figures, SS and FF on the round's extraction)
================================ ==========================================================================
1 (18:04, route 20 min)          9 INVx2 drivers of dispatch 0's ``st_freq`` over the limit: 3 resized
                                 (INVx11, INVx8, INVx4), 6 repeaters at half of 141 to 184 um of route;
                                 13 port registers on 2 branches, each started beside a level-5 buffer on
                                 a level-3 net (``clknet_3_5_0_clk``, ``clknet_3_1_0_clk``); 2,120
                                 registers and lanes under the 8 clock nets routed again; 109 of 110 hold
                                 endpoints mended; 122 cells changed
2 (18:33, route 24 min)          30 registers from ``i0_data[91]`` to ``[123]``, under ``clkbuf_6_40``,
                                 within 38 ps of the mean on the split, now 46.2 to 49.1 ps, after round
                                 1 routed ``clknet_3_5_0_clk`` again: 3 branches started beside
                                 ``clkbuf_5_20_0``; one
                                 register's output net over the limit got a repeater at half of 112.5 um;
                                 78 of 79 hold endpoints mended; 85 cells changed
3, timing (19:10)                every port register within 39.5 ps of the mean, with at most 21 ps of
                                 clock slew; no endpoint short of its hold margin on the extraction; one
                                 net over the slew limit, the scan enable of ``load_slew1139``, whose
                                 wire the stage could not follow to its loads (wire-probe-1); 0 cells
================================ ==========================================================================

The one hold endpoint left in each round, ``i0_data[44]/SI``, is short by 42.3 ps on placement estimates
only, launched from a branch register; every hold list of sign-off's modes and corners passed it.

Run top-signoff-16 is the sign-off run on it (``-j 12 --record``, runs/excerpts/top-signoff-16.txt), with
the pending rows of top-signoff-15: SIGNOFF FAIL, 26 checks passed; failed: clocks, only because nothing
fails under its pending row any more; open: slack, electrical.

============================== ============================== ==============================
Item (SS unless named)         top-signoff-14 (top-close-2)   top-signoff-16 (top-close-3)
============================== ============================== ==============================
setup, func                    -31.0 ps, 29 endpoints         -45.3 ps, 45 endpoints (596 ps)
hold, shift, SS                +7.7 ps                        +8.3 ps
hold, FF, func and shift       -5.7 ps on 2                   +5.0 ps
dac window via the lane view   -3.4 / -2.8 ps                 -3.4 / -2.8 ps
port skew, core_clk SS/TT/FF   46.4 / 46.98 / 47.33 ps        34.4 / 37.6 / 39.4 ps
clock slew, TT                 33.5 ps                        33.9 ps
slew, pins over SS / TT / FF   1 / 1 / 0 (416 ps)             15 / 16 / 21 (359.6 ps at FF)
power (TT, workload)           97.45 mW                       97.56 mW
static drop                    1.128%                         1.128%
DRC, LVS                       pass                           pass
============================== ============================== ==============================

* Clocks and hold at FF are met, with the repeaters, branches and delay cells of the stage, on the route
  that its own timing round read.
* Electrical. The pins over the limit are on one net, the scan enable driven by the eco's BUFx24
  ``load_slew1139`` (60 loads, among them the wire buffer ``wire1138``): 339.8 ps at SS on ``wire1138/A``.
  It was within the limit on the split's extraction and on round 1's route. Round 2 took up its wire,
  although none of the net's 77 cells changed cell or place (wire-probe-2), and routed it again over 90.9
  um against 89.4 um. One of those cells is the register ``u_intake.credit[0][11]``, whose own output net
  round 2 found over the limit: the stage tried the register's stronger cells there and put the first cell
  back before it placed a repeater, and the net was most likely taken up with the nets of that trial; that
  was not checked. The timing round read the miss, and its wire reader lost the net in 28 pieces.
* Setup at SS is 14.3 ps worse on the same path as before, ``u_carrier_phase.l3_carry[3]`` into
  ``gen_queue[0].u_start_queue.slot_phase[0][16]``. Its clock paths are as in top-signoff-14 within 0.5 ps;
  the data path is 14.7 ps later, 10.7 ps of it in the stage of the BUFx12f ``_73668_`` into ten loads at
  the same load. That cell's output net has the same route after round 1 and round 2 (240.3 um,
  wire-probe-2); its input net, and the route before the stage, were not compared. The stage does not time
  setup.

Run flat-timing-11 is ``make -k check-flat-timing check-level-targets check-flat-timing-cases
check-level-targets-cases`` on lane-signoff-14 and top-signoff-16 (with level-targets-11,
flat-timing-cases-12 and level-targets-cases-11). Flat, func setup at SS reads -45.3 ps on 43 endpoints
(592.2 ps in all), and func hold at SS -1.3 ps on 20, the dac window at the top pins; hold at FF is met in
func (+5.0 ps) and in shift (+2.1 ps), and at SS and TT in both. Core_clk's insertion and skew are 455.5
and 74.4 ps at SS, and the latency 13.954 ns. Level-targets-11 reads the top's utilization 42.0% routed
and the plain column 15.12 um, as before. Of the bad inputs, flat_timing_fclk_late again proves nothing at SS,
where the design's own window0_hold misses, and every other case of both checks failed its item as it
must.

Run top-scan-shift-14 is checks/scan_shift.sh on a copy of top-close-3's final database, started when the
stage ended: 15 chains, 5,728 shift cycles, PASS in 3,020 s of simulation.

Run top-close-4
---------------

``make flow-top THREADS=12`` at commit 820c32f, on the same split database, with the lane's stage
signatures as lane-rebuild-11 left them (make rebuilt nothing but the close stage): 6,017 s in all, three
rounds that changed the layout and a timing round.

================================ ==========================================================================
Round                            What the close did (its own figures, SS and FF on the round's extraction)
================================ ==========================================================================
1 (19:41, route 20 min)          the same changes as top-close-3's first round: 122 cells
2 (20:10, route 20 min)          on a route that differs from top-close-3's: ``_49790_`` to INVx5; one
                                 register's output net over the limit given a repeater at half of 106.1
                                 um; 30 registers under ``clkbuf_6_40`` on 3 branches started
                                 beside ``clkbuf_5_20_0``; the branch of ``clkbuf_6_10``'s registers at
                                 45.8 ps (``i0_data[64]``), its second buffer at no better place; 80 of 81
                                 hold endpoints mended; 88 cells changed
3 (20:42, route 20 min)          the scan-enable net of ``load_slew1139`` at 373.9 ps: a repeater at half
                                 of its 28.0 um route, taking 58 of its loads; the ``clkbuf_6_10`` branch
                                 at 48.2 ps, no better place; 4 hold endpoints mended; 6 cells changed
4, timing (21:11)                no pin over the slew limit; no endpoint short of its hold margin; 19
                                 branch registers over the stage's 38 ps, the worst ``i0_data[64]`` at
                                 48.1 ps, with no better place for their branches' second buffers; 0 cells
================================ ==========================================================================

Run top-signoff-17 is the sign-off run on it (``-j 12 --record``, runs/excerpts/top-signoff-17.txt), with
the pending rows written from top-signoff-16: SIGNOFF FAIL, 26 checks passed; failed: clocks (port skew at
FF, with no pending row) and electrical (only because nothing fails under its pending row any more);
open: slack.

============================== ============================== ==============================
Item (SS unless named)         top-signoff-16 (top-close-3)   top-signoff-17 (top-close-4)
============================== ============================== ==============================
setup, func                    -45.3 ps, 45 endpoints         -45.8 ps, 46 endpoints (607 ps)
hold, FF, func and shift       +5.0 ps                        +4.0 ps
dac window via the lane view   -3.4 / -2.8 ps                 -3.4 / -2.8 ps
port skew, core_clk SS/TT/FF   34.4 / 37.6 / 39.4 ps          42.6 / 46.0 / 48.05 ps, 6 over
clock slew, TT                 33.9 ps                        33.9 ps
slew, pins over SS / TT / FF   15 / 16 / 21 (359.6 ps at FF)  0 / 0 / 0 (317.0 ps at SS)
power (TT, workload)           97.56 mW                       97.58 mW
static drop                    1.128%                         1.128%
DRC, LVS                       pass                           pass
============================== ============================== ==============================

The stage's timing round read the port skew miss as sign-off reads it (48.1 against 48.05 ps at FF), so
its measurement on the extraction agrees with sign-off. Its levers did not reach it: a branch of an
earlier round can only move its second buffer, and in the bottom rows, the only place the legalizer gives
it, the registers read the same. The first rounds of top-close-3 and top-close-4 made the same changes by their own lines,
and their routes left the ``clkbuf_6_10`` branch at 39.4 and 45.8 ps: the detailed router's results
differ between runs of the same inputs. The top's scan
shift was not run on top-close-4's result.

Run flat-timing-12 is ``make -k check-flat-timing check-level-targets check-flat-timing-cases
check-level-targets-cases`` on lane-signoff-14 and top-signoff-17, with level-targets-12: func setup at SS
-45.8 ps on 45 endpoints (601.3 ps in all), func hold at SS -1.3 ps on 20, the dac window at the top pins;
hold at FF met in func (+4.0 ps) and in shift (+2.1 ps); core_clk's insertion and skew 448.9 and 68.1 ps
at SS, the latency 13.954 ns; the level targets as in level-targets-11. Its bad inputs were still running
when these records were written and are not recorded.
