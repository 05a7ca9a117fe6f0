Bench bounds on error pulses and the first transfer
===================================================

The testbench counted every ``error`` pulse but did not time it, and it checked that ``s_axis_tready`` stays low
up to edge 4 after a reset without an upper bound on the first transfer. It now holds both bounds of
*Flambeau-ATTN Interface*, sections Errors and Reset.

For the error bound, the reference model records every error event with the input beat that completes it, and the
case generator writes the kind of each event into the control bits of that beat (see *Test cases*). The model also
marks an event as possibly waiting when a token ahead of its beat can be held: after a second query of the layer,
after a second key or value token that follows the layer's first query, and after a legal configuration packet
that follows a started layer, until the next pause with no layer active or the next reset. The testbench registers
each event at the transfer of its beat. Pulses cannot be told apart and their order is free, so each pulse is given
to the pending event with the earliest deadline. An event that is neither an abort nor possibly waiting must have
its pulse within 16 edges of the transfer. A pulse with no event pending fails, and so does an event still without
a pulse at the end of the run. Only the ``errors`` case has events: 65 of its 137 are bounded, and the other 72
(5 aborts and 67 events behind held queries) are matched and counted only. The marks are needed, because with every
event bounded the run fails at input beat 691, a token dropped behind the held queries of the temporal layer.

For the reset bound, the driver offers a beat from the cycle in which ``rst_n`` rises, and the monitor counts edges
from the first one that samples ``rst_n`` high. Edge 4 is the first edge of idle, and the wake sequence then takes
the beat by edge 6. The interface implied this bound only through the wake timing, so one sentence stating it was
added to the Reset section. Every run checks the power-on reset, and the ``reset`` run checks its eleven further
resets as well. The RTL takes the beat at edge 5 after every release.

Each check was seen to fail on a scratch copy of the repository with a changed RTL. The bench before this change
passes both large probes, the first in its ``errors`` run and the second in its ``workload``, ``reset`` and
``idle`` runs. The smaller probes
ran with the new bench only, and show that each bound fails exactly one cycle past its limit.

==========================================================  ===========  ==========================================
Probe                                                       Old bench    New bench
==========================================================  ===========  ==========================================
``error`` register fed through 20 more flops                pass         ``errors`` fails
``error`` register fed through 9 more flops                              pass, latest pulse 16 edges after its beat
``error`` register fed through 10 more flops                             ``errors`` fails at input beat 972
``s_axis_tready`` held low 3 more cycles after reset        pass         all 11 runs fail
``s_axis_tready`` held low 1 more cycle after reset                      ``reset`` passes, first transfer at edge 6
``s_axis_tready`` held low 2 more cycles after reset                     ``reset`` fails
==========================================================  ===========  ==========================================

The failing lines of the two large probes, from the sign-off command's bench check::

    FAIL cycle 1395 (1239710): no error pulse within 16 edges of input beat 129 (token dropped), transferred at cycle 1379
    FAIL cycle 14 (12001): input beat 0 not taken by edge 6 after the release of the power-on reset (s_axis_tvalid 1, s_axis_tready 0)

On the RTL, ``signoff run --only lock,design,bench`` passes every run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        14 of 14 items passed, 47 s
    run errors: 137 error events, 65 bounded with the latest pulse 7 edges after its beat (bound 16), 72 behind a held token or an abort
    run reset: first input transfer after 12 releases of reset at edge 5 at the latest (bound 6)

The four-state runs of ``make xcheck`` (``reset`` and ``idle``) pass with both checks.

The 16-edge bound of an event behind a held token is counted from the cycle in which the engine takes its beat,
which the ports do not show, so those 67 events have no bound in the testbench. The abort's pulse keeps only its
place between the two layers' output. Coverage, mutants and the gate-level runs were not repeated.
