..
   ===========================================================================
   11-clean-signoff.rst
   make signoff from a clean checkout, with the ECO stage
   ===========================================================================

############################################################
Run 11: make signoff with the ECO stage
############################################################

1 Run
=====

Run 11 is ``make signoff`` in a fresh clone with an empty ``build/``, on 14
threads from the clock tree on. Synthesis, floorplan and placement ran first
(``make place``, 6 threads) at commit ``4d277cb``. The clone was then
brought to commit ``20395b4`` and ``make signoff NUM_CORES=14`` took the
rest: ``make place`` found every stage up to date, and the tree, routing,
fill and GDS, the sign-off's parasitics of the routed layout, the ECO
stage, its fill and GDS, the views, the whole ``signoff run`` and the own
checks followed without a hand in between. Between the two commits no file
that synthesis, floorplan or placement reads changed in what it does:
``flow/scan_stitch.tcl`` moved its procedures into ``flow/scan_chains.tcl``,
and the two gave the same chains on run 10's placement. Before the ECO stage
started, the clone was brought to commit ``d518774``, whose only flow change
is the retry of the ECO's detailed route on DRT-1231 (section 6).

2 Changes since run 10
======================

Each change below answers a line of run 10's reports.

==============================  ==============================================  =================================
Run 10 report                   Cause                                           Change
==============================  ==============================================  =================================
setup -20.0 ps at SS, 168 of    five 17x7 products and their compares in one    one more evaluation stage, and
175 endpoints in the accuracy   cycle (26 cells), and the core reset in front   the reset gates only the write
unit                            of the counters' pick and adder                 enables (``456fad2``,
                                                                                ``1f3308e``)
7,670 hold buffers at the tree  chains stitched by location, 8,978 scan hops    chains stitched again in
stage, 4,851 on scan hops       across clock leaves                             clock-leaf order (``f6cd28c``)
skew 102.9 ps, 36 delay         226 clock gates clustered by 4 over 84 um,      gates clustered by 8 within
buffers                         which the latency balancer overshot             20 um (``f6cd28c``)
insertion delay 419.9 ps at SS  deep LVT tree, read without wire parasitics     SLVT clock buffers; the report
                                by the own report, which passed it              reads its extraction back
                                                                                (``f6cd28c``, ``b0c0e6d``)
routed setup 15.6 ps below      platform RC: M2 resistance 47% high, M4         fitted layer RC and a 22 ps
global route                    capacitance 12% low                             setup margin at global route
                                                                                (``9608c72``)
29 scan-enable leaves over      routed at up to 1.35 times their estimate       slew repaired to 74% of the
0.32 ns                                                                         limit at global route
ECO route: 1.4 million markers  every guide cleared, so the router took every   guides kept and restored
                                net again                                       (``e5642d6``)
==============================  ==============================================  =================================

The region-density limit follows the plan's restated 70% at placement
(``7830233``), and 240 spare gates and 24 spare flops are placed after
global placement (``330b40e``).

3 Stages
========

The table gives each stage's figures at SS (setup) and the worse of SS and
FF (hold), as the flow reported them with both corners loaded, and the
stage's own time. Synthesis, floorplan and placement ran on 6 threads, the
rest on 14.

===============  ========  =======  ========  ========  ========  =========  ========
Stage            Setup ps  TNS ps   Hold ps   Overflow  Cells     Area um2   Minutes
===============  ========  =======  ========  ========  ========  =========  ========
synthesis        --        --       --        --        74,293    10,450.3   5.3
floorplan        --        --       --        --        --        --         1.3
placement        +4.4      0        7.7 (1)   --        --        --         8.8
clock tree       +3.8      0        8.5       --        83,893    12,244.1   4.8
global route     +22.9     0        6.4       0         84,186    12,271.7   12.4
detailed route   --        --       --        --        --        --         134.8
===============  ========  =======  ========  ========  ========  =========  ========

(1) ideal clocks, SS only, from ``scripts/place_timing.tcl``.

The accuracy unit's extra stage and its write enables add 213 cells to
run 10's synthesis (74,080), and the starting utilization is 52.3%. The
lanes hold 67.1% and 66.8% of their rows at placement and the band 59.8%,
within the plan's 70%.

The tree stage restitched the chains (hops across clock leaves 8,661
before, 1,241 after) and its repair added 3,143 cells, against 7,670 hold
buffers in run 10. The hold buffers by stage and kind
(``make hold-report``) are:

===============  ==============  ==============  ==============
Stage            Run 10 total    Run 11 total    Run 11 on scan
                                                 hops
===============  ==============  ==============  ==============
clock tree       7,670           3,135           322
global route     8,227           3,351           345
===============  ==============  ==============  ==============

