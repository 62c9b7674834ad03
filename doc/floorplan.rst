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
set again. You change a margin in ``flow/tdc_top/setup.tcl``, never a
coordinate.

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
     - 43.2
     - stations, north bank, south block, bus repeaters and the 300 wires
       that cross the keep-out
   * - channel between rows
     - 10.8 at least
     - room for the repeaters of the buses that run along the rows, below the
       12 um limit; rounding the row pitch to the 2.16 um grid makes it 11.34
   * - south margin
     - 19.44
     - south pins, their buffers and the scan enable root, nine steps of 2.16
   * - north margin
     - 10.8
     - north bank and its output buffers

For a partition of width *w* and height *h*, the die is 2 x 5.184 + 2 *w* +
43.2 um wide and 19.44 + 3 *p* + *h* + 10.8 um tall, where the row pitch *p*
is *h* + 10.8 um rounded up to a multiple of 2.16 um. The core is the
whole die. Partition origins lie on a grid of 0.432 um in x and 2.16 um in y,
so that their pins land on the top's tracks and their rows stay on the top's
row grid. The script rounds the east column origin and the row pitch up to
that grid, so a partition size off the grid can only widen the spine or the
channels.

The spine and the channels are wider than the first estimate of the
specification. With the spine at 34.56 um, the glue logic of the south
block and the repeaters of the buses crowded the spine beside row 4 until
global routing overflowed (run top-route-1).

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - run top-signoff-3
   * - partition (um)
     - 97.2 x 77.76
     - 80.352 x 64.26
   * - die (um)
     - 239.328 x 360.72
     - 214.272 x 321.3
   * - tall to wide
     - 1.507
     - 1.500
   * - row pitch (um)
     - 86.4
     - 75.6
   * - east column origin x (um)
     - 136.944
     - 128.736
   * - row origins y, rows 4 to 1 (um)
     - 12.96, 99.36, 185.76, 272.16
     - 19.44, 95.04, 170.64, 246.24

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
width and is 40 um tall. It stands flush with the north edge of row 3, so it
lies wholly beside row 3 (x = 85.536 to 128.736 um and y = 119.3 to
159.3 um). The partitions' spine pins lie between 4.32 and 21.6 um above
their south edge, so its base stands 2.66 um above the band and 2.73 um
above the highest pin of row 3 (``scan_out[7]``). It has a hard placement
blockage and routing obstructions on M1 to M6, M8 and M9, so that only M7
crosses it. The rows that reach or touch it are cut, so that no tap or rail
is drawn inside it.

Note that the spine pins first spread from 4.32 to 34.56 um above the
partition's south edge. A keep-out flush with row 3's north edge then
covered the upper 9.8 um of that band, and its 31 pins there would have had
no route below M7. The pins were packed lower, at about four M4 tracks a pin.
The spine below the keep-out lost 13 um by the move, and the south block and
the stations of rows 3 and 4 sit there. Its congestion map from the global
route of the clocked top (``make top-congestion``, drawn into
``doc/images/tdc_top_congestion.png``) shows no overflowing region, and the
detailed route ends with no violation.

The buses that pass the keep-out (the streams of rows 3 and 4, the epoch,
configuration, reset and error buses, scan chains, ``scan_en`` and the clock
trunk) cross it on M7. The grid leaves M7 free over the keep-out, so all 540
tracks over the spine are left for these wires. Run top-route-4 routed 300
nets across it, all on M7. The bus plan (Long buses of the top) gives each
bus.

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
     - 5.4
     - everywhere but the keep-out
   * - M8
     - horizontal
     - 2.0
     - 10
     - everywhere but the keep-out
   * - M9
     - vertical
     - 2.0
     - 10
     - everywhere but the keep-out

The partitions' supply pins are their M6 straps. The top joins them from the
M7 straps that cross them. Vias from M6 to M7 are drawn with a cut pitch of
0.078 um and from M8 to M9 with 0.114 um, because the default via arrays
break the kit's via spacing there. M8 and M9 are at the kit's largest width.
Note that the kit gives M8 and M9 no resistance, so the drop analysis must
set it for them.

