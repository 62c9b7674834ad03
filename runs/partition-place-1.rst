partition-place-1
=================

This was the first placement of ``tdc_partition`` from the landed RTL, with
``FIFO_DEPTH`` at 4. Synthesis gave 9,017 cells (2,767 registers, 8 SRAMs) and
2,079 um2 of cells, against the estimate of 24,000 cells and 3,100 um2. At 52%
the core came out at 73.872 x 58.32 um (1.267 wide to tall), where the top
floorplan assumes 97.2 x 77.76 um.

Failing paths
-------------

Every failing endpoint was a scan enable pin. The worst path went from the
``scan_en`` port, whose budget is 710 ps, through the port buffer and seven
levels of the buffer tree that repair had built, to the ``SE`` pin of a FIFO
flop::

    710.0  710.0 v input external delay
     20.3  732.3 v input1588/Y (BUFx6f_ASAP7_75t_SL)
    ...
     28.6  865.8 v fanout2018/Y (BUFx12f_ASAP7_75t_SL)
      2.5  868.3 v g_channel[7]...g_entry[2].data[1]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
    -51.9  861.1   library setup time
            -7.2   slack (VIOLATED)

The bin read-modify-write loop met timing with the 40% derate on the SRAM:
305.2 ps of access, 70 ps of setup and 73 ps of slack in the worst channel.

Diagnosis and fix
-----------------

The port buffers had come out as ``BUFx3_ASAP7_75t_SL``, the default of the
port buffering step, so 421 of the 1,214 SLVT cells were port buffers. The
flow now names ``BUFx2_ASAP7_75t_L`` for the ports, and repair is left to
choose SLVT where a path needs it. The scan enable budget was left as it is,
because it follows from the top's 50% share at its south pin and the trip up
the spine (see Partition port budgets). The change of slack is within what a
repair run moves by and is not claimed as an effect of the buffer flavour.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - partition-place-1
     - partition-place-2
   * - WNS (ps)
     - -7.2
     - -2.9
   * - TNS (ps)
     - -751.7
     - -46.9
   * - worst hold, ideal clocks (ps)
     - 11.8
     - 14.3
   * - cells after placement
     - 10,680
     - 10,330
   * - cell area (um2)
     - 1,751.1
     - 1,723.1
   * - SLVT share
     - 11.4%
     - 6.6%
   * - placed utilization
     - not measured
     - 59.7%
   * - global route overflow
     - not run
     - 0

The global route of partition-place-2 used 20.6% of the M2 to M5 tracks. Its
tightest spot lies just south of the channel 0 and 1 SRAM pair, at
(58.1, 38.8) to (60.4, 41.0) um, at 112% of what detailed routing can fill,
and 0.4% of the die is above 100%.

Not checked
-----------

Clocks were ideal, so hold and the slack after the clock tree are unknown.
Detailed routing, DRC and the fast corner were not run. The SRAM figures rest on
its typical-only view and are estimates.
