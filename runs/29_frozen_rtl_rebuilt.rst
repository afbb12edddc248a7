Both levels of the frozen RTL built again, lane to global route
================================================================

The RTL frozen at 7e0b331 was laid out again from synthesis on an empty
build folder, with the flow of 1caa6cc and the global-route settings of
49761c0 and b2eaeba: the lane through its global route, the top through
its global route on views of the lane's tree stage. The MBIST and scan
shift checks ran on the netlists of these stages. No level was routed in
detail here, so nothing of this run is signed off.

Lane
----

``make cts-lane FLOW_THREADS=8`` from synthesis took 1 h 0 min, of which
the tree stage took 37 min. ``make cells-lane``::

  1_synth:  71158 standard cells, 9124 um2, 10734 flops, 477 clock gates, 9 macros
  3_place:  69014 standard cells, 9842 um2, 10734 flops, 477 clock gates, 9 macros

The synthesized netlist has the cell count of runs 27. The tree stage's
hold repair put in 336 hold buffers and stopped at -71.4 ps on a scan
input of a bank queue (``RSZ-0064``); the ingest clock gates moved up as
before::

  ingest_skew: u_ingest/_1339_ (134 ingest registers of 134) up 3 levels, 1 delay buffers: slow 592.0 -> 524.3 ps (all registers 558.8), fast 350.4 -> 310.8 ps (all registers 327.8)

Global route
~~~~~~~~~~~~

``make grt-lane FLOW_THREADS=8`` on the flow of 1caa6cc stopped in the
global router (``GRT-0116``) after the stock 30 congestion iterations and
a second 30 with one clock net's rule taken off: 270 overflows, 248 of
them on M6, in gcells near the lane's centre (x 155 to 177 um, y 35 and
53 um) where the data buses to the banks cross; usage 35.96% against
34.36% in runs 27. A second attempt with up to 100 iterations (49761c0)
held 16 congested gcells from its 15th to its 30th iteration and was
stopped there. M6 was 27% used on average and M5 19%, so the global
router now keeps 10% of those two layers back from the detailed router,
not 20% (b2eaeba; M4 keeps 20%, M2 and M3 their larger shares). With that
the route converged in its first 30 iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              442716        228622           51.64%             0 /  0 /  0
  M3              723320        313090           43.29%             0 /  0 /  0
  M4              696962        276724           39.70%             0 /  0 /  0
  M5              791435        124890           15.78%             0 /  0 /  0
  M6              680142        174670           25.68%             0 /  0 /  0
  Total          3334575       1117996           33.53%             0 /  0 /  0

The stage then took 1 h 50 min in all. Its log, with the ingest hold
margin of 1caa6cc (35 ps on paths from the ingest inputs)::

  hold_patch: 70 hold buffers taken off and 101 delay cells put in over all rounds
  grt_split: 609 buffers put in
  grt_repair: setup -41.4 ps, hold -19.4 ps, 33 slew and 0 capacitance violations
  grt_repair: after round 1
  grt_repair: setup -22.2 ps, hold -7.3 ps, 0 slew and 0 capacitance violations
  grt_repair: after round 2
  grt_repair: setup -22.3 ps, hold 0.2 ps, 0 slew and 0 capacitance violations
  grt_split: 9 buffers put in
  grt_repair: after round 3
  hold_patch: 9 hold buffers taken off and 9 delay cells put in over all rounds
  worst slack min 0.8
  worst slack max -22.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane of runs 27 (flow of 7c0ba23)
     - Lane of this run
   * - Overflow, usage
     - none, 34.36%
     - none, 33.53% (M5 and M6 with 10% kept back)
   * - Setup, hold after the hook
     - 0.0 ps, +9.4 ps
     - -22.7 ps, +0.8 ps
   * - Cells, SLVT share
     - 83,150, 30.0%
     - 87,600, 29.2%
   * - Hold buffers
     - not counted
     - 13,898

``make cells-lane CELLS_STAGE=5_1_grt``::

  cells: 87600 standard cells, 11735 um2, 10734 flops, 477 clock gates, 9 macros
  cells: hold_buffers       13898
  cells: L   23807 (27.2%)
  cells: R   38252 (43.7%)
  cells: SL  25541 (29.2%)

