Flambeau-ATTN Specification
===========================

Flambeau-ATTN computes one head of divided space-time attention for the video
NPU. It takes query, key and value tokens (INT8, head dimension 64) from the
projection engine on a 256-bit AXI4-Stream and returns INT8 attention outputs on
a second 256-bit stream. The block is one hard macro on ASAP7, clocked by
``core_clk`` at 1.125 GHz (889 ps) and signed off at SS (0.63 V, 100 C). The NPU
carries two instances, one per cluster. A second speed grade of the same block
closes at 1.25 GHz (800 ps) in the same outline and with the same pins (section
Speed grades).

The design level, its top module and its sign-off configuration are all named
``flambeau_attn``. The block is hardened flat, with no partition of its own, so
timing across a hierarchy does not arise and is not checked. Its ports and
everything seen at them are specified in *Flambeau-ATTN Interface*.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 16
     - score lanes, one key each, and PV lanes, one output dimension each
   * - ``HEAD_DIM``
     - 64
     - bytes per token
   * - ``MAX_KEYS``
     - 256
     - keys per query row
   * - F
     - 1 to 8
     - frames of a layer
   * - P
     - 1 to 256
     - patches of a layer

Function
--------

A layer starts with a configuration packet that sets the mode, F, P, the BF16
score scale and the FP32 output scale. The engine then takes a fixed sequence of
3PF tokens, computes one output token for each query against its K keys and
values, and pulses ``done`` after the last output beat. A configuration packet
that arrives during a layer aborts it, and the aborted layer ends with ``done``
too. Modes alternate by layer in the NPU's schedule.

In spatial mode each frame is attended over its patches. The K store holds the
P keys of one frame and the V store its values, addressed by patch, so K = P.

In temporal mode each patch is attended over its frames, so K = F. Patches are
processed in tiles of 16. The K and V stores are split into two halves of 128
tokens, and the next tile is loaded into one half while the current tile
computes from the other.

For one query row the engine computes a score per key, a base-2 softmax of the
scaled scores and the probability-weighted sum of the values, and scales that
sum by the output scale divided by the sum of the probabilities. Every step is
bit-exact to the reference model and is defined below. The token order, the
output order and the configuration fields are given in *Flambeau-ATTN
Interface*.

Numerics
--------

In the definitions below, rne(y, n) is y / 2^n rounded to nearest with ties to
even. With q = floor(y / 2^n) and rem = y - q * 2^n, q is incremented when
rem > 2^(n-1), or when rem = 2^(n-1) and q is odd. It is used with n of 7 or
more.

Score
~~~~~

The score of key ``k`` is exact:

::

    s = sum over d = 0..63 of q[d] * k[d]        (INT8 x INT8)

Conversion to BF16
~~~~~~~~~~~~~~~~~~

The score is converted to BF16 with round to nearest even:

::

    s = 0          result 0x0000
    otherwise      sign = (s < 0), m = |s|, e = floor(log2 m)
      e <= 7       frac = (m << (7 - e)) & 0x7F
      e > 7        q = rne(m, e - 7)
                   if q = 256 then q = 128, e = e + 1
                   frac = q & 0x7F
    result = sign << 15 | (e + 127) << 7 | frac

Score scale
~~~~~~~~~~~

The BF16 score is multiplied by the score scale, again with round to nearest
even. Exponents are the 8-bit fields, and the scale's sign is 0.

::

    s = 0          result 0x0000
    ma = 128 | frac_a, mb = 128 | frac_b, p = ma * mb     (16 bits)
    p >= 2^15      q = rne(p, 8), e = ea + eb - 126
    p <  2^15      q = rne(p, 7), e = ea + eb - 127
    if q = 256 then q = 128, e = e + 1
    result = sign_a << 15 | e << 7 | (q & 0x7F)

The legal range of the score scale keeps e between 100 and 149, so the product
never overflows and is never subnormal.

Row max
~~~~~~~

The row max is the largest scaled score of the row by value. Since every
non-zero scaled score has an exponent field of 100 or more and +0 is the only
zero, the order is that of sign and magnitude. The update is one cycle, a BF16
compare and select.

Fixed-point distance
~~~~~~~~~~~~~~~~~~~~

A scaled score x is converted to fx(x) = floor(x * 2^10). With m = 128 | frac,
x = (-1)^sign * m * 2^(e - 134), so:

::

    x = 0                 fx = 0
    e >= 124              fx = (-1)^sign * (m << (e - 124))         exact
    e < 124, x > 0        fx = m >> (124 - e)
    e < 124, x < 0        fx = -((m + 2^(124 - e) - 1) >> (124 - e))

    d  = fx(max) - fx(x)                                         d >= 0
    dc = min(d, 16383)

Exponential and probability
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exponential uses a table of 17 values, T[j] = round(65536 * 2^(-j/16)) for
j = 0 to 16:

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - T[j]
     - 65536
     - 62757
     - 60097
     - 57549
     - 55109
     - 52773
     - 50535
     - 48393
     - 46341

.. list-table::
   :header-rows: 1

   * - j
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - T[j]
     - 44376
     - 42495
     - 40693
     - 38968
     - 37316
     - 35734
     - 34219
     - 32768

The distance is split into an integer part and a fraction, and the fraction
indexes the table with linear interpolation between neighbours:

::

    i  = dc >> 10                  0 to 15
    fr = dc & 1023
    j  = fr >> 6                   0 to 15
    t  = fr & 63
    e2 = T[j] - (((T[j] - T[j+1]) * t) >> 6)
    p  = min(255, e2 >> (8 + i))   UINT8 probability

So p approximates 256 * 2^(x - max), saturated at 255. The key at the row max
gives d = 0 and p = 255.

Row sum
~~~~~~~

The row sum S is the FP32 sum of the probabilities in key order. Every partial
sum is an integer of at most 256 x 255 = 65,280, below 2^24, and FP32 represents
every such integer exactly, so no addition rounds and S is the exact integer
sum. An integer adder of 16 bits gives the same result bit for bit. Because the
max key contributes 255, S is at least 255.

PV sum
~~~~~~

Each of the 64 output dimensions accumulates the probability-weighted values
exactly:

::

    acc[i] = sum over the row's keys k of p[k] * v[k][i]      (UINT8 x INT8)

Reciprocal and output factor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once per row, the reciprocal of S is formed and multiplied by the output scale.
msb(S) is the index of the highest set bit of S, Eo the output scale's exponent
field and Mo = 2^23 | its mantissa field.

::

    ls = 15 - msb(S)               0 to 8
    N  = S << ls                   2^15 <= N < 2^16
    r  = floor(2^31 / N)           2^15 < r <= 2^16
    f  = (r * Mo) >> 16
    sh = 165 - Eo - ls             7 to 61

f / 2^sh equals the output scale divided by S, to the precision of the 17-bit
reciprocal.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Each output byte is rounded to nearest even and saturated:

