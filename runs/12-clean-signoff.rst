..
   ===========================================================================
   12-clean-signoff.rst
   make signoff from a clean checkout, with the ECO stage
   ===========================================================================

############################################################
Run 12: make signoff with a swap-first ECO stage
############################################################

1 Run
=====

Run 12 is ``make signoff NUM_CORES=14`` in a fresh clone of commit
``1a1ec32`` with an empty ``build/``, started at 06:28. The only change to
the flow against run 11 at that commit is the detailed route's last
iteration, 14 instead of 6 (section 2). Before the ECO stage started, the
clone was brought to commit ``aced0e7``, whose changes are the ECO stage's
threshold-voltage swaps (``flow/eco.tcl``, ``flow/eco_swap.tcl``) and a
comment in the ``Makefile``; nothing that an earlier stage reads changed.
Before its whole sign-off run, the clone was brought to ``3699f79`` (the
pending rows of run 11 removed) and ``ef181d2`` (views rebuilt from this
layout, section 7). ``make signoff`` ended at 10:38, after 4 h 10 min, with ``signoff: 0
failed``.

2 Changes since run 11
======================

==============================  ==============================================  =================================
Run 11 report                   Cause                                           Change
==============================  ==============================================  =================================
22 markers after the route's    the route was bound to six iterations while     up to 14 iterations; the router
last iteration                  its markers still fell (83, 36, 22 in the       stops at the first with no
                                fourth to sixth)                                marker (``1a1ec32``)
hold -0.373 ps at FF, one       launching flop LVT, its capture flop 30 ps      the ECO stage swaps threshold-
scan hop                        later on another branch                         voltage flavours first, which
                                                                                moves no cell and changes no
                                                                                wire (``aced0e7``)
ECO route 1,788 markers after   the router's first iteration routes every net   the ECO routes only if a miss or
its first pass, 20 minutes a    of every window again (section 3)               a marker remains after the
pass                                                                            swaps
==============================  ==============================================  =================================

3 The ECO's detailed route on a routed database
===============================================

Three probes were run on run 11's databases on 12 threads, beside run 12.

