TDC calibration subsystem
=========================

The subsystem takes raw hits from the 64 channels of a lidar receiver's TDC
front end, decodes and calibrates them, and sends 40-bit timestamps north to
the time-of-flight histogram engine. It is built in ASAP7 for a core clock of
1.06 GHz (943 ps), and revision 3 also for 1.2 GHz (833 ps) and 1.333 GHz
(750 ps, see `Speed grades`_). It is laid out as two levels: the hardened partition
``tdc_partition`` with eight channels, placed eight times, and the top
``tdc_top``, which holds the spine between the two partition columns, the APB
registers and the shot time base.

The ports and registers are specified in the interface document (Interface of
the TDC calibration subsystem). This document gives the function, the timing of
the pipeline, the clocks and resets, and the floorplan.

Data flow
---------

A hit is captured at the partition's outer edge, crosses the partition to its
spine edge and travels up the spine to the north edge. Every stage is one
register.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - P1
     - ``hit_capture``
     - registers valid, ring phase and both coarse counts at the partition pins
   * - P2
     - ``phase_decoder``
     - bubble-corrects the ring snapshot; the fine bin is the SRAM read
       address and is registered
   * - P3
     - ``coarse_resolver``, ``bin_update``
     - chooses and checks the coarse count and extends it with the epoch; the
       SRAM reads the bin word, the count is incremented and written back
   * - P4
     - ``timestamp_composer``
     - assembles the timestamp and writes the channel FIFO
   * - P5
     - ``stream_merge``
     - grants one FIFO head per cycle, round robin, into the partition output
       register
   * - T1
     - ``spine_station``
     - registers the stream beside the partition's pin band
   * - T2
     - ``output_bank``
     - registers every stream at the north edge

A hit presented at the raw-hit pins in cycle *n* is captured by P1 at the end of
cycle *n*, and without contention its timestamp is on the north pins in cycle
*n* + 7. This latency is the same for all 64 channels, because every stream
passes exactly one row station and the north bank. The requirement allows 12
cycles, so up to five stages can be added during closure, to every row alike.

Front-end conventions
---------------------

The front end locks its 16-stage ring oscillator to ``clk``. One coarse count is
one ``clk`` period and one fine bin is 1/32 of it. The ring snapshot that
comes with each hit gives the bin (see `Phase decoder`_).

The front end keeps a period count *k*, modulo 4096, and presents two copies of
it with every hit:

* count A is *k* sampled at the boundary from bin 31 to bin 0,
* count B is *k* sampled half a period later, at the boundary from bin 15 to
  bin 16.

In period *k*, bins 0 to 15 therefore see A = *k* and B = *k* - 1 (modulo
4096), and bins 16 to 31 see A = B = *k*.

The front end restarts *k* at 0 on the shot strobe. If ``shot_strobe`` is high
at the south pin in cycle *s*, a hit presented at the raw-hit pins in cycle
*n* >= *s* + 3 carries *k* = (*n* - *s* - 3) modulo 4096, and B reads 4095 in
bins 0 to 15 of the first period after the restart, so that the relation above
holds across the restart. A hit presented before cycle *s* + 3 still belongs to
the previous shot. The offset of three cycles matches the path of the shot time
to the resolvers (see `Epoch extension`_), so every resolver sees the shot time
of the hit's own period.

Phase decoder
-------------

The snapshot ``hit_phase[15:0]`` of a channel is the state of the 16 ring
stages. In bin *b* from 0 to 15 stages 0 to *b* are 1 and the others 0. In bin
*b* from 16 to 31 stages 0 to *b* - 16 are 0 and the others 1. Bin 15 is
therefore all ones and bin 31 all zeros.

Bubble correction replaces stage *i* (1 to 14) by the value of its neighbours
*i* - 1 and *i* + 1 when the two agree and differ from it. All stages are
corrected at once from the uncorrected snapshot. Stages 0 and 15 are
not corrected, so that the one-stage runs of bins 0 and 16 survive. The decoder
then searches the corrected word from stage 1 upward for the first stage that
differs from stage 0. If that is stage *i*, the bin is *i* - 1 when stage 0 is 1
and *i* + 15 when stage 0 is 0. Without such a stage the bin is 15 or 31.

