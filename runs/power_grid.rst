Power grid for the bump feed
============================

The first bump plan put each rail's bumps on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50i, 50j) um, and moved each bump to the nearest M9 strap of its rail. A run of the ir check alone on
the layout of the last sign-off, with that feed and the mesh of 1.6 um straps at 21.6 um per rail on M8
and M9, gave the figures of the second sign-off again::

  fail drop/VDD: 3.1721 % (at most 3), 22.2 mV at u_softmax.u_score_store.u_macro (127.678, 131.328)
  fail drop/VSS: 3.077 % (at most 3), 21.5 mV at u_softmax.u_score_store.u_macro (127.678, 130.944)

Where the drop arises
---------------------

``scripts/ir_split.py`` reads the segment currents and pin voltages that the ir check leaves in its
``ir`` folder, rebuilds each segment's resistance from the DEF (strap widths, via cuts and their cut
classes) and the sign-off's sheet and cut resistances, and follows the node voltages out from the feed
points. It then adds up the drop along the path to the worst pin, level by level::

  python3 scripts/ir_split.py build/signoff/NAME/ir --net VDD --def build/flow/final.def \
    --config signoff/flambeau_attn.toml [--pin INSTANCE] [--path]

On this run the rebuilt voltages matched the check's at all 788,976 pins to within 0.29 mV (median
0.001 mV) on both rails. The script exits 1 when they differ by more than 0.5 mV, and it did so (16 mV)
when it was given the every-second-strap feed with the first plan's currents.

Split along the path to each pin, first plan's feed, in mV:

=======================  ==============  ==============  ==============
Part                     VDD, score      VDD, channel    VSS, score
                         memory          cell            memory
=======================  ==============  ==============  ==============
M9/M8 mesh               14.05           11.70           11.08
  of it M9               13.00           9.33            9.53
M7 straps                0.00            3.67            2.23
M6 straps                5.68            0.52            6.41
M5 straps                0.00            0.07            0.00
via arrays V7 to V2      1.01            1.41            0.40
M1/M2 rails              0.00            3.86            0.79
memory M5 grid and pins  1.46            0.00            0.62
total                    22.20 (3.17%)   21.22 (3.03%)   21.54 (3.08%)
=======================  ==============  ==============  ==============

The channel cell is ``clkbuf_5_6__f__4180_`` at (170.694, 110.970), the worst standard cell on VDD.

Most of the drop arises in M9. The VDD bump over the score memory sits on the strap at x = 116.28 um,
and its pad (y = 118 to 132 um) lies between the M8 straps of its rail at y = 116.28 and 137.88 um. The
strap, 1.6 um wide at 0.4 ohm a square, carries the bump's current along up to 20 um to reach them. Above
the pad 6.8 mA runs through 5 um of strap and loses 6.8 mV there alone. The second share is in M6 at the
score memory. No M7 strap crosses the memory, which is 8.36 um wide, so its current comes along M6 from
the M7 straps beside it (x = 112.02 and 133.62 um on VDD). The via arrays take under 5% and the memories'
own M5 grids under 7%.

Candidates
----------

Each candidate rebuilt the grid on a copy of the routed database with the laying-out commands of
``flow/pdn.tcl`` and new M8 and M9 settings (``pdngen -ripup``, ``pdngen -reset``, the grids again,
``pdngen``), wrote the DEF, and ran the ir check alone with the first plan's feed, snapped to the
candidate's own M9 straps. Rebuilding with the old settings gave the routed DEF byte for byte, and in
every candidate the M1 to M7 straps and the V1 to V6 vias were those of the routed layout. The power
check inside each run gave 89.6 mW. Each run kept its DEF, its configuration and the ir check's
report in a build folder, which is not committed. The chosen grid is rebuilt by make from
``flow/pdn.tcl`` with the ``m8_strap`` and ``m9_strap`` values of ``flow/settings.tcl``, and each other
candidate by setting its width and pitch in those two values.

=================================  =====  ======  ======  =============================  =====================
M8 and M9 straps                   fill   VDD     VSS     worst pins                     run
=================================  =====  ======  ======  =============================  =====================
1.6 um at 21.6 um a rail (first)   15%    3.17%   3.08%   score memory, both rails       ir-base
2.0 um at 21.6 um a rail           19%    2.11%   2.61%   score memory, both rails       ir-m89-2.0-21.6
1.6 um at 10.8 um a rail           30%    1.54%   1.95%   channel cell, south-west cell  ir-m89-1.6-10.8
2.0 um at 10.8 um a rail (chosen)  37%    1.39%   1.65%   channel cell, south-west cell  ir-m89-2.0-10.8
=================================  =====  ======  ======  =============================  =====================

