Compact derivative (release 1.5)
================================

The derivative ``flambeau_attn_compact`` is release 1.4's block at 1.125 GHz, with its RTL,
constraints, bench and flow scripts, laid out in a smaller die. Its own settings are in
``flow/compact.tcl``, which ``flow/settings.tcl`` reads last when ``GRADE=compact``; the grades never
read it. It builds in ``build/compact`` with the targets of the grades and the suffix ``-compact``.

Outline
-------

Release 1.4's floorplan holds 7,412.4 um2 of synthesized cells and 14,380.0 um2 of memories,
21,792.4 um2 in all. At no more than 65% the core needs 33,526.8 um2. A 2:1 die on the row grid with
the grades' 1.08 um margins is 2(0.27n + 2.16) by 0.27n + 2.16 um for n rows:

=====  ======================  ==============  ==============  ===========
Rows   Die (um)                Die area (um2)  Core (um2)      Utilization
=====  ======================  ==============  ==============  ===========
477    261.900 x 130.950       34,295.8        33,451.9        65.15%
478    262.440 x 131.220       34,437.4        33,591.7        64.87%
=====  ======================  ==============  ==============  ===========

478 rows is the smallest such die, 28.6% under the grades' 48,205 um2. The core's 260.28 um are
4,820 sites. The floorplan check reads 64.88% on the grid stage, with the root clock gate, and holds
the derivative at 65.0% with no tolerance (``utilization_tolerance 0.0``). Its fault drops the top
row of the grid stage's DEF and takes 0.27 um off the die, and the check then fails at 65.01% (and
on the aspect ratio).

Floorplan
---------

The memory row keeps the grades' order from west to east (K store, score memory, V store, corner
turn) along the north edge, in the 84.9 um that the macros leave of the core's width:

=================================  ========  ====================================================
Gap                                Width     Holds
=================================  ========  ====================================================
west offset                        13.92 um  input pins of the upper west edge, axis_in logic
K0 and K1, K2 and K3 (pairs)       10.82 um  capture registers, memory-input hold cells, a group
K3 and score memory                10.82 um  the score memory's channel
score memory and V0                2.60 um   back to back
V0 and V1, V2 and V3 (pairs)       10.82 um  as the K pairs
V3 and corner turn                 13.14 um  the corner turn's channel
=================================  ========  ====================================================

A pin channel is 10.8 um, 8.8 um of rows inside the 1 um halos: enough for a spare group (6.3 um,
which needs a stretch of 8 um) beside a pair's capture registers. Pairs back to back keep 0.54 um.
The band below the row is 43 um high.

The score memory and the corner turn stay on the row. The worst setup path of each class on the
first routed layout (``make path-classes-compact``) shows why: the key rows to the transpose kept
+244 ps, the query broadcast +195 ps and the score lanes +64 ps, against +59 ps on the PV multiplier
and +78 ps on the requant, so a shorter key or score path gains nothing that binds. Off the row, the
corner turn would take the east edge's lower half from the output pins, and the score memory 8.4 um
of row width that the channels use.

