Verification of Migmatite-DRV
=============================

The block is verified by one self-checking testbench, ``drv_tb`` (tb/drv_tb.sv, with tb/drv_tb_pkg.sv), against a reference model (model/drv_ref_pkg.sv). Both are written from the interface manual and never look inside the RTL. The bench drives and samples ``drv_top`` only at its ports, so the same runs serve the RTL and the netlists. Sign-off builds it with Verilator and runs it once for each run in the table below, each named after its plusargs. The lane's own sign-off runs the same ten runs, with ``u_lane0`` to ``u_lane3`` as the lanes under test.

Testbench
---------

The bench drives ``core_clk`` and the four ``lclkN`` at the period given by ``+period_ns`` (0.9412 ns), each ``lclkN`` at a phase drawn per run between 3% and 97% of a period from ``core_clk``, so that no edges coincide. ``cfg_clk`` runs at 8 ns with a random phase. ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` stay low until the end of the run, where test mode is checked. Every reset is low at time 0 and is released in a random order, and no output is judged before the reset has had time to act. All stimulus comes from the bench's own generator, seeded by ``+seed``, so a run gives the same words in every simulator and on every netlist. The bench writes every envelope word and gate table entry that it plays, and never relies on the contents of an SRAM after power-up.

The register port host holds a request until its acknowledge. Status reads are presented back to back, each in the cycle after the previous acknowledge, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` carry random values while no request is up.

Resets, and the register accesses that a reset must meet in flight, run from processes of their own beside the main sequence (one per reset) instead of ``fork`` and ``join``. Sign-off builds the bench with split functions, and Verilator then loses the join counter of a ``fork`` inside a split function and fails to compile it.

The reference model is a bit-exact, cycle-based model of the block's function. Its inputs are the words accepted on the link, with the cycle of each transfer and of each word's first presentation, the register accesses at the cycles at which they take effect, and the resets. Its outputs are each lane's DAC word and valid bit for every core cycle, the register read data, and the status and counter values with the cycles at which they change. It keeps the 64 frames, the frequency table, the frame map, the block time with its timer set and ageing, the eight start queues, and each lane's gate table, envelope SRAMs, tone engines, echo sequencer and summer.

A timer-set word that is taken while starts are queued or in flight is held in the model until the last of them has left its queue. The queued starts are released in the old time base, and V + (c - c0) applies from the next cycle. The design may also wait for its update pipeline, so a ``TIME_LO`` read between that cycle and the next rise of ``cmd_ready`` may return either base.

The model runs 64 core cycles behind the link. By then every register access that affects a cycle has been acknowledged, and the cycle in which a frame store access took effect is known. The bench compares the DAC ports against the model in the ``lclk`` domains. After each FIFO start it takes the first word with samples or valid, finds the offsets (1 to 40 core cycles) at which the model's word stream holds that word, and from then on compares every ``lclk`` word, valid or not, against the model at each offset that is still possible. A lane is aligned when one offset remains. A FIFO start is expected after each reset, each ``FIFO_FILL`` write of a SET from 1 to 5 and each ``lclk`` pause, and at no other time. After ``lclk`` periods that the bench leaves out where the FIFO must not see a drift, the lane is aligned again whether or not its FIFO restarted, and ``LANE_STATUS.FIFO`` must stay clear.

Checks
~~~~~~

=============================== ================================================================================
Port or rule                    Check
=============================== ================================================================================
DAC words                       every word of every lane equals the model's, data and valid, from the first
                                word with samples after a FIFO start; zero with valid low while a reset is
                                asserted, after a grace of 16 ``lclk`` cycles (core reset) or 6 (lane reset)
FIFO delay                      the time from the core edge of a FIFO write to the launching ``lclk`` edge,
                                after every FIFO start, equals the lane's first delay plus one period for
                                each step of ``FIFO_FILL.SET`` above 2, or one period more after a single
                                left-out ``lclk`` edge; the lanes' delays at equal fill differ by less than a
                                period
