Top floorplan
=============

The top ``tdc_top`` holds the eight partitions in two columns of four rows,
with the spine between the columns. Raw hits enter on the west and east
edges, timestamps leave on the north edge above the spine, and the APB,
strobe, clock, reset and scan pins sit on the south edge below the spine.
Row 1 is the north row. The floorplan follows the specification, section
Floorplan, and is built by ``make top-floorplan``.

Every coordinate is derived from the size in the partition's LEF and the
margins below, so the floorplan follows the partition when its outline is
set again from synthesis. You change a margin in ``flow/tdc_top/setup.tcl``,
never a coordinate.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - margin
     - value (um)
     - reason
   * - west and east margins
     - 5.184
     - raw-hit input buffers, 12 steps of 0.432
   * - spine
     - 34.56
     - stations, north bank, south block, bus repeaters
   * - channel between rows
     - 8.64
     - four steps of 2.16, below the 12 um limit
   * - south margin
     - 12.96
     - south block strip, six steps of 2.16
   * - north margin
     - 10.8
     - north bank and its output buffers

For a partition of width *w* and height *h*, the die is 2 x 5.184 + 2 *w* +
34.56 um wide and 12.96 + 4 *h* + 3 x 8.64 + 10.8 um tall. The core is the
whole die. Partition origins lie on a grid of 0.432 um in x and 2.16 um in y,
so that their pins land on the top's tracks and their rows stay on the top's
row grid. The script rounds the east column origin and the row pitch up to
that grid, so a partition size off the grid can only widen the spine or the
channels.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - run top-place-2
   * - partition (um)
     - 97.2 x 77.76
     - 79.92 x 64.8
   * - die (um)
     - 239.328 x 360.72
     - 204.768 x 308.88
   * - tall to wide
     - 1.507
     - 1.508
   * - row pitch (um)
     - 86.4
     - 73.44
   * - east column origin x (um)
     - 136.944
     - 119.664
   * - row origins y, rows 4 to 1 (um)
     - 12.96, 99.36, 185.76, 272.16
     - 12.96, 86.4, 159.84, 233.28

.. list-table::
   :header-rows: 1

   * - row
     - west instance (MY)
     - east instance (R0)
   * - 1
     - ``u_partition_w0``
     - ``u_partition_e0``
   * - 2
     - ``u_partition_w1``
     - ``u_partition_e1``
   * - 3
     - ``u_partition_w2``
     - ``u_partition_e2``
   * - 4
     - ``u_partition_w3``
     - ``u_partition_e3``

The west column starts at x = 5.184 um. It is mirrored about its vertical
axis, so the master's east edge, which carries the raw hits, is the outer
edge in both columns. Each partition has a halo of 1.08 um in x and 0.54 um
in y, and the rows are cut around it.

Keep-out
--------

The keep-out for the process and temperature monitor spans the spine's full
width and is 40 um tall, flush with the north edge of row 3 (x = 85.104 to
119.664 um and y = 111.2 to 151.2 um in run top-place-2). It has a hard placement blockage
and routing obstructions on M1 to M6, M8 and M9, so that only M7 crosses it.
The rows that reach or touch it are cut, so that no tap or rail is drawn
inside it.

The row 3 pin band ends 3.2 um below the keep-out, so the row 3 station
fits beside it. The buses that pass the keep-out (the streams of rows 3 and
4 and the epoch, configuration, reset and error buses) cross it on M7. The
grid leaves M7 free over the keep-out, so all 540 tracks over the spine are
left for these wires.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - placement
   * - ``hit_*`` of channels 0 to 31
     - west
     - M4
     - level with the partition pin that each one feeds
   * - ``hit_*`` of channels 32 to 63
     - east
     - M4
     - level with the partition pin that each one feeds
   * - ``ts_valid``, ``ts_data``
     - north
     - M5
     - stream 0 to 7 from west to east, 0.096 um pitch, centred on the spine
   * - APB, ``clk``, ``rst_n``, ``shot_strobe``, scan
     - south
     - M5
     - APB to the west, then clock, reset, strobe and scan, 0.288 um pitch,
       centred on the spine

