Smaller lane to GDS and sign-off, and the top's detailed route
==============================================================

The lane of runs 12 (RTL of commit c0bc032, routed with no router violation)
was taken to GDS twice from the same routed database: first with no timing
ECO, then with the threshold-voltage ECO of commit 0168e6f. Each GDS had a
full ``signoff run signoff/rfd_lane.toml``. The top was routed in detail on
the lane views written from that routed database.

The routed ECO stopped again
----------------------------

``make final-lane FLOW_THREADS=12`` (flow of commit b88ad7a) ran the timing
ECO of runs 12 once more. Its repair was the same as before (42 slew
buffers, 33 resized cells, 3 setup buffers, 79 hold buffers, 166 new or
resized cells), and its detailed routing went through the whole lane again:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 38 min 39 s
     - 5,172
   * - 1
     - 35 min 36 s
     - 2,715
   * - 2
     - stopped at 40%, about 14 minutes in
     - \-

In the third pass the router stopped with DRT-1231 on
``u_scatter/g_stream[2].u_packer/slot1_data[68]$_DFFE_PP_/SE``, a scan
enable pin of a register that the ECO had not touched. The caught message
held only the code, so the retry found no net to free, and the stage failed
after 1 h 35 min at 30 to 34 GB. Commit 83e5a1a reads the pin from the
stage's log instead; parsed against the routed lane, that gives net9789 (9
pins). The retry itself has not run, since each attempt restarts the
router's first pass over the whole lane.

GDS without an ECO
------------------

``make final-lane ECO=0`` (commit 83e5a1a) took the routed database to the
filler cells, the final report and the GDS in 8 minutes.
``signoff run signoff/rfd_lane.toml`` then took 43 min 46 s and 10.3 GB:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup -30.1 ps at SS in func and mbist (131 endpoints, 1.154 ns in
       all), hold -3.4 ps at FF in every mode (2 endpoints), from
       ``u_banks/g_bank[2].u_sram_hi/u_collar/addr_q[6]`` straight into the
       scan input of a bank queue register
   * - electrical
     - 187 pins over the 0.32 ns slew limit at SS, the worst
       ``u_banks/place7800/A`` at 0.410 ns
   * - clocks
     - port register skew 52.9 ps against 50 at SS (2 of 450, the latest
       ``u_banks/g_stream[7].u_pointers/avail_q`` at 530.5 ps against a
       mean of 477.6); clock slew 77.2 ps against 60 at TT on 15 register
       clock pins in ``u_banks/g_bank[0].u_queue``
   * - gatesim
     - 22 of 24: the stuck run failed on the synthesised and the final
       netlist, because the SRAM model never matched the named macro in the
       flattened netlist (fixed in commit 0168e6f, see below)
   * - routing, drc, lvs, ir
     - no failure: 0 router violations, 0 DRC violations beyond the 49,427
       markers in rules that stock blocks break too, LVS clean, IR drop
       0.32% (2.23 mV). Their pending rows no longer hold anything.
   * - power
     - 87.8 mW, of which 68.7 mW in the macros and 1.45 mW leakage

The verdict was SIGNOFF FAIL. Wire length is 587,415 um with 937,647 vias.

The threshold-voltage ECO
-------------------------

