Design review
=============

The plan was read against the statement of work independently of its writing, by working concrete cases through it. A second reading of the plan and the statement of work, without runs, added the cases S1 to S6. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A run named in the last column is a run of the testbench, as the verification plan lists them, or a run of the flow recorded under runs/.

================ ========= ================================================== ============================================= =====================================
Finding          Severity  Failing case                                       Fix                                           Covered by
================ ========= ================================================== ============================================= =====================================
R1               serious   A tone frequency set by register cannot follow a   The frequency belongs to the frame, and the   bench ``test=pulses``: CR gates to
                           CR drive from one target to the next, and two      top computes the carrier phase from the       two targets in turn, two lanes on one
                           lanes at one frequency differ in phase.            common time before queueing.                  frame compared sample for sample
R2               serious   A start that reaches its queue head after its      Release at or past the time, modular; late    bench ``test=starts``
                           time waits for the timer to wrap and blocks the    starts play at once and are counted;
                           block.                                             minimum lead stated.
R3               serious   A timer set through the register port lands a      Timer set only by a link word; all time       bench ``test=timebase``
                           cycle or two apart in different blocks, and the    comparisons modular; per-frame valid bits.
                           order checks fire after a wrap.
R4               serious   A reset of one side of the register port leaves    Both resets clear both toggles, each          bench ``test=resets``
                           one toggle set and replays or invents an access.   resynchronized; requests refused until the
                                                                              core side is ready; held data stable.
R5               serious   A core reset alone leaves the DAC side replaying   Either reset clears both FIFO sides; outputs  bench ``test=resets``,
                           stale words with valid high, at a random lag.      zero until restart at the set fill; drift     ``test=fifo``
                                                                              restarts the FIFO; fill settable.
R6               serious   Back-to-back ramps leave no idle cycle for an      A write to a busy tone's SRAM completes at    bench ``test=regs``
                           envelope write, and a write in a flat top tears    once, refused and flagged; frame store
                           the pulse.                                         accesses take one link cycle.
R7               serious   The 50 ps output window has no solution with an    Launch flops and fclk generator on a branch   lane sign-off timing at SS and FF;
                           80 ps lclk skew and OCV on long unshared paths.    of their own; fclk placed about 10 ps after   flat timing script (not run yet)
                                                                              the data; same output buffer on every pin.
R8               serious   Latency table allowed a FIFO write at cycle 13,    Margin is cycles 10 to 12; latency holds      bench ``test=workload``
                           which exceeds 14 core plus 4 lclk cycles.          from the stated minimum lead.                 (start_latency_ns)
R9               serious   South top ports joined straight to lane pins       A band of rows along the south edge with one  ``signoff run --early`` on the
                           have no buffer near the pin.                       buffer per south port.                        placed top
R10              minor     Frame SRAMs rotated R90 and R270 do not fit the    Superseded by S2.                             first top placement
                           strip stacked.
R11              minor     The top's utilization counted SRAMs and rows in    Utilization defined once: cells and macros    floorplan target script in CI on
                           different places.                                  over the region's area.                       both levels' global placement; the
                                                                                                                            top's utilization fails there as a
                                                                                                                            miss listed in signoff/pending
R12              minor     lclk and cfg_clk chains are far shorter than the   Short domains appended to a core chain        scan shift simulation (not run yet)
                           core chains.                                       behind a lockup latch.
R13              minor     A start between the staging writes of an entry     Staging registers and a one-cycle commit.     bench ``test=regs``
                           plays half an entry.
R14              minor     With lclk stopped, synchronous reset cannot clear  lclk must run during its reset.               specification; bench drives lclk
                           the launch flops.                                                                                through every reset
R15              minor     The FIFO fill settles on 2 or 3 words at each      Fill readable and settable per lane.          bench ``test=fifo``
                           reset, so two lanes can shift by two samples.
S1               serious   Blocks that hold a timer-set word for different    The new time counts from the cycle in which   bench ``test=timebase``
                           times lose the common time base.                   the word is first presented.
S2               serious   A frame SRAM rotated by 90 degrees cannot be       Only R0, R180, MX and MY. The central gap     run first-place; the floorplan
                           made in a FinFET process; upright it does not      between the middle lanes becomes a column of  target check fails on a rotated
                           fit the 20 um strip.                               the top's rows holding both SRAMs upright and macro
                                                                              stacked, pins west onto a slot of logic.
S3               serious   A timer-set word overtakes a start that is still   The word waits for the update, lookup and     bench ``test=timebase``
                           in the lookup pipeline.                            carrier phase pipelines as well as the
                                                                              queues.
S4               serious   A start released late plays with the carrier       The carrier phase is that of the actual       bench ``test=starts``
                           phase of its original time, off by the lateness.   release cycle.
S5               serious   A start that falls due while its tone plays has    A new start replaces what its tone plays,     bench ``test=pulses``
                           no defined outcome.                                ending an echo gate on that tone, and sets
                                                                              OVERLAP.
S6               serious   After 2^39 cycles a stored update time reads as    Valid bits age out: every 2^37 cycles a       bench ``test=timebase`` (one ageing
                           newer than every new start, so correct starts are  frame not updated since the previous tick     step only; the full span is not
                           flagged.                                           loses its valid bit.                          reachable in simulation)
================ ========= ================================================== ============================================= =====================================