The scan-hop buffers fell from 4,851 to 322 at the tree stage, and all
hold buffers by 59%. The clock report on placement parasitics reads 245.2
to 316.6 ps at the flops (skew 71.4 ps) and 269.8 to 289.2 ps at the 20
macro clock pins (run 10: 323.1 to 432.0 and 377.9 to 408.3). Global route
repaired setup to its 22 ps margin with 59 slew buffers and 18 setup
buffers, and left every scan-enable leaf at or below 233.5 ps. It used
57% of M2, 58% of M3, 46% of M4, 25% of M5, 22% of M6 and 3% of M7, with
no overflow.

4 Detailed routing
==================

Detailed routing took 2 h 15 min on 14 threads (peak 34.6 GB) and ended
its seventh and last iteration with 22 markers:

===========  ==========
Iteration    Markers
===========  ==========
0            36,213
1            7,287
2            6,480
3            301
4            83
5            36
6            22
===========  ==========

The 22 markers (shorts, end-of-line keep-outs, spacing and cut spacing on
M2, M3 and V3) sit in two spots of lane 0 beside the top of the middle
field, at (99.5, 93.2) and (89.9, 89.1) um. Run 10 ended with none at its
fifth iteration. The wire is 674,404 um (run 10: 695,584). The ECO stage
takes the nets of these markers again (section 6).

5 Routed layout before the ECO
==============================

Fill, the final database, netlist, parasitics and GDS of the routed layout
(variant ``route``) took 24 minutes, most of it in the final report's
extraction. The clock report, with the extraction read back, gives:

=========  ======  ========  ========  ========  =========
Clock      Sinks   Min ps    Max ps    Skew ps   Over 350
=========  ======  ========  ========  ========  =========
clk        flops   see (1)   309.0     --        0
clk        macros  --        284.2     --        0
reg_clk    flops   --        58.0      --        0
=========  ======  ========  ========  ========  =========

(1) the routed minimum and skew are given for the final layout in section 7.

The latest flop is ``g_lane[1].u_queue.g_bank[13].row_q[12]`` and the
latest macro clock pin ``u_filter.g_bank[15].u_bank.u_sram.u_macro/clk``,
in both modes. ``signoff run --only parasitics -D variant=route`` (5
minutes) wrote the sign-off's parasitics of each corner, and the ECO stage
read them::

   ---- routed, before the ECO ----
   slow   setup WNS     14.5 ps  TNS        0.0 ps  hold WNS     20.4 ps  TNS        0.0 ps
   fast   setup WNS    367.3 ps  TNS        0.0 ps  hold WNS     -0.4 ps  TNS       -0.4 ps
   setup violations 0  hold violations 1

Detailed routing cost 8.4 ps of the global route's +22.9 ps (run 10: 15.6
ps of -4.4 ps), within the 22 ps margin. Hold at FF moved from +6.4 ps to
-0.4 ps on one scan hop (``u_filter.g_bank[5].u_bank.held_loading/SI``).

6 ECO stage
===========

The ECO stage read the routed database with its 985,469 guides, set them
aside, found no slew or setup to repair, and repaired hold to its 3 ps
margin at nine endpoints (from -0.373 ps to +3.184 ps on its estimate).
Five cells moved in legalisation, every unchanged cell locked. It took the
wires off 10 changed nets and the 14 nets of the main route's 22 markers,
found no pin without an access point, routed those nets globally and gave
79,243 nets their guides back before the detailed route.

The detailed route of the ECO then ran on 14 threads: its first iteration
took every net's wires through the router again and ended with 1,788
markers after 21 minutes, and its second pass ended with 1,466 after 17
more. At that rate the route would not have ended within the session, and
with a sign-off run started beside it the machine ran out of memory (45 of
47 GB used), so the ECO was stopped at 10% of its third iteration, and
``make signoff`` with it. No ECO layout exists from this run, and the views,
the whole sign-off of the ECO layout and the own checks of it were not
run. What was judged instead is the routed layout before the ECO
(section 7).

The ECO's route keeps every wire of the routed nets, yet its first pass
left 1,788 markers where the main route's sixth pass had 22, and each pass
over the whole die takes as long as one of the main route's. Why the
router reworks the whole layout with the guides and wires unchanged was
not traced; the markers' places were not read.

7 Sign-off of the routed layout
===============================

