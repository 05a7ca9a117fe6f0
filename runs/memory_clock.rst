Memory clock
============

Every memory is clocked by a BUFx12 of its own (``clkbuf_memory_N``, ``flow/cts.tcl``). The tree
stage finds the memory's nearest register below the root gate on an ungated leaf, places the buffer
beside the tree buffer one level above that register's leaf, and feeds it from the net at that
buffer's input. The buffer then drives one wire to the memory's clock pin. In release 1.6 the memory
derivative's memories arrive up to +20.0 ps after the balanced registers' insertion at FF, against
+11.0 ps in the 1.125 GHz grade, and its memory inputs keep 1,802 hold cells on 927 endpoints
against 749 on 480.

Cause of the late clock
-----------------------

``scripts/memory_clock.tcl`` (``make memory-clock``) reads a level's ``routed.odb`` with
``final.spef`` at both corners and the functional constraints, as ``flow/finish.tcl`` does. Clock
arrivals are midpoints of the early and late rising arrival, and the insertion is the mean of the
balanced registers, as in ``scripts/clock_report.tcl``, whose lines open the report. The script
fails unless its memory offsets agree with that report's ``memories`` line. For each memory it
gives:

- the arrival at FF and SS, and its offset from the insertion;
- the launching registers, which are the start points of every timing path into the memory's data,
  address and enable pins, with their arrival (min, mean, max) and the memory's arrival after their
  mean;
- the memory buffer and the tree buffer that drives its input (the tap, with its level counted from
  the root gate), the arrival at the buffer input, the buffer's delay, the wire delay to the clock
  pin, the routed length of that wire and its load;
- the register that the tree tapped for it, chosen again on the routed database (the nearest SDF
  register below the root gate through buffers only) and held against the buffer that ``cts.log``
  names beside it;
- the channel on the pin side (gap to the next macro or the core edge), the routed length of the net
  at each input pin, and the distance from each input to the launcher of its worst hold path at FF;
- on that worst path of each input: the hold check that the timer applies at FF and SS, the slack,
  the delay of the hold cells on it (padding) and the rest of the path from the launcher's output
  (path);
- the hold cells whose worst FF path ends at the memory (``scripts/hold_class.tcl``), as cells,
  endpoints and masters.

The databases read are release 1.6's rebuilds from clean checkouts of commit d64e126: the
memory derivative (``GRADE=kv256``), the 1.125 GHz grade, which keeps release 1.4's layout, and the
1.25 GHz grade. The script was run by the router with the variables that make sets (``FLOW_DIR``,
``GRADE``, ``GRADE_SDC``) and ``MEMORY_CLOCK_REPORT`` in a build folder of its own, so the released
folders were only read. Each run took about ten seconds. The summary lines agree with ``make
hold-classes`` run the same way on each database: 1,802 on 927, 749 on 480 and 1,408 on 924.

The hold check is 50.0 ps on every input of every memory, at FF and at SS, in all three levels.
Both views give flat 50 ps tables, so the view's hold is no term of the difference.

Clock terms at FF, in ps. *After* is the memory's arrival after the mean of its launching registers.
It is the sum of the tap's arrival against the insertion, the buffer and the wire, less the
launchers' mean against the insertion. *Tapped* is the distance from the tapped register to the clock
pin, and *buffer* the distance from the memory buffer to the pin (um).

Memory derivative, insertion 148.2 ps:

=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
Memory                   Offset  After  Tap    Buffer  Wire   Wire   Launchers  Tapped   Buffer
                                                              (um)              (um)     (um)
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
u_corner_turn            +12.5   +11.6  -28.9  15.1    26.3   83.3   +0.9       4.0      83.6
u_kstore.g_macro[0]      +20.0   +20.0  -35.9  16.2    39.7   123.9  0.0        93.1     121.2
u_kstore.g_macro[1]      +7.3    +7.4   -35.9  16.0    27.1   78.0   -0.1       45.9     74.8
u_softmax.u_score_store  -6.3    -5.6   -36.1  16.6    13.2   35.8   -0.8       11.1     33.7
u_vstore.g_macro[0]      +3.2    +2.7   -28.9  15.4    16.7   52.7   +0.4       5.0      52.1
u_vstore.g_macro[1]      -6.9    -7.2   -29.0  17.3    4.8    6.9    +0.2       8.3      7.3
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======