- The ECO's own input (``5_4_eco_preroute.odb``: 10 changed nets and the
  14 nets of the markers without wires, the guides of every other net given
  back), routed with ``-droute_end_iter 1``: the first iteration reproduced
  run 11's ECO exactly, 0 markers at 20% of the windows, 671 at 30%, 1,108
  at 60%, 1,506 at 80% (the same counts as run 11's ECO); the probe was
  stopped in its second iteration. Track assignment reported 442,363 and
  331,868 wires, as the main route's did (442,364 and 331,868): the router
  assigns tracks to every net and its first iteration, which rips up every
  net of each window, routes the whole die again from the kept wires. Its
  first-iteration table (run 11's ECO log) has 551 M1 and 891 M2 spacing
  markers, which its second iteration left at 547 and 883.
- The routed database of run 11 without any change, with
  ``detailed_route -single_step_dr`` and two steps in the router's
  marker-driven rip-up mode (``drt::detailed_route_step_drt 7 0 8 32 32 8
  0.95 0 1`` and ``7 -2 8 64 64 8 0.95 0 1``): the steps ended at once and
  the wire stayed at 674,404 um. That mode rips up only where it already
  knows markers, and a fresh router session knows none, so it cannot repair
  the main route's markers either.
- Run 11's routed layout with the new ECO stage (section 5), the main
  route's markers set aside: four swaps, no route, then ``make final`` and
  ``signoff run --only slack``, which passed every item; only the pending
  row of run 11's hold miss failed, as the tool asks to remove it. The
  sign-off's setup slack stayed +14.5 ps and hold went from -0.373 to +1.514
  ps.

So an incremental route of a few nets costs this router a full pass over
the die, and run 11's stood at 1,466 markers after two passes. The ECO stage therefore
repairs with swaps, and leaves the markers to the main route's own later
iterations, in the router run that knows them.

Both spots of run 11's markers lie in lane 0 under an M5 VDD strap whose
via stacks reach down to the M2 rails; the first spot, at (99.5, 93.2) um,
is a cluster of eleven OA33x2 and four AND4 or AND5 cells, the tag compares
of entries 10 to 31 of the lane 0 queue, each seven pins in 0.54 um.

4 Stages up to global route
===========================

Synthesis, floorplan, placement, the clock tree and global route gave run
11's figures to the digit: 74,293 cells after synthesis, 83,893 cells and
+3.8 ps of setup and 8.5 ps of hold after the tree, 84,186 cells, +22.9 ps
of setup, 6.4 ps of hold at FF and no overflow after global route. The
stages ran in 56 minutes on 14 threads (run 11: 41 minutes, part on 6
threads), beside the probes of section 3.

5 Detailed routing
==================

Detailed routing took 2 h 14 min on 14 threads (peak 32.9 GB). Its first
seven iterations repeated run 11's, and the ninth, the router's first
"stubborn tiles" iteration, cleared the last 17 markers:

===========  ==========  =========
Iteration    Markers     Minutes
===========  ==========  =========
0            36,213      22.6
1            7,287       32.4
2            6,480       28.8
3            301         15.9
4            83          5.7
5            36          8.9
6            22          5.8
7            17          3.3
8            17          3.1
9            0           7.5
===========  ==========  =========

The wire is 674,408 um with 1,048,982 vias.

6 ECO stage
===========

Fill, the final database and GDS of the routed layout (variant ``route``)
took 13 minutes; the own clock report on it reads 309.0 ps to the latest
flop and 284.2 ps to the latest macro clock pin at SS. ``signoff run
--only parasitics -D variant=route`` wrote the sign-off's parasitics of
each corner, and the ECO stage read them::

   ---- routed, before the ECO ----
   slow   setup WNS     14.5 ps  TNS        0.0 ps  hold WNS     20.4 ps  TNS        0.0 ps
   fast   setup WNS    367.3 ps  TNS        0.0 ps  hold WNS     -0.4 ps  TNS       -0.4 ps

The layout before the ECO has run 11's timing, since the last iterations of
the route changed only the wires at the markers. The stage found five hold
endpoints below its 1.5 ps margin and swapped four launching flops from
LVT to RVT (``build/reports/eco/5_4_eco_swaps.txt``)::

   u_filter.g_bank[2].u_bank.held_data[17]   SDFHx1 L -> R   held_loading of bank 5, SI   -0.37 -> 9.03 ps
   u_filter.g_bank[2].u_bank.held_data[36]   SDFHx1 L -> R   bank 2 macro, wd_in[36]       0.33 -> 10.74 ps
   u_filter.g_bank[2].u_bank.held_data[24]   SDFHx1 L -> R   bank 2 macro, wd_in[24]       1.30 -> 9.20 ps
   u_filter.g_bank[10].u_bank.held_data[33]  SDFHx1 L -> R   held_data[3] of bank 13, SI   1.43 -> 10.60 ps

   slow   setup WNS     14.5 ps  TNS        0.0 ps  hold WNS     20.4 ps  TNS        0.0 ps
   fast   setup WNS    367.3 ps  TNS        0.0 ps  hold WNS      1.5 ps  TNS        0.0 ps
   eco: the main route left 0 markers
   eco: setup and hold met after 4 swaps and no marker: no cell moves and no net is routed again

The fifth endpoint (``wd_in[17]`` of bank 2's macro, 0.04 ps) was
repaired by the first swap, which shares its launching flop. The stage took
three minutes, and ``make final LATE_VARIANT=eco`` wrote the final
database and GDS of the variant ``eco`` in six more.

7 Views
=======

``make handoff LATE_VARIANT=eco`` built the GDS, netlist, SPEF, abstract
LEF and the timing models at SS, TT and FF from the ECO layout, and
``make check-views`` passed on them: every pin on its planned
edge, layer and span, and at each corner the model's port slacks within 25
ps of the flat block's (16.3 ps apart at most, the hold of the mesh outputs
at SS). The LEF is byte-equal to run 11's; 9 to 11 values of each Liberty
model moved, by at most 0.74% (SS), 0.63% (TT) and 0.25% (FF). The models
were copied to ``views/`` (commit ``ef181d2``) and the clone was brought to
that commit before its whole sign-off run started.

8 Sign-off
==========

The whole ``signoff run`` of ``make signoff`` (``build/signoff-full``,
variant ``eco``, 18 minutes, in the run's clone at commit ``ef181d2``)
ended::

   SIGNOFF PASS duffel_mcs: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

``lock`` is not applicable there only because the check found no locked
limits to compare from the run's clone; section 10 runs it in the
repository's own checkout, where it compares them.
Its figures: setup +14.5 ps, hold +1.514 ps, 674,408 um of wire, 12,126
um2 of cells, 118.98 mW, IR drop 1.955% on VSS and 1.81% on VDD,
routing 0 violations and 0 opens of 79,379 signal nets, LVS clean (metal
and vias traced to the cells' pins; the kit has no LVS deck), DRC clean on
the 71 of 352 windows that the deck ran, 24 of 24 gate-level runs.

Beside it, ``signoff run --record`` in a second clone sharing the run's
``build/`` (commit ``3699f79``, started while the views were being built)
wrote the 17 figures of ``runs/signoff.csv`` and passed every other check
but ``rebuilt``, which read the views while they were being written; that
second clone's commit still held run 11's models. The renewed figures are
in commit ``4427eeb``.

9 Own checks
============

``make own-checks LATE_VARIANT=eco`` on the final layout printed ``own
checks: 0 failed`` and ``make signoff`` then ``signoff: 0 failed``:

- clock report at SS in ``func`` and ``shift``, extraction read back:
  12,914 flops at 234.6 to 309.0 ps (skew 74.5 ps), the 20 macro clock
  pins at 264.0 to 284.2 ps, ``reg_clk`` at 56.7 to 58.0 ps; none above
  350 ps;
- 79,181 cells, 12,125.8 um2 without macros, SLVT 16.0% (limit 28%),
  LVT 25.8%, RVT 58.2%;
- floorplan check passed, 16 chains of 63 to 860 flops, every flop a scan
  flop and the 24 spare flops outside the chains;
- region density 67.1% and 66.8% in the lanes and 59.8% in the band at
  placement (limit 70%), 71.8%, 70.9% and 61.9% in the final layout;
- scan flush of all 16 chains on the final netlist and the four-state
  reset run passed.

Excerpts are in ``runs/12-own-checks.txt``, and the paths of least slack
of the release run's timing reports in ``runs/12-worst-paths.txt``.

10 Release run
==============

At commit ``4427eeb`` (views of ``ef181d2``, the renewed
``runs/signoff.csv``, no pending row), ``signoff run signoff/duffel_mcs.toml
--release`` on run 12's final layout, in the repository's own checkout so
that the lock is compared (``build/signoff-release``, 19 minutes), ended::

   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` 2 of 2, ``rebuilt`` 4 of 4 and ``record`` 19 of 19 among the
30. Its report marks the run as a release. The commit is tagged ``v1.0``
(``runs/release-1.0.rst``).

The layout is run 12's: its ``make signoff`` began at ``1a1ec32`` and took
the ECO stage at ``aced0e7`` and its whole sign-off at ``ef181d2``. Each
stage read the flow files that ``4427eeb`` holds (the commits after ``aced0e7`` change
documents, pending rows, views and recorded figures only), and the flow
repeated run 11's stages to the digit, so a fresh ``make signoff`` at
``4427eeb`` is expected to rebuild the same layout. A whole ``make
signoff`` there was not run. Its first stages were: in a fresh clone of the
tag ``v1.0`` with an empty ``build/``, ``make place`` and ``make cts
global-route`` (14 threads, 35 minutes) gave a synthesised netlist equal
to run 12's but for the clone's path in its source attributes, and
placement and clock-tree databases byte-equal to run 12's (SHA-1). The
global-route database differs in its bytes, while its guide file
(``route.guide``) is byte-equal to run 12's and its figures are the same
(+22.9 ps setup at SS, 6.4 ps hold at FF). Detailed routing and what
follows it were not repeated.

CI (``.ci/run`` with an empty ``HOME``, which runs ``make check``) passed at
``ac6b4b3`` and again at ``d6d0fb7`` (3 passed, 0 failed).

11 Before and after
===================

================================  =================  =================
Figure                            Run 11 routed      Run 12 final
================================  =================  =================
setup at SS                       +14.5 ps           +14.5 ps
hold at FF                        -0.373 ps          +1.514 ps
endpoints missing                 1                  0
routing markers                   22                 0
LVS                               4 shorts           clean
insertion delay, latest flop      309.0 ps           309.0 ps
cells, final netlist              79,181             79,181
SLVT share                        16.0%              16.0%
IR drop, VSS                      1.95%              1.955%
power                             118.98 mW          118.98 mW
wire                              674,404 um         674,408 um
sign-off verdict                  OPEN (26 passed)   PASS (30 passed)
================================  =================  =================

12 What was not run or stays weak
=================================

- The ECO stage's branch that adds or resizes cells and routes again was
  not needed and did not run; on this design its route reworks the whole
  die (section 3) and was stopped at 1,466 markers after two passes in run 11.
- The cause of the markers at (99.5, 93.2) um, a pin-dense cluster of
  tag-compare cells under a VDD strap, is not removed; the router's later
  iterations cleared them here, and a placement change could bring them
  back.
- The sign-off's DRC deck ran on its default sample of 71 of 352 windows.
- A whole fresh ``make signoff`` at the release commit was not run; its
  stages through global route were, and repeated run 12's (section 10).
