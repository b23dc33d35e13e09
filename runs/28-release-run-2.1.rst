..
   ===========================================================================
   28-release-run-2.1.rst
   Release run of 2.1 from a clean checkout
   ===========================================================================

##########################################################
Run 28: release run of 2.1
##########################################################

1 Run
=====

Run 28 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
``34a3d12`` with an empty ``build/``, started at 09:18:56 UTC. The commit
holds the views and ``runs/signoff.csv`` of run 27, and the clone was not
moved while it ran. ``make signoff`` ended at 11:24:30 after 2 h 06 min
with ``signoff: 0 failed``. Beside it ran CI on the same commit in a clone
of its own (three threads, 09:19 to 09:55, through the tree stage and part
of global route) and editing of the records on ``main``.

2 Stages
========

Each step started at the time below (``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
synthesis and placement                09:18:56     14.8
clock tree                             09:33:46     7.2
global route                           09:40:56     9.9
detailed route                         09:50:52     34.8
final layout before the ECO            10:25:40     7.7
sign-off parasitics before the ECO     10:33:20     3.9
ECO stage                              10:37:15     2.5
final layout of the ECO                10:39:44     8.2
views                                  10:47:53     5.3
sign-off run at DDR5-7200, with the    10:53:12     15.2
view check and own checks beside it
sign-off run at DDR5-6800              11:08:22     11.4
power breakdown                        11:19:45     4.8
end                                    11:24:30     --
=====================================  ===========  =========

The detailed router took 29.5 min in its own count, with a peak of 16.1 GB,
and went through the same marker counts as run 27 (32,613 after the first
pass, then 6,815, 6,028, 258, 17, 6, 6 and 0). The ECO stage made the same
28 swaps and ended with setup and hold met and no marker.

3 Same layout as run 27
=======================

The placed and tree databases have run 27's SHA-1. The final netlist
(``9e83a7b5``) and DEF (``04a2021c``) have run 27's SHA-1 as well. The SPEF
differs from run 27's only in its ``*DATE`` line. The GDS has the same size
and the same records once the dates of its library and structure headers
are left out (a record-by-record SHA-1 of both files without those dates
gave ``c3ba89d2`` for each). The final database differs in 676 of its
bytes, which were not traced further; every stage report and sign-off
figure read from it is run 27's.

4 Verdicts
==========

``make signoff`` ran both configurations without ``--release``::

   SIGNOFF PASS duffel_mcs_7200: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

``lock`` is not applicable in the clone, whose place has no locked limits
beside it. ``rebuilt`` proved all 16 committed views equal to the ones this
run built, and ``record`` found its 19 main figures within 2% of
``runs/signoff.csv``. The figures are run 27's: setup at SS +2.551 ps at
1.111 ns and +67.551 ps at 1.176 ns, hold at FF +1.694 ps, 83.410 mW and
78.663 mW on the workload against the locked goals of 100.0 and 95.0 mW,
a static drop of 0.83% and 0.79%, 57.606 and 54.422 GB/s with no stall and
no lost notice, and 79,965 cells with 14.2% SLVT. ``make check-views``
printed ``check-views: 0 failed`` and ``make own-checks`` ``own checks: 0
failed``. ``make bank-paths`` gave +5.1 ps into a filter macro at SS and
+1.7 ps at FF, and ``make power-breakdown`` the breakdown of run 27.

5 Release
=========

``signoff run signoff/duffel_mcs_7200.toml --release`` and ``signoff run
signoff/duffel_mcs.toml --release`` on this layout, side by side from 11:37
to 11:55, in a clean checkout of ``34a3d12`` beside the repository,
so that the locked limits are compared, whose ``build/`` is the run's
(``build/signoff-release-7200`` and ``build/signoff-release-6800``), ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record`` (19 of
19) among the 30 of each, and each report marks its run as a release.

Commit ``34a3d12`` is tagged ``v2.1`` (``runs/release-2.1.rst``).
``runs/signoff.csv`` is the one recorded at the release commit for both
configurations, which ``record`` compared.