Note that a bubble two stages from the edge of the run also makes the stage
beside the edge look like a bubble, so the result moves one bin toward the
bubble: ``0...0101`` (stages 15 to 0) decodes as bin 1, not bin 0.

Coarse resolver
---------------

The resolver chooses the count that is far from its own step:

.. list-table::
   :header-rows: 1

   * - bins
     - chosen count C
   * - 0 to 7
     - B + 1 (modulo 4096)
   * - 8 to 23
     - A
   * - 24 to 31
     - B

The wrap check compares (A - B) modulo 4096 with 1 in bins 0 to 15 and with 0 in
bins 16 to 31. It is applied only in bins where both counts have settled after
their steps, and revision 3 waits two bins longer than revisions 1 and 2:

.. list-table::
   :header-rows: 1

   * - revision
     - counts settled
     - bins checked
     - ``CHECK_LOW_FIRST_BIN``, ``CHECK_HIGH_FIRST_BIN``
   * - 1 and 2
     - four bins after each step
     - 4 to 15 and 20 to 31
     - 4, 20
   * - 3
     - six bins after each step
     - 6 to 15 and 22 to 31
     - 6, 22

A failed check raises the channel's ``err_wrap`` for one cycle, and the top
counts the pulse in the channel's ``WRAP_COUNT``. A disagreement in a bin that
is not checked raises nothing, so in revision 3 a disagreement in bins 4, 5, 20
or 21 is not counted. The chosen count, the epoch extension, the counting of
the hit in its bin and the timestamp do not depend on the check, and are the
same in every revision. The bin boundaries of these rules are parameters of
the resolver, because they follow the front end's latch phases.

Epoch extension
---------------

The top keeps an 18-bit shot time counter T, which is cleared by a strobe and
counts ``clk`` cycles. If ``shot_strobe`` is high at the south pin in cycle
*s*, T is 0 in cycle *s* + 2 and wraps modulo 2^18. The 7-bit epoch T[17:11]
travels to the partitions through the south register and the row station, and
the partition registers it at its pins, so the resolver sees the epoch of the
shot time T(*n* - 1) for a hit presented in cycle *n*. That is the period of the
hit itself (see `Front-end conventions`_), in every row. In cycle *c* the
``epoch`` pins of every partition carry T(*c* - 2)[17:11], and its
``epoch_valid`` pin carries ``SHOT_SEEN`` of cycle *c* - 2.

The epoch's six upper bits T[17:12] extend the chosen count, and bit 11 is an
overlap bit. For a chosen count C, the resolver takes the epoch bits as they
are, or one less when C[11] is 1 and the overlap bit is 0, which means that the
epoch has stepped since the hit. The extended count {E, C} is 18 bits.

The rule is correct while the epoch seen by the resolver is between 0 and 2047
cycles newer than the hit's count. The pipeline above makes the difference
exactly zero. An epoch that is older than the count, even by one cycle, would
stamp one count in 4096 early by 4096 cycles, so the bench checks every row at
the count wrap from 4095 to 0. A shot must be shorter than 2^18 cycles (247 us
at 1.06 GHz, 218 us at 1.2 GHz, 197 us at 1.333 GHz) for its timestamps to be
unique.

Because the strobe restarts both *k* and T at the same point of the pipeline,
a hit from the previous shot that is still in flight when the strobe arrives is
resolved with the previous shot's epoch, and the first hit of the new shot with
the new one.

Bin memory and counting
-----------------------

Each channel has a 32 x 46 two-port SRAM (``fakeregfile_32x46``), both ports on
``clk``. Word *b* holds bin *b*:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 23:0
     - code-density count of the current window
   * - 39:24
     - calibrated bin center, a fraction of the period in units of 2^-16
   * - 45:40
     - unused and never written

The decoded bin is the SRAM read address. The SRAM samples it at the end of P2,
on the same edge that loads the P2 register. In P3 the word arrives 218 ps (typical) after the edge. For a counted hit, the
count is incremented and written back under the mask at the end of P3, and the
center goes to the composer. A write lands on the same edge as the read of the
following hit, and the SRAM's read port does not see a write on the same edge.
A one-word bypass register therefore holds the last write (address, masked data
and mask), and the read data of a hit or a calibrator read is taken from it,
bit by bit under its mask, when the addresses match. The bypass select is
decoded from registers one cycle earlier. With this bypass, every read returns
the word as if all earlier writes had completed.

