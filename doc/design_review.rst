Design review
=============

The plan was reviewed against the requirements before the RTL was written, and
again later. Each row below is a fault that the review showed with a concrete
case, the fix that was made in the specification or the design, and the test or
run that covers it. The result column gives the run that last showed the fix,
or says that the covering test has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - Count A steps at the bin 31/0 boundary and B at 15/16. Taking the stable
       count without correction stamps hits in bins 0 to 7 one period early,
       and the wrap check stays quiet.
     - serious
     - Resolver table: A in bins 8 to 23, B in 24 to 31, B + 1 in 0 to 7. The
       front-end convention is written down.
     - bench: bin sweep across the count wrap and an epoch step
     - passes: run ``counts`` (bench at 847b216)
   * - DR-2
     - A count caught mid-carry, or a plain difference at the 12-bit wrap,
       flags good hits, and a counter saturates within milliseconds.
     - serious
     - Check (A - B) modulo 4096 against its expected value, only in bins 4 to
       15 and 20 to 31.
     - resolver unit test; bench cases at 0xFFF/0x000 and a real mismatch
     - passes: resolver unit bench and run ``counts`` (847b216)
   * - DR-3
     - W = 5, bin 31 empty: the center is exactly 2^16 and wraps to 0.
     - serious
     - Center computed in 17 bits and saturated at 0xFFFF.
     - bench: window with bins 30 and 31 empty
     - passes: run ``calibration`` (847b216)
   * - DR-4
     - W lowered in mid-window: an equality test never closes the window, and
       a greater-or-equal test scales 101 counts as 64.
     - serious
     - W and the enable are latched when the window opens. A walk is never
       aborted.
     - bench: writes in mid-window and while a walk is pending
     - passes: run ``calibration`` (847b216)
   * - DR-5
     - A burst of FIFO_DEPTH on all eight channels, then one hit every 8
       cycles, drops a hit on the channel that the merge serves last.
     - serious
     - A full FIFO accepts a write in the cycle its head is popped. The
       contended worst-case latency (8 x FIFO_DEPTH + 6 cycles) is an
       interface number.
     - bench workload with zero drops; a case beyond the contract that drops
     - passes: runs ``workload`` and ``fifo``, 0 drops, contended latency 70 cycles (847b216)
   * - DR-6
     - All 152 SRAM pins on one M4 edge: in a row of R0 macros each pin edge
       faces a neighbour's blocked back.
     - serious
     - Back-to-back R0 and MY pairs along the north and south edges, 8 um
       free in front of every pin edge, explicit halo, macro grid to M5.
     - partition global route; floorplan check of orientation and clearance
     - passes: overflow 0 (partition-place-3), routed clean
       (partition-signoff-1)
   * - DR-7
     - 8 um channels put rows 2 and 3 off the top's M4 grid.
     - minor
     - Partition origins on a 0.432 um by 2.16 um grid (8.64 um channels,
       12.96 um south margin).
     - top floorplan check of the origins
     - passes at placement (top-place-2)
   * - DR-8
     - The epoch's spare bit had no rule, so a count of 0xFFF resolved just
       after an epoch step is stamped 4096 late.
     - minor
     - Epoch = T[17:11] with bit 11 as the overlap bit, and the resolver's rule.
     - bench: counts 0xFFF and 0x000 around an epoch step in every row
     - passes: run ``counts`` (847b216)
   * - DR-9
     - The SRAM has only a typical view, so a 10% derate leaves the loop budget
       about 85 ps too kind at SS.
     - minor
     - Loop budgeted at 305 ps access and 70 ps setup; 40% late derate on the
       macro at the slow corner.
     - placed timing of the loop at SS
     - passes: +50.5 ps at placement (partition-place-3), and the partition
       meets at SS after routing (partition-signoff-1); an estimate
   * - DR-10
     - A chain from ``apb_pclk`` flops into ``clk`` flops in shift mode races
       on hold.
     - minor
     - The ``apb_pclk`` flops form chain 8 alone.
     - scan shift simulation; shift-mode hold at FF
     - passes: every chain shifts on the routed netlists (own check), and
       shift-mode hold at FF meets by 3.9 ps (top-signoff-2)
   * - DR-11
     - During a walk, bins already walked use new centers, so two hits about
       74 ps apart can come out in the wrong order.
     - minor
     - None: the transient lasts one walk. The specification states it and its
       length.
     - bench: timestamps during a walk
     - passes: run ``calibration`` (847b216)
   * - DR-12
     - An epoch one cycle older than the hit's count leaves the overlap rule
       blind: a hit at shot time 4096 with count 0 sees T = 4095 and is
       stamped 4096 cycles early.
     - serious
     - The condition is now that the epoch is 0 to 2047 cycles newer than the
       count, and the pipeline makes the difference exactly zero in every row.
     - bench: every row at the count wrap from 4095 to 0
     - passes: run ``counts``, every partition (847b216)
   * - DR-13
     - Clearing the counts and T at a strobe corrupts hits on both sides of
       it: B still holds the old shot's value in bins 0 to 15 of the first
       period, and a hit of the old shot resolved after T cleared gets epoch 0.
     - serious
     - The front end presets B to 4095 at its restart. The shot time reaches
       the resolvers aligned with the hit's own period, so in-flight hits of
       the old shot are resolved with the old epoch.
     - bench: hits on both sides of a strobe in every row
     - passes: run ``strobe`` (847b216)
   * - DR-14
     - Calibration disabled and enabled again never restarts, or restarts with
       twice 2^W counts, because the enable was only latched when a window
       closed.
     - serious
     - Windows stay closed and count nothing while the enable is 0. A window
       opens, latching W and the enable, when the enable is 1 and no walk is
       pending.
     - bench: disable and enable again, next window's centers
     - passes: run ``calibration`` (847b216)
   * - DR-15
     - A core reset alone in mid-shot restarts T but not the front end's
       counts, so hits after the initial walk get valid but wrong timestamps
       until the next strobe.
     - serious
     - After a core reset no hit is accepted until the initial walk has ended
       and the first new strobe has reached the resolvers (``ready``).
     - bench: core reset in mid-shot, hits before and after the first strobe
     - passes: runs ``reset_sweep`` and ``strobe`` (847b216)
   * - DR-16
     - With the partition at its measured size and the spine pins spread
       from 4.32 to 34.56 um above its south edge, a keep-out flush with the
       north edge of row 3 covers 31 spine pins of each row 3 partition, and
       nothing below M7 can reach them.
     - serious
     - The spine pins are packed into 4.32 to 21.6 um above the partition's
       south edge, in data-flow order, and the keep-out stands flush with
       row 3's north edge (y = 119.3 to 159.3 um), wholly beside row 3 and
       2.66 um above its pins.
     - top floorplan check: keep-out within row 3's span, over the spine, no
       partition pin beside it; its spoiled copy fails on both
     - passes at placement and on the final layout (top-signoff-3)

