Clean sign-off at RTL freeze
============================

``make clean`` and then ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from synthesis to GDS
on the frozen RTL (commit fd71ee7) with the outline fixed at 310.500 x 155.250 um, and ran the whole
sign-off and the project's own checks. The layout came out the same as run_3 (``runs/signoff.csv``
renewed with identical figures). The run took about 35 minutes, 23 of them in sign-off.

Verdict lines of the sign-off report::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  SIGNOFF PASS flambeau_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected items::

  slack setup/func/SS     0.030539 ns, u_vstore.rd_data[113] to u_pv_array.g_lane[14].u_lane.product[15]
  slack hold/func/FF      0.009667 ns, u_vstore.rd_data[89] to u_vstore.rd_data[88]/SI
  clocks port_skew/func/SS/core_clk   0.012553 ns (at most 0.04445); 0 of 809 port registers over
  clocks slew/func/TT     39.804 ps (at most 60)
  ir drop/VDD             2.7741 % (at most 3), 19.4 mV at u_corner_turn.u_ram.u_macro
  ir drop/VSS             2.5436 % (at most 3), 17.8 mV at u_softmax.u_score_store.u_macro

Notes printed by the checks: equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out;
rtl is not a full proof, since 659 of its 47,170 compare points rest on 20,000 random cycles; crossings
did not search the shift mode; power leaves out glitches and takes the memories' power from the limits;
three control mutants survived within the bar (17 of 20 caught), each shown unreachable from the ports
in runs/mutants.rst; drc ran on 103 of the die's 512
windows and does not judge 50,858 markers in the 14 rules that stock blocks break too; the memories are
black boxes with typical views only, so every figure that passes through them is an estimate.

The project's own checks run after it: the scan shift simulation passed on all 12 chains (1,262 to 1,263
flops each, 15,152 in all); the idle power, SLVT share and outline checks follow in the README.
