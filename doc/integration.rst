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

Duffel-MCS is the request scheduler of one DDR5 channel. It takes requests
and LLC hints from the mesh stop, queues the requests for the channel's two
subchannels, passes one command per cycle and subchannel to the command
units, and returns drop and merge cancels to the mesh stop. Its policy is
set and its counters are read through a 100 MHz register port. The block is
hardened flat as ``duffel_mcs`` on ASAP7 with its 18 macros inside, and the
processor places it once per channel, eight times on the die. Ports, words
and protocol are specified in the port interface document.

Every figure below is from run 12 and is marked with it, except where run
11 is named. Run 12's final layout is its ECO variant (``eco``): the routed
layout, whose wires differ from run 11's only at the spots of run 11's
routing markers, with four filter flops swapped from LVT to RVT by the ECO
stage. Figures of paths through ``fakeram_256x64`` and
``fakeregfile_64x64`` rest on the typical-only Liberty of those macros and
are estimates. The block is signed off: release 1.0 (tag ``v1.0``) ended
``SIGNOFF PASS`` with 30 checks passed on this layout. It meets setup at SS
(+14.5 ps), hold at FF (+1.5 ps), the slew limit and the insertion delay
limit (section 3.2), and its routing, DRC and LVS are clean.

1.1 Views
---------

``make handoff`` builds the views from the final layout into
``build/handoff`` and reads them back with ``make check-views``. The LEF and
the three Liberty models are also kept in ``views/``. The views of run 12
are built from its final layout and are listed below with what each leaves
out.

==========  ==========================  ==========================================  ========================================
View        File                        Content                                     Left out
==========  ==========================  ==========================================  ========================================
GDS         ``duffel_mcs.gds``          final layout, merged from the run-time      layout of the 18 macros, which are
                                        copy of the kit without the 256x256 views   empty cells because the kit has none
LEF         ``duffel_mcs.lef``          abstract, CLASS BLOCK, 215.892 x 154.170    every layer above M7, antenna data, a
                                        um, 477 signal pins, VDD and VSS on M7,     SYMMETRY statement, and the east strip
                                        obstructions on M1 to M7                    of the outline from its obstructions
Liberty     ``duffel_mcs_SS.lib``,      timing model of ``func`` at one corner      OCV derate, power, ``shift`` mode and
            ``duffel_mcs_TT.lib``,                                                  supply pins (VDD and VSS are plain
            ``duffel_mcs_FF.lib``                                                   input pins)
Netlist     ``duffel_mcs.v``            final gate netlist, spare cells included    fill, tap and other physical-only cells
SPEF        ``duffel_mcs.spef``         the flow's OpenRCX extraction of the        supply nets
                                        final layout
SDC         ``duffel_mcs_func.sdc``,    the block's own constraints of each mode    the changes of section 4.1
            ``duffel_mcs_shift.sdc``
==========  ==========================  ==========================================  ========================================

The models are written at the corners of the kit's libraries, given below.
The SPEF serves every corner. Its parasitics are the same as the sign-off's
SS, TT and FF parasitics, because the kit has one extraction rule set.

======  ========  ===========
Corner  Supply    Temperature
======  ========  ===========
SS      0.63 V    100 C
TT      0.70 V    25 C
FF      0.77 V    0 C
======  ========  ===========

Each model is written by ``write_timing_model`` in a session that loads only
its own corner, from the ``func`` constraints without ``set_driving_cell``.
``scan_en`` is left free in that session to keep the arcs of ``scan_in`` and
``scan_en`` at the ``func`` clock. The tool leaves ``set_timing_derate`` out
of the model, and its arcs are nominal. Timed with its 5% derate, the
block's own port slack is up to 33.3 ps below the model's at SS (hold of the
mesh outputs), 24.2 ps at TT and 18.6 ps at FF (run 12). At an integration
top, where the budgets count from the edge at the clock port, the tightest
setup at SS is that of the mesh outputs, +110.9 ps in the block against
+135.0 ps in the model. The chip should therefore keep 35 ps of margin on
the port paths or derate the model. The model's ``area`` attribute
(23,585.2 um2) is not the outline, which is taken from the LEF.

``make check-views`` passes on the views of run 12. Every one of the 477
pins lies on its planned edge, layer and span, and at each corner the
model's port slacks are within 25 ps of the flat block's nominal slacks at
an integration top (16.3 ps apart at most, at SS).

2 Pins
======

Pins are grouped by link on three edges, and the east edge has none. North
and south pins are on M5 and west pins on M4, each 24 nm wide and 84 nm deep
from the edge. Spans give the lowest and the highest pin centre along the
edge, in um from the block's lower left corner (run 12).

