..
   ===========================================================================
   15-eco-release-1.1.rst
   Metal-only ECO of release 1.1 on release 1.0.1's layout
   ===========================================================================

##########################################################
Run 15: metal-only ECO of release 1.1
##########################################################

1 Change
========

Release 1.1 adds the cancel backlog to STATUS[7:4] (``doc/interface.rst``,
section 5) on the final layout of release 1.0.1. Run 15 took that layout
from run 14's build, whose final database has the SHA-1 of the release
record (``3f4c29a...``), and ran ``make eco-synth`` and ``make eco-layout``
in the repository's own build on 8 threads, then ``make handoff
LATE_VARIANT=release_1_1`` (2 threads a session), the whole ``signoff run``
of ``signoff/duffel_mcs_eco.toml`` and ``make own-checks
LATE_VARIANT=release_1_1`` side by side. Its views are the ones committed in ``views/1.1``.

The synthesis of the patched copy has 74,098 cells. The sign-off's ``equiv``
of release 1.0.1's final netlist against it fails on exactly four
registers, which are therefore the changed ones::

   fail registers: 4 of 12953 registers' next states differ from the
   synthesised netlist: u_reg_cdc.read_hold[4], u_reg_cdc.read_hold[5],
   u_reg_cdc.read_hold[6], u_reg_cdc.read_hold[7]

2 Patch
=======

The new synthesis gives each of these registers the cone of the whole read
multiplexer. Its difference from release 1.0.1's cone is the STATUS term
alone, because STATUS[7:4] read 0 in release 1.0.1 and ``access_done``
enables the register, so the patch keeps each register's old D net and
adds that term::

   D = D_1.0.1 | (access_done & read_addr == 0x09 & held[k])

``held`` is the output register's valid bit plus the three FIFO count bits,
and ``read_addr`` is ``u_regs.counter_addr``. ``flow/eco_release.tcl``
maps the term onto 19 spare gates in clusters 16 to 20 along the band: a
half-adder chain for ``held`` near the cancel unit, the address decode near
the read address register, and an AO21 (bits 4 and 5) or an AOI22 and an
inverter (bits 6 and 7) beside the read hold registers. The gates, their
places and the spares left are tabled in ``doc/plan.rst``, section 7. The
patch names registers only and finds its nets from their pins. It changed
46 nets: 19 new, the 10 tie nets of the five clusters, and 17 nets of
release 1.0.1 (the QN nets of the four count, eight address and
``access_done`` registers, the true count bits 1 and 2 after their
inverters, and the four old D nets).

The first mapping took count bit 1 from its inverter in the cancel unit to
an XOR in lane 1 (cluster 11) and on to cluster 16, 155 um away. The
sign-off's ``electrical`` found 0.4096 ns of slew at that XOR's far load
against the 0.32 ns limit. Moving the XOR to cluster 18 left 0.3455 ns on
six loads of the inverter itself, so the inverter now drives only a spare
BUFx2 in cluster 20 that feeds the XOR and the carry gate. The first
trial layout's whole sign-off run failed only ``electrical`` (and
``rebuilt`` and ``record``, which had no views and no row yet). The second
trial's run was stopped once ``electrical`` had failed, and ``drc``,
``lvs``, ``routing``, ``ir`` and ``power`` had not reported on it.

3 Global route
==============

``global_route -start_incremental`` is issued before the edit and
``-end_incremental`` after it, with the changed nets' wires removed. The
router took up the 46 nets alone, with 1,565 um of wire and no overflow on
any layer. The change is timed there on its global routes and every other
net on release 1.0.1's extraction, from which ``scripts/spef_without.py``
leaves the changed nets out.

=========================================  ===============  ==============
Figure, flow timing                        Global route     Routed
=========================================  ===============  ==============
Setup WNS at SS                            +3.8 ps          +3.5 ps
Hold WNS at FF                             +1.8 ps          +1.6 ps
Worst setup, read_hold[7:4]                +320.0 ps        +150.3 ps
Worst hold, read_hold[7:4]                 +24.5 ps         above +41.5 ps
=========================================  ===============  ==============

Both whole-design figures are release 1.0.1's paths. The new endpoints'
setup came out 170 ps worse once routed, on the path from
``counter_addr[4]``, whose QN net gained a 60 um branch to cluster 18 and
whose delay rose from 101 to 171 ps. The global route's estimate of that
branch was far too light, and the margin is still 150 ps.

4 Detailed route
================

4.1 Why the router passes over the whole die
--------------------------------------------

The cause was found on a copy of release 1.0.1's final database with one
changed net (the A input of ``spare_gate_5_50`` moved from its tie net to
a signal net 0.4 um away), before the real change. A fresh
``detailed_route`` has no incremental mode. It reads each net's wire as
that net's own first route, computes pin access for all 304,229 pins
(3.5 min on 8 threads), assigns tracks to every guided net (442,906 and
333,212 wires, the main route's own counts), and builds a worker for every
window of the die in its first two iterations (3 min each, 14 to 16 GB).
Guides do not bound this: with guides on the changed nets alone, track
assignment fell to 24 wires and the rest stayed the same. On the clean
layout, though, that pass rips up only where it finds a violation, and the
probe changed no wire of an untouched net (per-net comparison of the DEF
routing). The earlier ECO's 1,466 markers (``runs/12-clean-signoff.rst``,
section 3) came from an input that had been resized, legalised and
stripped of its fill and still held the main route's 22 markers. That input
was not kept, so the link is likely but not shown.

