# CHOSHI-RFD

CHOSHI-RFD is the record field decomposer of a genomic storage accelerator,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each of
its lanes takes alignment records in the BAM binary layout over a 128-bit
valid/ready link and splits every record into eight field streams held in
SRAM banks. An 8 x 8 crossbar hands the streams to eight 128-bit drain ports
for the chip's entropy coders. The top also holds the AXI4-Lite registers and
one March C- MBIST controller for all macros. This release has six lanes
(`LANES` = 6) with nine macros each.

![Placed lane, coloured by unit](runs/lane_placed.png)

The design is not signed off. It has been taken through placement at both
levels, and the lane through a trial clock tree and global route; designed
clock trees, routing, GDS and the full sign-off come next. Every open
item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 150-base records of about 350 bytes | at most 28 cycles a record | 24.18 | bench `workload`, 9f1c410 |
| Cycles beyond the throughput rule | 0 | -1 (none) | bench `workload`, 9f1c410 |
| Drain latency | at most 8 cycles | 6 | bench `workload`, 9f1c410 |
| MBIST run | at most 30,000 cycles | 23,079 | bench `mbist`, 9f1c410 |
| MBIST with one stuck bit | exactly that macro | lane 3, macro 5 only | bench `stuck`, 9f1c410 |
| Mutants caught | 26 of 30, 14 of 20 control | 26, 16 | CI dry run, 9f1c410 |
| Lane placed setup slack | within 5% of the period | +0.8 ps after repair (-61.5 placed) | runs 03, 0f90625 |
| Top placed setup slack, with the lane's placed views | within 5% of the period | +24.3 ps after repair | runs 03, 0f90625 |
| Placed cells | about 210,000 | 472,903 at six lanes (open) | runs 03, 0f90625 |
| Scan chains | at most 1,000 flops | 1,490 in the lane (open) | runs 03, 0f90625 |
| Lane utilization | 53% | 45.5% placed, 52.8% projected | runs 03, 0f90625 |
| Top outline | about 1 : 1.8 | 397.47 x 715.34 um, 1 : 1.80 | runs 03, 0f90625 |
| SLVT share | at most 28% | 33.3% lane (open), 14.2% top | runs 03, 0f90625 |

Routed timing, IR drop, DRC and LVS have not been run.

## Using the repository

You need the tools of the `chip` machine: Verilator 5, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Python 3, and
the `signoff` command, which is the project's sign-off and judges every
result. The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, the reference model and its vectors, the unit
benches, `signoff run --only lock,design,bench` at both levels, the mutants
at the top, the lane flow through global placement, the floorplan and scan
check (and that it fails on a planted bad setting), and `signoff run
--early` at both levels. It takes about 30 minutes on 15 cores. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds and runs every run of the top-level testbench |
| `make vectors` | rewrites `tests/cases` with the reference model |
| `make place-lane`, `make place-top` | the flow through placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every result and can be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the design, its units, sizes, budgets and plan
- `doc/interface.rst`: ports, registers, resets and MBIST as seen from outside
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