Release 1.2: spare cells and revision 2
---------------------------------------

The plan of release 1.2 (spare cells in both levels, the partition's clock
tree to a derived plan, and revision 2 of the top as a metal-only change)
was reviewed in the same way before it was built, and the implemented plan
once more before its sign-off. The first four rows were found in the plan,
the others in the implementation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-17
     - A spare scan flop with its clock tied off and don't-touch is an
       unclocked register. The constraint check stops the partition flow and
       CI, the tree builder stops on a don't-touch flop, and a scan flop on no
       chain fails the floorplan check and the scan shift.
     - serious
     - Spare flops are clocked from the root clock net, their D tied, their
       enable on ``scan_en``, stitched into the chains, and not don't-touch.
       Only spare gates, tie cells and tie nets are don't-touch.
     - CI's placement with the constraint and floorplan checks; the scan
       shift through every chain at both levels in ``make signoff``
     - passes: CI at b8f27ce; scan shift and floorplan checks in release-3
   * - DR-18
     - The ECO reroutes its nets by an incremental route of the whole
       database, which may also move neighbouring wires and the clock trunks
       on M4 to M7. The frozen layers then fail, ``nets_rerouted`` counts
       untouched nets and the signed-off skew moves.
     - medium
     - Every untouched net is held as special wiring of its own shapes, the
       changed nets are routed alone on M2 to M4 and spliced into the patched
       DEF. Every layer above M4 is frozen, and the goal ``nets_rerouted`` is
       the number of changed nets.
     - the revision's sign-off (frozen check, goals, clocks); ``make
       revision2-wiring``, which fails on a moved wire or cell
     - passes: frozen 16 of 16, 40 nets routed again, wiring compare (record-3, release-3)
   * - DR-19
     - CI runs coverage and mutants only on the base top, so a bench that
       half-tests the new write errors stays green until ``make signoff``.
     - medium
     - CI runs lock, design, bench, coverage and mutants on the revision's
       configuration as a job of its own.
     - CI log of the landing
     - passes: CI at b8f27ce and e718881, revision job 649 and 846 s
   * - DR-20
     - The ID value and the error rule also live in the reference model,
       which the testbench compares every access with. A patch of the RTL
       and testbench alone fails the first ID read and the existing write
       test of ``ID``.
     - medium
     - The patch covers the RTL, the model and the tests that assert
       revision 1's outcome of a write to ``ID``; the revision's design file
       names the patched model and bench.
     - the revision's bench in CI and in ``make signoff``
     - passes: revision bench, 11 runs (record-3, release-3)
   * - DR-21
     - The revision's mutant draw and coverage never reach the new error term
       or the ID value: of 53 mutants drawn, none lies on them, and any access
       covers the new line. A bench that dropped the STATUS write check would
       still pass both checks.
     - medium
     - Three faults in the revision's configuration, each undoing one part
       of the change in the patched copy (no error on a STATUS write, an
       error on every ID or STATUS access, revision 1's ID), must fail the
       bench.
     - the revision's faults check in ``make signoff``
     - passes: 3 of 3 faults caught (record-3, release-3)
   * - DR-22
     - CI never runs the gate-level change. A swapped input in
       ``eco/revision2_logic.tcl`` (address bit 0 for bit 1) gives wrong ID
       and STATUS answers and leaves CI green.
     - medium
     - CI maps the change onto the spares of the placed base top and proves
       that netlist equal to the patched RTL, with the partitions as boxes.
       The revision's sign-off proves the final netlist again (equiv, rtl)
       and simulates it (gatesim).
     - ``make revision2-proof`` in CI, and ``make test-revision2-proof``,
       in which the proof fails on the swapped bit
     - passes: CI at b8f27ce; the swapped bit fails
   * - DR-23
     - Held as special wiring, the clock nets lose their non-default rule, so
       the router keeps only the layer's spacing from them. Three ECO wires
       came within 18 nm of clock shapes on M3 and 24 nm on M4, where the rule
       asks 36 and 48 nm. No DRC rule sees it.
     - minor
     - Obstructions over the held shapes of each net with a rule, grown by
       the rule's extra spacing, stand in for the rule during the ECO route.
     - a count of ECO wires against clock shapes on the revision's layout
     - no ECO wire under the rule on record-3's layout, by a count outside the
       flow; the ECO route checks it since release 1.3 (DR-33)
   * - DR-24
     - The route's gate took a changed net as routed if it had any wire, so a
       net joined to two of its three pins would be spliced in, and only the
       sign-off's routing check would find the open.
     - minor
     - The route fails on any open, dead end or loop in the changed nets, by
       the layout tool's own wiring check.
     - ``make test-revision2-route``, in which the check finds a changed net
       with its wires taken off
     - passes: ``test-revision2-route`` in release-3

Release 1.3: revision 3
-----------------------

Revision 3 changes the partition's wrap check and the top's ``ID`` as
metal-only changes on both levels. Its plan was reviewed in the same way
before it was built, by working cases through the plan alone; the last three
rows come from building it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-25
     - The revision's top configuration names revision 3's partition views,
       but the flat timing, the scan shift, the four-state check, the GDS
       merge, the ECO's own flat hold check and the hand-off read the base
       partition's netlist, wires and views. The rerouted ``bin`` nets are
       then never timed flat, and the hand-off pairs revision 3's top with
       the base partition, whose ``err_wrap`` still pulses in bins 4, 5, 20
       and 21. A shared file holding the partition's views would do the
       same inside the sign-off.
     - serious
     - The shared files hold no partition view. Each top configuration
       names its own partition's LEF, Liberty, GDS and report, and every own
       check and the hand-off take revision 3's partition files by explicit
       path (``REVISION3_ON`` in ``eco/revision3.mk``, ``HANDOFF_PARTITION``).
     - the top's ``levels`` check on revision 3's partition run; the flat
       timing log naming revision 3's netlist; the hand-off manifest's SHA-1
       of revision 3's partition GDS
     - passes: release-4 (``levels`` of ``tdc_top_rev3``, flat timing of
       revision 3 +57.9 / +4.2 ps on its own netlists)
   * - DR-26
     - A source tree for each level lets the partition's bench run the new
       partition in a revision 1 top and the top's bench the base partition,
       so that no bench simulates what ships. With one tree, the netlist
       benches still simulate each level's netlist with the other level as
       RTL.
     - medium
     - One tree (``make revision3-source``) that both design files name.
       The pair of final netlists is simulated together only by the scan
       shift and the four-state check, not on the workload: listed as open.
     - both configurations' benches on one tree; scan shift and four-state
       check of both final netlists
     - passes: release-4; the workload on both netlists is not run (open)
   * - DR-27
     - The change taps ``bin``, whose bits also drive the SRAM write address,
       the partition's thinnest hold path at release 1.2. Each tapped net is
       routed again whole, since the held-net route keeps no part of a net
       that it routes, and a shorter route loses hold that only the sign-off
       would see.
     - medium
     - The mask is ``bin[3] | bin[1]`` (DR-28), so two bits are tapped. The
       route is taken only once hold at FF through every rerouted net, to
       every endpoint that it reaches (the SRAM write address among them),
       passes +3 ps in the block and flat, in both modes. The SRAM has a
       typical-only view, so its hold figures are estimates.
     - ``eco/hold_check.tcl`` in the ECO; ``make test-eco-hold``, in which
       the gate fails at a 40 ps margin and on a net with no timed path;
       the sign-off's hold
     - worst +19.5 ps through a rerouted net (channel 5's SRAM
       ``waddr_in[3]``); sign-off hold +4.3 ps (release-4)
   * - DR-28
     - The plan masks the old check input with ``bin[3] | bin[2] & bin[1]``.
       The old input is already zero outside ``bin[3] | bin[2]``, so
       ``bin[3] | bin[1]`` gives the same function in all 32 bins and taps
       one net less in each channel.
     - medium
     - Mask with ``bin[3] | bin[1]``: two NAND2 and an inverter a channel,
       59 nets in place of 68.
     - proof of the mapped partition against revision 3's RTL; the proof
       fails with ``bin[0]`` for ``bin[1]``
     - passes: ``make revision3-proof test-revision3-proof`` (revision3-1)
   * - DR-29
     - Generalising revision 2's mapping, routing and finishing scripts for
       both levels changes the inputs of revision 2's build, so make rebuilds
       it, and revision 3's top would start from a layout other than
       release 1.2's.
     - medium
     - The shared scripts keep revision 2's results: revision 2 is rebuilt
       with them and compared byte for byte.
     - ``cmp`` of revision 2's final DEF with release-3's; ``make -q`` of the
       base top's and revision 2's final databases after revision 3 is built
     - passes: identical DEF and ``make -q`` returns 0 (revision3-1)
   * - DR-30
     - The top counts each partition at release 1.1's 12.92 mW while the
       partition gives 12.77 mW; a figure compared with the partition's raw
       59.49 mW could never agree.
     - medium
     - The figure is derived from the partition's run as the run's power
       less its SRAMs' plus 1.0 mW a SRAM, and an own check fails where a
       configuration's figure differs from its partition's run by over 1%.
     - ``make check-partition-power`` for each top; ``make
       test-partition-power``, in which a figure 5% off fails
     - passes: every top within 0.06% of its partition's run (release-4)
   * - DR-31
     - A bench whose disagreements fall only in bins 4 and 12 catches the
       restored window, but passes a window one bin off at either boundary.
     - medium
     - The bench drives a disagreement in bins 4, 5, 6, 20, 21 and 22 on a
       west and an east channel and at the count wrap, and two more faults
       move both boundaries one bin early and one bin late.
     - the faults check of both revision 3 configurations (four faults
       each)
     - passes: 4 of 4 faults caught in each (release-4)
   * - DR-32
     - CI has no routed revision 2 database to map revision 3's top change
       on, and two more jobs of revision 2's size take CI past 20 minutes.
     - minor
     - CI maps revision 2 onto the placed top first and revision 3 on that,
       and revision 3's top change names revision 2's nets, not its cells.
       Revision 2 keeps lock, design and bench in CI, its coverage and
       mutants in ``make signoff``.
     - ``.ci/run`` on a clean clone, timed idle and beside a sign-off run
     - 15 min 33 s idle (7e1e845); 24 min 4 s beside the first release
       run's three tops (087abdf), over the aim
   * - DR-33
     - The clock rule's spacing of the ECO's wires was counted once by a
       script outside the flow, so a later change could break it unseen.
     - minor
     - The ECO route fails on a new wire within a clock rule's spacing of a
       clock shape, at both levels.
     - ``eco/rule_spacing.tcl`` in every ECO route; ``make
       test-eco-rule-spacing``, in which a wire placed at the layer's own
       spacing beside a clock wire fails
     - passes: 0 faults at both levels, and the spoiled copies fail
       (revision3-1)
   * - DR-34
     - Only the partition's LEF is compared with the base's, so a timing
       model written another way (without the port corrections) reaches the
       top unseen.
     - minor
     - Every port arc of revision 3's models must lie within 5 ps of the
       base's, the partition's setup margin.
     - ``make compare-partition-liberty``; ``make
       test-compare-partition-liberty``, in which an arc loosened by 10 ps
       fails
     - passes: worst +4.4 ps (``err_wrap`` clock to output at SS),
       revision3-1
   * - DR-35
     - Revision 2's inverter and AOI21 on ``response_data[0]`` lose their load
       when revision 3 sets the bit with an AO22. Left in place they are dead
       logic with open outputs; and the two nets that vanish count as
       rerouted.
     - minor
     - The mapping returns them to the spare pool with their inputs tied,
       and ``nets_rerouted`` allows the 9 touched nets, the 2 removed among
       them.
     - the top's ``structure`` and ``goals`` checks
     - passes: ``nets_rerouted`` 9 (release-4)
   * - DR-36
     - The router left channel 5's window gate, taken from the first group's
       nearest NAND2, with end-of-line spacing faults at its output pin,
       between a ``bin`` net and the group's tie net on M2.
     - minor
     - That gate comes from channel 5's second group.
     - the ECO route's marker count
     - passes: 0 markers on changed nets (revision3-1)

Release 1.4: the 1.2 GHz grade
------------------------------

The 1.2 GHz grade implements revision 3 again with the core clock at 833 ps.
Its plan was reviewed in the same way before it was built, by working cases
through the plan and the released sources, constraints, configurations, flow
scripts, make targets and run records. No layout of the grade was read. The
port budgets recomputed at 833 ps, the skew allowed at port registers (30 ps
in both grades), the latency of 7 cycles and the static IR drop scaled with
the clock (about 0.67% in the partition and 0.65% in the top, against 1% and
2%) showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-37
     - The floorplan script takes the outline nearest 5:4 that holds 99 to
       100% of the synthesized area at 52%. The base's 2,695.2 um2 gives
       80.352 x 64.26 um. At 833 ps, 4.3 um2 more (0.23% of the cells) gives
       80.352 x 64.53 um and moves every row of the top, and 15.6 um2 more
       (0.83%) gives 80.784 x 64.53 um = 5,213 um2 against the partition's
       5,200 um2, with a top of 215.136 x 321.57 um = 69,181 um2 against
       69,000 um2. Giving the base's outline instead fails the floorplan
       check, which holds the share to 52% within 0.48%.
     - serious
     - The grade's settings give 80.352 x 64.26 um, which the floorplan
       script takes ahead of the derived outline. The grade's floorplan check
       holds that outline and a synthesized share of at most 54% (2,788 um2,
       or 5.0% more cell area than the base), and reports the share against
       52%.
     - ``make GRADE=fast check-floorplan`` in CI and on the final layout;
       its cases in ``test-checks`` (the derived outline, and since the
       1.333 GHz grade two SRAMs more);
       the ``die_area_um2`` goals of both grade configurations
     - passes: the base's outline and a share of 52.3% on the grade's final
       layout (release-6) and placed layout (CI on 0ebd489); both cases fail
       (CI); the die-area goals of both grade configurations pass (release-6)
   * - DR-38
     - The requirements and the specification size the partition at 52%
       utilization. The grade's check accepts a synthesized share up to 54%,
       so a synthesis of 2,780 um2 (53.8%) passes with the target missed by
       1.8 points, and nothing records the miss.
     - minor
     - The check fails above 54% and reports the share against 52%. A share
       over 52.48% (2,710 um2), the base's grid tolerance, is a missed
       target and stands in ``signoff/pending`` with its figure.
     - ``make GRADE=fast check-floorplan``; the pending list
     - passes: 52.3%, within the 52.48% tolerance, so no row (release-6)
   * - DR-39
     - The constraints set ``-period 943``, and the modes sit in the shared
       configuration files, which both grades' configurations include and
       neither can override. A period set in the grade's flow settings never
       reaches the sign-off, so the grade is timed at 943 ps and fails the
       sdc check against 0.833 ns; vars on the shared modes would time
       release 1.3's layouts at 833 ps instead. The scan budgets and
       one-period bounds, written as 700, 580, 471.5 and 943 ps, keep the
       base's figures.
     - serious
     - The constraints read the core period from ``CORE_PERIOD``, 943 ps by
       default, and derive the scan budgets and one-period bounds from it.
       The modes move into each configuration, and the grade's pass
       ``CORE_PERIOD = 833`` through their vars. Synthesis and the flow take
       the period from the grade's settings, and make stops where the two
       levels' settings differ. The hand-off's constraints are DR-44.
     - the sdc check of all seven configurations; release 1.3's five final
       layouts rebuilt and compared byte for byte
     - passes: the sdc check of all seven configurations, and release 1.3's
       five final layouts, 10 of 10 (release-6)
   * - DR-40
     - ``test-flat-timing`` and ``test-handoff-boundary`` make their bad
       input by changing ``-period 943`` to 300 ps with sed. With the period
       read from ``CORE_PERIOD`` the edit matches nothing, the copy is timed
       at 943 ps and passes, and both tests stop on a check that passed a
       bad input, so neither check is any longer seen to fail on negative
       slack.
     - medium
     - Both cases set ``CORE_PERIOD`` to 300 for the check instead of
       editing a copy of the constraints.
     - ``make test-flat-timing test-handoff-boundary``, each failing on its
       300 ps case
     - passes: ``make test-flat-timing`` of both grades and ``make
       test-handoff-boundary`` failed on their 300 ps cases (-474.7, -485.1
       and -381.2 ps), on release-6's tree
   * - DR-41
     - The period is not a file, so make's input records do not see it. A
       base build from a shell that holds ``CORE_PERIOD=833`` builds the
       1.06 GHz grade at 833 ps without a message, and a later build without
       it finds that netlist up to date.
     - minor
     - Without ``GRADE`` the Makefile takes ``CORE_PERIOD`` out of its
       recipes' environment, so synthesis, the flow, the checks and the
       sign-off of the base time at the constraints' 943 ps. The base
       configurations' modes pass no period, so ``signoff run`` of a base
       configuration started by hand from such a shell still times at its
       ``CORE_PERIOD``; the README lists this.
     - base synthesis with ``CORE_PERIOD=833`` in the environment, whose log
       must give the 943 ps clock; the byte-for-byte rebuild of DR-39
     - passes: the base's synthesis with ``CORE_PERIOD=833`` in the
       environment gave the 943 ps clock (0ebd489), and the rebuild of DR-39
       (release-6)
   * - DR-42
     - With ``GRADE=fast``, ``early``, ``signoff-partition``, ``top-early``
       and ``signoff-top`` still run the base's configurations. The early
       checks judge the grade's placed layouts against the base's limits,
       the whole sign-off judges the base's files after building the
       grade's, and a partition run empties the base partition's sign-off
       folder, whose report ``check-partition-power`` reads. The own checks
       keep their defaults: ``flat-timing`` takes the base's sign-off
       netlists and wires whenever they are newer than the grade's layout,
       every check writes into the base's check folder, and
       ``check-partition-power`` compares the base top's 12.77 mW with the
       base partition's run. The grade top's 14.0 mW is then never compared,
       although the base's 4.78 mW of logic scaled to 833 ps and eight SRAMs
       at 1.14 mW make about 14.5 mW.
     - serious
     - With ``GRADE`` set, every sign-off target names the grade's
       configuration, and the own checks take the grade's check folder,
       sign-off names, partition files and top configuration by explicit
       path, as revision 3's do.
     - the first line of every grade sign-off run in CI and ``make
       signoff``; the flat timing log naming the grade's netlists;
       ``check-partition-power`` of ``tdc_top_fast`` against the grade
       partition's run
     - passes: every grade run named its configuration, the flat timing read
       the grade's sign-off netlists, and ``tdc_top_fast`` counts 14.52 mW
       against its partition's run (release-6)
   * - DR-43
     - Both grades hand off a LEF macro, Liberty cell, GDS structure and
       netlist module named ``tdc_partition`` (and ``tdc_top``), with the
       same outline and pins, into the same folders. A chip that moves to
       the 1.2 GHz grade but keeps one old file, the GDS for example, passes
       placement, merge, DRC, black-box LVS and chip timing through the new
       Liberty, while its silicon carries bin loops about 45 ps too long for
       833 ps. Renaming the grade's definitions alone is not enough: its
       top's netlist and GDS still refer to ``tdc_partition``, which a
       library holding both grades resolves to the 1.06 GHz partition.
     - medium
     - Each grade's views carry names of their own (``tdc_partition_fast``,
       ``tdc_top_fast`` in LEF, Liberty, GDS and netlist, the top's
       references to its partition included) and go to folders of their
       own, each with a manifest that gives the grade, period, revision and
       the SHA-1 of every file. A check fails where one grade's views define
       or refer to a cell of the other grade.
     - the grade's hand-off manifests; ``make check-handoff-grades``;
       ``make test-check-handoff-grades``, whose views of the other grade
       (a partition GDS, an instance in the top's netlist, a LEF macro)
       fail
     - passes: both grades' manifests, ``check-handoff-grades``, and its
       failing cases (release-6)
   * - DR-44
     - The hand-off copies the shared constraint files, whose period is
       943 ps unless the reading session holds ``CORE_PERIOD``. The grade's
       integrator then times the 1.2 GHz grade 110 ps loose, and an
       integrator whose own flow sets a ``CORE_PERIOD`` (in ns, say) sets
       the block's clock with it in either grade. No check reads the
       handed-off files, since the boundary check reads the repository's
       constraints.
     - medium
     - Each grade's hand-off folder holds, for each mode, a short file that
       sets the grade's period (943 or 833 ps) and reads the shared
       constraints copied beside it. A check reads each folder's functional
       constraints back and fails unless they give the grade's period, and
       the boundary check times each grade at its own period.
     - ``make check-handoff-grades``; ``make test-check-handoff-grades``,
       whose 1.2 GHz constraints set to 943 ps fail; ``make
       handoff-boundary`` of both grades
     - passes: ``check-handoff-grades`` read 943 and 833 ps back, its 943 ps
       case failed, and each grade's boundary comparison passed at its own
       period (release-6)
   * - DR-45
     - CI took 15 min 33 s idle, in chains of 931 s (the base top's function
       checks 721 s, then the base partition's bench 210 s), 718 s and
       707 s, and 24 min 4 s beside a release run. The grade adds two
       configurations and two levels. Its bench alone, about 210 s as the
       partition's bench of the same tests, makes the layout chain 917 s
       before the grade's synthesis, placement and early checks. A second
       top's full function checks (721 s for the base top) would add a
       fourth chain as long as the longest.
     - medium
     - The grade's bench runs once, on its top configuration, beside
       revision 3's top checks (about 928 s idle). Lock and design run on
       both grade configurations, the early checks on both grade levels, and
       the grade's partition is placed with its floorplan check on the
       layout chain. Its coverage and mutants run in ``make signoff``. CI is
       timed idle and beside a sign-off run, and a time over 20 minutes is
       recorded.
     - ``.ci/run`` on a clean clone, timed idle and beside a sign-off run
     - idle within the aim: 16 min 18 s on 0ebd489 (longest chain 976 s)
       and 18 min 7 s on the release commit; beside a sign-off run 20 min
       2 s on 64a031b, 2 s over the aim, recorded in the README
   * - DR-46
     - The specification gives the longest shot as 247 us, which is 2^18
       cycles at 943 ps. At 833 ps the 18-bit shot time wraps after
       218.4 us, so a 230 us shot, within the stated figure, stamps its late
       returns 2^18 cycles early. The clock tables gave 943 ps alone.
     - minor
     - The specification and the interface give every figure in time in
       cycles, with its time in each grade: the longest shot 2^18 cycles
       (247 us and 218 us), the contended latency 70 cycles (66.0 ns and
       58.3 ns), and the timestamp's units.
     - ``make long-runs`` on the grade's design file, which crosses bit 17
       and the 2^18 wrap in every row
     - passes: the four long windows at 833 ps (release-6)

Release 1.5: the FIFO-depth-4 derivative
----------------------------------------

The derivative implements revision 3 again at 943 ps with FIFOs of 4 entries
in a smaller die, at both levels and beside the two products of depth 8. Its
plan was reviewed before it was built against the requirements, the
derivative's locked limits and the released sources, testbench, floorplan
scripts and settings, configurations, make files, CI and run records. The
floorplan scripts' arithmetic was worked again for partitions of 1,300 to
1,530 um2 of cells, and the FIFO and merge were followed cycle by cycle
through the workload. The die-area limits (4,500 um2 reached at about
1,523 um2 of cells, 62,000 um2 at about 1,526), the top's shape, the 94
spine pins, the contended latency of 38 cycles with no drop at 1,000 stamps
per 1,000 cycles, the uncontended 7 cycles, the widths that follow the
depth and the new ``ID`` showed no fault. The first eight rows were found in
the plan, the others while building it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-47
     - The top rounds its row pitch, the partition's height and a 10.8 um
       channel, up to 2.16 um (8 rows). A partition of n rows leaves a
       channel of 10.8 + 0.27 x (8 ceil(n/8) - n) um, so 1, 2 or 3 rows
       past a multiple of 8 give 12.69, 12.42 or 12.15 um, over the 12 um
       limit. At about 1,454 um2 of cells the outline search would take
       73.872 x 59.13 um (219 rows) and a 12.15 um channel.
     - serious
     - The outline search takes only heights whose channel stays within
       12 um, and the partition's floorplan stage and floorplan check stop on
       any other height, a given outline too.
     - the table of ``scripts/outline_table.py`` in the floorplan document;
       the cases ``channel`` and ``channel check`` in ``make test-checks``;
       the derivative's partition and top floorplan checks
     - passes: the derivative's outline is 73.44 x 58.32 um (216 rows) with a
       10.8 um channel (release-8); both cases fail as they should (CI on
       743a9b6); the floorplan checks pass on every final layout
       (release-8)
   * - DR-48
     - The spine band {4.32 21.6} was a fixed setting that the partition's
       floorplan check held literally. On a partition 57.78 um tall the
       keep-out's south edge stands 17.78 um above row 3's, so 21 pins
       (``err_wrap[3]`` to ``scan_out[7]``) would lie beside the keep-out,
       where M1 to M6 are blocked, and a corrected band would fail the check
       in CI.
     - serious
     - The derivative's settings end the band 43 um below the north edge.
       The check takes the band from the settings of the product that it
       checks, and the top check measures the keep-out's clearance above row
       3's highest spine pin. The band, which faces channel 4's south-west
       SRAM, is judged at global routing.
     - ``make check-floorplan`` on each product and its ``band_pin`` case;
       ``make check-top-floorplan`` on the derivative; the congestion report
       of the derivative's partition
     - passes: band 4.32 to 15.32 um, the keep-out 3.08 um above the highest
       pin (release-8); ``band_pin`` fails as it should (CI on 743a9b6);
       global routing without overflow, the band's path among the least used
       areas (depth4-1)
   * - DR-49
     - The IR-drop feed points sat in the tops' shared sign-off file. On the
       derivative's die, about 200 um wide, the base's VDD points fall on VSS
       straps and the VSS points on VDD straps, and 8 VSS points lie above the
       die. Writing the points for the derivative would rewrite the file that
       the four released tops include. The base's bump rule gives 24 VDD and
       14 VSS bumps on that die.
     - serious
     - The feed points stand in a sign-off file for each die. The released
       tops include the base die's with its values unchanged. The derivative
       moves its bump grid 12.5 um south and west, which gives each rail 23
       bumps, and the top floorplan stops on rails with unequal counts.
     - ``make check-top-sources test-top-sources`` for both dies; the
       derivative top's ``ir`` item; the released tops' sign-off
     - passes: 23 and 23 bumps and 65 and 65 feed points on the derivative's
       die, the base's 69 and 69 unchanged; both checks and both moved-bump
       cases (CI on 743a9b6); the derivative top's drop 0.65% and the four
       released tops' sign-off (release-8)
   * - DR-50
     - The released-layout digest held release 1.3's ten files only. The
       derivative changes the product switch, the top's make include, the
       settings and the checks' outline branch, so a slip that changed
       release 1.4's grade layouts would still pass
       ``check-released-layouts``.
     - serious
     - Before any shared script changed, the release 1.4 commit's grade
       layouts were built again and matched with its hand-off manifests, and
       their digest was committed. The check reads both digests (14 files),
       and its failing case moves a wire in a grade DEF as well as in the
       base's.
     - ``make check-released-layouts test-released-layouts``
     - passes: 14 of 14, and the failing case on a base and on a grade
       partition DEF (release-7 and release-8)
   * - DR-51
     - The one product switch built revision 3's tree for any grade, so a
       derivative set through it would synthesize ``FIFO_DEPTH`` 8 and derive
       the base's outline, and every floorplan check in CI would pass on it.
       A grade without a period exported ``CORE_PERIOD`` empty.
     - medium
     - Each product names its own patched tree (``PRODUCT_SOURCE``), the
       derivative's synthesis fails unless every channel FIFO holds 4
       entries, make stops on a product without a period, and the
       derivative's settings give 943 ps.
     - ``make test-fifo-depth``, which sees the check fail on revision 3's
       netlist; the derivative's synthesis and floorplan logs
     - passes: the derivative's synthesis reads ``build/depth4`` and gives
       1,419.3 um2 of cells with 4 entries in every FIFO, and ``make
       test-fifo-depth`` sees the check fail on revision 3's netlist
       (release-8)
   * - DR-52
     - CI took 978 s idle and 1,202 s beside a sign-off run in release 1.4.
       The derivative's bench (about 270 s), its partition's placement with
       early checks and its top's early checks make the shortest chain at
       least 1,220 s idle, before any coverage or mutants of the new RTL.
     - medium
     - A bench that another configuration's bench contains leaves CI for
       ``make signoff``: revision 2's (within revision 3's) and the two
       1.06 GHz partitions' (each its top's bench, with the same sources,
       tests and clock). The derivative's bench runs once, on its top; its
       coverage and mutants run in ``make signoff``.
     - ``.ci/run`` on a clean clone, timed idle and beside a sign-off run
     - missed beside a sign-off run: 2,649 s on 743a9b6 beside release-7,
       whose coverage build then ran out of memory (release-7); 1,132 s on
       587fb28 beside a development sign-off (depth4-1); met alone: 1,133 s
       on 1dea5bf
   * - DR-53
     - The partition's clock aims are ones that the base misses (355 buffers
       against 254, 15.8 ps against 12 ps). Scaling the buffers by about
       1,160 fewer sinks gives about 257, and the recorded causes of the skew
       remain at depth 4.
     - medium
     - The tree is planned from the derivative's own sinks and clock gates,
       and an aim still missed is listed with its figure and cause.
     - the derivative partition's ``clocks`` item and its clock figures in
       the run record
     - met: 176 buffers, 0 SLVT, 9.07 ps of skew and 1.61 mW with the base's
       settings (record-6, release-8)
   * - DR-54
     - Revision 3's tree holds a third copy of the ``ID`` value in the APB
       register unit bench, and revision 3's ``ID`` fault patch does not
       apply to the derivative's tree.
     - minor
     - The derivative's patch covers the register file, the model and the
       unit bench, and the derivative has fault patches of its own.
     - ``make unit-depth4``; the derivative's ``faults`` item
     - passes: ``make unit-depth4`` (the APB register bench with the new
       ``ID``); each of the five faults fails the bench (record-6,
       release-8)
   * - DR-55
     - The testbench took ``FIFO_DEPTH`` from the package, so a tree built at
       depth 8 with the derivative's ``ID`` behaves as revision 3 and passes
       the derivative's bench, and a fault that puts the depth back to 8
       survives.
     - medium
     - The derivative's bench states the specification's depth of 4 rather
       than the package's.
     - the fault ``depth4_fifo_depth.patch`` in the derivative's ``faults``
       item
     - passes: ``depth4_fifo_depth.patch`` fails the bench (record-6,
       release-8)
   * - DR-56
     - The released base's keep-out stands 2.73 um above row 3's highest
       spine pin (``u_partition_w2/scan_out[7]``), under the 3 um that the
       plan gives. The released layouts may not change.
     - minor
     - The derivative holds 3 um in its top floorplan check. The base's
       check reports its figure, and the released layouts keep it.
     - ``make check-top-floorplan`` on both dies
     - the derivative stands 3.08 um clear (release-8); the base keeps
       2.73 um, which its check reports
   * - DR-57
     - A stage whose inputs were touched with unchanged content ran again
       within the same make run, because the record of its inputs took the
       present time, and a GDS streamed again carried new date stamps, on
       which a levels check failed in an earlier record run.
     - medium
     - Each stage compares its record of inputs with the one of its last
       run and keeps its outputs when they are equal. The views, GDS
       streams and merges and the revisions' hold checks have records too,
       and the GDS are written without date stamps.
     - ``make touched-inputs`` on a built tree (``scripts/touch_inputs.sh``)
     - passes: on a full build of c3a718a every stage of the three products
       kept its outputs (39, 20 and 20 stages, 725 files unchanged); with one
       stage's last record deleted the check failed on that stage. On
       release-8's tree the first pass's question-mode make found work left,
       since a kept stage's one touch across a 4 ms tick of the file
       system's clock left ``final.def`` older than ``final.odb``, and the
       derivative's synthesis records, written on the fresh build without
       its file lists, changed. Both are fixed after the release commit: 0 of
       30 passes failed, against 3 of 30 before (touched-inputs-1)
   * - DR-58
     - The proof that stands in for partition mutant 21
       (``tests/formal/fifo_entry_reset.sv``) assumes a depth of 8 and reads
       the base's RTL, so it cannot cover the derivative if that mutant
       survives there.
     - minor
     - The derivative's mutants are drawn and judged by the sign-off on its
       own configurations.
     - the ``mutants`` item of both derivative configurations
     - the derivative's draws left three survivors, the same mutants as
       revision 3's (the core reset synchronizer, the APB request condition
       and a bin reset); no FIFO mutant survived (record-6). The proofs now
       run on each product's tree, the FIFO entry's reported not applicable
       at depth 4, and every other passes on the derivative's (proofs-2)
   * - DR-59
     - The scan chains are ordered anew after the clock tree. A chain whose
       last flop reached ``scan_out`` through an inverter was ended by moving
       that inverter's input to the new last flop. In the derivative's
       partition that inverter also drove the logic of a window counter, so
       45 registers got another next state. Only the sign-off's ``equiv``
       and ``rtl`` items found it, since the proof in CI runs on the placed
       netlist, ahead of the new order.
     - serious
     - A chain now ends past every cell on the path to ``scan_out`` that
       drives other logic as well, or at the port itself. Where the path
       drives nothing else, the chain ends where it did, so the released
       layouts are unchanged.
     - the ``equiv`` and ``rtl`` items of every partition configuration;
       ``make check-released-layouts``
     - passes: ``equiv`` and ``rtl`` on both derivative configurations and
       on every released one, and 14 of 14 released layouts (release-8)