Calibration
-----------

Each channel collects a window of 2^W counted hits and then has its bins
recalibrated. W, the window exponent, is 5 to 20.

Window states of a channel:

.. list-table::
   :header-rows: 1

   * - state
     - hits counted
     - leaves when
   * - closed
     - no
     - the initial walk has ended, the calibration enable is 1 and no walk is
       pending; W is then latched and the window opens
   * - open
     - yes
     - exactly 2^W hits have been counted
   * - pending
     - no
     - the calibrator starts this channel's walk
   * - walking
     - no
     - the walk has written bin 31; the channel is then closed

A hit presented in cycle *n* is counted if its partition is ready and its
channel's window is open in cycle *n* + 1, even if its FIFO then drops it. After a walk writes bin 31 in cycle *E*, the
channel's window opens again at once if the enable is 1, and hits presented
from cycle *E* + 1 on are counted. Hits
that arrive in any other state are timestamped but not counted, so every
window holds exactly 2^W counts. While the enable is 0, windows stay closed and
nothing is counted. A window that opened with the enable at 1 completes and is
walked even if the enable is cleared during it. W and the enable are latched
when the window opens, so a register write takes effect at the next window.

The calibrator is shared by the eight channels of a partition and serves
pending channels in round-robin order, one walk at a time. A walk is never
aborted. It reads bins 0 to 31 in order and keeps the prefix sum P of the
counts before the bin. For bin *b* with count N it writes, in one masked write,

* center = (2P + N) x 2^(15 - W), computed in 17 bits and saturated at 0xFFFF
  (for W above 15 the product is a right shift by W - 15, truncated),
* count = 0.

Empty bins at the top end of the window reach exactly 2^16, which saturates to
0xFFFF.

The calibrator issues its reads through the channel's own ``bin_update``
pipeline, in cycles in which the channel has no hit in P2, and the bypass
orders them with the hits. Its writes use the write port, which no hit of that
channel uses during the walk because the window is not open.

During a walk, bins already written have new centers and the others old ones.
A hit that reads bin *b* gets the new center if the walk wrote bin *b* at least
one cycle before the hit's P3 cycle. A walk starts in the cycle in which the
calibrator picks the channel, two cycles after the window's last hit is
presented when the calibrator is idle. It takes 32 read slots and ends at
most 35 cycles plus one cycle for each hit of that channel during the walk
after it starts.

After a core reset, the calibrator runs an initial walk that writes every word
of all eight SRAMs with count 0 and the uniform center (2b + 1) x 2^10. The
eight SRAMs are written in parallel, so the walk takes 32 cycles, and
``ready`` can rise 35 cycles after ``rst_n`` rises at the partition pin at the
earliest. Windows open only after it.

Timestamp and FIFO
------------------

The timestamp word is 40 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:34
     - channel number, 8 x ``partition_id`` + channel (0 to 63)
   * - 33:16
     - extended coarse count {E, C}
   * - 15:0
     - calibrated fine time, the bin center

Each channel writes its timestamps into a FIFO of ``FIFO_DEPTH`` entries
(``tdc_pkg::FIFO_DEPTH``, allowed 2 to 8). The first synthesis gave about
9,200 cells for a partition at a depth of 4 and 11,100 at a depth of 8,
against a planned 24,000, so the depth is 8. An entry holds the 34 bits of
coarse and fine time, and the merge adds the channel number. A full FIFO accepts
a write in the cycle in which its head is popped. A hit whose FIFO is full and
not popped in that cycle is dropped and raises the channel's ``err_drop`` for
one cycle. The merge grants one non-empty FIFO per cycle in round-robin order,
starting after the last channel granted.

Each channel takes back-to-back hits in bursts of up to ``FIFO_DEPTH`` and
sustains one hit every 8 cycles. Under that load no hit is dropped. The worst
case is a burst in cycles 0 to ``FIFO_DEPTH`` - 1 on all eight channels,
followed by one hit on each in cycle 8 and every 8 cycles after. With contention a timestamp waits for at most 8 grants
for every entry ahead of it and for itself, so the worst-case latency from the
raw-hit pins to the north pins is 8 x ``FIFO_DEPTH`` + 6 cycles (70 cycles at a
depth of 8, which is 66.0 ns at 1.06 GHz, 58.3 ns at 1.2 GHz and 52.5 ns at
1.333 GHz).

