# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight mirrored
copies of one hardened partition (`tdc_partition`: eight channels, eight
32 x 46 SRAMs and a shared calibrator) around a spine in the top (`tdc_top`),
which holds the row stations, the north output bank, the APB registers, the
wrap-error counters and the shot time base.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

*The top as laid out, drawn by `make top-picture` from the layouts of the
current build at commit c0b54f6. The eight partitions are blue and the
channels between them black. Wires are drawn on M4 (yellow), M5 (red), M6
(cyan) and M7 (orange), so the spine buses run north in the middle column and
cross the 40 um keep-out beside row 3 on M7 alone, which fills it orange. The
top's own flops are green, and the pin markers on the west and east edges are
the raw hits. Rulers give the keep-out's height, the channel above
`u_partition_e3` and that partition's spine pin band. The power grid, fill
and the layers below M4 are left out. The partition's own picture, with its
SRAMs and cells, is in [doc/partition_layout.rst](doc/partition_layout.rst).*

## Targets and results

Figures come from run release-1, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit ef875a8, where both levels ended in SIGNOFF PASS
with the release bars, unless the last column names another run (see
[runs/runs.rst](runs/runs.rst) and the run records there). The design and
flow of ef875a8 are those of f483b89 and of release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps, 30/8 ps uncertainty, 5% OCV | partition setup +2.4 ps, hold +5.3 ps; top setup +7.9 ps, hold +1.2 ps, with the partitions through their timing views | release-1 |
| flat timing across both levels | met | setup +4.8 ps, hold +2.1 ps in `func`; +4595.1 ps and +2.1 ps in `shift`, on sign-off's extraction | release-1 |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on both final netlists (gate simulation) | release-1, bench `workload` |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6) | release-1, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops | release-1, bench `workload` |
| partition size | first estimate about 24,000 cells; planned at the RTL freeze about 11,200 (limit 22,400), 8 SRAMs | 11,193 cells after synthesis (FIFO_DEPTH 8), 8 SRAMs | release-1 |
| top's own size | first estimate about 14,000 cells; planned about 9,400 (limit 18,800) | 9,379 cells after synthesis, 16,024 placed with repeaters, port and hold buffers | release-1 |
| whole design | first estimate about 206,000 cells; planned about 99,000, 64 SRAMs | 98,840 cells after synthesis, 64 SRAMs | release-1 |
| partition outline and use | 5:4 wide, 52% of the synthesized area, at most 5,200 um2 | 80.352 x 64.26 um (1.250, 5,163.4 um2), 52.2% at synthesis, 66.2% routed | release-1 |
| top outline | about 3:2 tall, at most 69,000 um2 | 214.272 x 321.3 um (1.500, 68,846 um2) | release-1 |
| keep-out | 40 um over the spine, beside row 3 | y = 119.3 to 159.3 um, flush with row 3's north edge; only M7 crosses | release-1, top floorplan check |
| channels between partitions | at most 12 um | 11.34 um | top floorplan check |
| SLVT share | at most 35% | partition 18.1%, top's own cells 2.2% | release-1, own check |
| static IR drop | 1% partition, 2% top | partition 0.69%; top 0.66% (partitions at their own power, SRAMs at the specified 1.0 mW) | release-1 |
| power on the workload | reported | partition 60.0 mW (54.7 mW in the SRAM abstract), top 111.1 mW | release-1 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | release-1 |
| DRC | clean | 0 judged markers at both levels; the deck ran on a sample of windows, see below | release-1 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit, see below | release-1 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 100% and 90% of the top's draw, 97% and 95% of the partition's | release-1 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap, in the long runs | release-1, bench-2 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations | release-1, own check |
| sign-off | SIGNOFF PASS at both levels | partition PASS, top PASS, both with `--release` | release-1 |

What the layout checks compared for this kit, from the sign-off reports'
own notes:

* DRC ran the kit's deck of 258 rules on a sample of windows (36 of 63 in
  the partition, 146 of 726 in the top; `--seed` draws others). Markers in
  rules that stock blocks break too (11 rules and 14,713 markers in the
  partition, 16 rules and 172,962 markers in the top) are not judged. It
  also checks that the GDS holds every wire, via, pin and cell of the
  database.
* LVS: ASAP7 has no LVS deck. The command traced the GDS's metal and vias to
  the cells' pins and checked opens, shorts, port labels, n-well taps and
  shapes on device layers. It extracted no device. The SRAMs are taken as
  their LEF pins, and at the top the partitions are traced to their pins and
  not checked inside.
* Antenna: the kit has no antenna rules, so the check had nothing to judge.

## Closed and open

Both levels are signed off: release-1 ended in SIGNOFF PASS for
`tdc_partition` and `tdc_top` with the release bars, on layouts built from a
clean checkout. The flat timing across both levels meets in both modes, and
the project's own checks pass on the final layouts: the scan shift through
all 8 partition chains and all 9 top chains in both partition orientations,
the four-state check of the control outputs after reset, the SLVT share, the
floorplan checks of both levels and the long windows. The keep-out lies
wholly beside row 3, and the partition's outline is 52.2% of the frozen
netlist's area at 1.250 wide to tall. The RTL is frozen at commit 097cdaf.
No item is open in `signoff/pending`.

These points differ from the plan or are weak, and are stated in the
documents:

* The design is smaller than the first estimates (11,193 cells a partition
  against 24,000, 98,840 in all against 206,000), with `FIFO_DEPTH` at 8,
  the largest allowed. The planned sizes were set to the measured ones at the
  freeze, and nothing was added to reach a size.
* The partition's utilization is 52.2% at synthesis and 66.2% after routing,
  with 2,843 hold buffers (1,423 of them on the scan shift path, 48 on the
  raw hits) and the scan-enable trees (partition-signoff-2).
* Margins are thin. Setup is thin where `scan_en` is timed at the core clock
  (+2.4 ps inside the partition, +7.9 ps at the top, +4.8 ps flat), and the
  top's hold is +1.2 ps on the `scan_in` pins into the partitions (+2.1 ps
  flat, on an APB input). No ECO was needed, so the flow has no ECO stage.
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

A miss in a later run goes into `tb/pending`, a row each, with its figure
and cause, and the design is not signed off while a row stands.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0: record the
release run of both levels" (37d657b), which holds the record of its run,
[runs/release-1.rst](runs/release-1.rst). The repository carries no tags: a
release is known by its commit message and its run record.
Its design and flow are those of commit f483b89. Its figures come from run
release-1: `make signoff SIGNOFF_FLAGS=--release` once on a clean checkout
of commit ef875a8 (the same design and flow), which ended in SIGNOFF PASS at
both levels with the release bars, and passed the flat timing, the project's
own checks and the long windows (see [runs/release-1.rst](runs/release-1.rst)).
The sign-off record that the release bars compare against
(`runs/signoff.csv`) was written by run record-1 on the same layouts.

The hand-off views are built, not committed: `make handoff` writes the GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of each
level, with a manifest of the layouts and commit, into `build/handoff`, and
`make handoff-boundary` times the models of both levels at their pins beside
the routed blocks in both modes, and fails where a model is more than 2 ps
kinder or 10 ps tighter than its block, or where either has negative slack.
The
integration notes are in [doc/integration.rst](doc/integration.rst).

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
rebuilds both levels from a clean checkout to GDS and runs the whole sign-off
of the partition, then of the top, then the project's own scan shift,
four-state, SLVT and flat timing checks. `make handoff` builds the hand-off
views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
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
