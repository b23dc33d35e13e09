..
   ===========================================================================
   03-synthesis-fit.rst
   Size against QUEUE_DEPTH, full RTL
   ===========================================================================

#######################################
Run 03: size against QUEUE_DEPTH
#######################################

1 Runs
======

The full RTL was synthesised twice with the same settings: at its own
QUEUE_DEPTH of 32 (``make synth``) and at 40 by a parameter override
(``make synth VARIANT=q40 QUEUE_DEPTH=40``). The counts are those of
``scripts/cell_report.py``.

::

   QUEUE_DEPTH 32                         QUEUE_DEPTH 40
   Cells                 73587            Cells                 85332
   Cells, no buf/tie     66757            Cells, no buf/tie     77505
     flop                   12558           flop                   14568
   Cell area             10284.2 um2      Cell area             11936.6 um2
   SLVT share            17.0 %           SLVT share            15.2 %

2 Fit
=====

The two points are listed below with two fits through them: one linear in
QUEUE_DEPTH, and one with a fixed part and a part in the square of
QUEUE_DEPTH, which the age matrix and the pick comparisons follow.

=================  ==========  ==========  ===========================
QUEUE_DEPTH        Cells       Flops       Cell area, um2
=================  ==========  ==========  ===========================
32                 73,587      12,558      10,284
40                 85,332      14,568      11,937
=================  ==========  ==========  ===========================

The linear fit gives 1,468 cells a step of QUEUE_DEPTH and reaches 52,000
cells only at 17. The square fit gives 52,707 cells that do not depend on
QUEUE_DEPTH and 20.4 cells times its square, so it stays above 52,000 at
any depth. At 56 the two give 108,800 and 116,650 cells. Within the
accepted 32 to 56, QUEUE_DEPTH 32 comes nearest 52,000 cells, and still
exceeds it by 42%.

3 Decision
==========

The RTL carries QUEUE_DEPTH 32, and the flow builds the RTL's value unless
a trial gives another. The locked ``cells`` ceiling of 104,000 leaves room
for 66,757 cells without buffers and ties. The plan's 7,400 um2 of cells
becomes 10,284 um2, which sets the outline of run 04.
