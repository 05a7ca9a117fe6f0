Hold repair by class
====================

The layout of ``signoff_final`` (flow of fc486ee) held 7,402 hold cells, 13% of its 57,572 cells,
all of them BUFx2 (4,968) and BUFx4 (2,434). ``scripts/hold_classes.tcl`` (``make hold-classes``)
assigns each hold cell to the endpoint of the worst hold path through it, at FF on the extracted
wires, and gives the slack of that path with the cell in place.

Breakdown of the signed-off layout
----------------------------------

==================================  =====  =========  =========  ======
Class                               Cells  Endpoints  Min slack  Median
==================================  =====  =========  =========  ======
functional data input                2744       2576       17.7    26.1
memory input                         2576       1057       15.3    27.2
data input from a port               1313        264       24.7    34.4
scan input across clock leaves        600        488       13.0    23.7
output port                           104         54       17.1    30.5
scan input from a port                 56         12       23.9    25.6
scan input within one clock leaf        9          9       20.0    20.7
==================================  =====  =========  =========  ======

Slacks are in ps. The causes, class by class:

- Every class was padded against estimates. Hold was repaired three times, with 10 ps of margin on
  placement estimates after the tree (3,725 cells), 10 ps on global routes (2,503) and 5 ps on the
  extracted wires (1,174). On extraction 7,399 of the 7,402 cells sit on paths with at least 15 ps
  to spare at FF, and 4,755 with at least 25 ps. The global-route estimate read hold 20 ps worse than
  extraction (-22 ps against -1 ps on the same layout).
- The platform bars the kit's delay cells with its other thin cells, so each cell was a buffer of
  12 ps (BUFx2) or 17 ps (BUFx4) at FF, and a port path took five.
- Memory inputs. The memories' hold time is 50 ps, and each memory was clocked one level down the
  tree, like its nearest register, 25 to 30 ps after the registers that write it.
- Port inputs. The minimum input delay of 0 counts from the early arrival at the mean register, and
  the capture register's late arrival, the 8 ps uncertainty and the library hold time come to about
  45 ps at FF, which a port path of one wire does not have.
- Scan across leaves. The chains took their leaves in the order in which they first reached them, so
  a hop often went from an early leaf to a later one.
- Functional data inputs. Most of them are one-inverter transfers between registers, such as the 1,435
  bits from the PV chunk accumulators to the requant banks. With the OCV derates on the clock paths
  below their common point, they fall a few picoseconds short of the 10 ps margin.

Attempts
--------

Each attempt ran from the same placement through the tree, routing and extraction, at eight threads,
and was judged by the flow's extracted timing at both corners and by the breakdown.

==========================================  =====  ===========  ==========  ===========
Layout                                      Cells  Setup (SS)   Hold (FF)   Skew (SS)
==========================================  =====  ===========  ==========  ===========
``signoff_final``                            7402  +29.9        +10.0       41.0
1. delay cells, memory tap, chain order      3487  +29.7        +8.9        73.3
2. hold on extracted wires only              2887  +36.0        +12.1       73.5
3. memory buffer beside the tree buffer      3029  +94.0        +11.7       40.6
4. accumulators one buffer later             2866  +58.7        +12.4       48.2
==========================================  =====  ===========  ==========  ===========

Slacks and skews are in ps, from the flow's own extraction (sign-off figures below).

1. HB3 and HB4 replace buffers for hold repair (23 and 30 ps at FF, for the area of a BUFx2 and a
   BUFx4). Each memory's clock buffer taps the tree two buffers above its nearest register's leaf.
   Each chain takes its leaves from the latest clock arrival to the earliest, so that a hop between
   leaves runs from a later clock to an earlier one. Memory inputs fell from 2,576 cells to 82 and
   scan hops across leaves from 600 to 181. Both slacks fell below the bar, and the register skew
   at SS rose from 41 to 73 ps, the port registers to 40 ps of the 44.5 ps limit.
2. Hold is repaired only on the extracted wires of the routed block, at 10.5 ps, with the delay
   cells alone. Without padding on the estimates the count fell to 2,887, but the skew stayed at
   73 ps. Repair at global route, at a margin of 0 or of 10 ps, gave 3,500 to 7,600 cells.
