Flambeau-ATTN Design Review
===========================

Before design work the plan was reviewed against the requirements by reviewers
who had no part in it. Each finding below was shown with a concrete failing
case, and the plan was fixed as listed. The covering runs are testbench runs or
flow runs, by name.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Spatial, F = 2. Frame 1's keys overwrite frame 0's before its last row
       has read them (P = 196), and its values likewise (P = 16).
     - high
     - Next frame's keys and values are held until the current frame's last score
       and PV passes have read the store. The gap between frames is stated.
     - frames
   * - R2
     - Temporal, F = 8, P = 48. Loading one tile ahead overwrites the half still
       in use, and holding it costs 68 cycles per row.
     - high
     - Queries of tile n interleave with keys and values of tile n+1, a half is
       written only after its last read, one shared write buffer, masked key rows
       not read.
     - temporal
   * - R3
     - At 15 lanes a 196-key row takes 896 cycles, above the 832-cycle target.
     - medium
     - ``LANES`` fixed at 16. A different count would derive the throughput target
       again.
     - first synthesis
   * - R4
     - The first beat after idle is accepted while the root gate is closed and is
       lost.
     - high
     - TREADY is low while the gate is closed, and a wake register opens it.
     - idle
   * - R5
     - At 64-cycle rows the next row overwrites the holding bank before the
       factor latency has passed.
     - high
     - Two holding banks, factor latency of at most 64 cycles.
     - short_rows
   * - R6
     - Port registers at different gating depths are 60 to 80 ps apart, against
       5% of the period.
     - medium
     - Every port register sits exactly one gate below the clock root, outside
       the root gate.
     - first full pass
   * - R7
     - 1,412 macro inputs with a 55 ps hold check and scan-shift hold need more
       cells than budgeted, and the flops were undercounted.
     - medium
     - 10,000 hold, repair and tree cells, row space in the macro channels, macro
       clock pins on the register tree, about 12,500 flops.
     - first full pass; the 55 ps check (50 ps and the 10% derate) is timed
       at setup and hold from release 1.9, and was timed at 50 ps before
       (``runs/release_1_9.rst``)
   * - R8
     - Spatial, P = 196, one key missing. The layer never completes and the next
       configuration waits forever.
     - high
     - Tokens framed by TLAST and dropped whole, a configuration packet aborts an
       incomplete layer, one error pulse per event.
     - errors
   * - R9
     - After a long output stall, output reads that always win starve
       requantization.
     - high
     - Result writes win in the corner turn, score writes win in the score store,
       reads wait or prefetch.
     - backpressure
   * - R10
     - ``rst_n`` falls with TVALID high and a beat is accepted by logic in reset.
     - medium
     - An early reset clears the handshake registers, and everything in flight is
       discarded.
     - reset
   * - R11
     - The root gate closes with ``done`` high, which then stays high.
     - medium
     - Idle is reported only after ``done`` has fallen and the output slice is
       empty.
     - idle

A second reading of the fixed plan found four more cases, which were fixed in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A configuration packet right after a layer's last token aborts that layer.
     - high
     - The packet is held until that layer's ``done``.
     - back_to_back
   * - S2
     - A truncated token swallows the configuration packet that follows it.
     - high
     - A kind-0 beat always starts a new packet.
     - errors
   * - S3
     - The corner turn's room check lets a new tile overwrite unread results.
     - high
     - Per-slot reservation in temporal mode, started rows counted in spatial
       mode.
     - backpressure
   * - S4
     - After an abort the receiver cannot tell where the new layer's output
       begins.
     - medium
     - The abort's error pulse comes after the old layer's last beat and before
       the new layer's first, and ends the unfinished frame.
     - errors

