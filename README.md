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

**After release 1.10: the bench's case `random_3` also aborts layers in the cycle that holds a row's
last probability.** The fault of `rtl/softmax.sv:757` that drops the clear of `prob_valid` on
`rst || flush` passed all twelve runs, since no abort of the cases met a row end. The case now ends
with eight layers cut where the abort's flush meets a row's last probability, each aborted by a
small layer; with the fault applied to a copy of the RTL the run `+test=random +seed=3` fails on an
extra output beat, and `make fault-catch` holds that in CI. The RTL, constraints and layouts are
release 1.10's. Sign-off's function checks (`make bench`) on the new case passed in all four levels
at 2afb50d, with 30 of 30 and 19 of 20 mutants caught (`runs/mutants.rst`). The same fault through a
reset at a row end shows at the ports in a scratch copy of the testbench but is reached by no run of
the locked testbench, and stays a listed miss. A local CI run (`.ci/run` in a fresh clone with an empty HOME) passed
at 2fd5946 in 682 s, with `make fault-catch` in both sources; the later commits change records
and documents only.

**Release 1.10 (the derivatives' standard-cell power): both derivatives are laid out again and meet
their standard-cell target; the grades keep release 1.9's layouts.** The route stage's setup
repair on global routes takes the router's steps that change a few cells at a time in both
derivatives (`route_repair_few_cells`), and the compact derivative's tree stage takes clusters
within 100 um at a placement density of 0.68 (`flow/compact.tcl`); `runs/power_1_10.rst` gives
the cause of each level's rise and every attempt. The memory derivative draws 20.231 mW of
standard cells and the compact derivative 20.124 mW, against 20.49 mW. Their record runs,
`record_1_10_kv256` at d286a2b and `record_1_10_compact` at 8c6fc28, gave SIGNOFF PASS (30 passed,
faults 6 of 6) and passed every project check. The memory derivative's release run (`make
release-kv256` in a clean clone of 47dac65, whose later commits change only the compact
derivative's settings, views and records and the documents) gave SIGNOFF PASS with the release bars (record 27 of
27, faults 6 of 6, lock 3 of 3), passed every project check and rebuilt the layout with its
released digest, and so did the compact derivative's (`make release-compact` in a clean clone of
9e20acb, the release commit). The 1.125 and 1.25 GHz grades were
rebuilt with the new route stage from empty build folders with their released digests, so they
keep release 1.9's layouts, views and sign-offs. A local CI run (`.ci/run` in a fresh clone with
an empty HOME) passed at 3998036 in 601 s. Release 1.9's status follows.

**Release 1.9 (the tile boundary at two frames, the beats behind a held configuration packet, the
memories' check derate and `scan_en` timing): every level is laid out again with the mended RTL
and constraints.** The release commit is 26f0715. Each level's record run on its
new layout gave SIGNOFF PASS (30 passed, every fault caught) and passed every project check, one
sign-off at a time: `record_1_9` and `record_1_9_1g25` at b9037e7, `record_1_9_kv256` at 3c83e3e
and `record_1_9_compact` at a36b7de (`runs/release_1_9.rst`). The release runs, `make release`,
`make release-1g25`, `make release-compact` and `make release-kv256` in clean clones of 243e5de
(records only after 26f0715), each gave SIGNOFF PASS with the release bars (record 27 of 27, every
fault caught) and passed every project check, and each rebuilt layout has its released digest.
Targets of the project's own that the layouts miss are listed below and in `signoff/pending`.

- Temporal mode: with four frames or fewer, consecutive tiles take separate halves of the corner
  turn's slots, so rows continue every 64 cycles across tile boundaries; at F = 2 every boundary
  cost 16 cycles before. The bench's `tile_boundary` test (after `temporal`) holds a layer of
  F = 2 and 16 tiles to 64 cycles a row.
- Input: no beat is taken while the token register holds a configuration packet, held behind a
  completed layer or aborting one, so at most two beats are transferred behind it and their errors
  are judged after the `done` (*Flambeau-ATTN Interface*, sections Errors and Layers and abort).
  The tests `held_config` (after `back_to_back`) and `abort_held` (after `aborts`) hold both.
- Constraints: the memories' setup and hold checks take the 10% derate (55 ps), as their delays
  did, which takes 1,063 hold cells at the 1.125 GHz grade's memory inputs against 749 at 50 ps.
  `scan_en` is timed in the shift mode with the scan ports' 2 ns budget in place of its case
  analysis, and every Liberty model carries its setup and hold arcs, which the model check
  compares with the block.
- Compact derivative: the hold cell stage puts a delay cell on the branch of a path that the routed
  repair leaves under its margin (an adder input whose end also closes a carry chain).
- Memory derivative: release 1.10's layout keeps release 1.6's tree settings. Its latest memory
  clock (+19.5 ps after the insertion at FF, target 11.0 ps) and its memory-input hold cells
  (1,413 at the 55 ps check, target 824) miss the project's targets and stand in
  `signoff/pending`.

The bounds of *Flambeau-ATTN Specification*, section Throughput, on the spatial frame change and
the length of a temporal layer hold on all 3,840 legal layer shapes in both sources (`make
throughput` and `make throughput-kv256` at 6a22ca1, `runs/throughput.rst`).

The figures below come from the record runs of release 1.9 (`runs/release_1_9.rst`), which the
release runs repeated, the derivatives' release 1.10 columns from `record_1_10_kv256` and
`record_1_10_compact` (`runs/power_1_10.rst`), and those of the earlier releases from their runs as
named. The breakdown rows of release 1.9 come from `make power-breakdown` on the release runs'
builds, and the derivatives' of release 1.10 from `make power-breakdown-compact` and
`-kv256` on the record runs' builds (`runs/power_1_10.rst`).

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
| 1.9 | 26f0715 | `make release`, `make release-1g25`, `make release-compact`, `make release-kv256` | the tile boundary at two frames, beats behind a held packet, the memories' check derate and `scan_en` timing; every level laid out again |
| 1.10 | 9e20acb | `make release`, `make release-1g25`, `make release-compact`, `make release-kv256` | both derivatives laid out again: the few-cells repair on global routes in both, and the compact derivative's tree clusters and placement density; the grades as released |

An earlier release is rebuilt in a clean checkout of its commit with the targets named. The lock
holds the models of the memories and the clock gate, the cases and the limits files of all four
levels, so at the commits of releases 1.0 to 1.5 `signoff lock` fails, and with it the lock check
of their sign-off. At
92a2f9e and 6569603 (release 1.5) `signoff lock` was run and fails on the memory derivative's
limits file alone. Those layouts were not rebuilt at their own commits in this release. Release 1.7
carries release 1.4's layouts of both grades and release 1.6's layout of the memory derivative byte
for byte, and a new layout of the compact derivative: the digests of all four levels' final DEFs are
in `eco/`, and `make layout-digest` (`-1g25`, `-compact`, `-kv256`) checks them. Release 1.8 carries
all four of release 1.7's layouts byte for byte. Release 1.9 lays out all four levels again, and
release 1.10 the two derivatives, with release 1.9's layouts of both grades byte for byte;
`eco/` holds the digests of the current layouts. No ECO script or patch is in the tree: release 1.3's
metal-only change runs at 9aefe4a (`make ECO=1 release`), and its change is in the source from
release 1.4.

A change that needs a new register is a respin: there is no spare flop, since every flop must be a
scan flop on a chain and a sink of the tree (*Flambeau-ATTN Specification*, section Spare cells).

### 1.125 GHz grade (`flambeau_attn`; runs `record_1_4`, `record_1_9`)

| Target | Limit | Release 1.4 | Release 1.9 |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Temporal row across tiles, F = 2 (`bench_tile_boundary_row_cycles`) | at most 64 cycles | not measured | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 82.9 mW | 82.8 mW |
| Standard cells at full load (idle-power check) | at most 25.3 mW | 20.5 mW | 20.47 mW |
| Clock tree, leakage (breakdown) |  | 4.3 mW, 0.14 mW | 4.5 mW, 0.15 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +68.9 / +160.7 / +199.7 ps | +59.9 / +173.4 / +223.9 ps |
| Setup, shift, SS | 0 ps or more | +581.8 ps | +604.3 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +7.5 / +9.9 / +12.3 ps | +7.1 / +15.0 / +24.0 ps |
| Memory checks | 55 ps setup and hold with the derate | 50 ps timed | 55 ps |
| `scan_en` timed (shift mode) and in the models | both | neither | both |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 234.4 ps | 208.6 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 25.4 / 33.9 ps | 27.4 / 20.6 ps |
| Port-register skew, worst corner | at most 44.5 ps | 18.5 ps | 21.4 ps |
| Clock slew at TT | at most 60 ps | 39.8 ps | 37.0 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 2,409 | 3,037 (1,063 at memory inputs) |
| Outline (`die_area_um2`) | 48,205.0 to 48,205.3 um2 | 310.500 x 155.250 um | 310.500 x 155.250 um |
| Footprint against `views/flambeau_attn.lef` | equal | equal | equal |
| Utilization after routing |  | 50.7% (51,362 cells, 9,333 um2) | 50.7% (52,183 cells, 9,354 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.0 um, 1.73% | 14.1 um, 1.74% |
| Static IR drop, worst rail | at most 3% | 1.79% | 1.80% |
| SLVT share | at most 25% of cells | 9.5% (4,857 of 51,362) | 8.8% (4,603 of 52,183) |
| Idle standard-cell power | at most 15% of full load | 1.7% (0.342 mW against 20.487 mW) | 1.7% (0.341 mW against 20.467 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,826 (15,152 registers) | 43,799 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.6 / 2.6 ps | 4.4 / 2.5 ps |

### 1.25 GHz grade (`flambeau_attn_1g25`; runs `record_1_4_1g25`, `record_1_9_1g25`)

| Target | Limit | Release 1.4 | Release 1.9 |
|---|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Temporal row across tiles, F = 2 (`bench_tile_boundary_row_cycles`) | at most 64 cycles | not measured | 64 |
| Total power at TT (`power_mw`) | at most 98.1 mW | 92.8 mW | 93.0 mW |
| Standard cells at full load (idle-power check) | at most 28.4 mW | 23.0 mW | 23.19 mW |
| Clock tree, leakage (breakdown) |  | 5.0 mW, 0.18 mW | 5.2 mW, 0.17 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +46.6 / +124.3 / +164.1 ps | +51.9 / +136.9 / +169.2 ps |
| Setup, shift, SS | 0 ps or more | +501.6 ps | +492.8 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +6.5 / +14.3 / +16.7 ps | +7.5 / +14.9 / +17.2 ps |
| Memory checks | 55 ps setup and hold with the derate | 50 ps timed | 55 ps |
| `scan_en` timed (shift mode) and in the models | both | neither | both |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 221.3 ps | 233.0 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 31.9 / 35.6 ps | 37.1 / 34.0 ps |
| Port-register skew, worst corner | at most 40.0 ps | 22.4 ps | 25.4 ps |
| Clock slew at TT | at most 60 ps | 36.5 ps | 36.4 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 3,568 | 2,203 (868 at memory inputs) |
| Outline and footprint | equal to `views/flambeau_attn.lef` | equal | equal |
| Utilization after routing |  | 50.9% (52,612 cells, 9,425 um2) | 50.7% (52,085 cells, 9,346 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 13.9 um, 1.72% | 13.9 um, 1.74% |
| Static IR drop, worst rail | at most 3% | 1.96% | 2.15% |
| SLVT share | at most 25% of cells | 14.4% (7,578 of 52,612) | 12.9% (6,696 of 52,085) |
| Idle standard-cell power | at most 15% of full load | 1.7% (0.401 mW against 22.950 mW) | 1.6% (0.382 mW against 23.193 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,980 (15,152 registers) | 44,658 (15,152 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.9 / 2.7 ps | 4.8 / 2.7 ps |

### Compact derivative (`flambeau_attn_compact`; runs `record_1_9_compact`, `record_1_10_compact`)

| Target | Limit | 1.125 GHz grade, release 1.9 | Compact, release 1.9 | Compact, release 1.10 |
|---|---|---|---|---|
| Outline (`die_area_um2`) | at most 34,437.5 um2, 2:1 | 310.500 x 155.250 um, 48,205 um2 | 262.440 x 131.220 um, 34,437 um2 | the same |
| Utilization at the floorplan (`make outline`) | at most 65.0% | 46.13% | 64.83% | 64.83% |
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 | 64 |
| Temporal row across tiles, F = 2 (`bench_tile_boundary_row_cycles`) | at most 64 cycles | 64 | 64 | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 82.8 mW | 83.2 mW | 82.4 mW |
| Standard cells at full load (idle-power check) | at most 20.49 mW (the project's) | 20.47 mW | 20.940 mW (missed) | 20.124 mW |
| Clock tree, leakage (breakdown) |  | 4.5 mW, 0.15 mW | 4.9 mW, 0.12 mW | 4.2 mW, 0.11 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +59.9 / +173.4 / +223.9 ps | +42.1 / +194.3 / +236.7 ps | +40.8 / +162.1 / +213.9 ps |
| Setup, shift, SS | 0 ps or more | +604.3 ps | +599.1 ps | +605.0 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +7.1 / +15.0 / +24.0 ps | +7.0 / +15.9 / +22.0 ps | +7.4 / +16.1 / +23.4 ps |
| Memory checks | 55 ps setup and hold with the derate | 55 ps | 55 ps | 55 ps |
| `scan_en` timed (shift mode) and in the models | both | both | both | both |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 208.6 ps | 219.7 ps | 218.2 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 27.4 / 20.6 ps | 32.2 / 26.9 ps | 29.2 / 34.1 ps |
| Port-register skew, worst corner | at most 44.5 ps | 21.4 ps | 32.4 ps | 23.0 ps |
| Clock slew at TT | at most 60 ps | 37.0 ps | 39.3 ps | 56.6 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 3,037 | 3,076 (1,253 at memory inputs, 8 on branches) | 2,316 (1,152 at memory inputs, none on branches) |
| Utilization after routing |  | 50.7% (52,183 cells, 9,354 um2) | 71.1% (52,000 cells, 9,319 um2) | 70.6% (50,728 cells, 9,148 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 14.1 um, 1.74% | 16.9 um, 1.20% | 16.8 um, 1.22% |
| Static IR drop, VDD / VSS | at most 3% | 1.72% / 1.80% | 2.54% / 2.41% | 1.86% / 1.62% |
| SLVT share | at most 25% of cells | 8.8% (4,603 of 52,183) | 4.0% (2,084 of 52,000) | 3.4% (1,740 of 50,728) |
| Idle standard-cell power | at most 15% of full load | 1.7% | 1.6% (0.332 mW against 20.940 mW) | 1.3% (0.264 mW against 20.124 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,799 | 43,799 | 43,799 |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.4 / 2.5 ps | 4.5 / 2.5 ps | 4.4 / 2.4 ps |

Release 1.10's record run `record_1_10_compact` gave SIGNOFF PASS (30 passed, faults 6 of 6);
sign-off's drc check found 51,927 markers in rules that stock blocks break too, which it does not
judge. Its clock slew at TT, 56.6 ps at a PV lane's accumulator register, is the nearest to the
60 ps limit of the four levels: clusters within 100 um give a PV chunk gate about one leaf over its
strip of about 75 um (`runs/power_1_10.rst`); the slews of single leaves were not read. The worst
static drop, 1.86% on VDD, is at a clock leaf buffer at (111.8, 95.3) um.

The derivative's bumps follow the grades' feed rule, which gives its die 15 VDD and 10 VSS bumps,
with the 1.125 GHz grade's macro power. Its mutant figures come from its own record run.

### Memory derivative (`flambeau_attn_kv256`; runs `record_1_9_kv256`, `record_1_10_kv256`)

| Target | Limit | Release 1.9 | Release 1.10 |
|---|---|---|---|
| Memories | six, K and V stores in `fakeram7_256x256` | six | six |
| Outline (`die_area_um2`) and footprint | 48,205.0 to 48,205.3 um2, equal to `views/flambeau_attn.lef` | 310.500 x 155.250 um, equal | 310.500 x 155.250 um, equal |
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 | 832 |
| Temporal row (`bench_temporal_row_cycles`) | at most 64 cycles | 64 | 64 |
| Temporal row across tiles, F = 2 (`bench_tile_boundary_row_cycles`) | at most 64 cycles | 64 | 64 |
| Total power at TT (`power_mw`) | at most 87.5 mW | 68.4 mW | 68.1 mW |
| Standard cells at full load (idle-power check) | at most 20.49 mW (the project's) | 20.495 mW (missed) | 20.231 mW |
| Clock tree, leakage (breakdown) |  | 4.5 mW, 0.12 mW | 4.5 mW, 0.12 mW |
| Setup, func, SS / TT / FF | +30 ps or more at SS | +39.0 / +189.1 / +234.2 ps | +38.7 / +181.6 / +230.9 ps |
| Setup, shift, SS | 0 ps or more | +585.6 ps | +585.6 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +6.2 / +13.9 / +23.6 ps | +5.5 / +16.1 / +27.6 ps |
| Memory checks | 55 ps setup and hold with the derate | 55 ps | 55 ps |
| `scan_en` timed (shift mode) and in the models | both | both | both |
| Insertion of the balanced registers at SS (`make check-clock`) | at most 250 ps | 222.3 ps | 222.3 ps |
| Skew of the balanced registers, SS / FF | at most 40 ps | 27.6 / 28.9 ps | 27.1 / 28.7 ps |
| Latest memory clock after the insertion at FF (`make memory-clock`) | at most 11.0 ps (the project's) | +19.9 ps (missed) | +19.5 ps (missed) |
| Port-register skew, worst corner | at most 44.5 ps | 30.1 ps | 30.1 ps |
| Clock slew at TT | at most 60 ps | 38.5 ps | 38.5 ps |
| Hold cells (`make check-hold-cells`) | none that its path does without | 3,165 | 3,206 |
| Hold cells at the memory inputs (`make hold-classes`) | at most 824 (the project's) | 1,430 at 55 ps (missed) | 1,413 at 55 ps (missed) |
| Utilization after routing |  | 50.7% (52,219 cells, 9,442 um2) | 50.6% (52,260 cells, 9,397 um2) |
| Spares: farthest register, share of cell area | 25 um, 1% to 3% | 13.8 um, 1.65% | 13.8 um, 1.66% |
| Static IR drop, VDD / VSS | at most 3% | 1.25% / 1.76% | 1.25% / 1.73% |
| SLVT share | at most 25% of cells | 3.5% (1,841 of 52,219) | 3.7% (1,913 of 52,260) |
| Idle standard-cell power | at most 15% of full load | 1.6% (0.327 mW against 20.495 mW) | 1.6% (0.326 mW against 20.231 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 43,831 (15,236 registers) | 43,831 (15,236 registers) |
| Timing models against the block, SS / FF | at most 5 ps apart | 4.7 / 2.6 ps | 4.5 / 2.5 ps |

Most of the drop in total power is the memory views': they charge every clock edge of every macro
and nothing for a read, so four fewer macros save 12.6 mW there. By the locked macro powers of the
static drop analysis the six memories take 28.7 mW against the grade's 30.7 mW. The mutant figures
are those of the derivative's own source.

The static drop is fed at package bumps on a 50 um grid, each moved to the nearest M9 strap of its rail,
with each grade's macro power (3.0, 5.5 and 1.2 mW at 1.125 GHz; 3.4, 6.2 and 1.4 mW at 1.25 GHz).
Power is at TT on the workload at the grade's own clock. The memories have typical views only, so
timing, power and IR figures that pass through them are estimates (the constraints derate their
delays and their setup and hold checks by 10%), and their power (62.5 mW of the 82.8 mW at
1.125 GHz) does not follow their enables.

## Hand-off views

`make handoff` writes the 1.125 GHz grade's GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
both modes (`flambeau_attn_func.sdc`, `flambeau_attn_shift.sdc`) to `build/handoff/`,
`make handoff-1g25` the 1.25 GHz grade's to `build/1g25/handoff/`, `make handoff-compact` the
compact derivative's to `build/compact/handoff/` and `make handoff-kv256` the memory derivative's to
`build/kv256/handoff/`. The LEF and both Liberty files of each level are committed, under `views/`,
`views/1g25/`, `views/compact/` and `views/kv256/`, with the Liberty named after the level
(`flambeau_attn_ss.lib`, `flambeau_attn_1g25_ss.lib`, `flambeau_attn_compact_ss.lib`,
`flambeau_attn_kv256_ss.lib` and their FF twins), and each level's sign-off checks that they equal
the rebuilt ones. Each Liberty model also carries setup and hold arcs on `scan_en`, which the
functional mode holds at 0, so that a top can time its change in its shift mode. The cell is
`flambeau_attn` in all four, and `make check-footprint` (`-1g25`,
`-kv256`) holds the 1.25 GHz and the memory derivative's LEF equal to `views/flambeau_attn.lef`.
The compact derivative's footprint is its own, so a top takes its LEF and Liberty, places it in its
own outline and balances its tree to its insertion. The memory derivative drops into the grade's
place, with its own Liberty (`doc/integration.rst`).

The GDS holds the layout, with the memories as empty cells of their kit names, which the top
replaces with the memory layouts: the kit's memories have no layout, so the GDS step keeps them as
black boxes (`fakeram_256x128` eight times, `fakeram7_256x32` and `fakeram7_256x256` once each, and
in the memory derivative `fakeram7_256x256` five times and `fakeram7_256x32` once). A top's DRC, LVS
and density checks see no shapes in them until it merges the memory layouts.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `flambeau_attn` |
| `tb/` | self-checking testbench, and behavioural models of the memories and the clock gate (locked) |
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
the floorplan and scan targets. It also runs `make fault-catch`, which applies each fault of
`tests/faults/rtl_faults.json` to a copy of the RTL and requires the bench run that the entry names to
fail with its message. Beside it, in four jobs, it places the other three levels and runs
their early sign-off and floorplan check, and for the memory derivative also its testbench,
coverage, mutants, faults and equivalence check on its own source, and it runs the mutant proofs.

The layout stages are floorplan, grid, scan, placement, clock tree, routing (with the routed repair),
power recovery (`flow/power_recovery.tcl`), which turns SLVT cells whose paths keep slack over the
routed margin into LVT where a level's settings turn it on and else passes the database on, and the
hold cell stage (`flow/hold_trim.tcl`), which takes out or shrinks the hold cells that their paths do
without, puts a delay cell on the branch of any path that the routed repair leaves under its margin,
and then fills the rows. `make signoff` rebuilds the grade to GDS and the hand-off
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
`make layout-digest-write` renews the digests in `eco/` after a new release. `make throughput`
(`-kv256`) holds the design to the frame change and layer length bounds of *Flambeau-ATTN
Specification*, section Throughput, on all 3,840 legal layer shapes (about 25 minutes,
`runs/throughput.rst`).

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- Sign-off's `rtl` check is not a full proof: some of its compare points rest on random cycles. The
  equivalence check of the placed netlist in CI is a full proof.
- One mutant survives the bench within the bars, in the control draw of release 1.9's RTL:
  `kv_wr_valid` without `rst | act_start`. The draw of the changed RTL no longer takes release 1.8's
  other survivor, `mac_valid` without its `rst || flush`. `make mutant-proofs` proves each equal
  to the design at its unit's outputs, from an arbitrary start state after the interface's reset of
  at least three cycles, the second in both the grades' and the memory derivative's source. The
  proofs are of the units, not the block, and rest on the assumptions and cuts of
  `runs/mutants.rst`: the reset model of the proof unit, `tok_valid` low after a reset edge (read
  from `axis_in.sv`, not proved), macro read data and lane products cut to values equal in both
  copies. Their searches for a difference are bounded at 24 cycles. The second mutant does change
  an output under a one-cycle reset, shorter than the interface allows. The third survivor of
  release 1.4, `r3_product[14]` stuck at 1, is caught by the new case `random_3`. The bench takes at
  most twelve runs (sign-off's design check), so `+test=random +seed=3` (the layers of `random_2` and
  three more) took the place of `+test=random +seed=2` (`runs/mutants.rst`), and the tests of
  release 1.9 run after an existing test in the same run (`+then`).
- The fault of `rtl/softmax.sv:757` (`prob_valid` kept through a flush or a reset) is caught only
  because eight aborts of `random_3` meet a row's last probability through the engine's latencies;
  a change of those latencies can move them, which `make fault-catch` then reports, and the cut
  points must be found again. The same fault through a reset at a row end is reached by no run,
  since the bench's reset plans belong to its locked `reset` and `aborts` runs, although it shows
  at the ports: in scratch cases of a scratch copy of the testbench, one reset of 64 came at a row
  end and the fault then failed the next layer's first output beat (`runs/mutants.rst`).
- The bench bounds 65 of the 137 error events of its `errors` run to 16 edges. The other 67 (besides
  the aborts) follow a token that the engine may hold, and the ports do not show when the engine takes
  their beat, so they are matched and counted only (`runs/bench_bounds.rst`). Events behind a held
  or an aborting configuration packet are bounded by the tests `held_config` and `abort_held`, to 16
  edges after the later of the `done` and the beat's transfer; events behind a held query, key or
  value are still only counted. The abort's error pulse
  came exactly 2 edges after its `done` in every run, so the bound of D + 2 + N was never reached.
- A layer whose token order never completes and that no configuration packet follows gives no `done`;
  the integration notes require a sequencer time-out.
- The timing models' output slacks are up to 4.4 ps (1.125 GHz) and 4.8 ps (1.25 GHz) under the
  block's at SS in release 1.9, within the 5 ps bar, because a model cannot carry the credit for the clock root
  that the outputs share with the reference register. With the root gate at the centre of the band
  that credit was 7 ps, so the root gate stands at the pin (`runs/power_recovery.rst`).
- The models' clock-to-output arcs do not include the block's OCV derates, so the top must derate the
  block's instance as it derates its own cells (`doc/integration.rst`).
- Sign-off's hold at FF is +7.1 ps at 1.125 GHz (+7.5 ps at 1.25 GHz) in release 1.9, against
  +10.1 ps in release 1.2, since the hold cell stage keeps 10.5 ps in the flow's extraction (14 ps on the
  input-port paths) and sign-off reads up to 3 ps less.
- The SLVT cells rose from 3,319 in release 1.2 to 4,857 at 1.125 GHz in release 1.4 (4,603 in
  release 1.9), since the setup repairs after the tree take SLVT cells again; leakage was 0.7% of
  the standard-cell power at TT in release 1.4. RVT cells were not tried.
- Utilization at the floorplan is 46.13% (1.125 GHz) and 46.24% (1.25 GHz) in release 1.9, under
  the 47% at which the outline was sized at RTL freeze, since the gated RTL needs fewer cells. The
  floorplan check holds it from above only. The compact derivative is at 64.83% against its 65.0%
  with no tolerance, which leaves about 58 um2 of cells for any later change of the shared RTL.
- Compact derivative: the placement lays each PV lane's accumulators out in a strip of about
  75 um, which the tree builder's clusters within 40 um split into leaves of three to seven
  registers; why its clustering splits these strips more than release 1.7's was not found. The
  level takes clusters within 100 um, which give a chunk gate about one leaf, at a placement
  density of 0.68, since at the grades' density the layouts with wider clusters missed the model
  check (below). The clock slew at TT is 56.6 ps against the 60 ps limit
  (`runs/power_1_10.rst`).
- The timing models' `scan_en` arcs parted from the block by about 20 ps in three scratch layouts
  of the compact derivative (clusters within 80 or 100 um at a density of 0.60), whose port drives
  a slew-repair buffer of small drive in front of the scan-enable tree and whose budgets'
  reference register lies behind the transpose array's gate; the cause in the model was not found.
  The model check catches it; the current layouts are within 1.8 ps on these arcs.
- Compact derivative: only the first floorplan's memory row was laid out. Taking the score memory or
  the corner turn off the row was judged from the first layout's path classes, where the key and
  score paths keep more slack than the PV multiplier, and not run.
- `scripts/ir_split.py` rebuilds the derivative's VSS grid to 0.01 mV at the worst pin but differs
  from the ir check by up to 1.19 mV near one bump, over its 0.5 mV bar, so its split on VSS stands
  on the worst pin alone.
- Sign-off's drc check counts markers in rules that stock blocks break too (62,904 at 1.125 GHz and
  63,459 at 1.25 GHz in release 1.9, 60,464 in the memory derivative and 51,927 in the compact
  derivative in release 1.10) and does not judge them.
- Memory derivative: release 1.10's layout, with release 1.6's tree settings, clocks its latest
  memory (the corner turn) 19.5 ps after the registers' insertion at FF (target 11.0 ps, `make
  memory-clock-kv256`), and its memory inputs take 1,413 hold cells at the 55 ps check (target
  824), both missed. Release 1.6's layout missed them through the K store's far tap (+20.0 ps,
  1,802 cells at 50 ps, `runs/memory_clock.rst`); the newer layouts' causes were not analysed.
  Memory buffers one level higher met both targets in five layouts of release 1.7 and two of
  release 1.8, and none drew 20.064 mW of standard cells or less, the cap that a new layout then
  had (best 20.058 mW in release 1.7, 20.066 mW in release 1.8). They were not tried with the
  few-cells repair, so no level sets the clock check's memory bar.
- The route stage's setup repair on global routes resizes every path near its aim in one sizing
  pass when a few ends stand under it (3,451 cells for four ends in the memory derivative on
  release 1.9's source, four to five thousand in two scratch layouts of the compact derivative).
  Both derivatives take the few-cells steps. The grades keep the repair as it was, since their
  layouts would move: on release 1.9's source it resized no cell in the 1.125 GHz grade and 6,093
  in the 1.25 GHz grade, whose worst end stood at +29.1 ps on global routes; what that pass costs
  the 1.25 GHz grade in power was not measured (`runs/power_1_10.rst`).
- The route stage's repair on global routes also pads hold: on release 1.6's placement of the
  memory derivative it inserted 1,947 hold buffers at one level of memory buffers, up to its buffer
  limit, although the flow means to pad hold only on the routed block (`runs/memory_clock.rst`).
  The grades' databases were not read for it.
- 1.25 GHz grade: release 1.4's layout took 1,408 hold cells at its memory inputs, with K banks late
  through their tap and V banks 0 and 1 through wires of 110 and 98 um, and release 1.9's takes 868
  at the 55 ps check. One level higher in a scratch run of release 1.7 moved the K banks earlier but
  not V bank 0 (`runs/memory_clock.rst`).
- Memory derivative: the SS timing model's output hold is 4.5 ps and its output setup 4.1 ps under
  the block's in release 1.10, near the 5 ps bar, for the same cause as in the grades.
- The sizing step saves mostly in the registers that the routed repair left large. Smaller inverters
  and buffers on long wires saved nothing, and drivers of hold cells and memory pins keep their size,
  since the hold cell stage after the step may take out the hold cell that shields the wire.
- Memory derivative: the static drop was analysed by sign-off on the routed layouts only, not on the
  floorplan, since the grid and bump feed are the grade's and the memories draw less.
- `scan_en` is timed in the shift mode only, with the 2 ns budget of the scan ports; no mode times
  it at the functional clock, so a top that changes it between the last shift and an at-speed
  capture must leave it that long. The model check compares its arcs at an input delay of 0.
- The 55 ps memory checks take more hold cells at the memory inputs: 1,063 in the 1.125 GHz grade's
  new layout against 749 in release 1.8's at 50 ps, and 1,152 in the compact derivative's release
  1.10 layout. The plan's budget of 4,200
  hold buffers for the 1,412 memory inputs still covers them.
- The throughput bounds were measured with one set of token values per layer shape, so they rest on
  the engine's timing not depending on the values, which was not proved. No bound is given or
  measured with a stalled input or output, and CI does not run `make throughput`.
