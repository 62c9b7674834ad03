Runs
====

One row for every run that reached a stage worth recording. Slack figures are
at SS with the derates of the constraints, in ps. A record of each run that
decided something is in this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - partition-place-1
     - ``tdc_partition``
     - work tree on de8e6dc
     - detailed placement
     - -7.2
     - -751.7
     - 11.8 (ideal clocks)
     - not run
     - not run
     - 1751.1
     - :doc:`partition-place-1`
   * - partition-place-2
     - ``tdc_partition``
     - work tree on de8e6dc
     - detailed placement, then global route
     - -2.9 (-2.4 after global route)
     - -46.9
     - 14.3 (ideal clocks)
     - 0
     - not run
     - 1723.1
     - :doc:`partition-place-1`
   * - partition-clock-1
     - ``tdc_partition``
     - work tree on de8e6dc
     - clock tree, repair
     - -41.6
     - -27,700.8
     - 9.8
     - not run
     - not run
     - 1797.9
     - :doc:`partition-clock-1`
   * - top-place-1
     - ``tdc_top``
     - work tree on ebff3e7
     - detailed placement
     - -91.4 (-26.7 without chain 8)
     - -118.1
     - 26.1 (ideal clocks)
     - not run
     - not run
     - 2252.6
     - :doc:`top-place-1`
   * - top-place-2
     - ``tdc_top``
     - work tree on ebff3e7
     - detailed placement
     - -93.5 (-13.3 without chain 8)
     - -112.9
     - 42.3 (ideal clocks)
     - not run
     - not run
     - 2480.5
     - :doc:`top-place-1`
   * - partition-place-3
     - ``tdc_partition``
     - work tree on ebff3e7
     - detailed placement, then global route
     - -6.9 (-6.7 after global route)
     - -418.3
     - 11.7 (ideal clocks)
     - 0
     - not run
     - 2313.1
     - :doc:`partition-place-3`
   * - partition-clock-2
     - ``tdc_partition``
     - work tree on ebff3e7
     - clock tree, repair
     - -65.0
     - -67,989.0
     - 8.2
     - not run
     - not run
     - 2409.3
     - :doc:`partition-clock-1`
   * - top-place-3
     - ``tdc_top``
     - work tree on 2e702c5
     - detailed placement, chains stitched
     - -4.5 (14.6 before stitching)
     - -8.0
     - 40.3 (ideal clocks)
     - not run
     - not run
     - 2378.1
     - :doc:`top-route-1`
   * - top-route-1
     - ``tdc_top``
     - work tree on 2e702c5
     - clock tree, global route failed
     - -207.3 (clock tree)
     - -8,322.2
     - 12.6
     - 14 to 29% of the die
     - not run
     - 3136.3
     - :doc:`top-route-1`
   * - top-route-2
     - ``tdc_top``
     - work tree on 2e702c5
     - routed, filled, GDS; sign-off layout groups
     - 36.0 (sign-off)
     - 0.0
     - 3.0 (sign-off)
     - 0
     - 0
     - 2051.2
     - :doc:`top-route-2`
   * - top-route-3
     - ``tdc_top``
     - work tree on 2e702c5
     - routed, filled, GDS; sign-off layout groups
     - 11.1 (sign-off)
     - 0.0
     - 4.9 (sign-off)
     - 0
     - 0
     - 2047.3
     - :doc:`top-route-2`
   * - partition-clock-3
     - ``tdc_partition``
     - work tree on 2e702c5
     - clock tree, repair
     - -19.7
     - -49,572.1
     - 8.6
     - not run
     - not run
     - 2469.4
     - :doc:`partition-clock-3`
   * - partition-clock-4
     - ``tdc_partition``
     - work tree on 2e702c5
     - clock tree, repair at SS and FF
     - -25.2
     - -34,478.1
     - 3.8 (FF)
     - not run
     - not run
     - 2604.3
     - :doc:`partition-clock-3`
   * - partition-route-1
     - ``tdc_partition``
     - work tree on 2e702c5
     - detailed route, GDS, sign-off
     - -3.8 (sign-off)
     - -514.1
     - 5.4
     - 0
     - 0
     - 2668.5
     - :doc:`partition-route-1`
   * - partition-route-2
     - ``tdc_partition``
     - work tree on 2e702c5
     - detailed route, GDS, sign-off
     - -10.0 (sign-off)
     - -4,117.0
     - 3.7
     - 0
     - 0
     - 2678.1
     - :doc:`partition-route-1`
   * - partition-route-3
     - ``tdc_partition``
     - work tree on 2e702c5
     - detailed route, GDS, views, sign-off
     - -3.6 (sign-off)
     - -135.2
     - 3.3
     - 0
     - 0
     - 2642.4
     - :doc:`partition-route-1`
   * - top-route-4
     - ``tdc_top``
     - work tree on da3ed6b
     - routed, filled, GDS; sign-off layout groups, LVS
     - 44.2 (sign-off)
     - 0.0
     - 4.0 (sign-off)
     - 0
     - 0
     - 2063.9
     - :doc:`top-route-2`
   * - partition-signoff-1
     - ``tdc_partition``
     - 45aa16d
     - whole sign-off, SIGNOFF PASS
     - +7.3
     - 0
     - +5.1
     - 0
     - 0
     - 2614.4
     - :doc:`partition-signoff-1`
   * - top-signoff-1
     - ``tdc_top``
     - e633892
     - whole sign-off, every check met, stale pending rows
     - +16.9
     - 0
     - +3.9
     - 0
     - 0
     - 2047.7
     - :doc:`top-signoff-1`
   * - flat-1
     - both levels
     - e633892 and 45aa16d
     - flat timing, both modes, SS and FF
     - +13.4
     - 0
     - +3.9
     - not run
     - not run
     - not run
     - :doc:`flat-1`
   * - top-signoff-2
     - ``tdc_top``
     - e633892 (configuration a2bb8d5)
     - whole sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +3.9
     - 0
     - 0
     - 2047.7
     - :doc:`top-signoff-2`
   * - partition-signoff-2
     - ``tdc_partition``
     - ce3b208
     - whole sign-off, SIGNOFF PASS
     - +2.4
     - 0
     - +5.3
     - 0
     - 0
     - 2564.9
     - :doc:`partition-signoff-2`
   * - top-signoff-3
     - ``tdc_top``
     - ce3b208
     - whole sign-off, one check failed (drop sources); drop passes after the fix
     - +12.1
     - 0
     - +2.9
     - 0
     - 0
     - 2047.9
     - :doc:`top-signoff-3`
   * - flat-2
     - both levels
     - ce3b208
     - flat timing, both modes, SS and FF
     - +10.7
     - 0
     - +2.9
     - not run
     - not run
     - not run
     - :doc:`flat-2`
   * - bench-2
     - both levels
     - 6751ebb
     - mutation check of both draws, long windows W = 17 to 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`bench-2`
   * - record-1
     - both levels
     - f483b89
     - whole sign-off with ``--record``; partition PASS, top every check but levels (runs started side by side)
     - +2.4 / +7.9
     - 0
     - +5.3 / +1.2
     - 0
     - 0
     - 2564.9 / 2045.0
     - :doc:`record-1`
   * - release-1
     - both levels
     - ef875a8 (design and flow of f483b89)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS at both levels, own checks, long windows, hand-off views
     - +2.4 / +7.9
     - 0
     - +5.3 / +1.2
     - 0
     - 0
     - 2564.9 / 2045.0
     - :doc:`release-1`
   * - handoff-boundary-1
     - both levels
     - fd251dc (layouts of record-1)
     - hand-off views and boundary timing of both levels' models at SS and FF: PASS, every model within +1.5 and -2.7 ps of its routed block
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`handoff-boundary-1`
   * - handoff-boundary-2
     - both levels
     - 5864314 (final layouts then current)
     - hand-off views and boundary timing of both levels' models in func and shift at SS and FF: PASS, every model within +0.8 and -1.9 ps of its routed block
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`handoff-boundary-2`
   * - proofs-1
     - both levels
     - 6656ff5
     - proofs of the four surviving mutants, ``make mutant-proofs``: 4 proved, the 5 runs without their assumption failed as required
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`proofs-1`
   * - partition-signoff-3
     - ``tdc_partition``
     - 5bc9957
     - whole sign-off: FAIL on ``ir`` (VSS 1.05%) and ``record`` (1.0's figures); 27 passed
     - +75.3
     - 0
     - +3.5
     - 0
     - 0
     - 2353.2
     - :doc:`partition-signoff-3`
   * - partition-signoff-4
     - ``tdc_partition``
     - 704286b
     - whole sign-off with ``--record``: FAIL on ``equiv``, ``rtl`` and ``gatesim`` (cones rebuilt by setup repair); ``ir`` 0.60%
     - +69.2
     - 0
     - +4.3
     - 0
     - 0
     - 2361.2
     - :doc:`partition-signoff-4`
   * - record-2
     - both levels
     - 55dba30 (partition), 1ab0396 (top)
     - whole sign-off with ``--record``: SIGNOFF PASS at both levels
     - +69.4 / +140.8
     - 0
     - +4.0 / +5.2
     - 0
     - 0
     - 2389.4 / 2037.9
     - :doc:`record-2`
   * - release-2
     - both levels
     - cf6248b (design and flow of release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS at both levels, own checks, long windows, hand-off views and boundary timing
     - +69.4 / +140.8
     - 0
     - +4.0 / +5.2
     - 0
     - 0
     - 2389.4 / 2037.9
     - :doc:`release-2`
   * - release-1-rebuild
     - both levels
     - 37d657b (release 1.0), clean clone
     - layouts of release 1.0 rebuilt to GDS; cost counts, power and drop for the comparison with 1.1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1-rebuild`
   * - spares-1
     - both levels
     - 050dcce
     - spare cells placed; CI's placement checks, scan shift, partition's whole sign-off: all but ``record`` (wire length) passed
     - +56.2 (partition)
     - 0
     - +4.8 (partition)
     - 0
     - 0
     - 2389.3 (partition)
     - :doc:`spares-1`
   * - revision2-1
     - revision 2
     - 050dcce with a71d723
     - ECO on the base top's final layout: 18 spare gates, 40 nets routed alone; sign-off of its logic and frozen layout passed
     - not run
     - not run
     - not run
     - 0
     - 0
     - no cell changed
     - :doc:`revision2-1`
   * - partition-clock-5 to -7
     - ``tdc_partition``
     - 55f4cba with the tree settings of cef80dd, work tree
     - derived LVT clock tree on release 1.1's placement, to GDS, sign-off of slack, clocks, power and drop
     - +62.3 (clock-6)
     - 0
     - +5.1 (clock-6)
     - 0
     - 0
     - not kept
     - :doc:`partition-clock-6`
   * - partition-clock-8
     - ``tdc_partition``
     - cef80dd to b8f27ce
     - the derived tree on the placement with spare cells, leaf balance by sizing, SRAM clocks left out; sign-off of clocks and slack
     - +64.8 (kept)
     - 0
     - +4.6 (kept)
     - 0
     - 0
     - not kept
     - :doc:`partition-clock-8`
   * - record-3
     - both levels and revision 2
     - b8f27ce
     - whole sign-off with ``--record`` of ``tdc_partition``, ``tdc_top`` and ``tdc_top_rev2``: SIGNOFF PASS for all three
     - +64.8 / +180.6 / +180.6
     - 0
     - +4.6 / +4.5 / +4.4
     - 0
     - 0
     - 2406.6 / 2087.8 / 2087.8
     - :doc:`record-3`
   * - release-3
     - both levels and revision 2
     - 2dce6dd (design and flow of release 1.2)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``tdc_partition``, ``tdc_top`` and ``tdc_top_rev2``, own checks of both revisions, long windows, hand-off views and boundary timing
     - +64.8 / +180.6 / +180.6
     - 0
     - +4.6 / +4.5 / +4.4
     - 0
     - 0
     - 2406.6 / 2087.8 / 2087.8
     - :doc:`release-3`
   * - revision3-1
     - ``tdc_partition_rev3``, ``tdc_top_rev3``
     - work tree of 25e1c7d to 30c8c09
     - revision 3 built on release 1.2's layouts, trial sign-off of timing, frozen and logic, proofs
     - +64.8 / +180.6
     - 0
     - +4.3 / +4.4
     - 0
     - 0 markers on the changed nets
     - 2406.6 / 2087.8
     - :doc:`revision3-1`
   * - record-4
     - both revision 3 configurations
     - 30c8c09
     - ``signoff run --record``: SIGNOFF PASS for ``tdc_partition_rev3`` and ``tdc_top_rev3``
     - +64.8 / +180.6
     - 0
     - +4.3 / +4.4
     - 0
     - 0
     - 2406.6 / 2087.8
     - :doc:`record-4`
   * - release-4
     - both levels, revisions 2 and 3
     - 7e1e845 (design and flow of release 1.3)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``tdc_partition``, ``tdc_partition_rev3``, ``tdc_top``, ``tdc_top_rev2`` and ``tdc_top_rev3``, own checks of every revision, long windows on the base and revision 3, hand-off of revision 3 and boundary timing
     - +64.8 / +64.8 / +180.6 / +180.6 / +180.6
     - 0
     - +4.6 / +4.3 / +4.5 / +4.4 / +4.4
     - 0
     - 0
     - 2406.6 / 2406.6 / 2087.8 / 2087.8 / 2087.8
     - :doc:`release-4`
   * - grade-1
     - ``tdc_partition_fast``, ``tdc_top_fast``
     - work tree of 99700b7 to 64a031b
     - the 1.2 GHz grade to GDS at both levels in three builds; sign-off timing of each (``--only slack``), flat timing, own checks
     - +25.0, +11.2, +46.8 / +68.6 (sign-off's timing)
     - 0
     - +3.1, +5.2, +6.7 / +4.9
     - 0
     - 0 (router)
     - 2405.8 / 2081.7
     - :doc:`grade-1`
   * - record-5
     - both grade configurations
     - 1565d44, 8760911
     - ``signoff run --record``: SIGNOFF PASS for ``tdc_partition_fast``; ``tdc_top_fast`` passed every check but ``levels`` (a GDS streamed again)
     - +46.8 / +68.6
     - 0
     - +6.7 / +4.9
     - 0
     - 0
     - 2405.8 / 2081.7
     - :doc:`record-5`
   * - long-fast-1
     - revision 3's RTL at 833 ps
     - work tree of 9803939
     - long windows W = 17 to 20 and the shot time's wrap: 4 passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`long-fast-1`
   * - release-5
     - all seven configurations
     - 8760911
     - ``make signoff SIGNOFF_FLAGS=--release``, ended with the machine after five configurations had passed; no report kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`release-6` (section What went before)
   * - release-6
     - all seven configurations
     - 0ebd489 (design and flow of release 1.4)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``tdc_partition``, ``tdc_partition_rev3``, ``tdc_partition_fast``, ``tdc_top``, ``tdc_top_rev2``, ``tdc_top_rev3`` and ``tdc_top_fast``; release 1.3's layouts as released; own checks of every revision and the grade; long windows on the base, revision 3 and at 833 ps; hand-off of both grades and boundary timing
     - +64.8 / +64.8 / +46.8 / +180.6 / +180.6 / +180.6 / +68.6
     - 0
     - +4.6 / +4.3 / +6.7 / +4.5 / +4.4 / +4.4 / +4.9
     - 0
     - 0
     - 2406.6 / 2406.6 / 2405.8 / 2087.8 / 2087.8 / 2087.8 / 2081.7
     - :doc:`release-6`
   * - depth4-1
     - ``tdc_partition_depth4``, ``tdc_top_depth4``
     - work tree of 1a939f2 to 9a1846b
     - the FIFO-depth-4 derivative to GDS at both levels, the top in two builds; sign-off's layout and timing checks (``--only``), flat timing, own checks
     - +104.6 / +149.8, +150.0 (sign-off's timing)
     - 0
     - +5.7 / +3.1, +6.5
     - 0
     - 0 (router)
     - 1822.6 / 2051.5
     - :doc:`depth4-1`
   * - record-6
     - both derivative configurations
     - c3a718a
     - ``signoff run --record``: SIGNOFF PASS for ``tdc_partition_depth4`` and ``tdc_top_depth4``
     - +57.1 / +170.1
     - 0
     - +4.8 / +5.4
     - 0
     - 0
     - 1822.6 / 2078.5
     - :doc:`record-6`
   * - release-7
     - all nine configurations
     - 743a9b6 (design and flow of release 1.5)
     - ``make signoff SIGNOFF_FLAGS=--release`` with CI beside it: layouts, released layouts 14 of 14, SIGNOFF PASS for three partitions; ``tdc_partition_rev3`` failed its coverage item when its compiler ran out of memory, and the run stopped before the tops
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - :doc:`release-7`
   * - release-8
     - all nine configurations
     - 743a9b6 (design and flow of release 1.5)
     - ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for all nine configurations; release 1.3's and 1.4's layouts as released, 14 of 14; own checks of every revision, the grade and the derivative; long windows on the base, revision 3, at 833 ps and on the derivative; hand-off of the three products and boundary timing
     - +64.8 / +64.8 / +46.8 / +57.1 / +180.6 / +180.6 / +180.6 / +68.6 / +170.1
     - 0
     - +4.6 / +4.3 / +6.7 / +4.8 / +4.5 / +4.4 / +4.4 / +4.9 / +5.4
     - 0
     - 0
     - 2406.6 / 2406.6 / 2405.8 / 1822.6 / 2087.8 / 2087.8 / 2087.8 / 2081.7 / 2078.5
     - :doc:`release-8`
   * - proofs-2
     - revision 3, the 1.2 GHz grade and the derivative, both levels
     - work tree on 01cb203
     - mutant draws of the six configurations again (four survivors in revision 3 and the grade, three in the derivative, none new); ``make mutant-proofs``, ``mutant-proofs-revision3`` and ``mutant-proofs-depth4``: every proof as required on each tree, the FIFO proof not applicable at depth 4
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`proofs-2`
   * - touched-inputs-1
     - the three products of release 1.5, both levels
     - 888034d in a checkout of its own, then with the fix
     - full builds and ``make touched-inputs``, 31 passes a product: 3 of 30 failed in question mode before the fix (a kept stage's touch across a clock tick), 0 of 30 after it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`touched-inputs-1`
   * - grade1333-mutants
     - ``tdc_partition_1333`` (unit bench of the bin update)
     - work tree on b9d185c
     - the bin update's unit bench counts bins to 2^20 by the memory and by the bypass; 208 variants of the grade's incrementer, 169 killed, 39 listed as unable to change bits 20:0 or only past 2^20; the draw's three survivors killed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`grade1333-mutants`
   * - grade1333-1
     - ``tdc_partition_1333``, ``tdc_top_1333``
     - work tree on 97dfb4c to 0706e50
     - whole sign-off with ``--record``, SIGNOFF PASS at both levels; own checks
     - +38.7 / +93.3
     - 0.0
     - +6.5 / +6.3
     - 0
     - 0 judged markers
     - 2446.1 / 2122.0
     - :doc:`grade1333-1`
   * - handshake-1
     - the four products' tops with the handshake repair (``tdc_top_rev3``, ``_fast``, ``_depth4``, ``_1333``), their partitions again
     - 2f9f6b0 and 4dfdc33
     - whole sign-off with ``--record``, SIGNOFF PASS at every top and partition; own checks, long windows, hand-off
     - +181.1 / +44.9 / +138.4 / +84.7
     - 0.0
     - +3.4 / +7.0 / +3.7 / +7.0
     - 0
     - 0 judged markers
     - 2071.7 / 2097.7 / 2077.3 / 2141.3
     - :doc:`handshake-1`
