The frozen lane routed: ingest hold, clock depth and the routed lane
====================================================================

The lane of the frozen RTL (commit c3b68b0 content, which is that of
c0bc032) in the frozen outline was taken from its global-route database of
runs 15 (``FLOW_VARIANT=frozen``) through a new hold patch, detailed
routing, the timing ECO and the GDS. Both levels' clock trees were read with
a new report. Figures are the flow's unless a sign-off run is named.

Ingest hold at global route
---------------------------

At global route the lane missed hold on 38 endpoints at FF, worst -29.5 ps,
and setup on one, -6.8 ps at SS, all on ingest inputs into
``u_ingest/head_data_q`` and ``u_ingest/tail_data_q``. Read in a scratch
session with both corners and the global routes (not committed):

- Each path is the port, a chain of ``BUFx2_ASAP7_75t_R`` hold buffers, the
  input buffer and the register. The hold misses had three or more times
  their miss in setup slack at SS (``ing_data[54]``: hold -29.5 ps, setup
  +104.1 ps), so a delay cell at each capture pin can mend them.
- The stage's own repair had removed 263 buffers to mend setup
  (``UnbufferMove``), most of them the tree stage's hold buffers on these
  inputs, and its hold repair then put back 2 and stopped (RSZ-0064). It
  buffers at the driver of a net, ahead of loads whose setup slack is
  small.
- The budget's reference register (``at_mean_arrival``) is
  ``u_walker/near_data_q[58]``. The ingest registers are clocked 36 ps after
  it at FF and 25 ps after it at SS before derating; with the 5% derate
  taken late on the capture clock and early on the reference, and no
  common-path credit for a reference pin, the capture stands 73.5 ps after
  the reference at FF. The ingest window is nearly closed by that: on
  ``ing_data[40]`` eleven hold buffers give +24.8 ps of hold at FF and
  -28.7 ps of setup at SS.

The hold patch (``flow/lib/hold_patch.tcl``, commit 206fe7f) runs at the end
of the global-route stage, after the SLVT trade. In rounds, it takes a hold
buffer off a setup miss whose endpoint keeps 25 ps of hold, puts one delay
cell ahead of each capture pin under 8 ps of hold while that pin keeps 5 ps
of setup, legalises, routes the changed nets again and reads the new global
routes. It was run on the written database of runs 15 (``make
hold-patch-lane``, which reads the database's global routes back; a fresh
global route of the same database read 85 ps worse setup):

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers off
     - Delay cells in
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - before
     - \-
     - \-
     - -29.5
     - -6.8
   * - 1
     - 0
     - 64
     - -32.2
     - -18.0
   * - 2
     - 2
     - 44
     - -14.1
     - -27.2
   * - 3
     - 3
     - 3
     - -1.0
     - -28.7

Within a round the patch reached -2.0 ps; each round's new global routes
moved the figures again. One input buffer's net, moved by legalisation,
lost a 21 fF detour that had given ``ing_data[63]`` 45 ps of hold delay at
FF, so hold figures at global route hang on detours. The setup miss that is
left, ``ing_data[40]`` into ``tail_data_q[40]``, has all eleven of its hold
buffers needed for hold, and is the window's cause above.

Two faults were met writing the patch: ``insert_buffer`` crashes in the
detailed placer (``pointOffMacro``) until ``detailed_placement`` has run once
in the session, and the new cell takes the load's hierarchy in its name, so
a lookup by the given name finds nothing; ``remove_buffers`` on that empty
result would have stripped every buffer of the lane. The patch now finds
the cell as the driver of the load's new net and stops if it is not there.

Clock insertion delay of both levels
------------------------------------

``make clock-report-lane`` and ``make clock-report-top`` (commit 411c1dc,
``flow/lib/clock_report.tcl``) read a database one corner a session and give
the latest arrival at every register clock pin, at the port registers and
at the macros, with the deepest and shallowest paths. On the global-route
databases:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Registers
     - Port registers
     - Macro clock pins
     - Deepest path
   * - Lane, SS
     - 493.3 to 662.5 ps, mean 570.8
     - 584.8 to 617.1 ps (449)
     - 599.8 to 617.8 ps (9 SRAMs)
     - 18 cells, 9 of them delay buffers
   * - Lane, FF
     - 285.3 to 408.0 ps, mean 343.5
     - 352.2 to 379.7 ps
     - 361.4 to 376.6 ps
     - 18 cells
   * - Lane, TT
     - 360.0 to 499.2 ps, mean 425.4
     - 435.7 to 465.7 ps
     - 447.2 to 463.3 ps
     - 18 cells
   * - Top (lane views of the tree stage), SS
     - 900.3 to 1,035.1 ps, mean 979.0
     - 947.9 to 1,007.2 ps (1,193)
     - 431.1 to 447.2 ps (6 lanes)
     - 34 cells, 21 of them delay buffers
   * - Top, FF
     - 534.3 to 640.4 ps, mean 579.5
     - 556.3 to 595.9 ps
     - 244.4 to 264.9 ps
     - 34 cells

