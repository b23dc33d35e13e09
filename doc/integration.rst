..
   ===========================================================================
   integration.rst
   Integration notes for the channel
   ===========================================================================

###############################
Duffel-MCS integration notes
###############################

1 Block
=======

Duffel-MCS is hardened flat as ``duffel_mcs`` and placed once per DDR5
channel, eight times on the die. Its ports, words, registers and timing at
the ports are given in the port interface document (``doc/interface.rst``).
The hand-off views are the GDS, the LEF abstract, a Liberty model per corner,
the final netlist, the SPEF and the SDC of both modes. They are built by the
flow from this repository and are not yet produced, because the block has not
been routed.

2 Clocks and modes
==================

The block has two clocks, asynchronous to each other. Its SDC names each
clock after its port.

=========  ============================  =====================================
Clock      Period                        Source at the channel
=========  ============================  =====================================
clk        1.176 ns (850 MHz) in func,   the channel's core clock, shared with
           10 ns in shift                the mesh stop and the command units
reg_clk    10 ns                         the register bus clock
=========  ============================  =====================================

The clock tree of ``clk`` is balanced to an insertion delay of at most
350 ps at SS, so that the channel can balance it with the mesh stop and the
command units. ``scan_en`` selects the mode: 0 in ``func`` and 1 in ``shift``.

3 Port budgets
==============

Every link port is registered at the block edge. The channel must meet the
budgets below, counted from the mean clock arrival at the block's port
registers, with a BUFx4 driver and 5 fF of load per port.

=========================  ==========  ==========
Ports                      Input       Output
=========================  ==========  ==========
``mesh_*``                 530 ps      530 ps
``cmd0_*``, ``cmd1_*``     470 ps      470 ps
``reg_*``                  5 ns        5 ns
every port in ``shift``    5 ns        5 ns
=========================  ==========  ==========

Pins of the mesh links are on the north edge, the command links on the south
edge under their lanes (``cmd0`` west of the middle, ``cmd1`` east), and the
register and scan ports on the west edge. The clock pin is at the north
centre.

4 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each is
synchronised inside the block. Both clocks must run while a reset is
asserted, and a reset must stay asserted for at least three cycles of every
clock that it reaches. Either reset may be applied alone, with the effects
given in section 9 of the port interface document.

5 Power
=======

Signals and the block's grid use M1 to M7. M8 and M9 are left to the chip,
whose M8 straps feed the block's M7 straps where they cross. The macros
draw 3 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeregfile_64x64`` when active, and the block's static drop on each rail
is held within 2% of the supply at that load. The drop above the block is the
chip's share of the budget.

6 Test
======

Sixteen scan chains are stitched by placement: fifteen on ``clk`` and one on
``reg_clk``, from ``scan_in[i]`` to ``scan_out[i]``. The scan flops of ASAP7
have only an inverted output, so ``scan_out`` shows ``scan_in`` inverted once
for each flop of the chain, and the tester must take each chain's length into
account. Chain lengths are set by placement and are reported by the flow.
