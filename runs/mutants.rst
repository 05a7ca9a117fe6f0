Mutants and coverage
====================

The first mutant run could not start: with no mutant on, every run failed on the RTL as the mutant
check's front end reads it. Each result beat had the right byte 0 and zeros elsewhere. Swapping one unit
at a time for its front-end netlist isolated ``requant``, whose indexed part-select
``res_data[8*r4_index[4:0] +: 8]`` was read back with a negative offset that the bench simulator evaluated
wrongly. Writing the bytes under index compares (commit fd71ee7) is the same function, and the check then
ran.

=======================  ==============  ======
Draw                     Caught          Bar
=======================  ==============  ======
All modules              30 of 30        26
Control logic            17 of 20        14
=======================  ==============  ======

The three survivors were each applied by hand to a scratch copy of the RTL, and all eleven runs still
passed. Reading the RTL gives the reason in each case.

- 100, ``score_array.sv:130``, ``accept`` stuck at 1 in the load of ``key_stride16``. The register is
  read only through key addresses of an active block, and its source changes only when a query of a new
  layer is taken, which happens only after ``done`` or a flush, with no block running.
- 102, ``softmax.sv:141``, the row-end condition of ``row_vbase`` inverted. It differs only if the next
  group arrives within about six cycles of a row's last score. Spatial rows always have a base of 0 and
  temporal rows are one group, 64 cycles apart.
- 103, ``layer_ctrl.sv:348``, reset and layer start dropped from the clear of ``kv_wr_valid``. A reset
  point in the ``reset`` run forces ``kv_wr_valid`` high with the buffer full at reset, but the buffer's
  own reset raises ``kv_wr_ready`` inside the reset and clears ``kv_wr_valid`` before release; at a layer
  start it is already 0, since an abort clears it.

Coverage reached 100% of lines (1,200) and branches (533) with no exclusion, after one case was added: a
six-beat broken token in the ``errors`` run, for the one branch (``axis_in.sv:127``) left uncovered.

Release 1.4
-----------

The clock gates of release 1.4 turned 49 load enables into gate enables, which changed the draw. On
the RTL of release 1.4 the bench caught 29 of 30 mutants over all modules and 18 of 20 in the control
logic (bars 26 and 14; run ``ci_1_4``), with coverage at 100% of lines and branches. The sites of
survivors 100 and 102 above became gate enables, and the mutants drawn on them were caught.

- 9 (all modules), ``requant.sv:299``, ``r3_product[14]`` stuck at 1.
- 102 (control), ``layer_ctrl.sv:370``, reset and layer start dropped from the clear of
  ``kv_wr_valid``; this is survivor 103 above, at its new line.
- 109 (control), ``score_array.sv:269``, ``rst || flush`` dropped from the clear of ``mac_valid``.

Survivors 9 and 109 are new draws, not new holes: each was applied by hand to the RTL of release 1.3,
and all twelve runs of the bench passed there too. The bench is locked, so no run was added for them.

Release 1.5
-----------

The bench allows twelve runs and its run table names the cases, so a new case can only be a random
case under a new seed. Case ``random_3`` holds the layers of ``random_2`` and three small layers after
them, and the run ``+test=random +seed=3`` takes the place of ``+test=random +seed=2`` in both design
descriptions. Every existing case file is written again byte for byte.

- 9, ``requant.sv:299``, ``r3_product[14]`` stuck at 1. The bit is part of the kept result only at an
  output shift below 15, which needs an output exponent near 150, and there every nonzero
  accumulator saturates; at larger shifts it only breaks exact rounding ties. The new layers (output exponents 146 to 150) have value tokens that are zero in some
  dimensions, so those outputs are exactly zero and the stuck bit makes them nonzero. With the
  mutant applied by hand to a copy of the RTL, the run ``random,seed=3`` failed in the bench
  simulator at layer 7, beat 0 (byte 0 gave 7f for 00); the true RTL passed all twelve runs, and the
  mutant still passed ``random,seed=2``.