4.2 Attempts
------------

Three ways to route only the changed nets were tried, and then the plain
route. The first ran on the probe's one changed net, the others on the real
change of an earlier mapping with 47 changed nets. Times are the router's
own on 8 threads.

=====  ==============================================  =========  ========  ================
No.    Method                                          Wall       Markers   Result
=====  ==============================================  =========  ========  ================
1      router's single steps, modes 0 and 3            8 min      0         nets left open
2      every other net held as a special net, its      3 min      1         connected, one
       wire copied as special wires near the change                         short left
3      same, with the 33 nets whose wires cross a      4.3 min    0         sign-off routing
       used gate's pins routed too                                          fails (below)
4      the main route's arguments on the whole         10 min     0         passes, 33 old
       database, guides of every net kept                                   nets' wires
                                                                            changed
=====  ==============================================  =========  ========  ================

Mode 0 of the single steps returned at once, because a fresh session knows
no marker, and mode 3 visited every window and routed nothing. Holding the
other nets as special nets routed the probe's net in 48 s and 4.6 GB. On
the real change (attempt 2) one short stayed on M2, between the AOI22 output
of cluster 17 and ``_058274_``, whose wire crosses that pin and which the
router could not move. Routing that net again in the same session stopped
with DRT-0218 (its guides not connected to its pins). With the 33 crossing
nets routed too (attempt 3), the router ended with no marker, but the
sign-off's ``routing`` found 64 violations (corner spacing, end-of-line
keep-out and one spacing) between the new wires and held neighbours, none of
which the router or its checker had shown. Those two attempts are not in
the flow.

The plain route (attempt 4) is what ``flow/eco_release.tcl`` runs. It
took the 46 nets in four iterations on 8 threads, with a peak of 16.1 GB:

===========  ==========  =========
Iteration    Markers     Minutes
===========  ==========  =========
0            383         3.0
1            7           2.9
2            6           0.1
3            0           0.0
===========  ==========  =========

Pin access took 3.5 minutes more, and the whole stage 17 minutes with the
final report and GDS. By a per-net comparison of the DEF routing with
release 1.0.1's, the wires of 33 nets of release 1.0.1 changed: the 27
changed ones and 6 neighbours (``_002717_``, ``_039414_``, ``net11825``,
``net12095``, ``net12098``, ``net12168``). With the 19 new nets these are
the 52 nets that ``frozen`` counts as rerouted. The first plain route wrote its database after
``extract_parasitics``, which drops every wire's patch; the sign-off's
``routing`` then failed with thousands of violations and noted that no
wire had a patch. The database is now written before extraction.

5 Result
========

The sign-off's ``frozen`` compares the final database with release
1.0.1's and keeps placement, base layers, pins, pin order and outline:

=================  ======
Figure             Value
=================  ======
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      52
=================  ======

The whole ``signoff run --record`` of ``signoff/duffel_mcs_eco.toml`` on
this layout, with the views of ``views/1.1`` committed, ended::

   SIGNOFF PASS duffel_mcs_eco: 30 passed; not applicable: antenna,
   levels, faults, record

``record`` is not applicable in a run that writes the file; the 17 figures
went to ``runs/signoff.csv``. ``equiv`` proved the final netlist equal to
the synthesis of the patched copy, ``frozen`` found no change of
placement, base layers, pins, pin order or outline, and ``rebuilt``
proved the ten views. Against release 1.0.1 the figures moved as below
(the sign-off's own timing and drop).

=====================================  =============  =============
Figure                                 Release 1.0.1  Release 1.1
=====================================  =============  =============
Setup WNS at SS                        +3.8 ps        +3.5 ps
Hold WNS at FF                         +1.813 ps      +1.643 ps
Wire length                            674,617 um     675,657 um
Power, sustained workload              119.04 mW      119.04 mW
Static drop VDD, VSS                   1.40%, 1.29%   1.40%, 1.29%
Synthesised cells                      74,293         74,098
Gate-level runs                        24 of 24       24 of 24
Bench runs                             16 of 16       16 of 16
=====================================  =============  =============

The worst setup and hold paths are release 1.0.1's own. ``make
own-checks LATE_VARIANT=release_1_1`` printed ``own checks: 0 failed``:
insertion delay within 350 ps at SS, the cell and SLVT count, the
floorplan, region density, the scan flush of all 16 chains and the
four-state reset run on the final netlist. ``make check-views`` passed on
the views of release 1.1.

6 What failed or was not run
============================

- Two trial layouts failed ``electrical`` on the slew of the count bit 1
  wires (section 2). The second trial's sign-off run was stopped before
  its layout checks reported.
- Holding the other nets as special nets (attempts 2 and 3) left
  violations that only the sign-off's routing check found, and routing a
  marker's net again in the same session stopped with DRT-0218.
- The global route's estimate of the new endpoints' setup was 170 ps
  optimistic.
- The DRC deck ran on its default sample of 71 of 352 windows.
- No hold or setup repair was needed, so the ECO flow's use of spare gates
  for a timing repair is untried.
