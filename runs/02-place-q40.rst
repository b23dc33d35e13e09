..
   ===========================================================================
   02-place-q40.rst
   First placement, QUEUE_DEPTH 40 netlist of run 01
   ===========================================================================

##########################################
Run 02: first placement at QUEUE_DEPTH 40
##########################################

1 Run
=====

The netlist of run 01 went through the floorplan of ``flow/`` (outline from
the synthesised area, three filter fields, register files at the lane
edges, pins by interface, M1 to M7 grid), the scan swap, the chain
stitching after the first global placement, and ORFS placement with
timing- and routability-driven global placement at the slow corner.

::

   Floorplan: cells 13098.0 um2, macros 11704.0 um2
   Floorplan: die 232.470 x 166.050 um, core 228.150 x 161.730 um
   Scan: 14257 flops replaced by SDFH
   [INFO GPL-1002] Placed Cell Area            16931.9393
   [INFO GPL-0063] New Target Density:             0.7481

2 Findings
==========

Timing at SS after detailed placement, from ``scripts/place_timing.tcl``:

::

   Setup WNS, SS               -1641.9 ps (-139.6% of the period)
   Setup TNS, SS             -463681.2 ps
   Hold WNS, SS, ideal             7.5 ps
   Violating endpoints            2244

The ten worst endpoints were the credit counters and grant registers of
both pickers, 70 to 79 cells deep from a queue's ``entry_row_hit`` flop,
which is the ``class_present`` chain of run 01. Behind them the worst path
into each unit was:

==================================================  ========  =====  =============================================
Path                                                Slack ps  Depth  Cause in the RTL
==================================================  ========  =====  =============================================
queue entry state to picker credits and grant       -1,642    74     ``class_present`` chain of 40 stages
``u_regs.edge0`` to ``u_accuracy.bcast_band``       -636      37     five products and compares in one cycle
picker grant to every entry's row hit, band, age    -279      27     one-hot grant to slot, row compare, fan-out
picker grant to ``u_ingress`` ready                 -266      32     free counts and the ready in one cycle
==================================================  ========  =====  =============================================

The region densities from ``scripts/region_density.tcl`` put both lanes
above the 60% start:

::

   Region           Rows um2    Cells um2   Density
   lane0              7147.6       4676.8     65.4% above 60%
   lane1              7149.2       4848.1     67.8% above 60%
   band               8063.3       4836.1     60.0%
   strip_west          483.1        265.9     55.0%
   strip_east          476.3        261.3     54.9%

``scripts/check_flow.tcl`` failed on the supplies: 28,024 supply pins of the
buffers that placement added were on no net, because ORFS connects supplies
only in its final report.

::

   MISS  place29802/VDD is not on a POWER net
   MISS  28019 more supply pins off their nets

3 Fix
=====

Every placement step now ends with ``global_connect`` (``flow/supplies.tcl``
after global placement and resizing). The stock stage repairs slew and load
only, so ``flow/place_repair.tcl`` repairs setup after legalisation and
legalises again. The RTL since builds the class flags by OR reductions and
splits the band evaluation, and the size went to QUEUE_DEPTH 32 (run 03).

The lanes stay above 60% for as long as the outline is set at 52% of the
synthesised cell area: the scan twins add 0.073 um2 a flop (8% of the cell
area here), and the keep-outs and the edge strips take 2,100 um2 of rows,
so the cells fill 65% of the rows on average before any repair.

=================================  ==========
Figure                             Run 02
=================================  ==========
Setup WNS at SS, ps                -1,641.9
Setup TNS at SS, ns                -463.7
Hold WNS at SS, ideal clocks, ps   7.5
Global placement overflow          0.099
Cells after placement              112,163
Lane densities                     65.4%, 67.8%
=================================  ==========

Routing, the clock tree and hold were not run on this netlist.
