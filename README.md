# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight mirrored
copies of one hardened partition (`tdc_partition`: eight channels, eight
32 x 46 SRAMs and a shared calibrator) around a spine in the top (`tdc_top`),
which holds the row stations, the north output bank, the APB registers, the
wrap-error counters and the shot time base.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

*The top as laid out, drawn by `make top-picture` from the layouts of run
release-2 (commit cf6248b). The eight partitions are blue and the
channels between them black. Wires are drawn on M4 (yellow), M5 (red), M6
(cyan) and M7 (orange), so the spine buses run north in the middle column and
cross the 40 um keep-out beside row 3 on M7 alone, which fills it orange. The
top's own flops are green, and the pin markers on the west and east edges are
the raw hits. Rulers give the keep-out's height, the channel above
`u_partition_e3` and that partition's spine pin band. The power grid, fill
and the layers below M4 are left out. The partition's own picture, with its
SRAMs and cells, is in [doc/partition_layout.rst](doc/partition_layout.rst).*

## Targets and results

Figures come from run release-2, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit cf6248b, where both levels ended in SIGNOFF PASS
with the release bars; this is release 1.1 (see [Release 1.1](#release-11)).
The last column names the run, and [runs/runs.rst](runs/runs.rst) lists every
run with its record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps, 30/8 ps uncertainty, 5% OCV | partition setup +69.4 ps, hold +4.0 ps; top setup +140.8 ps, hold +5.2 ps, with the partitions through their timing views | release-2 |
| flat timing across both levels | met | `func` setup +69.4 ps, hold +4.9 ps; `shift` +4049.4 ps and +4.9 ps, on sign-off's extraction | release-2 |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on both final netlists (gate simulation) | release-2, bench `workload` |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6) | release-2, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops | release-2, bench `workload` |
| partition size | first estimate about 24,000 cells; planned at the RTL freeze about 11,200 (limit 22,400), 8 SRAMs | 11,193 cells after synthesis (FIFO_DEPTH 8), 13,428 placed, 8 SRAMs | release-2 |
| top's own size | first estimate about 14,000 cells; planned about 9,400 (limit 18,800) | 9,364 cells after synthesis, 16,344 placed with repeaters, port and hold buffers | release-2 |
| whole design | first estimate about 206,000 cells; planned about 99,000, 64 SRAMs | 98,825 cells after synthesis, 64 SRAMs | release-2 |
| partition outline and use | 5:4 wide, 52% of the synthesized area, at most 5,200 um2 | 80.352 x 64.26 um (1.250, 5,163.4 um2), 52.2% at synthesis, 62.8% routed | release-2 |
| top outline | about 3:2 tall, at most 69,000 um2 | 214.272 x 321.3 um (1.500, 68,846 um2), 63.3% of the top's rows routed | release-2 |
| keep-out | 40 um over the spine, beside row 3 | y = 119.3 to 159.3 um, flush with row 3's north edge; only M7 crosses | release-2, top floorplan check |
| channels between partitions | at most 12 um | 11.34 um | top floorplan check |
| SLVT share | at most 35% | partition 4.4% (585 cells), top's own cells 0.9% (143) | release-2, own check |
| static IR drop | 1% partition, 2% top | partition 0.54%; top 0.60% (partitions at their own power, SRAMs at the specified 1.0 mW) | release-2 |
| power on the workload | reported | partition 59.6 mW (54.7 mW in the SRAM abstract, leakage 1.08 mW), top 108.4 mW with each partition at 12.92 mW | release-2 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | release-2 |
| DRC | clean | 0 judged markers at both levels; the deck ran on a sample of windows, see below | release-2 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit, see below | release-2 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 100% and 90% of the top's draw, 97% and 95% of the partition's | release-2 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap, in the long runs | release-2, bench-2 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations | release-2, own check |
| sign-off | SIGNOFF PASS at both levels | partition PASS, top PASS, both with `--release` | release-2 |

What the layout checks compared for this kit, from the sign-off reports'
own notes:

* DRC ran the kit's deck of 258 rules on a sample of windows (36 of 63 in
  the partition, 146 of 726 in the top; `--seed` draws others). Markers in
  rules that stock blocks break too (11 rules and 15,927 markers in the
  partition, 16 rules and 188,071 markers in the top) are not judged. It
  also checks that the GDS holds every wire, via, pin and cell of the
  database.
* LVS: ASAP7 has no LVS deck. The command traced the GDS's metal and vias to
  the cells' pins and checked opens, shorts, port labels, n-well taps and
  shapes on device layers. It extracted no device. The SRAMs are taken as
  their LEF pins, and at the top the partitions are traced to their pins and
  not checked inside.
* Antenna: the kit has no antenna rules, so the check had nothing to judge.

## Release 1.1 against 1.0

Release 1.1 brought the cost of the block down at its causes: `func` holds
`scan_en` at 0 and `shift` times it at 10 ns, so the scan-enable trees are
small LVT cells and no scan flop is swapped to SLVT for its enable; the
chains follow the clock tree's leaves; hold repair uses delay cells at FF;
both flows have an ECO stage on the routed database; the hand-off models are
timed against their routed blocks. The function did not change. Figures of
1.0 come from release-1 and, where release-1 gave no count (hold and SLVT
cells by cause, the top's SLVT and hold cells, leakage), from a rebuild of
its commit 37d657b in a clean clone, whose cell counts, power and drop equal
release-1's (run release-1-rebuild); those of 1.1 come from release-2.

| figure | release 1.0 (release-1) | release 1.1 (release-2) |
|---|---|---|
| partition cells placed | 15,672 | 13,428 |
| partition hold cells (`make partition-costs`) | 2,843: 1,423 between scan flops, 984 on raw hits, 426 register to register, 10 on other inputs | 446: 34, 328, 83, 1 |
| SLVT cells, partition | 2,835 (18.1%): 2,160 swapped by setup repair, 301 in the scan-enable tree, 254 in the clock tree | 585 (4.4%): 93 swapped by setup repair, none in the scan-enable tree, 405 in the clock tree |
| SLVT cells, top's own | 346 (2.2%) | 143 (0.9%) |
| hold cells, top | 46 (16 of them placed by hand on `scan_in` into `u_partition_w3`) | 36 |
| partition leakage, total power | 1.13 mW, 60.0 mW | 1.08 mW, 59.6 mW |
| top's own leakage, total power | 0.031 mW, 111.1 mW (partitions at 13.26 mW) | 0.025 mW, 108.4 mW (partitions at 12.92 mW); the top's own cells 5.0 mW in both |
| utilization routed | partition 66.2%, top 63.3% | partition 62.8%, top 63.3% |
| partition setup, hold | +2.4 ps (`scan_en` at 943 ps), +5.3 ps | +69.4 ps, +4.0 ps |
| top setup, hold | +7.9 ps (`scan_en` at 943 ps), +1.2 ps | +140.8 ps, +5.2 ps |
| flat setup, hold (`func`) | +4.8 ps, +2.1 ps | +69.4 ps, +4.9 ps |
| static IR drop | partition 0.69%, top 0.66% | partition 0.54%, top 0.60% |

Targets of this work: at most 2,000 hold cells in the partition (446), at
most half of 1.0's SLVT cells at each level (585 of 2,835 and 143 of 346),
the partition's leakage under 1.13 mW (1.08 mW), setup at least +5 ps and
hold at least +3 ps at every corner and mode and in the flat timing. All are
met. The partition's hold margin is the thinnest: +4.0 ps at FF, against the
+5.5 ps that the flow's own extraction reads after its ECO stage.

## Closed and open

Both levels are signed off: release-2 ended in SIGNOFF PASS for
`tdc_partition` and `tdc_top` with the release bars, on layouts built from a
clean checkout. The flat timing across both levels meets in both modes, and
the project's own checks pass on the final layouts: the scan shift through
all 8 partition chains and all 9 top chains in both partition orientations,
the four-state check of the control outputs after reset, the SLVT share, the
floorplan checks of both levels and the long windows. `make handoff
handoff-boundary` built the views of both levels from the same layouts, and
every model reads within +2 and -10 ps of its routed block at every pin
group, in both modes at SS and FF. The RTL is frozen at commit 097cdaf. No
item is open in `tb/pending`.

These points differ from the plan or are weak, and are stated in the
documents:

* The design is smaller than the first estimates (11,193 cells a partition
  against 24,000, 98,825 in all against 206,000), with `FIFO_DEPTH` at 8,
  the largest allowed. The planned sizes were set to the measured ones at the
  freeze, and nothing was added to reach a size.
* Hold is the thinnest margin: +4.0 ps in the partition at FF, +5.2 ps at the
  top, +4.9 ps flat, against the target of +3 ps.
* The partition's clock tree has 405 buffers, all SLVT, against 254 in
  release 1.0 (274 `BUFx12f` against 152); they are most of its SLVT cells,
  and its clock power is 1.89 mW against 1.86 mW. The tree builder aims the
  leaves at 32.6 ps of slew where the rows have room (its own log): 1.0's
  fuller rows left its tree at 40.6 ps with 254 buffers, 1.1's emptier rows
  let it reach 32.7 ps with 405. A slew aim of about 40 ps was not tried. The top's clock skew at SS is
  13.7 ps against 9.4 ps in release 1.0 (sign-off's clocks check passes).
* The output bank stands clear of the spine's north 21.6 um and the core
  clock's root is held above y = 43.2 um, because the bumps leave the north
  edge 42 um from VDD and the south edge 48 um from VSS; without that the
  top's drop rose to 0.71% and 0.80% (see run record-2).
* The top's IR drop counts each partition with its SRAMs at the 1.0 mW that
  the specification assumes, not at the SRAM abstract's own power.
* The SRAM has only a typical timing view, so the read-modify-write loop
  figures, the power and the IR drop are estimates.
* The kit has no LVS deck and no antenna rules, and DRC runs on a sample of
  windows (see above).
* Four mutants survive, with both bars met (run bench-2): in the partition a
  FIFO entry's clock-gate enable and the phase decoder's `bin_valid` that
  lose their reset, which no output can show; in the top the core reset
  synchronizer's first stage without a reset, which only moves the release
  by one edge that the specification does not fix, and the APB write-data
  enable inverted, which shows only with `apb_pclk` faster than `clk`.
  `make mutant-proofs` proves these reasons with SBY on the modules concerned
  (for the synchronizer, that the release moves by one edge at most), and
  sees each proof fail without its assumption or allowance (run proofs-1,
  [runs/proofs-1.rst](runs/proofs-1.rst)).
* The models' drive correction holds for the `BUFx4` driver that the
  constraints assume at every input ([doc/integration.rst](doc/integration.rst)).

A miss in a later run goes into `tb/pending`, a row each, with its figure
and cause, and the design is not signed off while a row stands.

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

The hand-off views are built, not committed: `make handoff` writes the GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of each
level, with a manifest of the layouts and commit, into `build/handoff`, and
`make handoff-boundary` times the models of both levels at their pins beside
the routed blocks in both modes, and fails where a model is more than 2 ps
kinder or 10 ps tighter than its block, or where either has negative slack.
The integration notes are in [doc/integration.rst](doc/integration.rst).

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
and the ports and registers in [doc/interface.rst](doc/interface.rst). The
floorplan, the port budgets, the bus plan and the partition's flow are in
[doc/floorplan.rst](doc/floorplan.rst), [doc/budgets.rst](doc/budgets.rst),
[doc/bus_plan.rst](doc/bus_plan.rst) and
[doc/partition_layout.rst](doc/partition_layout.rst), and the review of the
plan is in [doc/design_review.rst](doc/design_review.rst).

The test command, which CI runs on every landing, is

    make ci

It runs the unit benches, the sign-off command's function checks on both
levels (bench, coverage and mutants), the partition flow through placement
with its floorplan, SLVT, equivalence and early sign-off checks, and the top's
placement with its floorplan and early sign-off checks. `make signoff`
rebuilds both levels from a clean checkout to GDS, through the ECO stage on
each routed database (`make eco`, `make top-eco`), and runs the whole
sign-off of the partition, then of the top, then the project's own scan
shift, four-state, SLVT and flat timing checks and the long windows. `make
mutant-proofs`, outside CI, runs the proofs behind the surviving mutants.
`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of each mode, with a manifest) into `build/handoff`, and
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
