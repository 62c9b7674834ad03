record-1
========

Both levels ran the whole sign-off with ``--record`` on a clean checkout of
commit f483b89, to renew ``runs/signoff.csv`` before the release run compares
against it. The figures had moved with the new outline, pins, keep-out and
mesh since partition-signoff-1 and top-signoff-2 wrote the record.

The partition ended in SIGNOFF PASS, with the layout and figures of
partition-signoff-2 (the flow and RTL did not change). The top passed every
check but ``levels``::

    FAIL  levels  fail tdc_partition: no run of its own has judged this GDS

The two runs were started side by side, and a run takes its copy of the
project when it starts, so the top's run saw no finished partition run. The
release run takes the levels in order, partition first.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst (ps)
     - +2.4 (func SS, ``scan_en`` to a scan flop's SE)
     - +7.9 (func SS, ``scan_en`` to ``u_partition_w0``)
   * - hold slack, worst (ps)
     - +5.3 (func FF)
     - +1.2 (FF, ``scan_in[3]`` to ``u_partition_w3/scan_in[3]``)
   * - static drop, VDD and VSS
     - 0.69% and 0.68%
     - 0.66% and 0.62%
   * - power on the workload
     - 60.0 mW
     - 111.1 mW
   * - cell area, die area (um2)
     - 2,564.9, 5,163.4
     - 2,045.0, 68,845.6
   * - cells after synthesis
     - 11,193
     - 9,379
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - mutants, general and control draws
     - 97%, 95%
     - 100%, 90%
   * - run time on six cores, side by side
     - 16 min 32 s
     - 29 min 8 s

The top's mesh straps were centred on the bumps after top-signoff-3, which
took the top's drop from 1.03% to 0.66% and its hold from +2.9 to +1.2 ps.
The thin hold lies on the path from the ``scan_in`` pins into the partitions'
scan inputs, timed against the partition's Liberty view, and the flat timing
gives +2.7 ps at FF for the whole design.

Not checked: the kit has no antenna rules and no LVS deck (LVS traced metal
to pins); DRC ran on a sample of windows; the SRAM's figures are estimates.
