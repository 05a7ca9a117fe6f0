Memory derivative
=================

``flambeau_attn_kv256`` is release 1.4's block at 1.125 GHz whose K and V stores are two
``fakeram7_256x256`` each instead of four ``fakeram_256x128``, in the grade's outline and footprint
(*Flambeau-ATTN Specification*, section Memory derivative). This record covers its source, the
released levels under the new define, the floorplans tried, the power recovery stage and the final
figures. The layouts were built with the flow's scripts at 4 or 8 threads, the scratch ones in
folders of their own with the same scripts and settings as the committed ones.

Source and bench
----------------

The define ``FLAMBEAU_KV256`` of ``design_kv256.json`` selects ``kv_store_wide`` for both stores and
the write buffer's grant by macro. The source synthesizes to 43,862 cells with 15,236 registers
(the grade: 43,836 and 15,152): the V store's 128 hold registers, less 20 address and enable
registers in each store and the four pending flags.

``signoff run signoff/flambeau_attn_kv256.toml --only lock,design,bench,coverage,mutants`` on the
derivative's source at commit ed63168:

=========  ===========================================================
Check      Result
=========  ===========================================================
bench      12 runs pass, ``bench_row_cycles`` 832, temporal 64
coverage   lines 1,181 of 1,181, branches 460 of 460
mutants    30 of 30 caught, control 18 of 20
=========  ===========================================================

The draw reached ``kv_store_wide`` once (``macro_write[1]`` stuck at 0, caught by ``test=idle``).
The two control survivors are release 1.5's, in ``layer_ctrl`` and ``score_array``, which the
derivative shares unchanged: ``rst | act_start`` stuck at 0 (102) and ``rst || flush`` stuck at 0
before ``mac_valid`` (109). Their sequential proofs on the grade's source were undecided in
release 1.5 (``runs/mutants.rst``), and they were not run again on the derivative's source, so both
stay survivors.

The V store's assertion ``odd_after_even`` was seen to fail: with the hold given to the K store as
well, whose odd chunks follow even ones of other keys, the four-state simulator's workload run
stopped on it at 736.5 ns, and a Verilator 5.046 build with the options that sign-off gives its
bench (``--binary --timing``) stopped on it at 737.0 ns. On the derivative's source the workload,
aborts, temporal and back-to-back runs passed in the four-state simulator with the assertion on,
and the twelve runs of sign-off's bench pass.

The released levels under the define
------------------------------------

At commit ed63168, which adds the define, the 1.125 GHz grade's synthesized netlist was byte for
byte release 1.5's, and ``make layout-digest``, ``make layout-digest-1g25`` and
``make layout-digest-compact`` rebuilt all three released layouts from synthesis and found each
final DEF at its digest in ``eco/``. This was done before any layout work on the derivative.

Stores at placement
-------------------

Worst setup slack at SS on the placed database of the chosen floorplan (``make path-classes-kv256
CLASS_STAGE=placed``), against release 1.4's placed database at 1.125 GHz:

==========================  ===========  ==============
Path class                  Release 1.4  Derivative
==========================  ===========  ==============
memory read to capture      +379.9 ps    +389.4 ps
memory inputs               +495.7 ps    +537.7 ps
key rows to transpose       +432.0 ps    +433.0 ps
PV multiplier               -8.8 ps      +19.5 ps
whole block                 -16.5 ps     +2.0 ps
==========================  ===========  ==============

The select of the K half and the V store's hold add one 2:1 stage to the capture, which the
memory paths absorb with hundreds of ps to spare. On the final layout, at SS in the flow's
extraction, the V store's hold register reaches the capture register with +573.1 ps of setup and
+23.9 ps of hold at FF, and the memories' read data reach the V and K capture registers with
+470.1 ps and +363.0 ps. The hold therefore closes, and each V word is read once. No second read
was needed.

Floorplans
----------

Each floorplan ran from the grid stage to the global route in a scratch folder with the committed
scripts at 4 threads. Overflow is that of the global route's first routes and after its last
iteration, in gcell edges. Placed slack is the placement stage's estimate at SS and the global
route slack that of the route stage before its repair, both at SS.

