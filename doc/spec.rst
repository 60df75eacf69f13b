Migmatite-DRV specification
===========================

Migmatite-DRV is the cross-resonance drive block of a fixed-frequency transmon control ASIC. The chip holds 32 copies, and each copy drives four qubit lines through four DAC PHYs on its south edge. The block takes timestamped gate commands from the pulse sequencer, keeps the phase frames of the qubit frequencies that its lines drive, and plays shaped, phase-coherent tones into the DACs at two samples per core cycle (2.125 GS/s). It is hardened in ASAP7 at a core clock of 1.0625 GHz (941.2 ps) in two levels: the lane partition ``drv_lane``, placed four times as ``u_lane0`` to ``u_lane3``, and the shared top ``drv_top``.

The ports, the command word, the register map and every rule that is seen at the ports are given in the interface manual, Interface of Migmatite-DRV. This document gives the structure, the clocking, the floorplan and the budgets behind them.

Structure
---------

========================== ===== ==========================================================================
Unit                       Level Work
========================== ===== ==========================================================================
command intake             top   registers the link, checks reserved bits and time order, drives ``cmd_ready``
frame map                  top   64 entries from a global qubit number to a local frame, for broadcasts
update pipeline            top   reads the update copy of the frame store, adds the delta, writes both copies
hazard unit                top   forwards in-flight update results to lookups and to later updates
lookup pipeline            top   reads the lookup copy and the frequency, checks the frame's update time
carrier phase              top   phase + 2 * freq * release time, before the start is queued
frequency table            top   64 frequencies in flops
start queues               top   8 queues of 4, one per lane and tone
timer                      top   40-bit block time
register port              top   request/acknowledge front end in ``cfg_clk``, registers in ``core_clk``
dispatch                   top   one register stage per lane
gate table                 lane  8 entries behind staging registers and a one-cycle commit
echo sequencer             lane  CR+, pi, CR-, pi segments, and the cancellation tone of the target role
envelope player            lane  one ``drv_env_ram`` per tone, one word of two samples per cycle on ramps
tone engine                lane  carrier accumulator, quarter-wave phasor table, complex mixers
summer                     lane  adds the tones and saturates to 16-bit I and Q
output FIFO                lane  8 words of 65 bits from ``core_clk`` into ``lclk``
launch stage               lane  65 output flops on ``lclk`` and the ``fclk`` generator
========================== ===== ==========================================================================

``TONES`` is a parameter of ``drv_lane`` (1 or 2). It is set to 1, the value whose first synthesis came nearest the planned 24,000 cells a lane (33,571 cells, against 50,702 at 2). Each lane then has one envelope SRAM and two complex mixers, eight in the block, and the block has six SRAMs. An echo gate's pi pulses are played through the one tone engine with a carrier accumulator of their own.

Memories
--------

=========================== =================== ====== ======================================================
Memory                      Macro               Count  Use
=========================== =================== ====== ======================================================
frame store, update copy    fakeregfile_64x64   1      read by the update pipeline, written by every update
frame store, lookup copy    fakeregfile_64x64   1      read by the lookup pipeline, written by every update
envelope                    fakeram7_256x32     4      one per lane and tone, read by the player, written by register
=========================== =================== ====== ======================================================

A frame word holds the update time in [63:24] and the phase in [23:0]. The two copies give each pipeline a read port of its own. Both ports of every SRAM are clocked by ``core_clk``. The kit ships no usable model of fakeregfile_64x64, so the project models it (model/fakeregfile_64x64.sv) as a two-port memory that returns the old word when a word is read and written on one edge. Both macros have a single typical timing view, so their paths carry a 10% derate and their figures are estimates.

Frame store pipeline
--------------------

The update path is one cycle by requirement, because back-to-back updates of one frame from concurrent gates must see each other. In that cycle the SRAM's read data passes the same-frame bypass mux and the 24-bit adder into the write-data register. The hazard unit supplies every result that the SRAM read could not yet see. The protocol between updates, lookups and their bypasses was model-checked before the RTL was written, as Protocol models describes.

Clocks
------

============ ================================ =============================================================================
Clock        Source                           Sinks and targets
============ ================================ =============================================================================
``core_clk`` top port, central channel        top flops, both frame SRAMs and every lane. Insertion at most 595 ps from
                                              the top port to every sink, skew at most 100 ps across top and lanes.
