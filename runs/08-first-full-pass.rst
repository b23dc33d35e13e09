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
detailed route   <DRT>
final            <FINAL>
===============  ========  =======  ========  ========  ========  =========

(1) ideal clocks, SS only, from ``scripts/place_timing.tcl``.

Placement met setup with 11.6 ps to spare on placement parasitics. The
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

<DETAIL>

4 Sign-off
==========

<SIGNOFF>

5 Own checks
============

<OWN>
