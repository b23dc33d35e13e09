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

Every figure below is from run 13 and is marked with it, except where the
analysis of the placed design (``runs/ir-feeds.rst``) is named. Run 13's
final layout is its ECO variant (``eco``): the routed layout with 15
threshold-voltage swaps made in place by the ECO stage
(``runs/13-clean-signoff.rst``, section 6). Figures of paths through
``fakeram_256x64`` and ``fakeregfile_64x64`` rest on the typical-only
Liberty of those macros and are estimates. This document gives the layout
of release 1.0.1 (tag ``v1.0.1``), built by run 13 and rebuilt by its
release run, run 14, from a clean checkout of the release commit. Run 14
ended ``SIGNOFF PASS`` with the committed views, and ``signoff run
--release`` passed with 30 checks on its layout. The layout meets setup at
SS (+3.8 ps), hold at FF (+1.813 ps), the slew limit and the insertion delay
limit (section 3.2), and its routing, DRC and LVS are clean. Release 1.0
(tag ``v1.0``) was signed off on run 12's layout.

Release 2.0 is one new layout of the current sources, signed off at two
speed grades of the channel (specification, section 12). Releases 1.0 to
1.1 are of the DDR5-6800 grade only. The figures that differ between the
grades are given below.

=========  ==================  ===================  ======================  =========================
Grade      ``clk`` in func     Sustained bandwidth  Active fakeram_256x64   Active fakeregfile_64x64
=========  ==================  ===================  ======================  =========================
DDR5-7200  1.111 ns (900 MHz)  57.6 GB/s            3.2 mW                  2.2 mW
DDR5-6800  1.176 ns (850 MHz)  54.4 GB/s            3 mW                    2 mW
=========  ==================  ===================  ======================  =========================

Both grades are judged on the same GDS, netlist and SPEF, and every other
figure at the ports, the budgets of section 4 included, is the same at
both. Release 2.0 is tagged ``v2.0`` on commit ``2a43f0a``, and its release
record (``runs/release-2.0.rst``) gives the SHA-1 of the final database,
GDS, netlist and SPEF. Its layout is run 23's (``runs/23-layout-2.0.rst``). Its
477 signal pins stand exactly where releases 1.0.1 and 1.1 have them, so
the chip's routing to the block does not change. Its main figures are
given below. Where a later section gives a figure of run 13, it is release
1.0.1's, and the release 2.0 figure of the same kind is in the run 23
record and in ``views/``.

======================================  ====================  ====================
Figure (run 23)                         DDR5-7200             DDR5-6800
======================================  ====================  ====================
Setup at SS                             +2.384 ps             +67.384 ps
Hold at FF                              +3.578 ps             +3.578 ps
Insertion delay at SS, flops            255.2 to 316.2 ps     same
Insertion delay at SS, macro clocks     299.3 to 327.2 ps     same
Static drop, worse rail                 1.27% (8.9 mV)        1.20% (8.4 mV)
Power on the sustained workload         126.5 mW              119.3 mW
======================================  ====================  ====================

Release 2.1 is a new layout of release 2.0's function, grades, outline,
floorplan, pins and macros, with each filter macro and each payload store
port clocked through a clock gate of its own (run 27,
``runs/27-layout-2.1.rst``). Every port cycle, register and pin position is
that of release 2.0. Release 2.1 is tagged ``v2.1`` on commit ``34a3d12``,
and its release record (``runs/release-2.1.rst``) gives the SHA-1 of the
final files. Its main figures are given below. The rail current is the
power at the typical corner's 0.70 V, taken by each of VDD and VSS.

======================================  ====================  ====================
Figure (run 27)                         DDR5-7200             DDR5-6800
======================================  ====================  ====================
Setup at SS                             +2.551 ps             +67.551 ps
Hold at FF                              +1.694 ps             +1.694 ps
Insertion delay at SS, flops            253.3 to 311.8 ps     same
Insertion delay at SS, macro clocks     306.2 to 324.9 ps     same
Static drop, worse rail                 0.83% (5.8 mV)        0.79% (5.5 mV)
Power on the sustained workload         83.41 mW              78.66 mW
Current on each rail                    119 mA                112 mA
======================================  ====================  ====================

