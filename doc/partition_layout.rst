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
     - builds the clock tree, orders the scan chains along its leaves,
       repairs setup at SS and hold at FF
   * - ``make route``
     - routes globally, repairs on the global routes, fills the rows and
       routes in detail
   * - ``make eco``
     - times the routed layout on its extracted wires at SS and FF, repairs
       what misses the sign-off margins, and routes the changes (see `ECO`_)
   * - ``make finish``
     - checks the layout of the ECO stage, writes ``final.odb``, ``final.def`` and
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
(runs partition-place-2 and partition-place-3). The whole flow from
synthesis to the GDS now takes under two minutes on 8 threads, and the whole
sign-off about 10 (run record-2).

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

The height also sets the channel between the top's rows. The top rounds its
row pitch, the partition's height and a 10.8 um channel, up to 2.16 um, which
is 8 rows. A partition of *n* rows therefore leaves a channel of 10.8 + 0.27
(8 ceil(*n*/8) - *n*) um, and one of 1, 2 or 3 rows past a multiple of 8
leaves 12.69, 12.42 or 12.15 um, over the specification's 12 um. The script
takes only heights whose channel stays within 12 um, and the floorplan stage
stops with an error on any other height, an outline given by a product's
settings included. The base's 238 rows leave 11.34 um. The floorplan check
holds the placed outline to the same rule, and ``make test-checks`` shows
that the stage stops on an outline of 219 rows.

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
row 3 above it. All pins are on M4 tracks. A product's settings can end the
band a fixed distance below the north edge instead (``spine_band_clearance``),
and the floorplan check then takes the band that this gives at the placed
height.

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

Spare cells
-----------

The partition carries 18 groups of spare cells, so that a later change of
its logic can be made in metal alone. Every group holds one mix of LVT cells:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - use
   * - ``INVx1``
     - 2
     - inversions, which a QN-only flop needs often
   * - ``BUFx2``
     - 1
     - a repeater or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - ``XNOR2x1``
     - 1
     - compares and parity
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an AND-OR or OR-AND term in one cell
   * - ``AO22x1``
     - 1
     - a two-way select, or an OR into an existing term
   * - ``SDFHx1``
     - 1
     - a register
   * - ``TIELOx1``
     - 1
     - the tie of the group's gate inputs

The gates' inputs are tied low through the group's tie cell and their outputs
are open. Gates, tie cells and tie nets are don't-touch, so that no repair
takes them. The spare flop is not: it is clocked from the root ``clk`` net and
so counts as a sink of the clock tree, its D is on the tie net, its enable on
``scan_en``, and the stitch takes it into a chain like any other scan flop.
A change that uses it then moves only its D and QN nets. A flop with its clock
tied off would be an unclocked register, which stops the constraint check and
the tree builder, and a scan flop outside the chains fails the floorplan check
and the scan shift.

The groups are added after the first global placement, when the units'
registers stand where they will stay (``add_spares`` in
``flow/lib/spares.tcl``, plan in ``flow/tdc_partition/setup.tcl``). The
registers of each unit are sorted along the longer side of their box and cut
into slices of equal count, and a group stands at the centre of each slice:
two for each channel, one in each half of its registers from the decoder end
to the FIFO end, and two for the calibrator. The groups stay fixed while
the placer spreads the other cells again, and legalization then sets them
into the rows, each within about 5 um.

In run record-3 the 18 groups hold 234 cells, 1.7% of the 13,899 placed
cells. Their cell area is 26.2 um2 (1.1% of the cells' area). Their leakage
by the Liberty tables at TT is about 0.13 uW, which is within the rounding of
the partition's leakage figure. ``make partition-costs`` counts them by cell.

Revision 3 takes 3 of the 22 gates in each channel's two groups (two NAND2
and an inverter), 24 in all, and leaves 19 in each channel and all 22 of the
calibrator's: 174 of the 198 gates. ``make revision3-costs`` counts them by
unit from the revision's netlist.

Power and taps
--------------

VDD and VSS run on M1 and M2 rails, on M5 straps 0.12 um wide every 4.32 um
and on M6 straps 0.288 um wide every 2.16 um. The M6 straps are the partition's power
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
is removed. Clock gates take ``scan_en`` on their test enable in the RTL. The
chains hold 490 or 491 flops each.

Once the clock tree stands, the clock stage orders each chain anew
(``reorder_scan_chains`` in ``flow/lib/scan.tcl``): the flops of one leaf net
of the tree follow each other, the leaf nets in the order in which the chain
first reaches them, and each chain keeps its flops and ports. A shift between
two flops of one leaf net shares the whole tree but the last wire, so the 5%
derates and the skew leave it no hold to mend. The chains pass 53 to 99 leaf
nets each (run record-2). In release 1.0, whose chains ran by location alone,
1,423 hold buffers sat between scan flops; now 34 do. A chain may lose an
inversion where a buffer or inverter that fed only a scan input falls away;
the scan checks trace each chain's polarity from the netlist.

The scan enable tree
--------------------

