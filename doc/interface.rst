Interface of Migmatite-DRV
==========================

This manual gives what is seen at the ports and registers of ``drv_top`` and of the lane partition ``drv_lane``, in enough detail to verify the block from it. Phases are unsigned fractions of a turn in units of 2^-24. Samples and amplitudes are two's complement. Times are counted in core cycles of 941.2 ps.

Ports of drv_top
----------------

=========================== ===== ============ ===============================================================
Port                        Dir   Clock        Use
=========================== ===== ============ ===============================================================
``core_clk``                in                 core clock, 1.0625 GHz
``core_rst_n``              in                 core reset, active low, synchronized inside
``cmd_valid``               in    core_clk     command word valid
``cmd_data[127:0]``         in    core_clk     command word
``cmd_ready``               out   core_clk     command word accepted in a cycle with ``cmd_valid`` high
``cfg_clk``                 in                 register port clock, 125 MHz
``cfg_rst_n``               in                 register port reset, active low, synchronized inside
``cfg_req``                 in    cfg_clk      register request, held until acknowledged
``cfg_write``               in    cfg_clk      1 for a write, 0 for a read
``cfg_addr[11:0]``          in    cfg_clk      word address
``cfg_wdata[31:0]``         in    cfg_clk      write data
``cfg_ack``                 out   cfg_clk      one-cycle acknowledge
``cfg_rdata[31:0]``         out   cfg_clk      read data, valid while ``cfg_ack`` is high, zero otherwise
``lclkN``                   in                 DAC clock of lane N (N = 0 to 3), 1.0625 GHz, any phase
``lclkN_rst_n``             in                 reset of lane N's DAC side, active low, synchronized inside
``dacN_data[63:0]``         out   lclkN        two I/Q samples, launched on the rising edge of ``lclkN``
``dacN_valid``              out   lclkN        the word carries pulse samples
``fclkN``                   out                forwarded clock, ``lclkN`` inverted
``scan_clk``                in                 scan shift clock, 200 MHz
``test_mode``               in                 selects ``scan_clk`` in every clock mux
``scan_en``                 in    scan_clk     scan shift enable
``scan_in[14:0]``           in    scan_clk     chain inputs, three of the top and three of each lane
``scan_out[14:0]``          out   scan_clk     chain outputs, held low while ``scan_en`` is low
=========================== ===== ============ ===============================================================

A DAC word holds the two samples of one core cycle, the earlier one in the low half.

=================== ==========================
Bits                Field
=================== ==========================
``[15:0]``          I of the first sample
``[31:16]``         Q of the first sample
``[47:32]``         I of the second sample
``[63:48]``         Q of the second sample
=================== ==========================

Ports of drv_lane
-----------------

The lane is placed four times as ``u_lane0`` to ``u_lane3``. Its parameter ``TONES`` (1 or 2) sets the number of tone engines and envelope SRAMs.

=========================== ===== ============ ===============================================================
Port                        Dir   Clock        Use
=========================== ===== ============ ===============================================================
``core_clk``                in                 core clock from the top
``core_rst_n``              in    core_clk     registered synchronous reset from the top, active low
``st_valid``                in    core_clk     released start
``st_tone``                 in    core_clk     tone of the start
``st_entry[2:0]``           in    core_clk     gate table entry
``st_phase[23:0]``          in    core_clk     carrier phase at the release cycle
``st_freq[23:0]``           in    core_clk     frame frequency, phase step per sample
``ctl_valid``               in    core_clk     one-cycle register access
``ctl_write``               in    core_clk     1 for a write
``ctl_addr[9:0]``           in    core_clk     lane register or envelope word
``ctl_wdata[31:0]``         in    core_clk     write data
``ctl_done``                out   core_clk     one-cycle completion of the access
``ctl_rdata[31:0]``         out   core_clk     read data, valid with ``ctl_done``
``stat_active[1:0]``        out   core_clk     tone busy, as ``TONE_STATUS``; bit 1 is zero at ``TONES`` = 1
``stat_error``              out   core_clk     any sticky bit of ``LANE_STATUS`` set
``scan_clk``                in                 scan shift clock
``test_mode``               in                 clock mux select
``scan_en``                 in    scan_clk     scan shift enable
``scan_in[2:0]``            in    scan_clk     chain inputs
``scan_out[2:0]``           out   scan_clk     chain outputs, low while ``scan_en`` is low
``lclk``                    in                 DAC clock
``lclk_rst_n``              in                 DAC side reset, active low, synchronized in the lane
``dac_data[63:0]``          out   lclk         DAC word
``dac_valid``               out   lclk         the word carries pulse samples
``fclk``                    out                ``lclk`` inverted
=========================== ===== ============ ===============================================================

