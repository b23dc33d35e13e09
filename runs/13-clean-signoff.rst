..
   ===========================================================================
   13-clean-signoff.rst
   First full run of release 1.0.1
   ===========================================================================

##########################################################
Run 13: first full run of release 1.0.1
##########################################################

1 Run
=====

Run 13 is ``make signoff NUM_CORES=14`` in a fresh clone of commit
``cbbc24d`` with an empty ``build/``, started at 21:25:44 UTC. The clone
was not moved while it ran. ``make signoff`` ended at 23:11:39, after
1 h 46 min, with ``signoff: 1 failed``: its whole sign-off run failed
``rebuilt`` alone, because the committed views were still those of a
development build (section 7). The views of this layout were then
committed (``9e99aea``), and run 14 repeated the whole level at that
commit as the release run of 1.0.1.

2 Changes since run 12
======================

The table below gives each change, its cause and where it is recorded.

==============================  ==============================================  ====================================
Report                          Cause                                           Change
==============================  ==============================================  ====================================
drop fed only at the chip's M8  the register files drew their current along     M6 straps every 5.4 um; the feed
crossings: 1.954% on VSS        M6 to the next M7 strap of their net            points in the sign-off's IR check
(placed estimate)                                                               (``runs/ir-feeds.rst``)
detailed route of 2 h 14 min    entry clock roots with the double-spacing       tree built with ``-apply_ndr none``;
(run 12)                        rule, side by side at the lanes' densest spots  clock gates and BUFx12 legalised
                                (section 3)                                     with two free sites each side
delivered SDCs source the       the block's own constraints were handed over    port constraints of each mode and
sign-off's helper; models                                                       corner from the clock ports; arcs
without the OCV                                                                 moved by the measured derate
==============================  ==============================================  ====================================

3 Detailed-route markers
========================

Run 12's placement was routed again from its global-route database
(``make place``, ``cts``, ``global-route`` at ``fa6f13c`` gave run 12's
figures to the digit), with a marker report after each iteration, on 11
threads. The first iteration ended with 36,213 markers after 21 min and
the second with 7,287 after 31 min, as in run 12. The second iteration's
markers, sorted by ``scripts/route_markers.py``, lie as below.

==================  =======  =============================================
Region              Markers  Densest 10.8 um tiles
==================  =======  =============================================
lane 0              2,773    (86.4, 86.4) 323, (97.2, 86.4) 269
band                2,114    (172.8, 129.6) 161, (183.6, 140.4) 119
lane 1              2,028    (140.4, 86.4) 158, (129.6, 97.2) 158
strips and fields   372
==================  =======  =============================================

Of the rules, M2 end-of-line keep-out (2,319), M4 end-of-line keep-out
(752), M3 spacing (588) and M1 spacing (408) lead. The markers per 5.4 um
tile rise with the pins per um2 (about 10 at 16 to 18 pins, 25 to 45 above
21) far more than with the cells' share of the rows. 14% of them stand over
the M5 strap pairs, about three times the density beside them.

The densest tiles of both lanes are at the north corners of the middle
field. There each lane's 32 entry clock gates stand within a few um,
placed at the centroid of their entries' registers, which is the same for
all of them, and the tree builder puts a root BUFx12 beside each gate and
four branch BUFx12 at the same four points for every entry (15 BUFx12 in
one 5.4 um tile). The root nets of the gated branches carried the builder's
double-spacing rule. Within the two spots, the entry clock nets are in 289
of the 1,338 markers, the double-spaced roots in 190 of them, and M4,
where the clock is routed, has as many markers as M2.

Two changes followed: the tree is built without the rule, and every clock
gate and BUFx12 is legalised with two free sites on each side. Their
effect was measured apart by routing run 13's own placement and grid with
the padding but with the rule, on 8 threads beside run 13's later stages.
The first iteration is compared below.

==================================  ==========  ========  ==========  ============
First iteration                     Markers     Threads   Minutes     Peak memory
==================================  ==========  ========  ==========  ============
run 12's placement, with the rule   36,213      11        21.2        28.5 GB
run 13's placement, with the rule   36,544      8         35.8        26.3 GB
run 13, without the rule            32,623      14        5.6         14.1 GB
==================================  ==========  ========  ==========  ============

The first iteration took 222, 247 and 66 CPU minutes. The rule on the
gated roots therefore set the router's time and memory, and the padding
alone changed nothing that can be measured. The probe with the rule was
stopped after its first iteration.

4 Stages
========

