Six-lane outline through placement
==================================

The lane and the top were taken through global and detailed placement and
timing repair on the six-lane outline, from commit 0f90625 (RTL of commit
f924eaf with ``LANES`` = 6, flow of 0f90625), with 6 and 5 threads. Timing
is at the slow corner with 5% derate (10% on the SRAM views), 30 ps setup
uncertainty, scan flops, clock gates, ideal clocks and placement
parasitics. The top was placed with the lane's views written from the
repaired lane, one corner a session, so its paths into the lanes rest on
those views and are estimates.

Outline
-------

The second synthesis gave 9,894 um2 of cells and 11,919 flops, 10,769 um2
after the scan swap. With a quarter more for the tree, repair and routing
and 5,969 um2 of macros, 53% needs 36,660 um2 of core. For a top of 1 : 1.80
at six lanes the lane height is 0.3 times its width plus 7.17 um, which
gives a lane of 342.468 x 109.89 um (core 340.308 x 107.73 um) and a top of
397.47 x 715.34 um. The macro row runs from x = 139.3 to 329.4 um with 12 um
pin channels, and the logic band under it is 63.7 um tall.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane placed
     - Lane repaired
     - Top placed
     - Top repaired
   * - WNS (ps)
     - -61.5
     - +0.8
     - +40.2
     - +24.3 (project's report), +40.6 (flow's)
   * - TNS (ps)
     - -2,250
     - 0
     - 0
     - 0
   * - Failing endpoints
     - 88, all ``u_banks`` to ``u_banks``
     - 0
     - 0
     - 0
   * - Worst hold slack, slow corner (ps)
     - +13.4
     - +13.4
     - \-
     - \-
   * - Placed cells
     - \-
     - 75,210 (11,919 flops, 481 clock gates)
     - \-
     - 21,643 own (2,598 flops), six lanes
   * - SLVT share
     - \-
     - 33.3%
     - \-
     - 14.2%

The whole design places 6 x 75,210 + 21,643 = 472,903 cells.

The lane's worst path before repair (``make timing-lane``)::

   Startpoint: u_banks/g_stream[4].u_pointers/end_head[0]
   Endpoint: u_banks/g_stream[5].u_pointers/ready_q
   ... u_pointers/_1415_/Y (AND3x1)          333.8
   ... u_banks/_6260_/Y (OR4x2)              525.1
   ... g_bank[2].u_queue/_5920_/Y (NOR3x1)   676.2
   timing: u_banks -> u_banks   88 endpoints, worst -61.497807

The write-ready decision runs from one stream's batch-end head through the
read claim of a bank and that bank's queue space into every stream's ready
register, about 20 cells in one cycle. Repair closes it at placement, but
it is the first place to pipeline if the tree or routing cost slack.

The floorplan check (``make check-floorplan`` on both repaired databases)
passes every item but the lane's chains, which stay open in
``signoff/pending``::

   check: PASS check_floorplan_lane_utilization: 45.5% placed, 52.8% projected after routing
   check: PENDING check_floorplan_lane_chains: chain 0: 1489 flops from scan_in to scan_out, at most 1000
   check: PASS check_floorplan_top_outline: 397.470 x 715.340 um, 1 : 1.800
   check: PASS check_floorplan_top_channels: widest channel between lanes 4.01 um, at most 12 um
   check: PASS check_floorplan_top_chains: chain 48: 346 flops from scan_in to scan_out, at most 1000

``signoff run --early`` passed (PARTIAL) on the globally placed lane and on
the top's synthesized netlist, in the CI dry run of commit 9f1c410.

.. image:: lane_placed.png

.. image:: top_placed.png

The pictures show the repaired databases coloured by unit: in the lane the
ingest buffer (blue) and splitter (orange) at the west edge, the header
(red), walker (green), delta coder (teal) under the history macro, the
scatter (yellow) and the banks (purple) under the bank row; in the top the
crossbar (pink) in the east strip and the register file, control and MBIST
controller in the south strip.

Not met or not run
------------------

- The lane's SLVT share is 33.3% against the specification's 28%. No
  swap to LVT or RVT has been tried.
- The lane's chains hold 1,490 flops against 1,000, and the whole design is
  about 2.3 times the 210,000 placed cells, both from the lane's size.
- Clock trees, routing, extraction, IR analysis, DRC and LVS were not run.
- Hold was judged only at the slow corner, with ideal clocks.
