Both levels of the repaired RTL laid out
========================================

The RTL of commit 3ca7da1 is laid out at both levels from synthesis, in the
frozen outline with the lane's pin sides unchanged. The machine was new for
this run, so every database was built again. Figures are the flow's unless
a sign-off run is named.

Lane
----

``make final-lane FLOW_THREADS=14`` at commit 3ca7da1's RTL and the flow of
11e7e39 (the lane's steps are those of runs 23):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis and floorplan
     - 10,098 flops in 8 chains of 1,262 and 1,263
   * - Placement
     - timing-driven worst slack -11.3 ps
   * - Tree stage
     - setup +0.1 ps after repair; hold -53.6 ps, repaired at global route
   * - Global route
     - setup 0.0 ps, hold +6.1 ps, no overflow
   * - Detailed route
     - 3 h 28 min at 14 threads beside the top's stages, up to 32.2 GB;
       35,633, 7,939, 6,644, 279, 4, 2, 2 and 0 violations after its eight
       passes; 630,834 um of wire
   * - Routed, extracted, before the ECO
     - setup -40.8 ps, hold -10.7 ps; one net over the slew limit
   * - ECO
     - stopped in its hold rounds (below); the lane has no final database

Top tree stage
--------------

The top was placed on views of the lane's placement and taken through its
tree stage on views of the lane's global route (``make abstract-lane
ABSTRACT_SOURCE=5_1_grt``, whose LEF equals the routed lane's). A first
tree stage on views of the lane's tree stage (variant ``trial``, not kept)
repeated the miss of runs 23::

  lane_skew: round 4, 1106 registers, mean 936.3 ps, from 858.7 to 963.9 ps, widest 77.6 ps, 24 leaves to delay, 134 registers late
  port_skew: round 4, 1194 registers, mean 941.8 ps, from 864.9 to 972.8 ps, widest 76.9 ps, 14 leaves to delay, 256 registers late

Grouped by the clock gate above them, the port registers showed the
cause. The crossbar's eight output branches each hang below a clock gate
that the tree builder feeds through 25 to 27 of its own delay buffers, and
two of them (``u_xbar/_28048_`` and ``_28049_``, 256 registers) came out
at 971 ps against 926 to 948 ps for the other six and 926 ps for the 170
port registers outside the crossbar. Before balancing, the group spread
over 162 ps. Each round delays an early leaf by one buffer (about 18 ps at
SS), so four rounds could not close it. The balancing was sound but too
short.

The balancing now runs up to ten rounds and stops once the group fits
(commit 11e7e39). Because it raises the group's mean, each lane is then
delayed again to the mean of the top registers that it exchanges data
with, and the control clock's chain may take 60 buffers. The top's tree
stage on views of the lane's global route then gave::

  clock: top core registers 959.4 ps
  lane_skew: round 6, 1106 registers, mean 981.8 ps, from 957.5 to 1007.4 ps, widest 25.6 ps, 0 leaves to delay, 11 registers late
  port_skew: round 6, 1194 registers, mean 985.7 ps, from 960.7 to 1010.5 ps, widest 24.9 ps, 0 leaves to delay, 0 registers late
  clock: control_clock delayed by 47 buffers to 950.8 ps, target 957.8 ps

with the lanes at 980.4 to 989.4 ps. Repair after the tree left setup at
-56.7 ps (``u_control/idle_q[5]``, lane 5's ``sta_idle``) and hold at +20.0
ps.

The first global route stopped in its hook::

  Error: global_route.tcl, 121 invalid command name "::clock_arrival::at_vertex"

The stage loads the constraints that the flow wrote, which lack the
procedures that read clock arrivals, so the port balancing added in runs 23
had never run. The hook now reads the source constraints again first
(commit 2f7d836). The global route then gave setup +22.1 ps and hold
+20.0 ps with no overflow, and the port registers within 28.8 ps of their
mean on the global routes after 62 more delay buffers::

  port_skew_grt: round 1, 1194 registers, mean 1026.5 ps, from 993.2 to 1070.7 ps, widest 44.3 ps, 64 leaves to delay, 227 registers late
  port_skew_grt: round 2, 1194 registers, mean 1027.1 ps, from 1006.0 to 1055.9 ps, widest 28.8 ps, 0 leaves to delay, 3 registers late

``make clock-report-top CLOCK_STAGE=5_1_grt`` read the 1,193 port
registers on ``core_clk`` at 1,069.3 to 1,119.3 ps at SS (mean 1,091.4 ps,
late derate), 631.2 to 669.8 ps at FF and 789.5 to 832.1 ps at TT, every
one within 28 ps of its corner's mean.

What stopped the lane
---------------------

The threshold-voltage ECO swapped 171 cells for setup in four rounds and
then stopped in its first hold round::

  Error: fillcell.tcl, 16 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

The same ECO run under a catch in a session of its own placed it at
``sta::sta_to_db_inst $start_cell`` in ``::rfd_read_paths``.

A hold path that starts at an input port of the block has no register at
its start, and the ECO passed the port's lookup to the database call. Paths
now take a register at either end only where the point is a pin of a cell
(commit 14c7d43). Run again on the routed lane in a session of its own
(outside the flow's targets), the ECO went through::

  eco: 447 cells swapped by threshold voltage (2 for slew, 171 for setup, 322 for hold), 78890 nets keep their wires
  eco: after, with the routed parasitics setup 5.0 ps, hold 4.2 ps

That database was not written, since the slew miss below needs a new route.

The routed lane also has one net over the slew limit, which a threshold
swap cannot mend::

  eco: slew left on u_banks/g_bank\[0\].u_queue/net19627 (BUFx16f_ASAP7_75t_SL, 363.3)

Its driver is ``wire19628``, a buffer that the global-route hook's repair
round put ahead of all 81 loads of a bank queue net after the split step
had run. On the global routes the net read 206.3 ps, over the split
step's bound of 150.4 ps, so the split would have parted it had the net
existed then. The hook now runs the split step again after the repair
round, and a third round where the split leaves setup or slew unmet
(commit 56fc9df). The hook was run once more on this global-route
database in a variant (``make grt-hook-lane FLOW_VARIANT=hook``): its first
split parted the bank queue net (206.3 ps) and four other nets, one more
of them made by the round, and the split after the round found none. Both changes
need a new global and detailed route of the lane.

Not run
-------

The lane's new route, both levels' sign-off, flat timing, ``make
mbist-netlist``, the scan shift checks, ``make handoff`` and ``make
signoff`` from a clean checkout. The top's detailed route on views of the
lane's global route was still running when this record was written (8,329
violations after its first pass at 8 threads).

CI dry run on a clean clone of 09117ec with CI set and an empty HOME: 19 of
19 steps in 1,404 s at the lowest priority beside the top's detailed route
(mutants 977 s, coverage 1,404 s).
