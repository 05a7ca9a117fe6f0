Release 1.8
===========

Release 1.8 answers the plan's section "Memory derivative's clock and the surviving mutants after
release 1.7" (*Flambeau-ATTN Architecture*). The memory derivative was laid out again with its
memory buffers one level higher and the sizing step, and the layouts were not taken
(``runs/memory_clock.rst``), so every level keeps its released layout: the 1.125 GHz and 1.25 GHz
grades release 1.4's, the compact derivative release 1.7's and the memory derivative release
1.6's. The two surviving control mutants are proved equal after the interface's reset
(``runs/mutants.rst``).

How the runs were made
----------------------

Each of the four runs took its own clean clone of the repository at commit 773dfe7, the release
commit, with an empty build folder (a link to an empty cache folder) and no other change; ``git
status`` was empty after each run. Each make cleans the level's build, rebuilds it from synthesis
to GDS and the hand-off views, runs ``signoff run <level's configuration> --release``, which
compares the figures with ``runs/signoff.csv``, and then the project's own checks.

The four sign-offs ran one after another, as in release 1.7: each level's make was started when
the sign-off of the level before it started, and its sign-off command was held (SIGSTOP on its
process group) until the sign-off before it had ended, then resumed.

===================  ========================  =============  ==============  ======  =========
Run                  Make                      Started (UTC)  Sign-off held   Result  Wall time
===================  ========================  =============  ==============  ======  =========
release_1_8          ``make release``          12:49          none            pass    3,715 s
release_1_8_1g25     ``make release-1g25``     13:05          13:17 to 13:32  pass    4,609 s
release_1_8_compact  ``make release-compact``  13:32          13:55 to 14:02  pass    4,174 s
release_1_8_kv256    ``make release-kv256``    14:02          14:17 to 14:26  pass    3,660 s
===================  ========================  =============  ==============  ======  =========

All on 2026-12-27. No check timed out.

Verdicts
--------

1.125 GHz grade, run ``release_1_8``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       15 of 15 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn: 31 passed; not applicable: frozen, antenna, levels

1.25 GHz grade, run ``release_1_8_1g25``::

  PASS  lock         3 of 3 items passed
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_1g25: 31 passed; not applicable: frozen, antenna, levels

Compact derivative, run ``release_1_8_compact``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_compact: 31 passed; not applicable: frozen, antenna, levels

Memory derivative, run ``release_1_8_kv256``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  design       14 of 14 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_kv256: 31 passed; not applicable: frozen, antenna, levels

Project checks
--------------

Lines of each make's own checks after its sign-off (``make -k -j4 signoff-scripts``), as printed.

1.125 GHz grade::

  xcheck reset: pass
  xcheck idle: pass
  check-model ff: output setup  block   304.11 ps  model   301.57 ps  difference  -2.55 ps
  check-model ff: pass
  check-model ss: output setup  block   183.51 ps  model   178.94 ps  difference  -4.57 ps
  check-model ss: pass
  check-spares: nearest group at 7.4 um on average and 13.9 um at most; limit 25 um
  check-spares: spare area 162.4 um2 of 9332.7 um2 of standard cells, 1.74%; limits 1% to 3%
  check-spares: pass
  slvt share: PASS, 9.5% (limit 25%), 4857 SLVT of 51362 standard cells, 10 memories, fill, tap and decap cells left out
  layout-digest: build/flow/final.def is the released layout
  utilization at the floorplan: 46.17%
  outline: die 310.500 x 155.250 um, 2.000:1
  root clock gate: 1.7 um from core_clk
  floorplan check: passed
  slow  balanced registers 13616  insertion  234.4  min  221.9  max  247.2  skew  25.4 ps
  slow  memories              10  min  -25.6  max   +0.3 ps from the insertion
  fast  balanced registers 13616  insertion  154.8  min  135.3  max  169.2  skew  33.9 ps
  fast  memories              10  min  -11.5  max  +11.0 ps from the insertion
  check-clock: PASS, insertion at most 250.0 ps at SS and balanced skew at most 40.0 ps at both corners
  memory input                            749       480       10.7       15.6
  total                                  2409
  check-hold-cells: PASS
  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.7% (limit 15%), idle 0.342 mW against load 20.487 mW, standard cells at TT, extracted parasitics, pins annotated 99.99% and 99.99%

