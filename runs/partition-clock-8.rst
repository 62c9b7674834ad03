partition-clock-8
=================

The derived clock tree of commit cef80dd (LVT ``BUFx4`` to ``BUFx12f``, a
40 ps slew aim, leaves of at most 40 sinks within 30 um, tree locked) on the
partition's placement with spare cells, and three ways of meeting its skew
target there, each judged by ``signoff run --only`` with clocks and slack.

First sign-off
--------------

The whole sign-off of the layout of commit cef80dd with ``--record`` passed
(SIGNOFF PASS, 28 checks), but its figures missed two targets of the tree::

    clock_skew_ns 0.014634        (target at most 0.012)
    CTS-0018  Created 355 clock buffers.   (target at most 254)

The builder estimated 8.9 ps of skew before routing. Clock arrivals at SS on
the flow's own extraction ran from 185.8 ps, at the single SRAM clock pins
under ``BUFx12f`` leaves, to 203.3 ps, at five leaves of six to eight flops
each under the clock gate of FIFO entry 4 of channel 5. With the 18 spare
flops taken off the clock the builder made 377 buffers, so the count follows
the placement and not the added sinks.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - clock buffers
     - skew at SS
     - setup SS, hold FF
   * - leaves of 40 sinks within 30 um (cef80dd)
     - 355
     - 14.6 ps
     - +54.1, +4.0 ps
   * - leaves within 35 um
     - 235
     - 13.9 ps in the builder's estimate (14.6 ps at sign-off on release
       1.1's placement, run partition-clock-7)
     - not run
   * - 30 um, leaf buffers sized on the global routes, 5 ps band, three
       rounds
     - 355
     - 12.24 ps
     - +33.9, +4.0 ps
   * - the same, 4 ps band
     - 355
     - 14.7 ps
     - +12.3, +3.2 ps
   * - the same, 3 ps band, four rounds
     - 355
     - arrivals spread over 26 ps on the flow's extraction (83 to 90 resizes
       a round), not signed off
     - not run

Narrower bands oscillate, because one size step moves a leaf by more than
the band, and the clock gates' own arrivals, which sizing of the leaves does
not move, set the late end.

The SRAM clocks and the chain ends
----------------------------------

The four-state check of the layout then failed on ``scan_out[5]``: the new
chain order ended chain 5 on a bypass register that holds an unknown value
read from an SRAM. Once each chain ended on a spare flop, the same sign-off
read 14.75 ps of skew but hold +1.6 ps at FF, into an SRAM's write data::

    hold/func/FF 0.001569 ns, u_calibrator.write_center[13]$_SDFF_PP0_/QN to
        g_channel[1].u_channel.u_bin_update.u_bin_memory.u_sram/wdata_in[37]
    clkbuf_3_4_0_clk/Y (BUFx4_ASAP7_75t_L) ... u_sram/wclk

The balance had taken the SRAM's single clock leaf down to a ``BUFx4``, so
the SRAM was clocked later against its 50 ps of hold time. With the SRAM
clock pins left out of the balance, and without the balance:

.. list-table::
   :header-rows: 1

   * - layout
     - skew at SS
     - setup SS, hold FF
   * - balance with the SRAM clocks
     - 14.75 ps
     - +52.2, +1.6 ps
   * - balance without the SRAM clocks (kept)
     - 15.8 ps
     - +64.8, +4.6 ps
   * - no balance
     - 16.3 ps
     - +33.2, +4.4 ps

The balance without the SRAM clocks was kept, for its setup and hold. The
buffer count (355) and the skew both stay missed; the skew of the release
layout is in run record-3. Each of these layouts differs from the others in
a few placements and repairs, and the skew moved by more than 1 ps with
each, so no figure here is better than about 1 ps.
