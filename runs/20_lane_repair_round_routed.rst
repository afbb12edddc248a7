The lane routed with a repair round after global route
======================================================

The lane of runs 17 missed sign-off on signal slew (one net of 100 loads)
and clock slew (one leaf far from its registers). Runs 19 fixed both causes
in the flow and took the lane to global route (variant s16c), where the
stage's last incremental route left setup at -61.4 ps and 25 pins over the
slew limit. This run adds a repair round to the lane's global-route hook,
routes the lane to GDS, signs it off, and times the top of runs 19 on the
new lane's views. Figures are the flow's unless a sign-off run is named.

Global route
------------

The lane's hook (``flow/rfd_lane/post_grt.tcl``, commit 1f9aafb) runs the
shared threshold-voltage trade and hold patch, then up to two rounds of slew
repair at the stage's margin and timing repair that keeps the slew buffers
(``-skip_buffer_removal``), each followed by an incremental global route,
and the shared steps again. ``make grt-hook-lane`` applied the hook to the
global-route database of s16c in a session of its own (about 10 minutes),
so the shared steps ran once more than in a clean build, without a trade or
a kept hold cell on that extra pass::

  grt_repair: setup -61.4 ps, hold 0.9 ps, 24 slew and 0 capacitance violations
  [INFO RSZ-0034] Found 33 slew violations.
  [INFO RSZ-0038] Inserted 36 buffers in 24 nets.
  grt_repair: after round 1
  grt_repair: setup 0.0 ps, hold 6.9 ps, 0 slew and 0 capacitance violations
  grt_repair: met before round 2

The -61.4 ps path ran through an AO221x1 that drove 22 fF at 251 ps of
slew, so the slew repair took it to -22.0 ps before timing repair (4
endpoints, 82 s). On the result, at TT no register clock pin is over 45 ps
of clock slew, and at SS no pin is over the slew limit (judged on
global-route parasitics). The variant was then taken as the lane's base.

.. list-table::
   :header-rows: 1

   * - Lane at global route
     - Runs 17
     - s16c, stage only (runs 19)
     - This run
   * - Worst setup (SS)
     - -1.4 ps
     - -61.4 ps
     - 0.0 ps
   * - Worst hold
     - not read
     - +0.9 ps
     - +6.9 ps
   * - Pins over the slew limit at SS
     - none
     - 25 (0.381 ns)
     - none
   * - Register clock pins over 45 ps at TT
     - not read
     - none
     - none
   * - Mean insertion, all registers / port registers (SS)
     - 569.1 / 562.2 ps
     - \-
     - 567.8 / 563.5 ps

Detailed route and ECO
----------------------

``make final-lane FLOW_THREADS=14``: the detailed route took 2 h 46 min 35 s
at up to 32.4 GB, with 34,986, 7,378, 6,260, 196, 1, 1 and 0 violations
after its seven passes. Extracted, setup was -56.2 ps and hold 0.0 ps. The
threshold-voltage ECO swapped 233 cells (1 for slew, 85 for setup, 187 for
hold) and reached +5.1 ps of setup and 0.0 ps of hold. It could not speed
up one net any further::

  eco: slew left on u_scatter/g_stream\[1\].u_packer/net7175 (BUFx6f_ASAP7_75t_SL, 332.5)

This net has 80 loads. On the global-route database its farthest load read
165 ps at FF, and routed and extracted it reads 332 ps with about the same
wire capacitance (14.3 fF against 16.9 fF), so the estimate missed the
routed wire's resistance by about a factor of two. Of the 208 nets with
more than 48 loads, it is the only one over the limit.

The first GDS lost its wires
----------------------------

The first sign-off run of this lane failed LVS::

  fail gds/wires: 1989003 wires, vias or pins of the database are missing from the GDS
  fail opens: 78453 of 78462 nets open

