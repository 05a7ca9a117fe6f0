First route
===========

The first routes ran on the clock tree of cts_2: global route with capacity kept back on M2 (50%), M3
(30%) and M4 to M7 (15 to 20%), repair of setup and hold on the global routes, detailed route, fill
and the final DEF.

route_1
-------

Global routing closed its overflow in eight rounds (11 gcell edges at their adjusted capacity, all
with free tracks; the tightest spot at 110% of what detailed routing fills, 2.5% of the die above
100%). Detailed routing left two markers, both between the back-to-back memory pairs of each store::

  violation type: Metal Spacing
    srcs: inst:u_kstore.g_bank\[1\].u_sram.u_macro inst:u_kstore.g_bank\[2\].u_sram.u_macro
    bbox = (65.4820, 69.1200) - (65.5020, 153.1200) on Layer M4

The memories draw M4 up to their outline, and the floorplan placed the pairs 20 nm apart. The
floorplan now leaves ``pair_gap`` (0.54 um) between them. Fill then stopped, since only LVT fillers
were named and the rows also hold SLVT cells (DPL-0050); both flavours are named now.

run_1
-----

With both fixes the flow reached GDS: no overflow, no router marker, setup +30.5 ps at SS and hold
-3.5 ps at FF on extracted wires in the flow. The quick sign-off (slack, electrical, clocks) agreed::

  fail hold/func/FF: -0.004236 ns, u_kv_wbuf.wr_data[309]$_DFF_P_/QN to
       u_kstore.g_bank[2].u_sram.u_macro/wd_in[53]; 1 of 31807 endpoints miss
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The global-route estimates left a memory input a few picoseconds short of its hold check once the
wires were extracted, so the routed stage now repairs once more on extracted wires (hold margin 5
ps) and routes what that changed. The reset pin gets a buffer before the clock tree.

=====================  =========  =========
Figure                 route_1    run_1
=====================  =========  =========
Overflow               0          0
Router markers         2          0
Setup WNS, SS          \-         +30.5 ps
Hold WNS, FF           \-         -3.5 ps
Standard cells         \-         60,921
Hold buffers           \-         11,108
SLVT share             \-         5.1%
=====================  =========  =========
