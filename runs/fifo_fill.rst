The lane's FIFO fill limit and refused fill writes, and both levels laid out again
==================================================================================

Two faults of the lane's register block were mended at commit 7e91af4, and both levels were laid out
again on it. This record gives the checks that show each fault and its mend, the lane built again from an
empty build folder and its sign-off run, and the top built on it with its own changes, and its sign-off
runs.

The faults
----------

At ``FIFO_FILL`` SET 6 the output FIFO's read side read each slot on or just after the core edge that
wrote the word 8 words later into it. Its 8 words leave no slot of margin at that fill with the later of
the two read starts, and nothing orders the write pointer's path into its synchronizer against the memory
path into ``read_word_q``, so the word launched could be the new one, the old one or a mix. The register
now takes a SET of 1 to 5, where a word is read about 7 core cycles after its write, one cycle before its
slot is rewritten. The other crossings of both levels were read for the same fault: the register port's
request and acknowledge levels with held address, data and read data (the read data held through a core
reset), the FIFO's pointers, run and ready levels, and the fill setting, which changes only with a restart
while the read side is stopped. None is read on the edge that rewrites it.

A ``FIFO_FILL`` write made while the lane's lclk reset, brought into core_clk, held the setting at 2 was
acknowledged and lost. Such a write now completes in two cycles, does nothing and sets
``LANE_STATUS.REFUSED``, as a refused envelope access does (interface manual, Lane registers and Resets).

Checks of the mend
------------------

Run fifo-slots-1 is checks/fifo_slots.sh (make check-fifo-slots) at commit 6c65efa. It simulates the lane
register and the output FIFO in Icarus Verilog with a 100 ps delay on the Gray write pointer ahead of its
synchronizer, at 13 ``lclk`` phases and every ``FIFO_FILL`` value from 1 to 7 (doc/verification.rst,
Output FIFO slots). With the register of commit 8cf8eba it failed 12 of its 104 windows, every one at
SET 6 (a write of 7 is ignored and keeps 6) with ``lclk`` 10 to 90 ps after ``core_clk``::

  fifo_slots: offset 30 ps, FIFO_FILL 6 written, SET in use 6, fill in use 7, LANE_STATUS 0: FAIL 150 words, 146 misses, first: word 1058 read 0.03 core periods after its write where word 1050 was due
  fifo_slots: FAIL 12 of 104 windows missed, 0 runs stopped early

On the present register every window passes, the ignored 6 keeping SET 5 (``read 7 to 7 lclk cycles
after their writes``), and the bad input that holds the setting at 6 behind the register fails 48 of 104
windows, as it must.

Run bench-fill-1 is the sign-off command's bench check (``--only lock,design,bench``) of both levels with
the bench of commit 70a6ecf, once with the register of commit 8cf8eba put back in a scratch copy and once at
that commit. Before the mend the same two runs failed at both levels:

====================== ================================================================================
Run                    Failure before the mend
====================== ================================================================================
``test=fifo,seed=7``   a write of 6 taken and the FIFO restarted: lane 0's DAC word 0 with valid low
                       where the model expected the stream to go on
``test=resets,seed=8`` ``LANE_STATUS`` reads 00000000 after a ``FIFO_FILL`` write of 3 during the lane's
                       lclk reset; REFUSED must be set (on all four lanes with ``+keep_going``)
====================== ================================================================================

At commit 70a6ecf all ten runs pass at both levels.

Run ci-1 is ``.ci/run`` on a clean clone of commit 3aeba40 with an empty HOME and THREADS=4, beside the
lane's build: 12 of 12 steps passed in about 26 minutes. It includes the top's floorplan targets on its
global placement, now a CI step: the die's aspect (1.66), the starting utilization (34.5% of 20,186 um2)
and the central column (15.12 um) fail as misses listed in signoff/pending, cells in the channels are not
judged before legalization, and the eight bad inputs fail as they must. Its function checks read
coverage at 100% and 100% in the lane and 99.93% and 99.89% in the top, and mutants at 30 of 30 and 20 of
20 in the lane and 29 of 30 and 19 of 20 in the top, whose survivors are the held request address
(mutant 5) and the FIFO's stop counter wrapping (mutant 107), both listed in doc/verification.rst.

