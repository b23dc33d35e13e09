..
   ===========================================================================
   10-clean-signoff.rst
   make signoff from a clean checkout, with the ECO variant
   ===========================================================================

############################################################
Run 10: make signoff from a clean checkout
############################################################

1 Run
=====

Run 10 is one ``make signoff NUM_CORES=14`` in a fresh clone of commit
``3894174``, with an empty ``build/``: synthesis, floorplan, placement,
clock tree, global and detailed routing, fill and GDS, the whole
``signoff run`` and the own checks on that layout, then the ECO stage on a
copy of the routed database (variant ``eco``), its fill and GDS, and the
whole ``signoff run`` and the own checks again on the ECO layout, one after
the other without a hand in between. The RTL is the frozen one of commit
``819cb16``.

Against run 09 it changes three things:

- the floorplan stands the stacked filter banks 0.192 um apart
  (commit ``a11f2cd``), so that the lowest read-data pin of a bank, 48 nm
  above its bottom edge, no longer abuts the M4 obstruction of the bank
  below;
- the ECO stage routes only what it changed (``flow/eco_route.tcl``,
  section 5), in a variant of its own, and ``make signoff`` judges the
  layout before the ECO first, so that a failing ECO still leaves a judged
  layout;
- a stage's clock report no longer stops the flow. A first clone of commit
  ``b2d6449`` stopped after the clock tree, whose report on placement
  parasitics read 432.0 ps at SS; the 350 ps limit is the routed layout's,
  and ``own-checks`` fails on it there (commit ``3894174``).

The self-test of the ECO routing step (``make eco-selftest``, commit
``fd29884``) came after the clone; the clone's ``flow/eco.tcl`` and
``flow/eco_route.tcl`` do the same work, with the held nets' shape check
after the unrouted-net check instead of before it.

2 Stages
========

The table gives each stage's figures at SS (setup) and the worse of SS and
FF (hold), as the flow reported them with both corners loaded, and the
time from the end of the stage before, on 14 threads in the clean clone
(the clock-tree and global-route times include the reports of the stage
before).

===============  ========  =======  ========  ========  ========  =========  ========
Stage            Setup ps  TNS ps   Hold ps   Overflow  Cells     Area um2   Minutes
===============  ========  =======  ========  ========  ========  =========  ========
synthesis        --        --       --        --        74,080    10,380.2   4.9
floorplan        --        --       --        --        --        --         1.3
placement        +1.0      0        7.7 (1)   --        --        --         9.0
clock tree       -0.6      -0.6     8.4       --        88,396    12,527.3   13.5
global route     -4.4      -17.5    1.2       0         89,020    12,576.1   16.9
===============  ========  =======  ========  ========  ========  =========  ========

(1) ideal clocks, SS only, from ``scripts/place_timing.tcl``.

Synthesis and the cell report equal run 09's (74,080 cells, SLVT 16.8%).
Placement equals the trial of the gap floorplan: the lanes hold 65.3% and
65.4% of their rows and the band 62.6%; after global route the lanes hold
71.9% and 72.5% and the band 65.4% (``scripts/region_density.tcl``).
The tree's repair inserted 7,670 hold buffers and global route's 557
(run 09: 7,147 at the tree and 421 at global route). Global routing used 58% of M2, 59% of
M3, 47% of M4, 25% of M5 and M6 and 3.2% of M7, with no overflow.

The clock tree came out deeper than run 09's. Its latency balancing
inserted 36 delay buffers (27 in run 09), two of them between the clock
port and the root of the register tree, and the clock report on placement
parasitics read 323.1 to 432.0 ps at the flops and 377.9 to 408.3 ps at
the 20 macro clock pins (run 09: 278.3 to 340.1 ps). The latest flops are
behind the entry clock gates of the lane queues on the macro tree. The gap
floorplan moved every placed cell, so the tree's sinks moved too; why the
balancing needed nine more buffers was not traced further in this run.

3 Detailed routing
==================

Detailed routing took 1 h 48 min on 14 threads and ended with no marker:

===========  ==========
Iteration    Markers
===========  ==========
0            34,759
1            6,677
2            5,951
3            270
4            4
5            0
===========  ==========

With the banks 0.192 um apart the ten markers between stacked banks of
run 09 are gone, and so are the M3 rail spacing, the M2 end-of-line and
the M4 short between two clock nets of lane 1 that run 09 kept; the
router stopped at iteration 5 with nothing left, one before its bound.

