top-route-2
===========

This was the first complete layout of ``tdc_top``: scan chains, both clock
trees, routing, fill and the merged GDS, on the partition's hand-off views of
its routed layout. It settled the top's power grid. Run top-route-3 repeated
it with the stronger grid, and run top-route-4 repeated that on the views of
the partition's next layout, because sign-off compares the top's GDS with
the partition's current GDS.

Layout
------

Global routing finished without overflow and the router left no marker::

    [INFO DRT-0199]   Number of violations = 0.
    stage final: WNS 103.5 ps, TNS 0.0 ps, hold -4.4 ps

The clock stage counted each partition's own tree from its view (about
157 ps at SS) and clocked the partitions' registers within 9 ps of the mean
of the top's registers. The layout groups of sign-off passed: slack in both
modes at both corners (36 ps of setup and 3 ps of hold), clocks, electrical
limits, routing, grid and macros.

Drop
----

The static drop on VSS was over the top's share::

    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 3.6844 % (at most 2), 25.8 mV at u_partition_w3 (45.144, 51.698)

Sign-off counts each partition with the 60.14 mW of its own run, lumped at
the partition's centre, so the partitions draw most of the 486 mW. The
voltage file showed about 14 mV at the grid around each partition (2%) and
the rest between the M7 straps and the partition's M6 pins. One feed point
of each VDD bump also missed its strap where pdngen cuts the straps short of
the keep-out.

Fix
---

The M7 straps over the partitions were halved in pitch to 5.4 um, which
doubles the vias into the partitions' M6 pins, and the M8 and M9 mesh was
widened from 1.6 um to the kit's largest width of 2.0 um. Each bump is fed
at up to three points along its strap under the pad, and the floorplan stage
now writes only the points that the strap reaches.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - M7 strap pitch (um)
     - 10.8
     - 5.4
   * - M8 and M9 width (um)
     - 1.6
     - 2.0
   * - feed points per rail
     - 23
     - 68 (VDD), 69 (VSS)
   * - VSS drop
     - 3.68%
     - 2.64%
   * - VDD drop
     - not read, a feed point was off its strap
     - 3.29%
   * - setup and hold slack in sign-off (ps)
     - 36.0 and 3.0
     - 11.1 and 4.9

The drop is still over the top's share of 2% on both rails. Most of it
lies between the grid and the lumped current of each partition, which a
denser top grid reduces only slowly. It stays open.

Run top-route-4, on the partition's next views, read 44.2 ps of setup and
4.0 ps of hold in sign-off, and DRC and LVS of the merged GDS passed
(176,100 DRC markers lie in the 14 rules that stock blocks break too). Its drop was
3.27% on VDD and 2.62% on VSS, with each partition at the 60.01 mW of its own
run. A first reading counted the partitions with no power (4.97 mW in all),
because the partition's own run had not yet judged its new GDS.

Not checked
-----------

DRC and LVS did not run on top-route-2 and top-route-3. Hold on the ``scan_in`` ports read
-4.4 ps at SS in the flow's own extraction, but sign-off passed hold at both
corners.
