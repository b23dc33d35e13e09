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
(run 09: 7,147 in all at the tree). Global routing used 58% of M2, 59% of
M3, 47% of M4, 25% of M5 and M6 and 3.2% of M7, with no overflow.

The clock tree came out deeper than run 09's. Its latency balancing
inserted 36 delay buffers (27 in run 09), two of them between the clock
port and the root of the register tree, and the clock report on placement
parasitics read 323.1 to 432.0 ps at the flops and 377.9 to 408.3 ps at
the 20 macro clock pins (run 09: 278.3 to 340.1 ps). The latest flops are
behind the entry clock gates of the lane queues on the macro tree. The gap
floorplan moved every placed cell, so the tree's sinks moved too; why the
balancing needed nine more buffers was not traced further in this run.
