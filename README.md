# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 as eight mirrored copies of one hardened partition
(`tdc_partition`: eight channels, eight 32 x 46 SRAMs and a shared
calibrator) around a spine in the top (`tdc_top`), which holds the row
stations, the north output bank, the APB registers, the wrap-error counters
and the shot time base. Both levels carry spare cells for changes in metal.

Revision 2 of the base refuses writes to `ID` and `STATUS` and reads a new
`ID`, as a metal-only ECO on the base top's layout. Revision 3 keeps it and
checks the counts of each hit only from bins 6 and 22 on, as a metal-only ECO
on the base partition's layout and on revision 2's top, with `ID` reading
0x7DC0_0003. Three products of revision 3 are handed off:

* revision 3 at 1.06 GHz (943 ps, FIFOs of 8 entries), release 1.3's ECO
  layouts, as `tdc_partition` and `tdc_top`;
* the 1.2 GHz grade (833 ps, depth 8, release 1.4), revision 3 laid out again
  with the same outlines, floorplan and pins, as `tdc_partition_fast` and
  `tdc_top_fast`;
* the FIFO-depth-4 derivative at 1.06 GHz (release 1.5), revision
  3 with `FIFO_DEPTH` at 4 and `ID` reading 0x7DC4_0003 in a smaller die, as
  `tdc_partition_depth4` and `tdc_top_depth4`.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

*The base top, drawn by `make top-picture` from the layouts of commit
b8f27ce, which runs release-3, release-4 and release-6 built again byte for
byte. Partitions are blue and channels black. Wires are drawn on M4 (yellow),
M5 (red), M6 (cyan) and M7 (orange), so the spine buses run north in the
middle column and cross the 40 um keep-out beside row 3 on M7 alone. The
top's own flops are green, and a white cross marks each of the 20 spare-cell
groups (six by the register file). The pin markers on the west and east edges
are the raw hits, and rulers give the keep-out's height, the channel above
`u_partition_e3` and that partition's spine pin band. The power grid, fill
and layers below M4 are left out. The other pictures are in
[doc/floorplan.rst](doc/floorplan.rst) (sections The 1.2 GHz grade and The
FIFO-depth-4 derivative) and [doc/partition_layout.rst](doc/partition_layout.rst)
(sections Pictures and The FIFO-depth-4 derivative).*

## Targets and results

