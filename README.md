# CHOSHI-RFD

CHOSHI-RFD is the record field decomposer of a genomic storage accelerator,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each of
its lanes takes alignment records in the BAM binary layout over a 128-bit
valid/ready link and splits every record into eight field streams held in
SRAM banks. An 8 x 8 crossbar hands the streams to eight 128-bit drain ports
for the chip's entropy coders. The top also holds the AXI4-Lite registers and
one March C- MBIST controller for all macros. The design has six lanes
(`LANES` = 6) with nine macros each.

The design is not signed off. Both levels of the frozen RTL (commit
c0bc032) are laid out in the frozen outline, the top at 371.71 x 669.98 um
with six lanes of 316.71 x 102.33 um, and each has a GDS and a full
`signoff run`: the lane of runs 20 and the top of runs 19. The lane of
runs 20 reads SIGNOFF OPEN with 26 groups passed, clock slew and port
register skew among them, and two classes open: hold misses by 0.05 ps at
FF on one ingest input, and 24 pins of one 80-load net exceed the slew
limit (worst 0.3325 ns at FF). The top of runs 19 passed every check of its
own on the lane of runs 17 (setup +6.5 ps, hold +9.6 ps, slew, clock slew,
port register skew, DRC, LVS, routing, IR drop, the goals and the rest).
Timed on the views of the lane of runs 20 it missed setup by 22.1 ps on
lane 5's `sta_idle`, so the top was built again from its tree stage on
them (runs 20). That top passes slack (setup +7.9 ps, hold +7.3 ps),
electrical and clocks in a partial sign-off run; its full run has not been
made. What stays open:

- Lane: the hold miss and the slew net above (runs 20). The
  threshold-voltage ECO has nothing left to swap on either, and a routed
  fix costs another detailed route of the whole lane.
- Top: the full sign-off of the top of runs 20, its levels check and its
  record row, and the runs of flat timing, MBIST on the netlists and the
  hand-off views on that top.
- Lane port budgets: the routed top derives other budgets than the lane's
  constraints hold (Integration notes, Lane port budgets), and the lane has
  not been signed off on them.
- The listed misses: 1,261 flops in the lane's longest chain against 1,000,
  and about 498,000 cells against the estimate of about 210,000.

Flat timing of both levels, with sign-off's netlists and parasitics, meets
every mode at SS and FF on the lane of runs 17 and the top of runs 19
(setup +6.3 ps at SS in func and mbist, hold +0.9 ps at FF); it has not
been run on the lane of runs 20. `make scan-shift-top` shifts all 56 chains of the final
top, and `make scan-map` writes the Scan chain map from them. The MBIST run
on the routed netlists of the top of runs 18 and the lanes passes every
macro in 23,079 cycles, and with one macro stuck exactly that macro fails
(`make mbist-netlist`, runs 18); it has not been run on the top of runs 19.
`make handoff` writes every view with its manifest (run on the top of runs
18). Release 1.0 is not recorded while these items are open. Each open item
stands in `signoff/pending` with its figure and cause, and the runs pages
record each run.

The RTL is frozen at commit c0bc032 (Specification, RTL freeze). The
outline that 53% lane utilization gives stands in the locked limits; the
routed lane holds 52.9% (runs 20).

