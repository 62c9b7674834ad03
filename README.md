# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight mirrored
copies of one hardened partition (`tdc_partition`: eight channels, eight
32 x 46 SRAMs and a shared calibrator) around a spine in the top (`tdc_top`),
which holds the row stations, the north output bank, the APB registers, the
wrap-error counters and the shot time base. Both levels carry spare cells for
changes in metal. The top comes in two revisions: revision 1 is the base, and
revision 2, which refuses writes to `ID` and `STATUS` and reads a new `ID`,
is a metal-only ECO on the base top's layout. The hand-off views are those of
revision 2.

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

Figures come from run release-3, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 2dce6dd, where both levels and revision 2
ended in SIGNOFF PASS with the release bars; this is release 1.2 (see
[Release 1.2](#release-12)). The last column names the run, and
[runs/runs.rst](runs/runs.rst) lists every run with its record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps, 30/8 ps uncertainty, 5% OCV | partition setup +64.8 ps, hold +4.6 ps; base top +180.6 ps, +4.5 ps; revision 2 +180.6 ps, +4.4 ps, with the partitions through their timing views | release-3 |
| flat timing across both levels | met | base `func` +57.9 ps, +4.1 ps; `shift` +4041.0 ps, +4.1 ps; revision 2 `func` +57.9 ps, +4.1 ps, `shift` +4040.6 ps, +4.1 ps, on sign-off's extraction | release-3 |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on the final netlists of both levels and revision 2 (gate simulation) | release-3, bench `workload` |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6) | release-3, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops | release-3, bench `workload` |
| partition size | planned at the RTL freeze about 11,200 cells (limit 22,400), 8 SRAMs | 11,193 cells after synthesis, 13,899 placed with 234 spare cells, 8 SRAMs | release-3 |
| top's own size | planned about 9,400 (limit 18,800) | 9,366 cells after synthesis, 16,867 placed with 260 spare cells | release-3 |
| whole design | first estimate about 206,000 cells; planned about 99,000, 64 SRAMs | 98,827 cells after synthesis, 64 SRAMs | release-3 |
| partition outline and use | 5:4 wide, 52% of the synthesized area, at most 5,200 um2 | 80.352 x 64.26 um (1.250, 5,163.4 um2), 52.2% at synthesis, 63.1% routed | release-3 |
| top outline | about 3:2 tall, at most 69,000 um2 | 214.272 x 321.3 um (1.500, 68,846 um2), 63.3% of the top's rows routed | release-3 |
| keep-out | 40 um over the spine, beside row 3 | y = 119.3 to 159.3 um, flush with row 3's north edge; only M7 crosses | release-3, top floorplan check |
| channels between partitions | at most 12 um | 11.34 um | top floorplan check |
| SLVT share | at most 35% | partition 1.3% (179 cells), top's own cells 0.7% (116) | release-3, own check |
| static IR drop | 1% partition, 2% top | partition 0.59%; top 0.57%, revision 2 0.57% (partitions at their own power, SRAMs at the specified 1.0 mW) | release-3 |
| power on the workload | reported | partition 59.49 mW (54.71 mW in the SRAM abstract, leakage 1.056 mW), top 108.37 mW with each partition at 12.92 mW, revision 2 108.37 mW | release-3 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | release-3 |
| DRC | clean | 0 judged markers at both levels and in revision 2; the deck ran on a sample of windows, see below | release-3 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit, see below | release-3 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 100% and 90% of the top's draw, 97% and 95% of the partition's, 100% and 90% of revision 2's | release-3 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap, in the long runs | release-3, bench-2 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations, for both revisions | release-3, own check |
| sign-off | SIGNOFF PASS at every level | partition PASS, top PASS, revision 2 PASS, all with `--release` | release-3 |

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

## Release 1.2 against 1.1

Release 1.2 gives both levels spare cells, builds the partition's clock tree
of LVT cells to a derived plan, and adds revision 2 of the top as a
metal-only ECO on the base top. The function of the base did not change.
Figures of 1.1 come from run release-2, those of 1.2 from run release-3.

| figure | release 1.1 (release-2) | release 1.2, base (release-3) | release 1.2, revision 2 (release-3) |
|---|---|---|---|
| spare cells | none | partition 234 in 18 groups (1.7% of placed cells, 26.2 um2), top 260 in 20 groups (1.5%, 29.2 um2) | the base's; 18 spare gates in use |
| partition clock buffers, SLVT among them | 405, 405 | 355, 0 (targets at most 254, at most 100) | the base's partition |
| partition clock power, skew at SS | 1.89 mW, 10.3 ps | 1.71 mW, 15.8 ps (targets at most 1.86 mW, at most 12 ps) | the base's partition |
| SLVT cells, partition and top | 585, 143 | 179, 116 | 179, 116 |
| hold cells, partition and top | 446, 36 | 682, 27 | 682, 27 |
| partition leakage, total power | 1.08 mW, 59.6 mW | 1.056 mW, 59.49 mW | the base's partition |
| top power (partitions at 12.92 mW), top's own leakage | 108.4 mW, 0.025 mW | 108.37 mW, 0.025 mW | 108.37 mW, 0.025 mW |
| partition setup, hold | +69.4 ps, +4.0 ps | +64.8 ps, +4.6 ps | the base's partition |
| top setup, hold | +140.8 ps, +5.2 ps | +180.6 ps, +4.5 ps | +180.6 ps, +4.4 ps |
| flat setup, hold (`func`) | +69.4 ps, +4.9 ps | +57.9 ps, +4.1 ps | +57.9 ps, +4.1 ps |
| static IR drop | partition 0.54%, top 0.60% | partition 0.59%, top 0.57% | 0.57% |
| ECO, frozen figures | no ECO | no ECO | no cell added, removed, resized or moved; 40 nets routed again (goal at most 40); base layers, ports, pins, pin order, outline, clock tree and V4 to M9 unchanged |

The spares' leakage by the Liberty tables at TT is about 0.13 uW in the
partition and 0.14 uW in the top, within the rounding of the power figures.
The partition's leakage and power are below 1.1's with the spares in; the
top's are at 1.1's.

## Closed and open

Both levels and revision 2 are signed off: release-3 ended in SIGNOFF PASS
for `tdc_partition`, `tdc_top` and `tdc_top_rev2` with the release bars, on
layouts built from a clean checkout. Revision 2 passed the frozen check
against the base top's final layout (base layers, ports, pins and their
order, outline, clock tree, and every layer from V4 up) and its goals of no
cell added, removed, resized or moved and at most 40 nets routed again, and
each of three faults that undo a part of its change failed its bench. The
flat timing across both levels meets in both modes for both revisions, and
the project's own checks pass on the final layouts of both: the scan shift
through all 8 partition chains and all 9 top chains in both partition
orientations, the four-state check of the control outputs after reset, the
SLVT share and the floorplan checks, and for revision 2 the comparison of
its wiring with the base (only the 40 changed nets differ) and the wiring
check of its route. The long windows passed on the base RTL. `make handoff handoff-boundary`
built the views of the partition and of revision 2's top from the same
layouts, with every model within +2 and -10 ps of its routed block. The RTL
of the base is frozen at commit 097cdaf; revision 2 is the patch in `eco/`.
No sign-off item is open. `signoff/pending` holds two rows of the
project's own, for the partition's clock buffer count and skew that stay
missed (below). They were added after run release-3; the partition's whole
sign-off with `--release` on the same layout, with the rows in place, ended
in SIGNOFF PASS again (development build, commit 9cb429f).

These points differ from the plan or are weak, and are stated in the
documents:

* Two targets of the partition's clock tree are missed after three attempts
  each (runs partition-clock-6 and partition-clock-8): it has 355 buffers
  against at most 254, and 15.8 ps of skew at SS against at most 12 ps
  (10.3 ps in release 1.1). Its other targets are met: no SLVT buffer (at
  most 100) and 1.71 mW of clock power (at most 1.86 mW). With the spare
  cells in the placement, the tree builder puts a buffer under many of the 64
  clock gates ahead of their leaves; on release 1.1's placement the same
  bounds gave 241 buffers and 11.0 ps. A 35 um leaf bound gives 235 buffers
  but more skew. Sizing the leaves on the global routes, with the SRAM clock
  pins left out, brought the skew from 16.3 to 15.8 ps on the release
  layout; with the SRAM clocks in it reached 12.2 ps on one layout and cost
  an SRAM's write data its hold margin on another (+1.6 ps). The count
  changes in steps with small changes of the placement, so a different
  placement may meet both.
* The top's clock skew at SS is 17.1 ps (13.7 ps in 1.1); the sign-off's
  clocks check passes.
* Hold is the thinnest margin: +4.6 ps in the partition at FF, +4.5 ps at the
  base top, +4.4 ps at revision 2, +4.1 ps flat, against the target of +3 ps.
* The partitions count in the top's power at release 1.1's 12.92 mW each;
  this partition gives 12.77 mW, so the top's figure is about 1.2 mW high.
* Revision 2's mutant draw and coverage do not reach its change (no mutant
  falls on the new error term or the ID value); three faults in its
  configuration, which must fail the bench, stand in for them. CI runs the
  revision's bench, coverage and mutants and proves its gate-level change on
  the placed top; the faults, its gate simulation and its layout checks run
  only in `make signoff`.
