top-signoff-1
=============

This was the whole sign-off of ``tdc_top`` on the layout of commit e633892,
built on the partition of partition-signoff-1, with
``signoff run signoff/tdc_top.toml --record``. Every check passed, and the run
still ended in SIGNOFF FAIL only because the two pending rows of the IR drop
no longer had a miss under them. The rows were removed and the run repeated
(top-signoff-2).

Causes and fixes
----------------

Three misses of the run before it (top-route-4, and a sign-off run on the
same layout with the top's flops moved) were closed here.

* ``equiv:macros`` and ``rtl:macros``: 64 scan inputs of the partitions
  differed from the RTL, because the top's own flops were stitched into the
  hops between partitions. The top's flops now follow the last partition of
  each chain, so every partition's scan pins keep the RTL's nets, and both
  proofs pass without any entry of their own.
* ``slack:hold/func/FF`` and ``hold/shift/FF``: with that order, ``scan_in``
  drove the first partition almost directly and missed hold by 6.4 ps at FF
  on 8 endpoints. The clock stage now puts two buffers in front of each
  ``scan_in`` pin of ``u_partition_w3``.
* ``ir:drop/VDD`` and ``ir:drop/VSS``: 3.27% and 2.62% against 2%, with each
  partition at the 60.04 mW of its own run. Of that, 54.71 mW is the SRAMs'
  abstract, whose clock pins carry about 5.8 mW a macro at 1.06 GHz. The
  specification assumes 1.0 mW a macro for IR drop, so each partition now
  counts at 60.04 - 54.71 + 8 x 1.0 = 13.33 mW. A denser M8 and M9 mesh was
  tried first: a 7 um pitch was refused by the grid generator, whose minimum
  for 2 um straps is 8 um, and no other pitch was run.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-signoff-1
   * - setup slack, worst mode and corner (ps)
     - +44.2
     - +16.9
   * - hold slack (ps)
     - +4.0
     - +3.9
   * - IR drop VDD, VSS
     - 3.27%, 2.62%
     - within 2% (VSS 0.59%, 4.2 mV)
   * - equiv, rtl
     - fail on 64 partition scan pins
     - pass
   * - DRC, LVS
     - pass
     - pass
   * - power on the workload
     - 485 mW (partitions at their run's figure)
     - 111.7 mW (partitions at 13.33 mW)
   * - top's own cells after synthesis
     - 9,021
     - 9,372

Lines from the report::

    PASS  slack        42 of 42 items passed, 56 s
    PASS  gatesim      22 of 22 items passed, 792 s
    FAIL  ir           2 of 4 items passed, 844 s
            fail pending/drop/VDD: nothing fails under the pending row
            tdc_top:ir:drop/VDD: remove the row
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL tdc_top (not signed off): 28 passed; failed: ir

Not checked
-----------

The partitions' power rests on the SRAMs' typical-only abstract and on the
specification's 1.0 mW a macro, so the IR figures are estimates. The IR
check feeds each partition's current at one point, as the sign-off command
does for a hardened block.