The north edge carries the clock, the core reset and the mesh links.

=================  ==============================================  =====  ======  ====================
Link               Ports                                           Pins   Layer   Span x, um
=================  ==============================================  =====  ======  ====================
clock and reset    ``clk``, ``rst_n``                              2      M5      106.476 to 109.356
mesh request       ``mesh_req_valid``, ``mesh_req_ready``,         98     M5      45.228 to 205.068
                   ``mesh_req_data[95:0]``
LLC hints          ``mesh_hint_valid``, ``mesh_hint_data[63:0]``   65     M5      45.804 to 207.660
cancel             ``mesh_cxl_valid``, ``mesh_cxl_ready``,         38     M5      98.604 to 113.196
                   ``mesh_cxl_data[35:0]``
=================  ==============================================  =====  ======  ====================

The south edge carries the command links, each under its lane.

=================  ==============================================  =====  ======  ====================
Link               Ports                                           Pins   Layer   Span x, um
=================  ==============================================  =====  ======  ====================
command, sub 0     ``cmd0_valid``, ``cmd0_ready``,                 82     M5      52.428 to 88.812
                   ``cmd0_data[79:0]``
command, sub 1     ``cmd1_valid``, ``cmd1_ready``,                 82     M5      135.084 to 165.804
                   ``cmd1_data[79:0]``
=================  ==============================================  =====  ======  ====================

The west edge carries the register port and the scan ports.

=================  ==============================================  =====  ======  ====================
Link               Ports                                           Pins   Layer   Span y, um
=================  ==============================================  =====  ======  ====================
register port      ``reg_clk``, ``reg_rst_n``, ``reg_req``,        77     M4      2.796 to 153.324
                   ``reg_we``, ``reg_addr[7:0]``,
                   ``reg_wdata[31:0]``, ``reg_ack``,
                   ``reg_rdata[31:0]``
scan               ``scan_en``, ``scan_in[15:0]``,                 33     M4      6.444 to 151.500
                   ``scan_out[15:0]``
=================  ==============================================  =====  ======  ====================

3 Clocks
========

3.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and two modes. Each
clock is named after its port, and ``scan_en`` is 0 in ``func`` and 1 in
``shift``. The clocks are listed below.

=========  ======  ==========  =================  ================
Clock      Mode    Period      Setup uncertainty  Hold uncertainty
=========  ======  ==========  =================  ================
clk        func    1.176 ns    35 ps              8 ps
clk        shift   10 ns       250 ps             8 ps
reg_clk    both    10 ns       250 ps             8 ps
=========  ======  ==========  =================  ================

``clk`` is the core clock of the channel, shared with the mesh stop and the
command units. ``reg_clk`` is the register bus clock.

3.2 Insertion delay
-------------------

The Liberty models give the insertion delay as clock-tree-path arcs. The
table lists them for the rising edge, nominal, from the earliest to the
latest sink (run 12).

=======  ==================  ==============
Corner   clk, ps             reg_clk, ps
=======  ==================  ==============
SS       192.5 to 273.0      44.4 to 47.9
TT       151.6 to 212.2      34.7 to 37.5
FF       128.1 to 178.7      29.5 to 32.0
=======  ==================  ==============

The specification allows 350 ps at SS, and the block meets it in both
modes. Timed as the sign-off times the block, with 5% OCV, a
BUFx4_ASAP7_75t_L at the clock port and the extracted parasitics, the rising
edge of ``clk`` reaches its 12,914 flops between 234.6 and 309.0 ps and its
20 macro clock pins between 264.0 and 284.2 ps (run 12). The latest sink is
a row flop of lane 1 (``g_lane[1].u_queue.g_bank[13].row_q[12]``), 41.0 ps
inside the limit, and the latest macro clock pin is that of filter bank 15.
``reg_clk`` reaches its 63 flops between 56.7 and 58.0 ps under the same
conditions.

These figures come from the flow's own clock report of the final layout
(``make clock-report``). It extracts the layout with OpenRCX and reads the
result back into the timer, and its worst setup slack at SS (+14.5 ps)
equals the sign-off's on the same layout.

The chip balances ``clk`` against the mesh stop and the command units with
the model's arcs. The port budgets of section 4 count from the mean arrival
over the block's flops, given below for the rising edge of each clock (run
11). With OCV the mean is taken midway between the early and the late
arrival, as the sign-off takes it.

==============================  ==========  ==========
Condition                       clk, ps     reg_clk, ps
==============================  ==========  ==========
SS, nominal                     221.9       46.1
TT, nominal                     174.4       36.0
FF, nominal                     148.2       30.7
SS, 5% OCV, BUFx4 at the port   243.3       53.1
==============================  ==========  ==========

