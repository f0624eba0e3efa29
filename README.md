# Eyedropper-RNI ring stop

The ring stop (`ring_stop`) is the coherent ring stop and network interface of
one tile of a 24-stop many-core ring. Eight unbuffered channels pass through
it, four coherence classes (request 92 bits, snoop 64, response 40, data 320)
in each direction. Per class it sinks one flit and injects one flit in every
cycle, with slot-bound holds and slot reservations against starvation, SEC-DED
on data, 14 two-port register-file macros, and an APB3 register block on its
own clock. It is implemented flat on the ASAP7 PDK reduced to seven metal
layers (M1 to M7) at 1.1 GHz.

![Routed ring stop of run 18: macro row, cell area, M7 straps and feed points](runs/pictures/final.png)

## Targets and results

The table gives each target of the specification against the measured
result and the run that gave it. Runs are recorded in `runs/runs.rst`; run 18
is the latest full run (`runs/11_run18.rst`), built by `make signoff` from a
clean checkout of commit `db123f6` into an empty build folder. Release 1.3
holds the records and views of run 18, and every release is named by its
commit under Releases below.

The design is **signed off**. `make signoff` of run 18 on commit `170c172`
ends in **SIGNOFF PASS** with 30 checks passed (frozen, antenna, levels and
faults are not applicable) and in MAKE SIGNOFF PASS with every own check and
its negative case passed. Nothing is pending for `ring_stop`; the rows of `signoff/pending` are the counter-clear fix's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per class | 1 flit sunk and 1 injected per cycle | 1.000 (`FIGURE flits_per_cycle`) | run 18, bench `test=workload` |
| Ring pass-through | at most 3 cycles pin to pin | 2 (`FIGURE pass_cycles`) | run 18, bench `test=workload` |
| Setup at SS, 0.909 ns, 5% OCV | slack >= 0 | +2.4 ps func; shift +161.6 ps (sign-off, extracted) | run 18, `170c172` |
| Hold at SS, TT and FF, both modes | slack >= 6 ps, the margin for flat timing at the chip top | func +13.4, +14.2 and +7.4 ps; shift +13.4, +14.2 and +7.1 ps (sign-off goal on `hold_slack_ns` passes) | run 18, `170c172` |
| Ring ports inside the stop | 320 ps (562 ps port delays) | in the func setup figure above | run 18, `170c172` |
| Slew | at most 320 ps | 287.0 ps at SS, 259.7 ps at FF (sign-off `electrical` passes) | run 18, `170c172` |
| Clock | port registers near the mean arrival | skew 36.8 ps, port skew 13.9 ps (sign-off `clocks` passes) | run 18, `170c172` |
| Size | about 47,000 cells | 40,626 synthesized; 51,841 placed (sign-off count, taps and fill left out) with the tree, repair and 494 spares, 51,347 without the spares | run 18, `170c172` |
| Outline and utilization | 2:1, 56% at RTL freeze | 199.80 x 99.90 um, 56.4% of the 197.64 x 97.74 um core (56.1% without the spares) | run 18, `170c172` |
| SLVT share | at most 28% of cells | 1.72% of the final cells, 890 of 51,841 (own script) | run 18, `170c172` |
| Routing and GDS layers | M1 to M7 only | 0 router violations after the ECO; no shape on V7 or above (own layer check) | run 18, `170c172` |
| Static IR drop | at most 3% per rail | 2.08% (14.5 mV) at 145.4 mW, M7 feed points | run 18, `170c172` |
| DRC and LVS | clean | DRC 0 in 40 of 200 windows; LVS passes; no M1 to M3 gap under 18 nm over the whole die (own spacing check, run 20) | run 18, `170c172`; spacing run 20 |
| Scan | 16 chains within 10%, ends at their pins | 16 chains of 688 to 689 flops, one lockup latch; routed pin links at most 20.9 um in and 43.3 um out, 108.1 um into the APB chain through two relays; shift simulated through every chain on the final netlist in 945 cycles | run 18, `170c172` |
| Spare cells | about 1% of the cells, every register within about 15 um of a group | 494 cells in 38 groups (0.95%), every register within 14.8 um; own spare check passes | run 18, `170c172` |
| Gate-level bench | every run passes on both netlists | 24 of 24 runs on the synthesized and the final netlist (sign-off `gatesim`) | run 18, `170c172` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed | run 18, `170c172` |

## Status

