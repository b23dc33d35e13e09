# Duffel-MCS

Duffel-MCS is the prefetch-aware request scheduler for one DDR5 channel of a
32-core server processor. It takes one 64-byte request per cycle from the
mesh stop, queues up to `QUEUE_DEPTH` requests (32) for each of the channel's
two subchannels, ranks them by criticality, row hit, urgency and age after the
adaptive prefetch scheduling and dropping of "Prefetch-Aware DRAM Controllers"
(Lee, Mutlu, Narasiman and Patt), and passes one command per cycle and
subchannel to the command units. A 256 kbit pollution filter in sixteen
`fakeram_256x64` macros and per-source accuracy counters set each source's
band. The block is implemented flat on ASAP7 with 18 macros and is signed
off at two speed grades on one layout: DDR5-7200 with `clk` at 1.111 ns
(900 MHz) and DDR5-6800 at 1.176 ns (850 MHz). It has no hardened
partition, so the flat timing across a hierarchy that the specification
asks of a hierarchical design does not apply, and the sign-off's timing of
the one level is the block's.

![Final layout of run 29, the layout of release 2.2: the 18 macros in three fields, the cells of the two lanes and the north band, and the M4 and M5 signal routing (make picture LATE_VARIANT=eco)](runs/layout-29.png)

Release 2.2 (both grades) is **signed off**: tag `v2.2` on commit
`6564749`, which run 30 built. It is release 2.1 with one fix: the core
reset masks `cmd0_valid`, `cmd1_valid` and `mesh_cxl_valid` after their
flops, as it masks `mesh_req_ready`, so that no link transfers in the
first cycle of a core reset (commit `45c141f`). Run 30 was one `make
signoff NUM_CORES=12` of that commit in a clean clone with an empty
`build/`: both configurations ended `SIGNOFF PASS` (30 passed each, `lock`
and `rebuilt` among them), the view check and own checks passed, and
`signoff run ... --release` then passed for both on its build
(`runs/30-release-run-2.2.rst`, `runs/release-2.2.rst`). It rebuilt run
29's layout, whose figures it repeats. On the sustained workload the block
takes 83.37 mW at DDR5-7200 and 78.63 mW at DDR5-6800, against the locked
limits of 100.0 and 95.0 mW. Commits after `6564749` change only records
and documents.

Releases 2.1 and 2.0 are signed off as well (see Releases). Two targets
of the plan's clock tree that no sign-off check judges stay open in
`signoff/pending` after three trees (see Open). The outline is fixed at 215.892 x 154.170 um and
`QUEUE_DEPTH` is 32.

## Releases

| Release | Tag, commit | Grades | Layout | Status |
|---|---|---|---|---|
| 2.2 | `v2.2`, `6564749` | DDR5-7200 and DDR5-6800 | run 29, release 2.1's RTL with the core reset mask on the command and cancel valids, built at 1.111 ns, rebuilt by run 30 | signed off (run 30); two clock-tree targets of the plan pending |
| 2.1 | `v2.1`, `34a3d12` | DDR5-7200 and DDR5-6800 | run 27, release 2.0's RTL with the macro clocks gated, built at 1.111 ns | signed off (run 28); two clock-tree targets of the plan pending |
| 2.0 | `v2.0`, `2a43f0a` | DDR5-7200 and DDR5-6800 | run 23, built at 1.111 ns, pins at release 1.1's positions | signed off (run 24); two clock-tree targets of the plan pending |
| 1.1 | `v1.1`, `fec297d` | DDR5-6800 | metal-only ECO of 1.0.1 (run 15) | signed off (run 16) |
| 1.0.1 | `v1.0.1`, `9e99aea` | DDR5-6800 | run 13, rebuilt by run 14 | signed off (run 14) |
| 1.0 | `v1.0`, `4427eeb` | DDR5-6800 | run 12 | superseded |

Releases 1.0 to 1.1 carry the filter sweep fault that the bench found in
run 21 (each sweep word handed out one period early; `doc/integration.rst`,
section 1.2). Releases 2.0 to 2.2 have the fix (commit `e92e038`). Releases
1.0 to 2.1 let a command or cancel word transfer in the first cycle of a
core reset, which release 2.2 masks (commit `45c141f`).

