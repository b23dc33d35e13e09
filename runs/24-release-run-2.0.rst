..
   ===========================================================================
   24-release-run-2.0.rst
   Release run of 2.0 from a clean checkout
   ===========================================================================

##########################################################
Run 24: release run of 2.0
##########################################################

1 Run
=====

Run 24 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
``2a43f0a`` with an empty ``build/``, on a machine that held no earlier
build, started at 02:38:26 UTC. The commit holds the views that run 23
built, and the clone was not moved while it ran. ``make signoff`` ended at
05:09:05 after 2 h 31 min with ``signoff: 0 failed``. Beside it ran CI on
``main`` (three threads, its first 21 minutes) and run 25's trials at the
tree stage and global route with their clock reports (two to four threads
each, 02:51 to 03:50), so its detailed routing took 42 minutes where run
23's took 28. After 03:50 only light jobs ran beside it: two sign-off
``design`` checks of the pending rows and the own clock report of run 25's
record on a copy of its final database (04:16 to 04:22).

2 Stages
========

Each step started at the time below (``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
synthesis and placement                02:38:26     12.3
clock tree                             02:50:44     6.5
global route                           02:57:14     11.0
detailed route                         03:08:13     42.0
final layout before the ECO            03:50:10     9.0
sign-off parasitics before the ECO     03:59:12     4.7
ECO stage                              04:03:53     3.4
final layout of the ECO                04:07:18     11.3
views                                  04:18:33     8.8
sign-off run at DDR5-7200, with the    04:27:23     24.2
view check and own checks beside it
sign-off run at DDR5-6800              04:51:34     17.5
end                                    05:09:05     --
=====================================  ===========  =========

The detailed router took 29.9 min in its own count, with a peak of 15.4 GB,
and ended with no marker after its fifth iteration:

===========  ==========  =========
Iteration    Markers     Minutes
===========  ==========  =========
0            34,123      9.6
1            7,305       8.6
2            6,385       7.9
3            296         3.2
4            8           0.5
5            0           0.0
===========  =========  ==========

3 Same layout as run 23
=======================

The stage reports give run 23's figures at every stage: +22.2 ps after
global route with no overflow, 34,123 markers after the router's first
pass as in run 23, -14.7 ps routed and the same ECO. The final database,
netlist and DEF have the SHA-1 sums below; a first release run of the same
commit, on an earlier machine whose build was lost with it, gave the same
three sums and was byte-equal to run 23 in its final database and netlist.
The GDS and SPEF differ from that run's in their bytes; they were not
compared further here.

===============  ==========================================
File             SHA-1
===============  ==========================================
6_final.odb      bee32a313fa4f0449f3042b29c4bff3cba898925
6_final.gds      aefc360f406651508f8f21e07e979d5cf4ad37ca
6_final.v        e85de10d3d30dc425705af6fe443d01e0e8dfc8a
6_final.def      717fe8e3220b468f22ac21eaaaf984b35f2bb46e
6_final.spef     6a7ac92f0fdb4d99de19701baf3aa1bf09a4439a
===============  ==========================================

The ECO stage made the same 17 swaps, from the same slacks::

   ---- routed, before the ECO ----
   slow   setup WNS    -14.7 ps  TNS      -93.1 ps  hold WNS     21.8 ps  TNS        0.0 ps
   fast   setup WNS    262.0 ps  TNS        0.0 ps  hold WNS      3.6 ps  TNS        0.0 ps
   ---- routed, after the swaps ----
   slow   setup WNS      2.4 ps  TNS        0.0 ps  hold WNS     21.8 ps  TNS        0.0 ps
   fast   setup WNS    262.0 ps  TNS        0.0 ps  hold WNS      3.6 ps  TNS        0.0 ps

4 Sign-off
==========

Both ``signoff run`` calls of ``make signoff`` (``build/signoff-full-7200``
and ``build/signoff-full``, in the run's clone) ended::

   SIGNOFF PASS duffel_mcs_7200: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

The tool gives these reasons: ``lock``, the clone's place has no locked
limits beside it, so nothing was compared; ``frozen``, the configuration
freezes nothing; ``antenna``, the kit has no antenna rules; ``levels``, no
macro is a hardened block; ``faults``, no fault is listed. ``rebuilt``
proved every committed view equal to the one this run built, and
``record`` found the main figures within 2% of ``runs/signoff.csv``.

The figures are run 23's: setup at SS +2.384 ps at 1.111 ns and +67.384 ps
at 1.176 ns, hold at FF +3.578 ps, 79,631 cells with 12,146 um2, 677,492 um
of wire, 126.5 mW and 119.3 mW on the workload, static drop 1.27% (8.9 mV)
and 1.20% (8.4 mV), routing with no violation, LVS clean, DRC clean on the
deck's 71 of the die's 352 windows (its default sample; 40,022 markers in
16 rules that stock blocks break too are not judged by the tool), 57.606 and 54.422 GB/s accepted with no stall cycle
and no notice lost, lines 99.5% and branches 97.4% covered, mutants 30 of 30
and 20 of 20. ``make check-views`` printed ``check-views: 0 failed`` and
``make own-checks`` ``own checks: 0 failed`` (insertion delay, SLVT share,
floorplan, region density, scan flush, reset run). ``make signoff`` ended
with ``signoff: 0 failed``.

5 Release
=========

``signoff run signoff/duffel_mcs_7200.toml --release`` and ``signoff run
signoff/duffel_mcs.toml --release`` on this layout, side by side from 05:10
to 05:38, in a clean checkout of ``2a43f0a`` beside the repository, so that
the locked limits are compared, whose ``build/`` is the run's
(``build/signoff-release-7200`` and ``build/signoff-release-6800``), ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record`` (19 of
19) among the 30 of each, and each report marks its run as a release.

Commit ``2a43f0a`` is tagged ``v2.0`` (``runs/release-2.0.rst``).
``runs/signoff.csv`` is the one recorded at the release commit for both
configurations, which ``record`` compared.
