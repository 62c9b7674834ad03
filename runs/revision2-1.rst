revision2-1
===========

The first build of revision 2 on the base top of commit 050dcce (``make
revision2 revision2-gds``, 14 s), and a sign-off of its logic and frozen
layout (``signoff run signoff/tdc_top_rev2.toml --only
lock,design,equiv,rtl,structure,crossings,frozen,goals``).

The change took 18 spare gates of the six groups by the register file, each
within 9.1 um of the registers it joins, and 40 nets: the 16 register nets
that gained or lost a pin, the 18 new ones and the 6 tie nets of the groups
used. The route held 19,513 nets as special wiring and routed the 40 alone on
M2 to M4 in 2.3 s, with no marker. ``make revision2-wiring`` compared all
19,553 nets with the base: the 40 changed, no other.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  crossings    9 of 9 items passed
    PASS  rtl          6 of 6 items passed
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40

The goals of the bench and the die area failed only because their checks
were not in the run.

What followed
-------------

A review of the implemented plan found that the held clock nets had lost
their non-default rule during the route: three ECO wires lay 18 nm from clock
shapes on M3 and 24 nm on M4, where the rule asks 36 and 48 nm. The route
now grows an obstruction over each held shape of a net with a rule by the
rule's extra spacing; a count of ECO wires against clock shapes on the
rebuilt layout found no pair under the rule. It also found that the route's
gate took a partly routed net as routed; the route now fails on any wiring
fault of the changed nets (see the design review, DR-23 and DR-24). On the
rebuilt base the change took 41 nets, seven of them tie nets.