::

    out[i] = sat8(rne(acc[i] * f, sh))

where sat8 clamps to -128 to 127.

Value ranges
~~~~~~~~~~~~

The legal configuration ranges keep every intermediate value within the widths
below. Accumulators are built at these widths and sign-extended where a value is
called INT32.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Value
     - Range
     - Width
   * - score s
     - abs(s) <= 64 x 2^14 = 2^20
     - 22 bits signed
   * - BF16 score, exponent field
     - 127 to 147
     - 8 bits
   * - scaled score, exponent field
     - 100 to 149
     - 8 bits
   * - fx
     - abs(fx) < 2^33
     - 34 bits signed
   * - dc
     - 0 to 16383
     - 14 bits
   * - e2
     - 32791 to 65536
     - 17 bits
   * - p
     - 0 to 255
     - 8 bits unsigned
   * - S
     - 255 to 65280
     - 16 bits unsigned
   * - acc
     - abs(acc) <= 256 x 255 x 128 < 2^23
     - 24 bits signed
   * - r
     - above 2^15, at most 2^16
     - 17 bits unsigned
   * - f
     - below 2^24
     - 24 bits unsigned
   * - acc x f
     - abs < 2^47
     - 48 bits signed
   * - sh
     - 7 to 61
     - 6 bits

Units
-----

The RTL is SystemVerilog, one module per file, with a synchronous active-high
internal reset and every block output registered. SRAMs, clock gates and the
reset synchronizer sit behind wrappers (``sram_256x128``, ``sram_256x32``,
``sram_256x256``, ``clock_gate``, ``reset_sync``). Shared constants are in the
package ``flambeau_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Estimated cells
   * - ``axis_in``
     - input register slice, TUSER decode, packet grouping and checks, wake
       request
     - 1,500
   * - ``layer_ctrl``
     - configuration, token and row counters, tile and frame sequencing, write
       permission, corner turn reservation, abort flush, idle gate enable
     - 1,500
   * - ``kv_store`` (x2, K and V) and ``kv_write_buffer``
     - four 256x128 macros each, address generation, shared one-token write
       buffer, read bank select and capture
     - 3,500
   * - ``q_buffer``
     - prefetch and current query registers (2 x 512 bits), byte select,
       broadcast registers
     - 2,500
   * - ``transpose``
     - 16 x 16-byte array of alternating orientation, lane byte select
     - 7,000
   * - ``score_lane`` (x16, in ``score_array``)
     - INT8 x INT8 multiply, 22-bit accumulate, lane mask
     - 7,200
   * - ``softmax``
     - INT32 to BF16, scale, row max, score store (256x32 macro), exponential,
       row sum, reciprocal
     - 6,000
   * - ``pv_lane`` (x16, in ``pv_array``)
     - UINT8 x INT8 multiply, four 24-bit accumulators each
     - 8,800
   * - ``requant``
     - two holding banks of 64 results, output factor, rounding, saturation,
       token assembly
     - 6,800
   * - ``corner_turn``
     - 256x256 macro, time-major write and frame-major read in temporal mode,
       ring buffer in spatial mode
     - 800
   * - ``axis_out``
     - two-entry output skid buffer, output register slice, TLAST, ``done``,
       ``error``
     - 1,200
   * - hold, repair, tree and tie cells
     -
     - 10,000
   * - total
     -
     - about 57,000

``LANES`` is fixed at 16. The alternating-orientation array needs exactly 16
lanes, and at fewer lanes a row takes ceil(K/LANES) x 64 cycles, which misses the
throughput target (896 cycles at 15 lanes). Above 16, one K bank cannot supply a
key row per lane and chunk, and the 16 PV lanes would bind throughput.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Where a unit's internal pipeline is left to its RTL, the table gives the latency
and rate at its boundary, which are binding.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Latency and rate
   * - ``kv_store``
     - A key row goes from the K bank read to the lanes in four cycles (macro
       read, capture register, array line write, lane byte register). The bound
       is six cycles. A V read request is answered with data exactly three
       cycles later, and is never refused. A buffered token writes each bank
       once, in a cycle where writing is permitted and the bank has no read.
   * - ``q_buffer``
     - On acceptance of row n the query moves from the prefetch register to the
       current register. One query byte is broadcast to all lanes every cycle.
   * - ``transpose`` and ``score_array``
     - Up to one K row enters and one byte per lane leaves per cycle. A group
       of 16 keys takes 64 cycles (four chunks of 16 cycles), and a row
       ceil(K/16) x 64 cycles. Rows run back to back, since the next row is
       accepted while a score pass runs.
   * - ``softmax``
     - The first pass takes at most one group every 16 cycles. The second pass of
       row r starts after row r's last group, supplies the PV pass with one
       probability every four cycles and ends within one row period.
   * - ``pv_array``
     - Each probability is used for four cycles, one per V bank, so the PV pass of
       a row takes 4K cycles, which fits in the row period for every K.
   * - ``requant``
     - The factor takes R cycles, R at most 64, and the 64 conversions then run
       at one per cycle. A row gives its two result beats in order.
   * - whole back end
     - A row's result reaches the corner turn within four row periods plus 200
       cycles of the row's last group. The back end never stalls.
   * - ``corner_turn``
     - One access per cycle, with result writes first.
   * - ``axis_out``
     - Two output beats in three cycles at most, far above the two beats per
       64 cycles of the shortest row. The timing of ``done`` and ``error`` is given
       in *Flambeau-ATTN Interface*, sections Done and Errors.

Unit interfaces
~~~~~~~~~~~~~~~

