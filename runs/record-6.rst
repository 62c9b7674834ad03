record-6
========

``signoff run --record`` of both derivative configurations, the partition
first, on the layouts of commit c3a718a built in the development tree
(``make GRADE=depth4 finish views gds top-finish top-gds``). Each run wrote
the configuration's rows of ``runs/signoff.csv``, which the release bars
compare against.

.. code-block:: text

   SIGNOFF PASS tdc_partition_depth4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tdc_top_depth4: 30 passed; not applicable: frozen, antenna, rebuilt, record

The partition's run took 1,557 s and the top's 2,018 s, on 10 cores.

.. list-table:: The derivative's sign-off figures
   :header-rows: 1

   * - figure
     - ``tdc_partition_depth4``
     - ``tdc_top_depth4``
   * - setup at SS, hold at FF
     - +57.1 ps, +4.8 ps
     - +170.1 ps, +5.4 ps
   * - cells after synthesis
     - 8,996
     - 9,367
   * - die area
     - 4,283 um2
     - 59,317 um2
   * - power on the workload
     - 59.20 mW
     - 104.81 mW, each partition at 12.48 mW
   * - static drop
     - 0.77%
     - 0.65%
   * - clock tree
     - 176 buffers, 9.07 ps, 1.61 mW, 180.6 ps latency
     - 101 buffers, 8.0 ps, 1.53 mW, 291.8 ps latency
   * - hold cells, SLVT cells
     - 449, 189
     - 337, 46
   * - leakage
     - 1.051 mW
     - 0.023 mW

The bench gave 1000 stamps per 1000 cycles, no drop, 7 cycles with a spread
of 0 and a contended latency of 38 cycles at both levels. Each of the five
faults failed the bench. The mutants left three survivors, the same mutants
as in revision 3's draws: the core reset synchronizer's first stage never
reset and the APB request's condition inverted at the top, and a bin reset
stuck at 1 in the partition. ``make mutant-proofs`` proves these harmless on
the base's RTL (run proofs-1); it was not run on the derivative's tree.

The top's 337 hold cells stand with its larger hold margins (7 ps in the
flow, 6 ps in the ECO, run depth4-1); the base's top has 27. Its worst hold
path is now ``hit_count_b[730]`` into ``u_partition_e3`` at FF. Most of the
cells serve raw hits into row 4's partitions, whose clock arrives late at FF,
and not the ``scan_in[8]`` path that set the margins (section below).

Hold cells of the top
---------------------

The top's 337 hold cells all stand on paths from an input port or along a scan
chain. None serves a path between the top's own registers or from the stations
into the partitions, whose 1,050 endpoints within 40 ps of hold keep at least
+14.4 ps at FF. The flow's stages added 122 of the cells at 7 ps on placement
and global-route estimates (32 at the clock stage, 90 at global route), and
the ECO added 215 at 6 ps on its extraction.

The figures come from a copy of the final database of the release 1.5 rebuild
(commit 2075230), timed at SS and FF with the partition's views as
``open_stage_corners`` opens a stage, on the flow's own extraction (the finish
stage's ``final.spef``, from ``extract_parasitics`` with the kit's rules).
Each cell was traced to the worst FF hold path and the worst SS setup path
through it. For the figures without the cells, ``remove_buffers`` took all 337
out of the copy, and the 336 merged nets were routed again (incremental global
route, then ``detailed_route``, with no violation) and extracted as the ECO
does. The same copy then set the resized port buffers back to BUFx2 with
``replace_cell`` and was timed again. The copy with the cells reads +6.0 ps of
hold at FF and +152.2 ps of setup at SS, as the ECO's own report does, and
``scripts/netlist_costs.py`` on the rebuild's ``final.v`` gives the same 337
hold cells and 46 SLVT cells as the sign-off. The build's clock, route and ECO
logs and ``eco_changes.rpt`` give the stage of each cell.

