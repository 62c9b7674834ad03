record-2
========

Both levels ran the whole sign-off with ``--record``
(``make signoff-partition SIGNOFF_FLAGS=--record``, then ``make signoff-top
SIGNOFF_FLAGS=--record``) in the development build, to renew
``runs/signoff.csv`` for the layouts of the power and area recovery before
the release run compares against it. The partition ran on the layout of
commit 55dba30 and the top on that of commit 1ab0396; the partition's layout
did not change between them. Both ended in SIGNOFF PASS: the partition with
28 checks passed, the top with 29, ``levels`` among them; frozen, antenna,
rebuilt and faults had nothing to judge, and the record itself is what the
runs wrote. A first top run on the layout of commit 55dba30 also passed, with
a drop of 0.71% against release 1.0's 0.66%, 4.9 mV at a clock leaf buffer
of the output bank, which the placer had pulled to its pins on the north
edge, 42 um beyond the last row of VDD bumps. A soft blockage over the
spine's north 21.6 um then moved the bank down, and a ``--only
power,ir,slack`` run of that layout dropped 0.80%, 5.6 mV on VSS at the core
clock's root buffer, which the tree now stood on the south edge, 48 um from
the first row of VSS bumps. Commit 1ab0396 keeps both: the blockage, and the
root moved up to y = 43.2 um; that layout drops 0.60%, and its run replaced
the first top run's record.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst (ps)
     - +69.4 (func SS, the calibrator's prefix sum,
       ``u_calibrator.sampled_count[0]`` to ``prefix[20]``)
     - +140.8 (func SS, ``u_output_bank.ts_data[134]``, the last flop of
       chain 3, to ``scan_out[3]``)
   * - hold slack, worst (ps)
     - +4.0 (func FF, ``u_phase_decoder.bin[1]`` to the SRAM's
       ``waddr_in[1]``)
     - +5.2 (func FF, a scan shift from ``south_err_wrap[57]`` into the
       wrap-error counters)
   * - static drop, worst rail
     - 0.54% (3.8 mV)
     - 0.60% (4.2 mV)
   * - power on the workload, of it leakage
     - 59.6 mW, 1.08 mW
     - 108.4 mW, 0.025 mW in the top's own cells (partitions at 12.92 mW)
   * - cells placed, cell area
     - 13,428, 2,389.4 um2
     - 16,344, 2,037.9 um2
   * - utilization routed
     - 62.8%
     - 63.3%
   * - clock latency, skew at SS
     - 152 ps, 10.3 ps
     - 290 ps, 13.7 ps
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - mutants, general and control draws
     - 97%, 95%
     - 100%, 90%

The ECO stage of each level, on these layouts (``eco_changes.rpt`` of the
build): the partition's added one ``HB1xp67`` delay cell and routed two nets
again (FF hold +4.5 to +5.5 ps in the flow's extraction); the top's added six
cells and routed 12 nets again (FF hold -0.6 to +4.2 ps).