- 102, ``layer_ctrl.sv:370``, and 109, ``score_array.sv:269``, changed nothing in the twelve runs with
  the mutant applied by hand. Each was taken to a sequential equivalence of its unit with and
  without the mutant, from a start of zeros, by ``make mutant-proofs`` (``scripts/mutant_proof.py``
  and the units in ``tests/proofs/``): a miter of both copies, signal correspondence, then property
  directed reachability. Clock gates are read as load enables with the test enable at 0, and the
  macros are cut out, their pins compared under their enables and their read data left free. Both
  proofs are undecided, so both mutants stay survivors.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit and what it compares
     - Verdict
   * - ``102``
     - ``layer_ctrl``, ``kv_write_buffer`` and both ``kv_store``; every output, the macro pins, and
       the write handshake as the input slice reads it. The main reset lasts three cycles at least,
       as the interface's four cycles of ``rst_n`` give, and ``tok_valid`` is low after a reset edge.
       One free bit stands for each bit of the written token, which reaches neither the control
       nor another bit.
     - undecided after 900 s, at frame 23 of the search
   * - ``102_buffer``
     - the same without the stores, with the token register compared while a bank is pending
     - undecided after 900 s, at frame 18 of the search
   * - ``102_short_reset``
     - the same as ``102`` with resets of one cycle
     - differs in frame 4, in 1 s
   * - ``109``
     - ``score_array``; every output, with the scores only in the cycles of ``grp_valid``, the only
       cycles in which the softmax loads them
     - undecided after 800 s, at frame 66 of the search; ABC's combined engine was undecided after 490 s
   * - ``109_mac_last``
     - the same with the clear dropped from ``mac_last`` instead
     - not run: building the score unit's miter takes about 16 minutes

The mutant of ``102_short_reset`` is the mutant of 102, so under a reset shorter than the interface
allows it does change an output of the unit, and any proof of 102 has to lean on the reset's
length. With three cycles of reset no difference was found, which agrees with the reading above but
proves nothing. A first attempt at 102 with the whole token was undecided after 600 s at frame 15.

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.125 GHz (run ``mut``)
     - 1.25 GHz (run ``mut_1g25``)
     - Bar
   * - All modules
     - 30 of 30
     - 30 of 30
     - 26
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14

Both runs were ``--only lock,design,bench,coverage,mutants``. Coverage stayed at 100% of lines
(1,174) and branches (454). The lock check failed in both, since the branch then lacked the
derivative's locked limits file and had added a line to the locked README of ``tests/cases``; the
README is back to its locked copy, the case is described here and in the generator, and
``signoff lock`` passes on main. The derivative shares ``design.json`` with the 1.125 GHz grade; its
own run of the same checks (``make bench-compact``) passed the bench (15 of 15), coverage and
mutants with the same survivors.

Release 1.8
-----------

The proofs of release 1.5 started both copies from zeros, so a mutant that drops a reset term could
not differ in them: the register that the dropped term must clear never held anything else. They
are replaced. Each proof now starts both copies from one arbitrary state, in which every register
and memory word has a free value that is the same in both copies. The main reset is applied for the
first three cycles, as the interface's four cycles of ``rst_n`` give, and the unit's outputs are
compared from the fourth cycle on. The macro pins are compared in every cycle. ``make
mutant-proofs`` runs the seven proofs below in 153 s, against about 80 minutes before, and fails on
any verdict other than the expected one.

Each proof has four steps, all on the SMT engine with z3, since the score proof covers the lane
accumulators (Yices decides nothing here):

- base: a bounded search of five cycles from the start, in which every invariant must hold once
  the reset has ended;
- step: from any state after the reset that meets the invariants, they hold in the next cycle
  (one-step induction, run on the task's model alone, because the task's own base case is empty);
- miter: the outputs and macro pins are equal, with the invariants assumed (induction of depth 2);
- reach: under the same assumptions the unit still does work after the reset, which rules out
  assumptions that contradict each other (a value token taken by the write buffer in ``kv_unit``,
  a key read in ``score_unit``, within 24 cycles).

A proof is "proved" only when all four pass. Where it does not close, a bounded search of 24
cycles looks for a difference, and "differs" needs a trace from that search. Each step is bounded
at 900 s. Anything else is "undecided" and fails the rule.