Release 2.2 is a new layout of release 2.1 in which the core reset masks
``cmd0_valid``, ``cmd1_valid`` and ``mesh_cxl_valid`` after their flops, so
that no link transfers in the cycle in which a core reset takes hold
(run 29, ``runs/29-layout-2.2.rst``, rebuilt by its release run 30). Every
other port cycle, register and pin position is that of release 2.1, and
the views of ``views/`` are release 2.2's. Release 2.2 is tagged ``v2.2``
on commit ``6564749``, and its release record (``runs/release-2.2.rst``)
gives the SHA-1 of the final files. Its main figures are given below.

======================================  ====================  ====================
Figure (runs 29 and 30)                 DDR5-7200             DDR5-6800
======================================  ====================  ====================
Setup at SS                             +3.210 ps             +68.210 ps
Hold at FF                              +1.676 ps             +1.676 ps
Insertion delay at SS, flops            255.1 to 313.7 ps     same
Insertion delay at SS, macro clocks     303.4 to 320.6 ps     same
Static drop, worse rail                 1.02% (7.2 mV)        0.97% (6.8 mV)
Power on the sustained workload         83.37 mW              78.63 mW
Current on each rail                    119 mA                112 mA
======================================  ====================  ====================

1.1 Views
---------

``make handoff`` builds the views from the final layout into
``build/handoff`` and reads them back with ``make check-views``. The LEF,
the three Liberty models and the constraint files are also kept in
``views/``, and the sign-off proves each copy equal to a fresh build. The
views are listed below with what each leaves out. The copies in
``views/`` are those of release 2.0 (run 23). The views of releases 1.0.1
and 1.1 stay at their tags.

From release 2.0 the boundary constraints are one file per mode, corner and
grade, ``views/duffel_mcs_MODE_CORNER_GRADE.sdc`` with GRADE 7200 or 6800
(for example ``views/duffel_mcs_func_SS_7200.sdc``), twelve files in all.
The chip reads the files of its own grade. In ``func`` a grade changes only
the ``clk`` period. In ``shift`` it changes only bounds inside the block,
which the files leave out, so the shift files of the two grades carry the
same constraints. The Liberty models stay one per corner and serve both
grades, because no arc of a model depends on the clock period.

Release 1.1 adds STATUS[7:4] as a metal-only change of this layout on 19
spare gates (``runs/15-eco-release-1.1.rst``). Its views are built by the
same targets from its own final layout, kept in ``views/1.1`` at tag ``v1.1``, and proved by
the sign-off's configuration of the change, which stays at tag ``v1.1``.
Its LEF equals release 1.0.1's. Its port budgets move by at most 1.8 ps, and
the clock-to-output of ``mesh_cxl_valid`` is up to 84 ps later at SS,
because the register that drives it also feeds the new count logic. That
output still meets its budget with 321 ps to spare at SS (run 15).

==========  =================================  ==========================================  ========================================
View        File                               Content                                     Left out
==========  =================================  ==========================================  ========================================
GDS         ``duffel_mcs.gds``                 final layout, merged from the run-time      layout of the 18 macros, which are
                                               copy of the kit without the 256x256 views   empty cells because the kit has none
LEF         ``duffel_mcs.lef``                 abstract, CLASS BLOCK, 215.892 x 154.170    every layer above M7, antenna data, a
                                               um, 477 signal pins, VDD and VSS on M7,     SYMMETRY statement, and the east strip
                                               obstructions on M1 to M7                    of the outline from its obstructions
