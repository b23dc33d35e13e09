..
   ===========================================================================
   runs.rst
   Table of flow runs of duffel_mcs
   ===========================================================================

##################
Duffel-MCS runs
##################

1 Runs
======

Each run of the flow is listed below with the stage that it reached.
Slacks are at SS with the locked uncertainty and the 5% and 10% derates.
Synthesis slacks are the floorplan's wire-load estimate (run 01) or timing
without wires (run 03). Placement slacks use placement parasitics and ideal
clocks. From run 06 on, clocks are propagated after the tree, the slacks
use placement or global-route parasitics by stage, and hold is the worse of
SS and FF. Run 07 routed the tree of run 06a. Overflow is the global
placement's up to run 05 and the global router's from run 07. Run 08 is the
first run of the frozen RTL; its placement cell count is before the tree
and its synthesis row gives the area that fixed the outline. Its DRC counts
are the detailed router's violations after its first pass, since neither
detailed route has finished. Run 09 is the first detailed route to finish
(bound to six iterations); its routed slacks use the flow's own extraction
with one RC corner, and its DRC figure is the router's markers. Run 10 is the
first ``make signoff`` from a clean checkout to reach GDS and the whole
sign-off; its routed row is the layout before the ECO stage. Run 11 is the
first ``make signoff`` with the ECO stage in it; its routed row is the
sign-off's figures of the layout before the ECO, whose route was stopped
after its second pass. Run 12 repeated run 11's stages to global route to
the digit; its routed and final rows are the sign-off's figures, and its
final layout is release 1.0. Run 13 is the first full run of release
1.0.1, and run 14 its release run, which repeated it. Run 19 is a trial at
a 1.111 ns period, and its slacks are at that period. Runs 22 to 27 are
built and repaired at 1.111 ns, and their slacks are at that period; their
final rows are the sign-off's figures of the DDR5-7200 configuration. Run
24 is the release run of 2.0, and run 25 a trial of the tree on its
placement that stopped at global route. Run 26 is a breakdown of run 24's
power and has no row. Run 27 is the layout of release 2.1, and run 28 its
release run. Run 29 is the layout of release 2.2, whose ECO stage and later
steps were run again by hand after its first sign-off, and run 30 its
release run, one ``make signoff`` that rebuilt it. Run 29's tree and
global-route cell counts and areas are the flow's own, tap cells
included; its routed and final ones are the final netlist's cell report
(``make own-checks``), which has no tap cells.

===  ======================  =====  ============  ========  =======  =======  ========  ======  =========  =======
Run  Netlist                 Depth  Stage         WNS ps    TNS ns   Hold ps  Overflow  DRC     Area um2   Cells
===  ======================  =====  ============  ========  =======  =======  ========  ======  =========  =======
01   RTL before landing      40     synthesis     -1,283.6  -196.8   --       --        --      13,098     101,545
02   RTL before landing      40     placement     -1,641.9  -463.7   7.5      0.099     --      14,888     112,163
03a  full RTL                32     synthesis     212.0     0.0      --       --        --      10,284     73,587
03b  full RTL                40     synthesis     31.3      0.0      --       --        --      11,937     85,332
04   full RTL                32     placement     3.5       0.0      7.6      0.100     --      11,351     77,420
05   RTL with merged flag    32     placement     -5.2      -0.005   7.5      0.099     --      11,537     78,524
06a  RTL with merged flag    32     clock tree    -0.5      -0.0005  -1.2     --        --      13,011     94,763
06b  RTL with merged flag    32     clock tree    -0.4      -0.0004  -0.2     --        --      12,982     94,316
07   RTL with merged flag    32     global route  -42.4     -0.072   17.6     0         --      13,052     95,302
08   frozen RTL              32     synthesis     --        --       --       --        --      10,380     74,080
08   frozen RTL              32     placement     11.6      0.0      7.6      --        --      --         72,872
08   frozen RTL              32     clock tree    0.1       0.0      8.7      --        --      --         --
08   frozen RTL              32     global route  -0.2      -0.0002  9.9      0          --      12,486     88,004
08   frozen RTL              32     route pass 1  --        --       --       --        51,015  --         --
08   frozen RTL, new layer   32     global route  0.2       0.0      9.1      0          --      12,487     88,015
     cuts (variant route)
