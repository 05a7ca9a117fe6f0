Release 1.1
===========

Release 1.1 is the block in two speed grades, 1.125 GHz (``flambeau_attn``) and 1.25 GHz
(``flambeau_attn_1g25``), from one RTL, one set of constraint sources and one flow. Both runs took a
clean checkout of commit 69cb198 with an empty build folder, next to the lock folder. ``make release``
and ``make release-1g25`` each rebuilt the grade from synthesis to GDS and the hand-off views, ran
``signoff run --release`` on the grade's configuration, which compares the run's figures with
``runs/signoff.csv`` and leaves nothing open, and then the project's own checks. The records that they
compare with were written by the whole sign-off runs ``grade_2`` and ``record_3`` of the same flow.

The RTL is that of release 1.0. The flow changed in one point since release 1.0: a scan chain now
starts and ends on a flop off the delayed PV chunk gates (``runs/speed_grade_1g25.rst``, attempt 2).
That moved two chain heads of the 1.125 GHz layout, so its Liberty views were renewed, and its LEF
stayed the same.

Verdicts
--------

1.125 GHz grade, run ``release_1_1``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        14 of 14 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn: 31 passed; not applicable: frozen, antenna, levels

1.25 GHz grade, run ``release_1_1_1g25``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        14 of 14 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_1g25: 31 passed; not applicable: frozen, antenna, levels

An earlier run of ``make release-1g25`` at commit 6878eec, in a checkout that stood apart from the lock
folder, gave the same figures and verdict with the lock check not applicable, since that checkout could not
see the lock. The run above was made again next to the lock folder so that the lock is compared.

Figures against the targets
---------------------------

==========================================  ========================  ========================  ========================
Target                                      Limit                     1.125 GHz                 1.25 GHz
==========================================  ========================  ========================  ========================
Period at SS                                                          889 ps                    800 ps
Throughput, 196-key row                     at most 832 cycles        832                       832
Temporal row                                at most 64 cycles         64                        64
Setup, func, SS / TT / FF                   0 ps or more              +66.3 / +185.3 / +233.8   +63.5 / +144.3 / +181.3
Setup, shift, SS                            0 ps or more              +512.5                    +430.3
Hold, FF / TT / SS (both modes)             0 ps or more              +12.7 / +19.2 / +28.7     +9.7 / +17.6 / +25.2
Port-register skew, SS / TT / FF            5% of the period          19.3 / 16.0 / 13.9        18.8 / 14.0 / 12.4
Clock slew at TT                            at most 60 ps             40.9                      31.6
Clock insertion, SS / TT / FF                                         296.2 / 215.9 / 170.8     293.0 / 215.2 / 171.5
Clock skew, SS                                                        47.8                      59.1
Outline (``die_area_um2``)                  48,205.0 to 48,205.3 um2  48,205.1 um2              48,205.1 um2
Static drop, VDD / VSS                      at most 3%                1.79% / 1.93%             2.10% / 2.00%
SLVT share                                  at most 25% of cells      6.2%                      9.1%
Idle standard-cell power                    at most 15% of full load  1.1%                      1.0%
Total power at TT, leakage                                            89.9 / 1.40 mW            101.4 / 1.42 mW
Placed cells, standard-cell area                                      53,055, 9,535 um2         53,789, 9,637 um2
Hold cells (``make hold-classes``)                                    2,730                     3,206
Coverage, lines and branches                90%                       100%, 100%                100%, 100%
Mutants, all / control                      85%, 70%                  30 of 30, 17 of 20        30 of 30, 17 of 20
Timing models against the block, SS / FF    at most 5 ps apart        4.1 / 2.1                 4.4 / 2.3
Footprint against the 1.0 LEF               equal                                               equal
==========================================  ========================  ========================  ========================

Times are in ps. Each record check compared 25 figures with ``runs/signoff.csv`` and found them within
2%; the figures equal those of the record runs. Power and drop are taken at each grade's own clock and
with its own macro power.

Own checks
----------

