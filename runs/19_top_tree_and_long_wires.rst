The top's tree and long wires fixed before routing
==================================================

The top of runs 18 missed sign-off on three classes that all grew after
its global route: signal slew on long single-load repair wires, clock slew
on leaves whose drivers stood far from their registers, and setup on one
status path from a lane into the control unit. Each class was read on the
databases of runs 18, traced to its stage, and fixed there, before routing.
The top was then built again from its tree stage, twice, on the lane of
runs 17 and its views. A lane with its own fixes was taken to global route
for judging. Figures are the flow's unless a sign-off run is named.

Causes read on the top of runs 18
---------------------------------

*Signal slew.* The worst pin, ``wire12608/A`` (0.428 ns at SS in sign-off),
ends a single-load net of about 210 um from ``wire4131`` near the south
edge: 4.31 kOhm and 50.8 fF once extracted, in the flow's extraction and in
sign-off's alike. The global-route repair had judged the same pins at 0.199
to 0.225 ns (``estimate_parasitics -global_routing`` on the stage's
database), so the routed slews came out 1.5 to 1.9 times the estimate, with
most of the gap in coupling to the crossbar's parallel buses::

  grt slew wire12608/A: 225.2 219.4  net net4129
  spef slew wire12608/A: 428.312836 421.939819
  grt slew u_control/_0783_/A: 210.9 186.1  net u_control/net9417

*Clock slew.* The tree builder's buffers were legalised where there was
room, not where their pins were. ``clkbuf_3_3_1_core_clk_regs`` (a BUFx8)
stood 46 um south of its parent and up to 101 um from its five loads, which
lay north of the parent; it drives ``u_xbar/idle_q``, the worst of the 16
pins at 102.45 ps. The crossbar's clock-gate leaves reached 50 to 78 um.

*Setup.* Lane 5's ``sta_idle`` leaves the lane's view 946 ps after the
lane's clock pin and crosses the die to ``u_control`` in the south strip.

Fixes
-----

- ``flow/lib/clock_leaves.tcl`` (commit 8cf2743), sourced at the start of
  both levels' tree-stage hook: each clock buffer moves to the middle of the
  pins that it joins (a leaf is judged on its output wire alone, a buffer
  between buffers on both wires), if its longest wire shortens by 10 um or
  more, pushed off any block; a leaf still spread over 40 um gets a BUFx12.
  On the top's tree-stage database it moved 64 buffers and sized 10::

    clock_leaves: clkbuf_3_3_1_core_clk_regs (BUFx8_ASAP7_75t_L, 5 loads) moved 62.3 um, longest wire 101.0 -> 38.7 um

- ``flow/rfd_top/post_grt.tcl`` (commits 8cf2743, 60f6071): after the
  stage's own repair, every net over 140 um gets repeaters and every pin is
  repaired to 55% of the slew limit; the changed nets are routed again and
  timing is repaired once more before the threshold-voltage trade and the
  hold patch. The top's setup repair keeps 10 ps (``SETUP_SLACK_MARGIN``).
- ``flow/lib/port_skew.tcl`` (commits 60f6071, d32e1c3): a delay buffer
  that drives more than four port registers is a BUFx4. On the first try of
  this run a BUFx2 drove ten crossbar registers over 50 um, 62.5 ps of
  clock slew at TT on global-route estimates.
- The lane's placement repair holds nets to 64 loads
  (``flow/rfd_lane/resize.tcl``), for its 100-load net of runs 17.

The first top of this run
-------------------------

Tree stage (``make grt-top``, 8 threads): 11 min 44 s; the scan reorder of
commit 7768a90 ordered all 2,711 flops into 8 whole chains (chain 48: 362
flops, against 239 and a fork in runs 18). ``make scan-shift-top`` on the
tree-stage database and again on the final one: 56 of 56 chains shift.

