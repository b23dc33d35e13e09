..
   ===========================================================================
   22-layout-1111.rst
   First layout built and repaired at 1.111 ns
   ===========================================================================

##########################################
Run 22: first layout at 1.111 ns
##########################################

1 Method
========

Run 22 is the first layout of ``main`` built at the DDR5-7200 grade. The
flow's period is 1,111 ps from synthesis on (``ABC_CLOCK_PERIOD_IN_PS``
included), on the frozen outline and floorplan with ``QUEUE_DEPTH`` 32. The
sources are commit ``8e27fa8``, whose two timing changes keep every cycle:
the cancel FIFO loads through flop enables in place of its eight clock
gates, and the accuracy unit restarts a counter by a compare of two sources
(``scripts/rtl_equiv.sh``). The stages were run one by one in the build
folder with ``make place``, ``cts``, ``global-route`` (8 threads),
``detail-route`` (10), ``final``, the sign-off's parasitics, ``eco`` and
``final LATE_VARIANT=eco`` (12), all from commits ``5658c56`` to
``267eb19``, whose flow files are those of the stages. A second placement
at 6 threads gave a database equal to the byte to the one at 8.

The pin placer was left to place the pins within their spans, as in every
earlier layout. Run 22 therefore moved 459 of the 477 signal pins from the
positions of releases 1.0.1 and 1.1, because the placer follows the
netlist. A chip built on those releases would have to route again to take
it, so run 22 is not released, and run 23 builds the same sources with
every pin at its released position (commit ``7152a7d``).

2 Stages
========

The table gives the worst setup slack at SS and hold slack at FF, as each
stage's own report gives them, and the sign-off's figures for the final
layout.

===========================  ========  ========  ========  ==========  =======
Stage                        WNS ps    TNS ps    Hold ps   Markers     Cells
===========================  ========  ========  ========  ==========  =======
placement (ideal clocks)     +0.9      0         +7.6      --          --
clock tree, before repair    -39.7     -2,538    -33.3     --          80,715
clock tree, after repair     +0.9      0         +10.0     --          83,739
global route                 +21.2     0         +10.0     overflow 0  83,948
detailed route, first pass   --        --        --        32,957      --
detailed route               -5.9      -27.0     -4.0      0           78,943
ECO stage, 9 swaps           +6.5      0         +2.1      0           78,943
sign-off, 1.111 ns           +6.489    0         +2.138    0           78,943
sign-off, 1.176 ns           +71.489   0         +2.138    0           78,943
===========================  ========  ========  ========  ==========  =======

The global route met the rule that detailed routing starts within 20 ps of
the period, with 21.2 ps to spare and no overflow. Detailed routing ended
without a marker in its fifth iteration. The routed layout lost 27 ps
against the global route, about as release 1.0.1 lost 23 ps at 1.176 ns.

The ECO stage needed threshold-voltage swaps only. It gave five launching
or data cells SLVT for setup (``grant_held`` to ``entry_row_hit`` from
-5.9 to +9.9 ps, ``lookup_line`` to ``entry_row_hit`` from -4.3 to
+13.3 ps) and four launching flops RVT for hold at FF, three of them the
held filter words that feed a bank's write data (``held_data`` to
``wd_in``, from -1.5 to +9.0 ps), so that no delay cell stands on a macro
D pin. No cell moved and no net was routed again.

3 Clock tree
============

The tree reaches every flop within 245.2 to 300.5 ps at SS and the 20
macro clock pins within 281.2 to 305.8 ps, in both modes (own clock
report of the final layout). The groups of the plan's speed-grade section
are listed below at each stage, with the late arrival at the launching
clock pin, the early arrival at the capturing one, and their difference.

=============================  ==========  ==========  ==========  =============
Group                          Tree, L-C   Route, L-C  Final, L-C  Final slack
=============================  ==========  ==========  ==========  =============
grant to row-hit state         22.0        29.0        29.0        +9.9
insertion                      46.9        26.5        47.1        +9.2
pick                           34.4        35.0        35.0        +16.8
DROP_AGE to age compare        43.5        44.1        44.1        +12.3
evaluation flag to counters    45.1        38.0        38.0        +197.1
cancel FIFO words              27.5        29.1        30.0        +6.5
u_hint to filter banks         17.4        31.5        31.5        +49.6
=============================  ==========  ==========  ==========  =============

Every group meets setup, but only the filter write meets the plan's skew
target of 20 ps, and only at the tree. The launching and capturing flops
share the first three or four of the tree's nine BUFx12 levels, so about
150 ps of each path is unshared. The 5% early and late derates take about
15 ps of that, and the sign-off credits the shared part back as
reconvergence pessimism (18.6 ps on the worst insertion path at the tree).
The rest is the spread of the leaf branches. The evaluation flag, at
-61.5 ps in run 19, now has 197 ps to spare, and the worst clock-gate
enable has 62.2 ps (a filter bank's entry gate).

4 Shift mode
============

``scripts/shift_timing.tcl`` timed the final layout in ``shift`` with the
scan enable held on the 12,953 scan flops' SE pins. Every one of the 12,995
registers was clocked, 469 of the 475 ports were timed (the other six are
``scan_en`` and five constant outputs), setup was +292.3 ps and hold
+21.6 ps. With the case on the ``scan_en`` port, as the constraint file
writes it, 7,112 registers had no clock.

5 Sign-off
==========

``signoff run --record`` of both configurations on the final layout ended
with 28 checks passed and ``rebuilt`` failed, because ``views/`` still held
the views of releases 1.0.1 and 1.1. Setup at SS is +6.489 ps at 1.111 ns
and +71.489 ps at 1.176 ns, hold at FF +2.138 ps. The static drop is
1.59% (11.1 mV) on the worse rail with the macros at 3.2 and 2.2 mW, and
1.50% with 3 and 2 mW. Power on the workload is 126.9 mW at 1.111 ns and
119.6 mW at 1.176 ns. The testbench accepted 57.606 GB/s at 1.111 ns and
54.422 GB/s at 1.176 ns, with no stall cycle and no notice lost, and the
gate-level runs passed 24 of 24 in both. The own checks passed: SLVT is
15.3% of 78,943 cells (15.3% before the ECO stage as well), the scan flush
and the reset run passed, and insertion delay is within 350 ps.
``make handoff`` wrote the views of both grades, and ``make check-views``
compared them with the flat block in both modes at both grades.

6 What was not run
==================

Run 22 was not built by one ``make signoff`` from a clean checkout, and its
views were not committed. No picture of it is kept, since run 23 replaces
it.
