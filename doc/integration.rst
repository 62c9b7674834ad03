Integrating tdc_top
===================

``tdc_top`` is a hard block for ASAP7 that takes the raw hits of 64 TDC
channels and sends 40-bit timestamps north to the time-of-flight histogram
engine, at a core clock of 1.06 GHz (943 ps) or, in the 1.2 GHz and 1.333 GHz
grades, 833 ps and 750 ps.
It holds eight copies of the hardened partition ``tdc_partition`` in two
columns, the spine between them and a south block with the APB registers. You
place it as one block with its LEF abstract and time it with its Liberty
models, or flat with its netlists and wires. The function and the ports are
specified in the specification (TDC calibration subsystem) and the interface
document (Interface of the TDC calibration subsystem).

These notes describe revision 3 of both levels. Revision 3's partition
checks the counts of each hit only from bins 6 and 22 on, and its top
answers ``ID`` with 0x7DC0_0003 and a write to ``ID`` or ``STATUS`` with
``apb_pslverr`` = 1, as revision 2 did (interface document, section
Revisions). The partition is a metal-only change on release 1.2's layout, so
its pins, outline, clock tree and abstract are the base's. Every product's
top holds the handshake repair (specification, section Revisions) and is laid
out again with its product's die, pins, keep-out and bumps. ``make handoff``
writes the views of both levels of each product of revision 3 (see `Views`_);
``HANDOFF_PARTITION=build/tdc_partition`` with
``HANDOFF_TOP=build/tdc_top_rev2`` writes revision 2's 1.06 GHz views in
place of revision 3's, and with ``HANDOFF_TOP=build/tdc_top`` the base's.
Take a top's views together with its own partition's views, since the
revisions' partitions differ in function, the grades' in timing and the
derivative's in function and layout.

The figures of these notes are those of the 1.06 GHz grade. The 1.2 GHz grade
has the same function, ports, pins, outline, keep-out and power grid, and
section Speed grades gives how it differs.

Figures below name the run that made them. Where a figure comes from release
1.1 (runs record-2 and release-2, and the hand-off build of record-2's
layouts), it is marked so. The per-pin tables of the timing models below are
written by ``make boundary-tables`` from the boundary comparison of the views
that are handed off. Release 1.2 moved the partition's clock latency at SS
from 152 to 181 ps and its skew from 10.3 to 15.8 ps, and added spare cells to
both levels; the ports, budgets and pin places did not change.

Outline and pins
----------------

The die is 214.272 x 321.3 um (record-1), and the core is the whole die.
Every signal pin lies on the die edge.

.. list-table:: Pins by edge, record-1
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - west
     - ``hit_valid``, ``hit_phase``, ``hit_count_a``, ``hit_count_b`` of
       channels 0 to 31 (1312 pins)
     - M4
     - y = 19.548 to 310.380
   * - east
     - the same ports of channels 32 to 63 (1312 pins)
     - M4
     - y = 19.548 to 310.380
   * - north
     - ``ts_valid``, ``ts_data`` (328 pins), stream 0 to 7 from west to east
     - M5
     - x = 91.452 to 122.844, 0.096 pitch
   * - south
     - APB, then ``clk``, ``rst_n``, ``shot_strobe``, ``scan_en``,
       ``scan_in``, ``scan_out`` (105 pins)
     - M5
     - x = 92.172 to 122.124, 0.288 pitch

The raw-hit pins of each partition stand level with it, one channel after
another from north to south, so each front-end array meets its own band of
the edge. Each channel takes about 8.0 um of edge.

.. list-table:: Raw-hit bands, record-1
   :header-rows: 1

   * - row
     - west channels
     - east channels
     - y (um)
   * - 1 (north)
     - 0 to 7
     - 32 to 39
     - 246.348 to 310.380
   * - 2
     - 8 to 15
     - 40 to 47
     - 170.748 to 234.780
   * - 3
     - 16 to 23
     - 48 to 55
     - 95.148 to 159.180
   * - 4 (south)
     - 24 to 31
     - 56 to 63
     - 19.548 to 83.580

Stream *p* on the north edge carries the timestamps of partition *p*, that is
of channels 8 *p* to 8 *p* + 7. Its 41 pins start at x = 91.452 + 3.936 *p* um,
``ts_valid[p]`` first. On the south edge the order from west to east is
``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
``apb_pslverr``, ``clk``, ``rst_n``, ``shot_strobe``, ``scan_en``,
``scan_in`` and ``scan_out``, each bus from bit 0.

The output bank that drives the north pins is placed in the spine from
y = 160 to 299 um, just north of the keep-out. The spine's north 21.6 um is
kept free of the top's logic, apart from taps and the buffers of the north
pins, so that the bank stays within reach of the last row of VDD bumps. For
the same reason the root buffer of the ``clk`` tree stands at y = 43.2 um and
not on the south edge (record-2).

