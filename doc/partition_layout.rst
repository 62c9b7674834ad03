Partition layout
================

The partition ``tdc_partition`` is laid out by a small Tcl flow in
``flow/tdc_partition``, driven by make. The stage scripts use OpenROAD's
commands, and the commands that run them are set in ``tools/``. Each stage
reads the database of the stage before it and writes its own database and a
DEF under ``build/tdc_partition``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - synthesizes the RTL of ``rtl/tdc_partition.f`` under the ``func`` constraints
   * - ``make floorplan``
     - sizes the outline, places pins and SRAMs, builds taps and the power grid,
       and swaps in the scan flops
   * - ``make global-place``
     - places globally, stitches the scan chains by location and places again
   * - ``make place``
     - buffers the ports, builds the scan enable tree, repairs setup with ideal
       clocks, legalizes and checks the result
   * - ``make clock``
     - builds the clock tree, repairs setup at SS and hold at FF
   * - ``make route``
     - routes globally, repairs on the global routes, fills the rows and
       routes in detail
   * - ``make finish``
     - checks the routed layout, writes ``final.odb``, ``final.def`` and
       ``final.v``, and times the extracted wires at SS and FF
   * - ``make gds``
     - streams ``final.gds`` with the kit's cell layouts merged in
   * - ``make picture``
     - draws ``doc/images/tdc_partition.png`` from the final DEF
   * - ``make views``
     - writes the hand-off views of the final layout into
       ``build/tdc_partition/views`` (see `Hand-off views`_)
   * - ``make abstract``
     - writes the LEF abstract and a Liberty timing model for SS, TT and FF
       into ``build/tdc_partition/abstract``, each corner in a session of its
       own, from the placement unless ``ABSTRACT_SOURCE`` names another stage
   * - ``make signoff-partition``
     - runs the whole sign-off on the final layout, into
       ``build/signoff/tdc_partition``
   * - ``make slack-partition``
     - runs only the sign-off's timing and electrical checks, into
       ``build/signoff/tdc_partition.slack``, for use between layouts
   * - ``make congestion``
     - routes the placement globally and reports the congestion map
   * - ``make check-floorplan``
     - holds the placed DEF and the flow settings to the floorplan and scan targets
   * - ``make vt-share``
     - fails if SLVT cells exceed 35% of the placed cells
   * - ``make equivalence``
     - proves the placed netlist equal to the RTL, with ``scan_en`` at 0
   * - ``make early``
     - runs the sign-off command's early checks on the placed DEF
   * - ``make test-checks``
     - shows that each check of the flow fails on a spoiled input
   * - ``make ci-partition-place``
     - all of the above that CI needs, from synthesis to the early checks

A stage runs again only when the content of one of its inputs changes, so a
file that was saved without a change restarts nothing. The thread count is
pinned to 8, and two runs from the same inputs give the same DEF. From a clean
folder the flow to placement took 16 s and the early checks about a minute
(runs partition-place-2 and partition-place-3). From placement to the final
layout took about 3 minutes, and the whole sign-off about 11 (run
partition-route-3).

The early checks hold the constraints to the port budgets that
``signoff/tdc_partition.budgets.toml`` gives (see Partition port budgets), so
the partition's sign-off configuration must include that file. Without it the
check ``sdc`` fails on every port.

The timing views are written from constraints without the port drivers,
because the timing model would count a driver into every arc. Views from the
placement have ideal clocks, so they carry no clock latency, and the top must
not balance its tree to them. Use the views of the final layout for that.

Floorplan
---------

The core is sized from the synthesized netlist at 52% utilization, as near
5:4 wide to tall as the grid allows, and it follows each synthesis until the
outline is frozen. The height is a whole number of rows (0.27 um) and the
width a whole number of 0.432 um steps. Of the outlines that hold 99% to 100%
of the area asked for, the script takes the one nearest 5:4. The top puts the
partition's origins on a grid of 0.432 by 2.16 um, which lands its pins on the
top's tracks whatever the partition's height.

.. list-table:: Outline of run partition-signoff-2
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 1,878.0 um2 (11,193 cells)
   * - SRAMs
     - 817.2 um2 (8 x 6.08 x 16.8 um)
   * - core
     - 80.352 x 64.26 um (5,163.4 um2, 1.250 wide to tall)
   * - utilization after synthesis
     - 52.2%
   * - utilization after placement
     - 60.7%

