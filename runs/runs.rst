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