The lane's ``klayout.lyt`` had been copied with the objects folder from an
earlier variant, and it named that variant's technology LEF, which no
longer existed. KLayout then streamed the DEF without its vias and signal
wires, with warnings only (``Invalid via name: VIA12``), into a GDS of
107.6 MB. The map was written again and the GDS streamed anew (139.4 MB),
and the final stages now drop a map that names another variant's LEF
(commit b581394; ``make gds-lane`` streams the lane again). The check was
run once on a copy of the stale map, which it removed, and once on a
fresh one, which it kept.

Sign-off
--------

``signoff run signoff/rfd_lane.toml -j 10 --record`` on the GDS streamed
again (34 min, flow of commit 1f9aafb) gave SIGNOFF OPEN with 26 groups
passed, among them clocks (15 of 15, clock slew 30.4 ps at TT), LVS,
routing, DRC, IR drop (0.40%, 2.79 mV), bench, gate-level simulation and
mutants (90% and 75%). Two classes stay open under pending rows:

.. code-block:: text

  fail slew/func/FF: 24 pins over; worst u_scatter/g_stream[1].u_packer/_4931_/B2 0.3325 ns (at most 0.32)
  fail slew/func/SS: 4 pins over; worst u_scatter/g_stream[1].u_packer/_4931_/B2 0.3204 ns (at most 0.32)
  fail hold/func/FF: -4.9e-05 ns (at least 0), ing_data[122] to u_ingest/tail_data_q[122]$_DFFE_PP_/D; 1 of 21266 endpoints miss

The hold path already holds six RVT hold buffers, the slowest threshold
voltage, so the threshold-voltage ECO had nothing left to swap. The run
wrote the lane's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Lane sign-off
     - Runs 17
     - This run
   * - Setup at SS
     - +5.7 ps
     - +5.1 ps
   * - Hold at FF
     - +0.9 ps
     - -0.05 ps (one ingest input)
   * - Clock slew at TT
     - 78.15 ps on 8 pins (open)
     - 30.4 ps, clocks pass
   * - Pins over the slew limit
     - 13 at TT, 21 at FF (0.348 ns), one net of 100 loads
     - 4 at SS, 24 at FF (0.3325 ns), one net of 80 loads
   * - IR drop
     - 0.32%
     - 0.40%
   * - Placed cells
     - 76,899
     - 78,200

Own checks on the final lane: ``make check-routed-lane`` 52.9% utilization
and 25.5% SLVT; ``make check-sram-lane`` passes all 9 macros, the least
slack 295.8 ps (bank 0 low half, read side); ``make cells-lane
CELLS_STAGE=6_final`` 10,086 flops, 470 clock gates, 45,735 logic, 11,535
buffers and inverters, 7,524 hold buffers, 2,850 clock tree cells and 3,966
taps. ``make scan-shift-lane`` shifts all 8 chains of the final lane and
fails only on their length (1,261 flops, the listed miss). ``make
clock-report-lane CLOCK_STAGE=6_final`` on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Lane sinks on ``core_clk``
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - All registers, earliest to latest (mean)
     - 440.7 to 643.5 (523.0)
     - 318.6 to 479.2 (386.5)
     - 248.2 to 389.2 (309.8)
   * - Port registers (mean)
     - 491.8 to 558.8 (516.8)
     - 364.4 to 416.8 (384.5)
     - 292.6 to 336.7 (310.1)
   * - SRAM clock pins (mean)
     - 545.6 to 566.2 (557.8)
     - 405.2 to 424.1 (416.0)
     - 326.5 to 344.3 (336.4)

The top on the new views
------------------------

