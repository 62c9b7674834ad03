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
each segment of the west column's rows at 943 ps, revision 3's partition
with its top with the handshake repair, at 833 ps, the 1.2 GHz grade's final
layouts, and for the FIFO-depth-4 derivative at 943 ps (``depth 4``), all
from run handshake-1; the
check's reports (``func_SS.tsv`` and ``func_FF.tsv`` in
``build/checks/revision3/flat``, ``build/checks_fast/flat`` and
``build/checks_depth4/flat``) give the east column's too.
``scripts/bus_table.py`` writes the tables from those reports.

.. bus-table begin

.. Written by scripts/bus_table.py from the flat timing reports of run handshake-1.

.. list-table:: Flat worst slack by segment in ``func``, setup at SS and hold at FF (ps), run handshake-1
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
     - 506.1
     - 409.8
     - 582.8
     - 564.5
     - 463.3
     - 624.9
     - 666.3
     - 519.4
     - 653.3
     - 609.6
     - 475.0
     - 592.9
   * - south register to station, hold
     - 20.1
     - 14.7
     - 11.5
     - 15.6
     - 14.5
     - 11.1
     - 11.4
     - 14.6
     - 14.9
     - 15.1
     - 8.5
     - 11.8
   * - station to south register, setup
     - 634.2
     - 545.7
     - 649.9
     - 632.5
     - 521.3
     - 655.1
     - 757.8
     - 612.5
     - 696.2
     - 755.9
     - 648.5
     - 750.7
   * - station to south register, hold
     - 14.6
     - 10.0
     - 13.3
     - 17.9
     - 21.7
     - 12.7
     - 13.1
     - 14.9
     - 11.1
     - 14.8
     - 10.5
     - 9.8
   * - station to north bank, setup
     - 283.2
     - 206.6
     - 263.8
     - 581.3
     - 556.4
     - 614.8
     - 477.6
     - 562.6
     - 758.1
     - 463.2
     - 523.5
     - 520.1
   * - station to north bank, hold
     - 12.4
     - 9.6
     - 15.4
     - 13.3
     - 13.5
     - 13.1
     - 9.9
     - 9.5
     - 8.4
     - 16.0
     - 19.6
     - 15.1
   * - station to west partition, setup
     - 618.7
     - 534.6
     - 565.0
     - 555.3
     - 535.3
     - 561.3
     - 663.8
     - 457.7
     - 575.7
     - 516.1
     - 403.3
     - 513.6
   * - station to west partition, hold
     - 40.3
     - 20.5
     - 24.3
     - 37.1
     - 28.6
     - 25.2
     - 35.2
     - 46.0
     - 22.5
     - 43.6
     - 35.3
     - 20.1
   * - west partition to station, setup
     - 423.2
     - 272.4
     - 426.3
     - 536.2
     - 392.3
     - 511.4
     - 389.2
     - 296.5
     - 349.7
     - 313.9
     - 215.2
     - 334.0
   * - west partition to station, hold
     - 40.6
     - 52.3
     - 50.5
     - 39.4
     - 50.1
     - 55.9
     - 46.6
     - 39.4
     - 50.8
     - 27.3
     - 40.0
     - 49.4
   * - raw-hit pins to west partition, setup
     - 294.4
     - 182.0
     - 284.8
     - 290.8
     - 170.9
     - 301.4
     - 296.6
     - 164.3
     - 315.7
     - 297.4
     - 176.4
     - 291.8
   * - raw-hit pins to west partition, hold
     - 15.2
     - 21.2
     - 28.4
     - 20.5
     - 25.0
     - 24.3
     - 13.6
     - 36.0
     - 23.0
     - 21.1
     - 27.4
     - 25.3

.. list-table:: North bank to the timestamp pins in ``func`` (ps), run handshake-1
   :header-rows: 1

   * - figure
     - 943 ps
     - 833 ps
     - depth 4
   * - setup at SS
     - 144.0
     - 27.6
     - 130.7
   * - hold at FF
     - 33.0
     - 21.7
     - 19.7

.. list-table:: Worst slack of the whole flat design (ps), run handshake-1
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
     - 15.6
     - 27.6
     - 23.4
     - 54.1
     - 22.2
   * - ``func`` FF
     - 282.6
     - 3.4
     - 156.9
     - 6.6
     - 266.0
     - 4.8
   * - ``shift`` SS
     - 4012.4
     - 15.6
     - 4153.8
     - 23.4
     - 4064.3
     - 22.2
   * - ``shift`` FF
     - 4462.7
     - 3.4
     - 4491.5
     - 6.6
     - 4499.8
     - 4.8

.. bus-table end

