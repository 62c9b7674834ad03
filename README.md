# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 as eight mirrored copies of one hardened partition
(`tdc_partition`: eight channels, eight 32 x 46 SRAMs and a shared
calibrator) around a spine in the top (`tdc_top`), which holds the row
stations, the north output bank, the APB registers, the wrap-error counters
and the shot time base. Both levels carry spare cells for changes in metal.

The design comes in three revisions: revision 1 is the base; revision 2,
which refuses writes to `ID` and `STATUS` and reads a new `ID`, is a
metal-only ECO on the base top's layout; revision 3 keeps it and checks the
counts of each hit only from bins 6 and 22 on, as a metal-only ECO on the
base partition's layout and on revision 2's top, with `ID` reading
0x7DC0_0003. Revision 3 comes in two speed grades, which differ in the core
clock alone:

* the 1.06 GHz grade (943 ps), revision 3's ECO layouts of release 1.3,
  handed off as `tdc_partition` and `tdc_top`;
* the 1.2 GHz grade (833 ps), revision 3's sources laid out again at both
  levels with the same outlines, floorplan and pins
  (`signoff/tdc_partition_fast.toml`, `signoff/tdc_top_fast.toml`, `make
  GRADE=fast`), handed off as `tdc_partition_fast` and `tdc_top_fast`.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

*The base top as laid out, drawn by `make top-picture` from the layouts of
commit b8f27ce, which runs release-3, release-4 and release-6 built again byte for
byte. The eight partitions are blue and the channels between them black.
Wires are drawn on M4 (yellow), M5 (red), M6 (cyan) and M7 (orange), so the
spine buses run north in the middle column and cross the 40 um keep-out
beside row 3 on M7 alone, which fills it orange. The top's own flops are
green, and a white cross marks each of the 20 spare-cell groups, six of them
by the register file. The pin markers on the west and east edges are the raw
hits. Rulers give the keep-out's height, the channel above `u_partition_e3`
and that partition's spine pin band. The power grid, fill and the layers
below M4 are left out. Both grades' pictures of both levels are in
[doc/floorplan.rst](doc/floorplan.rst) (section The 1.2 GHz grade) and
[doc/partition_layout.rst](doc/partition_layout.rst) (section Pictures).*

## Targets and results

