# Eyedropper-RNI ring stop

The ring stop (`ring_stop`) is the coherent ring stop and network interface of
one tile of a 24-stop many-core ring. Eight unbuffered channels pass through
it, four coherence classes (request 92 bits, snoop 64, response 40, data 320)
in each direction. Per class it sinks one flit and injects one flit in every
cycle, with slot-bound holds and slot reservations against starvation, SEC-DED
on data, 14 two-port register-file macros, and an APB3 register block on its
own clock. It is implemented flat on the ASAP7 PDK reduced to seven metal
layers (M1 to M7) at 1.1 GHz.

![Routed ring stop of run 6: macro row, cell area, M7 straps and feed points](runs/pictures/final.png)

## Targets and results

The table gives each target of the specification against the measured
result and the run that gave it. Runs are recorded in `runs/runs.rst`. The
design is **not signed off**: the whole sign-off run of run 6 ends in
SIGNOFF OPEN, with 24 checks passed and four open, each listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per class | 1 flit sunk and 1 injected per cycle | 1.000 (`FIGURE flits_per_cycle`) | bench `test=workload` |
| Ring pass-through | at most 3 cycles pin to pin | 2 (`FIGURE pass_cycles`) | bench `test=workload` |
| Setup at SS, 0.909 ns, 5% OCV | slack >= 0 | **-11.3 ps** func, 2 endpoints (sign-off, extracted) | run 6 |
| Hold at SS, TT and FF | slack >= 0 | **-0.8, -0.02 and -3.0 ps** func; **-53.6 ps** shift at SS | run 6 |
| Ring ports inside the stop | 320 ps (562 ps port delays) | in the setup figure above | run 6 |
| Clock | port registers near the mean arrival | skew 40.9 ps, port registers 18.2 ps from the mean (sign-off clocks passes) | run 6 |
| Size | about 47,000 cells | 40,626 synthesized, 49,549 placed with taps, tree and repair | run 6 |
| Outline and utilization | 2:1, 56% at RTL freeze | 199.80 x 99.90 um, 55.6% of the 197.64 x 97.74 um core | run 6 |
| SLVT share | at most 28% of cells | 1.78% of the final cells (own script) | run 6 |
| Routing and GDS layers | M1 to M7 only | 0 router violations; no shape on V7 or above (own layer check) | run 6 |
| Static IR drop | at most 3% per rail | 2.08% (14.5 mV) at 144.9 mW, M7 feed points | run 6 |
| DRC and LVS | clean | DRC 0 in 40 of 200 windows; LVS passes | run 6 |
| Scan | 16 chains within 10% | 16 chains of 688 to 689 flops, one lockup latch; shift simulated through every chain on the final netlist | run 6 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 passed; gatesim, slack, electrical and sdc open | run 6 |
| Gate-level bench | every run passes on both netlists | 12 of 12 runs from every start on the synthesized and the final netlist (`signoff run --only gatesim,bench`) | run 6 netlists, commit of this row |

## Status

The RTL is frozen and the outline fixed (run 6). The flow runs from the
RTL to a seven-layer GDS, and `make signoff` runs the whole sign-off in both
modes, builds the hand-off views (`make handoff`) and runs the project's own
checks. Runs 7 and 8 (`runs/06_closure_groute.rst`) carry the fixes for the misses
of run 6 to global route: wire capacitance fitted to the seven-layer
extraction, hold delay kept off the ring input port nets, hold repair of the
scan inputs with the shift constraints, and the tile ports' budget on the scan
outputs in func mode. Run 8 adds delay cells moved onto their load, and
reached +3.9 ps of setup at SS with hold met and no overflow at global route.
Neither detailed route has run, so the routed figures in the table are still
those of run 6. The gate-level bench miss of run 6 was a drive race in
the testbench, fixed there. Open items, each in `signoff/pending`: setup and
hold in both modes until a routed run shows the fixes, and slew on one net.
`runs/signoff.csv` holds the figures of run 6, written by `signoff run --record`.

Own checks stand beside the sign-off command for what it does not measure:
the layer check of the GDS, the scan shift simulation, the SLVT share,
utilization, chain lengths and feed-point spacing (`tests/layout_figures.tcl`),
clock skew and insertion delay (`tests/clock_report.tcl`), and the four-state
reset check. Each has a negative case that must fail.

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
| `tests/` | the project's own checks (four-state reset check, floorplan check, scan shift, layer check, layout figures, clock report, abutment) |
| `handoff/` | abstract LEF and Liberty models of run 6, rebuilt by `make handoff` |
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
| `make layout` | scan stitching, clock tree, routing, ECO and GDS into `build/flow/` |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC into `build/handoff/` |
| `make signoff` | rebuilds to the GDS and the hand-off views, runs the whole sign-off and every own check; passes only on SIGNOFF PASS |
| `make model` | runs both Murphi models (outside CI) |

`build/` is not part of the repository. Every stage reruns when the content of
its inputs changes.
