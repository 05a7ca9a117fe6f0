Flambeau-ATTN Integration Notes
===============================

The NPU carries two instances of ``flambeau_attn``, one per cluster. Each sits
between its cluster's projection engine, which abuts its west edge, and the
cluster buffer on its east side. The two instances are identical copies of one
hard macro. They share no signal, and each has its own clock, reset and scan
ports. The ports, stream formats and timing at the pins are specified in
*Flambeau-ATTN Interface*, and the design in *Flambeau-ATTN Specification*.

The block comes in two speed grades, 1.125 GHz (889 ps at SS) and 1.25 GHz
(800 ps at SS), with the same function, outline, pins and supply pins, so either
GDS fits the same footprint. Their timing at the boundary differs. A top that
takes one grade times its ports and balances its clock tree with that grade's
own Liberty and insertion delay, and a top that changes grade is timed again.
A compact derivative of the 1.125 GHz grade, for a second product, has the same
function, timing budgets and pin order in a smaller outline, and its own views
(section Compact derivative).

Hand-off views
--------------

``make handoff`` builds every view of the 1.125 GHz grade from its final layout
and writes it to ``build/handoff/``, and ``make handoff-1g25`` those of the
1.25 GHz grade to ``build/1g25/handoff/``. The LEF and both Liberty views of the
release are also committed, under ``views/`` and ``views/1g25/``, and each
grade's sign-off compares them with the views rebuilt from the checkout. The
files are named as below in both grades, but for the Liberty of the 1.25 GHz
grade (``flambeau_attn_1g25_ss.lib`` and ``flambeau_attn_1g25_ff.lib``, libraries
of the same names). The cell is ``flambeau_attn`` in both. Release 1.3 was made
in the metal layers of release 1.2 and had views of its own, which stay at its
commit (see the README). From release 1.4 its change is in the source, and the
views under ``views/`` and ``views/1g25/`` are those of the current release.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Content
   * - GDS
     - ``flambeau_attn.gds``
     - layout, with the memories as empty cells of their kit names, which the
       top replaces with the memory layouts
   * - LEF
     - ``flambeau_attn.lef``
     - outline, pins and obstructions
   * - Liberty, SS
     - ``flambeau_attn_ss.lib``
     - timing model at SS (0.63 V, 100 C)
   * - Liberty, FF
     - ``flambeau_attn_ff.lib``
     - timing model at FF (0.77 V, 0 C)
   * - Netlist
     - ``flambeau_attn.v``
     - signed-off netlist with the scan chains
   * - SPEF
     - ``flambeau_attn.spef``
     - extracted parasitics of the final layout
   * - SDC
     - ``flambeau_attn_func.sdc``, ``flambeau_attn_shift.sdc``
     - the block's constraints in the modes ``func`` and ``shift``

The kit's memories have no layout, so the GDS step keeps them as black boxes:
each memory instance is a placed reference to an empty cell named after its
kit macro. The GDS of either grade and of the compact derivative holds
``fakeram_256x128`` eight times and ``fakeram7_256x32`` and ``fakeram7_256x256``
once each, and that of the memory derivative ``fakeram7_256x256`` five times and
``fakeram7_256x32`` once. Until the top merges the memory layouts into those
cells, its DRC, LVS and density checks see no shapes there.

Each Liberty view is written with one corner loaded and without a driving cell on
``core_clk``, so the top's own constraints supply the drivers. The arcs include
the block's clock insertion delay. The setup and hold arcs already hold the
block's 5% OCV derates, while the clock-to-output arcs do not, so the top must
derate the block's instance as it derates its own cells. Arcs that pass through
the SRAM macros rest on their typical-only views and are estimates.

``make check-model-ss`` and ``make check-model-ff`` read the committed LEF and
Liberty into an empty top, apply the port budgets of *Flambeau-ATTN Interface*,
and compare the worst input and output slacks with the routed block's own at the
same corner. They fail at a difference of more than 5 ps. The outputs differ by
up to about 4 ps at SS, because the block credits its outputs with the
pessimism of the clock root that they share with the reference register, which
a model cannot carry.

