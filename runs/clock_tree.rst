Clock tree
==========

The tree was built on the placed design of commit a67c269 (47,040 synthesized cells), with the clock
wires priced on M5, a skew bound of 40 ps, a slew aim of 60 ps, leaf clusters of 24 sinks within
30 um, and the memories' clock pins taken off before the tree. After the tree the constraints are read
again, so that the port budgets count from the mean clock arrival, and setup and then hold are
repaired with the SS and FF libraries loaded together.

Memories on leaf nets
---------------------

The first run (cts_1) hung each memory's clock pin on the leaf net of its nearest register below the
root gate. The leaf buffers then carried a 25 fF memory pin beside their registers, and two memories
shared one leaf. The memories were clocked up to 90 ps after the registers at SS::

  148.33         network latency u_requant.r0_value[23]$_DFFE_PP_/CLK     (FF)
         391.98  network latency u_vstore.g_bank[3].u_sram.u_macro/clk   (SS)

Every memory input then needed the late memory edge plus 55 ps of hold, and hold repair with a margin
of 15 ps stopped at its buffer limit after 11,115 buffers.

In cts_2 each memory gets a buffer of its own beside its clock pin, of the leaf buffer's size and fed
by the net that feeds the leaf buffer of that register, so the memory is clocked at the same tree
level as its capture registers. The hold margin came down to 10 ps. From run_1 on the memory buffer
is a BUFx12, for the memory's pin load, which brought the memories to 301 to 310 ps at SS on
extracted wires, within the registers' spread.

==========================  ==========  ==========
Figure                      cts_1       cts_2
==========================  ==========  ==========
Memory latency, SS          up to 392   309 to 337
Register latency, SS        280 to 317  280 to 317
Hold buffers                11,115      9,052
Setup WNS (placement)       -5.8 ps     +13.0 ps
Hold WNS (placement)        +10.5 ps    +9.8 ps
==========================  ==========  ==========

Port registers and the port gates
---------------------------------

The four port gates hang on ``core_clk`` beside the root gate, and the tree builder puts the delay
that balances them ahead of each gate, so their registers come out near the mean arrival. Before
repair the worst setup path was the clock-gating check of ``u_cg_east_data``, whose clock pin sees
the edge about 230 ps before the registers that drive its enable; repair upsized the gate and met it.
The clock report of cts_2 (``scripts/clock_report.tcl``, placement estimates):

=====  ===========  ==========  ========  ============================
Corner Mean         Skew        Memories  Worst port register from mean
=====  ===========  ==========  ========  ============================
SS     301.0 ps     36.8 ps     309-337   15.5 ps (810 registers)
FF     176.4 ps     28.5 ps     182-200   11.7 ps
=====  ===========  ==========  ========  ============================

No port register is beyond the specification's bar of 44.5 ps (5% of the period).