1.125 GHz grade::

  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.1% (limit 15%), idle 0.312 mW against load 27.644 mW, standard cells at TT, extracted parasitics, pins annotated 99.98% and 99.98%
  slvt share: PASS, 6.2% (limit 25%), 3286 SLVT of 53055 standard cells, 10 memories, fill, tap and decap cells left out
  outline: die 310.500 x 155.250 um, 2.000:1
  floorplan check: passed
  check-model ss: input setup   block    86.11 ps  model    86.17 ps  difference   0.06 ps
  check-model ss: input hold    block    35.71 ps  model    35.56 ps  difference  -0.15 ps
  check-model ss: output setup  block   143.81 ps  model   139.73 ps  difference  -4.08 ps
  check-model ss: output hold   block    45.47 ps  model    41.42 ps  difference  -4.05 ps
  check-model ss: reference 271.80 to 320.11 ps at u_score_array.u_q_buffer.prefetch[395]$_DFF_P_/CLK
  check-model ss: pass
  check-model ff: input setup   block   231.55 ps  model   231.60 ps  difference   0.05 ps
  check-model ff: input hold    block    15.81 ps  model    15.72 ps  difference  -0.08 ps
  check-model ff: output setup  block   275.75 ps  model   273.85 ps  difference  -1.90 ps
  check-model ff: output hold   block    19.85 ps  model    17.74 ps  difference  -2.10 ps
  check-model ff: reference 157.48 to 183.20 ps at u_requant.g_bank[1].words[50][7]$_DFF_P_/CLK
  check-model ff: pass

1.25 GHz grade::

  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.0% (limit 15%), idle 0.317 mW against load 31.683 mW, standard cells at TT, extracted parasitics, pins annotated 99.98% and 99.98%
  slvt share: PASS, 9.1% (limit 25%), 4888 SLVT of 53789 standard cells, 10 memories, fill, tap and decap cells left out
  outline: die 310.500 x 155.250 um, 2.000:1
  floorplan check: passed
  check-model ss: input setup   block    64.21 ps  model    64.27 ps  difference   0.06 ps
  check-model ss: input hold    block    47.79 ps  model    47.63 ps  difference  -0.15 ps
  check-model ss: output setup  block   114.97 ps  model   110.54 ps  difference  -4.43 ps
  check-model ss: output hold   block    48.43 ps  model    44.26 ps  difference  -4.17 ps
  check-model ss: reference 271.42 to 315.43 ps at u_corner_turn.ct_data[66]$_DFFE_PP_/CLK
  check-model ss: pass
  check-model ff: input setup   block   181.23 ps  model   181.28 ps  difference   0.05 ps
  check-model ff: input hold    block    18.14 ps  model    18.05 ps  difference  -0.08 ps
  check-model ff: output setup  block   213.96 ps  model   211.62 ps  difference  -2.34 ps
  check-model ff: output hold   block    22.41 ps  model    20.27 ps  difference  -2.14 ps
  check-model ff: reference 159.59 to 183.19 ps at u_corner_turn.reserved[59]$_DFFE_PP_/CLK
  check-model ff: pass
  check-footprint: pass: outline 310.5 x 155.25 um, 551 pins (2 supply) with 606 shapes equal to views/flambeau_attn.lef

Run time
--------

``make release`` took 2,786 s and ``make release-1g25`` 2,506 s on this machine, partly side by side
with other runs. The sign-off command took about 18 minutes of each, the idle power simulation most of
the rest.

Not run, or resting on an estimate
----------------------------------

- The memories have typical views only. Timing, power and the static drop that pass through them are
  estimates, and sign-off derates their arcs by 10%.
- ``rtl`` is not a full proof: 663 (1.125 GHz) and 662 (1.25 GHz) of its 47,170 compare points rest on
  64 random runs of 20,000 cycles. The equivalence check of the placed netlist is a full proof.
- ``crossings`` did not search the shift mode, which only shifts the chains.
- Power leaves out glitches, since the activity comes from a run without cell delays.
- The drc deck ran on 103 of the die's 512 windows, and does not judge the markers of the rules that
  stock blocks break too (59,296 in 15 rules and 60,981 in 13).
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was
  extracted. The memories are black boxes with their LEF pins.
- Flat timing across a hierarchy does not apply to a flat block.
