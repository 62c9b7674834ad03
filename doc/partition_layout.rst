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
     - builds the clock tree and repairs setup and hold (not yet closed)
   * - ``make abstract``
     - writes the LEF abstract and a Liberty timing model for SS, TT and FF
       into ``build/tdc_partition/abstract``, each corner in a session of its
       own, from the placement unless ``ABSTRACT_SOURCE`` names another stage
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
(runs partition-place-2 and partition-place-3).

The early checks hold the constraints to the port budgets that
``signoff/tdc_partition.budgets.toml`` gives (see Partition port budgets), so
the partition's sign-off configuration must include that file. Without it the
check ``sdc`` fails on every port.

The timing views are written from constraints without the port drivers,
because the timing model would count a driver into every arc. Views from the
placement have ideal clocks, so they carry no clock latency, and the top must
not balance its tree to them.

Floorplan
---------

The core is sized from the synthesized netlist at 52% utilization, with a
width to height of 5:4, and it follows each synthesis until the outline is
frozen. The width is a multiple of 0.432 um and the height of
2.16 um, so that the top can put every instance's pins on its tracks, and the
height is chosen first because its step is the coarser one.

.. list-table:: Outline of run partition-place-3
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 1,878.0 um2 (11,193 cells)
   * - SRAMs
     - 817.2 um2 (8 x 6.08 x 16.8 um)
   * - core
     - 79.92 x 64.8 um (5,178.8 um2, 1.233 wide to tall)
   * - utilization after synthesis
     - 52.0%
   * - utilization after placement
     - 61.1%

Scan flops, port buffers, taps and repair add about 9 points by placement,
most of it from the scan flops, which are 0.073 um2 larger than the plain
ones. The floorplan check holds the synthesized cells to 52% of the core,
within what one step of the grid in each direction allows (about 1.9 points),
and the placed partition to at most 70%.

The raw-hit pins are spread over the whole east edge in channel order,
channel 0 at the north, and every other pin lies on the west edge between
4.32 and 34.56 um, with ``clk`` in the middle of the band. All pins are on M4
tracks.

The SRAMs of channels 0 to 3 stand along the north edge and those of channels
4 to 7 along the south edge, flush with the core edge, as back-to-back pairs.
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
