# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 as eight mirrored copies of one hardened partition
(`tdc_partition`: eight channels, eight 32 x 46 SRAMs and a shared
calibrator) around a spine in the top (`tdc_top`), which holds the row
stations, the north output bank, the APB registers, the wrap-error counters
and the shot time base. Both levels carry spare cells for metal changes.

Revision 3 refuses writes to `ID` and `STATUS`, checks each hit's counts only
from bins 6 and 22 on, and reads `ID` as 0x7DC0_0003. Three products of it are
handed off: revision 3 at 1.06 GHz (943 ps, FIFOs of 8 entries) on release
1.3's ECO layouts, the 1.2 GHz grade (833 ps, release 1.4) on the same
outlines and pins, and the FIFO-depth-4 derivative (release 1.5, `ID`
0x7DC4_0003) in a smaller die.

![Base top](doc/images/tdc_top.png)

*The base top, drawn by `make top-picture` from the layouts of b8f27ce, which
rebuilds release-3, release-4 and release-6 byte for byte. Partitions are
blue, the top's flops green, and white crosses mark the 20 spare-cell groups.
More pictures are in
[Top floorplan](doc/floorplan.rst) and
[Partition layout](doc/partition_layout.rst).*

## Targets and results

The derivative's figures come from run [release-8](runs/release-8.rst),
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 743a9b6 and then
`make handoff handoff-boundary`. It rebuilt the depth-8 layouts byte for byte,
so their figures from run [release-6](runs/release-6.rst) stand for both. The
1.333 GHz grade's come from development runs with `--record` and its own
checks on the layouts of 0706e50 (run [grade1333-1](runs/grade1333-1.rst)).
The [release notes](doc/release_notes.rst) give the base's and revision 2's
figures, and [runs](runs/runs.rst) lists every run.