Top
---

The top holds, besides the eight partitions:

* four row stations, each registering the two streams of its row (T1), the
  epoch, configuration and reset going to its partitions, and the error
  pulses and ready flags coming from them,
* the north bank (T2), which registers all eight streams at the north pins,
* the south block: the shot time counter, the APB interface and its handshake
  into the core domain, the register file, 64 wrap-error counters, 64 sticky
  drop flags, and the reset synchronizers.

The epoch, its valid bit, the configuration and the synchronized core reset
leave the south block through one register and reach the partitions through
the row station, so every partition sees them with the same delay. The error
pulses travel back the same way and are counted two cycles after they leave
the partition. The ready flags return with them to ``STATUS``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.943 ns (1.06 GHz grade), 0.833 ns (1.2 GHz grade), 0.750 ns (1.333 GHz
       grade)
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``func`` is the functional mode and no test mode: it holds ``scan_en`` at 0 at
the port, which is the one place to hold it, since it reaches the scan flops
and the clock gates through buffers alone, and it times every other path at
the grade's core period. ``shift`` runs every clock at the tester's 10 ns and
times ``scan_en`` as a data input on them, so both the shift paths and the
change of ``scan_en`` into and out of capture are timed at 10 ns. There is no
at-speed scan mode. ``scan_en`` keeps its declared port delays in both modes.

Setup uncertainty is 30 ps and hold uncertainty 8 ps for every clock in every
mode. Timing is signed off at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, with 5% on-chip variation. The SRAM has only a typical view, so its
arcs are derated by 10%, and its late arcs by 40% at the slow corner, which
budgets the read-modify-write loop with about 305 ps of access and 70 ps of
setup. Figures that rest on this abstract are estimates.

The only crossings are the APB handshake and the reset synchronizers. Every
signal that crosses is a single bit through a ``bit_synchronizer`` (two
flip-flops), or data held stable under a synchronized request or acknowledge.
The single bits are the request, the acknowledge and the state of the core
reset, which the APB side reads to refuse transfers. In the products of
revision 3 the held data (the transfer under the request and the answer under
the acknowledge) takes no reset, so a reset of one domain cannot change it
while the other domain takes it.

Resets
------

``rst_n`` (core) and ``apb_presetn`` (APB) are asynchronous, active low, and
each is synchronized in its own domain by a ``reset_synchronizer``. Below the
synchronizers every register has a synchronous reset. The synchronized core
reset is pipelined up the spine beside the epoch, so the partitions take a
synchronous ``rst_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what keeps running
   * - ``rst_n`` alone
     - 50 ns (five ``apb_pclk`` periods)
     - the whole core domain: pipelines, FIFOs, windows, registers, counters,
       flags, shot time; the initial walk runs again
     - the APB interface, which completes every transfer at once with
       ``apb_pslverr`` and no effect while it sees the core in reset
   * - ``apb_presetn`` alone
     - 40 ns (four ``apb_pclk`` periods)
     - the APB interface and its half of the handshake
     - the core, with its last configuration; a transfer in flight in the
       core completes there and its answer is discarded
   * - both
     - 50 ns
     - everything
     -

The lengths cover the synchronizers of both domains and the handshake: the APB
side needs three ``apb_pclk`` cycles to see the core's reset and end a transfer
in flight, and the core must still be in reset when the request falls.
``apb_pclk`` runs at 10 ns in both grades, so the lengths are the same in both.

No port accepts a transfer while the logic behind it is in reset. While the core
domain is in reset, raw hits and the strobe are ignored and the APB interface
answers with ``apb_pslverr``. A strobe is taken from the second cycle after the
one in which ``rst_n`` rises (the third if the reset synchronizer resolves
late), and earlier ones are ignored. ``ts_valid`` is 0 from the third rising
edge of ``clk`` after ``rst_n`` falls, because the reset reaches the north bank
through the south register and a row station. Until then the streams carry the
timestamps due. While the APB domain is in
reset, ``apb_pready`` is 0.