Each step of ``make signoff`` started at the time below
(``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
synthesis and placement                21:25:44     13.2
clock tree                             21:38:58     4.1
global route                           21:43:03     6.5
detailed route                         21:49:31     25.8
final layout before the ECO            22:15:19     6.8
sign-off parasitics before the ECO     22:22:08     3.1
ECO stage                              22:25:11     1.5
final layout of the ECO                22:26:43     6.6
views                                  22:33:20     15.1
sign-off run                           22:48:26     14.5
own checks                             23:02:54     8.8
=====================================  ===========  =========

Synthesis gave run 12's 74,293 cells. Placement put 67.1% and 66.8% of the
lanes' rows and 59.8% of the band in cells. The tree stage inserted 2,743
hold buffers (run 12: 3,135) and left setup at +2.1 ps and hold at -0.1 ps
at FF before global route, whose repair ended at +19.9 ps of setup at SS and
+9.6 ps of hold at FF with no overflow (run 12: +22.9 and +6.4 ps).

5 Detailed routing
==================

Detailed routing ended with no marker after its seventh iteration, in 19
min (23 min with pin access and the database), with a peak of 15.4 GB.

===========  ==========  ========  ===========  ==========
Iteration    Markers     Minutes   Run 12       Minutes
===========  ==========  ========  ===========  ==========
0            32,623      5.6       36,213       22.6
1            6,470       6.2       7,287        32.4
2            5,638       4.8       6,480        28.8
3            155         2.3       301          15.9
4            8           0.3       83           5.7
5            4           0.1       36           8.9
6            0           0.0       22           5.8
7 to 9                             17, 17, 0    13.9
===========  ==========  ========  ===========  ==========

The wire is 674,616 um with 1,041,115 vias.

6 ECO stage
===========

On the sign-off's parasitics the routed layout missed setup at SS by 21.3
ps on one path, from a victim register of the lane 0 picker to the enable
of a cancel FIFO clock gate, and hold at FF by 1.2 ps on macro write data::

   ---- routed, before the ECO ----
   slow   setup WNS    -21.3 ps  TNS      -50.4 ps  hold WNS     19.2 ps  TNS        0.0 ps
   fast   setup WNS    362.8 ps  TNS        0.0 ps  hold WNS     -1.2 ps  TNS       -2.3 ps
   ---- routed, after the swaps ----
   slow   setup WNS      3.8 ps  TNS        0.0 ps  hold WNS     19.2 ps  TNS        0.0 ps
   fast   setup WNS    362.8 ps  TNS        0.0 ps  hold WNS      1.8 ps  TNS        0.0 ps

Fifteen threshold-voltage swaps closed both: twelve filter flops from LVT
to RVT for hold, and the victim flop, one OA33x2 and one buffer to faster
flavours for setup (-21.28, -10.31, -4.41 and +3.81 ps at the gate's
enable). No cell moved and no net was routed again.

7 Views
=======

``make handoff`` wrote the LEF, the models and the six constraint files,
and ``make check-views`` passed. At SS every port group's slack at the
integration top was at most 0.1 ps below the flat block's, as at TT and FF:

::

   group      check        flat      model     diff
   mesh_in    setup       168.2      168.2     -0.0
   mesh_in    hold         36.3       36.2     -0.1
   mesh_out   setup       348.9      348.8     -0.1
   cmd_in     setup       113.1      113.0     -0.0
   reg_in     hold         50.7       50.6     -0.0
   check_views: model SS: pass

The LEF's obstructions now end at x = 213.833 um instead of 214.085 um;
pins and supply pins are unchanged.

Both failure paths of the check were run on this layout at SS
(``build/scratch`` of the run's clone). A copy of the views whose
``duffel_mcs_func_SS.sdc`` sources the sign-off's helper, and a copy whose
SS model was written without the derates (the Liberty session applying
the driver only), each failed:

::

   check_views: FAIL duffel_mcs_func_SS.sdc line 6 sources a file: source /opt/signoff/sdc.tcl
   check_views: model SS: 1 failures
   check-views: 1 failed

::

   check_views: FAIL mesh_in setup slack 197.3 ps in the model, 29.1 ps above the block's 168.2 ps at SS
   check_views: FAIL mesh_out setup slack 374.1 ps in the model, 25.2 ps above the block's 348.9 ps at SS
   check_views: FAIL reg_in hold slack 57.2 ps in the model, 6.5 ps above the block's 50.7 ps at SS
   check_views: model SS: 16 failures
   check-views: 1 failed

8 Sign-off
==========

The whole ``signoff run`` (``build/signoff-full``, 14.5 min) ended::

   SIGNOFF FAIL duffel_mcs (not signed off): 28 passed; failed: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compared the committed views of the development build with
this layout's and failed on all ten, as expected. Every other check
passed: setup +3.8 ps at SS, hold +1.813 ps at FF, routing clean, LVS
clean, DRC clean on the deck's 71 of 352 windows, 24 of 24 gate-level
runs, 119.04 mW.

The IR check fed each rail at the 280 points of ``power.sources``
(``signoff/duffel_mcs.feeds.toml``). The same layout was also judged with
every M7 strap fed over its whole pin (a configuration without the feed
table, ``--only power,ir``). Both are given below.

======  =========================  =========================  =========================================
Rail    Fed along the pins         Fed at the M8 crossings    Worst spot
======  =========================  =========================  =========================================
VDD     9.53 mV (1.36%)            9.77 mV (1.40%)            ``clkbuf_macro_1`` at (156.49, 27.81) um
VSS     8.74 mV (1.25%)            9.04 mV (1.29%)            ``clkbuf_macro_1`` at (156.49, 28.08) um
======  =========================  =========================  =========================================

The worst spot is the same in both, the buffer of a macro clock pin east of
the lane 1 register file, where the M1 and M2 rails run 8.6 um to the next
M5 strap, as the analysis of the placed design found. Feeding at the
crossings adds 0.23 mV on VDD and 0.30 mV on VSS, and leaves 4.2 mV and
5.0 mV to the 2% limit.

9 Own checks
============

``make own-checks`` printed ``own checks: 0 failed``:

- clock report at SS: 12,914 flops at 235.3 to 299.8 ps (skew 64.5 ps),
  the 20 macro clock pins at 266.8 to 294.7 ps, ``reg_clk`` at 57.1 to
  58.3 ps; none above 350 ps;
- 78,794 cells, 12,098.2 um2 without macros, SLVT 16.1%;
- floorplan check passed, 16 chains of 63 to 860 flops;
- region density 71.7% and 70.6% in the lanes and 61.9% in the band in
  the final layout;
- scan flush and four-state reset run passed.

10 What was not run or stays weak
=================================

- The padding of clock gates and BUFx12 showed no effect of its own on the
  router (section 3). It stays in the flow, which the release run repeats.
- Setup at SS rests on three swaps at one clock gate's enable; the routed
  layout before them was 41 ps below its global-route estimate on that
  path.
- The DRC deck ran on its default sample of 71 of 352 windows.
