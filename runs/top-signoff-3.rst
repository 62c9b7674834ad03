top-signoff-3
=============

This was the whole sign-off of ``tdc_top`` on the new floorplan (flow of
commit ce3b208, with the partition of partition-signoff-2), run with
``signoff run signoff/tdc_top.toml -j 8`` against the new locked limits. It
ended in SIGNOFF FAIL on one check, the static drop, and every other check
passed. After the fix below, the drop and power checks alone were run again
on the same layout (``--only ir,power``) and passed.

Cause and fix
-------------

The keep-out moved to stand flush with the north edge of row 3, wholly
beside it (y = 119.3 to 159.3 um), which the partitions' spine pins now
allow because they end 21.6 um above each partition's south edge. The die
follows the partition at 214.272 x 321.3 um. Global routing of the clocked
top shows no overflowing region in the spine below the keep-out, which lost
13 um to the move (``doc/images/tdc_top_congestion.png``), and the detailed
route ended with 0 violations.

The drop check failed because the sources of the analysis were a list typed
from the old floorplan's bumps::

    FAIL  ir  drop/VDD: power.sources: ['M9', 119.204, 117.42] lies on no
    wire of VDD

That feed point belonged to a bump that now falls into the keep-out, where
M9 is obstructed and the floorplan leaves the bump out. The sources are now
written from the floorplan's ``bumps.csv`` by ``scripts/bump_sources.py``,
and CI fails when the configuration and the bumps differ (commit after
ce3b208). Each partition also counts at 13.26 mW now, from
partition-signoff-2.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2
     - top-signoff-3
   * - die (um), tall to wide
     - 213.408 x 321.84, 1.508
     - 214.272 x 321.3, 1.500
   * - keep-out, y (um)
     - 132.8 to 172.8 (beside rows 3 and 2)
     - 119.3 to 159.3 (beside row 3 alone)
   * - setup slack, ``func`` SS (ps)
     - +16.9
     - +12.1 (``scan_en`` to ``u_partition_w0``)
   * - hold slack, ``func`` and ``shift`` FF (ps)
     - +3.9
     - +2.9
   * - setup slack, ``shift`` SS (ps)
     - +4599.2
     - +4606.8
   * - clock latency, skew, slew at the top's registers
     - 280 ps, 10 ps, 23.5 ps
     - 275 ps, 10.7 ps, 23.0 ps
   * - static IR drop, worst rail
     - 0.73% (5.1 mV)
     - 1.03% (7.2 mV, VSS, at the clock root by the south edge)
   * - power on the workload
     - 111.7 mW
     - 111.7 mW
   * - cells of all levels after synthesis
     - 98,833
     - 98,840
   * - top's own cells after synthesis, placed
     - 9,372, 15,881
     - 9,379, 15,997
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - mutants, general and control draws
     - 100%, 90%
     - 100%, 90%

Lines from the reports::

    PASS  slack        42 of 42 items passed, 57 s
    PASS  gatesim      22 of 22 items passed, 640 s
    PASS  drc          3 of 3 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1146 s
    SIGNOFF FAIL tdc_top (not signed off): 29 passed; failed: ir
    (after the fix)
    PASS  ir           2 of 2 items passed, 383 s
        drop/VDD 0.68171 % (at most 2), drop/VSS 1.0299 % (at most 2)

The whole run took about 20 minutes on eight cores, beside the project's
own checks.

Not checked
-----------

The kit has no antenna rules and no LVS deck: the command's LVS traced the
merged GDS's metal and vias to the cells' pins and extracted no device, and
did not look inside the partitions. The DRC deck ran on 146 of the die's 726
windows, and 172,962 markers in 16 rules that stock blocks break too were not
judged. The SRAM has a typical view only, so its timing and power, and the
partitions' power in the drop, are estimates.
