# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 as eight mirrored copies of one hardened partition
(`tdc_partition`: eight channels, eight 32 x 46 SRAMs and a shared
calibrator) around a spine in the top (`tdc_top`), which holds the row
stations, the north output bank, the APB registers, the wrap-error counters
and the shot time base. Both levels carry spare cells for metal changes.

Revision 3 refuses writes to `ID` and `STATUS`, checks each hit's counts only
from bins 6 and 22 on, and reads `ID` as 0x7DC0_0003. Four products of it are
handed off: 1.06 GHz (943 ps, FIFOs of 8 entries), the 1.2 GHz and 1.333 GHz
grades (833 and 750 ps) on the same outlines and pins, and the FIFO-depth-4
derivative (`ID` 0x7DC4_0003) in a smaller die. Each product's top holds the
handshake repair, which keeps the APB answer and the held transfer out of
the resets, and is laid out on its product's partition, whose layout is that
of releases 1.3 to 1.5 or of run grade1333-1.

![Top at 1.06 GHz](doc/images/tdc_top_rev3.png)

*The 1.06 GHz top with the handshake repair, drawn by `make
revision3-pictures` from run handshake-1's layout. Partitions are blue, the
top's flops green, and white crosses mark the 20 spare-cell groups. More
pictures are in [Top floorplan](doc/floorplan.rst) and
[Partition layout](doc/partition_layout.rst).*

## Targets and results

Top figures come from run [handshake-1](runs/handshake-1.rst): each top signed
off with `--record` after its partition's own run, the own checks, long
windows and `make handoff handoff-boundary`, on the layouts of 4dfdc33.
Partition figures come from runs [release-6](runs/release-6.rst) (depth 8),
[release-8](runs/release-8.rst) (derivative) and
[grade1333-1](runs/grade1333-1.rst), whose layouts every later commit
rebuilds; handshake-1 signed them off again with the same figures. The
[release notes](doc/release_notes.rst) give earlier figures, and
[runs](runs/runs.rst) lists every run.

