The top routed in the frozen outline
====================================

The top was routed for the first time in the frozen outline
(371.71 x 669.98 um), on the views of the lane of runs 17, and signed off.
On the way the lane's views gained a slew limit, the top's hold repair a
wider margin, and both levels' routed ECO was tried with new wires again.
Figures are the flow's unless a sign-off run is named. The lane is that of
runs 17 throughout.

The top on the lane's views
---------------------------

The top was taken again from synthesis on the views of the lane of runs 17
(``make grt-top``, 8 threads, 28 minutes): at global route setup +7.2 ps,
hold +10.0 ps, no overflow, with 507 slew buffers in 181 nets and 202 hold
buffers. Its detailed route (``make final-top``, 12 threads) took 38 min 43 s
at up to 24.3 GB, with 7,981, 1,198, 780, 17, 3, 3 and 0 violations after
its seven passes. On the extracted layout the threshold-voltage ECO took
setup from -46.1 to +6.5 ps and hold from -13.8 to -6.7 ps, and left 60
nets over 95% of the slew limit::

  eco: slew left on lane_req_stream\[0\] (OA21x2_ASAP7_75t_SL, 559.7)
  eco: slew left on net1024 (BUFx3_ASAP7_75t_SL, 657.3)
  eco: slew left on net4043 (BUFx12f_ASAP7_75t_SL, 2619.3)

Most of them end at a lane's pin. ``net4043`` runs from a repair buffer near
the south edge to lane 5's ``scan_in[7]`` on the west edge, 870 um away, and
``net1024`` from the input buffer of ``scan_in[3]`` to lane 0's pin. Neither
the global-route repair nor sign-off saw them: the lane's view gave its pins
no slew limit, and its arcs take no input slew, so the top reads a lane's
input timing at the same figure whatever edge it drives.

Sign-off of this top (``signoff run``, stopped in its DRC step to give the
machine to the next top) passed every group it reached but three:

.. code-block:: text

  fail slew/func/SS: 7 pins over; worst u_control/_0783_/A 0.3671 ns (at most 0.32)
  fail hold/func/FF: -0.004862 ns (at least 0), drn7_req_stream[2] to u_xbar/req_stream_q[23]$_SDFF_PN0_/D; 4 of 6438 endpoints miss
  fail slew/func/TT: 101.39 ps (at most 60), u_xbar/idle_q$_SDFF_PN0_/CLK; 16 of 2711 pins over

Port register skew, LVS, routing, IR drop and the rest passed. The clock
slew comes from the tree, which left leaf drivers far from their registers,
as in the lane. A scratch session on the extracted top (not committed) read
at TT:

.. code-block:: text

  clknet_3_3_1_core_clk_regs: BUFx8 out 22.9 ps, 2 registers, worst 101.4 ps, registers 77.8 um from the driver
  clknet_4_10__leaf_u_xbar/_14486_: BUFx12 out 12.0 ps, 8 registers, worst 79.6 ps, 67.9 um
  clknet_4_11__leaf_u_xbar/_14486_: BUFx12 out 15.6 ps, 10 registers, worst 71.0 ps, 49.6 um

Two fixes for the next top
--------------------------

- The lane's views (``flow/lib/abstract.tcl``) and the top's own
  (``flow/lib/top_views.tcl``) now carry the cells' slew limit of 320 ps as
  the library default (commit fa3264d), so the top's repair buffers the
  nets into a lane's pins as it does its own.
- The top's hold is repaired to 20 ps at global route instead of 10, since
  routing took up to 24 ps of hold from the global route's figure.

The views were written again from the lane's final database, one corner a
session (``make views-lane``; the LEF was unchanged), and the top was taken
again from its global route. The repair then took 239 slew misses (621
buffers in 225 nets) and 1,346 hold buffers, and left setup +7.9 ps and hold
+18.3 ps with no overflow. The detailed route took 57 minutes at 12 threads,
beside the first top's sign-off, with 8,183, 1,228, 872, 32, 5, 5 and 0
violations and 529,452 um of wire.

The routed ECO with new wires
-----------------------------

The route of ``ECO=wire`` in runs 17 began from a fresh global route, which
gave every net a new guide. The split step (``flow/lib/eco_split.tcl``,
commit 669ca60) now opens the incremental global route on the routed
database as it stands, which holds a guide for every net (77,152 of 77,161
in the lane), and sets up the legalizer with every routed cell locked,
stopping if any cell moved.

On a copy of the lane (``FLOW_VARIANT=wire``, 7 threads) the router read
832,353 guides and took the whole lane again in its first pass::

  Completing 10% with 0 violations.
  Completing 20% with 0 violations.
  Completing 30% with 1147 violations.

At 27 minutes and 29.5 GB that pass was at 30%. The run was stopped to give
the memory to the top's route.

On the second top, ``ECO=wire`` moved four clock leaf drivers to their
registers (the leaves above, with 36.6 to 66.9 ps gained on the wire at SS)
and split no net, since every net left over the bound has one to three
loads. The router again visited the whole top, and left 396 violations
after its first pass, most of them spacing on M1 (160) and M2 (142) at pins
of cells that the ECO did not touch:

