The lane with its wire-bound nets split before routing
======================================================

The lane of runs 20 missed sign-off by 0.05 ps of hold at FF on one ingest
input and on one net of 80 loads, whose slew read 0.3325 ns routed against
0.32. This run splits such nets at global route, before detailed routing,
gives the routed ECO one more hold step, routes the lane again (variant
r21, from the global-route database of runs 20) and takes it through
sign-off. Figures are the flow's unless a sign-off run is named.

What the estimate misses
------------------------

A scratch session (not committed) read, for every signal net of 40 loads
or more, the slew at its farthest load at FF: on the global-route database
of runs 20 with global-route parasitics, and on its final database with
sign-off's FF extraction. Of 358 such nets, the routed figure was 0.79 to
2.01 times the estimate (median 1.14). The two largest ratios, and the
largest routed figure after them:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Box (um)
     - Estimate at FF
     - Routed at FF
   * - ``u_scatter/g_stream[1].u_packer/net7175``
     - 80
     - 23.2 x 8.1
     - 165.2 ps
     - 332.5 ps
   * - ``u_scatter/g_stream[7].u_packer/net7141``
     - 81
     - 20.0 x 4.9
     - 146.3 ps
     - 257.8 ps
   * - ``u_banks/net7113``
     - 46
     - 51.3 x 8.6
     - 194.4 ps
     - 301.1 ps

So a net of many loads is safe from the 0.32 ns limit only where its
estimate stays under about 160 ps, well inside the 35% margin (208 ps) of
the stage's slew repair. The drivers of both nets were already among the
fastest, so the slew grows on the wire.

The split at global route
-------------------------

The lane's global-route hook (``flow/rfd_lane/post_grt.tcl``, commit
16f7bf5) now first runs ``flow/lib/grt_split.tcl``: each signal net of 40
loads or more whose estimated slew at any load, at either corner, passes
47% of the limit (150.4 ps) is parted by place into groups of at most 24
loads, each behind a ``BUFx6f`` at the group's centre; the buffers are
legalized and routed globally in an incremental session, and the hook's
repair round follows. ``make grt-hook-lane FLOW_VARIANT=r21`` applied the
hook to a copy of the global-route database of runs 20 (4 min at 8
threads), so the shared steps ran once more than in a clean build::

  grt_split: slew limit 320.0, 207 nets of 40 loads or more over 150.4
  grt_split: 581 buffers put in
  grt_repair: setup -5.9 ps, hold 5.6 ps, 0 slew and 0 capacitance violations
  grt_repair: after round 1
  grt_repair: setup 0.3 ps, hold 6.9 ps, 0 slew and 0 capacitance violations
  vt_swap: 20007 SLVT of 78793 cells (25.4%), 21274 allowed

Most of the 207 nets pass the bound at SS, where the estimate is higher
than at FF, where the ratio was measured. The same scratch read of the
new database at FF found 1 net of 40 loads or more over 150 ps against 57
before: ``u_header/net8033`` (57 loads), at 201.5 ps against 101.5 ps in
runs 20. It was not over the bound when the split ran; its global route
changed in the incremental routes after it, and the hook does not split
again after its repair round. It is a known weakness of this run, read
again after routing below.

The ECO's hold step
-------------------

The threshold-voltage ECO (``flow/lib/eco_vt.tcl``) slows cells on a hold
path that is under its margin, but never the capturing register. On the
lane of runs 20, the path from ``ing_data[122]`` held six RVT hold
buffers, so nothing was left. A scratch session on that lane with
sign-off's FF extraction swapped ``u_ingest/tail_data_q[122]`` (an
``SDFHx1`` in LVT) to RVT: its hold gained 2.4 ps, since the RVT flop's
hold time is shorter, and the paths from it kept over 800 ps of setup
(SLVT gained 1.6 ps). The ECO now swaps the capturing register to its
slower twin where no cell of a hold path is left to slow and every path
through the register keeps the setup floor (60 ps).

Detailed route and ECO
----------------------

``make route-lane FLOW_VARIANT=r21 FLOW_THREADS=14`` then ``make
final-lane``: the detailed route took 2 h 18 min 48 s at up to 32.8 GB
(2 h 46 min in runs 20), with 37,188, 7,705, 6,747, 298, 14, 1, 1 and 0
violations after its eight passes; 612,118 um of wire and 946,311 vias.
On the flow's extraction the ECO (``ECO=vt``, 2 min 47 s) found no net
over 95% of the slew limit, and::

  eco: before setup -25.5 ps, hold -0.6 ps
  eco: 221 cells swapped by threshold voltage (0 for slew, 46 for setup, 204 for hold), 76121 nets keep their wires
  eco: after, with the routed parasitics setup 5.9 ps, hold 0.6 ps

