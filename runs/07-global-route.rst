..
   ===========================================================================
   07-global-route.rst
   Global route of the run 06a clock tree
   ===========================================================================

################################################
Run 07: global route of the run 06a clock tree
################################################

1 Run
=====

``make global-route`` routed the database of run 06a (macro clock pins on
leaf nets) on M2 to M7, with M1 used for pin access only. The stage then
repaired slew, setup and hold on global-route parasitics, routed the
changed nets again and wrote ``5_1_grt.odb``. It took 29 minutes on 8
threads, of which pin access took 13.

Detailed routing was not run. The database qualifies for it, since global
route has no overflow and setup is within 5% of the period.

2 Congestion
============

The router removed its overflow within two extra iterations. The final
report of the first pass is below. M8 and M9 carry no signal wire.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2              527702        278769           52.83%             0 /  0 /  0
   M3              741988        396460           53.43%             0 /  0 /  0
   M4              571486        220956           38.66%             0 /  0 /  0
   M5              664802        137910           20.74%             0 /  0 /  0
   M6              541480        121653           22.47%             0 /  0 /  0
   M7              547002         10619            1.94%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          3594460       1166367           32.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 851028 um

With no overflow the router wrote no congestion map. The incremental
routes after each repair reported no overflow either. Usage is highest on
M2 and M3, at 53%, and M6 and M7 are nearly free, so the lanes and the band
are not limited by routing.

3 Timing
========

On global-route parasitics, before any repair, 161 endpoints missed setup at
SS by up to 91.2 ps (TNS -1,902.7 ps). The repair resized 140 cells (110 by
threshold voltage) and inserted 29 buffers. Hold repair then added 511
buffers for 491 endpoints below the 20 ps margin. The figures below are
the flow's report at the end of the stage, with both corners loaded.

=================================  ==============  ==============
Figure                             Run 06a         Run 07
=================================  ==============  ==============
Parasitics                         placement       global route
Setup WNS at SS, ps                -0.5            -42.4
Setup TNS at SS, ps                -0.5            -71.5
Setup violations                   1               2
Setup WNS at FF, ps                327.3           316.7
Hold WNS at SS, ps                 18.9            41.5
Hold WNS at FF, ps                 -1.2            17.6
Cells                              94,763          95,302
Area, um2                          13,011.4        13,052.1
Overflow                           --              0
=================================  ==============  ==============

The repair itself ended at -20.6 ps. Detailed placement of the new cells
and the incremental route that followed it cost the last 22 ps, and no
repair runs after them.

The two failing endpoints are ``u_accuracy.bcast_band[0]`` and ``[1]``, and
both paths start at the policy register ``u_regs.edge2[5]``. The path is 30
cells deep, almost all SLVT, through the band comparison of the evaluation
cycle. Two things make it fail:

::

                      341.0  341.0   clock network delay (propagated)
     4    3.9   24.4  133.6  576.1 v place16263/Y (BUFx6f_ASAP7_75t_SL)
                      285.2 1461.2   clock network delay (propagated)
                             -42.4   slack (VIOLATED)

The launching register stands at the west end of the north band (x = 19
um) and the capturing one near its middle (x = 122 um). The launch clock
arrives at 341.0 ps and the capture clock at 285.2 ps. About 25 ps of that
is skew between the two branches, and the rest is the 5% derate on a tree
of 300 ps, of which pessimism removal returns 11.5 ps. Its value then crosses 113 um of the band on
one wire, which takes 134 ps with the buffer that drives it. The
cause lies in the RTL. ``edge2`` changes only on a register write, but
the comparison takes it in the same cycle as the products. Registering a
copy of the policy registers in the accuracy unit would remove the wire
from the path. A multicycle exception would need a written reason and a
change of the constraints, and neither is part of this stage.

At 42.4 ps the worst path is 3.6% of the period, within the 5% that the
plan allows before routing.

4 Open points
=============

- Detailed routing was not run, so there is no DRC count, no extracted
  timing and no routed insertion delay.
- This route is of the tree of run 06a. ``make global-route
  LATE_VARIANT=route2`` was started on the tree of run 06b and stopped
  during its setup repair. It had routed with no overflow on any layer
  (847,553 um of wire), and before repair 174 endpoints missed setup at SS
  by up to 94.3 ps (TNS -2,239.8 ps), led by the same
  ``u_accuracy.bcast_band[0]``. Its database was not written, so that run
  must be repeated before ``make route LATE_VARIANT=route2``.
- The setup miss above is an RTL path and is not repaired by the flow.
- Clock slew and the electrical limits were not checked at this stage.
