partition-signoff-3
===================

The whole sign-off of ``tdc_partition`` (``make signoff-partition``) on the
first layout of the power and area recovery: ``scan_en`` held at 0 in
``func`` and timed at 10 ns in ``shift``, the scan-enable tree of small LVT
cells, the chains ordered along the clock tree's leaves, hold repair with
delay cells and a 4 ps margin, and the ECO stage (flow of commit 5bc9957, RTL
unchanged since the freeze). It ended in SIGNOFF FAIL on two checks: ``ir``
and ``record``. The other 27 passed, and frozen, antenna, rebuilt, levels and
faults had nothing to judge.

Failures
--------

::

    FAIL  ir           1 of 2 items passed, 489 s
            fail drop/VSS: 1.0474 % (at most 1), 7.33 mV at clkbuf_leaf_84_clk (51.246, 63.18)
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 2353.2, recorded as 2564.9 (within 51.3)
            fail setup_slack_ns: 0.075325, recorded as 0.00237 (within 0.0189)
            fail wire_length_um: 90166, recorded as 83108 (within 1.66e+03)

The record still held release 1.0's figures, which this work moves on
purpose; it is written again by a ``--record`` run before the release.

The drop: the sign-off's VSS voltage table puts its 15 worst points on one
rail at y = 63.18 um, 1.1 um below the north edge, between the north SRAMs,
around two clock leaf buffers (``clkbuf_leaf_84_clk`` and
``clkbuf_leaf_85_clk``, ``BUFx12f``) that stand in the two rows that share
that rail. Current from that rail reaches the M6 pins through an M2 rail of
0.018 um, a via to the nearest M5 strap and up to 4.3 um of M5 to the next M6
strap. M6 carries no signal in the partition, so its straps now stand at
2.16 um, half the M5 pitch, which halves that M5 run.

Hold at FF read +3.5 ps here against +4.3 ps in the flow's own extraction, so
hold repair and the ECO keep 5 ps now, not 4.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-signoff-2 (1.0)
     - partition-signoff-3
   * - setup slack, worst (ps)
     - +2.4 (func SS, ``scan_en``)
     - +75.3 (func SS, SRAM read-modify-write loop)
   * - hold slack, worst (ps)
     - +5.3 (func FF)
     - +3.5 (func FF)
   * - cells placed, cell area
     - 15,672, 2,564.9 um2
     - 13,296, 2,353.2 um2
   * - utilization, routed
     - 66.2%
     - 62.1%
   * - IR drop, worst rail
     - 0.69% (4.8 mV)
     - 1.05% (7.3 mV, VSS)
   * - power on the workload, of it leakage
     - 60.0 mW, 1.13 mW
     - 59.6 mW, 1.07 mW
   * - mutants, general and control
     - 97%, 95%
     - 97%, 95%
