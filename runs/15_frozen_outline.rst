Both levels in the frozen outline: causes found, budgets and first runs
=====================================================================

Both levels are laid out again in the outline frozen with the RTL
(Specification, RTL freeze): the lane at 316.71 x 102.33 um and the top at
371.71 x 669.98 um, with the pin sides unchanged. Before the runs, the
open items of runs 13 and 14 were traced to their causes on the databases
of those runs, and each fix went into the flow or the constraints. The RTL
changed once, for design review R24.

The flow's hold figure against sign-off's
-----------------------------------------

The top's timing ECO of runs 14 read -16.6 ps of hold at FF where sign-off
read -5.5 ps. Timed again on the final database of runs 14 with both corners
and the routed parasitics (a scratch session, not committed):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Hold at FF
     - Reference of the port budgets at FF
   * - As the flow carries them (``6_final.sdc``, written at each stage)
     - -16.6 ps
     - 466.4 ps
   * - The project's constraints read again on the routed parasitics
     - -2.6 ps
     - 480.5 ps

Both report the same path, ``ing5_data[26]`` into lane 5's ``ing_data[26]``
through ``input908``. The port budgets count from the register whose clock
arrival lies nearest the mean (``at_mean_arrival``). The flow chooses that
register once, when the constraints are read after the tree is built, on
placement estimates; the constraints that ORFS writes at each later stage
keep the same register. After routing its arrival lay 14.1 ps under that of
the register that sign-off chooses on the extracted layout, and every
ingest input's budget moved with it. The rest of the difference (-2.6
against -5.5 ps) is the choice itself: sign-off times one corner a session
and takes the register nearest that corner's mean, the flow's session holds
both corners. The ECO now reads the project's constraints again after the
routed parasitics (commit 54cbc8c), and keeps its hold margin of 10 ps.

The top's slew
--------------