After a core reset the partitions accept no hit until the initial walk has
ended and the first strobe after the reset has taken effect at the resolvers
(``ready`` is 1). With that strobe at the south pin in cycle *s*, and ``rst_n``
rising in cycle *R*, the first hit that can be accepted is presented in cycle
*s* + 5 or *R* + 39, whichever is later (one cycle later if the reset
synchronizer resolves late). The first strobe aligns the shot time with the front end's
counts, which a core reset alone does not restart.

Scan
----

Scan uses mux-D scan flip-flops, swapped in after the floorplan and stitched by
location after a first global placement. Each partition has 8 chains on
``clk``. The top has 9 chains. Chain *c* (0 to 7) is clocked by ``clk``. It
enters at ``scan_in[c]``, passes through chain *c* of the west partitions from
south to north (w3 to w0) and of the east partitions from north to south (e0
to e3), then through an eighth of the top's own ``clk`` flip-flops, and leaves
at ``scan_out[c]``. The top's flip-flops follow the last partition, so the
scan pins of every partition keep the nets that the RTL gives them. Chain 8 holds the ``apb_pclk``
flip-flops alone, so no chain crosses between the clocks. Clock gates take
``scan_en`` on their test enable, ``scan_en`` drives a buffer tree, and the
reset synchronizers are left out of the chains. In the RTL the partitions tie
their scan outputs low and the top ties ``scan_out[8]`` low, so every scan
output of the top is constant. The layout stitches the flip-flops of the top
into these chains. No chain ends on the APB handshake's held data, which
takes no reset in revision 3, so every scan output is known after a reset.

Floorplan
---------

The floorplan follows the data flow: raw hits enter on the outer edges,
timestamps leave to the north, and the south block sits at the south edge
beside the APB, strobe, clock and scan pins.

.. code-block:: text

             north: ts_valid, ts_data
      +------------+------+------------+
      |  w0 (MY)   |      |  e0 (R0)   |   row 1
      +------------+  T1  +------------+
      |  w1 (MY)   |      |  e1 (R0)   |   row 2
      +------------+------+------------+
      |  w2 (MY)   | keep |  e2 (R0)   |   row 3
      +------------+  T1  +------------+
      |  w3 (MY)   |      |  e3 (R0)   |   row 4
      +------------+------+------------+
        south: APB, strobe, clk, rst_n, scan

The top is 214.272 x 321.3 um (1.50 tall to wide): 5.184 um margins on the
west and east edges for the raw-hit input buffers, two 80.352 um columns, a
43.2 um spine, four 64.26 um rows with 11.34 um channels, 19.44 um at the
south and 10.8 um at the north. Partition origins lie on a grid of 0.432 um in
x and 2.16 um in y, so that every instance's pins land on the top's M2 to M5
tracks. The row pitch is rounded up to that grid, which makes the channels
11.34 um rather than 10.8. The plan's first estimate was 239.328 x 360.72 um
for partitions of 97.2 x 77.76 um. The partition came out smaller (see `RTL
freeze`_), so the top shrank with it, and the spine grew from 34.56 to 43.2 um
to hold the south block and the bus repeaters.
The west column is mirrored about its vertical axis, so the master's east edge
is the outer edge in both columns.

The keep-out for the process and temperature monitor spans the spine
(x = 85.536 to 128.736 um) from y = 119.3 to 159.3 um, flush with the north
edge of row 3 and wholly beside it. The partitions' spine pins end 21.6 um
above their south edge, 2.66 um below the keep-out's base, so every pin of
row 3 is reached below M7. It has a hard placement blockage and routing
obstructions on M1 to M6, M8 and M9, so only M7 crosses it. The buses that
pass it (the four southern streams and the epoch, configuration, reset and
error buses, about 300 wires) cross on M7, and no partition carries
feedthroughs.

Inside the partition, the raw-hit pins spread over the outer edge in channel
order, north to south, and every other pin lies on the spine edge between 4.32
and 21.6 um above the south edge, in data-flow order: the inputs lowest, the
clock in the middle and the outputs above it, about four M4 tracks a pin. The SRAMs of channels 0 to 3 stand along the
north edge and those of channels 4 to 7 along the south edge, as back-to-back
pairs, so that every pin edge faces open logic.

The partition's outline is set from the measured cell area at 52%
utilization, and the top's from the partition's outline and the margins
above.

RTL freeze
----------