08   same                    32     route pass 1  --        --       --       --        37,243  --         --
09   frozen RTL, straps      32     placement     11.6      0.0      7.6      --        --      --         72,872
     every 10.8 um
09   same                    32     clock tree    0.1       0.0      8.7      --        --      12,457     87,622
09   same                    32     global route  -0.0      -0.0000  -1.8     0         --      12,490     88,060
09   same                    32     route pass 1  --        --       --       --        36,044  --         --
09   same                    32     detailed      -48.7     -0.423   0.1      --        18      12,490     88,060
                                    route
10   frozen RTL, banks       32     placement     1.0       0.0      7.7      --        --      --         --
     0.192 um apart
10   same                    32     clock tree    -0.6      -0.0006  8.4      --        --      12,527     88,396
10   same                    32     global route  -4.4      -0.018   1.2      0         --      12,576     89,020
10   same                    32     route pass 1  --        --       --       --        34,759  --         --
10   same                    32     detailed      -20.0     -1.140   -4.3     --        0       12,576     89,020
                                    route
11   accuracy stage added,   32     synthesis     --        --       --       --        --      10,450     74,293
     leaf-order chains
11   same                    32     placement     4.4       0.0      7.7      --        --      --         --
11   same                    32     clock tree    3.8       0.0      8.5      --        --      12,244     83,893
11   same                    32     global route  22.9      0.0      6.4      0         --      12,272     84,186
11   same                    32     route pass 1  --        --       --       --        36,213  --         --
11   same                    32     detailed      14.5      0.0      -0.4     --        22      12,126     79,181
                                    route
11   same                    32     ECO route     --        --       --       --        1,466   --         --
                                    pass 2
12   same, route to 14       32     global route  22.9      0.0      6.4      0         --      12,272     84,186
     iterations
12   same                    32     detailed      14.5      0.0      -0.373   --        0       12,126     79,181
                                    route
12   same, swap-first ECO    32     ECO, final    14.5      0.0      1.514    --        0       12,126     79,181
13   same, M6 straps every   32     clock tree    2.1       0.0      -0.1     --        --      12,217     83,507
     5.4 um, tree without
     the double-spacing
     rule
13   same                    32     global route  19.9      0.0      9.6      0         --      12,244     83,799
13   same                    32     route pass 1  --        --       --       --        32,623  --         --
13   same                    32     detailed      -21.3     -0.050   -1.2     --        0       12,098     78,794
                                    route
13   same, 15 swaps          32     ECO, final    3.8       0.0      1.813    --        0       12,098     78,794
14   same, release run       32     global route  19.9      0.0      9.6      0         --      12,244     83,799
14   same                    32     ECO, final    3.8       0.0      1.813    --        0       12,098     78,794
15   1.1 patch on spares     32     global route  3.8       0.0      1.8      0         --      12,098     78,794
15   same                    32     ECO, final    3.5       0.0      1.643    --        0       12,098     78,794
16   same, release run       32     ECO, final    3.5       0.0      1.643    --        0       12,098     78,794
19   release 1.1 rebuilt,    32     ECO, final    -61.5     -22.190  1.64     --        --      12,098     78,794
     timed at 1.111 ns
19   main, trial, 1.111 ns   32     placement     2.2       0.0      7.5      --        --      --         73,305
22   main at 1.111 ns, pins  32     placement     0.9       0.0      7.6      --        --      --         --
     placed by the flow
22   same                    32     clock tree    0.9       0.0      10.0     --        --      12,225     83,739
22   same                    32     global route  21.2      0.0      10.0     0         --      12,246     83,948
22   same                    32     route pass 1  --        --       --       --        32,957  --         --
22   same                    32     detailed      -5.9      -0.027   -4.0     --        0       12,100     78,943
                                    route
22   same, 9 swaps           32     ECO, final    6.5       0.0      2.138    --        0       12,100     78,943
23   same, pins of release   32     placement     4.9       0.0      7.5      --        --      --         --
     1.1
23   same                    32     clock tree    11.0      0.0      5.0      --        --      12,274     84,476
23   same                    32     global route  22.2      0.0      10.0     0         --      12,292     84,636
23   same                    32     route pass 1  --        --       --       --        34,123  --         --
23   same                    32     detailed      -14.7     -0.093   3.6      --        0       12,146     79,631
                                    route
