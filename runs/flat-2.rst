flat-2
======

The project's flat timing check (``make flat-timing``) timed the top's final
netlist of top-signoff-3 with the final netlists of all eight partitions
(partition-signoff-2), in both modes at SS and FF. The wires of both levels
were extracted from the routed layouts by the check's own extraction (the
kit's RC rules), because the sign-off runs wrote their parasitics into
folders of their own. Every figure is met.

.. list-table:: Worst slack of the flat design (ps)
   :header-rows: 1

   * - mode and corner
     - flat-1
     - flat-2
   * - ``func`` SS, setup and hold
     - 13.4, 14.2
     - 10.7, 16.4
   * - ``func`` FF, setup and hold
     - 164.3, 3.9
     - 158.8, 2.9
   * - ``shift`` SS, setup and hold
     - 4574.2, 14.2
     - 4587.1, 16.4
   * - ``shift`` FF, setup and hold
     - 4752.5, 3.9
     - 4764.0, 2.9

The worst setup path in ``func`` at SS runs from ``scan_en`` to the scan
enable of a flop in ``u_partition_w0``, the longest trip of the enable, and
meets by 10.7 ps. The worst hold at FF, 2.9 ps, runs from the APB
input ``apb_pwdata[21]`` to the APB write-data holding register. The top's
sign-off gives 2.9 ps too, on a scan shift path between two flops of the
wrap-error counters. Every segment of the long buses
meets, and the bus plan and the port budgets give them. The partitions' spine
pins moved into the band from 4.32 to 21.6 um between flat-1 and flat-2. The
worst setup across the partition edge from the row stations fell from 551.6
to 504.5 ps and the worst hold from 31.3 to 26.4 ps, still far above the
budgets' needs.

Not checked: the SRAM has a typical view only, so the loop figures are
estimates, and the one set of RC rules of the kit serves both corners.
