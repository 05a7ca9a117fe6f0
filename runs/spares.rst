Spare cells (release 1.2)
=========================

Release 1.2 adds spare groups to both grades, so that a late change of control logic can be made in
the metal layers alone. ``flow/place.tcl`` creates them after global placement and the scan
stitching, before the electrical repair and the first legalization, and sets them firm once legal.
*Flambeau-ATTN Specification*, section Spare cells, gives the grid and the mix.

Grid and mix
------------

The core's 153.1 um height holds 8 rows of groups, 19.1 um apart. The four rows below the memories
(the fourth at 68.1 um, just under their 1 um halo) get 15 groups each, 20.6 um apart. The four rows
beside the memories get one group in the west strip, in each of the five pin channels and right of
the score store, and two in each wider stretch (under the score store and between V3 and the corner
turn), 9 a row. The two 0.56 um gaps inside the memory pairs are left out. That makes 96 groups of
19 cells: two INVx2, three NAND2x1, three NOR2x1, two AOI21x1, two OAI21x1, one XOR2x1, two BUFx2, two
HB3xp67 and a TIEHIx1 and TIELOx1 of their own, 6.26 um long in one row. The inputs of the NAND2,
AOI21 and OAI21 cells are tied high and the others low, so both tie cells have loads. The grid was
set with the whole distance limit in view: a register can be at most half a pitch from a group in
each direction, about 14 um, so one missing group still leaves most of its registers within 25 um,
but not all (the check's bad input below).

Legalization moved the groups' cells by a few sites, so that the widest group spans 7.5 um, and the
spares kept those places to the end: ``make check-spares`` on the placed and on the final DEF gives
the same distances.

``make check-spares`` on the final layouts (runs ``record_12`` and ``record_12_1g25``)::

  1.125 GHz
  check-spares: 15152 registers, nearest group at 7.4 um on average and 14.0 um at most
    (u_softmax.group_score\[143\]$_DFF_P_, group 17); limit 25 um
  check-spares: spare area 162.4 um2 of 9779.0 um2 of standard cells, 1.66%; limits 1% to 3%
  1.25 GHz
  check-spares: 15152 registers, nearest group at 7.3 um on average and 14.1 um at most
    (u_score_array.u_transpose.element\[4\]\[10\]\[0\]$_DFF_P_, group 17); limit 25 um
  check-spares: spare area 162.4 um2 of 9845.7 um2 of standard cells, 1.65%; limits 1% to 3%

The check was seen to fail on a bad input: with group 87 (below the east half of the logic band)
taken out of the 1.125 GHz DEF, it reports ``register u_axis_in.port_data\[255\]$_DFF_P_ lies
29.0 um from the nearest spare group, beyond 25 um`` and exits 1. Taking out any one of groups 87 to
93 fails it in both grades. The same fault is a ``[[fault]]`` of both grades' sign-off
configurations.

Release 1.2 against release 1.1
-------------------------------

Whole sign-off runs with ``--record`` (``record_12``, ``record_12_1g25``) against the release 1.1
runs. Both gave SIGNOFF PASS, and every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.1
     - 1.125 GHz, 1.2
     - 1.25 GHz, 1.1
     - 1.25 GHz, 1.2
   * - Setup, func, SS
     - +66.3 ps
     - +93.0 ps
     - +63.5 ps
     - +56.5 ps
   * - Hold, FF
     - +12.7 ps
     - +10.1 ps
     - +9.7 ps
     - +10.7 ps
   * - Port-register skew, SS
     - 19.3 ps
     - 24.1 ps
     - 18.8 ps
     - 17.9 ps
   * - Clock latency and skew, SS
     - 296.2, 47.8 ps
     - 301.5, 44.4 ps
     - 293.0, 59.1 ps
     - 289.8, 66.4 ps
   * - Cells, standard-cell area
     - 53,055, 9,535 um2
     - 55,370, 9,779 um2
     - 53,789, 9,637 um2
     - 56,203, 9,846 um2
   * - Hold cells
     - 2,730
     - 3,340
     - 3,206
     - 3,635
   * - Static IR drop, VDD / VSS
     - 1.79% / 1.93%
     - 1.44% / 1.70%
     - 2.10% / 2.00%
     - 2.09% / 2.02%
   * - SLVT share
     - 6.2%
     - 8.1%
     - 9.1%
     - 8.2%
   * - Idle standard-cell power
     - 1.1%
     - 1.2%
     - 1.0%
     - 1.0%
   * - Power at TT
     - 89.9 mW
     - 90.4 mW
     - 101.4 mW
     - 101.3 mW
   * - Timing models against the block, SS / FF
     - 4.1 / 2.1 ps
     - 4.4 / 2.3 ps
     - 4.4 / 2.3 ps
     - 4.5 / 2.3 ps

The spares take 162.4 um2. The rest of the area and the hold cells follow from a different layout:
the spares displace cells at legalization, so the tree and every repair after it start from other
places. In the 1.125 GHz grade the hold cells rose from 2,730 to 3,340, most of them at memory inputs
(531 to 942) and functional data inputs (1,081 to 1,557), and 786 of them lie in the pin channels
against 490 before. The flow's clock report gives the cause: at FF the memories are now clocked
161.0 to 184.1 ps after the root, against 152.2 to 167.2 ps, while the registers' mean moved only
from 170.4 to 174.6 ps, and the registers' skew at FF grew from 26.8 to 31.8 ps. A later memory
clock needs more delay on every path into a memory, and more skew more delay on register paths. The
1.25 GHz grade grew in the same way (3,206 to 3,635). The worst hold path still has +10.1 and
+10.7 ps at FF, and setup gained 26.8 ps at SS in the 1.125 GHz grade and lost 7.0 ps in the 1.25 GHz
grade, with 56.5 ps left.
No target of release 1.1 was missed, and the outline, pins and function are those of release 1.1:
the LEF views are unchanged in both grades, and only the Liberty views were committed again.

Digest of release 1.2
---------------------

From release 1.2 on, its RTL, testbench, constraints and flow scripts are the frozen design of both
grades. The SHA-256 of each grade's final DEF is kept in ``eco/base_1g125.sha256`` and
``eco/base_1g25.sha256``. The ECO stage rebuilds the base from the committed files and stops unless
the rebuilt DEF has that digest (``make eco-digest``, a ``[[fault]]`` of both ECO configurations with a
changed digest).

Not checked
-----------

The check measures to the centre of a group, not to the nearest cell of each kind, and does not
judge whether a group's cells can still be reached by routing, which only an ECO shows.
