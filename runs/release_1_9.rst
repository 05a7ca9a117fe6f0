Release 1.9
===========

Release 1.9 mends two faults of the RTL and two constraints that were weaker than the documents,
and lays out all four levels again, since both the RTL and the constraints are shared. Every
level takes the new RTL, the new constraints and the layout settings of release 1.8, so each
layout is new and no earlier ECO or metal change applies to it. The release commit is 26f0715;
the record runs ran at b9037e7 (1.125 and 1.25 GHz), 3c83e3e (memory derivative) and a36b7de
(compact derivative), and 26f0715 joins them with their records.

Tile boundary at two frames
---------------------------

A temporal slot of the corner turn was addressed as ``{frame, patch}``, so consecutive tiles used
the same slots. A row of tile t+1 reserves its slot only once tile t's frame-major read has emptied
it. At F = 2 the slot of (frame 1, patch 0) is read after the result of tile t's second-last row,
three rows (192 cycles) before the row that needs it, which is less than the back end's latency.
With F of 4 or less a tile now takes half of the 128 slots and the slot is
``{tile[0], frame[1:0], patch}``, so consecutive tiles use separate halves; from F = 5 the address
is unchanged. All three pointers (reservation, result and read) use the same address.

=====================================================  ===========  ===========
Temporal layer, F = 2, full rate, output always ready  Release 1.8  Release 1.9
=====================================================  ===========  ===========
Frame-0 tokens of patches 16 and 17                    144 cycles   128 cycles
Each tile's 32 rows after the tile before              2,064        2,048
``done`` of a layer of P = 256                         edge 33,307  edge 33,067
=====================================================  ===========  ===========

F = 1 and F = 3 to 8 end at the same edges as before, and the output data is the same beat for
beat (a directed simulation of F = 1 to 5 and 8 at P = 37, 48 and 256, outside the bench). The
bench's new test ``tile_boundary``, run after ``temporal`` in the same run (``+then``), takes layer 0
of ``random_2`` (temporal, F = 2, P = 256, 16 tiles) at full rate and holds each tile's rows and the
whole layer to 64 cycles a row. On the RTL of release 1.8 it fails::

  FAIL cycle 33608 (52626577): tile 1: its 32 rows ended 2064 cycles after tile 0's last output token, limit 2048 (64 cycles a row)

Beats behind a held configuration packet
----------------------------------------

The input slice took every beat that did not complete a token, so behind a held configuration
packet the next layer's first beats, and every group that is not a good token, were taken and
judged at once, before the previous layer's ``done``. The slice now takes no beat while the token
register holds a configuration packet, whether it is held or aborts a layer, so TREADY falls once
the two-entry input slice is full. Behind a held query, key or value the slice still takes the
beats that complete no token: holding them too kept the row figures but made a full-rate key and
value load take three cycles a token instead of two, which put the workload's first output 400
cycles later. *Flambeau-ATTN Interface*, sections Errors and Layers and abort, state both.