Keep-out
--------

The keep-out holds the chip's process and temperature monitor at the thermal
centre of the TDC arrays. It spans the spine from x = 85.536 to 128.736 um and
y = 119.3 to 159.3 um (record-1), so it stands beside row 3 alone, flush with
its north edge. The top places no cell there and routes only on M7 across it,
so M1 to M6, M8 and M9 are yours inside it. In record-2's layout, 294 of
the top's nets cross it, all on M7.

The LEF abstract leaves the keep-out open on every layer but M7, and blocks
M1 to M7 over the rest of the die. A LEF outline cannot have a hole, so you
place the monitor as a block inside ``tdc_top``'s outline at the keep-out and
accept that one overlap in your placement check. The monitor can use M1 to M6
and reach the chip on M8 and M9, which the top leaves empty above the
keep-out. It must not use M7 there.

Power
-----

The block has one supply, VDD and VSS, and connects to the chip on M8 and M9.
Both layers carry a mesh of 2.0 um straps at a pitch of 10 um over the whole
die except the keep-out, with the VSS strap 5 um from the VDD strap.

.. list-table:: Mesh, record-1
   :header-rows: 1

   * - layer
     - direction
     - VDD straps at
     - VSS straps at
   * - M8
     - horizontal
     - y = 3.15 + 10 *k* um (centre line)
     - y = 8.15 + 10 *k* um
   * - M9
     - vertical
     - x = 9.636 + 10 *k* um (centre line)
     - x = 14.636 + 10 *k* um

The abstract gives these straps as the VDD and VSS pins. The drop was analysed
with bumps on M9 at a pitch of 50 um, the VDD bumps from (19.636, 23.15) um and
the VSS bumps offset by 25 um in x and y. Every bump is centred on the crossing
of an M8 and an M9 strap of its own rail. One bump of each rail falls into the
keep-out and is left out, so 23 of each remain. Each bump feeds its M9 strap at
its centre and 6 um north and south of it, 69 points a rail (record-1). Your
bumps or straps must feed the mesh at least that densely.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The partitions are counted with 1.0 mW per SRAM, as the
specification assumes.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``tdc_partition``, revision 3
     - 1%
     - 0.59% (4.11 mV) on VDD, 0.54% (3.78 mV) on VSS
     - release-4
   * - ``tdc_top``, revision 3 with the handshake repair, each partition a
       load of 12.77 mW
     - 2%
     - 0.56% (3.94 mV) on VDD, 0.48% (3.37 mV) on VSS
     - handshake-1
   * - both
     - 3%
     - 1.15% on VDD, 1.02% on VSS
     - sum of the two

The drop of your package, bumps and chip grid up to the M9 straps comes on
top of these figures. A partition
drew 59.49 mW on the workload with the abstract's SRAM power, 54.71 mW of it
in the SRAMs and 1.056 mW of it leakage (release-4, the same in both
revisions). Counted with its SRAMs at 1.0 mW each in place of the abstract's
figure, it is a load of 12.77 mW, which ``make check-partition-power`` holds
each top's configuration to within 1%. With the partitions at that load, the
top with the handshake repair drew 107.19 mW on the workload, 0.024 mW of it
leakage in the top's own cells (handshake-1).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 943 ps
     - 10 ns
     -
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. Each clock
pin drives its own tree inside the block. The insertion delay from the pin to
the block's registers, as the timing models give it, is listed below for a
rising edge at zero input slew. Your tree must arrive at ``clk`` that much
earlier than at the registers that talk to the block, if you want the port
budgets below to hold as written.

.. list-table:: Insertion delay (ps), earliest to latest register, the model at zero input slew, run handshake-1
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk``
     - 281.1 to 321.5
     - 170.7 to 203.2
   * - ``apb_pclk``
     - 50.1 to 56.7
     - 31.8 to 36.5

Driven by ``BUFx4_ASAP7_75t_L`` as in the constraints, the mean arrival at the
top's registers is 316.4 ps at SS and 189.7 ps at FF for ``clk``, and 69.1 ps
and 41.2 ps for ``apb_pclk`` (run handshake-1, routed top on its own
extracted wires).

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers. Inputs
are driven by ``BUFx4_ASAP7_75t_L`` and outputs are loaded with 5 fF in the
block's constraints. Values are in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
   * - ``hit_*`` (input)
     - ``clk``
     - 380
     - 0
     - 5000
     - 0
   * - ``shot_strobe`` (input)
     - ``clk``
     - 420
     - 0
     - 5000
     - 0
   * - ``ts_valid``, ``ts_data`` (output)
     - ``clk``
     - 470
     - 0
     - 5000
     - 0
   * - ``scan_en``, ``scan_in[7:0]`` (input)
     - ``clk``
     - 471.5
     - 0
     - 5000
     - 0
   * - ``scan_out[7:0]`` (output)
     - ``clk``
     - 471.5
     - 0
     - 5000
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``scan_in[8]`` (input)
     - ``apb_pclk``
     - 5000
     - 0
     - 5000
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[8]``
       (output)
     - ``apb_pclk``
     - 5000
     - 0
     - 5000
     - 0

