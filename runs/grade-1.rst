grade-1
=======

The first build of the 1.2 GHz grade: revision 3's sources at 833 ps, with
the base's scripts and the settings of ``flow/tdc_partition/fast.tcl`` and
``flow/tdc_top/fast.tcl`` (``make GRADE=fast``), on the development tree of
commits 99700b7 to 64a031b. Each build of the partition from synthesis to
the final layout took about a minute on eight threads, and the top's about
40 seconds.

Synthesis at 833 ps gave 11,245 cells against 11,193 at 943 ps, a
synthesized share of 52.3% of the base's outline of 80.352 x 64.26 um,
which the grade's settings give. Placement with ideal clocks met setup by
42.5 ps (73.2 ps at 943 ps).

Three builds of the partition
-----------------------------

The first build kept the base's settings but for the period and the
outline. Its sign-off timing (``--only slack``) met setup by 25.0 ps, the
calibrator's prefix sum being the worst path, and hold by 3.1 ps, into the
SRAMs' write inputs from the calibrator's ``write_center``. That was above
the 3 ps target, but the flat timing of the base had read hold inside a
partition up to 0.5 ps worse than the partition alone.

The second build raised the hold margin to 8 ps in the flow and 7 ps in the
ECO. Hold rose to +5.2 ps, but setup fell to +11.2 ps on the bin
read-modify-write loop: a ``HB1xp67`` hold cell (28 ps) went onto the
loop's last stage, between the increment's final XOR and the AND into the
SRAM's ``wdata``, because the short path from ``rdata`` through that XOR
needed hold into the write port.

The third build keeps 40 ps of setup slack on every path that hold repair
pads (``hold_setup_margin``, passed to the repair as its setup margin). The
hold cells then went onto the short branches, and the loop kept its slack.

.. list-table:: The partition's builds (sign-off timing at SS and FF, ps)
   :header-rows: 1

   * - build
     - settings beyond the period and the outline
     - worst setup, path
     - worst hold, path
     - flow's final WNS / hold
   * - 1
     - none
     - +25.0, calibrator prefix sum
     - +3.1, ``write_center`` into an SRAM
     - +22.1 / +5.2
   * - 2
     - hold margins 8 and 7 ps
     - +11.2, bin loop through a hold cell
     - +5.2
     - +7.3 / +7.2
   * - 3
     - as 2, and hold cells only where 40 ps of setup remain
     - +46.8, bin loop
     - +6.7, between two FIFO entries
     - +44.5 / +7.4

The router left no violation in any build (1,189 at the first iteration of
the third, 0 from the sixth). The top was built three times on the
partition's views of each build; on the third it gave +72.1 ps of setup and
+20.4 ps of hold in the flow. The flat timing of both levels of the third
build (``make GRADE=fast flat-timing``) met setup by 44.5 ps at SS and hold
by 4.6 ps at FF, the latter on an APB input of the top.

The top's hold
--------------

The first top signed off (record-5's first run) with hold at +2.2 ps at FF,
from ``scan_in[1]`` through a hold cell into ``u_partition_w3``'s model,
where the ECO's own extraction had read +4.4 ps. The grade's top now keeps
the partition's margins (8 ps in the flow, 7 ps in the ECO, hold cells only
where 40 ps of setup remain), and its sign-off timing read +68.6 ps of setup
and +4.9 ps of hold; the flat timing then met setup by 44.5 ps and hold by
7.4 ps. Its second record run is record-5's.

The partition's clock tree
--------------------------

The grade's partition tree has 322 buffers and 22.0 ps of skew at SS in the
sign-off (15.8 ps in revision 3). Two builds tried to lower the skew, each
with a settings file of its own on the third build's placement, and timed
by ``signoff run --only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - attempt
     - skew at SS
     - setup, hold
   * - skew bound of 5 ps in the tree builder, in place of 10 ps
     - 22.0 ps (the same tree)
     - +46.8, +6.7 ps
   * - leaf balance with a 3 ps band and six rounds, in place of 5 ps and three
     - 24.3 ps
     - +45.1, +6.9 ps

The second oscillated, resizing 134, 200 and 215 leaves in its last rounds:
it balances on the flow's estimate from the global routes, whose mean
arrival was 204 ps against the sign-off's 169 ps. Neither was kept, and both
aims stand in ``signoff/pending``.

The bench at 833 ps
-------------------

The first sign-off run of the third partition (before record-5) failed the
bench, its mutants and the netlist simulations on one test, the reset sweep
with seed 3::

    FAIL  bench        13 of 14 items passed, 454 s
    MISMATCH  read 004 still open 46 cycles after the core reset fell

The interface gives how soon the APB side sees a core reset, and its end,
in ``apb_pclk`` cycles. The reference model held them as 34 and 64 core
cycles, which is right at 943 ps only: at 833 ps the same three
``apb_pclk`` cycles are 36 core cycles, and the transfer in flight ended 46
cycles after the reset fell, one cycle past the bench's bound. The model
now derives both figures from the run's period (34 and 64 at 943 ps, 39 and
73 at 833 ps), and the bench of both grades' tops passed 15 of 15 items
(``signoff run ... --only bench``). The design was not changed.

Not run here: the grade's long windows (its RTL is revision 3's, whose
windows run on the 1.06 GHz grade), and a layout with a partition pin
moved, since no path at 833 ps needed one.
