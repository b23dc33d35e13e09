# Duffel-MCS

Duffel-MCS is the prefetch-aware request scheduler for one DDR5 channel of a
32-core server processor. It takes one 64-byte request per cycle from the
mesh stop, queues up to `QUEUE_DEPTH` requests (32) for each of the channel's
two subchannels, ranks them by criticality, row hit, urgency and age after the
adaptive prefetch scheduling and dropping of "Prefetch-Aware DRAM Controllers"
(Lee, Mutlu, Narasiman and Patt), and passes one command per cycle and
subchannel to the command units. A 256 kbit pollution filter in sixteen
`fakeram_256x64` macros and per-source accuracy counters set each source's
band. The block is implemented flat on ASAP7 at 850 MHz with 18 macros.
It has no hardened partition, so the flat timing across a hierarchy that
the specification asks of a hierarchical design does not apply, and the
sign-off's timing of the one level is the block's.

![Final layout of release 1.1 (runs 15 and 16): the 18 macros in three fields, the cells of the two lanes and the north band, and the M4 and M5 signal routing (make picture LATE_VARIANT=release_1_1)](runs/layout-16.png)

Release 1.1 (tag `v1.1`, commit `fec297d`) is the current release and is
**signed off**. Release 1.0.1 (tag `v1.0.1`, commit `9e99aea`) is the one
before it, and release 1.0 (tag `v1.0`, commit `4427eeb`) is superseded.
The outline is fixed at 215.892 x 154.170 um and `QUEUE_DEPTH` is 32.

Release 1.1 added the cancel backlog to STATUS[7:4] as a metal-only ECO of
release 1.0.1's final layout: 19 spare gates connected, 52 nets routed
again, and no cell added, removed, resized or moved
(`runs/15-eco-release-1.1.rst`). Its release run, run 16, was one `make
signoff NUM_CORES=8 BASE_BUILD=...` from a clean checkout of `fec297d`. It
took release 1.0.1's layout from run 14's build after checking its SHA-1,
repeated run 15's ECO to the byte in the final netlist and DEF, and ended
with `SIGNOFF PASS` for both configurations (29 and 30 passed), with the
views proved and the own checks passed on both layouts. `signoff run
signoff/duffel_mcs_eco.toml --release` on its layout passed with 31 checks
(`runs/16-release-run-1.1.rst`, `runs/release-1.1.rst`). Release 1.0.1's
release run was run 14 (`runs/14-release-run.rst`,
`runs/release-1.0.1.rst`).