``func`` holds ``scan_en`` at 0 and ``shift`` times it at 10 ns, so the tree
is built for slew alone. The place stage builds it over the 3,927 scan flops
and the 64 clock gates' test enables together: the pins are halved at the
median of the longer side until each group holds at most 16, each group is
driven by a ``BUFx2`` at its centre (256), those by 16 under ``BUFx4`` cells
(16), and those by one ``BUFx4`` root on the port net, all LVT. ``buffer_ports``
leaves a port under case analysis alone, so the tree's root stands in for the
port buffer. Repair leaves these cells and nets alone, and the tree that
global placement left on ``scan_en`` is removed first. The levels and cells
are settings of ``flow/tdc_partition/setup.tcl``.

In release 1.0 ``func`` timed the enable against the 943 ps clock. The tree
then had about 120 ps, was built of SLVT ``BUFx6f`` to ``BUFx16f`` cells with a
branch of its own for the clock gates, and the clock stage swapped each scan
flop whose enable missed to SLVT: 2,160 flops, 14% of the cells, with the
partition's setup at +2.4 ps on this path (run partition-signoff-2).

Clock tree
----------

The tree of ``clk`` reaches 3,961 sinks: 3,945 flops, 18 of them spare, and
the read and write clocks of the eight SRAMs. Of the flops, 2,176 sit behind
the 64 clock gates of the FIFO entries, 34 to a gate, and 1,769 hang on the
tree directly. The tree is built of LVT buffers (``BUFx4``, ``BUFx6f``,
``BUFx8``, ``BUFx10`` and ``BUFx12f``) under a ``BUFx12f`` root, and it is
timed on M5 during the build, whose resistance is well under the kit's
default for clock wires. The tree builder sizes the clock gates itself and
made 45 of the 64 SLVT (37 in release 1.1). The settings are the clock tree lines of
``flow/tdc_partition/setup.tcl``, and they follow from the limits below, all
at SS unless a corner is named.

.. list-table:: Settings of the tree and where they come from
   :header-rows: 1

   * - setting
     - value
     - reason
   * - slew aim at the sinks
     - 40 ps
     - at most 48 ps from the slew limit, lowered for skew
   * - largest leaf cluster
     - 40 sinks within 30 um
     - the load that a ``BUFx12f`` drives at the aim
   * - cells
     - LVT, ``BUFx4`` to ``BUFx12f``, ``BUFx12f`` root
     - the derates and the setup margin allow the slower cells
   * - skew bound during the build
     - 10 ps
     - 12 ps at sign-off, less what routing adds

Slew aim
~~~~~~~~

The sign-off allows 60 ps of slew at the clock pins at TT. Edges at SS are
about 1.3 times slower than at TT (31.5 against 24.5 ps in run release-2),
so the tree is built to hold 60 ps at SS and meets the limit at TT with
room. The tree builder keeps a fifth of a slew limit in hand for routing,
which puts the highest aim at 48 ps.

Skew sets the aim lower. At SS the delay of a leaf buffer rises by about
0.47 ps for every ps of slew that it drives (``BUFx6f_ASAP7_75t_L`` between
25 and 44 ps), and the builder cannot load every leaf alike, so the spread
that it leaves between leaves grows with the aim. Built on the same
placement, the tree spread its flops over 15.7 ps at an aim of 48 ps and
over 12.1 ps at 40 ps, in the flow's estimate before routing (trial builds
of run partition-clock-5). The tree built at 40 ps read 11.0 ps at sign-off
once routed (run partition-clock-6), against the target of 12 ps. An aim of
36 ps spread the flops over 7.4 ps but took 360 buffers. The aim is
therefore 40 ps.

Leaf clusters and cells
~~~~~~~~~~~~~~~~~~~~~~~

At an aim of 40 ps a ``BUFx12f_ASAP7_75t_L`` drives about 33 fF, a
``BUFx10`` about 27 fF and a ``BUFx6f`` about 18 fF. A flop's clock pin
loads 0.46 fF, so 40 flops and about 80 um of wire at 0.17 fF/um fill a
``BUFx12f``, and 40 sinks within 30 um are the most that a leaf takes. The
34 flops behind one clock gate spread over about 29 by 13 um, so each gate
drives one or two leaves. With its own bounds and an aim of 48 ps, the
builder made leaves of about 12 flops, about three to a gate, and built 348
to 372 buffers (trial builds of run partition-clock-5).

Note that the builder's result changes in steps with these bounds. At the same
aim, diameters of 25, 28, 32 and 40 um gave 338 to 357 buffers, with a buffer
under many gates ahead of their leaves, where 30 and 35 um gave 241 and 249
(trial builds of run partition-clock-5). The tree built at 35 um read 14.6 ps
of skew at sign-off (run partition-clock-7), so 30 um is kept. A small change
of the placement moves the tree from one form to the other with the same
bounds: with the spare cells of release 1.2 the 30 um bound gives 355
buffers, and 35 um gives 235 with 13.9 ps of spread in the builder's
estimate (run partition-clock-8). After any change to the placement or to
the clocked cells, check the buffer count in the clock stage's log
(``Created N clock buffers``) and the skew at sign-off.

