Flambeau-ATTN Interface
=======================

Flambeau-ATTN has one clock, one reset, an AXI4-Stream input and an AXI4-Stream
output of 256 bits each, two status outputs and the scan ports. This document
specifies everything that can be seen at these ports. The computation itself is
specified in *Flambeau-ATTN Specification*, section Numerics.

Ports
-----

Every port except ``rst_n`` is sampled or launched on the rising edge of
``core_clk``. Every stream port and both status outputs are driven or captured
by a register next to the pin. The budget is the external delay that the
surrounding logic may use, counted from the mean clock arrival at the block's
port registers. The minimum external delay is 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 16 36

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Use
   * - ``core_clk``
     - in
     - 1
     - south
     - 889 ps (func), 10 ns (shift); 800 ps (func) in the 1.25 GHz grade
     - The only clock.
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, synchronized inside
     - Active-low reset, see Reset.
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - 355 ps
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - 355 ps
     - Input beat accepted.
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - 355 ps
     - Input beat data.
   * - ``s_axis_tuser``
     - in
     - 2
     - west
     - 355 ps
     - Beat kind.
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - 355 ps
     - Last beat of a token or packet.
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - 445 ps
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - 445 ps
     - Output beat accepted.
   * - ``m_axis_tdata``
     - out
     - 256
     - east
     - 445 ps
     - Output beat data.
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - 445 ps
     - Last beat of a frame's run of tokens.
   * - ``done``
     - out
     - 1
     - east
     - 445 ps
     - One-cycle pulse at the end of a layer, completed or aborted.
   * - ``error``
     - out
     - 1
     - east
     - 445 ps
     - One-cycle pulse per error event.
   * - ``scan_en``
     - in
     - 1
     - south
     - 2 ns, shift mode
     - Scan shift enable, low in functional operation.
   * - ``scan_in``
     - in
     - 12
     - south
     - 2 ns, shift mode
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 12
     - south
     - 2 ns, shift mode
     - Scan chain outputs.

Both streams follow the AXI4-Stream protocol. A beat is transferred at a rising
edge where TVALID and TREADY are both high, and a source that has raised TVALID
keeps it and its data until the transfer. There is no TKEEP or TSTRB, and every
byte of a beat is valid. The output stream has no TUSER.

In the RTL, ``scan_in`` is not read and ``scan_out`` is tied low, because the
chains are inserted in the layout. ``scan_en`` must be low in functional
operation, since it forces every clock gate open. It is timed in the shift mode
with the scan ports' 2 ns budget, so that a change between shift and capture
settles at every scan flop and clock gate within one shift period, and the
block's Liberty models carry its setup and hold arcs.

Input stream
------------

Every input beat carries a kind in ``s_axis_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - TUSER
     - Kind
     - Beats
   * - 0
     - configuration packet
     - exactly one, with TLAST high
   * - 1
     - query token
     - two, TLAST low on the first and high on the second
   * - 2
     - key token
     - as a query token
   * - 3
     - value token
     - as a query token