4 Final layout before the ECO
=============================

Fill, the final database, netlist, parasitics and GDS took 8 minutes.
The whole ``signoff run`` of this layout (``build/signoff-full``, about 20
minutes) ends::

   SIGNOFF FAIL duffel_mcs (not signed off): 23 passed; failed: routing,
   lvs, record; open: slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

By class:

- routing and LVS pass every item but the pending rows that run 09 left,
  which the tool asks to remove (``nothing fails under the pending row
  duffel_mcs:routing: remove the row``, and the same for lvs). The routed
  layout is thus clean of the technology LEF's rules, opens and shorts, and
  its GDS traces to the database's nets; both rows are removed.
- slack: setup -20.0 ps at SS in func, 175 of 27,124 endpoints, 1.14 ns in
  all; the worst path runs from ``u_accuracy.stage_sent[4]`` through 26
  cells to ``u_accuracy.bcast_promoted``, where a NOR2x2 after a 38-load
  buffer takes 147 ps and the last AOI21x1 drives 15 fF of wire. Hold
  misses by 4.3 ps at FF on 3 endpoints (1.2 ps at TT on one), a scan hop
  from ``u_filter.g_bank[0].u_bank.held_data[62]`` to the SI pin of
  ``u_hint.notice_line[23]``.
- electrical: 29 pins over the 0.32 ns slew limit at SS in each mode (13 at
  TT and FF), the worst ``g_lane[1].u_queue.entry_older[175]/SE`` at
  0.343 ns: scan-enable leaves in lane 1.
- record: setup slack (-0.0200 ns against the recorded -0.0487) and wire
  length (695,580 um against 660,730) moved by more than 2% from run 09's
  ``runs/signoff.csv``.

Every other check passes, among them DRC on the kit's deck (71 of 352
windows; its unjudged rules aside), IR drop (1.81% on VDD, 1.96% on VSS),
power (117.6 mW), gatesim and equiv on the final netlist, clocks, sdc,
constrained and exceptions.