* The long windows (W = 17 to 20) run on the base RTL alone, not on
  revision 2's, which differs only in the answers to `ID` and `STATUS`.
* The ECO route holds the clock nets as special wiring, which carries no
  non-default rule; obstructions grown by the rule's extra spacing stand in
  for it. That spacing was counted once on the revision's layout by a script
  outside the flow, not by a check of the flow.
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
* Four mutants of the base survive, with both bars met (run bench-2): in the
  partition a FIFO entry's clock-gate enable and the phase decoder's
  `bin_valid` that lose their reset, which no output can show; in the top the
  core reset synchronizer's first stage without a reset, which only moves the
  release by one edge that the specification does not fix, and the APB
  write-data enable inverted, which shows only with `apb_pclk` faster than
  `clk`. `make mutant-proofs` proves these reasons with SBY on the modules
  concerned (run proofs-1, [runs/proofs-1.rst](runs/proofs-1.rst)).
* The models' drive correction holds for the `BUFx4` driver that the
  constraints assume at every input ([doc/integration.rst](doc/integration.rst)).
* CI (`.ci/run` on a clean clone with an empty home) passed its six steps in
  12 min 46 s on commit 7466075 with the machine otherwise idle: the
  revision's function checks took 631 s, in parallel with the base top's
  591 s, which the partition's 175 s followed. Beside sign-off runs it took
  13 min 26 s (b8f27ce), 17 min 22 s (e718881) and 12 min 44 s (9cb429f,
  after the shared proof recipe and the pending rows). To stay near
  20 minutes CI leaves to `make signoff` the routed layouts, the whole
  sign-off of each configuration, the revision's faults and gate
  simulation, the own checks on the final layouts and the long windows.