``fclkN``                       low while ``lclkN`` is high and high while it is low; in test mode, low while
                                ``scan_clk`` is high and high while it is low, whatever ``lclkN`` does
``cmd_ready``                   low from the fifth cycle of a core reset; low for at least 64 cycles after it
                                ends and high within 80; no transfer during a reset
link hold                       a word held for more than 24 cycles needs a full queue for its start, queued
                                starts ahead of a timer-set word, or a timer-set word held inside
start queues                    no start is accepted into a lane and tone with 4 starts waiting or in flight
timer-set words                 one presented while ``cmd_ready`` is low is taken only with no start queued or
                                in flight; no word is taken while one is held inside; the block time follows
                                the word's first presentation
block time                      ``TIME_LO`` and ``TIME_HI`` against the model's time over the access, or the
                                old time base while a timer-set word may still be held
``cfg_ack``, ``cfg_rdata``      one acknowledge per request and none without one; none while a reset is
                                asserted, after a grace of 4 ``cfg_clk`` cycles; read data zero without the
                                acknowledge, and on the acknowledge of a write
register reads                  every read against the model; status bits and counters against any value that
                                the model held from 16 cycles before the request to the acknowledge
``FIFO_FILL``                   SET as written, 2 after the lane's ``lclk`` reset, kept through a core reset;
                                the fill in use of a running FIFO reads SET or SET + 1; a write outside 1 to
                                5 leaves SET, and the DAC stream goes on with no FIFO start
frame store accesses            exactly one cycle with ``cmd_ready`` low between request and acknowledge, or
                                cycles in which a timer-set word is held; the access is done in link order at
                                that cycle
``scan_out``                    zero in every cycle, in test mode too
end of run                      every lane compared words with samples; the final status and counters read
=============================== ================================================================================

A start accepted less than 16 cycles before its time leaves its queue at most 16 cycles after its acceptance, later only by the starts ahead of it in its queue and, for tone 1, by at most four tone 0 starts of its lane. Each run measures this delay once, from a start at lead 0 on an idle, aligned lane, and requires it to lie between 1 and 16 cycles. The model then uses it for every late start of the run, so every later start with a shorter lead must leave at exactly that delay. The RTL shows 9 cycles.

Runs
----

The findings R1 to R15 and S1 to S6 are those of the design review.

========================= ============================================================================ ========================
Run                       Drives and checks                                                            Covers
========================= ============================================================================ ========================
``test=workload,seed=1``  6000 words, one per cycle, each with a frame update (local or broadcast) and R8
                          a start at the minimum lead. Every queue is fed each eighth cycle, so the
                          lanes play back-to-back 8-cycle pulses. Register reads and fill reads during
                          the load, the figures and the latency bound.
``test=frames,seed=2``    Updates of two frames in every word, local and broadcast, with and without a R6, S3, frame store
                          map match, and starts of both frames in the same and following words. Frame  counterexamples
                          sets and reads, and frequency and map writes, under this load. Directed
                          cases of the frame store protocol models. A start below its frame's update
                          time after a timer set, with and without another frame's update between.
                          Every phase read back.
``test=starts,seed=3``    Leads of 17, 16, 15, 8, 1, 0, -3 and -200 cycles on idle lanes and a time    R2, S4
                          2^39 - 10 in the past. Two starts of one queue, and of one lane, with one
                          time. Six starts into one queue, a late start followed by starts that fill
                          its queue, and 300 starts at random leads.
``test=timebase,seed=4``  A timer set to 2^40 - 512 and 1000 words across the wrap with no flag. A     R3, S1, S3, S6
                          timer-set word taken at once behind queued starts and held inside, a second
                          one presented while it is held and dropped for a cycle, a frame set and read
                          and TIME_LO reads during the hold, and starts at absolute times after it.
                          Timer-set words right behind a start at lead 16 and one at lead 0. ORDER and
                          STALE set, and a timer set clearing the last time. A timer set below 2^37,
                          frames updated before the tick, and a tick with an update in every cycle
                          around it, once with one frame and twice with all 64 frames holding a later
                          update time from before the timer set.
