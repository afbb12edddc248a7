Integration notes
=================

CHOSHI-RFD (``rfd_top``) is a hard block in ASAP7 that takes
alignment records from the host DMA engines on its west edge and hands field
streams to the entropy coders on its east edge. It holds ``LANES`` copies of
the hardened lane ``rfd_lane`` (6 in this release), a crossbar to eight drain
ports, the AXI4-Lite register file and the MBIST controller. Its ports and
registers are defined in the Interface page, and its structure in the
Specification.

The block's outline is 371.71 x 669.98 um (249,038 um2), with lanes of
316.71 x 102.33 um, as derived at RTL freeze (commit c0bc032) from the
routed lane at 53% utilization. The GDS of this release is laid out in that
outline (the lane and the top of runs 21). The pin sides below are
fixed: the ingest links on the west edge beside their lanes, the drain
ports and ``core_clk`` on the east edge, and AXI4-Lite, ``ctl_clk``, the
resets and the scan ports on the south edge.

Clocks
------

``core_clk`` runs at 1.0 GHz and enters at the middle of the east edge.
``ctl_clk`` runs at 500 MHz and enters on the south edge. You must drive
``ctl_clk`` from the chip's clock unit, divided by two from ``core_clk``,
with its rising edges aligned with alternate rising edges of ``core_clk``.
The block's constraints declare both clocks with aligned waveforms and time
all paths between them as a synchronous path within one ``core_clk`` cycle.
There are no synchronizers. The two rising edges must arrive at the block's
clock ports within 40 ps of each other, in either order, at every corner.
The block's constraints add these 40 ps to the setup and hold uncertainty of
every path between the clocks, in both directions, on top of the uncertainty
of each clock (30 ps setup on ``core_clk``, 60 ps on ``ctl_clk``, 8 ps
hold). A chip whose clock unit cannot hold the two ports within 40 ps must
time the block again with its own skew.

Each lane's tree clocks its registers at a mean of 522.5 ps after the
lane's ``core_clk`` pin at SS, 386.1 ps at TT and 309.4 ps at FF, with
200.7 ps between its earliest and latest register at SS, and its port
registers at a mean of 517.3 ps at SS (``make clock-report-lane
CLOCK_STAGE=6_final`` on the final lane of runs 21 and its extraction,
with the lane's constraints' ``BUFx2`` driving the pin). Its two ingest
clock gates sit three levels up the tree, so the ingest registers are
clocked about 30 ps before the lane's mean (at SS, on the tree stage's
placement estimates). The top balances its own registers to the lanes'
mean as its tree stage reads it from the lane's timing view, and balances
the top registers that a lane's outputs reach or that reach a lane's
inputs as a group, like those on its own ports. On the routed top of runs
21 (``make clock-report-top CLOCK_STAGE=6_final`` on the final database and
its extraction), the registers are clocked as follows.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Top registers on ``core_clk``, earliest to latest (mean)
     - 807.3 to 1,014.6 (970.2)
     - 598.0 to 751.8 (721.0)
     - 479.5 to 612.3 (580.2)
   * - Top port registers on ``core_clk`` (mean)
     - 960.0 to 1,014.6 (986.3)
     - 710.9 to 751.0 (730.8)
     - 570.1 to 602.0 (586.7)
   * - Top registers on ``ctl_clk`` (mean)
     - 891.2 to 898.7 (894.8)
     - 642.1 to 648.0 (645.3)
     - 494.3 to 499.5 (497.1)
   * - Lanes' ``core_clk`` pins (mean)
     - 448.0 to 479.4 (463.0)
     - 332.5 to 355.3 (341.7)
     - 263.9 to 282.5 (271.4)

A lane's registers therefore stand at about its pin's arrival plus the
lane's own insertion. The top's port budgets count from the top register
nearest the mean of the top's own registers, as sign-off of the top reads
them with the lanes as blocks; its views carry the same reference. Flat
timing of both levels counts from the same register (commit eb22ab0).
Counted instead from the mean of all registers, nearly all of them in the
lanes, a port path into a top register has 31.5 ps less at SS (runs 21).

In ``shift`` mode the tester drives both clock ports at 10 ns, with
``scan_en`` high while it shifts. Sign-off times ``scan_en`` in this mode as
a data input with the 4 ns scan budget, setup and hold, to every scan enable
and clock-gate test enable, which covers its switch between shift and
capture cycles. ``scan_en`` must be held low in functional and MBIST mode.

Resets
------