``rst_n`` and ``apb_presetn`` are asynchronous. Each enters its own reset
synchronizer and is bounded to one period of its clock in ``func`` (943 ps and
10 ns) and to 10 ns in ``shift``, with no hold check. ``func`` holds
``scan_en`` at 0, so its budget there times nothing, and ``shift`` times it
as a data input at 10 ns.

Timing models
-------------

Each level's hand-off folder holds a Liberty model for SS, TT and FF. Each
was written from the routed layout on its extracted wires, in a session with
only its own corner loaded, from the ``func`` constraints without the input
drivers and with ``scan_en`` free, so that one model serves ``func`` and
``shift``. The top's models read the partition's model of the same corner.
Time a model as follows.

* Drive its inputs and its clocks as your chip does. A model holds no driver.
* Derate its delay arcs as you derate a cell, by 5% early and late
  (``set_timing_derate -cell_delay``), as the block's sign-off does. The arcs
  from a clock to the outputs are nominal, while the setup and hold arcs
  already carry the block's own derates, so do not derate its checks.
* Apply the block's exceptions at its pins, as the constraints of each mode
  give them, because a model carries none: the bounds of ``rst_n`` and
  ``apb_presetn`` (one period of their clock without clock latency, and no
  hold check), and the bounds and hold exclusions between ``clk`` and
  ``apb_pclk``, which also cover ``scan_en`` into chain 8. In ``func``, hold
  ``scan_en`` at 0.
* The setup arcs of ``rst_n``, ``apb_presetn`` and of ``scan_en`` against
  ``apb_pclk`` include the capture clock's latency to the register, because
  their bounds leave the latency out. The model writer subtracts it as for
  any check, so ``scripts/latency_bounds.py`` adds it back into the written
  Liberty, and a comment near the top of each model says how many tables it
  corrected. Timed as ordinary inputs against the clock, these pins read too
  tight by that latency (252.6 ps on ``rst_n`` and 49.1 ps on ``scan_en`` at
  SS, hand-off build), as ``scan_en`` does in ``shift``, where it is also an
  input on ``apb_pclk`` with a budget of 5 ns.
* The setup and hold arcs of each input are corrected for a driver of
  ``BUFx4_ASAP7_75t_L``, the drive of the constraints. An input pin of a
  model is a lumped capacitance, and the writer times the block from an ideal
  ramp at the pin, so a driver reads slower into the model than into the
  resistance of a long routed port net. In the hand-off build the
  partition's ``scan_en`` net has 6.0 ps of wire delay to its root buffer at
  SS, and as written the model's path from ``scan_en`` ran 2.1 ps (early) to
  4.2 ps (late) behind the routed block's, so its hold read kinder and its
  setup tighter.
  ``scripts/port_drive.tcl`` times each input's worst paths both ways, the
  model's driver into the lumped pin followed by the ideal ramp, and the
  constraints' driver into the routed net, and ``scripts/port_drive.py``
  adds the difference to the input's hold tables and takes it from its
  setup tables, where it is 0.05 ps or more. A comment near the top of
  each model gives the count. The largest corrections are 4.2 ps on the
  partition's ``scan_en`` and 2.6 ps on the top's ``scan_in[6]``, both at SS
  and late (hand-off build). The corrections hold for that driver alone.
* The insertion delay arcs give the nominal earliest and latest register at
  zero slew, the partitions' registers included at the top (section Clocks).
  The budgets count from the mean arrival at the top's own registers.

``make handoff-boundary`` checks that the models track the routed blocks. For
each level, in ``func`` and ``shift`` and at SS and FF, it times the model in
a wrapper with the block's ports, and the routed netlist on its extracted
wires, under the constraints of the mode as sign-off reads them: the input
drivers and derates, and in ``func`` ``scan_en`` held at 0. The ``scan_en``
groups are therefore timed in ``shift`` alone, against the 10 ns test clocks.
Both sessions count the budgets from the routed block's reference register,
whose early and late arrival the model's session takes over. Neither removes
the pessimism of shared clock paths, because the routed block's reference
register shares part of its tree with the registers at the outputs, a credit
that no chip timing the model gets. In the hand-off build of record-2's
layouts the credit was up to 13.7 ps, on the partition's ``err_wrap``, ``err_drop`` and ``ready`` in setup
at SS, so the routed figures at the outputs read up to that much below
sign-off's. The report, ``build/handoff/boundary/report.txt``, has one table
a level and mode. It fails when a model reads more than 2 ps kinder or more
than 10 ps tighter than its routed block at any group, or when either side
has negative slack in a mode that times the group. ``make
test-handoff-boundary`` shows it failing on a partition model whose
``scan_en`` setup arcs were loosened by 10 ps, and on the partition's
``func`` constraints with a 300 ps clock.