The whole ``signoff run -D variant=route`` of the routed layout before the
ECO (``build/signoff-route``, run in a second clone of commit ``a12a6fd``
that shares the run's ``build/``, 23 minutes) ends::

   SIGNOFF FAIL duffel_mcs (not signed off): 23 passed; failed: routing,
   lvs, electrical, rebuilt, record; open: slack; not applicable: lock,
   frozen, antenna, levels, faults

By class:

- routing: the router's checker finds the main route's markers again, all
  in the two spots of lane 0 (for example ``Lef58CutSpacingTable`` on V3
  between ``_025396_`` and ``net14394`` at (99.531, 93.204) um, and end-of-
  line keep-outs on M2 and M3 at (99.855, 93.069) um).

- slack: setup met at every corner in both modes, +14.5 ps at SS. Hold
  misses by 0.373 ps at FF in ``func`` and ``shift`` on one scan hop, from
  ``u_filter.g_bank[2].u_bank.held_data[17]`` to the SI pin of
  ``u_filter.g_bank[5].u_bank.held_loading``; the next two endpoints hold
  by 0.04 and 0.34 ps.
- lvs: four shorts (``VDD`` to ``_034812_``, ``_006927_`` to ``_025396_``
  to ``_025397_``, ``_006968_`` to ``_034158_``, ``_001008_`` to
  ``net14394``), the nets of the main route's 22 markers.
- electrical: every item passes, scan-enable leaves included; only the
  pending row of run 10 fails, which the tool asks to remove.
- rebuilt: no views were built, since ``make signoff`` stopped in the ECO.
- record: cell area (12,126 against 12,430 um2), setup slack (+0.0145
  against -0.0200 ns) and wire length (674,400 against 695,580 um) moved by
  more than 2% from run 10's ``runs/signoff.csv``.
- goals pass, the outline's area, width and height and the bandwidth among
  them. Power is 118.98 mW.
- placement, design, size, structure, grid, equiv, crossings, bench,
  macros, coverage, parasitics, corners, gatesim (24 of 24), power, drc,
  rtl, mutants, ir, clocks, constrained, exceptions and sdc pass. IR drop is 1.81% on VDD and 1.95% on VSS, a
  margin of 0.05 points on VSS against the specification's 2% (run 10:
  1.96%).

The 50 worst setup endpoints at SS in ``func`` lie between +14.5 and +26.2
ps. Grouped by the units of their start and end points:

===============================  =====  ==========================================
Start to end                     Count  Path
===============================  =====  ==========================================
accuracy to accuracy             28     ``eval_active`` to ``used_count``: the
                                        restart of the evaluated source's counters
ingress to lane 1 queue          16     ``lookup_line`` across the band to the
                                        entries of lane 1
ingress to cancel clock gates    3      ``lookup_line`` to the FIFO gates' enables
registers to lane 1 picker       3      drop ages to the victim choice
===============================  =====  ==========================================

Run 10's worst groups, the compare cycle and the reset into the counters,
are gone from the list.

8 Own checks
============

``make own-checks LATE_VARIANT=route`` on the routed layout reports the
clock within 350 ps in both modes (309.0 ps to the latest flop, 284.2 ps to
the latest macro clock pin, 58.0 ps on ``reg_clk``), 79,181 cells with
16.0% SLVT, the floorplan check passing and region density within 70% at
placement (lanes 67.1% and 66.8%, band 59.8%); the routed layout holds
71.8% and 70.9% in the lanes and 61.9% in the band (run 10: 71.9%, 72.5%
and 65.4%). The scan flush of all 16 chains and the four-state reset run
pass on the routed netlist, and the run printed ``own checks: 0 failed``.
Excerpts are in ``runs/11-own-checks.txt``.

Against the pending rows of the commit that ran it, electrical failed only
on its stale row, which is removed; routing, LVS, rebuilt and record are
now listed in ``signoff/pending`` with run 11's figures, so that the same
layout would end ``SIGNOFF OPEN``. ``runs/signoff.csv`` is renewed from
this layout by ``signoff run --record`` (section 10).

9 Before and after
==================

The main figures of the layout that each run judged are given below.

================================  ===============  ===============
Figure                            Run 10 routed    Run 11 routed
================================  ===============  ===============
setup at SS                       -20.0 ps         +14.5 ps
hold at FF                        -4.3 ps          -0.373 ps
endpoints missing                 175 + 3          1
slew pins over 0.32 ns            29               0
insertion delay, latest flop      419.9 ps         309.0 ps
hold buffers, tree stage          7,670            3,135
cells, final netlist              84,015           79,181
SLVT share                        10.1%            16.0%
routing markers                   0                22
IR drop, VSS                      1.96%            1.95%
power                             117.6 mW         118.98 mW
wire                              695,584 um       674,404 um
================================  ===============  ===============

What failed or was not checked: the ECO stage did not finish, so there is
no layout with the hold miss and the markers repaired; no views were built
from run 11; the release run was not made. The cause of the ECO router's
whole-die rework was not traced.

10 Recorded figures and views
=============================

``signoff run -D variant=route --record`` of the same layout, at commit
``ccb28e0`` in the second clone, ended ``SIGNOFF FAIL: 24 passed; failed:
record; open: routing, lvs, slack, rebuilt`` and wrote the 17 figures of
``runs/signoff.csv``; the record check failed only on its own pending row,
which then left ``signoff/pending``. ``make handoff LATE_VARIANT=route``
in the run's clone built the views of this layout, byte-equal to a second
build of them in another folder, and ``make check-views`` passed on them.
They replace run 10's in ``views/`` (commit ``36f25f7``), and
``signoff run --only rebuilt`` then passed 4 of 4.

A whole ``signoff run -D variant=route`` of the same layout at commit
``36f25f7`` (``build/signoff-final``, 24 minutes) then ended::

   SIGNOFF OPEN duffel_mcs (not signed off): 26 passed; open: routing,
   lvs, slack; not applicable: lock, frozen, antenna, levels, faults
