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

The sizing with a 5 ps band was kept (``clock_balance.tcl``, called by the
route stage): 50 leaf buffers resized in three rounds, clock power 1.68 mW.
Both the buffer count and the skew target stay missed, with 355 buffers and
12.24 ps at best. Narrower bands oscillate, because one size step moves a
leaf by more than the band, and the clock gates' own arrivals, which sizing
of the leaves does not move, set the late end. Setup fell from +54.1 to
+33.9 ps; which path the resizes shortened was not read.