The final lane holds 86 RVT flops against 45 in runs 20; the log does not
tell the register swaps of the new step from the others. The GDS (142.5 MB)
was streamed in the variant, and the variant was then taken as the lane's
base (the lane of runs 20 is kept outside the repository). Its views were
written one corner a session (``make views-lane``): the LEF is unchanged,
and the mean register clock arrival is 462.1 ps at SS (462.5 ps in runs 20).

Lane sign-off
-------------

A first sign-off run (stopped after its timing groups) failed only on the
two pending rows of runs 20, under which nothing failed any more. With the
rows removed, ``signoff run signoff/rfd_lane.toml -j 10 --record`` (30 min)
gave::

  SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the lane's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Lane sign-off
     - Runs 20
     - This run
   * - Setup at SS
     - +5.1 ps
     - +5.9 ps (``u_scatter/g_stream[1].u_packer/slot0_end`` into ``u_banks/g_bank[0].u_queue/entry_data[1][38]``)
   * - Hold at FF
     - -0.05 ps (``ing_data[122]``, open)
     - +1.0 ps (``scan_in[7]`` into ``u_banks/g_bank[1].u_queue/entry_address[2][0]``, SI)
   * - Worst signal slew
     - 0.3325 ns at FF, 24 pins over (open)
     - 0.2643 ns at SS, 0.216 ns at FF, none over
   * - Clock slew at TT
     - 30.4 ps
     - 30.6 ps
   * - Port registers from their mean (SS, func)
     - within the window
     - 36.4 ps at most (limit 50)
   * - IR drop (VDD, VSS)
     - 0.40%
     - 0.29%, 0.40%
   * - DRC, LVS, routing
     - clean
     - clean (258 rules run)
   * - Mutants (all, control)
     - 90%, 75%
     - 90%, 75%
   * - Cell area, power
     - 10,706 um2, 87.37 mW
     - 10,792 um2, 87.40 mW

Own checks on the final lane: ``make check-routed-lane`` 53.2% utilization
and 25.3% SLVT; ``make check-sram-lane`` passes all 9 macros, the least
slack 302.8 ps (bank 0 low half, read side); ``make cells-lane
CELLS_STAGE=6_final`` 10,086 flops, 470 clock gates, 45,735 logic, 12,121
buffers and inverters, 7,531 hold buffers, 2,850 clock tree cells, 78,793
in all, and 3,966 taps. ``make clock-report-lane CLOCK_STAGE=6_final`` on
the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Lane sinks on ``core_clk``
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - All registers, earliest to latest (mean)
     - 439.5 to 640.2 (522.5)
     - 318.0 to 476.8 (386.1)
     - 247.8 to 387.0 (309.4)
   * - Port registers (mean)
     - 491.9 to 558.4 (517.3)
     - 364.3 to 416.4 (384.8)
     - 292.4 to 336.4 (310.3)
   * - SRAM clock pins (mean)
     - 545.3 to 567.2 (558.5)
     - 405.0 to 424.6 (416.5)
     - 326.2 to 344.5 (336.8)

The top on the new views
------------------------

The routed top of runs 20 (variant t21, a copy of it from its detailed
route on) was taken through its ECO and final stages again on the new
lane's views and GDS (``make final-top FLOW_VARIANT=t21``, 11 min at 6
threads). On the extracted layout with the new views::

  eco: before setup -14.5 ps, hold -2.7 ps
  eco: 37 cells swapped by threshold voltage (0 for slew, 4 for setup, 44 for hold), 29733 nets keep their wires
  eco: after, with the routed parasitics setup 8.6 ps, hold 8.9 ps

Every wire of the top stands. The variant was then taken as the top's base
(the top of runs 20 is kept outside the repository). Own checks on it:
``make check-routed-top`` 14.1% SLVT and widest plain channel 4.04 um;
``make cells-top CELLS_STAGE=6_final`` 2,711 flops, 14 clock gates, 11,922
logic, 9,768 buffers and inverters, 3,594 hold buffers, 850 clock tree
cells, 28,859 in all, and 11,647 taps. ``make clock-report-top
CLOCK_STAGE=6_final`` on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Top sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk`` registers, earliest to latest (mean)
     - 807.3 to 1,014.6 (970.2)
     - 598.0 to 751.8 (721.0)
     - 479.5 to 612.3 (580.2)
   * - ``core_clk`` port registers (mean)
     - 960.0 to 1,014.6 (986.3)
     - 710.9 to 751.0 (730.8)
     - 570.1 to 602.0 (586.7)
   * - ``ctl_clk`` registers (mean)
     - 891.2 to 898.7 (894.8)
     - 642.1 to 648.0 (645.3)
     - 494.3 to 499.5 (497.1)
   * - Lanes' clock pins (mean)
     - 448.0 to 479.4 (463.0)
     - 332.5 to 355.3 (341.7)
     - 263.9 to 282.5 (271.4)

