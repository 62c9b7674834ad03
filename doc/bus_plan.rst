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
partitions' final netlists and the wires of both levels as the sign-off
extracted them. A segment's figure is the worst of its paths. The tables give
each segment of the west column's rows at 943 ps, revision 3 on release 1.3's
layouts, at 833 ps, the 1.2 GHz grade's final layouts, and for the
FIFO-depth-4 derivative at 943 ps (``depth 4``), all from run release-8; the
check's reports (``func_SS.tsv`` and ``func_FF.tsv`` in
``build/checks/revision3/flat``, ``build/checks_fast/flat`` and
``build/checks_depth4/flat``) give the east column's too.
``scripts/bus_table.py`` writes the tables from those reports.

.. bus-table begin

.. Written by scripts/bus_table.py from the flat timing reports of run release-8.

.. list-table:: Flat worst slack by segment in ``func``, setup at SS and hold at FF (ps), run release-8
   :header-rows: 1

   * - segment
     - row 1, 943 ps
     - row 1, 833 ps
     - row 1, depth 4
     - row 2, 943 ps
     - row 2, 833 ps
     - row 2, depth 4
     - row 3, 943 ps
     - row 3, 833 ps
     - row 3, depth 4
     - row 4, 943 ps
     - row 4, 833 ps
     - row 4, depth 4
   * - south register to station, setup
     - 495.2
     - 399.1
     - 522.8
     - 565.7
     - 469.2
     - 568.6
     - 628.4
     - 556.2
     - 657.0
     - 577.0
     - 483.2
     - 598.2
   * - south register to station, hold
     - 13.8
     - 15.1
     - 7.5
     - 14.4
     - 14.2
     - 12.2
     - 7.4
     - 14.9
     - 14.5
     - 18.9
     - 14.7
     - 12.0
   * - station to south register, setup
     - 685.2
     - 557.0
     - 681.3
     - 644.2
     - 534.5
     - 683.2
     - 766.1
     - 644.3
     - 760.0
     - 718.9
     - 651.9
     - 763.4
   * - station to south register, hold
     - 9.6
     - 11.3
     - 14.4
     - 14.1
     - 14.8
     - 12.7
     - 8.2
     - 8.7
     - 12.0
     - 12.4
     - 11.9
     - 11.8
   * - station to north bank, setup
     - 266.1
     - 218.2
     - 308.2
     - 499.0
     - 648.3
     - 437.5
     - 668.0
     - 565.2
     - 590.5
     - 527.9
     - 505.5
     - 479.8
   * - station to north bank, hold
     - 8.9
     - 11.1
     - 9.9
     - 11.2
     - 11.1
     - 13.4
     - 12.8
     - 14.5
     - 12.9
     - 9.8
     - 18.8
     - 18.2
   * - station to west partition, setup
     - 528.1
     - 457.5
     - 601.6
     - 531.1
     - 401.0
     - 580.4
     - 597.1
     - 525.8
     - 553.5
     - 385.6
     - 365.4
     - 405.3
   * - station to west partition, hold
     - 43.0
     - 33.7
     - 23.5
     - 45.5
     - 43.3
     - 25.8
     - 30.5
     - 38.5
     - 21.9
     - 49.1
     - 37.2
     - 18.4
   * - west partition to station, setup
     - 449.2
     - 367.7
     - 342.6
     - 501.4
     - 428.2
     - 434.4
     - 370.7
     - 302.0
     - 355.0
     - 296.0
     - 264.4
     - 302.7
   * - west partition to station, hold
     - 35.5
     - 39.1
     - 49.9
     - 45.8
     - 41.9
     - 52.7
     - 52.1
     - 46.0
     - 53.9
     - 27.9
     - 35.3
     - 51.0
   * - raw-hit pins to west partition, setup
     - 293.2
     - 190.7
     - 287.7
     - 290.0
     - 190.0
     - 300.7
     - 297.4
     - 185.6
     - 295.6
     - 287.5
     - 190.6
     - 290.5
   * - raw-hit pins to west partition, hold
     - 15.5
     - 19.6
     - 24.8
     - 19.5
     - 27.7
     - 25.2
     - 11.3
     - 26.8
     - 23.7
     - 24.5
     - 20.5
     - 23.8

.. list-table:: North bank to the timestamp pins in ``func`` (ps), run release-8
   :header-rows: 1

   * - figure
     - 943 ps
     - 833 ps
     - depth 4
   * - setup at SS
     - 167.3
     - 47.9
     - 161.3
   * - hold at FF
     - 34.7
     - 27.0
     - 18.9

.. list-table:: Worst slack of the whole flat design (ps), run release-8
   :header-rows: 1

   * - mode and corner
     - setup, 943 ps
     - hold, 943 ps
     - setup, 833 ps
     - hold, 833 ps
     - setup, depth 4
     - hold, depth 4
   * - ``func`` SS
     - 57.9
     - 16.1
     - 46.6
     - 23.4
     - 54.1
     - 22.2
   * - ``func`` FF
     - 285.8
     - 4.2
     - 183.9
     - 6.6
     - 287.8
     - 4.8
   * - ``shift`` SS
     - 4039.5
     - 16.1
     - 4044.2
     - 23.4
     - 4062.5
     - 22.2
   * - ``shift`` FF
     - 4475.1
     - 4.2
     - 4462.7
     - 6.6
     - 4497.5
     - 4.8