``test=pulses,seed=5``    200 plain pulses of random shape and amplitude on both tones, with overlaps. R1, S5
                          Control-role gates to three targets in turn on one lane, and a target-role
                          gate with a tone 1 pulse beside it. Two lanes on one frame compared word for
                          word, at one time and 7 cycles apart. Starts on a busy tone, in a pulse and
                          in both roles of a gate, and random gates. Tone 1 carrier loads in a control
                          gate that has its own, in a target gate and in a plain tone 1 pulse.
``test=regs,seed=6``      Registers of every kind read and written, unmapped addresses, W1C and        R6, R13
                          counter clears, reserved words of every kind, a dropped reserved word
                          between two words that it would put out of order, TIME_LO and TIME_HI. Tone
                          busy bits. Envelope writes and reads refused during a pulse train and during
                          1000 back-to-back 8-cycle pulses at random phases. Staging writes each
                          followed by a start of the entry, then the commit. At ``TONES`` = 1, tone 1
                          envelope writes and reads, the tone 0 words at the same index read, and a
                          pulse over every written tone 0 word. ``FIFO_FILL`` writes of 0, 7 and 15
                          during a pulse on every lane, each followed by a read.
``test=fifo,seed=7``      Fills 3, 1, 5, 4 and 2 on every lane, with the fill in use read back, and    R5, R15
                          a write of 6, other bits random, during a long pulse, ignored. An
                          lclk pause of 6 cycles in a pulse. Fill 3 on every lane, a core reset in
                          the middle of a pulse on every lane, and the lanes aligned again.
                          Frequencies, map, staging registers and gate table read zero after it, and
                          unwritten entries play silent pulses. Fills 4 and 5, then each lane's lclk
                          reset during a pulse with the others playing, and the fill read back as 2.
                          A ``FIFO_FILL`` write during a 120-cycle lclk pause. After an lclk reset
                          on every lane, one lclk edge left out at each of the next 32 edges, and a
                          300-cycle lclk stop before the read side leaves its reset, with a
                          ``FIFO_FILL`` write on every lane during the stop.
``test=resets,seed=8``    A core reset alone with traffic, queued starts and a register write in       R4, R5, R14
                          flight and a word held through it. A register port reset alone with a
                          request outstanding, and the request presented again. Each lclk reset alone.
                          A core reset of 48 cycles at each of 36 cycles of a register transfer, and a
                          register port reset of 4 cycles at each of 40, and at each of 28 cycles of a
                          lane register write. Each lane's lclk reset held for 40 lclk cycles with a
                          ``FIFO_FILL`` write 13 to 17 core cycles after the fall: refused, SET 2 and
                          REFUSED after it, then a pulse at fill 2. lclk resets and core resets at
                          each cycle of a first word's FIFO crossing. All resets together from random
                          traffic, three times. lclk runs through all of them.
``test=random,seed=9``    Six rounds of 400 random words with every flag, reserved words, broadcast    all
                          misses, echo pairs, late starts, timer sets, and reads and W1C writes under
                          traffic.
``test=random,seed=10``   The same with another seed.                                                  all
========================= ============================================================================ ========================

Every run ends in test mode, after its last check of the block. With ``test_mode`` high and ``scan_en`` low, ``scan_clk`` is held low, raised and lowered again, two ``lclk`` periods at each level, and every ``fclkN`` must be its inverse while ``scan_out`` stays zero. ``scan_clk`` is changed only once because the design files state no period for it. The block is not judged after this, since the switch of its clocks cuts cycles short.

The other findings are covered outside the bench: R7 by the lane's sign-off timing and the flat timing script, R9 by the early sign-off run on the placed top, R10 and S2 by the first top placement, R11 by the floorplan target script, and R12 by the scan shift simulation.