4 Port budgets
==============

Every link port is registered at the block edge. The budgets below are the
external delays that the block is signed off with, for each interface and
mode.

=================================  ========  =====  ============  ============
Ports                              Clock     Mode   Input, ps     Output, ps
=================================  ========  =====  ============  ============
``mesh_*``                         clk       func   0 to 530      0 to 530
``cmd0_*``, ``cmd1_*``             clk       func   0 to 470      0 to 470
``reg_*``                          reg_clk   both   0 to 5000     0 to 5000
``scan_in[14:0]``,                 clk       func   0 to 530      0 to 530
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``  reg_clk   both   0 to 5000     0 to 5000
every other port on ``clk``        clk       shift  0 to 5000     0 to 5000
=================================  ========  =====  ============  ============

Each input is driven by a BUFx4_ASAP7_75t_L and each output loads 5 fF. The
delays count from the clock edge at the block's flops, taken at the mean
arrival over all flops of the port's clock (section 3.2). An input delay of
530 ps thus gives the chip 530 ps from the edge at the block's flops to the
pin, and an output delay of 530 ps leaves the chip 530 ps from the pin to
the next such edge. The minimum delays are 0. With ``clk`` balanced to that
edge, the chip's paths to and from the block need no minimum delay.

``rst_n`` and ``reg_rst_n`` carry no budget. They are asynchronous, and
inside the block the path from each pin to the first stage of its
synchronisers is held within one core period (1,176 ps).

4.1 Using the SDC at the ports
------------------------------

``duffel_mcs_func.sdc`` and ``duffel_mcs_shift.sdc`` are written for the
block's own netlist. To time a Liberty model with them at a top whose ports
are the block's ports, the integrator must make the changes below.

1. Both files source ``/opt/signoff/sdc.tcl``, the sign-off's SDC helper,
   which is installed with the sign-off tool and is not delivered. Its
   ``at_mean_arrival`` returns ``-clock clk -reference_pin`` with an
   internal flop as reference, the one nearest the mean arrival. The source
   line is removed, and ``{*}$core_clock`` and ``{*}$register_clock``
   become ``-clock clk`` and ``-clock reg_clk``. The delays then count from
   the edge at the clock port. With L the mean arrival of section 3.2 at
   the corner, each maximum input delay grows by L and each maximum output
   delay shrinks by L. The minimum input delay becomes L and the minimum
   output delay becomes -L.
2. The Resets and Register port crossing sections name pins inside the
   block (``u_core_reset_sync``, ``u_handshake_reset_sync``,
   ``u_reg_reset_sync`` and ``u_reg_cdc``). They match nothing in the
   abstract and are removed, because the paths that they bound lie inside
   the block.
3. The Derates section holds the block's OCV, and its macro derate names
   library cells that the chip does not load. It is replaced by the chip's
   derates, with the margin of section 1.1 on the port paths.
4. The Drivers and loads section is the condition of the budgets and is
   replaced by the real drivers and loads. An input whose transition is
   slower than a BUFx4_ASAP7_75t_L driving the pin alone, or an output
   loaded with more than 5 fF, has less than its budget.
5. ``scan_en`` is held by case analysis only when ``FLOW_SCAN_FREE`` is
   absent from the environment, and ``set_propagated_clock`` is applied only
   when ``::clock_tree_built`` is set. The chip holds ``scan_en`` at 0 in
   ``func`` and at 1 in ``shift`` and propagates its clocks.

5 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each passes
a two-flop synchroniser into every clock that it resets. Both clocks must
run while a reset is asserted. Each reset can be applied alone, with the
conditions below.

=============  ===================  =====================  ===============
Reset          Clocks reset         Minimum assertion      Ports held
=============  ===================  =====================  ===============
``rst_n``      clk                  3 ``clk`` cycles       every link
``reg_rst_n``  reg_clk, and clk     3 cycles of each       register port
               for the handshake    clock (30 ns)
=============  ===================  =====================  ===============

A core reset takes hold at the second or third rising edge of ``clk`` after
``rst_n`` falls. From then on ``mesh_req_ready``, ``mesh_cxl_valid``,
``cmd0_valid`` and ``cmd1_valid`` are low and hints are ignored, and no link
transfers while the core is in reset. Requests already accepted are dropped
without a cancel, and all registers and counters return to their reset
values. A register access that is not yet acknowledged waits and is
performed after the reset. The core leaves reset in cycle C0, which begins
at the second rising edge of ``clk`` after ``rst_n`` rises (one edge later
if the rise is too close to an edge to be resolved). ``mesh_req_ready`` is
first high in cycle C0 + 1, and a request can be taken in that cycle.

