The derivatives' standard-cell power (release 1.10)
===================================================

Release 1.9's new layouts of both derivatives drew more standard-cell power at full load than the
layouts that they replaced, by the idle-power check (the workload's load window at TT, extracted
parasitics): the compact derivative 20.940 mW against release 1.7's 20.498 mW, and the memory
derivative 20.495 mW against release 1.6's 20.053 mW and the project's 20.49 mW. This record finds
the cause of each rise and mends both in the levels' settings. Every power figure is the idle-power check's full-load figure, and the
breakdowns are ``make power-breakdown``'s, whose classes sum to it.

The layouts compared
--------------------

Release 1.8's commit 773dfe7 carries release 1.7's compact layout and release 1.6's memory
derivative layout. Both were rebuilt from empty build folders in clean clones of that commit
(``make finish-compact``, ``make finish-kv256``); each final DEF has its released digest
(``3caa81c0...`` and ``0614246a...``), and ``make power-breakdown-compact`` and ``-kv256`` gave
20.500 and 20.054 mW against the check's 20.498 and 20.053 mW. Release 1.9's layouts are those of
its release runs' clones (runs/release_1_9.rst). The readings below were made on these databases
with scratch scripts of the open router's commands, which are not kept.

Memory derivative: the repair on global routes
----------------------------------------------

By register, matched by name across the two breakdowns, release 1.9's registers draw 0.267 mW
more than release 1.6's, and the registers whose master changed make 0.283 mW of it:

==============================================  =========  ===========  ===========
Registers, release 1.6 to release 1.9            Registers  1.6 (mW)     1.9 (mW)
==============================================  =========  ===========  ===========
SDFHx1 LVT to SDFHx4 LVT                         151        0.241        0.392
SDFHx2 LVT to SDFHx4 LVT                         40         0.104        0.146
SDFHx1 LVT to SDFHx2 LVT                         619        0.489        0.526
SDFHx1 SLVT to SDFHx4 LVT                        32         0.082        0.118
SDFHx2 LVT to SDFHx1 LVT                         196        0.155        0.119
unchanged SDFHx1 LVT                             13,793     8.425        8.460
==============================================  =========  ===========  ===========

By unit the score lanes take +0.162 mW, the V store +0.035, the PV lanes +0.031 and the K store
+0.028. The release 1.9 layout has 719 SDFHx2, 146 SDFHx3 and 261 SDFHx4 LVT registers against
330, 28 and 60.

Counted stage by stage, the registers keep their sizes through the tree stage (266 SDFHx2 LVT and
39 SDFHx4 LVT after it, against 267 and 42 in release 1.6) and part at the route stage. There,
four ends of the score lanes (worst ``u_score_array.g_lane[5].u_lane.score[15]``) stood at
+37.1 ps on global routes, under the repair's 40 ps margin, and the repair's first row, a sizing
pass, resized 3,451 cells (1,706 up, 68 down, 1,677 to another threshold); 801 registers left the
stage with another master. In release 1.6 the same repair started at +49.8 ps and ended with 308
cells resized. The placements of the two releases differ only by the new RTL and constraints, and
the ends under the margin follow from the placement, so the cause of the rise is the repair's
sizing pass, which resizes the whole near-critical cone for a few ends. Release 1.8 found the same
pass (6,999 cells for four ends, ``runs/memory_clock.rst``).

The router's repair has steps that change a few cells at a time, each timed (``-few_cells``).
``tools/pnr_hooks.tcl`` gives them to the route stage as ``repair_global_routes``, and a level
takes them with ``route_repair_few_cells`` (off in ``flow/settings.tcl``, on in
``flow/kv256.tcl``). On release 1.9's placement of the derivative the repair then lifted the same
four ends from +37.1 to +47.2 ps with nine resized cells (one up, eight to another threshold).
The layout built with that setting in a scratch build folder (run ``kf_few``) and the one that
make built at 80a6f94 have the same DEF digest (``f0412c1e...``):

