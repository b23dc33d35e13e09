..
   ===========================================================================
   release-1.0.rst
   Release record of duffel_mcs 1.0
   ===========================================================================

##########################
Duffel-MCS release 1.0
##########################

Release commit: ``4427eeb``, tagged ``v1.0``.

1 What is signed off
====================

The block ``duffel_mcs``, flat, on ASAP7, with ``QUEUE_DEPTH`` 32, in the
final layout of run 12 (``runs/12-clean-signoff.rst``): ``make signoff``
from a clean clone, its detailed route ending with no marker and its ECO
stage repairing hold with four threshold-voltage swaps.

``signoff run signoff/duffel_mcs.toml --release`` at the release commit, in
the repository's own checkout on that layout, ended::

   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

Not applicable, as the tool gives them: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels``
(no macro is a hardened block) and ``faults`` (no fault is listed).

Main figures (``runs/signoff.csv``, written by ``signoff run --record`` of
the same layout): setup +14.5 ps at SS, hold +1.514 ps, 1.176 ns period,
74,293 synthesised cells, 12,126 um2 of cells, 674,408 um of wire,
118.98 mW on the sustained workload, 54.42 GB/s accepted with no stall
cycle and no notice lost, idle latency 5 cycles. The own checks of the
same layout passed (insertion delay 309.0 ps at most at SS, scan flush of
16 chains, four-state reset run, 16.0% SLVT, floorplan, region density).

2 What stays in signoff/pending
===============================

Nothing: ``signoff/pending`` holds no row at the release commit.

Outside the sign-off, these stay open and are listed in the README:
figures through the macros rest on their typical-only Liberty; the
sign-off's IR analysis feeds the M7 straps along their pins, where the
chip's M8 feeds them only where they cross (1.955% on VSS against 2%);
the DRC deck ran on its default sample of 71 of 352 windows; no bench case
writes PROMOTE or BAND_EDGE during an evaluation; the ECO stage's
re-routing branch reworks the whole die on each pass (run 11's was
stopped at 1,466 markers after two); and a
whole fresh ``make signoff`` at the release commit itself was not run (the
layout's ``make signoff`` began at ``1a1ec32``, each of its stages read the
flow files that ``4427eeb`` holds, and a fresh clone of ``v1.0`` repeated
its stages through global route: placement and tree databases byte-equal,
global-route guides byte-equal).

3 Views delivered
=================

Built by ``make handoff`` from the final layout and read back by ``make
check-views``, which passed:

- ``views/duffel_mcs.lef``: abstract, 215.892 x 154.170 um, 477 signal
  pins, obstructions on M1 to M7, M8 and M9 free;
- ``views/duffel_mcs_SS.lib``, ``views/duffel_mcs_TT.lib``,
  ``views/duffel_mcs_FF.lib``: timing models of ``func``, each written with
  its own corner alone and without ``set_driving_cell``;
- build products of ``make handoff``: GDS, final netlist, SPEF, and the
  SDC of ``func`` and ``shift``.

The sign-off's ``rebuilt`` check proved the committed LEF and models equal
to the ones built from this layout. ``doc/integration.rst`` is the
datasheet.