The lane built again
--------------------

Run lane-rebuild-9 is ``make build/drv_lane/final.gds THREADS=12`` from an empty build folder at commit
ca64c41, then ``make flow-lane THREADS=12`` for the eco and views at commit c5d42b5 (the eco's new
steps act only on port registers, which the lane has none of, and on the log). Stage times: synthesis
41 s, floorplan to detailed placement 116 s, tree 1,258 s, global route 781 s, detailed route 3,139 s,
final 45 s, eco 5,866 s and views 116 s, 3 h 58 min in all from the empty build folder.

====== ============================================================= ========= ============ ============
Round  Read before repair (flow, SS)                                 Slew nets Hold buffers Cells changed
====== ============================================================= ========= ============ ============
1      the detailed route: -126.5 ps, TNS -7,983.5 ps, hold -15.9 ps 15        46           79
2      round 1's route: -120.2 ps, TNS -7,450.1 ps, hold -10.1 ps    7         9            16
====== ============================================================= ========= ============ ============

The worst readings are the flow's own window paths before the window's hold constraints are set. The
window trim swapped 61 cells for a margin of 5.2 ps, as on lane-rebuild-7.

Run lane-signoff-11 is ``signoff run signoff/drv_lane.toml -j 4 --record`` on this build, beside the
lane's scan shift, which passed (3 chains of 1,061 to 1,062 flops, 2,188 shift cycles, 241 s of
simulation). Its verdict is SIGNOFF FAIL, 26 checks passed; failed: electrical
(runs/excerpts/lane-signoff-11.txt; its figures are in the table of lane-signoff-13 below)::

  fail slew/func/FF: 28 pins over; worst u_gate_table.entries_q[418]$_SDFFE_PN0P_/SE 0.3373 ns (at most 0.32)

The pins over the limit are scan-enable inputs on two nets, each a BUFx24 from placement into 66 and 68
loads (the gate table's and one mixer's and the launch flops'), worst at FF. The flow's own timer reads the
same 28 pins on the sign-off run's parasitics, and the eco's two rounds of repair left those nets as they
were, since the lane's eco then put no repeater on a routed net over the limit.

The lane built again, with the eco's repeaters and a split stage
-----------------------------------------------------------------

The build machine was replaced before run lane-rebuild-10, so it starts from an empty build folder:
``make build/drv_lane/final.gds THREADS=12`` at commit 69d5d88, then ``make flow-lane THREADS=12`` for the
eco (commit 7d6db6b gives it slew repeaters and a third round) and the views, and, after lane-signoff-12,
``make flow-lane THREADS=12`` again at commit c20d145 for the split stage and the views. Stage times:
synthesis 35 s, floorplan to detailed placement 82 s, tree 867 s, global route 713 s, detailed route
2,835 s, final 34 s, eco 7,442 s, split 2,069 s and views 128 s, 3 h 57 min in all.

====== ============================================================= ========= ============ ============
Round  Read before repair (flow, SS)                                 Slew nets Hold buffers Cells changed
====== ============================================================= ========= ============ ============
1      the detailed route: -126.5 ps, TNS -7,983.5 ps, hold -15.9 ps 15, and 2  46           81
                                                                     repeaters
2      round 1's route: -120.2 ps, TNS -7,454.5 ps, hold -10.1 ps    6         13           29
3      round 2's route: -120.2 ps, TNS -7,392.5 ps, hold -10.1 ps    5         0            7
====== ============================================================= ========= ============ ============

Round 1's repeaters went on net299 (driving 40 loads) and net292 (70 loads); the sign-off run finds
neither over the limit. Run lane-signoff-12 is the sign-off run on the eco's result, at commit 69d5d88
(``-j 10 --record``; its record was put back): SIGNOFF FAIL, 26 checks passed, electrical failed with 21
pins over the slew limit at FF (worst ``u_gate_table.entries_q[418]`` SE, 347.0 ps against 320 ps), 14 at
TT and 13 at SS, all on net854, a BUFx24 into 66 scan-enable loads. That buffer was made by round 3's
repair_design on placement estimates, and the eco's last round is never timed on its own route. A probe
of the eco's database in the flow's timer with the sign-off run's FF parasitics read the same 21 pins
(346.96 ps worst).

Commit c20d145 adds a split stage after the eco (flow/slew_split.tcl, flow/settings/split.tcl). It
extracts the eco's result, and cuts the loads of each net with a pin over the limit at SS or FF into runs
of at most 16 along the longer side of their box, each run behind a BUFx12f at its centre; it repairs
nothing else and routes only the nets it changed, with the eco's route session. On this lane it split
net854 into five buffers of 14, 14, 14, 14 and 10 loads, and the route finished with no violation at its
first attempt.

Run lane-signoff-13 is ``signoff run signoff/drv_lane.toml -j 12 --record`` at commit c20d145 on that
result, beside the lane's scan shift, which passed (3 chains of 1,061 to 1,062 flops, 2,188 shift cycles,
292 s of simulation). Its verdict is SIGNOFF PASS, 27 checks passed (runs/excerpts/lane-signoff-13.txt);
its figures are in runs/signoff.csv.