23   same, 17 swaps          32     ECO, final    2.4       0.0      3.578    --        0       12,146     79,631
24   same, release run       32     ECO, final    2.4       0.0      3.578    --        0       12,146     79,631
25   gates split and made    32     clock tree    11.2      0.0      9.4      --        --      12,185     83,750
     leaves, trial
25   same                    32     global route  19.3      0.0      4.7      0         --      12,226     84,002
27   macro clocks gated      32     placement     -3.3      -0.005   7.7      --        --      --         --
27   same                    32     clock tree    -0.7      -0.001   1.0      --        --      12,302     84,823
27   same                    32     global route  14.6      0.0      10.0     0         --      12,320     84,970
27   same                    32     route pass 1  --        --       --       --        32,613  --         --
27   same                    32     detailed      -28.4     -0.323   1.1      --        0       12,174     79,965
                                    route
27   same, 28 swaps          32     ECO, final    2.6       0.0      1.694    --        0       12,174     79,965
28   same, release run       32     ECO, final    2.6       0.0      1.694    --        0       12,174     79,965
29   core reset mask         32     placement     15.9      0.0      7.7      --        --      --         --
29   same                    32     clock tree    0.6       0.0      9.5      --        --      12,355     85,204
29   same                    32     global route  21.4      0.0      10.0     0         --      12,378     85,416
29   same                    32     route pass 1  --        --       --       --        33,762  --         --
29   same                    32     detailed      -36.6     -0.268   1.7      --        0       12,232     80,411
                                    route
29   same, 16 swaps, four    32     ECO, final    3.2       0.0      1.676    --        0       12,232     80,411
     clock sinks moved
30   same, release run       32     ECO, final    3.2       0.0      1.676    --        0       12,232     80,411
===  ======================  =====  ============  ========  =======  =======  ========  ======  =========  =======

Area is the standard-cell area (synthesised, or placed with scan, buffers
and taps) and excludes the 11,704 um2 of macros.

2 Records
=========

The records below hold the tool's lines, the diagnosis and the fix of each
run that decided something.

===============================  ================================================
Record                           Decision
===============================  ================================================
01-synthesis-q40.rst             twice the planned size; floorplan repair removed
02-place-q40.rst                 supplies connected, setup repair after
                                 legalisation, RTL paths reported
03-synthesis-fit.rst             QUEUE_DEPTH 32 is nearest 52,000 cells
04-place-q32.rst                 placement meets setup at SS; lanes above 60%
05-place-scan-enable.rst         scan_en free in the flow; keep-out check on
                                 legal cells only
06-cts.rst                       macros on clock buffers of their own, all
                                 clock pins within 350 ps; hold margin costs a
                                 buffer on most scan hops
07-global-route.rst              no overflow on M2 to M7; an RTL path of the
                                 accuracy unit misses by 42 ps; detailed
                                 routing not started
08-first-full-pass.rst           RTL freeze and outline; hold margin of 10 ps
                                 halves the hold buffers; stages of make signoff
                                 one by one
09-clean-signoff.rst             straps every 10.8 um halve detailed routing;
                                 router bound to six iterations; stacked banks
                                 need a gap; make signoff from a clean checkout
                                 stopped in detailed routing; final layout
                                 signed off but for routing, LVS, setup and
                                 slew; the ECO stage's routing fails
10-clean-signoff.rst             banks 0.192 um apart route clean; make signoff
                                 from a clean checkout reaches GDS and the whole
                                 sign-off; routing and LVS pass; setup -20 ps,
                                 hold -4.3 ps and slew left to the ECO stage,
                                 which now routes only what it changed
11-clean-signoff.rst             accuracy stage, leaf-order chains, clustered
                                 gates and SLVT clock buffers: insertion delay
                                 309.0 ps routed, hold buffers down 59%; the
                                 ECO stage keeps the guides and runs in make
                                 signoff
12-clean-signoff.rst             the route to its ninth iteration ends with no
                                 marker; the ECO stage swaps four flops to RVT
                                 and routes nothing; make signoff ends SIGNOFF
                                 PASS; the ECO router reworks the whole die
release-1.0.rst                  release 1.0: signoff run --release PASS at
                                 4427eeb, tag v1.0, views delivered
grt-correlation.txt              global-route estimate against run 10's
                                 extraction by layer and on the 100 worst
                                 endpoints; sets the fitted layer RC
