Flow check on the lane of runs 24, and batch ends of short batches
==================================================================

The lane of runs 24 (RTL of 3ca7da1) was taken from its routed database
through the mended ECO to GDS and signed off, as a check of the flow that
the next layout will use. The RTL was then repaired for batches shorter
than the lane's pipeline (commit 018017c), and the lane of that RTL was
started from synthesis.

Lane of runs 24 finished
------------------------

``make final-lane FLOW_THREADS=6`` on the routed database of runs 24, flow
of 14c7d43. The ECO ran through its hold rounds this time::

  eco: 447 cells swapped by threshold voltage (2 for slew, 171 for setup, 322 for hold), 78890 nets keep their wires
  eco: after, with the routed parasitics setup 5.0 ps, hold 4.2 ps

``signoff run signoff/rfd_lane.toml -j 6`` (not recorded; 2,395 s to the
clocks group) gave SIGNOFF FAIL, with 25 groups passing, among them slack
(54 of 54 items), corners, parasitics, drc, lvs, routing, ir, power, bench,
gatesim, coverage and mutants. Four groups failed:

.. list-table::
   :header-rows: 1

   * - Group
     - Item
     - Cause and mend
   * - design
     - the bench reaches inside the design at two ``bind`` lines
     - the steps phase of ``stuck_all`` bound a fault module into each macro
       model; the models now carry a fault package each, which the bench
       switches, and the bench has no ``bind``
   * - electrical
     - 26 to 28 pins over the slew limit, worst 0.3633 ns at FF on
       ``u_banks/g_bank[0].u_queue/_3572_/A2``
     - the net behind the repair buffer ``wire19628`` of runs 24; the
       global-route hook splits it again since 56fc9df (this database was
       routed before that)
   * - clocks
     - port registers at SS and in mbist: ``bist_addr_q[7]`` 59.0 ps after
       the mean, 5 of 450 over 50
     - below
   * - record
     - figures differ from the recorded release
     - not a release run

Port register window
--------------------

On the global routes of the same lane the latest port registers were those
on the east branches of the tree::

  probe grt slow: 450 regs, mean 545.1, latest 596.6 (+51.5) bist_addr_q[7]$_SDFF_PN0_/CLK, earliest 510.3 (-34.8) u_ingest/head_data_q[115]$_DFFE_PP_/CLK

The tree stage had fitted them within +28.3 ps on placement estimates,
where clock wires are timed as M5. The global routes had put the clock
mostly on lower layers (guides of 18.6 mm on M2, 13.7 on M3, 13.9 on M4,
6.7 on M5 and 1.4 on M6). The same tree routed again in a probe:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Latest, after the mean (SS)
     - Earliest (SS)
   * - M2 to M6 (as routed)
     - +51.5 ps
     - -34.8 ps
   * - M4 to M6
     - +45.6 ps
     - -33.5 ps
   * - M5 and M6
     - +29.9 ps
     - -18.2 ps

Two other mends were tried on the global routes of this lane and dropped.
Balancing the group again with delay buffers, as the top does, fitted it
within 25.4 ps but delayed the early ingest registers that the tree stage
advances on purpose, and left setup at -60.8 ps and hold at -1.1 ps on the
ingest inputs. Feeding each late leaf from the net one buffer above it
loaded those buffers, so the east branches grew later as leaves moved:
after 23 leaves the group still spread to +46.5 ps. The lane's global route
now keeps clock nets on M5 and M6 (commit b0d3ad1, ``RFD_CLOCK_LAYERS``).

Mutants
-------

``signoff run signoff/rfd_top.toml --only mutants`` on 053da40 (RTL of
3ca7da1 with the spill and steps phases): 96.7% of all and 90.0% of the
control mutants caught, against 90.0% and 85.0% in runs 23. Mutants 29,
30 and 92 are caught now. Three survive:

- 11, the scatter's ``waiting`` flag: the lane's ready moves by a cycle,
  and no rule of the Interface bounds that cycle.
- 90 (drawn in the POS stream's packer) and 97 (a count case of the third
  slot): a probe over their instances found none in which they change the
  bytes out where they were drawn, so they are argued equivalent there, not
  proved.

Short batches
-------------

A one-record batch of 45 bytes took 12 cycles against a rule of 6 on the
RTL of 3ca7da1, because the header held at most one record of the next
batch and its last beat until the batch end. The RTL of 018017c tags each
batch and carries up to three batches behind the one that ends next
(Specification, Header results). The bench's short-batch phase
(``+test=short_batches`` alone) on that RTL::

  tiny lane 0: 8 batches, 36 cycles, rule 48, 4.50 cycles a batch against 6.00
  small lane 1 batches 0 to 3: cycles a batch 8 3 4 4, rule 9 3 4 3, worst 0 beyond the rule

Without the scatter's separate ready for appends, two groups of 3- to
8-beat batches went one cycle beyond the rule, when a word closed in a
batch-end cycle.

``make bench`` passes 12 of 12 on 018017c in 76 s of runs. The bench is now
built at -O0: its own class is about 29 MB of C++, whose compile at
Verilator's default -Os had not ended after 45 minutes, against 109 s at
-O0.

Lane of 018017c
---------------

``make grt-lane FLOW_THREADS=8`` from synthesis, flow of b0d3ad1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis and floorplan
     - 10,732 flops (10,098 on 3ca7da1) in 8 chains of 1,341 and 1,342
   * - Placement
     - timing-driven worst slack -20.5 ps
   * - Tree stage
     - no port register delay buffer needed; 1,539 hold buffers
   * - Global route
     - no overflow (34.05% of the derated resources); the stage's hold
       repair took bank 1's write queue from -79.5 to +5.6 ps (it passed
       -52.5 ps on the way), setup ended at -2.4 ps, and the hook then
       stopped with EST-0104 (inconsistent parasitics state) in its hold
       patch, after the threshold-voltage trade had taken back every step
       at -8.5 ps (cause in runs 26)

The mutant run on 95af4f5 (RTL of 018017c) caught 93.3% of all and 90.0%
of the control mutants. Besides 10, 91 and 98 (the survivors above,
renumbered), mutant 5 survives: ``in_last`` stuck at 1 in the header's
hold of a fourth waiting batch's last beat, so that every beat of that
batch waits. No test reaches that state with a beat to lose yet.

Not run on this RTL: the detailed route and everything after it, the
top, gate-level simulation, ``make
mbist-netlist`` and the scan shift checks.
