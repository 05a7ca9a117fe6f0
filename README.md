# Flambeau-ATTN

Flambeau-ATTN is the divided space-time attention engine of a video NPU, hardened as one flat macro on
ASAP7 in two speed grades: 1.125 GHz (889 ps at SS, 0.63 V, 100 C) and 1.25 GHz (800 ps at SS), with
the same outline, pins and function. It takes INT8 query, key and value tokens (head
dimension 64) on a 256-bit AXI4-Stream, attends each frame over its patches (spatial mode) or each patch
over its frames (temporal mode), and returns INT8 tokens on a second 256-bit stream with a `done` pulse.
Sixteen score lanes read keys through a 16 x 16-byte transpose array, a BF16 softmax feeds sixteen PV
lanes, requantization is bit-exact to the reference model, and a corner turn reorders temporal output
frame-major. Ten SRAM macros hold keys, values, scores and output.

![Placed layout: memories along the north edge, cell density below, M9 supply straps](doc/layout_placed.png)

The routed layout, with the memories, the logic band, the pins and the power mesh drawn apart, is in
`doc/layout.png`, and that of the 1.25 GHz grade in `doc/layout_1g25.png`. The pictures are written by
`make picture`, `make layout-picture` and `make layout-picture-1g25` from the flow's DEF.

## Status

**Release 1.2 (spare cells), in progress.** Both grades now carry 96 spare groups
(`runs/spares.rst`). Whole sign-off runs with `--record` at commit c88d679 (`record_12`,
`record_12_1g25`) gave SIGNOFF PASS in both grades, and the project checks passed. The release runs
from a clean checkout follow, and the figures below are still those of release 1.1.

**Release 1.1.** Both grades are signed off. In a clean checkout of commit 69cb198, `make release` (the
1.125 GHz grade) and `make release-1g25` (the 1.25 GHz grade) each rebuilt the block to GDS and the
hand-off views and gave **SIGNOFF PASS** with the release bars (runs `release_1_1` and
`release_1_1_1g25`, `runs/release_1_1.rst`), and every project check passed. No row is pending: the
project has no `signoff/pending` and no `tb/pending`. The figures below come from those runs, and
later commits change only documents and run records.

Release 1.1 keeps the RTL of release 1.0 (commit fd71ee7, RTL freeze) in both grades. The 1.25 GHz
grade is the same RTL and flow, synthesized and repaired at 800 ps (`runs/speed_grade_1g25.rst`). The
flow now starts and ends each scan chain off the PV chunk gates that are clocked one buffer late,
which changed the 1.125 GHz layout, so its Liberty views are renewed. Release 1.0 stays at commit
6a0c554 (`runs/release_1_0.rst`).

### 1.125 GHz grade (`flambeau_attn`, run `release_1_1`)

| Target | Limit | Measured |
|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +66.3 / +185.3 / +233.8 ps |
| Setup, shift, SS | 0 ps or more | +512.5 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +12.7 / +19.2 / +28.7 ps |
| Port-register skew, SS / TT / FF | at most 44.5 ps | 19.3 / 16.0 / 13.9 ps |
| Clock slew at TT | at most 60 ps | 40.9 ps |
| Clock latency and skew, SS |  | 296.2 ps, 47.8 ps |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um, 48,205.1 um2 |
| Utilization after routing |  | 51.1% (53,055 cells, 9,535 um2) |
| Hold cells (`make hold-classes`) |  | 2,730 |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.79% / 1.93% |
| SLVT share | at most 25% of cells | 6.2% (3,286 of 53,055) |
| Idle standard-cell power | at most 15% of full load | 1.1% (0.312 mW against 27.644 mW) |
| Total power at TT, leakage |  | 89.9 mW, 1.40 mW |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,030 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.1 / 2.1 ps |

### 1.25 GHz grade (`flambeau_attn_1g25`, run `release_1_1_1g25`)

| Target | Limit | Measured |
|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +63.5 / +144.3 / +181.3 ps |
| Setup, shift, SS | 0 ps or more | +430.3 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +9.7 / +17.6 / +25.2 ps |
| Port-register skew, SS / TT / FF | at most 40.0 ps | 18.8 / 14.0 / 12.4 ps |
| Clock slew at TT | at most 60 ps | 31.6 ps |
| Clock latency and skew, SS |  | 293.0 ps, 59.1 ps |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um, 48,205.1 um2 |
| Utilization after routing |  | 51.3% (53,789 cells, 9,637 um2) |
| Hold cells (`make hold-classes`) |  | 3,206 |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 2.10% / 2.00% |
| SLVT share | at most 25% of cells | 9.1% (4,888 of 53,789) |
| Idle standard-cell power | at most 15% of full load | 1.0% (0.317 mW against 31.683 mW) |
| Total power at TT, leakage |  | 101.4 mW, 1.42 mW |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,392 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.4 / 2.3 ps |
| Footprint against `views/flambeau_attn.lef` | equal | equal (551 pins, 606 shapes) |

