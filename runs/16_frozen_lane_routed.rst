The frozen lane routed: ingest hold, clock depth and the routed lane
===================================================================

The lane of the frozen RTL (commit c3b68b0 content, which is that of
c0bc032) in the frozen outline was taken from its global-route database of
runs 15 (``FLOW_VARIANT=frozen``) through a new hold patch, detailed
routing, the timing ECO and the GDS. Both levels' clock trees were read with
a new report. Figures are the flow's unless a sign-off run is named.

Ingest hold at global route
---------------------------

At global route the lane missed hold on 38 endpoints at FF, worst -29.5 ps,
and setup on one, -6.8 ps at SS, all on ingest inputs into
``u_ingest/head_data_q`` and ``u_ingest/tail_data_q``. Read in a scratch
session with both corners and the global routes (not committed):

- Each path is the port, a chain of ``BUFx2_ASAP7_75t_R`` hold buffers, the
  input buffer and the register. The hold misses had three or more times
  their miss in setup slack at SS (``ing_data[54]``: hold -29.5 ps, setup
  +104.1 ps), so a delay cell at each capture pin can mend them.
- The stage's own repair had removed 263 buffers to mend setup
  (``UnbufferMove``), most of them the tree stage's hold buffers on these
  inputs, and its hold repair then put back 2 and stopped (RSZ-0064). It
  buffers at the driver of a net, ahead of loads whose setup slack is
  small.
- The budget's reference register (``at_mean_arrival``) is
  ``u_walker/near_data_q[58]``. The ingest registers are clocked 36 ps after
  it at FF and 25 ps after it at SS before derating; with the 5% derate
  taken late on the capture clock and early on the reference, and no
  common-path credit for a reference pin, the capture stands 73.5 ps after
  the reference at FF. The ingest window is nearly closed by that: on
  ``ing_data[40]`` eleven hold buffers give +24.8 ps of hold at FF and
  -28.7 ps of setup at SS.

The hold patch (``flow/lib/hold_patch.tcl``, commit 206fe7f) runs at the end
of the global-route stage, after the SLVT trade. In rounds, it takes a hold
buffer off a setup miss whose endpoint keeps 25 ps of hold, puts one delay
cell ahead of each capture pin under 8 ps of hold while that pin keeps 5 ps
of setup, legalises, routes the changed nets again and reads the new global
routes. It was run on the written database of runs 15 (``make
hold-patch-lane``, which reads the database's global routes back; a fresh
global route of the same database read 85 ps worse setup):

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers off
     - Delay cells in
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - before
     - \-
     - \-
     - -29.5
     - -6.8
   * - 1
     - 0
     - 64
     - -32.2
     - -18.0
   * - 2
     - 2
     - 44
     - -14.1
     - -27.2
   * - 3
     - 3
     - 3
     - -1.0
     - -28.7

Within a round the patch reached -2.0 ps; each round's new global routes
moved the figures again. One input buffer's net, moved by legalisation,
lost a 21 fF detour that had given ``ing_data[63]`` 45 ps of hold delay at
FF, so hold figures at global route hang on detours. The setup miss that is
left, ``ing_data[40]`` into ``tail_data_q[40]``, has all eleven of its hold
buffers needed for hold, and is the window's cause above.

Two faults were met writing the patch: ``insert_buffer`` crashes in the
detailed placer (``pointOffMacro``) until ``detailed_placement`` has run once
in the session, and the new cell takes the load's hierarchy in its name, so
a lookup by the given name finds nothing; ``remove_buffers`` on that empty
result would have stripped every buffer of the lane. The patch now finds
the cell as the driver of the load's new net and stops if it is not there.

Clock insertion delay of both levels
------------------------------------

``make clock-report-lane`` and ``make clock-report-top`` (commit 411c1dc,
``flow/lib/clock_report.tcl``) read a database one corner a session and give
the latest arrival at every register clock pin, at the port registers and
at the macros, with the deepest and shallowest paths. On the global-route
databases:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Registers
     - Port registers
     - Macro clock pins
     - Deepest path
   * - Lane, SS
     - 493.3 to 662.5 ps, mean 570.8
     - 584.8 to 617.1 ps (449)
     - 599.8 to 617.8 ps (9 SRAMs)
     - 18 cells, 9 of them delay buffers
   * - Lane, FF
     - 285.3 to 408.0 ps, mean 343.5
     - 352.2 to 379.7 ps
     - 361.4 to 376.6 ps
     - 18 cells
   * - Lane, TT
     - 360.0 to 499.2 ps, mean 425.4
     - 435.7 to 465.7 ps
     - 447.2 to 463.3 ps
     - 18 cells
   * - Top (lane views of the tree stage), SS
     - 900.3 to 1,035.1 ps, mean 979.0
     - 947.9 to 1,007.2 ps (1,193)
     - 431.1 to 447.2 ps (6 lanes)
     - 34 cells, 21 of them delay buffers
   * - Top, FF
     - 534.3 to 640.4 ps, mean 579.5
     - 556.3 to 595.9 ps
     - 244.4 to 264.9 ps
     - 34 cells

