..
   ===========================================================================
   09-clean-signoff.rst
   make signoff from a clean checkout: frozen RTL to GDS and sign-off
   ===========================================================================

############################################################
Run 09: make signoff from a clean checkout
############################################################

1 Run
=====

Run 09 is one ``make signoff NUM_CORES=14`` in a fresh clone of commit
``a4972d0``, with an empty ``build/``: synthesis, floorplan, placement,
clock tree, global and detailed routing, the ECO stage, fill, GDS, the
whole ``signoff run`` and the own checks, one after the other without a
hand in between. The RTL is the frozen one of commit ``819cb16``.

Against run 08 the only change is the power grid: the M5 and M6 straps
stand every 10.8 um, the M7 pitch, in place of 5.4 um (commit ``a4972d0``).
Each M5 strap stacks V2 to V4 onto every M2 rail that it crosses, and
those stacks cut M3 and M4 tracks; run 08 had twice the stacks that the
drop needs. Synthesis, placement and the clock tree came out bit for bit
as in run 08, since they do not see the straps, and the global route of
run 09 equals one run beside it from the same clock-tree database in the
working checkout (``5_1_grt.odb`` with the same digest).

2 Stages
========

The table gives each stage's figures at SS (setup) and the worse of SS and
FF (hold), as the flow reported them with both corners loaded, and the
stage's time on 14 threads in the clean checkout.

===============  ========  =======  ========  ========  ========  =========  ========
Stage            Setup ps  TNS ps   Hold ps   Overflow  Cells     Area um2   Minutes
===============  ========  =======  ========  ========  ========  =========  ========
synthesis        --        --       --        --        74,080    10,380.2   4.5
floorplan        --        --       --        --        --        --         1.3
placement        +11.6     0        7.6 (1)   --        72,872    --         9.0
clock tree       +0.1      0        8.7       --        87,622    12,456.6   6.5
global route     -0.0      -0.0     -1.8      0         88,060    12,489.9   11.9
===============  ========  =======  ========  ========  ========  =========  ========

(1) ideal clocks, SS only, from ``scripts/place_timing.tcl``.

The lanes hold 66.4% and 66.1% of their rows in cells after placement and
73.1% and 72.4% after global route, as in run 08 (``scripts/region_density.tcl``).

Global routing used 57% of M2 and M3, 45% of M4, 24% of M5, 22% of M6 and
2.6% of M7, with no overflow. Its repair brought setup from -61.0 ps to
+0.4 ps (22 buffers, 68 cells resized) and added 421 hold buffers, whose
worst endpoints in its log are filter macros' write-data pins, but the global route of the changed
nets after the repair left one of them at -1.8 ps at FF: the macro's 50 ps
hold time on ``wd_in[32]`` of bank 13, fed from ``held_data[32]`` through
two hold buffers. One setup endpoint is reported at -0.0 ps. Both are left to the
ECO stage on the routed wires.

3 Detailed routing
==================

Detailed routing ran on 14 threads. Pin access took about 7 minutes. The
router's iterations went as below (figures from its log).

=========  ===============  ==========  =====================
Iteration  Kind             Violations  Minutes
=========  ===============  ==========  =====================
0          initial          36,044      23.7
1          optimization     7,010       34.6
2          optimization     6,599       28.1
3          optimization     334         14.9
4          optimization     25          6.6
5          guides tiles     18          4.7
6          guides tiles     18          4.6
7          stubborn tiles   18          stopped at 90%, 11.5
=========  ===============  ==========  =====================

Against run 08, whose grid had the M5 and M6 straps every 5.4 um, the first
iteration took 23.7 minutes in place of 42 (same threads, same global-route
layer cuts), with 36,044 violations against 37,243, and the second left
7,010 where run 08's had 22,592 at 60% of the die. Most of the first
iteration's markers were end-of-line keep-outs on M2 (11,394), rechecks on
M2 and M3 and shorts on M2.

Of the 18 markers that stayed (``5_route_drc.rpt-5.rpt``), ten are alike,
one in each pair of banks stacked in a column::

   violation type: Metal Spacing
     srcs: inst:u_filter.g_bank\[0\].u_bank.u_sram.u_macro net:u_filter.g_bank\[1\].u_bank.macro_read_data\[0\]
     bbox = (8.1540, 44.1600) - (8.1780, 44.2080) on Layer M4

