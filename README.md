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

![Placed cell density over the macro fields, run 05](runs/place-q32.png)

The block is **not signed off**. The RTL, testbench, reference model and
protocol models are complete, and the design has been placed, given its
clock tree and globally routed at the specification's clock. Detailed
routing, GDS and the full sign-off run have not been run yet.

## Targets and results

Flow figures are from run 05 (`runs/05-place-scan-enable.rst`, `make place`
at commit `787bce8`) and from runs 06 and 07 (`make cts` and `make
global-route` on that placement). Run 05 uses placement parasitics and ideal
clocks, and runs 06 and 07 the built tree with placement and global-route
parasitics. All rest on the macros' typical-only Liberty, so they are
estimates. Bench figures are from `make test` at the same commit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -5.2 ps after placement, ideal clocks | run 05 |
| Trial placement within 5% of the period | -59 ps | -5.2 ps | run 05 |
| Accepted bandwidth | 54.4 GB/s | 54.42 GB/s | bench `workload` |
| Stall cycles, one request per cycle and a notice every other cycle | 0 | 0 | bench `workload` |
| Notices lost in that workload | 0 | 0 | bench `workload` |
| Idle latency, acceptance to command | <= 8 cycles | 5 cycles | bench `workload` |
| Pick within 3 cycles, command within 5 of grant | by construction | 3 and 2 cycles | bench, RTL assertions |
| Counter update after a lookup | <= 5 cycles | 3 cycles | RTL assertion |
| Coverage of lines and branches | 90% | 99.7% and 98.8% | `make test` |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 20 of 20 | `make test` |
| Cells | about 52,000 | 73,795 at QUEUE_DEPTH 32 | run 05 synthesis |
| Macros | 18 | 18 | run 05 |
| Starting utilization | 52% | 51.8% | run 05 |
| Region density at start | <= 60% | lanes 67.1% and 66.6%, band 59.3% | run 05 |
| SLVT share of cells | <= 28% | 15.8% (synthesis) | run 05 |
| Insertion delay at SS with 5% derate, func and shift | <= 350 ps | 278.2 to 348.6 ps (flops), 319.1 to 342.3 ps (20 macro clock pins) | run 06b, placement parasitics |
| Setup at SS after global route | WNS >= 0 | -42.4 ps (2 endpoints) | run 07 |
| Hold at FF after global route | WNS >= 0 | +17.6 ps | run 07 |
| Global route overflow, M1 to M7 | 0 | 0 | run 07 |
| Setup and hold signed off at SS and FF, both modes | met | not run (no detailed route) | |
| Static IR drop per rail | <= 2% | not run | |
| DRC and LVS | clean | not run | |

`QUEUE_DEPTH` 32 is the accepted value nearest 52,000 cells (run 03). The
queues, filter and accuracy unit came out 1.4, 2.1 and 2.8 times their
planned size (`doc/plan.rst`, section 9), so the block is 42% over the
estimate at the smallest accepted depth.

## Open

- Detailed routing, fill, GDS and the full `signoff run` in both modes.
- The lanes start at 67% against the plan's 60%, because the scan swap adds
  8% to the synthesised area that sets the outline and the keep-outs and
  strips take rows.
- Setup missed by 5.2 ps at placement (picker grant to the ingress ready
  flop) and by 42.4 ps at global route (policy register to the band
  compare). The second path is fixed in the RTL since (local copies of the
  policy registers), which no flow run has yet taken.
- Insertion delay meets 350 ps on the current tree (run 06b) with 1.4 ps to
  spare on placement parasitics; it must be read again after routing.
- Hold repair adds about 13,200 buffers, most on scan shift hops (run 06b).
- Run 07 routed the earlier tree (run 06a); the tree of run 06b has not been
  routed to the end.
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