.. boundary tables begin. The tables up to "boundary tables end" are written by
   make boundary-tables (scripts/boundary_tables.py) from build/handoff/boundary.
   Edit the script, not the tables.

.. list-table:: ``tdc_top``, worst slack at the pins in ``func`` (ps), handshake-1
   :header-rows: 1

   * - ports
     - SS setup, model
     - SS setup, routed
     - SS hold, model
     - SS hold, routed
     - FF setup, model
     - FF setup, routed
     - FF hold, model
     - FF hold, routed
   * - ``hit_*``
     - 290.8
     - 291.1
     - 51.4
     - 51.4
     - 407.7
     - 408.2
     - 11.9
     - 11.7
   * - ``shot_strobe``
     - 309.2
     - 309.0
     - 46.6
     - 46.6
     - 392.6
     - 392.7
     - 16.1
     - 16.0
   * - APB inputs
     - 4531.6
     - 4531.3
     - 20.8
     - 20.9
     - 4726.0
     - 4726.0
     - 4.3
     - 4.2
   * - ``rst_n``
     - 895.1
     - 894.6
     - none
     - none
     - 917.5
     - 917.1
     - none
     - none
   * - ``apb_presetn``
     - 4912.9
     - 4913.1
     - none
     - none
     - 4949.5
     - 4949.8
     - none
     - none
   * - ``scan_in[7:0]``
     - 249.8
     - 249.4
     - 22.1
     - 22.1
     - 338.5
     - 338.3
     - 5.1
     - 4.9
   * - ``scan_in[8]``
     - 4889.5
     - 4889.4
     - 16.5
     - 16.6
     - 4925.6
     - 4925.7
     - 3.8
     - 3.8
   * - ``ts_valid``, ``ts_data``
     - 137.6
     - 137.9
     - 68.0
     - 68.6
     - 274.6
     - 274.6
     - 28.2
     - 28.9
   * - APB outputs
     - 4749.7
     - 4750.0
     - 110.8
     - 110.8
     - 4855.2
     - 4855.4
     - 54.3
     - 54.6
   * - ``scan_out[7:0]``
     - 141.8
     - 142.4
     - 98.1
     - 98.5
     - 277.6
     - 277.6
     - 47.6
     - 48.4
   * - ``scan_out[8]``
     - 4787.1
     - 4787.5
     - 130.2
     - 130.4
     - 4874.6
     - 4874.5
     - 64.2
     - 64.4

.. list-table:: ``tdc_top``, worst slack at the pins in ``shift`` (ps), handshake-1
   :header-rows: 1

   * - ports
     - SS setup, model
     - SS setup, routed
     - SS hold, model
     - SS hold, routed
     - FF setup, model
     - FF setup, routed
     - FF hold, model
     - FF hold, routed
   * - ``hit_*``
     - 4727.8
     - 4728.1
     - 51.4
     - 51.4
     - 4844.7
     - 4845.2
     - 11.9
     - 11.7
   * - ``shot_strobe``
     - 4786.2
     - 4786.0
     - 46.6
     - 46.6
     - 4869.6
     - 4869.7
     - 16.1
     - 16.0
   * - APB inputs
     - 4531.6
     - 4531.3
     - 20.8
     - 20.9
     - 4726.0
     - 4726.0
     - 4.3
     - 4.2
   * - ``rst_n``
     - 4612.3
     - 4612.8
     - none
     - none
     - 4770.9
     - 4771.6
     - none
     - none
   * - ``apb_presetn``
     - 4912.9
     - 4913.1
     - none
     - none
     - 4949.5
     - 4949.8
     - none
     - none
   * - ``scan_en``, to ``clk``
     - 3982.0
     - 3982.3
     - 170.1
     - 170.1
     - 4450.2
     - 4450.7
     - 85.7
     - 85.5
   * - ``scan_en``, to chain 8 on ``apb_pclk``
     - 4138.7
     - 4139.6
     - 238.3
     - 238.4
     - 4513.1
     - 4514.1
     - 127.0
     - 127.0
   * - ``scan_in[7:0]``
     - 4778.3
     - 4777.9
     - 22.1
     - 22.1
     - 4867.0
     - 4866.8
     - 5.1
     - 4.9
   * - ``scan_in[8]``
     - 4889.5
     - 4889.4
     - 16.5
     - 16.6
     - 4925.6
     - 4925.7
     - 3.8
     - 3.8
   * - ``ts_valid``, ``ts_data``
     - 4664.6
     - 4664.9
     - 68.0
     - 68.6
     - 4801.6
     - 4801.6
     - 28.2
     - 28.9
   * - APB outputs
     - 4749.7
     - 4750.0
     - 110.8
     - 110.8
     - 4855.2
     - 4855.4
     - 54.3
     - 54.6
   * - ``scan_out[7:0]``
     - 4670.3
     - 4670.9
     - 98.1
     - 98.5
     - 4806.1
     - 4806.1
     - 47.6
     - 48.4
   * - ``scan_out[8]``
     - 4787.1
     - 4787.5
     - 130.2
     - 130.4
     - 4874.6
     - 4874.5
     - 64.2
     - 64.4