Liberty     ``duffel_mcs_SS.lib``,             timing model of both modes at one corner,   power and supply pins (VDD and VSS
            ``duffel_mcs_TT.lib``,             with the block's OCV in its port arcs       are plain input pins)
            ``duffel_mcs_FF.lib``
Netlist     ``duffel_mcs.v``                   final gate netlist, spare cells included    fill, tap and other physical-only cells
SPEF        ``duffel_mcs.spef``                the flow's OpenRCX extraction of the        supply nets
                                               final layout
SDC         up to release 1.1                  port constraints of one mode at one         the block's derates and its exceptions
            ``duffel_mcs_func_SS.sdc`` and     corner, and from release 2.0 of one         inside the block (section 4.1)
            the other five, from release 2.0   grade, counted from the clock ports
            ``duffel_mcs_func_SS_7200.sdc``
            and the other eleven
==========  =================================  ==========================================  ========================================

The models and constraints are written at the corners of the kit's
libraries, given below. The SPEF serves every corner. Its parasitics are
the same as the sign-off's SS, TT and FF parasitics, because the kit has
one extraction rule set.

======  ========  ===========
Corner  Supply    Temperature
======  ========  ===========
SS      0.63 V    100 C
TT      0.70 V    25 C
FF      0.77 V    0 C
======  ========  ===========

Each model is written by ``write_timing_model`` in a session that loads
only its own corner, from the ``func`` constraints with ``scan_en`` left
free so that ``scan_in`` and ``scan_en`` keep their arcs. The tool leaves
``set_timing_derate`` out of the model. A model written with the block's
derates is the same, byte for byte, as one written without them, so
separate early and late sessions cannot carry the OCV. The derate is
therefore measured in the same session and added arc by arc. The port
slacks and output arrivals are timed once nominal and once as the
sign-off times them, with 5% OCV, 10% on the macros and a
BUFx4_ASAP7_75t_L at every input. Each setup and hold arc moves by the
slack that the derates and the driver take. Each output gets a late and
an early clock-to-output group, moved so that at the stated load they give
the derated latest and earliest arrival. The timer takes the late group for
max paths and the early one for min paths. OpenSTA keeps only the first of
two equal groups, so the two carry the ``sdf_cond`` values ``late`` and
``early``. The driver's own delay into the model's pin capacitance is left
out of the arcs, because the top adds it at the port. The clock-tree-path
arcs (section 3.2) and the arcs of ``scan_en`` and ``reg_rst_n``, which
have no budget, stay nominal. The ``area`` attribute is the outline,
taken from the layout (33,284.1 um2).

The arcs are fitted at the driver and load of section 4, where the model
matches the block. With another driver or load the nominal shape of each
table applies around the fitted point, and the derate is no longer exact.

``make check-views`` checks every pin of the LEF against its planned edge,
layer and span. At each corner it then times the model at an integration
top with exactly the delivered file of each mode at that corner, and with
nothing of the block's own constraints. One model serves both modes, since
it is written with ``scan_en`` free. The worst setup and hold slack of
each port group is compared with the flat block's, timed from its netlist
and SPEF with its own SDC as the sign-off times it. A group may exceed the
block's slack by at most 2 ps and fall short of it by at most the guard
band of 1 ps. The delivered delays are rounded by at most 0.1 ps against
the chip, and the fitted arcs leave no other difference at the stated
driver and load. On the globally routed layout that precedes the final
one, with estimated parasitics, every group was within 0.1 ps of the block
at every corner. The band is ten times that figure. On the final layout of
run 13 every group was again within 0.1 ps of the block at every corner,
and no group exceeded it. In ``shift`` the flat block is timed with the
case on ``scan_en`` moved from the port to the scan flops' SE pins, because
OpenSTA disables the clock arc of a clock gate whose SE is held at 1 and
would leave every gated register untimed, while the sign-off times them.
The views of releases 1.0.1 and 1.1 were compared so in both modes (run
18, ``runs/18-check-views-shift.rst``). Every group of both releases was
within 0.1 ps of the flat block in ``func`` and ``shift`` at SS, TT and FF,
and no group of a model exceeded the block, so no view of either release
is optimistic in ``shift``. Each corner's model was written in a session
of its own, from an SDC without a driving cell on any port.

For release 2.0, ``make check-views`` compares the views in both modes at
both grades. The files of each grade are timed with the corner's model and
compared with the flat block timed from its own constraints at that grade's
``CLK_PERIOD_PS``, under the same rule.

1.2 Register accesses during traffic
------------------------------------

Software may write PROMOTE, BAND_EDGE, INTERVAL and DROP_AGE, and clear
NOTICE_LOST, DROPPED and MERGED, while requests are queued. The cycle in
which the core performs a write decides which evaluations, drops and
counted events it reaches, as the port interface document states in its
section 5. The testbench places writes and reads in stated core cycles
during traffic and checks each against the reference model (runs 20 and
21).

The bench found one fault of the block and one gap of the specification.

* The filter sweep handed each word out one sweep period (INTERVAL / 256
  cycles) before the cycle that the port interface document, section 8,
  gives, as if its words were numbered one ahead (run 21). The sources now
  hand word 0 out at the end of cycle P - 1.
* The specification gave no cycle for the count of a lost notice, and the
  model counted it one cycle earlier than the block. The specification now
  states the block's cycle, the edge ending the second cycle after the
  notice's acceptance (run 20).

The table below gives what each release carries.

=========  ================================================================
Release    Register accesses during traffic
=========  ================================================================
1.0        the sweep fault; STATUS[7:4] reads as 0; NOTICE_LOST counts as
           now specified
1.0.1      as release 1.0, whose RTL it keeps
1.1        the sweep fault; every other register case passes
=========  ================================================================

No software setting avoids the sweep fault, and the policy needs none. Each
word is still cleared once per interval, one sweep period earlier than
specified, so a bit set in that period stays until the word's next sweep
and can count as POLLUTE in lookups that the specification would count
clean. At the reset INTERVAL the period is 390 cycles of an interval of
100,000. Software that reproduces the filter cycle by cycle must number the
sweep words one ahead for these releases. A write that clears a counter
never loses or repeats an event in any release, which counts either before
the clear or after it.

2 Pins
======

Pins are grouped by link on three edges, and the east edge has none. North
and south pins are on M5 and west pins on M4, each 24 nm wide and 84 nm deep
from the edge. Spans give the lowest and the highest pin centre along the
edge, in um from the block's lower left corner (run 13).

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
``shift``. The speed grade sets only the period of ``clk`` in ``func``. The
clocks are listed below.

=========  ======  =========  ==========  =================  ================
Clock      Mode    Grade      Period      Setup uncertainty  Hold uncertainty
=========  ======  =========  ==========  =================  ================
clk        func    DDR5-7200  1.111 ns    35 ps              8 ps
clk        func    DDR5-6800  1.176 ns    35 ps              8 ps
clk        shift   both       10 ns       250 ps             8 ps
reg_clk    both    both       10 ns       250 ps             8 ps
=========  ======  =========  ==========  =================  ================

``clk`` is the core clock of the channel, shared with the mesh stop and the
command units. ``reg_clk`` is the register bus clock.

3.2 Insertion delay
-------------------

The Liberty models give the insertion delay as clock-tree-path arcs. The
table lists them for the rising edge, nominal, from the earliest to the
latest sink (run 13).

=======  ==================  ==============
Corner   clk, ps             reg_clk, ps
=======  ==================  ==============
SS       191.2 to 261.3      44.5 to 48.0
TT       149.1 to 201.8      34.7 to 37.6
FF       125.4 to 173.7      29.5 to 32.0
=======  ==================  ==============

The specification allows 350 ps at SS, and the block meets it in both
modes. Timed as the sign-off times the block, with 5% OCV, a
BUFx4_ASAP7_75t_L at the clock port and the extracted parasitics, the rising
edge of ``clk`` reaches its 12,914 flops between 235.3 and 299.8 ps and its
20 macro clock pins between 266.8 and 294.7 ps (run 13). The latest sink is
a source flop of entry 30 in lane 0
(``g_lane[0].u_queue.g_entry[30].source_q[3]``), 50.2 ps inside the limit,
and the latest macro clock pin is that of filter bank 2. ``reg_clk``
reaches its 63 flops between 57.1 and 58.3 ps under the same conditions.

These figures come from the flow's own clock report of the final layout
(``make clock-report``). It extracts the layout with OpenRCX and reads the
result back into the timer, and its worst setup slack at SS (+3.8 ps)
equals the sign-off's on the same layout.

The chip balances ``clk`` against the mesh stop and the command units with
the model's arcs. The port budgets of section 4 count from the mean arrival
over the block's flops, given below for the rising edge of each clock as the
sign-off gives it at each corner (run 13). With OCV the mean is taken midway
between the early and the late arrival, as the sign-off takes it.

==============================  ==========  ===========
Condition                       clk, ps     reg_clk, ps
==============================  ==========  ===========
SS, 5% OCV, BUFx4 at the port   250.1       53.6
TT, 5% OCV, BUFx4 at the port   191.3       41.2
FF, 5% OCV, BUFx4 at the port   158.9       34.2
==============================  ==========  ===========

4 Port budgets
==============

Every link port is registered at the block edge. The budgets below are the
external delays that the block is signed off with, for each interface and
mode, and they are the same at both grades. The block counts them from the clock edge at its own flops, taken at
the flop nearest the mean arrival over all flops of the port's clock
(section 3.2).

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

Each input is driven by a BUFx4_ASAP7_75t_L and each output loads 5 fF. An
input delay of 530 ps gives the chip 530 ps from the edge at the block's
flops to the pin, and an output delay of 530 ps leaves the chip 530 ps from
the pin to the next such edge. The minimum delays are 0.

The delivered files count the same budgets from the edge at the clock
port. With A the arrival of the rising clock edge at the reference flop,
early or late with 5% OCV, each delay is formed as given below. The timer
of the sign-off takes the late arrival for every maximum delay and the
early one for every minimum delay, at inputs and outputs alike, so the
files give the chip exactly the slack that the block was signed off with.
Maximum delays are rounded up and minimum delays down, to 0.1 ps.

==============  ==========================  ==========================
Delay           Input                       Output
==============  ==========================  ==========================
``-max``        budget plus late A          budget less late A
``-min``        0 plus early A              0 less early A
==============  ==========================  ==========================

The arrivals of the final layout in ``func`` are given below for each
corner, early to late, with the resulting delays of the mesh ports, minimum
to maximum (run 13). They are written into the comment above the
port sections of each file.

======  ================  ================  ==================  ==================
Corner  clk, ps           reg_clk, ps       mesh input, ps      mesh output, ps
======  ================  ================  ==================  ==================
SS      232.0 to 268.3    49.3 to 57.8      231.9 to 798.3      -232.0 to 261.8
TT      177.5 to 205.2    38.1 to 44.3      177.5 to 735.2      -177.6 to 324.9
FF      149.1 to 168.7    31.7 to 36.6      149.0 to 698.7      -149.1 to 361.4
======  ================  ================  ==================  ==================

``rst_n`` and ``reg_rst_n`` carry no budget. They are asynchronous, and
inside the block the path from each pin to the first stage of its
synchronisers is held within one core period (1,111 ps at DDR5-7200 and
1,176 ps at DDR5-6800).

4.1 Reading the delivered constraints
-------------------------------------

Each file is read as it stands at a top whose ports are the block's ports,
such as the integration top of ``make check-views``. It sources nothing,
reads no variable and names only ports and clocks. The chip reads the file
of its grade for each mode and corner. At the chip its delays
are the budgets of the chip's paths to and from the instance pins, and
they hold with the model of the same corner. The files are read as follows.

1. Clocks. ``clk`` and ``reg_clk`` are created at their ports with the
   periods of the file's mode and grade and the uncertainties of section
   3.1, and are propagated.
2. Mode. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.
3. Drivers and loads. A BUFx4_ASAP7_75t_L at every input and 5 fF at
   every output are the condition of the budgets and of the fitted model
   arcs. An input with a slower transition, or an output with more load,
   has less than its budget. The models are written without the driver,
   because ``write_timing_model`` counts ``set_driving_cell`` into every
   arc.
4. Derates. The files set none. The model's port arcs already hold the
   block's OCV, so the chip's derates must leave the model's library cell
   at 1.0, early and late, to avoid derating it twice.
5. Exceptions. The resets and the register port crossing are bounded
   inside the block, which is signed off with them. Their pins are not in
   the abstract, and the files leave them out.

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
values. A register access that the core has not yet performed waits and is
performed after the reset, and one already performed is acknowledged or
issued again as section 9 of the port interface specification states. The
core leaves reset in cycle C0, which begins at the second rising edge of
``clk`` after ``rst_n`` rises (one edge later if the rise is too close to an
edge to be resolved). ``mesh_req_ready`` is first high in cycle C0 + 1, and a
request can be taken in that cycle.

At power-up, with ``rst_n`` low from the start, the link outputs are
undefined until the core reset takes hold, as if ``rst_n`` had fallen before
the first rising edge of ``clk``, so the chip holds the mesh stop and the
command units in reset until then.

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
against a clock. The model gives it a setup of 3.21 ns and a hold of 0.19 ns
to ``clk`` at SS (run 13). It may therefore change only at the shift rate.

The kit's scan flop (SDFH) has only an inverted output, so each flop of a
chain inverts the data once. ``scan_out[i]`` shows ``scan_in[i]`` inverted
once per flop, which gives true data after a chain of even length. The
chains are stitched after placement and stitched again in clock-leaf order
once the clock tree is built, so that a hop stays within its leaf or
crosses to a neighbouring one. The chains of run 13 are listed below.

================================  ========  =========  ============
Chains                            Clock     Length     Output
================================  ========  =========  ============
0, 2, 3, 5, 6, 8, 9, 11, 12, 14   clk       859        inverted
1, 4, 7, 10, 13                   clk       860        true
15                                reg_clk   63         inverted
================================  ========  =========  ============

The lengths come from the final netlist of run 13, whose 16 chains passed a
scan flush of 1,785 shift cycles. The 24 spare flops are on no chain. A new
layout restitches the chains, so the tester takes their lengths from the
netlist that it receives. In the sign-off's electrical check of run 13's
final layout, every pin, the ``scan_en`` leaves included, is within the
0.32 ns slew limit (worst 0.312 ns at SS).

6.1 Scan enable in a flat chip timing
-------------------------------------

A chip timing that reads the block flat, from its netlist and SPEF, must not
hold the block's ``scan_en`` at 1 in ``shift``. OpenSTA disables the clock
arc of an ICG whose SE pin is held at 1 by ``set_case_analysis``, so
``set_case_analysis 1`` on ``scan_en``, or on a chip net that drives it,
leaves every register behind the block's clock gates untimed in ``shift``.
These are the registers behind the queue entry and open-row gates, the
command output gates and the filter bank gates, and from release 2.1 on the
18 macros, whose clocks pass gates of their own. The chip must instead leave
``scan_en`` free in ``shift``, or hold only the scan flops' SE pins at 1.
The block's own view check does the latter (``scripts/check_views.tcl``,
section 1.1), and the sign-off times the gated registers in ``shift`` as
well. The delivered ``shift`` files hold ``scan_en`` at 1 at the port, which
is right with the Liberty model only, because the model contains no clock
gate and was written with ``scan_en`` free.

