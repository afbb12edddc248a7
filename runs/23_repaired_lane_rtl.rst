The repaired lane RTL and its first layout
==========================================

The frozen RTL of commit c0bc032 had three faults of the lane, and its
constraints left ``scan_en`` untimed in every sign-off mode. Commit 3ca7da1
repairs all four, the top-level testbench gains a run for each fault, and
the lane is laid out again from synthesis in the frozen outline with its pin
sides unchanged. Figures are the flow's unless a sign-off run is named.

Faults and repairs
------------------

A lane stopped for good after some malformed records. The walker's drop
state ended a batch only when its segment reached the end of the last beat,
so a fault found at a header end with fewer bytes left than the last beat
held never ended the batch. A record that the batch end cut before its byte
24 has no descriptor, and the walker waited for it at the record's header
end. The drop state now ends the batch on any last beat, and the header
queues an end marker behind each batch's last descriptor, at which the
walker stops waiting.

A bad descriptor cleared the POS and MATE queues and the header's FIXED
parts, which still held results of the record before it. A bad descriptor
now only stops the header's later captures.

Every batch end cost 8 to 10 cycles, because the header closed its input
from a last beat until the batch end, and the header's and the walker's
stages then filled again. Both now take the next batch while a batch ends.
The header captures at most one record of the next batch before the end and
holds that record's FIXED, POS and MATE results until the cycle after it,
so that they follow the end in every stream, while its descriptor goes to
the walker at once. The walker raises its end with the batch's last appends
and steps on into the next batch in the cycle that ends the batch.

The named modes held ``scan_en`` constant, 1 in shift. Shift now leaves it
free, so it is timed as a data input with the 4 ns scan budget, setup and
hold, at both levels and in flat timing.

Tests
-----

Each fails on the RTL of c0bc032 and passes on the RTL of 3ca7da1. The
sweep and the prefix check run as phases of ``+test=malformed``, since
sign-off takes at most 12 runs of the testbench, and alone as
``+test=malformed_sweep`` and ``+test=malformed_prefix``::

  workload, one-record case:  ERROR singles lane 0: 123 cycles for 4 batches, 24 beyond the rule of 99
  malformed_sweep:  ERROR sweep: lane 0 stopped in batches 0 and 1 (sections offset 0 span 2 fault 23 length 62 ...)
                    with 6 of 9 beats taken, ing_ready 0, streams waiting for a batch end: 0 1 2 3 4 5 6 7
  malformed_prefix: ERROR port 0 lane 0 stream 1 line 0: got count 0 last 1 error 1 data 0...0,
                    expected the intact bytes ...02a3a2d9f0 (count 5) of a flagged batch

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of c0bc032
     - RTL of 3ca7da1
   * - ``workload``, worst of one batch of 48 records, batches of 16 and
       four one-record batches
     - 30.83 cycles a record, 25 beyond the rule
     - 24.21 cycles a record, none beyond the rule
   * - ``malformed_sweep``, 1,155 malformed batches (every fault kind at
       every record offset, 0 to 5 beats from the batch end)
     - 96 fail: 47 stop the lane, 47 lose POS bytes, 2 both
     - all pass
   * - ``malformed_prefix``, 321 batches in each of six drain patterns
     - the POS bytes of the record before the fault lost in 25 (26 with
       ingest gaps)
     - all pass

A sweep outside the repository (3,383 batches of 12 fault kinds and cuts
at every byte, in 19 runs of ``+test=malformed``) stopped the lane in 18
runs on the old RTL and in none on the new. MATE and the last 4 FIXED bytes
were not seen lost on the old RTL in any drain pattern tried, so that part
of the fault rests on the RTL alone. The unit benches follow the new
contract between header and walker (commit c0ebb91), and design review R25
and R27 to R31 record the findings.

``make coverage``: line 98.2%, branch 99.0%. ``signoff run --only mutants``
at the top: 90.0% of all and 85.0% of the control mutants caught, against
85% and 70%. The survivors, for which no better test has been written yet::

  survivor 11 (all): rtl/rfd_scatter.v:89: '~head_pop[s]' stuck at 0 (u_scatter.waiting)
  survivor 29 (all): rtl/rfd_packer.v:131: spill_touch stuck at 0 in 'spill_touch && spill_slot == 2'd2'
  survivor 30 (all): rtl/rfd_packer.v:211: slot2_end inverted
  survivor 90 (control): rtl/rfd_packer.v:131: 'spill_slot == 2'd2' inverted
  survivor 92 (control): rtl/rfd_banks.v:269: a constant bit inverted in 'bist_macro == 2 * b + 1' (R26)
  survivor 97 (control): rtl/rfd_packer.v:162: case match '2'd2' stuck at 0 (slot2_count_next)