The frame store protocol models list a bench test for each counterexample. The ``frames`` run drives updates of one frame in consecutive words and two words apart (with an empty word, another frame's update, or an idle link cycle between), an update and a start of one frame in one word, a start in the word after an update of its frame, an update in the word after a start of its frame, and frame sets and reads under a load of updates to the same frame. The ``timebase`` run drives a timer-set word right behind a start, and the ``frames`` run a start in a new time base below the time of its frame's last update. The ``starts`` run fills one queue from consecutive words. Back-to-back register reads of two frames are part of ``frames``.

Results
-------

Every run passes on the RTL at both levels (``signoff run signoff/drv_top.toml --only bench`` and the same on signoff/drv_lane.toml). The RTL is built with ``TONES`` = 1, which the bench reads from ``ID``.

========================= ======== ===================
Run                       Result   Run time (s)
========================= ======== ===================
``test=workload,seed=1``  pass     0.8
``test=frames,seed=2``    pass     1.1
``test=starts,seed=3``    pass     0.8
``test=timebase,seed=4``  pass     1.0
``test=pulses,seed=5``    pass     1.1
``test=regs,seed=6``      pass     1.8
``test=fifo,seed=7``      pass     2.0
``test=resets,seed=8``    pass     2.6
``test=random,seed=9``    pass     1.3
``test=random,seed=10``   pass     1.0
========================= ======== ===================

The ten runs take 14 s together, and up to half as much again on a loaded machine. The whole bench check of sign-off, build included, takes 44 s at the top and 48 s at the lane on two cores.

Figures
~~~~~~~

All three come from ``test=workload,seed=1``, which fails when the latency exceeds 14 core and 4 ``lclk`` cycles (16.94 ns). Its 6000 cycles of sustained load (5.6 us) give the activity for power.

=================================== ========== =====================================================================
Figure                              Value      How the bench measures it
=================================== ========== =====================================================================
``frame_ops_per_cycle``             2.0000     updates plus starts in the words of the workload, over the cycles
                                               from its first transfer to its last
``samples_per_cycle``               2.0000     two times the share of ``lclk`` words with valid high, over the core
                                               cycles of the workload in which every lane is busy, the least over
                                               the lanes
``start_latency_ns``                13.6286    for every start accepted at lead 16 and released at its time, the
                                               launching ``lclk`` edge of its first word minus the core edge that
                                               begins the cycle of its time; the largest over the run's four random
                                               ``lclk`` phases
=================================== ========== =====================================================================

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each rule that the model follows from the latest manual was reversed once in a scratch copy of the model, and the bench failed on the RTL:

=================================================== ============== ===============================================
Model reversed to                                   Run            Failure
=================================================== ============== ===============================================
apply a timer set at its transfer                   ``timebase``   DAC word of lane 0 against the model
release tone 1 with tone 0's carrier phase          ``pulses``     DAC word of lane 0 against the model
keep ``FIFO_FILL.SET`` through an ``lclk`` reset    ``fifo``       FIFO delay of lane 0 after the restart
keep the gate table through a core reset            ``fifo``       read of ``ENTRY`` after the reset
let a dropped reserved word take part in ORDER      ``regs``       read of ``STATUS``
let an ``lclk`` reset set ``LANE_STATUS.FIFO``      ``fifo``       read of ``STATUS``
=================================================== ============== ===============================================

Coverage
~~~~~~~~

``signoff run signoff/drv_top.toml --only coverage`` and the same on signoff/drv_lane.toml pass with no exclusion.

========= ======================= =======================
Level     Lines                   Branches
========= ======================= =======================
top       1348 of 1349 (99.93%)   843 of 844 (99.88%)
lane      787 of 787 (100%)       635 of 635 (100%)
========= ======================= =======================

The one point left is the saturation of ``LATE_COUNT`` (rtl/drv_reg_core.sv:282), which needs 2^32 late starts. It is reachable through the ports, so it carries no exclusion, but no run can last that long. Three tests were added for the points that the earlier bench missed (top 99.85% and 99.53%, lane 99.87% and 99.69%): test mode at the end of every run for the scan clock input of ``drv_clock_mux``, a register port reset during a lane register write for an access that the core finishes unacknowledged, and a ``FIFO_FILL`` write while ``lclk`` is paused for a restart of a write side that is already stopped.

Mutants
~~~~~~~

``signoff run signoff/drv_top.toml --only bench,mutants`` passes on commit 3aeba40 (run ci-1), with 29 of 30 mutants caught over all modules (1 more proved equivalent) and 19 of 20 in control logic. Four tests catch changes that survived an earlier bench, numbered here as in this draw:

========= ============================================================ ==============================================
Mutant    Change                                                       Test that catches it
========= ============================================================ ==============================================
0         an update's frame compare stuck at 1 in the valid bits       ``timebase``: every frame holds a later update
          (rtl/drv_frame_store.sv:284)                                 time, and a tick with an update leaves all but
                                                                       the updated frame invalid (STALE stays clear)
26        first stage of lane 2's ``lclk`` reset synchronizer stuck    ``fifo``: an ``lclk`` stop before the read side
          at 1 (rtl/drv_reset_sync.sv:11)                              leaves its reset, where the write side must
                                                                       not start (``LANE_STATUS.FIFO`` stays clear)
28        scan clock input of a clock mux stuck at 0                   test mode at the end of every run
          (rtl/drv_clock_mux.sv:8)
109       the read side no longer starts at SET + 1                    ``fifo``: one ``lclk`` edge left out at each
          (rtl/drv_out_fifo.sv:132)                                    edge around a FIFO start
========= ============================================================ ==============================================

The survivors that remain cannot be caught through the ports within the manual:

========= ============================================================ ==============================================
Mutant    Change                                                       Why no test catches it
========= ============================================================ ==============================================
5         the held request address loaded while a request is up        the host holds ``cfg_addr`` until the
          (rtl/drv_reg_front.sv:56)                                    acknowledge, as the manual requires
107       the FIFO's stop counter wraps (rtl/drv_out_fifo.sv:107)      it delays a restart behind a long ``lclk``
                                                                       pause by up to 7 cycles, and the manual gives
                                                                       no upper bound for a restart
========= ============================================================ ==============================================

``signoff run signoff/drv_lane.toml --only bench,mutants`` passes, with 30 of 30 mutants caught over all modules (1 more proved equivalent and 1 set aside) and 20 of 20 in control logic. The earlier bench caught 29 and 19 of the same draw. Its survivors were mutant 14, the scan clock input of a clock mux stuck at 0, now caught by test mode, and mutant 95, a restart that sets the write side running at once while it is stopped (rtl/drv_out_fifo.sv:104), now caught in ``fifo`` by the ``FIFO_FILL`` writes during the ``lclk`` stop after its reset, where the write side would start without the read side and time out.

Every new check was seen to fail on at least one of these mutants.

Rules that the bench assumes
----------------------------

The manual leaves the following open. The bench and the model take them as stated here.

* A frame store access is ordered at the one cycle with ``cmd_ready`` low between its request and its acknowledge, also when the link is idle. Words accepted before that cycle come before it. One that goes ahead of a held timer-set word may take effect in any cycle of the hold, since no word is accepted in between.
* The model applies a held timer-set word in the cycle after the last queued start has left its queue. The design may apply it later, but before ``cmd_ready`` rises again.
* ``upd_target[6]`` makes a word reserved only when ``upd_valid`` is set and ``upd_broadcast`` is clear.
* The acknowledge of a write carries zero data.
* The tone engines' carriers are not relied on after a core reset until a start has loaded them.
* ``TONE_STATUS`` shows a tone busy from the cycle in which its start is released to the end of its pulse or gate, within the 16 cycles of slack of every status read.
* A W1C or counter write under traffic leaves a bit or count that traffic set within 16 cycles of the request unknown until the next such write with no traffic near it.

What the bench cannot reach
---------------------------

* A frame or the last accepted time losing its valid bit at a second ageing tick without an update needs 2^37 cycles (146 s of block time). The ``timebase`` run reaches one tick only, and shows that frames updated since the timer set keep their valid bits across it and that others stay invalid.
* The 40-bit wrap is reached through a timer set, not by counting. Counter saturation needs 2^32 events.
* A frequency or map write and a word that uses the written entry are never in flight together, and a gate table commit never races a start of its entry. The manual leaves those outcomes free, and the bench checks only that no word or start sees a mix.
* Envelope accesses are kept 16 cycles from the start and end of a pulse, where the outcome depends on the pipeline.
* Clock edges closer than 28 ps, metastability, ``lclk`` phase drift, and a pause shorter than a period. The FIFO read side sees the write pointer one word beyond the set fill only where the ``fifo`` run leaves out an ``lclk`` edge.
* The time that a FIFO takes to restart after a reset, for which the manual gives no upper bound.
* Scan shift, which has a simulation of its own. Test mode is checked only at ``fclkN`` and ``scan_out``, with ``scan_clk`` changed once, because the design files state no period for it.
* Only the ``TONES`` value built into the RTL, which the bench reads from ``ID``. At ``TONES`` = 1 plain tone 1 pulses, starts on a busy tone 1, a carrier load that ends a plain tone 1 pulse, two tones summed and ``TONE_STATUS`` bit 1 are in the model but not exercised.
* The RTL assertions in rtl/drv_start_queue.sv and rtl/drv_intake.sv fired at time 0, before any reset had acted, when Verilator started from a random state or from all ones, and they stopped every gate-level run of the lane's run of record (runs/lane_signoff_trial.rst). Since commit 4e28724 they are held off by the reset pin as well as by the registered reset; the ``starts``, ``timebase`` and ``random`` runs from random and all-ones starts then raised none. The gate-level runs were not made again.

Running the bench
-----------------

The bench builds with the RTL, the SRAM models and its own files::

    verilator --binary --timing -Wno-fatal --top-module drv_tb rtl/*.sv model/fake*.sv \
        model/drv_ref_pkg.sv tb/drv_tb_pkg.sv tb/drv_tb.sv

A run is then, for example, ``obj_dir/Vdrv_tb +test=starts +seed=3 +period_ns=0.9412``. ``+verbose`` prints FIFO delays and resets, ``+trace`` prints every start that the model releases, and ``+keep_going`` prints up to 40 failures before the run ends.

Proof of the table index's multicycle
-------------------------------------

``make check-table-address`` (checks/table_address.sh) proves by k-induction (sby with yices, depth 4) that the register port's table index is stable in the cycle before every table read or write: a wrapper around ``drv_reg_core`` (checks/table_address_proof.sv) starts in a core reset, leaves every other input free, and asserts that whenever ``table_read``, ``map_write`` or ``freq_write`` is high, ``table_index`` equals its value one cycle earlier. That is the proof of the two-cycle path in the top's constraints (doc/constraints.rst, Register table index). The check passes only on a proof; a failed assertion is a miss, and a model without its one assertion, a bad input that changes nothing, a missing tool or an undecided proof cannot run. ``make check-table-address-cases`` also runs the bad input ``tests/cases/table_address_skip_decode.sed`` (IDLE straight to EXECUTE), which must fail the proof; CI runs both. On the RTL as it stands (last changed at commit 4e28724) the proof passed and the bad input failed it at step 3, each in under a second.

Output FIFO slots
-----------------

``make check-fifo-slots`` (checks/fifo_slots.sh, Icarus Verilog) simulates the lane register and the output FIFO, wired as in the lane, with both clocks at 941.2 ps and ``lclk``'s rising edge at 13 phases from 10 to 900 ps after ``core_clk``'s. The Gray write pointer reaches its first synchronizer stage through a 100 ps transport delay and the memory read path has none, so a read that falls on the core edge that rewrites its slot takes the new word. Every ``FIFO_FILL`` value from 1 to 7 is written through the register port, and the words are numbered by the core cycle that wrote them. Each word read must follow the one before it and be read SET + 1 or SET + 2 ``lclk`` cycles after its write, for the SET read back from the register. A wrong, skipped, repeated or unknown word is a miss, and so are a window with too few words, a stop without a restart and ``LANE_STATUS.FIFO`` set. A missing tool or source, a compiler message, a time-out or an unparsed line cannot run. With the register as it stood at commit 8cf8eba, which took a SET of 6, the check failed 12 of its 104 windows, every one at SET 6 with ``lclk`` 10 to 90 ps after ``core_clk`` (the word 8 words later read in place of each word); on the present register it passes. The bad input ``tests/cases/fifo_slots_set6.sv`` holds the setting at 6 behind the register and must fail; ``make check-fifo-slots-cases`` runs both, in CI, in about 7 s.

The check models one fixed delay on one path and none elsewhere. It shows no metastability, mixed word, skew between pointer bits, corner, jitter or frequency offset, and it simulates the RTL of the two units alone, not the lane or its netlist, so it is no timing sign-off of the crossing.

Checks of the signed-off levels
-------------------------------

The sign-off command judges each level on its own. Two scripts of the project cover the targets that cross the levels and those that the command does not measure. Both read the command's output folders of the two levels, build/signoff/drv_lane and build/signoff/drv_top (``SIGNOFF_LANE`` and ``SIGNOFF_TOP`` name others), and fail when a file is missing. Each prints a PASS or FAIL line with its figure and limit for every item, and exits with 1 on a miss and with 2 when it cannot run. ``make signoff-checks`` runs both, and their bad inputs, once both levels have a sign-off run.

Flat timing
~~~~~~~~~~~

``make check-flat-timing`` (checks/flat_timing.sh) runs one OpenSTA session (checks/flat_timing.tcl) for each mode (func, shift) and corner (SS, FF, TT), two at a time on one thread each. A session reads the kit's Liberty of its corner and both levels' final netlists (layout/final.v), and links ``drv_top`` with ``u_lane0`` to ``u_lane3`` as netlists. It reads the top's parasitics (parasitics/CORNER.spef) first and then the lane's once for each copy, under its instance name. In the other order OpenSTA drops the lane's part of every net that crosses a lane's edge. The constraints are the top's SDC of the mode, with propagated clocks, and checks/flat_timing_lanes.sdc. That file repeats the lane's crossings and SRAM derate for each copy, because the top's SDC reaches a lane only at its pins, so it must follow every change to the lane's crossings.

=================================== ======================================================================= ==============
Item                                Passes when                                                             Judged
=================================== ======================================================================= ==============
``link``                            the four lanes are netlists and every other cell has a Liberty view     every session
``annotation``                      at most 10 nets with a load have no parasitics                          every session
``setup``, ``hold``                 the worst slack is not negative                                         every session
``windowN_setup``, ``windowN_hold`` every DAC output of lane N is timed against ``fclkN`` at the top pin,   func, SS, FF
                                    with the clock path that data and ``fclkN`` share credited, and the
                                    worst slack is not negative
``core_clk_insertion``, ``_skew``   at most 595 ps from the top port to every register and SRAM clock pin,  func, SS
                                    lanes included, and at most 100 ps between the earliest and the latest
``lclkN_insertion``, ``_skew``      at most 350 ps from the top buffer that drives lane N's ``lclk`` pin to func, SS
                                    every sink in the lane, and at most 80 ps between them
``latency``                         the top's ``bench_max_start_latency_ns`` plus the latest DAC output     func, SS
                                    arrival after its ``lclk`` edge is at most 16.9416 ns
=================================== ======================================================================= ==============

A clock arrival is the late one, with the 5% derate, of the source's rising edge at the pin, which is the earlier of the pin's rise and fall arrivals whether the tree inverts the clock or not. The window at TT and the clock figures at FF and TT are printed as figures. The annotation limit leaves room for the few nets that can have no wire at all, such as one between abutting cells, and the report names them. The bench measures latency from the launching ``lclk`` edge of an ideal clock, so the script adds the way from the ``lclk`` port through the tree and the launch flop to the pin. The sign-off command judges the bench figure alone.

Level targets
~~~~~~~~~~~~~

``make check-level-targets`` (checks/level_targets.sh) reads each level's final database (layout/final.odb) in OpenROAD, together with its synthesis report (build/LEVEL/reports/synth_stat.txt). A cell is a standard cell with a signal pin, so taps, fill and decaps are left out.

==================== ==========================================================================================
Item                 Passes when
==================== ==========================================================================================
``utilization``      synthesized cell and SRAM area over the level's region lies within 2.5 points of the target
                     (lane 58%, top 52%), where the region is the lane's core, or the extent of the top's rows
                     in the band, the column and the strip, and the final area is printed beside it
``slvt``             at most 28% of the level's cells are SLVT
``block slvt``       at most 28% of the cells of four lanes and the top are SLVT
``channelN``         the gap between lanes N and N + 1 is at most 10 um where it holds no row (a plain channel)
==================== ==========================================================================================

The sign-off command itself judges the routing layers (``routing``, with the top layer of each level's limits), the split of static drop (``ir``, at most 1.0% in the lane and 2.0% in the top), the latency figure of the bench (``goals``) and each level's port budgets through its own constraints, so the scripts leave those out.

Bad inputs
~~~~~~~~~~

``make check-flat-timing-cases`` and ``make check-level-targets-cases`` (checks/run_cases.sh) run a check on the sign-off output and on each bad input in tests/cases, two at a time. The flat timing cases run in func at SS, unless a case names its own sessions in a line ``# sessions: MODE:CORNER``; the sign-off output then runs every session that the cases name. Each case names the item that it must fail, and that item must pass on the sign-off output, or the case counts as failed.

================================= ================================================================ =========================
Case                              Bad input                                                        Item that must fail
================================= ================================================================ =========================
flat_timing_lane_netlist.tcl      the lane's netlist left out                                      ``link``
flat_timing_spef_cut.tcl          the parasitics of ``u_lane2`` cut after half of their nets       ``annotation``
flat_timing_fclk_late.tcl         60 ps more on the top's wire to the ``fclk0`` pin                ``window0_hold``
flat_timing_fclk_late_ff.tcl      the same, judged at FF, where the design meets window0_hold      ``window0_hold`` at FF
flat_timing_lclk_skew.tcl         100 ps more on the clock wire to the valid launch flop of        ``lclk3_skew``
                                  ``u_lane3``
level_targets_channel.tcl         ``u_lane0`` placed 1.5 um further west                           ``drv_top channel0``
level_targets_slvt.tcl            every cell of the lane swapped to its SLVT twin                  ``drv_lane slvt``
level_targets_synth_area.tcl      the lane's synthesized area a quarter larger                     ``drv_lane utilization``
================================= ================================================================ =========================

What was run
~~~~~~~~~~~~

No sign-off run with a routed layout exists yet, so both scripts were run on input of the same form written from the detailed-placement databases of both levels: netlists without physical cells, parasitics estimated from placement (the same file for every corner) and the latency figure of the latest bench run. There is no clock tree in that data, so the timing and clock items fail there and their figures say nothing of the design. The link and annotation items pass (183,635 cells, no net without parasitics), and every session finishes, all six in 4.5 minutes. Every bad input above failed its item where the same data passed it.

=================================== ===================== =====================
Figure, on the placed databases      Lane                 Top
=================================== ===================== =====================
starting utilization                 58.2% of 7,593 um2   52.3% of 12,454 um2
cell and SRAM area at placement      62.0%                58.7%
SLVT share                           23.7%                8.7% (block 19.7%)
plain channels                                            8.64 um and 8.64 um
=================================== ===================== =====================

The lane now has one routed layout and a full sign-off run (runs/lane_signoff_trial.rst), but the top has none, so neither script has run on routed data. CI runs the level-target cases on both placed levels' early sign-off databases.

Scan shift on the routed lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SCAN_SHIFT_STAGE=final bash checks/scan_shift.sh drv_lane`` flushed the routed lane of run lane-signoff-trial: 3 chains, 3,184 scan flops and 1 lockup latch, 2,188 shift cycles with no error, and ``scan_out`` low in every idle sample, in 224 s of simulation. The top's chains were not flushed on any database of this run.