Cells by region (``scripts/channel_usage.py`` on the final DEF, cell area against the region's
room; the grades' 1.125 GHz layout of release 1.4 beside it):

==============================  =================================  =================================
Region                          Derivative: width, registers,      Release 1.4, 1.125 GHz: width,
                                hold cells, groups, fill           registers, hold cells, groups, fill
==============================  =================================  =================================
west strip                      13.9 um, 947, 290, 5, 46%          19.0 um, 144, 238, 4, 6%
K0 and K1                       10.8 um, 548, 306, 5, 34%          12.0 um, 359, 52, 4, 25%
K2 and K3                       10.8 um, 586, 412, 5, 34%          12.0 um, 574, 282, 4, 29%
K3 and score memory             10.8 um, 525, 147, 5, 38%          12.0 um, 642, 149, 4, 35%
score memory and V0             2.6 um, 10, 0, 0, 5%               20.5 um, 717, 57, 4, 31%
V0 and V1                       10.8 um, 305, 49, 5, 28%           12.0 um, 44, 45, 4, 6%
V2 and V3                       10.8 um, 81, 57, 5, 10%            12.0 um, 46, 36, 4, 5%
V3 and corner turn              13.1 um, 595, 492, 5, 33%          32.3 um, 514, 529, 8, 11%
band below the row              260.3 um, 11,359, 2,323, 28, 60%   308.3 um, 11,854, 984, 60, 34%
==============================  =================================  =================================

The channels hold their pairs' capture registers and memory-input hold cells at a third of their
room or less, with a spare group each. The band is filled to 60% against 34%, and the placer moves
about 950 registers of the input slice and the K write path into the west strip, which the grades
leave nearly empty.

Power grid
----------

The feed rule of the grades stays: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at
(50i, 50j) um inside the die, each moved to the nearest M9 strap of its rail, five feed points on
the strap along a pad's 14 um of contact and points beyond the die's edge left out. On the compact
die that gives 15 VDD bumps (70 points) and 10 VSS bumps (50 points). ``scripts/bump_feed.py``
writes the points from a DEF's M9 straps; on the 1.125 GHz grade's DEF it gives the configuration's
174 points exactly.

The grades' mesh has one VDD and one VSS strap of 2.0 um, the widest that the technology LEF
allows, in each 10.8 um period of M8 and M9. The derivative puts a second VSS strap in each period
(VSS, VDD, VSS, 1.6 um apart, above the 1.0 um that wide straps need at that length), so VSS has
twice the metal of VDD on both layers, over the memory row as over the band. pdngen keeps one
stripe definition a layer, so the pattern is one definition with ``-nets {VSS VDD VSS}``
(``strap_nets`` in the settings); M1 to M7 are those of the grades.

The drop was analysed on the first floorplan's layout, before any change to the placement or the
tree, with sign-off's own power and ir checks (``--only power,ir``, run ``ir_first``). A run on the
tree stage's DEF could not be judged, since the ir check extracts routed nets only:

======  ===========================  =================================================
Rail    Drop                         Worst pin
======  ===========================  =================================================
VDD     1.86% (13.0 mV)              ``clkbuf_memory_5`` (144.2, 115.8), V0's channel
VSS     1.58% (11.0 mV)              ``clkbuf_memory_2`` (13.3, 95.0), the west strip
======  ===========================  =================================================

Split by layer at the worst pins (``scripts/ir_split.py``, mV):

=====================  =========  =========
Part                   VDD        VSS
=====================  =========  =========
M9/M8 mesh             3.33       5.05
M7 straps              0.33       0.19
M6 straps              1.16       0.09
M5 straps              0.17       1.10
via arrays V7 to V2    2.40       1.07
M1/M2 rails            5.62       3.52
total                  13.01      11.03
=====================  =========  =========

The VSS drop at its worst pin is now under the VDD drop, and the mesh carries under half of it.
The split rebuilt the run's voltage at both worst pins to 0.01 mV. On VSS the rebuilt grid differs
from the run by up to 1.19 mV at cells near the bump at (150, 100) um (median 0.006 mV), over the
script's 0.5 mV bar, so it exits with a failure there; the cause was not found, and the split at the
worst pins stands on the match there only.

Spare grid
----------

At the grades' pitch of 21.6 um the first placement got 54 groups, 91.3 um2 or 1.03% of the placed
cells, which routing grows to about 9,300 um2 (0.98%). A pitch of 18.9 um gives 66 groups in six
rows of the core, one at the centre of every channel row. Both limits were checked on the first
placement with ``make check-spares-compact CHECK_DEF=build/compact/flow/placed.def``: every register
within 14.6 um of a group, and 1.03% of the cell area at 21.6 um.

Layouts tried
-------------

Every layout below starts from the first floorplan and grid. The first is the first floorplan's
own run with the grades' settings; each later one changed the settings named, from the placed
database (tree onwards) or the scan database (placement onwards), and ran to the final layout in a
scratch folder. Overflow is the global route's (in gcell edges), the placed slack is at SS with
estimates, and the rest comes from the final layout's extraction in the flow. Standard-cell power is
the idle-power check's full-load figure, by ``scripts/power_breakdown.py``.

=======  ==================================  ======  ========  =======  =======  =========  ===========  =====  =====  =========
Run      Change                              Leaves  Overflow  Setup    Hold FF  Insertion  Skew SS/FF   Hold   SLVT   Std cells
=======  ==================================  ======  ========  =======  =======  =========  ===========  =====  =====  =========
first    the grades' settings                1,013   42        +59.1    +10.6    220.6      28.0 / 31.7  2,816  5,978  21.24
d40      clusters within 40 um               899     54        +72.5    +10.7    224.2      23.3 / 25.9  2,116  6,915  21.15
s30d40   and up to 30 sinks                  828     41        +65.1    +10.6    228.6      33.0 / 35.7  2,422  5,760  20.82
e1       d40, setup margin 25 ps             899     40        +42.1    +10.5    224.2      29.4 / 26.7  2,127  7,368  not run
e2       s30d40, setup margin 25 ps          828     45        failed   -        -          -            -      -      not run
e3       d40, placement density 0.68         925     29        +54.2    +10.5    231.9      25.9 / 34.6  4,097  4,809  20.69
f1       d40, placement density 0.72         936     68        +55.2    +10.5    212.7      24.5 / 26.9  3,186  5,603  20.96
f2       s30d40, placement density 0.68      841     44        +64.6    +10.7    220.2      24.9 / 25.1  2,562  6,670  21.08
=======  ==================================  ======  ========  =======  =======  =========  ===========  =====  =====  =========

Leaves are the tree builder's leaf buffers. Setup and hold are the flow's worst slacks at SS and FF,
insertion and skew those of the balanced registers, all in ps; the hold and SLVT columns count cells,
the SLVT count includes the tree's SLVT buffers, and standard-cell power is in mW. The placed slack was +2.1 ps on the
first placement, -0.2 ps at a density of 0.68 and -2.7 ps at 0.72. Run e2 stopped in the hold cell
stage, with hold under the margin after its last repair.

Release 1.4's layout at 1.125 GHz has 741 leaf buffers, 6 gcell edges of overflow, +59.0 ps of setup in the
flow and 2,409 hold cells, and its standard cells draw 20.49 mW.

The first layout closed timing, routed with no marker and kept the drop under 2%, but its standard
cells drew 21.24 mW, 0.76 mW over release 1.4. The breakdown put 0.50 mW of it in the tree
buffers, and the clock wire was 29.1 mm against 26.3 mm. The band is 43 um high, so the placer lays
each lane's registers in horizontal strips: the 24 accumulators of a PV chunk, which share a gate,
spread over 65 um in x and 6 um in y, against 5 um by 45 um on release 1.4. The tree builder's
clusters of at most 30 um split each such group into leaves of four to seven sinks: 323 of the
1,025 leaf nets had fewer than eight sinks, 219 of them in the PV array (101 of 805 on release 1.4).
Clusters of up to 40 um cut the leaves to 899 and the tree buffers by 0.17 mW, and 30 sinks a
cluster to 828. A lower setup margin for the tree's repair and power recovery took more SLVT cells
in the routed repair (7,368), and with 30 sinks a cluster it left hold under the margin after the
hold cell stage. A placement density of 0.68 packed the lanes' logic closer and cut logic and
register data by 0.28 mW, and with it the global route's overflow fell to 29; it also shortened
the short register paths, which took 4,097 hold cells (0.08 mW). A density of 0.72 overflowed
68 gcell edges.

The settings of f2 were built first for the release, since it had the best skew and the fewest
hold cells of the denser placements, and its breakdown came in at 21.08 mW. Across the runs the
standard-cell power follows the SLVT count more than the tree: the setup repairs after the tree and
on global routes pick SLVT cells that the final layout does not need (every run ended 7 to 37 ps
over the routed setup margin), and from run to run they differ by up to 2,500 cells, about 0.45 mW
between 4,809 and 7,368.

The settings of e3, the lowest power, were then built and taken through a record run
(``record_1_5_compact_a``). It passed every check of the sign-off command but its faults: the SS
timing model's input setup read 13.3 ps under the block's (55.2 against 68.5 ps, on
``m_axis_tready`` to ``m_axis_tvalid``, a path that the block's own analysis gives no reconvergence
credit), so ``make check-model-ss-compact`` failed on the clean layout and the fault built on it
could not show anything; and the spare fault named a group that this die does not have. Both
layouts placed at a density of 0.68 missed the model check at SS (e3 by 13.3 ps and f2 by 7.8 ps),
and both at 0.60 met it (d40 -0.35 ps and s30d40 -0.23 ps at SS, under 0.5 ps at FF). The cause in
the model was not found. The derivative therefore takes s30d40's settings, 30 sinks within 40 um at
the grades' density, the lowest power of the layouts that meet the model check. Its standard cells
stay 0.33 mW (1.6%) over release 1.4's 20.49 mW, and that target is listed as missed after these
attempts (tree clusters, placement density, repair margin), with this cause. A power recovery of
the routed layout, which would take back the SLVT cells that the final slack leaves unneeded, was
not tried.

Final layout
------------

The release layout has s30d40's settings, built by make at commit c5ae718. Its record run
``record_1_5_compact`` (``make signoff-compact SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS with 30
checks passed and the faults 6 of 6, and every project check passed. Figures, against release 1.4
at 1.125 GHz (``record_1_4``):

=====================================  ===============  ==================  ======================
Figure                                 Target           Release 1.4         Derivative
=====================================  ===============  ==================  ======================
Die                                    34,437.5 um2     48,205 um2          34,437 um2, 2:1
Utilization at the floorplan           at most 65.0%    46.17%              64.88%
Throughput (row, temporal row)         832, 64 cycles   832, 64             832, 64
Total power at TT                      87.5 mW          82.9 mW             83.2 mW
Standard cells at full load            20.49 mW         20.49 mW            20.82 mW (missed)
Setup, SS / TT / FF                    +30 ps at SS     +68.9 / +160.7 /    +72.4 / +180.1 /
                                                        +199.7 ps           +220.2 ps
Hold, FF / TT / SS                     0 ps             +7.5 / +9.9 /       +7.8 / +13.4 /
                                                        +12.3 ps            +17.3 ps
Insertion at SS                        250 ps           234.4 ps            228.6 ps
Balanced skew, SS / FF                 40 ps            25.4 / 33.9 ps      33.0 / 35.7 ps
Port-register skew                     44.5 ps          18.5 ps             24.6 ps
Hold cells                             none unneeded    2,409               2,422
Static drop, VDD / VSS                 3%               1.72% / 1.79%       1.78% / 1.72%
SLVT                                   25%              9.5%                11.4%
Idle power                             15% of load      1.7%                1.5%
Spares: farthest register, share       25 um, 1%-3%     14.0 um, 1.73%      16.4 um, 1.21%
Router markers, DRC, LVS               none, pass       0, 0, pass          0, 0, pass
Timing models, SS / FF                 5 ps             4.6 / 2.6 ps        4.4 / 2.5 ps
Cells after routing                                     51,362, 9,333 um2   50,700, 9,253 um2
Wire length                                             524 mm              520 mm
=====================================  ===============  ==================  ======================

The tree has 828 leaf buffers, 1,007 clock buffers in all and 29.6 mm of clock wire, against 741
leaf buffers and 26.3 mm on release 1.4. The worst static drop on both rails is now at a leaf buffer in the K2 and K3
channel (85.9, 101.8 um), under the memory row and between VSS bump rows. Sign-off's drc check
counted 51,459 markers in the stock rules, which it does not judge.

What went unchecked
-------------------

- The derivative's LVS, DRC and antenna results are sign-off's; no own check was added for them.
- Only the first floorplan's row was laid out. A floorplan with the score memory or the corner turn
  off the row was reasoned about from the first layout's path classes, not run.
- The scratch runs of the table were run at 3 to 6 threads and their layouts were not kept; the
  final layout comes from make at the thread counts of ``tools/tools.mk``.
- The power figures of the memories are estimates from their typical views, as in the grades.
