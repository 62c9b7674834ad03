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

Figures below name the run that made them. The layouts are those of the
sign-off runs partition-signoff-2 and top-signoff-3, built from commit
ce3b208, and their flat timing is run flat-2. The records of these runs are in
the run records. The views were built from those layouts by ``make handoff``
and ``make handoff-boundary`` at commit 9b20710, which is called the hand-off
build below. The flow did not change between the two commits.

Outline and pins
----------------

The die is 214.272 x 321.3 um (top-signoff-3), and the core is the whole die.
Every signal pin lies on the die edge.

.. list-table:: Pins by edge, top-signoff-3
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

.. list-table:: Raw-hit bands, top-signoff-3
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
y = 119.3 to 159.3 um (top-signoff-3), so it stands beside row 3 alone, flush
with its north edge. The top places no cell there and routes only on M7 across
it, so M1 to M6, M8 and M9 are yours inside it. In the layout of top-signoff-3,
291 of the top's nets crossed it, all on M7.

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

.. list-table:: Mesh, top-signoff-3
   :header-rows: 1

   * - layer
     - direction
     - VDD straps at
     - VSS straps at
   * - M8
     - horizontal
     - y = 1.15 + 10 *k* um (lower edge)
     - y = 6.15 + 10 *k* um
   * - M9
     - vertical
     - x = 7.636 + 10 *k* um (west edge)
     - x = 12.636 + 10 *k* um

The abstract gives these straps as the VDD and VSS pins. The drop was analysed
with bumps on M9 at a pitch of 50 um, the VDD bumps from (19.636, 23.15) um and
the VSS bumps offset by 25 um in x and y. One bump of each rail falls into the
keep-out and is left out, so 23 of each remain. Each bump feeds its strap at
its centre and 6 um north and south of it (top-signoff-3, drop rerun). Your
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
     - 0.69% (4.82 mV)
     - partition-signoff-2
   * - ``tdc_top``, each partition a load of 13.26 mW
     - 2%
     - 1.03% (7.21 mV) on VSS, 0.68% on VDD
     - top-signoff-3, drop rerun
   * - both
     - 3%
     - 1.72%
     - sum of the two

The drop of your package, bumps and chip grid up to the M9 straps comes on
top of these figures. A partition drew 60.0 mW on the workload with the
abstract's SRAM power, 54.7 mW of it in the SRAMs (partition-signoff-2).
Counted with its SRAMs at 1.0 mW each in place of the abstract's figure, it is
a load of 13.26 mW. The top drew 111.7 mW on the workload in top-signoff-3,
whose full run still counted each partition at the 13.33 mW of the earlier
partition layout, and 111.2 mW in the drop rerun at 13.26 mW.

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
     - 248.2 to 296.2
     - 191.1 to 225.5
     - 156.2 to 187.4
   * - ``apb_pclk``
     - 48.4 to 53.9
     - 37.4 to 41.7
     - 31.2 to 34.8

Driven by ``BUFx4_ASAP7_75t_L`` as in the constraints, the mean arrival at the
top's registers is 271.2 ps at SS and 167.0 ps at FF for ``clk``, and 69.4 ps
and 41.1 ps for ``apb_pclk`` (hand-off build, routed top on its own extracted
wires). Sign-off measured a latency of 275 ps at SS, a skew of 10.7 ps and a
slew of 23.0 ps at the top's registers (top-signoff-3).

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
10 ns) and to 10 ns in ``shift``, with no hold check. In ``shift``,
``scan_en`` is held at 1.

The table below gives the worst slack at the pins against the ``func`` budgets
(``make handoff-boundary``). The model column times each Liberty model alone,
with propagated clocks, the budgets counted from the model's mean insertion
delay and the inputs undriven. The routed column times the final netlist on its
extracted wires with the partitions' views and the constraints as sign-off
reads them. Its wires are the flow's extraction, not sign-off's, so its clock
arrival differs from top-signoff-3 by a few ps.

