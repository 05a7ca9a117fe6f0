Release 1.0
===========

``make release`` ran in a clean checkout of commit 6a0c554, with an empty build folder. It rebuilt the
block from synthesis to GDS and the hand-off views, ran ``signoff run signoff/flambeau_attn.toml
--release``, which compares the run's figures with ``runs/signoff.csv`` and leaves nothing open, and then
the project's own checks. The record that it compares with was written by the clean sign-off of the same
layout (``runs/signoff_closure.rst``), since a release run can't write it.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        14 of 14 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       15 of 15 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn: 31 passed; not applicable: frozen, antenna, levels

Figures against the targets
---------------------------

==========================================  ========================  ============================
Target                                      Limit                     Release run
==========================================  ========================  ============================
Throughput, 196-key row                     at most 832 cycles        832
Temporal row                                at most 64 cycles         64
Setup, func, SS / TT / FF                   0 ps or more              +71.4 / +184.4 / +234.0 ps
Setup, shift, SS                            0 ps or more              +511.7 ps
Hold, FF / TT / SS (both modes)             0 ps or more              +11.8 / +19.4 / +29.3 ps
Port-register skew, SS / TT / FF            at most 44.5 ps           16.6 / 14.4 / 12.6 ps
Clock slew at TT                            at most 60 ps             40.6 ps
Outline (``die_area_um2``)                  48,205.0 to 48,205.3 um2  48,205.1 um2
Static drop, VDD / VSS                      at most 3%                1.79% / 1.92%
Hold cells (``make hold-classes``)          aim: at most 3,000        2,691
SLVT share                                  at most 25% of cells      6.4%
Idle standard-cell power                    at most 15% of full load  1.1%
Coverage, lines and branches                90%                       100%, 100%
Mutants, all / control                      26 of 30, 14 of 20        30 of 30, 17 of 20
Timing models against the block, SS / FF    at most 5 ps apart        4.2 / 2.1 ps
==========================================  ========================  ============================

The record check compared 25 figures with ``runs/signoff.csv`` and found them within 2%; the run's
figures equal those of the clean sign-off before it, but for the time the rtl check took to simulate.
Total power on the workload was 89.9 mW at TT (62.5 mW of it in the memories, 5.6 mW in the clock
tree, 1.40 mW leakage), and the block has 53,002 placed cells, 9,530 um2 of standard cells and 51.1%
utilization after routing.

Own checks
----------

::

  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.1% (limit 15%), idle 0.315 mW against load 27.651 mW, standard cells at TT, extracted parasitics, pins annotated 99.98% and 99.98%
  slvt share: PASS, 6.4% (limit 25%), 3404 SLVT of 53002 standard cells, 10 memories, fill, tap and decap cells left out
  outline: die 310.500 x 155.250 um, 2.000:1
  floorplan check: passed
  check-model ss: input setup   block    87.89 ps  model    87.95 ps  difference   0.06 ps
  check-model ss: input hold    block    35.72 ps  model    35.57 ps  difference  -0.15 ps
  check-model ss: output setup  block   133.01 ps  model   128.94 ps  difference  -4.07 ps
  check-model ss: output hold   block    46.41 ps  model    42.22 ps  difference  -4.19 ps
  check-model ss: reference 272.06 to 319.33 ps at u_corner_turn.ct_data[177]$_DFFE_PP_/CLK
  check-model ss: pass
  check-model ff: input setup   block   232.66 ps  model   232.71 ps  difference   0.04 ps
  check-model ff: input hold    block    15.59 ps  model    15.50 ps  difference  -0.09 ps
  check-model ff: output setup  block   272.22 ps  model   270.35 ps  difference  -1.87 ps
  check-model ff: output hold   block    20.05 ps  model    17.94 ps  difference  -2.11 ps
  check-model ff: reference 157.74 to 182.67 ps at u_kv_wbuf.wr_data[408]$_DFF_P_/CLK
  check-model ff: pass

Run time
--------

The whole ``make release`` took 2,112 s (35 minutes) on this machine. The sign-off command took about
17 minutes of it and the project's checks after it about 15, most of them in the idle power
simulation. Synthesis, layout, views and the four-state runs took the rest.

Not run, or resting on an estimate
----------------------------------

- The memories have typical views only. Timing, power and the static drop that pass through them are
  estimates, and sign-off derates their arcs by 10%.
- ``rtl`` is not a full proof: 663 of its 47,170 compare points rest on 64 random runs of 20,000 cycles.
  The equivalence check of the placed netlist in CI is a full proof.
- ``crossings`` did not search the shift mode, which only shifts the chains.
- Power leaves out glitches, since the activity comes from a run without cell delays.
- The drc deck ran on 103 of the die's 512 windows, and does not judge the markers of the 15 rules that
  stock blocks break too.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was
  extracted. The memories are black boxes with their LEF pins.
- Flat timing across a hierarchy does not apply to a flat block.