The invariants are in the miter files, ``tests/proofs/kv_miter.sv`` and
``tests/proofs/score_miter.sv``. The first invariant of each is generated from the unit's
netlist. It says that every register is equal in both copies except the few that the mutant can leave unequal,
which the script lists. The others relate those registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers left unequal
     - Invariants that relate them
   * - ``kv_unit``
     - ``kv_wr_valid``, the write buffer's token register ``wr_addr`` and ``wr_data``, the
       stores' ``macro_addr``
     - ``kv_wr_valid`` differs only in a cycle of reset that follows another, with
       ``kv_wr_ready`` high in both copies; a cycle after a reset has the buffer ready and empty,
       and ``rst_run`` is 0 after a cycle without reset; ``kv_wr_ready`` is high exactly when no
       bank is pending; in the abort state ``kv_wr_valid`` is low; the token register is equal
       while a bank is pending or a macro is written, and a macro's address while it is enabled
   * - ``score_unit``
     - ``mac_valid``, the 16 lane scores
     - a monitor ``first_pending`` is set by a reset or flush and cleared by the first byte of a
       group; ``mac_valid`` differs only while it is set, with ``mac_valid`` and ``lane_active``
       low in the design; the scores are equal while it is clear; while it is set no group ends,
       and the block, wait and lane stages hold at most the first block of a row, at chunk 0 and
       in the phases that lead to that first byte; ``row_ready`` is high only in phase 15 with no
       block running or the last block

Both units keep release 1.5's models. In ``kv_unit`` a reset that rises lasts at least
``RESET_CYCLES`` cycles, ``tok_valid`` is low after a reset edge as the input slice clears it, and
one free bit stands for each bit of the written token. Every other input of both units is free
and shared by both copies, so a later reset of any length and a flush in any cycle are covered in
the score unit. Three parts are cut, each to a free value that is taken as equal in both copies:

- The macros' read data. Both copies start with the same contents and drive the same pins, which
  the proof compares from the first cycle, so the same macro reads the same data in both.
- The transpose array's key bytes. The array is loaded from the shared read data under
  ``shift`` and ``vertical``, which come from the array control pipe outside the mutant's fan-out,
  so they are equal in every cycle from the equal start, and the array feeds only the lanes. The
  cut also removes the 256 write ports whose build took 16 minutes.
- Each lane's product, equal in both copies wherever its key and query bytes are. The multiplier
  is a function of its two bytes, so every behaviour of the real pair is one of the cut pair. The
  accumulators are kept whole.

The memory derivative's store checks, in its own source, that an odd V chunk follows its even chunk.
The check reads only the PV unit's reads, which are free here, so it is taken out of both copies
and no logic goes with it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Build and mutant
     - Expected
     - Verdict and time (base, step, miter and reach, or search)
   * - ``102``
     - grades' source (also the compact derivative's), ``layer_ctrl.sv:370``, ``rst | act_start``
       dropped from the clear of ``kv_wr_valid``
     - proved
     - proved, 3 s, 4 s, 3 s, 5 s (cycle 9)
   * - ``102_kv256``
     - memory derivative's source with ``FLAMBEAU_KV256``, its write buffer's grants and the
       ``kv_store_wide`` stores, the same mutant
     - proved
     - proved, 3 s, 8 s, 3 s, 4 s (cycle 9)
   * - ``102_buffer_reset``
     - grades' source, ``kv_write_buffer.sv:76``, ``rst`` dropped from the clear of the bank state
     - differs
     - differs at cycle 3, base fails in 3 s, search 3 s
   * - ``102_buffer_reset_kv256``
     - memory derivative's source, the same mutant
     - differs
     - differs at cycle 3, base fails in 3 s, search 3 s
   * - ``102_short_reset``
     - grades' source, mutant ``102`` under resets of one cycle
     - differs
     - base passes in 3 s, step fails in 6 s, differs at cycle 8 in the search (5 s)
   * - ``109``
     - ``score_array.sv:270``, ``rst || flush`` dropped from the clear of ``mac_valid``; the
       score unit has no define, so this covers all four levels
     - proved
     - proved, 2 s, 10 s, 2 s, 42 s (cycle 20)
   * - ``109_lane_reset``
     - ``score_array.sv:215``, ``rst`` dropped from the clear of ``wait_active`` and
       ``lane_active``
     - differs
     - differs at cycle 8, base fails in 2 s, search 4 s

