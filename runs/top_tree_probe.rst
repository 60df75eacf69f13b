Top clock tree and global route probe
=====================================

Run top-tree-probe took the top from synthesis through its clock tree and a global route, on the RTL of commit f2ba7a3 (the lane's own reset register) and the lane's views from its placed database, in a scratch build with 4 to 8 threads. The clock tree script was the lane's (flow/cts.tcl) as it then stood, with three changes for the top: its bounded repair options, and neither the DAC window's exception nor the hold mend loop, which belong to the lane (at the top the first stopped with a Tcl error and the second with an empty buffer). Nothing of this run is a committed stage yet: it was run to find what the top needs before its routing stages are written.

Reading the SDC after the tree
------------------------------

The first two tree runs never reached timing repair. Each was stopped 20 to 23 minutes in, 15 or more of them after the tree was built; a stack sample showed the timer inside ``sta::Tag::to_string``, ``ExceptionThru::to_string`` and ``sortByPathName``, that is, printing one exception's ``-through`` list again and again::

    #4  sta::sortByPathName(sta::PinSet const*, sta::Network const*)
    #5  sta::ExceptionThru::to_string[abi:cxx11](sta::Network const*) const
    #8  sta::Tag::to_string[abi:cxx11](bool, bool, sta::StaState const*) const

The top's flow constraints cut the functional paths through a scan input into another clock with one exception per clock, ``-through`` every scan flop's SI pin (7,797 scan flops). A chain changes domain only behind a lockup latch, so the exception now names only the scan inputs that the latches drive (commit dad94f7). With that SDC the same database read its constraints in 16 s and was timed in 28 s.

Figures after the tree, before repair (SS, propagated clocks, placement parasitics)
-----------------------------------------------------------------------------------

=================================== ==============================================================
Group                               Worst slack
=================================== ==============================================================
core_clk setup                      -281.3 ps (``u_intake.cmd_ready``), -277.5 ps (a queue's due flag)
fclkN window setup                  -322.2 ps on every lane (lane view from the placed lane)
scan_clk setup                      -1,167.5 ps (``scan_out[13]``, flow constraints only)
core_clk hold                       -279.2 ps (``u_intake.i0_data``, from the command port)
scan_clk hold                       -380.5 ps
TNS, setup, all groups              -262,802 ps
=================================== ==============================================================

The window figure comes from a lane view written from the placed lane with a throwaway tree, so it says nothing about the routed lane.

After repair
------------

A third run, with the SDC fixed, repaired setup with the top's bounded options and then hold (26 minutes in all on 4 threads): 190 buffers, 1,111 cells resized, and 4,316 hold buffers for 3,094 endpoints, with hold left unmet (RSZ-0064). The tree's figures (the flow's report, SS, registers, SRAM clock pins and the lanes' ``core_clk`` pins as sinks)::

    clock      corner      min     mean      max     skew  sinks
    core_clk   slow      170.7    735.2    840.1    669.4   7717
    core_clk   fast      122.9    490.0    574.3    451.4   7717
    cfg_clk    slow      191.1    249.9    296.0    104.9     87

=================================== ==============================================================
Group (after repair)                Worst slack
=================================== ==============================================================
core_clk setup                      -314.8 ps (``u_intake.cmd_ready``; the intake's credit counters next)
fclkN window setup / hold           -339.1 / +32.4 ps (lane view from the placed lane)
scan_clk setup                      -476.9 ps (``scan_out[13]``, flow constraints only)
core_clk hold                       -53.0 ps (scan inputs)
cfg_clk hold                        -47.8 ps (scan inputs)
=================================== ==============================================================

The top's own ``core_clk`` registers sit 735 ps (mean) and up to 840 ps behind the port, against the specification's 595 ps for every sink, and the lanes' pins 171 ps behind it. The tree builder balanced the lane pins against the 580 ps of insertion that the lane's view from its placed database states, where the lane's own tree now gives 254 ps (mean, SS). The top's tree therefore needs the lane's view written from its routed database, and a shallower top tree: 7,717 sinks spread over the strip, the column and the band take five buffer levels or more.

Global route
------------

The first global route of the legalized tree database (M2 to M7, 0.25 adjustment, 30 congestion iterations) did not converge: after 30 extra iterations the router dropped the clock nets' non-default rules and started 30 more, and was stopped about 30 minutes in. A probe with two iterations and ``-allow_congestion`` gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              379373        336790           88.78%            28 /  2 / 82398
    M3              453846        346800           76.41%             2 / 26 / 59197
    M4              366574        302018           82.39%            21 /  2 / 57499
    M5              324495        135200           41.66%             2 /  7 / 18955
    M6              234538        175480           74.82%            11 /  1 / 23396
    M7              233196         28174           12.08%             1 /  6 / 5731
    Total          1992022       1324462           66.49%            65 / 44 / 247176
    [INFO GRT-0018] Total wirelength: 920402 um

Of the 20,000 overflowing cells that the congestion report lists, about 52,000 units of overflow lie at the lanes' height and 12,000 in the strip. Those at the lanes' height sit in cells of capacity 0: top nets crossing a lane's abstract on the layers it blocks (M2 to M6), such as ``cfg_clock`` tree nets and nets between cells in the south band and cells in the strip. The strip itself runs M2 at 89% of its tracks.

Diagnosis
---------

The top's 47,898 cells (against the planned 16,000) need 920 mm of wire in a region of 12,454 um2, about 74 um of wire per um2, twice the lane's 36 (270,822 um in 7,593 um2 in its own global route). Two causes follow from the report and the layout:

- The placer puts logic other than the port buffers in the south band, and every net from there to the strip must cross a lane or climb a channel. The band is meant for one buffer for each south port.
- The strip and column are too small for the top's logic at this size: even where no lane is crossed, M2 and M4 run above 80%.

Next: keep the band to the port buffers (a placement blockage over the band once they are placed), carry the band's nets to the strip only through the channels, and grow the strip until the top's own routing fits, listing the die and top utilization against the specification's figures. The top's cell count itself is listed in signoff/pending (top_cells).
