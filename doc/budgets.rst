Partition port budgets
======================

Every port of ``tdc_partition`` is timed against the mean clock arrival at the
partition's own registers. The budgets below say how much of the 943 ps core
period of the 1.06 GHz grade the top may use outside the partition, and `The
1.2 GHz grade`_ gives them at 833 ps. They are derived from the top floorplan
of the specification (section Floorplan) and from the slow-corner Liberty of
the LVT cells, and they are the input and output delays of the partition's
constraints and of its sign-off configuration.

Outside paths
-------------

The partition meets the top at two edges. On the outer edge the raw hits come
straight from the top's input buffers in the 5.184 um margin. On the spine edge
every other pin faces the row station, whose registers sit in the middle of the
43.2 um spine. A wire from the station to the far end of the 17.28 um pin band
(4.32 to 21.6 um above the partition's south edge) is at most 21.6 um across
and 17.3 um along the band, so the 50 um of M4 and M5 first taken for every
spine pin still covers it. The scan enable and the scan chains come up the
spine from the south pins of the top.

.. list-table:: Delays at SS, LVT, before derating
   :header-rows: 1

   * - element
     - delay (ps)
     - basis
   * - station register, clock to output
     - 56
     - ``DFFHQNx2``, light load
   * - station buffer into 50 um of wire
     - 46
     - ``BUFx4``, 10 fF
   * - 50 um of M4 or M5
     - 5
     - 20 ohm/um and 0.19 fF/um
   * - buffer with a light load
     - 35
     - ``BUFx4``, under 2 fF
   * - station register setup
     - 24
     - scan flop ``D`` pin
   * - repeated wire up the spine
     - 0.5 per um
     - ``BUFx4`` every 70 um on M5 or M7
   * - register clock to output at FF
     - 29
     - ``DFFHQNx2``
   * - buffer at FF
     - 19
     - ``BUFx4``

The outside cells and wires carry the 5% late derate, or the 5% early derate
for the minimum delays. Every budget also keeps 30 ps for the skew between the
top's registers and the partition's mean arrival, which is the most that
sign-off allows for registers on port paths in ASAP7. Maximum delays are
rounded up to 10 ps and minimum delays down to 5 ps.

Functional mode
---------------

.. list-table:: Budgets in ``func`` (ps, from the mean clock arrival)
   :header-rows: 1

   * - ports
     - kind
     - max
     - min
     - derivation of the maximum
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - input
     - 150
     - 15
     - (56 + 46 + 5) x 1.05 + 30
   * - ``hit_valid``, ``hit_phase``, ``hit_count_a``, ``hit_count_b``
     - input
     - 450
     - -15
     - 380 at the top pin + (35 + 1) x 1.05 + 30
   * - ``ts_valid``, ``ts_data``, ``err_wrap``, ``err_drop``, ``ready``
     - output
     - 100
     - -25
     - (5 + 35 + 24) x 1.05 + 30
   * - ``scan_en``
     - input
     - 700
     - 5
     - 471.5 at the top pin + (35 + 324 um x 0.5) x 1.05 + 20
   * - ``scan_in``
     - input
     - 580
     - 15
     - 471.5 at the top pin + (35 + 65 um x 0.5) x 1.05 + 30
   * - ``scan_out``
     - output
     - 580
     - -25
     - as ``scan_in``, towards the top's south pins

The minimum delays follow the same paths at FF. For the spine inputs this is
(29 + 19) x 0.95 - 30 = 15 ps. For the outputs it is the shortest outside path
(19 x 0.95 = 18 ps) less the station's hold time of 13 ps and the skew.

The raw-hit budget starts from the 380 ps that the specification gives at the
top pins, because only an input buffer and 5 um of wire lie between those pins
and the partition. The scan enable's ``func`` budget comes from its 50% share
at the top's south pin and the 324 um trip to the pin band of row 1, which
leave about 150 ps for the partition's own buffer tree. ``func`` now holds the
enable at 0, so that budget is declared but times nothing (see below).
The scan chains take the worst case of a chain that enters from the top's
``scan_in`` pins and a chain that leaves to its ``scan_out`` pins, and hops
between partitions are shorter than that.

Scan shift mode
---------------

In ``shift`` every clock runs at 10 ns and every top pin has 50% of the period.
The paths are the same, so the top's 5000 ps is added where a budget starts at
a top pin.

.. list-table:: Budgets in ``shift`` (ps)
   :header-rows: 1

   * - ports
     - max
     - min
   * - spine inputs and outputs
     - as in ``func``
     - as in ``func``
   * - raw hits
     - 5070
     - -15
   * - ``scan_en``
     - 5230
     - 5
   * - ``scan_in``, ``scan_out``
     - 5110
     - 15 and -25

The scan enable inside the partition
------------------------------------

``func`` holds ``scan_en`` at 0, so its 700 ps budget there is declared but
times nothing; ``shift`` times it as a data input at 10 ns, against 5230 ps,
so the enable's change into and out of capture and the shift paths are timed
at the tester's rate alone. Release 1.0 timed the enable in ``func`` against
the 943 ps clock: the partition's tree then had about 120 ps to reach 3,927
flops, was built of SLVT ``BUFx16f`` to ``BUFx6f`` cells in three levels, and
swapped the scan flops whose enables missed to SLVT (2,160 cells), with the
top's setup margin at +7.9 ps on this path. The tree is now built for slew
alone: ``BUFx2`` leaves of 16 loads and ``BUFx4`` cells above them, all LVT,
two levels under one ``BUFx4`` root, over the scan flops and the clock gates'
test enables together.

Check against flat timing
-------------------------

The flat timing of both final levels (run flat-2) times every path across a
partition's edge as one path. Each group below meets, so the budgets hold in
the placed context of all eight partitions.

.. list-table:: Worst flat slack across the partition edge, over all eight partitions (ps)
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - raw-hit pins into the partitions
     - 296.4
     - 18.1
   * - row stations into the partitions
     - 504.5
     - 26.4
   * - partitions into the row stations
     - 486.3
     - 36.8
   * - every path into a partition, ``scan_en`` included
     - 10.7
     - 18.1

Drivers and loads
-----------------

Every input is driven by ``BUFx4_ASAP7_75t_L``, as at the top pins. Every
output drives 10 fF, which is 50 um of wire (9.5 fF) and one buffer input.

Note that the partition came out at 80.352 x 64.26 um (run
partition-signoff-2), smaller than the 97.2 x 77.76 um that the first top
floorplan assumed, and its spine pins now end 21.6 um above its south edge.
Both shorten the outside paths, so these budgets stay safe. Derive them again
if the spine, the stations or the pin band move.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade runs ``clk`` at 833 ps on the same top floorplan, row
stations and pin band, so every outside path above keeps its delay. A budget
that starts from a station register, or from an absolute time at the top pins
(the raw hits' 380 ps), keeps its value. Only the scan budgets in ``func``
start from half the core period at the top's south pins, 416.5 ps in place of
471.5 ps, so they are derived again. The grade's own sign-off configuration
holds the budgets below, and the constraints derive the scan budgets from the
core period in the same way.

.. list-table:: Budgets in ``func`` at 833 ps (ps, from the mean clock arrival)
   :header-rows: 1

   * - ports
     - kind
     - max
     - min
     - derivation of the maximum
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - input
     - 150
     - 15
     - as at 943 ps
   * - ``hit_valid``, ``hit_phase``, ``hit_count_a``, ``hit_count_b``
     - input
     - 450
     - -15
     - as at 943 ps
   * - ``ts_valid``, ``ts_data``, ``err_wrap``, ``err_drop``, ``ready``
     - output
     - 100
     - -25
     - as at 943 ps
   * - ``scan_en``
     - input
     - 650
     - 5
     - 416.5 at the top pin + (35 + 324 um x 0.5) x 1.05 + 20 = 643.4
   * - ``scan_in``
     - input
     - 520
     - 15
     - 416.5 at the top pin + (35 + 65 um x 0.5) x 1.05 + 30 = 517.4
   * - ``scan_out``
     - output
     - 520
     - -25
     - as ``scan_in``, towards the top's south pins

The minimum delays and every budget in ``shift`` are those of the 1.06 GHz
grade, because none of them depends on the core period. After the 30 ps of
uncertainty the partition keeps 653 ps from a spine input pin to its register,
353 ps from a raw-hit pin to its register and 703 ps from a register to an
output pin. The grade's flat timing of both final levels (run release-6, on
the wires that the sign-off extracted) confirms them in the placed context
of all eight partitions. Run grade-1, on the wires extracted from the
routes, had read 182.7, 358.9 and 188.7 ps of setup.

.. list-table:: Worst flat slack across the partition edge at 833 ps, over all eight partitions (ps), run release-6
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - raw-hit pins into the partitions
     - 184.7
     - 19.6
   * - row stations into the partitions
     - 365.4
     - 33.7
   * - partitions into the row stations
     - 195.7
     - 29.3

The 1.333 GHz grade
-------------------

The 1.333 GHz grade runs ``clk`` at 750 ps on the same top floorplan, row
stations and pin band. As for the 1.2 GHz grade, only the scan budgets in
``func`` start from half the core period at the top's south pins, 375 ps, and
the constraints derive them from the core period in the same way. The
grade's own sign-off configuration holds the budgets below.

.. list-table:: Budgets in ``func`` at 750 ps (ps, from the mean clock arrival)
   :header-rows: 1

   * - ports
     - kind
     - max
     - min
     - derivation of the maximum
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - input
     - 150
     - 15
     - as at 943 ps
   * - ``hit_valid``, ``hit_phase``, ``hit_count_a``, ``hit_count_b``
     - input
     - 450
     - -15
     - as at 943 ps
   * - ``ts_valid``, ``ts_data``, ``err_wrap``, ``err_drop``, ``ready``
     - output
     - 100
     - -25
     - as at 943 ps
   * - ``scan_en``
     - input
     - 610
     - 5
     - 375 at the top pin + (35 + 324 um x 0.5) x 1.05 + 20 = 601.9
   * - ``scan_in``
     - input
     - 480
     - 15
     - 375 at the top pin + (35 + 65 um x 0.5) x 1.05 + 30 = 475.9
   * - ``scan_out``
     - output
     - 480
     - -25
     - as ``scan_in``, towards the top's south pins

After the 30 ps of uncertainty the partition keeps 570 ps from a spine input
pin to its register, 270 ps from a raw-hit pin to its register and 620 ps from
a register to an output pin. The flat timing of both final levels, on the
wires that the sign-off extracted (run grade1333-1), confirms them in the
placed context of all eight partitions.

.. list-table:: Worst flat slack across the partition edge at 750 ps, over all eight partitions (ps), run grade1333-1
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - raw-hit pins into the partitions
     - 99.0
     - 15.2
   * - row stations into the partitions
     - 312.3
     - 33.8
   * - partitions into the row stations
     - 128.0
     - 37.1
