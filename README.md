# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight mirrored
copies of one hardened partition (`tdc_partition`: eight channels, eight
32 x 46 SRAMs and a shared calibrator) around a spine in the top (`tdc_top`),
which holds the row stations, the north output bank, the APB registers, the
wrap-error counters and the shot time base. Both levels carry spare cells for
changes in metal. The design comes in three revisions: revision 1 is the
base; revision 2, which refuses writes to `ID` and `STATUS` and reads a new
`ID`, is a metal-only ECO on the base top's layout; revision 3 keeps it and
checks the counts of each hit only from bins 6 and 22 on, as a metal-only ECO
on the base partition's layout and on revision 2's top, with `ID` reading
0x7DC0_0003. The hand-off views are those of revision 3 of both levels.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

*The base top as laid out, drawn by `make top-picture` from the layouts of
commit b8f27ce, which run release-3 built again byte for byte. The eight partitions are blue and the
channels between them black. Wires are drawn on M4 (yellow), M5 (red), M6
(cyan) and M7 (orange), so the spine buses run north in the middle column and
cross the 40 um keep-out beside row 3 on M7 alone, which fills it orange. The
top's own flops are green, and a white cross marks each of the 20 spare-cell
groups, six of them by the register file. The pin markers on the west and
east edges are the raw hits. Rulers give the keep-out's height, the channel
above `u_partition_e3` and that partition's spine pin band. The power grid,
fill and the layers below M4 are left out. The partition's own picture, with
its SRAMs, cells and spare groups, is in
[doc/partition_layout.rst](doc/partition_layout.rst).*

## Targets and results

