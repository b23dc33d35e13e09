..
   ===========================================================================
   23-layout-2.0.rst
   Layout of release 2.0 at 1.111 ns
   ===========================================================================

#######################################
Run 23: the layout of release 2.0
#######################################

1 Method
========

Run 23 builds the sources of run 22 (commit ``8e27fa8``) with every
signal pin at its position in releases 1.0.1 and 1.1. Run 22 had let the
pin placer move 459 of the 477 pins within their spans. The flow now
places each pin from ``flow/pin_positions.tsv`` as the floorplan's
footprint (commit ``7152a7d``), and the LEF of run 23 has every pin where
release 1.1's LEF has it. Everything else is as in run 22: 1,111 ps from
synthesis on, the same floorplan, tree settings and ECO stage. The stages
were run one by one with ``make place`` (8 threads), ``cts``,
``global-route``, ``detail-route``, ``final``, the sign-off's parasitics,
``eco`` and ``final LATE_VARIANT=eco`` (12 threads), then ``make
handoff-views``, ``check-views``, ``own-checks``, ``bank-paths`` and
``signoff run --record`` of both configurations, from commits ``7152a7d``
to ``b28a69b``.

2 Stages
========

The table gives the worst setup slack at SS and hold slack at FF, as each
stage's own report gives them, and the sign-off's figures for the final
layout.

===========================  ========  ========  ========  ==========  =======
Stage                        WNS ps    TNS ps    Hold ps   Markers     Cells
===========================  ========  ========  ========  ==========  =======
placement (ideal clocks)     +4.9      0         +7.5      --          --
clock tree, after repair     +11.0     0         +5.0      --          84,476
global route                 +22.2     0         +10.0     overflow 0  84,636
detailed route, first pass   --        --        --        34,123      --
detailed route               -14.7     -93.1     +3.6      0           79,631
ECO stage, 17 swaps          +2.4      0         +3.6      0           79,631
sign-off, 1.111 ns           +2.384    0         +3.578    0           79,631
sign-off, 1.176 ns           +67.384   0         +3.578    0           79,631
===========================  ========  ========  ========  ==========  =======

The global route was 22.2 ps inside the period with no overflow, so
detailed routing started, and it ended without a marker in its fifth
iteration. The routed layout lost 37 ps against the global route, 10 ps
more than run 22, on paths of lane 0 (the pick into ``grant_held`` and
DROP_AGE into ``victim``). The ECO stage gave 17 cells a faster flavour on
those paths, among them five launching flops (``grant_held``,
``drop_age2``, ``drop_age3`` and ``lookup_line``), and slowed none for
hold. No cell moved and no net was routed again. SLVT is 14.8% of the
cells before and after the ECO stage.

3 Clock tree
============

The tree reaches every flop within 255.2 to 316.2 ps at SS and the 20 macro
clock pins within 299.3 to 327.2 ps, in both modes, against the limit of
350 ps and the plan's aim of about 280 ps (mean 292.1 ps over the flops).
The groups of the plan's speed-grade section are listed below for the
final layout (own clock report, flow extraction).

=============================  ========  ========  ========  =========
Group                          Launch    Capture   L - C     Slack ps
=============================  ========  ========  ========  =========
grant to row-hit state         293.7     255.3     38.4      +13.0
insertion                      289.0     252.7     36.3      +19.3
pick                           302.2     251.0     51.2      +12.8
DROP_AGE to age compare        293.0     251.5     41.6      +6.0
evaluation flag to counters    291.2     257.1     34.1      +89.7
cancel FIFO words              284.4     256.1     28.4      +5.6
u_hint to filter banks         304.9     277.3     27.5      +65.7
=============================  ========  ========  ========  =========

Every group meets setup, and none meets the plan's skew target of 20 ps.
As in run 22, about 150 ps of each path's clock is unshared, and the 5%
derates take about 15 ps of it before any spread of the leaves. The pick
and the row-hit update share ``grant_held``, which captures the first and
launches the second, so moving its clock helps one group by what it costs
the other. The clock gates' pins lead their flops by up to 110.8 ps (an
output FIFO gate of lane 0), against the plan's 40 ps, because the tree
builder balances each gated branch below its gate; the worst gate enable
still has 42.9 ps.

4 Filter banks, shift mode and own checks
=========================================

On the sign-off's parasitics at 1.111 ns (``make bank-paths``) the worst
setup path into a filter macro has +9.2 ps at SS (``lookup_line`` to bank
1), and the worst hold path +3.6 ps at FF, from a held word's own flop to
bank 13's write data. No delay cell stands on a macro pin.

In ``shift``, with the scan enable held on the 12,953 scan flops' SE pins,
all 12,995 registers are clocked and 469 of 475 ports are timed, with
+344.3 ps of setup and +23.0 ps of hold. With the case on the ``scan_en``
port, 7,112 registers have no clock. The own checks passed: insertion
delay, 14.8% SLVT of 79,631 cells, the floorplan, region density (lanes
71.6% and 70.9% in the final layout), the scan flush and the reset run.
``make check-views`` passed all 25 of its checks, the pins and each mode,
corner and grade.

5 Sign-off
==========

``signoff run --record`` of ``signoff/duffel_mcs_7200.toml`` ended with 28
checks passed and ``rebuilt`` failed, because ``views/`` then held release
1.1's views. The views of run 23 were then committed to ``views/``, and the
run of ``signoff/duffel_mcs.toml`` ended ``SIGNOFF PASS`` with 29 checks passed, ``rebuilt`` among them. Setup at SS is
+2.384 ps at 1.111 ns and +67.384 ps at 1.176 ns, hold at FF +3.578 ps. The
static drop is 1.27% (8.9 mV) on the worse rail at the DDR5-7200 macro
power and 1.20% (8.4 mV) at DDR5-6800. Power on the workload is 126.5 mW at
1.111 ns and 119.3 mW at 1.176 ns. The worst paths of both runs are in
``runs/23-worst-paths-7200.txt`` and ``runs/23-worst-paths-6800.txt``.

6 A second tree
===============

A second tree was built on run 23's placement (variant ``skew1``) with
clusters of up to 30 sinks within 60 um in place of the builder's 20 and
50 um, so that fewer leaf levels would leave less of each path unshared.
It did the opposite of what was wanted. The skew at the flops rose from 61
to 81 ps and the latest flop to 339.7 ps, the pick group improved to
23.1 ps, but the others stayed between 37 and 48 ps, and setup after the
tree's repair fell from +11.0 to +2.0 ps. Run 23's tree was kept.

=============================  ==========  ==========
Group, L - C at the tree       run 23      skew1
=============================  ==========  ==========
grant to row-hit state         48.3        40.6
insertion                      34.4        37.1
pick                           31.9        23.1
DROP_AGE to age compare        41.5        47.9
evaluation flag to counters    35.7        42.9
cancel FIFO words              39.2        46.3
u_hint to filter banks         7.8         14.9
=============================  ==========  ==========

7 What was not run
==================

Run 23 was not built by one ``make signoff`` from a clean checkout; the
release run does that. Two trees were tried at the plan's group skew of
20 ps and its 40 ps gate lead, and neither met them; no third attempt
was made, since every group and every gate enable meets setup.