.. image:: lane_frozen_rtl_rebuilt_grt.png
   :alt: The lane of this run at its global route, cells coloured by unit (flow/lib/dump_placement.tcl and flow/lib/picture.py on 5_1_grt.odb)

The hold patch could not give every ingest path its 35 ps: 271 endpoints
stayed under their margin, most of them ingest registers whose setup slack
would go negative with one more cell, as in::

  hold_patch: left u_ingest/tail_data_q[5]$_DFFE_PP_/D 15.0 ps (setup slack -4.3 ps with one more cell (hold 15.0 ps))

So the ingest window of this lane is narrower than the 35 ps margin
assumes, and the lane comes to its global route with 4,450 cells more
than in runs 27 and 22.7 ps of setup open. With the same netlist and the same settings up to the
global route, the global router found overflow here and none in runs 27;
this run does not show where the two builds part.

Top
---

``make netlist-top`` and ``make place-top FLOW_THREADS=4`` ran on views of
the lane's placement (the LEF is unchanged). ``make cells-top
CELLS_STAGE=3_place``::

  cells: 22399 standard cells, 2744 um2, 2711 flops, 14 clock gates, 6 macros

``make grt-top FLOW_THREADS=6 ABSTRACT_SOURCE=4_cts`` then built the
top's tree and global route on views of the lane's tree stage (latency
526.4 ps at SS, 314.4 ps at FF, 391.1 ps at TT, against 549.1, 327.5 and
407.7 ps for the views of the lane's global route in runs 27). The tree
stage balanced::

  lane_skew: round 5, 1106 registers, mean 984.0 ps, from 960.4 to 1010.4 ps, widest 26.3 ps, 0 leaves to delay, 28 registers late
  port_skew: round 10, 1194 registers, mean 996.9 ps, from 972.2 to 1016.4 ps, widest 24.7 ps, 0 leaves to delay, 0 registers late
  port_skew_grt: round 1, 1194 registers, mean 1024.9 ps, from 1003.3 to 1045.8 ps, widest 21.6 ps, 0 leaves to delay, 0 registers late

At its global route the top had no overflow, hold +11.6 ps and setup
-49.0 ps, 28,937 cells. The setup misses are all ingest inputs into a
lane: ``ing0_valid`` into ``g_lane[0].u_lane/ing_valid`` at -48.6 ps,
then ``ing_data`` bits of lanes 5 and 2 from -43.9 ps. On the worst path
the data leaves the port at the port registers' mean (1,078.6 ps at SS
with the late derate) plus 450 ps, while the lane's clock pin sees the
edge at 462.6 ps and the view asks for the data 195.1 ps after it. At
the tree stage the lane group's mean was 12.9 ps ahead of the port
registers' mean, where runs 27 had it 12.5 ps behind, and on the global
routes the port registers moved 28 ps later (``port_skew_grt``). The top's
repair cannot move that, since the path holds two buffers. The top's tree
and global route were set aside and built again on the views of the
lane's global route, as in runs 27.

``make grt-top FLOW_THREADS=12 ABSTRACT_SOURCE=5_1_grt`` wrote the lane's
views from its global route, one corner a run (latency 560.5 ps at SS,
336.7 ps at FF, 417.9 ps at TT), and built the top's tree and global route
again on them::

  port_skew_grt: round 3, 1194 registers, mean 1143.6 ps, from 1122.9 to 1172.9 ps, widest 29.3 ps, 0 leaves to delay, 20 registers late
  post_grt: 4134 SLVT of 29913 cells (13.8%); the trade is left to the routed ECO

No overflow (11.88% usage), hold +12.8 ps, and the ingest inputs met; setup
misses on two endpoints, ``u_control/idle_q[5]`` at -30.0 ps and
``u_control/idle_q[4]`` at -15.2 ps, read from a session on the global
routes. Their paths were not read further here.

Checks on the netlists of this run
----------------------------------