The period is 110 ps shorter, and the median segment loses 113 ps of setup
with it. The grade's top is placed and routed anew, so a few segments move
further either way: row 3's station to the north bank gains 85.0 ps, and
row 3's station to its west partition loses 206.1 ps. Every segment keeps at
least 157.8 ps of setup outside the timestamp pins and 8.5 ps of hold, so
the stations and the latency of 7 cycles stay as they are. The timestamp
pins are the closest, at 27.6 ps, because their output budget of 470 ps is
an absolute time and does not shrink with the period.

The derivative keeps the stations and the latency of 7 cycles. Its
partitions are 6.9 um narrower and its rows 6.48 um closer, and the
repeaters were placed again. Against revision 3 at the same period its
segments' setup moves by -88.1 to +280.5 ps (median -2.5 ps), and every
segment keeps at least 200.5 ps of setup outside the timestamp pins and
8.4 ps of hold.

The worst setup in ``func`` at SS is a partition's bin read-modify-write
loop at 943 ps, from an SRAM's read data to its write data, and the north
bank into the ``ts_data`` pins at 833 ps; at FF it is the north bank into
the ``ts_data`` pins in both. The worst hold at FF is ``scan_in[8]`` into
the APB interface's held write data at 943 ps, and a scan path between two
FIFO entries inside ``u_partition_w0`` at 833 ps.

The 1.333 GHz grade
-------------------

The 1.333 GHz grade keeps the stations, the repeater rules and the latency of
7 cycles at 750 ps. Its top is placed and routed anew, with the output bank's
flops on SLVT and against the timestamp pins, and with the chains of the
top's own flops ending next to their ``scan_out`` ports on the south edge
rather than in the bank. The tables below come from the same flat timing,
on the wires that the sign-off extracted, in run handshake-1.

.. bus-table 1333 begin

.. Written by scripts/bus_table.py from the flat timing reports of run handshake-1.

.. list-table:: Flat worst slack by segment in ``func``, setup at SS and hold at FF (ps), run handshake-1
   :header-rows: 1

   * - segment
     - row 1, 750 ps
     - row 2, 750 ps
     - row 3, 750 ps
     - row 4, 750 ps
   * - south register to station, setup
     - 321.3
     - 364.1
     - 449.7
     - 378.2
   * - south register to station, hold
     - 20.3
     - 12.0
     - 14.6
     - 12.5
   * - station to south register, setup
     - 370.6
     - 458.4
     - 527.7
     - 566.4
   * - station to south register, hold
     - 14.0
     - 12.7
     - 9.8
     - 7.2
   * - station to north bank, setup
     - 223.1
     - 545.8
     - 500.0
     - 457.4
   * - station to north bank, hold
     - 9.6
     - 16.7
     - 27.4
     - 26.9
   * - station to west partition, setup
     - 445.7
     - 424.2
     - 428.8
     - 282.0
   * - station to west partition, hold
     - 40.5
     - 44.8
     - 41.9
     - 48.1
   * - west partition to station, setup
     - 286.6
     - 322.9
     - 140.7
     - 135.3
   * - west partition to station, hold
     - 40.9
     - 40.2
     - 40.0
     - 38.9
   * - raw-hit pins to west partition, setup
     - 99.7
     - 98.0
     - 99.9
     - 102.8
   * - raw-hit pins to west partition, hold
     - 20.7
     - 23.1
     - 19.3
     - 16.3

.. list-table:: North bank to the timestamp pins in ``func`` (ps), run handshake-1
   :header-rows: 1

   * - figure
     - 750 ps
   * - setup at SS
     - 75.0
   * - hold at FF
     - 23.6

.. list-table:: Worst slack of the whole flat design (ps), run handshake-1
   :header-rows: 1

   * - mode and corner
     - setup, 750 ps
     - hold, 750 ps
   * - ``func`` SS
     - 38.4
     - 20.4
   * - ``func`` FF
     - 162.2
     - 6.5
   * - ``shift`` SS
     - 4028.6
     - 20.4
   * - ``shift`` FF
     - 4451.5
     - 6.5

.. bus-table 1333 end

No clock offset was needed, so the bank is clocked with the tree and every
segment into it keeps at least 223.1 ps of setup (row 1), where a bank
advanced by 50 ps would have left about 85 ps. The timestamp pins keep
75.0 ps of setup and the bank's paths to them 23.6 ps of hold at FF. Every
other segment keeps at least 97.7 ps of setup, the raw hits being the
closest, and 7.2 ps of hold. The worst setup in ``func`` at SS is again a
partition's bin loop (+38.4 ps), and the worst hold at FF a path inside a
partition (+6.5 ps).
