Speed grade at 1.25 GHz
=======================

The 1.25 GHz grade (``flambeau_attn_1g25``) is the 1.0 block at 800 ps at SS, in the 1.0 outline and
with the 1.0 pins. It shares the RTL, the constraint sources and the flow with the 1.125 GHz grade,
and differs in ``constraints/grade_1g25.sdc`` and ``design_1g25.json``. ``make path-classes`` gives
the worst setup path at SS of each path class on the placed, tree or routed database, from the
flow's own timing (placement with ideal clocks, the tree stage and the routed block on estimated and
extracted wires).

Release 1.0 timed at 800 ps
---------------------------

The release 1.0 layout, timed at SS with the grade's constraints on its extracted wires, misses in
five classes and at the input ports.

::

  class                                slack   arrival  startpoint -> endpoint
  PV multiplier                        -23.3    1074.9  u_vstore.rd_data[9] -> u_pv_array.g_lane[1].u_lane.product[16]
  requant                              -20.8    1072.9  u_requant.r0_factor[15] -> u_requant.r1_part2[21]
  score lanes                          -15.0    1060.2  u_score_array.u_transpose.lane_key[81] -> ...g_lane[5].u_lane.score[13]
  softmax exp2 and interpolation       -14.2    1097.4  u_softmax.t4_fraction[5] -> u_softmax.t5_exp2[10]
  PV accumulators                       -4.7    1032.5  u_pv_array.acc_first[2] -> ...g_lane[9].u_lane.g_chunk[2].chunk_acc[12]
  input stream ports                    -1.1     910.0  m_axis_tready -> u_cg_east_data.u_icg/ENA
  output stream ports                   44.0     560.1  u_axis_out.error -> error

The multiplier's launch and capture clocks arrive at 312.7 and 278.0 ps after derate, 297.8 and
292.6 ps before it, so the gap is the derate on the tree below their common buffer. Its 762 ps of
data path (77 ps of clock-to-Q, then 21 cells, nine of them full adders) was synthesized against
889 ps and had no reason to be faster. The port path runs through seven cells from ``m_axis_tready``
to the east data gate's enable, in 144 ps.

Attempt 1: synthesis and repair at 800 ps (grade_1)
---------------------------------------------------

The same RTL and flow, synthesized at 800 ps and repaired at 800 ps, meet every class. Synthesis
estimated the clock met by 0 ps (47,402 cells, against 47,040 at 889 ps). Placement gave +17.8 ps,
well within 5% of the period before the first route, and the routed block +49.1 ps.

The quick sign-off (slack, electrical, clocks) passed setup at SS by +57.6 ps and failed only port
skew at SS, by 1.1 ps::

  port_skew/func/SS/core_clk fail 0.041081 ns (at most 0.04),
    u_pv_array.g_lane[11].u_lane.g_chunk[2].chunk_acc[16]$_DFF_P_/CLK at 0.3341, mean 0.293

The flop heads scan chain 7. Through ``scan_in`` it is a port register in the functional mode, and
the delayed chunk gates clock it one buffer late (+41 ps at SS here, +20 ps in the 1.0 layout, where
chains 6 and 7 also started on chunk accumulators). The chains were ordered from the latest clock
leaf to the earliest, so a chain whose strip holds PV lanes started on them.

Attempt 2: chains off the delayed gates (grade_2)
-------------------------------------------------

``flow/cts.tcl`` now starts each chain on its first flop off the delayed gates, and ends it off them
too. The worst port register at SS is then 18.8 ps from the mean in sign-off (``u_axis_in.tok_data``).
The change applies to both grades. Nothing else changed, and the whole sign-off with ``--record``
gave SIGNOFF PASS (30 passed, N/A frozen, antenna, levels, record)::

  setup/func/SS pass 0.063487 ns (at least 0), u_score_array.u_q_buffer.query_byte[25]$_DFF_P_/QN
    to u_score_array.g_lane[2].u_lane.score[12]$_DFF_P_/D
  hold/func/FF pass 0.009724 ns (at least 0), u_kv_wbuf.wr_data[385]$_DFF_P_/QN
    to u_kstore.g_bank[3].u_sram.u_macro/wd_in[1]
  port_skew/func/SS/core_clk pass 0.018811 ns (at most 0.04), u_axis_in.tok_data[210]$_DFFE_PP_/CLK
    at 0.3118, mean 0.293; 0 of 807 port registers over

Path classes at 800 ps, worst setup slack in ps from the flow's timing at SS. The placed, tree and
routed columns are attempt 2, whose placement is that of attempt 1; the last column is attempt 1
routed.