ir-feeds.rst                     drop fed only at the chip's M8 crossings;
                                 M6 straps every 5.4 um; the M8 grid asked
                                 of the chip
13-clean-signoff.rst             the double-spacing rule on the gated clock
                                 roots set the router's time: detailed route
                                 in 23 min instead of 2 h 14 min; drop 1.40%
                                 fed at the M8 crossings; views of 1.0.1
14-release-run.rst               make signoff at 9e99aea rebuilds run 13's
                                 layout in 1 h 43 min and passes with the
                                 committed views; signoff run --release PASS
release-1.0.1.rst                release 1.0.1: tag v1.0.1 on 9e99aea, views
                                 delivered
15-eco-release-1.1.rst           STATUS[7:4] on 19 spare gates; the router's
                                 pass over the whole die explained; changed nets
                                 routed with the main route's arguments; ECO
                                 sign-off PASS with frozen and equiv; views 1.1
16-release-run-1.1.rst           make signoff at fec297d on run 14's layout
                                 repeats run 15's ECO in 1 h 07 min, both
                                 configurations pass; signoff run --release PASS
release-1.1.rst                  release 1.1: tag v1.1 on fec297d, views
                                 delivered
16-worst-paths.txt               release 1.1's worst setup and hold paths at SS
                                 and FF in func and shift, from run 16's
                                 sign-off reports
18-check-views-shift.rst         check-views in func and shift; the case on
                                 scan_en moved to the scan flops so gated
                                 registers are timed; both releases' views
                                 within 0.1 ps, none optimistic
19-trial-900mhz.rst              release 1.1's layout rebuilt and timed at
                                 1.111 ns misses by 61.5 ps, mostly by clock
                                 skew; main's sources placed at 1.111 ns meet
                                 by 2.2 ps; cause and fix by group
19-trial-900mhz-paths.txt        worst endpoints and paths of run 19, written
                                 by scripts/trial_summary.py
20-bench-register-accesses.rst   testbench run of the register accesses during
                                 traffic; NOTICE_LOST's count cycle specified
                                 as the block counts it; no RTL change
21-bench-sweep-fix.rst           reg_drop and reg_c0_write strengthened; the
                                 filter sweep handed each word out a period
                                 early and now starts at word 255
22-layout-1111.rst               first layout at 1.111 ns: two RTL changes that
                                 keep every cycle, +6.5 ps after nine swaps, both
                                 grades pass but the pins moved
23-layout-2.0.rst                the layout of release 2.0, pins at release
                                 1.1's positions; clock tree, groups, swaps
24-release-run-2.0.rst           make signoff at 2a43f0a rebuilds run 23's
                                 layout; both configurations pass; signoff run
                                 --release PASS for both
release-2.0.rst                  release 2.0: tag v2.0 on 2a43f0a, SHA-1 of
                                 the final files, views delivered
25-clock-gates-trial.rst         third tree: gates split and made leaves; gate
                                 lead 55.1 ps at the tree stage, groups
                                 unchanged but the cancel FIFO; both clock-tree
                                 targets pending
26-power-breakdown-2.0.rst       release 2.0's power by kind and unit: the 20
                                 macro clock pins take 48.5 mW at DDR5-7200;
                                 macro clock gates taken first
27-layout-2.1.rst                layout of release 2.1 with the macro clocks
                                 gated: 83.41 mW at DDR5-7200, setup +2.551 ps
                                 after 28 swaps
28-release-run-2.1.rst           release run of 2.1: run 27's layout rebuilt,
                                 SIGNOFF PASS and --release PASS for both
release-2.1.rst                  release 2.1: tag v2.1 on 34a3d12, SHA-1 of
                                 the final files, views delivered
29-layout-2.2.rst                layout of release 2.2 with the core reset
                                 mask, from a clean clone; ECO stage moves
                                 four clock sinks over the slew limit; setup
                                 +3.210 ps after 16 swaps, both grades pass
30-release-run-2.2.rst           make signoff at 6564749 rebuilds run 29's
                                 layout in 2 h 25 min; both configurations
                                 pass; signoff run --release PASS for both
release-2.2.rst                  release 2.2: tag v2.2 on 6564749, SHA-1 of
                                 the final files, views delivered
===============================  ================================================
