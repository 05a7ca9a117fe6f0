Clean sign-off with the new grid and hold repair
================================================

``make clean`` and then ``make signoff SIGNOFF_FLAGS=--record`` at commit b10ccf0 rebuilt the block from
synthesis to GDS with the power grid of ``runs/power_grid.rst`` and the hold repair of
``runs/hold_repair.rst``, fed the static drop at the first bump plan (a 50 um grid snapped to each
rail's straps), and ran the whole sign-off and the project's own checks. ``runs/signoff.csv`` was
renewed from this run (``record_2`` in the run table).

A first such run at ae358b9 (``record_1``) failed two checks, and both were fixed in the flow:

::

  fail crossings reset/rst_n: stage 1 of 2 (u_reset_sync.sync[0]) must feed one flip-flop of its own
       clock and nothing else, and feeds scan_out[6], u_reset_sync.sync[1]
  fail electrical port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Ordered by clock leaf alone, chain 6 ended on the synchronizer's first stage, so each chain now keeps
the last flop that placement chose for it. The setup repair, aiming at 40 ps, took the buffer at
``rst_n`` out of its bounded path. A quick check of the next layout then found ``m_axis_tready`` with no
buffer, since it met hold without a hold cell. Every input now gets a buffer after the tree is built,
kept from repair.

Verdict lines::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  faults       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS flambeau_attn: 30 passed; not applicable: frozen, antenna, levels, record

Selected items::

  slack setup/func/SS   0.071439 ns, u_vstore.rd_data[9] to u_pv_array.g_lane[1].u_lane.product[16]
  slack hold/func/FF    0.011753 ns, u_kv_wbuf.wr_data[174] to u_kstore.g_bank[1].u_sram.u_macro/wd_in[46]
  clocks port_skew/func/SS/core_clk  0.016606 ns (at most 0.04445); 0 of 808 port registers over
  ir drop/VDD   1.7946 % (at most 3), 12.6 mV at clkbuf_memory_6 (170.694, 110.97)
  ir drop/VSS   1.9221 % (at most 3), 13.5 mV at clkbuf_5_6__f__4180_ (170.694, 110.7)

The worst pins of both rails are two BUFx12 clock buffers side by side in the channel below the V
store, a tree buffer and the memory clock buffer placed beside it. The ir-only runs of the power grid
record, on the older layout, gave 1.39% and 1.65%. The drc check counted 59,825 markers in 15 rules
that stock blocks break too, against 50,858 in 14 before. The added rule and most of the rise are the
twice as many M7 to M8 via arrays.

Before and after
----------------

===================================  ===================  ===================
Figure                               ``signoff_final``    ``record_2``
===================================  ===================  ===================
Hold cells                           7,402                2,691
Placed cells                         57,572               53,002
Standard-cell area                   9,825.2 um2          9,530.0 um2
Total power (TT, workload)           89.6 mW              89.9 mW
Leakage (TT)                         1.40 mW              1.40 mW
Clock tree power                     5.47 mW              5.64 mW
Setup, func, SS / FF                 +30.5 / +214.8 ps    +71.4 / +234.0 ps
Hold, func, FF / SS                  +9.7 / +25.6 ps      +11.8 / +29.3 ps
Clock latency and skew, SS           292.9 ps, 41.1 ps    295.8 ps, 47.4 ps
Port-register skew, SS               12.6 ps              16.6 ps
Clock slew, TT                       39.8 ps              40.6 ps
Static drop, VDD / VSS               2.77% / 2.54%        1.79% / 1.92%
Feed for the drop                    every second strap   first plan, 50 um
===================================  ===================  ===================

The hold-cell count comes from ``make hold-classes`` on the same layout, and the other figures from
sign-off. The clock tree power rose by 0.17 mW with the 64 buffers ahead of the PV chunk gates and
the memories' clock wires. The skew at SS rose by 6 ps. It includes the accumulators, which are
clocked one buffer later on purpose.

Not run or estimated: ``rtl`` is not a full proof (663 of 47,170 compare points rest on random cycles);
the shift mode was not searched for crossings; glitch power is left out; the memories have typical
views only, so every figure that passes through them is an estimate.