Of the 262 pins over 0.32 ns at SS in runs 14, 28 were the inputs of
``wire*`` repair buffers at 1.0 to 1.207 ns, and 205 were in ``u_xbar`` at
at most 0.386 ns. The 28 all lie on the lanes' scan outputs: the buffer
that drives each top ``scan_out`` port was created at the lane's origin, in
the 5 um west strip, while the lane's ``scan_out`` pins are on its east
edge; repair then strung buffers between the west and east strips, and each
wire crossed a channel between lanes, where no row holds a cell, unbuffered
for 349 um (``wire13180`` at x = 349.6 um to ``wire13179`` at x = 1.7 um on
lane 3's ``scan_out[3]``). The buffer now starts beside the lane's pin
(commit 0b275a9, ``flow/lib/scan.tcl``). The crossbar's pins missed
by up to 21%; repair now keeps 25% of the slew limit free, and global
routing takes M2 and M3 less (below).

Lane port budgets from the top's arrivals
-----------------------------------------

``make lane-budgets`` reads the routed top (here that of runs 14, with the
lane's views of runs 13), one mode a session, and gives each lane pin's
arrival counted from the mean clock arrival at that lane's registers:

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Earliest at FF (ps)
     - Latest at SS (ps)
     - Old budget
     - New budget
   * - ``ing_*`` inputs
     - -37.9
     - 549.5
     - 0 to 505
     - -50 to 560
   * - ``drn_req_*``
     - 42.8
     - 709.9
     - 0 to 240
     - 30 to 720
   * - ``ing_hold``
     - 47.0
     - 412.0
     - 0 to 240
     - 35 to 425
   * - ``core_rst_n``
     - 17.5
     - 455.1
     - 0 to 240
     - 5 to 470
   * - ``bist_*`` inputs
     - 6.0
     - 297.5
     - 0 to 240
     - -5 to 310

With the old -min of 0 on the drain requests, the lane had put a 198 ps
hold buffer behind ``drn_req_stream`` (at SS), where the top's request
arrives 42.8 ps after the lane's mean at the earliest; flat timing then
missed setup by 35.1 ps on that input (runs 14). The lane's latest budget
of 240 ps was 470 ps under the top's real arrival. The ingest inputs arrive
ahead of the lane's mean at FF, since the top aligns the lanes' registers
with its own at SS: the lane now pads their hold itself, where the top's
hold miss of runs 14 lay. The outputs' derived figures and the shift mode
are in the Integration notes, Lane port budgets.

Port registers balanced as a group
----------------------------------

After the tree, ``flow/lib/port_skew.tcl`` measures the slow-corner clock
arrival of the registers on port paths (the same 450 registers that
sign-off counts in the lane) and delays those well ahead of the group. On
the lane's global route of runs 12 it took the widest distance from the
mean from 42.9 to 26.4 ps with 32 buffers; in the run below, from 45.7 to
28.8 ps with 32 buffers, against sign-off's 50 ps.

Lane in the frozen outline, to global route
-------------------------------------------

``make grt-lane FLOW_THREADS=8`` (commits 59ffd0e to 8cf3a86, with the
outline and flow fixes of 0b275a9): 5,825 sites by 371 rows,
the macro row from x = 113.5 to 303.6 um. The changes against runs 12:

- leaf clusters of at most 12 registers within 20 um
  (``-sink_clustering_size 12 -sink_clustering_max_diameter 20``), since
  the leaf that broke the clock slew limit held 10 registers over 40 um;
- ``SLEW_MARGIN = 25`` and ``CAP_MARGIN = 20``;
- global-route adjustments of 0.50 on M2, 0.35 on M3 and 0.20 on M4 to M6,
  set ahead of global routing only (``flow/lib/grt_layers.tcl``): the first
  routing pass of runs 13 left 24,070 of its 37,751 violations on M2 and
  8,494 on M3, while global routing had used 6.7% of M5;
- the derived port budgets, and the port registers balanced as above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 16 min
     - \-
   * - Clock tree and repair
     - 16 min 16 s
     - setup +0.4 ps; 996 hold buffers, -29.1 ps left on a bank queue's
       scan input (RSZ-0064)
   * - Global route and repair
     - 34 min 10 s, 3.4 GB
     - no overflow; usage M2 47.6%, M3 37.5%, M4 38.7%, M5 14.2% (6.7%
       before), M6 27.5%; 732,171 um; setup -8.6 ps after 314 hold buffers,
       hold +10.0 ps with its margin

The repair at global route began at -149.9 ps on the ingest skid buffer's
registers, whose inputs now carry hold buffers for the -50 ps budget, and
ended at +0.1 ps before hold repair. The SLVT trade after global routing
then traded nothing: its first version took back every step that ended
below zero, and the stage began at -8.6 ps. The lane stood at 30.4% SLVT
against 28%. The trade now keeps a step that leaves the worst slack no
lower than before and halves a step that does not (commit ef7f0fc);
it runs again in the routed ECO, on the extracted parasitics.

Design review R24: removed, then put back
-----------------------------------------

The packers' third slot kept a count, an end and an error flag that the
top-level bench never reached (R24). Commit 59ffd0e removed them. With it,
``make bench`` passed 12 of 12 runs, ``make coverage`` read 98.1% of lines
and 99.2% of branches, and ``signoff run --only mutants`` read 93.3% (28 of
30) and 75% (15 of 20) at the lane and 90% and 90% at the top. The unit
benches, run afterwards, did not all pass. ``make unit-backend`` failed its
random phase::

   ERROR cycle 1766: stream 7 got 000000000000000000009cc42df3669b count 16 last 0, expected 000000000000000000009cc42df3669b count 6 last 1
   ...
   FAIL rfd_backend_tb: 7 errors

Each error is a batch end that reached the third slot and came out as a
full word. The same bench on a copy of the tree with the packer of c0bc032
passed. The registers are needed, so commit c3b68b0 puts them back, and
the RTL is that of the freeze again. The mutant figures above belong to
59ffd0e and are not the release's; those of runs 11 stand. R25 (the
descriptor queue's third entry) stays open. ``make unit-lane``, run first
in a fresh build folder, stopped with ``Can't write file:
build/unit/lane/Vrfd_lane_tb__Syms__Slow.cpp``: Verilator does not create
the missing ``build/unit`` above its output folder, which the other unit
targets had made in every earlier order. The front and lane unit targets now
make it themselves.

The lane laid out above (global route, and the detailed route below) is
that of 59ffd0e, 48 flops a lane fewer than the frozen RTL. It stands as a
trial of the outline and the flow's fixes. The frozen RTL was started again
from synthesis in a flow variant of its own (``FLOW_VARIANT=frozen``).

The early check with the lane's views
-------------------------------------

``make early-top`` with the lane's views in place failed on
``set_false_path -setup -to $scan_out`` (runs 14). The exception now names
only the scan outputs that one of the top's own registers drives: before
the chains are stitched the top ties them low, and a lane's view has no
setup arc to its ``scan_out``. ``make early-top`` then passed, exceptions 3
of 3 items.

The top on the lane's tree-stage views, to global route
-------------------------------------------------------

While the lane was routed, the top was taken to global route in the frozen
outline on views written from the lane's tree stage (``make abstract-lane
ABSTRACT_SOURCE=4_cts`` into a folder of its own; mean register arrival
494.2 ps at SS, 299.8 at FF, 369.9 at TT). ``make grt-top
FLOW_THREADS=4``:

- the tree: the top's registers at 891.9 ps at SS, each lane's clock pin
  delayed by 6 or 7 buffers to match; the port registers' widest distance
  from their mean went from 65.1 to 25.6 ps with 16 delay buffers;
- global route in 13 min 24 s with no overflow (M2 10.8%, M3 21.1%, M5
  15.6%, M7 7.7%), 579,997 um;
- setup -57.6 ps after repair, on 149 ingest inputs into the lanes (worst
  ``ing1_data[85]`` into lane 1); hold +10.0 ps with its margin after 99
  hold buffers; SLVT 16.8%.

Timed again on that database (a scratch session): the lanes' registers are
aligned with the top's within 15 ps at SS and 9 ps at FF on the
global-route parasitics. The ingest miss comes from the derate on the two
clock paths. The input delay counts from a register's clock arrival
(``-reference_pin``), which the check takes late (x 1.05, 977.0 ps on the
project's constraints read again), while the lane's clock pin is taken
early (x 0.95, 381.4 ps), and the report gives no common-path credit
between the two (``clock reconvergence pessimism 0.0``). With trees of
about 920 ps at the top and 494 ps in the lane, that costs about 65 ps on
every path between a port and a lane register at SS. The lane now also
pads its ingest inputs' hold for the -50 ps budget, and its view asks for
the data 67.6 ps ahead of its clock pin. This is open: a shallower top
tree, or budgets that count the derate, are the two ways out. The
constraints that the flow carries chose a reference register that a port
skew buffer had delayed to 1,000.7 ps (-57.6 ps); read again, they give
-33.9 ps.

Weaknesses found while the Interface page was checked against the RTL
-----------------------------------------------------------------------

The page now follows the frozen RTL in every port and register, and a
table gives the outcome where requests meet (some cases by small
simulations of the register file and control alone, the rest by reading
the code). Three points of the RTL were found and documented, not changed:

- A refused MBIST start clears the done bit but keeps the failed bit, the
  fail bits and the cycle count of the last completed run, so software can
  read failed without done.
- ``ack_q`` in the control block has no reset and reads unknown in
  four-state simulation until the register file's reset reaches it; the
  required reset order covers it.
- The lane's ``drn_rsp_data`` has no reset, and reads unknown at the top
  until the first response; the page says to sample it only while
  ``rsp_valid`` is high.

The frozen RTL to global route
------------------------------

``make grt-lane FLOW_VARIANT=frozen FLOW_THREADS=4`` (commit c3b68b0, the
RTL of c0bc032), beside the detailed route below:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 9,477 um2 of cells, 49.0% placed, 53.8% projected by the floorplan
       check (56.5% with its old growth of a quarter); every floorplan item
       passes, the frozen outline too, and the chains stay pending
   * - Clock tree
     - port registers within 10.9 ps of their mean, no delay buffer
       needed; setup +1.6 ps; hold -15.9 ps left on ``u_ingest`` after 316
       buffers (RSZ-0064)
   * - Global route
     - no overflow, M2 48.6%, M3 38.6%, M4 39.9%, M5 14.3%, M6 27.5%;
       setup -44.3 ps on the ingest registers before repair, +0.1 after it,
       -6.8 ps after hold repair; hold -19.7 ps left on
       ``u_ingest/tail_data_q[48]``; SLVT 25.9%; 37 min 30 s, 3.3 GB

.. list-table:: Cells of the frozen RTL at global route (make cells-lane)
   :header-rows: 1

   * - Flops
     - Clock gates
     - Logic
     - Buffers and inverters
     - Hold buffers
     - Clock tree
     - All
     - Taps
   * - 10,086
     - 470
     - 45,735
     - 11,217
     - 6,804
     - 2,850
     - 77,162
     - 3,966

The ingest registers cannot meet both sides: their inputs may change 50 ps
ahead of the lane's mean at FF and arrive 560 ps after it at SS, and the
hold buffers that the early side needs at FF cost about two and a half
times their delay at SS. That window is the top's (see above): the lanes
are aligned with the top's registers at SS, not at FF. The frozen
variant's detailed route has not been started.

The floorplan check's growth factor
-----------------------------------

The floorplan check projects the routed utilization from the placed cells.
It grew them by a quarter, the growth that sized the first outline, and so
read 56.5% on the frozen RTL's placement, outside the band of 50 to 56%,
while the CI dry run's global placement read inside it; the pending row
then covered nothing there and ``ci-check-floorplan`` failed. The frozen
outline was sized from the routed lane of c0bc032, whose cells grew 16%
from placement to routing (9,263 to 10,705 um2). With that growth the check
reads 53.8% on the placement and 53.1% at global placement, and the pending
row is gone. The routed figure of ``make check-routed-lane`` still judges
the outline.

The trial lane's detailed route and ECO
---------------------------------------

The lane of 59ffd0e was routed in detail from its global route above
(``make route-lane FLOW_THREADS=12``), with the CI dry run and the frozen
variant's flow beside it for part of the time:

.. list-table::
   :header-rows: 1

   * - Pass
     - Runs 13 (old outline, stock adjustments)
     - This run (frozen outline)
   * - 0
     - 37,751 violations, 41 min 57 s
     - 31,630 violations, 40 min 14 s
   * - 1
     - 7,993, 71 min 34 s
     - 6,604, 67 min 24 s
   * - 2
     - 6,574, 60 min 24 s
     - 5,515, 50 min 22 s
   * - 3
     - 357, 36 min 23 s
     - 241, 37 min 19 s
   * - 4 and on
     - 20, 5, 5, 0
     - 12, 0
   * - Whole stage
     - 3 h 52 min, 32.0 GB
     - 3 h 26 min 30 s, 30.6 GB

In the first pass M2 held 17,869 violations against 24,070 in runs 13.
The global-route adjustments cut the violations of each pass by 16 to 33%,
but not the time of a pass, which stays near 40 minutes for the first over
77,000 cells; what loads each worker besides the violations was not found.

The ECO (``ECO=vt``) read the routed parasitics and the constraints again::

   eco: before setup -59.5 ps, hold -13.7 ps
   eco: 146 cells swapped by threshold voltage (41 for setup, 120 for hold), 74464 nets keep their wires
   vt_swap: 23461 SLVT of 77159 cells (30.4%), 20832 allowed
   vt_swap: 1000 traded, worst slack 4.3 ps
   vt_swap: 2000 traded, worst slack 4.6 ps
   vt_swap: 3000 traded, worst slack 4.7 ps
   vt_swap: 20461 SLVT of 77159 cells (26.5%) after 3000 trades
   eco: after, with the routed parasitics setup 4.7 ps, hold -11.2 ps

The SLVT share came back under 28%. The ECO's log names no endpoint, so
where the 107 hold paths under 10 ps lie was not read in this run; the
ingest registers, whose budget the lane cannot meet on both sides (above),
are the likely place.

CI in parallel groups
---------------------

A clean clone of commit d79f3be ran ``.ci/run`` with ``CI=true`` and an
empty home while the trial lane was routed on 12 threads: 18 of 19 steps
passed in 1,622 s (27 min), against 3,078 s for the steps one after another
on an idle machine (runs 14). The longest groups were the lane through
global placement (1,450 s, 726 s alone before), the mutants (1,214 s) and
coverage (1,101 s). ``ci-check-floorplan`` failed, because the utilization
row of ``signoff/pending`` covered nothing at global placement (see the
floorplan check's growth factor); with that fixed, the step and its bad
case passed in the same clone. A second clean clone, of bc9c91b, then
passed all 19 steps in 1,043 s (17 min), with the trial lane's final report
and GDS beside it for its first minutes; the longest groups were the lane
through global placement with its checks and early run, the mutants
(771 s) and coverage (685 s).

The trial lane's GDS
--------------------

``make final-lane`` took the trial lane from its ECO to the filler cells,
the final report and the GDS (``6_final.gds`` at 13:43). ``make
check-routed-lane`` on its final database::

   check: lane: 77159 cells, 10620 um2 of cells, 5969 um2 of macros, 31508 um2 of core
   check: PASS check_routed_lane_utilization: utilization 52.7%, target 53.0% within 1.5 points
   check: PASS check_routed_lane_slvt: SLVT 20461 of 77159 cells, 26.5%, limit 28.0%

The frozen outline gives the lane its 53%, and the pending row for the
routed utilization is gone. The flow's own drop analysis in the final
report read 0.57% (3.61 mV) on its default feed, against the lane's 0.5%;
sign-off's analysis, fed at the lane's pins, read 0.32% in the old outline
and has not been run on this one. The trial lane has had no sign-off run,
no views, and no scan, SRAM or flat timing check; its picture is
``runs/lane_frozen_trial.png``.