``lclkN``    top port below lane N            lane N's FIFO read side, launch flops and ``fclk`` generator. Insertion at
                                              most 350 ps from the lane pin, skew at most 80 ps.
``fclkN``    inverted ``lclk`` in lane N      top port ``fclkN``. Every data bit within 50 ps of the ``fclk`` falling edge
                                              at the top pins, at SS and FF.
``cfg_clk``  top port, east edge              register port front end, 8 ns
``scan_clk`` top port, west edge              every ``drv_clock_mux`` in shift mode, 5 ns
============ ================================ =============================================================================

The ``lclk`` domains are timed as asynchronous to ``core_clk`` and to each other, because they share the reference but not its phase.

The lane's internal ``core_clk`` insertion is planned at 250 ps, so the top's path to the lane pins is about 300 ps and the top's own sinks are balanced to the lanes' flops.

Output window
~~~~~~~~~~~~~

The PHY needs 150 ps of setup and hold against ``fclk`` rising, which follows from a window of 50 ps around the ``fclk`` falling edge, since half a period is 470 ps. With the clock uncertainty of 28 ps for setup and 8 ps for hold, data minus ``fclk`` must lie between -42 and +22 ps. The launch flops and the ``fclk`` generator therefore hang on a branch of their own: the lane's ``lclk`` mux, one buffer, and the 65 launch flops and the generator on that buffer's net, with at most 10 ps of skew among them. Data and ``fclk`` leave through the same output buffer type at the lane and again at the top. Delay cells on the ``fclk`` branch close the difference between an inverter and a flop's clock-to-output, and put ``fclk`` about 10 ps after the data at both corners, at the centre of the window that remains.

Latency
-------

The requirement is at most 14 core cycles plus 4 ``lclk`` cycles (16.94 ns) from a start's time to its first sample at the lane pins, without contention.

================================ =====================================================
Core cycle after the start time  Stage
================================ =====================================================
0                                queue head released, compare registered a cycle early
1                                dispatch register
2                                lane input register
3                                phase add, envelope SRAM address
4 to 5                           phasor table, envelope data and amplitude scaling
6 to 7                           complex mixer
8                                summer and saturation
9                                FIFO write
10 to 12                         margin for pipelining found at placement
================================ =====================================================

The FIFO write of cycle 9 is made at the tenth ``core_clk`` edge after the edge that begins the start's time. The FIFO is read SET + 1 or SET + 2 ``lclk`` cycles after the write and the launch flop adds one, so the first sample is launched at most (13 + SET) core periods after the start's time: 14.12 ns at SET 2, the value after reset, and 16.00 ns at SET 4. The launch flop to the pin adds about 0.11 ns, so the bound holds for SET up to 4, with about three core cycles of margin at SET 2. At SET 5 the launching edge alone can come 18 core periods (16.94 ns) after the start's time, and the bound is then missed at the pins in the worst ``lclk`` phases. The table holds for starts accepted at least the minimum lead (16 cycles) ahead.

Resets
------

Each domain has its own reset, and a reset of one domain is carried into the domains it talks to. ``core_rst_n`` is synchronized once in the top and sent to the lanes; the top and each lane take it into one register of their own, which fans out locally, so every core flop leaves reset on the same cycle. ``lclkN_rst_n`` is synchronized in its lane, and ``lclkN`` must run during the reset. ``cfg_rst_n`` resets the register port front end. Every flop has a synchronous reset, because ASAP7 scan flops have no asynchronous clear. The minimum lengths are in the interface manual.

Floorplan
---------

The die is twice as wide as tall. The four lanes stand in a row along the south edge, with plain channels between them that carry a hard placement blockage. Below them a band of ten rows (2.7 um) holds one buffer for each south top port, the same cell (BUFx4_ASAP7_75t_L) on every DAC bit, ``fclkN`` and ``lclkN``, because each switching port needs a buffer and a lane pin is not one. The top's main region is a strip across the full width north of the lanes, and a column between ``u_lane1`` and ``u_lane2`` that joins the strip to the band. Rows exist only in the lanes, the band, the strip and the column.

