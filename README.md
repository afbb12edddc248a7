# CHOSHI-RFD

CHOSHI-RFD is the record field decomposer of a genomic storage accelerator,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each of
its lanes takes alignment records in the BAM binary layout over a 128-bit
valid/ready link and splits every record into eight field streams held in
SRAM banks. An 8 x 8 crossbar hands the streams to eight 128-bit drain ports
for the chip's entropy coders. The top also holds the AXI4-Lite registers and
one March C- MBIST controller for all macros. The design has six lanes
(`LANES` = 6) with nine macros each.

The RTL is frozen at commit 7e0b331 (Specification, RTL freeze). Against
the RTL of commit c0bc032 it repairs four faults of the lane and a gap in
the constraints. A lane no longer stops after a malformed record, wherever
the fault lies against the batch end. The records before a malformed one
keep their results in every stream. A batch end costs no cycle beyond the
throughput rule, for batches of any length down to one record of three
beats. A one-beat malformed batch right behind a batch end no longer
leaves its end marker in the walker's store (design review R31, commit
7e0b331). `scan_en` is timed in shift as a data input with the 4 ns scan
budget, setup and hold. The top-level testbench has a run for each fault
(the sweep and prefix phases of `malformed`, which also run alone as
`malformed_sweep` and `malformed_prefix`, and the one-record and short
batch phases of `workload`, the latter also alone as `short_batches`).
Each fails on the RTL before its repair and passes on this RTL (design
review R27 to R30 and R32).

The layout of this RTL is not finished and not signed off. `make signoff`
from a clean checkout (runs 31, flow of 5a17b8d, at the default
`FLOW_THREADS` of 12) built the lane, and its sign-off passed every group
but one: setup +3.3 ps and hold +2.5 ps in every mode, no router, DRC or
LVS violation, clock and signal slew within their limits, and IR drop
0.537% of VDD against the lane's 0.5% (0.48% of VSS), a listed miss. The
lane's views, the top's stages and sign-off on them and the own checks
come after the lane's sign-off in `make signoff` and have not run on
this RTL's final lane. The last finished, signed-off layout of both
levels is therefore the one of runs 21 and 22, on the RTL of commit
c0bc032: the layout figures of the table below (runs 20 to 22) and the
hand-off views belong to it, and it has the four faults that this RTL
repairs (the hang after a malformed record, the record lost before one,
the cycles at batch ends, and `scan_en` untimed in every mode).

What stays open:

- The top of this RTL: its tree, global and detailed route, ECO, final
  stages and sign-off on the lane's final views (on the final views of
  the lane of runs 30 it reached its global route with setup +11.7 ps
  and hold +20.1 ps, runs 31), flat timing in every mode, the scan shift
  checks and `make mbist-netlist` on the final netlists, `make handoff`,
  a `make signoff` that passes the top, and the release.
- Lane port budgets: the routed top derives other budgets than the lane's
  constraints hold (Integration notes, Lane port budgets); flat timing
  met every mode with the held figures on the layouts of runs 21 and 22.