The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail,
with each grade's macro power (3.0, 5.5 and 1.2 mW at 1.125 GHz; 3.4, 6.2 and 1.4 mW at 1.25 GHz).
Power is at TT on the workload at the grade's own clock. The memories have typical views only, so
timing, power and IR figures that pass through them are estimates (sign-off derates them by 10%).

## Hand-off views

`make handoff` writes the 1.125 GHz grade's GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
both modes (`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`, and
`make handoff-1g25` the 1.25 GHz grade's to `build/1g25/handoff/`. The LEF and both Liberty files of
each grade are committed, under `views/` (`flambeau_attn_ss.lib`, `flambeau_attn_ff.lib`) and
`views/1g25/` (`flambeau_attn_1g25_ss.lib`, `flambeau_attn_1g25_ff.lib`), and each grade's sign-off
checks that they equal the rebuilt ones. The cell is `flambeau_attn` in both, and
`make check-footprint-1g25` holds the 1.25 GHz grade's LEF equal to `views/flambeau_attn.lef`.
`doc/integration.rst` says what the cluster's top must provide and may assume for each grade.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench and behavioural models of the memories and the clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (see its README) |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `constraints/` | SDC for the `func` and `shift` modes, and each grade's period and budgets |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration of each grade and the locked limits |
| `views/` | committed LEF and SS and FF Liberty of each grade, written by `make views` and `make views-1g25` |
| `scripts/` | the project's own checks |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Every result goes to `build/`, which may be a link to a cache
folder. The 1.125 GHz grade builds in `build/` and the 1.25 GHz grade in `build/1g25/`. Every target
below builds the 1.125 GHz grade, and the same target with the suffix `-1g25` (or `GRADE=1g25`) the
1.25 GHz grade, side by side.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, runs the flow through placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design and checks the
floorplan and scan targets. It then places the 1.25 GHz grade and runs its early sign-off and floorplan
check too.

`make signoff` rebuilds the block from synthesis to GDS and the hand-off views, runs the whole sign-off,
then the project's own checks: the scan shift simulation through every chain, the four-state simulation
(`make xcheck`), idle power, the SLVT share, the outline and the timing models against the block
(`make check-model-ss`, `make check-model-ff`), and for the 1.25 GHz grade the footprint against the
1.125 GHz LEF (`make check-footprint`). `make signoff SIGNOFF_FLAGS=--record` renews the grade's rows of
`runs/signoff.csv`. `make release` does the same from a clean build with the release bars of the
sign-off command, which compare the figures with `runs/signoff.csv`. `make path-classes` gives the
worst setup path at SS of each path class (`CLASS_STAGE=placed`, `cts` or `routed`),
`make hold-classes` breaks the routed block's hold cells down by endpoint, and `scripts/ir_split.py`
splits the static drop by layer.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: in each grade 662 or 663 of its 47,170 compare points rest
  on random cycles. The equivalence check of the placed netlist in CI is a full proof.
- Three control mutants survive within the bar; `runs/mutants.rst` gives why no port shows them.
- The bench bounds 65 of the 137 error events of its `errors` run to 16 edges. The other 67 (besides
  5 aborts) follow a token that the engine may hold, and the ports do not show when the engine takes
  their beat, so they are matched and counted only (`runs/bench_bounds.rst`).
- The timing models' output slacks differ from the block's by up to 4.1 ps (1.125 GHz) and
  4.4 ps (1.25 GHz) at SS, within the 5 ps bar, because a model cannot carry the credit for the clock
  root that the outputs share with the reference register.
- The models' clock-to-output arcs do not include the block's OCV derates, so the top must derate the
  block's instance as it derates its own cells (`doc/integration.rst`).
- The two grades have the same footprint but not the same boundary timing, so a top that changes grade
  must be timed again with the other grade's Liberty and its tree balanced to that grade's insertion.
- The 1.25 GHz grade needs 3,206 hold cells, against 2,691 in release 1.0 and 2,730 in the
  1.125 GHz grade of release 1.1, since its faster logic leaves less minimum delay.
- Sign-off's drc check counts 59,296 markers in 15 rules (1.125 GHz) and 60,981 in 13 (1.25 GHz) that
  stock blocks break too, and does not judge them; V7.M8.AUX.2 grew with the denser M8 mesh of release 1.0.