The top holds at most one lane register access outstanding per lane. ``ctl_done`` follows ``ctl_valid`` after one or more cycles.

Command link
------------

A word is transferred in each ``core_clk`` cycle in which ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_ready`` comes from a register, so it never depends on ``cmd_valid`` in the same cycle. The sequencer may hold a word with ``cmd_valid`` high for any number of cycles until it is taken.

Every word carries a 40-bit time in ``[39:0]`` and a kind in ``[41:40]``.

=========== ===================================================
Kind        Word
=========== ===================================================
0           gate word: one frame update slot and one start slot
1           timer-set word
2, 3        reserved
=========== ===================================================

Gate word
~~~~~~~~~

=============== ===================== =========================================================================
Bits            Field                 Meaning
=============== ===================== =========================================================================
``[39:0]``      ``time``              timestamp of the update and of the start
``[41:40]``     ``kind``              0
``[42]``        ``upd_valid``         the update slot is used
``[43]``        ``upd_broadcast``     1: ``upd_target`` is a global qubit number, translated by the frame map
``[50:44]``     ``upd_target``        local frame in ``[49:44]`` with ``[50]`` zero, or global qubit ``[50:44]``
``[74:51]``     ``upd_delta``         phase added to the frame
``[75]``        ``st_valid``          the start slot is used
``[81:76]``     ``st_frame``          local frame of the carrier
``[83:82]``     ``st_lane``           lane
``[84]``        ``st_tone``           tone engine of the lane
``[87:85]``     ``st_entry``          gate table entry
``[127:88]``    reserved              zero
=============== ===================== =========================================================================

The fields of a slot whose valid bit is low are ignored. A word whose slots are both unused is accepted and does nothing but take part in the order check.

Timer-set word
~~~~~~~~~~~~~~

``[39:0]`` holds the new time and ``[127:42]`` are reserved and zero.

Reserved bits
~~~~~~~~~~~~~

A word with a reserved kind, a set reserved bit, or ``upd_target[6]`` set in a local update, is accepted and dropped whole, and takes no part in the order check. It sets ``STATUS.RESERVED`` and counts in ``RESERVED_COUNT``. A reserved bit is checked in every word, whatever its slots hold.

Time base
---------

The block time advances by one in every core cycle, modulo 2^40. After a core reset it is 0 in the first cycle in which ``cmd_ready`` is high.

A timer-set word with value V that is first presented in cycle c0 makes the block time of every later cycle c equal to V + (c - c0). A word is first presented in the first cycle in which ``cmd_valid`` is high with it, that is, a cycle with ``cmd_valid`` high after a cycle with ``cmd_valid`` low or after a transfer. A word presented before the core leaves reset counts as first presented in the cycle that begins with the third ``core_clk`` edge after ``core_rst_n`` rises. All blocks of the chip that see the word in the same cycle therefore agree on the time, however long each of them holds the word. The word takes effect only when every start queue and the update, lookup and carrier phase pipelines are empty. Because ``cmd_ready`` comes from a register, a timer-set word presented right after another transfer is taken at once and held inside, with ``cmd_ready`` low, while the starts already queued are released in the old time base. A word presented while ``cmd_ready`` is low is taken in the cycle after the block is empty. ``cmd_ready`` rises two cycles after the word is taken at the earliest. Either way the word then clears every frame's valid bit and the valid bit of the last accepted time. A frame store register access may go ahead of a timer-set word that is held inside.

Every comparison of two times is modular: time a is at or past time b when bit 39 of a - b is zero.

Frames
------

The block keeps 64 frames. A frame holds a phase, a frequency (a phase step per sample), the time of its last update, and a valid bit that says that the time is usable. The phase and the time are kept in the two frame SRAMs, the frequency in the frequency table.

Frame updates
~~~~~~~~~~~~~

An update adds ``upd_delta`` to the frame's phase, modulo 2^24, and stores the word's time as the frame's update time. It sets the frame's valid bit. A broadcast update names a global qubit number. The frame map gives the lowest numbered frame whose map entry is valid and holds that number. A broadcast without a match is dropped, sets ``STATUS.MISS`` and counts in ``MISS_COUNT``.