All units run on the root-gated clock ``clk``, with the synchronous reset
``rst`` and the synchronous ``flush``. ``flush`` is a one-cycle pulse from
``layer_ctrl`` on an abort, which clears every valid bit, counter and queue of a
unit, but need not clear its data registers. Every signal between units is
driven by a register. A transfer takes place in a cycle where valid and ready
are both high.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - From
     - Meaning
   * - ``q_wr_valid``, ``q_wr_data[511:0]``
     - ``layer_ctrl``
     - query token for the prefetch register, byte d at bits [8d+7:8d]
   * - ``q_wr_ready``
     - ``score_array``
     - the prefetch register is free
   * - ``kv_wr_valid``, ``kv_wr_store``, ``kv_wr_addr[7:0]``,
       ``kv_wr_data[511:0]``
     - ``layer_ctrl``
     - key (store 0) or value (store 1) token for the write buffer, with its
       store address
   * - ``kv_wr_ready``
     - ``kv_write_buffer``
     - the buffer is free, or will be free at the next edge
   * - ``k_wr_allow``, ``v_wr_allow``
     - ``layer_ctrl``
     - writing into the K or V store is permitted (write hold rules)
   * - ``kv_wr_done``
     - ``kv_write_buffer``
     - one-cycle pulse when a token has been written to all four banks
   * - ``row_valid``, ``row_k[8:0]``, ``row_kbase[7:0]``, ``row_kstride16``,
       ``row_vbase[7:0]``, ``row_vstride16``
     - ``layer_ctrl``
     - row start with K (1 to 256) and the key and value addresses, base + k
       with the stride bit at 0 or base + 16k with it at 1
   * - ``row_ready``
     - ``score_array``
     - the score path accepts the next row
   * - ``row_kreads_done``
     - ``score_array``
     - one-cycle pulse when a row's last K bank read has been issued
   * - ``grp_valid``, ``grp_score[351:0]``, ``grp_count[4:0]``,
       ``grp_first``, ``grp_last``
     - ``score_array``
     - one group, lane j at bits [22j+21:22j] signed, lanes 0 to count-1 valid,
       first and last group of the row, groups in key order
   * - ``grp_k[8:0]``, ``grp_vbase[7:0]``, ``grp_vstride16``
     - ``score_array``
     - the row's descriptor, sent with every group
   * - ``v_rd_valid``, ``v_rd_bank[1:0]``, ``v_rd_addr[7:0]``
     - ``pv_array``
     - V bank read request
   * - ``v_rd_data[127:0]``
     - ``kv_store``
     - read data, valid exactly three cycles after the request, with no valid
       signal
   * - ``pv_vreads_done``
     - ``pv_array``
     - one-cycle pulse when a row's last V read has been issued
   * - ``res_valid``, ``res_data[255:0]``, ``res_beat``
     - ``requant``
     - one result beat, beat 0 then beat 1 of each row, in row order
   * - ``cfg_score_scale[15:0]``, ``cfg_out_scale[31:0]``
     - ``layer_ctrl``
     - layer constants, stable for a whole layer

``layer_ctrl`` sends ``row_valid`` only after the row's query has entered the
prefetch register, and only when every key and value token that the row reads has
been counted in by ``kv_wr_done``. It raises ``k_wr_allow`` and ``v_wr_allow`` as
given in Memories. In spatial mode a row has ``row_kbase`` 0 and
``row_kstride16`` at 0, and in temporal mode ``row_kbase`` = half x 128 + patch
and ``row_kstride16`` at 1, with the value address alike.

Memories
--------

Every macro is single-port, without a bit mask, and has only a typical Liberty
view, so every figure that rests on its timing is an estimate. Each wrapper
instantiates its kit macro as ``u_macro``. In a cycle with ``ce`` high the macro
writes (if ``we`` is high) and reads at the edge. Read data holds the old word at
that address in the following cycle only and is undefined after a cycle with
``ce`` low, so it is captured in a register next to the macro. A read and a
write cannot share a cycle. Macro inputs are driven by registers.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 22 36

   * - Store
     - Macro
     - Count
     - Word
     - Address
   * - K store
     - ``fakeram_256x128``
     - 4
     - 16 bytes of one key
     - patch (spatial), half x 128 + frame x 16 + patch (temporal)
   * - V store
     - ``fakeram_256x128``
     - 4
     - 16 bytes of one value
     - as the K store
   * - Score store
     - ``fakeram7_256x32``
     - 1
     - two BF16 scores of one row (keys 2a and 2a+1)
     - (row mod 2) x 128 + key / 2
   * - Corner turn
     - ``fakeram7_256x256``
     - 1
     - one output beat
     - slot x 2 + beat (temporal), ring of 256 words (spatial)

Bank ``c`` (0 to 3) of the K store holds dimensions 16c to 16c+15 of every key,
dimension 16c+b at bits [8b+7:8b] of the word, so one address across the four
banks is one whole key. An input beat writes two banks (beat 0 banks 0 and 1,
beat 1 banks 2 and 3), and bits [127:0] of a beat go to the lower-numbered bank.
The V store is the same. In temporal mode, tile ``t`` uses half t mod 2 and
``patch`` is the patch's position within its tile. The memory derivative builds
both stores of 256-bit words instead (section Memory derivative).

Writes into the K and V stores are held while the addresses they overwrite are
still read. In spatial mode the keys of frame f+1 are written only after the
score pass of frame f's last row has issued its last K read
(``row_kreads_done``), and the values only after that row's PV pass has issued
its last V read (``pv_vreads_done``). In temporal mode the keys and values of
tile t+2 are written only after the same reads of tile t's last row. Where a read
and a write want one macro in the same cycle, the side that cannot wait wins, and
the outcome of every such case is given in *Flambeau-ATTN Interface*, section
Shared resources.

The corner turn holds 128 slots of one output token each, 16 patches x 8 frames
of temporal output. With F of 4 or less a tile fills half of them, and the slot of
patch ``p`` and frame ``f`` of tile ``t`` is (t mod 2) x 64 + f x 16 + p, so
consecutive tiles use separate slots. With F of 5 to 8 the slot is f x 16 + p in
every tile. A temporal row starts only when its slot has been read for the tile
that used it before, and a spatial row only when fewer than 128 started rows are
unread, so that no stall reaches the middle of a row.

Data flow
---------

Spatial row
~~~~~~~~~~~

1. ``axis_in`` takes a query token, and ``layer_ctrl`` passes it to the prefetch
   register.
2. When the frame's keys and values are all stored and the corner turn has room,
   ``layer_ctrl`` starts the row, and the query moves to the current register.
3. For each group ``g`` of 16 keys and each chunk ``c``, bank ``c`` of the K
   store is read once per cycle for 16 cycles at keys 16g to 16g+15. Each K row
   is captured, written as one line of the transpose array and read out
   crosswise, so lane ``j`` receives byte ``d`` of key 16g+j while byte ``d`` of
   the query is broadcast to all lanes. After four chunks, lane ``j`` holds the
   score of key 16g+j. Keys beyond K are not read and their lanes are masked.
4. The softmax converts each group's 16 scores to BF16, scales them, updates the
   row max and writes them two per word to the score store.
5. After the row's last group, the softmax reads the scores back in key order,
   forms each probability p[k] and adds it to the row sum.
6. Each p[k] is used for four cycles. In cycle ``c``, V bank ``c`` supplies
   bytes 16c to 16c+15 of value ``k``, and PV lane ``i`` adds p[k] x v[k][16c+i]
   to its accumulator ``c``.
7. At the end of the PV pass the 64 accumulators move to a free holding bank and
   restart. The requantization forms the factor and converts the 64 sums to two
   result beats.
8. The corner turn stores the beats in its ring and the output reads them in
   order through the skid buffer to ``m_axis``.

Temporal tile
~~~~~~~~~~~~~

1. Tile ``t``'s keys and values are written into half t mod 2, at
   half x 128 + frame x 16 + patch. For tile 0 they arrive as blocks, and for
   later tiles they arrive interleaved with the previous tile's queries.
