# TDC calibration subsystem

This block decodes and calibrates the raw hits of a 64-channel lidar TDC front
end and sends 40-bit timestamps north to the time-of-flight histogram engine.
It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight mirrored
copies of one hardened partition (`tdc_partition`: eight channels, eight
32 x 46 SRAMs and a shared calibrator) around a spine in the top (`tdc_top`),
which holds the row stations, the north output bank, the APB registers, the
wrap-error counters and the shot time base.

![Top layout: eight partitions in two columns, the spine between them and the keep-out beside row 3](doc/images/tdc_top.png)

## Targets and results

Figures come from the runs named in the last column, on the commits that the
run records give (see [runs/runs.rst](runs/runs.rst)). The signed-off
layouts were built from commit e633892 (top) and 45aa16d (partition, whose
flow is unchanged since). Both sign-off runs, the flat timing and the
project's own checks ran on those layouts, and CI passed on commit 4d990df
(the commits after it change documents only).

| target | specification | measured | run |
|---|---|---|---|
| core clock, both levels, every mode, SS and FF | 943 ps, 30/8 ps uncertainty, 5% OCV | partition setup +7.3 ps, hold +5.1 ps; top setup +16.9 ps, hold +3.9 ps, with the partitions through their timing views | partition-signoff-1, top-signoff-2 |
| flat timing across both levels | met | setup +13.4 ps, hold +3.9 ps in `func`; +4574.2 ps and +3.9 ps in `shift` | flat-1 |
| latency, raw-hit pin to north pin | at most 12 cycles, same on all 64 channels | 7 cycles, spread 0, on RTL and on both final netlists (gate simulation) | bench `workload`, top-signoff-2 |
| contended latency | stated as an interface number | 70 cycles (8 x FIFO_DEPTH + 6) | bench `workload` |
| throughput | one timestamp per cycle per partition, one hit per 8 cycles per channel | 1000 timestamps per 1000 cycles, 0 drops | bench `workload` |
| partition size | about 24,000 cells, 8 SRAMs | 11,193 cells after synthesis (FIFO_DEPTH 8), 8 SRAMs | partition-signoff-1 |
| top's own size | about 14,000 cells | 9,372 cells after synthesis, 15,881 placed with repeaters, port and hold buffers | top-signoff-2 |
| whole design | about 206,000 cells, 64 SRAMs | 98,833 cells after synthesis, 64 SRAMs | top-signoff-2 |
| partition outline and use | 5:4 wide, 52% | 79.92 x 64.8 um (1.233), 52% at synthesis, 66.9% routed with taps, repair and hold buffers | partition-signoff-1 |
| top outline | about 3:2 tall | 213.408 x 321.84 um (1.508) | top-signoff-2 |
| channels between partitions | at most 12 um | 10.8 um | top floorplan check |
| SLVT share | at most 35% | partition 22.5%, top's own cells 2.1% | own checks on the final layouts, after top-signoff-2 |
| static IR drop | 1% partition, 2% top | partition 0.72%; top 0.73% (partitions at their own power, SRAMs at the specified 1.0 mW) | partition-signoff-1, top-signoff-2 |
| routing layers | partition M1 to M5, top M1 to M7 | held by the sign-off routing check | both sign-off runs |
| DRC, LVS | clean | partition clean; top clean (merged GDS) | both sign-off runs |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 100% and 90% of the top's draw, 90% and 90% of the partition's | top-signoff-2, partition-signoff-1 |
| scan | 8 chains a partition, 9 at the top | every chain shifts a pattern on the routed netlists, through every partition in both orientations | own checks on the final layouts, after top-signoff-2 |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top PASS | partition-signoff-1, top-signoff-2 |

## Closed and open

Both levels are signed off: the whole sign-off ends in SIGNOFF PASS for
`tdc_partition` (partition-signoff-1) and for `tdc_top` (top-signoff-2), and
the list of open items (`signoff/pending`) is empty and removed. The project's own
checks pass on the final layouts: the scan shift simulation through all 8
partition chains and all 9 top chains, in both partition orientations; the
four-state check that no control output is unknown after reset, on the RTL,
the synthesized and the routed netlists; the SLVT share; the floorplan checks
of both levels; and the flat timing across both levels (flat-1). The RTL is
frozen at commit 097cdaf. CI (`make ci`) passed from a clean clone with an
empty home in about 12 minutes.

These points differ from the plan or are weak, and are stated in the
documents:

* The partition synthesizes to 11,193 cells against the planned 24,000, and
  the whole design to 98,833 against 206,000. `FIFO_DEPTH` is at 8, the
  largest allowed, which comes nearest the plan. Nothing was added to reach a
  size.
* The partition's utilization is 52% at synthesis, which sizes its outline,
  and 66.9% after routing, with the hold buffers on the raw-hit inputs, the
  scan-enable trees and the repair of the clock stage.
* The keep-out stands 37.76 um above the south edge of row 3, not flush with
  its north edge, because at the measured partition size that position
  covered 31 spine pins of each row 3 partition (review row DR-16). The top
  is 213.408 x 321.84 um with 10.8 um channels and a 43.2 um spine.
* The top's IR drop counts each partition with the SRAMs at the 1.0 mW that
  the specification assumes. With the SRAM abstract's own power (about
  6.8 mW a macro) the top read 3.27% in top-route-4.
* The SRAM has only a typical timing view, so the read-modify-write loop
  figures, the power and the IR drop are estimates.
* The partition's `scan_en` budget is 700 ps, 10 ps more than first derived,
  which the flat timing supports (the port budgets document).
* Mutants survive that better tests should catch, although both bars are
  met. The top's draw leaves 2 of 20 control mutants (the reset
  synchronizer's first stage never reset, and the enable of the APB write
  data inverted, which the held data hides). The partition's draw leaves 3 of
  30 and 2 of 20: an `err_wrap` pulse without a hit, a carry term of the count
  incrementer, hits taken before `ready` on one channel, and two faults that
  act only during reset.

A miss in a later run goes into `signoff/pending`, a row each, with its
figure, and the design is not signed off while a row stands.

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
four-state, SLVT and flat timing checks. `make picture` and `make top-picture`
need ImageMagick's `convert`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, layout, simulation and the
equivalence proof use the tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which step each one runs.
