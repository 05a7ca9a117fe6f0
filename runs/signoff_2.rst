Second whole sign-off
=====================

run_3 is run_2 with the scan-enable nets named apart from their buffers (``scan_en_net_LEVEL_INDEX``).
Its layout is otherwise the same, and so are its timing figures (setup +30.5 ps at SS, hold +9.7 ps
at FF, port skew 12.6 ps, clock skew 41.1 ps). With the routed netlist readable, gatesim, equiv,
rtl, structure, parasitics and power passed; rtl rests on random runs for 659 of 47,170 compare
points, as sign-off notes. Two checks failed.

Static drop
-----------

::

  fail drop/VDD: 3.1721 % (at most 3), 22.2 mV at u_softmax.u_score_store.u_macro (127.678, 131.328)
  fail drop/VSS: 3.077 % (at most 3), 21.5 mV at u_softmax.u_score_store.u_macro (127.678, 130.944)

At 89.6 mW on 0.048 mm2 (62.5 mW of it in the memories) the block draws about 1.9 W/mm2. The first
bump plan put each rail's bumps on a 50 um grid and moved each bump to the nearest strap of its rail.
Between the score memory and the V store that left the VDD bumps at x = 116.28 and 181.08 um, 65 um
apart, and the lowest voltages lay in the channel between them (0.678 V at x 127 to 171 um). The
bumps now stand on every second M9 strap of their rail, 43.2 um apart, in rows 50 um apart, the two
rails offset by one strap and half a row, which is a regular pitch that the strap grid was laid out
for. A run of the ir check alone on the same layout gave:

=========  ==============  ==============
Rail       Snapped bumps   Every 2nd strap
=========  ==============  ==============
VDD        3.17%           2.77%
VSS        3.08%           2.54%
=========  ==============  ==============

The block's own grid and the macro grids were not changed.

Reset crossing in shift mode
----------------------------

::

  fail reset/rst_n#2: rst_n: matches no crossing that an earlier entry has not taken

The configuration has a second reset entry for the shift mode. With ``scan_en`` at 1 the first flop
of ``reset_sync`` takes its scan input, so rst_n reaches no register in that mode and the entry
matches nothing. This is a matter of the configuration's crossing entries, not of the layout; it
stands in ``signoff/pending``.

Third whole run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on the same layout, with the new bump plan and the pending
list reduced to the crossing row, gave SIGNOFF OPEN: 27 checks passed and only crossings stays open.
Static drop was 2.77% on VDD, total power 89.6 mW (clock tree 5.5 mW, leakage 1.4 mW at TT), and the
timing figures were those above. runs/signoff.csv holds its 23 recorded figures.
