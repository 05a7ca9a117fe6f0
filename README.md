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

The routed layout, with the memories, the logic band, the spare groups, the pins and the power mesh
drawn apart, is in `doc/layout.png`, and that of the 1.25 GHz grade in `doc/layout_1g25.png`.
`doc/layout_eco.png` and `doc/layout_eco_1g25.png` show the spares and nets of release 1.3's patch.
The pictures are written by `make picture`, `make layout-picture` (`-1g25`) and, for the patch, by
`make signoff` of the ECO level, from the flow's DEF.

## Status

**Release 1.3 (metal-only ECO): an aborted layer also ends with `done`.** The change is made on each
grade's final layout of release 1.2 with spare cells and new metal only (`runs/eco_done_on_abort.rst`,
*Flambeau-ATTN Interface*, sections Done and Layers and abort). The ECO levels `flambeau_attn_eco` and
`flambeau_attn_1g25_eco` are signed off. In clean checkouts of commit 9aefe4a, `make ECO=1 release`
and `make ECO=1 release-1g25` each rebuilt the grade's release 1.2 layout, found its digest, made the
ECO and gave **SIGNOFF PASS** with the release bars (32 passed, `frozen` included, record 25 of 25;
runs `release_1_3`, `release_1_3_1g25`), and every project check passed on the patched layouts.
`frozen` found no cell added, removed, resized or moved and no change of ports, pins, pin order,
outline, clock tree, base layers, M8 or M9. The figures below come from those runs and the release
1.2 runs, and later commits change only documents and run records.

**Release 1.2 (spare cells).** Both grades carry 96 spare groups, 1.7% of the standard-cell area, with
every register within 14.1 um of one (`runs/spares.rst`). In clean checkouts of commit f3c0616,
`make release` and `make release-1g25` gave **SIGNOFF PASS** with the release bars (31 passed, record
25 of 25; runs `release_1_2`, `release_1_2_1g25`), and every project check passed. Its RTL, testbench,
constraints and flow scripts are the frozen design of both grades, and the ECO stage rebuilds its
layouts and holds them to the digests in `eco/`. Release 1.1 stays at commit 69cb198 and release 1.0
at 6a0c554. No row is pending: the project has no `signoff/pending` and no `tb/pending`.

A change that needs a new register is a respin: there is no spare flop, since every flop must be a
scan flop on a chain and a sink of the tree (*Flambeau-ATTN Specification*, section Spare cells).

### 1.125 GHz grade (`flambeau_attn`, `flambeau_attn_eco`; runs `release_1_2`, `release_1_3`)