The RTL is frozen at commit 097cdaf, after the first full pass through
sign-off at both levels called for no further change. A later change of the
RTL needs a reason from a report, a review or a failing test.

At the freeze the partition's synthesized netlist holds 2,695.2 um2 of cells
and SRAMs: 1,878.0 um2 in 11,193 cells and 817.2 um2 in eight SRAMs (the
synthesis of run partition-signoff-2, unchanged since the freeze). At 52%
utilization that asks for a core of 5,183.1 um2. The outline is a whole
number of rows (0.27 um) high and of 0.432 um steps wide, and of the outlines
that hold between 99% and 100% of that area, the one nearest 5:4 is
80.352 x 64.26 um (5,163.4 um2, 1.250 wide to tall, 52.2% at synthesis). The
core is the whole die. The north SRAMs stand on the M4 tracks of their pins,
0.036 um below the north edge.

The top's own logic holds 9,372 cells after synthesis. Its die of
214.272 x 321.3 um (68,846 um2) is set by the eight partitions, the spine,
the channels and the margins, not by its own cells, which cover about 3% of
it (run top-signoff-3).

The planned sizes were set to the measured ones at the freeze. The first
estimates came from the architecture before any RTL existed. The hand-written
RTL synthesizes to less, even with ``FIFO_DEPTH`` at 8, the largest allowed,
and no logic is added to reach a size.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - planned at the freeze
     - synthesized
   * - partition
     - about 24,000 cells, 8 SRAMs
     - about 11,200 cells, 8 SRAMs
     - 11,193 cells, 8 SRAMs
   * - top, own logic
     - about 14,000 cells
     - about 9,400 cells
     - 9,372 cells
   * - whole design
     - about 206,000 cells, 64 SRAMs
     - about 99,000 cells, 64 SRAMs
     - 98,840 cells, 64 SRAMs
   * - partition outline
     - 97.2 x 77.76 um
     - 80.352 x 64.26 um, at most 5,200 um2
     - 80.352 x 64.26 um
   * - top outline
     - 239.328 x 360.72 um
     - 214.272 x 321.3 um, at most 69,000 um2
     - 214.272 x 321.3 um

Revisions
---------

The subsystem is built in three revisions. Revision 1 is the base that this
document and the interface document describe. Revision 2 changes the top's
register file and nothing else: it refuses a write to ``ID`` or ``STATUS``
with ``apb_pslverr``. Revision 3 keeps revision 2's behaviour and changes the
partition's wrap check, which waits six bins after each step instead of four
(see `Coarse resolver`_), and its products hold the handshake repair (see
`Handshake repair`_). The FIFO-depth-4 derivative is revision 3 with
smaller FIFOs (see `FIFO-depth-4 derivative`_). Each revision's ``ID`` reads
its own value, so you can tell the revisions apart by reading ``ID``.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - a write to ``ID`` or ``STATUS``
     - wrap check
     - ``FIFO_DEPTH``
   * - 1
     - 0x7DC0_0001
     - completes without ``apb_pslverr``, no effect
     - from bins 4 and 20
     - 8
   * - 2
     - 0x7DC0_0002
     - completes with ``apb_pslverr`` = 1, no effect
     - from bins 4 and 20
     - 8
   * - 3
     - 0x7DC0_0003
     - completes with ``apb_pslverr`` = 1, no effect
     - from bins 6 and 22
     - 8
   * - 3, depth-4 derivative
     - 0x7DC4_0003
     - completes with ``apb_pslverr`` = 1, no effect
     - from bins 6 and 22
     - 4

Revisions 2 and 3 are metal-only ECOs, so the frozen RTL and scripts stay as
they are and make still rebuilds revision 1. Each change is mapped onto its
level's spare cells, and only the nets whose pins it changes are routed
again. No cell may be added, removed, resized or moved.

Revision 2 starts from revision 1's final layout of the top, and its nets are
routed on M4 and below. ``make revision2-source`` copies the sources and
applies the patch in ``eco/``, which changes the register file, the reference
model and the testbench.

Revision 3's partition starts from the base partition's final layout. Its top
in release 1.3 started from revision 2's final layout of the top, and the top
with the handshake repair below has replaced it. ``make revision3-source``
copies the sources and
applies revision 2's patch and then revision 3's, which changes the resolver's
parameters, the register file, the reference model, the testbench and the
resolver's unit test. Both levels of revision 3 are built and checked from
that one copy, so their benches simulate the changed partition inside the
changed top. The partition's pins, outline and abstract do not change, and
its one layout serves all eight instances.