Single-port SRAM derivative (withdrawn)
---------------------------------------

A derivative of the FIFO-depth-4 product was planned with the kit's 32 x 46
single-port SRAM (``fakeram_32x46``) in place of each channel's two-port
register file. Its plan was reviewed before anything was built, against the
requirements, the locked testbench and the released RTL, and the port's
schedule was followed cycle by cycle through the testbench's calibration
tests. The count loop into a flop (about 500 ps left of 943 ps), the latency
of 7 cycles with hits served first, about 66 port cycles a walk (eight walks
within the testbench's 1,000 cycles), 32 cycles for the initial walk, the
208-row outline with a 10.8 um channel, the pin band and the macro's power
stripes showed no fault. DR-60 has no fix with one single-port macro a
channel, so the derivative was withdrawn and every product keeps the
two-port register file of the specification (section Bin memory and
counting). DR-62 and DR-66 apply to the products that follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-60
     - Every hit reads its bin, so a channel that takes a hit in every cycle
       leaves the one port no cycle in which to write a count. The
       testbench's ``calibration`` test fills a W = 10 window with a hit on
       every channel of partitions 0 and 5 in each of 1,024 cycles, and
       ``calibration_all`` and ``long`` (a hit in every cycle on channel 24)
       load the port alike. A counted hit needs about 3 port cycles, so only
       about 4 hits are counted, the window never closes and the bench's own
       check of bin 31's center fails. Holding the counts in flops takes
       about 32 x 11 x 8 = 2,816 flops a partition, far more area than the
       272 um2 that the smaller macros save.
     - serious
     - The derivative is withdrawn, and the product keeps the two-port
       register file.
     - the testbench's ``calibration``, ``calibration_all`` and ``long``
       tests, unchanged
     - withdrawn, no test
   * - DR-61
     - A walk that starts when the increment queue is empty can start before
       the window's last counted hit reaches the queue (counted in P1, pushed
       from P2). The walk then reads bin b without that count, and the next
       window holds 2^W + 1 counts.
     - serious
     - Withdrawn with DR-60.
     - none
     - withdrawn, no test
   * - DR-62
     - The derivative's top read +4.4 ps of hold at FF in its ECO where its
       sign-off read +3.1 ps (run depth4-1), a gap of 1.3 ps. With the
       base's 1 ps between the ECO's margin and the +3 ps target, a top can
       sign off below +3 ps.
     - minor
     - A new top keeps its hold margins at least that gap above the target,
       or repairs the measured path at its cause.
     - the sign-off hold of each new top beside the flow's final figure, in
       its run record
     - each new top's run record gives the sign-off hold beside the flow's
   * - DR-63
     - The increment queue, its pointers and the write register were
       estimated at 250 cells and 100 um2. Their flops alone come to about
       232 (68 um2), and the logic to about 800 to 1,000 cells.
     - minor
     - Withdrawn with DR-60.
     - none
     - withdrawn, no test
   * - DR-64
     - A write register of one word loses an update when the increment reads
       are pipelined and a hit takes the next slot.
     - minor
     - Withdrawn with DR-60.
     - none
     - withdrawn, no test
   * - DR-65
     - A partition width of 70.2 um is not on the 0.432 um grid, and the
       floorplan script would give 70.416 x 56.16 um.
     - minor
     - Withdrawn with DR-60.
     - none
     - withdrawn, no test
   * - DR-66
     - The FIFO-depth-4 derivative's patch sets the testbench's depth to 4
       in its patched copy (DR-55), so the bench that this product runs is
       not the locked testbench byte for byte, although the change is one
       stricter line.
     - minor
     - A later product runs the locked testbench files as they are and holds
       its parameters by checks on its synthesis.
     - the lock check, and a comparison of the product's bench files with
       the locked ones
     - the 1.333 GHz grade runs revision 3's testbench files unchanged

