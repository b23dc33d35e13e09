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

![Placed cell density over the macro fields, run 08](runs/place-08.png)

The block is **not signed off**. The RTL is frozen (commit `819cb16`,
`QUEUE_DEPTH` 32), the outline is fixed at 215.892 x 154.170 um, and run 08
has taken the frozen RTL through synthesis, placement, clock tree and
global route with setup and hold met. Its first detailed route was too slow
to finish (51,015 violations after a 76-minute first pass); the global
route was redone with the capacity of the low layers cut further, and the
detailed route of that is not finished. No GDS and no full sign-off run
exist yet. `runs/08-first-full-pass.rst` records how far run 08 came.

## Targets and results

Flow figures are from run 08 (`runs/08-first-full-pass.rst`, the stages of
`make signoff` at commit `819cb16`, run one after the other). Placement figures use placement parasitics and
ideal clocks; clock-tree figures the built tree with placement parasitics;
global-route figures global-route parasitics. All rest on the macros'
typical-only Liberty, so they are estimates. Bench figures are from
`make test` at commit `4fbd881`, and the whole `signoff run` at commit
`9f13477` ended SIGNOFF OPEN with every check that needs the final
database failing under its pending row.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +0.2 ps after global route | run 08 |
| Trial placement within 5% of the period | -59 ps | +11.6 ps | run 08 |
| Hold at FF | WNS >= 0 | +9.1 ps after global route | run 08 |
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
| Macros | 18 | 18 | run 08 |
| Starting utilization | 52% | 51.9% | run 08 |
| Outline, 1.4:1 | fixed at freeze | die 215.892 x 154.170 um, core 211.572 x 149.850 um | run 08 |
| Region density at start | <= 60% | lanes 66.4% and 66.1%, band 59.4% (73.1% and 72.3% in the lanes after the tree) | run 08 |
| SLVT share of cells | <= 28% | 16.8% (synthesis) | run 08 |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | 278.3 to 331.5 ps (flops), 311.6 to 340.1 ps (20 macro clock pins) | run 08 clock tree, placement parasitics |
| Global route overflow, M1 to M7 | 0 | 0 | run 08 |
| Setup and hold signed off at SS and FF, both modes | met | not judged yet | |
| Static IR drop per rail | <= 2% | not judged yet | |
| DRC and LVS | clean | not judged yet | |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 42% over the
estimate at the smallest accepted depth.

## Open

- Detailed routing, fill, GDS and the full `signoff run` in both modes of
  run 08 (`runs/08-first-full-pass.rst`). Detailed routing is the slowest
  stage by far: the lanes are 73% full after the tree and their pins crowd
  M2. `make signoff` has not yet run as one command from a clean checkout.
- The lanes start at 66% against the plan's 60%, because the scan swap adds
  8% to the synthesised area that sets the outline and the keep-outs and
  strips take rows.
- Insertion delay must be read again on the routed database.
- The ECO stage (`make eco`) has run only as a trial on a global-route
  database, without its routing step.
- `make handoff` (GDS, netlist, SPEF, abstract LEF, a timing model per
  corner, SDC) is written but has not run, since no final database exists.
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
| `make eco`, `final` | timing ECO on the routed database; fill, final database, netlist, SPEF and GDS |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, timing models and SDC for integration |
| `make own-checks` | insertion delay, cell and SLVT count, floorplan, region density, scan flush, reset run |
| `make signoff` | the whole level from a clean checkout, then `signoff run` and the own checks |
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