A sign-off item that fails in a later run goes into `tb/pending`, a row
each, with its figure and cause, and the design is not signed off while such
a row stands. A target of the project's own that stays missed stands in
`signoff/pending` under a key without a colon.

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
with a section on what revision 2 changes. The floorplan, the port budgets,
the bus plan and the partition's flow are in
[doc/floorplan.rst](doc/floorplan.rst), [doc/budgets.rst](doc/budgets.rst),
[doc/bus_plan.rst](doc/bus_plan.rst) and
[doc/partition_layout.rst](doc/partition_layout.rst), and the review of the
plan is in [doc/design_review.rst](doc/design_review.rst).

The test command, which CI runs on every landing, is

    make ci

It runs the unit benches, the sign-off command's function checks on both
levels and on revision 2's patched copy (bench, coverage and mutants), the
partition flow through placement with its floorplan, SLVT, equivalence and
early sign-off checks, and the top's placement with its floorplan and early
sign-off checks, with revision 2's change mapped onto the placed top's spare
cells and proved equal to the patched RTL. `make signoff` rebuilds both
levels from a clean checkout to GDS, through the ECO stage on each routed
database (`make eco`, `make top-eco`), and runs the whole sign-off of the
partition, then of the top, then the project's own scan shift, four-state,
SLVT and flat timing checks and the long windows; then it builds revision 2
on the base top (`make revision2 revision2-gds`), runs its sign-off
(`signoff/tdc_top_rev2.toml`, with the frozen check, its goals and three
faults that undo the change) and the same own checks on it, with the
comparison of its wiring against the base. `make mutant-proofs`, outside CI,
runs the proofs behind the surviving mutants. `make handoff` builds the
hand-off views of the partition and of revision 2's top (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode, with a manifest) into
`build/handoff`; `HANDOFF_TOP=build/tdc_top` hands off the base top instead.
[doc/integration.rst](doc/integration.rst) tells the chip's integrator how to
use them. `make picture`, `make top-picture` and `make top-congestion` need
ImageMagick's `convert`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make mutant-proofs` needs SBY, Yosys
with its slang frontend, Yices and ABC. Synthesis, layout, simulation and the
equivalence proof use the tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which step each one runs.