Interface figures
-----------------

The figures that the Interface page now gives were read from simulation
probes of ``rfd_top`` on this RTL, outside the repository. While any stream
held four batch ends, the lane took 5 or 6 more beats over 20 record sizes
and source gaps and held them inside (the old RTL took the next batch's last
beat and 2 beats after it).

Lane layout
-----------

``make final-lane FLOW_THREADS=12``, from synthesis, at commit 3ca7da1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 5 min
     - 10,098 flops in 8 chains of 1,262 and 1,263
   * - Placement
     - 12 min
     - timing-driven worst slack -7.8 ps
   * - Tree stage
     - 19 min
     - setup -280.6 ps before repair, +0.1 ps after; hold -33.9 ps
   * - Global route
     - 46 min
     - setup 0.0 ps, hold +6.6 ps, no overflow, 79,672 cells, SLVT 25.3%
   * - Detailed route
     - over 3 h 15 min at 12 threads, not finished
     - 33,135, 7,060 and 5,676 violations after the first three passes
       (runs 21: 37,188, 7,705 and 6,747); the fourth pass was running when
       this record was written, at up to 31 GB

The tree stage's worst paths were the enables of the walker's beat-stage
clock gates (``u_walker/_9819_`` to ``_9821_`` on ``near_take``,
``current_take`` and ``far_take``). The walker now loads its current stage
in the cycle that ends a batch, which puts the finish term, with its
35-bit compare, ahead of those enables, and a clock gate's enable must
arrive earlier than a flop's data input by the tree's latency below the
gate. The
repair brought them to +0.1 ps at the tree stage and to 0.0 ps at global
route.

Top tree stage
--------------

The top built from its floorplan in runs 22 missed the clocks group. Two
steps are added to its tree stage (commit 8c7fe42). Registers on a clock
net that also drives two or more tree buffers get a leaf buffer of their
own (``u_xbar/idle_q`` hung on the trunk net of
``clkbuf_3_3_1_core_clk_regs``, 87.57 ps of clock slew at TT). A first
version, which also counted clock gates as tree cells, put a buffer on 169
leaf nets whose only other load is a clock gate; the step now finds 2 nets.
After global route the port registers are balanced again on the global
routes, each round's delay buffers placed and routed before the next
reading, since the crossbar's output registers behind the clock gate
``u_xbar/_28046_`` came out 20 to 45 ps later once routed than the tree
stage's estimate.

The top was taken through its tree stage on views written from this lane's
global route (variant ``pre``, 3 threads, paused while memory ran short
beside the lane's detailed route). The tree stage's group balancing did not
converge there::

  lane_skew: round 4, 1106 registers, mean 989.2 ps, from 883.8 to 1035.1 ps, widest 105.4 ps, 46 leaves to delay, 128 registers late
  port_skew: round 1, 1194 registers, mean 973.3 ps, from 827.3 to 1097.1 ps, widest 146.0 ps, 130 leaves to delay, 256 registers late
  port_skew: round 4, 1194 registers, mean 1034.0 ps, from 898.9 to 1097.1 ps, widest 135.1 ps, 99 leaves to delay, 497 registers late
  clock: control_clock delayed by 40 buffers to 850.6 ps, target 948.5 ps

The same 256 registers stay late through every round while each round
delays the early leaves by one buffer, and the control clock's delay chain
stops at its limit of 40 buffers 98 ps short of its target. In t22 the same
steps left the port registers within 40.6 ps. The raw tree of this trial is
about 270 ps wide at the port registers, and its cause (the views from the
lane's global route, or the tree builder's result on this placement) is not
yet found. The trial's global route was stopped in its slew repair, before
the second balancing, to leave the machine to the lane's detailed route, so
the balancing on the global routes has not run yet.

Not run
-------

Sign-off of either level of this RTL, flat timing, ``make mbist-netlist``,
the scan shift checks, ``make handoff`` and ``make signoff`` from a clean
checkout.

CI dry run on a clean clone of 8c7fe42 with CI set and an empty HOME: 19 of
19 steps in 3,707 s at the lowest priority beside the lane's detailed route
(mutants 2,682 s, coverage 3,364 s). A dry run on c0ebb91 had failed
sign-off's design group at both levels on 14 testbench runs against at most
12, which led to commit 8b77036.