Updates and lookups are done in the order of the words, as the words are accepted, and never wait for their time. Every update sees every earlier update. A start sees every update of an earlier word, and the update of its own word.

Starts
~~~~~~

A start reads its frame's phase and frequency when its word is accepted. If the frame's valid bit is set and the start's time is not at or past the frame's update time, the start sets ``STATUS.STALE``. It is still played.

The carrier phase of a start that is released in the cycle with block time R is

    P = phase + 2 * freq * R (modulo 2^24)

where phase and freq are the values read at acceptance. A start is placed in the queue of its lane and tone. The queue head is released in the first cycle whose block time is at or past the start's time, and at most one start leaves a queue per cycle. A start accepted less than the minimum lead ahead of its time is released at most 16 cycles after its acceptance, later only by the starts ahead of it in its queue and, for tone 1, by the tone 0 starts of its lane that are due while it waits (at most four). A start released after its time is late: it sets ``STATUS.LATE``, counts in ``LATE_COUNT``, and plays with the carrier phase of its actual release cycle, so that it stays coherent with its frame. A start's time must lie less than 2^39 - 8 cycles before the block time of its acceptance. A start further in the past is taken as nearly 2^39 cycles ahead, and waits for that time.

A start that is accepted at least 16 cycles before its time (the minimum lead) is released in the cycle of its time, unless an earlier start of the same queue has the same time. One start leaves for each lane per cycle. While a tone 0 start of a lane is due, it leaves first. A due tone 1 start leaves in the first cycle in which no tone 0 start of its lane is due, with the carrier phase of that cycle, and is late if it waited more than one cycle.

Each queue holds 4 starts. Starts still in the lookup and carrier phase pipelines count against the queue that they will enter. A word whose start would find its queue full, counting those, is held with ``cmd_ready`` low until a place is free.

Frame ageing
~~~~~~~~~~~~

The valid bits keep the order checks from reading a stored time that has grown too old to compare. In every cycle in which bits [36:0] of the block time are zero, each frame that has not been updated since the previous such cycle loses its valid bit. An update in that same cycle keeps the bit set. The last accepted time of the order check ages in the same way. A stored time is therefore never used when it is more than 2^38 cycles old.

Order check
~~~~~~~~~~~

A gate word whose time is not at or past the time of the previous gate word sets ``STATUS.ORDER``, while that time is valid. The word is still done.

Playing a start
---------------

Each lane has a gate table of 8 entries. An entry holds, for each tone t, an envelope base address (``base_t``), a ramp length of ``ramp_t`` + 1 words, a flat-top length of ``flat_t`` cycles and a complex amplitude (``amp_i_t``, ``amp_q_t``), and one echo role for the entry.

Pulse
~~~~~

A pulse of tone t lasts 2 * (``ramp_t`` + 1) + ``flat_t`` cycles. With n = ``ramp_t``, b = ``base_t`` and W[a] the envelope word at address a (modulo 256), the envelope samples are:

==================== ============================= ==========================================
Cycle k of the pulse Samples (first, second)       Phase
==================== ============================= ==========================================
0 to n               W[b+k][15:0], W[b+k][31:16]   ramp up
n+1 to n+flat        W[b+n][31:16], W[b+n][31:16]  flat top
n+flat+1 onwards     W[b+j][31:16], W[b+j][15:0]   ramp down, j = 2n + flat + 1 - k
==================== ============================= ==========================================

Tone engine
~~~~~~~~~~~

The tone engine loads the start's carrier phase P and steps it by 2 * freq in every cycle. Sample m after the release (m = 0 for the first sample of the release cycle, counting two a cycle) has the phase theta = P + m * freq, plus 2^23 while the tone is flipped.

The phasor of theta takes its top ten bits, p = theta[23:14], with quadrant q = p[9:8] and index i = p[7:0], and a table S(k) = round(32767 * sin(pi * k / 512)) for k = 0 to 256:

====== ============ ============
q      cos          sin
====== ============ ============
0      S(256 - i)   S(i)
1      -S(i)        S(256 - i)
2      -S(256 - i)  -S(i)
3      S(i)         -S(256 - i)
====== ============ ============

The mixer takes the envelope sample E and the amplitude of the tone, with arithmetic shifts that round towards minus infinity:

    Bi = (E * amp_i) >>> 15,  Bq = (E * amp_q) >>> 15

    I = (Bi * cos - Bq * sin) >>> 15,  Q = (Bi * sin + Bq * cos) >>> 15