Leaf balance
~~~~~~~~~~~~

The builder's estimate before routing hides part of the spread. On the
release 1.2 placement it read 8.9 ps, and sign-off 14.6 ps: the small leaves
under some clock gates came about 17 ps after the earliest leaves at SS, which
only the routed wires show. The route stage therefore sizes the leaf buffers
on the global routes before it repairs timing (``balance_clock_leaves`` in
``flow/tdc_partition/clock_balance.tcl``): a leaf whose last flop is more than
5 ps after the mean arrival takes the next larger buffer of the list, and one
whose first flop is as far ahead the next smaller, in up to three rounds. The
resized buffers are legalized and locked again. The SRAMs' clock pins are left
out, because a later SRAM clock takes from the 50 ps of hold that their
inputs need: with them in, one SRAM's write data kept only +1.6 ps of hold at
FF. A band of 4 ps overshot and one of 3 ps oscillated, because one size step
moves a leaf by more than the band. The clock gates' own arrivals, which the
leaves' sizes do not move, set the late end (run partition-clock-8).

Insertion delay and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is about 170 ps long at SS. Two flops in different branches share
only the root stage, about 48 ps, so the 5% derates take about 12 ps of setup
from a path between them, 5% of the 120 ps unshared on each side. SLVT cells
made a tree of 152 ps, which cost about 1 ps less. Port paths count from the
mean arrival, so the derates take 5% of the whole latency from them, also
about 1 ps more than with SLVT cells. The setup margin is above 60 ps, so the
tree is LVT throughout, which keeps its leakage low and leaves the SLVT budget
to setup repair. At FF the tree is about 100 ps (95 ps in SLVT), and its
derates take about 0.5 ps more of hold between branches, which hold repair
pays with delay cells.

Skew bound and locked cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built with a skew bound of 10 ps, because skew that the builder
buys for one path is lost on the port and scan enable paths. Once the tree is
legalized, the clock stage fixes its buffers and clock gates in place
(placement status ``FIRM``). Without the lock, setup repair moved 28 of them
off sagging rails and back for wire, and the skew at sign-off was 12.4 ps
against 11.0 ps with it (runs partition-clock-5 and partition-clock-6). The
locked cells stay where the tree put them, and the worst static drop is 0.66%
at a leaf buffer 1.35 um below the north edge (0.54% in release 1.1), against
the limit of 1%. After the tree the constraints are read again, so that the
port budgets count from the mean clock arrival.

.. list-table:: The tree of release 1.1 and the derived tree, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 (run release-2)
     - derived tree on release 1.1's placement (run partition-clock-6)
     - release 1.2, with spare cells and leaf balance (run record-3)
   * - clock buffers, of them SLVT
     - 405, 405
     - 241, 0
     - 355, 0
   * - buffer cells
     - 274 ``BUFx12f``, 10 ``BUFx8``, 121 ``BUFx4``
     - 49 ``BUFx12f``, 51 ``BUFx10``, 141 ``BUFx6f``
     - 96 ``BUFx12f``, 36 ``BUFx10``, 17 ``BUFx8``, 203 ``BUFx6f``, 3 ``BUFx4``
   * - mean latency at SS, FF
     - 152 ps, 95 ps
     - 170 ps, 100 ps
     - 181 ps, 106 ps
   * - skew at SS
     - 10.3 ps
     - 11.0 ps
     - 15.8 ps
   * - largest slew at the clock pins, TT
     - 24.5 ps
     - 28.8 ps
     - 30.3 ps
   * - clock power on the workload
     - 1.89 mW
     - 1.65 mW
     - 1.71 mW
   * - worst setup at SS, hold at FF
     - +69.4 ps, +4.0 ps
     - +62.3 ps, +5.1 ps
     - +64.8 ps, +4.6 ps
   * - SLVT cells of the partition
     - 585
     - 185
     - 179
   * - hold cells (``make partition-costs``)
     - 446
     - 567
     - 682
   * - static drop, worst rail
     - 0.54%
     - 0.66%
     - 0.59%

The targets of release 1.2 for the tree were at most 254 buffers, at most 100
of them SLVT, at most 1.86 mW of clock power and at most 12 ps of skew at SS.
The SLVT count and the power are met. The buffer count and the skew are not:
on the placement with spare cells the builder takes the form with a buffer
under many clock gates (355 buffers), and the leaf balance leaves 15.8 ps,
against 16.3 ps without it. The 35 um leaf bound gives 235 buffers but no
less skew in the builder's estimate (run partition-clock-8).

In run partition-clock-6 the clock power fell mostly in the buffers'
internal power (0.76 to 0.55 mW) and leakage (0.022 to 0.001 mW). The switching power stayed near
1.05 mW, because the flops' clock pins carry most of the load. The flops'
own power rose by 0.01 mW with the slower edges. There the worst setup path
was the SRAM's read-modify-write loop, and the worst hold path a scan shift
between two FIFO entries at FF.