=========================================  =============  =============  =============
Figure                                     Release 1.6    Release 1.9    Release 1.10
=========================================  =============  =============  =============
standard cells at full load                20.053 mW      20.495 mW      20.231 mW
cells resized on global routes             308            3,451          9
latest memory clock at FF, from insertion  +20.0 ps       +19.9 ps       +19.5 ps
hold cells at the memory inputs            1,802 (50 ps)  1,430          1,413 on 1,011 ends
hold cells in all                          3,580          3,165          3,206
setup at SS / hold at FF, flow extraction  +35.5 / +10.6  +35.5 / +10.6  +35.5 / +10.6
=========================================  =============  =============  =============

``make power-breakdown-kv256`` on the new layout, against the two before (mW):

========================  ===========  ===========  ============
Class                     Release 1.6  Release 1.9  Release 1.10
========================  ===========  ===========  ============
clock tree                4.340        4.491        4.486
register clock pins       5.485        5.571        5.495
register data             4.646        4.826        4.711
logic                     5.371        5.420        5.353
hold cells                0.088        0.064        0.063
spare cells, rest         0.004        0.003        0.003
leakage                   0.119        0.120        0.119
total                     20.053       20.495       20.231
========================  ===========  ===========  ============

The registers and the logic are back within 0.07 mW of release 1.6's. The tree keeps release
1.9's 0.15 mW over release 1.6: it is release 1.9's tree, with 776 leaves against 737 on a
placement that the new RTL and constraints moved. Priced on the two tree databases with release
1.9's load-window activity on placement estimates (as for the compact derivative below), the trees
read 4.37 and 4.47 mW, about 0.03 mW more each under the root gate, the K store's capture gate and
the V store's hold gate. It was not mended, since the layout meets its target without it.

The tree stage is the same as release 1.9's byte for byte (the placement and the tree do not see
the setting), so the memory clock and the memory-input hold cells move only through the route
stage's hold repair; both stay under release 1.9's figures, which remain listed misses.

Compact derivative: the PV lanes' clock leaves
----------------------------------------------

The compact derivative's rise is in the clock tree. By the tree builder's report, release 1.9's
tree has 1,053 buffers, 963 of them leaves, and 37.5 mm of clock wire, against 896, 828 and
34.2 mm in release 1.7. Counted by the clock gate above each leaf, the 64 PV chunk gates (24
accumulator registers each) take 282 leaves against 188, the root gate's own registers 70 against
48, and the K and V write buffer's token gate 34 against 23; the other groups are within a few
leaves. Summed from the breakdown's instances, the PV chunk gates' buffers draw 0.486 mW against
0.285 mW, and the root gate's, the transpose array's and the trunk's 0.043, 0.058 and 0.052 mW more.

The 43 um band lays each PV lane out in a horizontal strip, since its 24-bit adder and the four
chunks' registers of each bit sit together: a chunk gate's 24 registers span 75.1 um by 9.3 um on
average in release 1.9's placement, against 63.8 um by 6.6 um in release 1.7's. On those strips
the builder's clusters stop far short of the 40 um diameter. In release 1.9, lane 0's chunk 0
hangs on five BUFx4 leaves of 3 to 7 registers, each within 5 to 13 um; in release 1.7, on a BUFx12
and a BUFx6f leaf of 13 and 11 registers over 31 and 23 um. Free row space beside the PV registers
was about the same in both (38% and 41% of the sites within 4 um), and the tree built without
timing (``-no_timing``) on release 1.9's placement gave the same 963 leaves, so neither room nor
the data paths split the clusters. Why the builder's clustering splits these strips more than
release 1.7's was not found. The cause of the rise, as far as it was traced, is release 1.9's
placement of the PV lanes in longer strips, which the builder's clustering splits into leaves of
a few registers.

On release 1.9's placement the tree stage was run again with single settings changed, and each
tree was priced with the release layout's load-window activity on placement estimates (release
1.7's and 1.9's trees read 4.69 and 5.01 mW this way, against 4.59 and 4.94 mW of the tree class
on the routed layouts):

==============================  ======  ======  ===========  ==================
Tree stage setting              Leaves  Buffers PV leaves    Clock power (mW)
==============================  ======  ======  ===========  ==================
release 1.9 (30 sinks, 40 um)   963     1,053   287          5.01
without timing                  963     1,053   287          5.17
clusters within 60 um           906     991     276          4.92
clusters within 80 um           745     836     103          4.80
clusters within 100 um          703     792     70           4.65
clusters within 120 um          716     808     70           4.84
24 sinks a cluster              1,056   1,169   287          5.19
48 sinks a cluster              888     978     287          4.94
slew aim 80 ps                  932     1,021   232          4.86
==============================  ======  ======  ===========  ==================