================================  ===========  ========  ==========  ========  ========
Class                             1.0 layout   placed    after tree  routed    attempt 1
================================  ===========  ========  ==========  ========  ========
memory read to capture             +338.9      +317.8    +288.0      +294.7     +299.5
memory inputs                      +323.0      +391.4    +335.9      +339.3     +322.9
key rows to transpose              +176.0      +235.3    +202.8      +193.6     +187.1
query broadcast                     +88.5      +138.4    +146.4      +145.4     +150.8
score lanes                         -15.0       +60.9     +46.5       +55.5     +53.7
PV multiplier                       -23.3       +27.0     +51.9       +74.0     +64.2
PV accumulators                      -4.7       +83.3     +59.6       +72.0     +70.2
softmax convert and scale           +16.9       +75.1     +81.5       +78.3     +54.2
softmax row max                     +70.4      +202.1    +116.9      +128.9     +129.0
softmax exp2 and interpolation      -14.2       +90.4     +57.6       +67.2     +61.5
softmax FP32 row sum                +32.2      +177.7     +77.0       +71.2     +74.8
requant                             -20.8       +24.0     +46.3       +58.2     +49.1
input stream ports                   -1.1       +85.6     +53.5       +64.2     +69.7
output stream ports                 +44.0      +147.4     +83.9      +115.0     +116.6
control                             +36.6       +17.8     +62.2       +74.9     +76.9
================================  ===========  ========  ==========  ========  ========

Placement has ideal clocks, so its control class (``u_layer_ctrl.flush`` to ``idle``, +17.8 ps) is
the worst there and is repaired after the tree. Before that repair the tree stage read -78.0 ps.

What closed each failing class:

- PV multiplier. At 800 ps the product is built with a recoded first row (an XOR2 on the value
  byte) and a carry tree of full adders and MAJ cells. From launch to the product register the worst
  path takes 660 ps, against 762 ps in the release layout.
- Score lanes, softmax exp2 and requant. The same: each was built for the shorter clock, with more
  SLVT cells on its critical cone.
- Input ports. ``m_axis_tready`` reaches the east data gate's enable through four cells (input
  buffer, two inverters as a repeater pair, OA21) in 74 ps, against seven in 144 ps. The minimum
  input delay of 0 keeps its hold delay: hold from ``m_axis_tready`` at SS is +47.8 ps in the flow.

The clock tree was not changed for the grade. Its insertion (293.0 ps at SS in sign-off, against
295.8 ps in release 1.0) and its 59.1 ps of skew at SS are those of the shared flow, so no tree idea
was needed or judged.

Figures
-------

Sign-off of run ``grade_2`` (flow of commit 83e040f) against the release 1.0 run:

=====================================  ==============  ==============
Figure                                 release 1.0     1.25 GHz grade
=====================================  ==============  ==============
Period at SS                           889 ps          800 ps
Setup, func, SS / TT / FF              +71.4 / +184.4  +63.5 / +144.3
                                       / +234.0 ps     / +181.3 ps
Hold, FF / TT / SS                     +11.8 / +19.4   +9.7 / +17.6
                                       / +29.3 ps      / +25.2 ps
Port-register skew, SS / TT / FF       16.6 / 14.4     18.8 / 14.0
                                       / 12.6 ps       / 12.4 ps
Clock insertion, SS / FF               295.8 / 170.5   293.0 / 171.5
Clock skew, SS / FF                    47.4 / 26.3     59.1 / 37.4
Clock slew at TT                       40.6 ps         31.6 ps
Cells at synthesis                     47,030          47,392
Placed cells                           53,002          53,789
Standard-cell area                     9,530 um2       9,637 um2
SLVT share                             6.4%            9.1% (4,888)
Hold cells (make hold-classes)         2,691           3,206
Power at TT, total / leakage           89.9 / 1.40 mW  101.4 / 1.42 mW
Static drop, VDD / VSS                 1.79% / 1.92%   2.10% / 2.00%
=====================================  ==============  ==============

Skew at SS is sign-off's, at FF the flow's clock report. Power and drop are taken at each grade's own clock (1.125 and 1.25 GHz) and macro power (3.0, 5.5 and
1.2 mW, against 3.4, 6.2 and 1.4 mW). Both rest on the typical-only memory views and are estimates.
The grade's worst pins on both rails are those of one clock buffer (``clkbuf_5_7__f__4180_``, 14.7 mV
on VDD) at x = 113 um, y = 141 um, in the pin channel between the K store and the score memory. In
release 1.0 they were two clock buffers side by side in the channel below the V store.

Hold cells by class, at FF on the extracted wires:

==================================  =====  =========  =========  ======
Class                               Cells  Endpoints  Min slack  Median
==================================  =====  =========  =========  ======
functional data input                1174       1158       25.2    38.8
memory input                          949        700       16.9    41.3
data input from a port                731        260       24.4    57.9
scan input across clock leaves        266        262       26.4    41.8
scan input within one clock leaf       67         67       32.6    37.7
scan input from a port                 19         11       25.9    45.6
==================================  =====  =========  =========  ======

The 515 cells more than in release 1.0 are mostly on functional data inputs, which faster logic
leaves with less minimum delay.

Not checked
-----------

The class table is from the flow's timing, which read the routed block 8 ps below sign-off (+55.5
against +63.5 ps). No attempt beyond these two was needed, so no Vt limit, placement change or RTL
change was tried for the grade, and the RTL of release 1.0 stands in both grades.
