partition-signoff-1
===================

This was the whole sign-off of ``tdc_partition`` on a layout rebuilt from a
clean folder with the scan enable budget at 700 ps (commit 45aa16d), run with
``signoff run signoff/tdc_partition.toml --record``. It ended in SIGNOFF PASS:
27 checks passed, and frozen, antenna, rebuilt, levels, goals, faults and
record had nothing to judge.

Cause and fix
-------------

The run before it (partition-route-3) was open on one item::

    tdc_partition:slack:setup/func/SS  -3.6 ps from scan_en to the SE pins
    of 145 scan flops

The partition's own tree for the enable needed about 124 ps, while the 710 ps
budget left it about 120 ps. The flat timing of both routed levels had the
whole path from the top's south pin to those flops met by 26.7 ps, so 10 ps of
the budget moved from the top to the partition (see the port budgets
document). The flow itself did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-route-3
     - partition-signoff-1
   * - setup slack, worst corner and mode (ps)
     - -3.6
     - +7.3 (func, SS)
   * - hold slack (ps)
     - +3.3
     - +5.1 (func, FF)
   * - IR drop
     - 0.72%
     - 0.72% (5.0 mV)
   * - cells placed, cell area
     - 16,472, 2,642.4 um2
     - 16,054, 2,614.4 um2
   * - utilization (cells, taps, macros)
     - 67.5%
     - 66.9%
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - power on the workload
     - not run
     - 60.0 mW, of which 54.7 mW in the SRAMs' abstract

Lines from the report::

    PASS  slack        36 of 36 items passed, 56 s
    PASS  gatesim      22 of 22 items passed, 688 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 751 s
    SIGNOFF PASS tdc_partition: 27 passed

Not checked
-----------

The SRAM has a typical view only, so its timing and power are estimates.
The kit has no antenna rules. The bench runs on the partition where it stands
in the top, through ``u_partition_w0``.
