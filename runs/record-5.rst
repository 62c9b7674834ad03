record-5
========

The sign-off record of the 1.2 GHz grade's two configurations, which had
none. ``signoff run signoff/tdc_partition_fast.toml --record`` and then
``signoff run signoff/tdc_top_fast.toml --record`` ran on the development
build of run grade-1 (the partition of commit 11ba0bf, the top of commit
64a031b), and each wrote its rows of ``runs/signoff.csv``, committed in
1565d44 and 8760911.

The first run of the partition failed the bench, its mutants and the
netlist simulations on the reset sweep at 833 ps, because the reference
model held two APB figures in core cycles for 943 ps only (see run
grade-1); it was run again after the model's fix (988704c). The first run of
the top signed off with hold at +2.2 ps, under the job's +3 ps, and the top
was built again with the grade's hold margins (64a031b) and run again::

    signoff run signoff/tdc_partition_fast.toml --record
    PASS  slack        36 of 36 items passed, 106 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 483 s
    PASS  bench        14 of 14 items passed, 484 s
    PASS  gatesim      22 of 22 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  ir           2 of 2 items passed, 682 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdc_partition_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/tdc_top_fast.toml --record
    PASS  ir           2 of 2 items passed, 950 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tdc_partition: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tdc_top_fast (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check failed because the build of the top with its new
margins also ran the partition's stages again: revision 3's sources had been
patched again with the model's fix, with new dates and the same content,
and a stage whose record is touched in the same make still runs. The
partition came out byte-identical (its final netlist's SHA-1 unchanged), but
its GDS was streamed again with new date stamps, so its SHA-1 was no longer
the one that the partition's run had judged. Every other check of the top
passed, and its figures are the rows written. The release run, which builds
each layout once, judges the levels.

.. list-table:: Figures of record-5 beside revision 3's (record-4)
   :header-rows: 1

   * - figure
     - partition, 1.06 GHz
     - partition, 1.2 GHz
     - top, 1.06 GHz
     - top, 1.2 GHz
   * - setup at SS, hold at FF
     - +64.8 ps, +4.3 ps
     - +46.8 ps, +6.7 ps
     - +180.6 ps, +4.4 ps
     - +68.6 ps, +4.9 ps
   * - cells after synthesis, placed
     - 11,187, 13,899
     - 11,245, 13,803
     - 9,365, 16,867
     - 9,327, 16,740
   * - power on the workload, leakage
     - 59.49 mW, 1.056 mW
     - 67.26 mW, 1.058 mW
     - 107.17 mW, 0.025 mW
     - 121.90 mW, 0.025 mW
   * - static drop
     - 0.59%
     - 0.78%
     - 0.57%
     - 0.64%
   * - clock power, skew at SS, mean latency at SS
     - 1.71 mW, 15.8 ps, 181.0 ps
     - 1.92 mW, 22.0 ps, 168.8 ps
     - 1.52 mW, 17.1 ps, 322.2 ps
     - 1.83 mW, 23.7 ps, 301.7 ps
   * - coverage, mutants (all, control)
     - 100/100%, 96.7/95%
     - 100/100%, 96.7/95%
     - 100/100%, 100/90%
     - 100/100%, 100/90%

The partition counts its SRAMs at 1.14 mW each, and the grade's top counts
each partition at 14.52 mW (its logic from the partition's run and 8 x
1.14 mW).
