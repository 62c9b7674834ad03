revision3-1
===========

The first builds of revision 3 on release 1.2's layouts (``make revision3``
on the development tree of commits 25e1c7d to 30c8c09), with trial sign-off
runs of the timing, frozen and logic checks (``signoff run ... --only
slack,frozen,goals,routing,equiv,rtl``) and the proofs on the placed bases.

Shared scripts and revision 2
-----------------------------

The mapping, routing and finishing scripts of revision 2 became one set for
both levels (``eco/map_spares.tcl``, ``eco/route_changed.tcl``,
``eco/finish.tcl``), with the clock rule's spacing checked in the route.
Revision 2 was rebuilt with them: 40 nets routed, no marker, no wiring
fault, no wire within a clock rule, and a final DEF byte-identical to
release-3's. After the content records were made to restat (commit
25e1c7d), a second ``make all revision2`` ran nothing, and ``make -q`` of
the base top's and revision 2's final databases returned 0.

Partition
---------

The first mapping masked each channel's ``err_wrap`` input with
``bin[3] | bin[2] & bin[1]`` (an OAI21, a NAND2 and an inverter): 24 gates
and 68 nets, routed clean in 2 s. The hold gate's first run timed nothing:
its session wrote the extracted wires but did not read them back, and
reported -1.9 ps against the wireless netlist. With the wires read back,
the worst hold through a rerouted net was +20.6 ps.

The plan's review then showed that ``bin[3] | bin[1]`` gives the same
function (DR-28) and taps one net less in each channel. That mapping took
59 nets. Its first route left 7 markers, all at channel 5's window gate,
the first group's nearest NAND2, whose output pin sat between a ``bin`` net
and the group's tie net on M2; swapping the gate's inputs gave the same 7.
With that gate taken from channel 5's second group the route was clean::

    eco: 24 gates on spares, 59 nets to route
    eco: held 14518 nets with 281590 shapes, 770 shapes kept clear by their rule (0.3 s)
    eco: 59 changed nets, 0 unrouted, 0 DRC markers, 0 wiring faults, 0 rule spacing faults (1.7 s)
    eco hold: block func: 48 nets timed, 11 untimed, worst 19.5 ps, _02975_ to
      g_channel[5].u_channel.u_bin_update.u_bin_memory.u_sram/waddr_in[3]
    eco hold: flat func: 384 nets timed, 88 untimed, worst 19.5 ps, u_partition_e0/_02975_ to ...

The untimed nets are the spare groups' tie nets. The touched nets reach M5
in the base and M4 in the change, so the frozen layers start at V5.
``make compare-partition-lef`` found the abstract equal to the base's (424
pins, 1,594 shapes, 10 obstructions). The timing models differ from the
base's by up to +4.4 ps at SS (``err_wrap`` clock to output) and about
0.1 to 0.3 ps on the inputs' setup and hold, within the 5 ps that ``make
compare-partition-liberty`` allows; the corrections of the models differ by
at most 0.002 ps, so the difference comes from the rerouted nets' coupling.

Top
---

An AO22 from the register file's groups sets ``response_data[0]`` on
revision 2's registered ID read, from the bit's input ahead of revision 2's
inverter; that inverter and the AOI21 return to the spare pool. 7 nets were
routed again and 2 removed; the worst hold through them is +48.2 ps.

Trial sign-off
--------------

::

    tdc_partition_rev3: PASS frozen 14/14, equiv, slack 36/36, rtl, routing
      setup_slack_ns=0.064762 hold_slack_ns=0.00428
    tdc_top_rev3: PASS equiv, slack 42/42, frozen 16/16, rtl
      setup_slack_ns=0.18064 hold_slack_ns=0.004381
    goals: nets_rerouted 9 against a first bound of 7

The first bound counted only the routed nets; the 2 removed nets count as
rerouted, and the goal now allows the 9 touched nets. The partition's hold
went from +4.6 to +4.3 ps, on a FIFO entry's path far from the change. Both
levels' changes, mapped onto the placed bases (revision 2 first at the top),
were proved equal to revision 3's RTL, and each proof failed on a swapped
bit (``bin[0]`` for ``bin[1]``; the registered write for the read).
