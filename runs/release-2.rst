release-2
=========

This is the run of release 1.1. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit cf6248b, whose design and flow are those
of the release commit. It rebuilt both levels from the committed files to
GDS, through the ECO stage of each, ran the whole sign-off of the partition
and then of the top with the release bars, and then the project's own checks
and the long windows. ``make handoff handoff-boundary`` then built the
hand-off views from the same layouts. Everything passed. The run took
47 minutes 25 seconds on eight cores, beside a CI run of a later commit
(3eb8ee8, documents only) for its first 15 minutes; the long windows' bench took 16 minutes of it to
compile. The views and their boundary timing took about a minute more, and
their report equals the development build's.

The layouts are those of record-2: the final DEF of each level is
byte-identical to the development build's (``cmp``), so the figures equal
record-2's and lie within the record that the release bars compare against.

Lines from the reports::

    signoff run signoff/tdc_partition.toml --release
    PASS  slack        36 of 36 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 533 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/tdc_top.toml --release
    PASS  slack        42 of 42 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    flat timing: func SS: worst setup 69.4 ps, worst hold 9.8 ps
    flat timing: func FF: worst setup 248.5 ps, worst hold 4.9 ps
    flat timing: shift SS: worst setup 4049.4 ps, worst hold 9.8 ps
    flat timing: shift FF: worst setup 4482.5 ps, worst hold 4.9 ps
    flat timing: PASS
    long: 4 passed, 0 failed
    boundary report: PASS, 0 outside +2/-10 ps, 0 negative

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
   * - worst setup slack (ps)
     - +69.4 (``func`` SS, the calibrator's prefix sum)
     - +140.8 (``func`` SS, the output bank to ``scan_out[3]``)
   * - worst hold slack (ps)
     - +4.0 (``func`` FF, into an SRAM's write address)
     - +5.2 (``func`` FF, a scan shift into the wrap-error counters)
   * - ``shift`` setup slack at SS (ps)
     - +4325.5
     - +4031.1
   * - clock latency, skew, slew at SS
     - 152 ps, 10.3 ps, 24.5 ps
     - 290 ps, 13.7 ps, 24.9 ps
   * - static drop, worst rail
     - 0.54% (3.78 mV)
     - 0.60% (4.18 mV)
   * - power on the workload, of it leakage
     - 59.6 mW, 1.08 mW
     - 108.4 mW (partitions at 12.92 mW), 0.025 mW in its own cells
   * - die (um), area (um2)
     - 80.352 x 64.26, 5,163.4
     - 214.272 x 321.3, 68,845.6
   * - cells after synthesis, placed
     - 11,193, 13,428
     - 9,364, 16,344 (98,825 of all levels after synthesis)
   * - utilization routed
     - 62.8%
     - 63.3%
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, general and control draws
     - 97%, 95%
     - 100%, 90%
   * - bench: stamps per 1000 cycles, drops, latency, spread, contended
     - 1000, 0, 7, 0, 70
     - 1000, 0, 7, 0, 70

.. list-table:: The project's own checks
   :header-rows: 1

   * - check
     - result
   * - flat timing, both modes at SS and FF, wires extracted by sign-off
     - met: ``func`` setup +69.4 ps (a partition's calibrator), hold +4.9 ps
       (a partition's phase decoder into its SRAM); ``shift`` setup
       +4049.4 ps, hold +4.9 ps
   * - scan shift, 8 partition chains and 9 top chains, both orientations
     - pass
   * - outputs known after reset, RTL, synthesized and routed netlists
     - pass
   * - SLVT share
     - partition 4.4% (585 cells), top's own cells 0.9% (143), against 35%
   * - floorplan checks of both final layouts
     - pass
   * - long windows W = 17, 18, 19, 20
     - pass (25, 48, 92 and 174 s)
   * - boundary timing of both levels' models, ``func`` and ``shift``, SS and FF
     - every group within +2 and -10 ps of its routed block, no negative slack

Hold cells and SLVT cells of the final partition (``make partition-costs``):
446 hold cells (328 on raw hits, 83 register to register, 34 between scan
flops, 1 on a station input) and 585 SLVT cells (405 in the clock tree, 93
swapped by setup repair, 85 chosen by synthesis, 2 others).

Not checked
-----------

The kit has no antenna rules, so that check had nothing to judge. It has no
LVS deck: the command's LVS traced the GDS's metal and vias to the cells'
pins and extracted no device, took the SRAMs as their LEF pins, and at the
top did not look inside the partitions. The DRC deck ran on 36 of the
partition's 63 windows and 146 of the top's 726, and did not judge 15,927
and 188,071 markers in the rules that stock blocks break too. The SRAM has a
typical view only, so its timing and power, and the partitions' power in the
drop, are estimates. The GDS is not bit-repeatable (a date in its header),
the DEF is.