Both survivors are therefore decided in every build: proved equal at the unit's outputs under the
assumptions above, with the reset of at least three cycles that the interface gives. In 102 the
mutant's ``kv_wr_valid`` can stay high only into the second cycle of a reset, where the buffer's
own reset has raised ``kv_wr_ready``, which clears it. Its other dropped term, ``act_start``, can
never meet a high ``kv_wr_valid``, since a token is judged only while it is low and the abort state
holds it low. In 109 the extra ``mac_valid`` after a reset or flush adds one product to the lanes
that are on, and the first byte of the next group replaces every lane's score before any group
ends. No proof found a difference under a legal reset, so no case was added and the bench's runs
are unchanged.

The two companions that drop a reset term from the write buffer and from the lanes' stage
(``102_buffer_reset``, ``109_lane_reset``) differ only because the start is arbitrary; from zeros
they would pass. Release 1.5's companion ``109_mac_last`` is replaced by ``109_lane_reset``,
because its difference needs a flush in the last byte of a group, about a hundred cycles after the
reset, beyond the 24-cycle search. Release 1.5's ``102_buffer`` (the unit without its stores) is
not kept, since ``102`` now closes with the stores.

The checks were also seen to fail on weakened invariants and on a cover that cannot be reached. Without the relation of the two copies'
``kv_wr_valid``, the step of ``102`` fails at once. Without "the wait stage with the first block
past phase 3 has the lane stage active", the step of ``109`` fails in 3 s. Both proofs are then
undecided, and ``make mutant-proofs`` with the weakened ``109`` exits with an error. A cover of a
token released in a cycle after a reset, which the input slice never allows, left ``reach``
failing and ``102`` undecided.

Three attempts on the score unit were stopped before the form above, because none was converging.
Induction of depth 5 across the reset phase with the real multipliers had not answered after
7 minutes, with three of its five depths done. Property directed reachability on the same miter
was at frame 43 after 220 s, with its clause count still growing. One-step induction with the real
multipliers ran 8 minutes without an answer. Splitting off the base and cutting the products gave
a step of 7 to 10 s.

Release 1.9
-----------

The RTL of release 1.9 changes the corner turn and the input slice, so sign-off draws another set
of mutants. In the record run of the 1.125 GHz grade (``record_1_9``) the bench caught 30 of 30 in
the whole draw and 19 of 20 in the control draw. The one survivor, 103, is
``rtl/layer_ctrl.sv:370`` with ``rst | act_start`` stuck at 0 in the logic of ``kv_wr_valid``, the
change that proof ``102`` covers. The draw takes no mutant of ``mac_valid``, so proof ``109`` has
no survivor behind it in this release and is kept for the unit. ``make mutant-proofs`` gave the
seven expected verdicts on the new RTL (144 s), since neither change touches the units that the
proofs compare, and ``tok_valid`` still falls at a reset edge.

After release 1.10: the clear of ``prob_valid``
-----------------------------------------------

A one-line fault given from outside the sign-off draw, ``rtl/softmax.sv:757`` with
``prob_valid <= 1'b0;`` on ``rst || flush`` taken out, passed all twelve runs of the bench. With the
fault, ``prob_valid`` keeps its value through a flush or a reset, while every stage behind it is
cleared. If the register then holds a row's last probability (``prob_last`` high), the next cycle
starts a row end that no layer owns: V reads, ``sum_valid`` and, four banks later, ``acc_valid``,
which give an output beat ahead of the next layer's. If it holds any other probability, the RTL
of the PV array and the row sum adds one product and one term that the next row's first
probability clears, so no output should change; this was read, not proved, and the two resets
below that met such a probability passed with the fault.