Scan flops, port buffers, taps and repair add about 9 points by placement,
most of it from the scan flops, which are 0.073 um2 larger than the plain
ones. The floorplan check holds the synthesized cells to 52% of the core,
within what one step of the grid in each direction allows (about 0.5 points),
and the placed partition to at most 70%.

The raw-hit pins are spread over the whole east edge in channel order,
channel 0 at the north, and every other pin lies on the west edge between
4.32 and 21.6 um, with the inputs lowest, ``clk`` in the middle of the band
and the outputs above it. The 94 pins there take about four M4 tracks each.
The band ends low on the edge, so that the top's keep-out can stand beside
row 3 above it. All pins are on M4 tracks.

The SRAMs of channels 0 to 3 stand along the north edge and those of channels
4 to 7 along the south edge, flush with the core edge, as back-to-back pairs.
The north SRAMs stand 0.036 um below the north edge, because their pins must
sit on the M4 tracks and the height is no multiple of the track pitch.
In each pair the west SRAM is in R0, with its pins facing west, and the east
one in MY, with its pins facing east. The pairs are centered at a quarter and
three quarters of the width, so each pin edge faces at least 13 um of open
logic (run partition-place-3). The flow finds the SRAMs by their master and reads the channel from
the instance name. Rows are cut 2.16 um to each side of an SRAM and 1.08 um
above or below it.

Power and taps
--------------

VDD and VSS run on M1 and M2 rails, on M5 straps 0.12 um wide and on M6 straps
0.288 um wide, both every 4.32 um. The M6 straps are the partition's power
pins. M5 straps cross each SRAM and join its M4 supply stripes. Taps stand
every 25 um in each row and at both row ends, within the kit's 30 um rule.

Scan
----

After the floorplan every flip-flop with a scan twin (``DFFHQNx1`` to ``x3``)
is replaced by ``SDFHx1`` to ``x3`` of the same flavour, under the same name,
with ``scan_en`` on its enable. The scan flops have only an inverted output, so
each stage of a chain inverts. After a first global placement the flops are
cut into 8 horizontal bands of equal count, one a chain. Each chain runs east
along the lower half of its band and back west along the upper half, from
``scan_in[i]`` to ``scan_out[i]``, and the RTL's tie cell on ``scan_out[i]``
is removed. Clock gates take ``scan_en`` on their test enable in the RTL. In
run partition-place-3 the chains hold 490 or 491 flops each.

The scan enable tree
--------------------

The clock gates of the FIFO entries sample ``scan_en`` on their test enable
about 80 ps before the registers see the clock, because the gate and the
buffers below it come before the registers in the tree. A tree shared with
the 3,927 scan flops reached them 40 to 65 ps late (runs partition-clock-1
and partition-clock-2). The place stage therefore builds the scan enable
distribution itself:

* The 64 test enables get a branch of their own. A trunk buffer
  (``BUFx12f``) on the port net drives one ``BUFx6f`` a channel, placed at
  the centre of that channel's eight gates.
* The scan flops get a tree of three levels below the port buffer
  (``BUFx16f``). The pins are halved at the median of the longer side until
  each group holds at most 16, and each group is driven by a ``BUFx6f`` at
  its centre. The leaves are grouped by 8 under ``BUFx12f`` buffers, and
  those by 8 under ``BUFx16f`` buffers.

Repair leaves these cells and nets alone, and the port net carries no other
load than the trunk and the port buffer. The tree that global placement left
on ``scan_en`` is removed first. The levels and cells are settings of
``flow/tdc_partition/setup.tcl``.

Note that the budget of ``scan_en`` leaves the tree about 120 ps, not the
150 ps that the derivation in Partition port budgets suggests. The setup time
of a scan flop's enable is about 40 ps at SS, and the 5% derates on a clock
latency of about 150 ps take another 15 ps. The clock stage therefore swaps
each scan flop whose enable misses after the tree to SLVT, whose enable needs
about 10 ps less setup. The place stage makes no threshold swaps, because with
ideal clocks it would swap nearly every scan flop and pass the 35% share.
Even so, 145 flops miss by up to 3.6 ps (run partition-route-3), and the miss
moved between 4 and 10 ps from one layout to the next in earlier runs.

Clock tree
----------