Writing the specification and the first clock tree found three more cases in
the plan's clocking and reset, which changed the reset synchronizer and the
wake register. The changes were read against the same cases before the RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - With an asynchronously asserted reset, both resets rise together and a
       beat handed over at the first edge after ``rst_n`` falls is taken by logic
       already in reset, which is R10's case again.
     - medium
     - A two-flop synchronous synchronizer. The early reset asserts one cycle
       before the main reset, so the handshake registers are low before any
       logic enters reset, and both release together.
     - reset
   * - S6
     - The kit has no scan flop with an asynchronous reset, so the synchronizer's
       flops would stay off the chains against the plan's full scan.
     - low
     - The same synchronous synchronizer, whose flops are scan flops.
     - scan shift check, first full pass
   * - S7
     - The wake register samples ``s_axis_tvalid`` on the free clock, a port
       register at a gating depth other than the rest, which is R6's case.
     - medium
     - The wake register sits on the always-enabled west gate with the other
       west port registers.
     - first full pass (port skew 12.6 ps at SS)

The breakdown of the signed-off layout's 7,402 hold cells by endpoint found
three cases in the clock plan, and the static drop of the first feed plan found
one in the power grid. The changes were read against the same cases before the
layout was rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S8
     - Each macro is clocked one tree level down, like its nearest register, and
       so 25 to 30 ps after the registers that write it. With the 50 ps hold
       check, its 1,057 inputs took 2,576 hold cells.
     - medium
     - Each macro's clock buffer joins the tree one level higher, beside the tree
       buffer that it joins there. Placed at the macro, its wire slowed every
       sink of that net and doubled the skew.
     - hold repair record, attempts 1 and 3
   * - S9
     - The PV chunk accumulators pass their sums to the requant banks through one
       inverter. Below the two groups' common clock point the OCV derates leave
       these 959 transfers a few picoseconds short of the hold margin at FF.
     - low
     - A BUFx4 ahead of each of the 64 chunk gates clocks the accumulators one
       buffer later than the banks.
     - hold repair record, attempt 4
   * - S10
     - Each scan chain took its clock leaves in the order in which it first
       reached them, so that a hop between leaves often ran from an early clock
       to a later one (600 hold cells).
     - low
     - Each chain takes its leaves from the latest clock arrival to the
       earliest.
     - hold repair record, attempt 1; scan shift check
   * - S11
     - With each rail's bumps on a 50 um grid, each moved to the nearest M9
       strap of its rail, a bump can sit up to 20 um from the nearest crossing
       M8 strap of its rail, and the 1.6 um M9 strap carries its current that
       far. The drop at the score memory was 3.17% on VDD and 3.08% on VSS.
     - medium
     - M8 and M9 straps 2.0 um wide at 10.8 um per rail, so that an M8 strap of
       each rail runs under every bump's pad. No change on M5 to M7.
     - power grid record; ir check of the release run

The plan's section on the 1.25 GHz speed grade, both limits files and the
records of release 1.0 were read in one more round, against the budgets and at
mode changes. No fault was found in the grade's limits. The plan was fixed as
listed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 800 ps the V store read into a PV lane's product register misses by
       17.6 ps in sign-off. Its launch and capture clocks are a few picoseconds
       apart before derate; the 34 ps between them in the report is the 5%
       derate on 140 ps of tree below their common buffer, so a tree change
       gains about 5 ps.
     - high
     - The cycle at 800 ps is derived (about 700 ps after uncertainty and
       derates). The multiplier stage must give up about 25 ps plus the margin
       that repair needs, so the grade is synthesized and repaired at 800 ps
       and tree changes are judged after the tree is built.
     - path classes at placement, after the tree and routed
       (``make path-classes``, speed grade record); sign-off setup at SS
   * - G2
     - The 1.0 layout already misses the grade's input budget, by about 1 ps,
       through the east gate's enable from ``m_axis_tready``, while the outputs
       keep about 44 ps. The minimum input delay of 0 still needs about 45 ps
       of hold delay at FF, so removing hold cells is no fix.
     - high
     - The port shares are derived (418 ps in, 328 ps out before derate) and
       the port class is named as a known failing class. Synthesized at
       800 ps, the enable takes four cells from the pin instead of seven.
     - sign-off port setup and hold at SS and FF; ``make check-model-ss`` and
       ``check-model-ff`` on the grade
   * - G3
     - The cluster's tree is balanced to 1.0's insertion (296 ps at SS, 170 ps
       at FF). A grade with 36 ps less at SS loses 36 ps of input setup in that
       top, and the cluster buffer's hold on the east outputs about 20 ps at FF,
       while a LEF comparison passes.
     - medium
     - The grade claims the same footprint and pins only. The integration notes
       give per grade the insertion and port timing that the top balances to,
       with that grade's Liberty.
     - ``make check-footprint`` on the grade, seen to fail on a moved pin;
       model checks at SS and FF
   * - G4
     - Budgets stated by direction ("355 ps in, 445 ps out") put
       ``m_axis_tready``, an east input, at 355 ps, which sign-off's sdc check
       rejects against the locked 445 ps, and take 90 ps from
       ``s_axis_tready``, a west output.
     - medium
     - Every stream and status port keeps its edge's time outside the block, for
       inputs and outputs alike, and the scan ports keep their own budgets in
       each mode. One constraint file per grade holds these times.
     - sign-off's sdc and constrained checks on the grade