Why no run caught it. A probe in a scratch copy of the RTL (a display of ``prob_valid``,
``prob_last``, ``flush`` and ``rst`` at each edge) found no abort in the twelve runs whose flush met
``prob_valid`` high. Two resets of the ``reset`` run met it high, both inside a row (``prob_last``
low). A row's last probability is registered in one cycle of the row, and a row takes 64 cycles or
more. An aborting packet is judged only once the input's last query or key or value has been taken
(``eval`` in ``layer_ctrl`` waits for ``q_wr_valid`` and ``kv_wr_valid`` low), so the abort's cycle
follows the engine, and the aborts of the existing cases all fall between row ends.

How the new case reaches it. Scratch cases of aborted layers, one layer shape and cut point each
(not committed), measured the cycles from the last row end to the flush with the same probe:

- a spatial layer of one frame cut after half its queries: 2 to 3 cycles at 22, 38 and 54
  patches, and the flush falls just before the row end at 23, 39 and 55;
- the same cut 0 to 4 input beats later (beats of a broken token in front of the packet): the same
  distances, since the packet waits for the last query's write;
- a temporal layer of 7 frames and 20 patches cut after a query of tile 0 and the key that follows
  it: 0 in 3 of 3 cuts;
- a spatial layer of 2 frames and 23 patches cut after frame 0's queries and frame 1's first key:
  0 in 25 of 25 tries, over five seeds of the random run and two orders of the layers around it.
  The packet waits for the key's write, whose cycle the store's reads set.

Case ``random_3`` takes eight of the last kind after its layers, each aborted by the packet of a
layer of one frame of two patches, which then completes (``model/gen_cases.py``). The case has
7,782 input beats (the bench holds 8,192) and 2,580 output beats, of which 64 are the aborted
layers' optional beats. The layers before the new ones are those of release 1.5.

Results, with the case of commit 2afb50d:

- Probe on ``+test=random +seed=3``, in the grades' source and the memory derivative's: each of the
  eight flushes met ``prob_valid`` and ``prob_last`` high.
- The fault applied to a copy of the RTL, every run of the bench, in the project's simulator and in
  a build of the bench with the command and options of sign-off's bench: ``random,seed=3`` fails at
  cycle 78,294 on layer 11, beat 0, the small layer behind the first new abort (byte 0 gave 79 for
  80), in both sources; the other eleven runs pass.
- Sign-off's function checks (``make bench``, ``--only lock,design,bench,coverage,mutants``) on the
  RTL, each in its own build folder: SIGNOFF PARTIAL with every check run passed, in the 1.125
  GHz grade, the memory derivative, the 1.25 GHz grade and the compact derivative. In all four:
  bench 15 of 15, coverage of every line and branch (1,174 and 454; 1,181 and 460 in the memory
  derivative), mutants 30 of 30 in the whole draw and 19 of 20 in the control draw, the survivor
  being 103 as in release 1.9. The run ``random,seed=3`` took 2.1 s of its 8 s (1.125 GHz).
- ``make fault-catch`` applies the fault to a copy of the RTL and requires ``random,seed=3`` to fail
  on an output beat; CI runs it in the grades' source and the memory derivative's. It was seen to
  fail with release 1.10's ``random_3``, where the fault passes, with a line that does not hold the
  fault's text, and with a failure message that the run does not give.

What this does not cover:

- The case meets the row end through the engine's latencies. A change of the RTL that moves them
  can move the flush off the row end; ``make fault-catch`` then fails, and the case's cut points
  must be found again.
- The same fault through a reset, in the cycle that holds a row's last probability, is reached by
  no run: the bench's reset plans belong to the ``reset`` and ``aborts`` runs of the locked
  testbench and cases, and the random runs take none. It does show at the ports. A scratch copy of
  the testbench (not committed) gave two scratch cases 32 reset points each, a spatial layer of one
  frame of 16 patches cut in its last query and reset 100 to 163 cycles after its last beat, with
  no input gaps and the receiver always ready. One of the 64 resets came in the cycle of a row's
  last probability; with the fault, the layer behind it failed on its first output beat, whose
  bytes were unknown, and the RTL passed both cases. No committed run covers this path, and the
  locked testbench cannot take the plans it needs.
- The fault is not in sign-off's draw, which picks its own mutants; its figures above do not
  include it.