Only a diameter over the strips' length gives a chunk about one leaf. The rest of the tree varies
by up to 0.2 mW from one setting to the next (the root gate's buffers read 2.10 to 2.33 mW).

The attempts
~~~~~~~~~~~~

Each layout was built through the whole flow in a scratch build folder, from release 1.9's
synthesized netlist:

==========================================  ==========  ==========  =========  ===============
Run                                         Resized on  Hold cells  Standard   Timing models
                                            global                  cells      against the
                                            routes                  (mW)       block, SS
==========================================  ==========  ==========  =========  ===============
release 1.9                                 0           3,076       20.940     pass
``cf_d80``: clusters within 80 um           4,827       3,720       20.852     fail (-19.5 ps)
``cf_d100``: clusters within 100 um         4,029       3,270       20.681     fail (-22.1 ps)
``cf_d100few``: and few-cells repair        6           3,287       20.568     fail (-19.7 ps)
``cf_d100few_p64``: and density 0.64        -           -           -          stopped
``cf_d100few_p68``: and density 0.68        30          2,316       20.124     pass (-4.4 ps)
==========================================  ==========  ==========  =========  ===============

The wider clusters put the repair on global routes under its aim (+42.9 and +48.1 ps), and its
sizing pass resized four to five thousand cells, as in the memory derivative; with the few-cells
steps the layout with 100 um clusters drew 20.568 mW. Its breakdown against release 1.7's layout:
clock tree 4.586 against 4.590 mW (tree buffers 3.309 against 3.384, clock gates 0.660 against
0.579), register clock pins 5.462 against 5.468, register data 4.668 against 4.678, logic 5.640
against 5.576 (score lanes +0.026, PV lanes +0.031), hold cells 0.100 against 0.070, leakage 0.111
against 0.115. The tree is back to release 1.7's, and the remaining 0.070 mW is in the logic and
the hold cells.

The first three layouts cannot be taken: each one's SS timing model misses the block on the
``scan_en`` arcs, which release 1.9 added, by about 20 ps (``make check-model-ss-compact`` with the
layout's own models; setup -19.7 ps and hold +16.5 ps on ``cf_d100few``, and -15.4 and +13.6 ps at
FF), against the 5 ps bar. The same check with the same commands passes on release 1.9's layout
(-0.69 and +0.75 ps). In each failing layout the port drives a slew-repair buffer of small drive
(BUFx2 or BUFx3; a BUFx12f in release 1.9) in front of the scan-enable tree, and the reference
register of the port budgets lies behind the transpose array's gate; which of the two makes the
model part from the block was not found. With the placement density at 0.64 the recovery stage
stopped with setup under its target after eight rounds.

The density of 0.68 packed the lanes' logic closer in release 1.5 (run e3, 0.28 mW less in the
logic and register data) but missed the model check there by 13.3 ps. With clusters within 100 um
and the few-cells repair it gives a tree of 673 buffers, 596 of them leaves, and 30.5 mm of clock
wire (release 1.7: 896, 828 and 34.2 mm), 2,316 hold cells, setup +35.8 ps at SS and hold
+10.6 ps at FF in the flow, no router marker, and 20.124 mW of standard cells; both model checks
pass, within 4.4 ps at SS and 2.4 ps at FF, and the ``scan_en`` arcs within 0.5 ps. The repair on
global routes, at +36.9 ps, resized 30 cells in few-cells steps. ``flow/compact.tcl`` takes these
settings (412abf4); the layout that make built from them has the scratch layout's DEF digest, and
its record run is below.

The grades
----------

