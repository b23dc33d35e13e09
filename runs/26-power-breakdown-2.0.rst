..
   ===========================================================================
   26-power-breakdown-2.0.rst
   Power of release 2.0 by kind and unit, with enables
   ===========================================================================

####################################################
Run 26: power of release 2.0 by kind and by unit
####################################################

1 Method
========

Release 2.1 recovers power on release 2.0's function, so its first record
is where release 2.0's power goes. The figures below are the sign-off's own,
from the power check of run 24, the release run of 2.0 (``build/signoff-full-7200``
and ``build/signoff-full`` of that run, on the final layout with SHA-1
``bee32a31`` of the database). ``scripts/power_breakdown.py`` sums the
check's per-instance table (``power/instances.tsv``) by kind and by unit. A
cell without a unit in its name goes to the unit of the named cells that it
drives. ``scripts/flop_clock_power.tcl`` splits the flops: it loads what the
power check loaded, sets every pin of the flops but the clock to no
activity, and sums the flops again.

The enabled fractions are measured by ``scripts/enable_fractions.sh``, which
runs the locked bench's workload test on the RTL with
``scripts/enable_count.sv`` bound in, and counts the cycles outside core
reset with each enable high. It ran on release 2.1's RTL, whose flop gates
and macro enables ``make rtl-equiv`` proves equal to release 2.0's.

2 Sign-off figures
==================

The power check's figures for both grades are given below, in mW.

=============================  ============  ============
Figure                         DDR5-7200     DDR5-6800
=============================  ============  ============
``power_mw``                   126.508       119.251
internal                       62.547        59.151
switching                      5.751         5.490
leakage                        2.610         2.610
clock                          8.746         8.274
sequential                     7.522         7.132
combinational                  3.850         3.734
macro                          106.390       100.111
workload, ns                   12,723.3      13,133.3
=============================  ============  ============

3 By kind
=========

The instances are summed by kind below, in mW. The macros' specification
power is 3.2 mW (3 mW) per ``fakeram_256x64`` and 2.2 mW (2 mW) per
``fakeregfile_64x64``, added by the sign-off to each macro's Liberty power.
The macros' Liberty power other than leakage is the internal power of their
20 clock pins, 1.345 pJ on each edge, 2.42 mW per pin at DDR5-7200.

=======================================  ============  ============
Kind                                     DDR5-7200     DDR5-6800
=======================================  ============  ============
Macros' specification power              55.600        52.000
Macros' clock pins (Liberty)             48.470        45.791
Macros' leakage (Liberty)                2.320         2.320
Tree buffers                             8.660         8.192
Flops, clock pins                        5.482         5.185
Flops, data, scan and outputs            2.040         1.947
Clock gates                              0.086         0.082
Other standard cells                     3.850         3.734
Total                                    126.508       119.251
=======================================  ============  ============

4 By unit
=========

The same instances are summed by unit below, in mW, without the macros'
specification power. Both lanes' queues, pickers and command outputs are
added together. The filter's and the command outputs' figures hold their
macros.

=======================================  ============  ============
Unit                                     DDR5-7200     DDR5-6800
=======================================  ============  ============
Filter banks (``u_filter``)              42.572        40.363
Command outputs (``u_cmd_out``)          10.475        9.922
Clock tree                               8.660         8.192
Queues (``u_queue``)                     5.617         5.374
Accuracy unit (``u_accuracy``)           2.394         2.266
Cancel FIFO (``u_cancel``)               0.380         0.360
Pickers (``u_picker``)                   0.259         0.248
Ingress (``u_ingress``)                  0.223         0.214
Registers (``u_regs``, ``u_reg_cdc``)    0.222         0.210
Hints, synchronisers, no unit reached    0.106         0.102
Total                                    70.908        67.251
=======================================  ============  ============

5 Enabled fractions
===================

On the workload at 1.111 ns (11,398 cycles outside core reset) the enables
are high in the fractions below. A kind with several instances gives the
mean, the lowest and the highest.

==============================================  =====  ======  ======  ======
Enable                                          Count  Mean %  Min %   Max %
==============================================  =====  ======  ======  ======
Filter bank macro enable                        16     7.47    7.02    7.83
Payload store write enable                      2      26.32   26.24   26.40
Payload store read enable                       2      25.91   25.86   25.96
Command capture and output register gates       4      25.91   25.86   25.96
Command output FIFO word gates                  6      0.00    0.00    0.00
Queue entry field gates                         64     0.82    0.00    13.34
Open-row table gates                            64     0.81    0.55    1.09
Filter held word gates                          16     3.29    2.98    3.68
Filter notice queue entry gates                 64     0.41    0.37    0.46
==============================================  =====  ======  ======  ======

At 1.176 ns the bank enables are high in 7.64% of the cycles and the
payload ports in 26.97% (write) and 26.54% (read).

6 Levers in the order of what they save
=======================================

The 16 filter macros' clock pins take 38.8 mW at DDR5-7200, for a macro
that is enabled in 7.5% of the cycles, so a gate in front of each saves
about 35.9 mW. The four payload store port clocks take 9.7 mW at about 26%,
so their gates save about 7.2 mW. Together they would bring DDR5-7200 from
126.5 to about 83.4 mW and DDR5-6800 from 119.3 to about 78.7 mW, below the
limits of 100.0 and 95.0 mW and the aim of 86 and 81 mW, before the gates'
own power. They are taken first.

The next kinds are small beside them. The tree buffers take 8.7 mW, and
sizing them down saves a part of that at the cost of insertion delay at the
1.111 ns closure. The flops' clock pins take 5.5 mW in all, and the
counters and evaluation registers that hold on most cycles are a part of
these. Neither is taken while the macro gates alone meet the aim.
