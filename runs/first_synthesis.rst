First synthesis
===============

The first synthesis of the complete RTL (commit 67831b0, LANES = 16) gave 46,777 standard cells and ten
memories, with 15,112 registers. Standard-cell area is 7,753 um2 (Liberty) against 14,380 um2 of memories.
The synthesis estimate met the 889 ps clock within 0 ps. SLVT was 7.0% of cells.

Cells by unit
-------------

==========================  ======  ======  =========
Unit                        Plan    Cells   Registers
==========================  ======  ======  =========
``axis_in``                  1,500   4,304      1,560
``layer_ctrl``               1,500   1,161        253
K and V stores, buffer       3,500   1,625        878
``q_buffer``                 2,500   2,167      1,218
``transpose``                7,000   4,382      2,176
score lanes (16)             7,200   3,914        352
``softmax``                  6,000   4,164      1,024
PV lanes (16) and array      8,800   6,360      1,885
``requant``                  6,800  10,196      3,930
``corner_turn``                800   4,262      1,115
``axis_out``                 1,200   1,072        524
top, gates, synchronizer         0   2,425          3
Total                       47,000  46,777     15,112
==========================  ======  ======  =========

The total is within 1% of the plan's logic, so LANES stays at 16 and the 832-cycle throughput limit stands
(design review R3). The split differs from the plan in three units. ``requant`` holds two banks of 64
24-bit results (3,072 registers) that the plan counted as 6,800 cells all told. ``axis_in`` holds the port
register, a two-entry skid buffer and the 512-bit token register. ``corner_turn`` keeps per-slot reserved
and written bits and two capture entries that the plan did not count. The shift-array transpose needs no
16-way write decoder or 32:1 read multiplexer and came in below its estimate.

Registers are 15,112 against about 12,500 planned, so the twelve scan chains hold about 1,260 flops each
instead of 1,050.
