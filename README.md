# Flambeau-ATTN

Flambeau-ATTN is the divided space-time attention engine of a video NPU, hardened as one flat macro on
ASAP7 in two speed grades, 1.125 GHz (889 ps at SS, 0.63 V, 100 C) and 1.25 GHz (800 ps at SS), with
the same outline, pins and function, in a compact derivative of the 1.125 GHz grade in a smaller
die (`flambeau_attn_compact`, 262.44 x 131.22 um), and in a memory derivative of the 1.125 GHz grade
whose key and value stores are built of 256x256 memories, with the grade's footprint
(`flambeau_attn_kv256`). It takes INT8 query, key and value tokens (head
dimension 64) on a 256-bit AXI4-Stream, attends each frame over its patches (spatial mode) or each patch
over its frames (temporal mode), and returns INT8 tokens on a second 256-bit stream with a `done` pulse.
Sixteen score lanes read keys through a 16 x 16-byte transpose array, a BF16 softmax feeds sixteen PV
lanes, requantization is bit-exact to the reference model, and a corner turn reorders temporal output
frame-major. Ten SRAM macros hold keys, values, scores and output, six in the memory derivative.

![Placed layout: memories along the north edge, cell density below, M9 supply straps](doc/layout_placed.png)

The routed layout, with the memories, the logic band, the spare groups, the pins and the power mesh
drawn apart, is in `doc/layout.png`, that of the 1.25 GHz grade in `doc/layout_1g25.png` and that of
the compact derivative in `doc/layout_compact.png` and that of the memory derivative in
`doc/layout_kv256.png`:

![Memory derivative, routed: six memories, logic band, spare groups, pins and mesh](doc/layout_kv256.png)

The pictures are written by `make picture` and `make layout-picture` (`-1g25`, `-compact`, `-kv256`)
from the flow's DEF.

## Status