- Three mutants survive the top-level testbench on 484b55c (RTL of
  7e0b331, CI dry run, runs 26). Mutant 10 (the scatter's `waiting` flag)
  moves the lane's ready by a cycle, which no rule of the Interface
  bounds, so no test catches it. Mutants 91 and 98 (the third packer slot)
  were argued equivalent where they were drawn on the RTL of 3ca7da1, not
  proved. Mutant 5 of runs 25 is now caught by the group of batches of
  fixed fields alone in the short batches phase.
- Design review R31 failed on the RTL of 018017c: after a batch that
  ends at a record's header end, a malformed batch of one beat within
  three cycles left its end marker in the walker's store, and every later
  batch lost or misread its first record until reset. `make
  unit-lane-flush` (also part of `make unit-lane`) fails there on 1,064 of
  3,264 sequences and passes on 7e0b331, which counts the batch ends still
  to flush. The top of the layout of 7e0b331 is not signed off yet (runs 31).
- The lane's IR drop of runs 31: 0.537% of VDD against 0.5%, at an SRAM
  clock driver in the lane's top rows.
- The listed misses: 1,342 flops in the
  lane's longest chain against 1,000, about 502,000 cells against the
  estimate of about 210,000, and the routed lane of this RTL at 54.8%
  utilization against 53% (runs 31).

`make rebind-top`, `make lane-clearance`, `make grt-hook-lane` and `make
hold-patch-lane` changed databases of runs 17 to 22 after they were
written. The layouts of this RTL are built without them, and they stay in
the tree outside `make signoff` and CI, to be run at commit 646c352.

Each open item stands in `signoff/pending` with its figure and cause, and
the runs pages record each run.

![Top, routed in the frozen outline (runs 20 and 21, RTL of c0bc032)](runs/top_lane20_routed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 150-base records of about 350 bytes, batch ends counted | at most 28 cycles a record | 24.18 (worst of one batch of 48 records, batches of 16, one-record batches and short batches) | bench `workload`, d5a7883 |
| Cycles beyond the throughput rule | 0 | 0, one-record batches of 3 to 8 beats included | bench `workload`, d5a7883 |
| Drain latency | at most 8 cycles | 6 | bench `workload`, d5a7883 |
| MBIST run | at most 30,000 cycles | 23,079 on RTL; 23,079 on the final netlists of the top and lanes of runs 21 (RTL of c0bc032), every macro passing, and only the stuck macro failing in the stuck run; 23,079 on the netlists of this RTL's lane tree stage and top global route, the same two results | bench `mbist`, d5a7883; `make mbist-netlist` on the top and lane of runs 21, and on those of runs 29 |
| Line and branch coverage | at least 90% | 98.6%, 99.6% | `make coverage`, 484b55c (CI dry run) |
| Mutants caught | 85% of 30, 70% of 20 control | top 96.7%, 90.0% (3 survivors, runs 26); lane 90%, 70% on the RTL of c0bc032 | `signoff run --only mutants`, top at 484b55c (CI dry run), lane at dfaaf56 (runs 11) |
| Lane setup and hold slack, routed, extracted | not negative | +5.9 ps setup (SS), +1.0 ps hold (FF); -25.5 ps and -0.6 ps before the ECO | lane sign-off after `ECO=vt`, flow of 16f7bf5 (runs 21) |
| Lane clock slew at TT, port register window at every corner | at most 60 ps; within 50 ps of the mean | 30.6 ps; port registers within 36.4 ps of the mean (SS) | lane sign-off, 16f7bf5 (runs 21) |
| Lane signal slew | at most 0.32 ns | none over; worst 0.2643 ns at SS | lane sign-off, 16f7bf5 (runs 21) |
| Lane SRAM paths, func, slow corner | at least 60 ps | 302.8 ps (bank 0 low read side) | `make check-sram-lane`, 16f7bf5 (runs 21) |
| Lane IR drop | 0.5% (its share of 3%) | 0.29% VDD, 0.40% VSS | lane sign-off, 16f7bf5 (runs 21) |
| Lane routing, DRC and LVS | no marker beyond a stock block's | 0 router violations, 0 DRC violations, LVS clean | lane sign-off, 16f7bf5 (runs 21) |
| Top routing, DRC and LVS | no marker beyond a stock block's | 0 router violations; DRC passes (510 windows); LVS passes (metal and vias traced to the cells' pins) | top sign-off, flow of 8ef4d01 (runs 22) |
| Top setup and hold slack, routed, with the lane's views | not negative | +8.6 ps setup (SS), +8.9 ps hold (FF); -14.5 ps and -2.7 ps before the ECO | top sign-off after `ECO=vt` on the lane of runs 21, flow of 8ef4d01 (runs 21, full run in runs 22) |
| Top clock slew at TT, port register window at every corner | at most 60 ps; within 50 ps of the mean | clocks pass (24 of 24 items) | top sign-off, flow of 8ef4d01 (runs 22) |
| Top signal slew | at most 0.32 ns | none over; worst 0.275 ns at SS | top sign-off, flow of 8ef4d01 (runs 21) |
| Top IR drop, fed under 16 um bumps at 50 um | 2.5% (its share of 3%) | 0.41% VDD (2.89 mV), 0.60% VSS (4.22 mV) | top sign-off, flow of 8ef4d01 (runs 21) |
| Flat timing, both levels, every mode at SS and FF | not negative | setup +5.9 ps at SS (func, mbist; inside lane 0), +254.6 ps at FF, +4,963.0 ps in shift; hold +5.3 ps at FF (func, mbist), +8.9 ps (shift at FF) | `make flat-timing` on the lane and top of runs 21, commit eb22ab0 (runs 22) |
| Plain channels between lanes | at most 12 um | 4.04 um | `make check-routed-top`, top of runs 21 |
| SLVT share | at most 28% | 25.3% lane, 14.1% top | `make check-routed-lane`, `make check-routed-top`, runs 21 |
| Lane utilization | 53% | 53.2% routed in the frozen outline | `make check-routed-lane`, 16f7bf5 (runs 21) |
| Scan chains | at most 1,000 flops | 1,261 in the lane (open, three attempts) | `make check-floorplan`, c0bc032, runs 10 |
| Scan shift | every chain shifts | all 8 lane chains; all 56 top chains, on the final netlists of runs 21 and on this RTL's lane tree stage and top global route (runs 29) | `make scan-shift-lane`, `make scan-shift-top`, lane and top of runs 21 and of runs 29 |
| Cells | about 210,000 placed | 78,793 a lane and 28,859 in the top, routed, about 502,000 in all (open); by kind below | `make cells-lane`, `make cells-top` with `CELLS_STAGE=6_final` (runs 21) |
| Top outline | about 1 : 1.8, frozen at 371.71 x 669.98 um | 371.71 x 669.98 um, 1 : 1.80, routed; goals pass (die 249,038 um2) | top sign-off, flow of 8ef4d01 (runs 22) |

Cells of both levels routed in the frozen outline (`make cells-lane` and
`make cells-top` with `CELLS_STAGE=6_final`, runs 21), against the
estimate of about 210,000 placed cells in all:

| Level | Flops | Clock gates | Logic | Buffers and inverters | Hold buffers | Clock tree | All | Taps |
|---|---|---|---|---|---|---|---|---|
| Lane | 10,086 | 470 | 45,735 | 12,121 | 7,531 | 2,850 | 78,793 | 3,966 |
| Top, own cells | 2,711 | 14 | 11,922 | 9,768 | 3,594 | 850 | 28,859 | 11,647 |
| Six lanes and the top | 63,227 | 2,834 | 286,332 | 82,494 | 48,780 | 17,950 | 501,617 | 35,443 |

Figures that rest on the SRAMs' typical-only views are estimates.

![Lane, routed in the frozen outline (runs 21)](runs/lane_split_routed.png)

## Using the repository

You need the tools of the `chip` machine: Verilator 5, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Python 3, and
the `signoff` command, which is the project's sign-off and judges every
result. The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, the reference model and its vectors, the unit
benches, `signoff run --only lock,design,bench` at both levels, the mutants
at the top, the four-state reset check (and that it fails on a bad input),
coverage, the lane flow through global placement, the floorplan and scan
check (and that it fails on a planted bad setting), and `signoff run
--early` at both levels. The steps run in five groups side by side, and a
step that reads another's results follows it in its group
(`scripts/ci_steps.sh`). Its dry run on a clean clone of 484b55c, with CI set
and an empty HOME, passed 19 of 19 steps in 1,045 s (runs 26). Earlier clones
passed in 1,382 to 5,446 s beside sign-off and flow runs (runs 18 to 25). CI writes no lane views, so its early run of the
top takes the lane as a black box; `make early-top` also passes with the
lane's views in place. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds and runs every run of the top-level testbench |
| `make vectors` | rewrites `tests/cases` with the reference model |
| `make final-lane`, `make final-top` | the flow to GDS (`place-*`, `cts-*`, `route-*` stop earlier) |
| `make signoff` | builds both levels to GDS, writes the lane's views and runs `signoff` at both levels and the own checks; the layout depends on `FLOW_THREADS` (default 12), so a run repeats another only at the same count (runs 30) |
| `make unit-lane-flush` | batch ends right behind the walker's flush, on the lane unit testbench (design review R31); the phase also runs at the end of `make unit-lane` |
| `make reset-check` | four-state Icarus simulation: no control output unknown after each reset order |
| `make coverage` | line and branch coverage of the RTL over the bench runs |
| `make scan-shift-lane`, `make scan-shift-top` | shifts a pattern through every scan chain of the routed netlist |
| `make check-routed-lane`, `make check-routed-top` | utilization, SLVT share and plain channels of the routed levels |
| `make check-sram-lane` | setup slack of every SRAM's write and read side in func |
| `make flat-timing` | both levels timed flat with extracted parasitics, every mode at both corners |
| `make check-floorplan` | holds the placed design to the frozen outline, pin sides, floorplan and scan targets |
| `make lane-budgets` | the lane's port budgets from the routed top's arrivals at the lanes' pins, each mode |
| `make clock-report-lane`, `make clock-report-top` | clock insertion delay and spread of a stage, one corner a session (`CLOCK_STAGE`, `CLOCK_SPEF`) |
| `make hold-patch-lane` | applies the global-route stage's hold patch to a database written before it |
| `make grt-hook-lane` | applies the lane's global-route hook (net split, repair round, shared steps) to a global-route database written before it |
| `make lane-clearance`, `make rebind-top` | check the routed top's wires against the lane's current view; bind the top's final database to that view through its DEF |
| `make cells-lane`, `make cells-top` | cells of a stage by kind and threshold voltage (`CELLS_STAGE`, default `1_synth`) |
| `make handoff` | the hand-off views of both final databases, with a manifest, in `build/handoff` |
| `make bist-map`, `make bist-map-check` | writes the MBIST map from the RTL; checks it against the netlists |
| `make scan-map` | writes the scan chain map from the chain traces of the scan shift checks |
| `make mbist-netlist` | the bench's MBIST run and stuck-macro run on the routed netlists of the top and lane (Verilator, about 30 minutes) |

The timing ECO on the routed database runs ahead of the filler cells.
`ECO=vt` (the default) swaps cells between threshold voltages, which keeps
every wire. `ECO=wire` also splits each net whose wire alone breaks the
slew limit and moves each clock driver that lies far from its registers,
and routes those nets again. `ECO=1` adds and resizes cells and routes
them again, and `ECO=0` leaves the ECO out.

Each own check was seen to fail once on a bad input. The reset, routed,
SRAM, flat timing, lane clearance, MBIST map and netlist MBIST checks keep a `-bad` target
that must fail,
the scan shift takes `SCAN_BREAK` to cut a chain, coverage takes
`COVERAGE_MIN`, and the floorplan check failed on the old outlines of
runs 13 and 14.
`signoff` is the project's sign-off; the own checks cover only what it does
not measure.

`build/` holds every result and can be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the design, its units, sizes, budgets and plan
- `doc/interface.rst`: ports, registers, resets and MBIST as seen from outside
- `doc/integration.rst`: notes for the chip team
- `doc/scan_map.rst`: every scan chain's ports, level, clock and length (written by `make scan-map`)
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
