Power recovery (release 1.4)
============================

Release 1.2 drew 90.4 mW at TT on the workload at 1.125 GHz and 101.3 mW at 1.25 GHz, of which the
memories took 62.3 and 69.7 mW by their views, which charge every clock edge whatever the enable.
Release 1.4 keeps the memories' clocks and enables as they are and takes its saving from the
standard cells, at the causes that a breakdown of their power showed. Every figure in this record
comes from the flow's extraction and the workload's load window at TT, as the idle-power check
measures it, unless a sign-off run is named.

Breakdown
---------

``make power-breakdown`` (``scripts/power_breakdown.py``) simulates the load window of the workload on
the final netlist, as ``make idle-power`` does, and splits the standard-cell power of every instance
into classes: the tree's buffers and clock gates, the registers' clock pins (the registers' power
with every pin but the clock held still, from a second evaluation in the same session), the rest of
the registers' power, the logic by unit, the hold cells, the spares, the other cells, and the leakage
by threshold voltage. The classes sum to the check's full-load figure within 0.01% in every run. The
check fails on an instance in no class, an unread report line, a report that names other instances
than the netlist, and a sum more than 1% off, and was seen to fail on each with a doctored copy.

"Before" is the first layout of the new source with release 1.2's flow (the flow run of commit
27d0512), "after" the final layout of release 1.4 (commit c4ee2de), in mW:

==========================  =========  =========  =========  =========
Class                       1.125 GHz  1.125 GHz  1.25 GHz   1.25 GHz
                            before     after      before     after
==========================  =========  =========  =========  =========
tree buffers                4.678      2.989      5.717      3.500
clock gates                 0.652      0.678      0.666      0.750
delay and memory buffers    0.618      0.637      0.669      0.710
register clock pins         11.332     5.569      12.470     6.132
register data               4.703      4.706      5.137      5.150
logic                       5.592      5.704      6.535      6.391
hold cells                  0.078      0.060      0.129      0.136
spare cells, other cells    0.002      0.003      0.002      0.004
leakage, LVT                0.073      0.070      0.070      0.067
leakage, SLVT               0.040      0.074      0.071      0.109
standard cells in all       27.767     20.488     31.465     22.951
memories (estimate)         31.586     31.586     34.957     34.957
==========================  =========  =========  =========  =========

The memories' figure here is that of the check's load window. Sign-off's own power run gives the
memories 62.5 mW at 1.125 GHz over its window, and with the standard cells 82.9 mW in all (sign-off
run ``record_1_4``, against the goal of 87.5 mW). The registers' clock pins by unit, in mW at
1.125 GHz (the 1.25 GHz grade scales alike):

=================  ======  ======
Unit               before  after
=================  ======  ======
``u_score_array``  3.786   3.641
``u_axis_in``      1.710   0.024
``u_corner_turn``  1.536   0.033
``u_requant``      1.183   0.115
``u_pv_array``     1.029   0.998
``u_softmax``      0.897   0.213
``u_layer_ctrl``   0.363   0.045
``u_axis_out``     0.355   0.015
the other four     0.471   0.486
=================  ======  ======

Levers
------

Each lever was measured at 1.125 GHz with the breakdown or the idle-power check, between two flow
runs that differ in that lever (standard cells at full load, mW):

========================================  ===========  ===========  ======
Lever                                     Before       After        Change
========================================  ===========  ===========  ======
tree at the band's centre, with recovery  27.77 first  28.95 t6     +1.18
every clock net at double spacing         6.65 n0      6.56 n1      -0.09
clock gates on 49 idle register groups    28.95 t6     20.95 g1     -8.00
hold cell stage                           20.95 g1     20.94 h1     -0.01
root gate at the pin, BUFx12 root buffer  20.94 h1     20.49 p1     -0.45
all levers                                27.77 first  20.49 p1     -7.28
========================================  ===========  ===========  ======

The first row is the tree with its root gate (an ICGx8DC) at the centre of the band and SLVT
buffers, with the power recovery after the tree's setup repair. The spacing row gives the clock
group alone, on the workload's activity. Run g1 kept the 4,306 cells of its routed repair, and the
stage of run h1 took its own 4,150 to 2,860.

At 1.25 GHz only the first layout and the final one were measured: 31.47 and 22.95 mW (-8.51 mW).
The trees' own power was ranked with the clock group at TT under default activity, since the trial
trees were many; the table in section Clock tree gives it. The power recovery after the tree's setup
repair resized 3,119 cells and was not measured apart from the tree. Leakage is 0.7% of the
standard-cell power at TT, so the moves from SLVT to LVT matter little there; SLVT cells went from
3,319 to 4,857 of 51,362 at 1.125 GHz (9.5%) and from 6,046 to 7,578 at 1.25 GHz, since the later
setup repairs on global routes and on extracted wires, and the tree's buffers, take SLVT cells
again. A swap from SLVT to LVT on the routed database with ``-match_cell_footprint`` was tried on
run h1: the repair also sized 377 cells up, and extraction then stopped on 1,608 nets that touched
another net's metal, so it was not kept. RVT cells were not used: the flow reads the RVT library
only for the ports' driving cell, and whether sign-off, the GDS merge and LVS accept RVT cells in the
layout was not tried.