| target | specification | revision 3, 1.06 GHz | 1.2 GHz grade | FIFO-depth-4, 1.06 GHz | 1.333 GHz grade, depth 8 | run (derivative: release-8; 1.333 GHz: grade1333-1) |
|---|---|---|---|---| --- |---|
| setup, hold (both levels, all modes, SS, FF) | 943 ps (grades 833 and 750 ps), 30/8 ps uncertainty, 5% OCV; at least +5, +3 ps (grades, derivative) | partition +64.8, +4.3 ps; top +180.6, +4.4 ps | +46.8, +6.7 ps; +68.6, +4.9 ps | +57.1, +4.8 ps; +170.1, +5.4 ps | partition +38.7, +6.5 ps (flow +33.7, +5.3); top +93.3, +6.3 ps (ECO +88.6, +7.3) | release-6, partitions by timing views |
| flat setup, hold | met in `func` and `shift` | `func` +57.9, +4.2 ps; `shift` +4039.5, +4.2 ps | +46.6, +6.6 ps; +4044.2, +6.6 ps | +54.1, +4.8 ps; +4062.5, +4.8 ps | `func` +38.4, +6.5 ps; `shift` +4032.8, +6.5 ps; `ts_*` +100.7 ps, hold +17.6 ps at FF | release-6, sign-off's extraction |
| latency, throughput | at most 12 cycles, equal on all 64 channels; 1 stamp a cycle a partition, 1 hit per 8 cycles a channel | 7 cycles, spread 0, 64 channels; 1000 stamps per 1000 cycles, 0 drops; on RTL and both levels' final netlists together | the same | the same | the same | release-6, benches `workload`, `workload-netlists` |
| contended latency | an interface number | 70 cycles (8 x FIFO_DEPTH + 6), 66.0 ns | 70 cycles, 58.3 ns | 38 cycles, 35.8 ns | 70 cycles, 52.5 ns | release-6, bench `workload` |
| cells: partition; top's own | about 11,200 (limit 22,400), the derivative 9,300 (18,600), 8 SRAMs; about 9,400 (18,800) | 11,187 synthesized (layout the base's 11,193), 13,899 placed; 9,365, 16,867; with 234 and 260 spares | 11,245, 13,803; 9,327, 16,740 | 8,996, 11,179; 9,367, 16,949 | 11,614, 14,319; 9,874, 17,517 | release-6 |
| whole design | first estimate about 206,000 cells, planned about 99,000 at depth 8; 64 SRAMs | 98,861 (8 x 11,187 + 9,365) | 99,287 (8 x 11,245 + 9,327) | 81,335 (8 x 8,996 + 9,367) | 102,786 (8 x 11,614 + 9,874) | release-6 |
| partition outline, use | 5:4 wide, 52% synthesized (grades at most 54% and 56%), at most 5,200 um2; the derivative 4,500 um2 | 80.352 x 64.26 um (5,163.4 um2), 52.2% synthesized, 63.1% routed | the same, 52.3%, 63.1% | 73.44 x 58.32 um (4,283.0 um2), 52.2%, 62.3% | the same, 53.2% synthesized (cap 56%), 63.9% routed | release-6, floorplan checks |
| top die, keep-out, channels | about 3:2 tall, at most 69,000 um2 (the derivative 62,000 um2); 40 um keep-out by row 3; channels at most 12 um | 214.272 x 321.3 um (68,846 um2); keep-out y = 119.3 to 159.3 um, only M7 across; channels 11.34 um | the same, every pin where the base has it | 200.448 x 295.92 um (59,317 um2); keep-out y = 106.88 to 146.88 um, only M7 across, 3.08 um above row 3's spine pins; channels 10.8 um | the same, every pin where the base has it | release-6, top floorplan check |
| SLVT share; hold cells | at most 35%; stated | partition 1.3% (179 cells), 682; top's own 0.7% (116), 27 | 1.9% (266), 550; 1.0% (161), 34 | 1.7% (189), 449; 0.3% (46), 337 | 2.3% (331), 842; 2.5% (444, the 328 bank flops among them), 141 | release-6, own check |
| clock tree | partition at most 254 buffers, 100 SLVT, 12 ps skew, 1.86 mW (1.2 GHz 10.6 ps, 2.11 mW; 1.333 GHz 9.5 ps, 2.34 mW); top stated | partition 355 buffers, 0 SLVT, 15.8 ps at SS, 1.71 mW; top 130, 0, 17.1 ps, 1.52 mW | 322, 0, 22.0 ps, 1.92 mW; top 159, 0, 23.7 ps, 1.83 mW | 176, 0, 9.1 ps, 1.61 mW (every aim met); top 101, 0, 8.0 ps, 1.53 mW | 229, 28 SLVT, 10.3 ps at SS, 2.00 mW; top 113, 0, 12.8 ps, 2.03 mW | release-6; depth-8 partition buffers, skew missed (`signoff/pending`) |
| power on the workload; leakage; static IR drop | reported, SRAMs 1.0 mW each (grades 1.14 and 1.26 mW); stated; 1% partition, 2% top | partition 59.49 mW, top 107.17 mW at 12.77 mW a partition; partition 1.056 mW, top's own 0.025 mW; 0.59%, 0.57% | 67.26, 121.90 at 14.52 mW; 1.058, 0.025 mW; 0.78%, 0.64% | 59.20, 104.81 at 12.48 mW; 1.051, 0.023 mW; 0.77%, 0.65% | 74.39, 133.78 at 15.92 mW; 1.059, 0.033 mW; 0.87%, 0.82% | release-6 |
| routing layers; DRC; LVS, antenna | partition M1 to M5, top M1 to M7; clean; clean | held by the sign-off routing check; 0 judged markers at both levels, on a sample of windows; no LVS deck and no antenna rules in the kit | the same | the same | the same | release-6 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; draws top 100%, 90%, partition 97%, 95% | the same | 100%, 100%; top 100%, 90%, partition 100%, 95% | 100%, 100%; top 93%, 85%, partition 90%, 90% | release-6 |
| bench reach | W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap (2^18 cycles, 247 us) in the long runs | the same at 833 ps (218 us) | the same on its RTL (4 passed) | the same at 750 ps (197 us), 4 passed | release-6 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, each partition in both orientations | the same | the same | the same | release-6, own check |
| sign-off | SIGNOFF PASS at every level | PASS for both `_rev3` levels, `tdc_partition`, `tdc_top`, `tdc_top_rev2` | PASS for both `_fast` levels | PASS for both `_depth4` levels | PASS for both `_1333` levels (development, `--record`) | release-6, all with `--release` |
| released layouts | earlier releases' layouts unchanged (18 files from release 1.6) | release 1.3's five DEFs byte for byte, GDS equal in content, release 1.4's two likewise, 14 of 14; 18 of 18 on 0706e50's tree | release 1.4's two, within the 14 | not applicable | not applicable | release-8, `make check-released-layouts` |
| hand-off | views under each product's own names | `tdc_partition`, `tdc_top`: models within +1.7 and -1.5 ps of the blocks, no negative slack | `tdc_partition_fast`, `tdc_top_fast`: +0.5 and -3.1 ps, none negative | `tdc_partition_depth4`, `tdc_top_depth4`: +0.4 and -2.3 ps, none negative | `tdc_partition_1333`, `tdc_top_1333`: +0.8 and -2.0 ps, none negative | release-6, `make handoff handoff-boundary` |

## Closed and open

Release 1.5 is signed off: run release-8 ended in SIGNOFF PASS for all nine
configurations with the release bars. The 1.333 GHz grade passed the whole
sign-off at both levels in development runs with `--record` (run
grade1333-1) and its own checks, but has no release run yet.
`signoff/pending` holds five rows of the project's own targets, all for
partitions of depth 8. A sign-off item that
fails later goes there, and the design is not signed off while such a row
stands.