Both resets are active low. You must drive each from a register on its
clock, because the ports are timed as synchronous inputs. Each can be
asserted alone, and the effect of each is described in Interface, Resets.
At power-up you must assert ``ctl_rst_n`` no later than ``core_rst_n`` is
released, because the core side loads its copy of the configuration from
the register file when its reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Input budget
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``core_clk`` cycles
     - 0.5 ns
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 2 ``ctl_clk`` cycles
     - 1.0 ns

The minimum lengths are derived in Specification, Resets. A shorter reset
can leave a ready output high in the first cycle after the reset while the
logic behind it is still being cleared.

Port timing
-----------

The budgets are the delays outside the block, counted from the launching or
capturing clock edge at the block's clock port. The last column is what
remains for the path inside the block after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside, in and out
     - Inside
   * - ``ing<l>_*``
     - West
     - ``core_clk``
     - 450 ps
     - 520 ps
   * - ``drn<p>_*``
     - East
     - ``core_clk``
     - 400 ps
     - 570 ps
   * - ``axi_*``
     - South
     - ``ctl_clk``
     - 1.0 ns
     - 940 ps
   * - ``core_rst_n``
     - South
     - ``core_clk``
     - 0.5 ns (in)
     - 470 ps
   * - ``ctl_rst_n``
     - South
     - ``ctl_clk``
     - 1.0 ns (in)
     - 940 ps
   * - ``scan_*``, and every port in ``shift``
     - South
     - Both, at 10 ns
     - 4 ns
     - about 6 ns