The RTL is frozen and the outline fixed. The flow runs from the RTL to a
seven-layer GDS, and `make signoff` runs the whole sign-off in both modes,
builds the hand-off views (`make handoff`) and runs the project's own checks.
Run 13 closed the functional timing, run 15 the shift-mode hold at the scan
inputs, run 17 the slew limit, and run 18 added the spare cells, the 6 ps hold
margin for flat timing at the chip top and chain ends at their pins
(`runs/11_run18.rst`). `runs/signoff.csv` holds the figures of run 18,
written by `signoff run --record`.

Thin margin of run 18: setup at SS has 2.4 ps on `ring_cw_in_snp[2]` to
`u_snp.cw.slot_own_mark`, the same decode path as in run 17 (5.2 ps there).
Its port buffer at the west edge drives a 107 um wire to the decode and the
entry register; the route takes 14.6 ps of the path's 17.0 ps at global
route, most of it on that wire (`make path-trace`, `runs/11_run18.rst`,
section 9). Release 1.3 was rebuilt once from a clean checkout of `170c172`
into a second empty folder at 8 threads: SIGNOFF PASS (30 passed), MAKE
SIGNOFF PASS, and every release checksum the same as run 18's
(`runs/11_run18.rst`, section 8).

Own checks stand beside the sign-off command for what it does not measure:
the layer check of the GDS, the scan shift simulation, the SLVT share,
utilization, chain lengths and feed-point spacing (`tests/layout_figures.tcl`),
clock skew and insertion delay (`tests/clock_report.tcl`), the spare cells
against their placement plan (`tests/spare_check.tcl`), the release checksums
(`scripts/release_sums.py`), the four-state reset check, and the spacing
check of M1 to M3 (`tests/spacing_check.py`). Each has a negative case that
must fail. The spacing check stands in where the sign-off `drc` check does
not reach: it runs the flow's KLayout deck on a fifth of the die's windows,
and that deck drops every M1.S.1 to M3.S.1 marker that touches an edge of 36
nm or less, so a gap at a line end or a short pad goes unmeasured. The own
check measures every gap on M1, M2 and M3 of the whole die against the kit's
18 nm, the floor of all spacing rules of those layers (ASAP7 design rule
manual, section 3.12), whatever the lengths of its edges. It does not measure
the longer tip rules (25 to 31 nm). The hold report by corner with the port paths
apart (`tests/hold_report.tcl`) and the routed wire from the scan pins to the
chain ends (`tests/chain_links.py`) are reports without a bar.

## Counter-clear fix (release 1.4, not closed)

Release 1.4 is to change the counter clear in metal only: a clear at the
core edge of an increment keeps that increment, so software that reads and
clears counters in traffic loses no event. The fix lives in `eco/` and
builds on the rebuilt release 1.3 database; `rtl/`, `tb/` and the base flow
stay as released, and `make signoff` still rebuilds and signs off release
1.3. Run 19 (`runs/12_run19.rst`) mapped the change onto 104 spare cells and
routed it with every other wire of release 1.3 held. The patched bench,
`rtl`, gate-level simulation on both netlists, coverage, mutants and the
fault with the old rule pass in the fix's sign-off
(`signoff/ring_stop_eco.toml`), but the fix is **not signed off**: setup at
SS misses by 212.4 ps on the clear decode, slew reaches 595.8 ps on it, the
router leaves 26 shorts, and `equiv` leaves one macro input undecided. The
own spacing check finds 9 gaps under 18 nm on M2 and M3, each at a wire that
the fix routed and at a marker that its router left (run 20,
`runs/13_run20.rst`). `signoff/pending` lists each miss with its figure and
cause. The fix's figures against the targets are below, from run 19 on
commit `14f2872` but for the spacing figure of run 20.

| Target | Specification | Measured (run 19, fix; spacing run 20) |
|---|---|---|
| Counter clear keeps its increment | no event lost across a clear | patched bench `test=apb` passes on RTL and both netlists; the release 1.3 rule fails it |
| Metal only | no cell added, moved, resized; M5 to M7, V4 to V6 unchanged | 0 cells changed, 104 spares used; masks M1 to M4 and V1 to V3 only (sign-off `frozen` passes) |
| Setup at SS | slack >= 0 | -212.4 ps (miss) |
| Hold at SS, TT, FF | slack >= 6 ps | +12.1, +13.8, +7.4 ps |
| Slew | at most 320 ps | 595.8 ps (miss) |
| Routing, DRC, LVS | clean | 26 router shorts, 6 DRC markers, 8 LVS shorts (miss); own spacing check, run 20: 9 gaps under 18 nm over the whole die, 2 on M2 (8.0 nm) and 7 on M3 (5.0 to 14.0 nm) (miss) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed |

