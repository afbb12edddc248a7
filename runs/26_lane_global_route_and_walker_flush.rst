Lane global route of 018017c, and batch ends behind the walker's flush
=====================================================================

The lane of the RTL of 018017c was taken through its global route again,
after the stop of runs 25 was traced to the SLVT trade. A new lane test
then found that the walker's flush after a batch end (design review R31)
fails on this RTL. Commit 7e0b331 repairs the walker, so the lane must be
built again from synthesis.

Global-route hook
-----------------

In runs 25 the hook stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` in the hold patch, right after the SLVT trade had taken back every
step at -8.5 ps against -2.4 ps before it. A probe on the lane's
global-route database of runs 24 showed the cause. On global-route
parasitics a master swap leaves the swapped cells' nets in a state that
the timer does not read back as before, and the next ``insert_buffer``
stops:

.. list-table::
   :header-rows: 1

   * - Probe
     - Worst setup slack
     - Next ``insert_buffer`` in an incremental route
   * - No swap
     - 0.0 ps
     - passes (three buffers)
   * - 31 SLVT cells swapped to LVT and back
     - 0.0 ps
     - EST-0104
   * - 1,000 SLVT cells of 60 ps slack or more swapped and back
     - 0.0, then -13.4, and -13.2 ps after the swap back
     - EST-0104
   * - Swaps made inside an incremental route, routed, estimated again
     - 0.0 ps
     - EST-0104
   * - Swaps through ``replace_cell`` instead of a master swap
     - 0.0, then -13.4, and -13.2 ps after the swap back
     - EST-0104

The global-route hooks of both levels now count the SLVT cells and leave
the trade to the routed ECO, which reads the extracted parasitics (commit
7c0ba23). The lane's hook also writes ``5_1_grt_pre_hook.odb`` so that a
changed hook can be applied without the hour of the stage before it.

Lane at global route
--------------------

``make grt-lane FLOW_THREADS=8`` from the tree stage of runs 25, flow of
7c0ba23, 1 h 12 min::

  [INFO FLW-0009] Clock core_clk slack -2.388
  grt_split: slew limit 320.0, 201 nets of 40 loads or more over 150.4
  grt_split: 573 buffers put in
  grt_repair: setup -2.4 ps, hold 3.2 ps, 0 slew and 0 capacitance violations
  grt_repair: after round 3
  grt_repair: setup 0.0 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
  post_grt: 25040 SLVT of 82144 cells (30.5%); the trade is left to the routed ECO

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 25
     - Runs 26
   * - Overflow
     - none (34.05%)
     - none (34.05%)
   * - Hold repair of the stage
     - -79.5 to +5.6 ps
     - -79.5 to +5.6 ps
   * - Setup after the hook
     - stopped at -8.5 ps
     - 0.0 ps
   * - Hold after the hook
     - stopped
     - +10.0 ps
   * - Slew and capacitance violations
     - stopped
     - 0 and 0
   * - Cells, SLVT share
     - 81,528, 30.7%
     - 82,144, 30.5% (the routed ECO must bring it under 28%)

The detailed route (``make final-lane FLOW_THREADS=13``) was started and
stopped during pin access, unfinished, since the flush fault below will
replace this netlist.

Batch ends behind the walker's flush
------------------------------------

``make unit-lane-flush`` runs a new phase of the lane unit testbench: 3,264
sequences of a batch A that ends at a record's header end, a malformed
batch B of 1 to 48 bytes, and two clean batches, with gaps of 0 to 4
cycles, all read at the drain's full rate and checked against the
reference model. On the RTL of 018017c::

  lane: flush FAIL, 2571 errors
  lane: FAIL, 2571 errors in flush

1,064 sequences fail, every one with B of one beat. In the shortest, A is
a single 36-byte record and B one byte. The walker ends A with A's
descriptor still at the store head, and B ends in the next cycle, while
the flush is dropping that descriptor. The flush stops at A's marker and
leaves B's, so the next batch's first record meets B's marker and is
dropped as malformed (eight flagged batch ends with empty NAME to TAGS),
and every later batch reads its neighbour's descriptors until reset. The
walker must count the markers still to flush. The check also fails on a
copy of the walker whose flush stops at any marker.

Commit 7e0b331 replaces the walker's flush flag with a three-bit count of
the batch ends still to flush (two more flops a lane). On it ``make
unit-lane`` (now ending with the flush phase), ``make unit-lane-flush``,
``make unit-walker``, ``make unit-front`` and ``make unit-backend`` pass,
and ``make bench`` passes 12 of 12 with the workload FIGUREs unchanged
(cycles 1365, 24.18 a record, 0 beyond the rule, drain latency 6, MBIST
23,079 cycles).

Fourth waiting batch in the header
----------------------------------

Mutant 5 of runs 25 (``in_last`` stuck at 1 in the header's hold of a
fourth waiting batch) stalls every beat of that batch, not only its last.
Batches of a single 36-byte record of fixed fields alone, sent back to
back, bring the header to that state in normal flow, since the rule takes
them at a beat a cycle. The short batches phase of ``+test=workload`` (and
``+test=short_batches``) now ends with eight such batches a lane (case
``bare``, commit 484b55c). The design takes them at 3 cycles a batch. With
the mutant's change drawn by hand in the module (so in every lane), the
phase fails on all six lanes::

  ERROR bare lane 0: last beat of batch 3 taken 14 cycles after the first beat of batch 0, 2 beyond the rule of 12

That change also failed the existing ``small`` group on lanes 1 and 5 by
one cycle, but not on lane 0.

A CI dry run on a clean clone of 484b55c (RTL of 7e0b331, CI set, empty
HOME) passed 19 of 19 steps in 1,045 s. Its ``signoff run --only mutants``
caught 96.7% of all mutants and 90.0% of the control mutants. Mutant 5 is
caught; 10, 91 and 98 survive as before. Coverage was 98.6% line and 99.6%
branch.

Not run
-------

The lane's detailed route, ECO and sign-off, the top, flat timing, ``make
mbist-netlist`` and the scan shift checks on this RTL. A layout of
7e0b331 is the next work. The flush phase's full table of gaps
(``+flush_full``, 81,600 sequences) was not run in one piece, only for two
shapes of A.
