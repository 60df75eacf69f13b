Timing constraints
==================

Each level has one constraint file in Tcl, ``sdc/drv_lane.tcl`` and ``sdc/drv_top.tcl``, arranged by clock and interface. Three small files per level select a mode through the variable ``timing_mode`` and source it. Times are in ps and loads in fF, the units of the ASAP7 Liberty.

================================ ======= ===================================================================
File                             Mode    Use
================================ ======= ===================================================================
``sdc/drv_lane.func.sdc``        func    sign-off of the lane in functional mode
``sdc/drv_lane.shift.sdc``       shift   sign-off of the lane while the chains shift
``sdc/drv_lane.flow.sdc``        flow    the lane's flow, and its timing views
``sdc/drv_top.func.sdc``         func    sign-off of the top in functional mode
``sdc/drv_top.shift.sdc``        shift   sign-off of the top while the chains shift
``sdc/drv_top.flow.sdc``         flow    the top's flow, and its timing views
================================ ======= ===================================================================

The flow files leave ``test_mode`` and ``scan_en`` free, so that one run closes both modes and shift paths get hold repair. The functional clocks and ``scan_clk`` meet only in the ``drv_clock_mux`` cells there, and they are logically exclusive. The sign-off modes hold both inputs by case analysis instead, and have no clock groups.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` from the sign-off command's Tcl library), so the files are sourced again after clock tree synthesis with ``clock_tree_built`` set to 1.

Clocks
------

=================== ============ ============ ==========================================================
Clock               Period (ps)  Modes        Source
=================== ============ ============ ==========================================================
``core_clk``        941.2        func, flow   port ``core_clk``
``lclk``            941.2        func, flow   port ``lclk`` of the lane, ``lclk0`` to ``lclk3`` at the top
``fclk``            941.2        func, flow   generated on port ``fclk`` (``fclk0`` to ``fclk3``), ``lclk`` inverted
``cfg_clk``         8000         func, flow   port ``cfg_clk``, top only
``scan_clk``        5000         shift, flow  port ``scan_clk``
``fclk`` (lane)     5000         shift        generated on port ``fclk``, ``scan_clk`` inverted
=================== ============ ============ ==========================================================

Every clock has 28 ps of setup and 8 ps of hold uncertainty. ``core_clk``, each ``lclk`` and ``cfg_clk`` are asynchronous to one another. They are not put in clock groups. Every path between them ends on a synchronizer or on a qualified register and carries a bound (see Crossings).

Cells and nets are derated by 5% early and late. The SRAMs have only a typical view, so ``fakeram7_256x32`` (lane) and ``fakeregfile_64x64`` (top) are derated by 10%.

Inputs are driven by ``BUFx2_ASAP7_75t_R``, clock inputs by ``BUFx4_ASAP7_75t_R``, and every output has a load of 5 fF.

Modes
-----

==================== =============================== ================================================
Input                func                            shift
==================== =============================== ================================================
``test_mode``        0                               1
``scan_en``          0                               1
``scan_clk``         0                               clock
``scan_in``          0                               2.0 ns budget
``core_clk``         clock                           0
``lclk``             clock                           0
``cfg_clk``          clock (top)                     0
reset inputs         asynchronous, bounded           1 (held inactive)
==================== =============================== ================================================

The reset inputs are ``lclk_rst_n`` at the lane, and ``core_rst_n``, ``cfg_rst_n`` and ``lclk0_rst_n`` to ``lclk3_rst_n`` at the top. The lane's ``core_rst_n`` comes from the second stage of the top's core reset synchronizer, so it is a synchronous input with the boundary budget in both modes.

In shift mode every register is clocked by ``scan_clk``, so the functional paths into synchronizers are timed as ordinary single-clock paths, without exceptions.

Port budgets
------------

The budgets of the top are the specification's. Every budget has a minimum of 0.

========================================================== ====== ============ ==================
Ports of drv_top                                           Mode   Clock        Budget (ps)
========================================================== ====== ============ ==================
``cmd_valid``, ``cmd_data``                                func   core_clk     input 470
``cmd_ready``                                              func   core_clk     output 420
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``    func   cfg_clk      input 3200
``cfg_ack``, ``cfg_rdata``                                 func   cfg_clk      output 3200
``dacN_data``, ``dacN_valid``                              func   fclkN fall   output -50 max, +50 min
every data port, ``scan_in``, ``scan_out``, ``fclkN``      shift  scan_clk     2000
========================================================== ====== ============ ==================

========================================================== ============ ============ ==================
Ports of drv_lane                                          Mode         Clock        Budget (ps)
========================================================== ============ ============ ==================
``st_*``, ``ctl_valid``, ``ctl_write``,                    func, shift  core_clk or  input 560
``ctl_addr``, ``ctl_wdata``                                             scan_clk
``core_rst_n``                                             func, shift  core_clk or  input 460
                                                                        scan_clk
``ctl_done``, ``ctl_rdata``, ``stat_active``,              func, shift  core_clk or  output 560
``stat_error``                                                          scan_clk
``dac_data``, ``dac_valid``                                func         fclk fall    output -50 max, +50 min
``dac_data``, ``dac_valid``, ``scan_in``, ``scan_out``     shift        scan_clk     2000
========================================================== ============ ============ ==================

Lane boundary
~~~~~~~~~~~~~

Every path across the north edge is registered at both ends: the dispatch registers and the register port of the top drive ``st_*``, ``ctl_*`` and ``core_rst_n``, the lane takes them into input registers, and ``ctl_done``, ``ctl_rdata`` and ``stat_*`` leave the lane from registers. One core period (T = 941.2 ps) holds both halves of each path. The lane's budget of 560 ps is the time, after the lane's mean clock arrival, at which the top delivers an input and takes an output. The top also owns the tree from ``core_clk`` to the lanes, so the skew between the levels (at most 100 ps) and the OCV on the unshared clock paths are booked to its half.

The estimates below are slow-corner figures seen at synthesis: clock to output of an LVT flop about 60 ps, a repeater stage of ``BUFx4`` with its wire about 45 ps, setup about 30 ps. The top's half crosses the strip and enters the lane's north edge in up to five stages, the lane's half reaches its input register in two. The clock OCV is 5% of each side's insertion (about 550 ps) on a tree that shares only its root.

============================================== ============ ============
Input path (top to lane)                       Top (ps)     Lane (ps)
============================================== ============ ============
clock to output and five repeater stages       285
two repeater stages and setup                               120
5% data OCV                                    15           6
skew between the levels                        100
clock OCV, 5% of 550 ps on each side           55
uncertainty                                                 28
sum                                            455          154
budget                                         560          381.2
margin                                         105          227
============================================== ============ ============

============================================== ============ ============
Output path (lane to top)                      Lane (ps)    Top (ps)
============================================== ============ ============
clock to output and two repeater stages        150
five repeater stages and setup                              255
5% data OCV                                    8            13
skew between the levels                                     100
clock OCV                                                   55
uncertainty                                    28
sum                                            186          423
budget                                         381.2        560
margin                                         195          137
============================================== ============ ============

The whole path needs about 610 ps of the period at the slow corner, so the split leaves over 300 ps. The lane keeps the larger share of the margin because its internal insertion of 250 ps is a plan figure. For hold, the lane assumes that an input holds until its mean clock arrival, and that the top takes an output no earlier. The top meets that assumption through the lane's timing views, with its own hold repair where its registers are clocked early.

``core_rst_n`` has a budget of 460 ps, the top's half of the input path above rounded up, because it also enters the lane's bound on its crossing into ``lclk`` (one core period, ``-ignore_clock_latency``). That bound keeps the latency of the mean-arrival reference (about 290 ps at SS), so at 560 ps the lane had 60 ps left for its 79 ps path to the synchronizer and missed by 1.3 ps at SS. The top drives ``core_rst_n`` from one register, its reset synchronizer's last stage, through buffers alone.

At the top the boundary is timed whole, through the lane's Liberty views, so ``drv_top.tcl`` puts no budget on the lane's pins.

Output window
-------------

Every DAC bit must change within 50 ps of the falling edge of ``fclk`` at the pins. ``fclk`` is a generated clock on its output port, so the window is measured at the pins. Each DAC output has an output delay of -50 ps (max) and +50 ps (min) against the falling edge of ``fclk``, so setup holds when data arrives at most 50 ps after ``fclk`` falls, and hold when it arrives at most 50 ps before. With the uncertainty, data minus ``fclk`` must lie within -42 to +22 ps.

The falling edge of ``fclk`` leaves with the ``lclk`` rising edge that launches the data. By default setup would be checked on the next falling edge, one period later, and hold on this one. A multicycle of 0 for setup and -1 for hold moves both checks onto the launching edge. This is the definition of the window and tightens both checks, because each is then taken against the same edge with no period to spare. The multicycles start only from ``lclk``, so the shift-mode budgets in the flow files keep their default edges.

The top times each lane through its Liberty views, which do not credit the path shared by data and ``fclk`` inside the lane. The flat timing script, which does, is the proof of the window at the top pins.

Crossings
---------

Every crossing ends on the first stage of a ``drv_sync`` or ``drv_reset_sync``, or on a register whose load is qualified by one. Each has a ``set_max_delay`` of one period with ``-ignore_clock_latency`` (the specification's longest bound of 0.9412 ns) and no hold check. The source is named by clock, so that paths of ``scan_clk`` in the flow files are timed normally. The bound keeps the bits of a Gray pointer within one period of each other. The exceptions apply in func and in the flow files.

====================================================== ================================ ========================================================
Endpoints (first stage or register)                    From                             Reason
====================================================== ================================ ========================================================
``u_dac_reset_sync``, ``u_dac_reset_to_core``          port ``lclk_rst_n``              asynchronous reset, synchronized into lclk and core_clk
``u_core_reset_to_dac``                                core_clk (``core_rst_n``)        core reset carried into the fifo's read side
``u_out_fifo.u_write_ptr_sync``                        core_clk                         Gray write pointer, one bit changes per word
``u_out_fifo.u_read_ptr_sync``                         lclk                             Gray read pointer for the fill monitor
``u_out_fifo.u_write_run_sync``                        core_clk                         level, changes once per restart
``u_out_fifo.u_read_ready_sync``                       lclk                             level, changes once per restart
``u_out_fifo.u_fill_set_sync``                         core_clk                         ``FIFO_FILL.SET``, changes only with a restart
``u_out_fifo.read_word_q``                             core_clk (``memory_q``)          fifo words, read at least two lclk cycles after writing
``u_core_reset_sync``, ``u_core_reset_cfg_sync``       port ``core_rst_n``              asynchronous reset, synchronized into core_clk and cfg_clk
``u_cfg_reset_sync``, ``u_cfg_reset_core_sync``        port ``cfg_rst_n``               asynchronous reset, synchronized into cfg_clk and core_clk
``u_reg_core.u_request_sync``                          cfg_clk                          request level, falls only after the acknowledge
``u_reg_front.u_acknowledge_sync``                     core_clk                         acknowledge level, falls only after the request
``u_reg_front.u_ready_sync``                           core_clk                         core-ready status, changes only around a core reset
core_clk registers                                     ``u_reg_front.request_write``,   held while the request is up, taken behind its synchronizer
                                                       ``request_addr``,
                                                       ``request_wdata``
``u_reg_front.cfg_rdata``                              core_clk (``read_data``)         held until the request falls, taken behind the synchronized acknowledge
pin ``lclk_rst_n`` of ``u_lane0`` to ``u_lane3``       port ``lclkN_rst_n``             each lane synchronizes its own reset
lclkN registers of lane N                              ``u_core_reset_sync``            the lane takes its core reset into lclk through ``u_core_reset_to_dac``
====================================================== ================================ ========================================================

The first eight rows are in the lane, the rest in the top. The held address and data are named at their source, because synthesis can rebuild some of the core side's address registers under names of its own (six of them had no name in a trial synthesis). At the top each lane is a Liberty view, so the last two rows end at the lane's pins, and the lane's own constraints cover the synchronizers inside it. The patterns name the synchronizer instances and registers with a wildcard between the levels of the hierarchy (``u_out_fifo*u_write_ptr_sync*stage1*/D``), so they match whichever separator synthesis puts into the flat names.

Register table index
--------------------

The register port's address register ``u_reg_core.access_addr`` is loaded only in the IDLE state. The frame map and the frequency table take its low six bits, the table index, only in EXECUTE, which always follows DECODE. So the index is stable in the cycle before every table read or write, and the path from those six registers into the tables' entries and read registers (2,080 D pins) has two cycles: a multicycle of 2 for setup, with the hold check left at the launch edge (-hold 1). ``checks/table_address.sh`` proves the property by k-induction on ``drv_reg_core`` (sby with yices, depth 4), and fails on the bad input ``tests/cases/table_address_skip_decode.sed``, a state machine that goes from IDLE straight to EXECUTE. The exception applies in func and in the flow files. Without it the read-back decode missed setup by 36.0 ps at SS (run top-signoff-9); with it applied by sign-off to the same layout, those paths pass (run mcp-probe-1). The names of the six registers come from the top's synthesis, which keeps them at present; a synthesis that renames them leaves the patterns matching nothing, which the sign-off command's sdc check fails.

The only other exceptions are the case analysis of the modes, the logically exclusive clocks of the flow files, the two multicycles of the output window and the table index's multicycle.

Timing views
------------

A session that writes a level's Liberty views sets the Tcl variable ``timing_views`` to 1 before it reads the flow file. The drivers of the input ports are then left out, because ``write_timing_model`` counts them into every arc. ``fclkN`` carries no generated clock, because a port with a generated clock gets arcs from itself and none from ``lclk``, and the DAC outputs and ``fclk`` are plain ``lclk`` outputs. The flow file is used so that the views hold the arcs of both ``core_clk`` and ``scan_clk``, which the top needs in each of its modes.

With no drivers, each setup and hold check of a view is a single number measured from an ideal edge at the lane's clock pin. Inside the top a lane's clock pins see the slew of the top's tree, and the lane's tree then runs later than the view says: lane 3's ``scan_clk`` pin sees 91.6 ps of slew at FF, and the flat netlist reads its input hold checks 24.3 ps later than the view does (runs flat-hold-probe-2 and view-hold-probe-1, runs/top_close.rst). The top's close stage (flow/close.tcl) therefore times the paths into the lanes with the lanes flat, in each mode at each corner, and pads them at the lanes' input pins; the top's own sign-off through the views does not judge them alone, and flat timing (checks/flat_timing.sh) does.

Flow constraints
----------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair. A path from one functional clock through a scan flop's SI pin into another functional clock then appears, although it exists only in shift mode, where every clock is ``scan_clk``. The flow constraints cut each such path with one false path per functional clock, from that clock through the SI pins of the scan flops to the other functional clocks. The cut is not in the sign-off modes, which hold ``scan_en`` by case analysis. Case analysis alone does not remove those paths there, because the scan flops' setup and hold checks on SI carry no condition on SE: the top's func run timed the ``core_clk`` lockup latch against the ``cfg_clk`` register behind it (-47.0 ps at SS, run top-signoff-4), and flat timing each lane's latch against ``lclk``. In func, each level's file (``drv_lane.func.sdc``, ``drv_top.func.sdc``) therefore bounds every path from a lockup latch as the other crossings are bounded, by one period with ``-ignore_clock_latency`` and no hold check. A plain false path is not used there, because the sign-off command wants a bound on every crossing; the lane's func run failed its crossings check with one.

The lane's timing views for the top are written in a session of their own that builds a clock tree, never written back, so that the views carry a clock insertion near that of the finished lane instead of that of the unbuffered placed clock net.
