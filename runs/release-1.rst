release-1
=========

This is the run of release 1.0. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of commit ef875a8, whose design and flow are those
of f483b89 and of the release commit. It rebuilt both levels from the
committed files to GDS, ran the whole sign-off of the partition and then of
the top with the release bars, and then the project's own checks and the
long windows. ``make handoff handoff-boundary`` then built the hand-off views
from the same layouts. Everything passed. The run took 38 minutes 17 seconds
on eight cores, and the views 14 seconds more.

The layouts are those of record-1 (the DEF of each stage repeats exactly at a
fixed thread count), so the figures equal record-1's and lie within the
record that the release bars compare against.

Lines from the reports::

    signoff run signoff/tdc_partition.toml --release
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff run signoff/tdc_top.toml --release
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tdc_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    flat timing: func SS: worst setup 4.8 ps, worst hold 16.3 ps
    flat timing: func FF: worst setup 151.4 ps, worst hold 2.1 ps
    flat timing: PASS
    long: 4 passed, 0 failed

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
   * - worst setup slack (ps)
     - +2.4 (``func`` SS)
     - +7.9 (``func`` SS)
   * - worst hold slack (ps)
     - +5.3 (FF)
     - +1.2 (FF)
   * - ``shift`` setup slack at SS (ps)
     - +4681.2
     - +4619.9
   * - clock latency, skew, slew at SS
     - 146 ps, 9.2 ps, 29.2 ps
     - 290 ps, 9.4 ps, 24.1 ps
   * - static drop, worst rail
     - 0.69% (4.82 mV)
     - 0.66% (4.65 mV)
   * - power on the workload
     - 60.0 mW
     - 111.1 mW
   * - die (um), area (um2)
     - 80.352 x 64.26, 5,163.4
     - 214.272 x 321.3, 68,845.6
   * - cells after synthesis, placed
     - 11,193, 15,672
     - 9,379, 16,024 (98,840 of all levels after synthesis)
   * - utilization routed
     - 66.2%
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
     - met: ``func`` setup +4.8 ps (``scan_en`` into ``u_partition_w0``),
       hold +2.1 ps (``apb_pwdata[20]`` into the APB holding register);
       ``shift`` setup +4595.1 ps, hold +2.1 ps
   * - scan shift, 8 partition chains and 9 top chains, both orientations
     - pass
   * - outputs known after reset, RTL, synthesized and routed netlists
     - pass
   * - SLVT share
     - partition 18.1%, top's own cells 2.2%, against 35%
   * - floorplan checks of both final layouts
     - pass
   * - long windows W = 17, 18, 19, 20
     - pass (17, 33, 65 and 130 s)
   * - boundary timing of the top's models at SS and FF
     - no negative slack

Not checked
-----------

The kit has no antenna rules, so that check had nothing to judge. It has no
LVS deck: the command's LVS traced the GDS's metal and vias to the cells'
pins and extracted no device, took the SRAMs as their LEF pins, and at the
top did not look inside the partitions. The DRC deck ran on 36 of the
partition's 63 windows and 146 of the top's 726, and did not judge 14,713
and 172,171 markers in the rules that stock blocks break too. The SRAM has a
typical view only, so its timing and power, and the partitions' power in the
drop, are estimates. The GDS is not bit-repeatable (a date in its header),
the DEF is.
