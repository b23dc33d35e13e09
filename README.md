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

![Final layout of run 10 before its ECO: the 18 macros in three fields, the cells of the two lanes and the north band, and the M4 and M5 signal routing (make picture)](runs/layout-10.png)

The block is **not signed off**. The outline is fixed at 215.892 x 154.170
um. After RTL freeze the accuracy unit got one more evaluation stage and
its counters' reset moved to their write enables (commits `456fad2` and
`1f3308e`, for run 10's setup misses), with `QUEUE_DEPTH` 32.

Run 11 (`runs/11-clean-signoff.rst`) is `make signoff` from a clean clone,
the ECO stage included. Its tree, with the scan chains stitched again in
clock-leaf order, clustered clock gates and SLVT clock buffers, reaches
the latest flop at 309.0 ps and the macros by 284.2 ps at SS on the routed
layout, within the 350 ps limit (run 10: 419.9 ps), and the tree stage
added 3,135 hold buffers (run 10: 7,670). Global route ended with no
overflow at +22.9 ps setup. Detailed routing ended its last iteration with
22 markers in two spots of lane 0, which the ECO stage takes again. The
rest of the run (the ECO, its sign-off and the own checks) is recorded in
`runs/11-clean-signoff.rst` as it lands; until then the last whole
sign-off is run 10's (`runs/10-clean-signoff.rst`), which ended `SIGNOFF
OPEN` with setup -20.0 ps at SS on 175 endpoints, hold -4.3 ps at FF on
three scan hops, 29 scan-enable pins over the slew limit and an insertion
delay of 419.9 ps.

## Targets and results

Flow figures are from run 10 (`runs/10-clean-signoff.rst`), one
`make signoff` in a clean checkout of commit `3894174`; routed figures are
of its final layout before the ECO stage.
Placement figures use placement parasitics and ideal clocks, clock-tree
figures the built tree with placement parasitics, global-route figures
global-route parasitics, and routed figures the flow's OpenRCX extraction
or the sign-off's own. All rest on the macros' typical-only Liberty, so
they are estimates. Bench figures are from `make test` at commit `4fbd881`
and again from the sign-off runs of runs 09 and 10.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -4.4 ps after global route, -20.0 ps routed (175 endpoints) | run 10 |
| Trial placement within 5% of the period | -59 ps | +1.0 ps | run 10 |
| Hold at FF | WNS >= 0 | +1.2 ps after global route, -4.3 ps routed (three scan hops) | run 10 sign-off before the ECO |
| Static IR drop per rail | <= 2% | 1.96% on VSS, 1.81% on VDD | run 10 sign-off before the ECO |
| DRC (kit deck) and LVS | clean | clean | run 10 sign-off before the ECO |
| Accepted bandwidth | 54.4 GB/s | 54.42 GB/s | bench `workload` |
| Stall cycles, one request per cycle and a notice every other cycle | 0 | 0 | bench `workload` |
| Notices lost in that workload | 0 | 0 | bench `workload` |
| Idle latency, acceptance to command | <= 8 cycles | 5 cycles | bench `workload` |
| Pick within 3 cycles, command within 5 of grant | by construction | 3 and 2 cycles | bench, RTL assertions |
| Counter update after a lookup | <= 5 cycles | 3 cycles | RTL assertion |
| Gate-level bench, synthesised netlist, random and all-ones starts | pass | 12 of 12 runs from 4 starts | `signoff run --only gatesim` at `1325bde` |
| Coverage of lines and branches | 90% | 99.7% and 98.8% | `make test` |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | `make test` |
| Cells | about 52,000 | 74,080 at QUEUE_DEPTH 32 | run 08 synthesis |
| Macros | 18 | 18 | run 10 |
| Starting utilization | 52% | 51.9% | run 08 |
| Outline, 1.4:1 | fixed at freeze | die 215.892 x 154.170 um, core 211.572 x 149.850 um | run 08 |
| Region density at start | <= 60% | lanes 65.3% and 65.4%, band 62.6% (71.9%, 72.5% and 65.4% on the final layout) | run 10 |
| SLVT share of cells | <= 28% | 16.8% (synthesis) | run 08 |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | up to 419.9 ps (8,778 flops above 350 ps), 359.3 to 387.4 ps (20 macro clock pins) | run 10 final, extracted, report fixed at `b0c0e6d` |
| SLVT share of cells, final netlist | <= 28% | 10.1% | run 10 final |
| Scan flush of all 16 chains, final netlist | no bit lost | pass | run 10 final |
| Global route overflow, M1 to M7 | 0 | 0 | run 10 |
| Detailed route markers | 0 | 0 | run 10 |
| Setup and hold signed off at SS and FF, both modes | met | setup -20.0 ps at SS in func, hold -4.3 ps at FF | run 10 sign-off before the ECO |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 42% over the
estimate at the smallest accepted depth.

## Open

- Run 10's final layout misses setup by 20.0 ps at SS on 175 endpoints and
  hold by 4.3 ps at FF on three scan hops, and 29 scan-enable pins of lane
  1 are over the slew limit. The ECO stage's repair closes all three on
  its own estimate (23 cells resized, one buffer, three slew buffers, one
  hold buffer), but its detailed route of the 172 changed nets, with every
  other net held, reports about 1.4 million markers by 30% of its first
  iteration in each of three forms (wires as read, held as special wires,
  held as obstructions) and was stopped each time; the cause is not yet
  known. No ECO has been applied, and `make signoff` no longer runs it.
- The lanes are 72% full on the final layout against the plan's 60% at
  the start: the scan swap adds 8% to the synthesised area that sets the
  outline, and the keep-outs and strips take rows.
- The clock tree of run 10 is deeper than run 09's (36 latency-balancing
  buffers against 27, two of them ahead of the register tree), and its
  insertion delay at SS is 419.9 ps against the 350 ps limit; the own
  report had timed it without wire parasitics.
- Everything the sign-off has not yet judged is listed in `signoff/pending`.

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
| `make eco`, then `make final LATE_VARIANT=eco` | setup, hold and slew repair on a copy of the routed database (`ECO_FROM`, default `route`) in the variant `eco`, with the sign-off's parasitics of each corner (`ECO_SPEF_SLOW`, `ECO_SPEF_FAST`); only the nets it changes are routed again |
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