1.125 GHz grade, insertion 154.8 ps:

=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
Memory                   Offset  After  Tap    Buffer  Wire   Wire   Launchers  Tapped   Buffer
                                                              (um)              (um)     (um)
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
u_corner_turn            +11.0   +10.5  -42.7  15.3    38.4   120.2  +0.6       8.9      120.6
u_kstore.g_bank[0]       -8.8    -13.2  -42.8  17.8    16.2   48.8   +4.4       1.8      48.4
u_kstore.g_bank[1]       -11.5   -18.4  -42.8  18.0    13.3   38.4   +7.0       6.2      38.8
u_kstore.g_bank[2]       -1.7    -5.6   -42.8  17.6    23.5   73.4   +3.9       8.8      73.5
u_kstore.g_bank[3]       +2.8    -4.3   -42.8  17.6    28.1   84.8   +7.1       4.8      85.0
u_softmax.u_score_store  -10.7   -7.0   -41.3  18.8    11.9   33.4   -3.6       9.8      32.8
u_vstore.g_bank[0]       -6.0    -10.2  -41.4  18.4    17.1   49.4   +4.3       1.3      49.5
u_vstore.g_bank[1]       -2.5    -9.2   -41.3  18.3    20.5   62.8   +6.7       2.4      60.6
u_vstore.g_bank[2]       +9.2    +5.6   -41.4  18.1    32.5   97.4   +3.7       1.5      95.1
u_vstore.g_bank[3]       -4.5    -11.6  -42.7  15.4    22.8   70.8   +7.1       3.5      71.1
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======

1.25 GHz grade, insertion 147.0 ps:

=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
Memory                   Offset  After  Tap    Buffer  Wire   Wire   Launchers  Tapped   Buffer
                                                              (um)              (um)     (um)
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======
u_corner_turn            -3.4    -12.3  -41.6  20.7    17.5   54.5   +8.9       11.1     54.8
u_kstore.g_bank[0]       +7.0    +10.1  -24.6  20.8    10.8   30.2   -3.1       1.5      29.7
u_kstore.g_bank[1]       +4.8    +6.9   -24.6  21.2    8.2    20.0   -2.1       3.9      20.1
u_kstore.g_bank[2]       +13.8   +17.2  -24.6  20.3    18.1   54.3   -3.4       9.1      54.4
u_kstore.g_bank[3]       -0.2    +2.6   -35.1  17.4    17.4   50.8   -2.8       5.7      47.8
u_softmax.u_score_store  -4.4    -4.2   -35.1  17.7    13.0   36.0   -0.2       10.9     36.0
u_vstore.g_bank[0]       +14.1   +17.2  -41.6  20.4    35.3   110.0  -3.2       2.3      109.5
u_vstore.g_bank[1]       +10.6   +12.9  -41.6  20.4    31.9   98.5   -2.2       2.9      98.0
u_vstore.g_bank[2]       +0.1    +3.2   -41.6  20.6    21.1   65.0   -3.1       8.9      64.6
u_vstore.g_bank[3]       -3.8    -1.7   -41.6  20.7    17.1   52.3   -2.0       3.2      51.7
=======================  ======  =====  =====  ======  =====  =====  =========  =======  ======

Inputs and hold at FF. *Channel* and *wire* (the median routed net at the input pins) are in um, the
rest in ps, all medians over the inputs but the padding, which is their mean. *Clock after* is the
memory's arrival after the launcher of each input's worst path. The worst slack is 10.5 to 12.6 ps
at every memory except the 1.25 GHz grade's ``u_vstore.g_bank[2]`` (16.2 ps).

=======================  =======  =====  ===========  =======  =====  =====  =========
Memory                   Channel  Wire   Clock after  Padding  Path   Slack  Cells on
                                                                             endpoints