=====  =======================================  ===================  ============  ======  ========
Run    Store macros                             Overflow, first      Overflow,     Placed  Global
                                                routes (tracks)      last (edges)  slack   route
=====  =======================================  ===================  ============  ======  ========
A      each R0, own 14 um channel               16,947 on 11,221     6             +2.0    +49.8
B      mirrored pairs, 24 um channel            23,784 on 14,209     8             -19.0   +41.6
A16    each R0, own 16 um channel               18,443 on 11,855     18            +9.5    +51.8
=====  =======================================  ===================  ============  ======  ========

Release 1.4's layout at 1.125 GHz, rebuilt in the same way, gives 21,473 tracks on 13,091 edges at
the first routes, 6 edges at the end, -16.5 ps placed and +43.1 ps on global routes. In run A the
last six edges lie at x = 67 to 69 um, y = 118 to 134 um, along K1's write-data pins; in run B they
lie at both pair channels (x = 77 um and 185 um), where the 1,024 data pins of a store meet. Run A16
moved the hot spot with K1's pins and grew it, so the wider channel bought nothing, and the
placement's spread alone moves a handful of edges from run to run. Run A was kept: the least
congestion of the three, within the 133 um of gaps, with the memory paths shown above.

The chosen row, west edges from the die's west edge: K0 at 20.03 um, K1 at 67.28 um, the score
memory at 112.54 um, V0 at 152.33 um, V1 at 199.58 um and the corner turn at 276.16 um. V0's channel
is 31.4 um and the corner turn's 43.3 um, what the row leaves over. The band below the row is
68 um high. The grid, pins and spare grid are the grade's. The static drop was analysed only on
floorplan A's routed layout, by sign-off's ir check in the record run (1.23% on VDD and 1.69% on
VSS, against 1.72% and 1.79% for release 1.4). Floorplans B and A16 were not routed, and no drop
was computed for them: the grid and the bump feed are the grade's in all three, and the memory row
draws 2.0 mW less by the locked macro powers.

Power
-----

Standard-cell power at full load by ``make power-breakdown`` (``scripts/power_breakdown.py``), whose
sum equals the idle-power check's figure, on release 1.4's layout at 1.125 GHz, on the first
routed layout of the derivative (run A, without the recovery stage) and on the final layout (the
same layout with the stage):

========================  ============  =============  =============
Class (mW)                Release 1.4   First layout   Final layout
========================  ============  =============  =============
clock tree                4.304         4.342          4.340
register clock pins       5.569         5.528          5.485
register data             4.706         4.685          4.646
logic                     5.704         5.450          5.371
hold cells                0.060         0.090          0.088
spare cells, rest         0.003         0.004          0.004
leakage                   0.144         0.146          0.119
total                     20.487        20.244         20.053
========================  ============  =============  =============

Against release 1.4 the first layout grew in the tree buffers (856 against 845, +0.12 mW), in the
hold cells (3,584 against 2,409, +0.03 mW) and in the V store, whose 128 hold registers add
0.10 mW of clock pins and data. It saved 0.25 mW in the logic, mostly in the score and PV lanes. That
cause was not isolated: this placement met timing with more slack than release 1.4's (+2.0 ps
against -16.5 ps), which leaves the setup repair less to size up. The first layout met the bar of 20.49 mW by 0.25 mW before any
recovery.

The recovery stage (``flow/power_recovery.tcl``) runs between the routed repair and the hold cell
stage, on the layout's own extraction. It found 3,796 SLVT cells in the logic (the tree's buffers
and fixed cells left out) with the worst setup at +47.9 ps against its target of +35 ps, the
routed repair's margin. It turned the cells whose paths kept more than 60, 40, 25, 15, 8 and 3 ps
over the target into LVT in six steps, and took back the swaps on any path that fell under it:

=====  =======  ===========  ==========  =========
Step   Swapped  Taken back   LVT in all  Setup
=====  =======  ===========  ==========  =========
60 ps  1,348    0            1,348       +47.9 ps
40 ps  618      0            1,966       +47.9 ps
25 ps  477      2            2,441       +38.1 ps
15 ps  249      38           2,652       +35.1 ps
8 ps   168      74           2,746       +35.1 ps
3 ps   159      121          2,784       +35.0 ps
=====  =======  ===========  ==========  =========