The VDD bumps lie on a grid of 50 um, and the VSS bumps on the same grid
offset by 25 um in x and y. Within each 10 um pitch of M9, the VSS strap lies
5 um east of the VDD strap, so every bump column lands on the middle of a
strap of its own rail. The bump array is centred on the die (first VDD bump
at x = 19.636 um, y = 23.15 um). Note that the grid's offset places a strap's
centre line, not its edge. A bump that falls into the keep-out, where
M9 is obstructed, is left out. The floorplan stage checks that every bump
lies on its rail's M9 strap and writes the feed points to
``build/tdc_top/bumps.csv``: the bump centre and the points 6 um north and
south of it along the strap under the pad, where the strap reaches them.
These are the sources of the drop analysis. Each die has them in a sign-off
file of its own, ``signoff/tdc_top.sources.toml`` for the base's die, which
the base, its revisions and the 1.2 GHz grade include. You write it from the
bumps with ``make top-sources`` when the floorplan moves, and CI fails when
the two differ (``make check-top-sources``). ``make test-top-sources`` moves
one bump by 1 um and expects that check to fail. The floorplan has 23 VDD
and 23 VSS bumps, and one of each rail falls into the keep-out and is left
out. The floorplan stage stops if the two rails get different counts.

The static drop limit is 3% per rail, shared as 2% in the top and 1% in the
partition. The sign-off analysis counts each partition with the power of its
own run, lumped at the partition. The figures are in the section Results.

Placement
---------

The top's own cells are placed by timing from their connections, with no
region or fence. Soft blockages keep the placer out of the side margins, the
channels between partitions and the strips beyond the south block, because
the top has no logic there. The raw-hit buffers and taps still stand in
those rows. The stations settle beside their rows' pin bands and the north
bank under the timestamp pins. The south block settles in the spine between
row 4 and the keep-out, which is the centre of its error and configuration
buses, and the APB and strobe ports reach it within their budgets. The south
strip then holds little more than the port buffers, so the south margin can
go back to 12.96 um at the next pass.

Note that fences (``dbRegion``) must not be used for these units. The placer
keeps every other cell out of a region, so the glue logic of each unit, whose
cells keep no unit name after synthesis, was pushed out of the station bands
and piled up between them (run top-route-1).

Every switching port gets a buffer, which stands in the margin beside its
pin. Repeaters are inserted every 70 um at most, and setup repair keeps them.
Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row, inside the
kit's 30 um rule.

Spare cells
-----------

The top carries 20 groups of spare cells along the spine's logic, so that a
change of the top's function can be made in metal alone. The groups hold the
same LVT mix as the partition's (two ``INVx1``, a ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, an ``XNOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AO22x1``,
an ``SDFHx1`` and a ``TIELOx1`` for the gates' inputs), added after the first
global placement at the centres of slices of the registers that they may
serve:

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - spare flop's clock
   * - register file and the core side of the APB interface
     - 6
     - ``clk``
   * - APB side of the APB interface
     - 2
     - ``apb_pclk``
   * - wrap-error counters and shot epoch
     - 2
     - ``clk``
   * - each station (rows 1 to 4)
     - 2
     - ``clk``
   * - north output bank
     - 2
     - ``clk``

The register file and the APB interface get the most, because the register map
is the part most likely to change. Revision 2 (see the specification, section
Revisions) takes 18 gates, and the eight groups there hold 16 NAND2, 16 NOR2
and 16 inverters, and 8 each of the XNOR2, AOI21, OAI21 and AO22, so a second
change of that size still fits. Release 1.3's revision 3 took one AO22 there
and returned revision 2's inverter and AOI21 on ``response_data[0]`` to the
pool. The tops with the handshake repair are laid out afresh, so all 220
spare gates of each are free (``make TOP_REVISION3=1 top-costs`` and ``make
GRADE=... top-costs``). Gates, tie cells and tie nets are don't-touch;
the spare flops are clocked from their tree, tied at D and stitched into chain
8 (``apb_pclk``) or the lanes of chains 0 to 7 (``clk``).

In run record-3 the 20 groups hold 260 cells, 1.5% of the top's 16,867
placed cells, with 29.2 um2 of cell area and about 0.14 uW of leakage by the
Liberty tables at TT. Each group lies within about 5 um after legalization.
``make top-costs`` counts them by cell.