=======================  =======  =====  ===========  =======  =====  =====  =========
*memory derivative*
u_corner_turn            43.32    4.0    +10.9        55.2     8.2    13.2   658 on 266
u_kstore.g_macro[0]      18.95    136.5  +20.6        33.4     42.6   17.6   572 on 258
u_kstore.g_macro[1]      14.00    47.8   +7.7         24.6     39.3   19.5   365 on 211
u_softmax.u_score_store  12.00    1.3    -5.6         30.5     7.9    13.7   40 on 40
u_vstore.g_macro[0]      31.44    169.3  +3.4         29.7     43.7   31.8   127 on 112
u_vstore.g_macro[1]      14.00    185.9  -8.1         12.6     57.5   45.3   40 on 40
*1.125 GHz grade*
u_corner_turn            32.31    3.0    +10.5        56.8     7.6    15.0   521 on 264
u_kstore.g_bank[0]       12.01    194.8  -13.0        2.0      54.7   41.1   12 on 10
u_kstore.g_bank[1]       12.01    111.4  -17.9        1.1      45.0   36.8   7 on 6
u_kstore.g_bank[2]       12.01    203.0  -5.5         2.8      56.3   30.4   11 on 11
u_kstore.g_bank[3]       12.01    31.0   -3.7         17.2     41.7   26.6   79 on 79
u_softmax.u_score_store  12.01    1.3    -7.1         26.6     14.5   17.8   40 on 40
u_vstore.g_bank[0]       12.01    194.8  -9.9         3.4      55.5   32.4   15 on 15
u_vstore.g_bank[1]       12.01    70.0   -9.0         6.0      52.0   29.5   29 on 28
u_vstore.g_bank[2]       12.01    202.9  +5.5         4.6      76.8   33.5   24 on 16
u_vstore.g_bank[3]       12.01    176.1  -11.0        3.6      61.4   38.7   11 on 11
*1.25 GHz grade*
u_corner_turn            32.31    2.1    -12.2        26.4     13.2   17.8   505 on 259
u_kstore.g_bank[0]       12.01    192.8  +11.0        22.0     52.3   24.5   56 on 53
u_kstore.g_bank[1]       12.01    85.4   +9.2         22.6     43.2   20.6   149 on 105
u_kstore.g_bank[2]       12.01    189.5  +18.3        27.5     50.8   19.2   203 on 128
u_kstore.g_bank[3]       12.01    2.5    +3.7         23.8     37.6   20.7   150 on 117
u_softmax.u_score_store  12.01    1.4    -4.4         30.9     11.9   16.7   51 on 42
u_vstore.g_bank[0]       12.01    193.1  +18.0        24.1     54.5   20.7   141 on 99
u_vstore.g_bank[1]       12.01    63.3   +15.1        25.5     52.2   22.0   111 on 79
u_vstore.g_bank[2]       12.01    203.3  +4.6         15.2     70.8   45.8   10 on 10
u_vstore.g_bank[3]       12.01    156.2  +0.1         11.0     57.3   35.3   32 on 32
=======================  =======  =====  ===========  =======  =====  =====  =========

Findings
~~~~~~~~

K store macro 0 arrives +20.0 ps after its launching registers at FF, against -10.4 ps for the
mean of the grade's four K banks. Of the 30.4 ps, the wire gives +19.4 ps (39.7 ps on 123.9 um,
against a mean of 20.3 ps on 38 to 85 um). The launchers give +5.6 ps, since the grade's K
launchers arrive 3.9 to 7.1 ps after its insertion and the derivative's at it. The tap gives +6.9 ps, since it
arrives at 112.3 ps against 112.0 ps while the derivative's insertion is 6.6 ps earlier. The buffer
gives -1.6 ps. The wire is long because the tapped register is far. The nearest ungated register
is the store's own ``u_kstore.macro_addr[0][3]``, 93.1 um from the clock pin, and the buffer stands
beside ``clkbuf_leaf_29__4181_``, 121.2 um from it. A query of the same database places all 20
address and enable registers of both K macros together east of macro 1 (x 101.7 to 107.3 um,
y 139.3 to 146.1 um). In the grade every tapped register lies 1.3 to 9.8 um from its clock pin.