![Top, routed in the frozen outline (runs 19)](runs/top_frozen_routed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 150-base records of about 350 bytes | at most 28 cycles a record | 24.18 | bench `workload`, c0bc032 |
| Cycles beyond the throughput rule | 0 | -1 (none) | bench `workload`, c0bc032 |
| Drain latency | at most 8 cycles | 6 | bench `workload`, c0bc032 |
| MBIST run | at most 30,000 cycles | 23,079 on RTL; 23,079 on the routed netlists of the top of runs 18 and the lanes, every macro passing, and only the stuck macro failing in the stuck run (not yet run on the top of runs 19) | bench `mbist`, c0bc032; `make mbist-netlist` on the top of runs 18 and the lane of runs 17 |
| Line and branch coverage | at least 90% | 97.4%, 99.2% | `make coverage`, c0bc032 |
| Mutants caught | 85% of 30, 70% of 20 control | top 86.7%, 85%; lane 90%, 70% | `signoff run --only mutants` at both levels, dfaaf56 (runs 11) |
| Lane setup and hold slack, routed, extracted | not negative | +5.1 ps setup (SS); -0.05 ps hold (FF) on one ingest input (open); -56.2 ps and 0.0 ps before the ECO | lane sign-off after `ECO=vt`, flow of 1f9aafb (runs 20) |
| Lane clock slew at TT, port register window at every corner | at most 60 ps; within 50 ps of the mean | 30.4 ps; port registers within the window | lane sign-off, 1f9aafb (runs 20) |
| Lane signal slew | at most 0.32 ns | 4 pins at SS, 24 at FF, worst 0.3325 ns, all on one 80-load net (open) | lane sign-off, 1f9aafb (runs 20) |
| Lane SRAM paths, func, slow corner | at least 60 ps | 295.8 ps (bank 0 low read side) | `make check-sram-lane`, 1f9aafb (runs 20) |
| Lane IR drop | 0.5% (its share of 3%) | 0.40% | lane sign-off, 1f9aafb (runs 20) |
| Lane routing, DRC and LVS | no marker beyond a stock block's | 0 router violations, 0 DRC violations, LVS clean | lane sign-off, 1f9aafb (runs 20) |
| Top routing, DRC and LVS | no marker beyond a stock block's | 0 router violations, DRC passes on 510 sampled windows, LVS clean | top sign-off, flow of a4776d2 (runs 19) |
| Top setup and hold slack, routed, with the lane's views | not negative | +6.5 ps setup (SS), +9.6 ps hold (FF); -12.0 ps and +4.2 ps before the ECO | top sign-off after `ECO=vt`, flow of a4776d2 (runs 19) |
| Top clock slew at TT, port register window at every corner | at most 60 ps; within 50 ps of the mean | 41.3 ps; port registers within 37.8 ps of the mean at SS | top sign-off, flow of a4776d2 (runs 19) |
| Top signal slew | at most 0.32 ns | none over; worst 0.265 ns at SS | top sign-off, flow of a4776d2 (runs 19) |
| Top IR drop, fed under 16 um bumps at 50 um | 2.5% (its share of 3%) | 0.47% VDD (3.32 mV), 0.57% VSS (3.98 mV) | top sign-off, flow of a4776d2 (runs 19) |
| Flat timing, both levels, every mode at SS and FF | not negative | setup +6.3 ps (func, mbist at SS), every mode and corner met; hold +0.9 ps (func, mbist at FF), +10.1 ps (shift at FF) | `make flat-timing`'s commands, lane of runs 17 and top of runs 19 |
| Plain channels between lanes | at most 12 um | 4.04 um | `make check-routed-top`, flow of a4776d2 (runs 19) |
| SLVT share | at most 28% | 25.5% lane, 14.3% top | `make check-routed-lane`, 1f9aafb (runs 20); `make check-routed-top`, flow of a4776d2 (runs 19) |
| Lane utilization | 53% | 52.9% routed in the frozen outline (sign-off reads 53.3%) | `make check-routed-lane`, 1f9aafb (runs 20) |
| Scan chains | at most 1,000 flops | 1,261 in the lane (open, three attempts) | `make check-floorplan`, c0bc032, runs 10 |
| Scan shift | every chain shifts | all 8 lane chains; all 56 top chains | `make scan-shift-lane`, 1f9aafb (runs 20); `make scan-shift-top`, top of runs 20 |
| Cells | about 210,000 placed | 78,200 a lane and 28,445 in the top, routed, about 498,000 in all (open); by kind below | `make cells-lane`, `make cells-top` with `CELLS_STAGE=6_final` (runs 20, 19) |
| Top outline | about 1 : 1.8, frozen at 371.71 x 669.98 um | 371.71 x 669.98 um, 1 : 1.80, routed and signed off | top sign-off goals, flow of a4776d2 (runs 19) |

Cells of both levels routed in the frozen outline (`make cells-lane` and
`make cells-top` with `CELLS_STAGE=6_final`, runs 20 and 19), against the
estimate of about 210,000 placed cells in all:

| Level | Flops | Clock gates | Logic | Buffers and inverters | Hold buffers | Clock tree | All | Taps |
|---|---|---|---|---|---|---|---|---|
| Lane | 10,086 | 470 | 45,735 | 11,535 | 7,524 | 2,850 | 78,200 | 3,966 |
| Top, own cells | 2,711 | 14 | 11,920 | 9,671 | 3,318 | 811 | 28,445 | 11,647 |
| Six lanes and the top | 63,227 | 2,834 | 286,330 | 78,881 | 48,462 | 17,911 | 497,645 | 35,443 |

Figures that rest on the SRAMs' typical-only views are estimates.

![Lane, routed in the frozen outline (runs 20)](runs/lane_repair_round_routed.png)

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
(`scripts/ci_steps.sh`). Its dry run on a clean clone of 634fa40, with CI set and an empty HOME,
passed 19 of 19 steps in 2,614 s at the lowest priority beside the top's sign-off (runs 19); a clone
of cd02b1f took 1,431 s beside the top's sign-off of runs 18, against 51 minutes for the steps one
after another. CI writes no lane views, so its early run of the
top takes the lane as a black box; `make early-top` also passes with the
lane's views in place. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds and runs every run of the top-level testbench |
| `make vectors` | rewrites `tests/cases` with the reference model |
| `make final-lane`, `make final-top` | the flow to GDS (`place-*`, `cts-*`, `route-*` stop earlier) |
| `make signoff` | builds both levels to GDS, writes the lane's views and runs `signoff` at both levels and the own checks |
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
SRAM, flat timing, MBIST map and netlist MBIST checks keep a `-bad` target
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
