..
   ===========================================================================
   25-clock-gates-trial.rst
   Third clock-tree attempt: clock gates split and made leaves
   ===========================================================================

################################################################
Run 25: clock gates split and made leaves of the tree (trial)
################################################################

1 Aim and method
================

The plan's speed-grade section asks of the tree that the launching flops of
each binding group arrive at most 20 ps after the capturing ones at SS, and
that each clock gate's clock pin arrive within about 40 ps of its flops.
Run 23's tree and a second tree with larger leaf clusters (run 23, section
6) met neither. Run 25 is the third attempt, and it goes at the cause that
the clock report shows for the gates: synthesis gives each enable one gate,
which clocks up to 84 flops over up to 80 um, and the tree builder puts an
H-tree of two BUFx12 levels below every gated net, even one of 16 flops,
and balances the gate's clock pin early by that subtree.

Two flow switches, off by default, were added (commit ``9848f77``):

- ``CTS_GATE_SPLIT=N`` (``flow/gate_split.tcl``, before the tree): each gate
  with more than N flops gets copies on the same clock, enable and scan
  enable nets, and its flops are split into compact groups of at most N by
  halving the set along its longer side. Each gate stands at its group's
  centre.
- ``CTS_GATE_LEAF=1`` (``flow/gate_leaf.tcl``, after the tree): the subtree
  below each gate is taken out, the gate drives its flops directly and is
  sized for them (ICGx2 to ICGx4 in SLVT), and BUFx4 buffers are put in
  front of its clock pin, a round at a time, until its flops' mean arrival
  at SS is within 6 ps of where the built tree had it.

Both variants start from the placement of release 2.0's release run (run
24, ``3_place.odb`` with SHA-1 1449a1bfa01dc555d8d83e1d51c82297648e3db4,
the same sources and flow as run 23) and were built with ``make cts
LATE_VARIANT=... NUM_CORES=4``; the figures are the flow's own clock report
and stage report at the tree stage, placement parasitics with clock wires
at M5. The reference is run 24's tree stage of the same placement, which is
run 23's tree.

2 Results at the tree stage
===========================

==========================================  ==============  ==============  ==============
Figure at SS                                run 24 (=23)    gates3          gates3b
==========================================  ==============  ==============  ==============
switches                                    --              SPLIT=20        SPLIT=16, LEAF
clock gates                                 218             430             568
gate lead over its flops, worst             102.7 ps        93.3 ps         55.1 ps
gates with a lead over 40 ps                218 (median     --              114 (median
                                            72.7 ps)                        30.6 ps)
worst gate enable slack                     +80.1 ps        +62.8 ps        +113.6 ps
insertion to the flops, min to max          258.1-316.7     289.9-335.7     296.6-336.5
insertion to the macro clock pins, max      324.3 ps        343.6 ps        343.2 ps
skew at the flops                           58.6 ps         45.8 ps         39.9 ps
setup before repair                         -22.1 ps        -52.0 ps        -28.1 ps
setup after repair                          +11.0 ps        +10.0 ps        +11.2 ps
hold at FF after repair                     +5.0 ps         +8.8 ps         +9.4 ps
cells after repair                          84,476          84,705          83,750
==========================================  ==============  ==============  ==============

Launch after capture of the binding groups (late launch, early capture,
derated as the clock report reads the plan's target), and the same pins'
arrivals without the derates:

=============================  ========  ========  ========  ===========  ===========
Group                          run 24    gates3    gates3b   run 24,      gates3b,
                                                             no derate    no derate
=============================  ========  ========  ========  ===========  ===========
grant to row-hit state         48.3      50.6      50.3      21.3         21.5
insertion                      34.4      36.5      36.4      8.0          8.2
pick                           31.9      34.0      33.9      5.4          5.6
DROP_AGE to age compare        41.5      43.7      43.6      14.5         14.7
evaluation flag to counters    35.7      37.7      37.8      8.4          8.7
cancel FIFO words              39.2      41.0      21.7      11.2         -7.1
u_hint to filter banks         7.8       8.6       8.6       -20.3        -21.3
=============================  ========  ========  ========  ===========  ===========

Splitting alone (gates3) moved the gates' lead by 9 ps only, because the
builder still put two levels below each copy, and it added about 20 ps to
every insertion delay. With the gates made leaves (gates3b) the lead fell
to 55.1 ps, the median to 30.6 ps and the skew at the flops to 39.9 ps,
the enable slack rose by 33 ps, and setup after the tree's repair stayed
where it was. 114 of the 568 gates still lead their flops by more than
40 ps, the worst a copy of a queue entry's gate; the causes of those 114
(the gate's size, its load or the spread of its group) were not read.
The macro clock pins came within 7 ps of the 350 ps limit, where run 23's
routing added 3 ps.

3 Why the group skew does not move
==================================

The groups' flops are not behind clock gates, except the cancel FIFO's
words, which is the one group that the leaves moved. The clock report reads
each group as the late arrival at the launching flop against the early
arrival at the capturing one, each with the SDC's 5% derate on the whole
insertion delay. Two flops that arrive together at 280 ps read 28 ps there,
so with insertion delays of 255 ps or more no tree meets 20 ps by that
reading unless the capturing flop is clocked later than the launching one.
The pick and the row-hit update form a loop (``grant_held`` launches the
row-hit update and captures the pick), so their two readings add up to a
tenth of the two insertion delays, about 55 ps, whatever the tree does,
and one of them reads at least 27 ps. Without the derates the same pins
are within 21.3 ps on run 24's tree (the grant to row-hit group; all others
within 14.5 ps). The path's slack takes the derate of the shared part back
as reconvergence credit, and every group meets setup. On the final layout
of release 2.0 the derated readings are 27.5 to 51.2 ps, and without the
derates the same pins are within 23.6 ps (the pick; the other groups within
14.4 ps; own clock report on run 24's final database).

4 Global route
==============

gates3b was routed globally (``make global-route LATE_VARIANT=gates3b
NUM_CORES=3``), beside run 24's detailed route. Its stage report against
run 24's global route of run 23's tree:

===========================  ==============  ==============
Global route                 run 24 (=23)    gates3b
===========================  ==============  ==============
setup at SS                  +22.2 ps        +19.3 ps
hold at FF                   +10.0 ps        +4.7 ps
overflow                     0               0
===========================  ==============  ==============

It would pass the rule for starting detailed routing, with 2.9 ps less
setup and 5.3 ps less hold margin than run 23.

5 What was not run
==================

Neither variant was routed in detail, signed off or compared by ``equiv``,
so the copied gates' proof and their hold after routing are not known. The
variants were not carried into release 2.0, whose layout is run 23's. The
switches stay off in the flow.