## Release 2.2

Release 2.2 is one layout of the sources at its tag, signed off on one
GDS, netlist and SPEF by both configurations, with release 2.1's outline,
floorplan, pins, macros and clock gates.

- **RTL.** `mcs_cmd_out` and `mcs_cancel` mask their valid outputs with the
  core reset after the flops, and take the command credit return and the
  merge cancel transferred count from the masked valids. The locked
  testbench's `reset_core` run fails on release 2.1's RTL and passes on
  this one, and the gate-level runs pass on the final netlists. `make
  rtl-equiv` still proves the units changed by release 2.1, with the same
  mask given to release 2.0's `mcs_cmd_out`.
- **ECO stage.** A clock sink whose slew at SS passes the 60 ps clock slew
  limit moves to the nearest sibling leaf buffer of its clock gate, if that
  stands at most half as far, and the changed leaf nets are routed again
  (`flow/eco.tcl`). Run 29's first sign-off failed `clocks` on two flops
  44 um from their leaf buffer (61.8 ps at TT); the stage moved four sinks.
- **Model and documents.** The reference model counts DROPPED and MERGED in
  the cycle after the drop or merge, as the block does, and `reg_counters`
  was generated again. The port interface and integration notes give the
  block's cycle where they had left it open (counters, credits, age ticks,
  merge cancel wait, register access against a core reset, power-up).

## Release 2.1

