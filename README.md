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
drawn apart, is in `doc/layout.png`, and that of the 1.25 GHz grade in `doc/layout_1g25.png`. The
pictures are written by `make picture` and `make layout-picture` (`-1g25`) from the flow's DEF.

## Status

**Release 1.4 (power recovery): both grades draw less power in the same footprint.** Release 1.3's
change (`done` at the end of an abort) is now in the source, and the ECO levels have left main. The
standard cells draw 20.5 mW at 1.125 GHz and 23.0 mW at 1.25 GHz at TT on the workload, against
27.8 and 31.5 mW on the first layout of the new source, by the idle-power check's full-load figure
(`make power-breakdown`, `runs/power_recovery.rst`). Most of the saving comes from 49 new scan clock
gates on register groups that the workload leaves idle. The clock tree was planned for the
floorplan, and its insertion at SS fell from 301.5 to 234.4 ps (289.8 to 221.3 ps at 1.25 GHz). A
new layout stage takes out or shrinks the hold cells that their paths do without. In a clean
checkout of commit db0c793, `make release` gave **SIGNOFF PASS** with the release bars (31 passed,
record 25 of 25; run `release_1_4`), and every project check passed. In a clean checkout of commit
093d14e, `make release-1g25` gave **SIGNOFF PASS** with the release bars (31 passed, record 25 of 25;
run `release_1_4_1g25`), and every project check passed. The two commits differ only in the 1.25 GHz grade's record rows,
and later commits change only documents and run records. Each release run rebuilt its grade's
layout with the digest in `eco/`. No row is pending: the project has no `signoff/pending`, and
`tb/pending` is the locked `*`.

The figures below come from the record runs `record_1_4` and `record_1_4_1g25` at commit c4ee2de
(`make signoff SIGNOFF_FLAGS=--record`) and the project's checks in the same runs.

### Releases

| Release | Commit | Rebuilt with | Content |
|---|---|---|---|
| 1.0 | 6a0c554 | `make release` | first sign-off, 1.125 GHz |
| 1.1 | 69cb198 | `make release`, `make release-1g25` | the 1.25 GHz grade |
| 1.2 | f3c0616 | `make release`, `make release-1g25` | spare cells |
| 1.3 | 9aefe4a | `make ECO=1 release`, `make ECO=1 release-1g25` | `done` at the end of an abort, metal-only |
| 1.4 | db0c793, 093d14e | `make release`, `make release-1g25` | release 1.3's change in the source, power recovery |