Handshake repair
~~~~~~~~~~~~~~~~

The top of every product of revision 3 holds a repair of the APB handshake,
which changes no register, port or ``ID``. The answer and the held transfer
take no reset (see `Clocks and modes`_), so a reset of one domain during a
transfer cannot tear the word that the other domain takes. ``make`` applies
``eco/handshake.patch`` last to a copy of each product's sources, and each
product's top is laid out again from that copy on its own partition's views,
into ``build/tdc_top_rev3_handshake``, ``build/tdc_top_fast_handshake``,
``build/tdc_top_depth4_handshake`` and ``build/tdc_top_1333_handshake``. The
partitions keep their layouts. At 1.06 GHz the new top replaces the metal-only
change of release 1.3, whose scripts stay in ``eco/`` outside the build.
Revision 2's top is still built, because the partition's change checks its
hold against it. The patch also adds the unit bench of the handshake
(``tests/unit/apb_handshake_tb.sv``).

FIFO-depth-4 derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative is revision 3 with a FIFO of 4 entries in every channel, the
depth first planned, for a smaller die. It runs ``clk`` at 943 ps and is
implemented in full at both levels from its own synthesis, not as a change in
metal. The RTL modules keep their names, and the levels are handed off as
``tdc_partition_depth4`` and ``tdc_top_depth4``.

``make depth4-source`` copies the sources and applies revision 2's and
revision 3's patches and then the derivative's. That patch sets ``FIFO_DEPTH``
to 4 and changes ``ID`` in the register file, the reference model and the
register unit test. It also sets the testbench's depth to 4 in place of the
package's value, so an RTL built at another depth fails the FIFO test. Every
width that depends on the depth follows ``FIFO_DEPTH``: the one-hot pointers
have 4 bits, the fill level 3 bits, and each channel has 4 entry clock gates.
The derivative's synthesis fails unless every channel's FIFO in the netlist
holds exactly 4 entries (``scripts/check_fifo_depth.py``).

The FIFO rules of `Timestamp and FIFO`_ hold with a depth of 4. A channel takes
bursts of up to 4 back-to-back hits and sustains one hit every 8 cycles. A hit
that finds its FIFO full and not popped in that cycle is dropped and raises
the channel's ``err_drop``, as in revision 3.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3
     - derivative
   * - burst of back-to-back hits per channel
     - 8
     - 4
   * - latency without contention, spread over the 64 channels
     - 7 cycles, 0
     - 7 cycles, 0
   * - worst latency with contention, 8 x ``FIFO_DEPTH`` + 6
     - 70 cycles (66.0 ns)
     - 38 cycles (35.8 ns)

Speed grades
------------

Revision 3 is built in three speed grades, which differ in the core clock
alone. The 1.06 GHz grade runs ``clk`` at 943 ps. The 1.2 GHz grade is
revision 3 implemented again from the same sources with ``clk`` at 833 ps.
The 1.333 GHz grade is implemented again with ``clk`` at 750 ps from revision
3's sources with two changes of logic between registers: the bin update
increments the memory's word and the bypassed word side by side in groups of
six bits and selects after the increment, and the calibrator adds its prefix
through a parallel prefix of carries, tests the center's saturation against a
mask decoded from the window exponent, and takes the picked channel's exponent
through the one-hot grant. Every register, every cycle at the ports and every
value is revision 3's, which an equivalence proof of the grade's partition
against revision 3's RTL shows. The function, ports, registers, ``ID``
(0x7DC0_0003), outlines and floorplan of both faster grades are those of
revision 3, and both keep the partition outline of 80.352 x 64.26 um rather
than deriving one from their own synthesis. Every figure in this document that
is given in cycles holds for every grade, and a figure given in time is given
for each grade.

The grades share outline and pins, so the 1.2 GHz grade's levels are handed
off under names of their own, ``tdc_partition_fast`` and ``tdc_top_fast``, and
the 1.333 GHz grade's as ``tdc_partition_1333`` and ``tdc_top_1333``, and
cannot be mistaken for the 1.06 GHz grade's views.
