# Flambeau-ATTN

Flambeau-ATTN is the divided space-time attention engine of a video NPU, hardened as one flat macro on
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). It takes INT8 query, key and value tokens (head
dimension 64) on a 256-bit AXI4-Stream, attends each frame over its patches (spatial mode) or each patch
over its frames (temporal mode), and returns INT8 tokens on a second 256-bit stream with a `done` pulse.
Sixteen score lanes read keys through a 16 x 16-byte transpose array, a BF16 softmax feeds sixteen PV
lanes, requantization is bit-exact to the reference model, and a corner turn reorders temporal output
frame-major. Ten SRAM macros hold keys, values, scores and output.

![Placed layout: memories along the north edge, cell density below, M9 supply straps](doc/layout_placed.png)

The routed layout is in `doc/layout.png`. Both pictures are written by `make picture` and
`make doc/layout.png` from the flow's DEF.

## Status

The block is **signed off**: one `make signoff` from a clean build, on the frozen RTL, gave **SIGNOFF PASS**
(28 checks passed, 6 not applicable), and the project's own checks passed. `signoff/pending` is empty. The
figures below come from that run (run `signoff_final` in `runs/`): the RTL is that of commit fd71ee7 (RTL
freeze), and the flow and configuration are those of commit fc486ee.

| Target | Limit | Measured |
|---|---|---|
| Throughput, 196-key row (`bench_row_cycles`) | at most 832 cycles | 832 |
| Temporal and short spatial rows | 64 cycles | 64 |
| Setup, func, SS / TT / FF | 0 ps or more | +30.5 / +157.1 / +214.8 ps |
| Setup, shift, SS | 0 ps or more | +514.9 ps |
| Hold, FF / TT / SS (both modes) | 0 ps or more | +9.7 / +15.8 / +25.6 ps |
| Port-register skew, SS / TT / FF | at most 44.5 ps | 12.6 / 8.9 / 7.0 ps |
| Clock slew at TT | at most 60 ps | 39.8 ps |
| Clock latency and skew, SS | | 292.9 ps, 41.1 ps |
| Outline | 2:1 at 47% | 310.500 x 155.250 um, 46.92% |
| Utilization after routing | | 51.7% (57,572 cells, 9,825 um2) |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routed, supply pins on M9 |
| Static IR drop, VDD / VSS | at most 3% per rail | 2.77% / 2.54% |
| SLVT share | at most 25% of cells | 5.8% |
| Idle standard-cell power | at most 15% of full load | 1.2% (0.318 mW against 27.3 mW) |
| Router markers, DRC beyond stock rules, LVS | none | 0, 0, pass |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |
| Cells at synthesis (planned size) | about 50,000 | 47,030 (15,152 registers) |

The memories have typical views only, so timing, power and IR figures that pass through them are
estimates (sign-off derates them by 10%). The IR figure assumes feed points on every second M9 strap, as
`doc/integration.rst` states.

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
(`make xcheck`), idle power, the SLVT share and the outline. `make handoff` writes the GDS, LEF, SS and FF
Liberty, netlist, SPEF and SDC to `build/handoff/`.

## Open points

- The block is hardened flat, so flat timing across a hierarchy does not apply.
- The bench does not check the upper bound on each `error` pulse (the case files carry no per-beat event
  marks), nor an upper bound on the first transfer after reset.
- Sign-off's `rtl` check is not a full proof: 659 of its 47,170 compare points rest on random cycles.
  The equivalence check of the placed netlist in CI is a full proof.
- Three control mutants survive within the bar; `runs/mutants.rst` gives why no port shows them.
