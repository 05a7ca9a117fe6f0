# Flambeau-ATTN

Flambeau-ATTN is the divided space-time attention engine of a video NPU, hardened as one flat macro on
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). It takes INT8 query, key and value tokens (head
dimension 64) on a 256-bit AXI4-Stream, attends each frame over its patches (spatial mode) or each patch
over its frames (temporal mode), and returns INT8 tokens on a second 256-bit stream with a `done` pulse.
Sixteen score lanes read keys through a 16 x 16-byte transpose array, a BF16 softmax feeds sixteen PV
lanes, requantization is bit-exact to the reference model, and a corner turn reorders temporal output
frame-major. Ten SRAM macros hold keys, values, scores and output.

![Placed layout: memories along the north edge, cell density below, M9 supply straps](doc/layout_placed.png)

The routed layout, with the memories, the logic band, the pins and the power mesh drawn apart, is in
`doc/layout.png`. Both pictures are written by `make picture` and `make layout-picture` from the flow's DEF.

## Status

**Release 1.0.** `make release` at commit 6a0c554 rebuilt the block from a clean checkout to GDS and the
hand-off views and gave **SIGNOFF PASS** with the release bars (run `release_1_0` in `runs/`), and every
project check passed. `signoff/pending` is empty. The figures below come from that run, and later
commits change only documents and run records. The RTL is that of commit fd71ee7 (RTL freeze). The power
grid and the hold repair of the flow changed after it, as `runs/power_grid.rst` and `runs/hold_repair.rst`
describe.

| Target | Limit | Measured |
|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +71.4 / +184.4 / +234.0 ps |
| Setup, shift, SS | 0 ps or more | +511.7 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +11.8 / +19.4 / +29.3 ps |
| Port-register skew, SS / TT / FF | at most 44.5 ps | 16.6 / 14.4 / 12.6 ps |
| Clock slew at TT | at most 60 ps | 40.6 ps |
| Clock latency and skew, SS | | 295.8 ps, 47.4 ps |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um, 48,205.1 um2 |
| Utilization after routing | | 51.1% (53,002 cells, 9,530 um2) |
| Hold cells (`make hold-classes`) | aim: at most 3,000 | 2,691 |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.79% / 1.92% |
| SLVT share | at most 25% of cells | 6.4% (3,404 of 53,002) |
| Idle standard-cell power | at most 15% of full load | 1.1% (0.315 mW against 27.7 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,030 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.2 / 2.1 ps |

The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail.
The memories have typical views only, so timing, power and IR figures that pass through them are estimates
(sign-off derates them by 10%).

## Hand-off views

`make handoff` writes the GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of both modes
(`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`. The LEF and both Liberty files
of the release are committed under `views/`, and sign-off checks that they equal the rebuilt ones.
`doc/integration.rst` says what the cluster's top must provide and assume.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench and behavioural models of the memories and the clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (see its README) |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | committed LEF and SS and FF Liberty of the release, written by `make views` |
| `scripts/` | the project's own checks |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Every result goes to `build/`, which may be a link to a cache
folder.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, runs the flow through placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design and checks the
floorplan and scan targets.

`make signoff` rebuilds the block from synthesis to GDS and the hand-off views, runs the whole sign-off,
then the project's own checks: the scan shift simulation through every chain, the four-state simulation
(`make xcheck`), idle power, the SLVT share, the outline and the timing models against the block
(`make check-model-ss`, `make check-model-ff`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make release` does the same from a clean build with the release bars of the sign-off
command, which compare the figures with `runs/signoff.csv`. `make hold-classes` breaks the routed block's
hold cells down by endpoint, and `scripts/ir_split.py` splits the static drop by layer.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: 663 of its 47,170 compare points rest on random cycles.
  The equivalence check of the placed netlist in CI is a full proof.
- Three control mutants survive within the bar; `runs/mutants.rst` gives why no port shows them.
- The bench bounds 65 of the 137 error events of its `errors` run to 16 edges. The other 67 (besides
  5 aborts) follow a token that the engine may hold, and the ports do not show when the engine takes
  their beat, so they are matched and counted only (`runs/bench_bounds.rst`).
- The timing models' output slacks differ from the block's by up to 4.2 ps at SS, within the 5 ps bar,
  because a model cannot carry the credit for the clock root that the outputs share with the reference
  register.
- Sign-off's drc check counts 59,825 markers in 15 rules that stock blocks break too, and does not judge
  them; V7.M8.AUX.2 grew with the denser M8 mesh.
