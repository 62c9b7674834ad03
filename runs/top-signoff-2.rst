top-signoff-2
=============

This repeated top-signoff-1 on the same layout (commit e633892, partition of
partition-signoff-1) after the two IR rows, which no longer had a miss under
them, were taken off the list of open items (commit a2bb8d5). It ended in
SIGNOFF PASS, and its figures lie within 2% of those that top-signoff-1
recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` SS (ps)
     - +16.9
   * - hold slack, ``func`` and ``shift`` FF (ps)
     - +3.9
   * - setup slack, ``shift`` SS (ps)
     - +4599.2
   * - clock latency, skew, slew at the top's registers
     - 280 ps, 10 ps, 23.5 ps
   * - static IR drop, worst rail
     - 0.73% (5.1 mV)
   * - power on the workload
     - 111.7 mW
   * - cells of all levels after synthesis
     - 98,833
   * - top's own cells after synthesis, placed
     - 9,372, 15,881
   * - DRC markers, router violations
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, general and control draws
     - 100%, 90%

Lines from the report::

    PASS  slack        42 of 42 items passed, 45 s
    PASS  gatesim      22 of 22 items passed, 714 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The run took 22 minutes on eight cores.

Not checked
-----------

The kit has no antenna rules. The SRAM has a typical view only, so its
timing and power, and the partitions' power in the IR drop, are estimates.
The IR check feeds each partition's current at one point.
