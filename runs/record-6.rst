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
as in revision 3's draws: the core reset synchronizer's second stage never
reset and the APB request's condition inverted at the top, and a bin reset
stuck at 1 in the partition. ``make mutant-proofs`` proves these harmless on
the base's RTL (run proofs-1); it was not run on the derivative's tree.

The top's 337 hold cells come from its larger hold margins (7 ps in the
flow, 6 ps in the ECO, run depth4-1); the base's top has 27. Its worst hold
path is now ``hit_count_b[730]`` into ``u_partition_e3`` at FF.