Figures come from run release-6, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 0ebd489, where all seven configurations ended in
SIGNOFF PASS with the release bars, followed by `make handoff
handoff-boundary` on the same layouts; this is release 1.4 (see
[Release 1.4](#release-14)). The table gives the two grades of revision 3,
which is what is handed off; the base's and revision 2's figures, which
release-6 reproduced, are in [Release 1.3](#release-13) and in
[runs/release-6.rst](runs/release-6.rst). [runs/runs.rst](runs/runs.rst)
lists every run with its record.

| target | specification | 1.06 GHz grade, revision 3 | 1.2 GHz grade | run |
|---|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps or 833 ps, 30/8 ps uncertainty, 5% OCV; for the grade setup at least +5 ps, hold at least +3 ps | 943 ps: partition setup +64.8 ps, hold +4.3 ps; top +180.6 ps, +4.4 ps | 833 ps: partition setup +46.8 ps, hold +6.7 ps; top +68.6 ps, +4.9 ps | release-6, partitions through their timing views at the top |
| flat timing across both levels | met in `func` and `shift` | `func` +57.9 ps, +4.2 ps; `shift` +4039.5 ps, +4.2 ps | `func` +46.6 ps, +6.6 ps; `shift` +4044.2 ps, +6.6 ps | release-6, on sign-off's extraction |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on the final netlists of both levels together, the top's around eight copies of the partition's, on all 64 channels | the same | release-6, bench `workload` and `workload-netlists` |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6), 66.0 ns | 70 cycles, 58.3 ns | release-6, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops, on RTL and on both levels' final netlists together | the same | release-6 |
| partition size | planned about 11,200 cells (limit 22,400), 8 SRAMs | 11,187 cells after synthesis of its RTL (its layout is the base's, of 11,193), 13,899 placed with 234 spare cells | 11,245 after synthesis, 13,803 placed with 234 spare cells | release-6 |
| top's own size | planned about 9,400 (limit 18,800) | 9,365 cells after synthesis, 16,867 placed with 260 spare cells | 9,327 after synthesis, 16,740 placed with 260 spare cells | release-6 |
| whole design | first estimate about 206,000 cells; planned about 99,000, 64 SRAMs | 98,861 cells after synthesis (8 x 11,187 + 9,365), 64 SRAMs | 99,287 (8 x 11,245 + 9,327), 64 SRAMs | release-6 |
| partition outline and use | 5:4 wide, 52% of the synthesized area (the grade at most 54%), at most 5,200 um2 | 80.352 x 64.26 um (5,163.4 um2), 52.2% at synthesis, 63.1% routed | the same outline, 52.3% at synthesis, 63.1% routed | release-6, floorplan checks |
| top outline, keep-out, channels, pin sides | about 3:2 tall, at most 69,000 um2; 40 um keep-out beside row 3; channels at most 12 um | 214.272 x 321.3 um (68,846 um2); keep-out y = 119.3 to 159.3 um, only M7 across; channels 11.34 um | the same; every pin of both levels where the base has it | release-6, top floorplan check |
| SLVT share | at most 35% | partition 1.3% (179 cells), top's own cells 0.7% (116) | partition 1.9% (266), top 1.0% (161) | release-6, own check |
| hold cells | stated | partition 682, top 27 | partition 550, top 34 | release-6 |
| leakage | stated | partition 1.056 mW, top's own cells 0.025 mW | 1.058 mW, 0.025 mW | release-6 |
| clock tree | partition at most 254 buffers, 100 SLVT, 12 ps skew and 1.86 mW (the grade 10.6 ps and 2.11 mW, the same shares of its period and rate); top stated | partition 355 buffers, 0 SLVT, 15.8 ps skew at SS, 1.71 mW; top 130 buffers, 0 SLVT, 17.1 ps, 1.52 mW | partition 322 buffers, 0 SLVT, 22.0 ps, 1.92 mW; top 159 buffers, 0 SLVT, 23.7 ps, 1.83 mW | release-6; the partition's buffers and skew are missed in both grades (`signoff/pending`) |
| static IR drop | 1% partition, 2% top | partition 0.59%, top 0.57% | partition 0.78%, top 0.64% | release-6 |
| power on the workload | reported; SRAMs at 1.0 mW (the grade 1.14 mW) each | partition 59.49 mW, top 107.17 mW with each partition at 12.77 mW | partition 67.26 mW, top 121.90 mW with each partition at 14.52 mW | release-6 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | the same | release-6 |
| DRC | clean | 0 judged markers at both levels; the deck ran on a sample of windows, see below | the same | release-6 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit, see below | the same | release-6 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; of the draws, 100% and 90% for the top, 97% and 95% for the partition | the same | release-6 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap (2^18 cycles, 247 us), in the long runs | the same at 833 ps (218 us) | release-6 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations | the same | release-6, own check |
| sign-off | SIGNOFF PASS at every level | PASS for `tdc_partition_rev3` and `tdc_top_rev3`, and for `tdc_partition`, `tdc_top` and `tdc_top_rev2`, all with `--release` | PASS for `tdc_partition_fast` and `tdc_top_fast` with `--release` | release-6 |
| released layouts | the 1.06 GHz grade's layouts unchanged | release 1.3's five final DEFs rebuilt byte for byte and their GDS equal in content, 10 of 10 | not applicable | release-6, `make check-released-layouts` |
| hand-off | views of each grade under its own names | `build/handoff/tdc_partition`, `tdc_top`: models within +1.7 and -1.5 ps of their routed blocks, no negative slack | `build/handoff/tdc_partition_fast`, `tdc_top_fast`: models within +0.5 and -3.1 ps, no negative slack | release-6, `make handoff handoff-boundary` |

What the layout checks compared for this kit, from the sign-off reports'
own notes:

* DRC ran the kit's deck of 258 rules on a sample of windows. Markers in
  rules that stock blocks break too are not judged. It also checks that the
  GDS holds every wire, via, pin and cell of the database.
* LVS: ASAP7 has no LVS deck. The command traced the GDS's metal and vias to
  the cells' pins and checked opens, shorts, port labels, n-well taps and
  shapes on device layers. It extracted no device. The SRAMs are taken as
  their LEF pins, and at the top the partitions are traced to their pins and
  not checked inside.
* Antenna: the kit has no antenna rules, so the check had nothing to judge.

## Closed and open

Release 1.4 is signed off: run release-6 ended in SIGNOFF PASS for
`tdc_partition`, `tdc_top`, `tdc_top_rev2`, `tdc_partition_rev3`,
`tdc_top_rev3`, `tdc_partition_fast` and `tdc_top_fast` with the release
bars, on layouts built from a clean checkout. The 1.2 GHz grade meets every
timing target at both levels and flat (setup at least +5 ps, hold at least
+3 ps), keeps the base's outlines, keep-out, channels and every pin, and
runs the workload on its final netlists of both levels together with the
latency of 7 cycles on all 64 channels, spread 0, and no drop. Release
1.3's five final DEFs rebuilt byte for byte from the same commit, and their
GDS equal in content. The project's
own checks passed on the final layouts of every revision and of the grade,
each top with its own partition's files: the scan shift through all 8
partition chains and all 9 top chains in both partition orientations, the
four-state check of the control outputs after reset, the SLVT share, the
floorplan checks, the flat timing, the partition power that each top counts
(within 1% of its partition's run), and the workload on both levels' final
netlists together. For revision 3 the ECO checks of release 1.3 passed again
(wiring comparison, abstract and models against the base's, hold gate and
clock spacing, proofs of both levels' changes). The long windows passed on
the base, on revision 3 and at the grade's period. `make handoff
handoff-boundary` built both grades' views from the same layouts; each
grade's models read within +1.7 and -1.5 ps (1.06 GHz) and +0.5 and -3.1 ps
(1.2 GHz) of its own routed blocks at its own period, with no negative
slack, and the check that one grade's views name no cell of the other passed
and failed on its bad copies. After the run, `make -q` found nothing to rebuild
in either grade.

Why deleting the top's GDS reran the top's stages: the partition's views
depended on its GDS only to copy it, so a GDS streamed again (with new date
stamps) rewrote every view and, through them, every top stage that reads
them. The partition's GDS now has a copy rule of its own (commit 1d1d6df).
On release-6's tree after its run, `make -q` of the final layouts of both
grades returned 0. Deleting the base top's GDS then made `make -n` list only
the top's GDS merge, and the same for the grade's top; deleting the base
partition's GDS listed its stream, its copy into the views and the top's
merge, and no layout stage. With the GDS made again, `make -q` of both
grades' final databases and GDS returned 0 (see runs/release-6.rst).

No sign-off item is open. `signoff/pending` holds four rows of the
project's own, for the partition's clock tree in both grades (below).

These points differ from the plan or are weak, and are stated in the
documents:

* Two targets of the partition's clock tree are missed in both grades. At
  1.06 GHz, after three attempts (runs partition-clock-6 and
  partition-clock-8), it has 355 buffers against at most 254, and 15.8 ps of
  skew at SS against at most 12 ps. At 1.2 GHz it has 322 buffers, and
  22.0 ps of skew against 10.6 ps, the base's 12 ps at the same share of the
  period, with the base's settings and after two attempts on the grade's
  layout (run grade-1: a 5 ps skew bound built the same tree, and a tighter
  leaf balance oscillated on the flow's estimates and gave 24.3 ps). With
  the spare cells in the placement, the tree builder puts a buffer under
  many of the 64 clock gates ahead of their leaves; on release 1.1's
  placement the same bounds gave 241 buffers and 11.0 ps. The other clock
  targets are met: no SLVT buffer (at most 100), and 1.71 mW and 1.92 mW of
  clock power (at most 1.86 mW and 2.11 mW).
* The tops' clock skew at SS is 17.1 ps at 1.06 GHz and 23.7 ps at 1.2 GHz;
  the sign-off's clocks check passes, and the skew at the port registers is
  within 5% of the period.
* Hold is the thinnest margin: +4.3 ps in revision 3's partition at FF
  (+4.6 ps in the base), +4.4 ps at revision 3's top, +4.2 ps flat; in the
  grade +6.7 ps, +4.9 ps and +6.6 ps flat, against the target of +3 ps.
  The grade repairs hold to 8 ps in the flow and 7 ps in the ECO, and puts
  hold cells only on paths with 40 ps of setup to spare, so that no hold
  cell lands on the bin loop (run grade-1).
* The grade's partition was laid out at 833 ps with the base's outline and
  no pin moved; its synthesized share is 52.3%, above the 52% plan but within
  the base's grid tolerance and the grade's 54%. Its worst setup path is the
  bin read-modify-write loop (+46.8 ps); no RTL patch was needed.
* The grade's IR drop counts the SRAMs at the 1.14 mW that the
  specification assumes at 833 ps; the SRAM has only a typical timing view,
  so the loop's figures, the power and the drop are estimates.
* The held-net route of an ECO routes each touched net whole, so revision
  3's tapped `bin` nets lost their old wiring; the hold gate on every
  endpoint through them stands for keeping it.
* Within one make run, a stage whose inputs were touched with the same
  content still runs, because make reads the dates before the input record
  is rewritten. The layouts come out the same, but a GDS streamed again has
  new date stamps, which is why record-5's top run failed its levels check
  (see runs/record-5.rst). A build from a clean checkout runs each stage once.
* The sign-off's gate simulation runs each level's netlist with the other
  level as RTL; the workload on both levels' final netlists together is the
  project's own check (`make workload-netlists`), run for revision 3 and the
  grade. The base and revision 2 run their netlists together only in the
  scan shift and the four-state check.
* Revision 2's and revision 3's mutant draws and coverage do not reach their
  changes; faults in their configurations, which must fail the bench, stand
  in for them (three and four). The grade's configurations run no faults:
  its RTL is revision 3's, whose configurations run them.
* Four mutants survive in every revision and the grade, with both bars met
  (run bench-2): in the partition a FIFO entry's clock-gate enable and the
  phase decoder's `bin_valid` that lose their reset, which no output can
  show; in the top the core reset synchronizer's first stage without a
  reset, which only moves the release by one edge that the specification
  does not fix, and the APB write-data enable inverted, which shows only
  with `apb_pclk` faster than `clk`. `make mutant-proofs` proves these
  reasons with SBY on the modules concerned (run proofs-1,
  [runs/proofs-1.rst](runs/proofs-1.rst)); it was not run again for release
  1.4.
* The design is smaller than the first estimates (11,193 cells a partition
  against 24,000, about 99,000 in all against 206,000), with `FIFO_DEPTH`
  at 8, the largest allowed. The planned sizes were set to the measured ones
  at the freeze, and nothing was added to reach a size.
* The output bank stands clear of the spine's north 21.6 um and the core
  clock's root is held above y = 43.2 um, because the bumps leave the north
  edge 42 um from VDD and the south edge 48 um from VSS (run record-2).
* The models' drive correction holds for the `BUFx4` driver that the
  constraints assume at every input ([doc/integration.rst](doc/integration.rst)).
* A sign-off configuration's modes pass `CORE_PERIOD` to the constraints;
  `signoff run` of a base configuration started by hand from a shell that
  holds `CORE_PERIOD` would time at that period. Make takes the variable
  out of its recipes' environment without `GRADE`.
* The kit has no LVS deck and no antenna rules, and DRC runs on a sample of
  windows (see above).
* CI (`.ci/run` on a clean clone with an empty home) passed its 14 steps in
  16 min 18 s (978 s) on 0ebd489 with the machine otherwise idle, after run
  release-6, in three chains of 960 s (the base top's function checks 723 s,
  then the base partition's bench 237 s), 976 s (revision 3's top function
  checks 750 s, then the grade top's bench 226 s) and 934 s (the placements
  of both grades, the proofs and the other benches), and in 18 min 7 s
  (1,087 s) on the release commit, also idle; and in 20 min 2 s
  (1,202 s) on 64a031b beside a sign-off run of the grade's top (run
  record-5), 2 s over the aim of 20 minutes. CI leaves to `make signoff` the routed layouts, the
  whole sign-off of each configuration, the revisions' faults and gate
  simulations, revision 2's coverage and mutants, the grade's coverage and
  mutants, the own checks on the final layouts and the long windows.

A sign-off item that fails in a later run goes into `tb/pending`, a row
each, with its figure and cause, and the design is not signed off while such
a row stands. A target of the project's own that stays missed stands in
`signoff/pending` under a key without a colon.

## Release 1.4

Release 1.4 is the commit whose message begins "Release 1.4: record the
release run of both grades", which holds the record of its run,
[runs/release-6.rst](runs/release-6.rst). Its design and flow are those of
commit 0ebd489. Its figures come from run release-6: `make signoff
SIGNOFF_FLAGS=--release` once on a clean checkout of 0ebd489, which built
both levels of the base, revision 2, revision 3 and the 1.2 GHz grade,
checked that release 1.3's five layouts came out as released, and ended in
SIGNOFF PASS for all seven configurations with the release bars; it passed
the flat timing of the three revisions and the grade, the project's own
checks and the long windows on the base, on revision 3 and at 833 ps. `make
handoff handoff-boundary` then built the views of both grades from the same
layouts. The sign-off record that the release bars compare against
(`runs/signoff.csv`) holds record-3's rows for the base and revision 2,
record-4's for revision 3 and record-5's for the grade. An earlier release
run of 8760911 (release-5) ended with the machine before its tops were done
and left no record; release-6 ran on 0ebd489, whose design and flow are
8760911's with the grade's long windows added to `make signoff`.

What 1.4 adds to 1.3 is the 1.2 GHz grade: revision 3 laid out again at
833 ps, signed off at both levels, and handed off under names of its own.
The 1.06 GHz grade's layouts are release 1.3's. Release 1.3 did not run the
workload on both levels' final netlists together; release 1.4 does, for
both grades.

| figure | 1.06 GHz grade, revision 3 (release-6, as release-4) | 1.2 GHz grade (release-6) |
|---|---|---|
| period; partition scan budgets (`scan_en`, chains) derived from it | 943 ps; 700 ps, 580 ps | 833 ps; 650 ps, 520 ps |
| partition setup, hold | +64.8 ps, +4.3 ps | +46.8 ps, +6.7 ps |
| top setup, hold | +180.6 ps, +4.4 ps | +68.6 ps, +4.9 ps |
| flat `func` setup, hold | +57.9 ps, +4.2 ps | +46.6 ps, +6.6 ps |
| partition worst setup path | bin read-modify-write loop | bin read-modify-write loop |
| partition cells after synthesis, placed | 11,187 (layout of the base's 11,193), 13,899 | 11,245, 13,803 |
| partition SLVT, hold cells | 179, 682 | 266, 550 |
| top's own SLVT, hold cells | 116, 27 | 161, 34 |
| partition power, leakage, clock power | 59.49 mW, 1.056 mW, 1.71 mW | 67.26 mW, 1.058 mW, 1.92 mW |
| top power, each partition counted at | 107.17 mW, 12.77 mW | 121.90 mW, 14.52 mW |
| static IR drop, partition and top | 0.59%, 0.57% | 0.78%, 0.64% |
| clock latency at SS, partition and top | 181.0 ps, 322.2 ps | 168.8 ps, 301.7 ps |

## Release 1.3

Release 1.3 is the commit whose message begins "Release 1.3: record the
release run of both levels and both revisions", which holds the record of
its run, [runs/release-4.rst](runs/release-4.rst). Its design and flow are
those of commit 7e1e845. Its figures come from run release-4: `make signoff
SIGNOFF_FLAGS=--release` once on a clean checkout of 7e1e845, which built
both levels, revision 2 and revision 3 and ended in SIGNOFF PASS for all
five configurations with the release bars, and passed the flat timing of
the three revisions, the project's own checks and the long windows on the
base and on revision 3; `make handoff handoff-boundary` then built revision
3's views of both levels from the same layouts. The sign-off record that the
release bars compare against (`runs/signoff.csv`) holds record-3's rows for
the base and revision 2 and record-4's for revision 3. The first run of
087abdf failed when three tops' sign-offs at once ran the machine out of
memory; the tops now take turns (run release-4 records it). A later commit
(the one after the release commit) shares the GDS recipes between the
levels and revisions; rebuilt with it, all five GDS equal release-4's in
content by KLayout's layout comparison, their date stamps aside.

Release 1.3 handed off revision 3 at 1.06 GHz alone, in `build/handoff`
under the names `tdc_partition` and `tdc_top`; release 1.4 hands off the same
views beside the 1.2 GHz grade's. Release 1.3's five final layouts rebuild
from later commits as released: `make check-released-layouts` compares each
DEF's SHA-1 and each GDS without its date stamps with
[runs/release-1.3.digest](runs/release-1.3.digest), and run release-6 found
all ten the same.

Release 1.3 adds revision 3, a metal-only change of both levels on release
1.2's layouts, which the release run rebuilt byte for byte. The base and
revision 2 did not change but for the power at which the tops count each
partition. Figures of 1.2 come from run release-3, those of 1.3 from run
release-4.

| figure | release 1.2 (release-3) | release 1.3, base and revision 2 (release-4) | release 1.3, revision 3 (release-4) |
|---|---|---|---|
| partition setup, hold | +64.8 ps, +4.6 ps | +64.8 ps, +4.6 ps | +64.8 ps, +4.3 ps |
| top setup, hold | base +180.6 ps, +4.5 ps; revision 2 +180.6 ps, +4.4 ps | the same | +180.6 ps, +4.4 ps |
| flat setup, hold (`func`) | base +57.9 ps, +4.1 ps; revision 2 +57.9 ps, +4.1 ps | base +57.9 ps, +4.1 ps; revision 2 +57.9 ps, +4.1 ps | +57.9 ps, +4.2 ps |
| flat setup, hold (`shift`) | base +4041.0 ps, +4.1 ps; revision 2 +4040.6 ps, +4.1 ps | base +4041.0 ps, +4.1 ps; revision 2 +4040.6 ps, +4.1 ps | +4039.5 ps, +4.2 ps |
| ECO, frozen figures | revision 2: no cell added, removed, resized or moved; 40 nets routed again (at most 40); base layers, ports, pins, pin order, outline, clock tree and V4 to M9 unchanged | the same | partition: no cell added, removed, resized or moved; 59 nets routed again (at most 59); base layers, ports, pins, pin order, outline, clock tree and V5 to M9 unchanged; abstract equal to the base's. Top: the same on revision 2's layout, 9 nets (at most 9), V4 to M9 unchanged |
| spare gates taken and left | partition 0 taken, 198 left; top 18 taken, 202 left (48 by the register file) | the same | partition 24 taken (3 in each channel), 174 left (19 in each channel, 22 by the calibrator); top 17 taken, 203 left (49 by the register file, 22 by the APB interface) |
| SLVT cells, hold cells | partition 179, 682; top 116, 27 | the same | the same |
| partition power, leakage, clock power | 59.49 mW, 1.056 mW, 1.71 mW | the same | 59.49 mW, 1.056 mW, 1.71 mW |
| top power (partitions at their own run's figure), top's own leakage | 108.37 mW at 12.92 mW a partition, 0.025 mW | 107.17 mW at 12.77 mW a partition, 0.025 mW | 107.17 mW, 0.025 mW |
| static IR drop | partition 0.59%, top 0.57% | partition 0.59%, top 0.57% | partition 0.59%, top 0.57% |
| partition clock buffers, skew at SS | 355, 15.8 ps | the same | 355, 15.8 ps |

## Release 1.2

Release 1.2 is the commit whose message begins "Release 1.2: record the
release run of both levels and revision 2" (87970e6), which holds the record
of its run, [runs/release-3.rst](runs/release-3.rst). Its design and flow are
those of commit 2dce6dd. Its figures come from run release-3: `make
signoff SIGNOFF_FLAGS=--release` once on a clean checkout of 2dce6dd,
which built both levels and revision 2 and ended in SIGNOFF PASS for all
three with the release bars, and passed the flat timing of both revisions,
the project's own checks and the long windows; `make handoff
handoff-boundary` then built the hand-off views, revision 2's top beside the
partition, from the same layouts. The sign-off record that the release bars
compare against (`runs/signoff.csv`) was written by run record-3 on the same
layouts.

The hand-off views are built, not committed: `make handoff` writes the GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of the
partition and of revision 2's top, with a manifest of the layouts and
commit, into `build/handoff`, and `make handoff-boundary` times the models
at their pins beside the routed blocks in both modes, and fails where a
model is more than 2 ps kinder or 10 ps tighter than its block, or where
either has negative slack. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 is the commit whose message begins "Release 1.1: record the
release run of both levels" (59699b0), which holds the record of its run,
[runs/release-2.rst](runs/release-2.rst). The repository carries no tags: a
release is known by its commit message and its run record. Its design and
flow are those of commit cf6248b. Its figures come from run release-2:
`make signoff SIGNOFF_FLAGS=--release` once on a clean checkout of cf6248b,
which ended in SIGNOFF PASS at both levels with the release bars, and passed
the flat timing, the project's own checks and the long windows; `make handoff
handoff-boundary` then built the hand-off views from the same layouts. The
sign-off record that the release bars compare against (`runs/signoff.csv`)
was written by run record-2 on the same layouts. Commit e432ebc later moved
three pieces of flow code that both levels repeated into `flow/lib`;
rebuilt from scratch after it, both final DEFs, both ECO reports, the SS and
FF models and the boundary report were byte-identical to release-2's.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0: record the
release run of both levels" (37d657b), which holds the record of its run,
[runs/release-1.rst](runs/release-1.rst). Its design and flow are those of
commit f483b89, and its figures come from run release-1, `make signoff
SIGNOFF_FLAGS=--release` once on a clean checkout of commit ef875a8 (the same
design and flow). It stays buildable from its commit: a clean clone of
37d657b rebuilt both levels with release-1's cell counts (partition 15,672
placed, 2,835 SLVT, 2,843 hold cells; top 16,024 placed, 346 SLVT), and the
sign-off's power check there gave release-1's 60.0 mW and 111.1 mW and its
drop check the top's 0.66%.

## Using the repository

The function is specified in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst), each
with a section on what revisions 2 and 3 change and with every figure given
in time for both grades. The floorplan, the port budgets of both grades, the
bus plan and the partition's flow, with revision 3's change and the 1.2 GHz
grade, are in [doc/floorplan.rst](doc/floorplan.rst),
[doc/budgets.rst](doc/budgets.rst), [doc/bus_plan.rst](doc/bus_plan.rst)
and [doc/partition_layout.rst](doc/partition_layout.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).

The test command, which CI runs on every landing, is

    make ci

It runs the unit benches on the base and on revision 3's copy of the
sources, the sign-off command's function checks (bench, coverage and mutants
of the base top and of revision 3's top; lock, design and bench of both
partitions, of revision 2's top and of the 1.2 GHz grade's top; lock and
design of the grade's partition), the partition flow through placement with
its floorplan, SLVT, equivalence and early sign-off checks, the grade's
partition through placement with its floorplan and early checks and its
netlist proved equal to revision 3's RTL, and the top's placement with its
floorplan and early sign-off checks and the grade top's early checks. It
maps revision 2's change onto the placed top's spare cells and revision 3's
changes onto the placed partition and onto that top, and proves each equal
to its patched RTL, with a case of each proof failing on a swapped bit.

`make signoff` rebuilds every layout from a clean checkout to GDS: the base
levels through the ECO stage on each routed database (`make eco`, `make
top-eco`), revision 2 on the base top (`make revision2`), revision 3 on the
base partition and on revision 2's top (`make revision3`), and the 1.2 GHz
grade's levels (`make fast-layouts`, which runs `make GRADE=fast`). It checks
that release 1.3's five final DEFs rebuild byte for byte and their GDS in
content (`make check-released-layouts`, against
[runs/release-1.3.digest](runs/release-1.3.digest)), and shows that check
failing on a changed DEF. It then runs the sign-off of the three partitions
side by side, and of the four tops in turn after them:
`signoff/tdc_partition.toml`, `tdc_partition_rev3.toml`,
`tdc_partition_fast.toml`, `tdc_top.toml`, `tdc_top_rev2.toml`,
`tdc_top_rev3.toml` and `tdc_top_fast.toml`, the revisions with their frozen
checks, goals and faults. Each top is followed by the project's own checks
on its layouts with its own partition's files: scan shift, four-state, SLVT,
floorplan, flat timing, the partition power that the top counts and the
workload on both levels' final netlists together; the wiring comparison of
each ECO with its starting layout; for revision 3 also the abstract and
timing model comparisons with the base partition, the failing cases of the
ECO's hold gate and clock spacing check, the proofs and the unit benches on
its sources; and the long windows on the base, on revision 3 and on the
1.2 GHz grade. `make mutant-proofs`, outside CI, runs the proofs behind the
surviving mutants.

`make GRADE=fast TARGET` runs any layout or check target on the 1.2 GHz
grade: its settings are `flow/tdc_partition/fast.tcl` and
`flow/tdc_top/fast.tcl`, its design files `designs/tdc_partition_fast.json`
and `designs/tdc_top_fast.json`, and its build folders
`build/tdc_partition_fast` and `build/tdc_top_fast`. The constraints are one
set for both grades: they read the core period from `CORE_PERIOD` (943 ps
without it), which the grade's settings and sign-off modes give as 833 ps,
and a make without `GRADE` takes it out of its recipes' environment.

`make handoff` builds the hand-off views of both grades, each in folders and
under names of its own, into `build/handoff`:

| grade | folders and names | layouts | period in `func.sdc` |
|---|---|---|---|
| 1.06 GHz, revision 3 | `tdc_partition`, `tdc_top` | `build/tdc_partition_rev3`, `build/tdc_top_rev3` | 943 ps |
| 1.2 GHz, revision 3 | `tdc_partition_fast`, `tdc_top_fast` | `build/tdc_partition_fast`, `build/tdc_top_fast` | 833 ps |

Each folder holds the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
a `func.sdc` and a `shift.sdc` that set the grade's period and read the
shared constraints copied beside them, and a manifest that gives the grade,
its period, the revision and the SHA-1 of every file. The 1.2 GHz grade's
views name its own cells, and its top places `tdc_partition_fast`. `make
check-handoff-grades` fails where one grade's views name a cell of the other
or its constraints give another period, and `make handoff-boundary` times
each grade's models beside its own routed blocks at its own period.
`HANDOFF_PARTITION=build/tdc_partition` with `HANDOFF_TOP=build/tdc_top_rev2`
hands off revision 2 at 1.06 GHz, and with `HANDOFF_TOP=build/tdc_top` the
base. [doc/integration.rst](doc/integration.rst) tells the chip's integrator
how to use them. `make picture` and `make top-picture` (each also with
`GRADE=fast`), `make revision3-pictures` and `make top-congestion` need
ImageMagick's `convert`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make mutant-proofs` needs SBY, Yosys
with its slang frontend, Yices and ABC. Synthesis, layout, simulation and the
equivalence proof use the tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which step each one runs.