The lowest read-data pin of each ``fakeram_256x64`` lies on M4 from 0.048
to 0.072 um above the macro's bottom edge, and the bank below, which abuts
it, has an M4 obstruction over its whole body. The pin and the obstruction
stand 48 nm apart, and neither is the router's to move, so these ten
markers remain in any routing of this floorplan. The cure is a gap between
the stacked banks, which is a floorplan change (section 6). The other eight
are two M3 spacing markers between a signal and a VSS rail, one M3 marker
by a VDD stack, a short between two clock nets of lane 1 on M4, and four
end-of-line markers of two signal nets on M2.

The router would have run 64 iterations, each of 5 to 12 minutes with 18
markers left, so ``make signoff`` was stopped in the seventh, and
``flow/config.mk`` now ends detailed routing after its sixth
(``DETAILED_ROUTE_END_ITERATION``, commit ``81a4ba6``). The same global-route
database, equal to the clean checkout's, was then routed in detail again in
the working checkout with that bound (section 5).

4 Hold margin
=============

The clock-tree stage was also run with a hold margin of 5 ps in place of
10 ps (variant ``route_m5`` in the working checkout, not part of
``make signoff``), to find what the margin costs. ``make hold-report``
counts the buffers:

=========================  ===============  ===============
Clock-tree database        margin 10 ps     margin 5 ps
=========================  ===============  ===============
Hold buffers               7,147            4,714
Area um2                   521.0            343.7
On scan hops               4,091            2,166
In lane 0 / lane 1         2,868 / 2,641    1,863 / 1,570
In band                    352              175
In strips west / east      658 / 628        559 / 547
Hold WNS at FF, ps         +8.7             +4.7
=========================  ===============  ===============

The scan hops are the marginal paths: half of their buffers go with the
last 5 ps of margin. Routed globally (``make global-route`` with the same
margin), the 5 ps variant ended with setup +0.7 ps at SS and hold +5.0 ps at
FF, 85,632 cells and 12,312.8 um2, against 88,060 cells and 12,489.9 um2 at
10 ps; the lanes held 71.9% and 71.1% of their rows in cells against 73.1%
and 72.4%. The smaller margin thus frees about one point of lane density,
and leaves 5 ps for extraction to take.

5 Routing with the bound
========================

``make detail-route`` routed the global-route database again in the working
checkout with the bound of six iterations, on 15 threads. The router took
the same course to the marker (36,044, 7,010, 6,599, 334, 25, 18 and 18
after iterations 0 to 6) and finished in 1 hour 53 minutes, at a peak of
34.6 GB, with the 18 markers of section 3 in ``5_route_drc.rpt``. It found
no antenna violation (ASAP7 has no antenna rules). Fill and ``5_route.odb``
followed.

``scripts/clock_report.tcl`` on the routed database, with parasitics
extracted by OpenRCX, gave the insertion delay at SS with the 5% derate,
the same in ``func`` and ``shift``:

========  =======  =======  ========  ========  ========  ========
Clock     Sinks    Count    Min ps    Mean ps   Max ps    Skew ps
========  =======  =======  ========  ========  ========  ========
clk       flops    12,749   183.6     211.6     238.7     55.1
clk       macros   20       218.5     223.1     232.9     14.5
reg_clk   flops    63       59.4      59.6      59.7      0.2
========  =======  =======  ========  ========  ========  ========

Every clock pin is within the 350 ps of the specification, with 111 ps to
spare; the placement-parasitic figures of run 08 (up to 340.1 ps) had
taken the platform's clock wire estimate.

6 Floorplan for the next run
============================

The ten macro markers need the banks of a column apart. The next run
stands them 0.192 um apart (four M4 tracks, so that the pins stay on
track), which leaves the lowest pin 0.24 um from the bank below. The
fields grow by 0.384 um and the band shrinks by as much. Taken through
placement in a separate checkout, the change gave:

================  ==================  ==================
Placement         run 09 (abutting)   banks 0.192 um apart
================  ==================  ==================
Setup WNS at SS   +11.6 ps            +1.0 ps
Lane 0 / lane 1   66.4% / 66.1%       65.3% / 65.4%
Band              59.4%               62.6%
Strips W / E      44.5% / 44.6%       46.9% / 42.6%
Floorplan check   pass                pass
================  ==================  ==================

