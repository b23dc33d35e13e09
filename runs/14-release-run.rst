..
   ===========================================================================
   14-release-run.rst
   Release run of 1.0.1 from a clean checkout
   ===========================================================================

##########################################################
Run 14: release run of 1.0.1
##########################################################

1 Run
=====

Run 14 is ``make signoff NUM_CORES=14`` in a fresh clone of commit
``9e99aea`` with an empty ``build/``, started at 23:08:18 UTC. The commit
holds the views that run 13 built, and the clone was not moved while it
ran. ``make signoff`` ended at 00:51:26 after 1 h 43 min with ``signoff: 0
failed``. A probe of run 13 and two scratch checks of run 13's layout ran
beside its first 20 minutes, and nothing else ran beside it after that.

2 Stages
========

Each step started at the time below (``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
synthesis and placement                23:08:18     13.4
clock tree                             23:21:43     3.4
global route                           23:25:07     6.0
detailed route                         23:31:06     20.7
final layout before the ECO            23:51:50     7.8
sign-off parasitics before the ECO     23:59:40     3.5
ECO stage                              00:03:09     1.4
final layout of the ECO                00:04:32     7.0
views                                  00:11:32     17.5
sign-off run                           00:29:03     11.9
own checks                             00:40:59     10.5
=====================================  ===========  =========

Detailed routing took 18.0 min in the router's own count, with a peak of
15.7 GB, and ended with no marker after its seventh iteration:

===========  ==========  =========
Iteration    Markers     Minutes
===========  ==========  =========
0            32,623      4.7
1            6,470       4.7
2            5,638       3.8
3            155         1.5
4            8           0.3
5            4           0.1
6            0           0.0
===========  ==========  =========

3 Same layout as run 13
=======================

The placement and clock-tree databases, the global-route guides, the final
netlist and every view are byte-equal to run 13's (SHA-1). The routed and
final databases differ in their bytes, the SPEF only in its date line, and
the GDS in its time stamps; KLayout's layout comparison of the two GDS
files found them identical (222 cells). The ECO stage made the same 15
swaps, from the same slacks::

   ---- routed, before the ECO ----
   slow   setup WNS    -21.3 ps  TNS      -50.4 ps  hold WNS     19.2 ps  TNS        0.0 ps
   fast   setup WNS    362.8 ps  TNS        0.0 ps  hold WNS     -1.2 ps  TNS       -2.3 ps
   ---- routed, after the swaps ----
   slow   setup WNS      3.8 ps  TNS        0.0 ps  hold WNS     19.2 ps  TNS        0.0 ps
   fast   setup WNS    362.8 ps  TNS        0.0 ps  hold WNS      1.8 ps  TNS        0.0 ps

4 Sign-off
==========

The whole ``signoff run`` of ``make signoff`` (``build/signoff-full``,
12 minutes, in the run's clone) ended::

   SIGNOFF PASS duffel_mcs: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

``lock`` is not applicable there because the check finds the locked limits
only from the repository's own place, and ``rebuilt`` proved all ten
committed views (LEF, three models, six constraint files) equal to the
ones that this run built. The figures are run 13's: setup +3.8 ps at SS,
hold +1.813 ps at FF, 674,617 um of wire, 12,098 um2 of cells, 119.04 mW,
IR drop 1.40% on VDD and 1.29% on VSS fed at the 280 M8 crossings of each
rail, routing with no violation, LVS clean, DRC clean on the deck's 71 of
352 windows, 24 of 24 gate-level runs, coverage 99.7% of lines and 98.8%
of branches, mutants 30 of 30 and 20 of 20.

``make own-checks`` then printed ``own checks: 0 failed``: the latest flop
at 299.8 ps and the latest macro clock pin at 294.7 ps at SS, 78,794 cells
with 16.1% SLVT, the floorplan check, region density 71.7%, 70.6% and
61.9% in the final layout, and the scan flush and four-state reset runs.
``make signoff`` ended with ``signoff: 0 failed``.

5 Release
=========

``signoff run signoff/duffel_mcs.toml --release`` on this layout, in a
clean checkout of ``9e99aea`` beside the repository, so that the locked
limits are compared, whose ``build/`` is the run's (``build/signoff-release``,
12 minutes), ended::

   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` 2 of 2, ``rebuilt`` 10 of 10 and ``record`` 19 of 19 among
the 30, and its report marks the run as a release. ``signoff run
--record`` of the same layout then renewed ``runs/signoff.csv``.
Commit ``9e99aea`` is tagged ``v1.0.1`` (``runs/release-1.0.1.rst``).

CI (``.ci/run`` with an empty ``HOME``, which runs ``make check``) passed
at the record commit ``7ed05dc`` (4 passed, 0 failed, 15 minutes) and at
``cbbc24d`` before the runs.

6 What was not run or stays weak
================================

- The DRC deck ran on its default sample of 71 of 352 windows.
- Setup at SS rests on three threshold-voltage swaps on one path to a
  cancel FIFO clock gate's enable.
- The figures through the macros rest on their typical-only Liberty.
