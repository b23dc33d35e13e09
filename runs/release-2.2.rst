..
   ===========================================================================
   release-2.2.rst
   Release record of duffel_mcs 2.2
   ===========================================================================

############################
Duffel-MCS release 2.2
############################

Candidate commit: ``260ffdf``, tagged ``v2.2``. Release 2.1 (``v2.1``,
``34a3d12``) and the earlier releases stay buildable from their tags, as
the README says.

1 Status: not signed off
========================

Release 2.2 is not signed off. The requirements count a design as signed
off when one ``make signoff`` from a clean checkout, ECOs included, gives
``SIGNOFF PASS`` at every level and the project's own scripts pass. No
such run of release 2.2's sources has passed: what is missing is one
``make signoff`` of them from a clean checkout that passes in both
configurations.

Release 2.2's candidate layout is run 29's, of release 2.1 with the core
reset masking ``cmd0_valid``, ``cmd1_valid`` and ``mesh_cxl_valid`` after
their flops (``45c141f``), built and repaired at 1.111 ns with release
2.1's outline, floorplan, macro placement and pins. Its GDS, netlist and
SPEF were judged twice: at DDR5-7200 (``clk`` at 1.111 ns) by
``signoff/duffel_mcs_7200.toml`` and at DDR5-6800 (1.176 ns) by
``signoff/duffel_mcs.toml``, each with its locked power goal.

Run 29 (``runs/29-layout-2.2.rst``) built the layout with ``make signoff
NUM_CORES=12`` in a clean clone of ``45c141f``, and that run failed the
clock slew at TT. The ECO stage of ``184aca6`` and the steps after it were
then run again by hand in that clone on the same routed database. The
``rebuilt`` check of the runs below compares the committed views with that
build; it does not show that the commit rebuilds it.

``signoff run ... --release`` on that layout, from a clean checkout of the
release commit beside the repository (so that the locked limits are
compared) whose ``build/`` is run 29's, then ended::

   SIGNOFF PASS duffel_mcs_7200: 30 passed; not applicable: frozen,
   antenna, levels, faults
   SIGNOFF PASS duffel_mcs: 30 passed; not applicable: frozen, antenna,
   levels, faults

with ``lock`` (3 of 3 items), ``rebuilt`` (16 of 16) and ``record`` (19 of
19) among the 30 of each, and each report marks its run as a release.

Not applicable, as the tool gives them: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is
listed) and ``frozen`` (the configuration freezes nothing).

Main figures of run 29's layout (sign-off, both configurations on the
one layout):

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

The final files of run 29 (``build/flow/results/asap7/duffel_mcs/eco``)
have the SHA-1 and size below.

===================  ============================================  =============
File                 SHA-1                                         Bytes
===================  ============================================  =============
``6_final.odb``      ``f64be9950d03f51171014f4794036ddfe0be6f97``  164,032,937
``6_final.gds``      ``734bb90e37bc906c328fb1ff51fd17303afc5015``  131,377,162
``6_final.v``        ``d58c35fb8a2b54b99665627f9334e44c8e737c2d``  10,967,054
``6_final.def``      ``389c2861579a4cb26237c25957eddcf4e410ee0f``  110,586,735
``6_final.spef``     ``e8de6a16a0f204868da70ff4ac7beb7890dfccf4``  173,309,534
===================  ============================================  =============

The views for integration are in ``views/`` at the release commit, and the
sign-off's ``rebuilt`` check proved each equal to run 29's build.

3 Open
======

The sign-off of release 2.2 is open, as section 1 says. The two
clock-tree targets of the plan (group launch after capture and gate lead)
stay in ``signoff/pending`` as project rows with run 29's figures. The power figures rest on the macros' typical-only Liberty.