The change was held back until run 09's own checks, which read the
floorplan geometry, had run on its final database, and was merged after
them (commit ``a788dab``). It has not been routed yet.

7 Routed timing and the ECO stage
=================================

The ECO stage extracted the routed wires with OpenRCX (the platform's one
set of rules, for both corners) and found::

   ---- routed, before the ECO ----
   slow   setup WNS    -48.7 ps  TNS     -423.2 ps  hold WNS     15.9 ps  TNS        0.0 ps
   fast   setup WNS    357.4 ps  TNS        0.0 ps  hold WNS      0.1 ps  TNS        0.0 ps
   setup violations 37  hold violations 0

Setup thus lost about 49 ps from global to detailed route, against the 20
to 45 ps that other ASAP7 blocks gained: the worst endpoint is
``g_lane[1].u_picker.grant_held[25]``, in the lanes where the router had to
detour. Hold held at FF on these parasitics, with the macro write-data
path of section 2 at +0.1 ps.

Its repair then stopped at the first resized cell::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

The routed database carries its global-route guides, so the global router
keeps a database callback, but no incremental session had started. A trial
on a copy (``global_route -start_incremental``, one cell swapped,
``-end_incremental``) ran clean, and ``flow/eco.tcl`` now starts and ends
the global router incrementally around the repair (commit ``5472bef``).

The second attempt got past the swap and stopped in the repair's parasitic
estimate of a changed net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place15576/Y' and net 'net15556' at grid (141075, 36765): found route
   to 1 pins, expected 30

The guides kept in the routed database do not give the resizer a whole
global route of that 30-pin net. The third form of the stage (commit
``0a3bafc``) clears the stored guides, sets placement as the estimate for
the nets it changes while the extracted parasitics time the rest (its
report before the repair still reads -48.7 ps), runs ``repair_design``
before the timing repair, routes the changed nets globally with the flow's
layer cuts and bounds detailed routing at six iterations. Its repair on
run 09: ``repair_design`` found one slew violation and inserted one
buffer; setup repair then found 21 endpoints and brought them from
-48.7 ps to +1.1 ps by sizing up five cells; hold repair inserted four
buffers at scan inputs (+3.8 ps with its 3 ps margin). Legalisation moved
cells by 43.7 um in all (18.8 um at most), 64 nets lost their wires, and
the global router routed those 64 nets alone. Its detailed route then
gave the untouched nets no guides (``Number of guides: 1578``) and reported
1,387,410 markers at 30% of its first iteration; it was stopped.

The fourth form (commit ``3b8f549``) keeps the guides, starts the
incremental global route first, then sets placement as the estimate for
changed nets and reads the extracted parasitics again (its report still
reads -48.7 ps before the repair). The repair ran as in the third form
without a crash, ``global_route -end_incremental`` left guides on every
net (992,160), but the detailed route again reported 1,387,410 markers at
30% of its first iteration and was stopped, since it could not finish in
the session. The routing step of the ECO stage therefore still fails on
this database, and run 09's final layout is the one before any ECO. Why the
router takes the routed nets as new work here is not yet understood.

8 Final stage and sign-off
==========================

``make final`` on the routed database (fill, final report, GDS) took about
5 minutes, and the clock report on ``6_final.odb`` followed. The picture
below (``make image VARIANT=route STAGE=6_final``) shows the cell density
of the final layout over the macro fields.

.. image:: final-09.png A copy of
the final files (variant ``route_pre``) was judged by a whole ``signoff
run`` with ``-D variant=route_pre`` (``build/signoff-run09pre``, 20
minutes), before the ECO stage had changed anything. It ended::

   SIGNOFF FAIL duffel_mcs (not signed off): 7 passed; failed: gatesim,
   equiv, rtl, structure, crossings, placement, macros, grid, antenna,
   power, ir, drc, corners, parasitics, clocks, sdc, constrained,
   exceptions; open: routing, lvs, slack, electrical, record

Every check in the "failed" list passed all of its items on the layout and
failed only on its own pending row, written before the run, which was no
longer needed (``nothing fails under the pending row ...: remove the
row``); those rows are now removed. So on run 09's final layout:

