Interface of the TDC calibration subsystem
==========================================

This document gives every port and register of ``tdc_top`` and of the
partition ``tdc_partition``, with the outcome of each case where two requests
meet on one address or resource. The function behind them is described in the
specification (TDC calibration subsystem).

Top ports
---------

All ports except the APB group are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 943 ps (1.06 GHz grade), 833 ps (1.2 GHz grade) or 750 ps
       (1.333 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``hit_valid``
     - in
     - 64
     - west (0 to 31), east (32 to 63)
     - one bit per channel: a hit in this cycle
   * - ``hit_phase``
     - in
     - 1024
     - west, east
     - channel *c* at bits 16 *c* + 15 to 16 *c*: ring snapshot
   * - ``hit_count_a``
     - in
     - 768
     - west, east
     - channel *c* at bits 12 *c* + 11 to 12 *c*: count A
   * - ``hit_count_b``
     - in
     - 768
     - west, east
     - channel *c* at bits 12 *c* + 11 to 12 *c*: count B
   * - ``shot_strobe``
     - in
     - 1
     - south
     - start of a shot. Each cycle in which it is high starts one.
   * - ``ts_valid``
     - out
     - 8
     - north
     - stream *p* (partition *p*) carries a timestamp in this cycle
   * - ``ts_data``
     - out
     - 320
     - north
     - stream *p* at bits 40 *p* + 39 to 40 *p*
   * - ``apb_pclk``
     - in
     - 1
     - south
     - APB clock, 10 ns (100 MHz) in both grades, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - south
     - APB reset, asynchronous, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - south
     - APB3 completion and error
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - south
     - scan chains 0 to 8; chain 8 is clocked by ``apb_pclk``

Partition *p* (0 to 7) carries channels 8 *p* to 8 *p* + 7. Partitions 0 to 3
form the west column and 4 to 7 the east column, each column numbered north to
south.

Raw hits
--------

A hit is a cycle in which ``hit_valid`` of a channel is 1. Its phase and counts
are sampled in the same cycle and follow the front-end conventions of the
specification. In any *L* consecutive cycles a channel may present at most
``FIFO_DEPTH`` + floor((*L* - 1)/8) hits (``FIFO_DEPTH`` is 8, and 4 in the
FIFO-depth-4 derivative). Hits beyond that contract can be dropped (see
`Contention and ordering`_).

A hit is accepted only while its partition is ready: after the initial walk
that follows a core reset has ended and the first strobe after that reset has
taken effect. ``STATUS`` shows both conditions. A hit presented while its
partition is not ready is ignored without a flag.

Timestamps
----------

Each of the eight streams is a valid bit and a 40-bit word, with no
backpressure.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:34
     - channel number
   * - 33:16
     - coarse time since the shot strobe in ``clk`` periods, modulo 2^18
   * - 15:0
     - fine time within the period, in units of 2^-16 period (bin center)

Both times count ``clk`` periods, so the time that a timestamp stands for
depends on the speed grade. A shot must be shorter than 2^18 cycles for its
timestamps to be unique.

.. list-table::
   :header-rows: 1

   * - unit or range
     - cycles
     - 1.06 GHz grade (943 ps)
     - 1.2 GHz grade (833 ps)
     - 1.333 GHz grade (750 ps)
   * - one coarse count
     - 1
     - 943 ps
     - 833 ps
     - 750 ps
   * - one fine bin
     - 1/32
     - 29.5 ps
     - 26.0 ps
     - 23.4 ps
   * - one unit of fine time
     - 2^-16
     - 14.4 fs
     - 12.7 fs
     - 11.4 fs
   * - coarse time range, longest shot
     - 2^18
     - 247 us
     - 218 us
     - 197 us

A hit presented in cycle *n* has the coarse time of its own ring period,
(*n* - *s* - 3) where ``shot_strobe`` was high in cycle *s*. Without contention
its timestamp is on the north pins in cycle *n* + 7 (7 cycles, 6.60 ns at
1.06 GHz, 5.83 ns at 1.2 GHz and 5.25 ns at 1.333 GHz), the same for all 64
channels. With
contention the timestamp appears no later than cycle
*n* + 8 x ``FIFO_DEPTH`` + 6 (*n* + 70). The histogram engine can close a shot
70 cycles after the last hit that it accepts for it, which is 66.0 ns at
1.06 GHz, 58.3 ns at 1.2 GHz and 52.5 ns at 1.333 GHz. ``ts_data`` is 0 whenever ``ts_valid`` is 0.
The timestamps of one channel leave in the order of its hits; timestamps of
different channels in one partition leave in the merge's round-robin order.

Registers
---------

The registers are read and written over APB3 on ``apb_pclk`` and live in the
core domain. Each access is carried into the core domain by a request and
acknowledge handshake, so a transfer takes 4 cycles in its access phase, or 5
when it follows another transfer at once. Each synchronizer that resolves late
adds one cycle, up to 7. Addresses not in the table answer with
``apb_pslverr`` = 1, read 0 and have no effect. A write to ``ID`` or
``STATUS`` completes without ``apb_pslverr`` and has no effect. Revisions 2
and 3 answer such a write with an error (see `Revisions`_).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - by revision
     - identification of the revision, a constant (see `Revisions`_)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0A01
     - [0] ``CAL_ENABLE``; [12:8] ``WINDOW_EXP`` (W)
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - [7:0] ``READY`` of partitions 0 to 7; [8] ``SHOT_SEEN``
   * - 0x010
     - ``DROP_LOW``
     - R, write 1 to clear
     - 0
     - sticky drop flags of channels 0 to 31
   * - 0x014
     - ``DROP_HIGH``
     - R, write 1 to clear
     - 0
     - sticky drop flags of channels 32 to 63
   * - 0x100 + 4 *c*
     - ``WRAP_COUNT`` *c* (*c* = 0 to 63)
     - R, write clears
     - 0
     - [15:0] wrap errors of channel *c*, saturating at 0xFFFF

Bits not listed read 0 and ignore writes. ``WINDOW_EXP`` holds 5 to 20: a
written value below 5 is stored as 5 and one above 20 as 20. ``CAL_ENABLE`` and
``WINDOW_EXP`` are latched by each channel when its window opens, so a write
takes effect at that channel's next window. A window that opens while the
write's transfer is in flight latches the old or the new value, and one that
opens after the transfer has completed latches the new one. ``SHOT_SEEN`` is 1
once a strobe has arrived since the last core reset. A write to ``WRAP_COUNT`` *c* clears
that counter whatever the data.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a hit and a calibrator read of one bin in the same cycle
     - the hit takes the read port; the calibrator reads in the next cycle
       without a hit of that channel
   * - a read and a write of one word on the same edge
     - the read returns the written bits (bypass)
   * - a hit that reads bin *b* during a walk
     - the new center if the walk wrote bin *b* at the end of an earlier cycle
       than the hit's P3 cycle, else the old one
   * - a hit to a full FIFO whose head is popped in the same cycle
     - accepted
   * - a hit to a full FIFO whose head is not popped
     - dropped; ``err_drop`` of the channel pulses and its sticky flag is set
   * - several non-empty FIFOs
     - one grant per cycle, round robin from the channel after the last grant
   * - an error pulse and a ``WRAP_COUNT`` write in the same core cycle
     - the counter is cleared and then counts the error (reads 1)
   * - a drop and a write of 1 to its flag in the same core cycle
     - the flag stays set
   * - a ``CONTROL`` write in mid-window or while a walk is pending
     - taken at the next window of each channel; the current window and its
       walk use the latched values
   * - an APB transfer while the core domain is in reset
     - completes in its first access cycle with ``apb_pslverr`` = 1 and no
       effect. The APB side sees the core reset within three ``apb_pclk``
       cycles of ``rst_n`` falling and sees it end within three ``apb_pclk``
       cycles of ``rst_n`` rising.
   * - a core reset during a transfer in flight
     - completes with ``apb_pslverr`` = 1 if ``rst_n`` falls before the end of
       its first access cycle (its second when it follows another transfer at
       once), and normally if it falls later. A write may or may not have
       reached its register, which the reset clears anyway.
   * - an APB reset during a transfer in flight
     - the core completes its half and the answer is discarded. A write
       reaches its register whole or not at all.
   * - ``apb_psel`` while ``apb_presetn`` is low
     - not accepted: ``apb_pready`` stays 0
   * - a transfer that starts as ``apb_presetn`` rises
     - ``apb_pready`` stays 0 for up to four ``apb_pclk`` cycles, until the
       interface has left reset and sees the state of the core again. The
       transfer then completes normally.

Revisions
---------

The subsystem is built in three revisions, and this document describes
revision 1. Revision 2 differs from it in the top's register file alone.
Revision 3 keeps revision 2's behaviour and also applies the partition's wrap
check only where both counts have settled six bins after each step, as the
specification gives under Coarse resolver. The products of revision 3 also
hold the handshake repair, and the two contention rows on a reset during a
transfer in flight hold for them alone. Every other port, register and outcome
is the same in all three, and you can tell them apart by reading ``ID``. The
FIFO-depth-4 derivative is revision 3 with a FIFO of 4 entries in each
channel, and its ``ID`` tells you the depth and with it the latency under
contention.

.. list-table::
   :header-rows: 1

   * - case
     - revision 1
     - revision 2
     - revision 3
     - depth-4 derivative
   * - a read of ``ID``
     - 0x7DC0_0001
     - 0x7DC0_0002
     - 0x7DC0_0003
     - 0x7DC4_0003
   * - a write to ``ID`` or ``STATUS``
     - completes without ``apb_pslverr`` and has no effect
     - completes with ``apb_pslverr`` = 1 and has no effect
     - as revision 2
     - as revision 2
   * - a hit whose counts disagree, in bins 0 to 3 or 16 to 19
     - no ``err_wrap`` pulse, not counted
     - as revision 1
     - as revision 1
     - as revision 1
   * - a hit whose counts disagree, in bins 4, 5, 20 or 21
     - ``err_wrap`` pulses and ``WRAP_COUNT`` *c* counts it
     - as revision 1
     - no ``err_wrap`` pulse, not counted
     - as revision 3
   * - a hit whose counts disagree, in bins 6 to 15 or 22 to 31
     - ``err_wrap`` pulses and ``WRAP_COUNT`` *c* counts it
     - as revision 1
     - as revision 1
     - as revision 1
   * - ``FIFO_DEPTH``, the longest burst of back-to-back hits on a channel
     - 8
     - 8
     - 8
     - 4
   * - latest timestamp under contention for a hit in cycle *n*
     - *n* + 70
     - as revision 1
     - as revision 1
     - *n* + 38 (8 x 4 + 6 cycles, 35.8 ns at 943 ps)

In every revision the hit itself is timestamped and counted in its bin in the
same way, whatever its wrap check gives.

The 1.2 GHz grade is revision 3 built for ``clk`` at 833 ps. Its ports,
registers and outcomes are those of revision 3, and only the figures given in
time differ (see `Timestamps`_). Its levels are handed off as
``tdc_partition_fast`` and ``tdc_top_fast``. The 1.333 GHz grade is revision
3 built for ``clk`` at 750 ps, likewise, and is handed off as
``tdc_partition_1333`` and ``tdc_top_1333``.

The depth-4 derivative runs ``clk`` at 943 ps. Each channel sustains one hit
every 8 cycles, as in every revision. A hit that finds its FIFO full and not
popped in that cycle is dropped, and the channel's ``err_drop`` pulses and
sets its sticky flag. Without contention a timestamp reaches the north pins 7
cycles after its hit on every one of the 64 channels, a spread of 0. The
histogram engine can close a shot 38 cycles after the last hit that it accepts
for it. The derivative's levels are handed off as ``tdc_partition_depth4`` and
``tdc_top_depth4``.

Partition ports
---------------

The partition is hardened once and placed eight times. Its raw-hit pins are on
the master's east edge, which is the outer edge in both columns, and every
other pin is on its west (spine) edge. All its inputs except ``clk``,
``scan_en`` and ``scan_in`` are registered at the pins. For a hit at the pins
in cycle *n*, ``err_wrap`` pulses at the partition pin in cycle *n* + 3 and
``err_drop`` in cycle *n* + 4, and the stream carries the timestamp from cycle
*n* + 5 on. After a reset the merge and the calibrator each serve channel 0
first.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the row station
   * - ``partition_id``
     - in
     - 3
     - partition number, tied in the top
   * - ``epoch``
     - in
     - 7
     - T[17:11] from the row station
   * - ``epoch_valid``
     - in
     - 1
     - 1 once a strobe has taken effect since the last core reset
   * - ``cfg_cal_enable``
     - in
     - 1
     - ``CAL_ENABLE``
   * - ``cfg_window_exp``
     - in
     - 5
     - ``WINDOW_EXP``, 5 to 20
   * - ``hit_valid``, ``hit_phase``, ``hit_count_a``, ``hit_count_b``
     - in
     - 8, 128, 96, 96
     - raw hits of channels 0 to 7, packed as at the top
   * - ``ts_valid``, ``ts_data``
     - out
     - 1, 40
     - the partition's stream, from its P5 register
   * - ``err_wrap``
     - out
     - 8
     - one-cycle pulse per channel on a failed wrap check
   * - ``err_drop``
     - out
     - 8
     - one-cycle pulse per channel on a dropped hit
   * - ``ready``
     - out
     - 1
     - initial walk ended and ``epoch_valid``; hits are accepted
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains; ``scan_out`` is tied low in the RTL