.. list-table:: Worst slack at the pins (ps), hand-off build on the layouts of top-signoff-3
   :header-rows: 1

   * - ports
     - SS setup, model
     - SS setup, routed
     - FF hold, model
     - FF hold, routed
   * - ``hit_*``
     - 328.6
     - 303.6
     - 25.6
     - 7.4
   * - ``shot_strobe``
     - 332.5
     - 309.8
     - 40.5
     - 23.7
   * - APB inputs
     - 4642.4
     - 4627.2
     - 3.8
     - 2.9
   * - ``scan_en``
     - 35.9
     - 17.4
     - 57.6
     - 39.2
   * - ``scan_in[7:0]``
     - 261.1
     - 232.9
     - 25.7
     - 11.1
   * - ``ts_valid``, ``ts_data``
     - 184.3
     - 137.1
     - 58.7
     - 55.7
   * - APB outputs
     - 4749.9
     - 4735.5
     - 60.2
     - 54.3
   * - ``scan_out[7:0]``
     - 99.1
     - 48.2
     - 147.9
     - 140.4

Every figure meets its budget. Note that the models read up to 51 ps kinder in
setup at SS and 18 ps in hold at FF than the routed block, mostly because they
carry neither the input drivers nor the 5% derate on the block's own clock
tree. Keep that much margin at the pins, or time the block flat where a port
path is close.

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
in. Every chain shifted a pattern through the routed netlists in the project's
scan shift check on the layouts of top-signoff-3 and partition-signoff-2.

.. list-table:: Chains, scan shift check on the layouts of top-signoff-3 and partition-signoff-2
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
     - bench ``workload``, top-signoff-3
   * - raw-hit pin to north pin, worst contention
     - stated as an interface number
     - 70 cycles (8 x ``FIFO_DEPTH`` + 6)
     - bench ``workload``, top-signoff-3
   * - throughput
     - one timestamp per cycle per partition, one hit per 8 cycles per channel
     - 1000 timestamps in 1000 cycles, 0 drops
     - bench ``workload``, top-signoff-3

The histogram engine can therefore close a shot 70 cycles after the last hit
that it accepts for it. A channel may take up to 8 hits back to back, and one
hit every 8 cycles on average beyond that (interface document, section Raw
hits).

Views
-----

``make handoff`` builds both levels from a clean checkout, if they are not
built yet, and writes one folder a level under ``build/handoff``. From a build
that already had both final layouts, ``make handoff`` and ``make
handoff-boundary`` took about 13 s together on four threads (hand-off build).
The time from an empty build folder was not measured on these layouts. Views
are built, not committed.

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

The manifests of the hand-off build give commit 9b20710 and a clean tree,
because they record the commit that gathered the views. The layouts that they
name were built from commit ce3b208.

``build/handoff/tdc_partition`` holds the same views of the partition. Each
timing model was written in a session with only its own corner loaded, from
the constraints without the input drivers, and the top's models read the
partition's view of the same corner. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same wires. The top's three are
identical, and the partition's differ only in the rounding of one resistance.
For flat timing you link ``tdc_top.v`` with ``tdc_partition.v``, and read the
top's SPEF and the partition's SPEF once for each instance with ``-path``, as
run flat-2 did.

``make handoff-boundary`` times the top's models and the routed top at their
pins and writes ``build/handoff/boundary/report.txt``.

Estimates and what was not run
------------------------------

* The SRAM has only a typical timing view. The timing of the bin
  read-modify-write loop, the power and the IR drop rest on it and are
  estimates.
* Sign-off ran on the same layouts as the views. The partition ended in
  SIGNOFF PASS (partition-signoff-2). The top passed every check of
  top-signoff-3 but the drop, whose feed points came from the old floorplan,
  and the drop and power checks alone passed when run again with feed points
  written from the placed bumps. No single run of the top ends in SIGNOFF PASS
  on these layouts. The flat timing across both levels is run flat-2, on the
  same layouts.
* The kit has no LVS deck, so sign-off's LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device. DRC ran on a sample of windows.
* The timing models leave out the path exceptions that name a ``-to`` or
  ``-through`` point, as the layout tool warns when it writes them. Those are
  the bounds of the APB handshake and of ``scan_en`` into chain 8, and the
  hold exclusions between the clocks, so the models can be too tight on those
  paths.
* The models are not timed at the pins at TT. Sign-off timed the routed
  block at SS, TT and FF.
* The kit has no antenna rules, so the antenna checks of both levels had
  nothing to judge.
* The abstract's opening over the keep-out has not been tried in a chip
  placement.