The LEF obstructs every layer from M1 to M9 over the whole die, so the top
routes nothing across the block. The supply pins on M9 lie inside the M9
obstruction. ``make check-footprint-1g25`` compares the 1.25 GHz grade's LEF with
``views/flambeau_attn.lef``: outline, origin and every pin with its direction,
use, layers and shapes, the supply pins included. Obstructions are not compared.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Layer
   * - west, whole edge
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - M4 and M6
   * - east, south half
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``done``, ``error``
     - M4 and M6
   * - south
     - ``core_clk`` (at the middle), ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M5
   * - mesh
     - ``VDD``, ``VSS``
     - M9

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so the top
routes no signal across it. The north half of the east edge is taken by the
corner turn macro and has no pins.

Every input pin drives one buffer or delay cell beside the pin, and ``core_clk``
the root buffer of the clock tree. ``scan_en`` drives the three BUFx6f at the
root of its own tree. The block's timing assumes that every input is driven by
``BUFx4_ASAP7_75t_R``,
that ``s_axis_tready`` drives 4 fF, and that every east output drives 10 fF. The
top must stay within these, or the block's budgets no longer hold.

Clock
-----

``core_clk`` is the block's only clock. In functional operation it runs at
889 ps in the 1.125 GHz grade and at 800 ps in the 1.25 GHz grade, and in scan
shift at 100 MHz in both. The block's clock tree starts at the pin, where its
root clock gate sits, so the top's tree ends at the pin and is balanced to the
insertion delay of the grade that it takes, which its Liberty views give.
Release 1.4 has a new tree in both grades, planned for the floorplan, with about
60 ps less insertion than release 1.3. Its footprint is that of release 1.0, but a
top balanced to release 1.3's insertion would clock the block's registers about
60 ps earlier than it expects and lose that much output hold at the boundary, so
the top is timed again with release 1.4's Liberty views and its tree balanced to
the new insertion, as for a change of grade. Release 1.9 laid both grades out again,
and its release runs (``release_1_9``, ``release_1_9_1g25``, ``runs/release_1_9.rst``)
measured these arrivals from the pin:

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Mean arrival at the registers
     - Skew of the balanced registers
     - Port registers from their mean
   * - 1.125 GHz
     - SS
     - 210.5 ps
     - 27.4 ps
     - at most 9.6 ps
   * - 1.125 GHz
     - TT
     - 163.9 ps
     - not reported
     - not reported
   * - 1.125 GHz
     - FF
     - 139.2 ps
     - 20.6 ps
     - at most 9.4 ps
   * - 1.25 GHz
     - SS
     - 234.8 ps
     - 37.1 ps
     - at most 20.5 ps
   * - 1.25 GHz
     - TT
     - 182.5 ps
     - not reported
     - not reported
   * - 1.25 GHz
     - FF
     - 154.9 ps
     - 34.0 ps
     - at most 21.2 ps

The mean arrival is sign-off's, the skew that of ``make check-clock`` on the
same layout. The balanced registers leave out the PV chunk accumulators, which
are clocked one buffer late on purpose, and the memories. Each picosecond of
insertion that a top's tree does not match comes off the input setup or the
output hold at the boundary.

The port budgets of *Flambeau-ATTN Interface*, section Ports, count from the
mean clock arrival at the block's port registers, and are the same in both
grades: 355 ps outside the west edge and 445 ps outside the east edge, for
inputs and outputs alike. The input budget assumes that the projection engine
abuts the west edge, and the output budget allows for the longer way to the
cluster buffer. With these budgets each grade leaves the following worst
slacks at its ports in release 1.9, as the model checks (``make check-model-ss``,
``check-model-ff`` and their ``-1g25`` twins) read them on the routed block in the
release runs. The committed views give the same within 4.8 ps.

.. list-table::
   :header-rows: 1

   * - Grade
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - 1.125 GHz
     - +77.0 ps
     - +156.9 ps
     - +10.0 ps
     - +18.5 ps
   * - 1.25 GHz
     - +61.5 ps
     - +95.3 ps
     - +12.7 ps
     - +15.7 ps

A top that keeps the budgets keeps these slacks. The hold figures count the
minimum external delay of 0 ps, which the top must not undercut.

Scan
----

The block has 12 scan chains of 1,262 or 1,263 flops (15,152 in all), with ``scan_in[11:0]``
and ``scan_out[11:0]`` on the south edge. With ``scan_en`` high the chains shift
at up to 100 MHz, and every clock gate in the block is held open. Chain order and
the inversion along each chain are those of the delivered netlist. ``scan_en``
must be low in functional operation, and ``rst_n`` must be held high during
shift, because the reset synchronizer is on the chains.