With the case on the port, the flat block of releases 1.0.1 and 1.1 timed
203 of its 472 ports with budgets in ``shift``, and 416 with the case on the
scan flops' SE pins, as many as in ``func`` (run 18). In release 2.0 (run
23), whose cancel FIFO has no clock gates, ``scripts/shift_timing.tcl``
clocks all 12,995 registers with the case on the 12,953 scan flops' SE
pins, and 7,112 registers have no clock with the case on the port. In
releases 2.1 and 2.2 (runs 27 and 29) the same script clocks all 12,995
registers, the 18 macros among them, and 7,130 have no clock with the case
on the port.

7 Power
=======

The block's grid has M1 and M2 rails, M5 straps every 10.8 um, M6 straps
every 5.4 um and M7 straps every 10.8 um. The M7 straps run north to south
over the core and are the block's supply pins, as listed below.

======  ======  ======  ==========  ==========  ==================  ==================
Rail    Layer   Straps  Width, um   Pitch, um   First centre x, um  Span y, um
======  ======  ======  ==========  ==========  ==================  ==================
VSS     M7      20      0.544       10.8        4.160               2.151 to 152.019
VDD     M7      20      0.544       10.8        4.832               2.151 to 152.019
======  ======  ======  ==========  ==========  ==================  ==================