The lane's view and the top
---------------------------

A first full sign-off run of the top (``-j 14 --record``, stopped after 12
minutes) passed slack, electrical, clocks and the rest that had run, and
failed the macros group::

  fail lef/rfd_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more

The top's placement and routing (runs 19, reused from its tree stage in
runs 20 and from its detailed route here) were made with the lane's view
of runs 17, whose obstructions on every layer spanned 0.133 to 101.849 um
in y. The views written from the routed lanes of runs 20 and 21 span
0.085 to 101.921 um, because those lanes have M2 wires in the margin
between their core and their die edge; the pins did not move. The copies
of the top's stages for the variants were dated after the new views, so
make did not build the top again from its floorplan, and the partial
sign-off of runs 20 did not run the macros group.

A first fix blocked the whole die on each layer in the lane's view, so that
a lane routed again with its pins in place would keep its LEF. The top,
bound to that view, then failed sign-off's routing check (second full run,
stopped after 34 minutes)::

  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:g_lane[0].u_lane and u_mbist/_0011_ at 321.607 29.988 um

A top M4 wire of ``u_mbist`` ends 12 nm below lane 0's edge, which the
occupied box of the view (from 0.085 um) leaves clear and the whole-die box
does not. The view therefore keeps the occupied box of each layer (commit
8ef4d01), and the top is bound to the view of this run as it is:

- ``make lane-clearance`` (``flow/lib/lane_clearance.py``) reads the top's
  final database and the lane's view, and fails where a top wire, via or
  special wire lies inside the view's obstruction at a lane or nearer to it
  than the layer's minimum spacing, unless it touches one of the lane's
  pins on the same layer. On this top and view::

    clearance: 571851 wire and via shapes, 173652 special boxes read; 1998 end on a lane's pin, 0 lie inside a lane's view or within spacing of it
    clearance: PASS

  On a copy of the view blocked over the whole die it fails on the one
  wire that sign-off found (``u_mbist/_0011_ on M4 at (321505, 29947,
  321545, 29981) lies within 24 of the view of g_lane[0].u_lane``), and
  ``make lane-clearance-bad``, on a copy of the view without pins, fails on
  the 1,998 wire ends, as it must.
- ``make rebind-top`` (``flow/lib/rebind_lane_view.tcl``) runs the check,
  reads the top's final DEF into a database built from the kit's LEFs and
  the lane's current view, writes it again as DEF and requires it to match
  the final DEF line for line (1,035,524 lines, the same), and makes it the
  top's final database; the one before is kept as ``6_final.prebind.odb``.
  The new database holds no module hierarchy and no router markers, which
  the DEF does not carry; sign-off flattens a database with hierarchy
  through its DEF in the same way.

The top's stages up to its final one are therefore still those made with
the view of runs 17, and the final database is bound to the current view
after the check above. By its dates, make now takes the top's stages as
older than the lane's view and would build the top again from its
floorplan: a clean ``make signoff`` builds the top on the current view.

Top sign-off
------------