2. Each query row of tile ``t`` (patch ``p``, frame ``f``) has K = F and reads
   its keys frame-strided at half x 128 + 16k + p for k = 0 to F-1. The score
   pass is one group of 64 cycles, and only F key rows per chunk are read, so a
   bank is busy at most 8 of every 64 cycles and the buffered writes of the next
   tile find free cycles.
3. The softmax, PV pass (4F cycles) and requantization run as for a spatial row.
4. The corner turn writes the row's two beats to the slot of (p, f) given in
   section Memories, in time-major order. The output reads the tile's slots in
   address order, skipping patches beyond the tile's size, so the tile leaves
   frame-major. Each slot is read only after it has been written.
5. A row starts only after the token that used its slot before has been read,
   which is tile t-2's with F of 4 or less and tile t-1's with more frames. Tile
   t+2 writes the half of tile t only after tile t's last reads.

Throughput
----------

A query row against K keys takes ceil(K/16) x 64 cycles, and rows run back to
back.

.. list-table::
   :header-rows: 1

   * - K
     - 1 to 16
     - 196
     - 256
   * - Row period (cycles)
     - 64
     - 832
     - 1024

The testbench reports the steady-state figure as ``FIGURE row_cycles N``, where
N is the spread of output token times over one 196-patch spatial frame, divided
by 195 and rounded up, with the output always ready. Sign-off holds
``bench_row_cycles`` to 832 at most.

In spatial mode the next frame's keys are held until the current frame's last
score pass has read every key, and its values until the last PV pass has read
every value. The first row of the next frame therefore starts at most two row
periods plus 4P + 64 cycles after the last row of the current frame started,
instead of one row period, with the input at full rate and the output always
ready. At P = 196 this bound is 2,512 cycles against a row period of 832, about
1% of a frame of 196 rows. ``row_cycles`` does not count this gap.

In temporal mode every row takes 64 cycles, and rows continue at that rate across
tile boundaries, because tile t+1 is loaded into the other half while tile ``t``
computes. With F of 4 or less tile t+1 also writes its results to the other half
of the corner turn's slots, so no row waits for the previous tile's output. The
first interleaved key and value of tile t+1 may wait in the write buffer until
tile t-1's last row has finished its reads, which takes at most about two row
periods. The stream needs only six beats per 64-cycle row, so the wait does not
delay the rows. Before the first row of a layer, tile 0's keys and
values take 64F beats. With the input at full rate and the output always ready,
a temporal layer takes at most 64PF + 64F + 190 cycles from the edge that
transfers its configuration packet to its ``done``.

``make throughput`` (``make throughput-kv256`` for the memory derivative) holds
the design to both bounds on every legal layer shape: spatial layers of 2 to 8
frames and temporal layers of 1 to 8 frames, each at every P from 1 to 256, one
layer per run from a reset (``tests/throughput/throughput.py``). The gap between
frames is measured between the output tokens of the two rows, and a layer's
length from the transfer of its configuration packet to the edge that samples
``done``. Each shape runs with one set of token values, so the bounds rest on
the engine's timing not depending on the values.

The output carries two beats per row, which the output stream can take at any
row period. The input needs 4P beats per spatial frame for keys and values and
two beats per query.

Clocks, reset and clock gating
------------------------------

Clock and modes
~~~~~~~~~~~~~~~

``core_clk`` is the only clock, and both streams are synchronous to it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Condition
   * - ``func``
     - 889 ps, or 800 ps in the 1.25 GHz grade
     - 27 ps
     - 8 ps
     - ``scan_en`` at 0
   * - ``shift``
     - 10 ns
     - 27 ps
     - 8 ps
     - ``scan_en`` timed, within 2 ns of the clock

Timing uses 5% OCV derates, early and late, on cells and nets, and 10% on the
macros, which have only a typical view. The macros' 10% applies to their delays
and to their setup and hold checks. In the shift mode ``scan_en`` is not held
at 1 but timed like ``scan_in``, with an input delay of up to 2 ns from the
registers' mean clock arrival, so that its change between shift and capture
reaches every SE pin and clock gate within one shift period. ``core_clk`` enters at the middle of the
south edge, and the tree is described in section Clock tree. The macro clock
pins hang on the register tree, not on a tree of their own. Each macro has its
own clock buffer, which joins the tree one level above the leaf of the nearest
register below the root gate and stands beside the tree buffer that it joins
there. The macros therefore sample their inputs 3 to 18 ps ahead of the
registers' mean arrival at FF in the 1.125 GHz grade, and from 12 ps ahead to
5 ps after it in the 1.25 GHz grade (release 1.1), against their 50 ps hold check,
while the 218 ps clock-to-output keeps their read data clear of hold at the
registers.

The PV chunk accumulators are clocked apart from the balanced tree on purpose.
They hand their sums to the requant banks through one inverter, so each of the
64 chunk gates has a BUFx4 ahead of its clock pin, which clocks the accumulators
one buffer later than the banks. The scan chains follow the tree: each chain
takes its clock leaves from the latest arrival to the earliest, so that a shift
path between two leaves runs from a later clock to an earlier one. A chain's
first and last flops are port registers in the functional mode, through
``scan_in`` and ``scan_out``, so no chain starts or ends on a chunk accumulator.

Reset
~~~~~

``reset_sync`` synchronizes ``rst_n`` with two flops, and both assertion and
release act on clock edges. Every flop of the synchronizer is a plain
synchronous flop, because the kit has no scan flop with an asynchronous reset,
so the synchronizer is on the scan chains like every other register. It gives
the early reset ``rst_early``, which clears the handshake registers
(``s_axis_tready`` and ``m_axis_tvalid``) and asserts one cycle before the main
reset ``rst``. ``rst`` then resets every control register synchronously. Both
release on the same edge. The handshake registers are therefore low before the
logic behind them enters reset, and they rise only after it has left reset. The
minimum assertion, what is discarded and the
behaviour at the ports are given in *Flambeau-ATTN Interface*, section Reset.

Clock gating
~~~~~~~~~~~~

Clock gating has two levels. Every gate is a ``clock_gate`` wrapper around the
ICG cell ``ICGx1_ASAP7_75t_L``, with its SE pin on ``scan_en``. The root gate, the
port gates and every gate whose registers reset are open during reset.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_root``
     - not idle, or wake, or reset
     - every register that is not on a port gate, except ``reset_sync``
   * - ``u_cg_west_ctrl``
     - always
     - input stream control registers and the wake register
   * - ``u_cg_west_data``
     - an accepted beat
     - input stream data registers
   * - ``u_cg_east_ctrl``
     - always
     - output stream control registers, ``done``, ``error``
   * - ``u_cg_east_data``
     - a load
     - output stream data registers
   * - unit gates, below the root gate
     - the register group's load enable, with the reset where the group resets
     - query registers, transpose lines, lane accumulators per chunk, holding
       banks, and each load-enabled group of eight bits or more that the
       workload leaves idle: the token, first-beat and skid registers of the
       input slice, the row descriptors, the pipeline stages of softmax and
       requantization, the corner turn's entries and pointers, the output
       slice, and the configuration and sequence registers