.. list-table:: ``tdc_partition``, worst slack at the pins in ``func`` (ps), handshake-1
   :header-rows: 1

   * - ports
     - SS setup, model
     - SS setup, routed
     - SS hold, model
     - SS hold, routed
     - FF setup, model
     - FF setup, routed
     - FF hold, model
     - FF hold, routed
   * - ``hit_*``
     - 261.8
     - 263.1
     - 39.3
     - 39.1
     - 360.9
     - 361.9
     - 6.0
     - 5.8
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - 639.8
     - 641.0
     - 20.3
     - 20.0
     - 699.9
     - 701.0
     - 6.9
     - 6.7
   * - ``scan_in``
     - 197.7
     - 199.0
     - 16.8
     - 16.5
     - 264.6
     - 265.6
     - 8.7
     - 8.5
   * - ``ts_valid``, ``ts_data``
     - 522.4
     - 522.5
     - 44.4
     - 45.6
     - 665.1
     - 665.1
     - 9.6
     - 10.8
   * - ``err_wrap``, ``err_drop``, ``ready``
     - 486.4
     - 486.7
     - 44.8
     - 46.3
     - 646.4
     - 646.4
     - 10.4
     - 11.5
   * - ``scan_out``
     - 99.7
     - 99.7
     - 71.6
     - 72.9
     - 207.4
     - 207.4
     - 16.0
     - 17.0

.. list-table:: ``tdc_partition``, worst slack at the pins in ``shift`` (ps), handshake-1
   :header-rows: 1

   * - ports
     - SS setup, model
     - SS setup, routed
     - SS hold, model
     - SS hold, routed
     - FF setup, model
     - FF setup, routed
     - FF hold, model
     - FF hold, routed
   * - ``hit_*``
     - 4698.8
     - 4700.1
     - 39.3
     - 39.1
     - 4797.9
     - 4798.9
     - 6.0
     - 5.8
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - 9696.8
     - 9698.0
     - 20.3
     - 20.0
     - 9756.9
     - 9758.0
     - 6.9
     - 6.7
   * - ``scan_en``
     - 4275.3
     - 4273.6
     - 174.6
     - 174.4
     - 4491.4
     - 4490.7
     - 92.7
     - 92.6
   * - ``scan_in``
     - 4724.7
     - 4726.0
     - 16.8
     - 16.5
     - 4791.6
     - 4792.6
     - 8.7
     - 8.5
   * - ``ts_valid``, ``ts_data``
     - 9579.4
     - 9579.5
     - 44.4
     - 45.6
     - 9722.1
     - 9722.1
     - 9.6
     - 10.8
   * - ``err_wrap``, ``err_drop``, ``ready``
     - 9543.4
     - 9543.7
     - 44.8
     - 46.3
     - 9703.4
     - 9703.4
     - 10.4
     - 11.5
   * - ``scan_out``
     - 4626.7
     - 4626.7
     - 71.6
     - 72.9
     - 4734.4
     - 4734.4
     - 16.0
     - 17.0

.. boundary tables end

In release-4 every model reads at most 1.7 ps kinder (the partition's
``scan_en`` in setup at SS) and 1.5 ps tighter than its routed block, and no
group has negative slack in a mode that times it. The setup figures of
``shift`` are large because its clocks have a period of 10 ns. The top's
reference for ``clk``, the model's midpoint insertion delay with the driver,
is 323.7 ps at SS against a mean arrival of 319.7 ps at the routed top's
registers, and 196.6 ps at FF against 189.1 ps. The smallest hold slacks are
at FF, 3.3 ps on the top's ``scan_in[7:0]`` and 4.5 ps on its APB inputs
(routed), and 5.8 ps on the partition's raw hits, so their minimum budgets
must be met as written.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB interface. Both
are asynchronous and active low. Their minimum lengths are given in the
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while it is asserted
   * - ``rst_n`` alone
     - 50 ns (five ``apb_pclk`` periods)
     - raw hits and the strobe are ignored, and APB transfers end at once with
       ``apb_pslverr``
   * - ``apb_presetn`` alone
     - 40 ns (four ``apb_pclk`` periods)
     - ``apb_pready`` is 0, and the core runs on with its last configuration
   * - both
     - 50 ns
     - everything is held

