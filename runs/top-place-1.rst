top-place-1
===========

This was the first placement of ``tdc_top``, with the top's own logic
synthesized against a preliminary abstract of the partition at the first
estimate of its size (97.2 x 77.76 um) and provisional constraints of the
same budgets as the committed ones. It settled how the top's cells are
guided and repaired. Run top-place-2 then repeated the flow with the
committed constraints and an abstract written from the placed partition.

Failing steps and paths
-----------------------

The first pass buffered every port and cut every net at 70 um, and setup
repair then took most of the repeaters out again::

    [INFO RSZ-0038] Inserted 1010 buffers in 874 nets.
    [INFO RSZ-0059] Removed 1092 buffers.

which left nets of up to 150 um on the spine buses. With repeaters kept,
legalization still moved cells far. The guide of the south block reached
across the whole south strip, so its registers spread 100 um from the spine,
and the glue logic and repeaters between them spilled into the channels
between partitions. Hard blockages over the channels then failed the
placement check on the taps that stand there::

    [WARNING DPL-0004] Placed in rows check failed (664).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

and the crowded south block missed by 153 ps in the wrap-error counters.

Diagnosis and fix
-----------------

Setup repair now keeps every buffer, so the repeaters stay at 70 um at most.
The placer is kept out of the channels and of the strips beyond the south
block by soft blockages, which the taps may stand under. The south block
guide covers the south strip within 32.4 um of the spine and the spine below
the row 4 station.

.. list-table:: Before and after (provisional constraints)
   :header-rows: 1

   * - figure
     - first pass
     - hard blockages
     - top-place-1
   * - longest net after placement (um)
     - 150
     - not measured
     - 113
   * - largest legalization move (um)
     - 74
     - 105
     - 50
   * - placement check
     - pass
     - fail
     - pass
   * - worst register path slack (ps)
     - 35.1
     - -153.4
     - -26.7

In every pass the worst slack was the path from ``scan_in[8]`` to
``scan_out[8]`` (-91.4 ps in top-place-1), which is a wire in the netlist
until chain 8 is stitched.

Run top-place-2
---------------

With the committed constraints and the partition at 79.92 x 64.8 um, the
outline followed to 204.768 x 308.88 um (1.508 tall to wide), and the
floorplan check passed. The worst slack apart from chain 8 was -13.3 ps,
from ``scan_en`` at the south pin to the row 1 partitions::

    -93.5 scan_in[8] -> scan_out[8] (apb_pclk)
    -13.3 scan_en -> u_partition_w0
     -6.1 scan_en -> u_partition_e0

The row 4 station reached the north bank with 480.7 ps to spare.

Not checked
-----------

Clocks are ideal, nets are estimated from placement, and the partition is
seen through an abstract with no clock tree. Nets of up to 144 um remain
after legalization (58 ps) because some repeaters still move. The top was not
routed, so overflow and DRC were not measured. The drop of the grid was not
analysed. The top's own flops are not yet swapped for scan flops or
stitched.