7.1 Feed from the chip's M8
---------------------------

The chip feeds the block only where its M8 crosses the M7 straps, with a V7
stack at every crossing of an M8 strap and an M7 strap of the same net. The
M8 grid that the block needs is given below, in um from the block's origin
with the instance in R0. Its straps run east to west in pairs, and each pair
lies over a pair of the block's M6 straps, so every feed lands on the via
stack from M7 down to M6.

======  ==========  ==========  ==================  ======  ===========
Rail    Width, um   Pitch, um   Centre y, um        Straps  Feed points
======  ==========  ==========  ==================  ======  ===========
VSS     0.288       10.8        2.673 to 143.073    14      280
VDD     0.288       10.8        3.057 to 143.457    14      280
======  ==========  ==========  ==================  ======  ===========

The straps of a pair are 0.096 um apart, and each crosses the 20 M7 straps of
its net at the x of the pin table. With the chip's VSS straps on M8 centred
at y = Y8 + 10.8 n in the chip, an instance must be placed with its origin at
y = Y8 - 2.673 + 10.8 m for a whole m. Its x is free. The 560 feed points are
listed in ``signoff/duffel_mcs.feeds.toml``, which ``make feeds`` writes from
this grid after checking every point against the block's straps.

This grid ties the chip's M8 to a pitch of 10.8 um over every instance, with
its phase fixed by the instance origins, so the eight instances stand on a
10.8 um grid in y. The straps take 5.3% of M8 over the block. If the chip
cannot fix the offset, the feed points must be written for the worst offset
instead (``make feeds`` with ``M8_VSS_Y`` and ``M8_VDD_Y``, 8.1 um above the
M6 pairs). In the analysis of the placed design (``runs/ir-feeds.rst``),
which gives 10.2 mV on VSS and 9.0 mV on VDD with the M8 over the M6 pairs,
that offset raises the drop to 10.7 mV on VSS and 9.8 mV on VDD, and an M8
pitch of 21.6 um over every second M6 pair raises it to 12.3 mV on VSS.
These are estimates for the final layout.