**Release 1.8 (the memory derivative's clock and the surviving mutants): every level keeps its
layout; both surviving control mutants are proved to change no output after the interface's
reset.** The release commit is 773dfe7. Its four release runs, `make release`, `make release-1g25`,
`make release-compact` and `make release-kv256` in clean checkouts of that commit with one
sign-off at a time, each gave SIGNOFF PASS with the release bars (31 passed, record 25 of 25) and
passed every project check, each level's rebuilt layout with the digest of its file in `eco/`
(runs `release_1_8`, `release_1_8_1g25`, `release_1_8_compact`, `release_1_8_kv256`,
`runs/release_1_8.rst`). Release 1.8 is signed off in all four levels. Later commits change
records and documents only.

- Memory derivative: laid out again with its memory buffers one level higher and the sizing step
  with registers, from release 1.6's placement (`runs/memory_clock.rst`). Two layouts met the
  memory clock (+3.1 and +3.3 ps after the insertion at FF, target 11.0 ps) and the memory-input
  hold cells (806 and 803, target 824), but drew 20.075 and 20.066 mW of standard cells at full
  load, over the 20.064 mW that a new layout may draw (release 1.6's 20.053 mW plus 0.011 mW).
  Neither was taken: the derivative keeps release 1.6's layout, views, digest and settings, no
  level sets the clock check's memory bar, and both targets stay listed as missed
  (`signoff/pending`).
- The tree stage was read step by step on both settings (`make tree-steps-kv256`). The two runs give
  the same path into the PV accumulators up to the tree stage's setup repair, where they part; on
  global routes four PV ends then fall under the 40 ps margin, and the repair there resized 6,999
  cells in one sizing pass. The same repair in small steps lifted them with 23 cells (the second
  layout), which was not enough for the cap. That setting stayed in a scratch branch, so release
  1.8 changes no layout script.
- Surviving mutants: `mac_valid` without its `rst || flush` and `kv_wr_valid` without
  `rst | act_start` are proved equal to the design at their units' outputs, from an arbitrary
  start state that both copies share, after the interface's reset of three cycles, the second in
  both the grades' and the memory derivative's source (`make mutant-proofs`, about 2.5 minutes,
  `runs/mutants.rst`). The induction is closed with strengthening invariants, proved first, and
  rests on the assumptions and cuts that the record lists. A companion mutant in each unit that
  drops a reset term is found to differ, and so is 102 under a one-cycle reset. CI now runs the
  proofs.
- The 1.125 and 1.25 GHz grades keep release 1.4's layouts and the compact derivative release
  1.7's.

The compact derivative's figures below come from `record_1_7_compact`, the memory derivative's from
`record_1_6_kv256` (commit 5fddc7d), and the grades' from release 1.4 (`record_1_4`,
`record_1_4_1g25` at commit c4ee2de); the release runs of 773dfe7 gave the same figures
(`runs/release_1_8.rst`).

### Releases

| Release | Commit | Rebuilt with | Content |
|---|---|---|---|
| 1.0 | 6a0c554 | `make release` | first sign-off, 1.125 GHz |
| 1.1 | 69cb198 | `make release`, `make release-1g25` | the 1.25 GHz grade |
| 1.2 | f3c0616 | `make release`, `make release-1g25` | spare cells |
| 1.3 | 9aefe4a | `make ECO=1 release`, `make ECO=1 release-1g25` | `done` at the end of an abort, metal-only |
| 1.4 | db0c793, 093d14e | `make release`, `make release-1g25` | release 1.3's change in the source, power recovery |
| 1.5 | 92a2f9e (grades), 6569603 (derivative) | `make release`, `make release-1g25`, `make release-compact` | the compact derivative, the grades as in 1.4 |
| 1.6 | d64e126 | `make release`, `make release-1g25`, `make release-compact`, `make release-kv256` | the memory derivative, the other levels as released |
| 1.7 | 12a763b | `make release`, `make release-1g25`, `make release-compact`, `make release-kv256` | the compact derivative with the sizing step, the other levels as released |
| 1.8 | 773dfe7 | `make release`, `make release-1g25`, `make release-compact`, `make release-kv256` | proofs of the surviving mutants, every level as released |

An earlier release is rebuilt in a clean checkout of its commit with the targets named. The lock now
holds release 1.4's testbench and cases and the limits files of both derivatives, so at the commits
of releases 1.0 to 1.5 `signoff lock` fails, and with it the lock check of their sign-off. At
92a2f9e and 6569603 (release 1.5) `signoff lock` was run and fails on the memory derivative's
limits file alone. Those layouts were not rebuilt at their own commits in this release. Release 1.7
carries release 1.4's layouts of both grades and release 1.6's layout of the memory derivative byte
for byte, and a new layout of the compact derivative: the digests of all four levels' final DEFs are
in `eco/`, and `make layout-digest` (`-1g25`, `-compact`, `-kv256`) checks them. Release 1.8 carries
all four of release 1.7's layouts byte for byte.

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

### Compact derivative (`flambeau_attn_compact`; runs `record_1_5_compact`, `record_1_7_compact`)

| Target | Limit | 1.125 GHz grade, release 1.4 | Compact, release 1.5 | Compact, release 1.7 |
|---|---|---|---|---|
| Outline (`die_area_um2`) | at most 34,437.5 um2, 2:1 | 310.500 x 155.250 um, 48,205 um2 | 262.440 x 131.220 um, 34,437 um2 | the same |
| Utilization at the floorplan (`make outline`) | at most 65.0% | 46.17% | 64.88% | 64.88% |
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 82.9 mW | 83.2 mW | 82.8 mW |
| Standard cells at full load (idle-power check) | at most 20.49 mW | 20.49 mW | 20.82 mW (missed) | 20.498 mW (missed) |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +68.9 / +160.7 / +199.7 ps | +72.4 / +180.1 / +220.2 ps | +40.6 / +148.9 / +197.4 ps |
| Setup, shift, SS | 0 ps or more | +581.8 ps | +593.6 ps | +594.1 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +7.5 / +9.9 / +12.3 ps | +7.8 / +13.4 / +17.3 ps | +8.3 / +13.4 / +17.4 ps |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 234.4 ps | 228.6 ps | 228.6 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 25.4 / 33.9 ps | 33.0 / 35.7 ps | 33.2 / 36.0 ps |
| Port-register skew, worst corner | at most 44.5 ps | 18.5 ps | 24.6 ps | 25.9 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 2,409 | 2,422 | 2,387 |
| Utilization after routing |  | 50.7% (51,362 cells, 9,333 um2) | 70.9% (50,700 cells, 9,253 um2) | 70.5% (9,205 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.0 um, 1.73% | 16.4 um, 1.21% | 16.4 um, 1.21% |
| Static IR drop, VDD / VSS | at most 3% | 1.72% / 1.79% | 1.78% / 1.72% | 1.78% / 1.72% |
| SLVT share | at most 25% of cells | 9.5% (4,857 of 51,362) | 11.4% (5,760 of 50,700) | 3.7% (1,900 of 50,668) |
| Idle standard-cell power | at most 15% of full load | 1.7% | 1.5% (0.321 mW against 20.820 mW) | 1.3% (0.267 mW against 20.498 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,826 (15,152 registers) | 43,826 (15,152 registers) | 43,826 |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.6 / 2.6 ps | 4.4 / 2.5 ps | 4.4 / 2.5 ps |

Release 1.7's record run `record_1_7_compact` gave SIGNOFF PASS (30 passed, faults 6 of 6); sign-off's
drc check found 51,936 markers in rules that stock blocks break too, which it does not judge. The
clock slew check passed and its figure was not read again.

The derivative's bumps follow the grades' feed rule, which gives its die 15 VDD and 10 VSS bumps,
with the 1.125 GHz grade's macro power. Its mutant figures are those of release 1.5's bench, which
the grades share.

### Memory derivative (`flambeau_attn_kv256`; run `record_1_6_kv256`)

| Target | Limit | 1.125 GHz grade, release 1.4 | Memory derivative |
|---|---|---|---|
| Memories | six, K and V stores in `fakeram7_256x256` | ten | six |
| Outline (`die_area_um2`) and footprint | 48,205.0 to 48,205.3 um2, equal to `views/flambeau_attn.lef` | 310.500 x 155.250 um | 310.500 x 155.250 um, equal |
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 82.9 mW | 67.9 mW |
| Standard cells at full load (idle-power check) | at most 20.49 mW | 20.49 mW | 20.05 mW (20.24 mW before the recovery stage) |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +68.9 / +160.7 / +199.7 ps | +40.2 / +155.1 / +210.5 ps |
| Setup, shift, SS | 0 ps or more | +581.8 ps | +583.7 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +7.5 / +9.9 / +12.3 ps | +6.3 / +15.3 / +22.1 ps |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 234.4 ps | 226.6 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 25.4 / 33.9 ps | 26.9 / 28.0 ps |
| Port-register skew, worst corner | at most 44.5 ps | 18.5 ps | 16.9 ps |
| Clock slew at TT | at most 60 ps | 39.8 ps | 38.9 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 2,409 | 3,580 |
| Utilization after routing |  | 50.7% (51,362 cells, 9,333 um2) | 50.5% (52,182 cells, 9,371 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.0 um, 1.73% | 14.0 um, 1.66% |
| Static IR drop, VDD / VSS | at most 3% | 1.72% / 1.79% | 1.23% / 1.69% |
| SLVT share | at most 25% of cells | 9.5% (4,857 of 51,362) | 3.8% (2,006 of 52,182) |
| Idle standard-cell power | at most 15% of full load | 1.7% | 1.5% (0.301 mW against 20.053 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,826 (15,152 registers) | 43,856 (15,236 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.6 / 2.6 ps | 4.7 / 2.4 ps |

Most of the drop in total power is the memory views': they charge every clock edge of every macro
and nothing for a read, so four fewer macros save 12.6 mW there. By the locked macro powers of the
static drop analysis the six memories take 28.7 mW against the grade's 30.7 mW. The mutant figures
are those of the derivative's own source.

The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail,
with each grade's macro power (3.0, 5.5 and 1.2 mW at 1.125 GHz; 3.4, 6.2 and 1.4 mW at 1.25 GHz).
Power is at TT on the workload at the grade's own clock. The memories have typical views only, so
timing, power and IR figures that pass through them are estimates (sign-off derates them by 10%),
and their power (62.5 mW of the 82.9 mW at 1.125 GHz) does not follow their enables.

## Hand-off views

`make handoff` writes the 1.125 GHz grade's GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
both modes (`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`,
`make handoff-1g25` the 1.25 GHz grade's to `build/1g25/handoff/`, `make handoff-compact` the
compact derivative's to `build/compact/handoff/` and `make handoff-kv256` the memory derivative's to
`build/kv256/handoff/`. The LEF and both Liberty files of each level are committed, under `views/`,
`views/1g25/`, `views/compact/` and `views/kv256/`, with the Liberty named after the level
(`flambeau_attn_ss.lib`, `flambeau_attn_1g25_ss.lib`, `flambeau_attn_compact_ss.lib`,
`flambeau_attn_kv256_ss.lib` and their FF twins), and each level's sign-off checks that they equal
the rebuilt ones. The cell is `flambeau_attn` in all four, and `make check-footprint` (`-1g25`,
`-kv256`) holds the 1.25 GHz and the memory derivative's LEF equal to `views/flambeau_attn.lef`.
The compact derivative's footprint is its own, so a top takes its LEF and Liberty, places it in its
own outline and balances its tree to its insertion. The memory derivative drops into the grade's
place, with its own Liberty (`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench and behavioural models of the memories and the clock gate (locked) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (see its README; locked) |
| `tests/faults/` | the script that builds the hold check's bad layout |
| `tests/proofs/` | the units that the mutant proofs compare |
| `eco/` | digests of the current release's final layouts, for the next metal-only change |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `constraints/` | SDC for the `func` and `shift` modes, and each grade's period and budgets |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `views/` | committed LEF and SS and FF Liberty of each level, written by `make views` (`-1g25`, `-compact`, `-kv256`) |
| `scripts/` | the project's own checks |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Every result goes to `build/`, which may be a link to a cache
folder. The 1.125 GHz grade builds in `build/`, the 1.25 GHz grade in `build/1g25/`, the compact
derivative in `build/compact/` and the memory derivative in `build/kv256/`. Every target below builds
the 1.125 GHz grade, and the same target with the suffix `-1g25` (or `GRADE=1g25`) the 1.25 GHz
grade, with `-compact` (or `GRADE=compact`) the compact derivative and with `-kv256`
(`GRADE=kv256`) the memory derivative, side by side. The compact derivative takes the 1.125 GHz
grade's design description and constraints, and the layout settings of `flow/compact.tcl` over the
common ones. The memory derivative takes the grade's constraints, `design_kv256.json` with its
define, and `flow/kv256.tcl`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, runs the flow through placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design and checks
the floorplan and scan targets. Beside it, in four jobs, it places the other three levels and runs
their early sign-off and floorplan check, and for the memory derivative also its testbench,
coverage, mutants and equivalence check on its own source, and it runs the mutant proofs.

The layout stages are floorplan, grid, scan, placement, clock tree, routing (with the routed repair),
power recovery (`flow/power_recovery.tcl`), which turns SLVT cells whose paths keep slack over the
routed margin into LVT where a level's settings turn it on and else passes the database on, and the
hold cell stage (`flow/hold_trim.tcl`), which takes out or shrinks the hold cells that their paths do
without and then fills the rows. `make signoff` rebuilds the grade to GDS and the hand-off
views, runs the whole sign-off, then the project's own checks: the scan shift simulation through
every chain, the four-state simulation (`make xcheck`), idle power, the SLVT share, the outline on the
grid stage, the timing models against the block (`make check-model-ss`, `make check-model-ff`), the
spare groups (`make check-spares`), the clock tree's insertion and balanced skew (`make check-clock`),
the hold cells (`make check-hold-cells`), the layout's digest (`make layout-digest`) and, for the
1.25 GHz grade and the memory derivative, the footprint against the 1.125 GHz LEF
(`make check-footprint`). The floorplan check
holds the grades and the memory derivative at no more than 47.5% at the floorplan and the compact
derivative at no more than 65.0%.
`make signoff SIGNOFF_FLAGS=--record` renews the grade's rows of `runs/signoff.csv`, and
`make release` does the same from a clean build with the release bars of the sign-off command, which
compare the figures with `runs/signoff.csv`. `make power-breakdown` splits the standard-cell power of
the workload by class, `make clock-activity` lists the registers that the clock loads while their
value stays, `make path-classes` gives the worst setup path at SS of each path class
(`CLASS_STAGE=placed`, `cts` or `routed`), `make hold-classes` breaks the routed block's hold cells
down by endpoint, `scripts/ir_split.py` splits the static drop by layer, `scripts/bump_feed.py`
writes the bump feed of a layout's M9 straps and `scripts/channel_usage.py` counts the cells in the
channels of the memory row. `make mutant-proofs` runs the proofs of the surviving mutants (about 2.5
minutes), and `make tree-steps` reads the tree stage and the repair on global routes step by step.
`make layout-digest-write` renews the digests in `eco/` after a new release.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: some of its compare points rest on random cycles. The
  equivalence check of the placed netlist in CI is a full proof.
- Two mutants survive the bench within the bars, in the control draw: `mac_valid` without its
  `rst || flush` and `kv_wr_valid` without `rst | act_start`. `make mutant-proofs` proves each equal
  to the design at its unit's outputs, from an arbitrary start state after the interface's reset of
  at least three cycles, the second in both the grades' and the memory derivative's source. The
  proofs are of the units, not the block, and rest on the assumptions and cuts of
  `runs/mutants.rst`: the reset model of the proof unit, `tok_valid` low after a reset edge (read
  from `axis_in.sv`, not proved), macro read data and lane products cut to values equal in both
  copies. Their searches for a difference are bounded at 24 cycles. The second mutant does change
  an output under a one-cycle reset, shorter than the interface allows. The third survivor of
  release 1.4, `r3_product[14]` stuck at 1, is caught by the new case `random_3`. The locked bench
  takes at most twelve runs and reads new cases only as random seeds, so `+test=random +seed=3`
  (the layers of `random_2` and three more) took the place of `+test=random +seed=2`
  (`runs/mutants.rst`).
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
- Utilization at the floorplan is 46.17% in the grades, under the 47% at which their outline was
  sized at RTL freeze, since the gated RTL needs fewer cells. The floorplan check holds it from above
  only. The derivative is at 64.88% against its 65.0% with no tolerance, which leaves 41 um2 of cells
  for any later change of the shared RTL.
- Compact derivative: its standard cells draw 20.498 mW at full load, over release 1.4's 20.49 mW
  (20.487 mW), the one target it misses (`signoff/pending`, as a row of the project's own). Three
  attempts were made: eight layouts with other settings (release 1.5, 20.69 to 21.24 mW where measured), the
  routed threshold swaps (release 1.6, 20.50 mW on release 1.5's layout) and the sizing step
  (release 1.7). Scratch runs of the step with a sixth step or with fewer take-backs kept more cells
  smaller and drew 20.504 and 20.502 mW against 20.493 mW with five steps, and the released layout
  draws 20.498 mW (`runs/downsizing.rst`):
  the figures move by about 0.01 mW with the routed repairs that each round calls.
- Compact derivative: only the first floorplan's memory row was laid out. Taking the score memory or
  the corner turn off the row was judged from the first layout's path classes, where the key and
  score paths keep more slack than the PV multiplier, and not run.
- `scripts/ir_split.py` rebuilds the derivative's VSS grid to 0.01 mV at the worst pin but differs
  from the ir check by up to 1.19 mV near one bump, over its 0.5 mV bar, so its split on VSS stands
  on the worst pin alone.
- Sign-off's drc check counts markers in rules that stock blocks break too (62,316 at 1.125 GHz,
  61,441 in the memory derivative) and does not judge them.
- Memory derivative: its memories' clock arrives up to 20.0 ps after the registers' insertion at FF
  (target 11.0 ps, `make check-clock-kv256` with `clock_memory_late_max`) and its memory inputs take
  1,802 hold cells (target 824), both missed in the release. The cause is the K store's far tap
  (`runs/memory_clock.rst`). Its memory buffers one level higher met both targets in five layouts
  of release 1.7 and two of release 1.8, and none drew 20.064 mW of standard cells or less (best
  20.058 mW in release 1.7, 20.066 mW in release 1.8 with the sizing step's later rules). The runs
  part at the tree stage's setup repair, whose choices no setting was found to repeat. So the
  derivative keeps release 1.6's layout, and no level sets the clock check's memory bar.
- The route stage's repair on global routes also pads hold: on release 1.6's placement of the
  memory derivative it inserted 1,947 hold buffers at one level of memory buffers, up to its buffer
  limit, although the flow means to pad hold only on the routed block (`runs/memory_clock.rst`).
  The grades' databases were not read for it.
- 1.25 GHz grade: its memory inputs take 1,408 hold cells, with K banks late through their tap and
  V banks 0 and 1 through wires of 110 and 98 um. One level higher in a scratch run moved the K
  banks earlier but not V bank 0, and the hold cell stage stopped on a requant path at +3.6 ps
  (`runs/memory_clock.rst`); its layout stays released.
- Memory derivative: the SS timing model's output setup is 4.7 ps under the block's, near the 5 ps
  bar, for the same cause as in the grades.
- The sizing step saves mostly in the registers that the routed repair left large. Smaller inverters
  and buffers on long wires saved nothing, and drivers of hold cells and memory pins keep their size,
  since the hold cell stage after the step may take out the hold cell that shields the wire.
- Memory derivative: the static drop was analysed by sign-off on the routed layouts only, not on the
  floorplan, since the grid and bump feed are the grade's and the memories draw less.