``ts_valid`` is 0 from the third rising edge of ``clk`` after ``rst_n`` falls.
After a core reset the block accepts hits once each partition has ended its
initial walk and the first ``shot_strobe`` after the reset has taken effect.
The walk can end 35 cycles after the reset ends at the partitions' pins at
the earliest. With that strobe at the south pin in cycle *s*, and ``rst_n``
rising in cycle *R*, the first hit that can be accepted is presented in cycle
*s* + 5 or *R* + 39, whichever is later (one cycle later if the reset
synchronizer resolves late). ``STATUS`` shows both
conditions.

Scan
----

The block has nine mux-D scan chains, shifted at 10 ns on both clocks with
``scan_en`` at 1. Chain *c* from 0 to 7 enters at ``scan_in[c]``, passes chain
*c* of the west partitions from south to north (``u_partition_w3`` to
``u_partition_w0``) and of the east partitions from north to south
(``u_partition_e0`` to ``u_partition_e3``), then an eighth of the top's own
``clk`` flops, and leaves at ``scan_out[c]``. Chain 8 holds the ``apb_pclk``
flops alone, so no chain crosses between the clocks. The flops have an
inverting scan output, so some chains return the complement of what you shift
in. The final netlists of the hand-off build hold the chains below. Every
chain shifted a pattern through the routed netlists of record-2's layouts in
the project's scan shift check, through every partition in both
orientations.

.. list-table:: Chains, final netlists (hand-off build)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - of them in the partitions
     - ``scan_out`` gives
   * - 0
     - ``clk``
     - 4196
     - 8 x 490
     - the bit shifted in
   * - 1
     - ``clk``
     - 4205
     - 8 x 491
     - its complement
   * - 2
     - ``clk``
     - 4204
     - 8 x 491
     - the bit shifted in
   * - 3
     - ``clk``
     - 4206
     - 8 x 491
     - the bit shifted in
   * - 4
     - ``clk``
     - 4205
     - 8 x 491
     - its complement
   * - 5
     - ``clk``
     - 4204
     - 8 x 491
     - the bit shifted in
   * - 6
     - ``clk``
     - 4205
     - 8 x 491
     - its complement
   * - 7
     - ``clk``
     - 4205
     - 8 x 491
     - its complement
   * - 8
     - ``apb_pclk``
     - 84
     - none
     - the bit shifted in

The reset synchronizers are on no chain. The chain order follows the layout,
so it changes with every new layout of either level.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
     - run
   * - raw-hit pin to north pin, no contention
     - at most 12 cycles, the same on all 64 channels
     - 7 cycles, spread 0, on the RTL and both final netlists
     - bench ``workload``, record-2
   * - raw-hit pin to north pin, worst contention
     - stated as an interface number
     - 70 cycles (8 x ``FIFO_DEPTH`` + 6)
     - bench ``workload``, record-2
   * - throughput
     - one timestamp per cycle per partition, one hit per 8 cycles per channel
     - 1000 timestamps in 1000 cycles, 0 drops
     - bench ``workload``, record-2

The histogram engine can therefore close a shot 70 cycles after the last hit
that it accepts for it. A channel may take up to 8 hits back to back, and one
hit every 8 cycles on average beyond that (interface document, section Raw
hits).

Views
-----

Four products of revision 3 are handed off, each in one folder a level
under ``build/handoff``. They differ in period, FIFO depth and layout.

.. list-table:: Hand-off folders under ``build/handoff``
   :header-rows: 1

   * - product
     - folders, and the names in their views
     - period in ``func.sdc``
     - FIFO depth
     - layouts
   * - 1.06 GHz grade
     - ``tdc_partition``, ``tdc_top``
     - 943 ps
     - 8
     - ``build/tdc_partition_rev3``, ``build/tdc_top_rev3_handshake``
   * - 1.2 GHz grade
     - ``tdc_partition_fast``, ``tdc_top_fast``
     - 833 ps
     - 8
     - ``build/tdc_partition_fast``, ``build/tdc_top_fast_handshake``
   * - 1.333 GHz grade
     - ``tdc_partition_1333``, ``tdc_top_1333``
     - 750 ps
     - 8
     - ``build/tdc_partition_1333``, ``build/tdc_top_1333_handshake``
   * - FIFO-depth-4 derivative
     - ``tdc_partition_depth4``, ``tdc_top_depth4``
     - 943 ps
     - 4
     - ``build/tdc_partition_depth4``, ``build/tdc_top_depth4_handshake``

Every product hands off the same views of each level, listed below for the
1.06 GHz top. The derivative has an outline, pin places and power grid of
its own, so its views do not stand in for the 1.06 GHz grade's, although
both run at 943 ps.

