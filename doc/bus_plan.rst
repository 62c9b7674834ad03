Long buses of the top
=====================

Every long bus of ``tdc_top`` runs along the spine between the two partition
columns, and every segment between two registers is one ``clk`` cycle. The
streams go north from the row stations to the north bank. The epoch,
configuration and reset go north from the south register to the stations,
and the error pulses and ready flags come back south. Where a bus passes the
keep-out beside row 3, it crosses on M7, the only layer open there. No
partition carries a feedthrough, because M7 over the keep-out has room for
all of them, and a feedthrough would have to close in all eight copies in
both orientations.

The south register sits with the south block, which the placer puts in the
spine between row 4 and the keep-out (see the top floorplan, section
Placement). The segments from the south register are therefore short for
rows 3 and 4 and cross the keep-out for rows 1 and 2.

Routes
------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - layers
     - stations
   * - streams of rows 1 and 2
     - 4 x 41
     - row station, north along the spine, north bank
     - M5 and M7 along the spine, M2 and M4 across it
     - T1, T2
   * - streams of rows 3 and 4
     - 4 x 41
     - row station, north along the spine and over the keep-out, north bank
     - M5 and M7 in the spine, M7 over the keep-out
     - T1, T2
   * - epoch, configuration, reset
     - 15 to each row
     - south register, each row station, its two partitions
     - M5 and M7 in the spine, M7 over the keep-out for rows 1 and 2
     - south register, T1
   * - error pulses and ready flags
     - 2 x 17 from each row
     - row station, south register
     - M5 and M7 in the spine, M7 over the keep-out for rows 1 and 2
     - T1, south register
   * - scan chains 0 to 7
     - 8
     - south pins, west column north, east column south, then the top's own
       flops along the spine, south pins
     - any, M7 over the keep-out
     - none, the top's flops are stitched in by location after the last
       partition
   * - ``scan_en``
     - 1
     - south pin, trunk up the spine to the eight partitions, branches to
       the top's flops
     - M7 over the keep-out
     - buffer tree
   * - ``clk``
     - 1
     - south pin, tree trunk up the spine
     - M4 to M7, M7 over the keep-out
     - clock tree

The router chose the layers itself within M2 to M7. Of the wire that the
nets longer than 50 um run along the spine in run top-route-4, 51% is on M5,
35% on M7 and 12% on M3. In the same run, 310
nets crossed the keep-out, all on M7: the streams of rows 3 and 4, the
buses to and from rows 1 and 2, the scan hops between rows 2 and 3, a branch
of ``scan_en`` and four nets of the clock trunk. That is 57% of the 540 M7
tracks over the 43.2 um spine.

Repeaters
---------

The placement stage cuts every net longer than 70 um with a repeater, and
setup repair keeps them, so no bus has an unbuffered run longer than that
outside the keep-out. Over the keep-out no cell can stand, so the 40 um
crossing is driven from a repeater on its south side. The longest segment,
row 4's station to the north bank, is about 270 um and needs at least three
repeaters. The flow writes the repeaters of each stage as ``max_length`` and
``load_slew`` cells (323 and 550 in run top-route-4).

``scan_en`` is split at its port buffer. A trunk of its own reaches the eight
partitions, and one branch buffer at the centre of each group of the top's
flops (south block, each station, north bank) feeds a local fanout tree.
``func`` holds ``scan_en`` at 0, so only ``shift`` times these segments, at
10 ns; the ``scan_en`` rows below come from release 1.0's layouts, when
``func`` timed them at 943 ps.

Slack by segment
----------------

The figures below come from run top-route-4, timed in the final stage on
extracted wires at SS in ``func``, with the partitions seen through their
Liberty views. They are the worst slack of any path of the segment. The flat figures below follow them.