Scan and clock
--------------

The top's own flops are swapped for scan flops after the floorplan and
stitched by location after a first global placement. Chains 0 to 7 pass
the eight partitions in the RTL's order, and the top's ``clk`` flops follow
the last partition, cut into eight lanes across the spine and ordered by
nearest neighbour. The partitions' scan pins thereby keep the nets of the
RTL. The exact order is given in the specification, section Scan. Chain 8 runs from ``scan_in[8]`` through the 84
``apb_pclk`` flops by nearest neighbour to ``scan_out[8]``. A synchronizer's
first stage is always followed by its second, so that it feeds nothing else.
The reset synchronizers have no scan flop and stay out.

``scan_en`` gets its port buffer in the place stage, since ``buffer_ports``
leaves a port under case analysis alone, and has a trunk of its own up the
spine to the partitions and one branch buffer for each group of the top's
flops (south block, each station, north bank), placed at the centre of its
loads. The fanout repair then builds short local trees under each branch.
``func`` holds ``scan_en`` at 0 and ``shift`` times it at 10 ns, so these
cells are ``BUFx4`` and smaller; in release 1.0 the trunk was ``BUFx12f``.

The clock tree of ``clk`` runs up the spine from the south pin, and its trunk
crosses the keep-out on M7. The tree builder counts the latency of each
partition's own tree from its timing view, and the clock stage then delays
any partition clock pin whose registers would be clocked more than 15 ps
ahead of the mean of the top's registers. In run top-route-4 the partitions'
registers were within 11 ps of that mean without a delay buffer. ``apb_pclk``
has its own small tree in the south block.

Signals route on M2 to M7, clocks on M4 to M7. M8 and M9 carry power only.
ASAP7 has no antenna rules, so the antenna check finds nothing to repair.
The rows are filled with decaps and fillers of both flavours after detailed
routing.

Results
-------

These figures come from run record-1, the sign-off of the layouts of commit
f483b89, with the partition's hand-off views (LEF, Liberty for each corner
and GDS) of its routed layout. Timing and drop are sign-off's, on its own
extraction, with the partitions seen through their Liberty views, so flat
figures may differ (the flat timing gives setup +8.0 ps and hold +2.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 214.272 x 321.3 um
   * - own cells of the top (without taps and fill)
     - 2,045 um2
   * - worst setup and hold slack, both modes and corners
     - 7.9 ps (``scan_en`` to ``u_partition_w0``) and 1.2 ps
   * - router violations
     - 0
   * - DRC of the merged GDS
     - 0 judged markers, on the sampled windows
   * - power on the workload, each partition at 13.26 mW
     - 111.1 mW
   * - static drop, VDD and VSS
     - 0.66% and 0.62%, within the top's 2%

The drop was 3.27% in run top-route-4, when each partition counted with the
SRAM abstract's own power of about 6.8 mW a macro. The specification assumes
1.0 mW a macro, and the analysis now counts each partition at its own run's
power less the abstract's SRAM power plus 8 x 1.0 mW. It was 1.03% with the
mesh straps standing with an edge on each bump, before they were centred.

Checking the floorplan
----------------------

``make check-top-floorplan`` holds the placed DEF to these targets:

* the outline is 1.45 to 1.55 tall to wide,
* the west column is MY and the east column R0, with four partitions each,
  their origins on the 0.432 um by 2.16 um grid, lined up with the spine,
* each channel between rows is at most 12 um,
* one hard placement blockage, 40 um tall, spans the spine within row 3's
  span, obstructions cover it on M1 to M6, M8 and M9, none on M7, no cell
  stands in it and no partition pin lies beside it,
* the keep-out stands at least ``keepout_pin_clearance`` above row 3's
  highest spine pin, where the product's settings give that clearance (the
  base gives none and stands 2.73 um above it),
* raw-hit pins of partition *p* lie on its outer edge within its rows,
  ``ts_*`` pins on the north edge and the others on the south edge, both
  within the spine,
* the flow routes signals up to M7, and no signal wire is drawn above it.

