Both levels of the frozen RTL at global route, lane detailed route
==================================================================

The RTL frozen at 7e0b331 was laid out from synthesis at both levels with
the flow of 7c0ba23: the lane through its global route and two passes of
its detailed route, and the top through its global route on views of the
lane's global route. Sign-off of either level, flat timing, the MBIST and
scan checks on the new netlists and the hand-off wait for the routed
lane.

Lane
----

``make grt-lane FLOW_THREADS=8`` from synthesis, commit f4dca47 (RTL of
7e0b331), 1 h 58 min in all, of which the tree stage took 19 min and the
global route 1 h 15 min. ``make cells-lane CELLS_STAGE=1_synth``::

  cells: 71158 standard cells, 9124 um2, 10734 flops, 477 clock gates, 9 macros

The 10,734 flops are the 10,732 of 018017c and the walker's two new count
bits, so the longest of the eight chains stays about 1,342 flops long.

The global-route stage's log::

  grt_split: 656 buffers put in
  [INFO FLW-0009] Clock core_clk slack -1.081
  grt_repair: setup -9.4 ps, hold -2.8 ps, 0 slew and 0 capacitance violations
  grt_repair: after round 1
  grt_repair: setup -1.0 ps, hold -2.7 ps, 0 slew and 0 capacitance violations
  grt_repair: after round 2
  grt_repair: setup 0.0 ps, hold 9.4 ps, 0 slew and 0 capacitance violations
  post_grt: 24925 SLVT of 83150 cells (30.0%); the trade is left to the routed ECO
  hold_patch: 0 hold buffers taken off and 0 delay cells put in over all rounds

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane of 018017c (runs 26)
     - Lane of 7e0b331
   * - Overflow, usage
     - none, 34.05%
     - none, 34.36%
   * - Setup after the hook
     - 0.0 ps
     - 0.0 ps
   * - Hold after the hook
     - +10.0 ps
     - +9.4 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0
   * - Cells, SLVT share
     - 82,144, 30.5%
     - 83,150, 30.0% (the routed ECO must bring it under 28%)

``make abstract-lane ABSTRACT_SOURCE=5_1_grt`` wrote the three timing
views, one corner a session. The LEF kept its date, so its content is
that of the views before it (same outline and pins). The views' clock
latencies are 549.1 ps at SS, 327.5 ps at FF and 407.7 ps at TT.

.. image:: lane_frozen_rtl_grt.png
   :alt: The lane of this run at its global route, cells coloured by unit (make pictures PICTURE_STAGE=5_1_grt)

Lane detailed route
-------------------

``make final-lane FLOW_THREADS=12`` started on the global-route database
above, beside the top's tree stage and global route at 3 threads. Its
passes left 36,307 violations after 55 min (peak 28.7 GB) and 7,812 after
1 h 30 min more (peak 31.8 GB), against 37,188 and 7,705 in runs 21. The
run was stopped 40% into the third pass (7,327 violations), unfinished, so
the lane has no routed database. The detailed routes of runs 21 and 24
took 2 h 19 min and 3 h 28 min for all eight passes, of which the first
three take most.

Top
---

The top's synthesis reads the lane's RTL as a black box, so the new lane
RTL took the top again from synthesis. Synthesis, floorplan and placement
ran on the views before the new ones (same LEF), with
``FLOW_THREADS=6``, in 25 min. ``make cells-top CELLS_STAGE=3_place``::

  cells: 22377 standard cells, 2742 um2, 2711 flops, 14 clock gates, 6 macros

The tree stage (34 min at 3 threads) and the global route (33 min) ran on
the new views. The tree stage balanced the lane group and the port
registers::

  lane_skew: round 9, 1106 registers, mean 1028.7 ps, from 1006.6 to 1056.6 ps, widest 27.9 ps, 0 leaves to delay, 7 registers late
  port_skew: round 7, 1194 registers, mean 1016.2 ps, from 999.0 to 1048.9 ps, widest 32.7 ps, 0 leaves to delay, 128 registers late

At global route: no overflow (11.99% usage), setup +12.1 ps, hold +20.0
ps, 30,108 cells with 13.6% SLVT. ``make clock-report-top
CLOCK_STAGE=5_1_grt``, one corner a session::

  ports  core_clk     1193 pins  insertion  1103.4 ..  1155.3 ps, mean  1121.8, spread   51.9, up to 40 cells deep   (slow)
  ports  core_clk     1193 pins  insertion   648.9 ..   689.6 ps, mean   665.9, spread   40.7, up to 40 cells deep   (fast)
  ports  core_clk     1193 pins  insertion   813.7 ..   858.4 ps, mean   830.4, spread   44.7, up to 40 cells deep   (typical)

Every port register is within 33.5 ps of its corner's mean at SS.

.. image:: top_frozen_rtl_grt.png
   :alt: The top of this run at its global route, cells coloured by unit (make pictures PICTURE_STAGE=5_1_grt)

The top's detailed route did not run here: it needs about 21 GB, and the
lane's detailed route held up to 32 GB of the machine's 47.

Open
----

The lane's threshold ECO and final stages, its sign-off and views from
the routed lane; the top's detailed route, ECO and sign-off on those
views; flat timing in every mode; ``make mbist-netlist``, ``make
scan-shift-lane``, ``make scan-shift-top`` and ``make handoff`` on the new
netlists; release.
