..
   ===========================================================================
   30-release-run-2.2.rst
   Release run of 2.2 from a clean checkout
   ===========================================================================

##########################################################
Run 30: release run of 2.2
##########################################################

1 Run
=====

Run 30 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
``6564749`` with an empty ``build/``, started at 04:18:27 UTC. The commit
holds the sources and flow of release 2.2, the ECO stage with the clock
sink moves (``184aca6``), and the views and ``runs/signoff.csv`` of run 29.
The clone was not moved while it ran. ``make signoff`` ended at 06:42:59
after 2 h 25 min with ``signoff: 0 failed``. Nothing else ran on the
machine but the editing of the records on ``main``.

2 Stages
========

Each step started at the time below (``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
synthesis and placement                04:18:27     14.1
clock tree                             04:32:32     7.2
global route                           04:39:43     8.7
detailed route                         04:48:25     32.6
final layout before the ECO            05:21:03     9.2
sign-off parasitics before the ECO     05:30:15     4.6
ECO stage                              05:34:52     21.8
final layout of the ECO                05:56:40     9.3
views                                  06:05:58     5.5
sign-off run at DDR5-7200, with the    06:11:29     13.8
view check and own checks beside it
sign-off run at DDR5-6800              06:25:19     11.4
power breakdown                        06:36:43     6.3
end                                    06:42:59     --
=====================================  ===========  =========

The detailed router took 21.4 min in its own count, with a peak of 15.5 GB,
and went through the same marker counts as run 29 (33,762 after the first
pass, then 6,661, 5,948, 197, 3 and 0). The ECO stage made the same 16
swaps, moved the same four clock sinks to a sibling leaf (61.3 to 67.6 ps
at SS before), stopped once on the pin without an access point that run 29
met (DRT-1231 on ``g_lane[1].u_queue.g_entry[21].source_q[1]``), routed
that net again and ended with no marker.

3 Same layout as run 29
=======================

The placed and tree databases have run 29's SHA-1 (``e8ad0646`` and
``4c0fe5ae``). The final netlist (``d58c35fb``) and DEF (``389c2861``)
have the SHA-1 of release 2.2's record. The SPEF differs from run 29's
only in its ``*DATE`` line. The GDS has run 29's size and the same records
once the dates of its library and structure headers are left out (a
record-by-record SHA-1 of both files without those dates gave ``96b7b783``
for each). The final database has run 29's size and differs in 1,011 of
its bytes, which were not traced further. The global-route and routed
databases differ from run 29's in their SHA-1 as well; those were not
compared further, since the marker counts, the netlist and the DEF after
them are run 29's. The clock report, the power breakdown, the bank paths
and the cell report of the final layout equal run 29's line for line, paths
aside.

4 Verdicts
==========

``make signoff`` ran both configurations without ``--release``::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

The clone stood beside the repository, so ``lock`` compared the locked
limits (0 of 5 locked files missing or changed). ``rebuilt`` proved all 16
committed views equal to the ones this run built, and ``record`` found its
19 main figures within their bounds of ``runs/signoff.csv``. The figures are
run 29's: setup at SS +3.210 ps at 1.111 ns and +68.210 ps at 1.176 ns,
hold at FF +1.676 ps, 83.37 mW and 78.63 mW on the workload against the
locked limits of 100.0 and 95.0 mW, a static drop of 1.02% and 0.97%
(VDD), a clock slew of 48.9 ps at TT with no pin over 60 ps, 57.606 and
54.422 GB/s with no stall and no lost notice. ``make check-views`` printed
``check-views: 0 failed`` and ``make own-checks`` ``own checks: 0
failed``, the scan flush and the reset run of the final netlist among them.

5 Release
=========

``signoff run signoff/duffel_mcs_7200.toml --release`` and ``signoff run
signoff/duffel_mcs.toml --release`` on this layout, side by side from 06:50
to 07:08 in the same clone (``build/signoff-release-7200`` and
``build/signoff-release-6800``), ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record`` (19 of
19) among the 30 of each, and each report marks its run as a release.

Commit ``6564749`` is tagged ``v2.2`` (``runs/release-2.2.rst``).