7.2 Current and drop
--------------------

The sign-off's power figure is 119.04 mW at TT and 0.70 V with the activity
of the sustained workload, which is 170 mA on each rail (run 13). The macros
take 100.1 mW of it, their Liberty power plus the specification's 3 mW for
each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64``. The current
is therefore an estimate. Divided over the 280 feed points of a rail, it is
0.61 mA per point on average. Run 13 is a layout of the DDR5-6800 grade.
At DDR5-7200 the sign-off takes 3.2 mW for each ``fakeram_256x64`` and
2.2 mW for each ``fakeregfile_64x64``. Run 23, the layout of release 2.0,
takes 126.5 mW on the workload at DDR5-7200 with a drop of 1.27% (8.9 mV)
on the worse rail, and 119.3 mW with 1.20% (8.4 mV) at DDR5-6800.

Release 2.1 takes 83.41 mW on the workload at DDR5-7200, 119 mA on each
rail or 0.43 mA per feed point on average, with a drop of 0.83% (5.8 mV)
on the worse rail, and 78.66 mW (112 mA) with 0.79% (5.5 mV) at DDR5-6800
(run 27). Of the 83.41 mW, 55.6 mW is the specification's power of the 18
macros, which the sign-off adds whether or not a macro is clocked, and
5.6 mW the energy of their gated clock pins. Release 2.2 takes 83.37 mW
(119 mA) with a drop of 1.02% (7.2 mV) at DDR5-7200, and 78.63 mW (112 mA)
with 0.97% (6.8 mV) at DDR5-6800 (run 29).

