Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and 28 ps of setup uncertainty, from the flow's own report after detailed placement. Hold, overflow after routing and DRC are not measured before the clock tree and routing exist. Areas are standard cells and macros.

========================= ========= ========= ============== ============ ============== ====== =========== ===== ============
Run                       Commit    Level     Stage reached  WNS (ps)     TNS (ps)       Hold   Overflow    DRC   Area (um2)
========================= ========= ========= ============== ============ ============== ====== =========== ===== ============
tones2-lane               (note)    drv_lane  detailed place +48          0              n/a    n/a         n/a   6,969 synth
tones1-lane-synth         (note)    drv_lane  synthesis      n/a          n/a            n/a    n/a         n/a   4,444 synth
first-place               2160875   drv_lane  detailed place -207.7       -91,045        n/a    n/a         n/a   7,394 placed
first-place               2160875   drv_top   detailed place -3,027       -982,325       n/a    n/a         n/a   12,454 region
placement-repair          b02d460   drv_lane  detailed place +15.1 core    0 core         n/a    n/a         n/a   7,593 region
placement-repair          b02d460   drv_top   detailed place -628         -241,423       n/a    n/a         n/a   12,454 region
top-repair                (note)    drv_top   detailed place -286.9 core   -48,146 all    n/a    n/a         n/a   12,454 region
lane-route-trial          (note)    drv_lane  detailed route n/a          n/a            n/a    0           0     7,593 region
lane-cts                  (note)    drv_lane  clock tree     +5.5 core    n/a            n/a    n/a         n/a   7,593 region
lane-signoff-trial        (note)    drv_lane  sign-off       -181.9       -6,097 SS      -42.4  0           0     7,593 region
lane-signoff-record       (note)    drv_lane  sign-off       -181.9       -6,097 SS      -42.4  0           0     7,593 region
top-tree-probe            f2ba7a3   drv_top   global route   -281.3 core  -262,802 all   -380.5 247,176     n/a   12,454 region
top-tree-repair           f2ba7a3   drv_top   clock tree     -314.8 core  -102,691 all   -360.0 n/a         n/a   12,454 region
top-pipelined             f2ba7a3   drv_lane  detailed place +18.1 core   0 core         n/a    n/a         n/a   7,593 region
top-pipelined             4e28724   drv_top   detailed place -13.4 core   -21.9 core     n/a    n/a         n/a   12,454 region
lane-flow-route           (note)    drv_lane  sign-off       -45.5        -380 SS        -1.7   0           0     7,593 region
lane-signoff-2            6860984   drv_lane  sign-off       -0.9         -0.9 SS        +4.3   0           0     7,593 region
top-cts-1                 (note)    drv_top   clock tree     -131.0 core  -132,599 all   -151.6 22,970      n/a   21,808 region
top-cts-2                 6860984   drv_top   clock tree     +3.7 core    -149,278 all   +3.0   18,771      n/a   20,186 region
top-route-0               (note)    drv_top   global route   -39.3 core   -149,340 all   -19.4  0           n/a   20,186 region
lane-signoff-3            (note)    drv_lane  sign-off       -0.9         -0.9 SS        +4.3   0           0     7,593 region
top-route-1               4a65feb   drv_top   detailed route -3.1 core    -1,044 all     +4.4   0           0     20,186 region
top-signoff-1             4a65feb   drv_top   sign-off       -93.5        -14,740 SS     -83.4  0           0     20,186 region
flat-timing-1             4a65feb   block     sign-off, flat -122.7       -15,190 SS     -84.2  n/a         n/a   n/a
lane-signoff-4            fed0b20   drv_lane  sign-off       -1.3         -1.3 SS        +5.1   0           0     7,593 region
ir-probe-base             60a5d41   drv_top   detailed place n/a          n/a            n/a    n/a         n/a   20,186 region
ir-probe-g5               eaee9f6   drv_top   detailed place n/a          n/a            n/a    n/a         n/a   20,186 region
top-route-2               fed0b20   drv_top   eco, routed    +8.8 core    n/a            +14.9  0           0     20,186 region
top-signoff-2             fed0b20   drv_top   sign-off       -645.9       -67,090 SS     -4.8   0           0     20,186 region
flat-timing-2             fed0b20   block     sign-off, flat -645.9       -67,571 SS     -5.8   n/a         n/a   n/a
top-trial-6               20521ad   drv_top   global route   +1.26 core   n/a            -0.7   0           n/a   20,186 region
lane-signoff-5            473c1a0   drv_lane  sign-off       -18.3        -32.9 SS       +5.1   0           0     7,593 region
top-rounds                33b94c5   drv_top   eco, routed    n/a          n/a            n/a    0           0     20,186 region
lane-rounds               33b94c5   drv_lane  eco, routed    n/a          n/a            n/a    0           0     7,593 region
lane-signoff-6            33b94c5   drv_lane  sign-off       +5.0         0 SS           +5.1   0           0     7,593 region
top-signoff-3             33b94c5   drv_top   sign-off       -47.0        -50.4 SS       +4.5   0           0     20,186 region
level-targets-3           33b94c5   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
top-signoff-4             33b94c5   drv_top   sign-off       -47.0        -50.4 SS       +4.5   0           0     20,186 region
flat-timing-3             33b94c5   block     sign-off, flat -90.9        -375.3 SS      -1.5   n/a         n/a   n/a
top-route-3               473c1a0   drv_top   detailed route +0.89 core   n/a            +5.1   0           0     20,186 region
lane-signoff-7            6e59148   drv_lane  sign-off       +5.0         0 SS           +5.1   0           0     7,593 region
top-eco-margin20          753be6d   drv_top   eco, stopped   -1,607.4 all -215,865 all   -6.4   0           0     20,186 region
top-rebuild               9c21c45   drv_top   eco, routed    n/a          n/a            n/a    0           0     20,186 region
top-signoff-5             9c21c45   drv_top   sign-off       -104.6       -5,075 SS      -3.1   0           0     20,186 region
level-targets-4           9c21c45   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-4             9c21c45   block     sign-off, flat -114.8       -5,331.5 SS    -1.5   n/a         n/a   n/a
lane-rebuild-7            612d0d1   drv_lane  eco, routed    -121.4 flow  -7,436 flow    -10.4  0           0     7,593 region
lane-signoff-8            d46c5f6   drv_lane  sign-off       +5.0         0 SS           +5.1   0           0     7,593 region
top-rebuild-2             d46c5f6   drv_top   global route   -481.5 flow  -54,421 flow   -16.4  0           n/a   20,186 region
lane-signoff-9            8e3f1d9   drv_lane  sign-off       +5.0         0 SS           +5.1   0           0     7,593 region
top-rebuild-3             8e3f1d9   drv_top   eco, routed    -575.0 flow  -42,034 flow   -6.2   0           0     20,186 region
top-signoff-6             8e3f1d9   drv_top   sign-off       -99.1        -3,606 SS      -3.1   0           0     20,186 region
top-signoff-7             cbfe53c   drv_top   sign-off       -99.1        -3,606 SS      -3.1   0           0     20,186 region
flat-timing-5             8e3f1d9   block     sign-off, flat -99.1        -3,605.7 SS    -3.5   n/a         n/a   n/a
level-targets-5           8e3f1d9   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-6          8e3f1d9   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-7          7745de3   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
detour-probe-1            (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
top-eco-gr-1              (note)    drv_top   eco, stopped   n/a          n/a            n/a    n/a         n/a   20,186 region
top-eco-scale-1           (note)    drv_top   eco, stopped   -835.0 flow  -48,186 flow   n/a    n/a         n/a   20,186 region
top-eco-gr-2              (note)    drv_top   eco, stopped   -539.3 gr    -2,942 gr      +5.0   n/a         n/a   20,186 region
top-eco-adj0              (note)    drv_top   eco, stopped   n/a          n/a            n/a    congestion  n/a   20,186 region
top-eco-repeat-1          (note)    drv_top   eco, routed    -574.0 flow  -40,465 flow   -6.2   0           0     20,186 region
top-repeat-signoff-1      (note)    drv_top   sign-off part  -39.2        -890 SS        -3.1   0           n/a   20,186 region
top-eco-repeat-2          (note)    drv_top   eco, routed    -582.8 flow  -40,384 flow   -6.2   0           0     20,186 region
top-repeat-signoff-2      (note)    drv_top   sign-off part  -57.9        -1,301 SS      -3.1   0           n/a   20,186 region
lane-rebuild-8            8bfd934   drv_lane  eco, routed    -121.4 flow  -7,436 flow    -10.4  0           0     7,593 region
flat-timing-cases-6       c4ed4a7   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
top-rebuild-4             013d9f1   drv_top   eco, routed    -589.9 flow  -38,309 flow   -6.2   0           0     20,186 region
lane-signoff-10           1a0d44e   drv_lane  sign-off       +5.0         0 SS           +5.1   0           0     7,593 region
top-signoff-8             1a0d44e   drv_top   sign-off       -36.0        -456 SS        -3.1   0           0     20,186 region
top-signoff-9             (note)    drv_top   sign-off       -36.0        -456 SS        -3.1   0           0     20,186 region
flat-timing-6             1a0d44e   block     sign-off, flat -36.0        -456.2 SS      -1.5   n/a         n/a   n/a
probe-shift-hold-1        (note)    block     probe          n/a          n/a            -0.45  n/a         n/a   n/a
level-targets-6           1a0d44e   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-7       1a0d44e   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-6     1a0d44e   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-8          1a0d44e   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
mcp-probe-1               (note)    drv_top   sign-off part  -13.2        -111 SS        -3.1   n/a         n/a   20,186 region
mcp-probe-2               58960b9   drv_top   sign-off part  -13.2        -111 SS        -3.1   n/a         n/a   20,186 region
launch-root-probe-1       (note)    drv_lane  probe          n/a          n/a            n/a    n/a         n/a   7,593 region
dac-bits-probe-1          (note)    drv_top   probe          -3.6         n/a            -3.1   n/a         n/a   n/a
top-rebuild-5             c9b732a   drv_top   eco, routed    -538.0 flow  -37,906 flow   -6.2   0           0     20,186 region
skew-probe-1              (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
reparent-probe-1          (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
top-signoff-10            c9b732a   drv_top   sign-off       -65.7        -520 SS        -3.1   0           0     20,186 region
corr-probe-1              (note)    drv_top   probe          -65.7        n/a            n/a    n/a         n/a   n/a
corr-probe-2              (note)    drv_top   probe          -88.6 flow   n/a            n/a    n/a         n/a   n/a
flat-timing-7             c9b732a   block     sign-off, flat -65.7        -520.2 SS      -1.5   n/a         n/a   n/a
level-targets-7           c9b732a   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-8       c9b732a   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-7     c9b732a   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
fifo-slots-1              6c65efa   drv_lane  check          n/a          n/a            n/a    n/a         n/a   n/a
bench-fill-1              70a6ecf   block     bench          n/a          n/a            n/a    n/a         n/a   n/a
ci-1                      3aeba40   block     CI             n/a          n/a            n/a    n/a         n/a   n/a
lane-rebuild-9            c5d42b5   drv_lane  eco, routed    -120.2 flow  -7,450 flow    -10.1  0           0     7,593 region
lane-signoff-11           3150b57   drv_lane  sign-off       +4.6         0 SS           +5.3   0           0     7,593 region
probe-parent-1            (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
lane-rebuild-10           c20d145   drv_lane  split, routed  -120.2 flow  -7,393 flow    -10.1  0           0     7,593 region
lane-signoff-12           69d5d88   drv_lane  sign-off       +4.6         0 SS           +5.0   0           0     7,593 region
lane-signoff-13           c20d145   drv_lane  sign-off       +4.6         0 SS           +5.0   0           0     7,593 region
ci-3                      36f997e   block     CI             n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-9          c9b732a   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
top-rebuild-6             b27052f   drv_top   split, routed  -456.6 flow  -36,631 flow   -5.9   0           0     20,186 region
top-signoff-11            b27052f   drv_top   sign-off       -31.0        -332 SS        -2.8   0           0     20,186 region
top-signoff-12            c9ac37a   drv_top   sign-off       -31.0        -332 SS        -2.8   0           0     20,186 region
top-scan-shift-10         8cb438b   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-11         b27052f   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-8             b27052f   block     sign-off, flat -31.0        -332.4 SS      -1.3   n/a         n/a   n/a
level-targets-8           b27052f   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-9       b27052f   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-8     b27052f   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
flat-hold-probe-1         (note)    block     probe          n/a          n/a            -1.3   n/a         n/a   n/a
ci-4                      c9ac37a   block     CI             n/a          n/a            n/a    n/a         n/a   n/a
skew-probe-2              (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
leaf-probe-1              (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
flat-hold-probe-2         (note)    block     probe          n/a          n/a            -1.3   n/a         n/a   n/a
view-hold-probe-1         (note)    drv_top   probe          n/a          n/a            +23.0  n/a         n/a   n/a
top-close-1               cb7774d   drv_top   close, routed  n/a          n/a            n/a    0           0     20,186 region
top-signoff-13            cb7774d   drv_top   sign-off       -31.0        -338 SS        -2.8   0           0     20,186 region
flat-timing-9             cb7774d   block     sign-off, flat -31.0        -333.7 SS      -1.3   n/a         n/a   n/a
level-targets-9           cb7774d   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-10      cb7774d   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-9     cb7774d   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-12         cb7774d   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
top-close-2               95663f2   drv_top   close, routed  n/a          n/a            n/a    0           0     20,186 region
top-signoff-14            95663f2   drv_top   sign-off       -31.0        -334 SS        -5.7   0           0     20,186 region
top-signoff-15            95663f2   drv_top   sign-off       -31.0        -334 SS        -5.7   0           0     20,186 region
flat-timing-10            95663f2   block     sign-off, flat -31.0        -334.0 SS      -5.7   n/a         n/a   n/a
level-targets-10          95663f2   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-11      95663f2   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-10    95663f2   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-13         95663f2   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
ci-5                      4d5d82f   block     CI             n/a          n/a            n/a    n/a         n/a   n/a
close-round-probe-1       (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
branch-cal-probe-1        (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
close-round-probe-2       (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
top-rebuild-7             5f660da   drv_top   split, routed  -457.8 flow  -36,336 flow   -5.9   0           0     20,186 region
lane-rebuild-11           5f660da   drv_lane  split, routed  -120.2 flow  -7,393 flow    -10.1  0           0     7,593 region
lane-signoff-14           16599a9   drv_lane  sign-off       +4.6         0 SS           +5.0   0           0     7,593 region
lane-scan-shift-1         16599a9   drv_lane  scan shift     n/a          n/a            n/a    n/a         n/a   n/a
top-close-3               16599a9   drv_top   close, routed  n/a          n/a            n/a    0           0     20,186 region
top-signoff-16            16599a9   drv_top   sign-off       -45.3        -596 SS        -2.8   0           0     20,186 region
flat-timing-11            16599a9   block     sign-off, flat -45.3        -592.2 SS      -1.3   n/a         n/a   n/a
level-targets-11          16599a9   block     level targets  n/a          n/a            n/a    n/a         n/a   n/a
flat-timing-cases-12      16599a9   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
level-targets-cases-11    16599a9   block     bad inputs     n/a          n/a            n/a    n/a         n/a   n/a
wire-probe-1              (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
wire-probe-2              (note)    drv_top   probe          n/a          n/a            n/a    n/a         n/a   n/a
top-scan-shift-14         16599a9   block     scan shift     n/a          n/a            n/a    n/a         n/a   n/a
ci-6                      c72db9e   block     CI             n/a          n/a            n/a    n/a         n/a   n/a
========================= ========= ========= ============== ============ ============== ====== =========== ===== ============

The two sizing runs were made on the lane RTL as it stood just before commit 8d7343f, which committed it with the TONES default that they decided. Their only difference is the TONES value.

The lane's ``fclk`` window at placement (-100.6 ps in run placement-repair) is judged with ideal clocks and is left out of its WNS column, because it means nothing before the clock tree. Run placement-repair's figures come from a per-group sum of report_checks over each database.

Run top-repair is the commit that follows b02d460 in the flow settings, which turns on the top's bounded repair. Its TNS sums every group, the flow-only scan paths and the ideal-clock ``fclk`` window included.

Run lane-route-trial routed the lane's clock tree database as the clock tree stage wrote it in an early version (flow/cts.tcl before it was committed), with a scratch script: global route on M2 to M6 at a 0.25 adjustment gave no overflow (M3 at 64% of its tracks, 270,822 um of wire), and detailed route ended with no violation after 34 min 42 s on 6 threads, with a peak of 22.3 GB. Its timing was not read: it shows that the lane routes at this utilization, and how long it takes.

Runs lane-cts and lane-signoff-trial are on the lane RTL of commit f2ba7a3 with earlier states of the clock tree script that commit 46b9307 holds, lane-signoff-trial and lane-signoff-record (the same database, run of record) with the earlier of the two; lane-cts's slack is the flow's estimate with placement parasitics, lane-signoff-trial's is the sign-off command's on extracted parasitics, in func mode at SS, with hold from shift mode (lane_signoff_trial.rst), Flow to GDS and the top's routing probes (flow_to_gds.rst).

Run top-tree-probe's slack is after the tree and before any repair, with placement parasitics; its overflow is that of a two-iteration global route probe. Run top-tree-repair is the same tree after setup and hold repair; its worst hold (-360.0 ps) is scan_clk at a lane's scan_en pin, in the flow constraints, where scan_en is left free (top_tree_probe.rst).

Run top-pipelined placed both levels with the flow of commit f2ba7a3, the lane on the RTL of f2ba7a3 and the top on the pipelined RTL of 4e28724 (placed before two edits there that touch only comments), on 4 threads. The top's synthesis gave 50,425 cells, 2,712 more than before. Its worst endpoints are ``u_intake.cmd_ready`` (-13.4 ps) and ``u_carrier_phase.busy`` (-8.5 ps), then the frequency table's lookup registers at +6 ps. While the RTL was being pipelined, the top's worst slack moved by up to 100 ps between revisions (-41, -133, -172 and -62 ps), so the figure has little margin. A clean checkout of 4e28724 run as CI runs it (8 threads, the flow of that commit) gave -9.8 ps at the top (``u_carrier_phase.busy``) and +23.8 ps at the lane after global placement and its repair. The ideal-clock fclk window (-156.5 ps) and the flow-only scan_en to scan_out paths (-1,229 ps) are left out of the WNS column.

Run lane-flow-route is the flow's own clock tree, global route, detailed route and final stages on the lane (the scripts of commit 6860984 before its level-settings change, which alters no lane setting), signed off into a scratch folder: setup -45.5 ps at SS in the register read-back decode, hold -1.7 ps at FF, three pins 3.6 ps over the slew limit; gatesim, power, IR, parasitics and clocks passed. Run lane-signoff-2 is the full sign-off run of record on that database after one eco round on the sign-off command's own parasitics (133 cells resized, added or moved, routed again without a violation): 24 checks pass; the only timing miss is 0.9 ps of setup at SS on the core_rst_n input (flow_to_gds.rst). Its database was built before the level-settings change of commit 6860984, and the lane has not been rebuilt from a clean checkout at that commit.

Runs top-cts-1 and top-cts-2 are the top on the grown die (305.64 x 183.6 um). Their hold is the flow's estimate after repair, the TNS sums every group including the flow-only scan paths, and the overflow is that of a three-round global route probe: of top-cts-1's tree database, and of top-cts-2's placed database (run top-route-probe). Top-cts-1 still had rows in the central column and the frame SRAMs stacked above it; top-cts-2 has no column rows and the SRAMs side by side at the strip's centre.

Runs top-route-0 and top-route-1 are the top with the frame SRAMs at the strip's west end (commit 6a63ac5's floorplan). Top-route-0's slack is the flow's after the repair that follows global route, before the lane's fclk arcs were rewritten: core_clk -39.3 ps, while the dac window read -577.5 ps through the faulty arcs and is left out. Top-route-1's slack and hold are the flow's at the same point on the rewritten views, its TNS sums every group including the flow-only scan outputs, and its DRC is the detailed router's count. Top-signoff-1 is the sign-off command's run of record on top-route-1's final stage (no eco): setup at SS in func, TNS the sum over the 678 missing endpoints, hold the worst over every mode and corner (shift-mode output hold on cfg_rdata); DRC passed. Lane-signoff-3 is the sign-off run of record on the lane database of lane-signoff-2 with views written again. Flat-timing-1 is the project's flat timing of both levels' sign-off runs, func setup at SS and shift hold at SS (top_route.rst).

Lane-signoff-4 is the sign-off run of record on the lane rebuilt by ``make flow-lane`` on an empty build folder at commit fed0b20 (run lane-rebuild): SIGNOFF OPEN with 27 checks passed, the one open item the core_rst_n bound at -1.3 ps, whose cause is now known; power 13.89 mW, static drop 0.211%, wire 218,602 um (runs/excerpts/lane-signoff-4.txt). Runs ir-probe-base and ir-probe-g5 are flow/ir_probe.tcl on the placed top with the old grid and with the committed one; their figures are estimates of static drop, not timing (rebuild.rst).

Top-route-2 is ``make flow-top`` on the rebuilt lane's views with the new grid, repair margins and eco stage: its slack and hold are the flow's after global route and its repair, its DRC the eco route's count. Top-signoff-2 is the sign-off command's run of record on its eco database: SIGNOFF OPEN with 24 checks passed, DRC, LVS, routing, gatesim, power (96.74 mW) and constraints among them; setup at SS in func, TNS the sum over the 631 missing endpoints, hold the worst over every mode and corner (shift-mode hold on cmd_data). Port skew and VDD's drop now pass; setup, slew and capacitance are worse, from repeaters that repair made of delay cells (rebuild.rst).

Top-trial-6 is the top's tree and global route on the repair-cell, grid and clock fixes in a scratch folder, on the old lane views; lane-signoff-5 is the sign-off run of record on the lane rebuilt on those fixes and the core_rst_n budget; top-route-3 is the top rebuilt on its views, whose slack and hold are the flow's after global route and its repair and whose DRC is the detailed router's count; its eco stopped (repair_cells.rst).

Lane-rounds and top-rounds are the eco in rounds at commit 33b94c5: the lane's eco and views by make in a clone with the lane's earlier stages copied in, the top's eco by make with ``-o`` on the lane views of commit 473c1a0 (runs/eco_rounds.rst). Lane-signoff-6 (SIGNOFF PASS) and top-signoff-3 are their sign-off runs, and top-signoff-4 (SIGNOFF OPEN) is the top's on its GDS merged again with that lane; top-signoff-3's WNS is a lockup latch's crossing into a cfg_clk register, and its hold is shift at FF.

Lane-signoff-7 is the lane's sign-off run of record on the database of lane-signoff-6 with the functional constraints' bound on the lockup crossings (SIGNOFF PASS, 27 checks). Top-eco-margin20 rebuilt the top from its clock tree on the views of lane-signoff-6 with a 20% slew margin and three eco rounds: its WNS and TNS are round 2's reading of round 1's routed result, before repair, in the flow constraints at SS, and it was stopped in round 2's route. Top-rebuild is the eco again at 5% and two rounds on the same detailed route, by make; its DRC is the eco route's count. Top-signoff-5 is the sign-off run of record on it: setup at SS in func, TNS the sum over the 143 missing endpoints, hold the dac window at SS; it failed the clocks check on core_clk port skew, whose pending row was written after the run. Level-targets-4 is checks/level_targets.sh on lane-signoff-7 and top-signoff-5, with the same utilization, SLVT shares and channel widths as level-targets-3, and flat-timing-4 is checks/flat_timing.sh on the same two runs: func setup at SS, hold the dac window at the top pins (top_rebuild.rst).

Lane-rebuild-7 is the lane built again by make on a new machine's empty build folder at commit 612d0d1 (runs/new_machine.rst). Its slack, TNS and hold are the flow's, in the flow constraints at SS on the extraction of the first eco round's routed result, before the second round's repair; its eco changed as many cells in each round as lane-rounds did. Lane-signoff-8 is the sign-off run of record on it, started by ``make signoff``: SIGNOFF PASS, 28 checks, with lane-signoff-7's figures to the digit. Top-rebuild-2 is the top built by the same command on the rebuilt lane's views, stopped in its detailed route; its slack, TNS and hold are the flow's at SS before global route's repair, in the flow constraints with their flow-only scan paths.

Lane-signoff-9, top-rebuild-3 and top-signoff-6 are one ``make signoff`` at commit 8e3f1d9 on the build folder of the session before (runs/top_estimates.rst). Lane-signoff-9 is the lane's sign-off run again on lane-rebuild-7 (SIGNOFF PASS, 28 checks, lane-signoff-8's figures). Top-rebuild-3 is the top from its detailed route through the eco on placement estimates, on top-rebuild-2's global route; its slack, TNS and hold are the flow's at SS on the extraction of round 1's routed result, before round 2's repair, in the flow constraints with their flow-only scan paths, and its DRC is the eco route's count. Top-signoff-6 is the sign-off run of record on it: SIGNOFF OPEN, 27 checks; setup at SS in func, TNS the sum over the 134 missing endpoints, hold the dac window at SS. Top-signoff-7 is the same database signed off again with ``--record`` (``-j 10``, its own --out) once the pending rows held its figures (those of commit cbfe53c, written before it started and committed after), which wrote them to runs/signoff.csv: SIGNOFF OPEN, 26 checks passed and the record check not applicable, with top-signoff-6's figures. Flat-timing-5 and level-targets-5 are the same command's checks/flat_timing.sh and checks/level_targets.sh on lane-signoff-9 and top-signoff-6: func setup at SS, hold the worst of func and shift at SS (shift, 2 endpoints); the level targets miss as before only on the top's utilization (41.6% routed) and the plain column. Top-scan-shift-6 is the same command's scan shift of the top with its lanes, stopped at its 7,200 s limit and so failed (runs/top_estimates.rst).

Top-scan-shift-7 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` at commit 7745de3 on the final databases of top-rebuild-3 and lane-rebuild-7, with the top's limit at 14,400 s: it passed, 15 chains, in 7,182 s of simulation. Detour-probe-1 is flow/detour_probe.tcl on top-rebuild-3's final database against its detailed route. Top-eco-gr-1, top-eco-scale-1, top-eco-gr-2, top-eco-adj0 and top-eco-repeat-1 are single eco rounds on top-rebuild-3's eco database in scratch clones of commit 7745de3, each with the change that runs/top_repeaters.rst names, on 8 threads; the first four were stopped or stopped themselves before their route. Top-eco-scale-1's WNS and TNS are its setup repair's own final figures (1,012 endpoints); top-eco-gr-2's are on global-route estimates ("gr") before its setup repair, in the flow constraints with their flow-only scan outputs; top-eco-repeat-1's are the flow's at SS on the extraction before its repair. Top-repeat-signoff-1 is the sign-off command's slack, electrical and clocks checks alone on top-eco-repeat-1 (``--only``, so no sign-off): setup at SS in func, TNS the sum over its 59 missing endpoints, hold the dac window at SS; slew and port skew pass. Top-eco-repeat-2 is the eco stage of commit 8bfd934 (two rounds with repeaters) from top-rebuild-3's detailed route in a scratch clone on 6 threads; its slack, TNS and hold are the flow's at SS on the extraction of round 1's routed result, before round 2's repair, and top-repeat-signoff-2 is the sign-off command's slack, electrical and clocks checks alone on it: setup at SS in func over 99 endpoints, hold the dac window at SS, one pin 0.2 ps over the slew limit at SS and port skew 51.4 ps at SS. Lane-rebuild-8 is ``make flow-lane`` at commit 8bfd934, which ran the lane's eco and views again: its databases came out byte for byte as lane-rebuild-7's, so its slack, TNS and hold are lane-rebuild-7's, and lane-signoff-9 stands for it; the earlier fast and typical Liberty views, equal but for line order, were put back (runs/top_repeaters.rst).

Flat-timing-cases-6 is ``checks/run_cases.sh flat_timing`` on lane-signoff-9 and top-signoff-6 with the case flat_timing_fclk_late_ff of commit c4ed4a7 (the late fclk0 judged at FF): it failed window0_hold at FF as it must (-45.1 ps, where the design has +17.3 ps); the SS case again proved nothing. Top-rebuild-4 is ``make flow-top THREADS=12`` at commit 013d9f1, in which only the top's eco was out of date: three eco rounds with slew repeaters in 8,739 s; its slack, TNS and hold are the flow's at SS on the extraction of round 2's routed result, before round 3's repair, in the flow constraints with their flow-only scan paths, and its DRC is the eco route's count. Lane-signoff-10 is the lane's sign-off run on the lane GDS of lane-rebuild-8 (SIGNOFF PASS, 28 checks, lane-signoff-9's figures), which the top's levels check needs. Top-signoff-8 is the top's sign-off run on top-rebuild-4 before the pending rows were rewritten (SIGNOFF FAIL: the slew row no longer needed, levels and power before lane-signoff-10, and record); top-signoff-9 is the run of record, with ``--record``, at commit 1a0d44e with the rewritten rows (SIGNOFF OPEN, 27 checks passed; open: slack and clocks; runs/excerpts/top-signoff-9.txt). Setup is at SS in func, TNS the sum over the 35 missing endpoints, hold the dac window at SS. Flat-timing-6, level-targets-6, flat-timing-cases-7 and level-targets-cases-6 are the project's checks and their bad inputs on lane-signoff-10 and top-signoff-8 (flat_timing_fclk_late again proves nothing at SS, every other case failed its item as it must), whose layout and parasitics are those of top-signoff-9; flat-timing-6's hold is the dac window at the top pins at SS. Probe-shift-hold-1 is a report_checks probe in a shift SS session of the flat timing check (a scratch input, not a case): the one shift hold miss is cmd_valid into ``u_intake.timer_ok``, -0.45 ps (runs/top_repeaters.rst). Top-scan-shift-8 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` on the final databases of top-rebuild-4 and lane-rebuild-8, started beside top-signoff-8 on one core: it passed, 15 chains, 5,706 shift cycles, in 6,319 s of simulation. Mcp-probe-1 is sign-off's slack, exceptions and sdc checks on top-rebuild-4 from a scratch clone of commit e2d7279 whose top constraints add a two-cycle multicycle from the register port's address register into the two tables' registers, not committed (runs/top_repeaters.rst). Mcp-probe-2 is the same three checks at commit 58960b9, which commits the exception with its proof: the same figures, and exceptions and sdc pass; the top is not built on that commit.

Top-rebuild-5 is ``make flow-top THREADS=12`` at commit c9b732a, on which the table index's multicycle put every top stage from the floorplan out of date: three eco rounds with slew repeaters; its slack, TNS and hold are the flow's at SS on the extraction of round 2's routed result, before round 3's repair, in the flow constraints with their flow-only scan paths, and its DRC is the eco route's count. Top-signoff-10 is the sign-off run of record on it, with ``--record`` (SIGNOFF OPEN, 27 checks passed; open: slack and clocks; runs/excerpts/top-signoff-10.txt): setup at SS in func, TNS the sum over the 38 missing endpoints, hold the dac window at SS. Corr-probe-1 times top-signoff-10's worst path on the final database in the flow's constraints with the eco's round-3 extraction and with the sign-off run's SS parasitics; both read -65.7 ps. Corr-probe-2 times the same path on round 2's routed database with the round-3 extraction, as round 3's repair read it: -88.6 ps. Launch-root-probe-1 is the lane's clock tree stage in a scratch clone from lane-rebuild-8's placed database, with and without one buffer at the lclk mux ahead of the launch buffers, its window read on placement parasitics. Dac-bits-probe-1 is a report_checks session on mcp-probe-2's layout and parasitics (top-rebuild-4) that splits each of lane 0's 65 window paths at SS into the lane arc and the top's part: its WNS and hold are the window's worst setup and hold. Skew-probe-1 reads the clock of ``u_intake.i0_data[89]`` and ``[90]`` on top-rebuild-5's final database with the eco's round-1 extraction; reparent-probe-1 moves their leaf one level up on placement estimates (runs/table_index.rst). Flat-timing-7, level-targets-7, flat-timing-cases-8 and level-targets-cases-7 are the project's checks and their bad inputs on lane-signoff-10 and top-signoff-10: func setup at SS, hold the dac window at the top pins at SS; shift hold now passes at every corner (+4.0 ps at SS); the level targets miss as before on the top's utilization (41.8% routed) and the plain column; flat_timing_fclk_late again proves nothing at SS, and every other case failed its item as it must. Top-scan-shift-9 is ``make check-scan-shift LEVEL=drv_top SCAN_SHIFT_STAGE=final`` on the final databases of top-rebuild-5 and lane-rebuild-8, started beside top-signoff-10 on one core: it passed, 15 chains, 5,706 shift cycles, in 6,201 s of simulation.

Records: Sizing the lane (tones.rst), First placement of both levels (first_place.rst), Placement repair and lane views (placement_repair.rst), Top clock tree and global route probe (top_tree_probe.rst), Lane clock tree, routing and first full sign-off (lane_signoff_trial.rst), Flow to GDS and the top's routing probes (flow_to_gds.rst), The top routed, its first sign-off run and flat timing (top_route.rst), Rebuild from a clean checkout, the top's grid and the eco stage (rebuild.rst), Repair cells, the eco's parasitics, the strip's lowest rail and the memories' clock (repair_cells.rst), The eco in rounds (eco_rounds.rst), The top rebuilt on the lane's views, the scan-enable slew and the lockup crossings (top_rebuild.rst), A new machine: the lane rebuilt, and the cause of the top's GRT-0703 stop (new_machine.rst), The top's eco on placement estimates (top_estimates.rst), Routed detours and slew repeaters in the top's eco (top_repeaters.rst), The top built on the table index's multicycle, and where the dac window is lost (table_index.rst).

Fifo-slots-1 is checks/fifo_slots.sh at commit 6c65efa, once with the lane register of commit 8cf8eba (12 of 104 windows missed, all at SET 6) and once on the present register (PASS), and its bad input (48 missed, as it must). Bench-fill-1 is the sign-off command's bench check of both levels with the bench of commit 70a6ecf, on the lane register of commit 8cf8eba in a scratch copy (``fifo`` and ``resets`` failed at both levels) and at commit 70a6ecf (ten of ten at both levels). Ci-1 is ``.ci/run`` on a clean clone of commit 3aeba40 with an empty HOME and THREADS=4: 12 of 12 steps passed in about 26 minutes, among them the top's floorplan targets on its global placement. Lane-rebuild-9 is the lane from an empty build folder, ``make build/drv_lane/final.gds THREADS=12`` at commit ca64c41 and ``make flow-lane THREADS=12`` at commit c5d42b5; its slack, TNS and hold are the flow's at SS on the extraction of round 1's routed result, before round 2's repair. Lane-signoff-11 is the lane's sign-off run on it, with ``--record`` (SIGNOFF FAIL, 26 checks passed; failed: electrical, 28 scan-enable pins over the slew limit at FF; runs/excerpts/lane-signoff-11.txt), beside the lane's scan shift, which passed; its record was not kept. Probe-parent-1 is the eco's new port-register step on a scratch top placed on the placed lane's views with a plain tree (runs/fifo_fill.rst).

Lane-rebuild-10 is the lane from an empty build folder on a replaced machine: ``make build/drv_lane/final.gds THREADS=12`` at commit 69d5d88, ``make flow-lane THREADS=12`` there for the eco of three rounds with slew repeaters (commit 7d6db6b) and the views, and ``make flow-lane THREADS=12`` at commit c20d145 for the new split stage and the views; its slack, TNS and hold are the flow's at SS on the extraction of round 2's route, before round 3's repair. Lane-signoff-12 is the sign-off run on its eco result at commit 69d5d88 (SIGNOFF FAIL, 26 checks passed; electrical failed with 21 scan-enable pins over the slew limit at FF, worst 347.0 ps against 320 ps, on a buffer that round 3 made; its record was put back). Lane-signoff-13 is the sign-off run with ``--record`` at commit c20d145 after the split stage: SIGNOFF PASS, 27 checks passed, worst slew 313.8 ps at FF, static drop 0.211% (runs/excerpts/lane-signoff-13.txt), beside the lane's scan shift, which passed (3 chains, 2,188 shift cycles, 292 s). Both are in runs/fifo_fill.rst. Ci-3 is ``.ci/run`` on a clean clone of commit 36f997e with an empty HOME and THREADS=3, beside the top's build: 12 of 12 steps passed in about 31 minutes.

Top-rebuild-6 is ``make flow-top THREADS=12`` on the lane views of lane-rebuild-10: synthesis to the clock tree from an earlier ``make flow-top`` on the same flow inputs, stopped in global route; global route to the eco at commit 8cb438b, and the split stage at commit b27052f, which split no net; its slack, TNS and hold are the flow's at SS on the extraction of round 2's route, before round 3's repair, in the flow constraints with their flow-only scan paths, and its DRC is the eco route's count. Top-signoff-11 is the sign-off run on it with ``--record`` (SIGNOFF FAIL, 26 checks passed; failed: electrical, with no pending row; open: slack and clocks; runs/excerpts/top-signoff-11.txt), which renewed runs/signoff.csv; setup is at SS in func, TNS the sum over the 29 missing endpoints, hold the dac window at SS. Top-signoff-12 is the same command again on the same build (``-j 11 --record``, its own --out) with the pending rows rewritten from top-signoff-11's figures (those of commit c9ac37a, written before it started and committed after): SIGNOFF OPEN, 26 checks passed; open: slack, clocks and electrical, with top-signoff-11's figures (runs/excerpts/top-signoff-12.txt). Top-scan-shift-10 is checks/scan_shift.sh on a copy of the top's final database before the eco, a probe while the eco ran (15 chains, 5,728 shift cycles, PASS in 5,980 s); top-scan-shift-11 is the same on a copy of the eco's final database, whose netlist the split stage left byte for byte as it was: 15 chains, 5,728 shift cycles, PASS in 6,147 s of simulation. Flat-timing-8, level-targets-8, flat-timing-cases-9 and level-targets-cases-8 are the project's checks and their bad inputs on lane-signoff-13 and top-signoff-11: func setup at SS, hold the dac window at the top pins at SS; shift hold misses at FF on 2 endpoints (-1.3 ps) and passes at SS and TT; the level targets miss as before on the top's utilization (41.9% routed) and the plain column; flat_timing_fclk_late again proves nothing at SS, and every other case failed its item as it must. Flat-hold-probe-1 is checks/flat_timing.tcl in shift at FF on the same inputs, from a scratch wrapper that reports the worst hold paths before the session exits. All are in runs/fifo_fill.rst. Ci-4 is ``.ci/run`` on a clean clone of commit c9ac37a with an empty HOME and THREADS=8, beside the top's scan shift: 12 of 12 steps passed in about 24 minutes.

Skew-probe-2 reads the clock arrival and slew of the 158 command-link registers, and the leaves below y = 90 um, on top-rebuild-6's split database with the split's extraction at SS; leaf-probe-1 hangs leaf 448's registers on a new BUFx12f on the level-6 net at 30 to 90% of the way down, on placement estimates. Flat-hold-probe-2 is the close stage's flat session (flow/close_flat.tcl) in shift at FF with a full path report of dispatch 3's ``st_phase[16]`` into lane 3, and view-hold-probe-1 the same path through the lane's view in the flow's kit reading with the sign-off shift constraints; both read the split database with the close stage's extraction. Top-close-1 is ``make flow-top THREADS=12`` at commit cb7774d, the close stage on top-rebuild-6's split database (4,296 s; 24 cells changed; route 0 violations). Top-signoff-13 is the sign-off run on it with ``--record`` (SIGNOFF FAIL, 27 checks passed; failed: electrical, 9 pins over at SS made by the stage's register moves and one sizing; open: slack; runs/excerpts/top-signoff-13.txt): setup at SS in func, TNS over its 32 missing endpoints, hold the dac window at SS; hold at FF -0.5 ps on one endpoint. Flat-timing-9, level-targets-9, flat-timing-cases-10 and level-targets-cases-9 are the project's checks and their bad inputs on lane-signoff-13 and top-signoff-13. All are in runs/top_close.rst.

Top-scan-shift-12 is checks/scan_shift.sh on a copy of top-close-1's final database, started when the stage ended (15 chains, 5,728 shift cycles, PASS in 6,355 s of simulation). Top-close-2 is ``make flow-top THREADS=12`` at commit 95663f2, the changed close stage on the same split database (4,986 s; 26 cells changed; route 0 violations). Top-signoff-14 is the sign-off run on it with ``--record`` (SIGNOFF FAIL, 26 checks passed; failed: clocks, port skew 47.33 ps at FF on one branch's four registers, and electrical, one repeater input at 416 ps at SS; open: slack; runs/excerpts/top-signoff-14.txt), which renewed runs/signoff.csv: setup at SS in func, TNS over its 29 missing endpoints, hold at FF. Top-signoff-15 is the same command again on the same build with its own --out, with the rows for clocks and electrical written from top-signoff-14 and the slack row given the hold misses (SIGNOFF OPEN, 26 checks passed; open: slack, clocks, electrical, with top-signoff-14's figures; runs/excerpts/top-signoff-15.txt). Flat-timing-10, level-targets-10, flat-timing-cases-11 and level-targets-cases-10 are the project's checks and their bad inputs on lane-signoff-13 and top-signoff-14. All are in runs/top_close.rst. Top-scan-shift-13 is checks/scan_shift.sh on a copy of top-close-2's final database (15 chains, 5,728 shift cycles, PASS in 6,125 s of simulation). Ci-5 is ``.ci/run`` on a clean clone of commit 4d5d82f with an empty HOME and THREADS=8, beside the top's scan shift: 12 of 12 steps passed in about 23 minutes.

Close-round-probe-1, branch-cal-probe-1 and close-round-probe-2 are timing rounds (``close_rounds 0``) of the working tree of commit 16599a9's close stage, and scripts of their own, in scratch copies of the build: the first two on top-close-2's routed database, the third on top-rebuild-6's split database. Top-rebuild-7 is ``make build/drv_top/11_split.odb THREADS=12 -o build/drv_lane/views/drv_lane.lef`` at commit 5f660da, the top's eco and split again with the eco's parent step judging slew, on the lane views of lane-rebuild-10; its slack, TNS and hold are the flow's at SS on the extraction of round 2's route, before round 3's repair, and its DRC is the eco route's count. Lane-rebuild-11 is ``make flow-lane THREADS=12`` at commit 5f660da in a clean clone with a copy of the lane's build folder, beside top-rebuild-7: its databases, netlist, DEF and abstract came out byte for byte as lane-rebuild-10's, its GDS and parasitics differ in their dates and two Liberty views in line order, so the build folder keeps lane-rebuild-10's files with lane-rebuild-11's signatures, and its slack, TNS and hold are lane-rebuild-10's. Lane-signoff-14 is the lane's sign-off run on it with ``--record`` (SIGNOFF PASS, 27 checks; runs/excerpts/lane-signoff-14.txt), and lane-scan-shift-1 is checks/scan_shift.sh on its final database (3 chains, 2,188 shift cycles, PASS in 124 s). Top-close-3 is ``make flow-top THREADS=12 -o build/drv_lane/views/drv_lane.lef`` at commit 16599a9 on top-rebuild-7's split database (4,522 s; two rounds of 122 and 85 changed cells and a timing round; both routes 0 violations). Top-signoff-16 is the sign-off run on it with ``--record`` and the pending rows of top-signoff-15 (SIGNOFF FAIL, 26 checks passed; failed: clocks, for its pending row alone; open: slack and electrical; runs/excerpts/top-signoff-16.txt), which renewed runs/signoff.csv: setup at SS in func, TNS over its 45 missing endpoints, hold the dac window at SS; port skew 39.4 ps at FF and hold at FF +5.0 ps pass. Flat-timing-11, level-targets-11, flat-timing-cases-12 and level-targets-cases-11 are the project's checks and their bad inputs on lane-signoff-14 and top-signoff-16. Wire-probe-1 and wire-probe-2 read routed wires on copies of top-close-3's databases. All are in runs/top_close_rounds.rst. Top-scan-shift-14 is checks/scan_shift.sh on a copy of top-close-3's final database, started when the stage ended, beside the sign-off run and the checks (15 chains, 5,728 shift cycles, PASS in 3,020 s of simulation). Ci-6 is ``.ci/run`` on a clean clone of commit c72db9e with an empty HOME and THREADS=8, beside the next close run: 12 of 12 steps passed in about 15 minutes.