The third full run of the top (``signoff run signoff/rfd_top.toml -j 14
--record``, on the database bound to the lane's view of this run) passed
all 26 groups that finished::

  PASS  macros       7 of 7 items passed, 325 s
  PASS  slack        45 of 45 items passed, 172 s
  PASS  clocks       24 of 24 items passed, 1101 s
  PASS  routing      6 of 6 items passed, 1337 s
  PASS  mutants      2 of 2 items passed, 1756 s
  PASS  ir           2 of 2 items passed, 1786 s
  PASS  lvs          7 of 7 items passed, 1950 s

with lock, size, placement, design, structure, parasitics, electrical,
equiv, corners, crossings, grid, bench, coverage, gatesim, rtl, power,
exceptions, constrained and sdc beside them (frozen, antenna and rebuilt
not applicable). Setup is +8.6 ps at SS and hold +8.9 ps at FF, the worst
signal slew 0.275 ns at SS (``u_xbar/_18019_/B``), and IR drop 0.41% on
VDD (2.89 mV) and 0.60% on VSS (4.22 mV). Its DRC group reads 510 windows
of the merged GDS at about four a minute; about 100 were read when the run
was stopped near the end of the session, to give its cores to the CI run, so DRC, levels, goals and record were
not judged, and the run wrote no figures. The top keeps no pending row for
levels or record, since the lane passes; a full run to its end is the
next step.

MBIST on the final netlists
---------------------------

``make mbist-netlist MBIST_JOBS=2`` wrote the netlists of the final top
(before its binding to the current view; the binding leaves its DEF, and
so its netlist, the same) and of the final lane of this run, built the top
testbench on them with Verilator (720 s to verilate, 1,009 s to compile, at
the lowest priority beside the sign-off runs) and ran ``mbist`` and
``stuck`` at the 1 ns core clock::

  mbist-netlist: 54 macros match doc/bist_map.rst, listed in build/mbist_netlist/macros.tsv
  mbist-netlist: mbist: MBIST_CYCLES 23079, ports closed 23078 cycles, limit 30000
  mbist-netlist: mbist: MBIST_FAIL0 to MBIST_FAIL2 as read over AXI4-Lite
  mbist-netlist: mbist: failing macros: none
  mbist-netlist: stuck: failing macro g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro (fail bit 32, MBIST_FAIL1 bit 0)
  mbist-netlist: 2 passed, 0 failed

Every macro of every lane passes in 23,079 cycles, and with one macro stuck
exactly that macro fails. Verilator is two-state, so unknowns are not
judged here.

Flat timing
-----------

``make flat-timing FLAT_JOBS=3`` linked the final netlists of both levels
with the parasitics of the lane's sign-off run above and of the top's
sign-off run (read once that run had written them), every mode at SS and
FF. Setup misses at SS in func and mbist:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (worst path)
     - Hold (worst path)
   * - func, SS
     - -16.5 ps, ``core_rst_n`` into ``core_rst_port_n``; -7.2 ps, ``ing4_data[113]`` into lane 4's ``u_ingest/head_data_q[113]``
     - +21.7 ps
   * - func, FF
     - +263.4 ps
     - +5.3 ps, lane 2's ``u_banks/response_data[120]`` into ``u_xbar/g_in[2].g_used.data_q[120]``
   * - mbist, SS and FF
     - as func
     - as func
   * - shift, SS
     - +4,915.1 ps
     - +9.5 ps, ``drn6_req_valid`` into ``u_xbar/req_valid_q[6]``
   * - shift, FF
     - +5,319.1 ps
     - +8.9 ps, ``u_regs/data_q[15]`` into ``u_control/drain_map_next_q[15]``

The worst path is the same one that the top's own sign-off reads at +14.9
ps of setup, and differs only in the register that the port budgets count
from. Sign-off of the top counts from ``u_xbar/g_out[6].data_q[9]``, the
top register nearest the mean of the top's own registers, clocked at 971.3
ps at SS; flat timing counts from the register nearest the mean of all
63,227 registers, 60,516 of them in the lanes, clocked at 1,002.8 ps. Each
port path into a top register thus has 31.5 ps less in flat timing than at
sign-off. The second path runs through six RVT hold buffers of the lane
(about 220 ps), which the lane's held ingest minimum (-50 ps against the
derived -30 ps, see ``lane_port_budgets``) put there. Flat timing stays
open; its two causes are the reference of the top's port budgets when the
lanes' registers are counted, and the lane's held budgets.

Scan on the final pair
----------------------

``make scan-shift-lane`` shifts all 8 chains of the final lane and ``make
scan-shift-top`` all 56 chains of the final top with it (2,711 flops of the
top's own in 8 chains); both fail only on the chain length (1,261 flops,
the listed miss). ``make scan-map`` on their traces writes the Scan chain
map unchanged.

CI
--

A clean clone of 5b7427a run with ``CI=true`` and an empty HOME
(``.ci/run``, at the lowest priority beside the top's sign-off run) passed
19 of 19 steps in 2,340 s, EXIT 0. Later commits change only this record,
the README, the runs table and the pending rows; ``signoff lock`` and
``make ci-check-floorplan`` pass on the last commit.

Next
----

The top's full sign-off run to its end; the top built again from its
floorplan on the lane's current view, with its tree balanced to the
lanes' registers as the flat timing reads them, and the lane's port
budgets derived from that top; ``make signoff`` from a clean checkout,
``make handoff``, ``signoff run --release`` at both levels and release
1.0.