``scan_en``, ``scan_in`` and ``scan_out`` have a budget of 2 ns from the
registers' mean clock arrival in the shift mode, which the delivered
``flambeau_attn_shift.sdc`` gives. ``scan_en`` drives every SE pin and clock
gate through its own tree, and the Liberty models carry its setup and hold arcs,
so a top times its change between shift and capture against ``core_clk``.

Reset
-----

``rst_n`` may change at any time and is synchronized by two flops. It must stay
low for at least four ``core_clk`` cycles, with the clock running. The stream
handshakes fall within five edges and stay low until after the release, everything in flight is discarded, and the layer in progress gives no
``done``. After reset the block is idle and waits for a configuration packet. A
beat may be offered in the first cycle after ``rst_n`` rises and is accepted once
``s_axis_tready`` rises. The exact cycles are given in *Flambeau-ATTN
Interface*, section Reset.

Layer end and the sequencer
---------------------------

Every layer that ends gives one ``done`` pulse, in both grades: at its last
output beat, or one edge after an abort ends when the next legal configuration
packet aborts it. The abort's ``done`` comes after the aborted layer's last
output beat and before the new layer's first one. Its error pulse follows at
least two cycles later, and later still behind error events that are queued, so
an interrupt handler that reads the error latch on ``done`` must wait for the
pulses still due. The bounds are given in *Flambeau-ATTN Interface*, sections
Done and Layers and abort. Release 1.3 brought the abort's ``done`` as a change
in the metal layers of release 1.2, and release 1.4 carries it in the source.

A layer whose token order never completes (a lost token, say) and that no
configuration packet follows gives no ``done`` in any release. A sequencer that
waits for ``done`` must therefore have a time-out, longer than the layer's
longest run, after which it sends a configuration packet, which aborts the layer
and gives its ``done``, or asserts reset. Release 1.2 gives no ``done`` for an
aborted layer at all, and there the abort's error pulse alone marks its end.

Idle
----

The NPU keeps ``core_clk`` running while the engine is idle, through convolution
layers and between clips. The block then closes its root clock gate by itself and
holds ``s_axis_tready`` low. Nothing needs to be done from outside to wake it.
The first beat offered is accepted two cycles after TVALID rises, and none is
lost. Standard-cell idle power is held to at most 15% of full-load standard-cell
power. ``done`` is a one-cycle pulse per layer, and ``error`` a one-cycle pulse
per event, which the cluster's interrupt logic must latch and count.

Power and IR drop
-----------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9
mesh. They are 2.0 um wide, with a strap of one rail or the other every 5.4 um.
The top joins them from its own grid on M9. The block's static drop is
held to 3% per rail, measured from its M9 pins with the macro power given in
*Flambeau-ATTN Specification*, section Power grid. The drop of the NPU's grid up
to those pins adds to it, so the SoC's drop budget must be shared out between the
levels, and the top's share must leave room for the block's 3%.

The block's figure assumes that each rail is fed at bumps on a 50 um grid, the
VDD and VSS grids offset by half a pitch in both directions, and that each bump
sits on the nearest M9 strap of its rail with its pad along about 14 um of that
strap. *Flambeau-ATTN Specification*, section Power grid, gives the grid. The
release runs give 1.79% on VDD and 1.93% on VSS in the 1.125 GHz grade and 2.10% on VDD and 2.00% on VSS in the
1.25 GHz grade, whose macro power is scaled to its clock. The bumps need no alignment to the
straps. A bump of either rail is never more than 5.4 um from a strap of its
rail, and an M8 strap of that rail crosses under every pad, so a 50 um grid feeds
the mesh in the same way wherever it falls over the block. The specification
gives the drop for a grid moved by 5 um as well. A sparser feed has not been
analysed.

Compact derivative
------------------

``flambeau_attn_compact`` is the 1.125 GHz grade laid out in a smaller die for a second NPU product.
It has the grades' cell name, function, clock, modes, port budgets, pin edges, pin order and pin
layers, but not their footprint, so a top takes its own views: ``make handoff-compact`` writes them
to ``build/compact/handoff/``, and the LEF and both Liberty files are committed under
``views/compact/`` (``flambeau_attn.lef``, ``flambeau_attn_compact_ss.lib``,
``flambeau_attn_compact_ff.lib``). The Liberty views are written as the grades' are, one corner a
session and without a driving cell on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Grades
     - Compact derivative
   * - Outline
     - 310.500 x 155.250 um
     - 262.440 x 131.220 um
   * - West edge
     - 261 input stream pins over 155 um
     - the same pins over 131 um
   * - East edge
     - output stream, ``done`` and ``error`` below the corner turn, about 62 um
     - the same below the corner turn, about 38 um
   * - South edge
     - ``core_clk`` at the middle, ``rst_n``, ``scan_en``, the scan ports at the feet of their strips
     - the same, over 262 um
   * - Supply pins
     - M9 straps, VSS and VDD in each 10.8 um
     - M9 straps, VSS, VDD and VSS in each 10.8 um