.. list-table:: Worst slack by segment at SS (ps)
   :header-rows: 1

   * - segment
     - row 1
     - row 2
     - row 3
     - row 4
   * - south register to station, setup
     - 645.9
     - 666.4
     - 716.1
     - 713.6
   * - south register to station, hold
     - 76.6
     - 69.0
     - 55.1
     - 55.1
   * - station to its partitions, setup
     - 647.8
     - 626.0
     - 669.3
     - 618.5
   * - station to its partitions, hold
     - 39.5
     - 20.2
     - 22.4
     - 19.4
   * - partitions to station, setup
     - 562.5
     - 634.4
     - 517.6
     - 511.0
   * - partitions to station, hold
     - 100.4
     - 99.5
     - 112.4
     - 116.0
   * - station to north bank, setup
     - 780.8
     - 753.6
     - 734.3
     - 686.0
   * - station to north bank, hold
     - 34.3
     - 45.9
     - 50.4
     - 48.1
   * - error pulses to south register, setup
     - 719.5
     - 687.7
     - 767.4
     - 776.8
   * - error pulses to south register, hold
     - 45.3
     - 47.3
     - 47.4
     - 44.0

.. list-table:: Worst slack of the other segments at SS (ps)
   :header-rows: 1

   * - segment
     - setup
     - hold
   * - north bank to ``ts_*`` pins
     - 211.8
     - 87.1
   * - ``scan_en`` to the partitions
     - 148.5
     - 66.9
   * - ``scan_en`` to the top's flops
     - 139.7
     - 50.9
   * - scan hops into the partitions (top-route-4 chain order)
     - 618.5
     - 19.4
   * - scan hops out of the partitions (top-route-4 chain order)
     - 580.0
     - 97.0

The bus segments keep more than half a period, so a stage added during
closure would belong in the partition rather than on the spine. The
timestamp pins and ``scan_en`` carry the port budgets of the specification
and are the closest.

You regenerate these figures with ``make top-finish``, which writes them to
``build/tdc_top/bus_slack.rpt``.

Flat slack by segment
---------------------

The project's flat timing check times the top's final netlist with all eight
partitions' final netlists and the wires that the sign-off runs extracted
from both levels (run flat-2, on the layouts of top-signoff-3 and
partition-signoff-2). A segment's figure is the worst of its paths. The table
gives the west column's partitions, and the check's report
(build/checks/flat/func_SS.tsv and func_FF.tsv) gives the east column's too. From the north bank to the timestamp pins the worst setup is
147.5 ps at SS and the worst hold 41.1 ps at FF.

.. list-table:: Flat worst slack by segment, setup at SS and hold at FF (ps), run flat-2
   :header-rows: 1

   * - segment
     - row 1
     - row 2
     - row 3
     - row 4
   * - south register to station, setup
     - 528.2
     - 585.2
     - 686.9
     - 679.5
   * - south register to station, hold
     - 16.9
     - 16.0
     - 8.3
     - 11.4
   * - station to south register, setup
     - 641.1
     - 639.6
     - 704.3
     - 725.6
   * - station to south register, hold
     - 15.9
     - 12.5
     - 13.1
     - 16.2
   * - station to north bank, setup
     - 479.9
     - 730.8
     - 702.8
     - 696.3
   * - station to north bank, hold
     - 12.0
     - 8.5
     - 13.4
     - 14.4
   * - station to west partition, setup
     - 597.6
     - 587.3
     - 620.7
     - 510.2
   * - station to west partition, hold
     - 31.8
     - 30.8
     - 27.7
     - 41.6
   * - west partition to station, setup
     - 551.5
     - 563.8
     - 547.6
     - 491.8
   * - west partition to station, hold
     - 49.6
     - 57.3
     - 49.2
     - 47.6
   * - raw-hit pins to west partition, setup
     - 304.9
     - 300.4
     - 316.8
     - 296.4
   * - raw-hit pins to west partition, hold
     - 18.2
     - 22.2
     - 18.1
     - 27.8

The worst setup of the whole flat design in ``func`` at SS is 10.7 ps, on
``scan_en`` into the scan enables of ``u_partition_w0``, and the worst hold is
2.9 ps at FF. In ``shift`` the worst setup is 4587.1 ps and the worst hold
2.9 ps.