A tone that is idle, or in a silent segment, gives I = Q = 0. The summer adds the tones' I and Q and saturates each to the range -32768 to 32767.

The first sample of a start released in cycle R is the first sample of the DAC word written into the lane's FIFO for cycle R + 9. ``dac_valid`` is high for every word in which some tone of the lane is busy.

Echo gates
~~~~~~~~~~

The role of an entry applies to starts on tone 0.

====== ============ ========================================================================================
Role   Name         Starts on tone 0
====== ============ ========================================================================================
0      plain        one pulse of tone 0
1      control      segments S0 to S3 back to back: tone 0 pulse, tone 1 pulse, tone 0 pulse flipped, tone 1 pulse
2      target       S0 tone 0 pulse, S1 silence as long as a tone 1 pulse, S2 tone 0 pulse flipped, S3 silence
3      reserved     played as role 0
====== ============ ========================================================================================

An echo gate is two starts with the same time in one lane. The first, on tone 0, names the target frame and an entry with role 1. The second, on tone 1, names the control frame and the same entry. Every start on tone 1 whose entry has role 1 only loads the tone 1 carrier and plays nothing by itself. The tone 1 pulses of the gate use that carrier, which runs from its own release cycle, so the pi pulses are coherent with the control frame. A start on tone 1 with role 0, 2 or 3 plays one pulse of tone 1.

At ``TONES`` = 1 the lane has one tone engine and one envelope SRAM. A start on tone 1 then loads a carrier accumulator of its own, and the tone 1 pulses of an echo gate are played through the single mixer with that carrier, the tone 1 fields of the entry, and envelope words from the one SRAM. A tone 1 start with a role other than 1 is ignored at ``TONES`` = 1.

Overlap
~~~~~~~

A start on a tone that is busy replaces whatever the tone is playing, from its first sample, and sets ``LANE_STATUS.OVERLAP``. A start released in the cycle after its tone's last sample is no overlap. An echo gate keeps tone 0 busy, and tone 1 too in the control role. A start on either of its tones ends the whole gate, and a control start on tone 0 takes both tones from its first sample. A control start also sets OVERLAP when tone 1 alone is busy. A tone 1 carrier load never ends a gate and is no overlap during one. It ends a plain tone 1 pulse, and then sets OVERLAP. During a plain or target gate a plain tone 1 start plays beside it, since those gates use tone 0 alone. ``dac_valid`` stays high through silent segments.

Output FIFO
-----------

Each lane writes one 65-bit word (the DAC word and its valid bit) into an 8-word FIFO in every core cycle and reads one in every ``lclk`` cycle. The FIFO starts when both of its sides have left reset. The read side starts when the write side is ``FIFO_FILL.SET`` words ahead. The launch flops add one ``lclk`` cycle. While the FIFO is stopped, ``dac_data`` is zero and ``dac_valid`` is low.

After a reset or restart the write side stays stopped for at least 8 cycles, and starts from word 0 once the read side has been seen idle and out of reset. The read side starts from word 0 when it sees the write pointer at the set fill or one word beyond it, so a word is launched SET + 2 or SET + 3 ``lclk`` cycles after its write, depending on the phase of the two clocks.

The write side measures the fill from the read pointer, brought across by ``drv_sync``, as the write pointer less the synchronized read pointer less 3. It reads SET, or SET + 1 when the edges nearly coincide, while ``lclk`` runs, and 0 until the read side is seen moving. Resets do not set ``LANE_STATUS.FIFO``. When the fill differs from the set value by more than one word, or the read side has not started 15 words after the write side, the FIFO restarts and ``LANE_STATUS.FIFO`` is set. A write of ``FIFO_FILL`` whose SET field is 1 to 5 restarts the FIFO at the new fill without setting the bit. Other values are ignored, and so are the other bits of the word. A write made while the lane's ``lclk`` reset holds SET is refused (Resets). SET is at most 5 because the FIFO holds 8 words, and at 5 a word is read about one core cycle before the write side rewrites its slot. The specification's latency limit (16.94 ns) holds for SET up to 4. At SET 5 the launching ``lclk`` edge can come 18 core periods (16.94 ns) after the start's time, so in the worst ``lclk`` phases the limit is missed at the pins by the launch flop's delay. After an ``lclk`` pause, the words launched in the first five ``lclk`` cycles after ``lclk`` resumes may be old, whatever words the FIFO's slots hold then. When the pause begins within 16 core cycles after a FIFO restart, this can last eight ``lclk`` cycles, and the FIFO may then run on one word below its set fill, launching every word one ``lclk`` cycle early, until its next restart. Any pause can also leave the FIFO one word above its set fill, launching every word one ``lclk`` cycle late, until its next restart. The latency limit then holds for SET up to 3, and at SET 5 a word is read less than one core cycle before its slot is rewritten.

