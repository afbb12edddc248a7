The top built again on the lane's view, and flat timing's reference
===================================================================

Runs 21 left the top's full sign-off run unfinished, flat timing missing
setup by 16.5 ps, and the top's stages made on the lane's view of runs 17,
so that make would build the top again from its floorplan. This run finds
the cause of the flat miss in the project's own check, builds the top again
from its floorplan on the lane of runs 21 (variant t22), and signs it off.
Figures are the flow's unless a sign-off run is named.

Flat timing's reference
-----------------------

The top's port budgets count from the mean clock arrival of its registers
(Specification, Timing budgets). Sign-off times ``rfd_top`` with the lanes
as blocks and leaves block and macro pins out of that mean, so it counts
from ``u_xbar/g_out[6].data_q[9]``. Flat timing read the same constraints
with the lanes as netlists, so the mean took in all 60,684 register and
SRAM clock pins of the lanes beside the top's 2,536, and the register
nearest it was lane 3's ``u_banks/g_bank[3].u_queue/entry_data[0][105]``.
A scratch session on the pair of runs 21 (not committed) read at SS:

.. list-table::
   :header-rows: 1

   * - Register
     - Early
     - Late
   * - ``u_xbar/g_out[6].data_q[9]`` (top's reference)
     - 856.0 ps
     - 971.3 ps
   * - lane 3 ``entry_data[0][105]`` (flat reference of runs 21)
     - 883.1 ps
     - 1,002.8 ps
   * - ``core_rst_port_n``
     - 882.2 ps
     - 996.7 ps

So flat timing gave every port path into a top register 31.5 ps less than
the top's own sign-off and its views, which a chip team times the top with.
Flat timing now counts the top's budgets from the register nearest the mean
of the top's own registers (``flow/flat_timing.tcl``, commit eb22ab0). It
takes the two references of the top's constraints by name, and fails where
it does not find both. It also reads the parasitics before the constraints:
read after them, the reference was chosen on arrivals without the wires'
delays (a mean of 740.3 ps at SS against 913.7 ps with them), and it was a
different register.

``make flat-timing`` on the final pair of runs 21, with the parasitics of
their sign-off runs (commit eb22ab0):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (worst path)
     - Hold (worst path)
   * - func, SS
     - +5.9 ps, inside lane 0 (``u_scatter/g_stream[1].u_packer/slot0_end`` into ``u_banks/g_bank[0].u_queue/entry_data[1][38]``, as at the lane's sign-off)
     - +21.7 ps
   * - func, FF
     - +254.6 ps
     - +5.3 ps, lane 2's ``u_banks/response_data[120]`` into ``u_xbar/g_in[2].g_used.data_q[120]``
   * - mbist, SS and FF
     - as func
     - as func
   * - shift, SS
     - +4,963.0 ps
     - +26.2 ps
   * - shift, FF
     - +5,315.1 ps
     - +8.9 ps, ``u_regs/data_q[15]`` into ``u_control/drain_map_next_q[15]``

The path from ``core_rst_n`` now reads as at the top's sign-off, and the
ingest path of lane 4 that missed by 7.2 ps has 24 ps more. ``make
flat-timing-bad`` (a 600 ps core clock) fails on setup, as it must.

The lane's release run
----------------------

``signoff run signoff/rfd_lane.toml --release -j 8`` on the lane of runs 21
(in its own output folder, 57 min beside the top's flow):

  SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group found the 19 figures of ``runs/signoff.csv`` written by
the lane's run of runs 21 (setup +5.9 ps, hold +1.0 ps, 64,258 timed
endpoints, 87.4 mW at TT).

The top built again from its floorplan (variant t22)
----------------------------------------------------

The top's floorplan, placement and every later stage were made again on
the lane's current LEF view and views of runs 21 (``make final-top
FLOW_VARIANT=t22``, flow of eb22ab0, 8 and 12 threads): floorplan and
placement 24 min, clock tree stage 22 min, global route 40 min, detailed
route 61 min (7,605 violations after the first pass, 0 after the seventh;
25.5 GB), ECO 2 min and final report 13 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree (placement estimates, SS)
     - top core registers at 869.4 ps; each lane delayed by 7 to 10 buffers to 864.8 to 875.9 ps; ``ctl_clk`` by 40 buffers to 844.0 ps; the 1,106 registers that exchange data with the lanes within 30.2 ps of their mean (102 delay buffers); the 1,194 port registers within 40.6 ps (82 delay buffers), 41 of them later than the group can be brought to
   * - Global route
     - setup +11.4 ps, hold +19.9 ps, no overflow
   * - Routed, before the ECO (extracted)
     - setup +3.4 ps, hold -7.4 ps
   * - After ``ECO=vt`` (191 swaps, every wire kept)
     - setup +13.4 ps, hold -0.2 ps; 7 hold paths under the 10 ps margin with no cell left to slow

Its sign-off run (``-j 13 --record``) was stopped after 23 groups, since
two of them had failed; DRC, routing, LVS, IR drop and mutants were not
run on it:

  FAIL  slack        42 of 45 items passed
        fail hold/func/FF: -0.000227 ns (at least 0), u_xbar/g_out[0].data_q[69]$_DFFE_PP_/QN to u_xbar/g_out[1].data_q[60]$_DFFE_PP_/SI; 1 of 6438 endpoints miss
  FAIL  clocks       17 of 24 items passed
        fail port_skew/func/SS/core_clk: 0.068767 ns (at most 0.05), u_xbar/g_out[3].data_q[43]$_DFFE_PP_/CLK at 0.9411, mean 0.8724; 236 of 1194 port registers over
        fail slew/func/TT: 87.57 ps (at most 60), u_xbar/idle_q$_SDFF_PN0_/CLK; 1 of 2711 pins over
        fail port_skew/func/TT/core_clk: 0.053639 ns (at most 0.05), u_xbar/g_out[3].data_q[100]$_DFFE_PP_/CLK at 0.7034, mean 0.6498; 89 of 1194 port registers over

The other 21 groups passed (lock, size, placement, structure, design,
equivalence, grid, parasitics, electrical, corners, crossings, macros,
bench, power, rtl, coverage, gatesim, exceptions, constrained, sdc).

What the rebuilt top misses
---------------------------

*Hold.* The path is a scan link between two crossbar registers whose
clocks arrive 99.8 ps apart at FF (486.6 and 586.4 ps): four RVT hold
buffers lie between two RVT registers, so the ECO had no cell left to
slow, and the capturing register was already RVT. The threshold ECO now
moves the clock by one step where that happens (``flow/lib/eco_vt.tcl``,
commit 9849866): the capturing register's clock driver goes to its faster
twin, or else the launching register's to its slower one, where every
register on that driver keeps the setup floor (60 ps) and the hold floor
(15 ps) on the side that the move takes from. Run again on the routed
database of t22 (variant t22e), the ECO gave setup +13.4 ps and hold +1.9
ps on the flow's extraction (197 swaps, every wire kept). That database
has not been through sign-off.

*Port register window.* The clock report of the routed t22 at SS (``make
clock-report-top CLOCK_STAGE=6_final``) puts its 1,193 port registers on
``core_clk`` at 908.9 to 1,000.8 ps (spread 91.9 ps), against 960.0 to
1,014.6 ps (54.6 ps) on the top of runs 21. The latest are crossbar output
registers behind the clock gate ``u_xbar/_28046_``, whose branch the
routing made slower than the placement estimate that the tree stage
balanced on; the group's balancing can only delay early leaves, and 41
registers were already past the point it brings the group to.

*Clock slew.* The earliest register, ``u_xbar/idle_q``, hangs directly on
the net of the tree buffer ``clkbuf_3_3_1_core_clk_regs`` with no leaf
buffer, and its routed wire gives 87.57 ps at TT. On the top of runs 21
the same register sits on the same kind of net and passes.

The rebuilt top's tree is the cause of both clock misses, and mending it
means a new tree stage and a new route of the top, which did not fit in
this run. The top of runs 21, which passes both, was put back as the top's
base, and its full sign-off run follows.

The top of runs 21 signed off in full
-------------------------------------

With the top of runs 21 back as the top's base (the routed top of runs 20
through its ECO on the lane views of runs 21, bound to the lane's current
LEF view, flow of 8ef4d01), ``signoff run signoff/rfd_top.toml -j 15
--record`` ran to its end in 1 h 29 min, 89 min of it in DRC:

  PASS  drc          3 of 3 items passed, 5352 s
        note: the deck ran on 510 of the die's 2546 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rfd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's 17 figures to ``runs/signoff.csv``: setup +8.6 ps at
