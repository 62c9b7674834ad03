flat-1
======

The project's flat timing check (``make flat-timing``) timed the top's final
netlist of top-signoff-1 with the final netlists of all eight partitions
(partition-signoff-1), on the wires that those sign-off runs extracted, in
both modes at SS and FF. Every figure is met.

.. list-table:: Worst slack of the flat design (ps)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func`` SS
     - 13.4
     - 14.2
   * - ``func`` FF
     - 164.3
     - 3.9
   * - ``shift`` SS
     - 4574.2
     - 14.2
   * - ``shift`` FF
     - 4752.5
     - 3.9

The worst setup path in ``func`` at SS runs from ``scan_en`` to the scan
enable of a flop in ``u_partition_w0``, the longest trip of the enable, and
meets by 13.4 ps. It is the path whose budget moved 10 ps from the top to the
partition (see the port budgets). The worst hold at FF lies between two flops
of the row 3 station. The segments of the long buses are given in the bus
plan.

Not checked: the SRAM has a typical view only, so the loop figures are
estimates, and the one set of RC rules of the kit serves both corners.
