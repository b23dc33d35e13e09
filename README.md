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

![Final layout of run 12 after its ECO stage: the 18 macros in three fields, the cells of the two lanes and the north band, and the M4 and M5 signal routing (make picture)](runs/layout-12.png)

The block is **signed off**: release 1.0 (tag `v1.0`, commit `4427eeb`)
ends `SIGNOFF PASS` with 30 checks passed (`runs/release-1.0.rst`). The
outline is fixed at 215.892 x 154.170 um. After RTL freeze the accuracy
unit got one more evaluation stage and its counters' reset
moved to their write enables (commits `456fad2` and `1f3308e`), because
run 10's sign-off timing missed setup there; the specification, reference
model, cases and bench followed. `QUEUE_DEPTH` is 32.

Run 12 (`runs/12-clean-signoff.rst`) is `make signoff` from a clean clone
of commit `1a1ec32`, brought to commit `aced0e7` before its ECO stage and
to `ef181d2` (views) before its whole sign-off run; each stage read the
flow files that the release commit holds. Its detailed route ended with no marker in its
ninth iteration (run 11, bound to six, kept 22). The routed layout keeps
+14.5 ps of setup at SS on the sign-off's parasitics and missed hold at FF
by 0.373 ps on one scan hop; the ECO stage swapped four launching flops
from LVT to RVT, which moves no cell and changes no wire, and hold is
+1.514 ps in the sign-off. The clock reaches the latest flop at 309.0 ps
and the macros by 284.2 ps at SS (limit 350 ps).

The whole `signoff run` of `make signoff` ended `SIGNOFF PASS` with 29
checks (the lock check found no locked limits to compare from the run's
clone and was not applicable there), the own checks passed, and `make
signoff` ended with `signoff: 0 failed`. At the release commit, `signoff
run --release` on the same layout, from this repository, ended `SIGNOFF
PASS duffel_mcs: 30 passed; not applicable: frozen, antenna, levels,
faults`. The LEF and the Liberty models in `views/` and the figures in
`runs/signoff.csv` are those of this layout. The port constraints in
`views/` were written from the globally routed database of a later
build, ahead of its final layout, and are pending the next run. A whole fresh `make signoff` at the release commit
itself was not run; in a fresh clone of `v1.0`, its stages through global
route repeated run 12's (placement and tree databases byte-equal, global
route's guides byte-equal).

## Targets and results

Flow figures are from run 12 (`runs/12-clean-signoff.rst`), whose stages
up to global route gave run 11's figures to the digit; routed figures are
of its final layout after the ECO stage unless marked. Placement figures
use placement parasitics and ideal clocks, global-route figures
global-route parasitics, and routed figures the flow's OpenRCX extraction
or the sign-off's own. All rest on the macros' typical-only Liberty, so
they are estimates. Bench figures are from the sign-off runs of run 12's
layout.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +22.9 ps after global route, +14.5 ps routed | run 12 sign-off, `ef181d2` |
| Trial placement within 5% of the period | -59 ps | +4.4 ps | runs 11 and 12 |
| Hold at FF | WNS >= 0 | +6.4 ps after global route, -0.373 ps routed, +1.514 ps after the ECO's four swaps | run 12 sign-off, `ef181d2` |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | 309.0 ps to the latest flop, 284.2 ps to the latest of 20 macro clock pins | run 12 final layout, own clock report |
| Detailed route markers | 0 | 0 after the ninth iteration | run 12 |
| DRC (kit deck) | clean | clean on the 71 of 352 windows that the deck ran | run 12 sign-off |
| LVS | clean | clean | run 12 sign-off |
| Slew, capacitance, fanout | within limits | met, scan-enable leaves included | run 12 sign-off |
| Static IR drop per rail | <= 2% | 1.955% on VSS, 1.81% on VDD | run 12 sign-off |
| Power on the sustained workload | reported | 118.98 mW | run 12 sign-off |
| Gate-level bench, synthesised and final netlists | pass | 24 of 24 runs | run 12 sign-off |
| Scan flush of all 16 chains, final netlist | no bit lost | pass (chains of 859 or 860 flops on clk, 63 on reg_clk) | run 12 own checks |
| SLVT share of cells, final netlist | <= 28% | 16.0% of 79,181 | run 12 own checks |
| Global route overflow, M1 to M7 | 0 | 0 | run 12 |
| Accepted bandwidth | 54.4 GB/s | 54.42 GB/s | bench `workload`, CI at `d518774` |
| Stall cycles, one request per cycle and a notice every other cycle | 0 | 0 | bench `workload` |
| Notices lost in that workload | 0 | 0 | bench `workload` |
| Idle latency, acceptance to command | <= 8 cycles | 5 cycles | bench `workload` |
| Pick within 3 cycles, command within 5 of grant | by construction | 3 and 2 cycles | bench, RTL assertions |
| Counter update after a lookup | <= 5 cycles | 3 cycles | RTL assertion |
| Coverage of lines and branches | 90% | 99.7% and 98.9% | `make test` at `456fad2` |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | `make test` at `456fad2` |
| Cells | about 52,000 (plan corrected to 74,000) | 74,293 at QUEUE_DEPTH 32 | run 12 synthesis |
| Macros | 18 | 18 | run 12 |
| Starting utilization | 52% at freeze | 52.3% | run 12 |
| Outline, 1.4:1 | fixed at freeze | die 215.892 x 154.170 um, core 211.572 x 149.850 um | run 12 |
| Region density at placement | <= 70% | lanes 67.1% and 66.8%, band 59.8% (71.8%, 70.9% and 61.9% final) | run 12 |
| SLVT share of cells | <= 28% | 20.7% (synthesis) | run 12 |
| Hold buffers at the tree stage | half of run 10's 7,670 | 3,135 (322 on scan hops) | runs 11 and 12 |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 43% over the
estimate at the smallest accepted depth.