======================== ================================== ================================== ==================================
Figure                   lane-signoff-10 (lane-rebuild-8)   lane-signoff-11 (lane-rebuild-9)   lane-signoff-13 (lane-rebuild-10)
======================== ================================== ================================== ==================================
verdict                  SIGNOFF PASS                       SIGNOFF FAIL (electrical)          SIGNOFF PASS
setup, worst corner      +5.0 ps                            +4.6 ps (SS)                       +4.6 ps (SS, dac_data[0])
hold, worst corner       +5.1 ps                            +5.3 ps (FF)                       +5.0 ps (FF)
slew, worst              met                                337.3 ps at FF, 28 pins over       313.8 ps at FF, none over
power                    13.90 mW                           13.92 mW                           13.92 mW
static drop              0.209%                             0.211%                             0.211% (VDD), 0.161% (VSS)
wire                     218,379 um                         213,094 um                         213,247 um
cells after synthesis    33,258                             33,303                             33,303
======================== ================================== ================================== ==================================

The worst slew left, 313.8 ps at FF, is again a scan-enable pin of the gate table (``entries_q[47]``), on
a net that the split stage left as it was because it met the limit; its margin is 6.2 ps.

The top built on the new lane
-----------------------------

Commit 3aeba40 gives each of the top's units its own copy of the core reset register (19 copies, kept by
synthesis through commit ca64c41), since one register fed every unit and missed setup at SS into the far
ones (-33.1 ps, run top-signoff-10). Commit c5d42b5 lets the eco move a late port register with no nearer
leaf onto the net that feeds its own leaf buffer. Run probe-parent-1 tried that step on a scratch top placed
on the placed lane's views, with a plain tree of the tool's defaults in place of the flow's: the step ran
without error and moved the worst port register offset from 82.8 to 75.2 ps on placement estimates. That
tree is not the flow's, so the figure says only that the step runs. Commit b27052f gives the top the split
stage after its eco, as the lane has.

Run top-rebuild-6 is ``make flow-top THREADS=12`` on the lane views of lane-rebuild-10. Synthesis to the
clock tree came from an earlier ``make flow-top`` on the same flow inputs, stopped in global route
(commits c20d145 to 8cb438b change only records): synthesis 56 s, floorplan to detailed placement 296 s, tree 318 s. Global route to the eco ran at
commit 8cb438b: global route 1,971 s with no overflow (856,436 um), detailed route 4,305 s with no
violation, final 202 s and eco 8,799 s. The split stage ran at commit b27052f in 385 s: it found 8 pins
over the slew limit, all driver pins, which it leaves as they are, split no net and copied the eco's
database. From global route to the split the top took 4 h 21 min.

====== ============================================================= =========== ============ ============
Round  Read before repair (flow, SS)                                 Slew nets   Hold buffers Cells changed
====== ============================================================= =========== ============ ============
1      the detailed route: -420.7 ps, TNS -38,646.2 ps, hold -10.8   182, and 6  22           333
       ps; core_clk -64.1 ps (u_freq_table.lookup_frequency[21])     repeaters
2      round 1's route: -458.0 ps, TNS -38,316.7 ps, hold -5.9 ps;   30, and 9   0            48
       core_clk -68.7 ps (u_reg_core.read_data[13])                  repeaters