K store macro 1 arrives +7.4 ps after its launchers, 17.8 ps later than the grade's K mean. The tap
gives +6.9 ps, the launchers +5.7 ps, the wire +6.8 ps (78.0 um) and the buffer -1.7 ps. V store
macro 0 arrives +2.7 ps after its launchers against -6.4 ps for the grade's V mean. Its tap
(``clkbuf_4_4_0__4181_``, a BUFx4 at level 4, at 119.3 ps) gives +12.8 ps and the launchers +5.0 ps,
and its shorter wire takes back 6.5 ps and the buffer 2.2 ps. V store macro 1 and the score store
arrive as in the grade (-7.2 and -5.6 ps against -6.4 and -7.0 ps).

The derivative's 1,053 more hold cells at the memory inputs split into 828 at the K store (937
against 109), 137 at the corner turn, 88 at the V store and none at the score store. The K store's
inputs carry a mean padding of 33.4 and 24.6 ps against 1.1 to 17.2 ps in the grade's banks. The
clock after each input's launcher is the larger term. Its medians of +20.6 and +7.7 ps are 30.6
and 17.7 ps above the grade's K mean of -10.0 ps. The paths from the launchers, with medians of
42.6 and 39.3 ps against the grade's mean of 49.4 ps, are 6.8 and 10.1 ps shorter. The channels of
18.95 and 14.00 um are wider than the grade's pair channels of 12.01 um.

The corner turn takes 137 more cells with the same clock and the same need. The clock after its
launchers is +10.9 against +10.5 ps, its padding 55.2 against 56.8 ps and its path 8.2 against
7.6 ps. Its clock terms cancel, with the tap 13.8 ps later against the insertion and the wire 12.1 ps
shorter (83.3 against 120.2 um). The padding is made of smaller cells, which gives 2.47 cells per
endpoint against 1.97:

=======================  =====  =====  ====  ====  ====  ====
Memory                   BUFx2  BUFx4  HB1   HB2   HB3   HB4
=======================  =====  =====  ====  ====  ====  ====
*memory derivative*
u_corner_turn            190    36     39    197   196   0
u_kstore.g_macro[0]      335    211    26    0     0     0
u_kstore.g_macro[1]      184    123    57    1     0     0
u_vstore.g_macro[0]      60     27     29    4     7     0
*1.125 GHz grade*
u_corner_turn            0      1      46    152   321   1
=======================  =====  =====  ====  ====  ====  ====

At SS every memory arrives earlier against the insertion than at FF. The wire delay is nearly the
same at both corners (39.7 and 42.0 ps at K store macro 0), while the cells slow and the insertion
grows from 148.2 to 226.6 ps, so macro 0 is at +14.5 ps at SS.

The 1.25 GHz grade's K and V banks arrive +0.1 to +18.3 ps after their launchers (medians),
against -17.9 to +5.5 ps at 1.125 GHz, and their inputs keep 852 hold cells against 188. For the K
banks the mean after the launchers is +9.2 against -10.4 ps. Of the 19.6 ps, the tap gives +15.6 ps
(``clkbuf_leaf_8__4185_`` at 122.4 ps for three banks), the launchers +8.5 ps (2.1 to 3.4 ps before
the insertion) and the buffer +2.2 ps, and the shorter wires take back 6.7 ps. V banks 0 and 1 are
late through their wires of 110.0 and 98.5 um (35.3 and 31.9 ps). Its corner turn arrives 12.3 ps
before its launchers and still keeps 505 cells, 452 of them BUFx2 and BUFx4, for a padding of
26.4 ps over a 13.2 ps path.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

- The slack that each input would keep without its hold cells. The padding is the delay of the hold
  cells on the input's worst path at FF, and it is no repair figure.
- Which stage chose BUFx2 and BUFx4 as hold cells.
- The tapped register at the tree stage itself. It was chosen again on the routed positions and
  held only against the buffer that ``cts.log`` places beside it. The K store's address registers
  were placed by a one-off query, not by the script.
