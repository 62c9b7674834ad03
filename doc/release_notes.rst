Release notes
=============

The TDC calibration subsystem is released as a commit of this repository. The
repository carries no tags, so a release is known by its commit message and by
the record of its release run in ``runs/``. Each release is built by ``make
signoff SIGNOFF_FLAGS=--release`` once on a clean checkout, followed by ``make
handoff handoff-boundary`` on the same layouts, and every figure below names
the run that made it. The products handed off now and their present figures
are in the README.

After release 1.5
-----------------

Work toward release 1.6 adds the 1.333 GHz grade of revision 3
(``tdc_partition_1333``, ``tdc_top_1333``, 750 ps), with a patch of its own
that changes only logic between registers and is proved equal to revision 3.
Both of its levels passed the whole sign-off in development runs with
``--record`` and its own checks (run grade1333-1); its release run is still to
come. Beside it:

* The partition's clock stage is proved equal to the RTL after it orders the
  scan chains anew, before routing starts (DR-59).
* The mutant proofs run on each product's source tree (run proofs-2).
* The cause of the touched-inputs miss after release-8 was found and fixed: a
  kept stage's single touch across a tick of the file system's clock (run
  touched-inputs-1).
* The derivative's record says which paths take its top's 337 hold cells
  (run record-6).
* Release 1.5's two final layouts joined the released-layouts digest, which
  now covers 18 files.
* The top of each of revision 3's four products holds the handshake repair:
  the APB answer and the held transfer take no reset, so a reset of one
  domain can no longer tear a word that the other domain takes (DR-74,
  DR-75). Each top was laid out
  again from its product's sources with ``eco/handshake.patch`` and signed
  off with ``--record`` (run handshake-1); the partitions keep their
  layouts. At 1.06 GHz the new top replaces release 1.3's metal-only change
  of the top, whose scripts left the build (``eco/revision3_top.mk``).
* CI runs the grade in a fourth chain beside the others and leaves the base
  top's coverage and mutants to ``make signoff``. On a clean clone of
  3af9cb8 with an empty home, alone on the machine, it passed 23 steps in
  551 s with a peak of 17.1 GB (559 s on 2d6faae, 580 s on da0e440). Its run on b51d18e failed one step, since the
  grade share's failing case added too little area for the grade's cap.

Release 1.5
-----------

Release 1.5 is the commit whose message begins "Release 1.5: record the
release run of the FIFO-depth-4 derivative", which holds the record of its
run, release-8. Its design and flow are those of commit 743a9b6. Run
release-8 built, from a clean checkout of 743a9b6, both levels of the base,
revision 2, revision 3, the 1.2 GHz grade and the derivative, checked that
release 1.3's five layouts and release 1.4's two came out as released (14
files), and ended in SIGNOFF PASS for all nine configurations with the
release bars. ``make handoff handoff-boundary`` then built the views of the
three products from the same layouts. A first release run of the same commit
(release-7) stopped after the partitions, because CI beside it took the
memory that a coverage build needed.

Release 1.5 adds the FIFO-depth-4 derivative of revision 3 at 1.06 GHz
(943 ps). It is revision 3 with ``FIFO_DEPTH`` at 4 and ``ID`` reading
0x7DC4_0003, built from a patched tree of its own and laid out again at both
levels in a smaller die, as ``tdc_partition_depth4`` and ``tdc_top_depth4``.
You build it with ``make GRADE=depth4``. The two products of depth 8 keep the
layouts of releases 1.3 and 1.4.

.. list-table:: The derivative beside revision 3 at 1.06 GHz
   :header-rows: 1

   * - figure
     - revision 3, depth 8 (release-6)
     - derivative, depth 4 (release-8)
   * - partition outline, top die
     - 80.352 x 64.26 um, 214.272 x 321.3 um
     - 73.44 x 58.32 um, 200.448 x 295.92 um
   * - channel between the top's rows
     - 11.34 um
     - 10.8 um
   * - partition setup, hold
     - +64.8 ps, +4.3 ps
     - +57.1 ps, +4.8 ps
   * - top setup, hold
     - +180.6 ps, +4.4 ps
     - +170.1 ps, +5.4 ps
   * - flat ``func`` setup, hold
     - +57.9 ps, +4.2 ps
     - +54.1 ps, +4.8 ps
   * - partition cells after synthesis
     - 11,187
     - 8,996
   * - partition SLVT, hold cells
     - 179, 682
     - 189, 449
   * - top's own SLVT, hold cells
     - 116, 27
     - 46, 337
   * - partition clock tree
     - 355 buffers, 15.8 ps, 1.71 mW
     - 176 buffers, 9.1 ps, 1.61 mW
   * - partition power, leakage
     - 59.49 mW, 1.056 mW
     - 59.20 mW, 1.051 mW
   * - top power, each partition counted at
     - 107.17 mW, 12.77 mW
     - 104.81 mW, 12.48 mW
   * - static IR drop, partition and top
     - 0.59%, 0.57%
     - 0.77%, 0.65%
   * - contended latency
     - 70 cycles, 66.0 ns
     - 38 cycles, 35.8 ns