Resets
------

Each domain has its own reset. No port accepts a transfer while the logic behind it is in reset.

================= ================== ==========================================================================
Reset             Minimum length     Effect
================= ================== ==========================================================================
``core_rst_n``    48 core cycles     Clears the core logic of the top and of every lane, both handshake levels
                                     of the register port and both sides of every lane's FIFO. ``cmd_ready``
                                     goes low at the fourth ``core_clk`` edge after ``core_rst_n`` falls, and
                                     words taken up to that edge are cleared by the reset. It stays low for
                                     the frame clear that follows the reset (64 cycles, writing phase 0 and
                                     time 0 into every frame), and rises 67 cycles after the release.
``cfg_rst_n``     4 cfg_clk cycles   Clears the register port front end and both handshake levels.
``lclkN_rst_n``   16 lclkN cycles    Clears both sides of lane N's FIFO and its launch flops. ``lclkN`` must
                                     run.
================= ================== ==========================================================================

The minimum lengths cover the resynchronization of each reset into the domains that it clears. During a core reset the DAC outputs are zero with valid low, and they stay so until each FIFO has restarted at its set fill. A core reset does not change ``FIFO_FILL.SET``. The ``lclk`` reset of a lane holds SET at 2 from the second ``core_clk`` edge after ``lclkN_rst_n`` falls to the second ``core_clk`` edge after it rises. A ``FIFO_FILL`` write of a valid SET in that time is refused: it completes two cycles after ``ctl_valid`` like any lane register write, does nothing (the FIFO does not restart), and sets ``LANE_STATUS.REFUSED``. A core reset clears the staging registers and the gate table, and leaves the envelope SRAMs unchanged.

Register port
-------------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until it sees ``cfg_ack`` high. The block raises ``cfg_ack`` for one cycle for each request. ``cfg_req`` is not sampled in a cycle in which ``cfg_ack`` is high, so the host may drop it or present the next request in the cycle after the acknowledge.

The handshake between the clock domains uses request and acknowledge levels that return to zero. The block acknowledges nothing after the third ``cfg_clk`` edge after either reset falls, until the reset has ended and the core side reports that it has left reset. A request acknowledged by the third ``cfg_clk`` edge after ``core_rst_n`` falls was done before the reset, which may clear its effect. A request still outstanding after that edge is done once after the core leaves reset, and acknowledged once, whether or not it was also done before the reset. A request still outstanding after the third ``cfg_clk`` edge after ``cfg_rst_n`` falls is lost, and the host must present it again. The access itself may still have been done in the core. Read data is held through a core reset.

Register accesses and command words meet in the core domain. The order between an access and the link's words is free, except for the accesses to the frame store (``FRAME_PHASE``), which take one link cycle with ``cmd_ready`` low and are done in order with the updates around them.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An unmapped address reads zero and ignores writes. Bits outside the fields read zero and ignore writes. Sticky status bits are cleared by writing 1. An event in the cycle of a clearing write is kept, in a status bit and in a counter alike. ``TIME_LO`` returns the time of the core cycle in which the read is done.