The first sign-off of the 1.25 GHz grade found one more case, in the scan
chains.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G5
     - Ordered from the latest clock leaf to the earliest, a chain can start on a
       PV chunk accumulator, which the delayed chunk gates clock one buffer
       late. Through ``scan_in`` that flop is a port register in the functional
       mode, and at 800 ps it was 41.1 ps from the mean at SS, against 40.0 ps.
     - medium
     - A chain starts and ends on flops off the delayed gates.
     - sign-off port skew of both grades; scan shift check

Spare cells and the metal-only ECO
----------------------------------

The plan's spare cells (release 1.2) and its first metal-only change (release
1.3, ``done`` at the end of an abort) were reviewed in the same way, against the
requirements, the rest of the plan and the implemented RTL, flow and scan checks.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare flop with a tied clock pin is an unclocked register, which the
       placement stage stops on, and one on no chain fails the scan shift. Put
       on a chain before stitching, it finds no clock arrival when the chains
       are ordered after the tree, and a dont_touch flop stops the tree builder.
     - high
     - Release 1.2 carries no spare flop. A change that needs a new register
       is a respin, and the README says so. The planned change needs none.
     - CI's placement and floorplan checks and the scan shift check on release
       1.2; sign-off's ``frozen`` on both ECO levels
   * - E2
     - Spatial, F = 1, P = 196, and the producer sends 195 keys. The token
       order never completes and no configuration packet follows, so neither a
       last output beat nor an abort comes, and a sequencer that waits for
       ``done`` hangs.
     - medium
     - The guarantee is a ``done`` at the layer's last output beat or when the
       next legal configuration packet aborts it. The integration notes require
       a sequencer time-out that sends a configuration packet or asserts reset.
     - patched bench, case with a lost token and no packet, then a packet
   * - E3
     - The abort's ``done`` is given one edge after the abort ends, while its
       error event is queued behind pending events, so its pulse comes at least
       two cycles later and up to about 31 more. A handler that reads the error
       latch on ``done`` takes a cut layer for a whole one.
     - medium
     - The interface document gives the order and its bound: the pulse at least
       2 and at most 2 + N edges after ``done``, with N error pulses still due.
     - patched bench, for every abort of every run
   * - E4
     - The ``layer_ctrl`` registers lie where their fan-out pulls them, not
       beside ``done``. At SS a NAND2x1 reaches the slew limit near 27 fF, about
       150 um of wire, and a delay cell near 18 fF, so a patch of gates alone
       can fail the slew check.
     - medium
     - Each spare group holds a BUFx2 besides the delay cells, the patch takes
       the spares nearest both ends and repeats any wire longer than 80 um.
     - sign-off's electrical and slack checks on both ECO levels;
       ``runs/eco_done_on_abort.rst``
   * - E5
     - Joining a spare flop to the nearest clock leaf can land it on the east
       data gate's leaf, which is enabled only on a load.
     - low
     - Moot while release 1.2 has no spare flop. A later design that adds them
       names a free leaf under the root gate and keeps the chains balanced.
     - none needed in release 1.2

Power recovery
--------------

