First placement
===============

Flow through detailed placement on the first synthesis (commit 67831b0): floorplan at 47.05% utilization
on a 309.96 x 154.98 um die, power grid, scan swap of 15,109 flops, timing-driven global placement, 12 scan
chains of 1,259 to 1,260 flops stitched by location, the scan-enable tree and detailed placement. Timing in
func at SS with ideal clocks, 5% derates and 27 ps setup uncertainty.

=====================  =========
Figure                 Value
=====================  =========
Placed cells           49,577
Setup WNS              -24.4 ps
Setup TNS              -125.5 ps
Failing endpoints      8
Hold WNS (ideal)       -7.2 ps
SLVT share             8.3%
=====================  =========

All eight failing endpoints were the top bits of the PV accumulators::

  u_pv_array.acc_enable[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)     45.68
  rebuffer702/Y (INVx3_ASAP7_75t_SL)                             39.60
  rebuffer701/Y (INVx5_ASAP7_75t_SL)                             43.23
  u_pv_array.g_lane[1].u_lane._334_/Y (OA33x2_ASAP7_75t_L)       63.91
  ...  24-bit carry chain  ...
  u_pv_array.g_lane[1].u_lane.g_chunk[3].chunk_acc[22]/D        849.80
  slack (VIOLATED)                                              -24.37

``acc_enable`` and ``acc_first`` were single registers in ``pv_array`` that drove the chunk select and the
clock-gate enables of all 16 lanes, about 400 pins, so placement put two inverter levels behind them before
the select. The carry chain itself fits. The fix (commit 448f873) gives each group of four lanes its own copy
of the controls and of the probability, as the query broadcast already had. The placed slack moved by about
30 ps either way between nearly identical netlists during flow development, so the fix was made before the
clock tree rather than left to repair.

Not checked at this stage: hold at the fast corner, the clock tree, routing and anything of sign-off beyond
the early run, which passed (SIGNOFF PARTIAL).