The top's registers stand about 980 ps deep at SS because the tree pads
them to the lanes' registers: the lane's clock pin at about 440 ps plus the
lane's own insertion. Every top port budget counts from a top register
taken late and every lane pin's capture is taken early, so the loss to
derating grows with that depth (cause 2 of runs 15).

The lane's tree was built again from its placed database in scratch
sessions, one thread, with placement estimates (not committed), to see
where its depth comes from:

.. list-table::
   :header-rows: 1

   * - Tree builder options (beside the flow's clustering and buffers)
     - Registers at SS
     - Port registers at SS
     - Delay buffers
   * - ``-balance_levels`` (the flow's)
     - 541.4 to 691.3 ps
     - 627.9 to 658.8 ps
     - 72 (115 inserted)
   * - without ``-balance_levels``
     - the same
     - the same
     - 72
   * - ``-balance_levels -delay_buffer_derate 0.5``
     - the same
     - the same
     - 72
   * - ``-no_insertion_delay``
     - 350.7 to 617.2 ps
     - 392.0 to 519.3 ps
     - 0

Without balancing, the root tree has five levels (350.7 ps at SS, about
70 ps a level), and the packers' registers behind two clock gates in
series (``u_staging_gate`` and the register's own gate, each with its own
subtree) reach 617.2 ps through 12 cells. Balancing lifts the rest towards
those and overshoots the bank queues' gated branches by nine delay buffers.
The depth thus comes from the nested clock gates of the frozen RTL and the
tree builder's levels; the two options that might have trimmed the padding
changed nothing.

Ingest registers clocked earlier: a trial for the next build
------------------------------------------------------------

The ingest registers hang under two clock gates, ``u_ingest/_1339_`` and
``u_ingest/_1340_``, 134 registers each and all of them ingest registers,
which sit below ``u_ingest/delaybuf_80``, ``clkbuf_leaf_3`` and six delay
buffers of the tree builder; at SS they are clocked 607 to 617 ps, 36 to
46 ps after the mean of all registers (global routes). In scratch sessions
(not committed), the two gates' clock pins were moved up the tree:

.. list-table::
   :header-rows: 1

   * - Database, move
     - ``tail_data_q[40]`` hold at FF
     - setup at SS
     - Ingest registers against the mean
   * - global route, as built
     - +24.8 ps
     - -28.7 ps
     - +36 to +46 ps at SS
   * - global route, gates on ``delaybuf_99``'s output
     - +90.6 ps
     - -111.4 ps
     - about -60 ps at SS
   * - global route, gates on ``delaybuf_103``'s output
     - +111.8 ps
     - -145.7 ps
     - about -80 ps at SS
   * - tree stage, as built
     - -6.2 ps
     - +59.4 ps
     - +34.1 ps at SS, +24.8 ps at FF
   * - tree stage, ``flow/lib/ingest_skew.tcl``
     - +35.7 ps
     - +1.8 ps
     - -28.1 ps at SS, -16.0 ps at FF

Moving the capture clock trades hold at FF for setup at SS at about 1 : 1.5
(66 ps for 99 ps on ``delaybuf_99``), where a hold buffer trades at about
1 : 2.5, so the hold buffers that the earlier clock frees give back more
setup than the clock took: on ``tail_data_q[40]`` about 27 ps of hold to
spare at FF is two hold buffers, about 65 ps at SS. ``ingest_skew.tcl``
moves each such gate up one level at a time while its registers' mean stays
within 35 ps of the mean of all registers at every corner (sign-off allows
port registers 50 ps), and puts delay buffers under the gate where one
level goes past it: here three levels up and two delay buffers back, for
both gates. Left for the repair after it, on placement estimates: setup
-186.1 ps on ingest inputs still carrying the tree stage's hold buffers,
-24.0 and -34.2 ps on the two gates' enables, and -25.8 ps of hold on scan
inputs that the ingest registers now reach earlier. The step is in the
lane's tree stage, off (``RFD_INGEST_SKEW = 0``) for the lane routed here,
and is to be judged in the next build of the lane from its tree.

The frozen lane routed to GDS
-----------------------------

From the patched global-route database, with the flow of commit 206fe7f
(``make route-lane final-lane FLOW_VARIANT=frozen FLOW_THREADS=14 ECO=vt``;
the database then took the place of the trial lane as ``base``):

- Detailed routing: 25,738 violations after the first pass, then 6,609,
  5,339, 263, 11, 1, 1 and 0, in 3 h 7 min at 14 threads, peak 33.0 GB
  (against 31,630, 6,604, 5,515, 241, 12 and 0 in 3 h 26 min at 12 threads
  for the trial lane of runs 15); no antenna violation.
- Timing ECO on the extracted parasitics (``ECO=vt``): setup -28.7 to
  -4.7 ps, hold -18.3 to -15.7 ps; 306 cells swapped (149 faster for setup,
  171 slower for hold), every wire kept; SLVT 25.8%.
- ``make cells-lane CELLS_STAGE=6_final``: 77,268 cells, 10,086 flops, 470
  clock gates, 45,735 logic, 11,328 buffers and inverters, 6,799 hold
  buffers, 2,850 clock tree cells, 3,966 taps.
- ``make check-routed-lane``: utilization 52.6% (target 53% within 1.5
  points), SLVT 25.8% (at most 28%).
- ``make check-sram-lane``: every SRAM path of the nine macros holds at
  least 284.4 ps in func at SS (bank 0 low read side), against 60.
- ``make scan-shift-lane``: all 8 chains shift correctly through 10,086
  scan flops; the chains are 1,261 long against 1,000 (listed).
- ``make clock-report-lane CLOCK_STAGE=6_final`` with the final SPEF:
  registers 449.5 to 624.4 ps at SS (mean 529.5, spread 174.9 ps), port
  registers 539.0 to 577.3 ps; at FF 263.2 to 385.1 ps, port registers
  326.6 to 358.0 ps; at TT 330.2 to 471.1 ps.

``signoff run signoff/rfd_lane.toml`` on that database (31 min, verdict
SIGNOFF FAIL, 25 groups passed):

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figure
   * - slack
     - FAIL
     - setup -5.7 ps at SS (3 endpoints, ``ing_data[49]`` into
       ``head_data_q[49]``); hold -16.4 ps at FF (26 endpoints,
       ``ing_data[98]`` into ``tail_data_q[98]``), in every mode
   * - electrical
     - OPEN
     - slew: 22 pins over 0.32 ns at SS, 31 at TT, 48 at FF, worst
       0.3394 ns, all on ``u_banks/g_bank[3].u_queue/net6096``
   * - clocks
     - OPEN
     - clock slew 64.96 ps at TT on 8 pins of ``u_banks/g_bank[0].u_queue``
       (at most 60); port registers within the window
   * - record
     - OPEN
     - no row in runs/signoff.csv
   * - ir
     - PASS
     - 0.32% static drop
   * - drc, lvs, routing
     - PASS
     - 0 DRC violations, 0 router violations
   * - goals
     - PASS
     - die 32,409 um2 (316.71 x 102.33 um)
   * - bench, gatesim, equiv, coverage, mutants, crossings, macros
     - PASS
     - mutants 90%, control 75%; one survivor noted in the packers'
       third-slot logic (``rtl/rfd_packer.v`` line 151)

The flow's ECO read -4.7 ps of setup and -15.7 ps of hold, and sign-off
-5.7 and -16.4 ps, so the two agree within a picosecond. The slack rows were
not in the pending list during the run, hence FAIL rather than OPEN; they
are listed now.

Causes, and what the next build takes on
----------------------------------------

- Hold and setup on the ingest inputs: the window above. The hold patch met
  hold within 1 ps on global routes; extraction read 17 ps worse at FF,
  since those figures hang on the routes. The next build of the lane from
  its tree turns on ``RFD_INGEST_SKEW``; a lane so built has been taken to
  global route as ``FLOW_VARIANT=skew`` for the next run (figures below
  where they are in).
- Slew: one net of 100 loads, driven by a BUFx24 that the placer put in,
  spans 24.5 x 11.9 um. Neither Liberty nor the constraints limit fanout,
  so repair split nothing, and its global-route estimate stayed under the
  margin. A fanout limit in the flow's repair is the fix.
- Clock slew: 8 pins of one bank queue's leaf at 64.96 ps (77.2 ps on 15
  pins in runs 13); the leaf clusters are to be held smaller there.

The next lane at global route, with the ingest skew step
--------------------------------------------------------

The frozen lane's placed database was taken again through the tree and
global route with ``RFD_INGEST_SKEW = 1`` (``make grt-lane
FLOW_VARIANT=skew FLOW_THREADS=1``, flow of f90b47f; one thread, beside the
detailed route above):

.. list-table::
   :header-rows: 1

   * - At global route
     - Frozen lane (as routed above)
     - With the ingest skew step
   * - Hold at FF, before the hold patch
     - -19.7 ps at the end of the stage's repair; -29.5 ps read again on
       the written database (38 endpoints under 0)
     - +10.0 ps at the end of the stage's repair; +9.2 ps read again
   * - Setup at SS, before the hold patch
     - -6.8 ps
     - +0.003 ps
   * - After the hold patch
     - hold -1.0 ps, setup -28.7 ps (111 cells in, 5 out)
     - hold +9.2 ps, setup -1.4 ps (1 cell in, 2 out)
   * - Hold buffers of the tree stage's repair
     - 316
     - 1,131
   * - Cells, hold buffers (``make cells-lane``)
     - 77,162 and 6,804 (runs 15)
     - 76,899 and 6,527
   * - SLVT
     - 25.9%
     - 26.0%
   * - Overflow
     - 0
     - 0
   * - Port registers against the mean of all registers
     - SS +14.0 to +46.3 ps; FF +8.7 to +36.2 ps
     - SS -32.7 to +30.5 ps; FF -19.7 to +24.8 ps

The step moved both ingest clock gates three levels up and put two delay
buffers under each (``ingest_skew:`` lines of ``4_1_cts.log``). The tree
stage's repair put in more hold buffers (1,131 against 316), most on the
paths that the ingest registers now launch earlier, and the global-route
repair then needed fewer, so the lane ends with 263 cells fewer. This
database is the start of the lane's next detailed route; it has not been
routed.

The top on the routed lane's views, to global route
---------------------------------------------------

The lane's views were written from its final database, one corner a
session (``make views-lane``), and the top was taken again from its tree to
global route on them (``make cts-top grt-top``, 6 threads; its earlier
stages from runs 15 were kept). After the tree the top's registers stood at
861.4 ps (SS, placement estimates), and the top's own step delayed each
lane's clock by 5 to 7 buffers to meet them (the lanes' registers at 853.7
to 868.5 ps).

