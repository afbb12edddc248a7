Lane of the frozen RTL from a clean checkout: hold margin on every input
=======================================================================

The lane's sign-off from a clean checkout of 22c1438 missed setup by
2.3 ps and hold by 8.5 ps at FF on a scan input (runs 30). The lane built
again on that flow met setup after the routed ECO and missed hold by
0.8 ps on ``scan_in[6]``; at its global route five of the eight scan
inputs kept under 21 ps of hold, while the detailed route takes about
25 ps from paths that start at an input port. The routed ECO
(``ECO=vt``) adds no cell, so what the global route leaves on those
paths stays.

Flow changes
------------

Commit a5dde37:

- The global-route stage's hold patch (``flow/lib/hold_patch.tcl``)
  keeps 35 ps of hold on the paths from every input port but the clock
  (168 ports), where it kept 35 ps only on the ingest inputs and 8 ps
  elsewhere (``RFD_INPUT_HOLD_MARGIN``).
- The lane's timing repair keeps 10 ps of setup slack
  (``SETUP_SLACK_MARGIN``, as at the top), and the global-route stage's
  repair rounds aim at it.
- ``FLOW_THREADS`` defaults to 12, the count of the run below; the
  layout depends on the thread count (runs 30).

Commit 6ca5c97, after the first sign-off below:

- The routed ECO's hold rounds, once they stop with a setup floor of
  60 ps, run again with a floor of 20 ps on the paths still under the
  10 ps margin.
- The ECO's SLVT trade takes back a step that puts a pin over its slew
  limit, as it takes back one that ends below zero setup slack.

Trial on the global route of runs 30
------------------------------------

``make grt-hook-lane FLOW_VARIANT=x31 FLOW_THREADS=3`` applied the new
global-route hook to the database of runs 30 written ahead of it. Read
in the flow's timing view (both corners, global-route parasitics), the
scan inputs kept 36.8 to 70.0 ps of hold (10.4 to 70.2 ps in runs 30);
setup was -31.5 ps on ``u_walker/kind_q[2]`` into a clock gate's enable
and hold -1.0 ps on ``ing_valid`` into ``u_ingest/ready_q``, 89,014
cells. That database was built ahead of the setup margin, so its repair
rounds could not reach it.

``make signoff`` from a clean checkout of a5dde37
-------------------------------------------------

A clean clone of a5dde37 ran ``make signoff`` at its defaults
(``FLOW_THREADS`` 12, ``ECO=vt``, ``SIGNOFF_JOBS`` 12) with the build
folder on a new cache folder. Synthesis to the tree stage took 20 min,
the global-route stage 48 min and the detailed route 2 h 1 min.

Global route: no overflow (31.33% usage). The repair rounds ended at
setup +10.0 ps in the stage's own reading and the hold patch at setup
+4.6 ps and hold -1.4 ps. Read again in a session of its own, the worst
setup is -1.1 ps on ingest data inputs (46 endpoints under 10 ps), hold
-1.4 ps on ``ing_valid`` into ``u_ingest/tail_valid_q``, 85,778 cells,
and the scan inputs keep 39.2 to 93.4 ps of hold::

  scan_in[0]  93.4 ps    scan_in[3]  42.7 ps    scan_in[6]  40.6 ps
  scan_in[1]  47.2 ps    scan_in[4]  42.5 ps    scan_in[7]  39.2 ps
  scan_in[2]  50.6 ps    scan_in[5]  52.5 ps

Detailed route: no violation (33,085, 6,786, 5,871, 236, 33, 6, 6 and 0
after its passes).

Routed ECO on the flow of a5dde37: setup -23.0 ps and hold -1.8 ps
before it, 58 swaps for setup and 277 for hold (313 cells changed), then the SLVT
trade (4,000 cells, 25.8% SLVT after it); setup +5.1 ps, hold -1.8 ps,
and two pins over the slew limit after the trade. The lane's sign-off
failed two groups::

  FAIL  electrical   16 of 19 items passed
    fail slew/func/SS: 2 pins over; worst u_banks/response_data[50]$_DFF_P_/D 0.3376 ns (at most 0.32), u_banks/_5395_/Y 0.3304 ns (at most 0.32)
    (mbist and shift alike)
  FAIL  slack        51 of 55 items passed
    fail pending/setup/*/SS: nothing fails under the pending row rfd_lane:slack:setup/*/SS: remove the row
    fail hold/func/FF: -0.001618 ns (at least 0), ing_valid to u_ingest/tail_valid_q$_SDFF_PN0_/D; 2 of 22569 endpoints miss, by 0.002984 ns in all
    (mbist and shift alike)

Every other group that had run passed (placement, size, structure, grid,
design, crossings, equiv, rtl, lvs, macros, parasitics, corners); the
run was stopped there. No scan input misses hold. The two hold misses
are ``ing_valid`` into ``u_ingest/tail_valid_q`` (-1.6 ps) and
``drn_req_stream[2]`` into ``u_banks/request_stream[2]`` (-1.4 ps). A
session on sign-off's own database and parasitics read 28.2 ps of setup
at SS on ``u_ingest/tail_valid_q``: the window is open, but every cell
of the path held less than the 60 ps of setup slack that the ECO's hold
rounds asked of a cell they slow. The slew pins are on a net whose
driver the SLVT trade had slowed; the trade watched setup alone.

Routed ECO and sign-off on the flow of 6ca5c97
----------------------------------------------

