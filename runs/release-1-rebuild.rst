release-1-rebuild
=================

Release 1.0 rebuilt from its commit, for the figures that release-1 did not
give and that release 1.1 is compared on. A clean clone of commit 37d657b
ran ``make gds top-gds THREADS=4`` into an empty build folder, then
``make partition-costs``'s script (``scripts/netlist_costs.py`` of release
1.1, which counts raw hits behind logic under their port) and the SLVT share
script on both final layouts, and ``signoff run --only power`` (partition)
and ``--only power,ir`` (top), each with its own ``--out``.

The cell counts, power and drop equal release-1's, so these are release 1.0's
layouts in all that was compared; their DEF was not compared byte for byte,
because release-1's build is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
   * - cells placed
     - 15,672
     - 16,024
   * - SLVT cells
     - 2,835 (18.1%): 2,160 swapped by setup repair, 301 in the scan-enable
       tree, 254 in the clock tree, 106 chosen by synthesis, 14 others
     - 346 (2.2%)
   * - hold cells
     - 2,843: 1,423 between scan flops, 984 on raw hits, 426 register to
       register, 8 on ``scan_in``, 1 on ``epoch_valid``, 1 on ``rst_n``
     - 46, 16 of them the hand-placed ``scan_hold`` cells
   * - power on the workload, of it leakage
     - 60.0 mW, 1.13 mW; clock 1.86 mW
     - 111.1 mW (partitions at 13.26 mW), 0.031 mW in its own cells
   * - static drop, worst rail
     - not run
     - 0.66% (VDD, at ``u_partition_e0``)