The plan's power recovery of release 1.4 was reviewed against the requirements,
the rest of the plan, the run records of the clock tree, hold repair, spares and
release 1.3, the integration notes, the clock report and hold-class scripts, the
memories' Liberty views and the lock.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A top balanced to release 1.3's insertion of 301.5 ps at SS takes a
       1.125 GHz block at 250 ps. Its registers are clocked about 51 ps earlier
       than the top expects, and the block's output hold at SS falls from
       +45.5 ps to about -6 ps by the timing model's figures.
     - high
     - The footprint stays, but release 1.4 has new Liberty views and a new
       insertion, so the top is timed again and its tree balanced to it, as for
       a change of grade. The integration notes give each grade's insertion.
     - ``make check-model-ss`` and ``make check-model-ff`` on release 1.4's
       views in both grades; ``doc/integration.rst``
   * - P2
     - In the 1.25 GHz grade a PV chunk accumulator sits about 41 ps after the
       mean at SS, since the accumulators are clocked one buffer late. A skew of
       max minus min over every register then fails 40 ps before any other
       spread is counted.
     - high
     - The skew target counts the balanced registers only, and the
       accumulators' offset and the memories' arrival are reported apart. The
       hold target is that no hold cell is left that its path does not need.
     - ``make check-clock`` and ``make check-hold-cells`` on both grades'
       routed layouts, each with a fault
   * - P3
     - A stream input path of 50 ps slack carries three delay cells of 23 ps at
       FF. Each passes alone (27 ps left against the 10.5 ps margin), but all
       three removed leave about -19 ps.
     - high
     - The hold cell stage judges each change with every earlier change in
       place and with cells of disjoint endpoints only in one batch, at FF and
       SS in both modes, runs before fill, and is followed by extraction,
       timing and repair of any end under the margin.
     - sign-off's slack check at every corner and mode;
       ``make check-hold-cells`` and its fault with a needed cell removed
   * - P4
     - The memories' views charge 1.345 pJ on each clock edge whatever the
       enable, so stopping one memory's clock takes about 3 mW off the total,
       more than the 2.9 mW cut, with no standard-cell saving at all.
     - high
     - The memories' clocks and enables stay as they are, their power is held
       as an estimate, and the idle-power check's full-load figure bounds the
       standard cells at 25.3 and 28.4 mW beside the locked totals.
     - ``make idle-power`` and ``make power-breakdown`` on both grades
   * - P5
     - Once the lock holds release 1.3's bench and the power goal, main fails
       ``signoff lock`` until the bench lands, and the ECO stage then applies
       its patches to files that already hold the change. At release 1.3's
       commit a rebuild fails the lock check.
     - medium
     - The bench, cases, ``aborts`` run and the removal of the ECO levels and
       their CI step land together, and the README says that release 1.3 is
       rebuilt at its commit and fails only the lock check there.
     - ``signoff lock`` and CI on the landing of release 1.4

Compact derivative
------------------

The plan's compact derivative of release 1.5 was read against the requirements, the rest of the
plan and the design of release 1.4: its floorplan and power grid scripts, its sign-off
configuration and its spare and power records.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The feed rule gives the compact die 15 VDD bumps and only 10 VSS bumps,
       so each VSS bump carries 1.8 times its current, and the memory row's
       north edge lies about 30 um beyond the last VSS row. With the grades'
       mesh the VSS drop would be about 3.2%.
     - high
     - The feed rule stays. The derivative's M8 and M9 carry a second VSS
       strap in every 10.8 um period, over the memory row as over the band,
       and the drop was analysed on the first floorplan before any routing
       work.
     - sign-off's ir check on the derivative, both rails, and
       ``scripts/ir_split.py`` at the worst pins (``runs/compact_derivative.rst``)
   * - C2
     - Pair channels sized only for their flops get no spare group: a capture
       register at the top of a K store channel is then about 28 um from a
       group, and 42 to 46 groups make 0.8% of the cell area.
     - medium
     - Every pin channel is 10.8 um wide, 8.8 um of rows inside the halos, so
       each holds a group, and the derivative's spare grid has a pitch of
       18.9 um. Both limits were checked on the first floorplan.
     - ``make check-spares-compact`` on the final layout, with its fault of a
       group removed
   * - C3
     - ``signoff lock`` fails on main and at release 1.4's commits until the
       derivative's limits file lands.
     - medium
     - The limits file, the derivative's configuration and its CI step land
       together, and release 1.5 is one commit at which all three levels pass
       from clean checkouts, the grades with their release 1.4 layouts.
     - the release runs of release 1.5 and ``make layout-digest`` (``-1g25``)
   * - C4
     - The shared floorplan check faults only above its setting plus 0.005, so
       it passes the derivative at 65.5%, 7,622 um2 of cells where the outline
       holds 7,455 um2 at 65%.
     - medium
     - The derivative's check has no tolerance: at most 65.0% at the floorplan.
       Its headroom of 41 um2 is the budget for any later change of the shared
       RTL.
     - ``make outline-compact`` and its fault of an outline one row short,
       which fails at 65.01%

