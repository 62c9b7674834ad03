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
10 ns) and to 10 ns in ``shift``, with no hold check. In ``shift``,
``scan_en`` is held at 1.

The tables below give the worst slack at the pins against the ``func``
budgets (``make handoff-boundary``, hand-off build). The model columns time
each Liberty model alone, with propagated clocks, the budgets counted from the
model's mean insertion delay and the inputs undriven. That mean is 267.0 ps at
SS and 170.9 ps at FF for ``clk``, and 50.7 ps and 32.7 ps for ``apb_pclk``.
The routed columns time the final netlist on its extracted wires with the
partitions' views and the constraints as sign-off reads them. Their wires are
the flow's extraction, not sign-off's, so sign-off's figures at the same pins
differ by a few ps (section Sign-off and flat timing). The resets are timed
against these bounds.

.. list-table:: Worst slack at the pins at SS (ps), hand-off build
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 328.8
     - 296.7
     - 72.7
     - 54.5
   * - ``shot_strobe``
     - 368.1
     - 336.6
     - 43.9
     - 28.8
   * - APB inputs
     - 4645.2
     - 4627.7
     - 19.1
     - 17.6
   * - ``rst_n``
     - 1140.7
     - 888.4
     - none
     - none
   * - ``apb_presetn``
     - 5006.0
     - 4878.4
     - none
     - none
   * - ``scan_en``
     - 35.9
     - 10.1
     - 97.2
     - 77.2
   * - ``scan_in[7:0]``
     - 274.6
     - 239.6
     - 63.0
     - 50.6
   * - ``scan_in[8]``
     - 4901.4
     - 4883.9
     - 17.4
     - 19.0
   * - all inputs
     - 35.9
     - 10.1
     - 17.4
     - 17.6
   * - ``ts_valid``, ``ts_data``
     - 170.7
     - 130.6
     - 128.7
     - 99.9
   * - APB outputs
     - 4748.5
     - 4734.3
     - 123.7
     - 113.2
   * - ``scan_out[7:0]``
     - 100.6
     - 57.5
     - 250.1
     - 215.0
   * - ``scan_out[8]``
     - 4774.4
     - 4761.4
     - 174.6
     - 161.7
   * - all outputs
     - 100.6
     - 57.5
     - 123.7
     - 99.9

.. list-table:: Worst slack at the pins at FF (ps), hand-off build
   :header-rows: 1

   * - ports
     - setup, model
     - setup, routed
     - hold, model
     - hold, routed
   * - ``hit_*``
     - 425.4
     - 416.8
     - 26.0
     - 6.7
   * - ``shot_strobe``
     - 413.9
     - 405.9
     - 25.5
     - 8.7
   * - APB inputs
     - 4792.8
     - 4784.4
     - 3.5
     - 2.7
   * - ``rst_n``
     - 1065.8
     - 912.7
     - none
     - none
   * - ``apb_presetn``
     - 5006.6
     - 4929.7
     - none
     - none
   * - ``scan_en``
     - 173.3
     - 167.2
     - 63.1
     - 44.2
   * - ``scan_in[7:0]``
     - 356.0
     - 346.4
     - 19.0
     - 2.9
   * - ``scan_in[8]``
     - 4931.7
     - 4923.2
     - 5.2
     - 5.9
   * - all inputs
     - 173.3
     - 167.2
     - 3.5
     - 2.7
   * - ``ts_valid``, ``ts_data``
     - 307.9
     - 278.1
     - 60.9
     - 52.4
   * - APB outputs
     - 4855.0
     - 4847.4
     - 60.8
     - 54.9
   * - ``scan_out[7:0]``
     - 256.6
     - 224.3
     - 125.3
     - 113.6
   * - ``scan_out[8]``
     - 4868.3
     - 4861.4
     - 89.0
     - 81.7
   * - all outputs
     - 256.6
     - 224.3
     - 60.8
     - 52.4

Every figure meets its budget. Note that the models read up to 43 ps kinder in
setup and up to 35 ps kinder in hold than the routed block, mostly because
they carry neither the input drivers nor the 5% derate on the block's own
clock tree. Keep that much margin at the pins, or time the block flat where a
port path is close. For the resets the models read up to 252 ps kinder, so
take their slack from the routed columns. At FF the APB inputs and
``scan_in[7:0]`` hold by less than 3 ps, so their minimum budget of 0 ps must
be met as written.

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

``build/handoff/tdc_partition`` holds the same views of the partition. Each
timing model was written in a session with only its own corner loaded, from
the constraints without the input drivers, and the top's models read the
partition's view of the same corner. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same wires. The top's three are
identical, and the partition's differ only in the rounding of one resistance.
For flat timing you link ``tdc_top.v`` with ``tdc_partition.v``, and read the
top's SPEF and the partition's SPEF once for each instance with ``-path``, as
``make flat-timing`` does.

``make handoff-boundary`` times the top's models and the routed top at their
pins and writes ``build/handoff/boundary/report.txt``.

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
