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