These netlists are those of the lane's tree stage and of the top's global
route on the tree-stage views. The detailed route and the routed ECO
change no logic (the ECO swaps threshold voltages only), so the results
stand for the function of the final netlists; they are not the final
netlists' own runs.

``make scan-shift-lane SCAN_LANE_ODB=<lane 4_cts.odb>``::

  scan: 8 of 8 chains shift correctly, 10734 scan flops on this level
  scan: FAIL 8 chains over the 1000 limit, longest 1342 (chains 0 1 2 3 4 5 6 7)

``make scan-shift-top`` with the top's global route of the tree-stage
views and the same lane::

  scan: 56 of 56 chains shift correctly, 2711 scan flops on this level
  scan: FAIL 48 chains over the 1000 limit, longest 1342 (chains 0 to 47)

Both fail only on the chain length, the listed miss.

``make mbist-netlist MBIST_JOBS=4`` on the same two databases (605 s to
verilate, 3,841 s to compile beside the lane's global route)::

  mbist-netlist: mbist: MBIST_CYCLES 23079, ports closed 23078 cycles, limit 30000
  mbist-netlist: mbist: failing macros: none
  mbist-netlist: stuck: failing macro g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro (fail bit 32, MBIST_FAIL1 bit 0)
  mbist-netlist: 2 passed, 0 failed

Routed ECO, tried on the global-route database
----------------------------------------------

The ECO's new setup step of 1caa6cc (a clock driver moved by one
threshold step where no data cell is left to speed up) had not run
before. A script outside the tree loaded the lane's ``5_1_grt.odb`` with
global-route parasitics, read the constraints as the ECO does, and
called the step on the five worst setup paths::

  eco: before setup -22.7 ps, hold -1.6 ps
  smoke: u_walker/kind_q[2]$_SDFFE_PP1P_/QN -> u_walker/_10165_/ENA slack -22.7: step {clkbuf_leaf_119_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL}
  smoke: u_scatter/offer[1]$_SDFF_PN0_/QN -> u_scatter/g_stream[1].u_packer/slot1_data[14]$_DFFE_PP_/D slack 0.1: step {clkbuf_1_1__f_u_scatter\/g_stream\[1\].u_packer\/_2295_ BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R}

A first version of the script read a found path again after a slack
query and stopped OpenROAD with a segmentation fault in
``PathExpanded::expand``; the ECO itself reads every path before any
query. The whole threshold ECO then ran on the same session::

  eco: setup round 1, 82 paths under 5 ps, 43 cells swapped faster
  eco: setup round 4, 1 paths under 5 ps, 0 cells swapped faster
  eco: hold round 14, 82 paths under 10 ps, 0 cells swapped slower
  eco: 328 cells swapped by threshold voltage (0 for slew, 49 for setup, 292 for hold), 0 nets keep their wires
  vt_swap: 25541 SLVT of 87600 cells (29.2%) after 0 trades
  eco: after, with the routed parasitics setup -13.9 ps, hold -30.7 ps

(The label says routed parasitics; here they are global-route
estimates, and the database holds no wires.) Setup gained 8.8 ps and
hold lost 29.1 ps, and the SLVT trade found no step that kept the worst
slack. The same run with the new step replaced by one that never moves a
clock driver ended at setup -22.7 ps and hold -30.7 ps (322 cells
swapped): the hold loss is not the new step's, and threshold swaps read on
global-route parasitics are known to read back wrong (the note of the
global-route hooks, commit 7c0ba23). The step's effect on hold in the
routed ECO is therefore not known yet.

CI
--

A clean clone of b2eaeba run with ``CI=true`` and an empty HOME
(``.ci/run``, beside the lane's global route) passed 19 of 19 steps in
1,099 s. Later commits change only the documents and run records.

Not run
-------

The lane's detailed route (3 h 59 min at 14 threads in runs 28), its ECO,
final stages, sign-off and views; the top's detailed route, ECO, final
stages and sign-off; flat timing; ``make handoff``; the release. The
lane's 22.7 ps of setup and the top's 30.0 ps on ``u_control/idle_q[5]``,
both at global route, are open.