An LVT, RVT and SLVT cell of one name have the same footprint and pin
shapes (the kit's LEFs differ only in their threshold layers), so a swap
between them keeps every wire. ``ECO=vt`` reads the routed parasitics into
both corners and swaps cells a step at a time (RVT, LVT, SLVT from slow to
fast), one cell a path a round: on each setup path under 5 ps the slowest
cell that can go faster, where 15 ps of hold remains through it; on each
hold path under 10 ps the cell with the most setup slack that can go slower
(the launching register included), where 60 ps of setup remains. The stage
stops if a cell changes its footprint, a cell is added or removed, or a net
loses its wires, and keeps the SLVT share under 27%
(``flow/lib/vt_swap.tcl``).

The first version (commit 0168e6f) let the resizer make the setup swaps
(``repair_timing -sequence vt_swap``) inside an incremental global route,
without which the resizer crashed. It gave +5.5 ps setup and +4.9 ps hold,
but the sign-off run on its GDS found 459 nets open: the resizer's swaps in
that session had taken the wires off the swapped cells' nets, and the
stage's check had looked only at footprints. That run was stopped. A plain
master swap keeps the wires, so commit 5b88894 makes every swap itself and
counts the wired nets before and after. ``make final-lane ECO=vt
FLOW_THREADS=4``::

   eco: before setup -30.1 ps, hold -3.4 ps
   eco: setup round 1, 199 paths under 5 ps, 38 cells swapped faster
   eco: setup round 2, 65 paths under 5 ps, 14 cells swapped faster
   eco: setup round 3, 14 paths under 5 ps, 4 cells swapped faster
   eco: setup round 4, 6 paths under 5 ps, 1 cells swapped faster
   eco: hold round 1, 85 paths under 10 ps, 74 cells swapped slower
   eco: hold round 2, 21 paths under 10 ps, 14 cells swapped slower
   eco: hold round 3, 12 paths under 10 ps, 5 cells swapped slower
   eco: hold round 4, 8 paths under 10 ps, 1 cells swapped slower
   eco: hold round 5, 7 paths under 10 ps, 0 cells swapped slower
   eco: 135 cells swapped by threshold voltage (57 for setup, 94 for hold), 74709 nets keep their wires
   eco: after, with the routed parasitics setup 5.8 ps, hold 4.9 ps

The SLVT share stayed at 25.7%. The two hold paths that go straight from a
collar's address register into a bank queue's scan input were mended by
slowing the launching register (bank 2's ``addr_q[6]`` is now RVT). Slew is
not repaired by this ECO. ``vt`` is now the flow's default ECO, so that
``make final-lane`` builds this GDS again.

GDS with the threshold-voltage ECO
----------------------------------

``signoff run signoff/rfd_lane.toml`` on this GDS (commit 5b88894) took
40 min 14 s and 11.2 GB:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup +5.8 ps at SS (+160.8 at TT, +234.3 at FF), hold +4.9 ps at FF
       (+15.2 at TT, +28.2 at SS), in func and mbist; shift as well
   * - electrical
     - 181 pins over the 0.32 ns slew limit at SS (136 at TT, 157 at FF),
       the worst ``u_banks/place7800/A`` at 0.398 ns
   * - clocks
     - unchanged: port register skew 52.9 ps at SS (2 of 450) and clock
       slew 77.2 ps at TT (15 pins)
   * - gatesim
     - 24 of 24, the stuck run included, on the synthesised and the final
       netlist
   * - routing, drc, lvs, ir, parasitics
     - no failure, as without the ECO; IR drop 0.32% (2.23 mV)
   * - power
     - 87.8 mW, leakage 1.45 mW

Every other group passed, apart from the pending rows that no longer held
anything (routing, DRC, LVS, IR and both slack rows), which are removed.
Misses that remain are in ``signoff/pending``: slew, the clock tree, the
lane's utilization and chain length, the cell count and the record.

The stuck run at gate level
---------------------------

The SRAM models stuck a read bit where ``+stuck_path`` was a plain suffix of
``%m``. The flattened lane names a macro by one escaped identifier
(``\u_u_banks.g_bank[2].u_sram_hi.u_macro``), so no macro matched and MBIST
found nothing. The models now match the named path segment by segment. A
small Verilator bench with lane 3's macro under both namings matched that
macro alone for the full path, every macro for ``u_macro``, and none for a
path that stops above the macro.

The top's detailed route
------------------------

The top (RTL of c0bc032) was placed and given its tree on the lane views of
runs 12, which the threshold ECO changes only inside the lane. Global route
(19 min, 3.3 GB, 3 threads) had no overflow and 635,887 um of wire; its
repair left -17.9 ps on ``u_control/drain_map_next_q[13]``, and a placement
estimate read -14.9 ps from lane 5's ``sta_idle`` to
``u_control/idle_q[5]`` (the lane drives it 920 ps after its clock pin, and
the buffered wire to the south strip takes about 390 ps more).

Detailed routing on 8 threads ran its passes at 9,614, 1,941 and 1,389
violations in 1 h 36 min and was at 731 in the fourth pass when the kernel's
out-of-memory killer stopped it at 16.1 GB. The machine was then also
running the lane's sign-off (10 GB), the mutant runs of a CI dry run and the
lane's views. Started again, it was stopped after 37 minutes to keep the
lane's second sign-off and the CI dry run alive. The top has no routed
database on this RTL yet; its router needs about 16 GB, so it runs alone
with the lane's sign-off at most.

Own checks
----------

On the lane's final database with the threshold-voltage ECO (the same
figures as without it):

- ``make check-routed-lane``: 77,494 cells, 10,705 um2, utilization 45.5%
  against 53% (pending), SLVT 25.7% against 28%.
- ``make check-sram-lane``: every SRAM write and read side passes 60 ps;
  the least is 288.9 ps (bank 0's low read side).
- ``make scan-shift-lane``: 8 of 8 chains shift correctly, 10,086 scan
  flops; it fails on the chain length (1,261 against 1,000, pending).

Not run
-------

- The top on the current RTL: detailed route, ECO, GDS, sign-off with DRC
  and LVS, its drop analysis with the lanes in place (design review R9),
  ``make check-routed-top``, ``make scan-shift-top`` and flat timing.
- The routed ECO with buffers (``ECO=1``) again, for the lane's slew and
  clock misses.
- The outline at 53%.