The four port gates hang directly on the clock root, outside the root gate, and
carry only the port registers, so every port register sits exactly one gate
below the root and both edges see the same gating depth. The wake register
samples ``s_axis_tvalid``, so it is a port register too and sits on
``u_cg_west_ctrl``. ``reset_sync`` sits on the free ``core_clk``.

Idle and wake
~~~~~~~~~~~~~

``layer_ctrl`` reports idle when no layer is active, no token is partly received,
``done`` is low, the input and output slices are empty and no error pulse is
pending. It reports idle only after ``done`` has fallen, so the gates never
freeze a pulse. The root gate then closes and ``s_axis_tready`` is low. TVALID
sets the wake register, which opens the root gate at the next edge, and TREADY
rises one cycle later. The timing seen at the port is given in *Flambeau-ATTN
Interface*, section Idle and wake.

While idle, only the tree up to the root gate, the two always-enabled port
branches, the wake register and the synchronizer are clocked. Standard-cell idle
power must be at most 15% of full-load standard-cell power, both with activity
from the testbench.

Clock tree
~~~~~~~~~~

From release 1.4 the tree is planned for the floorplan. The clock pin is at the
middle of the south edge and the logic band runs the whole 310 um width of the
die below the memories, with the capture registers in the pin channels between
them. The root gate is an ``ICGx8DC``, since it drives the whole gated tree, and
stands on the row above the clock pin, so that the trunk from the pin to the
centre of the band is the first level of the gated tree. The tree is built of
SLVT buffers from ``BUFx4`` to ``BUFx24``, routed on M6 and M7 with every clock
net at double spacing. Each unit gate stands where placement put it, next to its
enable logic, and its branch is balanced against the rest. The tree builder
balances the tree behind a ``BUFx24`` at the pin, which is then made a
``BUFx12``. That buffer is the only stage that the stream registers share with
the register that the port budgets count from, and the smaller one keeps the
pessimism that the block credits back, and its timing model can't, under 5 ps at
SS. Every register lies behind it, so the balance stays.

On global routes, every leaf whose clock arrives more than 10 ps ahead of the
mean of the balanced registers at SS gets a buffer ahead of its registers. The
balanced registers are all registers but the PV chunk accumulators, which are
clocked one buffer late on purpose, and the memories are reported apart.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Insertion of the balanced registers at SS, mean of early and late arrival
     - at most 250 ps
   * - Skew of the balanced registers, at SS and at FF
     - at most 40 ps
   * - Port registers from the mean arrival of all registers
     - at most 44.5 ps (40.0 ps in the 1.25 GHz grade)

``make check-clock`` measures these on the routed layout with the flow's
extraction, and reports the accumulators' offset and the memories' arrival
against the insertion. The insertion of release 1.2 was 301.5 ps at SS
(289.8 ps in the 1.25 GHz grade), with the root gate beside the clock pin and
a tree of LVT buffers on M4 to M7 at nine levels.

Scan
----

Every flop is a scan flop on one of 12 chains. The 15,152 flops give chains of
1,262 and 1,263 flops. The chains are stitched by location after a first global
placement, with ``scan_in`` and ``scan_out`` on the south edge, and each chain
then takes its flops clock leaf by clock leaf, as described under Clock and
modes. No chain ends on the first stage of the reset
synchronizer. ``scan_en`` is buffered by a tree of its own and drives the SE pin
of every scan flop and every clock gate, so the gates are open during shift.
Chains may invert, since the kit's scan flop has only an inverted output.

Floorplan
---------

The die is a 2:1 rectangle, wide and short. The macros stand in one row along the
north edge in data-flow order from west to east: the K store, the score macro,
the V store, and the corner turn at the north-east corner.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - K store
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
   * - Score store
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
   * - V store
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
   * - Corner turn
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 1
     - 2,793
   * - total
     -
     -
     - 10
     - 14,380

Every macro has its signal pins on one long edge, on M4. The K and V banks
therefore stand in mirrored pairs (MY, then R0) that face a shared channel of
about 12 um, where their capture registers and hold buffers sit. The K store
starts about 20 um in from the west edge, so that input pins along the whole west
edge reach the logic. The row then takes about 243 um of the 310.5 um width
(20 um, eight banks of 16.72 um, four channels of 12 um, the score macro and the
corner turn), and the rest is left for the channels on the pin sides of the score
macro and the corner turn.

The logic band under the macros, about 69 um high, follows the data. The input
slice is at the west edge, then come the query buffer, the transpose array with
the score lanes around it under the K store, the softmax under the score macro,
the PV lanes and holding banks under the V store, and the requantization and
output slice at the east edge, under the corner turn and in the south half of
the east edge.

The input stream pins lie along the west edge and the output stream, ``done`` and
``error`` along the south half of the east edge, below the corner turn, on the
horizontal layers M4 and M6. ``core_clk``, ``rst_n`` and the scan ports lie on
the south edge on M5, with ``core_clk`` at its middle. The clock entry at the
middle of the south edge puts both stream edges at the same distance from the
root.

The centre of the logic band is the congestion risk. Key rows of 128 bits enter
the transpose array every cycle, a byte column leaves it for each lane, the query
byte fans out to every lane and 64 accumulators sit nearby, all wired between ten
macros. The centre therefore gets the most free area, and the query broadcast is
registered once per four lanes.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only the power mesh and the block's
supply pins (``VDD``, ``VSS``), which are the M9 straps. Standard-cell rails run
on M1 along the rows and are doubled on M2, and M5 and M6 straps join them to
M7 and the mesh. The macros' supply pins on M4 are joined by M5 straps over each
macro. The two rails alternate on every strap layer, and each rail has the pitch
below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per rail
   * - M1 and M2 rails
     - horizontal
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M5 over a macro
     - vertical
     - 0.12 um
     - 2.16 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 21.6 um
   * - M8
     - horizontal
     - 2.0 um
     - 10.8 um
   * - M9
     - vertical
     - 2.0 um
     - 10.8 um

On M8 and M9 a strap of one rail or the other lies every 5.4 um. Measured from
the die's lower left corner, the VSS straps are centred at 5.08 um plus multiples
of 10.8 um and the VDD straps at 10.48 um plus multiples of 10.8 um.

Static IR drop must be at most 3% on each rail. The analysis adds the macro
power below to the standard-cell power of the testbench's workload.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power per macro
     - Count
     - Total
   * - ``fakeram_256x128``
     - 3.0 mW
     - 8
     - 24.0 mW
   * - ``fakeram7_256x256``
     - 5.5 mW
     - 1
     - 5.5 mW
   * - ``fakeram7_256x32``
     - 1.2 mW
     - 1
     - 1.2 mW
   * - total
     -
     - 10
     - 30.7 mW