- Setup at the memory inputs and on the read paths, the typical corner, the shift mode, and what a
  change would gain.

Check
~~~~~

The script fails with ``memory-clock: FAIL`` and exit 1 where it can't measure: a missing input
file, a memory whose clock pin is open or not driven by a memory buffer, a buffer with no tree above
it, a tapped register that is not below the buffer's tap or that ``cts.log`` contradicts, an input
with no routed net, no launching register or no hold check, a clock arrival that the timer does not
report, or offsets that disagree with the tree report. It was seen to fail twice. A copy of the
derivative's routed database, with the clock pin of ``u_kstore.g_macro[0]`` disconnected and
written to a folder of its own beside the released ``final.spef`` and ``cts.log``, gave ``the clock
pin of u_kstore.g_macro\[0\].u_sram.u_macro is not connected``. A folder with no ``final.spef``
gave ``no FOLDER/final.spef``.

The change
----------

The cause is the K store's tap. No register outside the unit gates lies near the K store, so the
tree stage taps its memories from the leaf of the store's own address register, 93 um from macro
0's clock pin, and the buffer beside that tap drives 124 um of wire. No tree buffer one or two
levels above an ungated leaf lies nearer (121.5 and 121.1 um, the same query on the tree stage's
database), so a nearer tap at the same depth does not exist. The wire's delay is what the memory
has to be clocked ahead of: with ``clock_memory_lead_levels`` at 2 in ``flow/kv256.tcl``, each
memory buffer joins the tree one level higher, a stage ahead of its wire, beside the same buffers.
The setting was tried in the derivative's settings alone (commit e3a9942), so the other levels
kept one level and their layouts.

``scripts/check_clock.tcl`` fails a level that sets ``clock_memory_late_max`` when its latest memory
is clocked later than that after the insertion at FF. Set to release 1.4's 11.0 ps, it fails on
release 1.6's layout with ``memories' clock 20.0 ps after the insertion at FF, over 11.0 ps``, and
passes on ``kv_lead2``. Since the derivative keeps release 1.6's layout (below), no level sets it in
release 1.7.

The change was judged after the tree and after routing (run ``kv_lead2``, the derivative's
settings with the one line changed, from release 1.6's placement, which it does not touch):

=====================================  ===============  ===============
Figure                                 Release 1.6      One level higher
=====================================  ===============  ===============
memories at FF, tree stage estimate    -6.0 / +81.4     -19.1 / +63.7
memories at FF, routed (min / max)     -6.9 / +20.0     -25.9 / +2.8
memories at SS, routed (min / max)     -12.6 / +14.5    -43.4 / -14.7
hold cells in all                      3,580            2,491
hold cells at the memory inputs        1,802 on 927     807 on 637
setup at SS after the hold cell stage  +35.5 ps         +35.5 ps
hold at FF, flow margin 10.5 ps        +10.6 ps         +10.7 ps
balanced skew SS / FF (routed)         26.9 / 28.0 ps   29.5 / 28.7 ps
SS timing model, worst difference      4.7 ps           4.5 ps
standard cells at full load            20.053 mW        20.117 mW
=====================================  ===============  ===============

The tree stage's estimates read the memories' wires far later than they route, as before, but the
routed clock moved by the stage's delay at every memory: the K store's macro 0 now arrives +2.8 ps
after the insertion at FF and the corner turn -0.7 ps. The memory inputs lost 995 hold cells, 369
at the K store's macro 0, 271 at macro 1, 232 at the corner turn and 86 at the V store's macro 0.
Their hold check stays 50.0 ps on every input, and the paths from the launchers stay as they were;
the clock alone moved.

The standard cells drew 0.064 mW more than release 1.6's layout, over the 20.05 mW that a new
layout must keep. The breakdown put the difference in the registers (clock pins +0.032 mW, data
+0.043 mW), and the hold cells' saving is 0.001 mW. The route stage's repair on global routes made
it. There four endpoints in the PV lanes' accumulators stood at +35.3 ps, under that repair's
margin of 40 ps, where release 1.6's worst was +49.8 ps, and the repair resized 6,999 cells (2,280
of them up) to reach +49.3 ps, against 308 in release 1.6. The final layout kept 896 registers
above the smallest drive against 476. The layouts part at the tree stage: on the two tree
databases the worst path into ``u_pv_array.g_lane[14].u_lane.g_chunk[1].chunk_acc[22]`` has the
same clock arrivals at both ends to 0.2 ps, and a data path 46.1 ps longer after the tree stage's
setup repair and power recovery, which read the memories' new clock. No single cause for those
repairs' choices was isolated.

