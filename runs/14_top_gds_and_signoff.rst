Top to GDS and sign-off, flat timing, RTL freeze
================================================

The top of the RTL of commit c0bc032 was taken from its global route of
runs 13 to GDS, with the lane's views written from the lane's final
database of runs 13, one corner a session, and the lane's GDS. It then had
a full ``signoff run signoff/rfd_top.toml``, DRC and LVS included, and the
own checks on both routed levels. On these results the RTL is frozen at
c0bc032 (Specification, RTL freeze).

Detailed route, ECO and GDS
---------------------------

``make final-top FLOW_THREADS=12`` (flow of commit 17a5d19, ``ECO=vt``)
ran with only single-threaded checks beside it and resumed at detailed
routing. The router's
passes left 9,614, 1,941, 1,389, 42, 5, 1, 1 and 0 violations; the stage
took 1 h 8 min 39 s with a peak of 18.4 GB (8.6 cores used on average).
The whole make, extraction, ECO, fill and GDS merge with the lane's GDS
included, ended after 1 h 27 min.

The threshold-voltage ECO read the routed parasitics into both corners::

   eco: before setup -88.9 ps, hold -18.6 ps
   eco: setup round 1, 4 paths under 5 ps, 4 cells swapped faster
   ...
   eco: setup round 8, 1 paths under 5 ps, 1 cells swapped faster
   eco: hold round 1, 608 paths under 10 ps, 602 cells swapped slower
   eco: hold round 4, 529 paths under 10 ps, 0 cells swapped slower
   eco: 629 cells swapped by threshold voltage (11 for setup, 626 for hold), 26276 nets keep their wires
   eco: after, with the routed parasitics setup 6.0 ps, hold -16.6 ps

The setup miss was one path, mended by eight swaps along it. The hold
figure of the flow's session is not sign-off's: the final database, timed
in a session of its own with the flow's constraints and the final
parasitics, read +1.9 ps at FF with the fast corner alone and +1.9 ps with
both corners loaded. Sign-off's port budgets read -5.5 ps (below).

Sign-off of the top
-------------------