| target | specification | 1.06 GHz | 1.2 GHz | FIFO-depth-4, 1.06 GHz | 1.333 GHz |
|---|---|---|---|---|---|
| setup, hold at SS, FF, every mode: partition; top | 943 ps (833, 750 ps), 30/8 ps uncertainty, 5% OCV; at least +5, +3 ps (grades, derivative) | +64.8, +4.3; +181.1, +3.4 ps | +46.8, +6.7; +44.9, +7.0 ps | +57.1, +4.8; +138.4, +3.7 ps | +38.7, +6.5; +84.7, +7.0 ps |
| flat setup, hold (`func`; `shift`) | met | +57.9, +3.4; +4012.4, +3.4 ps | +27.6, +6.6; +4153.8, +6.6 ps | +54.1, +4.8; +4064.3, +4.8 ps | +38.4, +6.5; +4028.6, +6.5 ps |
| latency, throughput | at most 12 cycles, equal on all 64 channels; 1 stamp a cycle a partition, 1 hit per 8 cycles a channel | 7 cycles, spread 0; 1000 stamps per 1000 cycles, 0 drops; RTL and both final netlists | the same | the same | the same |
| contended latency | an interface number | 70 cycles (8 x FIFO_DEPTH + 6), 66.0 ns | 70, 58.3 ns | 38, 35.8 ns | 70, 52.5 ns |
| cells: partition synthesized, placed; top's own | about 11,200 (limit 22,400), derivative 9,300 (18,600); about 9,400 (18,800) | 11,187, 13,899; 9,353, 16,629 | 11,245, 13,803; 10,074, 17,444 | 8,996, 11,179; 9,356, 16,845 | 11,614, 14,319; 9,922, 17,808 |
| whole design (8 partitions and the top) | first estimate 206,000, planned 99,000 at depth 8; 64 SRAMs | 98,849 | 100,034 | 81,324 | 102,834 |
| partition outline, use | 5:4, 52% (grades 54%, 56%), 5,200 um2; derivative 4,500 um2 | 80.352 x 64.26 um, 52.2%, 63.1% routed | 52.3%, 63.1% | 73.44 x 58.32 um, 52.2%, 62.3% | 53.2% (cap 56%), 63.9% |
| top die, keep-out, channels | 3:2, 69,000 um2 (derivative 62,000); 40 um by row 3; at most 12 um | 214.272 x 321.3 um; y = 119.3 to 159.3 um, only M7 across; 11.34 um | the same | 200.448 x 295.92 um; 106.88 to 146.88 um; 10.8 um | the same as 1.06 GHz |
| SLVT share; hold cells: partition; top | at most 35%; stated | 1.3%, 682; 0.6%, 9 | 1.9%, 550; 2.3%, 72 | 1.7%, 449; 0.6%, 392 | 2.3%, 842; 2.5%, 145 |
| clock tree: buffers, SLVT, skew, power | partition 254, 100, 12 ps (10.6, 9.5 ps), 1.86 mW (2.11, 2.34 mW); top stated | 355, 0, 15.8 ps, 1.71 mW; 145, 0, 9.7 ps, 1.54 mW | 322, 0, 22.0 ps, 1.92 mW; 107, 0, 9.9 ps, 1.76 mW | 176, 0, 9.1 ps, 1.61 mW; 103, 0, 7.8 ps, 1.55 mW | 229, 28, 10.3 ps, 2.00 mW; 114, 0, 9.2 ps, 2.01 mW |
| power; leakage; IR drop: partition; top | reported (SRAM 1.0, 1.14, 1.26 mW); stated; 1% and 2% | 59.49, 107.19 mW; 1.056, 0.024 mW; 0.59%, 0.56% | 67.26, 121.90; 1.058, 0.028; 0.78%, 0.71% | 59.20, 104.83; 1.051, 0.023; 0.77%, 0.68% | 74.39, 133.78; 1.059, 0.033; 0.87%, 0.77% |
| layers; DRC; LVS, antenna | M1 to M5, M1 to M7; clean | held; 0 judged markers on sample windows; no LVS deck or antenna rules in the kit | the same | the same | the same |
| coverage; mutants: partition; top | 90%; 85% and 70% | 100%, 100%; 97%, 95%; 100%, 90% | the same | 100%, 100%; 100%, 95%; 100%, 90% | 100%, 100%; 90%, 90%; 93%, 85% |
| bench reach | W = 5 to 20, 18-bit shot time | W = 17 to 20 and the shot time's wrap in the long runs, 4 passed | the same at 833 ps | the same | the same at 750 ps |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists | the same | the same | the same |
| sign-off | SIGNOFF PASS at every level | PASS, both `_rev3` levels | PASS, both `_fast` levels | PASS, both `_depth4` levels | PASS, both `_1333` levels |
| released layouts | unchanged | 16 of 16 files of releases 1.3 to 1.5; revision 3's top of release 1.3 retired | within the 16 | within the 16 | none released |
| hand-off models against the routed blocks | views under each product's names | `tdc_partition`, `tdc_top`: +1.7 to -1.5 ps, none negative | `_fast`: +0.5 to -1.6 ps | `_depth4`: +0.4 to -2.0 ps | `_1333`: +0.8 to -2.3 ps |

## Closed and open

The products' eight configurations passed in run handshake-1 with
`--record`. The base and revision 2, whose layouts did not change, last
passed in run release-8, release 1.5's run with the release bars; no release
run has the handshake repair yet. `signoff/pending`
holds five rows of the project's own targets, all for partitions of depth 8,
and the design is not signed off while such a row stands.

