partition-signoff-2
===================

This was the whole sign-off of ``tdc_partition`` after its outline and spine
pins changed (flow of commit ce3b208, RTL unchanged since the freeze), run
with ``signoff run signoff/tdc_partition.toml -j 8`` against the new locked
limits. It ended in SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and faults had nothing to judge.

Cause and fix
-------------

Two points of the layout of partition-signoff-1 were wrong. The outline,
79.92 x 64.8 um, was 1.233 wide to tall, because its height kept to a 2.16 um
grid. The spine pins spread from 4.32 to 34.56 um above the south edge, so
the top's keep-out could not stand flush with row 3's north edge without
covering 31 of them.

The height now steps by a row (0.27 um), and the floorplan takes the outline
nearest 5:4 among those that hold 99% to 100% of 52% of the synthesized area.
That is 80.352 x 64.26 um (1.250, 52.2%). The north SRAMs keep their pins on
the M4 tracks by standing 0.036 um below the north edge. The 94 spine pins
are packed between 4.32 and 21.6 um, about four M4 tracks a pin, in the same
data-flow order.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-signoff-1
     - partition-signoff-2
   * - outline (um), wide to tall
     - 79.92 x 64.8, 1.233
     - 80.352 x 64.26, 1.250
   * - utilization at synthesis, routed
     - 52.0%, 66.9%
     - 52.2%, 66.2%
   * - setup slack, worst corner and mode (ps)
     - +7.3 (func, SS)
     - +2.4 (func, SS, ``scan_en`` to a scan flop's SE)
   * - hold slack (ps)
     - +5.1 (func, FF)
     - +5.3 (func, FF)
   * - WNS, TNS at the flow's global route, before repair (ps)
     - not recorded
     - -15.8, -13,046.8
   * - overflow at global route, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - cells placed, cell area
     - 16,054, 2,614.4 um2
     - 15,672, 2,564.9 um2
   * - IR drop, worst rail
     - 0.72% (5.0 mV)
     - 0.69% (4.8 mV)
   * - power on the workload
     - 60.0 mW
     - 60.0 mW, of which 54.7 mW in the SRAMs' abstract
   * - clock latency, skew, slew at SS
     - not recorded
     - 146 ps, 9.2 ps, 29.2 ps

Lines from the report::

    PASS  slack        36 of 36 items passed, 58 s
    PASS  gatesim      22 of 22 items passed, 622 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The run took 11 minutes 36 seconds on eight cores.

Cost of hold and of the scan enable
-----------------------------------

``make partition-costs`` (``scripts/netlist_costs.py``) walks each hold
buffer of the final netlist back through buffers to its source and forward to
its loads, and sorts the SLVT cells by what put them there. The figures for
partition-signoff-1 come from the same script on that run's netlist.

.. list-table:: Hold buffers by source
   :header-rows: 1

   * - source
     - partition-signoff-1
     - partition-signoff-2
   * - scan shift, a flop's output to the next SI
     - 1,754
     - 1,423
   * - register to register, functional
     - 1,280
     - 1,363
   * - raw hits (``hit_phase``, ``hit_count_a``, ``hit_count_b``, ``hit_valid``)
     - 89
     - 48
   * - ``scan_in``
     - 8
     - 8
   * - ``rst_n``
     - 1
     - 1
   * - all
     - 3,132
     - 2,843

.. list-table:: SLVT cells by cause
   :header-rows: 1

   * - cause
     - partition-signoff-1
     - partition-signoff-2
   * - swapped by setup repair
     - 2,873
     - 2,160
   * - clock tree
     - 310
     - 254
   * - scan-enable tree (timed at the core clock)
     - 301
     - 301
   * - chosen by synthesis
     - 113
     - 106
   * - buffers of setup repair
     - 22
     - 13
   * - other (a cell added in layout; a hold buffer)
     - 1
     - 1
   * - all, of all cells
     - 3,620 of 16,062
     - 2,835 of 15,680

The raw-hit hold margin costs under 100 buffers. Most hold buffers serve the
scan shift path, where a flop's output feeds the next flop's SI with no logic
between, and the functional paths between registers. Why the functional
paths need so many was not analysed. The scan enable, timed at the core clock, costs its own tree of 301
SLVT buffers, and it sets the worst setup path.

Not checked
-----------

The SRAM has a typical view only, so its timing and power are estimates.
The kit has no antenna rules, so the antenna check had nothing to judge. The
kit has no LVS deck either: the command's LVS traced the GDS's metal and vias
to the cells' pins, with the SRAMs taken as their LEF pins, and extracted no
device. The DRC deck ran on 36 of the die's 63 windows, and 14,713 markers in
11 rules that stock blocks break too were not judged. The bench runs on the partition where it stands
in the top, through ``u_partition_w0``. Five mutants of the draw survive here
(both bars met); the tests for them came after this run.