The layouts tried
-----------------

The derivative then took the power recovery stage's sizing step (``runs/downsizing.rst``), which
shrinks the registers that the routed repair left large. Each run started from ``kv_lead2``'s routed
repair:

================  ==========  ============  ============  ======  ======  ==========
Run               Memories    Memory-input  Hold cells    Setup   Hold    Standard
                  at FF, max  hold cells    in all        at SS   at FF   cells (mW)
================  ==========  ============  ============  ======  ======  ==========
release 1.6       +20.0 ps    1,802 on 927  3,580         +35.5   +10.6   20.053
kv_lead2          +2.8 ps     807 on 637    2,491         +35.5   +10.7   20.117
kv_logic          +2.8 ps     734 on 572    2,420         +35.5   +10.6   20.111
kv_registers      +2.6 ps     730 on 570    2,363         +35.5   +10.7   20.058
kv_steps6         +2.5 ps     734 on 572    2,376         +35.6   +10.5   20.058
kv_own_first      +2.8 ps     730 on 567    2,395         +35.5   +10.5   20.063
================  ==========  ============  ============  ======  ======  ==========

Setup and hold are the flow's extraction after the hold cell stage, in ps. Every run met the clock
target (11.0 ps) and the hold cell target (824), and none met 20.05 mW: the best drew 20.058 mW,
0.005 mW over release 1.6's 20.053 mW. The memory derivative therefore keeps release 1.6's layout,
views and digest (``eco/layout_kv256.sha256``), and ``flow/kv256.tcl`` keeps one level; the clock
and hold cell targets of this change are listed as missed in the README. The new layouts' SS timing
model, static drop and sign-off were not measured, since their power had already ruled them out.
The spare fault's group 84 was judged again on ``kv_registers``: without it a register lies 29.2 um
from the nearest group, beyond 25 um, as on release 1.6's layout.

The 1.25 GHz grade
------------------

The grade's memories arrive up to +14.1 ps after the insertion at FF (V store bank 0) and its
memory inputs take 1,408 hold cells, 852 of them at the K and V banks. Its late banks are late in
two ways (tables above): the K banks through a tap that arrives 15.6 ps later against the
insertion than the 1.125 GHz grade's, and V banks 0 and 1 through wires of 110.0 and 98.5 um.
The same setting was tried once on the grade in a scratch run (``g25_lead2``, from release 1.4's
placement, not kept), read on its routed database before the hold cell stage:

=======================  ==============  ==============
Memory, FF, from the     Released        One level
insertion (ps)                           higher
=======================  ==============  ==============
u_kstore.g_bank[0]       +7.0            +4.0
u_kstore.g_bank[2]       +13.8           -12.0
u_vstore.g_bank[0]       +14.1           +15.5
u_vstore.g_bank[1]       +10.6           +9.9
all ten, min / max       -4.4 / +14.1    -19.6 / +15.5
=======================  ==============  ==============

The K banks moved 3 to 26 ps earlier, but V bank 0 arrived 3.6 ps later (164.7 against 161.1 ps),
with the insertion 2.1 ps later; its tap and wire on that database were not read apart. The hold
cell stage then stopped with a register path of the requant unit (``r2_high`` to ``r3_product``)
at +3.6 ps of hold at FF, under the 10.5 ps margin, which its setup of +34.7 ps at SS could not
pad. So the setting alone gains nothing on the grade's latest memory, and a change there would
have to shorten V banks 0 and 1's wires with a nearer tap, and take a layout that closes that
path. The grade's layout stays released; no such change was tried.

