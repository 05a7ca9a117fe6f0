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
