..
   ===========================================================================
   27-layout-2.1.rst
   Layout of release 2.1 with the macro clock gates
   ===========================================================================

########################################################
Run 27: layout of release 2.1, macro clocks gated
########################################################

1 Change and method
===================

Run 26 found 48.5 mW of release 2.0's 126.5 mW at DDR5-7200 in the 20
macro clock pins, which the kit's Liberty charges on every edge, for macros
that are enabled in 7.5% (filter banks) and about 26% (payload store ports)
of the workload's cycles. Release 2.1 clocks each filter macro and each
payload store port through a gate of its own (commit ``09fb86c``, plan
section 13.1). Nothing else of the RTL changed, and ``make rtl-equiv``
proves the three changed units against release 2.0 (``doc/verification.rst``,
section 6.4).

The layout was built stage by stage on ``main`` with ``NUM_CORES=12``, from
synthesis on at 1.111 ns, with release 2.0's outline, floorplan, macro
placement and pins: ``make place``, ``make cts``, ``make global-route``,
then ``make detail-route`` once the global route met the rule of 20 ps, and
the steps of ``make layout`` after it (final layout, sign-off parasitics,
ECO stage, final layout of the ECO). The views were written and copied to
``views/``, and both configurations were signed off on the final layout
with ``--record``.

2 Figures by stage
==================

The table gives the worst setup slack at SS and hold slack at FF as each
stage's own report gives them, and the sign-off's figures for the final
layout, beside run 23 (release 2.0).

===========================  ========  ========  ========  ==========  =======  ========
Stage                        WNS ps    TNS ps    Hold ps   Markers     Cells    Run 23
===========================  ========  ========  ========  ==========  =======  ========
placement (ideal clocks)     -3.3      -5.1      +7.7      --          --       +4.9
clock tree, after repair     -0.7      -0.9      +1.0      --          84,823   +11.0
global route                 +14.6     0         +10.0     overflow 0  84,970   +22.2
detailed route, first pass   --        --        --        32,613      --       --
detailed route               -28.4     -322.6    +1.1      0           79,965   -14.7
ECO stage, 28 swaps          +2.6      0         +1.7      0           79,965   +2.4
sign-off, 1.111 ns           +2.551    0         +1.694    0           79,965   +2.384
===========================  ========  ========  ========  ==========  =======  ========

The detailed-route line is the ECO stage's timing with the sign-off's
parasitics before its swaps. The ECO stage swapped 28 cells to SLVT, most
of them on the pick, the row-hit update and ``lookup_line``, and moved no
cell::

    eco: swap setup g_lane[0].u_picker.grant_held[23]$_SDFF_PN0_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL  endpoint g_lane[0].u_picker.grant_held[8]$_SDFF_PN0_/D -5.90 -> 1.15 ps
    eco: 28 threshold-voltage swaps
    slow   setup WNS      2.6 ps  TNS        0.0 ps  hold WNS      9.7 ps  TNS        0.0 ps
    fast   setup WNS    260.8 ps  TNS        0.0 ps  hold WNS      1.7 ps  TNS        0.0 ps
    eco: setup and hold met after 28 swaps and no marker: no cell moves and no net is routed again

The new netlist placed and routed differently from run 23, and the routed
layout lost 43 ps against its global route where run 23 lost 37 ps, so the
ECO stage needed 28 swaps where run 23 needed 17. The detailed router
ended with no marker, from 32,613 after its first pass.

3 Macro clock gates and the tree
================================

Each gate stands at its macro's clock pin where release 2.0's BUFx12 stood,
and is fed from a leaf-feeding net 2.8 to 63.0 um away (``flow/cts.tcl``).
On the final layout (own clock report, flow extraction) the gates' clock
pins arrive at 258.0 to 274.5 ps and the macro pins at 306.2 to 324.9 ps
at SS, against 299.3 to 327.2 ps in run 23. The worst enable slack of a
macro gate is +245.1 ps (filter bank 15), and of a payload gate +276.6 ps
(lane 1's read port). The flops are reached within 253.3 to 311.8 ps, mean
290.5 ps. The groups of plan section 12.2 are listed below.

=============================  ========  ========  ========  =========  ================
Group                          Launch    Capture   L - C     Slack ps   L - C, run 23
=============================  ========  ========  ========  =========  ================
grant to row-hit state         283.9     261.5     22.4      +18.1      38.4
insertion                      285.8     255.0     30.8      +8.0       36.3
pick                           285.0     249.9     35.1      +14.5      51.2
DROP_AGE to age compare        294.5     252.2     42.3      +13.3      41.6
evaluation flag to counters    285.2     253.1     32.0      +151.5     34.1
cancel FIFO words              283.4     252.7     30.7      +12.5      28.4
u_hint to filter banks         290.1     277.9     12.2      +5.1       27.5
=============================  ========  ========  ========  =========  ================

Without the derates the same pins are within 15.0 ps (DROP_AGE). The
flop gates' pins lead their flops by up to 101.5 ps (all 218 over 40 ps,
median 72.6 ps over the 238 gates with the macro gates), so both clock-tree
targets of the plan stay missed and pending, as for release 2.0.

