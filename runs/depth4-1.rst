depth4-1
========

The first builds of the FIFO-depth-4 derivative: revision 3's sources with
``eco/depth4.patch``, at 943 ps, with the base's scripts and the settings of
``flow/tdc_partition/depth4.tcl`` and ``flow/tdc_top/depth4.tcl`` (``make
GRADE=depth4``), on the development tree of commits 1a939f2 to 9a1846b.
The partition and the top each took about a minute from synthesis to the
final layout on four threads. Sign-off ran with ``--only`` on the layout and
timing checks, so it was no sign-off.

Synthesis and floorplan
-----------------------

Synthesis gave 8,996 cells and 1,419.3 um2 of cells (the base 11,187 and
1,878 um2), with 1,160 fewer registers. The FIFO depth check found 4
entries of 34 bits and 4 clock gates in each of the eight channel FIFOs.
The outline search took 73.44 x 58.32 um (216 rows, 4,283 um2), which
leaves a channel of 10.8 um at the top. Without the channel rule it would
have taken 73.008 x 58.59 um (217 rows) and a 12.69 um channel. The spine
band ends 43 um below the north edge, at 15.32 um, so 94 pins share 229 M4
tracks.

The top came out 200.448 x 295.92 um (59,317 um2, 1.48 tall to wide) with
a row pitch of 69.12 um. The base's bump rule, centred on this die, gives 24
VDD and 14 VSS bumps. Moving the grid 12.5 um south and west gives an 8 by
12 grid from (12.724, 10.46) and 23 bumps on each rail, with 65 feed points
a rail.

Global routing of the placed partition ended with no overflow on M2 to M5.
The most used gcell is 111% at the north-west corner of channel 4's SRAM, as
in the base, and the band's path past that SRAM is among the least loaded
areas.

Partition
---------

The first partition build passed its timing, layout and power checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 131 s
   PASS  clocks       10 of 10 items passed, 223 s
   PASS  ir           2 of 2 items passed, 424 s
   figures: synth_cells=8996 die_area_um2=4283 ... power_mw=59.191 period_ns=0.943
            setup_slack_ns=0.10457 hold_slack_ns=0.005709

The clock tree, built with the base's settings, has 176 buffers (all LVT),
9.45 ps of skew at SS and 1.60 mW, against the base's 355 buffers and
15.8 ps. The derivative has 32 fewer clock gates in its FIFOs and 1,160
fewer sinks. Every aim of the plan is met.

Top
---

The first top build met setup by 149.8 ps but hold by only +3.1 ps at FF,
from ``scan_in[8]`` into the APB interface's first scan flop. Its ECO had
read +4.4 ps there, above its margin of 4 ps, and repaired nothing. The
derivative's top settings now keep hold 7 ps clear in the flow and 6 ps in
the ECO. The ECO then read +6.6 ps at FF, and the sign-off +6.5 ps on
another port path (``scan_in[4]``).

.. list-table:: Sign-off timing of the top builds (ps)
   :header-rows: 1

   * - build
     - setup at SS
     - hold at FF
     - worst hold path
   * - margins 5 and 4 ps
     - +149.8
     - +3.1
     - ``scan_in[8]`` to ``u_apb_interface.held_write_data[23]`` (SI)
   * - margins 7 and 6 ps
     - +150.0
     - +6.5
     - ``scan_in[4]`` to ``u_partition_w3/scan_in[4]``

With the second build the top's power on the workload was 104.87 mW with
each partition at 12.48 mW, its drop 0.63%, and its clock tree 110 buffers
and 1.58 mW. The first power and drop run stopped, because the development
configuration named the partition's sign-off report at its usual place,
where no report existed yet.

Equivalence
-----------

The first record run of the derivative's partition (on 9a1846b) failed its
``equiv`` item, and was stopped:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 92 s
         fail registers: 45 of 2779 registers' next states differ from the
         synthesised netlist: g_channel[0].u_channel.u_window_counter.remaining[4],
         g_channel[1].u_channel.u_window_counter.remaining[0], ... and 40 more

The same item on each stage's DEF passed up to the placement and failed
from the clock stage on. There the scan chains are ordered anew along the
tree's leaf nets. One chain's last flop reached its ``scan_out`` through an
inverter that also drove a window counter's logic, and the new order moved
that inverter's input to the chain's new last flop. A first guess, setup
repair without buffer removal, was tried and changed nothing. The chain now
ends past any cell of that path that drives other logic as well (commit
e861363). The partition and the top then passed ``equiv`` and ``rtl``, and
release 1.3's and 1.4's seven layouts, built again from that tree, matched
their digests, 14 of 14.

The partition and top figures above and the own checks below come from
layouts before that fix, whose logic was wrong. They were measured again in
run record-6 and in the release run.

Own checks
----------

On the second build: scan shift of both levels, the four-state checks on
the RTL, the synthesized and the routed netlists, the SLVT share (2.1% in
the partition), flat timing on the flow's own extraction (``func`` +94.5 ps
and +6.0 ps), the final floorplan checks (keep-out 3.08 um above row 3's
highest spine pin), the feed-point check and the workload on both levels'
final netlists passed. The workload gave 7 cycles on all 64 channels with a
spread of 0, 1000 stamps per 1000 cycles, no drop and a contended latency of
38 cycles. The long windows did not run.

CI
--

``.ci/run`` on a clean clone of 587fb28 with an empty HOME passed 18 steps in
1,132 s, beside the first top's sign-off run, so the time is neither idle
nor beside a whole sign-off.
