Routed top
==========

The top of commit 7e54189 was taken to GDS with the lane's views from the
lane's tree stage (``ABSTRACT_SOURCE=4_cts``), so that it could start before
the lane was routed. Its GDS was streamed again at commit e3f802e with the
routed lane's GDS, and ``signoff run`` judged it in every group but the
decks (DRC and LVS), with the views written from the routed lane.

The tree builder read the lanes' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs and balanced the top's registers against them,
at 819.6 ps of insertion at the slow corner. The hook then delayed each lane
by four to six buffers at its pin and ``ctl_clk`` by 39 buffers::

   clock: top core registers 819.6 ps
   clock: g_lane[0].u_lane registers at 717.6 ps
   clock: g_lane_0__u_lane delayed by 6 buffers to 825.1 ps, target 819.6 ps
   clock: lane registers 819.9 ps, top core 818.7 ps, top control 819.7 ps

The top holds 25,270 cells (3,122 um2, 2,614 flops, 14.4% SLVT), 1,652 hold
buffers from the tree stage and 154 from global routing. Global routing had
no overflow, and detailed routing ended with no violation.

.. list-table:: Sign-off of the top, without DRC and LVS
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, placement, grid, parasitics, bench,
       corners, coverage, gatesim, rtl, power, exceptions, sdc
     - pass
   * - slack
     - setup -31.6 ps at SS (27 endpoints, ``u_control/loaded_q`` to
       ``u_regs/saved_drain_map_q``), hold -10.0 ps at FF (16 endpoints,
       ``u_regs`` to ``u_control``)
   * - ir
     - 14.1% on VDD and 14.5% on VSS against 2.5%, worst inside lanes 2
       and 4, fed at 560 points under the 16 um bumps
   * - clocks
     - port register skew 62.7 to 68.2 ps against 50 ps, and 142 ps of
       clock slew at nine pins at TT
   * - electrical
     - 308 pins over the 0.32 ns slew limit at SS, the worst 1.01 ns at
       long repair wires (``wire13533``)
   * - crossings
     - 3,604 crossings between ``ctl_clk`` and ``core_clk`` without an
       entry; with the clocks declared related and the scan inputs given an
       entry (commit of this record), a run of ``--only crossings`` passes
   * - constrained
     - one path from ``core_clk`` to ``ctl_clk`` without a bound, into the
       scan input of ``u_regs/write_index[1]``
   * - structure
     - constant and unread ports that the interface defines, now listed
   * - macros
     - the lane's LEF differs from the one the top was laid out with
       (views from the tree stage, then from the routed lane)

The drop of 14% is the design review's R9 case, now measured: each lane
draws about 89 mW, and the top reaches its M6 straps only through the M7
straps and their vias to M6 over the lane. The grid needs the lanes fed
from M8 and M9 at the bumps' pitch over each lane, and the lane's own M6
pins more widely, before the outline is frozen.

Own checks on the routed top
----------------------------

``make check-routed-top`` passes: the widest plain channel between lanes
is 4.01 um against 12 um, and 14.4% of the top's own cells are SLVT.
``make scan-shift-top`` shifts a pattern through all 56 chains of the
routed netlists (the top's and the routed lane's, cut to the scan cone):
every chain shifts correctly and matches the database's count, and the 48
chains through the lanes hold 1,482 or 1,483 flops against 1,000.

``make flat-timing`` reads both routed netlists with the parasitics that
sign-off extracted. In func at the slow corner it misses setup by 96.1 ps
and hold by 1.5 ps. The worst setup paths run from the top's MBIST
broadcast registers of lane 5 (``g_lane[5].bist_macro_q[2]``) to their
copies at the lane's edge: the lane's views, taken from its tree stage,
hid the real arrival of those inputs from the top's repair. At the fast
corner setup passes with 230.6 ps and hold misses by 41.8 ps, the worst
from the ingest inputs (``ing3_data[29]``) straight into lane 3's ingest
register, whose clock arrives a whole lane tree after the port's reference.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - -96.1
     - -1.5
     - +230.6
     - -41.8
   * - mbist
     - -96.1
     - -1.5
     - +230.6
     - -41.8
   * - shift
     - +4,443.8
     - +2.1
     - +4,708.5
     - -19.6

Not run here: DRC and LVS of the top, a top rebuilt on the routed lane's
views, and any ECO.
