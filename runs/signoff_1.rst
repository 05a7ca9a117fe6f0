First whole sign-off
====================

``make signoff`` on run_2 (commit a67c269 with the working tree of the clock tree, routing and
finishing stages) took 23.5 minutes. Every check of the layout itself passed, and its figures were:

=========================  ===================
Figure                     Value
=========================  ===================
Setup WNS, func SS         +30.5 ps
Setup WNS, func TT / FF    +157.1 / +214.8 ps
Setup WNS, shift SS        +514.9 ps
Hold WNS, FF / TT / SS     +9.7 / +15.8 / +25.6 ps
Clock latency, SS          292.9 ps (mean)
Clock skew                 41.1 ps
Port skew                  12.6 ps (bar 44.5 ps)
Clock slew, TT             39.8 ps (limit 60)
Router markers             0
DRC beyond stock rules     0
Placed cells               57,572
Cell area                  9,825 um2
Utilization                51.7%
=========================  ===================

Placement, macros, grid, routing, antenna, drc, lvs, corners, slack, clocks and electrical found
nothing, and failed only on their rows in ``signoff/pending``, which were still those of the placed
flow. The checks that read the routed netlist could not start::

  ERROR: Cannot add cell `\scan_en_tree_1_0' because a signal with the same name was
  already created at .../layout/final.v:16651

Placement named each scan-enable buffer and its output net alike, which a layout database allows and
a Verilog netlist does not. The same 528 nets lost their parasitics, so parasitics failed too, and
gatesim, equiv, rtl, structure, crossings, power and ir stayed open. The nets are now named
``scan_en_net_LEVEL_INDEX``; the run_2 layout has no other name shared by an instance and a net.

Not caused by the layout: mutants, whose workload run fails on the RTL as Yosys reads it with no
mutant on, and record, which needs a run with ``--record``.