No release 1.4 is named. `make signoff` as a whole was not run on this
commit; its fix steps were run one by one as the record says, and until the
fix closes the target ends in MAKE SIGNOFF FAIL on the fix's sign-off and
on its spacing check.

## Releases

Tags do not travel with the main branch, so a release is named by the commit
that holds its views. The releases are listed below with the run that built
each, the verdict of its sign-off and the counter clear that it has. Release
1.3 is the commit on which the final `make signoff` of run 18 ran; its run
record and documents followed in the next commits, which change no build
input. The documents give the counter clear of release 1.4 (Ring Stop
Interface, section 6.3), which keeps the increment that lands at the core
edge of the write. Releases 1.0 to 1.3 clear the counter to 0 at that edge
and lose the increment.

| Release | Commit | Run | Verdict | Counter clear |
|---|---|---|---|---|
| 1.0 | `1dc667f` | run 13 (`runs/08_release.rst`) | SIGNOFF OPEN, 29 passed, shift hold at the scan inputs open | increment lost |
| 1.1 | `4c137f1` | run 15 (`runs/09_run15.rst`) | SIGNOFF OPEN, 29 passed, slew at FF open | increment lost |
| 1.2 | `f4bdb62` | run 17 (`runs/10_run17.rst`) | SIGNOFF PASS, 30 passed | increment lost |
| 1.3 | `170c172` | run 18 (`runs/11_run18.rst`) | SIGNOFF PASS, 30 passed; MAKE SIGNOFF PASS | increment lost |
| 1.4 | not named | run 19 (`runs/12_run19.rst`), fix on `14f2872` | SIGNOFF FAIL, 25 passed; not signed off | increment kept |

`make release-sums` writes the md5 of the final DEF, database and netlist, of
the GDS with its dates zeroed and of the technology LEF, with the tool
versions, to `build/flow/release_sums.txt`. A rebuild into another empty
folder is compared with `scripts/release_sums.py compare`, which marks every
line SAME or DIFFERS. `make release-sums-negative` shows that a changed GDS
byte is caught and changed GDS dates are not.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ring protocol and the class pipeline (`make model`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `scripts/` | derivation of the seven-layer platform from the installed kit, release checksums |
| `flow/` | ORFS synthesis settings and the team's OpenROAD stages |
| `signoff/` | sign-off configuration and locked limits |
| `tests/` | the project's own checks (four-state reset check, floorplan check, scan shift, layer check, spacing check, layout figures, spare check, clock and hold reports, chain links, abutment) |
| `handoff/` | abstract LEF and Liberty models of run 18, rebuilt by `make handoff` |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | table of runs and run records with report excerpts and pictures |
| `eco/` | the counter-clear fix: RTL and bench patches, its design file, mapping, routing and finishing scripts, release 1.3 sums, its hand-off views |

## Tools

The build needs GNU make, patch and rsync, and the machine's EDA tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the ASAP7 kit, and `rumur` for the protocol models. Sign-off is the installed
`signoff` command, which the project requires and does not contain. Only its
verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: bench, coverage and mutants of the base and of the fix, the flow through placement, early sign-off, own checks |
| `make synth` | ORFS synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, scan flop replacement, power grid, pins and placement into `build/flow/` |
| `make layout` | scan stitching, clock tree, routing, ECO and GDS into `build/flow/` |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC into `build/handoff/` |
| `make signoff` | rebuilds to the GDS and the hand-off views, runs the whole sign-off and every own check, then compares the release 1.3 sums and builds, signs off and checks the counter-clear fix; passes only on SIGNOFF PASS for both |
| `make model` | runs both Murphi models (outside CI) |
| `make eco-handoff` | the counter-clear fix on the rebuilt release 1.3: patched sources, spare mapping, routing, final views and hand-off views into `build/eco/` |
| `make eco-masks` | the masks that the fix changes, layer by layer against release 1.3, and a picture of the changes |
| `make path-trace` | a study: times one setup path (TRACE_FROM, TRACE_TO) at SS at global route and after extraction, from the databases already built |

`build/` is not part of the repository. Every stage reruns when the content of
its inputs changes.