The flow's global-route repair reported -4,235 ps of setup at
``scan_out[25]``: the routed lane's views carry a clock-to-output arc on
``scan_out``, which the views taken at the tree stage did not, and the
top's setup false path outside shift named only the scan outputs that the
top's own registers drive. The reason of that exception (outside shift,
``scan_out`` carries nothing that is captured) holds for a lane's scan
output as well, so it now names every scan output that a register drives
(commit 26d5452); ``signoff run --early`` on the top's netlist with the
routed lane's views passes its exceptions, constraints and SDC groups with
it. Read again with those constraints, both corners and the global routes
(a scratch session, not committed), the top stands at:

- setup +8.3 ps at SS (``u_control/drain_map_next_q[29]``), hold -0.1 ps at
  FF (``u_xbar/req_stream_q[11]``), against -57.6 ps of setup on ingest
  inputs on the tree-stage views of runs 15;
- ``make clock-report-top``: top registers 855.2 to 987.3 ps at SS (mean
  944.8, port registers 924.0 to 977.2 ps), lanes' clock pins 412.2 to
  435.3 ps; at FF 511.2 to 613.3 ps and 231.6 to 258.8 ps.

The top's database was built before the constraint fix, and its repairs
saw the false scan_out misses, so its next run starts again from the tree.
It has not been routed in the frozen outline.

CI
--

A clean clone of b694d89 run with ``CI=true`` and an empty HOME
(``.ci/run``, nothing else running) passed 19 of 19 steps in 994 s, EXIT 0;
the longest steps were ``ci-lane-gpl`` (884 s), ``mutants-top`` (854 s)
and ``coverage`` (746 s). Later commits change only this record and the
README.