.. list-table:: Hold cells of the top by the path they serve (ps, FF hold and SS setup on the flow's extraction)
   :header-rows: 1

   * - paths
     - cells (endpoints)
     - hold with the cells
     - hold without them
     - cells whose endpoint is under 4 ps, under 6 ps without them
     - under 6 ps with row 4 clocked 6 ps earlier
     - setup left
   * - raw hits into row 4's partitions (``u_partition_w3`` 87, ``u_partition_e3`` 115)
     - 202 (202)
     - +12.7 to +17.3
     - +1.9 to +6.5
     - 28, 199
     - 0
     - +318.1
   * - raw hits into rows 1 to 3 (``e0`` 44, ``w0`` 30, ``e1`` 8, ``w2`` 5, ``w1`` 2)
     - 89 (89)
     - +14.8 to +22.2
     - +5.4 to +8.4
     - 0, 17
     - 17
     - +316.8
   * - scan shift from a top flop into the next top flop's SI
     - 24 (24)
     - +14.0 to +20.4
     - +2.4 to +8.1
     - 2, 5
     - 5
     - +765.4
   * - ``apb_pwdata`` and ``apb_pwrite`` into the APB interface's held registers
     - 11 (11)
     - +8.0 to +17.5
     - -1.9 to +7.5
     - 9, 9
     - 9
     - +4,586.8
   * - ``scan_in[0]`` to ``scan_in[7]`` into ``u_partition_w3``
     - 8 (8)
     - +6.7 to +16.6
     - -12.8 to +6.7
     - 7, 7
     - 5
     - +229.1
   * - ``shot_strobe`` into ``u_shot_epoch.strobe_q``
     - 2 (1)
     - +15.9
     - -4.2
     - 2, 2
     - 2
     - +317.8
   * - ``scan_in[8]`` into ``u_apb_interface.held_write_data[26]`` (SI)
     - 1 (1)
     - +9.4
     - -8.3
     - 1, 1
     - 1
     - +4,877.3
   * - all
     - 337 (336)
     - +6.7 and above
     - -12.8 and above
     - 49, 240
     - 39
     - +229.1

Row 4's partitions take 210 of the cells, 202 on raw hits and 8 on
``scan_in[0]`` to ``scan_in[7]``, since all eight core chains enter the
partitions at ``u_partition_w3``. Their clock pins arrive at 105.1 and 105.9
ps at FF, against 98.6 to 100.2 ps in rows 1 to 3. Row 4's leaf buffer
(``clkbuf_leaf_4_clk``) switches 6.7 ps after row 2's at FF, although only 1.4
ps after it at SS. The port budgets start at the mean arrival of the top's
registers (161.7 ps at FF) with a minimum input delay of 0. With the
partition's view hold at ``hit_count_a[0]`` (57.2 to 59.3 ps) and the 8 ps
hold uncertainty, a raw hit needs 9.3 to 9.5 ps from its port to a pin in row
4, and 3.7 to 5.0 ps in rows 1 to 3, before any margin. With every port buffer
at BUFx2 and no hold cell, row 4's 656 raw-hit endpoints read -3.4 to +4.7 ps
(median +0.1) and the other rows' 1,968 read +2.3 to +11.2 ps (median +6.1).
Hold repair therefore also resized 1,870 buffers from BUFx2 to HB1xp67 or
HB2xp67, among them 654 of row 4's 656 raw-hit port buffers. These add no cell
and are not in the count of 337.

Most cells on the other ports are needed at any margin. The first scan flop of
chain 8 stands about 14 um from the ``scan_in[8]`` pin on the south edge,
behind a BUFx2 port buffer, and reads -8.3 ps without its HB2xp67 cell
(``hold7348``, 17.5 ps). ``shot_strobe`` reads -4.2 ps without its two cells
(``hold7351`` and ``hold8100``). Seven of the eight scan inputs of
``u_partition_w3`` (``hold7329`` to ``hold7331``, ``hold7334`` to ``hold7337``
and ``hold7798``) and six of the eleven APB endpoints read under +3 ps without
their cells. On the other hand, 97 cells serve endpoints that meet even 6 ps
without them, and 93 of these came from the flow's stages, whose estimates
read lower than the extraction.

A fix at the cause of the finding reaches one endpoint. At a 4 ps margin,
``scan_in[8]`` needs 12.3 ps more than it has without its cell. A larger
minimum input delay on the port would have to come from the chip's scan
interface, which gives none above 0. A longer port path or a first flop placed
farther from the pin would take the place of that one cell. With that endpoint
repaired on its own and the margins back at 5 and 4 ps, 49 cells serve
endpoints under 4 ps without them and 147 under 5 ps, so about 190 to 290 of
the 337 would go on this layout. An ECO margin of 4 ps leaves only 1 ps for
the sign-off's extraction, however, which read 1.3 ps below the ECO in run
depth4-1 and 2.2 ps below it in run grade-1. The ECO margin therefore has to
stay near 5 ps, and about 150 cells with it, so this fix removes a little over
half of them.

An earlier clock for row 4's partitions would remove most of them without
lowering a margin. Shifted by 6 ps, about the gap to rows 1 to 3 at FF, row
4's endpoints leave 39 cells on endpoints under 6 ps (83 under 7 ps), so about
300 would go. With the margins back at 5 and 4 ps as well, about 20 would
stay, on ``scan_in[8]``, ``shot_strobe``, nine APB endpoints, five of the scan
inputs and three scan shift hops. The slack that such an advance takes is
plentiful. Setup at SS on row 4's inputs is at least +229.1 ps on the scan
inputs, +318.1 ps on the raw hits and +405.6 ps from row 4's station, and hold
on its outputs is +95.3 ps into the station and +88.6 ps on the scan hops out
of the partitions.

No sign-off ran on the copy, and every figure here is on the flow's
extraction, which takes one RC for both corners where the sign-off takes the
minimum RC at FF. Neither the earlier row-4 clock nor the lower margins was
built. Their counts are each endpoint's figure on this layout, shifted by 6 ps
for row 4, and a rebuild would place, size and route again. The repair resizes
port buffers before it inserts cells, so the share between resized buffers and
new cells would move as well. The shift mode was not timed, because the flow
repairs hold in ``func`` alone. The first build's layout at 5 and 4 ps was not
at hand, so its count of hold cells is not known. Why row 4's branch is slower
at FF was read from the tree's path alone and not traced to its placement or
wires.