* The depth-8 partition's clock tree: 355 buffers (at most 254) and 15.8 ps skew at SS (at most 12 ps) at 1.06 GHz, 322 and 22.0 ps (at most 10.6 ps) at 1.2 GHz (runs partition-clock-8, grade-1), 10.3 ps (at most 9.5 ps) at 1.333 GHz after balancing on the routed wires (run grade1333-1).
* Release 1.6 needs its release run, alone on the machine, of all eleven configurations and the hand-off of four products.
* Hold is the thinnest margin against +3 ps (revision 3: partition +4.3 ps at FF, top +4.4 ps, flat +4.2 ps).
* The SRAM has only a typical timing view, so the bin loop's figures, power and IR drop are estimates.
* Revision 3's ECO routed its tapped `bin` nets whole, and a hold gate on each endpoint stands in for the old wiring.
* The sign-off's gate simulation takes the other level as RTL. On both final netlists the base and revision 2 run only scan shift and the four-state check.
* Mutants and coverage of revisions 2 and 3 miss their changes, so faults that must fail the bench stand in.
* Surviving mutants: four in revision 3 and the 1.2 GHz grade, three in the derivative, proved harmless on each tree (run proofs-2); the 1.333 GHz grade's incrementer leaves six in the sign-off's draws, which the bin update's unit bench kills (run grade1333-mutants).
* The base's keep-out stands 2.73 um above row 3's highest spine pin, under 3 um, and the released layouts keep it.
* The design is smaller than first estimated (81,335 cells at depth 4, 99,000 to 103,000 at depth 8, against 206,000).
* Because of the bumps, the output bank stands clear of the spine's north 21.6 um and the core clock's root is held above y = 43.2 um (run record-2); the 1.333 GHz grade keeps 2.16 um.
* The models' drive correction holds for the `BUFx4` driver that the constraints assume ([Integrating tdc_top](doc/integration.rst)).
* A base configuration's `signoff run` started by hand times at the shell's `CORE_PERIOD` (make clears it without `GRADE`).
* The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins without device extraction.
* DRC runs the kit's 258 rules on sample windows and does not judge rules that stock blocks break too.
* CI took 551 s for 23 steps alone on the machine (clean clone of 3af9cb8, empty HOME), and was not timed beside a sign-off run.

## Building

| product | layouts | sign-off configurations | hand-off folders in `build/handoff` |
|---|---|---|---|
| revision 3, 1.06 GHz | `make gds views top-gds revision2-gds revision3` | `tdc_partition_rev3`, `tdc_top_rev3` | `tdc_partition`, `tdc_top` |
| 1.2 GHz grade | `make GRADE=fast finish views gds top-finish top-gds` | `tdc_partition_fast`, `tdc_top_fast` | `tdc_partition_fast`, `tdc_top_fast` |
| FIFO-depth-4 derivative | `make GRADE=depth4 finish views gds top-finish top-gds` | `tdc_partition_depth4`, `tdc_top_depth4` | `tdc_partition_depth4`, `tdc_top_depth4` |
| 1.333 GHz grade | `make GRADE=1333 finish views gds top-finish top-gds` | `tdc_partition_1333`, `tdc_top_1333` | `tdc_partition_1333`, `tdc_top_1333` |

`GRADE=fast`, `GRADE=depth4` or `GRADE=1333` runs any target on that
product in its own build folders.

CI's test command on every landing is `.ci/run`, which runs `make ci`: unit
benches of the four source trees, lock and design on every configuration,
every product's top bench (the 1.333 GHz grade's at 750 ps), coverage and
mutants of revision 3's top, each partition placed with its floorplan checks
(and their failing cases), equivalence and early checks, the 1.333 GHz grade's proofs, the clock stage's proof and its
failing case, each top placed on its partition's abstract with early checks,
and the proofs of the metal-only changes. It leaves to `make
signoff` the benches of revision 2 and the partitions, the base top's
coverage and mutants (its RTL is that of its release), other coverage and
mutants, the faults, and every stage and check past placement.

`make signoff` builds every layout from a clean checkout to GDS, signs off
the eleven configurations in `signoff/` (the eight above, `tdc_partition`,
`tdc_top` and `tdc_top_rev2`), checks the released layouts against the
digests of releases [1.3](runs/release-1.3.digest),
[1.4](runs/release-1.4.digest) and [1.5](runs/release-1.5.digest), and runs
the own checks and long windows after each top. `make handoff
handoff-boundary` writes each product's views and times the models beside
the routed blocks ([Integrating tdc_top](doc/integration.rst), section
Views).

Peak memory (the machine has 47 GB):

* `make ci`: 17.1 GB (3af9cb8, alone).
* a top's `signoff run`: 17.5 GB (run grade1333-1); three at once beside CI ran out of memory (run release-4).
* `make signoff`: not measured as a whole (one top's sign-off at a time); beside CI it ran out of memory (run release-7).
* layout stages and own checks: under 2 GB each.

The function is specified in the [specification](doc/specification.rst) and
the [interface](doc/interface.rst), the layout in
[Top floorplan](doc/floorplan.rst), [Partition port budgets](doc/budgets.rst),
[Long buses of the top](doc/bus_plan.rst) and
[Partition layout](doc/partition_layout.rst).

## Tools

The project needs the machine's `signoff` command, and only SIGNOFF PASS
counts as signed off. You also need OpenROAD, Verilator and KLayout with
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), SBY, Yosys with slang,
Yices and ABC for `make mutant-proofs`, and ImageMagick's `convert`. The
tools of synthesis, layout, simulation and equivalence, their versions and
steps are in [tools/README.rst](tools/README.rst).
