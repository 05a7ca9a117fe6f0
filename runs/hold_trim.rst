Hold cell stage (release 1.4)
=============================

The routed repair pads every end that meets the hold margin narrowly, so the first layout of the new
source carried 3,025 hold cells (1.125 GHz) and 3,081 (1.25 GHz) whose paths kept a median of 36 to
56 ps at FF. ``flow/route.tcl`` now stops after the routed repair and writes ``repaired.odb``, and
``flow/hold_trim.tcl`` takes the hold cells out or puts the next smaller delay cell in their place
(HB4, HB3, HB2, HB1 xp67, all of one site row and with the same pins) before fill.

Method
------

A change is kept only where every path through the cell's nets meets the margin of 10.5 ps at FF
and at SS in both modes (``func`` and ``shift``, each after the grade's constraints, four scenes in
one session), and setup at SS stays at the routed setup margin of 35 ps. Changes are made in
batches of cells whose drivers reach no common endpoint, since such changes cannot alter each
other's paths, and each batch is timed with every earlier change in place. Cells on one path are
therefore never judged together: the design review's case of three 23 ps cells on one 50 ps path
gets one removal, and the next cell is judged on the 27 ps that are left. A batch whose changes all
pass stays, and otherwise it is taken back and its passing changes are made and judged again.

A removal rejoins the driver's net to the cell's loads, and that net has no extracted wire until it
is routed again. It is read with pin loads only: without wire the driver is faster and the loads
see it earlier, so hold is judged on the pessimistic side, and setup, which that favours, is timed
again on the extracted layout. The router's own estimate of a rejoined net was tried first and
read a memory input 24 ps later than extraction where a net had been rejoined twice. A smaller
cell keeps the extracted wires of its two nets.

After each pass only the touched nets lose their wires (``global_route -start_incremental``,
``odb::dbWire_destroy``, ``global_route -end_incremental``, ``detailed_route``), the layout is
extracted and timed again, and hold repair (``missed_hold``: the ends under the margin only) puts
cells back where a path fell under the margin. Those misses came from the smaller cells, whose nets
took shorter routes than before (up to 3.6 ps at a port input). The passes end when none keeps a
change, and the last one judges each cell alone, as the check does.

The port inputs keep what their minimum input delay of 0 needs by the same rule. On the 1.125 GHz
grade ``s_axis_tdata[170]`` had three HB3 cells and 62.8 ps at FF, and each alone could have gone.
The stage took one out and put an HB2 and an HB1 in place of the others, which left 13.1 ps.

Results
-------

Flow figures, from the session of the stage and ``make check-hold-cells`` (ps). Sign-off figures are
from ``signoff run --only slack`` on the final layouts.

=============================  ==============  ==============  ==============  ==============
Figure                         1.125 GHz, old  1.125 GHz, new  1.25 GHz, old   1.25 GHz, new
=============================  ==============  ==============  ==============  ==============
Hold cells                     3,025           2,067           3,081           1,862
BUFx2, BUFx4                   216, 108        52, 60          208, 101        65, 53
HB4, HB3                       15, 2,686       1, 56           59, 2,713       14, 42
HB2, HB1                       0, 0            459, 1,439      0, 0            352, 1,336
Hold cell area (um2)           263.3           132.3           268.8           118.8
Hold, FF, func and shift       +10.96, +10.97  +10.59, +10.59  +12.63, +12.63  +10.52, +10.52
Hold, SS, func and shift       +29.53, +29.53  +26.59, +26.59  +30.22, +30.22  +21.01, +21.01
Setup, SS, func                +62.64          +62.39          +48.50          +48.61
Sign-off hold, FF and SS       not run         +7.1, +25.2     not run         +9.1, +19.2
Sign-off setup, SS             not run         +68.1           not run         +54.5
Cells put back by hold repair                  27                              27
Stage run time at 4 threads                    6 min 55 s                      6 min 31 s
=============================  ==============  ==============  ==============  ==============

Hold cells by class at FF, with the median slack of the worst path through each (ps):

================================  ============  ============  ============  ============
Class                             1.125 before  1.125 after   1.25 before   1.25 after
================================  ============  ============  ============  ============
data input from a port            710 (55.7)    464 (14.3)    678 (56.2)    454 (14.4)
functional data input             1,244 (36.3)  805 (17.0)    1,214 (40.2)  489 (21.6)
memory input                      725 (40.1)    516 (19.6)    785 (39.2)    568 (17.3)
output port                       8 (52.6)      0             1 (43.4)      1 (27.9)
scan input across clock leaves    293 (42.2)    255 (25.2)    239 (44.0)    219 (26.5)
scan input from a port            22 (52.0)     12 (14.8)     15 (42.5)     12 (22.1)
scan input within one clock leaf  23 (38.0)     15 (22.5)     149 (38.5)    119 (22.6)
================================  ============  ============  ============  ============

The check
---------

``make check-hold-cells`` (``scripts/check_hold_cells.tcl``) reads ``routed.odb`` and ``final.spef``
in the same four scenes. It fails on any hold end under the margin, and on any hold cell whose
removal alone, or the next smaller delay cell alone, would keep every path through it at the margin
with setup held, judged as the stage judges. It takes every trial back and fails if the worst slacks
have moved. It passes on both final layouts in about a minute. On the layouts before the stage it
fails with 1,402 (1.125 GHz) and 1,631 (1.25 GHz) cells that could go alone.

It was seen to fail on a layout with a needed cell removed. ``make remove-needed-hold-cell``
(``tests/faults/remove_hold_cell.tcl``) takes out the cell whose path would fall furthest under
the margin without it, routes its net again and extracts. On the 1.125 GHz grade that was
``hold5280``, and the check then reported ``u_softmax.sum_valid$_DFF_P_/SI`` at -19.7 ps at FF
and -31.2 ps at SS and exited 1. On the 1.25 GHz grade it was ``hold7584``, with
``u_vstore.g_bank[1].u_sram.u_macro/addr_in[2]`` at -12.3 ps at FF.

Open points
-----------

- Sign-off reads hold at FF below the flow: by a median of 2.6 ps on the port inputs, whose capture
  clocks it extracts later, and 0.5 ps elsewhere. Before the stage the padding hid this. The
  1.125 GHz grade's worst is now +7.1 ps at ``u_axis_in.port_data[7]``, and 78 ends are under 10 ps
  in sign-off, against the specification's statement that the margin keeps 10 ps at FF.
- The pin-load reading of rejoined nets keeps cells on long nets that a routed removal might spare,
  and the check judges the same way, so it does not find those.
- A detailed route that stops on a pin without access (DRT-1231) stops the stage. It was not seen
  in either grade.
- Power was not measured here.
