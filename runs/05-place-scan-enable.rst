..
   ===========================================================================
   05-place-scan-enable.rst
   Flow by make on the latest RTL, scan enable buffered
   ===========================================================================

################################################
Run 05: placement by make, scan enable buffered
################################################

1 Run
=====

``make ci-flow`` and then ``make place`` rebuilt the design from the RTL
that added the merged flag and the 36-bit cancel word, at QUEUE_DEPTH 32,
with the settings of run 04 and the fix below.

::

   Cells                 73795
   Cell area             10351.5 um2
   Floorplan: die 215.892 x 154.170 um, core 211.572 x 149.850 um
   Floorplan: utilization 51.8% of the free core

2 Findings
==========

Run 04 left the scan enable unbuffered. Its case analysis made ``scan_en``
a constant, so ``repair_design`` saw no slew on a net of 12,785 pins, and
the router and the slew count showed it:

::

   [WARNING GRT-0281] Net scan_en has a large fanout of 12785 terminals.
   max slew violations: 12785

The first ``make ci-flow`` failed its floorplan check on the global
placement, where 371 cells lay over the rows that the keep-outs cut. Global
placement spreads cells over the rows' gaps as well, so only the
legalisation can be held to the keep-outs.

3 Fix
=====

The flow now reads the functional SDC with ``FLOW_SCAN_FREE`` set, which
leaves ``scan_en`` free, so that its net gets a buffer tree and the shift
paths will get hold repair after the clock tree. Sign-off and the project's
reports read the file without it and hold ``scan_en`` at 0. The floorplan
check holds the rows to the keep-outs at every stage and the cells once
they are legal.

Before the setup repair, 22 endpoints missed by up to 62.4 ps. After it,
timed alone at SS:

::

   Setup WNS, SS                  -5.2 ps (-0.4% of the period)
   Setup TNS, SS                  -5.2 ps
   Hold WNS, SS, ideal             7.5 ps
   Violating endpoints               1

The one miss runs from a picker's grant to the ingress ready flop, 27
cells deep. The reset synchroniser's output reaches the accuracy counters
through 28 cells with 7 ps to spare, since every counter takes it as a
synchronous clear. Both are well within the 59 ps that trial placement
allows.

The table compares runs 04 and 05.

=================================  ==========  ==========
Figure                             Run 04      Run 05
=================================  ==========  ==========
Setup WNS at SS, ps                3.5         -5.2
Setup TNS at SS, ps                0.0         -5.2
Hold WNS at SS, ideal clocks, ps   7.6         7.5
Global placement overflow          0.100       0.099
Cells after placement              77,420      78,524
Pins on the scan_en net            12,785      1
Max-slew violations                12,785      0
Lane densities                     66.5/66.2%  67.1/66.6%
Band and strip densities           58.2/46.7%  59.3/46.0%
=================================  ==========  ==========

The flow check, the floorplan check and ``make early`` pass on this
placement (sdc, constrained, exceptions, placement and lock). The lanes
remain above 60% for the reason given in run 04. The clock tree, hold
repair and routing were not run.

.. image:: place-q32.png
