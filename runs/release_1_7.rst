Release 1.7
===========

Release 1.7 is the recovery after release 1.6 (*Flambeau-ATTN Architecture*, section "Recovery after
release 1.6"). The compact derivative is laid out again with the sizing step of the power recovery
stage (``runs/downsizing.rst``), with new views and layout digest; the 1.125 GHz and 1.25 GHz grades
keep release 1.4's layouts and the memory derivative release 1.6's (``runs/memory_clock.rst``), each
with its own digest.

How the runs were made
----------------------

Each of the four runs took its own clean clone of the repository at commit 12a763b, the release
commit, with an empty build folder (a link to an empty cache folder) and no other change; ``git
status`` was empty before and after each run, so the rebuilt layout pictures equal the committed
ones. Each make cleans the level's build, rebuilds it from synthesis to GDS and the hand-off views,
runs ``signoff run <level's configuration> --release``, which compares the figures with
``runs/signoff.csv``, and then the project's own checks.

The four sign-offs ran one after another. Each level's make was started when the sign-off of the
level before it started, so that its rebuild ran beside that sign-off, and its sign-off command
was stopped (its process group held with SIGSTOP) from its first seconds until the sign-off before
it had ended, then resumed. The own checks of each level ran beside the next level's sign-off.

===================  ========================  =============  ==============  ======  =========
Run                  Make                      Started (UTC)  Sign-off held   Result  Wall time
===================  ========================  =============  ==============  ======  =========
release_1_7          ``make release``          08:08          none            pass    4,246 s
release_1_7_1g25     ``make release-1g25``     08:24          08:37 to 08:55  pass    5,505 s
release_1_7_compact  ``make release-compact``  08:55          09:22 to 09:31  pass    5,119 s
release_1_7_kv256    ``make release-kv256``    09:31          09:48 to 10:00  pass    4,796 s
===================  ========================  =============  ==============  ======  =========

All on 2026-12-27. The hold counts in the sign-off's own check times (the 1.25 GHz grade's bench
shows 1,137 s from the run's start, of which about 1,080 s were held); no check timed out.

Verdicts
--------

1.125 GHz grade, run ``release_1_7``::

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
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  macros       15 of 15 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn: 31 passed; not applicable: frozen, antenna, levels

1.25 GHz grade, run ``release_1_7_1g25``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       15 of 15 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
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

Compact derivative, run ``release_1_7_compact``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_compact: 31 passed; not applicable: frozen, antenna, levels

Memory derivative, run ``release_1_7_kv256``::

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
  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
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
  PASS  goals        5 of 5 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_kv256: 31 passed; not applicable: frozen, antenna, levels

Own checks
----------

Lines of each make's log after the sign-off, as printed (a register's name in parentheses is left
out). Every own check of the four levels passed, and each make exited with status 0.

1.125 GHz grade::

  xcheck reset: pass
  xcheck idle: pass
  check-model ss: output setup  block   183.51 ps  model   178.94 ps  difference  -4.57 ps
  check-model ss: pass
  check-model ff: output setup  block   304.11 ps  model   301.57 ps  difference  -2.55 ps
  check-model ff: pass
  check-spares: nearest group at 7.4 um on average and 13.9 um at most; limit 25 um
  check-spares: spare area 162.4 um2 of 9332.7 um2 of standard cells, 1.74%; limits 1% to 3%
  check-spares: pass
  utilization at the floorplan: 46.17%
  outline: die 310.500 x 155.250 um, 2.000:1
  slvt share: PASS, 9.5% (limit 25%), 4857 SLVT of 51362 standard cells, 10 memories, fill, tap and decap cells left out
  layout-digest: build/flow/final.def is the released layout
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
  check-spares: nearest group at 7.3 um on average and 13.9 um at most; limit 25 um
  check-spares: spare area 162.4 um2 of 9424.6 um2 of standard cells, 1.72%; limits 1% to 3%
  check-spares: pass
  check-model ss: output setup  block   115.11 ps  model   110.23 ps  difference  -4.88 ps
  check-model ss: pass
  check-model ff: output setup  block   225.92 ps  model   223.21 ps  difference  -2.71 ps
  check-model ff: pass
  check-footprint: pass: outline 310.5 x 155.25 um, 551 pins (2 supply) with 606 shapes equal to views/flambeau_attn.lef
  slvt share: PASS, 14.4% (limit 25%), 7578 SLVT of 52612 standard cells, 10 memories, fill, tap and decap cells left out
  layout-digest: build/1g25/flow/final.def is the released layout
  utilization at the floorplan: 46.21%
  outline: die 310.500 x 155.250 um, 2.000:1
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
  layout-digest: build/kv256/flow/final.def is the released layout
  utilization at the floorplan: 46.04%
  outline: die 310.500 x 155.250 um, 2.000:1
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

From each run's ``report.json`` (sign-off) and its own checks above.

==============================  =========  ========  =======  ======
Figure                          1.125 GHz  1.25 GHz  Compact  Memory
==============================  =========  ========  =======  ======
Setup, func, SS (ps)            +68.9      +46.6     +40.6    +40.2
Setup, func, TT (ps)            +160.7     +124.3    +148.9   +155.1
Setup, func, FF (ps)            +199.7     +164.1    +197.4   +210.5
Setup, shift, SS (ps)           +581.8     +501.6    +594.1   +583.7
Hold, FF (ps)                   +7.5       +6.5      +8.3     +6.3
Hold, TT (ps)                   +9.9       +14.3     +13.4    +15.3
Hold, SS (ps)                   +12.3      +16.7     +17.4    +22.1
Total power at TT (mW)          82.9       92.8      82.8     67.9
Standard cells, full load (mW)  20.487     22.950    20.498   20.053
Cell area (um2)                 9,333      9,425     9,205    9,371
Hold cells                      2,409      3,568     2,387    3,580
Hold cells at memory inputs     749        1,408     842      1,802
SS model, output setup (ps)     -4.57      -4.88     -4.35    -4.73
DRC beyond stock rules          0          0         0        0
Stock markers (not judged)      62,316     63,784    51,936   61,441
==============================  =========  ========  =======  ======

Each figure equals that of the level's record run that the README names: ``record_1_4``,
``record_1_4_1g25``, ``record_1_7_compact`` and ``record_1_6_kv256``.

Layout digests
--------------

``make layout-digest`` (``-1g25``, ``-compact``, ``-kv256``) ran in each make's own checks, and each
printed that the rebuilt ``final.def`` is the released layout, that is, its digest equals the
level's file in ``eco/`` at 12a763b. Against release 1.6 (commit d64e126), ``eco/layout_1g125.sha256``,
``eco/layout_1g25.sha256`` and ``eco/layout_kv256.sha256`` are unchanged, so the grades and the
memory derivative rebuilt their released layouts byte for byte; ``eco/layout_compact.sha256`` is
new at 12a763b with the compact derivative's new layout, views and picture.

What went unchecked
-------------------

- The runs were not made side by side with nothing else: the next level's rebuild and the last
  level's own checks ran beside each sign-off. Only the sign-off commands were kept apart.
- The sign-off's drc deck ran on a draw of the die's windows (103 of 512 at 1.125 GHz), as in every
  release, and its stock markers are not judged.
- The layout digests compare the final DEF only. The sign-off's ``rebuilt`` check compared each
  level's committed LEF and Liberty views with those that the make rebuilt (equal, 0 entries
  differ); the GDS is not compared with a committed one, since none is committed.
- Between d64e126 (release 1.6) and 12a763b only the compact derivative's digest and Liberty views
  changed in ``eco/`` and ``views/`` (``git diff --stat``).
