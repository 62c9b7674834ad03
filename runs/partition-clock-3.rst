partition-clock-3
=================

These runs closed the late test enables of the clock gates, which had failed
every run of the clock tree so far (runs partition-clock-1 and
partition-clock-2). They started from the placement of partition-place-3 and
changed only the layout scripts.

Failing paths
-------------

In partition-clock-2 the gate of a FIFO entry sat at 106 ps in the tree,
against a mean arrival of 176 ps at the registers, and repair had sized it up
to ``ICGx8DC``, whose enable needs 87.5 ps of setup::

                  175.9  175.9   clock network delay (propagated)
                  710.0  885.9 ^ input external delay
                   25.2  919.1 ^ input2303/Y (BUFx6f_ASAP7_75t_SL)
                    ...
                    5.1  996.7 ^ ...g_entry[3].u_clock_gate.u_icg/SE (ICGx8DC_ASAP7_75t_L)
                  106.2 1049.2   clock network delay (propagated)
                  -87.5  931.7   library setup time
                         -65.0   slack (VIOLATED)

Diagnosis and fix
-----------------

There were two causes. The DC sizes of the clock gate need about 85 ps of
setup on their enables, against 45 ps for the plain sizes, so the flow now
bars them. The gates also shared the scan flops' tree, four or five buffers
deep. The place stage now gives the 64 test enables a branch of their own, a
trunk buffer on the port net and one buffer a channel at the centre of its
gates, and keeps repair off it. A first try left the port net to repair,
which put a ``BUFx3`` ahead of the trunk and cost 23 ps, so the port net is
kept too.

With the gates mended, the scan flops failed by about 20 ps on the tree that
global placement and repair had built, seven levels deep (run
partition-clock-3 in the table). Run partition-clock-4 replaced it by a tree
of three levels that the place stage builds from groups of nearby pins (see
Partition layout, section The scan enable tree). Groups of 32 under a
``BUFx8`` loaded the leaves too much (-32.0 ps against -16.9 ps), and a
fourth level added a stage (-36.5 ps against -25.2 ps with both corners).
Leaves of 16 under ``BUFx6f``, grouped by 8 and 8, did best. The clock stage then got the FF libraries for hold repair and a skew
bound of 10 ps, after the tree builder had spent 41 ps of skew on hold in a
first two-corner run.

.. list-table:: Clock stage at SS
   :header-rows: 1

   * - figure
     - partition-clock-2
     - partition-clock-3
     - partition-clock-4, SS only
     - partition-clock-4, SS and FF
   * - WNS (ps)
     - -65.0
     - -19.7
     - -16.9
     - -25.2
   * - TNS (ps)
     - -67,989.0
     - -49,572.1
     - -23,703.3
     - -34,478.1
   * - worst hold (ps)
     - 8.2
     - 8.6
     - 8.8
     - 3.8 (FF)
   * - cells
     - 13,538
     - 13,671
     - 13,747
     - 15,948
   * - cell area (um2)
     - 2,409.3
     - 2,469.4
     - 2,455.5
     - 2,604.3

The calibrator's prefix sum, -3.8 ps at placement in partition-place-3, met
after the tree in these runs and meets by 19.7 ps on the routed layout (run
partition-route-1), so the RTL stays as it is.

Not checked
-----------

Slack here is the flow's estimate from placement. The figures rest on the
SRAM's typical-only view and are estimates.
