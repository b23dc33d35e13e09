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

![Cell density of the final layout of run 09 over the macro fields](runs/final-09.png)

The block is **not signed off**. The RTL is frozen (commit `819cb16`,
`QUEUE_DEPTH` 32) and the outline is fixed at 215.892 x 154.170 um.
Run 09 (`runs/09-clean-signoff.rst`) started as one `make signoff` from a
clean checkout of commit `a4972d0`, whose only change against run 08 is
the M5 and M6 straps at 10.8 um in place of 5.4 um. Synthesis, placement,
clock tree and global route came out as in run 08, and detailed routing
fell to 18 markers by its fifth iteration, twice as fast as run 08. Ten of
the 18 lie between the lowest pin of a filter bank and the bank stacked
below it, which no routing clears, so the router would have run all 64
iterations: the clean run was stopped in the seventh, the router is now
bound to six (commit `81a4ba6`), and the same global-route database was
routed again in the working checkout, then taken through fill and GDS by
stages. A whole `signoff run --record` of that final layout (before any
ECO) passes 24 checks and leaves four open under `signoff/pending`:
routing (18 markers), LVS (one clock-net short, a router marker), slack
(setup -48.7 ps at SS on 37 endpoints; hold met, +0.07 ps at FF) and
electrical (69 pins over the slew limit); its record check failed only on
its own pending row, since removed. Its figures are in `runs/signoff.csv`.
IR drop is 1.96% against 2%, the kit's DRC deck finds nothing it judges,
and the final netlist passes the gate-level bench and the equivalence
proof. The project's own checks (clock report, cells, floorplan, scan
flush, four-state reset) pass on it, but for region density, and
`make handoff` has written its views. The ECO stage repairs setup to
+1.1 ps and the slew on its estimate, but its detailed route takes the
routed nets as new work (1.4 million markers early in its first
iteration), so no ECO has been applied. Since commit `a788dab` the floorplan stands the stacked banks 0.192 um
apart (`flow/setup.tcl`), taken only through placement so far; run 09's
figures come from the floorplan before it (commits up to `3b8f549`).

## Targets and results

Flow figures are from run 09 (`runs/09-clean-signoff.rst`): synthesis to
global route in the clean checkout of commit `a4972d0`, detailed routing
and the final stage in the working checkout at commit `5472bef`.
Placement figures use placement parasitics and ideal clocks, clock-tree
figures the built tree with placement parasitics, global-route figures
global-route parasitics, and routed figures the flow's OpenRCX extraction
or the sign-off's own. All rest on the macros' typical-only Liberty, so
they are estimates. Bench figures are from `make test` at commit `4fbd881`
and again from the sign-off runs of run 09.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -0.0 ps after global route, -48.7 ps routed (37 endpoints) | run 09 |
| Trial placement within 5% of the period | -59 ps | +11.6 ps | run 09 |
| Hold at FF | WNS >= 0 | -1.8 ps after global route (one macro write-data pin), +0.07 ps signed off before the ECO | run 09 |
| Static IR drop per rail | <= 2% | 1.96% (13.7 mV) | run 09 sign-off before the ECO |
| DRC (kit deck) and LVS | clean | DRC clean; LVS one short between two clock nets | run 09 sign-off before the ECO |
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
| Macros | 18 | 18 | run 09 |
| Starting utilization | 52% | 51.9% | run 08 |
| Outline, 1.4:1 | fixed at freeze | die 215.892 x 154.170 um, core 211.572 x 149.850 um | run 08 |
| Region density at start | <= 60% | lanes 66.4% and 66.1%, band 59.4% (73.1% and 72.4% in the lanes after global route) | run 09 |
| SLVT share of cells | <= 28% | 16.8% (synthesis) | run 08 |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | 183.6 to 238.7 ps (flops), 218.5 to 232.9 ps (20 macro clock pins) | run 09 final, extracted |
| SLVT share of cells, final netlist | <= 28% | 9.9% | run 09 final |
| Scan flush of all 16 chains, final netlist | no bit lost | pass | run 09 final |
| Global route overflow, M1 to M7 | 0 | 0 | run 09 |
| Detailed route markers | 0 | 18 (10 between stacked banks) | run 09 |
| Setup and hold signed off at SS and FF, both modes | met | setup -48.7 ps at SS in func, hold met | run 09 sign-off before the ECO |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 42% over the
estimate at the smallest accepted depth.

## Open

- Run 09's final layout misses setup by 48.7 ps at SS on 37 endpoints and
  breaks the slew limit on 69 pins. `make eco` stopped on it first in the
  global router's database callback, then on a stored guide (RSZ-0074);
  its present form (`3b8f549`) repairs both on its estimate, but its
  detailed route reported 1.4 million markers early on and was stopped.
- One short between two clock nets of lane 1 (LVS) is among the router's
  markers.
- 18 router markers stay after six iterations; ten are between stacked
  filter banks, which the floorplan of commit `a788dab` separates (placed,
  not yet routed). The lanes are 73% full after global route.
- `make signoff` has not yet run to its end from a clean checkout: run 09
  stopped in detailed routing before the router was bounded.
- The lanes start at 66% against the plan's 60%, because the scan swap adds
  8% to the synthesised area that sets the outline and the keep-outs and
  strips take rows.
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
| `make eco`, then `make final LATE_VARIANT=eco` | setup, hold and slew repair on a copy of the routed database (`ECO_FROM`, default `route`) in the variant `eco`, rerouting only the nets it changed and those of the router's markers; then that variant's final stage |
| `make eco-selftest` | the ECO routing step on the routed database with the router stubbed: hold and restore of every net, and its two checks seen to fail |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, timing models and SDC for integration |
| `make own-checks` | insertion delay, cell and SLVT count, floorplan, region density, scan flush, reset run |
| `make signoff` | the whole level from a clean checkout, then `signoff run` and the own checks; then the ECO variant, its final stage, and both again on it |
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