Release 1.0.1 kept release 1.0's RTL and outline and changed the layout
and the views. The sign-off feeds each supply only where the chip's M8
crosses the block's M7 straps, at the 560 points of
`signoff/duffel_mcs.feeds.toml`, and the M6 straps run every 5.4 um
(`runs/ir-feeds.rst`). The clock tree is built without the double-spacing
rule on its root nets, which took detailed routing from 2 h 14 min to 23
min (`runs/13-clean-signoff.rst`, section 3). After RTL freeze the accuracy
unit got one more evaluation stage and its counters' reset moved to their
write enables (commits `456fad2` and `1f3308e`), because run 10's sign-off
timing missed setup there. The views in `views/` (release 1.0.1) and
`views/1.1` are read by the integrator as delivered: boundary constraints
for each mode and corner counted from the clock ports, and timing models
that carry the block's derates, checked against the flat block by `make
check-views`.

## What main holds

The bench performs register writes and reads in stated `clk` cycles while
traffic runs, each checked against the reference model: PROMOTE and
BAND_EDGE written in the cycle of an evaluation and the one after it,
DROP_AGE lowered and raised over queued prefetches, INTERVAL written below
and above the timer, the write-to-clear counters written in an event's
cycle and at saturation, reads of STATUS, BAND, SENT, USED and POLLUTE
(one in its source's evaluation cycle), and accesses in the first cycle
after each reset (`doc/verification.rst`). The bench found two things:

- **A fault of releases 1.0, 1.0.1 and 1.1.** The filter sweep handed each
  word out one sweep period (INTERVAL / 256 cycles) before the cycle that
  the specification gives, so `reg_c0_write` read POLLUTE as 0 where the
  model gave 1. The sweep's word now starts at 255 after reset (commit
  `e92e038`, the one RTL change since release 1.1). Each word is still
  cleared once per interval in those releases, so no software setting is
  needed or can avoid it. Software that reproduces the filter cycle by
  cycle must number the sweep words one ahead for them
  (`doc/integration.rst`, section 1.2).
- **A gap of the specification.** It gave no cycle for the count of a lost
  notice in NOTICE_LOST, and the model counted it a cycle before the
  block. The specification now states the block's cycle, so no release
  carries a fault from it.

Run 21 (`runs/21-bench-sweep-fix.rst`) passed the design, bench, coverage
and mutant checks on commit `e92e038`, after run 20
(`runs/20-bench-register-accesses.rst`) on `cba4f9b`.

The sources on `main` carry release 1.1's function with the sweep fixed. STATUS[7:4] is now in
`rtl/`, `model/`, `tests/cases/` and the bench, where release 1.1 kept it as
patches in `eco/` applied to a copy. There is one design file, one bench
and one `make check`. `eco/`, the metal-only ECO script
(`flow/eco_release.tcl`) and release 1.1's sign-off configuration
(`signoff/duffel_mcs_eco.toml`) have left `main` and stay at tag `v1.1`.
The script mapped release 1.1's change alone, so the next metal-only change
of a released layout starts from that tag.

**No layout of main's sources has been built or signed off.** `make signoff`
on `main` no longer runs release 1.1's ECO stage. It builds the sources' own
layout (synthesis to the ECO stage's final layout), its views, the sign-off
run of `signoff/duffel_mcs.toml` and the own checks. The committed views in
`views/` and `views/1.1` are the two releases' views, so that run's
`rebuilt` check will fail until a release of `main` commits its own.

The releases stay buildable from their tags, each from a clean checkout
(the tags name commits `9e99aea` and `fec297d`, which can be checked out
where a clone lacks the tags):

| Release | Commands | Time |
|---|---|---|
| 1.0.1 | `git checkout v1.0.1 && make signoff NUM_CORES=14` | about 1 h 45 min (run 14) |
| 1.1 | `git checkout v1.1 && make signoff NUM_CORES=8 BASE_BUILD=DIR` | about 1 h 07 min (run 16) |
| 1.1, from nothing | `git checkout v1.1 && make signoff NUM_CORES=8` | release 1.0.1's layout first (`make base-layout`), then as above |
| 1.1 layout only | `git checkout v1.1 && make base-layout eco-synth eco-layout NUM_CORES=14` | 1 h 19 min, with 3 min more for the sign-off's parasitics (run 19) |

`BASE_BUILD` names the `build/` folder of an earlier release 1.0.1 run.
Release 1.1's `make signoff` takes that layout only if its final database
`flow/results/asap7/duffel_mcs/eco/6_final.odb` has the SHA-1 of release
1.0.1's record, `3f4c29ace22404c12094b24aa1eb5b0e1d28dd50`.

## Targets and results of release 1.1

The table gives release 1.1's figures, from its release run, run 16, unless
marked. They are not figures of `main`, whose layout has not been built. Its
layout is run 15's, and the stages up to release 1.0.1's final layout are
run 14's, whose layout run 16 took by its SHA-1. Placement figures use
placement parasitics and ideal clocks, global-route figures global-route
parasitics, and routed figures the sign-off's extraction. All rest on the
macros' typical-only Liberty, so they are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +3.5 ps in release 1.1 (+3.8 ps in 1.0.1 after the ECO's swaps; -21.3 ps routed before them, +19.9 ps after global route) | run 16 sign-off |
| Trial placement within 5% of the period | -59 ps | +1.9 ps | run 14 placement |
| Hold at FF | WNS >= 0 | +1.643 ps in release 1.1 (+1.813 ps in 1.0.1 after the swaps; -1.2 ps routed before them) | run 16 sign-off |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | 299.8 ps to the latest flop, 295.0 ps to the latest of 20 macro clock pins | run 16 own clock report |
| Detailed route markers | 0 | 0 after the seventh iteration (run 14), 0 after the ECO's fourth | runs 14 and 16 |
| DRC (kit deck) | clean | clean on the 71 of 352 windows that the deck ran | run 16 sign-off |
| LVS | clean | clean | run 16 sign-off |
| Slew, capacitance, fanout | within limits | met, scan-enable leaves included | run 16 sign-off |
| Static IR drop per rail, fed at the chip's M8 crossings | <= 2% | 1.40% on VDD (9.77 mV), 1.29% on VSS (9.04 mV) | run 16 sign-off |
| Power on the sustained workload | reported | 119.04 mW | run 16 sign-off |
| Gate-level bench, synthesised and final netlists | pass | 24 of 24 runs, release 1.1's patched bench | run 16 sign-off |
| Scan flush of all 16 chains, final netlist | no bit lost | pass | run 16 own checks |
| SLVT share of cells, final netlist | <= 28% | 16.1% of 78,794 | run 16 own checks |
| Global route overflow, M1 to M7 | 0 | 0 | run 14 |
| Accepted bandwidth | 54.4 GB/s | 54.42 GB/s | bench `workload`, run 16 sign-off |
| Stall cycles, one request per cycle and a notice every other cycle | 0 | 0 | bench `workload` |
| Notices lost in that workload | 0 | 0 | bench `workload` |
| Idle latency, acceptance to command | <= 8 cycles | 5 cycles | bench `workload` |
| Pick within 3 cycles, command within 5 of grant | by construction | 3 and 2 cycles | bench, RTL assertions |
| Counter update after a lookup | <= 5 cycles | 3 cycles | RTL assertion |
| Coverage of lines and branches | 90% | 99.7% and 98.8%, release 1.1's patched RTL and bench | run 16 sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | run 16 sign-off |
| Cells | about 52,000 (plan corrected to 74,000) | 74,098 at QUEUE_DEPTH 32 (release 1.1's synthesis; 74,293 for 1.0.1) | run 16 synthesis |
| Macros | 18 | 18 | run 14 |
| Starting utilization | 52% at freeze | 52.3% | run 14 |
| Outline, 1.4:1 | fixed at freeze | die 215.892 x 154.170 um, core 211.572 x 149.850 um | run 14 |
| Region density at placement | <= 70% | lanes 67.1% and 66.8%, band 59.8% (71.7%, 70.6% and 61.9% final) | runs 14 and 16 |
| SLVT share of cells | <= 28% | 20.7% (synthesis) | run 14 |
| Hold buffers at the tree stage | half of run 10's 7,670 | 2,743 | run 14 |
| Model port slack against the flat block | at most 2 ps above, guard band 1 ps below | passed at SS, TT and FF for both releases in `func` (run 16) and in `func` and `shift`, within 0.1 ps (run 18) | runs 16 and 18 `make check-views` |
| Metal-only change of release 1.1 | no cell added, removed, resized or moved | 0, 0, 0 and 0; 19 spare gates, 52 nets rerouted | run 16 sign-off `frozen` |
| Release 1.1 netlist against its RTL | proved | `equiv` and `rtl` pass | run 16 sign-off |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 43% over the
estimate at the smallest accepted depth.

Release 1.0.1's layout takes about 1 h 45 min on 14 threads of a
15-core, 48 GB machine (run 14, `build/reports/stage_times.txt`):
synthesis and placement 13 min, the clock tree and global route 9 min,
detailed routing 21 min (peak 15.7 GB), the final layouts, sign-off
parasitics and the ECO stage 20 min, the views 18 min, the sign-off run 12
min and the own checks 11 min. Release 1.1 adds 43 min on 8 threads (run
16): synthesis 3 min, the metal-only ECO 17 min (peak 16.1 GB), the views
11 min, the sign-off run 8 min and the own checks 5 min.

## Open

- The 256x64 and 64x64 macros have typical-only Liberty, so every figure
  through them is an estimate.
- The sign-off's DRC deck ran on 71 of the die's 352 windows (its default
  sample); the others were not run.
- The bench places register writes and reads in stated core cycles during
  traffic, and its acknowledge check resolves an access's cycle only to
  cycles A - 4 to A + 3; the exact cycle rests on the cases, which change
  when an access moves by one cycle. `reg_c0_write` shows its C0 write
  only through the filter sweep's phase (`doc/verification.rst`, section
  5). `reg_counters` takes 9.6 of the bench's 15.7 s and its case files
  14 MB (run 21).
- The sweep fix of commit `e92e038` has been run in the RTL bench, coverage
  and mutants and in CI's synthesis and placement only. No gate-level run,
  equivalence check or layout of `main` includes it.
- The ECO stage repairs by threshold-voltage swaps. Its other branch, which
  adds or resizes cells and routes the changed nets and the main route's
  markers again, stopped at 1,466 markers after two passes in run 11, on
  an input that had been resized, legalised and stripped of its fill.
  Releases 1.0 and 1.0.1 did not need it. Run 15 showed that the router
  visits every window on each of its first two passes but rips up only
  where it finds a violation.
- Setup at SS is met by three swaps on one path to a cancel FIFO clock
  gate's enable, which the routed layout missed by 21.3 ps.
- Every clock gate and BUFx12 is legalised with two free sites on each
  side. On its own this showed no effect on the router (run 13, section 3).
- The chip's M8 must be laid at the pitch and offset of
  `doc/integration.rst` section 7.1 over every instance. The 2% is counted
  as the block's own drop from those feed points; the chip's drop down to
  them is its own.
- `make check-views` compares each port group's worst slack only, so an
  optimistic arc on a port that is not its group's worst would go unseen.
  The models' port arcs are fitted at the stated driver and load (a
  BUFx4_ASAP7_75t_L at each input, 5 fF on each output).
- Release 1.1, a metal-only ECO of release 1.0.1 that adds the cancel
  backlog to STATUS[7:4], is built and signed off on run 15's layout
  (`runs/15-eco-release-1.1.rst`): 19 spare gates, 46 changed nets, 52 nets
  rerouted, no cell added, moved or resized, and `signoff run
  signoff/duffel_mcs_eco.toml` ended `SIGNOFF PASS` with `frozen` and
  `equiv` among its 30 passed checks; its release run is run 16. Its
  mutant draw holds no mutant on the new field. The spare-gate flow has not been
  used for a timing repair. Release 1.1's `mesh_cxl_valid` leaves up to 84
  ps later at SS than 1.0.1's, within its budget (321 ps to spare).
- Release 1.1's release run took release 1.0.1's layout from run 14's
  build by its SHA-1. Run 19 built release 1.1's layout from nothing in a
  clean clone of `fec297d` (`make base-layout`, `eco-synth`, `eco-layout`):
  its final netlist and DEF equal release 1.1's record, and its database
  differs in its bytes, so such a build would not pass `BASE_BUILD`'s check
  of the database's SHA-1. The views, sign-off run and own checks of `make
  signoff` were not run on it.
- At a 1.111 ns period (900 MHz), release 1.1's layout misses setup by
  61.5 ps at SS on 813 endpoints, mostly by clock skew: the accuracy
  unit's counters and the cancel FIFO's clock-gate enables are captured 47
  to 115 ps earlier than they are launched. Swaps of 578 cells to SLVT
  (16.8% of cells) leave -14.6 ps on two clock-gate enables and cause two
  hold misses at FF. The sources placed at 1.111 ns meet with +2.2 ps on
  the row-hit update that the specification binds to one cycle. No clock
  tree or route at 1.111 ns was built (`runs/19-trial-900mhz.rst`). The
  flow's period on `main` is 1.176 ns.
- `signoff/pending` holds no row.

## Use

The sign-off is the installed `signoff` command (version 1.6d), which this
project needs and does not contain. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator and Python 3. `make model` needs Debian's `rumur` and gcc.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off's lock, design, bench, coverage and mutant checks, the
flow through global placement with its design and floorplan checks, the feed
points on the floorplan's straps, and the sign-off's early check on the
placed database.

| Target | What it does |
|---|---|
| `make setup` | run-time copy of the ASAP7 platform without the 256x256 views |
| `make synth`, `floorplan`, `place` | flow stages, databases under `build/flow` |
| `make cts`, `global-route`, `route`, `detail-route` | clock tree and routing in the late variant `route` |
| `make final` | fill, final database, netlist, SPEF and GDS of the late variant |
| `make eco`, then `make final LATE_VARIANT=eco` | setup and hold repair on a copy of the routed database (`ECO_FROM`, default `route`) in the variant `eco`, with the sign-off's parasitics of each corner (`ECO_SPEF_SLOW`, `ECO_SPEF_FAST`): threshold-voltage swaps first, which move no cell and change no wire; only if misses or markers remain, resizing, buffers and a route of the changed nets |
| `make handoff`, `make check-views` | GDS, netlist, SPEF, abstract LEF, timing models at SS, TT and FF carrying the block's derates, and boundary constraints of each mode and corner, then the models timed at an integration top with exactly those constraints against the flat block |
| `make feeds` | the chip's M8 feed points of the IR check, checked on the straps of a database (`FEEDS_DB=`) and compared with `signoff/duffel_mcs.feeds.toml`; `UPDATE=1` rewrites it |
| `make picture` | picture of the late variant's final layout (`LATE_VARIANT=`) |
| `make own-checks` | insertion delay, cell and SLVT count, floorplan, region density, scan flush, reset run |
| `make layout` | synthesis to the ECO stage's final layout of the sources, saving each stage's database |
| `make signoff` | the whole level from a clean checkout: `make layout`, views, `signoff run` and own checks |
| `signoff run signoff/duffel_mcs.toml -D variant=NAME` | judges the final files of another late variant, such as a copy |
| `make trial-place`, `make trial-timing` | synthesis and placement of the sources at `TRIAL_PERIOD` ps (default 1111) from a copy of the SDC, then that placement, `make place`'s and release 1.1's final layout from a build of it (`TRIAL_BUILD=`, `TRIAL_SPEF=`) timed at both periods, with swaps to SLVT tried in memory (`build/trial/summary.txt`) |
| `make hold-report CLOCK_STAGE=` | hold buffers of a late stage: count, area, scan hops, regions |
| `make scan-sim`, `reset-sim` | scan flush and four-state reset run of a netlist (`NETLIST=`) |
| `make test` | sign-off lock, design, bench, coverage and mutants |
| `make early` | sign-off constraints and taps on the placed database |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file and is not part of the repository.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | specification: units, pipeline, floorplan, clocking, sizes |
| `doc/interface.rst` | ports, words, registers, timing and meeting cases |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | testbench runs and the case format |
| `rtl/`, `macros/` | RTL and the simulation models of the two macros |
| `tb/`, `model/`, `tests/cases/` | testbench, reference and protocol models, generated cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, flow Tcl, own checks |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `views/`, `views/1.1/` | committed LEF, timing models and boundary constraints of releases 1.0.1 and 1.1 |
| `runs/` | run table and records |
