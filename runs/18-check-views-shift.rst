..
   ===========================================================================
   18-check-views-shift.rst
   Timing models against the flat block in both modes
   ===========================================================================

##########################################################
Run 18: check-views in func and shift
##########################################################

1 Method
========

``make check-views`` now times every corner in both modes. For each mode
and corner the flat block is timed from its final netlist and SPEF with
its own SDC of that mode, and the model is timed at the integration top
with exactly the delivered file of that mode and corner. The worst setup
and hold slack of each port group is compared under the rule of the
integration notes (section 1.1). The model may exceed the flat block by at
most 2 ps (``VIEW_OPTIMISM_PS``) and fall short of it by at most 1 ps
(``VIEW_GUARD_PS``). Each corner has one model, written from the ``func``
SDC with ``scan_en`` free, and it serves both modes.

Both releases were checked in place, each session on 2 threads, with no
more than two sessions at a time. The commands were::

   make check-views LATE_VARIANT=eco VIEWS=$PWD/views VIEWS_WORK=$PWD/build/views-check-1.0.1
   make check-views LATE_VARIANT=release_1_1 VIEWS=$PWD/views/1.1 VIEWS_WORK=$PWD/build/views-check-1.1

Their output is in ``build/logs/check-views-1.0.1.log`` and
``build/logs/check-views-1.1.log``. The links
``build/flow/results/asap7/duffel_mcs/eco`` and ``.../release_1_1`` lead to
the final layouts of run 14 and run 16. The SHA-1 of release 1.1's
``6_final.odb`` is ``b42cb821169190675c67831fd10af52e3b3b2c2c``.

2 Clock gates in shift
======================

The first comparison in ``shift`` failed at every corner on both
releases, with 223 failures at SS and 222 at TT and at FF. The flat block
timed only 203 of its 472 ports with budgets in ``shift``, against 416 in
``func``, and the model was short of it on one group. Release 1.1 printed,
among its failures::

   flat block in shift at SS: 472 ports with budgets, 203 timed
   check_views: FAIL cmd1_data[0] has a rising_edge arc but no timed path in the block in shift at FF
   mesh_in    setup      4315.6     4298.5    -17.1

The cause is the case analysis on ``scan_en``. It reaches the SE pins of
12,953 scan flops and 226 clock gates (ICGx1) through a buffer tree. With
SE held at 1, OpenSTA disables the clock arc of every gate, and the
registers behind the gates get no clock. ``report_disabled_edges`` lists
the clock arc of the gates as disabled, for example::

   g_lane[0].u_cmd_out.g_fifo[0].u_gate.u_icg CLK GCLK constant SE=1

The sign-off times these registers in ``shift``, and its reports of
release 1.1 carry gating checks at the ICG enables in that mode. The model
keeps them too, having been written with ``scan_en`` free. The flat step
therefore moves the case from the ``scan_en`` port to the SE pins of the
scan flops, after the environment of the block has been recorded for the
comparison with the delivered file. The gates are then open with both
their pins free, as in the sign-off. In ``func`` the gates' SE pins are at
0 and nothing is moved. Any other cell on the ``scan_en`` tree would fail
the step.

The figures before and after the change are given below.

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
ports timed in ``shift``, each corner       203 of 472          416 of 472
failures in ``shift``, each release         667 (3 corners)     0
``mesh_in`` setup at SS in ``shift``,       -11.9 (1.0.1),      -0.1 (1.0.1),
model less flat, ps                         -17.1 (1.1)         -0.0 (1.1)
==========================================  ==================  ==================

3 Results
=========

Both runs ended ``check-views: 0 failed``, with the pin check passed on
477 of 477 RTL ports. Every group of both releases is
within 0.1 ps of the flat block in both modes at every corner, and no
group of the model exceeds the flat block. No model is optimistic in
``shift``. The differences are taken before rounding, so a difference of
-0.1 ps can stand beside two equal rounded slacks.