.. code-block:: text

  Viol/Layer          M1     M2     M3     M4     V4     M5
  Metal Spacing      160    142      4      0      0      0
  Short                0      3     13      0      5     24

Its second pass was at 70% with 319 after 6 minutes, and the run was
stopped. Both levels are therefore finished with ``ECO=vt``, which keeps
every wire (commit 3c35107). Moving a leaf driver belongs in the tree stage,
ahead of routing, where it costs no second route.

The second top finished and signed off
--------------------------------------

With ``ECO=vt`` the stage swapped 59 cells (41 drivers for slew, 9 for setup,
51 for hold): setup -51.1 to -5.6 ps, hold -0.6 to +7.1 ps on the flow's
extraction, with 19 nets over 95% of the slew limit, the worst 430.2 ps on
``lane_req_stream[14]`` at a lane's pin, against 2,619 ps on the first top.

Sign-off of this top (``signoff run -j 12``, lane views of runs 17 with
the slew limit) gave:

.. code-block:: text

  SIGNOFF FAIL rfd_top (not signed off): 24 passed; failed: slack, goals; open: clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
  fail slew/func/SS: 14 pins over; worst wire12608/A 0.4283 ns (at most 0.32), wire12651/A 0.3761 ns (at most 0.32)
  fail setup/func/SS: -0.005577 ns (at least 0), g_lane[5].u_lane/sta_idle to u_control/idle_q[5]$_SDFF_PN0_/D; 1 of 6382 endpoints miss
  fail pending/hold/*: nothing fails under the pending row rfd_top:slack:hold/*: remove the row
  fail pending/*: nothing fails under the pending row rfd_top:goals:*: remove the row
  fail slew/func/TT: 102.45 ps (at most 60), u_xbar/idle_q$_SDFF_PN0_/CLK; 16 of 2711 pins over

Hold now passes at every corner (+9.9 ps at FF in every mode), and the
goals pass in the frozen outline (die 249,038 um2), so both pending rows are
removed. The setup miss is one status path across the die:
lane 5's view gives ``sta_idle`` 946 ps after the lane's clock pin, and
three repair buffers and an AND2 take 367 ps more to ``u_control`` in the
south strip. The slew misses sit on the repair wires of the nets into the
lanes' pins, which the global-route repair now buffers but on estimated
wires; sign-off lists no lane pin itself. The clock slew is that of the
first top, from the same tree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First top
     - Second top
   * - Setup at SS, func and mbist
     - passes
     - -5.6 ps, 1 endpoint
   * - Hold at FF, every mode
     - -4.9 ps, 4 endpoints
     - +9.9 ps
   * - Slew over 0.32 ns at SS
     - 7 pins, 0.367 ns
     - 14 pins, 0.428 ns
   * - Slew at a lane's pin, the flow's reading
     - up to 2,619 ps (60 nets over 304 ps)
     - up to 430 ps (19 nets)
   * - Clock slew at TT (limit 60 ps)
     - 101.39 ps, 16 pins
     - 102.45 ps, 16 pins
   * - Cells, SLVT
     - 25,235, 16.1%
     - 26,493, 15.2%

Every other group passed: lock, placement, size, structure, design,
equivalence, parasitics, corners, grid, crossings, macros, RTL, bench,
gate-level simulation, exceptions, constraints, SDC, coverage, power,
routing, mutants, LVS, IR drop (0.41% on VDD, 2.85 mV, and 0.45% on VSS,
3.18 mV, against 2.5%) and DRC, which ran on 510 of the die's 2,546
windows and left 481,553 markers in 17 rules that stock blocks break too
unjudged. The run took 1 h 22 min at 12 cores, most of it in DRC. Levels stays open on the lane's own run, and the
record waits for a run with nothing open. The own checks on the final
database: ``make check-routed-top`` SLVT 15.2% and widest plain channel
4.04 um; ``make cells-top CELLS_STAGE=6_final`` 26,493 cells (2,711 flops,
14 clock gates, 11,920 logic, 8,261 buffers and inverters, 2,813 hold
buffers, 774 clock tree cells, 11,647 taps).

MBIST on the final netlists
---------------------------

``make mbist-netlist`` wrote the netlists of the final top of this run and
the final lane of runs 17, built the top testbench on them with Verilator
(641 s to verilate, 738 s to compile) and ran ``mbist`` and ``stuck`` at the
1 ns core clock::

  mbist-netlist: 54 macros match doc/bist_map.rst, listed in build/mbist_netlist/macros.tsv
  mbist-netlist: mbist: MBIST_CYCLES 23079, ports closed 23078 cycles, limit 30000
  mbist-netlist: mbist: failing macros: none
  mbist-netlist: stuck: stuck in the models: g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro, bit 17 at 1
  mbist-netlist: stuck: failing macro g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro (fail bit 32, MBIST_FAIL1 bit 0)
  mbist-netlist: 2 passed, 0 failed

Every macro passes in 23,079 cycles, the result registers are read over
AXI4-Lite, and with one macro stuck exactly that macro fails. Verilator is
two-state, so unknowns are not judged here.

Scan on the final top
---------------------

``make scan-shift-top`` on the final top shifts 55 of its 56 chains and
fails::

  scan: 55 of 56 chains shift correctly, 2711 scan flops on this level
  scan: FAIL database: 255 flops off the chains
  scan: FAIL chain 48: database trace: 2 chain loads after 107 flops; ends at scan_out -; length 239, database 107

The top's chain 48 forks after 107 flops: one branch reaches ``scan_out[48]``
after 239 flops, and 123 flops lie on no path from a ``scan_in`` to a
``scan_out``. The database trace of the top at each stage (a scratch run of
``flow/lib/scan_chains.tcl``) finds the chain whole at placement (362 flops)
and forked from the tree stage on, in this run and in the top of runs 17.
The tree stage orders the top's chains by clock arrival
(``scan_reorder`` in ``flow/lib/scan.tcl``). Its trace followed one buffer
a net; where repair had put a functional buffer on a flop's output beside
the chain's own, it followed the wrong one, ended the chain early without a
word, and the threading that followed left the old tail hanging from the
new order. The trace now follows every buffer, stops if it finds two chain
loads, and stops if a chain does not end at its output buffer (commit
7768a90). Run on the placed top of this run (scratch, not committed) it
orders all 2,711 flops, and the database trace then finds the eight chains
whole (362, 362, 362, 363, 362, 362, 363 and 175 flops); on the tree-stage
database it stops on the fork. The top of this run was built before the
fix, and ``make scan-map`` fails on its chain 48, so the scan map is not
written.

Hand-off
--------

``make handoff`` wrote 23 views from the final databases into
``build/handoff`` with a manifest of level, corner or mode, size, SHA-256
and commit: the top's GDS with the lanes merged, both netlists, both LEF
abstracts, Liberty views of both levels at three corners (each marked as
resting on the SRAMs' typical-only views), sign-off's SPEF of both levels at
three corners, and the SDC of both levels in each mode. Sign-off extracts
with one set of RC rules, so the three SPEF files of a level are the same.

Flat timing
-----------

Both levels were timed flat with sign-off's netlists and extracted
parasitics, the lane's once for each of the six instances (the commands of
``make flat-timing``, run side by side)::

  flat: FAIL func slow setup worst slack -4.7 ps
  flat: PASS func slow hold worst slack 17.9 ps
  flat: PASS func fast setup worst slack 244.7 ps
  flat: PASS func fast hold worst slack 0.9 ps
  flat: FAIL mbist slow setup worst slack -4.7 ps
  flat: PASS mbist slow hold worst slack 17.9 ps
  flat: PASS mbist fast setup worst slack 244.7 ps
  flat: PASS mbist fast hold worst slack 0.9 ps
  flat: PASS shift slow setup worst slack 4817.6 ps
  flat: PASS shift slow hold worst slack 17.9 ps
  flat: PASS shift fast setup worst slack 5068.9 ps
  flat: PASS shift fast hold worst slack 2.5 ps

The hold misses of runs 14 (-6.0 ps in func and mbist, -3.9 ps in shift)
are gone. The setup miss runs from ``ing1_data[11]`` through the top's
input buffer and the lane's eight hold buffers into
``g_lane[1].u_lane/u_ingest/head_data_q[11]``: the port's 450 ps budget
counts from the top's mean register arrival (951.8 ps here), and the lane's
ingest registers, clocked early by the ingest skew of runs 16, take the
edge at 760.3 ps. The lane's view passes the same input, since it counts
from the lane's own mean. The worst hold paths are the top's own
(``axi_awaddr[3]`` into ``u_regs`` at +0.9 ps). ``make flat-timing-bad``,
with a 600 ps core clock, fails on setup as it must (-769.3 ps).

``make lane-budgets`` on this top derives input budgets wider than the
lane's constraints hold (the Integration notes give both): ingest inputs
-60 and 575 ps against -50 and 560, ``drn_req_*`` 5 and 740 against 30 and
720, ``ing_hold`` 0 and 670 against 35 and 425. The lane has not been
signed off on the derived figures, and the flat run above is the check on
the real arrivals.

Not run
-------

The lane was not routed again, so its slew and clock slew stay as in runs
17. ``signoff run --release`` on the lane (12 cores, 27 minutes), after the
top's sign-off, says::

  SIGNOFF FAIL rfd_lane (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

with the same slew and clock slew as its run of runs 17, failed rather than
open under the release bars. It was not run on the top. The top was not
built again with the scan fix, the lane's constraints were not taken to the
budgets derived here, and ``make signoff`` was not run from a clean
checkout.

CI
--

A clean clone of 0acf53f run with ``CI=true`` and an empty HOME
(``.ci/run``, beside the top's final stage) passed 19 of 19 steps in 978 s,
EXIT 0. A clean clone of cd02b1f, beside the top's DRC, passed 19 of 19
in 1,431 s, EXIT 0; later commits change only records and documents.