The tree is built from ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in SLVT, with a
``BUFx12f`` root, and it is timed on M5 during the build, whose resistance is
well under the kit's default for clock wires. Its skew is bounded at 10 ps
while it is built,
because skew that the builder buys for one path is lost on the port and scan
enable paths. After the tree the constraints are read again, so that the port
budgets count from the mean clock arrival.

.. list-table:: Tree of run partition-route-3
   :header-rows: 1

   * - figure
     - value
   * - sinks
     - 3,943 clock pins of flops and SRAMs
   * - buffers
     - 367
   * - latency at SS
     - 140 to 152 ps
   * - skew at the registers, after legalization
     - 11.9 ps

The SLVT tree was 17 ps faster than the LVT one (runs partition-route-1 and
partition-route-2), so the 5% derates take 2 ps less of every port path.

The clock and routing stages load SS and FF together, so that setup is
repaired at SS and hold at FF in one session. Hold is repaired to 6 ps,
because hold inside the block reads up to 6 ps worse in flat timing of the
top. Of the 3,500 hold buffers that the two stages add (run
partition-route-3), most sit on the raw-hit inputs, whose minimum delay is
-15 ps, and between neighbouring flops of the scan chains.

Routing and fill
----------------

Signals and the clock route on M2 to M5, and M6 carries only the power
straps, which are the partition's power pins. The global route runs with a
capacity adjustment of 25% on every layer and stops on overflow. Repair then
runs on the global routes, each change followed by an incremental route,
and every gap in the rows is filled with ``FILLER`` and ``FILLERxp5`` of both
flavours before detailed routing. The taps stay as the floorplan placed them.

.. list-table:: Routing of run partition-route-3
   :header-rows: 1

   * - figure
     - value
   * - global route usage, M2 / M3 / M4 / M5
     - 25.8% / 31.3% / 47.2% / 20.6%
   * - global route overflow
     - 0, tightest spot 99% at (23.9, 17.1) um
   * - router markers
     - 0
   * - antenna violations
     - 0 (the kit has no antenna rules)

Power
-----

The drop analysis takes each SRAM's current at one point of its M4 supply
stripes, which are 0.096 um wide. With only the core's M5 straps across it, every 4.32 um, the
SRAMs dropped 2.24% (run partition-route-1). A macro grid now lays M5 straps
across each SRAM every 0.864 um for each net and joins them to the M4 stripes
and to the M6 straps, which brought the worst drop to 0.72% (5.0 mV) against
the limit of 1%. The drop is fed over the M6 pins, with each SRAM at 1.0 mW.

GDS and picture
---------------

``make gds`` streams the final DEF with KLayout, using the kit's layer map,
and replaces every cell's abstract by its layout from the kit's LVT and SLVT
libraries. The SRAM has no layout and stays a black box of its LEF pins. The
stream fails if any other placed cell has no layout. ``make picture`` draws
the layout with OpenROAD, whose GUI is started offscreen because its display
controls work only with the GUI:

.. figure:: images/tdc_partition.png

   The partition as laid out, from the layout of the current build at commit
   c0b54f6. Placed cells are grey and the eight SRAMs light green, numbered
   by channel, each pair in its black halo. Of the wires, only the nets of
   the pins are drawn: the spine pins (yellow) low on the west edge and the
   raw-hit pins (cyan) along the east edge, each band with a ruler. The power
   grid, fill and taps are left out.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/tdc_partition/views``. Each corner is written in a session of its
own with only that corner's libraries loaded, from constraints without the
port drivers, and with the clock tree propagated, so the timing models carry
the tree's latency.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tdc_partition.lef``
     - abstract with pins and blocked layers
   * - ``tdc_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS, TT and FF
   * - ``tdc_partition_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted wires, one set of rules for all corners
   * - ``tdc_partition.v``
     - final netlist without taps and fill
   * - ``tdc_partition.gds``
     - layout
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes

For flat timing of the top, read ``tdc_partition.v`` and the SPEF of the
corner with ``read_spef -path`` for each instance.

Sign-off
--------

``make signoff-partition`` runs the sign-off command on ``final.def``,
``final.gds`` and the synthesized netlist. What it does not pass yet is
listed in ``signoff/pending`` with its figure. In run partition-route-3 only
the setup of ``scan_en`` into the scan flops missed (see `The scan enable
tree`_).