``make test-top-floorplan`` spoils a copy of the placed DEF (a partition off
the grid, a west partition in R0, the keep-out moved 30 um south over row 3's
south edge and its pins, opened on M9 and closed on M7, a raw-hit pin on the
wrong edge) and passes only if the check fails and names each fault.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade's top is revision 3's top laid out again with ``clk`` at 833
ps, by the ``top-*`` targets under ``GRADE=fast`` into
``build/tdc_top_fast_handshake`` (``build/tdc_top_fast`` with
``RELEASED_TOP=1``, as release 1.4 had it without the handshake repair).
``flow/tdc_top/fast.tcl`` gives the period, and make stops if it differs from
the partition's. It also repairs hold to 8 ps in the flow and 7 ps in the ECO,
on paths with at least 40 ps of setup slack, as the grade's partition does:
with the base's 5 and 4 ps the sign-off read +2.2 ps of hold at FF from
``scan_in[1]`` into ``u_partition_w3``'s model, where the ECO's extraction
had read +4.4 ps (run grade-1). Every other margin above is the base's, and
so is the grade
partition's outline and abstract (see Partition layout, section The 1.2 GHz
grade), so the floorplan comes out as the base's: the die of 214.272 x 321.3
um, the row pitch of 75.6 um, the partition origins and orientations, the
keep-out, the channels and the bumps. All 3,059 pins of the grade's final DEF
have the layer, shape and place of revision 3's, and no partition pin moved.
The floorplan check of the final layout meets every target (run grade-1).

Revision 2's and revision 3's changes are part of the synthesized logic
here, so the grade takes no spare gate and all 220 of the 20 groups stay
free. The clock tree is built with the base's settings, which do not depend
on the period: a skew bound of 30 ps during the build, and a delay on any
partition whose registers would be clocked more than 15 ps ahead of the
top's. The sign-off bounds the skew at the port registers to 5% of the
period, 41.65 ps at 833 ps against 47.15 ps at 943 ps.

