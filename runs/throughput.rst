Throughput bounds
=================

*Flambeau-ATTN Specification*, section Throughput, gave the spatial frame change and the length of a
temporal layer as approximate figures, which could not be checked. Both are now stated as bounds,
and ``make throughput`` (``-kv256``) holds the design to them on every legal layer shape. The bench
``tests/throughput/throughput_tb.sv`` runs one layer from a reset with its input at full rate and
its output always ready, and prints the cycle of the configuration packet's transfer, of every
output beat and of ``done``. ``tests/throughput/throughput.py`` writes the layers with the case
generator's token order and judges the logs. It fails on a missing or incomplete log, an error
pulse, a wrong count of output beats or a line it does not parse, as on a missed bound.

The sweep takes spatial layers of 2 to 8 frames and temporal layers of 1 to 8 frames, each at every
P from 1 to 256, 3,840 layers in all. Each shape runs with one set of token values.

Bounds and figures
------------------

The frame change is measured from the first beat of the last output token of frame f to that of
the first token of frame f+1. Its base is two row periods plus 4P. The temporal layer is measured
from the edge that transfers the configuration packet to the edge that samples ``done``, and its
base is 64PF + 64F.

==========================  ==============  ========================================  =====
Figure                      Bound           Worst over the base                       Layers
==========================  ==============  ========================================  =====
Spatial frame change        base + 64       +36 (P = 15), over the base only at P of   1,792
                                            6 to 16 and 31
Temporal layer              base + 190      +190 (F = 8, every P of 16 or more)        2,048
==========================  ==============  ========================================  =====

The frame change does not depend on F. Above P = 31 it stays under the base by a growing margin,
because the base counts two whole row periods where the next frame's load overlaps the last rows.

=========  =====  ===============  ==================
Spatial P  Gap    Two row periods  Bound
                  plus 4P
=========  =====  ===============  ==================
8          176    160              224
15         224    188              252
16         224    192              256
31         384    380              444
100        1,104  1,296            1,360
196        2,064  2,448            2,512
256        2,624  3,072            3,136
=========  =====  ===============  ==================

In temporal mode a layer of P of 16 or more exceeds 64PF + 64F by exactly 150 + 5F cycles, so the
worst is 190 at F = 8. Smaller layers exceed it by less (F = 1: +155 at most, at P = 14).

The memory derivative's run (``make throughput-kv256``, define ``FLAMBEAU_KV256``) gives the same
cycle for every layer, and its report is byte for byte the grades' one.

Failing inputs
--------------

The check was run on release 1.8's RTL (commit 773dfe7) for the 256 temporal layers of F = 2, in a
scratch worktree with the two files of ``tests/throughput`` copied in. Release 1.8 stalls at every
tile boundary at F = 2, and 224 of the 256 layers fail, every one from P = 33::

  FAIL t_f2_p33: configuration to done 4544 cycles, 64PF + 64F 4352, bound 4542, +192 over the base
  FAIL t_f2_p256: configuration to done 33296 cycles, 64PF + 64F 32896, bound 33086, +400 over the base
  temporal: worst +400 cycles over the base (t_f2_p241), bound +190
  throughput: FAIL, 256 layers, 224 failed

At P = 256 that layer takes 33,296 cycles against 33,056 on the current RTL, the 240 cycles of
release 1.9's record (``runs/release_1_9.rst``). The judge was also given three damaged logs, one
without its ``done``, one with an unparsable output line and one missing, and failed each::

  FAIL s_f2_p15: unparsed line: OUT 5 x 0; output beat 6 out of order; 59 output beats, 60 expected
  FAIL s_f3_p2: no log; 0 output beats, 12 expected
  FAIL t_f1_p1: the run did not end with done

Runs
----

======================  ==========  =======  ======================================================
Run                     Commit      Result   Notes
======================  ==========  =======  ======================================================
throughput_1_9          6a22ca1     pass     ``make throughput``; worst +36 spatial, +190 temporal
throughput_1_9_kv256    6a22ca1     pass     ``make throughput-kv256``; report identical
throughput_1_8_f2       773dfe7     fail     temporal F = 2 only; 224 of 256 over the bound
======================  ==========  =======  ======================================================

What was not run: the bounds rest on the engine's timing not depending on the token values, which
was not proved, and no layer was run with a stalled input or output, for which the section gives no
bound. The tests of ``tb/`` do not hold these bounds, and CI does not run ``make throughput``.
