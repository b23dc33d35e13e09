..
   ===========================================================================
   04-place-q32.rst
   Placement of the full RTL at QUEUE_DEPTH 32
   ===========================================================================

##########################################
Run 04: placement at QUEUE_DEPTH 32
##########################################

1 Run
=====

The netlist of the full RTL at its QUEUE_DEPTH of 32 (run 03) went through
the same floorplan as run 02, with the two fixes that run 02 called for:
supplies connected after each placement step, and setup repair after
legalisation (``flow/place_repair.tcl``).

::

   Floorplan: cells 10284.2 um2, macros 11704.0 um2
   Floorplan: die 215.460 x 153.900 um, core 211.140 x 149.580 um
   Floorplan: utilization 51.7% of the free core
   Scan: 12558 flops replaced by SDFH
   Scan: chain 15 on reg_clk, 63 flops

2 Findings
==========

Before the repair, the legal placement missed setup at 656 endpoints. The
repair resized 12 cells and left none:

::

   [INFO RSZ-0094] Found 656 endpoints with setup violations.
        0* | ... |  -87.503 |   -69024.6 |   -20858.8 |    656 | g_lane\[1\].u_queue.g_entry\[20\].age_q\[0\]...
     final | ... |    9.938 |   -67260.0 |        0.0 |      0 | g_lane\[1\].u_queue.g_entry\[20\].age_q\[10\]...

Timed alone at SS from ``scripts/place_timing.tcl``, with placement
parasitics, ideal clocks, 35 ps of uncertainty and the 5% and 10% derates:

::

   Setup WNS, SS                   3.5 ps (0.3% of the period)
   Setup TNS, SS                   0.0 ps
   Hold WNS, SS, ideal             7.6 ps
   Violating endpoints               0

Every one of the ten worst endpoints starts at a picker's registered grant
(``g_lane[1].u_picker.grant_held[31]``), 22 or 23 cells deep: the one-hot
grant is encoded to a slot, compared and fanned out to the entries' age,
band and row-hit flags and to the cancel words. The worst path into each
other unit follows.

========================================================  ========  =====
Path                                                      Slack ps  Depth
========================================================  ========  =====
picker grant to an entry's age (``g_entry[20].age_q``)    3.5       22
picker grant to ``u_cancel.mesh_cxl_data``                14.4      23
picker grant to ``u_ingress.ready``                       18.2      26
``u_ingress.lookup_line`` to ``u_filter.result_match``    31.2      19
accuracy evaluation to ``u_accuracy.stage_net``           50.8      24
``u_ingress.lookup_line`` to a filter macro               68.0      15
========================================================  ========  =====

The lanes still start above 60%, while the band and the strips have room:

::

   Region           Rows um2    Cells um2   Density
   lane0              6072.5       4037.5     66.5% above 60%
   lane1              6081.0       4026.9     66.2% above 60%
   band               4890.2       2848.5     58.2%
   strip_west          483.1        225.6     46.7%
   strip_east          476.3        212.7     44.7%

The flow check and the floorplan check pass on the global placement and on
the detailed placement, and ``make early`` gives:

::

   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 173 s
   PASS  constrained  19 of 19 items passed, 174 s
   PASS  sdc          21 of 21 items passed, 175 s

3 Result
========

The table compares the two placements.

=================================  ==========  ==========
Figure                             Run 02      Run 04
=================================  ==========  ==========
QUEUE_DEPTH                        40          32
Setup WNS at SS, ps                -1,641.9    3.5
Setup TNS at SS, ns                -463.7      0.0
Hold WNS at SS, ideal clocks, ps   7.5         7.6
Global placement overflow          0.099       0.100
Cells after placement              112,163     77,420
Placed cell area, um2              14,888      11,351
Lane densities                     65.4/67.8%  66.5/66.2%
Supply pins off their nets         28,024      0
=================================  ==========  ==========

The lanes cannot start at 60% while the outline is set at 52% of the
synthesised cell area: scan adds 8% to that area and the keep-outs and
strips remove rows, so the rows are 65% full on average. Either the plan's
utilization is taken after the scan swap, or the outline grows by about 8%.
The clock tree, hold repair and routing were not run, and the timing uses
the macros' typical-only Liberty, so these slacks are estimates. Run 05
repeats this placement on the RTL that followed.