- lock, design, bench, coverage, mutants (100% and 100%), size and goals
  pass, and the final netlist passes the gate-level bench (gatesim), the
  equivalence proof with the synthesised netlist (equiv), the RTL match,
  structure and crossings;
- placement, macros, grid, antenna, the kit's DRC deck (0 judged markers,
  on 71 of 352 windows; 33,748 markers in 16 rules that stock blocks also
  break are not judged), power (117.4 mW, 100.1 mW of it the macros' stated
  power) and IR drop (1.956% of the supply, 13.7 mV, against 2%) pass;
- timing passes corners, parasitics, clocks (latency 277.5 ps at SS, skew
  50.4 ps, port skew 28.8 ps, clock slew 42.3 ps), sdc, constrained and
  exceptions; hold is met in every mode and corner (+0.07 ps at FF);
- open: routing (the 18 markers of section 3), lvs (one short, the
  router's M4 short between ``clknet_0`` of lane 1's entries 13 and 27),
  slack (setup -48.7 ps at SS in ``func`` on 37 endpoints, worst
  ``g_lane[1].u_queue.entry_valid[3]`` to ``g_lane[1].u_picker.grant_held[25]``),
  electrical (69 pins over the 0.32 ns slew limit in both modes, worst
  ``place15575/A`` at 0.383 ns at SS and 0.399 ns at FF) and record (no
  ``runs/signoff.csv`` yet).

A second whole run on the same copy, with the stale rows removed and
``--record`` (``build/signoff-run09rec``, 20 minutes), ended::

   SIGNOFF FAIL duffel_mcs (not signed off): 24 passed; failed: record;
   open: routing, lvs, slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

It wrote the 17 main figures to ``runs/signoff.csv`` (generated by
``signoff run --record``; setup slack -0.0487 ns, hold +0.00007 ns, power
117.44 mW, 660,730 um of wire, 12,344 um2 of cells), and record failed only
on its own pending row, which is now removed. With that, a whole run of
this layout ends SIGNOFF OPEN on routing, LVS, slack and electrical.

The worst paths are in ``build/signoff-run09pre/timing/MODE/CORNER/``.
The sign-off's extraction uses one set of RC rules for the slow and fast
corners, and its setup figure equals the flow's own extraction, so the
ECO stage's figures can be taken as sign-off's.

9 Own checks and hand-off
=========================

``make own-checks LATE_VARIANT=route_pre`` ran the project's scripts on the
final database and netlist of run 09 (before any ECO):

- clock report (``scripts/clock_report.tcl``, extracted parasitics, SS with
  the 5% derate): every clock pin within 350 ps in ``func`` and ``shift``,
  as in section 5;
- cells (``scripts/cell_report.py``): 83,060 cells, 12,344.1 um2, of which
  8,256 (9.9%) SLVT against the 28% limit, 21,174 LVT and 53,630 RVT;
- floorplan (``scripts/check_floorplan.tcl``): passes; its first run on a
  routed database stopped on a wire method that Tcl lacks, and it now reads
  the routed layers from DEF (commit ``898c537``, seen to fail with the top
  layer lowered);
- region density (``scripts/region_density.tcl``), fill cells left out:
  lanes 73.1% and 72.4%, band 61.9%, strips 56.8% and 56.6%, so three
  regions stay above the plan's 60%;
- scan flush (``make scan-sim``): all 16 chains shift the pattern without
  a lost bit (SCAN SIM PASS);
- four-state reset run (``make reset-sim``): no control output unknown
  after reset (RESET X SIM PASS).

``make handoff LATE_VARIANT=route_pre`` wrote the GDS, netlist, SPEF,
abstract LEF, SDC of both modes and a timing model per corner, each corner
in a session of its own, into ``build/handoff``. The models differ as they
should: ``cmd0_valid``'s clock-to-output table starts at 411.4 ps in the
slow model and 234.2 ps in the fast one.

10 Open points
==============

- The ECO stage repairs setup, slew and hold on the routed database, but
  its detailed route takes the routed nets as new work (1.4 million markers
  early in its first iteration); until that is understood, run 09's layout
  misses setup by 48.7 ps and the slew limit on 69 pins.
- ``make signoff`` has still to run to its end from a clean checkout, now
  with the router bounded.
- The stacked banks need the gap of section 6 before the router can reach
  zero markers.