SS, hold +8.9 ps at FF, 22,825 timed endpoints, die 249,038 um2, 539.3 mW
at TT. Slack, clocks (24 of 24), electrical, routing, LVS, IR drop,
mutants and every other group passed as in the stopped run of runs 21.
The lane's run of runs 21 and this one are the two levels' SIGNOFF PASS;
the MBIST run on the final netlists, the scan shift checks and the scan
map of runs 21 were made on these same databases, and flat timing above
on their sign-off parasitics.

Still open after this run: the rebuilt top's tree (above, in
``signoff/pending``), since make builds the top from its floorplan; ``make
signoff`` from a clean checkout; ``signoff run --release`` at the top; and
release 1.0.

Hand-off views and CI
---------------------

``make handoff`` on these databases and their sign-off runs wrote 23 files
with a manifest to ``build/handoff`` (commit 00387f4 in the manifest; 6
files rest on the SRAMs' typical-only views). The three SPEF files of each
level have one SHA-256: sign-off's parasitics group writes one extraction
for every corner.

A clean clone of 9849866 run with ``CI=true`` and an empty HOME
(``.ci/run``, at the lowest priority beside the top's sign-off run and its
DRC) passed 19 of 19 steps in 5,446 s, EXIT 0. Later commits change only
this record, the README, the integration notes, the runs table, the
pending rows and ``runs/signoff.csv``.