Memory derivative
-----------------

The plan's memory derivative of release 1.6 was read against the requirements, the rest of the
plan and the design of release 1.4: its stores, write buffer and schedules, the channel pin counts,
the static drop, the footprint, and the power figures of the compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The standard-cell bar is release 1.4's measured 20.49 mW, with no
       margin. The compact derivative measured 20.69 to 21.24 mW in six
       layouts of the same source, the setup repair's SLVT choices move the
       figure by about 0.45 mW from run to run, and the four fewer memory
       clock pins and 20 fewer address and enable registers per store save
       under 0.1 mW.
     - serious
     - A routed power recovery stage turns SLVT cells on paths above the
       margin into LVT and times the layout again, and the first layout's
       power is broken down by class against release 1.4's before it is
       used. The bar stays 20.49 mW.
     - ``make power-breakdown-kv256`` on the first and the final layout, and
       the idle-power check of the record and release runs
       (``runs/memory_derivative.rst``)
   * - M2
     - The views charge each clock edge and no read, so only the V store's
       128 hold registers show as a cost, and a rule by power alone picks a
       second read of each V word, which doubles the V reads in silicon.
     - medium
     - The V store holds the upper half one cycle and reads each word once.
       A second read is taken only where placed timing shows that the hold
       cannot close.
     - the hold path's slack on the final layout, the RTL assertion
       ``odd_after_even`` with its failing case, and the bench's twelve runs
   * - M3
     - Four fewer macros at 2 edges, 1.345 pJ and 1.125 GHz save 12.1 mW of
       the views' 62.5 mW, a fifth and not a quarter.
     - low
     - The record gives the saving as the views' and puts the memories' share
       by the locked macro powers beside it (28.7 mW against 30.7 mW).
     - the breakdown's memory estimate in ``runs/memory_derivative.rst``
   * - M4
     - Nothing shows that the grades and the compact derivative elaborate and
       lay out as before once the shared source carries the define.
     - medium
     - At the commit that adds the define, the three released levels are
       rebuilt and their layout digests checked, before any layout work on
       the derivative.
     - ``make layout-digest`` (``-1g25``, ``-compact``) at that commit and in
       the release runs of release 1.6

Recovery after release 1.6
--------------------------

