..
   ===========================================================================
   29-layout-2.2.rst
   Layout of release 2.2 with the core reset mask
   ===========================================================================

##########################################################
Run 29: layout of release 2.2, core reset mask
##########################################################

1 Change and method
===================

In release 2.1 the core reset masked ``mesh_req_ready`` after its flop but
not ``cmd0_valid``, ``cmd1_valid`` or ``mesh_cxl_valid``, whose flops clear
only at the edge after the reset takes hold. A command or a cancel word
could then transfer in the first cycle of a core reset. The locked
testbench's ``reset_core`` run checks every link from that cycle on, and it
failed on release 2.1's RTL::

    ERROR  reset_core cycle 2951 (3540936): valid outputs 010 are not low while the core is in reset

Commit ``45c141f`` masks the three valids with the core reset after their
flops and takes the command credit return and the merge cancel transferred
count from the masked valids. The bench passes at both grades, and
coverage and mutants pass (``make test``). Nothing else of the RTL changed.

The layout was built by ``make signoff NUM_CORES=12`` in a fresh clone of
``45c141f`` with an empty ``build/``, from 23:26:38 UTC, with release 2.1's
outline, floorplan, macro placement and pins. That sign-off failed
``clocks`` (section 3), and the ECO stage was changed for it (commit
``184aca6``). The clone was then brought to that commit, the ECO stage was
run again on the same routed database with the same sign-off parasitics,
and the steps of ``make signoff`` after the ECO stage were run again by hand
in the same order. No single ``make signoff`` of the release commit was
run.

2 Figures by stage
==================

The table gives the worst setup slack at SS and hold slack at FF as each
stage's own report gives them, and the sign-off's figures for the final
layout, beside run 27 (release 2.1).

===========================  ========  ========  ========  ==========  =======  ========
Stage                        WNS ps    TNS ps    Hold ps   Markers     Cells    Run 27
===========================  ========  ========  ========  ==========  =======  ========
placement (ideal clocks)     +15.9     0         +7.7      --          --       -3.3
clock tree, after repair     +0.6      0         +9.5      --          --       -0.7
global route                 +21.4     0         +10.0     overflow 0  80,411   +14.6
detailed route               -36.6     -268.3    +1.7      0           80,411   -28.4
ECO stage, 16 swaps          +3.2      0         +1.7      0           80,411   +2.6
sign-off, 1.111 ns           +3.210    0         +1.676    0           80,411   +2.551
===========================  ========  ========  ========  ==========  =======  ========

The detailed-route line is the ECO stage's timing with the sign-off's
parasitics before its swaps. The ECO stage swapped 16 cells to a faster
flavour (run 27: 28), on paths into the pick (``grant_held``), the victim
choice, the cancel FIFO words and the accuracy unit's USED counters. The
detailed router ended with no marker.

3 Clock slew and the ECO stage
==============================

The first sign-off of both configurations failed one check besides
``rebuilt``, for which the views were not yet committed::

    fail slew/func/TT: 61.784 ps (at most 60), g_lane[0].u_queue.g_entry[26].bank_q[4]$_DFF_P_/CLK; 2 of 12977 pins over

The tree builder had hung two flops of queue entry 26 (``bank_q[3]`` and
``bank_q[4]``) on a leaf buffer 44 um away, while a sibling leaf of the
same entry's clock gate stood 11 um from them. At SS the two pins had
67.6 ps, and every clock pin had at least 1.07 times its TT slew there.
The ECO stage now moves each clock sink whose slew at SS passes 60 ps to
the nearest sibling leaf of its gate, if that leaf stands at most half as
far, and routes the changed leaf nets again. It moved four sinks::

    eco: clock slew 61.3 ps at g_lane[0].u_queue.g_entry[24].bank_q[2]$_DFF_P_/CLK, 52.1 um from clkbuf_2_2__f_g_lane\[0\].u_queue.g_entry\[24\].entry_clk; moves to clkbuf_2_1__f_g_lane\[0\].u_queue.g_entry\[24\].entry_clk, 10.9 um away
    eco: clock slew 67.6 ps at g_lane[0].u_queue.g_entry[26].bank_q[4]$_DFF_P_/CLK, 45.0 um from clkbuf_2_3__f_g_lane\[0\].u_queue.g_entry\[26\].entry_clk; moves to clkbuf_2_1__f_g_lane\[0\].u_queue.g_entry\[26\].entry_clk, 12.0 um away
    eco: 4 clock sinks to move
    eco: 4 changed nets and 0 nets of markers to route again