The new views (``make views-lane``, one corner a session) give the lane's
pins the same LEF, but the clock arrival at the port registers is 13 to
16 ps earlier (slow 462.5 ps against 478.5) and ``sta_idle`` leaves the
lane 21.9 ps later (901.2 ps against 879.3 at the table's first point at
SS), since the lane's constraints hold the status outputs only to 210 ps.
The routed top of runs 19, timed on these views with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - Top of runs 19
     - Lane of runs 17 (sign-off)
     - Lane of this run
   * - Setup at SS
     - +6.5 ps
     - -22.1 ps (lane 5's ``sta_idle`` into ``u_control/idle_q[5]``), -16.0 ps (lane 3)
   * - Hold at FF
     - +9.6 ps
     - +10.3 ps

The top is therefore built again from its tree stage on the new views
(variant t20, the placement of runs 19), so that its tree and repair see
the later status output.

.. image:: lane_repair_round_routed.png
   :alt: The lane of this run, routed (make pictures PICTURE_STAGE=6_final)

The top built again on the new views
------------------------------------

The top of runs 19 was taken from its placement through the tree stage
again (variant t20, flow of a4776d2, ``LANE_VIEWS`` of this lane). The
tree stage took 14 min 10 s and global route 25 min 38 s. At global route,
setup is +12.8 ps (``u_regs/request_q`` into ``u_control``) and hold
+17.9 ps, with no register clock pin over 45 ps of clock slew at TT
(global-route parasitics).

The detailed route took 40 min 2 s at 12 threads and up to 24.6 GB, with
8,467, 1,200, 761, 9, 1, 1 and 0 violations after its seven passes.
Extracted, setup was -15.1 ps and hold -2.7 ps, and the threshold-voltage
ECO swapped 34 cells to +7.9 ps and +7.3 ps, with no net over 95% of the
slew limit. The variant was then taken as the top's base (the top of
runs 19 is kept outside the repository).

A partial sign-off (``signoff run signoff/rfd_top.toml -j 12 --only
parasitics,slack,electrical,clocks``, its own ``--out``) on this top and the
lane's views passed all four groups:

.. code-block:: text

  PASS  parasitics   3 of 3 items passed, 102 s
  PASS  electrical   19 of 19 items passed, 103 s
  PASS  slack        45 of 45 items passed, 103 s
  PASS  clocks       24 of 24 items passed, 473 s
  SIGNOFF PARTIAL rfd_top (not signed off): 4 passed

Setup is +7.9 ps at SS (from lane 5), hold +7.3 ps at FF
(``u_regs/data_q[15]``), clock slew 38.4 ps at TT. The full run (DRC, LVS,
IR drop, levels and the rest) has not been made on this top. Own checks:
``make check-routed-top`` 14.1% SLVT and a widest plain channel of
4.04 um; ``make cells-top CELLS_STAGE=6_final`` 28,859 cells (2,711 flops,
14 clock gates, 11,922 logic, 9,768 buffers and inverters, 3,594 hold
buffers, 850 clock tree cells) beside 11,647 taps.

.. image:: top_lane20_routed.png
   :alt: The top built on the lane of this run, routed (make pictures PICTURE_STAGE=6_final)

Scan and budgets on this pair
-----------------------------

``make scan-shift-top`` on the top of this run shifts all 56 chains (2,711
flops of the top's own) and fails only on the 48 lane chains over the
1,000 limit, the listed miss. ``make lane-budgets`` on it derives, in func,
ingest inputs at -30 and 585 ps (the lane's constraints hold -50 and 560),
``drn_req_*`` at 35 and 705 ps (30 and 720), ``ing_hold`` at 15 and 670 ps
(35 and 425) and ``sta_*`` outputs at 15 and 630 ps (0 and 210). The derived
minimum on the ingest inputs would leave the lane's hold miss about 20 ps to
spare, while the derived maximum takes 25 ps from the ingest setup paths,
so the lane's constraints are not changed in this run.

Not run on this pair
--------------------

The full sign-off of the top, flat timing, ``make mbist-netlist``, ``make
handoff`` and the clock report of the top have not been run on the top of
this run and the lane of this run. The figures of the README for those
items still name runs 19 or earlier.