An earlier release is rebuilt in a clean checkout of its commit with the targets named. The lock now
holds release 1.4's testbench, cases and limits, so at the commits of releases 1.0 to 1.3 `signoff
lock` fails, and with it the lock check of their sign-off. At 9aefe4a and f3c0616 `signoff lock`
was run and failed on the 8 files that release 1.4 changed. Their layouts were not rebuilt again in
this release. The layout of release 1.4 is rebuilt byte for byte from the committed files: the
digests of both grades' final DEFs are in `eco/`, and `make layout-digest` checks them.

A change that needs a new register is a respin: there is no spare flop, since every flop must be a
scan flop on a chain and a sink of the tree (*Flambeau-ATTN Specification*, section Spare cells).

### 1.125 GHz grade (`flambeau_attn`; runs `release_1_2`, `record_1_4`)

| Target | Limit | Release 1.2 | Release 1.4 |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 90.4 mW | 82.9 mW |
| Standard cells at full load (idle-power check) | at most 25.3 mW | 28.1 mW | 20.5 mW |
| Clock tree, leakage (breakdown) |  | 5.9 mW, 0.11 mW (first layout) | 4.3 mW, 0.14 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +93.0 / +187.2 / +236.0 ps | +68.9 / +160.7 / +199.7 ps |
| Setup, shift, SS | 0 ps or more | +506.7 ps | +581.8 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +10.1 / +17.7 / +24.7 ps | +7.5 / +9.9 / +12.3 ps |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 301.5 ps (every register) | 234.4 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 44.4 ps (every register, SS) | 25.4 / 33.9 ps |
| Port-register skew, worst corner | at most 44.5 ps | 24.1 ps | 18.5 ps |
| Clock slew at TT | at most 60 ps | 41.7 ps | 39.8 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 3,340 | 2,409 |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um | 310.500 x 155.250 um |
| Footprint against `views/flambeau_attn.lef` | equal | equal | equal |
| Utilization after routing |  | 51.6% (55,370 cells, 9,779 um2) | 50.7% (51,362 cells, 9,333 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.0 um, 1.66% | 14.0 um, 1.73% |
| Static IR drop, worst rail | at most 3% | 1.70% | 1.79% |
| SLVT share | at most 25% of cells | 8.1% | 9.5% (4,857 of 51,362) |
| Idle standard-cell power | at most 15% of full load | 1.2% | 1.7% (0.342 mW against 20.487 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,030 (15,152 registers) | 43,826 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.4 / 2.3 ps | 4.6 / 2.6 ps |

### 1.25 GHz grade (`flambeau_attn_1g25`; runs `release_1_2_1g25`, `record_1_4_1g25`)

| Target | Limit | Release 1.2 | Release 1.4 |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Total power at TT (`power_mw`) | at most 98.1 mW | 101.3 mW | 92.8 mW |
| Standard cells at full load (idle-power check) | at most 28.4 mW | 31.6 mW | 23.0 mW |
| Clock tree, leakage (breakdown) |  | 7.1 mW, 0.14 mW (first layout) | 5.0 mW, 0.18 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +56.5 / +134.7 / +174.4 ps | +46.6 / +124.3 / +164.1 ps |
| Setup, shift, SS | 0 ps or more | +435.0 ps | +501.6 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +10.7 / +18.6 / +25.3 ps | +6.5 / +14.3 / +16.7 ps |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 289.8 ps (every register) | 221.3 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 66.4 ps (every register, SS) | 31.9 / 35.6 ps |
| Port-register skew, worst corner | at most 40.0 ps | 17.9 ps | 22.4 ps |
| Clock slew at TT | at most 60 ps | 30.9 ps | 36.5 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 3,635 | 3,568 |
| Outline and footprint | equal to `views/flambeau_attn.lef` | equal | equal |
| Utilization after routing |  | 51.8% (56,203 cells, 9,846 um2) | 50.9% (52,612 cells, 9,425 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.1 um, 1.65% | 13.9 um, 1.72% |
| Static IR drop, worst rail | at most 3% | 2.09% | 1.96% |
| SLVT share | at most 25% of cells | 8.2% | 14.4% (7,578 of 52,612) |
| Idle standard-cell power | at most 15% of full load | 1.0% | 1.7% (0.401 mW against 22.950 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,392 (15,152 registers) | 43,980 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.5 / 2.3 ps | 4.9 / 2.7 ps |

The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail,
with each grade's macro power (3.0, 5.5 and 1.2 mW at 1.125 GHz; 3.4, 6.2 and 1.4 mW at 1.25 GHz).
Power is at TT on the workload at the grade's own clock. The memories have typical views only, so
timing, power and IR figures that pass through them are estimates (sign-off derates them by 10%),
and their power (62.5 mW of the 82.9 mW at 1.125 GHz) does not follow their enables.

## Hand-off views

`make handoff` writes the 1.125 GHz grade's GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
both modes (`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`, and
`make handoff-1g25` the 1.25 GHz grade's to `build/1g25/handoff/`. The LEF and both Liberty files of
each grade are committed, under `views/` and `views/1g25/`, with the Liberty named after the grade
(`flambeau_attn_ss.lib`, `flambeau_attn_1g25_ss.lib` and their FF twins), and each grade's sign-off
checks that they equal the rebuilt ones. The cell is `flambeau_attn` in both, and
`make check-footprint` holds the 1.25 GHz LEF equal to `views/flambeau_attn.lef`. Release 1.4 keeps
the footprint of release 1.0, but its Liberty and its insertion are new in both grades, so a top
that takes it is timed again with these views and its tree balanced to the new insertion
(`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench and behavioural models of the memories and the clock gate (locked) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (see its README; locked) |
| `tests/faults/` | the script that builds the hold check's bad layout |
| `eco/` | digests of the current release's final layouts, for the next metal-only change |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `constraints/` | SDC for the `func` and `shift` modes, and each grade's period and budgets |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration of each grade, and the locked limits |
| `views/` | committed LEF and SS and FF Liberty of each grade, written by `make views` (`-1g25`) |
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
proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design and checks
the floorplan and scan targets. It then places the 1.25 GHz grade and runs its early sign-off and
floorplan check too.