The drop is analysed with each rail fed at the package bumps, not over every
strap, because a strap that is fed along its whole length hides the drop in M9.
The bumps of each rail lie on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um for i
from 0 to 5 and j from 0 to 2, and VSS at (50i, 50j) um for i from 1 to 6 and j
from 1 to 3. Each bump is moved to the nearest M9 strap of its rail. A bump's
16 um pad touches that strap along 14 um, which the analysis gives as five
points 3.5 um apart (four in the top row of VSS, which reaches the die's edge).

The mesh is sized for this feed. M9 has 0.4 ohm a square, and a bump's current
runs along its own strap until it meets an M8 strap of its rail, so the largest
part of the drop arises there. The M8 pitch of 10.8 um per rail is shorter than
the 14 um of a pad's contact, so an M8 strap of the pad's rail always crosses
under the pad. The M9 pitch is the same, so no bump moves more than 5.4 um to
reach its strap and the bump grid needs no alignment to the straps. Both layers
use 2.0 um, the widest strap that the kit allows on them, which takes 37% of each
layer and no signal track. On the layout of the earlier mesh, with only the mesh
rebuilt, this feed gives 1.39% on VDD and 1.65% on VSS, against 3.17% and 3.08%
with the earlier mesh of 1.6 um straps at 21.6 um per rail, and 1.49% and 1.83%
with the bump grid moved 5 um east and 5 um south. The release 1.1 runs give
1.79% on VDD and 1.93% on VSS in the 1.125 GHz grade, at two clock buffers side
by side in the channel below the V store, and 2.10% and 2.00% in the 1.25 GHz
grade, at one clock buffer in the pin channel between the K store and the score
memory.

Budgets
-------

Cycle
~~~~~

Of the 889 ps period, 27 ps go to setup uncertainty and about 45 ps to the 5%
late derate, which leaves about 817 ps. The RTL is pipelined to a working figure
of 750 ps per stage for clock-to-Q, logic, wire and setup.

Ports
~~~~~

An input has 889 - 355 - 27 = 507 ps to its first flop and an output
889 - 445 - 27 = 417 ps from its last flop, before derate, or about 483 ps and
397 ps after the 5% derate. Every stream port is therefore registered within
about 20 um of its pin. Port registers must be clocked within 5% of the period
(44 ps) of their mean arrival, so the tree balances the two edges at both
corners.

Macros
~~~~~~

A macro read costs 240 ps (218 ps plus 10%) before any wire, so macro outputs are
registered next to the macro. Every macro input has 50 ps setup and hold checks
(55 ps with the derate) at every corner, and the macros' early clock covers the
hold check for most inputs. The plan budgeted 4,200 hold buffers for the 1,412 macro inputs, with
row space for them in the channels. These figures rest on the typical-only macro
views and are estimates.

Hold is repaired once, on the extracted wires of the routed block, to a margin
of 10.5 ps at both corners, with the kit's delay cells HB3 and HB4 (23 and 30 ps
at FF) in place of buffers. From release 1.4 a stage after the routed repair
takes out each hold cell, or puts the next smaller delay cell (down to HB1) in
its place, wherever every path through it still meets the margin at FF and SS in
both modes, judging each change with the earlier ones in place. Cells on paths
from the input ports keep 14 ps, since sign-off reads those paths up to 3.4 ps
below the flow's extraction. A path that the routed repair leaves under the
margin, because its end also closes a long path (the short input of an adder
whose carry chain ends there), takes an HB1 before the input pin nearest its
start that has the routed setup margin plus 50 ps of setup slack, and the trim
then runs again. Sign-off reads hold at FF at +7.1 ps (1.125 GHz) and +7.5 ps
(1.25 GHz) on the layouts of release 1.9.

Area and outline
~~~~~~~~~~~~~~~~

The plan estimated the area as follows, and the outline was then fixed at RTL
freeze from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - At RTL freeze
   * - registers
     - about 12,500
     - 15,152
   * - standard cells
     - 7,500 um2
     - 7,767.9 um2 (47,030 cells)
   * - macros
     - 14,380 um2
     - 14,380.0 um2
   * - core at 47% utilization
     - about 46,500 um2
     - 47,123 um2 needed
   * - 2:1 outline
     - about 305 x 153 um
     - 310.500 x 155.250 um

RTL freeze is at commit fd71ee7. The core needs (7,767.9 + 14,380.0) / 0.47 =
47,123 um2. With a 1.08 um margin on every side, a 2:1 die of height h has a
core of (2h - 2.16) x (h - 2.16), which reaches that area at h = 155.1 um.
Rounded to whole rows of 0.27 um, the core holds 567 rows, so the die is
310.500 x 155.250 um and the core 308.34 x 153.09 um (47,204 um2, 46.92%
utilization). The outline is fixed from then on. Later RTL changes need a reason
from a report, a review or a failing test.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base for flops and logic. SLVT is used only on paths that need it and
for the clock tree's buffers from release 1.4, and stays at most 25% of cells,
with less than 15% planned. After the tree's setup repair, cells on paths with
more than the setup margin go from SLVT to LVT and down in size. RVT cells are
not placed.

Power
~~~~~

Power is measured at TT on the workload's load window, with its own activity.
Release 1.2 drew 90.4 mW at 1.125 GHz and 101.3 mW at 1.25 GHz in sign-off's
power run, of which the memories took 62.5 and 69.7 mW and the standard cells
28.1 and 31.6 mW by the idle-power check's full-load figure. The memories' views
charge each clock edge whatever the enable, so their figure is an estimate that
no change of access alters, and their clocks and enables stay as they are. From
release 1.4 the budget takes at least 10% off the standard cells:

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.125 GHz
     - 1.25 GHz
     - Measured by
   * - Standard cells at full load
     - at most 25.3 mW (28.1 less 10%)
     - at most 28.4 mW (31.6 less 10%)
     - ``make idle-power``
   * - Total power
     - at most 87.5 mW (90.4 less 2.9)
     - at most 98.1 mW (101.3 less 3.2)
     - sign-off's ``power_mw`` goal
   * - Idle standard-cell power
     - at most 15% of full load
     - at most 15% of full load
     - ``make idle-power``

The totals take the standard-cell cut off release 1.2's figures with the
memories unchanged. ``make power-breakdown`` splits the standard-cell power by
class (tree buffers and clock gates, register clock pins, register data and
logic by unit, hold cells, spares, leakage by threshold voltage), and the classes
must sum to the idle-power check's full-load figure within 1%.

Speed grades
------------