The route stage now calls ``repair_global_routes`` with the setting off, which is the command that
it ran before. On release 1.9's source that repair resized no cell in the 1.125 GHz grade and one
in the compact derivative, and 6,093 in the 1.25 GHz grade (1,820 up), whose worst end stood at
+29.1 ps on global routes; what that pass costs the 1.25 GHz grade in power was not measured, and
the grades keep the repair as it was, since their layouts would move. At 098ebab the 1.125 and 1.25 GHz grades were rebuilt from empty build folders
(``make layout-digest``, ``make layout-digest-1g25``), each with its released digest, so they keep
release 1.9's layouts, views and sign-offs. (The compact derivative, with release 1.9's settings,
also gave its released digest at d286a2b, before its new settings.)

Record and release runs
-----------------------

- ``record_1_10_kv256`` (``make signoff-kv256 SIGNOFF_FLAGS=--record`` at d286a2b): SIGNOFF PASS,
  30 passed, faults 6 of 6, and every project check passed. Setup at SS / TT / FF +38.7 / +181.6 /
  +230.9 ps, hold at FF / TT / SS +5.5 / +16.1 / +27.6 ps, 68.1 mW at TT, standard cells
  20.231 mW at full load and 0.326 mW idle, 3,206 hold cells (1,413 at the memory inputs), latest
  memory clock +19.5 ps after the insertion at FF, static drop 1.25% / 1.73%, timing models within
  4.5 ps at SS and 2.5 ps at FF.
- ``release_1_10_kv256`` (``make release-kv256`` in a clean clone of 47dac65, started 08:40 and
  ended 09:54): SIGNOFF PASS with the release bars, 31 passed (record 27 of 27, faults 6 of 6,
  lock 3 of 3), every project check passed, the same figures, and the rebuilt layout has its
  released digest.
- ``record_1_10_compact`` (``make signoff-compact SIGNOFF_FLAGS=--record`` at 8c6fc28): SIGNOFF
  PASS, 30 passed, faults 6 of 6, and every project check passed. Setup at SS / TT / FF +40.8 /
  +162.1 / +213.9 ps, shift +605.0 ps, hold at FF / TT / SS +7.4 / +16.1 / +23.4 ps, 82.4 mW at
  TT, standard cells 20.124 mW at full load and 0.264 mW idle, 2,316 hold cells (1,152 at the
  memory inputs, none on branches), insertion 218.2 ps at SS and balanced skew 29.2 / 34.1 ps,
  port-register skew 23.0 ps, clock slew at TT 56.6 ps (at a PV lane's accumulator register;
  limit 60 ps), static drop 1.86% / 1.62%, 50,728 cells (9,148 um2, 70.6% after routing), SLVT
  3.4%, timing models within 4.4 ps at SS and 2.4 ps at FF, mutants 30 of 30 and 19 of 20.
- ``release_1_10_compact`` (``make release-compact`` in a clean clone of 9e20acb, started 15:01
  and ended 16:05): SIGNOFF PASS with the release bars, 31 passed (record 27 of 27, faults 6 of 6,
  lock 3 of 3), every project check passed, the same figures, and the rebuilt layout has its
  released digest (``dcc0d145...``).

``make power-breakdown-compact`` on the record run's build, against the release runs' breakdowns
of release 1.7's and 1.9's layouts (``runs/release_1_9.rst``), in mW:

====================  ============  ============  =============
Class                 Compact, 1.7  Compact, 1.9  Compact, 1.10
====================  ============  ============  =============
clock tree            4.590         4.943         4.195
register clock pins   5.465         5.464         5.484
register data         4.675         4.677         4.671
logic                 5.577         5.669         5.592
hold cells            0.071         0.066         0.072
spare cells, rest     0.002         0.002         0.003
leakage               0.115         0.120         0.110
in all                20.494        20.941        20.125
====================  ============  ============  =============

The tree's 942 cells (691 tree buffers, 177 clock gates, 64 delay buffers, 10 memory clock buffers)
draw 4.195 mW, 0.395 mW under release 1.7's tree; the registers and the hold cells draw what they
drew, and the logic is within 0.02 mW of release 1.7's.

What was not run
----------------

- The scratch layouts had no record run; they were judged by the flow's figures, the idle-power
  check and the model checks, run with the models written from each layout.
- The tree-stage readings price the tree on placement estimates with the release layout's
  activity, not on extracted wires.
- Why the builder's clusters split release 1.9's PV strips, and why the model parts from the block
  on ``scan_en`` in the wider-cluster layouts, were not found.