Release 2.1 is one layout of the sources on `main`, signed off on one GDS,
netlist and SPEF by both configurations as release 2.0 was. Release 2.0's
power breakdown (run 26, from the sign-off's own figures) put 48.5 of its
126.5 mW at DDR5-7200 in the 20 macro clock pins, which the kit's Liberty
charges on every edge whatever the chip enable, for filter banks enabled in
7.5% of the workload's cycles and payload store ports in about 26%.

- **RTL, every cycle kept.** `mcs_filter_bank` clocks its macro through an
  `mcs_clock_gate` enabled by the macro's own accesses, and `mcs_rf_64x64`
  gates each port clock with the port's enable (commit `09fb86c`). No flop
  got a new gate. `make rtl-equiv` proves the three changed units equal to
  release 2.0's, register for register, with each macro cut out and
  compared at its pins, and proves each gate open in every cycle in which
  its macro is enabled; two wrong copies fail (`doc/verification.rst`,
  section 6.4).
- **Tree.** Each macro gate takes the place of release 2.0's macro clock
  buffer, at the macro pin, sized to ICGx5 in SLVT (`flow/cts_prepare.tcl`,
  `flow/cts.tcl`). The macro pins stay within 306.2 to 324.9 ps at SS, and
  the worst macro gate enable has +245.1 ps.
- **Reports.** `make power-breakdown` sums both sign-off runs' power by
  kind and unit and measures each macro's and clock gate's enabled fraction
  on the workload. `make bank-paths` gives the worst setup and hold paths
  into all 18 macros at the tree, routed and final stages. The clock report
  lists each macro gate's enable slack and arrivals.

## Targets and results of release 2.2

The table gives each target at both grades beside run 29's figure, which
run 30 rebuilt and repeated in every figure below, with release 2.1's (run
27) where it differs. Routed figures are the sign-off's (`signoff run
--record` of each configuration on run 29's final layout,
`runs/signoff.csv`, which run 30's `record` check matched), placement figures use placement parasitics and ideal
clocks, and global-route figures global-route parasitics. Every figure
through the macros rests on their typical-only Liberty and is an estimate.

| Target (specification) | DDR5-7200 | DDR5-6800 | Measured, run 29 | Release 2.1, run 27 |
|---|---|---|---|---|
| Power on the sustained workload | <= 100.0 mW, aim 86 | <= 95.0 mW, aim 81 | 83.37 mW and 78.63 mW | 83.41 and 78.66 mW |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, WNS >= 0 | 1.176 ns, WNS >= 0 | +3.210 ps at 1.111 ns, +68.210 ps at 1.176 ns (+21.4 ps after global route, -36.6 ps routed before 16 swaps) | +2.551 and +67.551 ps |
| Trial placement within 5% of the period | -55.5 ps | -59 ps | +15.9 ps at 1.111 ns | -3.3 ps |
| Global route before detailed routing | within 20 ps of the period, no overflow | -- | +21.4 ps, overflow 0 | +14.6 ps |
| Hold at FF | WNS >= 0 | WNS >= 0 | +1.676 ps | +1.694 ps |
| Insertion delay at SS, func and shift | <= 350 ps, aim 280 | <= 350 ps | 255.1 to 313.7 ps to the flops (mean 286.5), 303.4 to 320.6 ps to the 20 macro clock pins | 253.3 to 311.8 and 306.2 to 324.9 ps |
| Clock slew at TT | <= 60 ps | <= 60 ps | 48.9 ps after the ECO stage moved four sinks (61.8 ps before) | met |
| Launch-after-capture skew of the speed-grade groups (late launch against early capture, derated) | <= 20 ps | -- | 28.9 to 48.6 ps (filter banks -5.3 ps), 21.8 ps at most without the derates; every group meets setup; pending | 12.2 to 42.3 ps |
| Clock gate's clock pin against its flops | within about 40 ps | -- | up to 105.3 ps (all 238 gates over 40 ps); worst flop gate enable +35.6 ps; pending | up to 101.5 ps |
| Macro clock gate enables | ready at the gate | -- | +212.5 ps at worst (lane 0's payload read port) | +245.1 ps |
| SLVT share of cells | <= 28% final, <= 22% before the ECO stage | <= 28% | 15.9% of 80,411 | 14.2% of 79,965 |
| Detailed route markers | 0 | 0 | 0 | 0 |
| DRC (kit deck) | clean | clean | clean on the windows that the deck ran | same |
| LVS | clean | clean | clean | clean |
| Slew, capacitance, fanout | within limits | within limits | met | met |
| Static IR drop per rail, fed at the chip's M8 crossings | <= 2% (3.2 and 2.2 mW macros) | <= 2% (3 and 2 mW) | 1.02% (7.2 mV) and 0.97% (6.8 mV) | 0.83% and 0.79% |
| Accepted bandwidth | 57.6 GB/s | 54.4 GB/s | 57.606 and 54.422 GB/s | same |
| Stall cycles, lost notices, idle latency | 0, 0, <= 8 cycles | 0, 0, <= 8 cycles | 0, 0, 5 cycles at both | same |
| Gate-level bench, synthesised and final netlists | pass | pass | pass at each grade, `reset_core` included | pass on the earlier bench |
| Coverage of lines and branches | 90% | 90% | 99.5% and 97.4% | same |
| Mutants caught, all and control | 85% and 70% | 85% and 70% | 100% and 100% | same |
| Final netlist against the RTL | proved | proved | `equiv` and `rtl` pass | pass |
| Shift timing with every register clocked | all registers | all registers | 12,995 of 12,995 clocked, macros included, 469 of 475 ports timed (7,130 unclocked with the case on `scan_en`) | same |
| Scan flush of all 16 chains, reset run | pass | pass | pass | pass |
| Model port slack against the flat block | at most 2 ps above, 1 ps below | same | `make check-views` passes, both modes, three corners | same |
| Pins | as released | as released | at release 1.1's positions (flow/pin_positions.tsv) | same |
| Cells | ceiling 104,000 | ceiling 104,000 | 74,667 synthesised, 80,411 final | 74,283 and 79,965 |
| Macros, outline | 18, fixed at freeze | same | 18, die 215.892 x 154.170 um | same |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 42% over the
estimate at the smallest accepted depth.

Run 30's stages took, on 12 threads of a 15-core, 48 GB machine:
synthesis and placement 14 min, the tree 7 min, global route 9 min,
detailed routing 33 min, the final layout and sign-off parasitics before
the ECO 14 min, the ECO stage with its clock sink moves 22 min, the final
layout of the ECO 9 min, the views 6 min, the sign-off runs 14 and 11 min
with the view check and own checks beside them, and the power breakdown
6 min (2 h 25 min in all).

## Release 2.0

Release 2.0 is one layout of the sources at its tag, release 1.1's function
with the sweep fix, built and repaired at 1.111 ns from synthesis on and
signed off twice on the same GDS, netlist and SPEF: by
`signoff/duffel_mcs_7200.toml` with the locked DDR5-7200 limits and by
`signoff/duffel_mcs.toml` with the DDR5-6800 limits. Both include
`signoff/duffel_mcs.common.toml`. Each mode has one constraint file, which
takes the `clk` period from `CLK_PERIOD_PS` (1111 or 1176) and nothing else
from the grade. The testbench is locked. The DDR5-7200 design description
(`designs/duffel_mcs_7200.json`, generated from `design.json`) runs it at
1.111 ns with a 1 fs time precision, because at 1 ps its clock ran at
1.112 ns and two register cases landed a cycle early
(`doc/verification.rst`, section 6.1).

What changed for the grade:

- **RTL, every cycle kept.** The cancel FIFO loads through flop enables in
  place of its eight clock gates, whose enables run 19 found captured
  115 ps before launch, and the accuracy unit restarts a counter by a
  compare of two sources (commit `8e27fa8`). `make rtl-equiv` at the tag
  proves both units equal, register for register, to the sources before
  the change.
- **Pins.** Every signal pin is placed at its position in releases 1.0.1
  and 1.1 (`flow/pin_place.tcl`, `flow/pin_positions.tsv`). Run 22, the
  first layout at 1.111 ns, had let the pin placer move 459 of 477 pins.
- **Clock report.** At every stage from the tree on, `make clock-report`
  gives the insertion delay, the launch-after-capture skew of each group of
  the plan's section 12.2, each clock gate's lead over its flops and the
  worst clock-gate enable slack, and times `shift` with the scan enable
  held on the scan flops' SE pins, so that the 7,112 registers behind clock
  gates stay clocked (`scripts/shift_timing.tcl`).
- **Views.** Boundary constraints per mode, corner and grade; one Liberty
  model per corner; `make check-views` at both grades in both modes.

## Open

- The plan's clock-tree targets for the speed grade are missed on the
  layouts of releases 2.0 to 2.2 and stand in `signoff/pending` as project
  rows after three trees (runs 23 and 25). The groups' launch after
  capture, read as late launch against early capture with the 5% derates,
  is 28.9 to 48.6 ps on release 2.2's layout (release 2.0: 27.5 to
  51.2 ps, release 2.1: 12.2 to 42.3 ps) against 20 ps; the derates alone
  give about 28 ps to two flops that arrive together at 280 ps, and the
  pick and the row-hit update form a loop whose two readings add up to
  about 55 ps. Without the derates the same pins are within 21.8 ps
  (DROP_AGE). A clock gate's pin leads its flops by up to 105.3 ps against
  about 40 ps. Run 25 split the gates and made each a leaf of the tree,
  which took the lead to 55.1 ps and the cancel FIFO group to 21.7 ps at the tree stage, with +19.3 ps after
  global route; it was not carried into a layout, and its copied gates
  have had no `equiv` proof (`runs/25-clock-gates-trial.rst`). Every group
  and gate enable meets setup.
- Setup at 1.111 ns has +3.2 ps on release 2.2's layout, after 16
  threshold-voltage swaps, and the routed layout lost 58 ps from global
  route (release 2.1: +2.6 ps after 28 swaps). Hold at FF has +1.7 ps into
  a filter macro's write data.
- The ECO stage's clock sink moves rest on the SS slew, which was at least
  1.07 times the TT slew at every clock pin of run 29, and on a sibling
  leaf of the same gate standing near the sink. A sink with no such
  sibling is listed by the stage and left for the sign-off's `clocks`.
- The 256x64 and 64x64 macros have typical-only Liberty, so every figure
  through them is an estimate.
- The sign-off's DRC deck ran on 71 of the die's 352 windows (its default
  sample); the others were not run.
- The locked testbench never gives a USED, merge or POLLUTE event of the
  evaluated source in its evaluation cycle, so the restart arms of the
  accuracy unit are covered only by `make rtl-equiv` (branch coverage
  97.4%, `doc/verification.rst`, section 6.2).
- The bench places register writes and reads in stated core cycles during
  traffic, and its acknowledge check resolves an access's cycle only to
  cycles A - 4 to A + 3; the exact cycle rests on the cases. `reg_c0_write`
  shows its C0 write only through the filter sweep's phase
  (`doc/verification.rst`, section 5). `reg_counters` takes most of the
  bench's time and its case files 14 MB.
- The ECO stage repairs timing by threshold-voltage swaps. Its branch that
  adds or resizes cells stopped at 1,466 markers in run 11 and has not been
  needed since. Its route of changed nets ran in runs 29 and 30 for the four
  moved clock sinks and ended with no marker.
- The static drop on VDD rose from 0.83% on release 2.1's layout to 1.02%
  on release 2.2's at the same power (worst at `clkload6`, 158.2 um,
  26.2 um, in run 30's sign-off). Its cause was not traced; the limit is
  2%.
- The chip's M8 must be laid at the pitch and offset of
  `doc/integration.rst` section 7.1 over every instance. The 2% is counted
  as the block's own drop from those feed points.
- `make check-views` compares each port group's worst slack only, so an
  optimistic arc on a port that is not its group's worst would go unseen.
  The models' port arcs are fitted at the stated driver and load.
- A chip timing of the flat block in `shift` must not hold the block's
  `scan_en` port at 1 by case analysis; it must hold the scan flops' SE
  pins instead or leave the port free (`doc/integration.rst`, section 6.1).
- The power figures rest on the macros' typical-only Liberty, whose clock
  pins' energy is 1.345 pJ per edge whatever the load, and on the
  specification's macro power added to it; a gated macro clock saves only
  that Liberty energy.
- The accuracy counters, evaluation registers and tree buffers, the next
  levers of the plan's power section, were not taken, because the macro
  gates alone met the aim at both grades.
- `signoff/pending` holds the two project rows of the clock tree and no
  row of a sign-off check.

## Use

The sign-off is the installed `signoff` command (version 1.6d), which this
project needs and does not contain. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator and Python 3. `make picture` needs Xvfb (`xvfb-run`), and `make
model` needs Debian's `rumur` and gcc.

The test command, which CI runs through `.ci/run`, is

    make check

It checks that the DDR5-7200 design description matches `design.json`,
proves the RTL changes of release 2.1, runs the sign-off's lock, design,
bench, coverage and mutant checks (and design and bench at 1.111 ns), the
flow through global placement with its design and floorplan checks, the feed
points on the floorplan's straps, and the sign-off's early check of both
configurations on the placed database.

| Target | What it does |
|---|---|
| `make setup` | run-time copy of the ASAP7 platform without the 256x256 views |
| `make synth`, `floorplan`, `place` | flow stages at the flow's period of 1,111 ps, databases under `build/flow` |
| `make cts`, `global-route`, `route`, `detail-route` | clock tree and routing in the late variant `route`; `CTS_GATE_SPLIT=N` and `CTS_GATE_LEAF=1` give run 25's trial tree (off by default) |
| `make final` | fill, final database, netlist, SPEF and GDS of the late variant |
| `make eco`, then `make final LATE_VARIANT=eco` | setup and hold repair on a copy of the routed database (`ECO_FROM`, default `route`) in the variant `eco`, with the sign-off's parasitics of each corner (`ECO_SPEF_SLOW`, `ECO_SPEF_FAST`): threshold-voltage swaps first, which move no cell and change no wire; clock sinks over the slew limit moved to a sibling leaf; only if misses or markers remain, resizing and buffers; then a route of the changed nets |
| `make clock-report CLOCK_STAGE=` | insertion delay and skew in both modes, group skew, clock-gate lead and enable slack, and `shift` timing with every register clocked, of a late stage |
| `make handoff` (`handoff-views`, then `check-views`) | GDS, netlist, SPEF, abstract LEF, timing models at SS, TT and FF carrying the block's derates, and boundary constraints of each mode, corner and grade, then the models timed at an integration top with exactly those constraints against the flat block at both grades |
| `make feeds` | the chip's M8 feed points of the IR check, checked on the straps of a database (`FEEDS_DB=`) and compared with `signoff/duffel_mcs.feeds.toml`; `UPDATE=1` rewrites it |
| `make picture` | picture of the late variant's final layout (`LATE_VARIANT=`) |
| `make own-checks` | clock report, cell and SLVT count, floorplan, region density, scan flush, reset run |
| `make layout` | synthesis to the ECO stage's final layout of the sources, saving each stage's database |
| `make signoff` | the whole level from a clean checkout: `make layout`, views, both `signoff run`s, the bank paths, the power breakdown, the view check and the own checks |
| `make rtl-equiv`, `make designs-check` | proof of release 2.1's RTL changes against release 2.0, whose `mcs_cmd_out` gets release 2.2's reset mask; the DDR5-7200 design description against `design.json` (`make designs` writes it) |
| `make power-breakdown` | both sign-off runs' power summed by kind and unit, with the flops' clock pins split out, and each macro's and clock gate's enabled fraction on the workload (`scripts/enable_fractions.sh`) |
| `make bank-paths BANK_STAGE= BANK_SPEF=` | worst setup path at SS and hold path at FF into the filter macros and payload stores of a late stage |
| `signoff run signoff/duffel_mcs_7200.toml -D variant=NAME` | judges the final files of another late variant, such as a copy |
| `make trial-place`, `make trial-timing` | run 19's trial: synthesis and placement at `TRIAL_PERIOD` ps, and release 1.1's final layout from a build of it (`TRIAL_BUILD=`, `TRIAL_SPEF=`) timed at both periods |
| `make hold-report CLOCK_STAGE=` | hold buffers of a late stage: count, area, scan hops, regions |
| `make scan-sim`, `reset-sim` | scan flush and four-state reset run of a netlist (`NETLIST=`) |
| `make test` | sign-off lock, design, bench, coverage and mutants, and design and bench at 1.111 ns |
| `make early` | sign-off constraints and taps of both configurations on the placed database |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is not part of the repository.

Each release is buildable from its tag, from a clean
checkout (the tags name commits `6564749`, `34a3d12`, `2a43f0a`, `9e99aea` and `fec297d`,
which can be checked out where a clone lacks the tags). The views of 1.0.1,
1.1 and 2.0 stay at their tags.

| Release | Commands | Time |
|---|---|---|
| 2.2 | `git checkout v2.2 && make signoff NUM_CORES=12` | 2 h 25 min (run 30) |
| 2.1 | `git checkout v2.1 && make signoff NUM_CORES=12` | 2 h 06 min (run 28) |
| 2.0 | `git checkout v2.0 && make signoff NUM_CORES=12` | 2 h 31 min (run 24, with trials beside it) |
| 1.0.1 | `git checkout v1.0.1 && make signoff NUM_CORES=14` | about 1 h 45 min (run 14) |
| 1.1 | `git checkout v1.1 && make signoff NUM_CORES=8 BASE_BUILD=DIR` | about 1 h 07 min (run 16) |
| 1.1, from nothing | `git checkout v1.1 && make signoff NUM_CORES=8` | release 1.0.1's layout first (`make base-layout`), then as above |
| 1.1 layout only | `git checkout v1.1 && make base-layout eco-synth eco-layout NUM_CORES=14` | 1 h 19 min, with 3 min more for the sign-off's parasitics (run 19) |

`BASE_BUILD` names the `build/` folder of an earlier release 1.0.1 run.
Release 1.1's `make signoff` takes that layout only if its final database
`flow/results/asap7/duffel_mcs/eco/6_final.odb` has the SHA-1 of release
1.0.1's record, `3f4c29ace22404c12094b24aa1eb5b0e1d28dd50`.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | specification: units, pipeline, floorplan, clocking, sizes, speed grades |
| `doc/interface.rst` | ports, words, registers, timing and meeting cases |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | testbench runs, the case format and the checks of release 2.0 |
| `doc/integration.rst` | the block as the chip takes it: views, pins, clocks, budgets, scan, power |
| `rtl/`, `macros/` | RTL and the simulation models of the two macros |
| `tb/`, `model/`, `tests/cases/` | testbench, reference and protocol models, generated cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, flow Tcl and the pin table, own checks |
| `design.json`, `designs/` | design description at DDR5-6800, and the generated one at DDR5-7200 |
| `signoff/` | sign-off configurations of both grades, locked limits, feed points, pending items |
| `views/` | committed LEF, timing models and boundary constraints of release 2.2 |
| `runs/` | run table and records |
