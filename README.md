# Eyedropper-RNI ring stop

The ring stop (`ring_stop`) is the coherent ring stop and network interface of
one tile of a 24-stop many-core ring. Eight unbuffered channels pass through
it, four coherence classes (request 92 bits, snoop 64, response 40, data 320)
in each direction. Per class it sinks one flit and injects one flit in every
cycle, with slot-bound holds and slot reservations against starvation, SEC-DED
on data, 14 two-port register-file macros, and an APB3 register block on its
own clock. It is implemented flat on the ASAP7 PDK reduced to seven metal
layers (M1 to M7) at 1.1 GHz.

![Placed ring stop](runs/pictures/place.png)

## Targets and results

The table gives each target of the specification against the measured
result and the run that gave it. Runs are recorded in `runs/runs.rst`. The
design is **not signed off**: no whole sign-off run has been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per class | 1 flit sunk and 1 injected per cycle | 1.000 (`FIGURE flits_per_cycle`) | bench `test=workload` |
| Ring pass-through | at most 3 cycles pin to pin | 2 (`FIGURE pass_cycles`) | bench `test=workload` |
| Setup at SS, 0.909 ns, 5% OCV | slack >= 0 | +24.3 ps, placed, ideal clocks | run 3 |
| Hold at SS and FF | slack >= 0 | +9.9 ps and +0.0 ps placed (run 3); -6.1 ps and -9.8 ps after the clock tree (run 5) | runs 3 and 5 |
| Ring ports inside the stop | 320 ps (562 ps port delays) | met in the placed timing above | run 3 |
| Size | about 47,000 cells | 40,698 synthesized, 44,230 placed with taps | runs 2 and 3 |
| Utilization | 56% at RTL freeze | 63.5% placed (scan flops included) | run 3 |
| SLVT share | at most 28% of cells | 6.0% synthesized | run 2 |
| Global routing | no overflow, ring bus on M4 and M6 | 0 overflow, M4 64%, M6 62% | run 3 |
| Routing and grid layers | M1 to M7 only | grid on M1 to M7; signal routing not yet run | run 3 |
| Static IR drop | at most 3% per rail | not yet measured by sign-off | none |
| GDS layer check | no shape on V7 or above | no GDS yet | none |
| Scan | 16 chains within 10% | 16 chains of 688 to 689 flops, one lockup latch; shift simulation not run yet | run 5 |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; early run on the placed database passes | `make check` |


## Status

Closed: the specification, interface and review documents, the protocol
models (`make model`), the full RTL at `QUEUE_DEPTH` 24, the testbench with
its 12 runs and both throughput goals met, mutants in CI, the seven-layer
platform, both SDC modes, synthesis, and the floorplan, grid, pins and
placement with setup met at SS before the clock tree, scan stitching and a first clock tree.

Open: closing setup and hold after the clock tree, global and detailed routing after the tree, GDS, the whole sign-off run in
both modes, coverage in CI and RTL freeze with the final outline. Each open
item stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ring protocol and the class pipeline (`make model`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `scripts/` | derivation of the seven-layer platform from the installed kit |
| `flow/` | ORFS synthesis settings and the team's OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tests/` | the project's own checks (four-state reset check, floorplan check, scan shift, layer check) |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | table of runs and run records with report excerpts and pictures |

## Tools

The build needs the machine's EDA tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the ASAP7 kit, and `rumur` for the protocol models. Sign-off is the installed
`signoff` command, which the project requires and does not contain. Only its
verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: bench, mutants, the flow through placement, early sign-off, own checks |
| `make synth` | ORFS synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, scan flop replacement, power grid, pins and placement into `build/flow/` |
| `make layout` | scan stitching, clock tree, routing and GDS (being brought up) |
| `make model` | runs both Murphi models (outside CI) |

`build/` is not part of the repository. Every stage reruns when the content of
its inputs changes.