The clock and routing stages load SS and FF together, so that setup is
repaired at SS and hold at FF in one session. Setup repair sizes and buffers
first and may swap cells to SLVT only where that did not serve, and it keeps
the synthesized logic and its pin order: cones that it rebuilt once changed
the next state of 24 window-counter registers (run partition-signoff-4).
Hold is repaired to 5 ps, because the sign-off's extraction reads hold about
1 ps worse than the flow's, with the ``HB1xp67`` to ``HB4xp67`` delay cells,
which the flow bars from every other repair, free for it: one stands for
several buffers. Ends that meet the margin get no further padding (see
``tools/README.rst``).

.. list-table:: Hold cells by what they delay, final netlist (``make partition-costs``)
   :header-rows: 1

   * - class
     - release 1.0 (partition-signoff-2)
     - run record-2
   * - raw hits, whose minimum delay is -15 ps
     - 984
     - 328
   * - between neighbouring scan flops
     - 1,423
     - 34
   * - register to register
     - 426
     - 83
   * - ``scan_in`` and station inputs
     - 10
     - 1
   * - all
     - 2,843
     - 446

The raw hits need about 30 ps each, which one delay cell gives where it took
three or four buffers. Between scan flops the chain order did it, and between
registers the lower margin and the delay cells.

Routing and fill
----------------

Signals and the clock route on M2 to M5, and M6 carries only the power
straps, which are the partition's power pins. The global route runs with a
capacity adjustment of 25% on every layer and stops on overflow. Repair then
runs on the global routes, each change followed by an incremental route,
and every gap in the rows is filled with ``FILLER`` and ``FILLERxp5`` of both
flavours before detailed routing. The taps stay as the floorplan placed them.

.. list-table:: Routing of the layout of run record-2
   :header-rows: 1

   * - figure
     - value
   * - global route usage, M2 / M3 / M4 / M5
     - 29.5% / 32.2% / 51.0% / 22.0%
   * - global route overflow
     - 20 gcell edges over the capacity less its 25% adjustment, all with
       free tracks; tightest spot 107% at (52.4, 44.5) um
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
With the M6 straps every 4.32 um too, two clock leaf buffers on one VSS rail
1.1 um below the north edge, between the north SRAMs, dropped 1.05% (run
partition-signoff-3): their current ran up to 4.3 um of M5 to the next M6
strap. M6 carries no signal in the partition, so its straps now stand at half
the M5 pitch, and the worst drop is 0.54% (3.8 mV, run record-2).

GDS and picture
---------------

``make gds`` streams the final DEF with KLayout, using the kit's layer map,
and replaces every cell's abstract by its layout from the kit's LVT and SLVT
libraries. The SRAM has no layout and stays a black box of its LEF pins. The
stream fails if any other placed cell has no layout. ``make picture`` draws
the layout with OpenROAD, whose GUI is started offscreen because its display
controls work only with the GUI:

.. figure:: images/tdc_partition.png

   The partition as laid out, from the layout of commit b8f27ce, which run
   release-3 built again byte for byte. Placed cells are grey, the 18 spare
   groups magenta, and the eight SRAMs light green, numbered by channel, each
   pair in its black halo. Of the wires, only the nets of the pins are drawn:
   the spine pins (yellow) low on the west edge and the raw-hit pins (cyan)
   along the east edge, each band with a ruler. The power grid, fill and taps
   are left out.

ECO
---

``make eco`` (``flow/tdc_partition/eco.tcl`` with ``flow/lib/eco.tcl``) opens
the routed database with SS and FF loaded, extracts the wires and reads them
back, and repairs what misses +6 ps of setup or +5 ps of hold, or breaks a
slew or load limit, by sizing and by buffers: the sign-off's +5 and +3 ps
with room for its extraction. Only new and resized cells are legalized, with
every other cell locked; the nets whose pins changed or moved lose their
wires and are routed again incrementally, and the rows are filled again. The
changes go to ``build/tdc_partition/eco_changes.rpt`` (added, resized, moved
and removed cells, nets routed again, and the worst slack of each corner
before and after) and to the log; the finish stage and the GDS start from
the stage's own database. On the layout of run record-2 it added one delay
cell and moved hold at FF from +4.5 to +5.5 ps in the flow's extraction.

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

Revision 3
----------

Revision 3 changes the wrap check of every channel (see the specification,
section Revisions) in metal alone, on the base partition's final database.
``make revision3-partition`` builds it into ``build/tdc_partition_rev3``
from the patched copy of the sources in ``build/revision3/source``; the
base's RTL and scripts are untouched, so ``make`` still builds the base as
released.