Widening alone did more than its 25% of conductance suggests, because the 2.0 um M8 straps happen to
reach under the lowest point of some pads. That gain depends on where the bumps fall. Halving the pitch
puts an M8 strap of each rail under every pad, since 10.8 um is shorter than a pad's 14 um of contact,
and leaves no bump more than 5.4 um from a strap of its rail. 2.0 um is the widest strap that the
technology LEF allows on M8 and M9, and the 3.4 um between straps is far above the 1.0 um that wide
straps need. The chosen settings, with ``flow/pdn.tcl`` unchanged::

  set m8_strap {2.0 3.4 10.8 4.0}
  set m9_strap {2.0 3.4 10.8 4.0}

The VSS straps then lie at 5.08 + 10.8k um and the VDD straps at 10.48 + 10.8k um on both layers. The
first plan's bumps move to VDD straps at x = 21.28, 75.28, 129.28, 172.48, 226.48 and 269.68 um and VSS
straps at x = 48.28, 102.28, 145.48, 199.48, 253.48 and 296.68 um.

After
-----

Split with the chosen grid and the same feed, in mV. The south-west cell is
``clkbuf_leaf_36_u_score_array_u_transpose__2049_`` at (36.747, 25.920), the worst pin on VSS:

=======================  ==============  ==============  ==============  ==============
Part                     VDD, score      VDD, channel    VSS, score      VSS, south-west
                         memory          cell (worst)    memory          cell (worst)
=======================  ==============  ==============  ==============  ==============
M9/M8 mesh               4.44            1.70            3.95            8.07
M7 straps                0.80            0.63            0.31            0.32
M6 straps                1.59            0.78            2.89            1.29
M5 straps                0.29            0.63            0.00            0.37
via arrays V7 to V2      0.85            1.33            0.73            0.87
M1/M2 rails              0.50            4.68            0.00            0.60
memory M5 grid and pins  0.84            0.00            1.89            0.00
total                    9.31 (1.33%)    9.76 (1.39%)    9.77 (1.40%)    11.52 (1.65%)
=======================  ==============  ==============  ==============  ==============

::

  pass drop/VDD: 1.3937 % (at most 3), 9.76 mV at clkbuf_5_6__f__4180_ (170.694, 110.97)
  pass drop/VSS: 1.6461 % (at most 3), 11.5 mV at clkbuf_leaf_36_u_score_array_u_transpose__2049_ (36.747, 25.92)

The margin to the 3% limit is 1.61 points on VDD and 1.35 on VSS (run ir-m89-2.0-10.8), so no change on
M5 to M7 is proposed.
The worst VDD pin is now a clock buffer whose drop lies half in its own rails. The worst VSS pin lies
17 um below the lowest row of VSS bumps, which the mesh feeds from above. An M7 strap over the score
memory would take out most of its M6 share, which is not needed.

The bump grid was then moved 5 um east and 5 um south, VDD to (30 + 50i, 20 + 50j) um and VSS to
(55 + 50i, 45 + 50j) um, and snapped to the chosen straps again, so that every bump sits elsewhere on
its strap and half or more of them move to another strap (run ir-m89-2.0-10.8-shift)::

  pass drop/VDD: 1.4901 % (at most 3), 10.4 mV at clkbuf_5_6__f__4180_ (170.694, 110.97)
  pass drop/VSS: 1.833 % (at most 3), 12.8 mV at clkbuf_leaf_4_u_score_array_u_transpose__2049_ (19.359, 52.92)

The grid, routing and drc checks passed on the chosen grid (DEF and GDS rebuilt). Among the markers that
stock blocks also have, V7.M8.AUX.2 rose from 6,542 to 14,869, since there are twice as many M7 to M8
via arrays, each of 26 rows in place of 21. The other 13 rules kept their counts (run check-m89-2.0-10.8).

Not run
-------

For this record neither the flow from the floorplan with the new settings nor a whole sign-off was run.
Every figure above comes from the routed layout of the last sign-off with its mesh rebuilt, and lvs,
timing and the other checks were not run on it. Placement and routing should not change, since M8 and
M9 carry no signal and the V7 arrays stay inside the M7 straps, and the extra M8 above the M7 wires
changes only their coupling. A rebuilt layout still needs its own ir run with the feed of
``signoff/flambeau_attn.toml``.
