Integrating tdc_top
===================

``tdc_top`` is a hard block for ASAP7 that takes the raw hits of 64 TDC
channels and sends 40-bit timestamps north to the time-of-flight histogram
engine, at a core clock of 1.06 GHz (943 ps). It holds eight copies of the
hardened partition ``tdc_partition`` in two columns, the spine between them and
a south block with the APB registers. You place it as one block with its LEF
abstract and time it with its Liberty models, or flat with its netlists and
wires. The function and the ports are specified in the specification (TDC
calibration subsystem) and the interface document (Interface of the TDC
calibration subsystem).

Figures below name the run that made them. The final layouts are those of
run record-1, the whole sign-off of both levels with ``signoff run --record``
on a clean checkout of commit f483b89 (see the run records). The partition's
layout is the same as in partition-signoff-2. The views were built from the
final layouts by ``make handoff`` and ``make handoff-boundary`` at commit
ef875a8, which is called the hand-off build below. Commit ef875a8 has the same
design and flow as f483b89. The release run release-1 (``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ef875a8) repeated the
sign-off of both levels on the same layouts and ended in SIGNOFF PASS at both
levels, with the same figures, and its own checks and flat timing passed.
The timing models and their comparison with the routed blocks (section
Timing models) come from ``make handoff handoff-boundary`` on commit fd251dc,
on the same layouts, which is called the hand-off build on fd251dc below.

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

Keep-out
--------

The keep-out holds the chip's process and temperature monitor at the thermal
centre of the TDC arrays. It spans the spine from x = 85.536 to 128.736 um and
y = 119.3 to 159.3 um (record-1), so it stands beside row 3 alone, flush with
its north edge. The top places no cell there and routes only on M7 across it,
so M1 to M6, M8 and M9 are yours inside it. In the final layout, 287 of the
top's nets cross it, all on M7 (hand-off build).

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
   * - ``tdc_partition``
     - 1%
     - 0.69% (4.82 mV) on VDD
     - record-1
   * - ``tdc_top``, each partition a load of 13.26 mW
     - 2%
     - 0.66% (4.65 mV) on VDD, 0.62% (4.32 mV) on VSS
     - record-1
   * - both
     - 3%
     - 1.35% on VDD
     - sum of the two

The drop of your package, bumps and chip grid up to the M9 straps comes on
top of these figures. A partition drew 60.0 mW on the workload with the
abstract's SRAM power, 54.7 mW of it in the SRAMs (record-1). Counted with its
SRAMs at 1.0 mW each in place of the abstract's figure, it is a load of
13.26 mW. With the partitions at that load, the top drew 111.1 mW on the
workload (record-1).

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

.. list-table:: Insertion delay (ps), earliest to latest register, hand-off build
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 249.6 to 284.4
     - 191.4 to 220.6
     - 155.1 to 186.8
   * - ``apb_pclk``
     - 47.9 to 53.5
     - 36.9 to 41.3
     - 30.8 to 34.6

Driven by ``BUFx4_ASAP7_75t_L`` as in the constraints, the mean arrival at the
top's registers is 288.2 ps at SS and 171.1 ps at FF for ``clk``, and 69.4 ps
and 40.9 ps for ``apb_pclk`` (hand-off build, routed top on its own extracted
wires).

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
  Liberty, and the second line of each model says how many tables it
  corrected. Timed as ordinary inputs against the clock, these pins read too
  tight by that latency (244.7 ps on ``rst_n`` and 46.6 ps on ``scan_en`` at
  SS), as ``scan_en`` does in ``shift``, where it is also an input on
  ``apb_pclk`` with a budget of 5 ns.
* The insertion delay arcs give the nominal earliest and latest register at
  zero slew, the partitions' registers included at the top (section Clocks).
  The budgets count from the mean arrival at the top's own registers.