Each channel's ``err_wrap`` register takes its old input masked by
``bin[3] | bin[1]``. The old input is already zero outside the old window
(``bin[3] | bin[2]``), and inside it the new window is exactly those bins,
so two ``bin`` bits are tapped rather than three. Each tapped net is routed
again whole, and the ``bin`` bits also drive the SRAM write address, so the
fewer the better. ``eco/revision3_partition_logic.tcl`` gives the change
as two NAND2 and an inverter a channel, and ``eco/map_spares.tcl`` takes
them from that channel's own groups, nearest first. Channel 5's window gate
is kept in its second group, since the first group's nearest NAND2 left an
end-of-line spacing fault at its output pin in the router.

The stages, each saving its result:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - map
     - ``eco/map_spares.tcl``
     - ``patched.def``, the changed nets without wires
   * - route
     - ``eco/route_changed.tcl``
     - ``trial.def``: the changed nets routed alone on M2 to M4, every other
       net held as special wiring, checked for markers, opens and the
       clock rule's spacing
   * - hold
     - ``eco/hold_check.tcl``
     - ``routed.def``, once every endpoint through a rerouted net holds
       +3 ps at FF in both modes, in the block and flat with revision 2's
       top
   * - finish
     - ``eco/finish.tcl``
     - database, netlist and wires
   * - GDS and views
     - ``flow/tdc_partition/stream.py``, ``flow/tdc_partition/abstract.tcl``
     - ``final.gds`` and ``views/``, written as the base's

The abstract must not change, since all eight instances at the top take it:
``make compare-partition-lef`` compares it with the base's and fails on any
difference. ``make compare-partition-liberty`` holds every port arc of the
timing models within 5 ps of the base's, the partition's setup margin; the
rerouted nets move them by their coupling alone.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is revision 3 laid out again with ``clk`` at 833 ps. You
build it with the targets above under ``GRADE=fast`` (``make GRADE=fast
finish views gds``, or ``make fast-layouts`` for both levels), which run the
same stages on revision 3's sources (``build/revision3/tdc_partition.f``) into
``build/tdc_partition_fast``. The settings of ``flow/tdc_partition/fast.tcl``
are read after ``setup.tcl`` and replace its values, and make passes the
period to synthesis and the constraints as ``CORE_PERIOD``. Revision 3's
change is part of the synthesized logic here, so the grade takes no spare
gate and all 198 stay free.