Because each raw-hit pin is placed by a query of its partition pin, the
1312 pins of each side follow the partition's outer-edge pins in channel
order, north to south, and the wire from the pin through its input buffer
to the partition is a few microns long. The 328 north pins span 31.4 um and
the 105 south pins 30 um, both inside the spine.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - rows of the top
   * - M5
     - vertical
     - 0.12
     - 4.32
     - outside the partitions and the keep-out
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - outside the partitions and the keep-out
   * - M7
     - vertical
     - 0.544
     - 10.8
     - everywhere but the keep-out
   * - M8
     - horizontal
     - 1.6
     - 10
     - everywhere but the keep-out
   * - M9
     - vertical
     - 1.6
     - 10
     - everywhere but the keep-out

The partitions' supply pins are their M6 straps. The top joins them from the
M7 straps that cross them. Vias from M6 to M7 are drawn with a cut pitch of
0.078 um and from M8 to M9 with 0.114 um, because the default via arrays
break the kit's via spacing there. Note that the kit gives M8 and M9 no
resistance, so the drop analysis must set it for them.

The VDD bumps lie on a grid of 50 um, and the VSS bumps on the same grid
offset by 25 um in x and y. Within each 10 um pitch of M9, the VSS strap lies
5 um east of the VDD strap, so every bump column lands on a strap of its own
rail. The bump array is centred on the die (first VDD bump at x = 14.884 um,
y = 16.94 um in run top-place-2). A bump that falls into the keep-out, where M9 is obstructed,
is left out. The floorplan stage checks that every bump lies on its rail's
M9 strap and writes the list to ``build/tdc_top/bumps.csv``, which gives the
sources of the drop analysis. Run top-place-2 had 23 VDD and 23 VSS bumps.

The static drop limit is 3% per rail, shared as 2% in the top and 1% in the
partition. The drop of this grid has not been analysed yet.

Placement
---------

The top's own cells are placed from the data flow with these guides, each a
region that holds the registers of its units:

.. list-table::
   :header-rows: 1

   * - guide
     - units
     - region
   * - ``station_row1`` to ``station_row4``
     - ``u_station_row1`` to ``u_station_row4``
     - spine, 2.16 to 36.72 um above the row's south edge, beside the
       partitions' pin band
   * - ``north_bank``
     - ``u_output_bank``
     - spine, from 10.8 um below the top of row 1 to the north edge
   * - ``south_block``
     - APB interface, register file, wrap-error counters, shot time, reset
       synchronizers, south register
     - south strip within 32.4 um of the spine, and the spine below the
       row 4 station

Soft blockages keep the placer out of the channels between partitions and
out of the south and north strips beyond the south block, because the top
has no logic there. Every switching port gets a buffer, which stands in the
margin beside its pin. Repeaters are inserted every 70 um at most, and setup
repair keeps them. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along
each row, inside the kit's 30 um rule.

Signals route on M1 to M7. M8 and M9 carry power only.

Results
-------

These figures come from run top-place-2. They rest on a preliminary abstract
of the partition, written from its placed database with ideal clocks, so the
timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 204.768 x 308.88 um
   * - own cells of the top (without taps)
     - 22,973 cells, 2,481 um2, 19.4% SLVT
   * - taps
     - 7,018
   * - utilization of the top's rows
     - 14.4%
   * - worst setup slack at SS, ``scan_en`` to row 1
     - -13.3 ps
   * - row 4 station to north bank, slack at SS
     - 480.7 ps
   * - worst hold slack at SS, ideal clocks
     - 42.3 ps

The path from ``scan_in[8]`` to ``scan_out[8]`` misses by 93.5 ps because
chain 8 is still a wire in the netlist, and its two ports each take half of
the ``apb_pclk`` period. It goes away when the chain is stitched through the
APB flops.

Checking the floorplan
----------------------

``make check-top-floorplan`` holds the placed DEF to these targets:

* the outline is 1.45 to 1.55 tall to wide,
* the west column is MY and the east column R0, with four partitions each,
  their origins on the 0.432 um by 2.16 um grid, lined up with the spine,
* each channel between rows is at most 12 um,
* a hard placement blockage covers the keep-out, obstructions cover it on
  M1 to M6, M8 and M9, none on M7, and no cell stands in it,
* raw-hit pins of partition *p* lie on its outer edge within its rows,
  ``ts_*`` pins on the north edge and the others on the south edge, both
  within the spine,
* the flow routes signals up to M7, and no signal wire is drawn above it.

``make test-top-floorplan`` spoils a copy of the placed DEF (a partition off
the grid, a west partition in R0, the keep-out opened on M9 and closed on M7,
a raw-hit pin on the wrong edge) and passes only if the check fails and names
each fault.
