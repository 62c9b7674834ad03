release-3
=========

This is the run of release 1.2. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit 2dce6dd, whose design and flow are those
of the release commit. It rebuilt both levels from the committed files to
GDS, through the ECO stage of each, ran the whole sign-off of the partition
and then of the base top with the release bars, the project's own checks and
the long windows, then built revision 2 on the base top and ran its
sign-off with the release bars and the own checks on it. ``make handoff
handoff-boundary`` then built the hand-off views, revision 2's top beside
the partition, from the same layouts. Everything passed. The sign-off took
65 minutes 15 seconds on eight cores, beside a CI run of a later commit
(e718881, documents only) for its last 17 minutes; the long windows' bench
took 13 minutes of it to compile. The views and their boundary timing took
42 seconds more.

The final DEFs of the partition, the base top and revision 2 are
byte-identical to those of the development build that record-3 signed off
(``cmp``), so every figure equals record-3's and lies within the record that
the release bars compare against.

Lines from the reports::

    signoff run signoff/tdc_partition.toml --release
    PASS  slack        36 of 36 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/tdc_top.toml --release
    PASS  slack        42 of 42 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    flat timing: func SS: worst setup 57.9 ps, worst hold 17.6 ps
    flat timing: func FF: worst setup 285.7 ps, worst hold 4.1 ps
    flat timing: shift SS: worst setup 4041.0 ps, worst hold 17.6 ps
    flat timing: shift FF: worst setup 4475.2 ps, worst hold 4.1 ps
    long: 4 passed, 0 failed
    signoff run signoff/tdc_top_rev2.toml --release
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 188 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tdc_top_rev2: 32 passed; not applicable: antenna, rebuilt
    compare: 19839 nets compared, 40 listed, 40 listed nets changed, 0 unlisted nets differ
    case wiring comparison: 4 passed, 0 failed
    test: the wiring check finds the open net eco_id_read
    flat timing (revision 2): func SS: worst setup 57.9 ps, worst hold 17.6 ps
    flat timing (revision 2): func FF: worst setup 285.5 ps, worst hold 4.1 ps
    flat timing (revision 2): shift SS: worst setup 4040.6 ps, worst hold 17.6 ps
    flat timing (revision 2): shift FF: worst setup 4475.1 ps, worst hold 4.1 ps
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative

The own checks that passed on both revisions: the scan shift through every
chain, the four-state check of the control outputs on the RTL, the
synthesized and the routed netlists, the SLVT share, the floorplan checks of
the final layouts and the flat timing; for revision 2 also the comparison of
its wiring with the base and its failing cases, and the wiring check of its
route with its failing case. The boundary report compared every pin group of
both hand-off models with its routed block in both modes at SS and FF:
every difference lies within +1.8 and -1.5 ps.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
     - ``tdc_top_rev2``
   * - worst setup slack (ps)
     - +64.8 (``func`` SS, an SRAM's read data to its write data)
     - +180.6 (``func`` SS, within a wrap-error counter)
     - +180.6
   * - worst hold slack (ps)
     - +4.6 (``func`` FF, a scan shift between FIFO entries)
     - +4.5 (``func`` FF, ``scan_in[1]`` into ``u_partition_w3``)
     - +4.4 (the same path)
   * - clock latency, skew at SS
     - 181 ps, 15.8 ps
     - 322 ps, 17.1 ps
     - 322 ps, 17.1 ps
   * - clock buffers, clock power
     - 355 LVT, 1.71 mW
     - not counted, 1.52 mW
     - the base's
   * - static drop, worst rail
     - 0.59% (4.1 mV)
     - 0.57% (4.0 mV)
     - 0.57% (4.0 mV)
   * - power on the workload, of it leakage
     - 59.49 mW, 1.056 mW
     - 108.37 mW (partitions at 12.92 mW), 0.025 mW in its own cells
     - 108.37 mW, 0.025 mW
   * - cells after synthesis, placed, spare
     - 11,193, 13,899, 234
     - 9,366, 16,867, 260 (98,827 of all levels after synthesis)
     - 9,357 after synthesis of the patched RTL; cells as the base
   * - SLVT cells, hold cells
     - 179, 682
     - 116, 27
     - the base's
   * - utilization routed
     - 63.1%
     - 63.3%
     - the base's
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, general and control draws
     - 97%, 95%
     - 100%, 90%
     - 100%, 90%
   * - frozen check, goals
     - none
     - none
     - 16 of 16 items unchanged; no cell added, removed, resized or moved;
       40 nets routed again (at most 40)

Not run in this run: the mutant proofs (``make mutant-proofs``, run
proofs-1), the models at TT in the boundary comparison, and the long windows
on revision 2's RTL.
