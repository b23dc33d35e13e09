..
   ===========================================================================
   release-1.0.1.rst
   Release record of duffel_mcs 1.0.1
   ===========================================================================

############################
Duffel-MCS release 1.0.1
############################

Release commit: ``9e99aea``, tagged ``v1.0.1``. Release 1.0 (``v1.0``,
``4427eeb``) is superseded.

1 What is signed off
====================

The block ``duffel_mcs``, flat, on ASAP7, with ``QUEUE_DEPTH`` 32 and the
RTL and outline of release 1.0, in the final layout that run 13 built and
run 14 rebuilt from a clean checkout of the release commit
(``runs/14-release-run.rst``). Against release 1.0 the layout has M6
straps every 5.4 um and a clock tree without the double-spacing rule, and
its ECO stage made 15 threshold-voltage swaps.

``make signoff`` at the release commit, with an empty ``build/`` and the
clone unmoved, ended with ``signoff: 0 failed`` after 1 h 43 min on 14
threads. ``signoff run signoff/duffel_mcs.toml --release`` on its layout
then ended::

   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

Not applicable, as the tool gives them: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels``
(no macro is a hardened block) and ``faults`` (no fault is listed).

Main figures: setup +3.8 ps at SS, hold +1.813 ps at FF, 1.176 ns period,
74,293 synthesised cells, 12,098 um2 of cells, 674,617 um of wire,
119.04 mW on the sustained workload, static drop 1.40% on VDD and 1.29% on
VSS fed only at the 280 crossings of each rail's M7 straps with the chip's
M8, 54.42 GB/s accepted with no stall cycle and no notice lost, idle
latency 5 cycles. The own checks passed: insertion delay 299.8 ps at most
at SS, scan flush of 16 chains, four-state reset run, 16.1% SLVT,
floorplan, region density.

The final database of the release run and its other files have the SHA-1
sums below (variant ``eco``). A kept build whose final database has the
same sum holds this layout. Two builds of the release commit agree in
every view and in the netlist, while their final databases differ in their
bytes, their SPEF files in the date line and their GDS files in bytes that
KLayout's comparison does not see (``runs/14-release-run.rst``, section 3).

===============  ==========================================
File             SHA-1
===============  ==========================================
6_final.odb      3f4c29ace22404c12094b24aa1eb5b0e1d28dd50
6_final.gds      d79dcb48b2882e26847ae789a6bf3cb2aaa66540
6_final.v        75f7f877cb95d3f12d6b83e8d98e78209d9f869c
6_final.spef     6cb42f1a7c21b5d35518ad4a1432049eba85e222
===============  ==========================================

2 What stays open
=================

``signoff/pending`` holds no row at the release commit. Outside the
sign-off, the README lists what stays open: figures through the macros
rest on their typical-only Liberty; the DRC deck ran on its default sample
of 71 of 352 windows; no bench case writes PROMOTE or BAND_EDGE during an
evaluation; the ECO stage's re-routing branch was not needed and remains
unproven on this design; setup at SS rests on three swaps on one path; the
padding of clock gates and BUFx12 showed no effect of its own on the
router; and the chip's M8 must match the pitch and offset of the
integration notes, section 7.1.

3 Views delivered
=================

Built by ``make handoff`` from the final layout, read back by ``make
check-views``, which passed, and proved equal to the committed copies by
the sign-off's ``rebuilt``:

- ``views/duffel_mcs.lef``: abstract, 215.892 x 154.170 um, 477 signal
  pins, obstructions on M1 to M7, M8 and M9 free;
- ``views/duffel_mcs_SS.lib``, ``_TT.lib``, ``_FF.lib``: timing models of
  ``func``, each written with its own corner alone, whose port arcs carry
  the block's derates (a late and an early clock-to-output group on each
  output) and whose area is the outline's; at every corner each port
  group's slack at the integration top is within 0.1 ps below the flat
  block's;
- ``views/duffel_mcs_func_SS.sdc`` and the other five files of ``func`` and
  ``shift`` at SS, TT and FF: clocks, uncertainties, the case of
  ``scan_en`` and every port budget counted from the clock port, sourcing
  nothing and naming no pin inside the block;
- build products of ``make handoff``: GDS, final netlist and SPEF.

``doc/integration.rst`` is the datasheet.