A token holds 64 INT8 values (two's complement), one per head dimension. Byte
``d`` of a token (``d`` = 0 to 63) travels in beat ``d / 32`` (integer division)
at bits ``[8*(d mod 32)+7 : 8*(d mod 32)]``. The first beat therefore carries
dimensions 0 to 31 and the second beat dimensions 32 to 63.

Beats are grouped into packets by TLAST. A group is a good token only if it has
exactly two beats of one kind in 1 to 3, with TLAST low on the first and high on
the second. The handling of every other group is given in Errors.

Configuration packet
--------------------

A configuration packet is one beat of kind 0 with TLAST high. Its fields are
taken from ``s_axis_tdata``. All other bits are reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Bits
     - Field
     - Encoding
     - Legal range
   * - [0]
     - mode
     - 0 spatial, 1 temporal
     - both
   * - [11:8]
     - frames F
     - unsigned
     - 1 to 8
   * - [24:16]
     - patches P
     - unsigned
     - 1 to 256
   * - [47:32]
     - score scale
     - BF16
     - sign 0, exponent field 100 to 128
   * - [95:64]
     - output scale
     - FP32
     - sign 0, exponent field 104 to 150

The score scale thus lies between 2^-27 and just below 4, and the output scale
between 2^-23 and just below 2^24. A score scale of log2(e)/8 (BF16 0x3E39)
makes the engine's base-2 exponential the natural softmax of the scaled dot
product. A packet with any field outside its legal range is rejected (see
Errors) and changes nothing.

Token order
-----------

A layer consists of one configuration packet followed by exactly 3PF tokens in
the order below. The key count K of a query row is P in spatial mode and F in
temporal mode.

Spatial mode
~~~~~~~~~~~~

For each frame ``f`` from 0 to F-1, the stream carries P key tokens, then P value
tokens, then P query tokens, each in patch order. The queries of frame ``f`` are
attended over the keys and values of frame ``f``.

Temporal mode
~~~~~~~~~~~~~

Patches are processed in tiles of 16. Tile ``t`` (``t`` = 0 to T-1, with
T = ceil(P/16)) holds patches 16t to 16t+n-1, where n = min(16, P-16t), and has
nF keys, nF values and nF queries. Within a tile, patch ``p`` is numbered 0 to
n-1. Keys and values of a tile arrive frame-major (frame outer, patch inner),
and its queries time-major (patch outer, frame inner). The query of patch ``p``
and frame ``f`` is attended over the F keys and values of patch ``p`` in frames
0 to F-1.

The stream carries all keys of tile 0, then all values of tile 0. Then, for each
tile ``t`` in turn, come its nF queries, where query ``i`` of tile ``t`` is
followed by key ``i`` and value ``i`` of tile ``t+1``, counted in that tile's
frame-major order, while tile ``t+1`` has keys left. The remaining queries of tile ``t`` follow alone. Because a tile is never
larger than the one before it, the keys of tile ``t+1`` never outlast the queries
of tile ``t``. The last tile's queries arrive without interleaved tokens.

The following example shows a temporal layer with F = 2 and P = 20. There are two
tiles, tile 0 with patches 0 to 15 and tile 1 with patches 16 to 19. Q(p,f),
K(p,f) and V(p,f) name the token of global patch ``p`` and frame ``f``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Positions
     - Tokens
   * - 0 to 31
     - K(0,0) to K(15,0), then K(0,1) to K(15,1)
   * - 32 to 63
     - V(0,0) to V(15,0), then V(0,1) to V(15,1)
   * - 64 to 75
     - Q(0,0) K(16,0) V(16,0) Q(0,1) K(17,0) V(17,0) Q(1,0) K(18,0) V(18,0)
       Q(1,1) K(19,0) V(19,0)
   * - 76 to 87
     - Q(2,0) K(16,1) V(16,1) Q(2,1) K(17,1) V(17,1) Q(3,0) K(18,1) V(18,1)
       Q(3,1) K(19,1) V(19,1)
   * - 88 to 111
     - Q(4,0) Q(4,1) Q(5,0) and so on to Q(15,1)
   * - 112 to 119
     - Q(16,0) Q(16,1) Q(17,0) and so on to Q(19,1)

Output stream
-------------

Every query gives one output token of two beats, with the same byte positions as
an input token. Each output byte is an INT8 result.

In spatial mode the tokens leave in query order. In temporal mode the tokens of a
tile leave frame-major, that is for each frame 0 to F-1 the tokens of patches 0
to n-1 of that tile. In the example above the output is Q(0,0) to Q(15,0),
Q(0,1) to Q(15,1), Q(16,0) to Q(19,0) and Q(16,1) to Q(19,1), each as its result
token.

``m_axis_tlast`` is high on the second beat of the last token of each frame's
run. In spatial mode that is the token of patch P-1 of each frame, and in
temporal mode the token of the tile's last patch in each of the tile's frames.
TVALID may be low between any two beats, including the two beats of one token.

Done
----

``done`` is high for exactly one cycle per layer that ends, whether the layer
completes or is aborted. For a completed layer it is sampled high at one rising
edge, which lies 1 to 4 edges after the edge that transferred the layer's last
output beat. For an aborted layer it is sampled high at the edge after the abort
ends, as given in Layers and abort. A layer that is cut by reset gives no
``done``, and neither does an abort that reset cuts before its ``done`` is given.

A layer whose token order never completes (a lost token, say) and that no
configuration packet follows does not end, so it gives no ``done``. The cluster's
sequencer must therefore give up on a layer after a time-out of its own, and then
send a configuration packet or assert reset.

Release 1.2 gave no ``done`` for an aborted layer, and marked the end of an abort
with its error pulse alone.

Errors
------

``error`` is high for exactly one cycle per error event. Two events never merge
into one pulse, so ``error`` can be high in consecutive cycles, and the number of
cycles with ``error`` high equals the number of events. Beats and tokens are
judged when the engine takes them from its input buffer. With nothing held, that
is within a few cycles of the transfer, and the pulse is sampled within 16 rising
edges after the edge that transferred the beat completing the event.

A token can be held after it is taken: a query waiting for the prefetch
register, a second key or value while the write buffer is full, or a
configuration packet that is held or aborts a layer (Layers and abort). Behind a
held configuration packet the engine takes no beat from its input buffer, so the
beats that follow it are judged only after the ``done`` that ends the previous
layer, and each pulse comes within 16 rising edges after the later of that
``done`` and the beat's transfer. Behind a held query, key or value, the beat
that would complete a good token or a configuration packet waits, and so do the
beats after it. The beats ahead of it are taken and judged at once, so a group
among them that is not a good token gives its pulse as with nothing held, which
can be before the held token moves on. The pulse of an abort follows the rule
given in Layers and abort. The cluster latches the pulses, and an event is not
otherwise recorded in the block.

Beats are grouped and checked by the following rules, in this order.

1. A beat of kind 0 always starts a new packet. Any partial token before it is
   discarded, which is one event. The kind-0 beat is a configuration packet if
   its TLAST is high. With TLAST low it is rejected, which is one event, and
   grouping restarts with the next beat.
2. A group up to TLAST that is not a good token (a single beat, three or more
   beats, or beats of different kinds) is dropped whole, which is one event.
3. A good token of a kind other than the one the layer expects next is dropped,
   which is one event. So is a good token that arrives when no layer is active or
   after the layer's last expected token. A dropped token does not advance the
   token order.
4. A configuration packet with a field out of range is rejected, which is one
   event. The check is made when the packet is accepted, whatever the state of
   the engine.
5. A legal configuration packet is handled as given in Layers and abort.

A missing or extra token therefore shows as error pulses, and the layer ends at
the next configuration packet at the latest, so the engine never hangs.

Layers and abort
----------------

A legal configuration packet starts a layer when no layer is active, that is
after reset, after ``done`` or after an abort. It gives no error. The layer is
active from then until its ``done`` or its abort.

A legal configuration packet that arrives after the layer's last expected token
has been accepted is held. It takes effect after that layer's ``done``, as a
normal layer start, with no abort and no error. At most two beats that follow it
are transferred into the input buffer, and TREADY is then low until that
``done``.

A legal configuration packet that arrives while a layer is active and its token
order is incomplete aborts that layer. This holds even if the layer has received
no token yet, so two configuration packets in a row give one abort. The abort
flushes every pending row and queued output, with one exception. A token whose
first beat has been offered on ``m_axis`` is finished, because TVALID is never
withdrawn, and its second beat follows. Exactly one error pulse is given for the
abort. The new layer starts when the abort ends, and the abort's error pulse still
comes before the new layer's first output beat is offered. Meanwhile the packet
waits as a held one does. At most two beats that follow it are transferred into
the input buffer, and TREADY is then low until the abort's ``done``.

The abort ends at the first edge at which its flush is complete and the output
register and its skid slice are both empty, so after the aborted layer's last
output beat has been transferred. ``done`` is sampled high at the next edge (edge
D). That is at least 2 edges after the edge that transferred the aborted layer's
last output beat, and before the new layer's first output beat is offered, so
``done`` marks the boundary between the two layers' output for an abort as for a
completed layer. The abort's error pulse is sampled at least 2 edges after edge D,
so a handler that reads the error latch on ``done`` must wait for it. Error events
completed earlier keep their pulses, one per cycle, and the abort's pulse may
follow them. With N error pulses still due at edge D, that is, events completed
before edge D whose pulses had not been sampled by then, the abort's pulse is
sampled at the latest at edge D + 2 + N. The frame that the abort cuts ends
without TLAST. The aborted layer's output is a prefix of its full output in whole
tokens, and its length is not specified.

In release 1.2 the abort ended in the same way but gave no ``done``, and its error
pulse alone marked the boundary between the two layers' output.

Reset
-----

``rst_n`` may change at any time. It is synchronized to ``core_clk`` by two
flops, and both its assertion and its release take effect on clock edges, so the
clock must run during reset. The synchronizer gives two resets: an early reset
that clears the handshake registers (``s_axis_tready``, ``m_axis_tvalid``), and
the main reset of every other control register, which follows one cycle later.
Both are released on the same edge. ``rst_n`` must be held low for at least four
``core_clk`` cycles, so that the main reset lasts at least three cycles and
reaches, through the clock gates that it forces open, every register that it
clears.

Counting from the first rising edge at which ``rst_n`` is sampled low as edge 1,
the early reset is asserted after edge 3 and the main reset after edge 4. A
transfer on either stream may still take place at edges 1 to 4, while the logic
behind the port is not yet in reset. From edge 5 on, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and from edge 6 on ``done`` and ``error`` are low,
until the release described below. So no transfer is accepted or offered by
logic that is in reset. Everything in flight when the main reset acts is
discarded: partial and complete tokens, beats taken at edges 1 to 4, rows,
queued output, a held configuration packet and pending error events. An output
token whose first beat has been transferred gets no second beat, and the layer in
progress gives no ``done``. An error pulse or a ``done`` that was due but not yet
given is lost, so an event completed within 16 cycles before reset may give no
pulse.

Counting from the first rising edge at which ``rst_n`` is sampled high as edge 1,
both resets are released after edge 3. The earliest transfer on either stream is
therefore at edge 5. After reset the engine is idle and expects a configuration
packet. A source may offer its first beat in the first cycle after ``rst_n``
rises. The beat waits until ``s_axis_tready`` is high, as in Idle and wake, and
no beat is lost. Edge 4 is the first edge of idle, so such a beat is transferred
at edge 6 at the latest.

The block has one clock domain, so a reset always resets the whole block.

Idle and wake
-------------

The engine is idle when no layer is active, no token is partly received,
``done`` is low, the output register is empty, the input register is empty and
no error pulse is pending. It then closes its root clock gate while
``core_clk`` keeps running, and ``s_axis_tready`` is low for as long as the gate
is closed.

If the first rising edge at which ``s_axis_tvalid`` is high during idle is edge
``n``, the wake register is set at edge ``n``, the root gate opens at edge
``n+1``, ``s_axis_tready`` is high after edge ``n+1``, and the beat is
transferred at edge ``n+2``. A beat that arrives while the gate is closing is
taken in the same way, and no beat is lost. ``done`` has always fallen before the
gate closes.

Shared resources
----------------

The table lists every place where two requests can meet on one address, port or
buffer, and the outcome. Where a row is said to wait, it waits at its start, so
no stall ever reaches the middle of a row. Store addresses are given in
*Flambeau-ATTN Specification*, section Memories.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Resource
     - Requests that meet
     - Outcome
   * - K store bank (each of four)
     - score-pass read and buffered key write in one cycle
     - The read wins. The write stays in the write buffer and takes a later
       cycle in which the bank has no read. The four banks of one token may be
       written in different cycles.
   * - V store bank (each of four)
     - PV read and buffered value write in one cycle
     - The read wins, as for the K store.
   * - K store macro of the memory derivative (each of two)
     - score-pass read of chunk 2m or 2m+1 and buffered key write in one cycle
     - The read wins. The word waits in the write buffer for a cycle in which
       the macro has no read. The two words of one token may be written in
       different cycles. In temporal mode a macro is read in at most 16 of
       every 64 cycles, in runs of at most 8, so the word waits at most 8
       cycles. In spatial mode the two never meet.
   * - V store macro of the memory derivative (each of two)
     - PV read of chunk 2m and buffered value write in one cycle
     - The read wins. The read of chunk 2m+1 in the next cycle uses no macro,
       so the word is written in that cycle at the latest.
   * - V store hold register of the memory derivative
     - upper half of chunk 2m's word against the read of chunk 2m+1
     - The hold register takes the upper half with chunk 2m's capture and
       answers chunk 2m+1's request in the next cycle, before it is loaded
       again.
   * - Shared write buffer (one token)
     - a key or value token arrives while the buffer still holds one
     - ``s_axis_tready`` is low until the held token has been written. Only the
       second held token stalls the stream.
   * - K store in spatial mode
     - keys of frame f+1 against reads of frame f
     - The keys of frame f+1 are not written before the score pass of frame f's
       last row has issued its last K read.
   * - V store in spatial mode
     - values of frame f+1 against reads of frame f
     - The values of frame f+1 are not written before the PV pass of frame f's
       last row has issued its last V read.
   * - K and V store halves in temporal mode
     - tile t+2 against tile t, which use the same half
     - The keys (values) of tile t+2 are not written before tile t's last row has
       issued its last K (V) read.
   * - K and V stores against a row start
     - a row against keys or values not yet written
     - A row starts only when every key and value token that it reads has been
       written to all four banks, or to both macros in the memory derivative.
   * - Query prefetch register
     - a query token arrives while the prefetch register is full
     - ``s_axis_tready`` is low until the next row starts and takes the query.
   * - Transpose array
     - writing the next block against reading the current one
     - The next block is written, in the other orientation, into the lines that
       have just been read, so a line is never overwritten before it is read.
   * - PV accumulators
     - end of one row against the first product of the next
     - The accumulators move to a holding bank and restart in one cycle, so the
       next row's first product starts a new sum.
   * - Score store
     - score write of row r and PV-pass read of row r-1 in one cycle
     - The write wins. The reads run ahead through a two-word prefetch, so the
       PV pass never waits.
   * - Corner turn port
     - result write and output read in one cycle
     - The write wins and the output read is issued in a later cycle. The
       two-entry output skid buffer covers the gap, so requantization is never
       stalled.
   * - Corner turn space in temporal mode
     - a row of tile t against the unread token in its slot of tile t-2 (F of 4
       or less) or tile t-1 (F of 5 to 8)
     - The row starts only after both words of that slot have been read.
   * - Corner turn space in spatial mode
     - a row against the 128-token ring
     - The row starts only while fewer than 128 started rows have not been read
       completely.
   * - Output skid buffer (two entries)
     - output read against ``m_axis_tready`` low
     - A read is issued only when the skid buffer has room for its word. A
       stalled output stream stops the reads first, then the row starts, and
       finally the input stream. No data is lost.
   * - Requantization holding banks
     - a row's accumulators against the previous row's conversion
     - The accumulators move to the free bank. With two banks and at most 64
       cycles of factor latency, a bank is always free at the end of a row.
   * - Packet grouping
     - configuration beat against a partial token
     - A kind-0 beat always starts a new packet. The partial token is discarded
       with one error event.
   * - Active layer
     - legal configuration packet
     - Abort if the layer's token order is incomplete, held until ``done`` if it
       is complete.
   * - Abort
     - flush against an output token whose first beat has been offered
     - The token is finished, and the abort's ``done`` and error pulse follow its
       last beat.
   * - Abort
     - flush against buffered tokens, the query prefetch, started rows and
       queued results
     - All are discarded.
   * - ``error``
     - several events in one cycle, or events during an abort
     - Each event gets its own pulse in its own cycle. The order of pulses is
       free, since they cannot be told apart at the port.
   * - ``done`` and ``error``
     - both due in one cycle
     - They are independent and may be high in the same cycle, except that the
       abort's own error pulse comes at least 2 cycles after the abort's ``done``.
   * - Root clock gate
     - gate closing against a beat arriving
     - ``s_axis_tready`` is low while the gate is closed, and the beat is taken
       by the wake sequence.
   * - Reset
     - reset against any transfer
     - As given in Reset.
