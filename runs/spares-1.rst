spares-1
========

Both levels built with spare cells (commit 050dcce, release 1.1's clock
trees) on 8 threads, then checked as CI does at placement, by the scan shift
on the routed netlists, and by the partition's whole sign-off.

Spare cells
-----------

::

    spares: 2 groups for channel0 on clk ... 2 groups for calibrator on clk
    spares: 234 cells
    scan: chain 0 has 493 flops ... chain 7 has 494 flops
    spares: 6 groups for registers on clk
    spares: 2 groups for apb on apb_pclk
    spares: 260 cells
    scan: chain 8 has 86 apb_pclk flops

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of placed cells
     - cell area
     - spread of a group after legalization
   * - ``tdc_partition``
     - 18
     - 234
     - 1.7% of 13,509
     - 26.2 um2
     - 2.1 to 4.8 um
   * - ``tdc_top``
     - 20
     - 260
     - 1.6% of 16,549
     - 29.2 um2
     - 2.4 to 5.2 um

Checks
------

* ``make ci-partition-place`` and ``make ci-top-place``: floorplan checks
  (every chain, utilization, pins, SRAMs), SLVT share, the failing cases,
  the placed partition proved equal to the RTL, and both early sign-offs
  passed.
* ``make scan-shift``: every chain of both levels shifted its pattern, with
  the spare flops in chains 0 to 8.
* ``signoff run signoff/tdc_partition.toml``: every check passed but
  ``record``, whose wire length (92,528 um against 89,299 um) had moved with
  the new placement; setup +56.2 ps, hold +4.8 ps, 59.63 mW. ``structure``,
  ``equiv``, ``rtl`` and ``gatesim`` took the spare cells without an entry.
* The top's whole sign-off was stopped after ``structure``, ``equiv``,
  ``crossings``, ``slack``, ``electrical``, ``grid``, ``lvs`` and
  ``placement`` had passed, because the partition's views were rebuilt
  under it.

The leakage of the spare cells by the Liberty tables at TT is about 0.13 uW
in the partition and 0.14 uW in the top; the sign-off's power check does not
give it apart.
