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
blue, the top's flops green, wires on M4 to M7 yellow, red, cyan and orange,
and white crosses mark the 20 spare-cell groups. More pictures are in
[Top floorplan](doc/floorplan.rst) and
[Partition layout](doc/partition_layout.rst).*

## Targets and results

The derivative's figures come from run [release-8](runs/release-8.rst),
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 743a9b6 and then
`make handoff handoff-boundary`. It rebuilt the depth-8 layouts byte for byte,
so their figures from run [release-6](runs/release-6.rst) stand for both. The
[release notes](doc/release_notes.rst) give the base's and revision 2's
figures, and [runs](runs/runs.rst) lists every run.

| target | specification | revision 3, 1.06 GHz | 1.2 GHz grade | FIFO-depth-4, 1.06 GHz | run (derivative: release-8) |
|---|---|---|---|---|---|
| setup, hold (both levels, all modes, SS, FF) | 943 ps (grade 833 ps), 30/8 ps uncertainty, 5% OCV; at least +5, +3 ps (grade, derivative) | partition +64.8, +4.3 ps; top +180.6, +4.4 ps | +46.8, +6.7 ps; +68.6, +4.9 ps | +57.1, +4.8 ps; +170.1, +5.4 ps | release-6, partitions by timing views |
| flat setup, hold | met in `func` and `shift` | `func` +57.9, +4.2 ps; `shift` +4039.5, +4.2 ps | +46.6, +6.6 ps; +4044.2, +6.6 ps | +54.1, +4.8 ps; +4062.5, +4.8 ps | release-6, sign-off's extraction |
| latency, throughput | at most 12 cycles, equal on all 64 channels; 1 stamp a cycle a partition, 1 hit per 8 cycles a channel | 7 cycles, spread 0, 64 channels; 1000 stamps per 1000 cycles, 0 drops; on RTL and both levels' final netlists together | the same | the same | release-6, benches `workload`, `workload-netlists` |
| contended latency | an interface number | 70 cycles (8 x FIFO_DEPTH + 6), 66.0 ns | 70 cycles, 58.3 ns | 38 cycles, 35.8 ns | release-6, bench `workload` |
| cells: partition; top's own | about 11,200 (limit 22,400), the derivative 9,300 (18,600), 8 SRAMs; about 9,400 (18,800) | 11,187 synthesized (layout the base's 11,193), 13,899 placed; 9,365, 16,867; with 234 and 260 spares | 11,245, 13,803; 9,327, 16,740 | 8,996, 11,179; 9,367, 16,949 | release-6 |
| whole design | first estimate about 206,000 cells, planned about 99,000 at depth 8; 64 SRAMs | 98,861 (8 x 11,187 + 9,365) | 99,287 (8 x 11,245 + 9,327) | 81,335 (8 x 8,996 + 9,367) | release-6 |
| partition outline, use | 5:4 wide, 52% synthesized (grade at most 54%), at most 5,200 um2; the derivative 4,500 um2, planned about 73.4 x 59.4 um | 80.352 x 64.26 um (5,163.4 um2), 52.2% synthesized, 63.1% routed | the same, 52.3%, 63.1% | 73.44 x 58.32 um (4,283.0 um2), 52.2%, 62.3% | release-6, floorplan checks |
| top die, keep-out, channels | about 3:2 tall, at most 69,000 um2 (the derivative 62,000 um2, planned about 200.4 x 303.5 um); 40 um keep-out by row 3; channels at most 12 um | 214.272 x 321.3 um (68,846 um2); keep-out y = 119.3 to 159.3 um, only M7 across; channels 11.34 um | the same, every pin where the base has it | 200.448 x 295.92 um (59,317 um2, 1.48 tall to wide); keep-out y = 106.88 to 146.88 um, only M7 across, 3.08 um above row 3's spine pins; channels 10.8 um | release-6, top floorplan check |
| SLVT share; hold cells | at most 35%; stated | partition 1.3% (179 cells), 682; top's own 0.7% (116), 27 | 1.9% (266), 550; 1.0% (161), 34 | 1.7% (189), 449; 0.3% (46), 337 | release-6, own check |
| clock tree | partition at most 254 buffers, 100 SLVT, 12 ps skew, 1.86 mW (grade 10.6 ps, 2.11 mW); top stated | partition 355 buffers, 0 SLVT, 15.8 ps at SS, 1.71 mW; top 130, 0, 17.1 ps, 1.52 mW | 322, 0, 22.0 ps, 1.92 mW; top 159, 0, 23.7 ps, 1.83 mW | 176, 0, 9.1 ps, 1.61 mW (every aim met); top 101, 0, 8.0 ps, 1.53 mW | release-6; depth-8 partition buffers, skew missed (`signoff/pending`) |
| power on the workload; leakage; static IR drop | reported, SRAMs 1.0 mW each (grade 1.14 mW); stated; 1% partition, 2% top | partition 59.49 mW, top 107.17 mW at 12.77 mW a partition; partition 1.056 mW, top's own 0.025 mW; 0.59%, 0.57% | 67.26, 121.90 at 14.52 mW; 1.058, 0.025 mW; 0.78%, 0.64% | 59.20, 104.81 at 12.48 mW; 1.051, 0.023 mW; 0.77%, 0.65% | release-6 |
| routing layers; DRC; LVS, antenna | partition M1 to M5, top M1 to M7; clean; clean | held by the sign-off routing check; 0 judged markers at both levels, on a sample of windows; no LVS deck and no antenna rules in the kit | the same | the same | release-6 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; draws top 100%, 90%, partition 97%, 95% | the same | 100%, 100%; top 100%, 90%, partition 100%, 95% | release-6 |
| bench reach | W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap (2^18 cycles, 247 us) in the long runs | the same at 833 ps (218 us) | the same on its RTL (4 passed) | release-6 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, each partition in both orientations | the same | the same | release-6, own check |
| sign-off | SIGNOFF PASS at every level | PASS for both `_rev3` levels, `tdc_partition`, `tdc_top`, `tdc_top_rev2` | PASS for both `_fast` levels | PASS for both `_depth4` levels | release-6, all with `--release` |
| released layouts | earlier releases' layouts unchanged (14 files from release 1.5) | release 1.3's five final DEFs byte for byte, GDS equal in content, release 1.4's two likewise, 14 of 14 | release 1.4's two, within the 14 | not applicable | release-8, `make check-released-layouts` |
| hand-off | views under each product's own names | `tdc_partition`, `tdc_top`: models within +1.7 and -1.5 ps of the blocks, no negative slack | `tdc_partition_fast`, `tdc_top_fast`: +0.5 and -3.1 ps, none negative | `tdc_partition_depth4`, `tdc_top_depth4`: +0.4 and -2.3 ps, none negative | release-6, `make handoff handoff-boundary` |