The frame SRAMs are 28 um tall, and a FinFET process cannot make a macro turned by 90 degrees, so they stand upright (R0) and stacked at the north end of the central column, flush with the die's north edge. Their pins face west onto a 5.4 um slot of logic rows that holds the update and lookup pipelines. The column needs 2 x 0.54 + 8.36 + 5.4 = 14.84 um, snapped to 15.12 um. The command bus enters at the south edge in the channels and the column, and climbs the column to the intake.

Utilization is standard-cell plus macro area over the region's area: the lane's core for a lane, and for the top the band, the strip and the column. The sizes follow from the first synthesis of the current RTL (lane 4,394 um2 and top 6,509 um2 of cells and SRAMs) at 58% and 52%:

    lane core = A_lane / 0.58
    W = 2 H
    W = 2 x 0.864 + 4 Lw + 2 x 8.64 + C
    H = 1.08 + 2.7 + 2 x 0.54 + Lh + S + 0.54
    (W - 1.728)(2.7 + S) + (C - 1.08)(Lh + 1.08) = A_top / 0.52

with lane width Lw, lane height Lh, column width C and strip height S. The lane height is found by bisection and every size snapped to the placement grid (flow/size_floorplan.tcl).

================ ====================
Item             Size
================ ====================
die              305.64 x 152.82 um
lane             67.824 x 114.48 um
channel          8.64 um
column           15.12 um
strip            32.94 um
band             2.7 um
================ ====================

Inside a lane the envelope SRAM stands flush with the west edge at the north end (mirrored, MY, so that its pins face inward), the tone engine beside it, the mixers below, the summer and FIFO at the south centre, and the launch flops along the south edge in pin order. Lane pins on the south edge are on M5 directly above the matching top pins.

============================ ====================================================================
Edge                         Pins
============================ ====================================================================
lane south                   ``dac_data[0:31]``, ``dac_valid``, ``fclk``, ``lclk``, ``lclk_rst_n``,
                             ``dac_data[32:63]``
top south, below lane N      the lane's south pins, renamed ``dacN_*``, ``fclkN``, ``lclkN``
top south, west channel      ``cmd_data[0:41]``
top south, column            ``cmd_data[42:87]``, ``cmd_valid``, ``cmd_ready``, ``core_clk``,
                             ``core_rst_n``
top south, east channel      ``cmd_data[88:127]``
top east                     register port, ``cfg_clk``, ``cfg_rst_n``
top west                     ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============================ ====================================================================

Power
-----

Lanes use M1 and M2 followpins, M5 and M6 straps, and supply pins on M6. The top uses the same lower grid in its own rows, M7 straps over the whole die that join the lanes' M6, and M8 straps. M9 belongs to the chip, which feeds the block where its M9 straps, 40 um apart for each rail, cross the block's M8 straps. Those points are the sign-off supply sources. The 3% static drop of the block is shared, at most 1.0% inside a lane and 2.0% in the top, because the drops of the two levels add. The SRAMs are counted at 1.8 mW for each fakeram7_256x32 and 2.2 mW for each fakeregfile_64x64.

Every copy of the block must be placed with the chip's vertical M9 VDD straps at x = 4 um + k x 40 um and its VSS straps at x = 12 um + k x 40 um from the block's origin, the lower-left corner of its die, for example in rows at a horizontal pitch that is a multiple of 40 um under chip straps whose two rails stand 8 um apart. The top's grid pairs the rails there so that both reach the frame SRAM column at the west edge, and the top's static drop (1.128%, runs top-signoff-10, top-signoff-11 and top-signoff-14) holds only with the chip's straps in that place. With the pairs elsewhere it is worse: on the placed top the worst VSS drop was 10.90 mV with the straps at 10 and 30 um (run ir-probe-base), against 5.84 mV with the pairs at 4 and 12 um and the grid otherwise unchanged.

Scan
----

Scan is mux-D with SDFH cells, stitched by location after global placement in balanced chains, three in each lane and three in the top. The few ``lclk`` flops of a lane and the ``cfg_clk`` flops of the top are appended to a ``core_clk`` chain behind a lockup latch (DLLx1). No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable, and scan outputs are gated by ``scan_en`` at their own level.