The specification's 2% per rail, at both grades, is the block's own static
drop, counted from the feed points that the chip gives it. The chip's drop down to those points,
in its M9, M8 and V7, is the chip's own budget and is not part of the
block's.

The block's drop from the feed points is given below, from the sign-off
of run 13's final layout, which feeds each rail at the 280 points of
``signoff/duffel_mcs.feeds.toml``. The last column gives the drop of the
same layout in a separate sign-off run without the feed table, which feeds
every M7 strap along its whole pin.

======  ==============  =========  =====================  ==========================================  ==================
Rail    Worst drop, mV  Of 0.70 V  Specification's limit  Worst spot                                  Fed along pins, mV
======  ==============  =========  =====================  ==========================================  ==================
VDD     9.77            1.40%      2%                     ``clkbuf_macro_1`` at (156.49, 27.81) um    9.53
VSS     9.04            1.29%      2%                     ``clkbuf_macro_1`` at (156.49, 28.08) um    8.74
======  ==============  =========  =====================  ==========================================  ==================

The worst spot is the buffer of a macro clock pin east of the lane 1
register file, where the M1 and M2 rails run 8.6 um to the next M5 strap.
The grid, with M6 straps every 5.4 um, was chosen by the analysis of the
placed design (``runs/ir-feeds.rst``).

8 Floorplan at the chip
=======================

The outline is 215.892 x 154.170 um. Over it, M1 to M7 belong to the block,
and M8 and M9 are left to the chip's power grid. The chip routes no signal
over the block. The core ends 2.16 um inside the east edge, at x = 213.732
um, but two signal nets of run 13 are routed on M3 and M4 up to x = 213.833
um. The LEF therefore obstructs M1 to M7 from x = 0 to 213.833 um over the
whole height and leaves out a strip of 2.059 um along the east edge (run
13). The chip keeps that strip free on M1 to M7 as well, since it is part
of the outline.

The block needs no halo. Its cells and grid keep about 2.16 um from the
outline on all sides, and only the pins and the wires above reach closer to
the edge. Each instance is placed in R0, because the specification puts the
mesh links on the north edge, the command links on the south edge and the
register port on the west edge, and the LEF declares no symmetry. The chip
must leave routing room to reach the pins on M5 at the north and south edges
and on M4 at the west edge. The east edge has no pins and needs no channel.
``clk`` enters at the north centre (x = 109.356 um). The chip's M8 must
cross the M7 straps at the offsets of section 7.1, so each instance's origin
lies on the 10.8 um grid of the chip's M8 in y. Beyond that, orientation,
pin edges and outline, the block does not constrain where the eight
instances stand.