Clock tree
----------

Release 1.2's tree had its root gate (an ICGx1) on the row above the clock pin and a tree of LVT
buffers from BUFx4 to BUFx12 on M4 to M7, nine levels deep. On the first layout of the new source it
gave 287.5 ps of insertion at SS on the flow's extraction, every stage below the root gate taking 40
to 55 ps. The trial runs were judged on the routed block with the flow's extraction, one change at a
time from the same placed database of the 1.125 GHz grade. The table gives the insertion and skew of
the balanced registers at SS and the clock group at TT with default activity, which ranks the trees'
own power.

===========================================================  =========  ======  ===========
Tree                                                         Insertion  Skew    Clock group
===========================================================  =========  ======  ===========
release 1.2's tree on the new source                         287.5      35.0    6.79 mW
root gate at the registers' mean height, BUFx24 root, M6-M7  256.4      36.6    7.00 mW
same, SLVT buffers from BUFx6f up                            217.8      44.4    7.82 mW
same, root gate ICGx8DC                                      214.2      28.5    7.78 mW
SLVT buffers from BUFx4 up, root gate ICGx8DC                229.5      24.5    7.12 mW
LVT buffers from BUFx4 up, root gate ICGx8DC                 250.4      38.9    7.10 mW
===========================================================  =========  ======  ===========

The skew of the first two rows counts every register, the delayed accumulators included. With the
root gate at the middle of the band's height (35 um) rather than at the registers' mean height
(55 um) the insertion was 268.4 ps. A slew target of 70 ps gave more buffers and a later tree
(300 ps), and ``-balance_levels`` and a second level of sink clustering changed nothing. LVT leaf
buffers took 0.27 mW off the tree on the workload but slowed the registers' clock edges, which cost
the flops 0.2 mW and the hold cells 0.2 mW, so the leaves stay SLVT. The tree builder gave its rule
of double spacing to the nets above the leaves only, and the routing stage now gives it to every
clock net, which took the clock group from 6.65 to 6.56 mW at TT on the workload with the same
insertion and skew. The placed estimates missed leaves that came out up to 30 ps early on the
routed block, so on global routes each leaf more than 10 ps ahead of the mean gets a buffer.

With the root gate at the centre of the band, the root buffer at the pin drove the trunk, and that
buffer is the stage that the stream registers share with the register from which their budgets
count. The block credited 7.05 ps of pessimism back at SS, which the timing model can't carry, and
``make check-model-ss`` read the model's output setup 7.7 ps under the block's (5.2 ps at FF),
against its bar of 5 ps (sign-off run ``record_1_4_a``). The trunk was therefore put after the root
gate again: the root gate, still an ICGx8DC, stands on the row above the pin, and the tree is
balanced behind a BUFx24 at the pin, which is then made a BUFx12. Since every register lies behind
it, the balance stays, and the credit falls to 4.4 ps (1.125 GHz) and 4.5 ps (1.25 GHz):

=============================================  ========  ====================  ==================
Root gate and root buffer                      Credit    Model, SS, 1.125 GHz  Model, SS, 1.25 GHz
=============================================  ========  ====================  ==================
centre of the band, BUFx24                     7.05 ps   -7.71 ps              not run
at the pin, BUFx24                             4.91 ps   -5.23 ps              -5.24 ps
at the pin, BUFx16f                            4.84 ps   -4.77 ps              -5.13 ps
at the pin, BUFx12 in the tree builder         4.40 ps   -4.42 ps              skew 43 ps
at the pin, BUFx24 made a BUFx12 (chosen)      4.4 ps    -4.57 ps              -4.88 ps
=============================================  ========  ====================  ==================

With a BUFx12 as the tree builder's own root buffer, the 1.25 GHz grade's tree came out with
43 ps of skew at SS and 51 ps at FF.

Register clock power
--------------------

The breakdown of the first layout put 11.3 mW (41%) of the standard-cell power in the registers'
clock pins, and ``scripts/clock_activity.py`` (``make clock-activity``) showed why: in the load
window of 162,240 cycles the 15,152 flops took 1,369 M clock edges, and 1,128 M of them (82%) fell on
a bit whose value stayed. The table below is its head, from the first layout of the new source; an
idle edge is a clock edge on a bit that keeps its value, which bounds what a gate on the load enable
saves.