3. The skew came from the memories' clock buffers, each placed at its memory and joined to a net two
   levels up, whose wire then reached out to every memory and slowed the other sinks of that net.
   Each buffer now stands beside the tree buffer that it joins, one level above the leaf. The skew
   at SS came back to 40.6 ps, and the memories lead their registers by 10 to 18 ps at FF. The count
   was 3,029. Buffers placed at the driver of a net two levels up put 140 to 160 um of wire before
   the memories, which then missed hold by up to 77 ps.
4. The 959 accumulator-to-bank transfers left in attempt 3 were the largest group. A BUFx4 ahead of
   each of the 64 chunk gates clocks the accumulators one buffer later than the banks that capture
   them. Their other paths run through adders. This brought the count to 2,866.

Also tried and not kept: a tree skew bound of 20 ps in place of 40 (3,479 cells), HB4 alone as the
hold cell (2,794 cells, but setup +25.4 ps at SS, where an HB4 at ``m_axis_tready`` delays the east
gate's enable), and the memory tap two levels up beside the tree buffer (3,054 cells).

The margin of 10.5 ps on extracted wires is what the bar of +9.7 ps at FF needs: sign-off reads hold
0.3 ps below the flow's extraction. The routed repair now inserts every hold cell, on a layout whose
first detailed route has hold misses of up to 50 ps and no setup miss. It routed without violations.

A quick sign-off of attempt 4 (slack, electrical and clocks) failed the slew limit at 17 pins of the
scan-enable tree (1.67 ns at SS against 0.32 ns). With the buffers barred, the routed repair had
put a delay cell on that tree as a repeater. The routed repair now runs twice: hold with the delay
cells, then setup and the slew and capacitance limits with the buffers and without hold. That run
passed slack (+63.4 ps setup at SS, +12.1 ps hold at FF), electrical and clocks.

Final layout
------------

The new power grid (``runs/power_grid.rst``) moved the global routes and left setup at +29.0 ps at SS
in the flow, under the bar of +30.5 ps. The repair after the tree now aims at 40 ps of setup and the
routed repair at 35 ps, in place of 10 and 0. The first clean sign-off then failed on the reset pin's
buffer, which that repair took out, and on a chain that ended on the reset synchronizer
(``runs/signoff_closure.rst``). With a kept buffer at every input and each chain keeping its last flop,
the release layout gave, in the flow's extraction, setup +65.7 ps at SS and hold +13.1 ps at FF, and
in sign-off +71.4 ps and +11.8 ps. Its hold cells (``make hold-classes``)::

  class                                 cells endpoints  min slack     median
  data input from a port                  693       260       15.6       50.3
  functional data input                  1069      1049       19.4       41.0
  memory input                            532       461       26.2       37.1
  output port                              45        45       47.6       54.7
  scan input across clock leaves          301       296       27.1       42.9
  scan input from a port                   27        11       27.5       58.1
  scan input within one clock leaf         24        24       36.9       39.3
  total                                  2691
    BUFx2_ASAP7_75t_L                     115
    BUFx4_ASAP7_75t_L                      74
    HB3xp67_ASAP7_75t_L                  2483
    HB4xp67_ASAP7_75t_L                    19

The 270 input buffers serve sign-off's rule of a buffer at every switching port and are not counted
as hold cells, though each also gives its port path about 12 ps at FF. The port inputs' cells fell
from 777 to 693 with them, so the count without that help would be about 2,800. The largest class left is the port inputs, at about 2.7 delay cells
a port. The minimum input delay of 0 at the mean register's early arrival is the interface's budget,
so these cells stay. Clocking the west port registers earlier would move the same need onto their
paths into the K/V write buffer and the score array.

==========================  ===================  ===================
Figure (sign-off)           ``signoff_final``    ``release_1_0``
==========================  ===================  ===================
Hold cells                  7,402                2,691
Standard-cell area          9,825.2 um2          9,530.0 um2
Total power (TT)            89.6 mW              89.9 mW
Leakage (TT)                1.40 mW              1.40 mW
Setup, SS / FF              +30.5 / +214.8 ps    +71.4 / +234.0 ps
Hold, FF / SS               +9.7 / +25.6 ps      +11.8 / +29.3 ps
==========================  ===================  ===================