Figures come from run release-4, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 7e1e845, where both levels and both revisions of
each ended in SIGNOFF PASS with the release bars; this is release 1.3 (see
[Release 1.3](#release-13)). The last column names the run, and
[runs/runs.rst](runs/runs.rst) lists every run with its record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps, 30/8 ps uncertainty, 5% OCV | partition setup +64.8 ps, hold +4.6 ps, revision 3 +64.8 ps, +4.3 ps; base top +180.6 ps, +4.5 ps; revision 2 +180.6 ps, +4.4 ps; revision 3 +180.6 ps, +4.4 ps, with the partitions through their timing views | release-4 |
| flat timing across both levels | met | base `func` +57.9 ps, +4.1 ps, `shift` +4041.0 ps, +4.1 ps; revision 2 `func` +57.9 ps, +4.1 ps, `shift` +4040.6 ps, +4.1 ps; revision 3 `func` +57.9 ps, +4.2 ps, `shift` +4039.5 ps, +4.2 ps, on sign-off's extraction | release-4 |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on the final netlists of every level and revision (gate simulation) | release-4, bench `workload` |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6) | release-4, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops | release-4, bench `workload` |
| partition size | planned at the RTL freeze about 11,200 cells (limit 22,400), 8 SRAMs | 11,193 cells after synthesis, 13,899 placed with 234 spare cells, 8 SRAMs | release-4 |
| top's own size | planned about 9,400 (limit 18,800) | 9,366 cells after synthesis, 16,867 placed with 260 spare cells | release-4 |
| whole design | first estimate about 206,000 cells; planned about 99,000, 64 SRAMs | 98,827 cells after synthesis, 64 SRAMs | release-4 |
| partition outline and use | 5:4 wide, 52% of the synthesized area, at most 5,200 um2 | 80.352 x 64.26 um (1.250, 5,163.4 um2), 52.2% at synthesis, 63.1% routed | release-4 |
| top outline | about 3:2 tall, at most 69,000 um2 | 214.272 x 321.3 um (1.500, 68,846 um2), 63.3% of the top's rows routed | release-4 |
| keep-out | 40 um over the spine, beside row 3 | y = 119.3 to 159.3 um, flush with row 3's north edge; only M7 crosses | release-4, top floorplan check |
| channels between partitions | at most 12 um | 11.34 um | top floorplan check |
| SLVT share | at most 35% | partition 1.3% (179 cells), top's own cells 0.7% (116), the same in every revision | release-4, own check |
| static IR drop | 1% partition, 2% top | partition 0.59%, revision 3 0.59%; base top 0.57%, revision 2 0.57%, revision 3 0.57% (partitions at their own run's power, SRAMs at the specified 1.0 mW) | release-4 |
| power on the workload | reported | partition 59.49 mW (54.71 mW in the SRAM abstract, leakage 1.056 mW), revision 3 59.49 mW; base top 107.17 mW with each partition at 12.77 mW, revision 2 107.17 mW, revision 3 107.17 mW | release-4 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | release-4 |
| DRC | clean | 0 judged markers at both levels and in both revisions; the deck ran on a sample of windows, see below | release-4 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit, see below | release-4 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% everywhere; of the draws, 100% and 90% for each top, 97% and 95% for each partition | release-4 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap, in the long runs on the base and on revision 3 | release-4, bench-2 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations, for every revision | release-4, own check |
| sign-off | SIGNOFF PASS at every level | PASS for `tdc_partition`, `tdc_partition_rev3`, `tdc_top`, `tdc_top_rev2` and `tdc_top_rev3`, all with `--release` | release-4 |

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

## Release 1.3 against 1.2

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

## Closed and open

Both levels are signed off in every revision: release-4 ended in
SIGNOFF PASS for `tdc_partition`, `tdc_partition_rev3`, `tdc_top`,
`tdc_top_rev2` and `tdc_top_rev3` with the release bars, on layouts built
from a clean checkout. Revision 3 passed the frozen checks against the base
partition's final layout and revision 2's (base layers, ports, pins and
their order, outline, clock tree, and every layer above the touched nets'),
its goals of no cell added, removed, resized or moved and at most 59 and 9
nets routed again, and each of four faults (the old window, ID 0x7DC0_0002,
and each window boundary one bin early and one bin late) failed its bench in
both configurations. The levels check of revision 3's top read revision 3's
partition run. The flat timing across both levels meets in both modes for
all three revisions, and the project's own checks pass on the final layouts
of each, each top with its own partition's files: the scan shift through all
8 partition chains and all 9 top chains in both partition orientations, the
four-state check of the control outputs after reset, the SLVT share, the
floorplan checks and the partition power that each top counts (within 1% of
its partition's run). For the ECOs the wiring comparison with the starting
layout passes (only the touched nets differ), and for revision 3 the
partition's abstract equals the base's, every port arc of its models lies
within 5 ps of the base's, its route passed the hold gate (worst +19.5 ps at
FF through a rerouted net, on channel 5's SRAM write address, in the block
and flat) and the clock rule's spacing, and both levels' changes are proved
equal to the RTL. The long windows passed on the base and on revision 3.
`make handoff handoff-boundary` built revision 3's views of both levels
from the same layouts, with every model within +1.7 and -1.5 ps of its
routed block. After the run, `make -q` of the base top's and revision 2's
final databases found nothing to rebuild. No sign-off item is open; `signoff/pending` holds the two rows of the project's
own for the partition's clock tree (below).

These points differ from the plan or are weak, and are stated in the
documents:

* Two targets of the partition's clock tree are missed after three attempts
  each (runs partition-clock-6 and partition-clock-8), in every revision: it
  has 355 buffers against at most 254, and 15.8 ps of skew at SS against at
  most 12 ps (10.3 ps in release 1.1). Its other targets are met: no SLVT
  buffer (at most 100) and 1.71 mW of clock power (at most 1.86 mW). With
  the spare cells in the placement, the tree builder puts a buffer under
  many of the 64 clock gates ahead of their leaves; on release 1.1's
  placement the same bounds gave 241 buffers and 11.0 ps. A 35 um leaf bound
  gives 235 buffers but more skew. Sizing the leaves on the global routes,
  with the SRAM clock pins left out, brought the skew from 16.3 to 15.8 ps;
  with the SRAM clocks in it reached 12.2 ps on one layout and cost an SRAM's
  write data its hold margin on another (+1.6 ps).
* The top's clock skew at SS is 17.1 ps (13.7 ps in 1.1); the sign-off's
  clocks check passes.
* Hold is the thinnest margin: +4.6 ps in the partition at FF (+4.3 ps in
  revision 3, on a FIFO entry's path away from the change, moved by the
  rerouted nets' coupling), +4.5 ps at the base top, +4.4 ps at revisions 2
  and 3, +4.1 ps (+4.2 ps in revision 3) flat, against the target of +3 ps.
* The held-net route of an ECO routes each touched net whole, so the tapped
  `bin` nets lost their old wiring; the hold gate on every endpoint through
  them stands for keeping it. The gate times the flow's extraction, and the
  SRAM has a typical-only view, so its SRAM figures are estimates.
* Channel 5's window gate comes from its second spare group, because the
  router left the first group's nearest NAND2 with end-of-line spacing
  faults at its output pin.
* The two revisions' netlists are simulated together only by the scan shift
  and the four-state check; the sign-off's gate simulation runs each level's
  netlist with the other level as RTL.
* Revision 2's and revision 3's mutant draws and coverage do not reach their
  changes; faults in their configurations, which must fail the bench, stand
  in for them (three and four). CI runs revision 3's top bench, coverage and
  mutants, revision 2's and revision 3's partition's lock, design and bench,
  and proves both revisions' gate-level changes on the placed levels; the
  faults, gate simulations, revision 2's coverage and mutants and the layout
  checks run only in `make signoff`.
* The design is smaller than the first estimates (11,193 cells a partition
  against 24,000, 98,827 in all against 206,000), with `FIFO_DEPTH` at 8,
  the largest allowed. The planned sizes were set to the measured ones at the
  freeze, and nothing was added to reach a size.
* The output bank stands clear of the spine's north 21.6 um and the core
  clock's root is held above y = 43.2 um, because the bumps leave the north
  edge 42 um from VDD and the south edge 48 um from VSS (run record-2).
* The top's IR drop counts each partition with its SRAMs at the 1.0 mW that
  the specification assumes, not at the SRAM abstract's own power.
* The SRAM has only a typical timing view, so the read-modify-write loop
  figures, the power and the IR drop are estimates.
* The kit has no LVS deck and no antenna rules, and DRC runs on a sample of
  windows (see above).
* Four mutants of the base survive, with both bars met (run bench-2), and
  the same four in revision 3: in the partition a FIFO entry's clock-gate
  enable and the phase decoder's `bin_valid` that lose their reset, which no
  output can show; in the top the core reset synchronizer's first stage
  without a reset, which only moves the release by one edge that the
  specification does not fix, and the APB write-data enable inverted, which
  shows only with `apb_pclk` faster than `clk`. `make mutant-proofs` proves
  these reasons with SBY on the modules concerned (run proofs-1,
  [runs/proofs-1.rst](runs/proofs-1.rst)).
* The models' drive correction holds for the `BUFx4` driver that the
  constraints assume at every input ([doc/integration.rst](doc/integration.rst)).
* CI (`.ci/run` on a clean clone with an empty home) passed its 10 steps in
  15 min 33 s on 7e1e845 with the machine otherwise idle (the base top's
  function checks 721 s and the base partition's bench 210 s in one chain,
  revision 3's top function checks 718 s, the placement, proofs and the
  other benches 707 s) and in 14 min 26 s on cb90c8b, and in 24 min 4 s on 087abdf
  beside the release run's sign-off of three tops, which is over the aim of
  20 minutes; revision 3's top function checks (933 s) and its partition's
  bench (509 s) then ran in one chain, and the partition's bench now follows
  the placement steps. To stay near 20 minutes CI leaves to `make signoff`
  the routed layouts, the whole sign-off of each configuration, the
  revisions' faults and gate simulations, revision 2's coverage and mutants,
  the own checks on the final layouts and the long windows.

A sign-off item that fails in a later run goes into `tb/pending`, a row
each, with its figure and cause, and the design is not signed off while such
a row stands. A target of the project's own that stays missed stands in
`signoff/pending` under a key without a colon.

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

The hand-off views are built, not committed: `make handoff` writes the GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of
revision 3's partition and top, with a manifest of the layouts (with their
SHA-1, the partition's GDS among them) and commit, into `build/handoff`, and
`make handoff-boundary` times the models at their pins beside the routed
blocks in both modes, and fails where a model is more than 2 ps kinder or
10 ps tighter than its block, or where either has negative slack. To hand
off revision 2 instead, set `HANDOFF_PARTITION=build/tdc_partition
HANDOFF_TOP=build/tdc_top_rev2`; for the base, `HANDOFF_TOP=build/tdc_top`.
The integration notes are in [doc/integration.rst](doc/integration.rst).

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
with a section on what revisions 2 and 3 change. The floorplan, the port
budgets, the bus plan and the partition's flow, with revision 3's change, are
in [doc/floorplan.rst](doc/floorplan.rst), [doc/budgets.rst](doc/budgets.rst),
[doc/bus_plan.rst](doc/bus_plan.rst) and
[doc/partition_layout.rst](doc/partition_layout.rst), and the review of the
plan is in [doc/design_review.rst](doc/design_review.rst).

The test command, which CI runs on every landing, is

    make ci

It runs the unit benches on the base and on revision 3's copy of the
sources, the sign-off command's function checks (bench, coverage and mutants
of the base top and of revision 3's top; lock, design and bench of both
partitions and of revision 2's top), the partition flow through placement
with its floorplan, SLVT, equivalence and early sign-off checks, and the
top's placement with its floorplan and early sign-off checks. It maps
revision 2's change onto the placed top's spare cells and revision 3's
changes onto the placed partition and onto that top, and proves each equal
to its patched RTL, with a case of each proof failing on a swapped bit.

`make signoff` rebuilds every layout from a clean checkout to GDS, through
the ECO stage on each routed database (`make eco`, `make top-eco`), revision
2 on the base top (`make revision2`) and revision 3 on the base partition and
on revision 2's top (`make revision3`). It then runs the sign-off of both
partitions side by side, and of the three tops side by side after them:
`signoff/tdc_partition.toml`, `tdc_partition_rev3.toml`, `tdc_top.toml`,
`tdc_top_rev2.toml` and `tdc_top_rev3.toml`, the revisions with their frozen
checks, goals and faults. Each top is followed by the project's own checks on
its layouts with its own partition's files: scan shift, four-state, SLVT,
floorplan, flat timing and the partition power that the top counts; the
wiring comparison of each ECO with its starting layout; for revision 3 also
the abstract and timing model comparisons with the base partition, the
failing cases of the ECO's hold gate and clock spacing check, the proofs and
the unit benches on its sources; and the long windows on the base and on
revision 3. `make mutant-proofs`, outside CI, runs the proofs behind the
surviving mutants.

`make handoff` builds the hand-off views of revision 3's partition and top
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode,
with a manifest) into `build/handoff`, and `make handoff-boundary` times the
models beside their routed blocks. `HANDOFF_PARTITION=build/tdc_partition`
with `HANDOFF_TOP=build/tdc_top_rev2` hands off revision 2, and with
`HANDOFF_TOP=build/tdc_top` the base. [doc/integration.rst](doc/integration.rst)
tells the chip's integrator how to use them. `make picture`, `make
top-picture` and `make top-congestion` need ImageMagick's `convert`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make mutant-proofs` needs SBY, Yosys
with its slang frontend, Yices and ABC. Synthesis, layout, simulation and the
equivalence proof use the tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which step each one runs.