The plan's recovery of release 1.7 was read against the records of release 1.6: the memory
derivative's memory clock and hold cells, a sizing step in the power recovery stage as the third
attempt at the compact derivative's standard-cell bar, and the release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The late memory clock was put down to the 256x256 macro's clock pin,
       but both macros carry it at the north end of the west pin edge, and
       the grade already clocks a 256x256 macro, the corner turn. The
       memory inputs' setup was quoted from release 1.4.
     - serious
     - The cause is measured per memory before the tree is changed: the
       clock arrival against the launching registers at FF and SS, the
       tap, buffer, wire and load, the tapped register and its distance,
       the channel and input wires, and the view's hold.
     - ``make memory-clock`` on release 1.6's databases and the cause
       tables of ``runs/memory_clock.rst``; ``make check-clock-kv256``
       with its memory bar, seen to fail on release 1.6's layout
   * - R2
     - A take-back of a downsized cell puts a wider cell on nets routed to
       the narrower one's pins, and the timing read after it is stale.
     - serious
     - Every step and every round of take-backs is legalized, routed
       again and extracted before timing is read, until nothing fails; a
       route that leaves a violation stops the stage.
     - the stage's log in ``runs/downsizing.rst``, and sign-off's
       placement and routing checks on a scratch layout with take-backs in
       every step, then ``record_1_7_compact`` and ``release_1_7_compact``
   * - R3
     - Scan enable is a constant in both modes, so its buffers read
       infinite slack and would be shrunk first.
     - serious
     - The scan-enable tree and every cell with no timed path in either
       mode are left out, and slew, load and fanout are read at both
       corners in both modes after every round.
     - the candidate rules of ``flow/power_recovery.tcl``, sign-off's
       electrical check and ``make scan-shift`` in ``record_1_7_compact``
       and ``release_1_7_compact``
   * - R4
     - The memory derivative's new layout may lose the thin margins of
       release 1.6 (the SS model at 4.7 ps, the standard cells at
       20.05 mW), and its spare fault names a group of the old layout.
     - serious
     - The new layout is taken only if every target holds with no less
       margin there and its faults still fail; the spare fault's group is
       judged again on the new layout. Otherwise release 1.6's layout
       stays.
     - ``runs/memory_clock.rst``, where no new layout kept 20.05 mW and
       none was taken, and ``release_1_7_kv256``, which rebuilt release
       1.6's layout with its digest, faults 6 of 6
   * - R5
     - A sizing step that ends just over 20.49 mW would leave release 1.5's
       worse layout in the release, with a pending figure from a layout
       whose other targets were never measured.
     - serious
     - Every target is measured on the lowest-power layout, which is
       released if the requirements' targets hold and its sign-off
       passes, whether or not it meets the project's own bar.
     - ``runs/downsizing.rst``, ``record_1_7_compact`` and
       ``release_1_7_compact`` (``runs/release_1_7.rst``)

Memory derivative's clock and the surviving mutants after release 1.7
---------------------------------------------------------------------

The plan of release 1.8 was read against the memory clock, downsizing and mutant records of
release 1.7: the memory derivative laid out again with its memory buffers one level higher and the
sizing step, and another kind of proof for the two surviving control mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The power condition assumed a run-to-run spread that a deterministic
       flow does not have; relaxed to the 20.49 mW bar it would have taken
       a layout with most of the headroom gone.
     - serious
     - A cap of release 1.6's 20.053 mW plus the 0.011 mW measured between
       step rules: at most 20.064 mW by the idle-power check.
     - the idle-power check on ``kv18_sizing`` (20.075 mW) and
       ``kv18_route_local`` (20.066 mW) in ``runs/memory_clock.rst``;
       neither was taken
   * - K2
     - Proof 102 was built without the memory derivative's define, so its
       verdict would cover three levels of four.
     - serious
     - Proof 102 runs on both builds, and each mutant ends decided or
       listed per build.
     - ``make mutant-proofs`` (``102`` and ``102_kv256``, both proved, with
       the companions ``102_buffer_reset`` and ``102_buffer_reset_kv256``
       failing), ``runs/mutants.rst``
   * - K3
     - A proof from a start of zeros never reaches the state that a dropped
       reset term must clear.
     - serious
     - Both copies start from the same arbitrary state, take the reset of
       three cycles, and are compared after it; the record states the
       assumption.
     - ``make mutant-proofs`` (``102``, ``102_kv256`` and ``109`` proved;
       ``102_short_reset`` differs under a one-cycle reset), and
       ``runs/mutants.rst``
   * - K4
     - With the new settings left in ``flow/kv256.tcl`` the fallback would
       rebuild another layout and fail its digest, and a layout that missed
       only a project bar fell under neither branch.
     - serious
     - Any missed condition means fallback, which restores release 1.6's
       settings with no memory bar and rewrites the pending rows.
     - ``flow/kv256.tcl`` as in release 1.6, the two
       ``own/flambeau_attn_kv256`` rows of ``signoff/pending``, and
       ``release_1_8_kv256`` with release 1.6's digest
   * - K5
     - A fix in the tree stage, which every level runs, would move the
       other levels' digests.
     - serious
     - A fix is a setting that is off unless a level sets it; a commit that
       changes a shared script rebuilds the other three levels.
     - ``make tree-steps-kv256`` readings in ``runs/memory_clock.rst``; the
       repair setting found there stayed in a scratch branch, since its
       layout was not taken, so no shared script changed; the release runs
       rebuilt all four levels with their digests