The block is built in two grades from one RTL, one set of constraint sources and
one flow. They differ in the period and in what follows from it: synthesis, the
tree, repair, and the timing at the boundary. The outline, the pins and the
supply pins are those of release 1.0 in both, so the cluster can place either
GDS in the same footprint.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func`` period at SS
     - Sign-off name
     - Design description
     - Constraints
     - Views
   * - 1.125 GHz
     - 889 ps
     - ``flambeau_attn``
     - ``design.json``
     - ``constraints/grade_1g125.sdc``
     - ``views/``
   * - 1.25 GHz
     - 800 ps
     - ``flambeau_attn_1g25``
     - ``design_1g25.json``
     - ``constraints/grade_1g25.sdc``
     - ``views/1g25/``

Each grade's constraint file gives the period and the time that the neighbours
take outside each edge, and ``func.sdc`` and ``shift.sdc`` take every budget and
the reset's bound from it. The neighbours keep their 1.125 GHz share in both
grades, 355 ps outside the west edge and 445 ps outside the east edge for inputs
and outputs alike, so ``m_axis_tready`` is an input at 445 ps and
``s_axis_tready`` an output at 355 ps. The scan ports keep their own budgets in
each mode, and scan shift stays at 100 MHz. The cycle counts, 832 for a 196-key
row and 64 for a temporal row, and the testbench are the same in both grades.

Cycle at 800 ps
~~~~~~~~~~~~~~~

Of 800 ps, 27 ps go to setup uncertainty, about 30 ps to the 5% derate on the
unshared part of the clock tree (some 300 ps of insertion, less the part shared
by launch and capture) and about 35 ps to the 5% derate on the data path. About
700 ps are left for clock-to-Q, logic, wire and setup. The 1.125 GHz layout
retimed at 800 ps misses by about 20 ps, on a V store read through a PV lane's
multiplier into its product register, whose launch and capture clocks are a few
picoseconds apart before derate. The 1.25 GHz grade is therefore synthesized and
repaired at 800 ps, not retimed. The tree earns back little (about 1 ps for each
10 ps of insertion removed), so its changes are judged after it is built.

Ports at 800 ps
~~~~~~~~~~~~~~~

An input has 800 - 355 - 27 = 418 ps to its first flop and an output
800 - 445 - 27 = 328 ps from its last flop, before derate and before the spread
of the port registers' arrivals, 89 ps less than at 1.125 GHz on each. Port
registers must be clocked within 5% of the period (40 ps) of their mean arrival.
The minimum external delay stays 0 ps, so every input still needs its hold
delay at FF.

Macro power
~~~~~~~~~~~

The static drop of the 1.25 GHz grade is analysed with the macro power scaled by
1.25 / 1.125 and rounded up: 3.4 mW for each 256x128 macro, 6.2 mW for the
256x256 and 1.4 mW for the 256x32. The grid, the bump plan and the 3% limit per
rail are those of section Power grid.

Spare cells
-----------

From release 1.2 both grades carry spare cells, so that a late change of control
logic can be made in the metal layers alone, with every cell of the base layers
left in its place. The spares are placed in groups after global placement, on a
regular grid over the standard-cell area. The core's 153.1 um height is cut into
8 rows of groups, 19.1 um apart. Along each row, every stretch that the memories
and their 1 um halo leave open gets groups at a pitch of at most 21.6 um, so the
four rows below the memories hold 15 groups each, 20.6 um apart, and the four
rows beside them one group in each pin channel, the west strip and the stretch
right of the score store, and two in each wider stretch (under the score store
and between V3 and the corner turn). That gives 96 groups, and every register
lies within 25 um of the centre of one, since no point of the standard-cell area
is more than half a pitch from a group in either direction.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
     - Inputs tied to
     - Use
   * - ``INVx2``
     - 2
     - low
     - inversion, a small repeater
   * - ``NAND2x1``
     - 3
     - high
     - decode
   * - ``NOR2x1``
     - 3
     - low
     - decode
   * - ``AOI21x1``
     - 2
     - high
     - AND-OR terms
   * - ``OAI21x1``
     - 2
     - high
     - OR-AND terms
   * - ``XOR2x1``
     - 1
     - low
     - compare, parity
   * - ``BUFx2``
     - 2
     - low
     - repeater for a long wire
   * - ``HB3xp67``
     - 2
     - low
     - delay for hold
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - none
     - the group's tie nets

A group is 19 cells, 6.26 um long in one row before legalization, and takes
1.69 um2, so the 96 groups take 162.4 um2, 1.7% of the standard-cell area in
both grades (the limits are 1% and 3%). All spares are of the LVT flavour. The
cells are named ``spare_G_KIND_N`` (group, kind, copy), their inputs are tied to
their own group's tie nets and their outputs are open. They and their tie nets
are dont_touch, and they are set firm after the first legalization, so that no
later repair, legalization or fill moves, resizes or uses them. ``make
check-spares`` measures, on the final layout, the distance from every register
to the nearest group's centre and the spares' share of the standard-cell area.

There is no spare flop. Every flop of the block is a scan flop on one of the
twelve chains and a sink of the clock tree, so a spare flop off the tree and the
chains would be an unclocked and unscanned register, and one on them would
change the tree and the chains that a metal-only change must keep. A change that
needs a new register is therefore a respin.

Metal-only changes
------------------

A metal-only change starts from the final layout of the current release, rebuilt
from the committed files. ``eco/layout_1g125.sha256``,
``eco/layout_1g25.sha256`` and ``eco/layout_compact.sha256`` hold the digests of
the three levels' final DEFs, and ``make layout-digest`` (``-1g25``, ``-compact``)
fails when a rebuilt layout differs from them. The digests are renewed with each release
(``make layout-digest-write``), and the project's sign-off scripts run the check,
so a release whose layout does not rebuild byte for byte is not signed off.

Release 1.3 was such a change. It made an aborted layer end with ``done`` too
(*Flambeau-ATTN Interface*, sections Done and Layers and abort) in the metal
layers of release 1.2, with spares of the groups above, and had an ECO level of
its own in each grade. From release 1.4 the change is in the source. The done
register's next state is ``!rst & (layer_done | abort_end)``, where
``abort_end`` is the condition that also counts the abort's error event and
starts the new layer: ``state`` at ``LAYER_ABORT``, ``abort_wait`` at zero and
both output slices empty. The ECO levels, their patches and the script that
made them stay at release 1.3's commit, which the README names.

Compact derivative
------------------

Release 1.5 adds ``flambeau_attn_compact``: release 1.4's block at 1.125 GHz, with the same RTL,
function, clock, modes, pins and budgets, laid out in a smaller die for a second NPU product. The
cell is still ``flambeau_attn``. Its settings are those of the grades with ``flow/compact.tcl``
over them.

