..
   ===========================================================================
   08-first-full-pass.rst
   Frozen RTL from synthesis to GDS and sign-off
   ===========================================================================

##################################################
Run 08: frozen RTL from synthesis to GDS
##################################################

1 Run
=====

Run 08 took the RTL of commit ``819cb16`` (``QUEUE_DEPTH`` 32, with the
boosted flag of review row S12) through every stage of ``make signoff``:
``make place``, then ``make cts route final`` in the late variant
``route``, all on 8 threads. The stages were started one after the other
from the same checkout, not as one ``make signoff`` from a clean clone.
The only flow change against runs 05 to 07 is the hold margin, lowered from
20 to 10 ps. The ECO stage was not needed and was not run.

The RTL is frozen at this commit, and the outline below is fixed from
here on (section 2).

2 RTL freeze and outline
========================

Synthesis gave 74,080 cells (67,372 without buffers and ties) and
10,380.2 um2 of cell area, 16.8% of the cells SLVT. The outline follows
from the 52% starting utilization at 1.4:1, with the 11,704 um2 of macros
and the core 2.16 um inside the die, as ``doc/plan.rst`` section 7 derives.

=========  ==========  ==========  ==========
Box        Width um    Height um   Area um2
=========  ==========  ==========  ==========
die        215.892     154.170     33,284.1
core       211.572     149.850     31,704.1
=========  ==========  ==========  ==========

``flow/setup.tcl`` now holds these numbers, and the floorplan only reports
what another netlist would give.

3 Stages
========

The table below gives each stage's figures at SS (setup) and at the worse
of SS and FF (hold), as the flow reported them with both corners loaded.

===============  ========  =======  ========  ========  ========  =========
Stage            Setup ps  TNS ps   Hold ps   Overflow  Cells     Area um2
===============  ========  =======  ========  ========  ========  =========
placement        +11.6     0        7.6 (1)   --        72,872    --
clock tree       +0.1      0        8.7       --        --        --
global route     -0.2      -0.2     9.9       0         88,004    12,486.0
global route 2   +0.2      0        9.1       0         88,015    12,486.9
===============  ========  =======  ========  ========  ========  =========

(1) ideal clocks, SS only, from ``scripts/place_timing.tcl``.

.. image:: place-08.png

The picture above shows the placed cell density of run 08 (``make image
STAGE=3_place``) over the three macro fields, with the two lanes between
them and the band above. Placement met setup with 11.6 ps to spare on
placement parasitics. The
lanes started at 66.4% and 66.1%, the band at 59.4% and the strips at 44.5%
and 44.6%, so the lanes stay above the plan's 60%.

The clock tree stage repaired 29 setup endpoints (23 buffers, 47 cells
resized) and 4,579 hold endpoints with 7,147 buffers. With the 20 ps margin
of run 06b the same repair took about 13,200, most on scan hops, so the
lower margin halved the hold buffers. Insertion delay at SS on placement
parasitics was 278.3 to 331.5 ps at the flops and 311.6 to 340.1 ps at the
20 macro clock pins, in both modes.

Global routing had no overflow on any layer. M2 and M3 carry 52% of their
capacity, M4 37%, M5 and M6 about 20% and M7 1.6% (825,401 um of wire). Its
repair inserted 28 setup buffers, resized 86 cells and added 356 hold
buffers, most at the filter macros' write-data pins, and ended 0.2 ps short
on one endpoint.

Detailed routing of this global route (variant ``route08a``) took 10
minutes for pin access and 76 minutes for its first pass, which left
51,015 violations at a peak of 27.6 GB. The second pass had brought them to
40,985 at 40% of the die after another 48 minutes, when the run was
stopped, because at that rate it could not finish within the working day.

After the tree and global route the lanes hold 73.1% and 72.3% of their
rows in cells, the band 61.9% and the strips 56.8% and 56.2%
(``scripts/region_density.tcl`` on ``5_1_grt.odb``), and the lanes are
where the router spends its time. Global routing, with the stock 25%
capacity cut on every layer, put 52% of M2 and M3 to use while M5 and M6
stayed near 20% and M7 under 2%. M2 is the layer of the cells' pin access
on ASAP7. ``flow/grt_layers.tcl`` therefore cuts the capacity of M2 by 50%,
M3 by 40%, M4 by 25% and M5 to M7 by 15%, and the global route was run
again from the same tree (variant ``route``).

===================  ===========  ===========
Layer use            route08a     route
===================  ===========  ===========
M2 demand            275,943      198,757
M3 demand            388,608      322,749
M4 demand            212,131      251,655
M5 demand            132,285      189,444
M6 demand            116,804      151,204
M7 demand            8,527        23,130
Overflow             0            0
Setup at SS, ps      -0.2         +0.2
Hold at FF, ps       +9.9         +9.1
Cells                88,004       88,015
===================  ===========  ===========

The second detailed route (14 threads, since no other run shared the
machine) finished its first pass in 42 minutes with 37,243 violations,
27% fewer than the first attempt, at a peak of 31.0 GB. Its second pass
was at 22,592 violations after 60% of the die when this record was
written.

4 Sign-off
==========

No part of the sign-off that needs the final database has run, since
run 08 has no routed database yet. A whole ``signoff run`` at commit
``9f13477`` (``build/signoff-now``) ended SIGNOFF OPEN: lock, design,
bench, coverage, mutants (50 of 50), size (74,080 cells) and goals passed,
and every check that reads the final database failed for its lack, each
under its pending row. Its gatesim check also failed on the synthesised
netlist from three of four starts, with lines such as::

   ERROR  cycle 1 (1176): cmd0 command f0bc8e766cdfcb15323e names source 31 tag 6cd, which is not in flight
   ERROR  cycle 2 (2352): cmd0 command ffffffffffffffffffff names source 31 tag fff, which is not in flight

The flops start at random values or all ones, and the bench counted the
valid outputs as transfers in cycles 1 and 2, before the reset synchroniser
had acted. The interface lets a reset take three cycles to hold, so the
bench now counts transfers from cycle 3, as its unknown-output check
already did. The synthesised netlist then passed all 12 runs from all four
starts (commit ``1325bde``). The early check passes on run 08's placement
(sdc, constrained, exceptions and placement). The structure and crossings checks passed on the clock-tree
database of run 06b after the reserved input bits and constant read-data
bits were listed, which the final database still has to confirm.

5 Own checks
============

``scripts/clock_report.tcl`` gave the insertion delays of section 3 on the
clock-tree database in both modes. ``make scan-sim`` and ``make reset-sim``
have run only on a netlist written from the clock-tree database of run
06b, where all 16 chains (fifteen on ``clk`` of 840 to 845 flops, one on
``reg_clk`` of 63) shifted a 909-bit pattern without a lost bit in 6 minutes 54
seconds, and no control output was unknown after reset. Each failed once on
a damaged copy of that netlist. Neither has run on a final netlist.

6 Open points
=============

- Detailed routing must finish before fill, GDS, the final netlist and the
  sign-off run. The lanes (73% after the tree) are the cause. Of the 7,517
  hold buffers (548 um2) 5,760 stand in the lanes and 3,565 drive a scan
  input directly, which adds about 3.5 points to each lane's density; the
  rest of the rise from 66% comes from the tree and setup repair.
- ``make eco`` has run only as a trial on a global-route database, without
  its routing step.
- ``make signoff`` has not run as one command from a clean checkout.