With edge 0 the transfer of the held packet (spatial layer, F = 1, then three single-beat error
groups and the next layer's keys):

=======================================  ==========================  ===================
                                         Release 1.8                 Release 1.9
=======================================  ==========================  ===================
Beats transferred behind the packet      edges 127, 255 to 259 (6)   edges 127, 255 (2)
Previous layer's ``done``                edge 788                    edge 788
Error pulses of the three groups         edges 259 to 261            edges 793 to 795
=======================================  ==========================  ===================

The bench's new test ``held_config``, run after ``back_to_back``, sends layers 0 and 1 of
``back_to_back`` with three such groups behind the held packet and holds the beats behind it to
two, every pulse to come after ``done`` and within 16 edges of the later of ``done`` and its
beat's transfer. On the RTL of release 1.8 it fails::

  FAIL cycle 2416 (27680348): 3 input beats transferred behind the held configuration packet (input beat 121, edge 0) before layer 0 gave done, the last at edge 256, at most 2

The bench allows twelve runs, so each new test runs after an existing one in the same run, after a
reset of eight cycles; the first test's lines and figures are unchanged, cycle for cycle.

The memories' checks
--------------------

Both modes set ``set_timing_derate -cell_delay`` of 0.90 and 1.10 on the memory cells, which scales
their clock-to-output but not their setup and hold checks: a flop into ``fakeram_256x128/ce_in``
read "library hold time 50.00" and "library setup time -50.00" with and without them. Both modes
now also set ``-cell_check`` of 1.10, early for hold and late for setup, which gives 55.00 for both.
The hold cell stage then pads every memory input to the 55 ps check plus its margin. On the
1.125 GHz grade, by ``make hold-classes`` at the fast corner:

===========================================  ===========  ==========  ============
Layout                                       Hold cells   At memory   Memory ends
===========================================  ===========  ==========  ============
Release 1.8 (release 1.4's), rebuilt         2,409        749         480
Release 1.8's RTL, new constraints           3,035        1,255       774
===========================================  ===========  ==========  ============

The second layout (``constraints_1_9``) also passed sign-off's slack, electrical and clocks checks
(``signoff run --only slack,electrical,clocks``): setup +61.5 ps at SS, hold +5.6 ps at FF.

scan_en
-------

Both modes held ``scan_en`` by case analysis, so no path from it was timed, and the models, which
are written in the functional mode, had no arc on it. The shift mode now gives ``scan_en`` the scan
ports' budget (up to 2 ns after the registers' mean clock arrival, at least 0) in place of the case
analysis, so sign-off times it at every SE pin and clock gate in the shift mode, setup at the slow
corner and hold at the fast one, and each level's configuration lists the budget. The models are
written with the case analysis taken off, so each carries a setup and a hold arc on ``scan_en``.
The model check compares those arcs with the block at an input delay of 0; against the views of
release 1.8 it fails as it should::

  check-model ss: scan_en has no enable setup slack in the model
  check-model ss: scan_en has no enable hold slack in the model

On ``constraints_1_9`` the worst ``scan_en`` path in the shift mode at SS ends on a clock gate's SE
pin with 7.39 ns to spare, about 310 ps through the port buffer and the tree.

With ``scan_en`` free in the shift mode, the first record run of the 1.125 GHz grade (at 7527480)
failed sign-off's crossings check in that mode::

  fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.sync[0] (core_clk).

The reset synchronizer's first flop takes ``rst_n`` at its data input once the scan multiplexer is
no longer held, so each level's configuration now lists the reset crossing for the shift mode too,
with its reason, and the run was started again.

The compact derivative's hold cell stage
-----------------------------------------

With the new RTL and constraints the compact derivative's hold cell stage stopped with the worst
hold at FF 9.14 ps against the flow's 10.5 ps margin, which the stage requires (sign-off reads up to
3 ps less). The routed repair had already given up on the path (``RSZ-0064``, "Unable to repair all
hold checks within margin")::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% |   7.218 |   0.000 | u_requant.r3_product\[49\]$_DFF_P_/D

The short path runs from ``u_requant.r2_high[36]`` through the adder input ``u_requant._10299_/B``
and two cells to ``r3_product[49]``, whose D pin also ends the carry chain from ``r2_high[12]`` with
44 ps of setup slack at SS. The repair pads a path at its end, where the carry chain takes the cell
too, so it added nothing. The adder input itself has 621 ps of setup slack.

The stage now takes such paths inside its pass loop: when a pass trims nothing and hold is still
under the margin, each path under it gets an HB1 delay cell before the input pin nearest its start
whose setup slack is at least the routed setup margin plus 50 ps, only the new cells are placed,
their nets are routed again, and the next pass trims again. On the compact derivative pass 4 put
eight cells (``r3_product[49]`` through ``_10299_/B``, and seven memory inputs and their
neighbours at the margin's edge), pass 5 shrank six hold cells that the branch cells had made
too large, and the stage ended with hold 10.54 ps at FF and setup unchanged at +35.45 ps, with
3,076 hold cells.

The first form of the step ran after the trim passes, and the record run on that layout
(``record_1_9_compact_a``) failed two faults: ``make check-hold-cells`` found ten hold cells on the
branch cells' paths that the next smaller delay cell would serve, so the fault of the missing hold
cell failed on the clean copy; and the outline fault, one row less, gave 64.96% at the floorplan,
under the 65.0% bar, since the new RTL takes the derivative from 64.88% to 64.83%, so the check
caught it by the aspect ratio and not by the utilization that the fault names. The step moved into
the loop, and the outline fault takes two rows (65.10%).

The step does nothing where the passes end over the margin, as in the other three levels. The
1.125 GHz grade was rebuilt from an empty build folder with the first form of the step and the
1.25 GHz grade with the final one, and after the release commit the 1.125 GHz grade and the memory
derivative were rebuilt again from empty build folders at 4a5746b; each gave its layout's digest
(``make layout-digest``).

Layouts and record runs
-----------------------

Every level was laid out from synthesis with release 1.8's settings, the new RTL and the new
constraints, and each level's record run (``make signoff SIGNOFF_FLAGS=--record``) ran on that
build, one sign-off at a time. The figures are sign-off's, and the project's checks' for the hold
cells and the standard cells. The compact derivative's record run also rebuilt its layout from the
floorplan in the faults' clean copies, with the same digest.

=================================  =========  =========  =========  =========
Figure                             1.125 GHz  1.25 GHz   Compact    Memory
=================================  =========  =========  =========  =========
Setup, func, SS                    +59.9 ps   +51.9 ps   +42.1 ps   +39.0 ps
Hold, FF                           +7.1 ps    +7.5 ps    +7.0 ps    +6.2 ps
Setup on ``scan_en``, shift, SS    +7.40 ns   +7.36 ns   +7.32 ns   +7.36 ns
Hold on ``scan_en``, shift, FF     +39.0 ps   +35.9 ps   +23.2 ps   +14.2 ps
Hold cells                         3,037      2,203      3,076      3,165
Hold cells at memory inputs        1,063      868        1,253      1,430
Standard cells at full load        20.467 mW  23.193 mW  20.940 mW  20.495 mW
Total power at TT                  82.83 mW   93.03 mW   83.23 mW   68.38 mW
Cells after routing                52,183     52,085     52,000     52,219
Verdict                            PASS (30)  PASS (30)  PASS (30)  PASS (30)
=================================  =========  =========  =========  =========

Before the new RTL and constraints, the layouts of release 1.8 had 2,409 (1.125 GHz), 3,568
(1.25 GHz), 2,387 (compact) and 3,580 (memory derivative) hold cells.

Verdicts
--------

The record runs' summary lines, and the project's own checks after each (``make -k -j4
signoff-scripts``), all of which passed::

  SIGNOFF PASS flambeau_attn: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS flambeau_attn_1g25: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS flambeau_attn_compact: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS flambeau_attn_kv256: 30 passed; not applicable: frozen, antenna, levels, record

A record run writes ``runs/signoff.csv`` and so does not judge the record check. The equivalence
check of the placed netlist passed for the 1.125 GHz grade and the memory derivative (EQUIVALENT,
about 40 s each), as CI runs it.

Release runs
------------

After the release commit, each level's ``make release`` ran in its own clean clone of 243e5de,
which adds only records to 26f0715, with an empty build folder (a link to an empty cache folder).
Each make cleans the level's build, rebuilds it from synthesis to GDS and the hand-off views, runs
``signoff run <level's configuration> --release``, which compares the figures with
``runs/signoff.csv``, and then the project's own checks. Each level's make started when the
sign-off before it started, and its own sign-off was held (SIGSTOP on its process group) until the
one before it had ended. ``git status`` was empty in each clone afterwards.

===================  =============================  =============  ==============  ======  =========
Run                  Make                           Started (UTC)  Sign-off held   Result  Wall time
===================  =============================  =============  ==============  ======  =========
release_1_9          ``make release``               02:24          none            pass    4,655 s
release_1_9_1g25     ``make release-1g25``          02:41          02:56 to 03:18  pass    6,219 s
release_1_9_compact  ``make release-compact``       03:18          03:49 to 04:04  pass    6,093 s
release_1_9_kv256    ``make release-kv256``         04:04          04:25 to 04:36  pass    5,507 s
===================  =============================  =============  ==============  ======  =========

All on 2026-12-28. No check timed out. The functional setup and hold, power, cell and hold cell
figures of the record runs' table above came out the same in each, and every rebuilt layout has
its released digest (``make layout-digest``, run by each make)::

  SIGNOFF PASS flambeau_attn: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS flambeau_attn_1g25: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS flambeau_attn_compact: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS flambeau_attn_kv256: 31 passed; not applicable: frozen, antenna, levels

The record check passed 27 of 27 items in each, and the faults 5 of 5 (1.125 GHz) and 6 of 6. The
lock check found no locked files beside the first two clones and reported N/A. With them linked in,
``signoff run <configuration> --only lock`` passed 3 of 3 items in both clones after their makes,
and the last two makes' sign-offs ran the check themselves.

``make power-breakdown`` (``-1g25``, ``-compact``) then ran on the three clones' builds. On the
compact derivative it first failed, since it left the hold cell stage's eight branch cells
(``hold_branch*``) in no class; 7f24121 counts them as hold cells, and the run was repeated with
that commit picked into the clone. The compact derivative's release 1.7 layout is ``cz_registers``
of ``runs/downsizing.rst``. In mW:

====================  =========  ========  ============  ============
Class                 1.125 GHz  1.25 GHz  Compact, 1.7  Compact, 1.9
====================  =========  ========  ============  ============
clock tree            4.467      5.242     4.590         4.943
register clock pins   5.503      6.112     5.465         5.464
register data         4.697      5.159     4.675         4.677
logic                 5.562      6.459     5.577         5.669
hold cells            0.085      0.050     0.071         0.066
spare cells, rest     0.005      0.004     0.002         0.002
leakage               0.148      0.168     0.115         0.120
in all                20.468     23.194    20.494        20.941
====================  =========  ========  ============  ============

The compact derivative's rise over release 1.7 (0.447 mW) lies mostly in the clock tree (0.353 mW),
whose 1,090 tree buffers draw 3.744 mW, against 847 buffers and 3.167 mW in the 1.125 GHz grade's
layout of the same RTL. The logic adds 0.092 mW, and the registers draw what they drew. Why the
tree builder took that many buffers in the compact outline was not analysed.

Not run or not met
------------------

- The release runs were made after the release commit, at 243e5de, which adds only records to it
  (section Release runs). A local CI run (``.ci/run`` in a fresh clone with an empty HOME) passed
  at c624ec2 in 746 s and at d55e555 in 764 s.
- The memory derivative misses its three targets of the project's own (memory clock, memory-input
  hold cells, standard cells at full load), and the compact derivative its standard-cell power;
  ``signoff/pending`` gives the figures. No new attempt was made on them, since this release
  changes no layout setting.
- ``scan_en``'s arcs are compared with the block at an input delay of 0 in the functional clock,
  not at its 2 ns shift budget; the shift mode's own timing of ``scan_en`` is sign-off's.

The memory derivative's standard cells
---------------------------------------

The memory derivative's new layout draws 20.495 mW of standard cells at full load against the
20.49 mW bar, where release 1.6's layout drew 20.053 mW. ``make power-breakdown-kv256`` on the new
layout, against release 1.6's final layout (``runs/memory_derivative.rst``):

========================  ===========  ===========
Class (mW)                Release 1.6  Release 1.9
========================  ===========  ===========
clock tree                4.340        4.491
register clock pins       5.485        5.571
register data             4.646        4.826
logic                     5.371        5.420
hold cells                0.088        0.064
spare cells, rest         0.004        0.003
leakage                   0.119        0.120
total                     20.053       20.495
========================  ===========  ===========

Most of the rise is in the tree (+0.15 mW) and the registers (+0.27 mW together), with the same
registers (15,236) and workload. The 1.125 GHz grade, laid out with the same RTL and constraints,
went the other way (20.487 to 20.467 mW), so the rise was not traced to the RTL or to the derate;
its cause was not analysed further, and the figure stands in ``signoff/pending``.
