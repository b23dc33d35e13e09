..
   ===========================================================================
   release-2.2.rst
   Release record of duffel_mcs 2.2
   ===========================================================================

############################
Duffel-MCS release 2.2
############################

Release commit: ``6564749``, tagged ``v2.2``. Release 2.1 (``v2.1``,
``34a3d12``) and the earlier releases stay buildable from their tags, as
the README says.

1 What is signed off
====================

Release 2.2 is one layout of the sources at the release commit: release
2.1 with the core reset masking ``cmd0_valid``, ``cmd1_valid`` and
``mesh_cxl_valid`` after their flops (``45c141f``), built and repaired at
1.111 ns with release 2.1's outline, floorplan, macro placement and pins,
with the ECO stage that moves clock sinks over the clock slew limit to a
sibling leaf (``184aca6``). The same GDS, netlist and SPEF are signed off
twice: at DDR5-7200 (``clk`` at 1.111 ns) by
``signoff/duffel_mcs_7200.toml`` and at DDR5-6800 (1.176 ns) by
``signoff/duffel_mcs.toml``, each with its locked power goal.

The release run (``runs/30-release-run-2.2.rst``) was ``make signoff
NUM_CORES=12`` in a clean clone of the release commit beside the
repository, with an empty ``build/``, not moved while it ran, and ended
with ``signoff: 0 failed`` after 2 h 25 min. Both configurations ended
``SIGNOFF PASS`` in it with 30 passed, ``lock`` and ``rebuilt`` among
them, and the view check and the own checks passed. It rebuilt run 29's
layout (``runs/29-layout-2.2.rst``): its final netlist and DEF have run
29's SHA-1, its SPEF differs only in its date line and its GDS only in the
dates of its headers, and its stage reports and sign-off figures are run
29's. Run 29 itself had not been one ``make signoff``: its first sign-off
failed the clock slew at TT, and its ECO stage and the steps after it were
run again by hand with the ECO stage of ``184aca6``.

``signoff run ... --release`` on the release run's layout, in the same
clone, then ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record``
(19 of 19) among the 30 of each, and each report marks its run as a
release.

Not applicable, as the tool gives them: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is
listed) and ``frozen`` (the configuration freezes nothing).

Main figures of release 2.2 (sign-off, both configurations on the one
layout):

===================================  ==================  ==================
Figure                               DDR5-7200           DDR5-6800
===================================  ==================  ==================
``clk`` period                       1.111 ns            1.176 ns
setup at SS                          +3.210 ps           +68.210 ps
hold at FF                           +1.676 ps           +1.676 ps
power on the sustained workload      83.37 mW            78.63 mW
power limit and aim                  100.0 and 86 mW     95.0 and 81 mW
current on each rail at 0.70 V       119 mA              112 mA
static drop, worse rail              1.02% (7.2 mV)      0.97% (6.8 mV)
accepted bandwidth                   57.606 GB/s         54.422 GB/s
stall cycles, lost notices           0, 0                0, 0
idle latency                         5 cycles            5 cycles
===================================  ==================  ==================

74,667 synthesised cells and 80,411 final cells, 15.9% of them SLVT after
the ECO stage's 16 threshold-voltage swaps. The tree reaches the flops
within 255.1 to 313.7 ps and the 20 macro clock pins within 303.4 to
320.6 ps at SS, and the worst clock slew at TT is 48.9 ps.

2 Final files
=============

The final files of run 30 (``build/flow/results/asap7/duffel_mcs/eco``)
have the SHA-1 and size below. The netlist and DEF are run 29's; the
database, GDS and SPEF differ from run 29's in dates and in bytes of the
database that were not traced (``runs/30-release-run-2.2.rst``, section
3).

===================  ============================================  =============
File                 SHA-1                                         Bytes
===================  ============================================  =============
``6_final.odb``      ``f0b0606eec50c2a6b9aa784563dee0cd613f374b``  164,032,937
``6_final.gds``      ``f44cfcba61873e61a615e6819b953549a81c4d7b``  131,377,162
``6_final.v``        ``d58c35fb8a2b54b99665627f9334e44c8e737c2d``  10,967,054
``6_final.def``      ``389c2861579a4cb26237c25957eddcf4e410ee0f``  110,586,735
``6_final.spef``     ``9e46273198a58e36efe07d01d6269f5e8a3d5dd3``  173,309,534
===================  ============================================  =============

The views for integration are in ``views/`` at the release commit, and the
sign-off's ``rebuilt`` check proved each equal to run 30's build.

3 Open
======

The two clock-tree targets of the plan (group launch after capture and
gate lead) stay in ``signoff/pending`` as project rows with run 29's
figures, which run 30 repeated. The power figures rest on the macros'
typical-only Liberty.
