Integration notes
=================

These notes are for the chip team that places the 32 copies of ``drv_top`` and connects them to the pulse sequencer, the control processor and the DAC PHYs.

Bring-up sequence
-----------------

1. Start ``core_clk``, ``cfg_clk`` and every ``lclkN``, and hold all resets low for at least their minimum lengths (interface manual, Resets). ``lclkN`` must run while ``lclkN_rst_n`` is low, because the launch flops are cleared synchronously.
2. Release the resets in any order. ``cmd_ready`` rises when the frame clear has finished, 64 cycles after the core leaves reset. The register port acknowledges nothing until its core side reports that it is ready.
3. Write the frame map, the frequencies, the gate tables and the envelope words through the register port. Envelope words are written only while their tone is idle.
4. Present one timer-set word to every block in the same link cycle, after ``cmd_ready`` has risen. Each block may hold it for a different number of cycles, and all of them still agree on the time.
5. Set ``FIFO_FILL`` equal on every lane that must stay aligned with another, and read the fill in use back to confirm it.

Sequencer rules
---------------

* Words are sent in nondecreasing time order. A word out of order sets ``STATUS.ORDER`` and is still done.
* Reserved bits are zero. A word with a reserved bit set is dropped whole and counted.
* A start is sent at least 16 cycles ahead of its time to play at its time. A later one plays as soon as it can, coherent with its frame, and is counted as late.
* An echo gate is two starts with the same time, on tones 0 and 1 of one lane, naming the target and the control frame and one entry with the control role.
* A start on a busy tone replaces what plays there. The pulse compiler must leave a gap of at least one pulse length between starts of one tone, or accept the replacement.

Placement and power
-------------------

Every copy of the block must be placed with its origin, the lower-left corner of its die, at a fixed offset from the chip's vertical M9 straps: each VDD strap at x = 4 um + k x 40 um and each VSS strap at x = 12 um + k x 40 um from the origin. When the chip's VDD and VSS straps stand 8 um apart, a row of copies at a horizontal pitch that is a multiple of 40 um (320 um is the least above the block's width of 305.64 um) meets this for every copy once the first copy does. The top's static drop passed at 1.128% (runs top-signoff-10, top-signoff-11 and top-signoff-14) with the supply sources where those straps cross the top's M8 straps, and it is worse with the straps anywhere else: on the placed top the worst VSS drop was 10.90 mV with the straps at 10 and 30 um (run ir-probe-base), against 5.84 mV with the pairs at 4 and 12 um and the grid otherwise unchanged.

Clocks at the boundary
----------------------

``fclkN`` is ``lclkN`` inverted and leaves on the same output buffer type as ``dacN_data``. The PHY samples on the rising edge of ``fclkN``, which falls on the middle of the data eye. The block guarantees every data bit within 50 ps of the ``fclkN`` falling edge at its pins at the slow and fast corners, so the route from the block pins to the PHY must keep data and ``fclkN`` matched.

Test
----

``test_mode`` high selects ``scan_clk`` in every clock mux of the block. ``scan_en`` high shifts the fifteen chains, three of the top and three of each lane. ``scan_out`` is low while ``scan_en`` is low.