.. list-table:: The top in both grades
   :header-rows: 1

   * - figure
     - revision 3 at 943 ps (run record-4)
     - 1.2 GHz grade (run grade-1)
   * - clock buffers, of them SLVT
     - 130, 0
     - 159, 0
   * - buffer cells
     - 34 ``BUFx12f``, 89 ``BUFx8``, 7 ``BUFx4``
     - 20 ``BUFx12f``, 134 ``BUFx8``, 5 ``BUFx4``
   * - SLVT cells, share of the cells (``scripts/vt_share.py``)
     - 116 of 16,867, 0.7%
     - 161 of 16,740, 1.0%
   * - skew and mean latency at SS, sign-off
     - 17.1 ps, 322.2 ps
     - 23.7 ps, 301.7 ps (run record-5)
   * - skew at the port registers in ``func`` at SS, and its bound
     - 7.9 ps, 47.15 ps
     - 3.2 ps, 41.65 ps (run record-5)
   * - clock power on the workload, sign-off
     - 1.52 mW
     - 1.83 mW (run record-5)
   * - worst setup at SS and hold at FF, sign-off
     - +180.6 ps, +4.4 ps
     - +68.6 ps, +4.9 ps (run record-5)
   * - power on the workload, static drop, sign-off
     - 107.17 mW, 0.57%
     - 121.90 mW, 0.64% (run record-5)
   * - flat worst slack in ``func``, setup at SS and hold at FF, on the
       sign-off's extraction
     - +57.9 ps, +4.2 ps
     - +46.6 ps, +6.6 ps (run release-6; +44.5 ps, +7.4 ps in run grade-1 on
       the flow's extraction)

The buffers are counted in each final DEF as the cells that drive a clock net,
all of them named ``clkbuf*``. ``make signoff-fast-top`` runs the sign-off of
``signoff/tdc_top_fast.toml``, which counts each partition at the grade
partition's own run, and then the grade's own checks. Run record-5 ended in
SIGNOFF PASS for the partition; the top's run passed every check but the
levels check, which found that the partition's GDS had been streamed again,
with new date stamps, after the partition's own run (run record-5). Run
release-6 built both grade levels once from a clean checkout of 0ebd489 and
ended in SIGNOFF PASS for both with the release bars, the top's levels check
included, with record-5's figures. The sign-off times the partitions by their
Liberty views, the flat timing (run release-6) with their netlists and the
wires that the sign-off extracted. The bus plan (Long buses of the top, section Flat
slack by segment) gives the flat slack of every segment in both grades.

.. figure:: images/tdc_top_fast.png

   The 1.2 GHz grade's top with the handshake repair as laid out in run
   handshake-1, drawn by ``make GRADE=fast top-picture``. The eight
   partitions are blue and the channels
   between them black. Wires are drawn on M4 (yellow), M5 (red), M6 (cyan)
   and M7 (orange), so the spine buses run north in the middle column and
   cross the keep-out on M7 alone. The top's own flops are green, and a
   white cross marks each of the 20 spare-cell groups. Rulers give the
   keep-out's height, the channel above ``u_partition_e3`` and that
   partition's spine pin band.

.. figure:: images/tdc_top_rev3.png

   Revision 3's top at 1.06 GHz with the handshake repair, laid out again
   on revision 3's partition in run handshake-1 and drawn in the same way by
   ``make revision3-pictures``.

The 1.333 GHz grade
-------------------

The 1.333 GHz grade's top is laid out again with ``clk`` at 750 ps by the
``top-*`` targets under ``GRADE=1333`` into ``build/tdc_top_1333_handshake``,
on the grade partition's views, with the base's outline, die, row pitch, partition
origins, keep-out, channels, bumps and pins (all 3,059 pins of its final DEF
lie where the base's do). ``flow/tdc_top/1333.tcl`` gives the period, the
hold margins of the 1.2 GHz grade and three settings for the output bank. At
750 ps the ``ts_*`` outputs have 250 ps after the mean clock arrival and the
uncertainty, and the chains' ``scan_out`` ports on the south edge 345 ps.
The bank's 328 flops take ``SDFHx1_ASAP7_75t_SL`` (``bank_flop_master``),
the strip that the placer keeps free along the spine's north edge shrinks
from 21.6 um to 2.16 um (``north_clearance``), and the chains of the top's
own flops end next to their ``scan_out`` ports (``scan_end_near_port``),
ordered by nearest neighbour back from the port. Ordered from the last
partition, as in the base, they ended in the bank, whose outputs then drove
the chains' long wires as well as the pins. No clock offset of the bank is
used, so the top lists no ``[[timing.offset]]``.

.. list-table:: The 1.333 GHz grade's top with the handshake repair (run handshake-1)
   :header-rows: 1

   * - figure
     - value
   * - clock buffers, of them SLVT
     - 114, 0
   * - SLVT cells, share of the top's own cells
     - 439 of 17,808, 2.5%, the 328 bank flops among them
   * - skew, sign-off's figure; clock power
     - 9.2 ps; 2.01 mW
   * - worst setup at SS and hold at FF, sign-off
     - +84.7 ps, +7.0 ps
   * - power on the workload, static drop
     - 133.78 mW with each partition at 15.92 mW, 0.77%
   * - flat worst slack in ``func``, setup at SS and hold at FF, on the
       sign-off's extraction
     - +38.4 ps, +6.5 ps; ``ts_*`` +75.0 ps and +23.6 ps

.. figure:: images/tdc_top_1333.png

   The 1.333 GHz grade's top with the handshake repair as laid out in run
   handshake-1, drawn by ``make GRADE=1333 top-picture`` with the colours of
   the base's picture.
   The output bank's flops (green) stand at the north edge against the
   timestamp pins.

The FIFO-depth-4 derivative
---------------------------

The derivative's top is laid out by the same scripts from the derivative
partition's abstract, with the base's margins, by the ``top-*`` targets under
``GRADE=depth4`` into ``build/tdc_top_depth4_handshake``
(``build/tdc_top_depth4`` with ``RELEASED_TOP=1``, as release 1.5 had it).
Before the partition is
routed, you place the top on the placed partition's abstract with ``make
GRADE=depth4 abstract`` and ``make GRADE=depth4 TOP_PARTITION_VIEWS=abstract
top-place``. ``flow/tdc_top/depth4.tcl`` gives the period, the keep-out's
clearance and the bump grid's offset, and every other setting is the base's.

.. figure:: images/tdc_top_depth4.png

   The derivative's top with the handshake repair as laid out in run
   handshake-1, drawn by ``make GRADE=depth4 top-picture`` with the colours
   of the base's picture. The die is 200.448 x 295.92 um, the rows 69.12 um apart with channels of
   10.8 um, and the keep-out stands beside row 3 with only M7 across.

Sizes
~~~~~

The partition is 73.44 x 58.32 um (216 rows, see Partition layout, section
The FIFO-depth-4 derivative), and the formulas above give the die.

.. list-table:: The derivative's floorplan against the base's
   :header-rows: 1

   * - figure
     - base
     - derivative
   * - partition (um)
     - 80.352 x 64.26
     - 73.44 x 58.32
   * - die (um)
     - 214.272 x 321.3
     - 200.448 x 295.92 (59,317 um2)
   * - tall to wide
     - 1.500
     - 1.476
   * - row pitch and channel (um)
     - 75.6 and 11.34
     - 69.12 and 10.8
   * - spine (um)
     - 85.536 to 128.736
     - 78.624 to 121.824
   * - row origins y, rows 4 to 1 (um)
     - 19.44, 95.04, 170.64, 246.24
     - 19.44, 88.56, 157.68, 226.8
   * - keep-out y (um)
     - 119.3 to 159.3
     - 106.88 to 146.88
   * - keep-out above row 3's highest spine pin (um)
     - 2.73
     - 3.08
   * - bumps, VDD and VSS
     - 23 and 23
     - 23 and 23
   * - feed points, VDD and VSS
     - 69 and 69
     - 65 and 65

The channel depends on the partition's height alone. The partition script
takes only heights that leave at most 12 um (see Partition layout, section
Floorplan), and the table below, written by ``scripts/outline_table.py``
from the flow's settings, gives the outline that it derives with and without
that rule over the cell areas that the derivative's synthesis may reach. You
run the script again after a change of the outline settings and paste its
output here. Note that the partition passes its die-area limit of 4,500 um2
between 1,520 and 1,530 um2 of cells, and the top stays within its
62,000 um2 over the whole range.

.. Written by scripts/outline_table.py from the flow's settings

.. list-table:: Partition outline and top channel by synthesized cell area
   :header-rows: 1

   * - cells (um2)
     - outline without the rule (um)
     - channel (um)
     - outline with the rule (um)
     - channel (um)
     - partition (um2)
     - die (um)
     - die (um2)
   * - 1,300
     - 71.280 x 56.97
     - 12.15, over
     - 70.848 x 57.24
     - 11.88
     - 4,055
     - 195.264 x 294.84
     - 57,572
   * - 1,310
     - 71.280 x 57.24
     - 11.88
     - 71.280 x 57.24
     - 11.88
     - 4,080
     - 196.128 x 294.84
     - 57,826
   * - 1,320
     - 71.712 x 57.24
     - 11.88
     - 71.712 x 57.24
     - 11.88
     - 4,105
     - 196.992 x 294.84
     - 58,081
   * - 1,330
     - 71.712 x 57.24
     - 11.88
     - 71.712 x 57.24
     - 11.88
     - 4,105
     - 196.992 x 294.84
     - 58,081
   * - 1,340
     - 71.712 x 57.51
     - 11.61
     - 71.712 x 57.51
     - 11.61
     - 4,124
     - 196.992 x 295.11
     - 58,134
   * - 1,350
     - 72.144 x 57.51
     - 11.61
     - 72.144 x 57.51
     - 11.61
     - 4,149
     - 197.856 x 295.11
     - 58,389
   * - 1,360
     - 72.144 x 57.78
     - 11.34
     - 72.144 x 57.78
     - 11.34
     - 4,168
     - 197.856 x 295.38
     - 58,443
   * - 1,370
     - 72.576 x 57.78
     - 11.34
     - 72.576 x 57.78
     - 11.34
     - 4,193
     - 198.720 x 295.38
     - 58,698
   * - 1,380
     - 72.576 x 58.05
     - 11.07
     - 72.576 x 58.05
     - 11.07
     - 4,213
     - 198.720 x 295.65
     - 58,752
   * - 1,390
     - 72.576 x 58.32
     - 10.80
     - 72.576 x 58.32
     - 10.80
     - 4,233
     - 198.720 x 295.92
     - 58,805
   * - 1,400
     - 73.008 x 58.32
     - 10.80
     - 73.008 x 58.32
     - 10.80
     - 4,258
     - 199.584 x 295.92
     - 59,061
   * - 1,410
     - 73.008 x 58.32
     - 10.80
     - 73.008 x 58.32
     - 10.80
     - 4,258
     - 199.584 x 295.92
     - 59,061
   * - 1,420
     - 73.008 x 58.59
     - 12.69, over
     - 73.440 x 58.32
     - 10.80
     - 4,283
     - 200.448 x 295.92
     - 59,317
   * - 1,430
     - 73.440 x 58.59
     - 12.69, over
     - 73.872 x 58.32
     - 10.80
     - 4,308
     - 201.312 x 295.92
     - 59,572
   * - 1,440
     - 73.440 x 58.86
     - 12.42, over
     - 73.008 x 59.40
     - 11.88
     - 4,337
     - 199.584 x 303.48
     - 60,570
   * - 1,450
     - 73.872 x 58.86
     - 12.42, over
     - 73.008 x 59.40
     - 11.88
     - 4,337
     - 199.584 x 303.48
     - 60,570
   * - 1,460
     - 73.872 x 59.13
     - 12.15, over
     - 73.440 x 59.40
     - 11.88
     - 4,362
     - 200.448 x 303.48
     - 60,832
   * - 1,470
     - 73.872 x 59.40
     - 11.88
     - 73.872 x 59.40
     - 11.88
     - 4,388
     - 201.312 x 303.48
     - 61,094
   * - 1,480
     - 74.304 x 59.40
     - 11.88
     - 74.304 x 59.40
     - 11.88
     - 4,414
     - 202.176 x 303.48
     - 61,356
   * - 1,490
     - 74.304 x 59.40
     - 11.88
     - 74.304 x 59.40
     - 11.88
     - 4,414
     - 202.176 x 303.48
     - 61,356
   * - 1,500
     - 74.304 x 59.67
     - 11.61
     - 74.304 x 59.67
     - 11.61
     - 4,434
     - 202.176 x 303.75
     - 61,411
   * - 1,510
     - 74.736 x 59.67
     - 11.61
     - 74.736 x 59.67
     - 11.61
     - 4,459
     - 203.040 x 303.75
     - 61,673
   * - 1,520
     - 74.736 x 59.94
     - 11.34
     - 74.736 x 59.94
     - 11.34
     - 4,480
     - 203.040 x 304.02
     - 61,728
   * - 1,530
     - 75.168 x 59.94
     - 11.34
     - 75.168 x 59.94
     - 11.34
     - 4,506
     - 203.904 x 304.02
     - 61,991

Keep-out
~~~~~~~~

The keep-out stands flush with row 3's north edge, from 106.88 to 146.88 um,
with only M7 across it. The derivative's settings set
``keepout_pin_clearance`` to 3 um, so the floorplan check fails if the
keep-out stands less than 3 um above row 3's highest spine pin. The
partition ends its band 43 um below its north edge for this reason, and the
keep-out stands 3.08 um above ``scan_out[7]``. On the base's placed top with
the derivative's settings (``GRADE=depth4``) the check fails at 2.73 um.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

Centred by the base's rule, the bump grid takes 7 columns and 11 rows on the
derivative's die, which give 24 VDD bumps and 14 VSS bumps, one of them lost
to the keep-out. The derivative's settings therefore move the grid 12.5 um
south and west, half the spacing of a VDD and a VSS line (``bump_offset``),
and the floorplan fills the die again from the first bump at (12.724,
10.46) um: 8 columns and 12 rows. One bump of each rail falls into the
keep-out and is left out, which gives 23 VDD and 23 VSS bumps. The first VDD
row and the last VSS row lie 10.46 um from the die's edge, and their outer
feed points fall beyond the ends of their M9 straps, which stop at the
rail's outermost M8 strap. Each rail thus has 65 feed points.

The derivative's feed points stand in ``signoff/tdc_top_depth4.sources.toml``,
which ``make GRADE=depth4 top-sources`` writes and ``make GRADE=depth4
check-top-sources`` checks. The derivative's sign-off configuration includes
that file and not the base's. The sign-off command refuses a configuration
whose included files set the sources twice with different values.
