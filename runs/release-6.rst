release-6
=========

This is the run of release 1.4. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit 0ebd489, with an empty home, into a build
folder that began empty. It rebuilt from the committed files, to GDS, both
levels of the base through the ECO stage of each, revision 2 on the base top,
revision 3 on the base partition and on revision 2's top, and the 1.2 GHz
grade's partition and top (``make fast-layouts``). It then compared release
1.3's five final layouts with their committed digests, and showed that check
failing on a changed DEF. The sign-off of the three partitions ran side by
side with the release bars, and the four tops' in turn, each followed by the
project's own checks on its layouts with its own partition's files and the
long windows: on the base, on revision 3 and at 833 ps. ``make handoff
handoff-boundary test-check-handoff-grades`` then built the views of both
grades from the same layouts. Everything passed. The sign-off took 2 h 28 min
4 s (8,884 s) on a machine of 15 cores, at eight threads a run, and the
hand-off 128 s more. The machine was otherwise idle but for a synthesis of a
few seconds in another tree (the check of the design review's DR-41).

Lines from the log and the reports::

    released layouts: same build/tdc_partition/final.def     (and the other nine, DEF and GDS)
    released layouts: PASS, 10 of 10 as released
    test: released layouts failed as they should on a changed DEF
    SIGNOFF PASS tdc_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdc_partition_rev3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS tdc_top_rev2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdc_top_rev3: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS tdc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/tdc_partition_fast.toml --release   (from its report)
    PASS  bench        14 of 14 items passed, 890 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  clocks       10 of 10 items passed, 498 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    signoff run signoff/tdc_top_fast.toml --release
    PASS  bench        15 of 15 items passed, 555 s
    PASS  slack        42 of 42 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

    flat timing: PASS   (base, revision 2, revision 3, 1.2 GHz grade; all on sign-off's extraction)
    workload netlists: PASS latency 7 cycles on 64 channels, spread 0, 1000 stamps per 1000 cycles, 0 dropped (build/tdc_top_rev3/final.v with build/tdc_partition_rev3/final.v)
    workload netlists: PASS latency 7 cycles on 64 channels, spread 0, 1000 stamps per 1000 cycles, 0 dropped (build/tdc_top_fast/final.v with build/tdc_partition_fast/final.v)
    pass grade outline, synthesized share 52.3% against 52%
    floorplan check: PASS build/checks_fast/final/tdc_partition.def
    check_top_floorplan: every target met   (each top)
    partition power: PASS, signoff/tdc_top.toml counts 12.77 mW, -0.02% from the run's 12.77 mW (at most 1%)
    partition power: PASS, signoff/tdc_top_rev2.toml counts 12.77 mW, -0.02% from the run's 12.77 mW (at most 1%)
    partition power: PASS, signoff/tdc_top_rev3.toml counts 12.77 mW, -0.06% from the run's 12.78 mW (at most 1%)
    partition power: PASS, signoff/tdc_top_fast.toml counts 14.52 mW, -0.02% from the run's 14.52 mW (at most 1%)
    compare: 19879 nets compared, 40 listed, 40 listed nets changed, 0 unlisted nets differ   (revision 2)
    compare: 14577 nets compared, 59 listed, 59 listed nets changed, 0 unlisted nets differ   (revision 3, partition)
    compare: 19880 nets compared, 9 listed, 9 listed nets changed, 0 unlisted nets differ    (revision 3, top)
    compare lef: PASS, MACRO tdc_partition is the same in both: 424 pins with 1594 shapes, 10 obstruction shapes
    compare liberty: PASS at ss tt ff
    long: 4 passed, 0 failed   (base, revision 3, and revision 3's RTL at 833 ps)
    handoff grades: PASS, 4 folders, 36 views, 0 faults
    check-handoff-grades: PASS
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative   (each grade)
    test: handoff_grades failed as it should: check-handoff-grades: FAIL

.. list-table:: Figures of the two grades of revision 3, from the sign-off reports and the own checks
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
   * - SLVT cells, hold cells (``scripts/netlist_costs.py``)
     - 179, 682
     - 266, 550
     - 116, 27
     - 161, 34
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
   * - clock buffers, power, skew and mean latency at SS
     - 355, 1.71 mW, 15.8 ps, 181.0 ps
     - 322, 1.92 mW, 22.0 ps, 168.8 ps
     - 130, 1.52 mW, 17.1 ps, 322.2 ps
     - 159, 1.83 mW, 23.7 ps, 301.7 ps
   * - coverage, mutants (all, control)
     - 100/100%, 96.7/95%
     - 100/100%, 96.7/95%
     - 100/100%, 100/90%
     - 100/100%, 100/90%

.. list-table:: Flat worst slack, sign-off's extraction (ps)
   :header-rows: 1

   * - design
     - ``func`` SS setup
     - ``func`` FF hold
     - ``shift`` SS setup
     - ``shift`` FF hold
   * - base
     - +57.9
     - +4.1
     - +4041.0
     - +4.1
   * - revision 2
     - +57.9
     - +4.1
     - +4040.6
     - +4.1
   * - revision 3
     - +57.9
     - +4.2
     - +4039.5
     - +4.2
   * - 1.2 GHz grade
     - +46.6
     - +6.6
     - +4044.2
     - +6.6

The base's and revision 2's sign-off figures are release-4's (partition
+64.8 and +4.6 ps, 59.49 mW; tops +180.6 ps, +4.5 and +4.4 ps, 107.17 mW,
0.57%). Every figure of the 1.2 GHz grade equals record-5's, on the
development build of the same design and flow, but the flat timing, which
record-5's development build read on the flow's extraction (+44.5 ps and
+7.4 ps in ``func``) and this run on the sign-off's. The grade's clock
buffers were counted in the final DEFs, as the cells named ``clkbuf*``.

The hand-off manifests give commit 0ebd489 with a clean tree. Revision 3's
top names the layouts of release 1.3 (final databases with SHA-1 f1b665f5
and bf01304e), and the grade's top its own (fdabc402, a9a4b629). The 1.06
GHz grade's models lie within +1.7 and -1.5 ps of their routed blocks, the
1.2 GHz grade's within +0.5 and -3.1 ps.

After the run
-------------

These ran after the run, on its tree; CI ran first, alone on the machine.

* ``make -q`` of the final GDS of the base, revision 2 and revision 3 of both
  levels returned 0, and ``make -q GRADE=fast`` of the grade's two returned 0.
* CI (``.ci/run`` on a clean clone of 0ebd489 with an empty home) passed its
  14 steps in 978 s (16 min 18 s). On the release commit, which adds this
  record and the documents to 0ebd489, it passed again in 1,087 s (18 min
  7 s), also alone on the machine.
* ``make GRADE=fast picture top-picture`` and ``make revision3-pictures``
  drew the four pictures of the grade and of revision 3 again from this
  run's layouts: each has 0 pixels that differ from the committed picture
  (ImageMagick's ``compare -metric AE``), so the committed pictures show
  these layouts.
* ``make test-flat-timing`` failed on its 300 ps case as it should (setup
  -474.7 ps from the north bank to the timestamps) and on missing wires, and
  so did ``make GRADE=fast test-flat-timing`` (-485.1 ps). ``make
  test-handoff-boundary`` failed on its loosened model (+11.7 ps outside the
  bounds) and on the grade's boundary at 300 ps (-381.2 ps), as it should.
* The top's GDS was deleted: ``make -n build/tdc_top/final.gds`` listed only
  the merge of the top's GDS, and ``make -n GRADE=fast
  build/tdc_top_fast/final.gds`` the same for the grade. The base partition's
  GDS was deleted: ``make -n build/tdc_top/final.gds`` listed the partition's
  stream, its copy into the views and the top's merge, and no stage of
  either level's layout::

      echo "stream: tdc_partition"
      klayout -zz -r flow/tdc_partition/stream.py -rd design=build/tdc_partition/final.def ...
      mv build/tdc_partition/final_new.gds build/tdc_partition/final.gds
      mkdir -p build/tdc_partition/views
      cp build/tdc_partition/final.gds build/tdc_partition/views/tdc_partition.gds
      echo "gds: tdc_top"
      klayout -zz -r flow/tdc_top/merge_gds.py -rd tech_file=... -rd def_file=build/tdc_top/final.def ...
      mv build/tdc_top/final_new.gds build/tdc_top/final.gds

  With the three GDS made again, ``make -q`` of the base's final databases
  and GDS and of the grade top's returned 0.

What went before
----------------

Run release-5, the first release run of the grade, ran on commit 8760911,
whose design and flow are 0ebd489's but for the grade's long windows, which
``make signoff`` did not yet run. It had passed the released-layout check
and the sign-off of both partitions of the 1.06 GHz grade, of the grade's
partition and of the base top and revision 3's top when the machine was
shut down, which ended the run and took its build folder with it, so none of
its reports were kept. Release-6 ran from the start on a new machine.