1.25 GHz grade::

  xcheck reset: pass
  xcheck idle: pass
  check-model ff: output setup  block   225.92 ps  model   223.21 ps  difference  -2.71 ps
  check-model ff: pass
  check-model ss: output setup  block   115.11 ps  model   110.23 ps  difference  -4.88 ps
  check-model ss: pass
  check-footprint: pass: outline 310.5 x 155.25 um, 551 pins (2 supply) with 606 shapes equal to views/flambeau_attn.lef
  check-spares: nearest group at 7.3 um on average and 13.9 um at most; limit 25 um
  check-spares: spare area 162.4 um2 of 9424.6 um2 of standard cells, 1.72%; limits 1% to 3%
  check-spares: pass
  slvt share: PASS, 14.4% (limit 25%), 7578 SLVT of 52612 standard cells, 10 memories, fill, tap and decap cells left out
  utilization at the floorplan: 46.21%
  outline: die 310.500 x 155.250 um, 2.000:1
  layout-digest: build/1g25/flow/final.def is the released layout
  root clock gate: 1.7 um from core_clk
  floorplan check: passed
  slow  balanced registers 13616  insertion  221.3  min  205.8  max  237.7  skew  31.9 ps
  slow  memories              10  min  -23.9  max   +9.9 ps from the insertion
  fast  balanced registers 13616  insertion  147.0  min  125.2  max  160.9  skew  35.6 ps
  fast  memories              10  min   -4.4  max  +14.1 ps from the insertion
  check-clock: PASS, insertion at most 250.0 ps at SS and balanced skew at most 40.0 ps at both corners
  memory input                           1408       924       10.5       18.9
  total                                  3568
  check-hold-cells: PASS
  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.7% (limit 15%), idle 0.401 mW against load 22.950 mW, standard cells at TT, extracted parasitics, pins annotated 99.99% and 99.99%

Compact derivative::

  xcheck reset: pass
  xcheck idle: pass
  check-spares: nearest group at 6.9 um on average and 16.4 um at most; limit 25 um
  check-spares: spare area 111.6 um2 of 9205.3 um2 of standard cells, 1.21%; limits 1% to 3%
  check-spares: pass
  check-model ss: output setup  block   118.93 ps  model   114.58 ps  difference  -4.35 ps
  check-model ss: pass
  check-model ff: output setup  block   277.89 ps  model   275.43 ps  difference  -2.47 ps
  check-model ff: pass
  utilization at the floorplan: 64.88%
  outline: die 262.440 x 131.220 um, 2.000:1
  slvt share: PASS, 3.7% (limit 25%), 1900 SLVT of 50668 standard cells, 10 memories, fill, tap and decap cells left out
  layout-digest: build/compact/flow/final.def is the released layout
  root clock gate: 1.7 um from core_clk
  floorplan check: passed
  slow  balanced registers 13616  insertion  228.6  min  216.0  max  249.2  skew  33.2 ps
  slow  memories              10  min  -30.5  max   -9.5 ps from the insertion
  fast  balanced registers 13616  insertion  151.7  min  127.6  max  163.6  skew  36.0 ps
  fast  memories              10  min  -13.6  max   -1.4 ps from the insertion
  check-clock: PASS, insertion at most 250.0 ps at SS and balanced skew at most 40.0 ps at both corners
  memory input                            842       800       10.7       17.0
  total                                  2387
  check-hold-cells: PASS
  scan shift: PASS, 12 chains of 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263, 1262, 1263, 1263 flops (15152 in all, 8 inverting) shift a 2542-bit pattern at 100 MHz
  idle power: PASS, 1.3% (limit 15%), idle 0.267 mW against load 20.498 mW, standard cells at TT, extracted parasitics, pins annotated 99.99% and 99.99%

