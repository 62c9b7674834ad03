handoff-boundary-2
==================

``make handoff handoff-boundary`` ran on commit 5864314 with the final layouts
then current. Since commit bab68ef the ``func`` constraints hold ``scan_en`` at
0, and the check had still timed both modes' models with the ``func``
constraints and ``scan_en`` free. Its ``scan_en`` rows therefore timed the
enable against a 943 ps clock in no mode that signs it off, and read up to
507 ps of negative setup slack at the top. The check now times each level in
``func`` and ``shift`` with the constraints as sign-off reads them, and the
``scan_en`` groups in ``shift`` alone. It fails on negative slack as well.

With the modes apart, one figure stayed outside the bounds: the partition's
``scan_en`` hold, 2.3 ps kinder in the model at SS and 2.2 ps at FF. The
model writer was not the cause. Timed from an ideal ramp without a driver,
as the writer times it, the routed block gives the model's hold table to
0.01 ps at its index points (-44.03 ps against -44.03 ps at 20 ps on
``clk`` and 20 ps on ``scan_en``, falling), so the early derate is on the
data path. The difference lay in the drive of the port. The ``scan_en`` net
has 4.2 ps of wire delay to its root buffer at SS. Into the routed net the
driver takes 8.96 ps and the wire 4.23 ps. Into the model's lumped 7.45 fF
the driver takes 10.30 ps, and the model's arc from an ideal ramp adds the
wire at its own figure, so the model's data reached the root buffer's output
1.7 ps later than the routed block's. The rest, about 0.7 ps, is common to every
input and comes from the ``clk`` pin, which has the same lumped load.

``scripts/port_drive.tcl`` now measures that difference for every input of
both levels and every corner, from the model's driver figures and the routed
block's paths, and ``scripts/port_drive.py`` moves the input's check tables
by it. The partition's ``scan_en`` moves most, by 1.7 ps in hold and 3.5 ps
in setup at SS.

Lines from the logs::

    port drive: tdc_partition SS: 1420 paths, the model's widest gap +3.46 ps at scan_en max rise
    port drive: 250 of 355 inputs corrected, wrote build/tdc_partition/views/tdc_partition_ss.lib
    port drive: tdc_top SS: 10718 paths, the model's widest gap +2.27 ps at scan_in[5] max fall
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative
    test: loosened_model failed as it should: outside the bounds: tdc_partition shift SS scan_en setup: model 4323.8, routed 4313.9, +9.9 ps
    test: fast_boundary failed as it should: negative slack: tdc_partition func SS raw hits setup: model -373.5, routed -371.6

.. list-table:: ``tdc_partition``, ``scan_en`` in ``shift``, model minus routed slack (ps)
   :header-rows: 1

   * - figure
     - before the drive correction
     - after
   * - SS setup
     - -3.5
     - -0.1
   * - SS hold
     - +2.3
     - +0.6
   * - FF setup
     - -2.9
     - -0.2
   * - FF hold
     - +2.2
     - +0.6

Every group of both levels now lies between 1.9 ps tighter and 0.8 ps kinder
than its routed block in both modes, and no group has negative slack. The
tables are in the integration notes, section Timing models. The models were
not compared at TT, and the placed abstract (``make abstract``) gets no drive
correction, because it has no routed wires. The top's sign-off and flat
timing were not run again with the corrected models.