A register port reset drives ``reg_ack`` and ``reg_rdata`` low and abandons
the access in flight. A write that the core has already performed stays
performed, and the core's traffic goes on. A new access may start in the
first ``reg_clk`` cycle after ``reg_rst_n`` rises.

6 Scan
======

The block has sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are on ``clk`` and chain 15 is on ``reg_clk``. Shift runs
with both clocks at 100 MHz and ``scan_en`` at 1, which also holds all clock
gates open. ``scan_en`` is held constant in both modes and is not timed
against a clock. The model gives it a setup of 3.23 ns and a hold of 0.18 ns
to ``clk`` at SS (run 12). It may therefore change only at the shift rate.

The kit's scan flop (SDFH) has only an inverted output, so each flop of a
chain inverts the data once. ``scan_out[i]`` shows ``scan_in[i]`` inverted
once per flop, which gives true data after a chain of even length. The
chains are stitched after placement and stitched again in clock-leaf order
once the clock tree is built, so that a hop stays within its leaf or
crosses to a neighbouring one. The chains of run 12 are listed below.

================================  ========  =========  ============
Chains                            Clock     Length     Output
================================  ========  =========  ============
0, 2, 3, 5, 6, 8, 9, 11, 12, 14   clk       859        inverted
1, 4, 7, 10, 13                   clk       860        true
15                                reg_clk   63         inverted
================================  ========  =========  ============

The lengths come from the final netlist of run 12, whose 16 chains passed a
scan flush of 1,785 shift cycles. The 24 spare flops are on no chain. A new
layout restitches the chains, so the tester takes their lengths from the
netlist that it receives. Every pin of run 11's routed layout, the
``scan_en`` leaves included, is within the 0.32 ns slew limit at SS (worst
0.272 ns); the sign-off's electrical check passed on run 12's layout.

7 Power
=======

The block's grid has M1 and M2 rails, M5 and M6 straps and M7 straps. It is
fed only through the M7 straps where the chip's M8 crosses them. The straps
run north to south over the core and are the block's supply pins, as listed
below.

======  ======  ======  ==========  ==========  ==================  ==================
Rail    Layer   Straps  Width, um   Pitch, um   First centre x, um  Span y, um
======  ======  ======  ==========  ==========  ==================  ==================
VSS     M7      20      0.544       10.8        4.160               2.151 to 152.019
VDD     M7      20      0.544       10.8        4.832               2.151 to 152.019
======  ======  ======  ==========  ==========  ==================  ==================

The sign-off's power figure is 119.0 mW at TT and 0.70 V with the activity
of the sustained workload, which is 170 mA on each rail (run 12). The macros
take 100.1 mW of it, their Liberty power plus the specification's 3 mW for
each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64``. The current
is therefore an estimate.

The block's own static drop is given below (run 12). It is computed with all
M7 straps held at the supply over their whole length.

======  ==============  =========  =====================
Rail    Worst drop, mV  Of 0.70 V  Specification's limit
======  ==============  =========  =====================
VDD     12.7            1.81%      2%
VSS     13.7            1.955%     2%
======  ==============  =========  =====================

The drop of the chip's grid down to the M7 straps, and along the straps
between its M8 crossings, adds to the block's. The specification shares its
2% per rail between the levels. The chip therefore has 1.3 mV (0.19%) on VDD
and 0.3 mV (0.04%) on VSS left at each instance.

8 Floorplan at the chip
=======================

The outline is 215.892 x 154.170 um. Over it, M1 to M7 belong to the block,
and M8 and M9 are left to the chip's power grid. The chip routes no signal
over the block. The core ends 2.16 um inside the east edge, at x = 213.732
um, but 23 signal nets of run 11 are routed on M2 to M6 up to x = 214.065
um. The LEF therefore obstructs M1 to M7 from x = 0 to 214.085 um over the
whole height and leaves out a strip of 1.807 um along the east edge (run
11; run 12's LEF is byte-equal to run 11's). The chip keeps that strip free on M1 to M7 as well, since it is part
of the outline.

The block needs no halo. Its cells and grid keep about 2.16 um from the
outline on all sides, and only the pins and the wires above reach closer to
the edge. Each instance is placed in R0, because the specification puts the
mesh links on the north edge, the command links on the south edge and the
register port on the west edge, and the LEF declares no symmetry. The chip
must leave routing room to reach the pins on M5 at the north and south edges
and on M4 at the west edge. The east edge has no pins and needs no channel.
``clk`` enters at the north centre (x = 109.356 um). Beyond orientation, pin
edges and outline, the block does not constrain where the eight instances
stand.