What went unchecked
-------------------

- The new layouts were judged by the flow's extraction, the clock and hold class reports and the
  idle-power check. Their sign-off, timing models, static drop and faults were not run.
- The hold cells at the memory inputs were not read without the corner turn, whose registers sit
  at its pins and keep 422 of the 730 cells at a clock 0.7 ps ahead of the insertion.
- Taps for the far memories alone, with the V store and score store at one level, were reasoned
  about and not run: at one level the V store's macro 0 kept 127 hold cells, which would bring the
  count to about 860, over 824.
- The repairs at the tree stage and on global routes were not made to repeat release 1.6's choices.

Release 1.8
-----------

Release 1.8 lays the derivative out again with the memory buffers one level higher and the sizing
step with registers. A new layout may draw at most 20.064 mW of standard cells, release 1.6's
20.053 mW plus the 0.011 mW measured between step rules. It is taken only if it also meets the
memory clock (11.0 ps), the hold cells at the memory inputs (824) and every other target.

The repair on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/tree_steps.tcl`` (``make tree-steps-kv256``) runs the tree stage and the route stage up to
the detailed route from a copy of the derivative's placed database, in a folder of its own. It runs
``flow/cts.tcl`` and ``flow/route.tcl`` step by step, splitting them at their step labels. After
each step it reports the worst setup path at SS into the named registers, the cells that the step
resized, added or removed, and the five worst ends. ``TREE_STEPS_SET`` replaces settings after the
stage reads them. Its tree database with the memory buffers one level higher is byte for byte the
tree stage's own (``cts.def``), so the readings do not change the run they read. Given a register
that does not exist, it stops with ``tree-steps: FAIL: u_pv_array.no_such_register names 0 cells``.

It was run on release 1.6's placement of the derivative (commit 0f8c016), once with release 1.6's
one level and once with ``clock_memory_lead_levels 2``. The endpoint is
``u_pv_array.g_lane[14].u_lane.g_chunk[1].chunk_acc[22]``. *Data* is its data path from the
launching register's clock pin, and all figures are in ps.

=======================================  ======================  ======================
Step                                     One level               Two levels
                                         slack / data / cells    slack / data / cells
=======================================  ======================  ======================
tree                                     69.4 / 688.0 / 24       69.4 / 688.0 / 24
accumulators one buffer later            98.2 / 688.1 / 24       98.2 / 688.1 / 24
port budgets (clocks propagated)         98.2 / 688.1 / 24       98.2 / 688.1 / 24
scan chains by clock leaf                36.7 / 653.7 / 22       36.7 / 653.7 / 22
setup repair                             108.6 / 661.8 / 20      62.9 / 707.2 / 23
power recovery                           108.6 / 661.8 / 20      62.9 / 707.2 / 23
global route, before its repair          88.2 / 676.2 / 20       35.3 / 729.6 / 23
after the repair on global routes        104.5 / 660.2 / 20      100.8 / 660.9 / 22
=======================================  ======================  ======================

- Every step before the setup repair gives the same path to 0.1 ps at both settings. The launch
  and capture clock arrivals stay within 0.6 ps at every step. The memory buffers' tap moves only
  the memories' clock, and the worst slack after the port budgets is -52.3 and -53.7 ps.
- The two runs part at the tree stage's setup repair. It changed the master of 3,305 cells, added
  1,212 and removed 785 at one level, and 3,563, 1,048 and 691 at two levels. At two levels the
  endpoint's worst path runs through another cone of the lane's adder inputs, three cells longer
  and 45.4 ps slower, and the chain's last full adder stays LVT.
- The tree stage's power recovery changed no cell at either setting.
- On global routes the path loses 27.6 ps at two levels, against 20.4 ps at one. With three more
  ends of the same lane, it then stands under the repair's 40 ps margin.
- The repair on global routes then resized all the paths near the margin in one sizing pass: 4,854
  cells in its first row and 6,999 in all (2,280 up, 902 down, 3,817 to another threshold). The
  probe counts 2,978 cells whose master differs after the step, since many were changed more than
  once. At one level the same repair resized 308.