The pins keep their layers (M4 and M6 on the west and east edges, M5 on the south edge, M9 for
the supplies) and their order along each edge, so a top's wiring to the block keeps its order but
not its pitch. The LEF obstructs M1 to M9 over the whole die, as the grades' do.

The derivative's tree is its own, and a top balances its clock to the derivative's insertion.
Release 1.10's layout has these arrivals from the pin, as its record run (``record_1_10_compact``)
measured them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Skew of the balanced registers
     - Port registers from their mean
   * - SS
     - 220.1 ps
     - 29.2 ps
     - at most 14.7 ps
   * - TT
     - 171.0 ps
     - not reported
     - not reported
   * - FF
     - 145.0 ps
     - 34.1 ps
     - at most 19.9 ps

The mean arrival is sign-off's, the skew that of ``make check-clock-compact`` on the same layout,
as for the grades. The derivative's mean arrival at SS is 9.6 ps over the 1.125 GHz grade's, and a
top that takes both products balances each to its own.

The port budgets are those of the 1.125 GHz grade, and the derivative leaves these worst slacks at
its ports, as ``make check-model-ss-compact`` and ``check-model-ff-compact`` read them on the routed
block:

.. list-table::
   :header-rows: 1

   * - Level
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - Compact derivative
     - +68.3 ps
     - +159.1 ps
     - +11.7 ps
     - +11.7 ps

The committed views give the same within 4.4 ps at SS and 2.4 ps at FF (``record_1_10_compact``).

Power. The derivative's supply pins carry twice as much VSS metal as VDD on M8 and M9, since the
feed rule gives its die 15 VDD and only 10 VSS bumps. Its static drop at the bumps of that rule is
1.86% on VDD and 1.62% on VSS in release 1.10's record run (*Flambeau-ATTN Specification*,
section Compact derivative).

Memory derivative
-----------------

``flambeau_attn_kv256`` is the 1.125 GHz grade with its K and V stores built of 256x256 memories,
for a product whose memory library has no 128-bit macro. Its cell name, function, clock, modes,
port budgets and footprint are the grade's: ``make check-footprint-kv256`` holds its LEF equal to
``views/flambeau_attn.lef``, outline, pins and supply pins included, so a floorplan that holds the
grade holds the derivative in the same place and with the same wiring. Its timing is its own, so a
top takes the derivative's Liberty views, committed under ``views/kv256/``
(``flambeau_attn_kv256_ss.lib``, ``flambeau_attn_kv256_ff.lib``, with ``flambeau_attn.lef``), and
``make handoff-kv256`` writes all its views to ``build/kv256/handoff/``.

The derivative's tree is its own. The record run of release 1.10 (``record_1_10_kv256``) measured
these arrivals from the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Skew of the balanced registers
     - Port registers from their mean
   * - SS
     - 224.3 ps
     - 27.1 ps
     - at most 15.0 ps
   * - TT
     - 175.1 ps
     - not reported
     - not reported
   * - FF
     - 149.1 ps
     - 28.7 ps
     - at most 16.5 ps

The mean arrival is sign-off's and the skew that of ``make check-clock-kv256`` on the same layout.
The derivative's mean arrival at SS is 13.8 ps over the 1.125 GHz grade's in release 1.9
(210.5 ps, by sign-off in ``release_1_9``), so a top that takes both products balances each to its
own view.

The port budgets are the grade's, and the derivative leaves these worst slacks at its ports, as
``make check-model-ss-kv256`` and ``check-model-ff-kv256`` read them on the routed block:

.. list-table::
   :header-rows: 1

   * - Level
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - Memory derivative
     - +81.3 ps
     - +102.0 ps
     - +10.8 ps
     - +12.9 ps

The committed views give the same within 4.5 ps at SS and 2.5 ps at FF.

Power. The grid, the supply pins and the bump feed are the grade's. Sign-off's static drop with the
locked macro powers of the six memories is 1.73% on the worse rail in the record run of release 1.10.
