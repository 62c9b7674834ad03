partition-clock-6
=================

Runs partition-clock-5 to -7 built the partition's clock tree to a derived
plan on release 1.1's placement (a work tree of commit 55f4cba with the
clock tree settings of commit cef80dd, before the spare cells), each taken
to GDS on 6 threads and judged by ``signoff run --only`` with slack, clocks,
power, ir and the layout checks. Before them, about 30 trial builds of the
clock stage alone (15 s each) compared slew aims, cell lists and leaf bounds.
Release 1.1's tree had 405 clock buffers, all SLVT (274 ``BUFx12f``), built
at the tree builder's own slew aim.

Trial builds of the clock stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - settings
     - buffers
     - spread of the flops' arrivals before routing
   * - LVT ``BUFx4``, ``x8``, ``x12f``, aim 48 ps, builder's own leaves
     - 372
     - not kept
   * - LVT ``BUFx4`` to ``x12f`` (five sizes), aim 48 ps, builder's own leaves
     - 348
     - not kept
   * - five sizes, aim 48 ps, leaves of at most 40 sinks within 30 um
     - 230
     - 15.7 ps
   * - five sizes, aim 40 ps, 40 sinks within 25, 28, 32 or 40 um
     - 338 to 357
     - not kept
   * - five sizes, aim 40 ps, 40 sinks within 30 or 35 um
     - 241, 249
     - 12.1 ps at 30 um
   * - five sizes, aim 36 ps, 40 sinks within 30 um
     - 360
     - 7.4 ps

Also tried and dropped: ``repair_clock_tree`` (no change), a single leaf
cell, an SLVT trunk, mixed flavours, a buffer distance of 20 um, the gated
trees built first, and other skew bounds; each gave more buffers or more
spread.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2)
     - partition-clock-5 (30 um)
     - partition-clock-6 (30 um, tree locked)
     - partition-clock-7 (35 um, locked)
   * - clock buffers, SLVT
     - 405, 405
     - 241, 0
     - 241, 0
     - 249, 0
   * - skew at SS
     - 10.3 ps
     - 12.4 ps
     - 11.0 ps
     - 14.6 ps
   * - clock power
     - 1.89 mW
     - 1.649 mW
     - 1.648 mW
     - not kept
   * - setup SS, hold FF
     - +69.4, +4.0 ps
     - +63.7, +4.6 ps
     - +62.3, +5.1 ps
     - +70.4, +4.9 ps
   * - SLVT cells, hold cells
     - 585, 446
     - 200, 545
     - 185, 567
     - not kept
   * - static drop
     - 0.54%
     - not kept
     - 0.66%
     - not kept

In partition-clock-5 setup repair moved 28 of the tree's buffers and clock
gates off sagging rails and back for wire, and the skew rose from the
builder's estimate to 12.4 ps at sign-off. Locking the tree's cells once
legalized (partition-clock-6) held it at 11.0 ps. A 35 um leaf bound
(partition-clock-7) read 14.6 ps. The settings of partition-clock-6 were
kept: aim 40 ps, 40 sinks within 30 um, LVT ``BUFx4`` to ``BUFx12f``, locked.

What followed
-------------

On the placement with spare cells (commit cef80dd) the same settings gave 355
buffers, all LVT, with 8.9 ps of spread in the builder's estimate: the
builder put a buffer under many of the 64 clock gates ahead of their leaves,
as in the 338 to 357 builds above. With the spare flops taken off the clock
the count was 377, so the change is in the placement and not in the 18 added
sinks. A 35 um bound gave 235 buffers there, but 13.9 ps of estimated spread.
The count is in the README as a missed target. Not run on these layouts:
bench, gate simulation, coverage, mutants, the top and the flat timing.