All ready outputs (``ing<l>_ready``, ``drn<p>_req_ready``) and all drain
response bits are driven from registers. The drain latency is given in
Interface, Drain requests.

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane's port budgets count from the mean clock arrival at the lane's own
registers. They are derived from the routed top's arrivals at the lanes'
pins (``make lane-budgets``, which reads the top's final database, its
extracted parasitics and the lane's views, one mode a session): the earliest
arrival over all six lanes at FF and the latest at SS, widened by 10 ps and
rounded out to 5 ps. The table gives them from the top of runs 20 in
``func`` and ``mbist`` alike, beside the figures that the lane's
constraints hold, which were derived from the top of runs 14 in the old
outline. In ``shift`` only the ingest inputs (earliest -27.7 ps, latest
4,109.4 ps, budgets -40 and 4,120), ``ing_ready`` and the scan ports
change.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Earliest (ps)
     - Latest (ps)
     - Derived -min, -max (ps)
     - Held -min, -max (ps)
   * - ``ing_valid``, ``ing_data``, ``ing_bytes``, ``ing_last`` (in)
     - -19.7
     - 571.8
     - -30, 585
     - -50, 560
   * - ``drn_req_*`` (in)
     - 45.5
     - 692.3
     - 35, 705
     - 30, 720
   * - ``ing_hold`` (in)
     - 27.2
     - 657.9
     - 15, 670
     - 35, 425
   * - ``core_rst_n`` (in)
     - 23.4
     - 251.2
     - 10, 265
     - 5, 470
   * - ``bist_*`` (in)
     - -3.6
     - 268.4
     - -15, 280
     - -5, 310
   * - ``ing_ready`` (out)
     - -22.7
     - 539.1
     - 10, 475
     - 0, 495
   * - ``drn_rsp_*``, ``drn_avail*`` (out)
     - 59.1
     - 487.7
     - -70, 525
     - 0, 210
   * - ``bist_fail*`` (out)
     - 21.6
     - 310.2
     - -35, 700
     - 0, 210
   * - ``sta_*`` (out)
     - -25.0
     - 384.7
     - 15, 630
     - 0, 210

Where a held budget is narrower than the derived one (the ingest inputs'
-max by 25 ps, ``ing_hold``'s -min by 20 ps and -max by 245 ps, the MBIST
inputs' -min by 10 ps, and the east outputs' figures), the lane's
own sign-off does not cover the top's real arrivals, and flat timing of
both levels is the check that does: it meets every mode at SS and FF on the
lane and top of runs 21 (runs 22). The lane's constraints have not been taken to the derived
figures, since that needs the lane signed off again.

For an output the earliest and latest are the times at the lane's pin that
the top's hold and setup allow. The east outputs keep the lane's -max of
210 ps, which asks less of the lane than the top needs; flat timing shows
that the lane's outputs reach the top in time. Their hold side is repaired in the top's own paths,
since the lane's -min of 0 is looser than the 60 ps that the drain response
needs at FF. The ingest inputs arrive ahead of the lane's mean at FF
because the top aligns the lanes' registers with its own at SS, so the lane
pads their hold itself. The lane's views carry only hold arcs on
``scan_in`` (they are written in ``func``), so the shift timing into the
lanes' chains is checked by flat timing of both levels, not by the views.

Pins, layers and power
----------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``ing<l>_*``, each link beside its lane
   * - East
     - ``drn<p>_*``, grouped around the middle, and ``core_clk`` at the
       middle
   * - South
     - ``axi_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``ctl_clk``,
       ``core_rst_n``, ``ctl_rst_n``
   * - North
     - None

The block routes signals on M1 to M7, and the lanes inside it on M1 to M6.
M8 and M9 carry power only. The supply pins (VDD and VSS) are the M9 straps
of the block's mesh, 2 um wide, with a strap of each rail every 6.25 um.

The block expects bumps above it at a 50 um pitch for each rail, with VDD
and VSS offset by 25 um. Its IR analysis feeds each rail over each bump's
16 um pad footprint on M9. The drop above the bump pads belongs to the chip.

The specification's 3% of static IR drop is spent inside the block, 0.5% in
the lanes and 2.5% at the top. The analysis loads 5 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeram7_256x32``. Both figures are
estimates at full load, because the SRAM models are abstract. The logic
power comes from the testbench's workload run.

Hand-off views
--------------

The Makefile builds the hand-off views; they are build results and are not
kept in the repository. The views of this release come from the lane's
final database of runs 17 and the top's of runs 18.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Produced after
   * - SDC, one for each mode (``func``, ``mbist``, ``shift``)
     - ``rfd_top``, ``rfd_lane``
     - Synthesis, from the committed constraints
   * - Gate-level netlist with scan
     - ``rfd_top``, ``rfd_lane``
     - Synthesis, and again after routing and any ECO (the final netlist)
   * - LEF abstract
     - ``rfd_lane``, then ``rfd_top``
     - Routing of that level
   * - Liberty timing model, one for each corner (slow, typical, fast)
     - ``rfd_lane``, then ``rfd_top``
     - Routing and extraction of that level
   * - SPEF, one for each corner
     - ``rfd_lane``, ``rfd_top``
     - Routing and extraction of that level
   * - GDS
     - ``rfd_top`` with the lanes merged
     - Routing of the top

Each Liberty view is written in a session with one corner loaded, from an
SDC without the driving cell of the clock port, so that each view holds the
clock-to-output delays of its corner. Its arcs do not depend on the slew at
an input pin, so each view sets the cells' slew limit of 320 ps as its
default, and you must keep every edge at its pins within it. For flat timing, link the final
netlists of both levels and read the SPEF of each level, that of the lane
once for each instance.

``make handoff`` collects the views of both final databases in
``build/handoff``. It first writes the top's LEF and Liberty views, one corner
a session, and it stops with the name of any input that is missing or older
than its database. The Liberty views and SPEF are named by corner (slow,
typical, fast) and the SDCs by mode. The folder's manifest gives each file's
level, corner or mode, size and SHA-256, and the commit that it was built
from. Every Liberty view rests on the SRAMs' typical-only views, and the
manifest marks them.
Sign-off's extraction of each level is written once for each corner from
one set of rules, so the three SPEF files of a level are the same file
(one SHA-256 in the manifest of runs 22); the corners differ in the cells'
views only.

MBIST and scan
--------------

An MBIST run is started and read over AXI4-Lite, and takes at most 30,000
``core_clk`` cycles. The fail bits, the BIST map of macro, lane and test step,
and the instance path of each macro are given in Interface, MBIST.

All 8 x ``LANES`` + 8 scan chains (56 at six lanes) are on the south
edge. The specification allows 1,000 flops a chain; each of the lane's
eight chains holds up to 1,342 at this revision (10,732 scan flops at
synthesis of the RTL of 018017c, two more at 7e0b331, open,
``signoff/pending``).
``scan_en`` is the only test control. ``make scan-map`` writes the Scan chain
map (``doc/scan_map.rst``), which gives each chain's ports, level, clock and
length, from the chain traces of the scan shift checks. Written again from
the final top and lane of runs 21, on which ``make scan-shift-top`` shifts
all 56 chains, it is the same as from those of runs 19 and 17; the top's
own 2,711 flops are in 8 chains of 175 to 363 flops.

Sign-off status
---------------

The sign-off status of the block, with each open item and its figure, is
kept in the README.