* The depth-8 partition's clock tree: 355 buffers (at most 254) and 15.8 ps skew at SS (at most 12 ps) at 1.06 GHz, 322 and 22.0 ps (at most 10.6 ps) at 1.2 GHz (runs partition-clock-8, grade-1), 10.3 ps (at most 9.5 ps) at 1.333 GHz (run grade1333-1).
* A release run with the handshake repair, alone on the machine, of all eleven configurations and the hand-off of four products.
* Hold is the thinnest margin against +3 ps: the 1.06 GHz top +3.4 ps and the derivative's top +3.7 ps, both on `scan_in[8]` into the held transfer, and revision 3's partition +4.3 ps.
* The SRAM has only a typical timing view, so the bin loop's figures, power and IR drop are estimates.
* Revision 3's partition ECO routed its tapped `bin` nets whole, and a hold gate on each endpoint stands in for the old wiring.
* Release 1.3's metal-only ECO of revision 3's top (`eco/revision3_top.mk`) is outside the build and CI; it ran up to 47445b0.
* The sign-off's gate simulation takes the other level as RTL. On both final netlists the base and revision 2 run only scan shift and the four-state check.
* Mutants and coverage of the revisions and the repair miss their changes, so faults that must fail the bench, and the handshake's unit bench, stand in.
* Surviving mutants: four in revision 3 and the 1.2 GHz grade, three in the derivative, proved harmless on each tree, the tops' on the repaired trees (runs proofs-2, handshake-1); the 1.333 GHz grade's incrementer leaves six in the sign-off's draws, which the bin update's unit bench kills (run grade1333-mutants).
* The base's keep-out stands 2.73 um above row 3's highest spine pin, under 3 um, and the released layouts keep it.
* The design is smaller than first estimated (81,324 cells at depth 4, 98,849 to 102,834 at depth 8, against 206,000).
* Because of the bumps, the output bank stands clear of the spine's north 21.6 um and the core clock's root is held above y = 43.2 um (run record-2); the 1.333 GHz grade keeps 2.16 um.
* The models' drive correction holds for the `BUFx4` driver that the constraints assume ([Integrating tdc_top](doc/integration.rst)).
* A base configuration's `signoff run` started by hand times at the shell's `CORE_PERIOD` (make clears it without `GRADE`).
* The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins without device extraction.
* DRC runs the kit's 258 rules on sample windows and does not judge rules that stock blocks break too.
* CI took 701 s for 23 steps alone on the machine (clean clone of 290ae79, empty HOME), 726 s on 804d429, and 847 s on 2f9f6b0 beside one top's sign-off.

## Building

| product | layouts | sign-off configurations | hand-off folders in `build/handoff` |
|---|---|---|---|
| 1.06 GHz | `make gds views top-gds revision2-gds revision3 revision3-handshake-top` | `tdc_partition_rev3`, `tdc_top_rev3` | `tdc_partition`, `tdc_top` |
| 1.2 GHz grade | `make GRADE=fast finish views gds top-finish top-gds` | `tdc_partition_fast`, `tdc_top_fast` | `tdc_partition_fast`, `tdc_top_fast` |
| FIFO-depth-4 derivative | `make GRADE=depth4 finish views gds top-finish top-gds` | `tdc_partition_depth4`, `tdc_top_depth4` | `tdc_partition_depth4`, `tdc_top_depth4` |
| 1.333 GHz grade | `make GRADE=1333 finish views gds top-finish top-gds` | `tdc_partition_1333`, `tdc_top_1333` | `tdc_partition_1333`, `tdc_top_1333` |

`GRADE=fast`, `GRADE=depth4` or `GRADE=1333` runs any target on that
product in its own build folders; `RELEASED_TOP=1` builds a grade's top as
released, without the handshake repair.

CI's test command on every landing is `.ci/run`, which runs `make ci`: unit
benches of every source tree and the handshake bench's failing case, lock
and design on every configuration, every product's top bench (the 1.333 GHz
grade's at 750 ps), coverage and mutants of revision 3's top, each partition
placed with its floorplan checks (and their failing cases), equivalence and
early checks, the 1.333 GHz grade's proofs, the clock stage's proof and its
failing case, each top placed on its partition's abstract with early checks,
and the proofs of the metal-only changes of revision 2's top and revision
3's partition. It leaves to `make signoff` the benches of revision 2 and the
partitions, the base top's coverage and mutants, other coverage and mutants,
the faults, and every stage and check past placement.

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

* `make ci`: 17.0 GB (104c12a, alone).
* a top's `signoff run`: 17.5 GB (run grade1333-1); three partition runs beside a top's ran out of memory (run handshake-1), as did three tops beside CI (run release-4).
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