- The same repair also padded hold on global routes. At one level it inserted 286 and then 1,661
  hold buffers, until it reached its buffer limit, mostly at the memory inputs (worst
  ``u_corner_turn`` ``wd_in``). At two levels it inserted 91. The two layouts below keep 121 and 119
  BUFx2 and BUFx4 hold cells. Whether release 1.6's BUFx2 and BUFx4 cells at the memory inputs are
  those buffers was not checked cell by cell.

The cause of the 6,999 resizes is the repair's single sizing pass, which reaches the four ends only
by resizing the whole near-critical cone. Without that pass, the repair's steps that change a few
cells at a time (the router's own option, given in a hook of ``tools/pnr_hooks.tcl`` behind a
setting ``route_repair_local`` that only the derivative set) lifted the same ends from +35.3 to
+46.5 ps with 23 resized and 41 added cells (run ``kv18_route_local``). No cause of the setup
repair's other choices at the tree stage was isolated. It reacts to the changed memory paths, and
no setting was found that makes it repeat release 1.6's choices.

The layouts tried
~~~~~~~~~~~~~~~~~

Both runs start from release 1.6's placement (the placed database is the same byte for byte) and
use the recovery stage's sizing step with the rules of f43d3e7, registers included. They were
judged by the flow's extraction, ``make check-clock-kv256`` with the memory bar,
``make hold-classes-kv256`` and the idle-power check:

==================================  ================  ============  =================
Figure                              Release 1.6       kv18_sizing   kv18_route_local
==================================  ================  ============  =================
memory buffers                      one level         two levels    two levels
repair on global routes             one pass          one pass      small steps
cells resized on global routes      308               6,999         23
smaller cells, sizing step          none              1,467         1,129
memories at FF, from insertion      -6.9 / +20.0      -25.9 / +3.1  -25.8 / +3.3
hold cells at the memory inputs     1,802 on 927      806 on 639    803 on 632
hold cells in all                   3,580             2,469         2,454
setup at SS, flow extraction        +35.5             +35.5         +35.5
hold at FF, flow extraction         +10.6             +10.5         +10.6
insertion at SS                     226.6             227.0         226.6
balanced skew SS / FF               26.9 / 28.0       30.3 / 28.6   28.1 / 28.0
standard cells at full load (mW)    20.053            20.075        20.066
==================================  ================  ============  =================

Both layouts met the clock target and the hold cell target, and both drew more than 20.064 mW.
By ``make power-breakdown`` the second drew, against release 1.6's final layout, 0.031 mW more in
the logic and 0.008 mW more at the register clock pins, and 0.012 mW less in the tree, 0.007 mW
less in the register data and 0.003 mW less in leakage (20.067 mW in all, 0.0005 mW over the
check's figure). The logic and register sizes come from the tree stage's setup repair, which the
readings above show parting from release 1.6's.

Decision
~~~~~~~~

Neither layout is taken. The memory derivative keeps release 1.6's layout, views and digest
(``eco/layout_kv256.sha256``), ``flow/kv256.tcl`` keeps release 1.6's settings, and no level sets
the clock check's memory bar. The repair setting and its hook stayed in the scratch branch of
``kv18_route_local``, so no shared script changed in release 1.8. The pending rows
``own/flambeau_attn_kv256:memory_clock`` and ``memory_input_hold_cells`` give the new figures.

What went unchecked
~~~~~~~~~~~~~~~~~~~

- Neither layout had a record run, timing models, static drop, spares or faults, since the power
  cap had already ruled both out. Their SLVT shares and idle power were not compared with the bars
  beyond the idle-power check's pass (1.5%).
- The breakdown of ``kv18_sizing`` was not run. The breakdown of release 1.6's layout by unit was
  not run again, so the logic's +0.031 mW was not placed in a unit.
- Settings of the tree stage's setup repair were not tried.
- The release 1.6 readings of the route stage come from the probe's own route, not from a
  released database.