4 Paths into the macros
=======================

On the sign-off's parasitics (``make bank-paths``) the worst setup path into
a filter macro has +5.1 ps at SS (bank 11's write data) and the worst hold
path +1.7 ps at FF (bank 10's write data). The payload stores have +233.8 ps
and +12.5 ps. No delay cell stands on a macro pin. Before the ECO stage the
same paths had +5.1 and +1.7 ps, and at the tree stage, on placement
estimates, +3.0 and +1.1 ps.

5 Power
=======

The sign-off's power on the workload is 83.410 mW at DDR5-7200 and
78.663 mW at DDR5-6800, against 126.508 and 119.251 mW in release 2.0, the
limits of 100.0 and 95.0 mW and the aim of 86 and 81 mW
(``make power-breakdown``). The breakdown by kind is given below in mW,
release 2.0's from run 26.

=======================================  ==========  ==========  ==========  ==========
Kind                                     2.0, 7200   2.1, 7200   2.0, 6800   2.1, 6800
=======================================  ==========  ==========  ==========  ==========
Macros' specification power              55.600      55.600      52.000      52.000
Macros' clock pins (Liberty)             48.470      5.590       45.791      5.409
Macros' leakage (Liberty)                2.320       2.320       2.320       2.320
Tree buffers                             8.660       8.428       8.192       7.972
Flops, clock pins                        5.482       5.483       5.185       5.185
Flops, data, scan and outputs            2.040       2.028       1.947       1.937
Clock gates                              0.086       0.133       0.082       0.126
Other standard cells                     3.850       3.828       3.734       3.712
Total                                    126.508     83.410      119.251     78.663
=======================================  ==========  ==========  ==========  ==========

The macro clock pins fell by 42.9 mW at DDR5-7200, about the 43.0 mW that
run 26 expected from the enabled fractions, and the 20 gates cost 0.05 mW.
The same instances by unit, without the macros' specification power, are
given below in mW.

=======================================  ==========  ==========  ==========  ==========
Unit                                     2.0, 7200   2.1, 7200   2.0, 6800   2.1, 6800
=======================================  ==========  ==========  ==========  ==========
Filter banks (``u_filter``)              42.572      6.913       40.363      6.742
Command outputs (``u_cmd_out``)          10.475      3.337       9.922       3.240
Clock tree                               8.660       8.428       8.192       7.972
Queues (``u_queue``)                     5.617       5.544       5.374       5.303
Accuracy unit (``u_accuracy``)           2.394       2.397       2.266       2.269
Cancel FIFO (``u_cancel``)               0.380       0.389       0.360       0.369
Pickers (``u_picker``)                   0.259       0.257       0.248       0.246
Ingress (``u_ingress``)                  0.223       0.218       0.214       0.209
Registers (``u_regs``, ``u_reg_cdc``)    0.222       0.223       0.210       0.212
Hints, synchronisers, no unit reached    0.106       0.104       0.102       0.101
Total                                    70.908      27.810      67.251      26.663
=======================================  ==========  ==========  ==========  ==========

6 Sign-off and own checks
=========================

``signoff run signoff/duffel_mcs_7200.toml --record`` ended ``SIGNOFF PASS``
(29 passed, not applicable: frozen, antenna, levels, faults and record,
whose figures were written). Its figures: setup +2.551 ps and hold
+1.694 ps, 83.41 mW, a static drop of 0.83% (5.8 mV) on the worse rail,
57.606 GB/s with no stall and no lost notice, and 79,965 cells with 14.2%
SLVT. The own checks and ``make check-views`` passed.

``signoff run signoff/duffel_mcs.toml --record`` ended ``SIGNOFF PASS`` as
well (29 passed, the same five not applicable), with setup +67.551 ps, hold
+1.694 ps, 78.663 mW against the limit of 95.0 mW and the aim of 81 mW, a
drop of 0.79% (5.5 mV) and 54.422 GB/s. Its breakdown gives the macros'
clock pins 5.409 mW (45.791 mW in release 2.0). The worst setup and hold
paths of both grades in both modes, at SS and FF, are in
``runs/27-worst-paths-7200.txt`` and ``runs/27-worst-paths-6800.txt``.

The first DDR5-6800 run, started beside the DDR5-7200 run, the view check
and the own checks, was stopped by the machine's memory limit while its
tools ran (the kernel ended its Python process at 7.2 GB), and it was
started again alone.