| Target | Limit | Release 1.2 | Release 1.3 (ECO) |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +93.0 / +187.2 / +236.0 ps | +92.1 / +185.6 / +236.0 ps |
| Setup, shift, SS | 0 ps or more | +506.7 ps | +505.8 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +10.1 / +17.7 / +24.7 ps | +10.1 / +17.7 / +24.7 ps |
| Port-register skew, SS / TT / FF | at most 44.5 ps | 24.1 / 20.3 / 18.4 ps | 24.1 / 20.3 / 18.4 ps |
| Clock slew at TT | at most 60 ps | 41.7 ps | 41.7 ps |
| Clock latency and skew, SS |  | 301.5 ps, 44.4 ps | 301.5 ps, 44.4 ps |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um, 48,205.1 um2 | 310.500 x 155.250 um, 48,205.1 um2 |
| Utilization after routing |  | 51.6% (55,370 cells, 9,779 um2) | 51.6% (55,370 cells, 9,779 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.0 um, 1.66% | 14.0 um, 1.66% |
| Hold cells (`make hold-classes`) |  | 3,340 | 3,340 (none added) |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.44% / 1.70% | 1.44% / 1.70% |
| SLVT share | at most 25% of cells | 8.1% (4,487 of 55,370) | 8.1% (4,487 of 55,370) |
| Idle standard-cell power | at most 15% of full load | 1.2% (0.343 mW against 28.132 mW) | 1.2% (0.343 mW against 28.132 mW) |
| Total power at TT, leakage |  | 90.4 mW, 1.41 mW | 90.4 mW, 1.41 mW |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,030 (15,152 registers) | 47,001 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.4 / 2.3 ps | 4.4 / 2.3 ps |
| Footprint against `views/flambeau_attn.lef` | equal | - | equal |
| Frozen: cells added / removed / resized / moved | 0 / 0 / 0 / 0 | - | 0 / 0 / 0 / 0, 24 nets rerouted |

### 1.25 GHz grade (`flambeau_attn_1g25`, `flambeau_attn_1g25_eco`; runs `release_1_2_1g25`, `release_1_3_1g25`)

| Target | Limit | Release 1.2 | Release 1.3 (ECO) |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +56.5 / +134.7 / +174.4 ps | +56.5 / +135.7 / +172.9 ps |
| Setup, shift, SS | 0 ps or more | +435.0 ps | +434.1 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +10.7 / +18.6 / +25.3 ps | +10.7 / +18.6 / +24.5 ps |
| Port-register skew, SS / TT / FF | at most 40.0 ps | 17.9 / 15.5 / 13.6 ps | 17.9 / 15.5 / 13.6 ps |
| Clock slew at TT | at most 60 ps | 30.9 ps | 30.9 ps |
| Clock latency and skew, SS |  | 289.8 ps, 66.4 ps | 289.8 ps, 66.4 ps |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um, 48,205.1 um2 | 310.500 x 155.250 um, 48,205.1 um2 |
| Utilization after routing |  | 51.8% (56,203 cells, 9,846 um2) | 51.8% (56,203 cells, 9,846 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.1 um, 1.65% | 14.1 um, 1.65% |
| Hold cells (`make hold-classes`) |  | 3,635 | 3,635 (none added) |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 2.09% / 2.02% | 2.09% / 2.02% |
| SLVT share | at most 25% of cells | 8.2% (4,596 of 56,203) | 8.2% (4,596 of 56,203) |
| Idle standard-cell power | at most 15% of full load | 1.0% (0.306 mW against 31.568 mW) | 1.0% (0.306 mW against 31.569 mW) |
| Total power at TT, leakage |  | 101.3 mW, 1.42 mW | 101.3 mW, 1.42 mW |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,392 (15,152 registers) | 47,314 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.5 / 2.3 ps | 4.5 / 2.3 ps |
| Footprint against `views/flambeau_attn.lef` | equal | equal | equal |
| Frozen: cells added / removed / resized / moved | 0 / 0 / 0 / 0 | - | 0 / 0 / 0 / 0, 25 nets rerouted |
The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail,
with each grade's macro power (3.0, 5.5 and 1.2 mW at 1.125 GHz; 3.4, 6.2 and 1.4 mW at 1.25 GHz).
Power is at TT on the workload at the grade's own clock. The memories have typical views only, so
timing, power and IR figures that pass through them are estimates (sign-off derates them by 10%).

## Hand-off views

`make handoff` writes the 1.125 GHz grade's GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
both modes (`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`, and
`make handoff-1g25` the 1.25 GHz grade's to `build/1g25/handoff/`. These are the views of release 1.2.
`make handoff-eco` and `make handoff-eco-1g25` write those of release 1.3 (the ECO levels) to
`build/eco/handoff/` and `build/1g25/eco/handoff/`. The LEF and both Liberty files of each level are
committed, under `views/`, `views/1g25/`, `views/eco/` and `views/1g25/eco/`, with the Liberty named
after the level (`flambeau_attn_ss.lib`, `flambeau_attn_1g25_ss.lib`, `flambeau_attn_eco_ss.lib`,
`flambeau_attn_1g25_eco_ss.lib` and their FF twins), and each level's sign-off checks that they equal
the rebuilt ones. The cell is `flambeau_attn` in all four, and `make check-footprint` holds the LEF of
every level but the first equal to `views/flambeau_attn.lef`. `doc/integration.rst` says what the
cluster's top must provide and may assume for each grade and release.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench and behavioural models of the memories and the clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (see its README) |
| `eco/` | patches of release 1.3 (RTL, model, testbench, cases), their generator, and the digests of release 1.2's layouts |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `constraints/` | SDC for the `func` and `shift` modes, and each grade's period and budgets |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration of each grade and ECO level, and the locked limits |
| `views/` | committed LEF and SS and FF Liberty of each grade and ECO level, written by `make views` (`-1g25`, `ECO=1`) |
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
`signoff run --only lock,design,bench,coverage,mutants`, runs the patched testbench of release 1.3 on
the patched RTL (`make bench-eco`, `--only lock,design,bench` of the ECO level), runs the flow through
placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), proves the placed netlist equal to the RTL, runs `signoff run --early` on the
placed design and checks the floorplan and scan targets. It then places the 1.25 GHz grade and runs its
early sign-off and floorplan check too.

Each grade has two levels. The first is the layout of release 1.2, built from the committed RTL and
flow. The second is its metal-only ECO, release 1.3: `make eco` (or any target with `ECO=1`) applies
the patches in `eco/` to a copy of the sources in `build/eco/src`, synthesizes that copy, rebuilds the
grade's release 1.2 layout and stops unless its DEF has the digest in `eco/base_1g125.sha256`
(`eco/base_1g25.sha256`), then runs `flow/eco.tcl` on it and writes the ECO level's layout, GDS and
timing (`make eco-timing` reports the patch's paths).

`make signoff` rebuilds both levels of the grade to GDS and the hand-off views, runs the whole sign-off
of each, then the project's own checks on each: the scan shift simulation through every chain, the
four-state simulation (`make xcheck`), idle power, the SLVT share, the outline (on the grid stage, and
with the pins, layers and chains on an ECO's final layout), the timing models against the block
(`make check-model-ss`, `make check-model-ff`), the spare groups (`make check-spares`), and for every
level but the first the footprint against the 1.125 GHz LEF (`make check-footprint`).
`make signoff SIGNOFF_FLAGS=--record` renews the levels' rows of `runs/signoff.csv`. `make release`
does the same from a clean build with the release bars of the sign-off command, which compare the
figures with `runs/signoff.csv`. `make signoff-level` and `make release-level` do one level only.
`make path-classes` gives the worst setup path at SS of each path class (`CLASS_STAGE=placed`, `cts`
or `routed`), `make hold-classes` breaks the routed block's hold cells down by endpoint, and
`scripts/ir_split.py` splits the static drop by layer. `make eco-cases` writes `eco/cases.patch` again
from the patched case generator.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: in each level 661 to 663 of its 47,170 compare points rest
  on random cycles. The done register of release 1.3 is among the proved points, and `equiv` proves the
  patched netlist against the synthesized patched RTL in full. The equivalence check of the placed
  netlist in CI is a full proof.
- Three control mutants survive within the bar, in both releases; `runs/mutants.rst` gives why no port
  shows them. No drawn mutant landed in the new `done` logic of release 1.3.
- The bench bounds 65 of the 137 error events of its `errors` run to 16 edges. The other 67 (besides
  the aborts) follow a token that the engine may hold, and the ports do not show when the engine takes
  their beat, so they are matched and counted only (`runs/bench_bounds.rst`). The abort's error pulse
  came exactly 2 edges after its `done` in every run of release 1.3, so the bound of D + 2 + N was
  never reached, and the bench's N counts beats that the engine may not have judged yet.
- A layer whose token order never completes and that no configuration packet follows gives no `done`
  in any release; the integration notes require a sequencer time-out.
- The timing models' output slacks differ from the block's by up to 4.4 ps (1.125 GHz) and
  4.5 ps (1.25 GHz) at SS, within the 5 ps bar, because a model cannot carry the credit for the clock
  root that the outputs share with the reference register.
- The models' clock-to-output arcs do not include the block's OCV derates, so the top must derate the
  block's instance as it derates its own cells (`doc/integration.rst`).
- The two grades have the same footprint but not the same boundary timing, so a top that changes grade
  must be timed again with the other grade's Liberty and its tree balanced to that grade's insertion.
- Release 1.2 needs 3,340 and 3,635 hold cells, against 2,730 and 3,206 in release 1.1, since its tree
  clocks the memories up to 17 ps later at FF (`runs/spares.rst`).
- Sign-off's drc check counts 59,678 and 59,684 markers (1.125 GHz, releases 1.2 and 1.3) and 61,362
  and 61,368 (1.25 GHz) in rules that stock blocks break too, and does not judge them.
- `make release` signs off both levels of a grade in one run. It was run as its two halves: the base
  levels at f3c0616 (release 1.2) and the ECO levels at 9aefe4a, whose RTL, testbench, cases, model,
  constraints, base flow scripts and base configurations are those of f3c0616. Each ECO release run
  rebuilt the base and found release 1.2's digest.