The derivative's figures come from run release-8 of release 1.5
([runs/release-8.rst](runs/release-8.rst)), which ran `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 743a9b6 and then `make
handoff handoff-boundary`. The same run rebuilt every layout of depth 8 byte
for byte and signed them off again, so the depth-8 figures, which the run
column names as run release-6 of release 1.4
([runs/release-6.rst](runs/release-6.rst)), stand for both runs. The base's
and revision 2's figures are in [doc/release_notes.rst](doc/release_notes.rst),
and [runs/runs.rst](runs/runs.rst) lists every run with its record.

| target | specification | revision 3, 1.06 GHz, depth 8 | 1.2 GHz grade, depth 8 | FIFO-depth-4 derivative, 1.06 GHz | run of depth 8 (the derivative: release-8) |
|---|---|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps (the grade 833 ps), 30/8 ps uncertainty, 5% OCV; setup at least +5 ps and hold at least +3 ps for the grade and the derivative | partition setup +64.8 ps, hold +4.3 ps; top +180.6 ps, +4.4 ps | partition setup +46.8 ps, hold +6.7 ps; top +68.6 ps, +4.9 ps | partition setup +57.1 ps, hold +4.8 ps; top +170.1 ps, +5.4 ps | release-6, partitions through their timing views at the top |
| flat timing across both levels | met in `func` and `shift` | `func` +57.9 ps, +4.2 ps; `shift` +4039.5 ps, +4.2 ps | `func` +46.6 ps, +6.6 ps; `shift` +4044.2 ps, +6.6 ps | `func` +54.1 ps, +4.8 ps; `shift` +4062.5 ps, +4.8 ps | release-6, on sign-off's extraction |
| latency, raw-hit pin to north pin | at most 12 cycles, the same on all 64 channels | 7 cycles, spread 0, on RTL and on both levels' final netlists together (the top's around eight copies of the partition's), on all 64 channels | the same | 7 cycles, spread 0, on RTL and on both levels' final netlists together, on all 64 channels | release-6, benches `workload` and `workload-netlists` |
| contended latency | stated as an interface number (the derivative states 38 cycles, 35.8 ns) | 70 cycles (8 x FIFO_DEPTH + 6), 66.0 ns | 70 cycles, 58.3 ns | 38 cycles (8 x FIFO_DEPTH + 6), 35.8 ns, on RTL and on both levels' final netlists | release-6, bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops, on RTL and on both levels' final netlists together | the same | 1000 timestamps per 1000 cycles, 0 drops, on RTL and on both levels' final netlists together | release-6 |
| partition size | planned about 11,200 cells (limit 22,400), the derivative about 9,300 (limit 18,600); 8 SRAMs | 11,187 cells after synthesis of its RTL (its layout is the base's, of 11,193), 13,899 placed with 234 spare cells | 11,245 after synthesis, 13,803 placed with 234 spare cells | 8,996 cells after synthesis, 11,179 placed with 234 spare cells | release-6 |
| top's own size | planned about 9,400 (limit 18,800) | 9,365 cells after synthesis, 16,867 placed with 260 spare cells | 9,327 after synthesis, 16,740 placed with 260 spare cells | 9,367 after synthesis, 16,949 placed with 260 spare cells | release-6 |
| whole design | first estimate about 206,000 cells; planned about 99,000 at depth 8, 64 SRAMs | 98,861 cells after synthesis (8 x 11,187 + 9,365), 64 SRAMs | 99,287 (8 x 11,245 + 9,327), 64 SRAMs | 81,335 (8 x 8,996 + 9,367), 64 SRAMs | release-6 |
| partition die area, outline and use | 5:4 wide, 52% of the synthesized area (the grade at most 54%), at most 5,200 um2; the derivative at most 4,500 um2, planned about 73.4 x 59.4 um | 80.352 x 64.26 um (5,163.4 um2), 52.2% at synthesis, 63.1% routed | the same outline, 52.3% at synthesis, 63.1% routed | 73.44 x 58.32 um (4,283.0 um2), 52.2% at synthesis, 62.3% routed | release-6, floorplan checks |
| top die area, outline, keep-out, channels, pin sides | about 3:2 tall, at most 69,000 um2; the derivative at most 62,000 um2, planned about 200.4 x 303.5 um; 40 um keep-out beside row 3; channels at most 12 um | 214.272 x 321.3 um (68,846 um2); keep-out y = 119.3 to 159.3 um, only M7 across; channels 11.34 um | the same; every pin of both levels where the base has it | 200.448 x 295.92 um (59,317 um2, 1.48 tall to wide); keep-out y = 106.88 to 146.88 um, only M7 across, 3.08 um above row 3's highest spine pin; channels 10.8 um | release-6, top floorplan check |
| SLVT share | at most 35% | partition 1.3% (179 cells), top's own cells 0.7% (116) | partition 1.9% (266), top 1.0% (161) | partition 1.7% (189), top's own cells 0.3% (46) | release-6, own check |
| hold cells | stated | partition 682, top 27 | partition 550, top 34 | partition 449, top 337 | release-6 |
| leakage | stated | partition 1.056 mW, top's own cells 0.025 mW | 1.058 mW, 0.025 mW | 1.051 mW, 0.023 mW | release-6 |
| clock tree | partition at most 254 buffers, 100 SLVT, 12 ps skew and 1.86 mW (the grade 10.6 ps and 2.11 mW, the same shares of its period and rate); top stated | partition 355 buffers, 0 SLVT, 15.8 ps skew at SS, 1.71 mW; top 130 buffers, 0 SLVT, 17.1 ps, 1.52 mW | partition 322 buffers, 0 SLVT, 22.0 ps, 1.92 mW; top 159 buffers, 0 SLVT, 23.7 ps, 1.83 mW | partition 176 buffers, 0 SLVT, 9.1 ps, 1.61 mW (every aim met); top 101 buffers, 0 SLVT, 8.0 ps, 1.53 mW | release-6; the partition's buffers and skew are missed in both grades of depth 8 (`signoff/pending`) |
| static IR drop | 1% partition, 2% top | partition 0.59%, top 0.57% | partition 0.78%, top 0.64% | partition 0.77%, top 0.65% | release-6 |
| power on the workload | reported; SRAMs at 1.0 mW each (the grade 1.14 mW) | partition 59.49 mW, top 107.17 mW with each partition at 12.77 mW | partition 67.26 mW, top 121.90 mW with each partition at 14.52 mW | partition 59.20 mW, top 104.81 mW with each partition at 12.48 mW | release-6 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | the same | the same | release-6 |
| DRC | clean | 0 judged markers at both levels, on a sample of windows | the same | the same | release-6 |
| LVS, antenna | clean | no LVS deck and no antenna rules in the kit | the same | the same | release-6 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; of the draws, 100% and 90% for the top, 97% and 95% for the partition | the same | 100% and 100%; 100% and 90% for the top, 100% and 95% for the partition | release-6 |
| bench reach | windows W = 5 to 20, 18-bit shot time | W = 17 to 20, shot time bit 17 and its wrap (2^18 cycles, 247 us), in the long runs | the same at 833 ps (218 us) | W = 17 to 20, shot time bit 17 and its wrap, in the long runs on the derivative's RTL (4 passed) | release-6 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations | the same | the same | release-6, own check |
| sign-off | SIGNOFF PASS at every level | PASS for `tdc_partition_rev3` and `tdc_top_rev3`, and for `tdc_partition`, `tdc_top` and `tdc_top_rev2`, all with `--release` | PASS for `tdc_partition_fast` and `tdc_top_fast` with `--release` | PASS for `tdc_partition_depth4` and `tdc_top_depth4` with `--release` | release-6 |
| released layouts | the layouts of earlier releases unchanged (from release 1.5 also release 1.4's two, 14 files in all) | release 1.3's five final DEFs rebuilt byte for byte and their GDS equal in content, and release 1.4's two likewise, 14 of 14 | release 1.4's two, within the 14 | not applicable | release-8, `make check-released-layouts` |
| hand-off | views of each product under names of its own | `build/handoff/tdc_partition`, `tdc_top`: models within +1.7 and -1.5 ps of their routed blocks, no negative slack | `build/handoff/tdc_partition_fast`, `tdc_top_fast`: models within +0.5 and -3.1 ps, no negative slack | `build/handoff/tdc_partition_depth4`, `tdc_top_depth4`: models within +0.4 and -2.3 ps of their routed blocks, no negative slack | release-6, `make handoff handoff-boundary` |


## Closed and open

Release 1.5 is signed off. Run release-8 ended in SIGNOFF PASS for all nine
configurations with the release bars, and the project's own checks and the
long windows passed, the derivative's among them. `signoff/pending` holds
four rows of the project's own targets, all of the partitions of depth 8. A
sign-off item that fails later goes into `signoff/pending`, and the design is
not signed off while such a row stands.

These points are open, weak or differ from the plan:

* The partition's clock tree of depth 8 has 355 buffers (at most 254) and
  15.8 ps of skew at SS (at most 12 ps) at 1.06 GHz after three attempts
  (runs partition-clock-6 and partition-clock-8), and 322 buffers and
  22.0 ps (at most 10.6 ps) at 1.2 GHz after two (run grade-1). The tree
  builder puts a buffer under many of the 64 clock gates once the spare cells
  are placed. The derivative, with 32 gates, meets every aim with the same
  settings.
* Hold is the thinnest margin against +3 ps: +4.3 ps in revision 3's
  partition at FF, +4.4 ps at its top and +4.2 ps flat (the grade +6.7, +4.9
  and +6.6 ps, the derivative +4.8 and +5.4 ps). The derivative's top keeps
  hold 7 ps clear in the flow and 6 ps in the ECO, which gives it 337 hold
  cells against the base top's 27.
* The SRAM has only a typical timing view, so the bin loop's figures, the
  power and the IR drop are estimates.
* An ECO routes each touched net whole, so revision 3's tapped `bin` nets
  lost their old wiring. A hold gate on every endpoint through them stands in.
* The sign-off's gate simulation takes the other level as RTL. Both levels'
  final netlists run the workload together for revision 3, the grade and the
  derivative, and for the base and revision 2 only the scan shift and the
  four-state check.
* The mutant draws and coverage of revisions 2 and 3 do not reach their
  changes, so faults that must fail the bench stand in for them.
* Four mutants survive in the base (run bench-2), and `make mutant-proofs`
  proves why each is harmless (run proofs-1). The derivative's draws leave
  three of the same mutants. The proofs read the base's RTL and were not run
  again for releases 1.4 and 1.5.
* The scan chains are ordered anew after the partition's clock tree. Until
  release 1.5 that could move an inverter that also drove logic, which the
  derivative's first layout did; CI proves the placed netlist only, ahead of
  the new order, so only the sign-off's `equiv` and `rtl` items see such a
  fault ([doc/design_review.rst](doc/design_review.rst), DR-59).
* The base's keep-out stands 2.73 um above row 3's highest spine pin, under
  the 3 um that the derivative holds. The released layouts keep it.
* The design is smaller than first estimated (81,335 cells at depth 4 and
  about 99,000 at depth 8, against 206,000).
* Because of the bumps, the output bank stands clear of the spine's north
  21.6 um and the core clock's root is held above y = 43.2 um (run record-2).
* The models' drive correction holds for the `BUFx4` driver that the
  constraints assume ([doc/integration.rst](doc/integration.rst)).
* `signoff run` of a base configuration started by hand from a shell that
  holds `CORE_PERIOD` times at that period. Make clears it without `GRADE`.
* The kit has no LVS deck and no antenna rules, so LVS traces the metal to the
  cells' pins without extracting a device. DRC runs the kit's 258 rules on a
  sample of windows and does not judge rules that stock blocks break too.
* A stage reruns only when the content of its inputs changed, and a GDS
  streamed again is equal in bytes: `make touched-inputs` touches every
  committed file of a built tree and fails unless every stage keeps its
  outputs. On a full build of commit c3a718a it kept 39, 20 and 20 stages
  of the three products and left 725 files unchanged, and with one stage's
  last record deleted it failed on that stage (DR-57). On release-8's tree
  it kept every stage of the depth-8 products, but the first pass ended with
  a question-mode make that found work left, whose cause was not traced, and
  the derivative's two synthesis records had been written on the fresh build
  without its source files. The commit after the release commit makes every
  patched copy's stamp a digest of the copy, which the synthesis records
  read; it changes no layout.
* CI passed its 18 steps in 1,133 s (18 min 53 s) alone on the machine on
  1dea5bf, within the aim of 20 minutes. Beside release run release-7 it took
  2,649 s, more than twice the aim, and its benches' compilers took the
  memory that the release run's coverage build needed, which stopped that
  run (run release-7).

## Building

| product | layouts | sign-off configurations | hand-off folders in `build/handoff` |
|---|---|---|---|
| revision 3, 1.06 GHz | `make gds views top-gds revision2-gds revision3` | `tdc_partition_rev3`, `tdc_top_rev3` | `tdc_partition`, `tdc_top` |
| 1.2 GHz grade | `make GRADE=fast finish views gds top-finish top-gds` | `tdc_partition_fast`, `tdc_top_fast` | `tdc_partition_fast`, `tdc_top_fast` |
| FIFO-depth-4 derivative | `make GRADE=depth4 finish views gds top-finish top-gds` | `tdc_partition_depth4`, `tdc_top_depth4` | `tdc_partition_depth4`, `tdc_top_depth4` |

`make GRADE=fast` or `GRADE=depth4` runs any layout or check target on that
product, with its own settings and build folders. The test command that CI
runs on every landing is `.ci/run`, which runs `make ci`: the unit benches of
the three source trees, lock and design on every configuration, the bench of
the base top, revision 3's top, the grade's top and the derivative's top,
coverage and mutants of the base top and revision 3's top, each product's
partition through placement with its floorplan checks and their failing
cases, equivalence of the placed netlist and early checks, each top placed
on its partition's abstract with its early checks, and the proofs of the
metal-only changes. CI leaves to `make signoff` the benches of revision 2 and
of the partitions (each the same bench as its top's), the coverage and
mutants of every other configuration, the faults, every layout stage past
placement and every check of a routed layout.

`make signoff` rebuilds every layout from a clean checkout to GDS and signs
off all nine configurations in `signoff/`: `tdc_partition`, `tdc_top`,
`tdc_top_rev2`, `tdc_partition_rev3`, `tdc_top_rev3`, `tdc_partition_fast`,
`tdc_top_fast`, `tdc_partition_depth4` and `tdc_top_depth4`. It also checks
the released layouts against their digests
([runs/release-1.3.digest](runs/release-1.3.digest) and
[runs/release-1.4.digest](runs/release-1.4.digest)), and after each top it
runs the project's own checks and the long windows.
`make handoff handoff-boundary` writes each product's GDS, LEF, Liberty,
netlist, SPEF, constraints and manifest into its folders and times the models
beside the routed blocks. [doc/integration.rst](doc/integration.rst) tells the
chip's integrator how to use them.

The function is specified in [doc/specification.rst](doc/specification.rst)
and [doc/interface.rst](doc/interface.rst), the layout in
[doc/floorplan.rst](doc/floorplan.rst), [doc/budgets.rst](doc/budgets.rst),
[doc/bus_plan.rst](doc/bus_plan.rst) and
[doc/partition_layout.rst](doc/partition_layout.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the history of each
release in [doc/release_notes.rst](doc/release_notes.rst).

## Tools

The project's sign-off is the installed `signoff` command, and only SIGNOFF
PASS counts as signed off. You also need OpenROAD, Verilator and KLayout with
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), SBY, Yosys with
its slang frontend, Yices and ABC for `make mutant-proofs`, and ImageMagick's
`convert` for the pictures. The tools of synthesis, layout, simulation and
equivalence, their versions and steps are in [tools/README.rst](tools/README.rst).