The router's first pass stopped on a pin without an access point of an
untouched net (DRT-1231 on ``g_lane[1].u_queue.g_entry[21].source_q[1]``),
which the stage routed again as it is written to, and the second pass ended
with no marker. The stage took 20.7 min, against 2.0 min with swaps only.
Setup and hold at the stage's end were those after the swaps. On the
final layout the worst clock slew is 48.9 ps at TT, and ``clocks`` passes.

4 Clock tree
============

On the final layout (own clock report, flow extraction) the flops are
reached within 255.1 to 313.7 ps at SS (mean 286.5 ps) and the 20 macro
clock pins within 303.4 to 320.6 ps. The worst flop gate enable slack is
+35.6 ps and the worst macro gate enable slack +212.5 ps (lane 0's payload
read port). The groups of plan section 12.2 are listed below.

=============================  ========  ========  ========  =========  ================
Group                          Launch    Capture   L - C     Slack ps   L - C, run 27
=============================  ========  ========  ========  =========  ================
grant to row-hit state         289.4     245.0     44.4      +25.5      22.4
insertion                      274.4     245.2     29.2      +12.6      30.8
pick                           282.2     245.1     37.1      +22.6      35.1
DROP_AGE to age compare        293.6     245.0     48.6      +23.9      42.3
evaluation flag to counters    289.0     251.2     37.8      +158.6     32.0
cancel FIFO words              272.9     244.0     28.9      +5.5       30.7
u_hint to filter banks         278.1     283.4     -5.3      +73.2      12.2
=============================  ========  ========  ========  =========  ================

Without the derates the same pins are within 21.8 ps (DROP_AGE). The
clock gates' pins lead their flops by up to 105.3 ps (all 238 over 40 ps,
median 72.9 ps), so both clock-tree targets of the plan stay missed and
pending.

5 Sign-off and own checks
=========================

After the ECO stage with the sink moves, ``signoff run
signoff/duffel_mcs_7200.toml`` and ``signoff run signoff/duffel_mcs.toml``
each passed 28 checks and failed only ``rebuilt``, because ``views/`` still
held release 2.1's views. ``gatesim`` passed on both netlists with the
locked bench, ``reset_core`` included, so the pending row of the gate-level
runs was removed. The view check and the own checks passed. The views were
then committed, and ``signoff run ... --record`` of each configuration on
the same build wrote ``runs/signoff.csv`` (both ``SIGNOFF PASS``, 28 passed, with ``lock`` not applicable in the clone and ``record`` written, not compared).

=======================================  ==============  ==============
Figure                                   DDR5-7200       DDR5-6800
=======================================  ==============  ==============
setup at SS                              +3.210 ps       +68.210 ps
hold at FF                               +1.676 ps       +1.676 ps
power on the sustained workload          83.371 mW       78.626 mW
macros' clock pins (Liberty)             5.591 mW        5.409 mW
static drop, worse rail                  1.02% (7.2 mV)  0.97% (6.8 mV)
accepted bandwidth                       57.606 GB/s     54.422 GB/s
clock slew at TT                         48.9 ps         48.9 ps
=======================================  ==============  ==============

The design has 74,667 synthesised and 80,411 final cells, 15.9% of them
SLVT. On the sign-off's parasitics the worst setup path into a filter macro
has +73.2 ps at SS and the worst hold path +1.7 ps at FF, and the payload
stores +165.8 and +9.9 ps (``make bank-paths``). The power breakdown by
kind and unit is within 0.1 mW of run 27's in every row. The worst paths of
both grades in both modes are in ``runs/29-worst-paths-7200.txt`` and
``runs/29-worst-paths-6800.txt``.

The static drop rose from 0.83% to 1.02% at DDR5-7200 at the same power.
Its cause was not traced; the limit is 2%.

``signoff run ... --release`` of both configurations, from a clean checkout
of the release candidate ``260ffdf`` beside the repository whose
``build/`` is the clone's, ended ``SIGNOFF PASS`` with 30 passed each,
``lock``, ``rebuilt`` and ``record`` among them (``runs/release-2.2.rst``).

That pass rested on this run's build, parts of which were run by hand, so
it did not sign off release 2.2. Run 30 (``runs/30-release-run-2.2.rst``),
one ``make signoff`` of ``6564749`` from a clean checkout, rebuilt this
layout and is release 2.2's sign-off.
