..
   ===========================================================================
   01-synthesis-q40.rst
   First synthesis of the full netlist, QUEUE_DEPTH 40
   ===========================================================================

##########################################
Run 01: first synthesis at QUEUE_DEPTH 40
##########################################

1 Run
=====

The first synthesis read the RTL working copy as it stood before the full
RTL landed, at the default QUEUE_DEPTH of 40, on the run-time platform with
the settings of ``flow/config.mk`` (LVT, RVT and SLVT, no adder map, ABC's
speed script, DFFHQx4 kept out). ``scripts/cell_report.py`` counted the
netlist.

::

   Cells                 101545
   Cells, no buf/tie     92399
     flop                   14257      4157.3 um2
   Cell area             13098.0 um2
   SLVT share            12.3 % (limit 28 %)

2 Findings
==========

The netlist held twice the planned 52,000 cells and 1.8 times the planned
7,400 um2 of cells. The two queues held 4,314 flops each, of which 2,640
are entry fields, 780 the age matrix and 576 the open-row table.

The floorplan step then stalled in its timing repair on wire-load
estimates, at 1,280 violating endpoints:

::

   0* | ... | -1283.576 | -379750.1 | -196809.4 | 1280 | g_lane\[0\].u_picker.credits\[2\]$_SDFF_PN1_/D
   150* | ... | -1253.205 | -376918.3 | -194475.5 | 1280 | g_lane\[1\].u_picker.credits\[2\]$_SDFF_PN1_/D

Timed without wires, the path from the entry state to the picker's credit
counter took 2,409 ps through 75 cells. In that RTL the picker built
``class_present`` in a loop that wrote one bit at a variable index per
entry, which synthesis turns into a chain of 40 stages ahead of the grant
and credit logic.

3 Fix
=====

The floorplan's repair on wire-load estimates cannot mend a path of that
depth and only cost time, so ``REMOVE_ABC_BUFFERS = 1`` drops ABC's buffers
there and leaves buffering to ``repair_design`` on the placed netlist. The
size went to the QUEUE_DEPTH fit of run 03. The chain was reported against
the picker RTL, which now builds ``class_present`` from one OR reduction per
class.

=================================  ==========  =================
Figure                             Run 01      Plan
=================================  ==========  =================
Cells                              101,545     52,000
Flops                              14,257      12,000
Standard-cell area, um2            13,098      7,400
SLVT share                         12.3%       at most 28%
=================================  ==========  =================

The floorplan of this run was not completed with its timing repair; run 02
placed the same netlist with the repair removed.