The layout stages are floorplan, grid, scan, placement, clock tree, routing (with the routed repair)
and the hold cell stage (`flow/hold_trim.tcl`), which takes out or shrinks the hold cells that their
paths do without and then fills the rows. `make signoff` rebuilds the grade to GDS and the hand-off
views, runs the whole sign-off, then the project's own checks: the scan shift simulation through
every chain, the four-state simulation (`make xcheck`), idle power, the SLVT share, the outline on the
grid stage, the timing models against the block (`make check-model-ss`, `make check-model-ff`), the
spare groups (`make check-spares`), the clock tree's insertion and balanced skew (`make check-clock`),
the hold cells (`make check-hold-cells`), the layout's digest (`make layout-digest`) and, for the
1.25 GHz grade, the footprint against the 1.125 GHz LEF (`make check-footprint`).
`make signoff SIGNOFF_FLAGS=--record` renews the grade's rows of `runs/signoff.csv`, and
`make release` does the same from a clean build with the release bars of the sign-off command, which
compare the figures with `runs/signoff.csv`. `make power-breakdown` splits the standard-cell power of
the workload by class, `make clock-activity` lists the registers that the clock loads while their
value stays, `make path-classes` gives the worst setup path at SS of each path class
(`CLASS_STAGE=placed`, `cts` or `routed`), `make hold-classes` breaks the routed block's hold cells
down by endpoint, and `scripts/ir_split.py` splits the static drop by layer.
`make layout-digest-write` renews the digests in `eco/` after a new release.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: some of its compare points rest on random cycles. The
  equivalence check of the placed netlist in CI is a full proof.
- Three mutants survive within the bars: `r3_product[14]` stuck at 1 (all modules), and in the
  control draw `mac_valid` without its `rst || flush` and `kv_wr_valid` without `rst | act_start`.
  The first two are new draws of release 1.4: applied by hand to the RTL of release 1.3, all twelve
  runs passed there too. The testbench is locked, so no run was added for them (`runs/mutants.rst`).
- The bench bounds 65 of the 137 error events of its `errors` run to 16 edges. The other 67 (besides
  the aborts) follow a token that the engine may hold, and the ports do not show when the engine takes
  their beat, so they are matched and counted only (`runs/bench_bounds.rst`). The abort's error pulse
  came exactly 2 edges after its `done` in every run, so the bound of D + 2 + N was never reached.
- A layer whose token order never completes and that no configuration packet follows gives no `done`;
  the integration notes require a sequencer time-out.
- The timing models' output slacks are up to 4.6 ps (1.125 GHz) and 4.9 ps (1.25 GHz) under the
  block's at SS, within the 5 ps bar, because a model cannot carry the credit for the clock root
  that the outputs share with the reference register. With the root gate at the centre of the band
  that credit was 7 ps, so the root gate stands at the pin (`runs/power_recovery.rst`).
- The models' clock-to-output arcs do not include the block's OCV derates, so the top must derate the
  block's instance as it derates its own cells (`doc/integration.rst`).
- Sign-off's hold at FF is +7.5 ps at 1.125 GHz (+6.5 ps at 1.25 GHz), against +10.1 ps in
  release 1.2, since the hold cell stage keeps 10.5 ps in the flow's extraction (14 ps on the
  input-port paths) and sign-off reads up to 3 ps less.
- The SLVT cells rose from 3,319 to 4,857 at 1.125 GHz, since the setup repairs after the tree take
  SLVT cells again; leakage is 0.7% of the standard-cell power at TT. RVT cells were not tried.
- Utilization at the floorplan is 46.17%, under the 47% at which the outline was sized at RTL freeze,
  since the gated RTL needs fewer cells. The floorplan check holds it from above only.
- Sign-off's drc check counts markers in rules that stock blocks break too (62,316 at 1.125 GHz) and
  does not judge them.
