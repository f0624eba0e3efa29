# Eyedropper-RNI ring stop

The ring stop (`ring_stop`) is the coherent ring stop and network interface of
one tile of a 24-stop many-core ring. Eight unbuffered channels pass through
it, four coherence classes (request 92 bits, snoop 64, response 40, data 320)
in each direction. Per class it sinks one flit and injects one flit in every
cycle, with slot-bound holds and slot reservations against starvation, SEC-DED
on data, 14 two-port register-file macros, and an APB3 register block on its
own clock. It is implemented flat on the ASAP7 PDK reduced to seven metal
layers (M1 to M7) at 1.1 GHz.

![Routed ring stop of run 15: macro row, cell area, M7 straps and feed points](runs/pictures/final.png)

## Targets and results

The table gives each target of the specification against the measured
result and the run that gave it. Runs are recorded in `runs/runs.rst`; run 15
is the latest full run (`runs/09_run15.rst`), built by `make signoff` from a
clean checkout into an empty build folder, from commit `efb1ad1` to the
detailed route and from commit `c2393a3` from the ECO on. Release 1.1 is
tagged `v1.1` (records and views of run 15). Release 1.0 (`v1.0`) holds run
13. Commits after the tag change placement for the next run and have not been
routed.

The design is **not signed off**. Sign-off of run 15 ends in
**SIGNOFF OPEN**: 29 checks pass, and `electrical` is open on the slew of one net at
FF, listed in `signoff/pending`. Every timing check passes in both modes at
every corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per class | 1 flit sunk and 1 injected per cycle | 1.000 (`FIGURE flits_per_cycle`) | run 15, bench `test=workload` |
| Ring pass-through | at most 3 cycles pin to pin | 2 (`FIGURE pass_cycles`) | run 15, bench `test=workload` |
| Setup at SS, 0.909 ns, 5% OCV | slack >= 0 | +3.7 ps func; shift +224.0 ps (sign-off, extracted) | run 15 |
| Hold at SS, TT and FF | slack >= 0 | +4.3, +5.0 and +2.2 ps in func and in shift (sign-off, extracted) | run 15 |
| Ring ports inside the stop | 320 ps (562 ps port delays) | in the func setup figure above | run 15 |
| Slew | at most 320 ps | **324.6 ps at FF on 19 load pins of one net** (open); 308.9 ps at SS | run 15 |
| Clock | port registers near the mean arrival | skew 36.6 ps, port skew 19.9 ps (sign-off `clocks` passes) | run 15 |
| Size | about 47,000 cells | 40,626 synthesized, 49,261 placed with taps, tree and repair | run 15 |
| Outline and utilization | 2:1, 56% at RTL freeze | 199.80 x 99.90 um, 55.1% of the 197.64 x 97.74 um core | run 15 |
| SLVT share | at most 28% of cells | 1.75% of the final cells, 863 of 49,261 (own script) | run 15 |
| Routing and GDS layers | M1 to M7 only | 0 router violations after the ECO; no shape on V7 or above (own layer check) | run 15 |
| Static IR drop | at most 3% per rail | 2.08% (14.5 mV) at 144.7 mW, M7 feed points | run 15 |
| DRC and LVS | clean | DRC 0 in 40 of 200 windows; LVS passes | run 15 |
| Scan | 16 chains within 10% | 16 chains of 688 to 689 flops, one lockup latch; shift simulated through every chain on the final netlist in 945 cycles | run 15 |
| Gate-level bench | every run passes on both netlists | 24 of 24 runs on the synthesized and the final netlist (sign-off `gatesim`) | run 15 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 29 passed; electrical open (slew at FF) | run 15 |

## Status

The RTL is frozen and the outline fixed. The flow runs from the RTL to a
seven-layer GDS, and `make signoff` runs the whole sign-off in both modes,
builds the hand-off views (`make handoff`) and runs the project's own checks.
Run 13 closed the functional timing and run 15 the shift-mode hold at the scan
inputs: the shift stage now holds only the scan flops' scan enables, so the
clock gates pass their clocks in its timing and the paths from `scan_in` to
the first flop of each chain get hold repair (`runs/08_release.rst`, sections
5 and 6; `runs/09_run15.rst`, section 2). Run 15's ECO also slows a launching
register where a hold path ends on a macro pin.

Open: at FF, 19 load pins of one net are over the 320 ps slew limit, worst
324.6 ps. Placement gave its BUFx10 driver 102 loads, and the routed wire's
resistance with the loads' capacitance sets the far pins' slew; global route
estimated 182 ps there, so its slew step never acted, and the ECO, which
changes threshold flavours only, cannot mend it (`runs/09_run15.rst`,
section 5). The flow now holds every driver to 64 loads in the stages that
buffer; run 16 took that to global route (setup +9.2 ps at SS, 0 overflow), but
no routed run carries it yet. `runs/signoff.csv` holds the figures of run 15,
written by `signoff run --record`.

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
| `handoff/` | abstract LEF and Liberty models of run 15, rebuilt by `make handoff` |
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