.. list-table::
   :header-rows: 1

   * - Item
     - Grades
     - Compact derivative
   * - Die
     - 310.500 x 155.250 um, 48,205 um2
     - 262.440 x 131.220 um, 34,437 um2 (478 rows)
   * - Utilization at the floorplan
     - 46.13% and 46.24%, bar 47.5%
     - 64.83%, bar 65.0% with no tolerance
   * - West offset, pin channels
     - 20 um, 12 um
     - 15 um, 10.8 um
   * - Band below the memory row
     - about 67 um
     - about 43 um
   * - M8 and M9 straps in each 10.8 um
     - VSS, VDD
     - VSS, VDD, VSS, 1.6 um apart
   * - Bumps, VDD and VSS
     - 18 and 18
     - 15 and 10
   * - Spare grid pitch
     - 21.6 um
     - 18.9 um
   * - Tree clusters
     - 24 sinks within 30 um
     - 30 sinks within 100 um
   * - Placement density
     - 0.60
     - 0.68

Floorplan. The memories keep the grades' row along the north edge, in data-flow order: the K store,
the score memory, the V store and the corner turn. The macros take 175.4 um of the core's 260.3 um,
and the gaps are sized for what sits in them: 10.8 um pin channels for each pair of banks and for
the score memory, each with room for a pair's capture registers, their hold cells and a spare
group inside the 1 um halos; 0.54 um between pairs back to back; 2.6 um behind the score memory;
13.1 um before the corner turn; and a west offset of 15 um for the input pins of the upper west
edge. The logic band below the row is 43 um high and holds the units in the grades' order from west
to east. The score memory and the corner turn stay on the row, since the key and score paths keep
more slack than the PV multiplier that binds.

Pins. They keep the grades' edges, order and layers. The 261 input stream pins spread over the
131 um of the west edge, the output stream, ``done`` and ``error`` over the east edge below the
corner turn, and ``core_clk`` stands at the middle of the south edge with ``rst_n`` and
``scan_en``, and the scan ports at the feet of their strips.

Power grid. The rails, M5, M6 and M7 straps and the memories' grids are the grades'. The compact
die gets 15 VDD and 10 VSS bumps by the same feed rule, so M8 and M9 carry a second VSS strap of
2.0 um in each 10.8 um period, over the memory row as over the band.

Spare grid. The groups of the grades stand on a grid of 18.9 um, one at the centre of every pin
channel row, so that they stay above 1% of the cell area in the smaller die.

Memory derivative
-----------------

Release 1.6 adds ``flambeau_attn_kv256``: release 1.4's block at 1.125 GHz, with the same function,
clock, modes, pins, budgets and outline, whose K and V stores are each built of two
``fakeram7_256x256`` instead of four ``fakeram_256x128``, for a memory library that offers only the
wider macro. The cell is still ``flambeau_attn``, and its footprint equals the 1.125 GHz grade's.
The design description ``design_kv256.json`` defines ``FLAMBEAU_KV256``, which selects the unit
``kv_store_wide`` for both stores and a write buffer with one pending flag per macro. Without the
define the RTL elaborates as in the other levels.

Stores
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 22 36

   * - Store
     - Macro
     - Count
     - Word
     - Address
   * - K store
     - ``fakeram7_256x256``
     - 2
     - 32 bytes of one key
     - as in the grades
   * - V store
     - ``fakeram7_256x256``
     - 2
     - 32 bytes of one value
     - as in the grades

Macro ``m`` (0 or 1) of the K store holds dimensions 32m to 32m+31 of every key, dimension 32m+b at
bits [8b+7:8b], so it holds the grades' banks 2m (bits [127:0]) and 2m+1 (bits [255:128]). An input
beat is exactly one such word: beat 0 of a key token is the word of macro 0 and beat 1 that of
macro 1. The V store is the same. The write buffer still takes a whole token and keeps one pending
flag per macro and store, so the two words of a token can be written in different cycles. A token
counts as written once both flags are clear.

Chunk ``c`` of a key or value is half c mod 2 of macro c/2. The score pass reads chunk ``c`` of 16
keys in 16 cycles, so it reads macro c/2 in every cycle of chunks 2m and 2m+1 and takes the half
through a select that is registered with the read. A K macro is therefore read for 32 cycles and
rests for 32 in each group.

The PV pass requests chunks 0 to 3 of one value in four consecutive cycles at one address. The V
store reads the macro only for the even chunk. The macro holds its read data for one cycle, so the
capture register takes the lower half and a 128-bit hold register the upper half in the same cycle,
and the odd chunk's request in the next cycle is answered from the hold register. Every V word is
read once, and the odd chunk's cycle leaves the macro free for a write. V data still arrives
exactly three cycles after its request. An odd chunk's request that does not follow the even
chunk of the same word in the cycle before is an RTL assertion failure.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Store
     - A request that takes macro ``m``
   * - K store
     - a read of chunk 2m or 2m+1
   * - V store
     - a read of chunk 2m

Reads win, and a word that waits stays in the write buffer. In spatial mode no write meets a read,
because the next frame is held until the last pass. In temporal mode the score pass reads chunk
``c`` for F cycles at the start of each 16-cycle chunk, so a K macro is read in at most 2F = 16 of
every 64 cycles, in two runs of at most 8 cycles. A buffered K word thus waits at most 8 cycles. A
V macro is read in one of every four cycles of the PV pass, so a V word waits at most one cycle.
A held token can therefore stall the input stream for at most 8 cycles, as a bank could in the
grades. A temporal row needs six beats of the input stream in 64 cycles, so the stall never
delays a row. The row period stays
ceil(K/16) x 64 cycles, 832 at K = 196 and 64 in temporal mode.

Floorplan
~~~~~~~~~

The memory row keeps the grades' place along the north edge and their data-flow order from west to
east: K0, K1, the score memory, V0, V1 and the corner turn. The six macros take 174.6 um of the
core's 308.3 um. A 256x256 macro carries its 256 read and 256 write pins on its west edge at a
0.144 um pitch, twice as dense as a bank of the grades, so a mirrored pair would put about 1,040
pins into one channel. Every macro of the derivative therefore faces west (R0) into a channel of its
own, which takes the 512 data pins of one edge, as a pair channel of the grades takes those of two
banks.

.. list-table::
   :header-rows: 1

   * - Macro
     - West edge (um)
     - Channel on its pin edge
   * - K0
     - 20.03
     - 18.9 um west strip, beside the input stream's pins
   * - K1
     - 67.28
     - 14.0 um
   * - Score memory
     - 112.54
     - 12.0 um, as in the grades
   * - V0
     - 152.33
     - 31.4 um
   * - V1
     - 199.58
     - 14.0 um
   * - Corner turn
     - 276.16
     - 43.3 um

The store channels are 2 um wider than the grades' pair channels, for the capture and select
registers, the hold cells of the memory inputs and a spare group inside the 1 um halos. What the
row leaves over is shared between V0's channel and the corner turn's. The band below the row is
68 um high and holds the units in the grades' order. The pins, the clock entry at mid-south, the
rails, straps and bumps are those of the 1.125 GHz grade, so the abstract view equals the grade's,
supply pins included. The spare groups stand on the grades' 21.6 um grid.
