handoff-boundary-1
==================

``make handoff handoff-boundary`` ran on commit fd251dc with the layouts of
record-1, on four threads. It wrote the views of both levels again and timed
the models of both levels at their pins at SS and FF, beside the routed
blocks. It took 31 seconds. The boundary check of release 1.0 had timed the
top's models only, and found them up to 43 ps kinder in setup, 35 ps in hold
and 252 ps at the resets than the routed top.

Most of that difference lay in the check, not in the models. The model
writer folds the constraints' derates into its setup and hold arcs but leaves
the arcs from a clock to the outputs nominal, and the old check stripped the
derates, so the outputs read about 5% of their clock-to-output delay kinder.
It also left the inputs undriven, and counted the budgets from the model's
midpoint insertion delay as an ideal latency, with none of the 5% that the
routed block's reference register has on its tree. The check now reads the
same constraints in both sessions, drivers and derates included, and the
model's session takes over the early and late arrival of the routed block's
reference register. The routed block also removes up to 16 ps of shared
clock path pessimism between that register and its output registers, a
credit that no chip timing the model has, so both sessions now time without
that removal.

The rest lay in the models. The bounds of ``rst_n``, ``apb_presetn`` and of
``scan_en`` into chain 8 leave the clock latency out, but the writer times
those paths as ordinary checks and subtracts the capture latency from their
setup arcs. Each view session now notes such bounds, and
``scripts/latency_bounds.py`` adds the latency back into the written
Liberty. The partition's constraints have no such bound, so its models keep
the arcs they had. ``scan_en`` stays free in the views, as commit bab68ef
set, and in both sessions of the check.

Lines from the logs::

    views: rst_n to clk is bounded without the clock latency of 244.7 ps
    latency bounds: scan_en against apb_pclk: 2 tables plus 46.6 ps
    boundary report: PASS, 0 figures outside +2/-10 ps
    test: loosened_model failed as it should: outside the bounds: tdc_partition
    SS scan_en setup: model 7.7, routed 0.4, +7.3 ps

.. list-table:: ``tdc_top``, model minus routed slack at SS (ps)
   :header-rows: 1

   * - ports
     - setup, release 1.0
     - setup, new check, release 1.0 models
     - setup, new models
     - hold, release 1.0
     - hold, new models
   * - ``hit_*``
     - +32.1
     - -1.5
     - -1.5
     - +18.2
     - +0.4
   * - ``rst_n``
     - +252.3
     - +252.2
     - -0.2
     - none
     - none
   * - ``apb_presetn``
     - +127.6
     - +51.8
     - -1.3
     - none
     - none
   * - ``scan_en`` to chain 8
     - not timed apart
     - +50.9
     - -2.4
     - none
     - none
   * - ``scan_in[7:0]``
     - +35.0
     - -1.8
     - -1.8
     - +12.4
     - +0.7
   * - ``ts_valid``, ``ts_data``
     - +40.1
     - -0.3
     - -0.3
     - +28.8
     - -1.2
   * - ``scan_out[7:0]``
     - +43.1
     - -0.1
     - -0.1
     - +35.1
     - -1.0

At FF the same three bounded inputs read +151.9, +31.1 and +30.4 ps with the
release 1.0 models and -0.1, -1.3 and -2.4 ps with the new ones. Every group
of both levels now lies between 2.7 ps tighter and 1.5 ps kinder than its
routed block. The tables of both levels are in the integration notes,
section Timing models.

The partition's models have the same arcs as before, so the top's timing at
the partition pins did not move: with either model the flow's extraction
gives the top +2.91 ps of hold into ``u_partition_w3/scan_in[3]`` at FF and
+239.59 ps of setup into ``u_partition_w3/scan_in[7]`` at SS. The models were
not compared at TT, and the ``shift`` constraints were not timed on the
models.
