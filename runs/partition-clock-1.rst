partition-clock-1
=================

This was a first try of the partition's clock tree on the placement of
partition-place-2, to see what the tree does to the port budgets. It is ahead
of the placement goal and decides what the next round must mend.

The tree builder gave 136 buffers in four levels for 2,783 sinks, with a
latency of 149 to 160 ps at the registers and 11.2 ps of skew among them. The
clock gates of the FIFO entries sit higher in the tree, with their clock pins
at about 85 ps.

Failing paths
-------------

Every one of the 2,638 failing endpoints is a scan enable pin, reached from the
``scan_en`` port. With the tree built, the port's 710 ps budget counts from the
mean arrival of 165 ps, while a clock gate samples its ``SE`` pin against its
own early clock::

                  164.6  164.6   clock network delay (propagated)
                  710.0  874.6 ^ input external delay
                    ...
                    3.9  994.0 ^ ...g_entry[3].u_clock_gate.u_icg/SE (ICGx3_ASAP7_75t_SL)
                   84.7 1027.7   clock network delay (propagated)
                  -45.3  952.4   library setup time
                         -41.6   slack (VIOLATED)

All other paths, the bin read-modify-write loop among them, meet setup, and
hold meets with the 6 ps margin.

Diagnosis
---------

The scan enable budget leaves about 150 ps inside the partition, and a clock
gate that is clocked 80 ps ahead of the registers loses that much more. Its
clock comes early by its own delay and that of the small tree behind it, so
the tree builder cannot move it much. The next round must give the clock
gates' test enables a short branch of their own from the port buffer, ahead
of the 2,767 scan flops, or ask the top for a shorter route of ``scan_en`` up
the spine, which the budget would then follow.

.. list-table:: Before and after the tree
   :header-rows: 1

   * - figure
     - partition-place-2
     - partition-clock-1
   * - WNS (ps)
     - -2.9
     - -41.6
   * - TNS (ps)
     - -46.9
     - -27,700.8
   * - worst hold (ps)
     - 14.3 (ideal)
     - 9.8
   * - cells
     - 10,330
     - 10,755
   * - cell area (um2)
     - 1,723.1
     - 1,797.9

Not checked
-----------

Routing, the fast corner and signoff's own timing were not run. The figures
rest on the SRAM's typical-only view and are estimates.

Later runs
----------

Run partition-clock-2 repeated the stage on partition-place-3, with
``FIFO_DEPTH`` at 8. The tree had 3,943 sinks, a latency of 158 to 174 ps and
16.5 ps of skew. Of the failing endpoints 3,367 are again scan enable pins,
and 7 are the calibrator's prefix sum from ``u_calibrator.sampled_count``,
which the tree's latency pushed over. WNS was -65.0 ps, TNS -67,989.0 ps and
the worst hold 8.2 ps.

A trial by hand on the same placement put one ``BUFx12f_ASAP7_75t_L`` in front
of the 64 clock gates' test enables before repair. It made the placement worse
(WNS -15.6 ps, TNS -9,095.2 ps) and the tree no better (WNS -75.1 ps), since
one buffer had to reach all eight channels. The trial was not kept. The next
try is a buffer for each channel, placed beside its clock gates.
