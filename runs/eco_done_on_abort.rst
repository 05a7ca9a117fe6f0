Release 1.3: done at the end of an abort, as a metal-only ECO
==============================================================

Release 1.3 gives an aborted layer a ``done`` too (*Flambeau-ATTN Interface*, sections Done and Layers
and abort). The RTL change is one OR: the done register's next state becomes
``layer_done | abort_end``, where ``abort_end`` is the condition that already counts the abort's error
event and starts the new layer (``eco/rtl.patch``). It is made on each grade's final layout of release
1.2, rebuilt from the committed files and checked against its digest, with spare cells and new metal
only (``flow/eco.tcl``, ``make eco`` and ``make eco-1g25``).

The patch
---------

In the netlist the done register's D is ``NOR2(layer_done inverted, rst)``, and every register has
only its inverted output. The patch takes over the NOR2's first input:

::

  eco_wait_upper          = NAND2(abort_wait[2]n, abort_wait[1]n)        next to layer_ctrl
  eco_wait_lower          = NAND2(abort_wait[0]n, state[0]n)             next to layer_ctrl
  eco_wait_zero           = NOR2(eco_wait_upper, eco_wait_lower)          next to layer_ctrl
  eco_state_high          = INV(state[1]n)                                next to layer_ctrl
  eco_not_flushed         = NAND2(eco_wait_zero, eco_state_high)          next to layer_ctrl
  eco_slices_busy         = NAND2(out_m_full n, out_s_full n)             next to the slices
  eco_done_next           = OAI21(eco_not_flushed, eco_slices_busy, layer_done inverted)
  eco_done_next_inverted  = INV(eco_done_next)                            next to done's NOR2

so that D = ``!rst & (layer_done | abort_end)``, with ``abort_end`` = ``state == 2'b10`` (LAYER_ABORT),
``abort_wait == 0`` and both slices empty. Each gate is the free spare of its kind nearest the mean
place of the registers that it decodes, or of the NOR2 at the capture end, and a net whose farthest
load lies more than 80 um away gets the spare buffer nearest the point 80 um along the line to that
load.

The spares used, with their place, the distance (Manhattan, between cell centres) to the registers
or gates that drive them and to the done register, and the routed length of the net that each drives
(``flow/eco.tcl`` writes the list to ``eco_patch.txt``):

.. list-table:: 1.125 GHz grade
   :header-rows: 1

   * - Net
     - Spare
     - Place (um)
     - From its drivers
     - To done
     - Wire
   * - ``eco_wait_upper``
     - ``spare_51_nand2_1``
     - 132.3, 68.2
     - 4.3 and 6.2 um (``abort_wait[2]``, ``[1]``)
     - 41.4 um
     - 0.7 um
   * - ``eco_wait_lower``
     - ``spare_51_nand2_0``
     - 132.3, 68.4
     - 7.0 and 10.7 um (``abort_wait[0]``, ``state[0]``)
     - 41.7 um
     - 0.9 um
   * - ``eco_wait_zero``
     - ``spare_51_nor2_0``
     - 133.3, 68.2
     - 1.0 and 1.2 um
     - 40.4 um
     - 1.0 um
   * - ``eco_state_high``
     - ``spare_51_inv_0``
     - 131.8, 68.2
     - 6.6 um (``state[1]``)
     - 41.9 um
     - 1.2 um
   * - ``eco_not_flushed``
     - ``spare_51_nand2_2``
     - 132.8, 68.4
     - 0.7 and 1.3 um
     - 41.1 um
     - 42.7 um
   * - ``eco_slices_busy``
     - ``spare_43_nand2_0``
     - 276.2, 49.0
     - 29.4 and 26.8 um (``out_m_full``, ``out_s_full``)
     - 121.7 um
     - 79.2 um
   * - ``eco_slices_busy_repeated``
     - ``spare_39_buf_0``
     - 198.4, 49.3
     - 78.1 um
     - 43.6 um
     - 43.0 um
   * - ``eco_done_next``
     - ``spare_37_oai21_1``
     - 156.2, 49.3
     - 42.5, 42.2 and 57.8 um
     - 1.4 um
     - 3.5 um
   * - ``eco_done_next_inverted``
     - ``spare_37_inv_1``
     - 152.7, 49.3
     - 3.5 um
     - 4.9 um
     - 5.6 um

