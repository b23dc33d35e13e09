..
   ===========================================================================
   19-trial-900mhz.rst
   Trial of the block at a 1.111 ns core clock
   ===========================================================================

##########################################################
Run 19: trial at 900 MHz
##########################################################

1 Method
========

The trial times the block at a ``clk`` period of 1.111 ns (900 MHz) with
everything else of the sign-off unchanged: SS, 5% OCV on cells and wires
and 10% on the macros, 35 ps setup uncertainty, and the port budgets of
0.530 ns on the mesh links and 0.470 ns on the command links. ``make
trial-place`` and ``make trial-timing`` read a copy of
``constraints/duffel_mcs_func.sdc`` under ``build/trial`` in which the
period and the one-period bounds of the crossings read 1111 instead of
1176. The period of the flow on ``main`` stays 1.176 ns.

Two designs were timed by ``scripts/trial_timing.tcl``:

* Release 1.1's final layout with the sign-off's extraction. No build of
  it was left, so it was rebuilt in a clean clone of ``fec297d``
  (``make base-layout``, ``make eco-synth`` and ``make eco-layout`` at
  ``NUM_CORES=14``, then ``signoff run signoff/duffel_mcs_eco.toml --only
  parasitics``), in 1 h 22 min. Its final netlist and DEF have the SHA-1
  sums of release 1.1's record (``250b090c...`` and ``d80eda3a...``), and
  ``make trial-timing`` checks both before it reads the layout. Its final
  database differs in its bytes (``f93b2dc9...`` against ``b42cb821...``),
  as two builds of one commit do (release 1.0.1's record, section 1).
* The sources of ``main`` (release 1.1's function) through synthesis,
  floorplan and placement at 1.111 ns (variant ``trial_1111``, with
  ``ABC_CLOCK_PERIOD_IN_PS=1111``, on 4 threads), with scan flops, clock
  gates, the derates and the uncertainty, on the same floorplan and
  outline. For comparison, ``make place`` of the same sources at 1.176 ns
  was timed at both periods.

The layout at 1.176 ns gives +3.55 ps, against the sign-off's +3.5 ps in
run 16, so the script reads the layout as the sign-off does.

2 Results
=========

The table gives setup and hold at SS (FF for the hold of the layout) as
``build/trial/summary.txt`` prints them. Slacks of the layout use
propagated clocks, and those of the placements use placement parasitics
and ideal clocks.

=======================================  ========  =========  ========  ========  =======  =====
Design and period                        WNS ps    TNS ps     Failing   Hold ps   Cells    SLVT
=======================================  ========  =========  ========  ========  =======  =====
Release 1.1 layout, 1.176 ns             +3.55     0          0         +1.64     78,794   16.1%
Release 1.1 layout, 1.111 ns             -61.45    -22,190    813       +1.64     78,794   16.1%
Same, after swaps to SLVT in memory      -14.58    -24.9      2         -9.24     78,794   16.8%
Sources placed at 1.176 ns, timed 1.111  -51.63    -3,441     233       +7.73     72,903   13.0%
Sources placed at 1.111 ns (trial)       +2.17     0          0         +7.53     73,305   13.0%
=======================================  ========  =========  ========  ========  =======  =====

The swaps give every LVT or RVT cell on the worst path to each failing
endpoint its SLVT twin, in ten rounds and 578 cells, in memory and at SS
only. The hold of that row is the FF corner with the same swaps.

The failing endpoints of the layout at 1.111 ns are grouped below by the
units of their start and end and by class. Launch and capture are the
clock latencies of the worst path of the group, and the last column is the
worst slack of the group after the swaps.

===========================  ==================  =====  =======  ======  =======  =========
Units                        Class               Count  WNS ps   Launch  Capture  Swapped
===========================  ==================  =====  =======  ======  =======  =========
u_accuracy to u_accuracy     register to reg.    647    -61.5    284.4   237.0    met
u_picker[0] to u_cancel      clock-gate enable   6      -61.1    266.6   151.5    -14.6
u_regs to u_picker[0]        register to reg.    28     -57.8    283.1   234.1    met
u_ingress to u_queue[0]      register to reg.    32     -39.0    269.4   234.3    met
u_picker[1] to u_picker[1]   register to reg.    8      -36.9    264.7   225.8    met
u_ingress to u_queue[1]      register to reg.    25     -32.3    269.4   228.8    met
u_picker[1] to u_queue[1]    register to reg.    2      -25.8    270.0   225.2    met
u_ingress to u_cancel        register to reg.    14     -24.6    269.2   217.0    met
u_picker[1] to u_cancel      clock-gate enable   2      -21.7    257.0   153.0    met
u_hint to u_filter bank      register to macro   15     -20.2    274.3   250.7    met
six other groups             33 reg., 1 gate     34     -17.8    --      --       met
===========================  ==================  =====  =======  ======  =======  =========

No input port, output port or macro-to-register path fails. By class, 789
endpoints are register to register (-21.69 ns), 9 are clock-gate enables
(-0.31 ns) and 15 are register to macro (-0.19 ns). The ten worst paths,
with their stage delays, are in ``runs/19-trial-900mhz-paths.txt``.

3 Causes and fixes
==================

Most of the loss is clock skew, not logic depth. The same endpoints have
between 2.2 ps and more than 100 ps of slack in the trial placement, where
clocks are ideal, and the layout launches them 24 to 52 ps later than it
captures them, and 104 to 115 ps later at the clock gates.

* The accuracy unit's evaluation flag ``eval_active`` reaches every USED
  and SENT counter through 17 stages, launched at 284.4 ps and captured at
  237.0 ps. Threshold voltage closes it (met after the swaps), and a tree
  that balances the counters' gated branches against the flag's flop would
  close it without swaps. No RTL stage is needed. The trial placement has
  69.9 ps on these endpoints.
* The clock gates of the cancel FIFO's words sit near the tree's root, so
  their enables are captured at about 152 ps against a launch near 267 ps,
  and lose 115 ps besides the gate's 48 ps setup. This is the group that
  swaps leave at -14.6 ps (from ``u_ingress.lookup_line`` through 21
  stages, 19 of them already SLVT). It needs placement work on the tree:
  gates moved to later branches, or the words loaded through flop enables
  in place of the gates. Neither adds a pipeline stage.
* DROP_AGE to the picker's victim choice fans out to every entry's age
  compare through a buffer tree and an INVx1 driving 14 loads in 115 ps,
  with 49 ps of skew. Sizing and threshold voltage close it. DROP_AGE acts
  from the cycle after its write (Duffel-MCS port interface, section 5), so
  no multicycle path may be taken here.
* Insertion into the queues (``lookup_line`` to ``entry_row_hit``, 57
  endpoints) and the pick (``victim`` to ``grant_held``) are closed by
  threshold voltage. The specification binds both: the pick goes from
  entry state to a registered grant in one cycle and the grant updates
  every entry's row-hit state in the next, so neither can take a stage.
* The filter banks' write data (``u_hint`` to the macros) meets setup after
  the swaps, but the swaps on those paths leave two hold misses at FF
  (-9.2 ps and -3.2 ps into ``g_bank[2]``). Hold buffers on the macros' D
  pins, as the ECO stage places them, would fix them.

The trial placement at 1.111 ns meets setup with +2.2 ps, well inside the
placement target of 5% of the period (-55.5 ps). Its worst path is the
row-hit update that the specification binds to one cycle
(``grant_held`` to ``entry_row_hit``, 23 stages, 12 SLVT). At 1.176 ns
release 1.0.1 went from +1.9 ps at placement to -21.3 ps routed and +3.8
ps after 15 swaps (runs 13 and 14). The same loss at 1.111 ns would leave
about -20 ps routed before the ECO stage, which is a projection and was
not built.

4 What was not run
==================

No clock tree, route or sign-off of the sources at 1.111 ns was built,
so the routed figures at that period are release 1.1's layout only, with
the swaps in memory. The swaps were judged at SS setup and FF hold only,
with no check of slew, capacitance or the SLVT count of the final netlist
after hold repair. The ``shift`` mode was not timed at 1.111 ns. The
macros' Liberty is typical only, so every figure through them is an
estimate.