.. bus-table end

The period is 110 ps shorter, and the median segment loses 95 ps of setup
with it. The grade's top is placed and routed anew, so a few segments move
further either way: row 2's station to the north bank gains 149.3 ps, and
row 2's east partition to its station loses 151.6 ps. Every segment keeps at
least 184.7 ps of setup outside the timestamp pins and 8.7 ps of hold, so
the stations and the latency of 7 cycles stay as they are. The timestamp
pins are the closest, at 47.9 ps, because their output budget of 470 ps is
an absolute time and does not shrink with the period.

The derivative keeps the stations and the latency of 7 cycles. Its
partitions are 6.9 um narrower and its rows 6.48 um closer, and the
repeaters were placed again. Against revision 3 at the same period its
segments' setup moves by -106.6 to +78.0 ps (median -1.8 ps), and every
segment keeps at least 201.4 ps of setup outside the timestamp pins and
7.5 ps of hold.

In both grades the worst setup in ``func`` at SS is a partition's bin
read-modify-write loop, from an SRAM's read data to its write data, and in
``func`` at FF the north bank into the ``ts_data`` pins. The worst hold at FF
is an APB address input into the APB interface at 943 ps, and a scan path
between two FIFO entries inside ``u_partition_w1`` at 833 ps.

The 1.333 GHz grade
-------------------

The 1.333 GHz grade keeps the stations, the repeater rules and the latency of
7 cycles at 750 ps. Its top is placed and routed anew, with the output bank's
flops on SLVT and against the timestamp pins, and with the chains of the
top's own flops ending next to their ``scan_out`` ports on the south edge
rather than in the bank. The tables below come from the same flat timing,
on the wires that the sign-off extracted, in run grade1333-1.

.. bus-table 1333 begin

.. Written by scripts/bus_table.py from the flat timing reports of run grade1333-1.

.. list-table:: Flat worst slack by segment in ``func``, setup at SS and hold at FF (ps), run grade1333-1
   :header-rows: 1

   * - segment
     - row 1, 750 ps
     - row 2, 750 ps
     - row 3, 750 ps
     - row 4, 750 ps
   * - south register to station, setup
     - 309.2
     - 385.2
     - 414.6
     - 378.0
   * - south register to station, hold
     - 15.1
     - 11.0
     - 16.1
     - 14.6
   * - station to south register, setup
     - 391.8
     - 463.5
     - 548.1
     - 571.6
   * - station to south register, hold
     - 15.7
     - 14.5
     - 8.4
     - 10.8
   * - station to north bank, setup
     - 199.8
     - 551.3
     - 447.2
     - 535.7
   * - station to north bank, hold
     - 8.6
     - 9.8
     - 26.9
     - 25.7
   * - station to west partition, setup
     - 421.2
     - 381.2
     - 340.7
     - 312.3
   * - station to west partition, hold
     - 42.2
     - 48.2
     - 40.7
     - 34.9
   * - west partition to station, setup
     - 300.3
     - 308.9
     - 177.0
     - 128.0
   * - west partition to station, hold
     - 45.4
     - 43.9
     - 42.7
     - 43.0
   * - raw-hit pins to west partition, setup
     - 101.9
     - 100.4
     - 99.7
     - 104.3
   * - raw-hit pins to west partition, hold
     - 19.3
     - 21.6
     - 20.0
     - 15.2

.. list-table:: North bank to the timestamp pins in ``func`` (ps), run grade1333-1
   :header-rows: 1

   * - figure
     - 750 ps
   * - setup at SS
     - 100.7
   * - hold at FF
     - 17.6

.. list-table:: Worst slack of the whole flat design (ps), run grade1333-1
   :header-rows: 1

   * - mode and corner
     - setup, 750 ps
     - hold, 750 ps
   * - ``func`` SS
     - 38.4
     - 20.9
   * - ``func`` FF
     - 168.4
     - 6.5
   * - ``shift`` SS
     - 4032.8
     - 20.9
   * - ``shift`` FF
     - 4451.6
     - 6.5

.. bus-table 1333 end

No clock offset was needed, so the bank is clocked with the tree and every
segment into it keeps at least 199.8 ps of setup (row 1), where a bank
advanced by 50 ps would have left about 85 ps. The timestamp pins keep
100.7 ps of setup and the bank's paths to them 17.6 ps of hold at FF. Every
other segment keeps at least 99.7 ps of setup, the raw hits being the
closest, and 8.4 ps of hold. The worst setup in ``func`` at SS is again a
partition's bin loop (+38.4 ps), and the worst hold at FF a path inside a
partition (+6.5 ps).