.. list-table:: 1.25 GHz grade
   :header-rows: 1

   * - Net
     - Spare
     - Place (um)
     - From its drivers
     - To done
     - Wire
   * - ``eco_wait_upper``
     - ``spare_36_nand2_0``
     - 132.3, 49.0
     - 13.0 and 14.4 um (``abort_wait[2]``, ``[1]``)
     - 198.0 um
     - 0.7 um
   * - ``eco_wait_lower``
     - ``spare_36_nand2_1``
     - 132.6, 49.0
     - 15.1 and 12.6 um (``abort_wait[0]``, ``state[0]``)
     - 197.6 um
     - 0.5 um
   * - ``eco_wait_zero``
     - ``spare_36_nor2_0``
     - 133.3, 49.0
     - 1.0 and 0.6 um
     - 197.0 um
     - 0.6 um
   * - ``eco_state_high``
     - ``spare_36_inv_0``
     - 131.8, 49.0
     - 11.4 um (``state[1]``)
     - 198.4 um
     - 1.2 um
   * - ``eco_not_flushed``
     - ``spare_36_nand2_2``
     - 132.9, 49.0
     - 0.3 and 1.1 um
     - 197.3 um
     - 66.9 um
   * - ``eco_not_flushed_repeated``
     - ``spare_39_buf_1``
     - 198.6, 49.0
     - 65.6 um
     - 131.7 um
     - 80.7 um
   * - ``eco_not_flushed_repeated_repeated``
     - ``spare_27_buf_1``
     - 260.2, 29.8
     - 80.8 um
     - 50.9 um
     - 39.3 um
   * - ``eco_slices_busy``
     - ``spare_44_nand2_0``
     - 296.8, 49.0
     - 10.8 and 14.6 um (``out_m_full``, ``out_s_full``)
     - 33.4 um
     - 23.6 um
   * - ``eco_done_next``
     - ``spare_29_oai21_0``
     - 299.7, 29.8
     - 39.5, 22.0 and 13.1 um
     - 16.7 um
     - 3.4 um
   * - ``eco_done_next_inverted``
     - ``spare_29_inv_0``
     - 296.3, 29.8
     - 3.4 um
     - 14.8 um
     - 10.4 um

