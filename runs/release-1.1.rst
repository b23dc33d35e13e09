..
   ===========================================================================
   release-1.1.rst
   Release record of duffel_mcs 1.1
   ===========================================================================

############################
Duffel-MCS release 1.1
############################

Release commit: ``fec297d``, tagged ``v1.1``. Release 1.0.1 (``v1.0.1``,
``9e99aea``) stays buildable from the same checkout and is judged by
``signoff/duffel_mcs.toml`` as before.

1 What is signed off
====================

Release 1.1 is release 1.0.1's final layout with STATUS[7:4] added as a
metal-only change: 19 spare gates connected, 52 nets routed again, and no
cell added, removed, resized or moved (``runs/15-eco-release-1.1.rst``).
The RTL, bench, model and case changes are the patches in ``eco/``, which
``make eco-sources`` applies to a copy under ``build/eco/src``.

The release run (``runs/16-release-run-1.1.rst``) was ``make signoff
NUM_CORES=8`` in a clean clone of the release commit, which took release
1.0.1's layout from run 14's build after checking its SHA-1 against
release 1.0.1's record, and ended with ``signoff: 0 failed``. Both
configurations ended ``SIGNOFF PASS`` in it. ``signoff run
signoff/duffel_mcs_eco.toml --release`` on its layout, from a clean
checkout of the release commit, then ended::

   SIGNOFF PASS duffel_mcs_eco: 31 passed; not applicable: antenna,
   levels, faults

Not applicable, as the tool gives them: ``antenna`` (the kit has no
antenna rules), ``levels`` (no macro is a hardened block) and ``faults``
(no fault is listed). ``lock``, ``frozen``, ``equiv``, ``rebuilt`` and
``record`` are among the 31 passed checks.

Main figures of release 1.1: setup +3.5 ps at SS, hold +1.643 ps at FF,
1.176 ns period, 74,098 synthesised cells, 12,098 um2 of cells, 675,657 um
of wire, 119.04 mW on the sustained workload, static drop 1.40% on VDD and
1.29% on VSS fed at the 280 M8 crossings of each rail, 54.42 GB/s accepted
with no stall cycle and no notice lost, idle latency 5 cycles. ``frozen``
found no change of placement, base layers, pins, pin order or outline
against release 1.0.1, and ``equiv`` proved the final netlist equal to the
synthesis of the patched RTL. The own checks passed on the final layout.

The release run's final files of release 1.1 (variant ``release_1_1``)
have the SHA-1 sums below. The final netlist and DEF are byte-equal to
run 15's.

===============  ==========================================
File             SHA-1
===============  ==========================================
6_final.odb      b42cb821169190675c67831fd10af52e3b3b2c2c
6_final.gds      cc6dfa9ee6a9779fbd9d6181778d9c47659cc468
6_final.v        250b090ccf79f66ea0e57c70cb187039fbfd9cd2
6_final.def      d80eda3a98a631ac1d5db5c9327a4f9be8272f21
6_final.spef     110ecd68cbbfb98e696f34150fb09bf8f6a5c171
===============  ==========================================

2 What stays open
=================

``signoff/pending`` holds no row. Outside the sign-off the README lists
what stays open for both releases. For release 1.1 in particular, the
mutant draw holds no mutant on the new field, the spare-gate flow has not
been used for a timing repair, and the clock-to-output of
``mesh_cxl_valid`` is up to 84 ps later than in release 1.0.1 while still
meeting its budget.

3 Views delivered
=================

Built by ``make handoff`` from release 1.1's final layout into
``build/handoff-1.1``, read back by ``make check-views``, which passed,
and proved equal to the copies in ``views/1.1`` by the sign-off's
``rebuilt``: the LEF (equal to release 1.0.1's), the timing models at SS,
TT and FF, and the constraint files of ``func`` and ``shift`` at each
corner. GDS, final netlist and SPEF are build products of the same target.
``doc/integration.rst``, section 1.1, gives what changed against release
1.0.1's views.
