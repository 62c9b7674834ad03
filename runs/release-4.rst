release-4
=========

This is the run of release 1.3. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit 7e1e845, whose design and flow are those
of the release commit. It rebuilt both levels from the committed files to
GDS through the ECO stage of each, revision 2 on the base top and revision
3 on the base partition and on revision 2's top. It then ran
the sign-off of both partitions side by side with the release bars, and of
the three tops in turn, each followed by the project's own checks on its
layouts with its own partition's files and, for the base and revision 3,
the long windows. ``make handoff handoff-boundary`` then built revision 3's
views of both levels from the same layouts. Everything passed. The
sign-off took 94 minutes 13 seconds (5,653 s) on eight cores with the
machine otherwise idle, and the views and their boundary timing 47 seconds
more.

The five final DEFs are byte-identical to those of the development build
that record-4 signed off (``cmp``), and the partition's, the base top's and
revision 2's to release-3's, so revision 3 stands on release 1.2's layouts.
After the run, ``make -q`` of the base top's and revision 2's final
databases returned 0.

Lines from the reports::

    signoff run signoff/tdc_partition.toml --release
    PASS  slack        36 of 36 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 599 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tdc_partition_rev3.toml --release
    PASS  frozen       14 of 14 items passed, 64 s
    PASS  slack        36 of 36 items passed, 72 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 198 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdc_partition_rev3: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/tdc_top_rev2.toml --release
    PASS  frozen       16 of 16 items passed, 93 s
    PASS  faults       3 of 3 items passed, 235 s
    SIGNOFF PASS tdc_top_rev2: 32 passed; not applicable: antenna, rebuilt
    signoff run signoff/tdc_top.toml --release
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/tdc_top_rev3.toml --release
    PASS  frozen       16 of 16 items passed, 80 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 207 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tdc_top_rev3: 32 passed; not applicable: antenna, rebuilt
    flat timing (base): func SS +57.9 / +17.6 ps, func FF +285.7 / +4.1 ps, shift SS +4041.0 / +17.6 ps, shift FF +4475.2 / +4.1 ps
    flat timing (revision 2): func SS +57.9 / +17.6 ps, func FF +285.5 / +4.1 ps, shift SS +4040.6 / +17.6 ps, shift FF +4475.1 / +4.1 ps
    flat timing (revision 3): func SS +57.9 / +16.1 ps, func FF +285.8 / +4.2 ps, shift SS +4039.5 / +16.1 ps, shift FF +4475.1 / +4.2 ps
    compare: 19879 nets compared, 40 listed, 40 listed nets changed, 0 unlisted nets differ   (revision 2)
    compare: 14577 nets compared, 59 listed, 59 listed nets changed, 0 unlisted nets differ   (revision 3, partition)
    compare: 19880 nets compared, 9 listed, 9 listed nets changed, 0 unlisted nets differ    (revision 3, top)
    compare lef: PASS, MACRO tdc_partition is the same in both: 424 pins with 1594 shapes, 10 obstruction shapes
    compare liberty: PASS at ss tt ff
    partition power: PASS, signoff/tdc_top.toml counts 12.77 mW, -0.02% from the run's 12.77 mW (at most 1%)
    partition power: PASS, signoff/tdc_top_rev2.toml counts 12.77 mW, -0.02% from the run's 12.77 mW (at most 1%)
    partition power: PASS, signoff/tdc_top_rev3.toml counts 12.77 mW, -0.06% from the run's 12.78 mW (at most 1%)
    test: the hold gate fails below a 40 ps margin
    rule spacing: PASS, the check finds the wire placed too close   (both levels)
    test: the proof fails on partition_swapped_bit
    test: the proof fails on top_swapped_bit
    long: 4 passed, 0 failed   (base)
    long: 4 passed, 0 failed   (revision 3)
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative

The own checks that passed on every revision: the scan shift through every
chain, the four-state check of the control outputs on the RTL, the
synthesized and the routed netlists (revision 3's top reads ``ID`` as
7dc00003), the SLVT share, the floorplan checks of the final layouts, the
flat timing and the partition power that the top counts; for revision 2 the
comparison of its wiring with the base and its failing cases, and the
wiring check of its route with its open-net case; for revision 3 the wiring
comparisons of both levels, the abstract and timing model comparisons with
the base partition and their failing cases, the failing cases of the ECO's
hold gate and clock spacing check, the proofs of both levels' changes with
their failing cases, the spare counts and the unit benches on its sources.

The hand-off manifests give commit 7e1e845 with a clean tree; the top's
names revision 3's top (sha1 f1b665f5), revision 3's partition (bf01304e)
and the partition GDS merged into the top's (4d550745). The per-pin tables
of the integration notes were written from this run's boundary comparison
by ``make boundary-tables``. Every model lies within +1.7 and -1.5 ps of its
routed block.

What went before
----------------

The first run of the release, on commit 087abdf, ran the three tops'
sign-offs at once, beside a CI run of the same commit. Both partitions had
passed (``SIGNOFF PASS tdc_partition: 29 passed``, ``SIGNOFF PASS
tdc_partition_rev3: 31 passed``) when the machine's 47 GB ran out: the
kernel killed two of the routing checks' router processes (6.1 GB each) and
two of the sign-off's own (5.6 and 6.1 GB), and ``tdc_top`` failed::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 132 STEP 2428 ;; see .../signoff/tdc_top/routing/tile17-1.log
    SIGNOFF FAIL tdc_top (not signed off): 29 passed; failed: routing

Revision 2's and revision 3's top runs were killed with it. Commit 7e1e845
makes the tops' sign-off runs take turns through a lock, and the two long
window benches likewise, while each top's own checks run beside the next
top's sign-off; the release then ran again from a clean checkout. The CI
run beside the first run took 24 min 4 s; on 7e1e845, with the machine
otherwise idle after this run, it passed its 10 steps in 15 min 33 s.
