partition-route-1
=================

This was the first routed partition, taken from the clock stage of run
partition-clock-4 through global route, repair, fill and detailed routing to
GDS, and signed off as a whole. Runs partition-route-2 and partition-route-3
mended what it showed.

Results
-------

The global route used 31.0% of the M2 to M5 tracks with no overflow beyond
the adjusted capacity of single gcell edges, which all had free tracks. The
router ended with no markers after 10 iterations. With extracted wires the
flow read -4.9 ps of setup, all of it from ``scan_en`` into scan flops.

The first sign-off stopped in every check that reads the netlist, because the
scan enable branch gave a buffer and its output net the same name::

    ERROR: Cannot add cell `\gate_enable_0' because a signal with the same
    name was already created

Those nets also lost their parasitics. The buffers are now named
``*_buffer_N``. The second sign-off then failed two checks::

    fail setup/func/SS: -0.003789 ns (at least 0), scan_en to
        g_channel[6].u_channel.u_channel_fifo.g_entry[7].data[24]$_SDFF_PP0_/SE;
        431 of 12453 endpoints miss, by 0.5141 ns in all
    fail drop/VDD: 2.2353 % (at most 1), 15.6 mV at
        g_channel[3].u_channel.u_bin_update.u_bin_memory.u_sram (16.864, 56.544)

DRC, LVS, routing, equivalence, gate-level simulation, power and all other
checks passed.

Diagnosis and fix
-----------------

The standard cells dropped under 2.4 mV. All of the drop lay at the SRAMs,
which draw their current at one point of their 0.096 um M4 stripes, and
which the core's M5 straps cross only every 4.32 um. Run partition-route-2
added M5 straps every 0.864 um across each SRAM, joined to its stripes and to
the M6 straps, and built the clock tree from SLVT buffers, which took the
latency from 168 to 151 ps and so 2 ps of derate from every port path.

In partition-route-2 the drop passed at 0.72% (5.0 mV), but setup read
-10.0 ps on 1,041 endpoints. The floorplan's new straps had moved the
placement, and the place stage's repair, timing the enables with ideal
clocks, had swapped 3,878 cells to SLVT, nearly every scan flop, for their
faster enable.
That put the placed SLVT share at 36.7%, over the 35% limit, so the CI check
failed. Run partition-route-3 keeps threshold swaps out of the place stage
and swaps only the scan flops whose enable misses after the tree (3,403 of
them), which left 26.9% SLVT in the final layout and 5.2% at placement.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - partition-route-1
     - partition-route-2
     - partition-route-3
   * - setup slack, func SS (ps)
     - -3.8
     - -10.0
     - -3.6
   * - failing endpoints, total (ps)
     - 431, -514.1
     - 1,041, -4,117
     - 145, -135.2
   * - hold slack (ps)
     - 5.4
     - 3.7
     - 3.3
   * - IR drop
     - 2.24% (fail)
     - 0.72%
     - 0.72%
   * - cell area (um2)
     - 2,668.5
     - 2,678.1
     - 2,642.4
   * - SLVT share, placed and final
     - 36.7%, not measured
     - 36.7%, 29.6%
     - 5.2%, 26.9%
   * - router markers
     - 0
     - 0
     - 0

The read-modify-write loop of the bin memory meets by 9.8 ps on the routed
layout of partition-route-3, and the calibrator's prefix sum is not among the
ten worst register paths.

Not checked
-----------

The setup miss stays open (see Partition port budgets, section The scan
enable inside the partition). Slack and power that touch the SRAM rest on its
typical-only view and are estimates. The kit has no antenna rules and no LVS
deck, so LVS traced metal to pins only. Flat timing with the top was not run.