Tile boundary, held packets, memory checks and scan enable
----------------------------------------------------------

The plan of release 1.9 was read against the specification and interface: the corner turn's
temporal slots split between consecutive tiles at four frames or fewer, no beat taken behind a
configuration packet in the token register, the 10% derate on the memories' setup and hold
checks, and ``scan_en`` timed in the shift mode with the models carrying its arcs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The input waits behind any configuration packet in the token register,
       so also behind one that aborts a layer. With ``m_axis_tready`` low for
       200 cycles, an error group transferred one edge after the aborting
       packet is judged after the abort's ``done``, about 200 edges after its
       transfer, where section Errors allowed 16 for a beat not behind a held
       packet.
     - medium
     - Sections Errors and Layers and abort say that the beats behind an
       aborting packet wait as behind a held one, at most two are
       transferred, and each pulse comes within 16 edges of the later of the
       abort's ``done`` and the beat's transfer.
     - the bench's ``abort_held`` test after ``aborts``, with ``m_axis_tready``
       low for 1,000 cycles and three error groups behind the aborting
       packet, and ``held_config`` after ``back_to_back`` for a held one
   * - V2
     - The modes table still gave the shift mode as ``scan_en`` at 1, the
       Ports table gave ``scan_en`` no figure, and the macros' checks were
       given as 50 ps against the 55 ps now timed.
     - low
     - The modes table gives ``scan_en`` timed within 2 ns, the Ports table
       gives the scan ports 2 ns in the shift mode, and section Macros gives
       55 ps setup and hold checks with the derate.
     - sign-off's sdc and slack checks in the shift mode, with the
       ``scan_en`` entry of each level's configuration, in the record runs

The derivatives' standard-cell power
------------------------------------

The plan of release 1.10 was read against the record of release 1.9's layouts and the power
breakdowns of both derivatives: both derivatives' route stage to take the repair's few-cells steps on
global routes, and the compact derivative's tree to take clusters wider than its PV strips.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The few-cells steps could stop short of the margin on global routes
       and leave setup to the routed repair, which resizes on extracted
       wires with less room.
     - medium
     - None needed if the steps reach the margin; otherwise the level keeps
       the sizing pass.
     - the route log of ``kf_few`` (four ends from +37.1 to +47.2 ps with
       nine cells), the flow's +35.5 ps after the hold cell stage and
       sign-off's +38.7 ps at SS in ``record_1_10_kv256``
   * - P2
     - The route stage is shared, so a change to it could move the other
       three levels' layouts and void their sign-offs.
     - serious
     - The few-cells steps are a setting that is off unless a level sets it;
       with it off the stage runs the command that it ran before.
     - ``digest_1_10``: both grades rebuilt from empty build folders with
       their released digests
   * - P3
     - A new layout of the memory derivative could lose its two listed
       figures, the latest memory clock and the memory-input hold cells.
     - medium
     - The placement and tree are release 1.9's byte for byte, so only the
       route stage's hold repair can move them.
     - ``make check-clock-kv256`` (+19.5 ps) and ``make hold-classes-kv256``
       (1,413) in ``record_1_10_kv256``, against 19.9 ps and 1,430
   * - P4
     - Wider tree clusters in the compact derivative put long leaf wires
       under the PV chunk gates, which raise the clock slew and change the
       tree that the timing models and the hold cells see.
     - serious
     - The layouts are judged by every own check before they are taken.
     - ``make check-model-ss-compact`` on ``cf_d80``, ``cf_d100`` and
       ``cf_d100few`` with their own models: each misses the block on the
       ``scan_en`` arcs by about 20 ps, so none is taken;
       ``cf_d100few_p68`` at a density of 0.68 passes; in the record run
       ``record_1_10_compact`` the models are within 4.4 ps at SS and
       2.4 ps at FF and sign-off's clock slew at TT is 56.6 ps against
       60 ps (``runs/power_1_10.rst``)