## Open

- The 256x64 and 64x64 macros have typical-only Liberty, so every figure
  through them is an estimate.
- Run 12 was signed off with each M7 strap fed along its whole pin. The
  sign-off now feeds each rail only where the chip's M8 crosses its M7
  straps, and the M6 straps run every 5.4 um. On the placed design before
  routing the drop is then 1.46% to 1.54% on VSS and 1.28% to 1.35% on VDD,
  by where the cells' power is drawn (`runs/ir-feeds.rst`). No layout with
  these changes is signed off yet.
- The sign-off's DRC deck ran on 71 of the die's 352 windows (its default
  sample); the others were not run.
- No bench case writes PROMOTE or BAND_EDGE during an evaluation, because
  the bench performs register writes only before traffic.
- The ECO stage repairs by threshold-voltage swaps. Its other branch, which
  adds or resizes cells and routes the changed nets and the main route's
  markers again, reworks the whole die on each pass: run 11's had 1,466
  markers after two passes (38 minutes) and was stopped. Run 12 did not
  need it.
- A whole fresh `make signoff` at the release commit was not run; the
  released layout is run 12's, and a fresh clone of `v1.0` repeated its
  stages through global route (see above).
- `signoff/pending` holds no row.

## Use

The sign-off is the installed `signoff` command (version 1.6d), which this
project needs and does not contain. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator and Python 3. `make model` needs Debian's `rumur` and gcc.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its design and floorplan checks, and the
sign-off's early check on the placed database.

| Target | What it does |
|---|---|
| `make setup` | run-time copy of the ASAP7 platform without the 256x256 views |
| `make synth`, `floorplan`, `place` | flow stages, databases under `build/flow` |
| `make cts`, `global-route`, `route`, `detail-route` | clock tree and routing in the late variant `route` |
| `make final` | fill, final database, netlist, SPEF and GDS of the late variant |
| `make eco`, then `make final LATE_VARIANT=eco` | setup and hold repair on a copy of the routed database (`ECO_FROM`, default `route`) in the variant `eco`, with the sign-off's parasitics of each corner (`ECO_SPEF_SLOW`, `ECO_SPEF_FAST`): threshold-voltage swaps first, which move no cell and change no wire; only if misses or markers remain, resizing, buffers and a route of the changed nets |
| `make handoff`, `make check-views` | GDS, netlist, SPEF, abstract LEF, timing models at SS, TT and FF and SDC for integration, then the views read at an integration top |
| `make picture` | picture of the late variant's final layout (`LATE_VARIANT=`) |
| `make own-checks` | insertion delay, cell and SLVT count, floorplan, region density, scan flush, reset run |
| `make signoff` | the whole level from a clean checkout, the ECO stage included, then the views, `signoff run` and the own checks |
| `signoff run signoff/duffel_mcs.toml -D variant=NAME` | judges the final files of another late variant, such as a copy |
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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
