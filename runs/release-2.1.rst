..
   ===========================================================================
   release-2.1.rst
   Release record of duffel_mcs 2.1
   ===========================================================================

############################
Duffel-MCS release 2.1
############################

Release commit: ``34a3d12``, tagged ``v2.1``. Release 2.0 (``v2.0``,
``2a43f0a``) and the earlier releases stay buildable from their tags, as
the README says.

1 What is signed off
====================

Release 2.1 is one layout, run 27's, of the sources at the release commit:
release 2.0's function with each filter macro and each payload store port
clocked through a clock gate of its own (``09fb86c``), built and repaired
at 1.111 ns from synthesis on, with release 2.0's outline, floorplan, macro
placement and pins. The same GDS, netlist and SPEF are signed off twice: at
DDR5-7200 (``clk`` at 1.111 ns) by ``signoff/duffel_mcs_7200.toml`` and at
DDR5-6800 (1.176 ns) by ``signoff/duffel_mcs.toml``, each with its locked
power goal.

The release run (``runs/28-release-run-2.1.rst``) was ``make signoff
NUM_CORES=12`` in a clean clone of the release commit, not moved while it
ran, and ended with ``signoff: 0 failed`` after 2 h 06 min. Both
configurations ended ``SIGNOFF PASS`` in it, the view check and the own
checks passed, and it rebuilt run 27's layout: its final netlist and DEF have run 27's SHA-1, its SPEF differs only in
its date line and its GDS only in the dates of its headers, and its stage
reports and sign-off figures are run 27's.

``signoff run ... --release`` on that layout, from a clean checkout of the
release commit beside the repository (so that the locked limits are
compared) whose ``build/`` is the release run's, then ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record`` (19 of
19) among the 30 of each, and each report marks its run as a release.

Not applicable, as the tool gives them: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is
listed) and ``frozen`` (the configuration freezes nothing).

Main figures of release 2.1 (sign-off, both configurations on the one
layout), with release 2.0's power beside them:

===================================  ==================  ==================
Figure                               DDR5-7200           DDR5-6800
===================================  ==================  ==================
``clk`` period                       1.111 ns            1.176 ns
setup at SS                          +2.551 ps           +67.551 ps
hold at FF                           +1.694 ps           +1.694 ps
power on the sustained workload      83.41 mW            78.66 mW
power of release 2.0                 126.51 mW           119.25 mW
power limit and aim                  100.0 and 86 mW     95.0 and 81 mW
current on each rail at 0.70 V       119 mA              112 mA
static drop, worse rail              0.83% (5.8 mV)      0.79% (5.5 mV)
accepted bandwidth                   57.606 GB/s         54.422 GB/s
stall cycles, lost notices           0, 0                0, 0
idle latency                         5 cycles            5 cycles
===================================  ==================  ==================

74,283 synthesised cells and 79,965 final cells, 14.2% of them SLVT after
the ECO stage's 28 threshold-voltage swaps. The tree reaches the flops
within 253.3 to 311.8 ps and the 20 macro clock pins within 306.2 to
324.9 ps at SS, and the worst macro clock gate enable has +245.1 ps. On the
sign-off's parasitics at 1.111 ns the worst setup path into a filter macro
has +5.1 ps (bank 11's write data) and the worst hold path +1.7 ps at FF
(bank 10's write data); no delay cell stands on a macro pin. The worst
setup and hold paths at SS and FF in ``func`` and ``shift`` of both grades
are in ``runs/27-worst-paths-7200.txt`` and ``runs/27-worst-paths-6800.txt``,
and the power breakdown before and after in ``runs/27-layout-2.1.rst``.

The release run's final files (variant ``eco``) have these SHA-1 sums:

===============  ==========================================
File             SHA-1
===============  ==========================================
6_final.odb      b28e860f9699c50f57f2a2f9c3246f0abd83fe21
6_final.gds      b25b1f0d0d8c067cbb55f7bdf5befbfdd42af74c
6_final.v        9e83a7b563345fb28ee27a632b3d4bb014c339d2
6_final.def      04a2021c80d403343fc264aa65e21282c0b9e0df
6_final.spef     c280abf74f4738cbe17a07ee35f553195e26d1c5
===============  ==========================================

2 What stays open
=================

The plan's two clock-tree targets of the speed grade are missed on release
2.1's layout as on release 2.0's, and stand in ``signoff/pending`` as
project rows:

- launch after capture of the binding groups, read as late launch against
  early capture with the 5% derates: 12.2 to 42.3 ps against 20 ps, within
  15.0 ps without the derates. Every group meets setup.
- a clock gate's clock pin against its flops: up to 101.5 ps against about
  40 ps; the worst flop gate enable has +25.7 ps.

The README lists what else stays open: typical-only macro views, on which
the power figures rest as well, the DRC deck's sampled windows, the
accuracy unit's restart arms covered only by proof, and the weaknesses of
the bench.

3 Views delivered
=================

Built by ``make handoff-views`` from the final layout into
``build/handoff``, read back by ``make check-views``, which passed, and
proved equal to the copies in ``views/`` by the sign-off's ``rebuilt`` in
both configurations: the abstract LEF, whose 477 pins stand where release
2.0's LEF has them; one timing model per corner (SS, TT, FF); and the
boundary constraints of ``func`` and ``shift`` at each corner and grade
(12 files). GDS, final netlist and SPEF are build products of the same
target. ``doc/integration.rst`` gives both grades, the power and the rail
current.
