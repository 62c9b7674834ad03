release-8
=========

This is the run of release 1.5. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit 743a9b6, with an empty home, into a build
folder that began empty. Nothing else ran beside it but, in its first minutes, 70 s of the derivative's own checks on the development build. It rebuilt from
the committed files, to GDS, both levels of the base, revision 2, revision 3,
the 1.2 GHz grade and the FIFO-depth-4 derivative, and compared release
1.3's five and release 1.4's two final layouts with their digests. The four
partitions' sign-off ran side by side with the release bars, and the five
tops' in turn, each followed by the project's own checks and the long
windows. ``make handoff handoff-boundary test-check-handoff-grades`` then
built the views of the three products from the same layouts. Everything
passed. The sign-off took 3 h 22 min 15 s (12,135 s) on a machine of 15 cores and 47 GB, at eight
threads a run, and the hand-off 194 s more. Run release-7, the first
run of the same commit, had stopped after the partitions when CI beside it
used the memory that a coverage build needed.

Lines from the log and the reports::

    released layouts: PASS, 14 of 14 as released
    test: released layouts failed as they should on a changed build/tdc_partition/final.def
    test: released layouts failed as they should on a changed build/tdc_partition_fast/final.def
    SIGNOFF PASS tdc_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdc_partition_depth4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tdc_partition_rev3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdc_top_rev2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS tdc_top_rev3: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS tdc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdc_top_depth4: 31 passed; not applicable: frozen, antenna, rebuilt
    fifo depth: PASS, 8 channels of 4 entries                (the derivative's synthesis)
    test: the FIFO depth check fails on both                  (revision 3's netlist at depth 4, and without FIFO names)
    flat timing: PASS   (base, revision 2, revision 3, the grade and the derivative, on sign-off's extraction)
    workload netlists: PASS latency 7 cycles on 64 channels, spread 0, 1000 stamps per 1000 cycles, 0 dropped (build/tdc_top_depth4/final.v with build/tdc_partition_depth4/final.v)
    bump sources: PASS, 65 VDD and 65 VSS points in signoff/tdc_top_depth4.sources.toml as in build/tdc_top_depth4/bumps.csv
    partition power: PASS, signoff/tdc_top_depth4.toml counts 12.48 mW, -0.08% from the run's 12.49 mW (at most 1%)
    keep-out: 3.080 um above u_partition_w2/scan_out[7], the highest spine pin of row 3, at least 3.0 um
    check_top_floorplan: every target met   (each of the five tops)
    long: 4 passed, 0 failed   (base, revision 3, revision 3's RTL at 833 ps, the derivative's RTL)
    handoff grades: PASS, 6 folders, 54 views, 0 faults
    check-handoff-grades: PASS
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative   (each product)
    test: handoff_grades failed as it should: check-handoff-grades: FAIL

.. list-table:: The derivative's figures, from the sign-off reports and the own checks
   :header-rows: 1

   * - figure
     - ``tdc_partition_depth4``
     - ``tdc_top_depth4``
   * - setup at SS, hold at FF
     - +57.1 ps, +4.8 ps
     - +170.1 ps, +5.4 ps
   * - cells after synthesis, placed
     - 8,996, 11,179
     - 9,367, 16,949
   * - die
     - 73.44 x 58.32 um, 4,283 um2
     - 200.448 x 295.92 um, 59,317 um2
   * - SLVT cells, hold cells
     - 189 (1.7%), 449
     - 46 (0.3%), 337
   * - power on the workload, leakage
     - 59.20 mW, 1.051 mW
     - 104.81 mW, 0.023 mW
   * - static drop
     - 0.77%
     - 0.65%
   * - clock buffers, power, skew and mean latency at SS
     - 176, 1.61 mW, 9.1 ps, 180.6 ps
     - 101, 1.53 mW, 8.0 ps, 291.8 ps
   * - coverage, mutants (all, control)
     - 100/100%, 100/95%
     - 100/100%, 100/90%

The derivative's flat timing on the sign-off's extraction met setup by
+54.1 ps and hold by +4.8 ps in ``func``, and +4062.5 ps and +4.8 ps
in ``shift``. The workload on both of its levels' final netlists together gave
7 cycles on all 64 channels with a spread of 0, 1000 stamps per 1000 cycles,
no drop and a contended latency of 38 cycles. The table's figures
equal record-6's.

The hand-off manifests give commit 743a9b6 with a clean tree and the FIFO
depth of each product. The derivative's models lie within +0.4 and -2.3 ps of their routed blocks, the 1.06 GHz grade's within +1.7 and -1.5 ps and the 1.2 GHz grade's within +0.5 and -3.1 ps, as in release-6.

After the run
-------------

These ran after the run, on its tree.

* ``make -q`` of the final databases of the base, revision 2 and revision
  3 of both levels returned 0, and so did ``make -q GRADE=fast`` and ``make
  -q GRADE=depth4`` of their two.
* ``make GRADE=depth4 picture top-picture`` drew the derivative's two
  pictures from this run's layouts (``doc/images/tdc_partition_depth4.png``
  and ``doc/images/tdc_top_depth4.png``).
* ``make touched-inputs`` failed at once: its script did not descend into a
  build folder that is a link, hashed one file and found no record. With
  that mended (commit 69b7d72), the three products' passes kept every stage
  that took its record again (39 and 20 stages) and left 1,761 files of the
  build unchanged in content. The first pass still ended with a
  question-mode make that found work left, whose cause was not traced; a
  second pass of the same targets passed with ``make -q`` returning 0. The
  derivative's pass found both of its synthesis records changed, because on
  a fresh build they were written before the derivative's file lists
  existed and so named no source file. The commit after the release commit makes
  each patched copy's stamp a digest of the copy, which the synthesis
  records read.
* Every sign-off figure of the derivative equals record-6's, and every
  figure of the products of depth 8 equals release-6's; both derivative
  final DEFs equal the development build's.
