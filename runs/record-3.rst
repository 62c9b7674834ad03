record-3
========

The whole sign-off of each configuration with ``--record`` (``signoff run
signoff/NAME.toml --record``), one after the other in the development build,
to renew ``runs/signoff.csv`` for release 1.2 before its release run compares
against it. The layouts are those of commit b8f27ce: both levels with their
spare cells, the partition's LVT clock tree with the leaf balance, and
revision 2 on the base top. The partition ran first (13 minutes), then the
top (24 minutes, beside a CI run of the same commit for its first 10), then
revision 2 (26 minutes), whose frozen check compared its final layout with
the base top's final DEF of the same build.

::

    SIGNOFF PASS tdc_partition: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS tdc_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    SIGNOFF PASS tdc_top_rev2: 31 passed; not applicable: antenna, rebuilt,
    record
    frozen base_layers 0 changes, clock_tree 0 changes, layer/V4 to layer/M9
    0 changes
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
    (at most 0), nets_rerouted 40 (at most 40)
    faults revision2_status_write caught by bench: MISMATCH write 008:
    pslverr 0, expected 1
    faults revision2_read_error caught by bench: MISMATCH read 000: pslverr 1,
    expected 0
    faults revision2_id_value caught by bench: MISMATCH ID reads 7dc00001,
    expected 7dc00002

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top (base)
     - top, revision 2
   * - setup slack, worst (ps)
     - +64.8 (func SS, an SRAM's read data to its write data, the bin
       read-modify-write loop of channel 4)
     - +180.6 (func SS, within a wrap-error counter)
     - +180.6 (as the base)
   * - hold slack, worst (ps)
     - +4.6 (func FF, a scan shift between two FIFO entries)
     - +4.5 (func FF, ``scan_in[1]`` into ``u_partition_w3``)
     - +4.4 (func FF, ``scan_in[1]`` into ``u_partition_w3``)
   * - clock latency, skew at SS
     - 181 ps, 15.8 ps
     - 322 ps, 17.1 ps
     - 322 ps, 17.1 ps
   * - static drop, worst rail
     - 0.59% (4.1 mV)
     - 0.57% (4.0 mV)
     - 0.57% (4.0 mV)
   * - power on the workload, of it leakage
     - 59.49 mW, 1.056 mW
     - 108.37 mW, 0.025 mW in the top's own cells (partitions at 12.92 mW)
     - 108.37 mW, 0.025 mW
   * - cells placed, of them spare, cell area
     - 13,899, 234, 2,406.6 um2
     - 16,867, 260, 2,087.8 um2
     - the base's
   * - utilization routed
     - 63.1%
     - 63.3%
     - the base's
   * - mutants, general and control draws
     - 97%, 95%
     - 100%, 90%
     - 100%, 90%

The partitions count in the top's power at release 1.1's 12.92 mW each (the
partition's own power less its SRAMs' Liberty power, plus 1.0 mW for each
SRAM). This partition gives 59.49 - 54.71 + 8 = 12.77 mW, so the top's
figure is about 1.2 mW high.

The ECO stage of each level (``eco_changes.rpt`` of the build): the
partition's added five cells and resized three, and routed 16 nets again
(FF hold +3.2 to +5.1 ps in the flow's extraction); the top's added one cell
and routed two nets again (FF hold +3.8 to +4.5 ps).

Revision 2 took 18 spare gates of the six groups by the register file and 40
nets (16 register nets, 18 new ones, 6 tie nets), all routed on M2 to M4 with
no marker and no wiring fault; ``make revision2-wiring`` found the 40 changed
and no other of 19,839 nets. Its setup matches the base's, its hold is 0.1 ps
less at the same path, and its power, drop and clock figures equal the
base's to the figures given.
