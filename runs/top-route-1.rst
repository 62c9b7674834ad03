top-route-1
===========

This was the first routing of ``tdc_top``, with the top's flops stitched into
the scan chains and a clock tree. It failed in global routing in every
pass, and it settled the clock views of the partition, the floorplan of the
spine and the keep-out, and how the top's units are placed.

The flow first ran from an empty ``build/tdc_top`` with the committed files
and the placed abstract of the partition (run top-place-3). It reached
detailed placement with 14.6 ps of setup slack and 41.2 ps of hold with
ideal clocks, and -4.5 ps once the chains were stitched (``scan_en`` to the
row 1 partitions).

Clock tree on the placed abstract
---------------------------------

The placed abstract has ideal clocks, so its ``clk`` pin carries the pin
capacitance of every flop of the partition (1358.8 fF) and no latency. The
tree builder drove it as it would a net of 3,000 flops::

    [INFO CTS-0901]  Latency 824.7 - 1103.7 ps, skew 279.0 ps, largest slew at a register 2929.8 ps

The top was then run on views written from the partition's clock tree with
propagated clocks (clock pin 2.3 fF, 150 to 160 ps of its own tree at SS),
and later on the partition's hand-off views, which have both.

Congestion
----------

Global routing overflowed in each of these passes::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 325% near (5.7, 23.9) um.
    [WARNING GRT-1285] 5419 nets must cross the edge of the area from (84.4, 28.5) to (119.7, 77.0) um, but at these settings the router counts 4085 tracks across it

A density map of the placement showed the cause. The station and south block
guides were regions (``dbRegion``), and the placer kept every other cell out
of them. Synthesis leaves the glue logic of these units without their names,
so about 5,000 of its cells and the repair's buffers piled up in the spine
between the station bands, at up to 89% density beside row 4, or in the side
margins beside row 4 once the south block was given more room. Setup repair
then fought the long wires with 2,500 more buffers, and the south block's
own counters missed by 200 to 300 ps.

The same run showed a fault of the floorplan. With the partition at 64.8 um,
a 40 um keep-out flush with the north edge of row 3 covers the upper 9.8 um
of the row's spine pin band. Its 31 pins there (``err_drop``, ``err_wrap``,
``scan_out`` and 7 bits of ``ts_data``) could not be reached below M7.

Fix
---

The guides were removed, and soft blockages now keep the placer out of the
side margins as well. The keep-out base moved to 3.2 um above row 3's pin
band, and the channels grew to 10.8 um so that it also clears row 2's pins.
The spine grew to 43.2 um and the south margin to 19.44 um. The floorplan
check now reads the keep-out's base from the flow settings and fails on a
partition pin beside it.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - regions, 34.56 um spine
     - no regions, 43.2 um spine
   * - worst density in the spine (10 um bins)
     - 89%
     - 65%
   * - setup slack after placement (ps)
     - -377.6
     - 16.3
   * - cells of the top after the clock tree
     - 24,527
     - 15,636
   * - global route
     - overflow on 14 to 29% of the die
     - no overflow
