..
   ===========================================================================
   release-2.0.rst
   Release record of duffel_mcs 2.0
   ===========================================================================

############################
Duffel-MCS release 2.0
############################

Release commit: ``2a43f0a``, tagged ``v2.0``. Releases 1.0.1 (``v1.0.1``,
``9e99aea``) and 1.1 (``v1.1``, ``fec297d``) stay buildable from their
tags, as the README says.

1 What is signed off
====================

Release 2.0 is one layout, run 23's, of the sources on ``main`` at the
release commit: release 1.1's function with the filter sweep fix
(``e92e038``) and the two RTL changes that keep every cycle (``8e27fa8``),
built and repaired at 1.111 ns from synthesis on, with every signal pin at
its position in releases 1.0.1 and 1.1. The same GDS, netlist and SPEF are
signed off twice: at DDR5-7200 (``clk`` at 1.111 ns) by
``signoff/duffel_mcs_7200.toml`` and at DDR5-6800 (1.176 ns) by
``signoff/duffel_mcs.toml``.

The release run (``runs/24-release-run-2.0.rst``) was ``make signoff
NUM_CORES=12`` in a clean clone of the release commit, not moved while it
ran, and ended with ``signoff: 0 failed`` after 2 h 31 min. Both
configurations ended ``SIGNOFF PASS`` in it, the view check and the own
checks passed, and it rebuilt run 23's layout: its
stage reports give run 23's figures, and its final database, netlist and
DEF have the SHA-1 sums that a first release run of the same commit gave on
an earlier machine, which was byte-equal to run 23 in its final database
and netlist.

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

Main figures of release 2.0 (sign-off, both configurations on the one
layout):

===================================  ==================  ==================
Figure                               DDR5-7200           DDR5-6800
===================================  ==================  ==================
``clk`` period                       1.111 ns            1.176 ns
setup at SS                          +2.384 ps           +67.384 ps
hold at FF                           +3.578 ps           +3.578 ps
power on the sustained workload      126.5 mW            119.3 mW
static drop, worse rail              1.27% (8.9 mV)      1.20% (8.4 mV)
accepted bandwidth                   57.606 GB/s         54.422 GB/s
stall cycles, lost notices           0, 0                0, 0
idle latency                         5 cycles            5 cycles
===================================  ==================  ==================

73,943 synthesised cells and 79,631 final cells, 14.8% of them SLVT before
and after the ECO stage's 17 threshold-voltage swaps; the tree reaches the
flops within 255.2 to 316.2 ps and the 20 macro clock pins within 327.2 ps
at SS in both modes. On the sign-off's parasitics at 1.111 ns the worst
setup path into a filter macro has +9.2 ps (``lookup_line`` to bank 1) and
the worst hold path +3.6 ps at FF (a held word's own flop to bank 13's
write data); no delay cell stands on a macro pin, and the ECO stage slowed
no cell for hold. In ``shift`` with the scan enable held on the scan flops' SE pins,
all 12,995 registers are clocked and 469 of 475 ports are timed. The worst
setup and hold paths at SS and FF in ``func`` and ``shift`` of both grades
are in ``runs/23-worst-paths-7200.txt`` and ``runs/23-worst-paths-6800.txt``,
from run 23's sign-off reports of the same layout.

The release run's final files (variant ``eco``) have these SHA-1 sums:

===============  ==========================================
File             SHA-1
===============  ==========================================
6_final.odb      bee32a313fa4f0449f3042b29c4bff3cba898925
6_final.gds      aefc360f406651508f8f21e07e979d5cf4ad37ca
6_final.v        e85de10d3d30dc425705af6fe443d01e0e8dfc8a
6_final.def      717fe8e3220b468f22ac21eaaaf984b35f2bb46e
6_final.spef     6a7ac92f0fdb4d99de19701baf3aa1bf09a4439a
===============  ==========================================

2 What stays open
=================

The plan's two clock-tree targets of the speed grade are missed on the
released layout, and stand in ``signoff/pending`` as project rows after
three trees (runs 23 and 25):

- launch after capture of the binding groups, read as late launch against
  early capture with the 5% derates: 27.5 to 51.2 ps against 20 ps. Without
  the derates the same pins are within 23.6 ps (the pick; the other groups within 14.4 ps) on the final layout. Every
  group meets setup.
- a clock gate's clock pin against its flops: up to 110.8 ps against about
  40 ps; the worst gate enable has +42.9 ps. Run 25's gates as leaves of
  the tree brought it to 55.1 ps at the tree stage, in a layout that was
  not carried on.

The README lists what else stays open: typical-only macro views, the DRC
deck's sampled windows, the accuracy unit's restart arms covered only by
proof, and the weaknesses of the bench.

3 Views delivered
=================

Built by ``make handoff-views`` from the final layout into
``build/handoff``, read back by ``make check-views``, which passed its 25
checks (the pins, and each mode, corner and grade), and proved equal to the
copies in ``views/`` by the sign-off's ``rebuilt`` in both configurations:
the abstract LEF, whose 477 pins stand where release 1.1's LEF has them;
one timing model per corner (SS, TT, FF), each written in a session of its
own; and the boundary constraints of ``func`` and ``shift`` at each corner
and grade (12 files). GDS, final netlist and SPEF are build products of the
same target. ``doc/integration.rst`` gives both grades and how a chip timing
in ``shift`` must hold the scan enable.