.. list-table:: Settings of the grade that differ from the base's
   :header-rows: 1

   * - setting
     - 1.06 GHz
     - 1.2 GHz
   * - ``core_period``
     - 943 ps (the constraints' default)
     - 833 ps
   * - ``core_outline``
     - none, derived from synthesis at 52%
     - 80.352 x 64.26 um, the base's
   * - ``hold_margin``, in the flow
     - 5 ps
     - 8 ps
   * - ``eco_hold_margin``, in the ECO
     - 5 ps
     - 7 ps
   * - ``hold_setup_margin``
     - none
     - 40 ps

Every other setting is the base's, the clock tree's among them.

Outline
~~~~~~~

The floorplan script takes a given outline ahead of the one that it derives.
Synthesis at 833 ps gives 1,883.1 um2 of cells (11,245) against the base's
1,878.0 um2 (11,193), and the script would derive a larger outline from it:
4.3 um2 more than the base's already gives 80.352 x 64.53 um, which moves
every row of the top. The grade's settings therefore give the base's
outline. The floorplan check reports the synthesized share against 52% and
fails above 54%, so synthesis at 833 ps may grow the logic by no more than
about 4% to buy its timing. In run grade-1 the synthesized cells and SRAMs
fill 52.3% of the core and the placed cells 63.1% (52.2% and 63.1% in
revision 3).

Hold margins
~~~~~~~~~~~~

With the base's hold margin of 5 ps, the sign-off read +3.1 ps of hold into
the SRAMs' write inputs, just over its +3 ps, and +25.0 ps of setup. The
grade therefore repairs hold to 8 ps in the flow and to 7 ps in the ECO. At
8 ps, hold repair put a delay cell onto the last stage of a bin
read-modify-write loop, into its SRAM's write data, because a short path
from the SRAM's read data through the same gates needed hold there. The loop
became the worst path, and setup fell from +25.0 to +11.2 ps (run grade-1).

Hold repair now leaves every path alone whose setup slack is less than
``hold_setup_margin``. At 40 ps the delay cells went onto the short
branches instead, and the partition signed off at +46.8 ps of setup and
+6.7 ps of hold (run record-5). The base sets none, so the base's layouts
do not change. A delay cell can still stand on a loop whose slack was over
40 ps when hold was repaired: channel 0's loop has one before its last gate
and signs off at +46.8 ps, as the worst path does. The ECO stage added three delay cells and
moved hold at FF from +6.9 to +7.4 ps in the flow's extraction.

Worst paths
~~~~~~~~~~~

.. list-table:: Worst setup paths at SS in ``func``, run record-5
   :header-rows: 1

   * - path
     - slack
     - delay
   * - bin read-modify-write loop of channel 2, from its SRAM's
       ``rdata_out[0]`` to its ``wdata_in[22]``
     - +46.8 ps
     - SRAM access 305.2 ps, 12 gates of bypass select and increment (9 of
       them SLVT) 376.9 ps, SRAM setup 70 ps
   * - calibrator's prefix sum, from ``u_calibrator.sampled_count[0]`` to
       ``u_calibrator.prefix[20]``
     - +48.7 ps
     - 720.4 ps from the flop's clock pin to D, through a carry chain of 17
       full adders and 2 majority gates, nearly all SLVT

The SRAM's derated access and setup take 375 ps, which leaves 428 ps of the
period for the loop's logic and its clock after the 30 ps of uncertainty.
The five worst paths lie between +46.8 and +49.7 ps, all of them bin loops
(channels 0, 2 and 5) or the prefix sum.

Clock tree at 833 ps
~~~~~~~~~~~~~~~~~~~~

The grade builds the tree with the base's settings. Its aims are the
base's, taken at the same share of the period where a figure depends on it.
The buffer count and the SLVT buffers do not depend on the period, so they
stay at most 254 and at most 100. The skew aim of 12 ps at 943 ps is 1.27%
of the period, which gives at most 10.6 ps at 833 ps. Clock power grows with
the clock's rate, so its aim of 1.86 mW becomes at most 2.11 mW. The sign-off
also bounds the skew at the port registers to 5% of the period, 41.65 ps at
833 ps against 47.15 ps at 943 ps.

The grade meets the SLVT and power aims and misses the other two, as the
base does. It has 322 buffers against 254, because with the spare cells in
the placement the builder puts a buffer under many clock gates, and 22.0 ps
of skew at SS against 10.6 ps. Two attempts on the grade's layout did not
lower the skew (run grade-1). A skew bound of 5 ps in place of 10 ps built
the same tree. A leaf balance with a band of 3 ps and six rounds oscillated,
resizing 134 to 215 leaves a round, and gave 24.3 ps: the balance works on
the flow's estimate from the global routes, which puts the mean arrival at
204 ps against the sign-off's 169 ps. Both misses stand in
``signoff/pending``. The 5% derates take about 12 ps of setup from a path
between two branches, 1.4% of the period against 1.3% at 943 ps, so the tree
stays LVT, as in the base.

.. list-table:: The tree in both grades, sign-off figures
   :header-rows: 1

   * - figure
     - revision 3 at 943 ps (run record-4)
     - 1.2 GHz grade (runs record-5 and release-6)
   * - clock buffers, of them SLVT
     - 355, 0
     - 322, 0
   * - buffer cells
     - 96 ``BUFx12f``, 36 ``BUFx10``, 17 ``BUFx8``, 203 ``BUFx6f``, 3 ``BUFx4``
     - 70 ``BUFx12f``, 2 ``BUFx10``, 39 ``BUFx8``, 210 ``BUFx6f``, 1 ``BUFx4``
   * - clock gates, of them SLVT
     - 64, 45
     - 64, 61
   * - mean latency at SS, FF
     - 181.0 ps, 106.3 ps
     - 168.8 ps, 100.0 ps
   * - skew at SS
     - 15.8 ps
     - 22.0 ps
   * - skew at the port registers in ``func`` at SS, and its bound
     - 5.5 ps, 47.15 ps
     - 10.9 ps, 41.65 ps
   * - largest slew at the clock pins, TT
     - 30.3 ps
     - 37.1 ps
   * - clock power on the workload
     - 1.71 mW
     - 1.92 mW

The buffers are counted in each final DEF as the cells that drive a clock
net, all of them named ``clkbuf*``. The clock power rises about as the clock
does (1.71 mW x 943 / 833 = 1.94 mW).

SLVT cells and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: SLVT cells of the final layout (``scripts/vt_share.py`` and ``scripts/netlist_costs.py``)
   :header-rows: 1

   * - figure
     - revision 3 at 943 ps (run record-4)
     - 1.2 GHz grade (run grade-1)
   * - SLVT cells, share of the cells
     - 179 of 13,899, 1.3%
     - 266 of 13,803, 1.9%
   * - chosen by synthesis
     - 80
     - 154
   * - swapped by setup repair
     - 94
     - 94
   * - buffers of setup repair
     - 4
     - 17
   * - others
     - 1
     - 1 (a hold cell)

The limit is 35%. Revision 3's layout is the base's with a change in
metal, so its cells are counted against the base's synthesized netlist.
Synthesis at 833 ps chose about twice as many SLVT cells, and setup repair
swapped as many as at 943 ps.

.. list-table:: Hold cells by what they delay (``scripts/netlist_costs.py``)
   :header-rows: 1

   * - class
     - revision 3 at 943 ps (run record-4)
     - 1.2 GHz grade (run grade-1)
   * - raw hits
     - 530
     - 346
   * - between neighbouring scan flops
     - 73
     - 112
   * - register to register
     - 74
     - 85
   * - ``scan_in`` and station inputs
     - 5
     - 7
   * - all
     - 682
     - 550

Pins
~~~~

No pin moved. Every one of the 424 pins of the grade's final DEF, the supply
pins included, has the layer, shapes, place and orientation of the base's,
by a comparison of the ``PINS`` sections of both final DEFs. The grade's
abstract (``views/tdc_partition.lef``) is the base's byte for byte, before
the hand-off renames it (see Integrating tdc_top, section Speed grades).

Sign-off at 833 ps
~~~~~~~~~~~~~~~~~~

``make signoff-fast-partition`` runs the whole sign-off of
``signoff/tdc_partition_fast.toml`` on the grade's final layout, into
``build/signoff/tdc_partition_fast``. Run record-5 ended in SIGNOFF PASS, and
so did run release-6 with the release bars, on the layout built again from a
clean checkout of 0ebd489, with the same figures.

.. list-table:: Sign-off figures of the partition in both grades
   :header-rows: 1

   * - figure
     - revision 3 at 943 ps (run record-4)
     - 1.2 GHz grade (runs record-5 and release-6)
   * - worst setup at SS, hold at FF
     - +64.8 ps, +4.3 ps
     - +46.8 ps, +6.7 ps
   * - cell area, placed cells
     - 2,406.6 um2, 13,899
     - 2,405.8 um2, 13,803
   * - power on the workload, SRAMs at the abstract's power
     - 59.49 mW
     - 67.26 mW
   * - leakage
     - 1.056 mW
     - 1.058 mW
   * - static drop, worst rail
     - 0.59%
     - 0.78%

Pictures
~~~~~~~~

.. figure:: images/tdc_partition_fast.png

   The 1.2 GHz grade's partition as laid out in run grade-1, drawn by ``make
   GRADE=fast picture`` with the colours of the base's picture above; drawn
   again from run release-6's layout, no pixel differs. The
   SRAMs and the pin bands stand where the base has them, and the spare
   groups where the grade's own placement put the units' registers.

.. figure:: images/tdc_partition_rev3.png

   Revision 3 at 1.06 GHz, the partition of release 1.3, drawn in the same
   way by ``make revision3-pictures`` from the layout that run record-4
   signed off and runs release-4 and release-6 rebuilt byte for byte. It is the base's
   layout with the change's wires, its gates taken from the spare groups.

The FIFO-depth-4 derivative
---------------------------

The derivative is revision 3 with each channel's FIFO at 4 entries. You
build it with the targets above under ``GRADE=depth4`` (for example ``make
GRADE=depth4 place``), which run the same stages on its patched sources
(``build/depth4/tdc_partition.f``) into ``build/tdc_partition_depth4``, with
the settings of ``flow/tdc_partition/depth4.tcl`` read after ``setup.tcl``.

Floorplan
~~~~~~~~~

These figures come from the derivative's first placement, on its first
synthesis. The outline is derived from the derivative's own synthesis at
52%, as for the base, and the channel rule above decides it. Synthesis gives 1,419.3 um2
of cells (9,004 cells). Without the rule the search would take 73.008 x
58.59 um, 217 rows, which leaves the top a channel of 12.69 um. With it the
script takes 73.44 x 58.32 um, 216 rows and a channel of 10.8 um. The table
in Top floorplan, section The FIFO-depth-4 derivative, gives the outline
over the range of cell areas that synthesis may reach.

.. list-table:: Outline of the derivative's placement
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 1,419.3 um2 (9,004 cells)
   * - core
     - 73.44 x 58.32 um (4,283 um2, 1.259 wide to tall, 216 rows)
   * - channel between the top's rows
     - 10.8 um
   * - utilization after synthesis and after placement
     - 52.2% and 60.6%
   * - spine band
     - 4.32 to 15.32 um, 229 M4 tracks for 94 pins (2.4 a pin, against 3.8 in the base)

The macro arrangement, orientations and pin sides are the base's. The SRAM
pairs stand at a quarter and three quarters of the width, so channel 4's
SRAM is at x = 12.096 um with its pins facing the band.

The derivative's settings end the spine band 43 um below the north edge. The
top's keep-out is 40 um tall and flush with row 3's north edge, and it must
stand at least 3 um above row 3's spine pins. The band thus ends at 15.32 um,
and its highest pin (``scan_out[7]``) stands 3.08 um below the keep-out. The
floorplan check holds the band at 4.32 um to the height less 43 um for the
derivative and at 4.32 to 21.6 um for the base, and ``make GRADE=depth4
test-checks`` moves ``ts_valid`` half a micron above the band, where the
base's band would still take it, and expects the check to fail.

The band escapes past channel 4's SRAM without overflow. A global route of
the placement (``make GRADE=depth4 congestion``) ends with no overflow on M2
to M5. Its tightest spot is 111% of what detailed routing can fill, at the
north-west corner of channel 4's SRAM (11.4 to 13.7 um by 17.1 to 19.4 um),
and 1.1% of the partition is over 100%. The base reads 111% too, at the
north-east corner of the same pair, with 1.4% over 100%. Along the band
itself the routes stay well under capacity.

Clock tree
~~~~~~~~~~

The derivative's tree is planned from its own sinks and clock gates, and the
base's settings meet every aim there. The tree of ``clk`` reaches 2,793 clock
pins: 2,767 flops, 18 of them spare, the eight SRAMs' read and write clocks
and the 32 clock gates of the FIFO entries, four to a channel, each gating
the 34 flops of one entry. Leaves of at most 40 sinks within 30 um then take
about 1,700 ungated sinks in some 45 clusters and each gate's 34 flops in a
cluster of their own, so about 80 leaf buffers and their upper levels stand
against the aim of 254 buffers. The base's 64 gates and 3,961 sinks gave
355.

.. list-table:: The derivative's clock tree at 943 ps (run record-6)
   :header-rows: 1

   * - figure
     - aim
     - derivative
     - base (release-6)
   * - buffers
     - at most 254
     - 176
     - 355
   * - SLVT buffers
     - at most 100
     - 0
     - 0
   * - skew at SS
     - at most 12 ps
     - 9.07 ps
     - 15.8 ps
   * - power
     - at most 1.86 mW
     - 1.61 mW
     - 1.71 mW
   * - latency at SS
     - stated
     - 180.6 ps
     - 180.9 ps

The derivative's top builds its tree with the top's settings: 110 buffers,
13.2 ps of skew at SS, 1.58 mW and 314.1 ps of latency at SS (run
depth4-1).

.. figure:: images/tdc_partition_depth4.png

   The derivative's partition as laid out in run release-8, drawn by ``make
   GRADE=depth4 picture`` with the colours of the base's picture. The SRAM
   pairs keep their places at a quarter and three quarters of the width, and
   the spine pin band on the west edge ends 43 um below the north edge.

The 1.333 GHz grade
-------------------

The 1.333 GHz grade is revision 3 laid out again with ``clk`` at 750 ps
(``make GRADE=1333 finish views gds``, or ``make 1333-layouts`` for both
levels) from a tree of its own, revision 3's with ``eco/grade1333.patch``,
into ``build/tdc_partition_1333``. The patch changes logic between registers
only. The bin update increments the memory's word and the bypassed word side
by side, in four groups of six bits that each take the carry into them, and
selects after the increment, so the bypass select leaves the read-modify-write
loop. The calibrator adds its prefix through a parallel prefix of carries,
tests the center's saturation against a mask decoded from the window
exponent, and takes the picked channel's exponent through its one-hot grant.
``make GRADE=1333 grade-proof`` proves the synthesized partition, without its
scan outputs, equal to revision 3's RTL, and ``test-grade-proof`` sees the
proof fail on a copy whose carry enters each group one bit early.

.. list-table:: Settings of the grade that differ from the base's
   :header-rows: 1

   * - setting
     - 1.06 GHz
     - 1.333 GHz
   * - ``core_period``
     - 943 ps (the constraints' default)
     - 750 ps
   * - ``core_outline``, ``outline_share_cap``
     - none, derived from synthesis at 52%
     - 80.352 x 64.26 um, the base's; at most 56% synthesized
   * - ``hold_margin``, ``eco_hold_margin``
     - 5 ps, 5 ps
     - 8 ps, 7 ps
   * - ``hold_setup_margin``
     - none
     - 80 ps
   * - ``routed_clock_band``, ``routed_clock_rounds``
     - none
     - 4 ps, 4 rounds

Synthesis at 750 ps gives 11,614 cells, a share of 53.2% of the base's
outline, within the grade's cap of 56% (``make GRADE=1333 test-checks``
sees the check fail at 57.2%, on the netlist with two more SRAMs). At 40 ps of ``hold_setup_margin`` the clock stage's hold repair
put two buffers (53 ps) on the bin loop's last net into the SRAM's write data,
for the short path from the calibrator's write enable. At 80 ps the hold
cells go onto that short branch, and the loop keeps its slack.

The tree is built with the base's settings and then balanced again in the ECO
on the routed, extracted wires (``balance_routed_clock`` in
``flow/tdc_partition/clock_balance.tcl``): a leaf whose last register is more
than 4 ps after the mean arrival at SS gets its buffer, then its clock gate,
on SLVT, and an early leaf gets its buffer one size down. SLVT cells share the
LVT cells' footprint and pins, so only the resized leaves' nets are routed
again with the ECO's. The sign-off's skew at SS fell from 17.7 ps to 10.3 ps,
against the aim of 9.5 ps, which stays open in ``signoff/pending``. The raw
hits' capture flops sit on the earliest leaves, and a later clock there costs
their input hold. Sizing every buffer of the tree toward the mean read 9.7 ps
with that hold under the flow's margins, and 10.2 ps once a second repair
had mended it, since the sizing fitted the flow's clock wires (run
grade1333-1).

.. figure:: images/tdc_partition_1333.png

   The 1.333 GHz grade's partition as laid out in run grade1333-1, drawn by
   ``make GRADE=1333 picture`` with the colours of the base's picture.

Sign-off
--------

``make signoff-partition`` runs the sign-off command on ``final.def``,
``final.gds`` and the synthesized netlist. What it does not pass is listed in
``signoff/pending`` with its figure and cause; run record-2 passed every check.