The clone was brought to 6ca5c97 and then 4ffd05d (the two slack rows
of runs 30 taken out of the pending list), the results from the ECO on
were removed, and ``make signoff`` ran again on the same routed
database. The ECO made the same swaps, then hold rounds at the 20 ps
floor (23, 7 and 5 paths under 10 ps, 24 cells slowed): 58 swaps for
setup and 301 for hold, 335 cells changed. The SLVT trade took back six
steps and traded 3,019 cells (27.0% SLVT after it), with no pin over its
slew limit before or after. Setup +5.1 ps, hold +1.1 ps. The sign-off
passed the electrical and slack groups (54 of 54 items) and failed the
clocks group::

  fail slew/func/TT: 60.888 ps (at most 60), u_scatter/g_stream[7].u_packer/closed[0]$_SDFF_PN0_/CLK; 1 of 10734 pins over
  (mbist and shift alike)

That register hangs on a trunk net of the tree
(``clknet_4_9__leaf_core_clk_regs``, a BUFx12 driving seven leaf buffers
and two registers). Read on sign-off's database and parasitics, it had
72.7 ps of slew at SS, and the clock pins over 60 ps at TT had 1.13 to
1.24 times their TT figure at SS. The run was stopped there.

Routed ECO and sign-off on the flow of 5a17b8d
----------------------------------------------

Commit 5a17b8d gives the routed ECO a clock slew round: a clock net whose
slew passes 60 ps at SS gets the faster twin of its driver, which no
later round slows. The clone was brought to 5a17b8d, the results from the
ECO on were removed, and ``make signoff`` ran again on the same routed
database. The ECO::

  eco: before setup -23.0 ps, hold -1.8 ps
  eco: clock slew round 1, 2984 clock nets, 5 drivers swapped faster, 6 over 60 ps with no faster twin
  eco: 288 cells swapped by threshold voltage (5 for slew, 89 for setup, 208 for hold), 79008 nets keep their wires
  vt_swap: 22085 SLVT of 81803 cells (27.0%) after 3081 trades
  eco: after, with the routed parasitics setup 5.2 ps, hold 1.3 ps

The nets left over 60 ps at SS are six driven by clock gates (ICGx1,
which has no faster twin; up to 170.9 ps at SS on the staging clock of
stream 7's packer, whose loads are the gated branch's buffers) and five
whose drivers were already SLVT. ``u_scatter/g_stream[7].u_packer/closed[0]``
read 58.3 ps at TT afterwards, in a session on sign-off's database.

The lane's sign-off (``signoff run signoff/rfd_lane.toml -j 12
--record``, 1,304 s)::

  SIGNOFF FAIL rfd_lane (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           1 of 2 items passed
    fail drop/VDD: 0.53743 % (at most 0.5), 3.76 mV at sram_clock_75863 (232.038, 100.71)
  figures: setup_slack_ns=0.003347 hold_slack_ns=0.002463 power_mw=86.0204 cell_area_um2=11284.6

Every other group passed: placement, size, structure, grid, design,
crossings, equiv, rtl, lvs, bench, coverage, electrical, parasitics,
corners, slack (54 of 54), macros, power, exceptions, clocks (15 of 15),
constrained, sdc, gatesim, drc, routing, mutants and goals. The lock group was not applicable
only because the clone had no folder beside it with the locked limits.
VSS drops 0.48%. The worst point is an SRAM clock driver, a BUFx12 at
y = 100.44 um in the lane's top rows beside a second one at 100.71 um,
both above the top M6 strap (99.03 to 99.32 um); the lane of runs 21
dropped 0.29%. The cause was not analysed further, and the miss stands
in ``signoff/pending`` with these figures.

The routed lane (``make check-routed-lane``, ``make cells-lane
CELLS_STAGE=6_final``): 81,803 cells (10,734 flops, 477 clock gates,
45,869 logic, 13,173 buffers and inverters, 8,571 hold buffers, 2,979
clock tree cells; 3,966 taps beside them), 11,285 um2 of cells, 54.8%
utilization (the listed miss), 27.0% SLVT.

Nothing after the lane's sign-off ran in this ``make signoff``: the
lane's views, the top's stages and sign-off and the own checks.

.. image:: lane_frozen_rtl_final.png
   :alt: The lane of runs 31, final database, cells coloured by unit (make pictures PICTURE_STAGE=6_final)

Top on the views of runs 30
---------------------------

While the lane ran, ``make grt-top ABSTRACT_SOURCE=6_final
FLOW_THREADS=3`` wrote the views of the routed lane of runs 30 and built
the top on them through its global route: no overflow (12.70% usage),
setup +11.7 ps, hold +20.1 ps, 29,558 cells, 13.8% SLVT; the port
registers within 24.6 ps of their mean on the global routes. Its
detailed route was stopped in its second pass (7,741 violations after
the first, 26 min at 3 threads): beside the lane's detailed route, which
took 30 GB, the machine's 47 GB were full. The lane's and the top's
detailed routes do not run side by side here.

Top on the final views of this lane
-----------------------------------

``make signoff-top`` then ran in the same clone (6c87ea8, 12 threads): it
wrote the lane's views from the final database and built the top through
its global route, setup +24.0 ps and hold +20.0 ps in the stage's own
reading, 28,838 cells, 14.3% SLVT. Its detailed route had started when
the run was stopped; its stages after that and its sign-off have not run.