.. list-table:: ``build/handoff/tdc_top``
   :header-rows: 1

   * - file
     - content
   * - ``tdc_top.gds``
     - layout with the partitions and the kit's cells merged in (the SRAMs
       have no drawing)
   * - ``tdc_top.lef``
     - abstract: outline, pins, the supply mesh as pins, obstructions
   * - ``tdc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``tdc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the top's extracted wires
   * - ``tdc_top.v``
     - final netlist of the top, the partitions as cells
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode: the product's core period, then the shared
       file beside it
   * - ``func_shared.sdc``, ``shift_shared.sdc``
     - the project's constraints of each mode, which every product shares
   * - ``manifest.txt``
     - the grade, its period, the revision and the FIFO depth, each file
       with its SHA-1 and content, the layouts, the commit and whether the
       work tree was clean

The manifest's FIFO depth is read from ``FIFO_DEPTH`` in the package
(``tdc_pkg.sv``) of the source tree that the product was built from, which
is revision 3's patched copy for the 1.06 GHz and 1.2 GHz grades, and the
product's own patched copy for the 1.333 GHz grade and the derivative. The
hand-off stops if the package gives no depth.

A manifest records the commit that gathered the views, not the one that drew
the layout, and each layout that they come from with its SHA-1; the top's
names revision 3's top database, its partition's database and the partition
GDS merged into the top's. In release-4 both manifests give commit 7e1e845
with a clean work tree.

``build/handoff/tdc_partition`` holds the same views of the partition. The
timing models are described in section Timing models. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same wires. The top's three are
identical, and the partition's differ only in the rounding of one resistance.
For flat timing you link ``tdc_top.v`` with ``tdc_partition.v``, and read the
top's SPEF and the partition's SPEF once for each instance with ``-path``, as
``make flat-timing`` does.

The views of the 1.2 GHz and 1.333 GHz grades and of the derivative are
renamed as they are copied into their folders. The LEF macro and its
``FOREIGN``, the Liberty library and cell, the GDS structures, the netlist's
modules and the SPEF's design carry the product's names, and so do the file
names (``tdc_top_1333_ss.lib``, for example). A top's netlist, SPEF and GDS
place its own product's partition (``tdc_partition_fast``,
``tdc_partition_1333`` or ``tdc_partition_depth4``). Each folder's
``func.sdc`` and ``shift.sdc`` set the product's period in the variable
``CORE_PERIOD`` and read ``func_shared.sdc`` or ``shift_shared.sdc`` beside
them. ``func_shared.sdc`` takes the core period and what derives from it (the
scan budgets and the bounds in section `Speed grades`_) from that variable,
and times at 943 ps without it, so read ``func.sdc`` and ``shift.sdc``,
never a shared file alone.

``make handoff`` runs without ``GRADE``. It builds both levels of the
1.06 GHz grade from a clean checkout, if they are not built yet, and stops
if the layouts of the other grades or of the derivative are missing. You
build those first with ``make fast-layouts``, ``make 1333-layouts`` and
``make depth4-layouts``, which run ``make GRADE=fast``, ``make GRADE=1333``
and ``make GRADE=depth4`` through the final layouts, views and GDS of both
levels. Its time was not measured on the final layouts. Views are built,
not committed.

The hand-off then runs ``make check-handoff-grades`` on all eight folders. It
fails where a view of one product defines or names a cell, macro, module or
structure of another, where a view does not name its own level, where a top
does not place its own product's partition, where a file is missing from
its manifest or differs from its SHA-1, where the two folders of a product
give different FIFO depths, where a constraints file sets another period
than the manifest's, and where ``func.sdc`` read back in a timing session
gives ``clk`` another period than the product's. ``make
test-check-handoff-grades`` shows it failing on a copy of the folders with
these faults:

* the 1.06 GHz partition's GDS in the 1.2 GHz and the derivative's folders,
  and the 1.2 GHz partition's GDS in the 1.333 GHz folder,
* a 1.2 GHz top that places ``tdc_partition``, derivative and 1.333 GHz tops
  that place ``tdc_partition_fast``, and a 1.06 GHz top that places
  ``tdc_partition_1333``,
* a 1.06 GHz abstract whose macro is ``tdc_partition_fast``,
* 1.2 GHz constraints at 943 ps, and derivative and 1.333 GHz constraints at
  833 ps,
* a derivative top whose manifest gives a FIFO depth of 8.

``make handoff-boundary`` compares each product's models with its own
routed blocks at its own period (see `Timing models`_), the 1.06 GHz grade
into ``build/handoff/boundary``, the 1.2 GHz grade into
``build/handoff/boundary_fast``, the derivative into
``build/handoff/boundary_depth4`` and the 1.333 GHz grade into
``build/handoff/boundary_1333``, each with a ``report.txt``. In run
handshake-1, with every top carrying the handshake repair, the models read
within +1.7 and -1.5 ps of the routed blocks at 1.06 GHz, +0.5 and -1.6 ps
at 1.2 GHz, +0.4 and -2.0 ps in the derivative and +0.8 and -2.3 ps at
1.333 GHz, with no negative slack, and all four reports passed. The per-pin
tables above are those of the 1.06 GHz grade.

