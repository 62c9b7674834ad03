partition-place-3
=================

This run placed the partition after the RTL had set ``FIFO_DEPTH`` to 8.
Synthesis gave 11,201 cells, 3,927 of them registers, with 1,878 um2 of
standard cells and 817.2 um2 of SRAM. That is 47% of the estimate of 24,000
cells. At 52% the core came out at 79.92 x 64.8 um (1.233 wide to tall).

.. list-table:: Figures at placement, SS, ideal clocks
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS (ps)
     - -6.9, -418.3
   * - WNS after global route (ps)
     - -6.7
   * - worst hold (ps)
     - 11.7
   * - cells, cell area
     - 12,796, 2,313.1 um2
   * - SLVT share
     - 13.8%
   * - utilization after synthesis, placed
     - 52.0%, 61.1%
   * - scan chains
     - 8, of 490 or 491 flops
   * - global route overflow
     - 0, tightest spot 107% at (53.6, 17.1) to (55.9, 19.4) um

Worst paths
-----------

The 20 worst endpoints are all scan enable pins, reached from ``scan_en``
(710 ps budget) through the port buffer and the buffer tree, at -6.9 ps and
better. The worst path between registers is the calibrator's prefix sum, a
chain of 17 full adders from ``u_calibrator.sampled_count[1]`` to
``u_calibrator.prefix[20]``::

     49.5   49.5 v u_calibrator.sampled_count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     37.8  114.5 v _17213_/CON (FAx1_ASAP7_75t_L)
      ...
     23.2  887.9 ^ _17287_/Y (AO32x1_ASAP7_75t_SL)
           -3.8   slack (VIOLATED)

The bin read-modify-write loop meets with 50.5 ps to spare in its worst
channel (channel 4), with the SRAM read at 305.2 ps and its setup at 70 ps
under the 40% derate.

Diagnosis
---------

Nothing was changed for this run. The placement meets the goal of -47 ps. The
calibrator's adder was built as a ripple chain because synthesis judged it in
time, and it is the first path that the clock tree will push over.

Not checked
-----------

Clocks were ideal. Detailed routing, DRC, the fast corner and hold after the
tree were not run. The SRAM figures rest on its typical-only view and are
estimates.