Memory derivative::

  xcheck reset: pass
  xcheck idle: pass
  check-model ff: output setup  block   268.80 ps  model   266.43 ps  difference  -2.36 ps
  check-model ff: pass
  check-footprint: pass: outline 310.5 x 155.25 um, 551 pins (2 supply) with 606 shapes equal to views/flambeau_attn.lef
  check-model ss: output setup  block   122.27 ps  model   117.54 ps  difference  -4.73 ps
  check-model ss: pass
  check-spares: 15236 registers, nearest group at 7.3 um on average and 14.0 um at most; limit 25 um
  check-spares: spare area 155.6 um2 of 9370.9 um2 of standard cells, 1.66%; limits 1% to 3%
  check-spares: pass
  slvt share: PASS, 3.8% (limit 25%), 2006 SLVT of 52182 standard cells, 6 memories, fill, tap and decap cells left out
  utilization at the floorplan: 46.04%
  outline: die 310.500 x 155.250 um, 2.000:1
  layout-digest: build/kv256/flow/final.def is the released layout
  root clock gate: 1.7 um from core_clk
  floorplan check: passed
  slow  balanced registers 13700  insertion  226.6  min  213.0  max  239.8  skew  26.9 ps
  slow  memories               6  min  -12.6  max  +14.5 ps from the insertion
  fast  balanced registers 13700  insertion  148.2  min  131.9  max  159.9  skew  28.0 ps
  fast  memories               6  min   -6.9  max  +20.0 ps from the insertion
  check-clock: PASS, insertion at most 250.0 ps at SS and balanced skew at most 40.0 ps at both corners
  memory input                           1802       927       10.6       15.3
  total                                  3580
  check-hold-cells: PASS
  scan shift: PASS, 12 chains of 1269, 1270, 1270, 1269, 1270, 1270, 1269, 1270, 1270, 1269, 1270, 1270 flops (15236 in all, 4 inverting) shift a 2556-bit pattern at 100 MHz
  idle power: PASS, 1.5% (limit 15%), idle 0.301 mW against load 20.053 mW, standard cells at TT, extracted parasitics, pins annotated 99.99% and 99.99%

Figures
-------

From each run's ``report.json`` (setup and hold in ps, worst of both modes for hold; power at TT):

===================  ==============  ==========  =======  ============================
Run                  Setup SS        Hold FF     Power    Standard cells, full load
===================  ==============  ==========  =======  ============================
release_1_8          +68.9           +7.5        82.9 mW  20.487 mW
release_1_8_1g25     +46.6           +6.5        92.8 mW  22.950 mW
release_1_8_compact  +40.6           +8.3        82.8 mW  20.498 mW
release_1_8_kv256    +40.2 (40.15)   +6.3        67.9 mW  20.053 mW
===================  ==============  ==========  =======  ============================

These are release 1.7's figures. Each level's rebuilt final DEF has the digest of its file in
``eco/``, so the layouts are those of release 1.7 byte for byte.

CI
--

``.ci/run`` in a fresh clone of 60fdc91 (the release commit and two commits of records and the
README) with an empty HOME passed in 363 s: the lock, the benches, coverage and mutants of the
1.125 GHz grade and the memory derivative, both placed netlists proved equivalent, the four levels'
placement, early sign-off and floorplan checks, and ``make mutant-proofs`` with every verdict as
expected.

What went unchecked
-------------------

- The release runs repeat release 1.7's layouts; no new layout was signed off in release 1.8.
- The memory derivative's two new layouts had no sign-off of their own (``runs/memory_clock.rst``).
- The sign-off's drc check found markers in rules that stock blocks break too (62,316, 63,784,
  51,936 and 61,441), which it does not judge.