Speed grades
------------

Revision 3 comes in three speed grades. The 1.06 GHz grade is release 1.3's
partition, with ``clk`` at 943 ps, and its top laid out again with the
handshake repair. The 1.2 GHz grade is the same revision laid
out again from the same sources with ``clk`` at 833 ps, and the 1.333 GHz
grade with ``clk`` at 750 ps from the same sources with two changes of logic
between registers, which an equivalence proof shows equal to revision 3. All
three have the same function, ``ID`` (0x7DC0_0003), ports, outline, keep-out,
power grid and bumps. No pin moved in either faster grade: all 424 pins of
each partition and all 3,059 pins of each top lie where the 1.06 GHz grade
has them (the 1.333 GHz grade's partition abstract is equal to the base's,
and its top's pins were compared with the base's DEF), so the pin tables
above hold for every grade.

.. list-table:: What differs in ``func``
   :header-rows: 1

   * - figure
     - 1.06 GHz
     - 1.2 GHz
     - 1.333 GHz
   * - ``clk`` period
     - 943 ps
     - 833 ps
     - 750 ps
   * - bound of ``rst_n``, and of the paths between ``clk`` and
       ``apb_pclk``
     - 943 ps
     - 833 ps
     - 750 ps
   * - budgets of ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
     - 471.5 ps
     - 416.5 ps
     - 375 ps

Every other budget, the uncertainty, the derates, ``apb_pclk`` and the whole
``shift`` mode are the same in every grade, because they are absolute times or
bound to ``apb_pclk`` and the 10 ns test clocks. At 750 ps the raw hits'
380 ps, the shot strobe's 420 ps and the timestamps' 470 ps leave 340, 300
and 250 ps after the 30 ps of uncertainty, and APB keeps half of its 10 ns.
Cycle counts, the latency of 7 cycles among them, are the same too, and the
interface document gives each figure in time for every grade.

The grades share outline and pins, so a view of one grade would place and
link where another's is meant. Each grade is therefore handed off in
folders and under names of its own (see `Views`_).

Sign-off and flat timing
------------------------

In record-2 the partition ran first and the top after it, and both ended in
SIGNOFF PASS, the top's ``levels`` check included.

.. list-table:: Sign-off figures, record-2
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
   * - worst setup slack
     - +69.4 ps (``func`` SS, in the calibrator's prefix sum)
     - +140.8 ps (``func`` SS, output bank to ``scan_out[3]``)
   * - worst hold slack
     - +4.0 ps (``func`` FF, phase decoder to an SRAM write address)
     - +5.2 ps (FF, into a wrap-error counter's scan input)
   * - cell area
     - 2,389.4 um2
     - 2,037.9 um2, the partitions not counted
   * - cells after synthesis
     - 11,193
     - 9,364 of its own

The top's sign-off times the partitions by their Liberty views. The flat
timing links the top's final netlist with the partitions' netlists and reads
the wires of both levels as the sign-off extracted them. The table below is
of release-2, on record-2's layouts.

.. list-table:: Worst slack of the flat design (ps), release-2, wires extracted by sign-off
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func`` SS
     - +69.4
     - +9.8
   * - ``func`` FF
     - +248.5
     - +4.9
   * - ``shift`` SS
     - +4049.4
     - +9.8
   * - ``shift`` FF
     - +4482.5
     - +4.9

The worst setup at SS runs through a partition's calibrator, from
``u_calibrator.sampled_count[0]`` to ``u_calibrator.prefix[20]``, as inside
the partition alone. The worst hold at FF runs inside a partition from the
phase decoder's ``bin[1]`` to its SRAM's write address, and at SS along a
scan shift of the top's wrap-error counters.

Estimates and what was not run
------------------------------

* The SRAM has only a typical timing view. The timing of the bin
  read-modify-write loop, the power and the IR drop rest on it and are
  estimates.
* Sign-off ran on the same layouts as the views, and record-2 ended in
  SIGNOFF PASS at both levels.
* The kit has no LVS deck, so sign-off's LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device. DRC ran on a sample of windows,
  146 of the top's 726 and 36 of the partition's 63 (record-2).
* The timing models carry no path exception. You apply them at the pins, as
  section Timing models lists.
* The models are not timed at the pins at TT. Sign-off timed the routed
  block at SS, TT and FF.
* The kit has no antenna rules, so the antenna checks of both levels had
  nothing to judge.
* The abstract's opening over the keep-out has not been tried in a chip
  placement.
