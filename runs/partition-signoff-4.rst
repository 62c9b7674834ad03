partition-signoff-4
===================

The whole sign-off of ``tdc_partition`` with ``--record``
(``make signoff-partition SIGNOFF_FLAGS=--record``) on the layout of commit
704286b: the M6 straps at 2.16 um and 5 ps of hold margin after
partition-signoff-3. It ended in SIGNOFF FAIL on ``equiv``, ``rtl`` and
``gatesim``; ``ir`` passed at 0.60% and the rest passed as before. Its record
was not kept.

::

    FAIL  equiv        5 of 6 items passed, 120 s
            fail registers: 24 of 3927 registers' next states differ from the synthesised netlist:
            g_channel[2].u_channel.u_window_counter.remaining[11], g_channel[3].u_channel.u_window_counter.remaining[17],
            g_channel[6].u_channel.u_window_counter.remaining[0], ... and 19 more
    FAIL  gatesim      20 of 22 items passed, 499 s
            fail final/test=calibration,seed=5: ... MISMATCH stream 0 cycle 2901: channel 6 bin 12 has center 6400, expected cf80

Cause and fix
-------------

The netlist that the placement stage wrote was proved equal to the RTL
(``make equivalence``), so the fault came later. The clock stage's log says
that setup repair rebuilt three cones of logic; the partition's earlier
layouts had rebuilt others, which happened to stay equal. Rebuilt cones of
the window counters' down-count changed the next state of 24 registers, and
the gate simulation of the calibration runs shows wrong bin centres on
channel 6 of every partition. Every setup repair of both levels, the ECO's
included, now keeps the synthesized logic and its pin order
(``-skip_pin_swap``, which stops the rebuilding of cones too). The top's
place and clock stages had rebuilt 146 and 255 cones.

On the partition rebuilt so (commit 55dba30 and later), ``signoff run
--only equiv,slack`` passed: equivalence 6 of 6, setup +69.4 ps at SS, hold
+4.0 ps at FF.