The own checks (``make own-checks``) report insertion delay at SS of 184.4
to 287.3 ps at the flops and 263.8 to 280.4 ps at the 20 macro clock pins
in both modes (limit 350 ps), 84,015 cells with 10.1% SLVT, the floorplan
check passing, the scan flush of all 16 chains passing and the four-state
reset run passing (excerpts in ``runs/10-own-checks.txt``). Region density reads 71.9% and 72.5% in the lanes and
65.4% in the band, against 60%. The run printed ``own checks: 0 failed``,
because ``scripts/region_density.tcl`` reported regions above the limit
without failing; it now fails on them (commit ``f00e97a``, seen with exit
status 1 on this run's global-route database and 0 on its floorplan).

The insertion delay figures above are wrong. ``scripts/clock_report.tcl``
extracted the layout but never read the extraction back, so the timer saw
pin loads without wires. Read back as SPEF (commit ``b0c0e6d``), the same
layout gives 419.9 ps at SS in ``func`` to the latest flop
(``g_lane[0].u_queue.g_entry[19].bank_q[4]``, behind its entry clock
gate), 8,778 flops above 350 ps, and 359.3 to 387.4 ps at the 20 macro
clock pins, and the report fails.

5 ECO stage
===========

The ECO stage (``make eco``, a step of ``make signoff`` at this run's
commit) copies the routed database into the
variant ``eco``, extracts it with OpenRCX, repairs slew, setup (no margin)
and hold (3 ps margin) on those parasitics, legalises, removes the wires
of every net whose pins changed or moved and of every net in the main
route's markers (none here), routes those nets globally, and routes them
in detail with every other net held (``flow/eco_route.tcl``). Its report on
the routed wires equals the sign-off's::

   ---- routed, before the ECO ----
   slow   setup WNS    -20.0 ps  TNS    -1139.7 ps  hold WNS      2.1 ps  TNS        0.0 ps
   fast   setup WNS    342.3 ps  TNS        0.0 ps  hold WNS     -4.3 ps  TNS       -9.5 ps
   setup violations 175  hold violations 3

In the clean run it stopped in the setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to
   the pin position.

The message came from the global router, whose incremental route was open
during the repair so that the stored guides would not crash its callback
(run 09); the repair had changed nets under it. The stage now
clears every guide before the repair, as run 09's third form did, and
routes the changed nets globally alone afterwards; the held nets need no
guide (commit ``c38d050``). It was run again on run 10's routed database in
the same clone, after ``git pull``, with the rest of ``make signoff``'s
steps after it (``make eco final LATE_VARIANT=eco``, ``signoff run -D
variant=eco``, ``make own-checks LATE_VARIANT=eco``).

That second attempt repaired as follows: ``repair_design`` found three slew
violations and buffered them; setup repair took the 175 endpoints from
-20.0 ps to +0.65 ps on its estimate (23 cells resized, one buffer
removed and one inserted, pins swapped on nine cells); hold repair took
seven endpoints from -4.3 ps to +3.8 ps with one buffer. 172 nets lost their
wires and the global router routed those alone, with no overflow. The
detailed route, with the 84,218 other nets held as special nets carrying
copies of their wires as special wires (1,952,054 shapes), reported
1,418,411 markers by 30% of its first iteration and 2,298,973 by 60%, at
39.7 GB of the machine's 47, so it was stopped. The markers that its log
shows name one held net alone, on rectangles of 18 to 36 nm: the router
checks the copies of one net against each other. The held wires are now
copied as routing obstructions instead (commit ``217f140``), which are
fixed shapes, and the stage was started a third time.

The third attempt repaired exactly as the second (the same 172 nets) and
copied the held wires into 4,068,860 obstructions. Its detailed route
reported 1,418,411 markers by 30% of the first iteration, the same count
as with special wires, at 38.0 GB, and was stopped. So the markers do not
come from the held wires' form; run 09's ECO, with the routed wires left as
they were read, also reported 1,387,410 by 30%. In every form the router
begins its first iteration on the whole die, at the cost of a full route's
first pass, and finds markers by the million, where the main route found
6,736 by the same point. Which shapes they lie on is not known: the router
writes its report only at the end, and the few markers that its log prints
are on M2 and M3 and name one net each. On a small routed example block,
the same re-read and a plain detailed route gave four markers in all, so
the count is particular to this design. The ECO stage is therefore taken
out of ``make signoff`` (it would not end), stays as ``make eco``, and
no ECO has been applied to run 10's layout. Its self-test
(``make eco-selftest``) checks the hold-and-restore step only; on run 10's
routed database it held and restored 84,383 nets (1,922,644 shapes,
4,053,456 obstructions) and saw both of its checks fail on their bad
inputs, once case 2 took 16 routed nets where the route left no marker
(commit ``d25c323``; its first run failed that case for want of
markers).

6 Failures by class and what they come from
============================================

- Setup (-20.0 ps, 175 endpoints): detailed routing lost 15.6 ps against
  global route (-4.4 ps), less than run 09's 48.7 ps, and the worst paths
  moved from lane 1's picker to the accuracy unit's broadcast logic, where
  weak cells drive long wires. The ECO stage's repair closes them on its
  own estimate with 23 larger cells and one buffer; what is missing is a
  detailed route of the changed nets that keeps the rest.
- Hold (-4.3 ps at FF, three scan hops): the scan hops have no margin left
  once routed; the ECO's one hold buffer closes them on its estimate.
- Slew (29 scan-enable leaves in lane 1): the routed scan-enable wires
  there are longer than placement estimated; the ECO's repair_design
  buffered three nets.
- Region density (lanes 72%): the hold buffers of the tree stage (7,670)
  and the scan flops fill the lanes beyond the plan's 60%.
- Record: run 10's figures differ from run 09's recorded ones. A whole
  ``signoff run --record`` of run 10's layout, in the same clone at commit
  ``217f140`` (pending rows of routing and LVS removed), ended::

     SIGNOFF OPEN duffel_mcs (not signed off): 25 passed; open: slack,
     electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
     faults, record

  with routing (6 of 6) and LVS (7 of 7) passing, and wrote its 17 figures
  to ``runs/signoff.csv`` (setup -0.019976 ns, hold -0.004308 ns, power
  117.635 mW, 695,584 um of wire, 12,430.1 um2 of cells).

The closure plan that follows: find what the router's first iteration
marks on a re-read routed database, on a small routed block where the
report can be read, and until then apply the ECO's repair at global route
instead, with a setup margin that covers the 16 to 49 ps that detailed
routing has cost (runs 09 and 10), judged at global route before a full
detailed route.

7 Layout picture
================

.. image:: final-10.png

``runs/final-10.png`` is the cell density of run 10's final layout before
any ECO (``make image VARIANT=route STAGE=6_final``): the three macro
fields dark red, with the densest bins in the two lanes between them.
