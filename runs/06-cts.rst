..
   ===========================================================================
   06-cts.rst
   Clock tree and timing repair on the run 05 placement
   ===========================================================================

##############################################
Run 06: clock tree on the run 05 placement
##############################################

1 Run
=====

``make cts`` copies the placed database of run 05 into a flow variant of
its own and builds the clock tree there, so that placement is not
repeated. The tree uses BUFx12 (LVT) alone, with clock wires estimated on
M5. The 20 macro clock pins (one on each ``fakeram_256x64``, ``wclk`` and
``rclk`` on each ``fakeregfile_64x64``) are taken off the clock net before
the tree is built and joined to the register tree after it. Setup is then
repaired at SS and hold at both corners, with the hold margin of 20 ps.

The stage was run twice. Run 06a (variant ``route``) hung each macro clock
pin on the nearest leaf net. Run 06b (``make cts LATE_VARIANT=route2``) is
the flow as it now stands, with a buffer of its own for each macro. Run 07
routed the database of run 06a.

::

   cts_prepare: 20 macro clock pins taken off the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 5667
   [INFO CTS-0100]  Leaf buffers 486
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0207]  Dummy loads inserted 410
   [INFO CTS-0036]  inserted 37 delay buffers
   [INFO RSZ-0032] Inserted 13197 hold buffers.
   Elapsed time: 23:57.14[h:]min:sec.

2 Findings
==========

2.1 Macro clocks
----------------

A first attempt joined each macro clock pin to the nearest leaf net. Both
regfile clocks then landed on a leaf behind a command FIFO clock gate,
which would have stopped the payload store whenever that FIFO word was
idle. That run was stopped, and only nets that reach the port through
buffers and inverters alone are now taken.

Run 06a met the tree but not the 350 ps limit. A macro clock pin loads
25 fF, and two filter macros shared one leaf buffer with three flops, over
22 to 28 um of wire:

::

       5   63.2   82.0   62.1  341.6 ^ clkbuf_leaf_485_clk_regs/Y (BUFx12_ASAP7_75t_L)
                  79.6   24.3  365.9 ^ u_filter.g_bank[1].u_bank.u_sram.u_macro/clk (fakeram_256x64)

That leaf took 62 ps where an ordinary one takes about 33, so its flops and
macros were the latest sinks of the block. In run 06b each macro gets a
BUFx12 beside its clock pin, fed from the nearest net that drives leaf
buffers (8 to 51 um away), and the regfile's two clock pins share one.

2.2 Timing repair
-----------------

On the built tree, before repair, setup at SS failed at clock gate enables
first (``u_cancel.g_fifo[1].u_gate.u_icg/ENA``). A gate sits near the top
of the tree, so its check falls about one leaf level earlier than the flops
that feed it. The setup repair took 376 s and the hold repair 12 minutes.

The hold repair found 8,364 endpoints below the 20 ps margin. The table
below gives the pins at which the chains of hold buffers end in run 06b
(11,040 chains for the 13,197 buffers). Scan shift paths run from QN
straight into the next SI, so nearly every hop needs a buffer to clear the
margin at FF. The macro inputs need the 50 ps hold of their views.

==========================================  ========
Hold buffer chain ends at                   Chains
==========================================  ========
Scan input (SDFHx1 SI)                      7,059
Macro data and enable pins                  730
INV, AO21 and AND2 inputs                   2,978
Other gates and flop D pins                 273
==========================================  ========

3 Result
========

The figures below are from the flow's own report at the end of the stage,
with both corners loaded and placement parasitics. Area is the
standard-cell area without the macros.

=================================  ==========  ==========  ==========
Figure                             06a         06b before  06b after
                                               repair      repair
=================================  ==========  ==========  ==========
Setup WNS at SS, ps                -0.5        -92.8       -0.4
Setup TNS at SS, ps                -0.5        -735.8      -0.4
Setup violations                   1           34          1
Setup WNS at FF, ps                327.3       327.6       327.6
Hold WNS at SS, ps                 18.9        -48.8       28.0
Hold WNS at FF, ps                 -1.2        -39.3       -0.2
Hold TNS at FF, ps                 -1.4        -28,770.2   -0.2
Hold buffers added                 13,674      --          13,197
Cells                              94,763      81,102      94,316
Area, um2                          13,011.4    12,016.6    12,982.3
=================================  ==========  ==========  ==========

The tree of run 06b holds 1,665 clock buffers (the 18 macro buffers
included), 895 dummy loads and 37 delay buffers. SLVT cells are 8.0% of
the count. Against run 05 the stage added about 15,800 cells and
1,450 um2 (12.5%), and the hold buffers are 13,197 of those cells.

The insertion delay below is the late arrival at SS with the 5% derate, from
``make clock-report``. The shift mode gives the same figures, since the
tree is the same and only ``scan_en`` differs.

==================  ======  ======  ======  ======  ======  ======
Sinks on clk        Count   Min     Mean    Max     Skew    Run
                            ps      ps      ps      ps
==================  ======  ======  ======  ======  ======  ======
Flops               12,657  278.2   317.5   357.2   79.0    06a
Macro clock pins    20      320.0   336.8   365.9   46.0    06a
Flops               12,657  278.2   317.5   348.6   70.4    06b
Macro clock pins    20      319.1   330.7   342.3   23.3    06b
==================  ======  ======  ======  ======  ======  ======

``reg_clk`` reaches its 63 flops within 72.3 to 73.6 ps. In run 06a two
flops and four macro clock pins were above 350 ps, and the report failed.
In run 06b every clock pin is within the limit, and the latest flop
(``g_lane[0].u_queue.g_entry[6].row_q[15]``) has 1.4 ps to spare.

The cell density after the tree and the hold repair of run 06b is shown
below.

.. image:: cts-q32.png

4 Open points
=============

- The latest flop has 1.4 ps of margin on placement parasitics with clock
  wires at M5. The insertion delay must be read again on extracted
  parasitics after detailed routing, where it can exceed 350 ps.
- The hold margin of 20 ps costs one buffer on most scan hops. The scan
  chain order and a smaller margin for shift paths are the levers, and
  both lie outside this stage.
- Clock slew was not checked against the ASAP7 limit of 60 ps at typical.
  The overloaded leaf of run 06a reached 92 ps at SS.
- The database of run 06b was routed globally without overflow, but that
  run was stopped during its repair (run 07, section 4).