``make handoff-boundary`` checks that the models track the routed blocks. For
each level at SS and FF it times the model in a wrapper with the block's
ports, and the routed netlist on its extracted wires, under the same ``func``
constraints: the input drivers and derates as sign-off reads them, and
``scan_en`` free. Both count the budgets from the routed block's reference
register, whose early and late arrival the model's session takes over.
Neither removes the pessimism of shared clock paths, because the routed
block's reference register shares part of its tree with the registers at the
outputs, a credit of up to 16 ps (the partition's ``err_wrap``) that no chip
timing the model gets. The routed figures at the outputs are therefore up to
16 ps below sign-off's. The report, ``build/handoff/boundary/report.txt``,
fails when a model reads more than 2 ps kinder or more than 10 ps tighter
than its routed block at any group, and ``make test-handoff-boundary`` shows
it failing on a partition model whose ``scan_en`` setup arcs were loosened by
10 ps.

.. list-table:: ``tdc_top``, worst slack at the pins at SS (ps), hand-off build on fd251dc
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 295.2
     - 296.7
     - 54.9
     - 54.5
   * - ``shot_strobe``
     - 335.2
     - 336.6
     - 29.5
     - 28.8
   * - APB inputs
     - 4626.9
     - 4627.7
     - 17.7
     - 17.6
   * - ``rst_n``
     - 888.2
     - 888.4
     - none
     - none
   * - ``apb_presetn``
     - 4877.1
     - 4878.4
     - none
     - none
   * - ``scan_en``, to ``clk``
     - 9.0
     - 10.1
     - 77.5
     - 77.2
   * - ``scan_en``, to chain 8 on ``apb_pclk``
     - -138.2
     - -135.8
     - none
     - none
   * - ``scan_in[7:0]``
     - 237.8
     - 239.6
     - 51.3
     - 50.6
   * - ``scan_in[8]``
     - 4883.0
     - 4883.9
     - 19.4
     - 19.0
   * - ``ts_valid``, ``ts_data``
     - 119.2
     - 119.5
     - 87.5
     - 88.7
   * - APB outputs
     - 4728.0
     - 4728.3
     - 106.7
     - 107.2
   * - ``scan_out[7:0]``
     - 46.3
     - 46.4
     - 202.9
     - 203.9
   * - ``scan_out[8]``
     - 4755.2
     - 4755.3
     - 155.1
     - 155.7

.. list-table:: ``tdc_top``, worst slack at the pins at FF (ps), hand-off build on fd251dc
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 415.6
     - 416.8
     - 6.9
     - 6.7
   * - ``shot_strobe``
     - 404.6
     - 405.9
     - 9.3
     - 8.7
   * - APB inputs
     - 4783.5
     - 4784.4
     - 3.0
     - 2.7
   * - ``rst_n``
     - 912.6
     - 912.7
     - none
     - none
   * - ``apb_presetn``
     - 4928.4
     - 4929.7
     - none
     - none
   * - ``scan_en``, to ``clk``
     - 166.2
     - 167.2
     - 44.5
     - 44.2
   * - ``scan_en``, to chain 8 on ``apb_pclk``
     - 110.0
     - 112.4
     - none
     - none
   * - ``scan_in[7:0]``
     - 344.5
     - 346.4
     - 3.5
     - 2.9
   * - ``scan_in[8]``
     - 4922.3
     - 4923.2
     - 6.4
     - 5.9
   * - ``ts_valid``, ``ts_data``
     - 271.4
     - 271.7
     - 44.9
     - 45.9
   * - APB outputs
     - 4844.5
     - 4844.3
     - 51.1
     - 51.8
   * - ``scan_out[7:0]``
     - 217.6
     - 217.8
     - 106.1
     - 107.1
   * - ``scan_out[8]``
     - 4858.4
     - 4858.3
     - 77.9
     - 78.7

.. list-table:: ``tdc_partition``, worst slack at the pins at SS (ps), hand-off build on fd251dc
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 289.2
     - 291.1
     - 42.3
     - 41.5
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - 645.1
     - 647.1
     - 18.1
     - 17.3
   * - ``scan_en``
     - -2.3
     - 0.4
     - 64.4
     - 62.9
   * - ``scan_in``
     - 214.2
     - 216.1
     - 14.3
     - 13.5
   * - ``ts_valid``, ``ts_data``
     - 618.6
     - 618.1
     - 69.0
     - 71.0
   * - ``err_wrap``, ``err_drop``, ``ready``
     - 556.4
     - 556.0
     - 65.5
     - 67.4
   * - ``scan_out``
     - 128.1
     - 127.4
     - 62.3
     - 64.1

.. list-table:: ``tdc_partition``, worst slack at the pins at FF (ps), hand-off build on fd251dc
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 370.6
     - 372.1
     - 6.6
     - 6.1
   * - ``rst_n``, ``partition_id``, ``epoch``, ``epoch_valid``, ``cfg_*``
     - 699.8
     - 701.3
     - 6.7
     - 6.2
   * - ``scan_en``
     - 70.2
     - 72.6
     - 38.5
     - 37.2
   * - ``scan_in``
     - 270.5
     - 272.0
     - 6.5
     - 6.0
   * - ``ts_valid``, ``ts_data``
     - 711.8
     - 711.5
     - 19.9
     - 21.3
   * - ``err_wrap``, ``err_drop``, ``ready``
     - 677.7
     - 677.3
     - 18.2
     - 19.6
   * - ``scan_out``
     - 227.4
     - 227.1
     - 19.3
     - 20.8

Every model reads at most 1.5 ps kinder and 2.7 ps tighter than its routed
block. At SS the model's midpoint insertion delay for ``clk``, with the
driver, is 292.2 ps against a mean arrival of 288.2 ps at the top's
registers, and at FF 181.9 ps against 171.1 ps, because the latest register
of the model lies in a partition.

The ``scan_en`` rows time the enable against its ``func`` budget, which that
mode does not time, since it holds ``scan_en`` at 0. Into chain 8 the enable
falls under the one-period bound between the clocks and misses it by 136 ps
at SS in both columns, and the partition's model reads -2.3 ps against
+0.4 ps routed. At FF the APB inputs and ``scan_in[7:0]`` hold by less than
3 ps, so their minimum budget of 0 ps must be met as written.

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
the earliest. With that strobe at the south pin in cycle *s*, the first hit that
can be accepted is presented in cycle *s* + 5. ``STATUS`` shows both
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
chain shifted a pattern through the routed netlists in the project's scan
shift check of release-1 on the final layouts, through every partition in
both orientations.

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
     - bench ``workload``, record-1
   * - raw-hit pin to north pin, worst contention
     - stated as an interface number
     - 70 cycles (8 x ``FIFO_DEPTH`` + 6)
     - bench ``workload``, record-1
   * - throughput
     - one timestamp per cycle per partition, one hit per 8 cycles per channel
     - 1000 timestamps in 1000 cycles, 0 drops
     - bench ``workload``, record-1

The histogram engine can therefore close a shot 70 cycles after the last hit
that it accepts for it. A channel may take up to 8 hits back to back, and one
hit every 8 cycles on average beyond that (interface document, section Raw
hits).

Views
-----

``make handoff`` builds both levels from a clean checkout, if they are not
built yet, and writes one folder a level under ``build/handoff``. Its time
was not measured on the final layouts. Views are built, not committed.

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
     - constraints of both modes
   * - ``manifest.txt``
     - each file with its SHA-1 and content, the layouts, the commit and
       whether the work tree was clean

A manifest records the commit that gathered the views, not the one that drew
the layout. In the hand-off build the top's manifest gives commit ef875a8 and
a clean tree. The partition's views were already up to date and were not
gathered again, so its manifest still gives commit 9b20710. Both name the
final layouts.

``build/handoff/tdc_partition`` holds the same views of the partition. The
timing models are described in section Timing models. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same wires. The top's three are
identical, and the partition's differ only in the rounding of one resistance.
For flat timing you link ``tdc_top.v`` with ``tdc_partition.v``, and read the
top's SPEF and the partition's SPEF once for each instance with ``-path``, as
``make flat-timing`` does.

``make handoff-boundary`` times the models of both levels and the routed
blocks at their pins and writes ``build/handoff/boundary/report.txt``.

Sign-off and flat timing
------------------------

In record-1 the partition ended in SIGNOFF PASS. The top passed every check
but ``levels``, which asks that a sign-off run of the partition has judged the
partition's GDS. The two runs were started side by side, and a run copies the
project when it starts, so the top's run found no finished run of the
partition. The release run release-1 took the partition first and the top
after it, and both ended in SIGNOFF PASS with the release bars.

.. list-table:: Sign-off figures, record-1
   :header-rows: 1

   * - figure
     - ``tdc_partition``
     - ``tdc_top``
   * - worst setup slack
     - +2.4 ps (``func`` SS)
     - +7.9 ps (``func`` SS, ``scan_en`` to ``u_partition_w0``)
   * - worst hold slack
     - +5.3 ps (``func`` FF)
     - +1.2 ps (FF, ``scan_in[3]`` to ``u_partition_w3/scan_in[3]``)
   * - cell area
     - 2,564.9 um2
     - 2,045 um2, the partitions not counted
   * - cells after synthesis
     - 11,193
     - 9,379 of its own

The top's sign-off times the partitions by their Liberty views. The flat
timing links the top's final netlist with the partitions' netlists and reads
the wires of both levels.

.. list-table:: Worst slack of the flat design (ps), release-1, wires extracted by sign-off
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func`` SS
     - +4.8
     - +16.3
   * - ``func`` FF
     - +151.4
     - +2.1
   * - ``shift`` SS
     - +4595.1
     - +16.3
   * - ``shift`` FF
     - +4763.8
     - +2.1

The worst setup runs from ``scan_en`` to the scan enables of
``u_partition_w0``, and the worst hold at FF from ``apb_pwdata[20]`` to the
APB write-data holding register.

Estimates and what was not run
------------------------------

* The SRAM has only a typical timing view. The timing of the bin
  read-modify-write loop, the power and the IR drop rest on it and are
  estimates.
* Sign-off ran on the same layouts as the views, and release-1 ended in
  SIGNOFF PASS at both levels.
* The kit has no LVS deck, so sign-off's LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device. DRC ran on a sample of windows,
  146 of the top's 726 and 36 of the partition's 63 (record-1).
* The timing models carry no path exception. You apply them at the pins, as
  section Timing models lists.
* The models are not timed at the pins at TT. Sign-off timed the routed
  block at SS, TT and FF.
* The kit has no antenna rules, so the antenna checks of both levels had
  nothing to judge.
* The abstract's opening over the keep-out has not been tried in a chip
  placement.