3      round 2's route: -456.6 ps, TNS -36,630.8 ps, hold -5.9 ps;   21          3            44
       core_clk -53.0 ps (a start queue's slot_phase[1][40])
====== ============================================================= =========== ============ ============

The worst readings are the flow-only scan outputs. Round 1's route stopped twice with DRT-1231 on a
scan-enable pin and finished at its third attempt; every eco route ended with no violation. Round 1's
port-register step found 45 command-link registers over 30 ps from core_clk's mean (up to 57.3 ps), moved
12 of them, six onto leaves and six onto level-6 nets by the parent step, and found nothing nearer for 33.

Run top-signoff-11 is ``signoff run signoff/drv_top.toml -j 12 --record`` at commit b27052f on this build,
with the pending rows of top-signoff-10, in 1,703 s. Its verdict is SIGNOFF FAIL, 26 checks passed;
failed: electrical, with no pending row; open: slack and clocks (runs/excerpts/top-signoff-11.txt). It
renewed runs/signoff.csv. The pending rows were rewritten from its figures, with a new row for the
electrical miss, and run top-signoff-12 is the same command again on the same build with those rows
(``-j 11 --record``, its own --out): SIGNOFF OPEN, 26 checks passed; open: slack, clocks and electrical,
with the same figures but for the RTL simulation's time (runs/excerpts/top-signoff-12.txt).

============================== ============================ ============================
Item (SS unless named)          top-signoff-10 (rebuild-5)   top-signoff-11 (rebuild-6)
============================== ============================ ============================
setup, func                     -65.7 ps, 38 endpoints,      -31.0 ps, 29 endpoints,
                                520 ps in all                332 ps in all
worst setup path                l3_release[1] into slot_lag  l3_carry[3] into slot_phase
setup, func, TT and FF          +102.8 / +147.3 ps           +148.9 / +201.3 ps
hold, shift                     +4.2 ps                      -0.7 ps on 1 (cmd_data[83])
dac window via the lane view    -3.8 / -3.1 ps               -3.4 / -2.8 ps
port skew, core_clk SS/TT/FF   52.6 / 47.37 / 46.2 ps       61.4 / 61.0 / 61.5 ps (9 over)
clock slew, TT                  met                          194.1 ps, 6 pins over 60 ps
slew, pins over SS / TT / FF    0 / 0 / 0 (worst 315.3 ps)   8 / 0 / 0 (worst 346.7 ps)
power (TT, workload)            97.10 mW                     97.36 mW
static drop (VSS)               1.128%                       1.128%
wire                            758,346 um                   789,135 um
cells after synthesis           50,425                       51,029
DRC, LVS                        pass                         pass
============================== ============================ ============================

The per-unit reset copies did what they were made for: the reset's fan-out is no longer among the misses,
and setup at SS went from -65.7 to -31.0 ps. The worst path is now the carrier phase's 12-stage carry
chain, then across the strip on two BUFx16f wire repeaters and a BUFx12f into ten loads, into start queue
0. Three misses are new:

* Electrical: 8 output pins over the slew limit at SS, the INVx2 drivers of dispatch 0's ``st_freq`` bits,
  each a single net from the strip down to lane 0's input pin (346.7 ps against 320 ps). The eco's
  repair_design left them in all three rounds, and the split stage leaves driver pins as they are, since
  it splits loads and these nets have one. Sizing such a driver up, or a repeater along its net, in the
  split stage would mend them; that is not written.
* Clock slew 194.1 ps at TT on 6 clock pins, worst ``u_intake.i0_data[124]``. Six of round 1's moves put
  a register onto a level-6 net by the parent step (``i0_data[48]``, ``[49]``, ``[102]``, ``[103]``,
  ``[124]`` and ``[125]``), six pins are over, and the worst is one of them; the other five pins were not
  read by name. The parent step judges the
  arrival at the parent net, not the slew at the register on its far end, so it should not move a
  register there without timing its slew; it stays in the flow as committed, and is listed.
* Shift hold at SS, -0.7 ps on one endpoint, ``cmd_data[83]`` into ``u_intake.i0_data[83]`` (+2.8 ps in
  func at SS, met at TT and FF).

Core_clk's port skew grew from 52.6 to 61.4 ps with 9 registers over: the eco found no nearer leaf for
most of the late command-link registers, and the parent step's moves did not bring the farthest ones,
``i0_data[127]`` among them, within the limit.

Run top-scan-shift-10 is checks/scan_shift.sh on a copy of the final database before the eco (``SCAN_SHIFT_DB``,
a probe while the eco ran): 15 chains, 5,728 shift cycles, PASS in 5,980 s of simulation. Run
top-scan-shift-11 is the same check on a copy of the eco's final database, started when the eco ended,
beside the split stage and the sign-off run: 15 chains, 5,728 shift cycles, PASS in 6,147 s of simulation. The split stage changed no cell, and the
netlist that checks/scan_shift.tcl writes from the split's final database is byte for byte the one that
run simulated.

Run flat-timing-8 is ``make check-flat-timing`` on lane-signoff-13 and top-signoff-11 (the first target of
``make signoff-checks``, which stopped there on its miss); level-targets-8, flat-timing-cases-9 and
level-targets-cases-8 are the other three targets, run after it with ``make -k``.

============================== ============================ ============================
Item (flat, SS unless named)    flat-timing-7 (rebuild-5)    flat-timing-8 (rebuild-6)
============================== ============================ ============================
func setup                      -65.7 ps, 38 endpoints       -31.0 ps, 29 endpoints
func hold (dac window, pins)    -1.5 ps, 21 endpoints        -1.3 ps, 20 endpoints
func setup and hold, TT / FF    met                          met (+6.9 / +12.1 ps setup)
shift setup, every corner       met                          met
shift hold SS / TT / FF         +4.0 ps / met / met          +22.6 / +12.1 / -1.3 ps (2)
core_clk insertion, skew        509.6 ps, 80.5 ps            468.5 ps, 88.3 ps
lclk insertion, skew            165.3 ps, 29.2 ps            164.6 ps, 29.6 ps
latency at the pins             13.96 ns                     13.95 ns
============================== ============================ ============================

The flat shift hold miss at FF is on two endpoints. Run flat-hold-probe-1 is checks/flat_timing.tcl in
shift at FF on the same inputs from a scratch wrapper that reports the worst hold paths before the session
exits: ``gen_dispatch[3].u_dispatch.st_phase[16]`` into ``u_lane3/u_echo_seq.start_phase_q[16]`` at -1.3
ps and ``st_freq[8]`` into ``start_freq_q[8]`` at -0.5 ps. The lane's scan_clk reaches the capturing
register 94.7 ps after the top's reaches the launching one (350.5 against 255.9 ps), and the path, through
an inverter, one of the lane's hold buffers and its input buffer, takes 68.4 ps. Through the lane's view
the top's sign-off reads every shift hold at FF met (+2.5 ps worst), so the view and the lane's flat
netlist differ at that input by at least 1.3 ps; where in the view the difference lies was not read.

The level targets miss as before on the top's utilization (34.5% at the start, 41.9% routed, against 52%)
and the plain column (15.12 um); SLVT shares are 24.9% in the lane, 8.4% in the top and 20.1% in the block.
The case flat_timing_fclk_late again proves nothing at SS, where the design's own window0_hold misses; the
same input judged at FF reads -45.6 ps where the design has +16.8 ps, and the lane-netlist, parasitics-cut
and lclk-skew cases and the level targets' three cases failed their items as they must.

Not run or not met
------------------

* The top's sign-off misses above: electrical (8 driver pins at SS), setup at SS, the dac window through
  the lane's view, shift hold at SS, core_clk's port skew and clock slew at TT (signoff/pending).
* The split stage mends slew only by splitting loads; it does not size a driver or repeat a single long
  net. The eco's parent step does not judge clock slew.
* The bench's model covers a timer-set word presented during a core reset only as the manual stated it
  before; no run presents one across a core reset.
* A probe of the output FIFO alone, zero-delay, found that at SET 1 a pause of 23 or 47 ``lclk`` periods
  beginning 9 core cycles after a restart can leave the FIFO running one word below its set fill with no
  restart and no status, since the drift check accepts an offset of -1. The manual says that it may; the
  RTL is unchanged.
* A register request can be done twice across a core reset: the core may finish it just before the reset
  with an acknowledge too short for the register port's synchronizer, and then do it again after the
  reset. The interface manual states this; the RTL is unchanged.