## Closed and open

Release 1.5 is signed off: run release-8 ended in SIGNOFF PASS for all nine
configurations with the release bars, and the own checks and long windows
passed. `signoff/pending` holds four rows of the project's own targets, all
for partitions of depth 8. A sign-off item that fails later goes there, and
the design is not signed off while such a row stands.

* The depth-8 partition's clock tree: 355 buffers (at most 254) and 15.8 ps skew at SS (at most 12 ps) at 1.06 GHz, 322 and 22.0 ps (at most 10.6 ps) at 1.2 GHz (runs partition-clock-8, grade-1).
* Hold is the thinnest margin against +3 ps (revision 3: partition +4.3 ps at FF, top +4.4 ps, flat +4.2 ps).
* The SRAM has only a typical timing view, so the bin loop's figures, power and IR drop are estimates.
* Revision 3's ECO routed its tapped `bin` nets whole, and a hold gate on each endpoint stands in for the old wiring.
* The sign-off's gate simulation takes the other level as RTL. On both final netlists the base and revision 2 run only scan shift and the four-state check.
* Mutants and coverage of revisions 2 and 3 miss their changes, so faults that must fail the bench stand in.
* Four mutants survive in the base (run bench-2), three in the derivative. `make mutant-proofs` proves them harmless on the base's RTL (run proofs-1), not run again for releases 1.4 and 1.5.
* CI proves the placed netlist, ahead of the scan reorder, so only the sign-off's `equiv` and `rtl` items see a reorder fault ([Design review](doc/design_review.rst), DR-59).
* The base's keep-out stands 2.73 um above row 3's highest spine pin, under 3 um, and the released layouts keep it.
* The design is smaller than first estimated (81,335 cells at depth 4, about 99,000 at depth 8, against 206,000).
* Because of the bumps, the output bank stands clear of the spine's north 21.6 um and the core clock's root is held above y = 43.2 um (run record-2).
* The models' drive correction holds for the `BUFx4` driver that the constraints assume ([Integrating tdc_top](doc/integration.rst)).
* A base configuration's `signoff run` started by hand times at the shell's `CORE_PERIOD` (make clears it without `GRADE`).
* The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins without device extraction.
* DRC runs the kit's 258 rules on sample windows and does not judge rules that stock blocks break too.
* `make touched-inputs` kept every stage on c3a718a. On release-8's tree a question-mode make found work left (cause not traced), and the derivative's synthesis records changed (fixed in b8af904).
* CI took 1,133 s alone on 1dea5bf (aim 1,200 s) but 2,649 s beside run release-7, whose coverage build ran out of memory.

## Building

| product | layouts | sign-off configurations | hand-off folders in `build/handoff` |
|---|---|---|---|
| revision 3, 1.06 GHz | `make gds views top-gds revision2-gds revision3` | `tdc_partition_rev3`, `tdc_top_rev3` | `tdc_partition`, `tdc_top` |
| 1.2 GHz grade | `make GRADE=fast finish views gds top-finish top-gds` | `tdc_partition_fast`, `tdc_top_fast` | `tdc_partition_fast`, `tdc_top_fast` |
| FIFO-depth-4 derivative | `make GRADE=depth4 finish views gds top-finish top-gds` | `tdc_partition_depth4`, `tdc_top_depth4` | `tdc_partition_depth4`, `tdc_top_depth4` |

`GRADE=fast` or `GRADE=depth4` runs any target on that product in its own
build folders.

CI's test command on every landing is `.ci/run`, which runs `make ci`: unit
benches, lock and design on every configuration, the base, revision 3, grade
and derivative top benches, coverage and mutants of the base and revision 3
tops, each partition placed with its floorplan checks (and their failing
cases), equivalence and early checks, each top placed on its partition's
abstract with early checks, and the proofs of the metal-only changes. It
leaves to `make signoff` the benches of revision 2 and the partitions, other
coverage and mutants, the faults, and every stage and check past placement.

`make signoff` builds every layout from a clean checkout to GDS, signs off
the nine configurations in `signoff/` (the six above, `tdc_partition`,
`tdc_top` and `tdc_top_rev2`), checks the released layouts against the
[release 1.3](runs/release-1.3.digest) and
[release 1.4](runs/release-1.4.digest) digests, and runs the own checks
and long windows after each top. `make handoff handoff-boundary` writes each
product's views and times the models beside the routed blocks
([Integrating tdc_top](doc/integration.rst), section Views).

Peak memory:

* `make ci`: not yet measured.
* `make signoff`: not yet measured. Beside CI it ran out of 47 GB (run release-7).
* a top's `signoff run`: not yet measured. Three at once beside CI ran out of 47 GB (run release-4).
* `make handoff handoff-boundary`: not yet measured.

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