``signoff run signoff/rfd_top.toml`` took 1 h 25 min 28 s and 15.4 GB, of
which the DRC deck took most (576 of the die's 2,880 windows). The verdict
was SIGNOFF FAIL; every failure but one was a pending row under which
nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup +6.0 ps at SS in func and mbist (lane 5's ``bist_fail[7]`` to
       ``u_mbist/lane_fail_q[52]``), +183.7 at TT, +263.5 at FF; hold -5.5 ps
       at FF in every mode, 62 of 6,438 endpoints (0.145 ns in all), from
       the ingest inputs into the lanes: ``ing5_data[26]`` reaches lane 5
       through one RVT input buffer (12.7 ps), against the lane's hold arc
       of 220.3 ps behind its delayed clock pin. Hold at SS and TT passes.
   * - electrical
     - 261 pins over the 0.32 ns slew limit at SS (184 at TT, 192 at FF),
       the worst ``wire13179/A`` at 1.207 ns, on the long repair wires of
       the east strip
   * - clocks
     - port register skew 63.0 ps against 50 at SS in func and mbist (9 of
       1,194 port registers, the earliest
       ``u_xbar/g_out[7].avail_port_q[2]`` at 789.9 ps against a mean of
       852.9 ps); 48.6 ps at TT and 41.1 ps at FF pass. Clock slew at TT
       passes at 57.6 ps.
   * - ir
     - 0.524% on VDD (3.67 mV) and 0.526% on VSS against 2.5%, fed at 1,610
       and 1,120 points under the 16 um pads of 112 bumps a rail at 50 um,
       with the lanes at their real positions (design review R9)
   * - drc
     - pass: 0 violations in the rules judged, 551,852 markers in 18 rules
       that stock blocks break too
   * - lvs
     - pass: 0 of 27,202 nets open, 0 shorts, every port labelled; the
       lanes traced to their pins
   * - routing
     - 0 router violations, 0 opens, 0 shorts
   * - power
     - 540.9 mW on the workload at TT, each lane counted at the 87.8 mW of
       its own run
   * - levels
     - open: the lane's own report said FAIL, since that run was made
       before its pending rows were brought up to date; after the lane's
       run below, ``--only levels`` reads its OPEN
   * - others
     - lock, size (16,884 cells, buffers and ties aside), placement,
       structure, design, equiv, parasitics, corners, crossings, grid,
       bench (16 of 16), macros, coverage, rtl, gatesim (24 of 24), power,
       exceptions, constrained, sdc, mutants (86.7% of 30, 85% of 20
       control) and goals pass

The pending rows of the top's setup, IR, crossings, routing rules and the
lane's LEF no longer hold anything and are removed; the hold, slew and
clock rows carry the figures above.

The lane's sign-off again
-------------------------

``signoff run signoff/rfd_lane.toml`` on the same lane GDS as runs 13, with
the pending rows as they now stand, took 34 min 32 s and 11.6 GB and ended
SIGNOFF OPEN: 25 groups passed, and only slew (181 pins, worst
``u_banks/place7800/A`` at 0.398 ns), the clock tree (port register skew
52.9 ps at SS, 2 of 450; clock slew 77.2 ps at TT, 15 pins) and the record
are open. ``signoff run
signoff/rfd_top.toml --only levels`` then reads the lane's verdict as OPEN.

Own checks
----------

- ``make check-routed-top``: 25,245 cells, 3,162 um2, SLVT 15.9% against
  28%, widest plain channel 4.01 um against 12 um.
- ``make scan-shift-top`` on the final databases: 56 of 56 chains shift
  correctly (2,711 scan flops of the top's own); it fails on the lanes'
  1,261-flop chains against 1,000 (pending). On the top's tree-stage
  database it gave the same.
- Flat timing (both final netlists, each lane with its own extracted
  parasitics from the two sign-off runs): each mode and corner was run with
  the command line of ``make flat-timing``, two at a time, 11 to 15 min and
  up to 7.8 GB a run:

  .. list-table::
     :header-rows: 1

     * - Mode
       - SS setup
       - SS hold
       - FF setup
       - FF hold
     * - func
       - -35.1
       - +12.1
       - +212.9
       - -6.0
     * - mbist
       - -35.1
       - +12.1
       - +212.9
       - -6.0
     * - shift
       - +4,476.4
       - +18.7
       - +4,764.7
       - -3.9

  The setup miss runs from the crossbar's ``u_xbar/req_stream_q[22]``
  into lane 5's ``u_banks/request_stream[1]``: the crossbar's register is
  clocked 41.8 ps after the lane's, its wire to lane 5 takes two buffers of
  111 ps together, and inside the lane the input's hold buffer takes
  198.2 ps with the slow edge that the long wire gives it. The lane's
  views read +6.0 ps on the same layout, so the view is optimistic on this
  input by about 41 ps. The FF hold miss runs from ``ing2_valid`` into a
  clock gate of lane 2's ingest (-6.0 ps), and next from lane 2's
  ``u_banks/response_data[17]`` into the crossbar (-5.2 ps); in shift, from
  the crossbar's ``u_xbar/g_out[7].avail_port_q[5]`` to the output
  ``drn7_avail[5]`` (-3.9 ps). These are in ``signoff/pending``
  under ``flat_timing``.

RTL freeze
----------

No result above calls for a change in the RTL: the misses are in the
layout (slew, hold buffers, the tree) and in the lane's input model. The
RTL is frozen at c0bc032, with the chain length (1,261 against 1,000) and
the cell count (about 490,000 against about 210,000) left open, as the
Specification states. The outline that 53% lane utilization gives is
316.71 x 102.33 um for the lane and 371.71 x 669.98 um (249,038 um2) for
the top, with the pin sides unchanged; it has not been laid out.

Weaknesses found
----------------

- ``make early-top`` with the lane's views of its final database in place
  failed on exceptions: ``set_false_path -setup -to $scan_out``
  (``constraints/rfd_top.sdc``, the scan port section) matches no path on
  the synthesis netlist, where the top ties ``scan_out`` low and the flow
  stitches the chains later. Without the lane's views, as in CI, the same
  check passes with a note that no path matches yet. On the final netlist
  the exception matches and the check passes. This stays open.
- The lane's views are written in func, where the lane's constraints drop
  setup on its scan inputs, so ``scan_in`` has only hold arcs in them
  (read in the slow view). The top's shift setup into the lanes' chains
  therefore rests on flat timing, which passed it (+4,476.4 ps at SS).
- The flow's hold figure after the top's ECO (-16.6 ps, two corners, the
  routed parasitics before fill) differs from that of the final database
  in a session of its own (+1.9 ps) and from sign-off's (-5.5 ps). The
  cause was not found; sign-off's figure stands.

The top's routed ECO, stopped
-----------------------------

After the sign-off run, the routed ECO (``make final-top ECO=1
FLOW_THREADS=8``, in a flow variant of its own on a copy of the routed
database, the lane's views and GDS of the base variant) repaired the top
on the routed parasitics: 207 buffers in 155 nets and 8 resized cells for
slew, 2 resized cells for setup, and 99 hold buffers for the 608 hold
endpoints that its two-corner session saw (RSZ-0064: not all within the
margin); 1,152 cells were new or resized and 2,183 nets lost their wires.
The incremental global route that follows, single-threaded, was still in
its maze routing (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``) after 74 minutes and was stopped, so
that the records could land. No detailed route was started. The base
variant's GDS and sign-off above are unchanged by it.

Not run
-------

The top's routed ECO to the end (above), the lane's routed ECO for slew,
and a repair of either level's clock tree after routing. ``make signoff``
from a clean checkout was not run as one command: its stages were run one
by one on this machine (runs 12 to 14).