====================================================  ====  ======  =============  =========================
Register                                              Bits  Idle %  Idle edges, M  Action
====================================================  ====  ======  =============  =========================
``u_score_array.u_transpose.element``                 2048  52.1    172.1          gated already (data stays)
``u_axis_in.skid_data``                               512   99.9    83.0           gated
``u_axis_in.tok_data``                                512   99.9    83.0           gated
PV ``chunk_acc``                                      1536  94.0    55.2           gated already
``u_corner_turn.spare_data``                          256   100.0   41.5           gated
``u_axis_out.s_data``                                 256   99.9    41.5           gated
``u_corner_turn.ct_data``                             256   99.9    41.5           gated
``u_corner_turn.ram_wdata``                           256   99.9    41.5           gated
``u_requant.res_data``                                256   99.9    41.5           gated
``u_axis_in.first_data``                              256   99.9    41.5           gated
``u_pv_array.g_lane[*].u_lane.product``               272   89.1    39.3           no RTL enable, left
``u_score_array.g_lane[*].u_lane.score``              352   72.6    38.9           gated already
``u_corner_turn.reserved``, ``written``               256   100.0   41.5           gated
``u_score_array.u_q_buffer.delay_line``               152   51.6    12.7           no RTL enable, left
``u_softmax.slot_fixed_max``                          70    100.0   11.4           gated
``u_softmax.fifo_word``                               64    97.2    10.1           gated
====================================================  ====  ======  =============  =========================

Every group that shares one load enable in the RTL gets a scan clock gate of its own (a
``clock_gate`` with its test enable on ``scan_en``) if it has at least 8 bits and its bits times its
idle share come to 8 or more, since an ICG's clock pin loads the tree with 2.27 fF against 0.49 fF
for a flop. That gave 49 new gates, on the input slice, the corner turn, the output slice, five
requantization stages and its divider, factor and sum, the softmax stages, the score array's row,
lane and MAC registers, the PV request registers and the layer controller's configuration and
counters. Each gate's enable is exactly the RTL's load condition of the same cycle, and a group with
a synchronous reset has the reset in its enable, since such a reset acts only on a clock edge
(*SYNTHESIS Issues in synthesizable VHDL descriptions*, section Synchronous reset and Asynchronous
reset). Registers without an RTL enable were left alone. In the
same window the clock edges at the registers fell from 1,369 M to 673 M, with every register's
number of value changes unchanged. The synthesized cells fell from 47,011 to 43,836 (the hold muxes
went), the flops stayed at 15,152 and the clock gates rose from 94 to 143.

The bench passed its 15 items in both grades, with coverage at 100% of lines and branches and the
placed netlist proved equal to the RTL. Mutants drew differently: 29 of 30 and 18 of 20 were
caught (bars 26 and 14). Two sites of the old survivors became gate enables, and their new mutants
were caught. Two survivors are new draws, not new holes: both were applied by hand to the RTL of
release 1.3, and all twelve runs passed there too.

Hold cells
----------

The stage and its check are described in ``runs/hold_trim.rst``. On the final layouts the cells
on paths from the input ports keep a margin of 14 ps and the others 10.5 ps, since sign-off read
hold on those paths up to 3.4 ps below the flow (+7.1 ps at FF on the first trial). The routed
repair of the final layouts put in 3,865 (1.125 GHz) and 5,851 cells, more than the 3,025 and 3,081
of the first layout, since the new gates clock 4,466 flops one gate deeper, and the stage took them
to 2,409 and 3,568. Hold cells by class at FF on the
final layouts, with the median slack of the worst path through each (``make hold-classes``):

================================  =============  =============  =============  =============
Class                             1.125 first    1.125 final    1.25 first     1.25 final
================================  =============  =============  =============  =============
data input from a port            710 (55.7)     388 (18.1)     678 (56.2)     405 (17.4)
functional data input             1,244 (36.3)   1,013 (17.5)   1,214 (40.2)   1,294 (18.2)
memory input                      725 (40.1)     749 (15.6)     785 (39.2)     1,408 (18.9)
output port                       8 (52.6)       2 (32.8)       1 (43.4)       2 (39.7)
scan input across clock leaves    293 (42.2)     228 (22.8)     239 (44.0)     293 (23.4)
scan input from a port            22 (52.0)      14 (17.8)      15 (42.5)      20 (18.9)
scan input within one clock leaf  23 (38.0)      15 (22.4)      149 (38.5)     146 (22.3)
total                             3,025          2,409          3,081          3,568
================================  =============  =============  =============  =============

At 1.125 GHz the final cells are 1,370 HB1, 523 HB2, 420 HB3, 5 HB4, 45 BUFx2 and 46 BUFx4; at
1.25 GHz 1,974 HB1, 98 HB2, 55 HB3, 561 BUFx2 and 880 BUFx4. The 1.25 GHz grade's memory inputs
need twice the cells of the first layout, and its routed repair took buffers for 1,441 of them,
which the stage can shrink only to the smallest buffer. ``make check-hold-cells`` passes on both
final layouts: no cell is left whose removal alone, or the next smaller cell alone, would keep its
paths at the margin. Sign-off reads hold at FF at +7.5 ps (1.125 GHz), down from +10.1 ps in
release 1.2.

What was not checked
--------------------

- The 1.25 GHz grade's levers were not measured one by one, only its first and final layouts.
- The trees' power in the trial table rests on default activity, not on the workload.
- The memories' power is an estimate from their typical views, which charge every clock edge.
- The power recovery after the tree's setup repair was not measured apart from the tree.
- RVT cells were not tried.