The stage saved 0.19 mW, in the logic, the registers and the leakage: its swaps reach none of the
classes that grew, since the tree keeps its SLVT buffers for the insertion and the hold cells are
LVT already. The SLVT share fell from 9.2% of the cells to 3.8%. The same layout's hold cell stage
then kept 3,580 hold cells. A first version of the stage took back every swap near a failing path,
also those of earlier steps, and ended with fewer swaps after its last steps than before them;
the committed one takes back the step's own swaps first.

The memories' views charge 1.345 pJ for every clock edge of every macro and nothing for a read, so
the six macros draw 18.95 mW in the breakdown's estimate against 31.59 mW for release 1.4's ten.
That saving of 12.6 mW in ``power_mw`` is the views' alone. By the locked macro powers of the static
drop analysis the memories take 28.7 mW against 30.7 mW.

The stage on the compact derivative
-----------------------------------

The stage ran once on the compact derivative's released layout, from its routed repair (release
1.5's database, rebuilt), with the derivative's settings and the stage turned on, through the hold
cell stage and extraction in a scratch folder. It found 4,742 SLVT cells in the logic at +41.3 ps
of setup, turned 3,909 into LVT and ended at +35.1 ps, and the hold cell stage kept 2,370 hold
cells. The breakdown gave 20.500 mW at full load, against 20.82 mW for the released layout and the
bar of 20.49 mW. The miss shrank from 0.33 mW to 0.01 mW but did not close, so the compact
derivative keeps release 1.5's layout, settings, views and digest, its row in ``signoff/pending``
stays with this figure added, and the stage stays off for it. The other targets
were not measured on that layout.

Final figures
-------------

Record run ``record_1_6_kv256`` (``make signoff-kv256 SIGNOFF_FLAGS=--record``) at commit 5fddc7d,
with the project's checks of the same run, against release 1.4's record at 1.125 GHz:

=========================================  ==============  ======================
Target                                     Release 1.4     Memory derivative
=========================================  ==============  ======================
``power_mw`` at TT                         82.9 mW         67.9 mW
standard cells at full load                20.49 mW        20.05 mW
setup, func, SS                            +68.9 ps        +40.2 ps
hold, FF                                   +7.5 ps         +6.3 ps
insertion at SS, balanced skew SS / FF     234.4 ps,       226.6 ps,
                                           25.4 / 33.9 ps  26.9 / 28.0 ps
port-register skew, worst corner           18.5 ps         16.9 ps
hold cells                                 2,409           3,580
static drop, VDD / VSS                     1.72% / 1.79%   1.23% / 1.69%
SLVT share                                 9.5%            3.8%
idle power                                 1.7%            1.5%
spares, farthest register and share        14.0 um, 1.73%  14.0 um, 1.66%
timing models, SS / FF                     4.6 / 2.6 ps    4.7 / 2.4 ps
=========================================  ==============  ======================

The footprint check found the LEF equal to ``views/flambeau_attn.lef`` (551 pins, 606 shapes), the
router left no marker, sign-off's drc check found no marker beyond the stock rules (61,441 stock
markers, not judged), and LVS passed. The first record run of this layout failed sign-off's sdc
check, since both modes' constraints named the 128-bit memory by its cell, which the derivative does
not load, and its spare fault, whose group 87 left every register within 25 um. The constraints now
take every memory cell by a pattern, and the fault takes out group 84, which leaves a register
29.2 um from the nearest group. Both changes leave the layouts as they were.

What went unchecked
-------------------

- The hold cells at the memory inputs (1,802 on 927 endpoints against 749 on 480 in release 1.4)
  were counted by ``make hold-classes-kv256``. ``make check-clock-kv256`` puts the memories' clock
  up to 20.0 ps after the registers' insertion at FF, against 11.0 ps in release 1.4, which a hold
  path into a memory input must make up. Whether that is the whole cause was not shown.
- The mutant proofs of the two survivors were not run on the derivative's source.
- The static drop was not analysed on the floorplan, and ``scripts/ir_split.py`` was not run.
- The recovery stage was judged by the breakdown of one layout. Downsizing was not tried.
- The floorplans were compared at global route, not by detailed routes of each.