The registers lie differently in the two grades. In the 1.125 GHz layout the done register and its
NOR2 sit 30 um below ``layer_ctrl``, and the output slices 120 um east, so the slices' decode is the
long net. In the 1.25 GHz layout the done register and the slices sit together on the east side, 170 um
from ``layer_ctrl``, so the abort state's decode travels, through two repeaters. The OAI21 takes the
buffered inverted ``layer_done`` net that fed the NOR2 (``net3397``, from a slew buffer, in the 1.125 GHz
grade; the register's own output in the 1.25 GHz grade).

Nets rerouted and layers
------------------------

The script destroys the wires of the nets whose pins changed: the new nets, the inverted outputs of
the seven registers that the patch reads (one more load each), the buffered ``layer_done`` net (its
load moves from the NOR2 to the OAI21) and the tie nets of the spares used (one load fewer). It then
routes them incrementally, with the other wires in place: 23 nets in the 1.125 GHz grade and 25 in the
1.25 GHz grade, with no router violation. Sign-off's ``frozen`` counts 24 nets rerouted in the 1.125 GHz grade, one more than the script
destroyed, since the router moved the wire of one neighbour, and 25 in the 1.25 GHz grade. The routes stay on M2 to M7, like the rest of the signal
wiring. ``frozen`` found no change of ports, pins, pin order, outline, clock tree, base layers (every
cell in its place, fill included) or M8, M9, V7 and V8, and no cell added, removed, resized or moved.

Timing of the new paths
-----------------------

``make eco-timing`` reports the worst path through each net of the patch, setup at SS and hold at FF,
on the extracted ECO layout.

.. list-table::
   :header-rows: 1

   * - Grade
     - Worst setup at SS
     - Worst hold at FF
     - Longest wire of the patch
   * - 1.125 GHz
     - +452.4 ps, ``out_m_full`` through the buffered ``eco_slices_busy``
     - +71.9 ps, ``abort_wait[1]`` through the launch-side gates
     - ``eco_slices_busy``, 79.2 um, then 43.0 um after the repeater
   * - 1.25 GHz
     - +280.5 ps, ``abort_wait`` through ``eco_not_flushed`` and two repeaters
     - +48.7 ps, ``layer_done`` through the OAI21
     - ``eco_not_flushed``, 66.9, 80.7 and 39.3 um between its repeaters

The paths have several hundred picoseconds to spare, so the wire was the risk, as the plan expected,
and not the logic. No hold cell was needed.

Main figures before and after
-----------------------------

Sign-off of each grade's release 1.2 layout (``release_1_2``, ``release_1_2_1g25``) against its ECO level
(``eco_record``, ``eco_record_1g25``, and the project's checks after them; the release runs below gave
the same figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.2
     - 1.125 GHz, 1.3
     - 1.25 GHz, 1.2
     - 1.25 GHz, 1.3
   * - Setup, func, SS
     - +93.0 ps
     - +92.1 ps
     - +56.5 ps
     - +56.5 ps
   * - Hold, FF
     - +10.1 ps
     - +10.1 ps
     - +10.7 ps
     - +10.7 ps
   * - Port-register skew, SS
     - 24.1 ps
     - 24.1 ps
     - 17.9 ps
     - 17.9 ps
   * - Cells, standard-cell area
     - 55,370, 9,779 um2
     - 55,370, 9,779 um2
     - 56,203, 9,846 um2
     - 56,203, 9,846 um2
   * - Wire length
     - 536,058 um
     - 536,290 um
     - 538,119 um
     - 538,439 um
   * - Power at TT
     - 90.4 mW
     - 90.4 mW
     - 101.3 mW
     - 101.3 mW
   * - Static IR drop, VDD / VSS
     - 1.44% / 1.70%
     - 1.44% / 1.70%
     - 2.09% / 2.02%
     - 2.09% / 2.02%
   * - Stock DRC markers (not judged)
     - 59,678
     - 59,684
     - 61,362
     - 61,368
   * - Timing models against the block, SS / FF
     - 4.4 / 2.3 ps
     - 4.4 / 2.3 ps
     - 4.5 / 2.3 ps
     - 4.5 / 2.3 ps

The 1.125 GHz grade's worst setup path moved by 0.9 ps, within extraction's noise for a rerouted
neighbour, and the 1.25 GHz grade's did not move. The LEF of both ECO levels equals that of release
1.2 (``make check-footprint``), so the footprint and pins are unchanged. The Liberty views differ
from release 1.2's by about a picosecond at most in some arcs, from the extraction of the rerouted
nets, since the done register and its path to the pin are untouched.

Release runs
------------

In clean checkouts of commit 9aefe4a, ``make ECO=1 release`` and ``make ECO=1 release-1g25`` rebuilt each
grade's release 1.2 layout from the committed files (``eco: the rebuilt base is release 1.2's layout``),
made the ECO and ran the whole sign-off of the ECO level with the release bars, then the project's
checks (``release_1_3``, ``release_1_3_1g25``)::

  PASS  frozen       10 of 10 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS flambeau_attn_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS flambeau_attn_1g25_eco: 32 passed; not applicable: antenna, levels

The project's checks passed on both patched layouts: scan shift through all 12 chains, the four-state
runs of the patched RTL, idle power, the SLVT share, the outline with the pins, layers and chains, the
timing models (4.4 and 4.5 ps at most), the footprint against ``views/flambeau_attn.lef`` and the spare
groups.

Verification
------------

The patched testbench (``eco/bench.patch``) matches every ``done`` to the next layer that must end.
A completed layer's ``done`` must come 1 to 4 edges after its last beat. An aborted layer's must come
after the aborting packet has been taken, at least 2 edges after the layer's last transferred beat,
and before any beat of a later layer is offered, and a ``done`` while an incomplete layer still waits
for its packet fails. The abort's error pulse may match no earlier than D + 2 and must come by
D + 2 + N. A reset discards any ``done`` or pulse still due, and given and lost pulses must add up to
the model's counts. The new run ``aborts`` holds two configuration packets in a row (from idle, during
rows and behind a held packet), aborts under a stalled and a random receiver and with up to 5 other
pulses due, a lost token with no packet for 4,000 and 2,000 cycles before the packet, and sixteen
resets from the edge after the aborting packet's transfer to past the abort's error pulse (three cut
the abort before its ``done``, two fall between ``done`` and the pulse). Regenerating the cases changes
one existing file, ``errors.ev.hex`` (11 to 16 ``done`` pulses).

The patched bench fails on the release 1.2 RTL in the two runs that hold aborts::

  errors: FAIL cycle 2444: error pulse while only aborts are pending, before aborted layer 1 has given done
  aborts: FAIL cycle 4889: error pulse while only aborts are pending, before aborted layer 0 has given done

and the other ten pass. Coverage of the patched RTL is 100% of lines and branches, and the mutants
reach 30 of 30 and 17 of 20 in control (the three survivors of release 1.2, ``runs/mutants.rst``). No
drawn mutant landed in the new ``done`` logic.

Not checked
-----------

In every run the abort's pulse came exactly 2 edges after its ``done``, so the bound of D + 2 + N was
never reached. The testbench counts as due at D every event whose beat was transferred before D,
including beats that the engine may not have judged yet, which makes its upper bound looser than the
interface's. Sign-off's ``rtl`` check rests on random cycles for the points that it cannot prove, as
in release 1.2.