The slacks of release 1.0.1 (``views/`` against run 14's layout) are given
below in ps.

=====  ======  ========  ==========  ===========  ====  =========  ==========  ====
Mode   Corner  Group     Setup flat  Setup model  Diff  Hold flat  Hold model  Diff
=====  ======  ========  ==========  ===========  ====  =========  ==========  ====
func   SS      mesh_in        168.2        168.2  -0.0       36.3        36.2  -0.1
func   SS      mesh_out       348.9        348.8  -0.1      112.4       112.3  -0.0
func   SS      cmd_in         113.1        113.0  -0.0       88.9        88.8  -0.1
func   SS      cmd_out        403.2        403.1  -0.1       76.9        76.8  -0.0
func   SS      reg_in        4633.5       4633.5  -0.0       50.7        50.6  -0.0
func   SS      reg_out       4597.9       4597.8  -0.1       96.7        96.6  -0.1
func   SS      scan_in        404.2        404.1  -0.0       32.4        32.3  -0.1
func   SS      scan_out       339.9        339.8  -0.1       73.9        73.8  -0.0
func   TT      mesh_in        298.5        298.5  -0.0       20.6        20.6  -0.0
func   TT      mesh_out       432.4        432.3  -0.1       75.6        75.5  -0.1
func   TT      cmd_in         280.6        280.6  -0.0       47.4        47.4  -0.0
func   TT      cmd_out        493.2        493.2  -0.1       50.8        50.8  -0.1
func   TT      reg_in        4671.8       4671.7  -0.1       30.1        30.0  -0.1
func   TT      reg_out       4647.2       4647.2  -0.0       65.4        65.4  -0.0
func   TT      scan_in        470.3        470.2  -0.0       16.7        16.7  -0.0
func   TT      scan_out       419.2        419.2  -0.1       46.6        46.5  -0.1
func   FF      mesh_in        364.8        364.7  -0.0        8.4         8.4  -0.1
func   FF      mesh_out       477.9        477.8  -0.1       51.1        51.1  -0.0
func   FF      cmd_in         377.4        377.4  -0.0       23.2        23.2  -0.1
func   FF      cmd_out        541.1        541.0  -0.1       33.3        33.2  -0.0
func   FF      reg_in        4690.9       4690.9  -0.1       15.8        15.7  -0.1
func   FF      reg_out       4674.3       4674.3  -0.0       46.4        46.4  -0.0
func   FF      scan_in        508.0        508.0  -0.0        8.8         8.8  -0.1
func   FF      scan_out       460.7        460.7  -0.1       29.4        29.3  -0.0
shift  SS      mesh_in       4304.0       4304.0  -0.1       42.9        42.8  -0.0
shift  SS      mesh_out      4491.0       4491.0  -0.0      105.8       105.7  -0.1
shift  SS      cmd_in        4188.9       4188.8  -0.1       95.5        95.4  -0.0
shift  SS      cmd_out       4485.3       4485.3  -0.0       70.3        70.2  -0.1
shift  SS      reg_in        4633.5       4633.5  -0.0       50.7        50.6  -0.0
shift  SS      reg_out       4597.9       4597.8  -0.1       96.7        96.6  -0.1
shift  SS      scan_in       4540.0       4539.9  -0.1       38.9        38.9  -0.0
shift  SS      scan_out      4482.0       4482.0  -0.0       67.3        67.2  -0.1
shift  TT      mesh_in       4433.7       4433.6  -0.1       26.8        26.7  -0.1
shift  TT      mesh_out      4575.3       4575.2  -0.0       69.4        69.4  -0.0
shift  TT      cmd_in        4355.7       4355.7  -0.1       53.6        53.5  -0.1
shift  TT      cmd_out       4576.1       4576.1  -0.0       44.7        44.7  -0.0
shift  TT      reg_in        4671.8       4671.7  -0.1       30.1        30.0  -0.1
shift  TT      reg_out       4647.2       4647.2  -0.0       65.4        65.4  -0.0
shift  TT      scan_in       4605.4       4605.3  -0.1       22.9        22.8  -0.1
shift  TT      scan_out      4562.1       4562.1  -0.0       40.4        40.4  -0.0
shift  FF      mesh_in       4498.0       4498.0  -0.0       12.9        12.9  -0.1
shift  FF      mesh_out      4622.6       4622.5  -0.1       46.6        46.6  -0.0
shift  FF      cmd_in        4450.7       4450.7  -0.0       27.7        27.7  -0.1
shift  FF      cmd_out       4625.8       4625.7  -0.1       28.8        28.7  -0.0
shift  FF      reg_in        4690.9       4690.9  -0.1       15.8        15.7  -0.1
shift  FF      reg_out       4674.3       4674.3  -0.0       46.4        46.4  -0.0
shift  FF      scan_in       4641.3       4641.3  -0.0       13.3        13.3  -0.1
shift  FF      scan_out      4605.5       4605.4  -0.1       24.9        24.8  -0.0
=====  ======  ========  ==========  ===========  ====  =========  ==========  ====

The slacks of release 1.1 (``views/1.1`` against run 16's layout) are given
below in ps.

=====  ======  ========  ==========  ===========  ====  =========  ==========  ====
Mode   Corner  Group     Setup flat  Setup model  Diff  Hold flat  Hold model  Diff
=====  ======  ========  ==========  ===========  ====  =========  ==========  ====
func   SS      mesh_in        164.5        164.4  -0.1       38.1        38.0  -0.0
func   SS      mesh_out       321.4        321.4  -0.0      110.7       110.6  -0.1
func   SS      cmd_in         114.8        114.7  -0.1       90.7        90.6  -0.0
func   SS      cmd_out        401.4        401.4  -0.0       75.1        75.0  -0.1
func   SS      reg_in        4633.5       4633.5  -0.0       50.7        50.6  -0.0
func   SS      reg_out       4597.9       4597.8  -0.1       96.7        96.6  -0.1
func   SS      scan_in        405.9        405.8  -0.1       34.2        34.1  -0.0
func   SS      scan_out       336.0        336.0  -0.0       72.1        72.0  -0.1
func   TT      mesh_in        300.0        300.0  -0.0       22.3        22.2  -0.0
func   TT      mesh_out       414.5        414.4  -0.1       74.1        74.0  -0.1
func   TT      cmd_in         282.2        282.2  -0.0       49.0        49.0  -0.0
func   TT      cmd_out        491.6        491.6  -0.1       49.2        49.2  -0.1
func   TT      reg_in        4671.8       4671.7  -0.1       30.1        30.0  -0.1
func   TT      reg_out       4647.2       4647.2  -0.0       65.4        65.4  -0.0
func   TT      scan_in        471.9        471.8  -0.0       18.3        18.3  -0.0
func   TT      scan_out       416.2        416.2  -0.1       44.9        44.9  -0.1
func   FF      mesh_in        364.5        364.4  -0.0        8.5         8.5  -0.0
func   FF      mesh_out       467.6        467.5  -0.1       51.1        51.0  -0.1
func   FF      cmd_in         377.4        377.4  -0.0       23.3        23.3  -0.0
func   FF      cmd_out        541.1        541.0  -0.1       33.2        33.1  -0.1
func   FF      reg_in        4690.9       4690.9  -0.1       15.8        15.7  -0.1
func   FF      reg_out       4674.3       4674.3  -0.0       46.4        46.4  -0.0
func   FF      scan_in        508.0        508.0  -0.0        8.8         8.8  -0.0
func   FF      scan_out       459.6        459.6  -0.1       29.3        29.2  -0.1
shift  SS      mesh_in       4298.5       4298.5  -0.0       42.9        42.8  -0.0
shift  SS      mesh_out      4465.4       4465.3  -0.1      105.9       105.8  -0.1
shift  SS      cmd_in        4188.9       4188.8  -0.0       95.5        95.4  -0.0
shift  SS      cmd_out       4485.4       4485.3  -0.1       70.3        70.2  -0.1
shift  SS      reg_in        4633.5       4633.5  -0.0       50.7        50.6  -0.0
shift  SS      reg_out       4597.9       4597.8  -0.1       96.7        96.6  -0.1
shift  SS      scan_in       4540.0       4539.9  -0.0       39.0        38.9  -0.0
shift  SS      scan_out      4480.0       4479.9  -0.1       67.3        67.2  -0.1
shift  TT      mesh_in       4433.7       4433.6  -0.1       27.0        26.9  -0.1
shift  TT      mesh_out      4558.8       4558.8  -0.0       69.3        69.3  -0.0
shift  TT      cmd_in        4355.9       4355.8  -0.1       53.8        53.7  -0.1
shift  TT      cmd_out       4576.0       4576.0  -0.0       44.5        44.5  -0.0
shift  TT      reg_in        4671.8       4671.7  -0.1       30.1        30.0  -0.1
shift  TT      reg_out       4647.2       4647.2  -0.0       65.4        65.4  -0.0
shift  TT      scan_in       4605.5       4605.4  -0.1       23.1        23.0  -0.1
shift  TT      scan_out      4560.6       4560.6  -0.0       40.2        40.2  -0.0
shift  FF      mesh_in       4497.9       4497.8  -0.1       13.1        13.1  -0.1
shift  FF      mesh_out      4612.1       4612.1  -0.0       46.5        46.4  -0.0
shift  FF      cmd_in        4450.8       4450.8  -0.1       28.0        27.9  -0.1
shift  FF      cmd_out       4625.7       4625.6  -0.0       28.6        28.5  -0.0
shift  FF      reg_in        4690.9       4690.9  -0.1       15.8        15.7  -0.1
shift  FF      reg_out       4674.3       4674.3  -0.0       46.4        46.4  -0.0
shift  FF      scan_in       4641.4       4641.4  -0.1       13.4        13.4  -0.1
shift  FF      scan_out      4604.2       4604.2  -0.0       24.6        24.6  -0.0
=====  ======  ========  ==========  ===========  ====  =========  ==========  ====

4 Failure on an optimistic model
================================

The check was run once more on release 1.1 at SS, against a run-time copy
of its views in ``build/views-altered-1.1`` in which every
``hold_rising`` value of the ``scan_in`` pins of ``duffel_mcs_SS.lib``
was lowered by 10 ps (32 values). The copy is not committed. The command
was::

   make check-views VIEW_CORNERS=SS LATE_VARIANT=release_1_1 \
     VIEWS=$PWD/build/views-altered-1.1 VIEWS_WORK=$PWD/build/views-altered-work

The target failed in both modes (``build/logs/check-views-altered.log``)::

   scan_in    hold         34.2       44.1     10.0
   check_views: FAIL scan_in hold slack 44.1 ps in the model, 10.0 ps above the block's 34.2 ps in func at SS
   scan_in    hold         39.0       48.9     10.0
   check_views: FAIL scan_in hold slack 48.9 ps in the model, 10.0 ps above the block's 39.0 ps in shift at SS
   check-views: 2 failed

5 How the models were written
=============================

The generators and the ``handoff`` recipe in the clones that built both
releases' views are the same as in this checkout. The ``handoff`` target starts one session for each corner's
model, and each session loads the libraries of its own corner only. The
logs of both builds confirm this. ``handoff_liberty_SS.log``,
``_TT.log`` and ``_FF.log`` are separate sessions, and every library
named in each is of its own corner (30 of 30). The logs are in
``/var/cache/duffel-r14-build/views-work`` for release 1.0.1 and in
``/var/cache/duffel-r16/build/views-work-1.1`` for release 1.1.

The models were written from the ``func`` SDC without ``set_driving_cell``
on any port, the clock ports included. The Liberty generator holds the
driver and the derates back while the SDC is read and applies them only
after ``write_timing_model``, to measure the arcs. The delivered SDC keeps
the driver on every input, ``clk`` included, for the top. The arcs of
``clk`` confirm it. They are given below at FF, nominal, with the
earliest and latest arrival over the block's ``clk`` registers timed
in a run-time session once without and once with the BUFx4_ASAP7_75t_L
at the clock port.

========  ==========================  ================  ==================
Release   Model clock-tree path, ps   No driver, ps     BUFx4 at clk, ps
========  ==========================  ================  ==================
1.0.1     125.4 to 173.7              125.4 to 173.7    135.0 to 183.3
1.1       125.4 to 173.8              125.4 to 173.8    135.0 to 183.4
========  ==========================  ================  ==================

A driver counted into the arcs would also have made the hold of every
input group better in the model than in the block, and no such
difference appears in section 3.

6 What was not run or stays weak
================================

- In ``shift`` the flat block differs from its SDC as read, since the case
  on ``scan_en`` is moved to the flops. The enables of the clock gates are
  then checked against the clock, as the sign-off also checks them in that
  mode, although they have no effect while SE is 1.
- The comparison is of the worst slack of each port group. A single port
  whose arc is optimistic but not the worst of its group would not be
  seen.
- The model is fitted at the delivered driver and load only.
- The views were not rebuilt, because no fault was found in the
  generators. The sign-off was not run.
- The logs of the first comparison of section 2 were replaced by those of
  the final runs. Its lines above are as printed.