Release 1.6: the 1.333 GHz grade
--------------------------------

The 1.333 GHz grade implements revision 3 at depth 8 again at both levels
with ``clk`` at 750 ps, with the function, ports, registers, ``ID``,
outlines and pins of the two released grades. Its plan was reviewed before
it was built against the requirements, the grade's locked limits and the
released records, RTL and constraints, and the 1.2 GHz grade's released
paths were worked again at 750 ps. The raw hits (about +100 ps flat), the
shot strobe (about +127 ps), 1.26 mW a SRAM, the partition's IR drop (about
0.87% projected), the partition's clock power (about 2.13 mW projected
against 2.34 mW) and the port cycles of a pipelined bin loop showed no
fault. In that loop the two-deep bypass covers a walk's first read, and no
calibrator write meets a counted hit's P4 write on the one write port. The
result column gives what the covering runs found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-67
     - The ``ts_*`` outputs need about 35 ps more at 750 ps. Advancing the
       clock of the 328 bank flops by 50 ps puts them 39 to 46 ps from the
       mean arrival, outside the sign-off's window for port registers (5% of
       750 ps, or 30 ps). It also takes about 29.5 ps at FF from the 27.0 ps
       of flat ``ts_*`` hold (run release-8), which leaves about -2.5 ps. With
       an advance of 40 ps, the +4.9 ps of setup left holds no hold cell.
     - serious
     - The time comes from the data path first, by SLVT and sizing on the
       bank flops and their port buffers and by placement against the pins.
       A clock offset of the bank comes last. It stays within the window or
       is listed under ``[[timing.offset]]`` with its reason, and the bank's
       hold at FF is stated.
     - the ``clocks`` and ``timing`` items of the grade top's sign-off; flat
       timing at FF on ``ts_*`` (``make GRADE=1333 flat-timing``)
     - passes: no clock offset; the 328 bank flops on SLVT against the
       pins and the top's chains ending at their ports gave ``ts_*`` +100.7 ps
       of flat setup at SS and +17.6 ps of hold at FF, and the top's
       ``clocks`` and ``slack`` items passed (run grade1333-1)
   * - DR-68
     - At 833 ps the bin loop is 12 gates, 9 of them already SLVT
       (+46.8 ps), and the calibrator's prefix sum is 17 full adders, nearly
       all SLVT (+48.7 ps, run record-5). At 750 ps they read about -36 ps
       and -34 ps, and making the bin loop's three other gates SLVT gains 13
       to 18 ps. Closing the loops by placement first, then SLVT, then RTL
       starts from a share of SLVT that is already spent.
     - serious
     - The grade has a patched source tree from its start, and the logic is
       restructured before any pipeline stage is added.
     - the grade partition's placed timing at SS on both loops, in run
       grade1333-1
     - placed at SS: the bin loop +55.7 ps and the calibrator's center
       +62.6 ps, against +47.5 and +55.2 ps on revision 3's RTL at 750 ps;
       signed off at +38.7 ps (run grade1333-1)
   * - DR-69
     - The accumulator ``prefix <= prefix + sampled_count`` is a recurrence
       of one cycle, because a walk without hits reads one bin every cycle.
       An adder over two cycles writes every center from bin 1 on a cycle
       later, so a hit that reads on the write's edge gets the old center
       (``ts_data[15:0]`` differs) and a hit in the cycle in which the window
       opens is not counted (specification, section Calibration).
     - serious
     - The recurrence stays within one cycle as faster combinational logic
       (a parallel-prefix or carry-save accumulator), proved equal to
       revision 3's. The center's shift and saturation move into the write
       cycle.
     - the equivalence proof of the grade's RTL against revision 3's
       (``make GRADE=1333 grade-proof``); the testbench's calibration tests
     - passes: ``grade-proof`` proves the synthesized partition equal to
       revision 3's RTL, and ``test-grade-proof`` fails on a wrong carry; the
       calibration tests pass at 750 ps (run grade1333-1)
   * - DR-70
     - The base outline holds 1,971 um2 of cells at 54%, 88 um2 above the
       1,883 um2 that synthesis gave at 833 ps. A P4 stage adds 248 flops a
       partition, 102 um2 with resets or 81 um2 without, which makes 54.3%
       or 53.9% before the tighter clock grows any logic, so the floorplan
       check fails or has no room left.
     - serious
     - The data bits of a new stage take no reset, and only its valid bit
       does. The grade's floorplan check holds the patched synthesis to at
       most 56% of the base outline, with no overflow at global routing, and
       reports the share.
     - the grade partition's floorplan check (``make GRADE=1333
       check-floorplan``) in CI, and its failing case above the 56% cap
     - passes: 53.2% synthesized, no overflow at global routing of the
       placed partition, and the grade share case of ``test-checks`` fails at 57.2% (run
       grade1333-1)
   * - DR-71
     - The testbench's verdict depends on the period. The reset sweep with
       seed 3 passed at 943 ps and failed at 833 ps on one RTL (run grade-1).
       At 750 ps the bench's bound on a transfer in flight after a core
       reset is 53 cycles (39.75 ns), against 50 (41.65 ns) at 833 ps, so
       revision 3's bench at 943 ps cannot show a failure at 750 ps. CI
       already takes 1,133 s of its 1,200 s aim.
     - serious
     - CI runs the grade's own top bench at 750 ps on its patched tree.
       Independent steps run side by side, a step that leaves CI for ``make
       signoff`` is named, and CI is timed alone.
     - CI step ``signoff-1333-function`` (the grade's top bench at 750 ps);
       CI's timing record
     - passes: CI step ``signoff-1333-function`` runs the grade's bench at
       750 ps; CI's time alone is in the README
   * - DR-72
     - The hold gap of 1.3 ps in DR-62 leaves out the 2.2 ps measured at the
       1.2 GHz grade's top, whose ECO read +4.4 ps and whose sign-off read
       +2.2 ps (run grade-1).
     - minor
     - The grade's hold margins stay at least 2.2 ps above +3 ps, or the
       path is repaired at its cause.
     - the sign-off hold of each grade level beside the flow's final figure,
       in its run record
     - partition: flow +5.3 ps, sign-off +6.5 ps; top: ECO +7.3 ps,
       sign-off +6.3 ps (run grade1333-1)
   * - DR-73
     - After a 50 ps advance of the bank, row 1's station-to-bank segment
       keeps about 85 ps, not about 100 ps.
     - minor
     - The bus plan charges the bank's advance to the station-to-bank
       segments and gives row 1's about 85 ps.
     - the 750 ps tables of the bus plan (Long buses of the top, section
       The 1.333 GHz grade)
     - no advance was needed; row 1's station-to-bank segment keeps
       +199.8 ps (run grade1333-1)
   * - DR-74
     - Revision 3 at 943 ps, ``apb_pclk`` 10 ns, a read of ``CONTROL``: the
       request rises at 175 ns, the core answers at 178.9 ns, the APB side
       sees the acknowledge at 195 ns and captures the answer at 205 ns.
       ``rst_n`` falling at 204.2 ns clears ``response_data`` and sets
       ``response_error`` 0.6 ns before the capture, so the read ends with
       ``apb_pslverr`` 1 and data 0. A clearing edge inside the capture
       window of the 33 flip-flops can end it OKAY with a torn word.
     - serious
     - The answer takes no reset and is loaded only as the core answers; the
       APB side refuses on the synchronized core reset. The contention row
       states the outcome by the access cycle in which ``rst_n`` falls.
     - unit bench ``apb_handshake`` (reset sweeps, an assertion that the
       answer holds while request and synchronized acknowledge are high),
       its failing case ``test-handshake-bench``; sign-off of the four tops
     - passes: the bench fails 1,185 of 15,432 items on the released
       interface and passes them all on the repaired one; the four tops
       signed off with the repair (run handshake-1)
   * - DR-75
     - The APB reset clears the held address, data and direction at an
       ``apb_pclk`` edge while the core's synchronized request can still be
       high, the same hazard for writes, which only the ratio of the clocks
       keeps from tearing a transfer that the core takes.
     - serious
     - The held transfer takes no reset and is loaded only as the request
       rises.
     - unit bench ``apb_handshake`` (APB reset swept across writes, an
       assertion that the transfer holds while the core's synchronized
       request is high, and the register's old or new value after it)
     - passes: the assertion and the old-or-new check hold on the repaired
       interface; the assertion fires in 300 trials on the released one
       (run handshake-1)