Global route, first try: the repeaters came after the stage's timing
repair and left one endpoint 16.2 ps short (lane 4's ``sta_idle``). Second
try, with timing repaired after the repeaters (21 min 11 s): the stage's
repair took 222 slew misses (624 buffers in 209 nets) and 449 hold buffers;
the long-wire repair found 504 pins over 55% of the limit and 287 long
wires (1,113 buffers in 634 nets); then setup +14.7 ps and hold +17.7 ps, no
overflow. On the stage's database, at SS no pin is over the slew limit,
and at TT no register clock pin is over 45 ps of clock slew (62.5 ps on the
first try, 102.45 ps signed off on runs 18).

Detailed route (12 threads): 48 min 3 s at up to 25.4 GB, 8,027
violations after the first pass, 1,167 after the second, 0 at the end.
Extracted, setup was -59.7 ps and hold -0.8 ps, and the threshold-voltage
ECO swapped 26 cells (14 for setup, 15 for hold) to -43.1 and +9.1 ps, with
no net over 95% of the slew limit. The miss is the same status path:

.. code-block:: text

     1   20.1  104.7  945.8 1364.7 v g_lane[5].u_lane/sta_idle (rfd_lane)
     1   21.9   21.6   87.6 1452.4 v u_control/place9424/Y (BUFx12f_ASAP7_75t_SL)
     1   22.0   22.5   94.4 1546.8 v u_control/place9423/Y (BUFx12f_ASAP7_75t_SL)
     1   26.1   18.6   70.1 1616.9 v u_control/place9422/Y (BUFx12f_ASAP7_75t_SL)
     1   14.9   33.7   82.7 1699.6 v u_control/place9421/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7   16.8   44.4 1744.0 v u_control/_1451_/Y (AND2x2_ASAP7_75t_SL)
    12   15.0   27.2   45.2 1743.2 ^ clkbuf_leaf_46_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                29.6    4.0 1747.2 ^ u_control/idle_q[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                             -43.1   slack (VIOLATED)

The capture register is clocked at 747 ps, 120 ps ahead of the top's mean
register clock (867 ps) and of the lanes' registers (864 ps): the tree
balances the top's registers among themselves, and the port balancing
covers only the registers on the top's own ports.

Sign-off of this top (``signoff run -j 7``, lane of runs 17) passed
electrical (no pin over the slew limit at any corner, the row for slew is
to be removed) and clocks (clock slew and port register skew at every
corner, the row for clocks is to be removed), placement, structure, design,
grid, equivalence, parasitics, corners, crossings, bench, macros,
exceptions, RTL, constraints, SDC, routing, LVS and IR drop, and failed only
setup:

.. code-block:: text

  fail setup/func/SS: -0.043068 ns (at least 0), g_lane[5].u_lane/sta_idle to u_control/idle_q[5]$_SDFF_PN0_/D; 2 of 6382 endpoints miss, by 0.05452 ns in all

The run was stopped in its DRC step, after IR drop, to give the machine to
the second top. Own
checks on its final database: ``make check-routed-top`` SLVT 14.3%, widest
plain channel 4.04 um; ``make cells-top CELLS_STAGE=6_final`` 28,432 cells
(2,711 flops, 14 clock gates, 11,920 logic, 9,412 buffers and inverters,
3,563 hold buffers, 812 clock tree cells, 11,647 taps).

The lane-exchange registers balanced
------------------------------------

The tree-stage hook of the top now balances, ahead of the port registers,
the 1,106 top registers that a lane's outputs reach or that reach a lane's
inputs (commit a4776d2), with the same steps as the port registers. On the
second top it put in 141 delay buffers over four rounds and brought the
group's earliest register from 742 to 802 ps (mean 882 ps); the port
registers then took 59 more.

The lane at global route
------------------------

A copy of the lane (``FLOW_VARIANT=s16``) was taken from its placement
repair to global route with the fanout limit and the tree-stage move
(41 min 43 s at global route). It came out worse than the lane of runs 17
at the same stage, and is not routed:

.. list-table::
   :header-rows: 1

   * - Lane at global route
     - Runs 17
     - This run
   * - Setup endpoints missing before repair
     - 543
     - 987
   * - Worst setup after repair
     - -1.4 ps
     - -35.4 ps (``u_scatter/g_stream[1].u_packer/slot0_end`` into bank 0's queue)
   * - Pins over the slew limit at SS (estimate)
     - none
     - 17, worst 0.357 ns (``u_banks/_2759_/A1``)
   * - Worst register clock slew at TT (estimate)
     - not read
     - 64.4 ps (``g_bank[2].u_sram_lo`` collar)

The fanout limit split the packers' select nets (83 fanout misses, 833
buffers at placement), which added buffer levels on the packer-to-queue
paths, and it was taken out again (commit 13c3300): the 100-load net of
runs 17 had been estimated at 243.7 ps at global route against the repair's
target of 240 ps, so its cause is the slew margin. The worst clock leaf
drove twelve registers and, since the tree stage hung each SRAM's clock pin
on its nearest register's leaf, two SRAM clock pins as well; each SRAM now
gets a twin of that leaf's driver, fed from the same net (commit 634fa40),
and the lane's repair leaves 35% of the slew limit free.

A second copy (``FLOW_VARIANT=s16c``) took the lane of runs 17 from its
placement through the tree stage and global route with these fixes (1 h
4 min at global route, 23.5 minutes of it in pin access). The clock slew is
fixed at this stage: no register clock pin over 45 ps at TT, 49.2 ps at
worst at SS. The stage's timing repair reached +0.5 ps of setup, but the
incremental global route after it took the worst slack to -61.4 ps
(``u_banks/g_stream[5].u_pointers/ready_q`` into bank 0's queue) and left
25 pins over the slew limit at SS (worst ``u_banks/_3637_/C2``, 0.381 ns),
which no later step repairs. The lane is not routed; its global-route hook
needs the top's last step, a repair of slew and timing after the stage's
final incremental route.

The second top
--------------

The second top (commit a4776d2, ``FLOW_VARIANT=s16b`` from the first top's
placement, then taken as the base) at global route after 26 min 7 s: the
stage's repair took 246 slew misses (744 buffers in 230 nets) and 416 hold
buffers, and the stage ended at setup +25.9 ps and hold +20.0 ps, with no
overflow, no pin over the slew limit at SS and no register clock pin over
45 ps at TT on global-route parasitics. Lane 5's ``sta_idle`` into
``u_control/idle_q[5]`` had +59.5 ps there, against +33.2 ps on the first
top. The detailed route took 49 min 21 s at 12 threads and up to 24.8 GB,
with 8,367, 1,083, 756, 29, 4, 4 and 0 violations after its seven passes.
Extracted, setup was -12.0 ps and hold +4.2 ps; the threshold-voltage ECO
swapped 10 cells (1 for slew, 2 for setup, 8 for hold) to +6.5 and
+10.3 ps, with no net over 95% of the slew limit.

Sign-off of this top (``signoff run -j 10``, 1 h 34 min, lane of runs 17
and its views) gave:

.. code-block:: text

  SIGNOFF FAIL rfd_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels, record; not applicable: frozen, antenna, rebuilt, faults
  pass setup/func/SS: 0.006467 ns (at least 0), g_lane[5].u_lane/sta_idle to u_control/idle_q[5]$_SDFF_PN0_/D
  pass hold/func/FF: 0.009593 ns (at least 0), scan_in[48] to u_xbar/g_in[0].g_used.data_q[84]$_DFFE_PP_/SI
  pass slew/func/TT: 41.258 ps (at most 60), u_mbist/lane_fail_q[45]$_SDFF_PN0_/CLK; 0 of 2711 pins over
  pass port_skew/func/SS/core_clk: 0.037834 ns (at most 0.05), u_xbar/req_valid_q[6]$_SDFF_PN0_/CLK at 0.9229, mean 0.8851
  pass slew/func/SS: 0 pins over; worst u_xbar/_20300_/A 0.2651 ns (at most 0.32)
  pass drop/VDD: 0.47386 % (at most 2.5), 3.32 mV
  pass drop/VSS: 0.56786 % (at most 2.5), 3.98 mV

The three failed groups fail only on their pending rows for setup, clock
slew and signal slew, under which nothing fails any more, so the rows are
removed. Every group of the top's own passes, DRC on 510 of the die's 2,546
windows (481,728 markers in 17 rules that stock blocks break too are not
judged), LVS, routing, IR drop, mutants, gate-level simulation and the
goals among them. Levels stays open on the lane's own run, and the record
waits for a run with nothing open. With the rows removed, the top's run
would be open only on levels and its record; it has not been run again.

Own checks on the final database: ``make check-routed-top`` SLVT 14.3%,
widest plain channel 4.04 um; ``make cells-top CELLS_STAGE=6_final`` 28,445
cells (2,711 flops, 14 clock gates, 11,920 logic, 9,671 buffers and
inverters, 3,318 hold buffers, 811 clock tree cells, 11,647 taps; the delay
buffers of the balancing count with the buffers); ``make scan-shift-top``
shifts all 56 chains and fails only on the 48 lane chains over 1,000 flops
(the listed miss); ``make scan-map`` wrote the Scan chain map from it.

Flat timing
-----------

``make flat-timing``'s commands, three side by side, on sign-off's netlists
and parasitics of the lane of runs 17 and this top:

.. code-block:: text

  flat: PASS func slow setup worst slack 6.3 ps
  flat: PASS func slow hold worst slack 22.3 ps
  flat: PASS func fast setup worst slack 250.2 ps
  flat: PASS func fast hold worst slack 0.9 ps
  flat: PASS mbist slow setup worst slack 6.3 ps
  flat: PASS mbist slow hold worst slack 22.3 ps
  flat: PASS mbist fast setup worst slack 250.2 ps
  flat: PASS mbist fast hold worst slack 0.9 ps
  flat: PASS shift slow setup worst slack 4906.2 ps
  flat: PASS shift slow hold worst slack 27.4 ps
  flat: PASS shift fast setup worst slack 5248.7 ps
  flat: PASS shift fast hold worst slack 10.1 ps

Every mode and corner meets. The worst setup path is inside lane 3, from
``u_scatter/g_stream[6].u_packer/slot0_end``; the ingest miss of runs 18
(-4.7 ps from ``ing1_data[11]``) is gone. ``make lane-budgets`` on this top
gives the lane's port budgets in the Integration notes; they differ from
the figures that the lane's constraints hold, as before.

Not run on this top: ``make mbist-netlist`` (last run on the top of runs 18)
and ``make handoff`` (its views in ``build/handoff`` are those of runs 18).