The top's registers stand about 980 ps deep at SS because the tree pads
them to the lanes' registers: the lane's clock pin at about 440 ps plus the
lane's own insertion. Every top port budget counts from a top register
taken late and every lane pin's capture is taken early, so the loss to
derating grows with that depth (cause 2 of runs 15).

The lane's tree was built again from its placed database in scratch
sessions, one thread, with placement estimates (not committed), to see
where its depth comes from:

.. list-table::
   :header-rows: 1

   * - Tree builder options (beside the flow's clustering and buffers)
     - Registers at SS
     - Port registers at SS
     - Delay buffers
   * - ``-balance_levels`` (the flow's)
     - 541.4 to 691.3 ps
     - 627.9 to 658.8 ps
     - 72 (115 inserted)
   * - without ``-balance_levels``
     - the same
     - the same
     - 72
   * - ``-balance_levels -delay_buffer_derate 0.5``
     - the same
     - the same
     - 72
   * - ``-no_insertion_delay``
     - 350.7 to 617.2 ps
     - 392.0 to 519.3 ps
     - 0

Without balancing, the root tree has five levels (350.7 ps at SS, about
70 ps a level), and the packers' registers behind two clock gates in
series (``u_staging_gate`` and the register's own gate, each with its own
subtree) reach 617.2 ps through 12 cells. Balancing lifts the rest towards
those and overshoots the bank queues' gated branches by nine delay buffers.
The depth thus comes from the nested clock gates of the frozen RTL and the
tree builder's levels; the two options that might have trimmed the padding
changed nothing.

Ingest registers clocked earlier: a trial for the next build
------------------------------------------------------------

The ingest registers hang under two clock gates, ``u_ingest/_1339_`` and
``u_ingest/_1340_``, 134 registers each and all of them ingest registers,
which sit below ``u_ingest/delaybuf_80``, ``clkbuf_leaf_3`` and six delay
buffers of the tree builder; at SS they are clocked 607 to 617 ps, 36 to
46 ps after the mean of all registers (global routes). In scratch sessions
(not committed), the two gates' clock pins were moved up the tree:

.. list-table::
   :header-rows: 1

   * - Database, move
     - ``tail_data_q[40]`` hold at FF
     - setup at SS
     - Ingest registers against the mean
   * - global route, as built
     - +24.8 ps
     - -28.7 ps
     - +36 to +46 ps at SS
   * - global route, gates on ``delaybuf_99``'s output
     - +90.6 ps
     - -111.4 ps
     - about -60 ps at SS
   * - global route, gates on ``delaybuf_103``'s output
     - +111.8 ps
     - -145.7 ps
     - about -80 ps at SS
   * - tree stage, as built
     - -6.2 ps
     - +59.4 ps
     - +34.1 ps at SS, +24.8 ps at FF
   * - tree stage, ``flow/lib/ingest_skew.tcl``
     - +35.7 ps
     - +1.8 ps
     - -28.1 ps at SS, -16.0 ps at FF

Moving the capture clock trades hold at FF for setup at SS at about 1 : 1.5
(66 ps for 99 ps on ``delaybuf_99``), where a hold buffer trades at about
1 : 2.5, so the hold buffers that the earlier clock frees give back more
setup than the clock took: on ``tail_data_q[40]`` about 27 ps of hold to
spare at FF is two hold buffers, about 65 ps at SS. ``ingest_skew.tcl``
moves each such gate up one level at a time while its registers' mean stays
within 35 ps of the mean of all registers at every corner (sign-off allows
port registers 50 ps), and puts delay buffers under the gate where one
level goes past it: here three levels up and two delay buffers back, for
both gates. Left for the repair after it, on placement estimates: setup
-186.1 ps on ingest inputs still carrying the tree stage's hold buffers,
-24.0 and -34.2 ps on the two gates' enables, and -25.8 ps of hold on scan
inputs that the ingest registers now reach earlier. The step is in the
lane's tree stage, off (``RFD_INGEST_SKEW = 0``) for the lane routed here,
and is to be judged in the next build of the lane from its tree.