What changed in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

* ``GRADE`` names a product, each with its own patched tree of sources, and
  the derivative's synthesis fails unless every channel FIFO holds 4
  entries.
* The partition's outline search takes only heights that leave the top a
  channel of at most 12 um, and the floorplan stage and check stop on any
  other. The derivative's spine band ends 43 um below its north edge, and
  the partition check takes its band from the product's settings.
* Each die has its own file of IR-drop feed points, and the derivative moves
  its bump grid so that both rails get 23 bumps.
* A chain ordered anew after the clock tree ends past any cell that also
  drives logic (the derivative's first layout lost a window counter's logic
  there).
* A stage whose inputs' content is unchanged keeps its outputs, and GDS are
  written without date stamps, so touching every input of a built tree
  reruns nothing.
* Release 1.4's grade layouts were added to the released-layout digests, and
  the hand-off covers three products, with the FIFO depth in each manifest.
* The README was cut to what is handed off now, and the history moved here.

CI time
~~~~~~~

CI (``.ci/run`` on a clean clone with an empty home) passed its 18 steps in
18 min 53 s (1,133 s) on 1dea5bf with the machine otherwise idle, within the
aim of 20 minutes. Beside release run release-7 it took 44 min 9 s (2,649 s),
more than twice the aim. Its two top function checks took 2,068 s and 2,107 s
there, against about 800 s each idle, and their bench compilers took the
memory that the release run's coverage build needed, which stopped that run
(run release-7). Beside a development sign-off of the derivative it took
1,132 s on 587fb28 (run depth4-1).

