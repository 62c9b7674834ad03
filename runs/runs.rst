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