================= ================== ====== =====================================================================
Address           Name               Access Content
================= ================== ====== =====================================================================
0x000             ``ID``             RO     0x445256 in [31:8], version 1 in [7:4], ``TONES`` in [3:0]
0x001             ``STATUS``         W1C    [0] RESERVED, [1] ORDER, [2] STALE, [3] LATE, [4] MISS; [5] LANE (RO,
                                            any lane's ``stat_error``)
0x002             ``LATE_COUNT``     RW     late starts, 32-bit saturating; a write clears it
0x003             ``MISS_COUNT``     RW     broadcasts without a match, saturating; a write clears it
0x004             ``RESERVED_COUNT`` RW     dropped words, saturating; a write clears it
0x008             ``TIME_LO``        RO     block time [31:0]; a read also captures [39:32] for ``TIME_HI``
0x009             ``TIME_HI``        RO     [7:0] captured by the last read of ``TIME_LO``
0x040 + f         ``FRAME_MAP``      RW     [6:0] global qubit number of frame f, [7] valid; reset 0
0x080 + f         ``FREQ``           RW     [23:0] frequency of frame f; reset 0
0x0C0 + f         ``FRAME_PHASE``    RW     [23:0] phase of frame f; a write sets it and leaves its time and
                                            valid bit alone
0x400 + 0x100 L   lane L registers          offset [7:0], lane L = 0 to 3, below
0x800 + 0x200 L   lane L envelope           [8] tone, [7:0] word address
================= ================== ====== =====================================================================

Lane registers
~~~~~~~~~~~~~~

================= ==================== ====== ================================================================
Offset            Name                 Access Content
================= ==================== ====== ================================================================
0x00 + 2t         ``STAGE_SHAPE`` t    RW     [7:0] ``base_t``, [15:8] ``ramp_t``, [31:16] ``flat_t``
0x01 + 2t         ``STAGE_AMP`` t      RW     [15:0] ``amp_i_t``, [31:16] ``amp_q_t``
0x04              ``STAGE_ROLE``       RW     [1:0] role
0x05              ``COMMIT``           WO     [2:0] entry: copies the staging registers into it in one cycle
0x40 + 8e + w     ``ENTRY``            RO     entry e, word w = 0 to 4, laid out as the staging registers
0x80              ``LANE_STATUS``      W1C    [0] FIFO, [1] REFUSED (an envelope access to a busy tone, or a
                                              ``FIFO_FILL`` write during the ``lclk`` reset), [2] OVERLAP
0x81              ``FIFO_FILL``        RW     [3:0] SET, 1 to 5, 2 after the ``lclk`` reset; [11:8] fill in use
                                              (RO)
0x82              ``TONE_STATUS``      RO     [1:0] tone busy, set in each cycle after one in which the tone was
                                              busy; an echo gate keeps its tones busy through its silent segments
================= ==================== ====== ================================================================

Staging registers are written one word at a time, and a start only ever sees whole entries. A commit takes effect in the cycle after the access is decoded. ``COMMIT`` and ``ENTRY`` words 5 to 7 read zero. Lane registers complete two cycles after ``ctl_valid``, accepted envelope accesses three. ``ctl_addr`` is ``{2'b00, offset}`` for a lane register and ``{1'b1, tone, word}`` for an envelope word.

Envelope SRAMs
~~~~~~~~~~~~~~

A write to the envelope SRAM of an idle tone is done. A write or read of the SRAM of a busy tone completes two cycles after ``ctl_valid``, undone, reads zero, and sets ``LANE_STATUS.REFUSED``. Whether the tone is busy is judged in the cycle of the access, counting a start that arrives in that cycle. At ``TONES`` = 1 the one SRAM is busy while tone 0 or the echo gate plays, and tone 1 addresses are unmapped.

Where requests meet
-------------------

================================================ ==================================================================
Requests                                          Outcome
================================================ ==================================================================
update and lookup of one frame, in one word       the start sees the update
two updates of one frame in consecutive words     the second adds to the result of the first
update and later start of one frame               the start sees the update, however close the words
register set of a frame and link updates          done in link order at the cycle of the access; updates before it
                                                  are overwritten, updates after it add to the set value
register read of a frame and link updates         returns the phase after every update accepted before the access
frequency or frame map write under traffic        takes effect between two words; which word first sees it is free
gate table commit and a start of that entry       the start sees the old or the new entry, never a mix
envelope write and a playing tone                 refused, see above
timer-set word and queued starts                  the word waits for every queue and pipeline to empty
start with a full queue                           the link is held until the queue has a place
two starts due in one queue                       released in queue order, one per cycle; the later one is late
start on a busy tone                              replaces what plays, sets OVERLAP
two register requests                             one at a time; the next is taken after the acknowledge
================================================ ==================================================================

Figures of the testbench
------------------------

=================================== =========================================================================
Figure                              Definition
=================================== =========================================================================
``frame_ops_per_cycle``             frame updates plus starts accepted per core cycle, over the sustained run
``samples_per_cycle``               I/Q samples with ``dacN_valid`` high per ``lclkN`` cycle, the least over
                                    the lanes, over the sustained run
``start_latency_ns``                the largest time from the ``core_clk`` rising edge that begins the cycle
                                    whose block time equals a start's time, to the ``lclkN`` rising edge that
                                    launches its first sample, for starts at the minimum lead and without
                                    contention, over random ``lclkN`` phases
=================================== =========================================================================