CI runs the unit benches of the three source trees, lock and design on every
configuration, the benches of the base top, revision 3's top, the grade's top
and the derivative's top, and the coverage and mutants of the base top and
revision 3's top. It takes each product's partition through placement with
its floorplan checks and their failing cases, equivalence of the placed
netlist and the early checks, places each top on its partition's abstract
with its early checks, and runs the proofs of the metal-only changes. It
leaves to ``make signoff`` the benches of revision 2 and of the partitions
(each the same bench as its top's), the coverage and mutants of every other
configuration, the faults, every layout stage past placement and every check
of a routed layout.

Known limitations
~~~~~~~~~~~~~~~~~

These points stood at release 1.5, in more detail than the README gives.

- The partition's clock tree of depth 8 has 355 buffers (at most 254) and
  15.8 ps of skew at SS (at most 12 ps) at 1.06 GHz after three attempts
  (runs partition-clock-6 and partition-clock-8), and 322 buffers and
  22.0 ps (at most 10.6 ps) at 1.2 GHz after two (run grade-1). The tree
  builder puts a buffer under many of the 64 clock gates once the spare cells
  are placed. The derivative, with 32 clock gates, meets every aim with the
  same settings (176 buffers and 9.1 ps, run release-8). The four missed
  aims stand in ``signoff/pending``.
- Hold is the thinnest margin against +3 ps: +4.3 ps in revision 3's
  partition at FF, +4.4 ps at its top and +4.2 ps flat, against +6.7, +4.9
  and +6.6 ps in the grade and +4.8 and +5.4 ps in the derivative. The
  derivative's first top signed off at +3.1 ps where its ECO had read
  +4.4 ps (run depth4-1), so its top keeps hold 7 ps clear in the flow and
  6 ps in the ECO. That gives it 337 hold cells against the base top's 27.
- The sign-off's gate simulation takes the other level as RTL. Both levels'
  final netlists run the workload together for revision 3, the grade and the
  derivative, and for the base and revision 2 only the scan shift and the
  four-state check.
- Four mutants survive in the base (run bench-2), and ``make mutant-proofs``
  proves why each is harmless (run proofs-1). The derivative's draws leave
  three of the same mutants (the core reset synchronizer, the APB request
  condition and a bin reset). The proofs read the base's RTL and were not run
  again for releases 1.4 and 1.5.
- The scan chains are ordered anew after the partition's clock tree. Until
  this release that could move an inverter that also drove logic, which the
  derivative's first layout did (DR-59 in the design review). CI proves the
  placed netlist only, ahead of the new order, so only the sign-off's
  ``equiv`` and ``rtl`` items see such a fault.
- The base's keep-out stands 2.73 um above row 3's highest spine pin, under
  the 3 um that the derivative holds (3.08 um). The released layouts keep it.
- A stage reruns only when the content of its inputs changed, and a GDS
  streamed again is equal in bytes. ``make touched-inputs`` touches every
  committed file of a built tree and fails unless every stage keeps its
  outputs. On a full build of commit c3a718a it kept 39, 20 and 20 stages of
  the three products and left 725 files unchanged, and with one stage's last
  record deleted it failed on that stage (DR-57). On release-8's tree it kept
  every stage of the depth-8 products, but the first pass ended with a
  question-mode make that found work left, whose cause was not traced, and
  the derivative's two synthesis records had been written on the fresh build
  without its source files. The commit after the release commit (b8af904)
  makes every patched copy's stamp a digest of the copy, which the synthesis
  records read. It changes no layout.

Release 1.4
-----------

Release 1.4 is the commit whose message begins "Release 1.4: record the
release run of both grades", which holds the record of its run, release-6. Its
design and flow are those of commit 0ebd489. Run release-6 built, from a clean
checkout of 0ebd489, both levels of the base, revision 2, revision 3 and the
1.2 GHz grade, checked that release 1.3's five layouts came out as released,
and ended in SIGNOFF PASS for all seven configurations with the release bars.
It passed the flat timing of the three revisions and the grade, the project's
own checks and the long windows on the base, on revision 3 and at 833 ps.
``make handoff handoff-boundary`` then built the views of both grades from the
same layouts. The sign-off record that the release bars compare against
(``runs/signoff.csv``) holds record-3's rows for the base and revision 2,
record-4's for revision 3 and record-5's for the grade. An earlier release run
of 8760911 (release-5) ended with the machine before its tops were done and
left no record. Commit 0ebd489 is 8760911 with the grade's long windows added
to ``make signoff``.

Release 1.4 adds the 1.2 GHz grade, which is revision 3 laid out again at
833 ps, signed off at both levels and handed off under names of its own. The
1.06 GHz grade's layouts are release 1.3's. Release 1.3 did not run the
workload on both levels' final netlists together, and release 1.4 does so for
both grades.

.. list-table:: Figures of both grades
   :header-rows: 1

   * - figure
     - 1.06 GHz grade, revision 3 (release-6, as release-4)
     - 1.2 GHz grade (release-6)
   * - period, and the partition's scan budgets (``scan_en``, chains)
       derived from it
     - 943 ps, 700 ps and 580 ps
     - 833 ps, 650 ps and 520 ps
   * - partition setup, hold
     - +64.8 ps, +4.3 ps
     - +46.8 ps, +6.7 ps
   * - top setup, hold
     - +180.6 ps, +4.4 ps
     - +68.6 ps, +4.9 ps
   * - flat ``func`` setup, hold
     - +57.9 ps, +4.2 ps
     - +46.6 ps, +6.6 ps
   * - partition worst setup path
     - bin read-modify-write loop
     - bin read-modify-write loop
   * - partition cells after synthesis, placed
     - 11,187 (layout of the base's 11,193), 13,899
     - 11,245, 13,803
   * - partition SLVT, hold cells
     - 179, 682
     - 266, 550
   * - top's own SLVT, hold cells
     - 116, 27
     - 161, 34
   * - partition power, leakage, clock power
     - 59.49 mW, 1.056 mW, 1.71 mW
     - 67.26 mW, 1.058 mW, 1.92 mW
   * - top power, each partition counted at
     - 107.17 mW, 12.77 mW
     - 121.90 mW, 14.52 mW
   * - static IR drop, partition and top
     - 0.59%, 0.57%
     - 0.78%, 0.64%
   * - clock latency at SS, partition and top
     - 181.0 ps, 322.2 ps
     - 168.8 ps, 301.7 ps

What the release run showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade meets every timing target at both levels and flat (setup at
least +5 ps, hold at least +3 ps). It keeps the base's outlines, keep-out,
channels and every pin, and runs the workload on both levels' final netlists
together with a latency of 7 cycles on all 64 channels, a spread of 0 and no
drop. Release 1.3's five final DEFs rebuilt byte for byte from the same
commit, and their GDS were equal in content.

The project's own checks passed on the final layouts of every revision and of
the grade, each top with its own partition's files. They are the scan shift
through all 8 partition chains and all 9 top chains in both partition
orientations, the four-state check of the control outputs after reset, the
SLVT share, the floorplan checks, the flat timing, the partition power that
each top counts (within 1% of its partition's run) and the workload on both
levels' final netlists together. For revision 3 the ECO checks of release 1.3
passed again: the wiring comparison, the abstract and models against the
base's, the hold gate and clock spacing, and the proofs of both levels'
changes. The long windows passed on the base, on revision 3 and at the grade's
period.

``make handoff handoff-boundary`` built both grades' views from the same
layouts. Each grade's models read within +1.7 and -1.5 ps (1.06 GHz) and +0.5
and -3.1 ps (1.2 GHz) of its own routed blocks at its own period, with no
negative slack. The check that one grade's views name no cell of the other
passed, and failed on its bad copies. After the run, ``make -q`` found nothing
to rebuild in either grade.

Rebuilds after a deleted GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Deleting the top's GDS used to rerun the top's stages. The partition's views
depended on its GDS only to copy it, so a GDS streamed again, with new date
stamps, rewrote every view and through them every top stage that reads them.
The partition's GDS now has a copy rule of its own (commit 1d1d6df). On
release-6's tree after its run, ``make -q`` of the final layouts of both
grades returned 0. Deleting the base top's GDS then made ``make -n`` list only
the top's GDS merge, and the same held for the grade's top. Deleting the base
partition's GDS listed its stream, its copy into the views and the top's
merge, and no layout stage. With the GDS made again, ``make -q`` of both
grades' final databases and GDS returned 0.

Within one make run, a stage whose inputs were touched with the same content
still ran, because make reads the dates before the input record is rewritten.
The layouts came out the same, but a GDS streamed again has new date stamps,
which is why record-5's top run failed its levels check. A build from a clean
checkout runs each stage once.

CI time
~~~~~~~

CI (``.ci/run`` on a clean clone with an empty home) passed its 14 steps in
16 min 18 s (978 s) on 0ebd489 with the machine otherwise idle, after run
release-6. Its three chains took 960 s (the base top's function checks 723 s,
then the base partition's bench 237 s), 976 s (revision 3's top function
checks 750 s, then the grade top's bench 226 s) and 934 s (the placements of
both grades, the proofs and the other benches). It took 18 min 7 s (1,087 s)
on the release commit, also idle, and 20 min 2 s (1,202 s) on 64a031b beside a
sign-off run of the grade's top (run record-5), 2 s over the aim of 20
minutes. CI leaves to ``make signoff`` the routed layouts, the whole sign-off
of each configuration, the revisions' faults and gate simulations, revision
2's coverage and mutants, the grade's coverage and mutants, the own checks on
the final layouts and the long windows.

Known limitations
~~~~~~~~~~~~~~~~~

These points stood at release 1.4, in more detail than the README gives.

- At 1.06 GHz the partition's clock tree came out at 355 buffers and 15.8 ps
  of skew at SS after three attempts (runs partition-clock-6 and
  partition-clock-8). At 1.2 GHz it has 322 buffers and 22.0 ps of skew
  against 10.6 ps, which is the base's 12 ps at the same share of the period.
  The grade kept the base's settings after two attempts on its layout (run
  grade-1), because a 5 ps skew bound built the same tree and a tighter leaf
  balance oscillated on the flow's estimates and gave 24.3 ps. With the spare
  cells in the placement, the tree builder puts a buffer under many of the 64
  clock gates ahead of their leaves. On release 1.1's placement the same
  bounds gave 241 buffers and 11.0 ps. No buffer is SLVT (at most 100), and
  the clock power is 1.71 mW and 1.92 mW (at most 1.86 mW and 2.11 mW).
- Hold in the base partition at FF is +4.6 ps, against +4.3 ps in revision 3's.
  The grade repairs hold to 8 ps in the flow and 7 ps in the ECO, and puts
  hold cells only on paths with 40 ps of setup to spare, so that no hold cell
  lands on the bin loop (run grade-1).
- The grade's partition was laid out at 833 ps with the base's outline and no
  pin moved. Its synthesized share of 52.3% lies within the base's grid
  tolerance and the grade's 54%. Its worst setup path is the bin
  read-modify-write loop (+46.8 ps), and no RTL patch was needed. Its IR drop
  counts the SRAMs at the 1.14 mW that the specification assumes at 833 ps.
- Revisions 2 and 3 use three and four faults, which must fail the bench, in
  place of mutant draws and coverage that do not reach their changes. The
  grade's configurations run no faults, because its RTL is revision 3's,
  whose configurations run them.
- Four mutants survive in every revision and the grade, with both bars met
  (run bench-2). In the partition, a FIFO entry's clock-gate enable and the
  phase decoder's ``bin_valid`` lose their reset, which no output can show.
  In the top, the core reset synchronizer's first stage loses its reset,
  which only moves the release by one edge that the specification does not
  fix, and the APB write-data enable is inverted, which shows only with
  ``apb_pclk`` faster than ``clk``. ``make mutant-proofs`` proves these
  reasons with SBY on the modules concerned (run proofs-1).
- The depth-8 design has ``FIFO_DEPTH`` at 8, the largest allowed. The
  planned sizes were set to the measured ones at the freeze, and nothing was
  added to reach a size.
- The bumps leave the north edge 42 um from VDD and the south edge 48 um
  from VSS, which is why the output bank stands clear of the spine's north
  21.6 um and the core clock's root is held above y = 43.2 um (run record-2).
- DRC also checks that the GDS holds every wire, via, pin and cell of the
  database. Since the kit has no LVS deck, LVS traces the GDS's metal and vias
  to the cells' pins and checks opens, shorts, port labels, n-well taps and
  shapes on device layers. It takes the SRAMs as their LEF pins, and at the
  top traces the partitions to their pins without checking inside them.

Release 1.3
-----------

Release 1.3 is the commit whose message begins "Release 1.3: record the
release run of both levels and both revisions", which holds the record of its
run, release-4. Its design and flow are those of commit 7e1e845. Run release-4
ran once on a clean checkout of 7e1e845, built both levels, revision 2 and
revision 3, and ended in SIGNOFF PASS for all five configurations with the
release bars. It passed the flat timing of the three revisions, the project's
own checks and the long windows on the base and on revision 3, and ``make
handoff handoff-boundary`` then built revision 3's views of both levels from
the same layouts. The sign-off record that the release bars compare against
(``runs/signoff.csv``) holds record-3's rows for the base and revision 2 and
record-4's for revision 3.

The first run of 087abdf failed when three tops' sign-offs at once ran the
machine out of memory, and the tops now take turns (run release-4 records it).
The commit after the release commit shares the GDS recipes between the levels
and revisions. Rebuilt with it, all five GDS equal release-4's in content by
KLayout's layout comparison, their date stamps aside.

Release 1.3 handed off revision 3 at 1.06 GHz alone, in ``build/handoff``
under the names ``tdc_partition`` and ``tdc_top``. Release 1.4 hands off the
same views beside the 1.2 GHz grade's. Release 1.3's five final layouts
rebuild from later commits as released. ``make check-released-layouts``
compares each DEF's SHA-1 and each GDS without its date stamps with
``runs/release-1.3.digest``, and run release-6 found all ten the same.

Release 1.3 adds revision 3, a metal-only change of both levels on release
1.2's layouts, which the release run rebuilt byte for byte. The base and
revision 2 did not change but for the power at which the tops count each
partition.

.. list-table:: Figures of releases 1.2 and 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (release-3)
     - release 1.3, base and revision 2 (release-4)
     - release 1.3, revision 3 (release-4)
   * - partition setup, hold
     - +64.8 ps, +4.6 ps
     - +64.8 ps, +4.6 ps
     - +64.8 ps, +4.3 ps
   * - top setup, hold
     - base +180.6 ps, +4.5 ps and revision 2 +180.6 ps, +4.4 ps
     - the same
     - +180.6 ps, +4.4 ps
   * - flat setup, hold (``func``)
     - base +57.9 ps, +4.1 ps and revision 2 +57.9 ps, +4.1 ps
     - base +57.9 ps, +4.1 ps and revision 2 +57.9 ps, +4.1 ps
     - +57.9 ps, +4.2 ps
   * - flat setup, hold (``shift``)
     - base +4041.0 ps, +4.1 ps and revision 2 +4040.6 ps, +4.1 ps
     - base +4041.0 ps, +4.1 ps and revision 2 +4040.6 ps, +4.1 ps
     - +4039.5 ps, +4.2 ps
   * - ECO, frozen figures
     - revision 2: no cell added, removed, resized or moved, 40 nets routed
       again (at most 40), and base layers, ports, pins, pin order, outline,
       clock tree and V4 to M9 unchanged
     - the same
     - partition: no cell added, removed, resized or moved, 59 nets routed
       again (at most 59), base layers, ports, pins, pin order, outline,
       clock tree and V5 to M9 unchanged, and abstract equal to the base's.
       Top: the same on revision 2's layout, with 9 nets (at most 9) and V4
       to M9 unchanged
   * - spare gates taken and left
     - partition 0 taken, 198 left; top 18 taken, 202 left (48 by the
       register file)
     - the same
     - partition 24 taken (3 in each channel), 174 left (19 in each channel,
       22 by the calibrator); top 17 taken, 203 left (49 by the register
       file, 22 by the APB interface)
   * - SLVT cells, hold cells
     - partition 179, 682; top 116, 27
     - the same
     - the same
   * - partition power, leakage, clock power
     - 59.49 mW, 1.056 mW, 1.71 mW
     - the same
     - 59.49 mW, 1.056 mW, 1.71 mW
   * - top power (partitions at their own run's figure), top's own leakage
     - 108.37 mW at 12.92 mW a partition, 0.025 mW
     - 107.17 mW at 12.77 mW a partition, 0.025 mW
     - 107.17 mW, 0.025 mW
   * - static IR drop
     - partition 0.59%, top 0.57%
     - partition 0.59%, top 0.57%
     - partition 0.59%, top 0.57%
   * - partition clock buffers, skew at SS
     - 355, 15.8 ps
     - the same
     - 355, 15.8 ps

Release 1.2
-----------

Release 1.2 is the commit whose message begins "Release 1.2: record the
release run of both levels and revision 2" (87970e6), which holds the record
of its run, release-3. Its design and flow are those of commit 2dce6dd. Run
release-3 ran once on a clean checkout of 2dce6dd, built both levels and
revision 2, and ended in SIGNOFF PASS for all three with the release bars. It
passed the flat timing of both revisions, the project's own checks and the
long windows, and ``make handoff handoff-boundary`` then built the hand-off
views, revision 2's top beside the partition, from the same layouts. The
sign-off record that the release bars compare against (``runs/signoff.csv``)
was written by run record-3 on the same layouts.

The hand-off views are built, not committed. ``make handoff`` writes the GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of the
partition and of revision 2's top, with a manifest of the layouts and commit,
into ``build/handoff``. ``make handoff-boundary`` times the models at their
pins beside the routed blocks in both modes. It fails where a model is more
than 2 ps kinder or 10 ps tighter than its block, or where either has negative
slack. The integration notes are in the document Integrating tdc_top.

Release 1.1
-----------

Release 1.1 is the commit whose message begins "Release 1.1: record the
release run of both levels" (59699b0), which holds the record of its run,
release-2. Its design and flow are those of commit cf6248b. Run release-2 ran
once on a clean checkout of cf6248b and ended in SIGNOFF PASS at both levels
with the release bars. It passed the flat timing, the project's own checks and
the long windows, and ``make handoff handoff-boundary`` then built the
hand-off views from the same layouts. The sign-off record that the release
bars compare against (``runs/signoff.csv``) was written by run record-2 on the
same layouts.

Commit e432ebc later moved three pieces of flow code that both levels repeated
into ``flow/lib``. Rebuilt from scratch after it, both final DEFs, both ECO
reports, the SS and FF models and the boundary report were byte-identical to
release-2's.

Release 1.0
-----------

Release 1.0 is the commit whose message begins "Release 1.0: record the
release run of both levels" (37d657b), which holds the record of its run,
release-1. Its design and flow are those of commit f483b89, and its figures
come from run release-1, which ran once on a clean checkout of commit ef875a8
(the same design and flow).

Release 1.0 stays buildable from its commit. A clean clone of 37d657b rebuilt
both levels with release-1's cell counts (partition 15,672 placed with 2,835
SLVT and 2,843 hold cells, top 16,024 placed with 346 SLVT). The sign-off's
power check there gave release-1's 60.0 mW and 111.1 mW, and its drop check
the top's 0.66%.
