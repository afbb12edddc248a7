Lane with denser straps, stopped in detailed routing
====================================================

The lane RTL of runs 06 was taken from synthesis again with the flow of
commit cac08e3, on 10 threads, to route it with the lane's M5 straps at 2.7
um in place of 5.4 um (for the lane's 0.5% share of the drop, missed by
0.04 points in runs 06), its M6 supply pins in 16 pieces a strap, the
SLVT trade moved to global route and the timing ECO ahead of the filler
cells. The ECO script was corrected at commit 78de342 while the run was in
its tree stage. Detailed routing was stopped in its third pass, so the run
has no routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 06
     - This run
   * - Cells after the tree and hold repair
     - 83,970
     - 84,309
   * - Hold buffers, tree stage and global route
     - 4,658 and 251
     - 6,553 and 355
   * - Setup WNS at global route, before and after repair (ps)
     - not recorded
     - -52.1, +0.6
   * - SLVT share after global route
     - 27.6%
     - 27.6% (no trade left 60 ps)
   * - M2 use at global route, overflow
     - about 40%, 0
     - 39.8%, 0
   * - Detailed routing, first pass
     - 36,382 violations
     - 38,939 violations in 57 minutes, 30.1 GB
   * - Detailed routing, second pass
     - 5,907 violations
     - 8,046 violations in 73 minutes, 33.3 GB
   * - Detailed routing, whole run
     - 95 minutes on 12 threads
     - stopped after 190 minutes on 10 threads

The SLVT trade at global route read 20,045 of the 23,397 SLVT cells with at
least 60 ps of slack, but its first step of 1,000 trades left -12.8 ps, so
it took the step back and left the share at 27.6%::

   vt_swap: 23397 SLVT of 84727 cells (27.6%), 22876 allowed
   vt_swap: step of 1000 taken back, worst slack -12.8 ps

Detailed routing took over twice as long a pass as in runs 06, with the
same cells and the same routing layers. Each M5 strap is joined to every M2
rail that it crosses by a via stack, which blocks M3 and M4 at that point,
so the straps at half the pitch double those blockages across the core.
That is the likely cause, but it was not isolated. The
next lane run needs about four hours for detailed routing at this grid, or
a grid with fewer M5 straps and wider ones at the old pitch.

The ECO script (``flow/lib/eco.tcl``) was first run on the flow's small
example block. On a routed database read back from disk, its first setup
move stopped with RSZ-0074, since no global routes were loaded. With a
global route run first, which keeps the routed wires, it resized one cell
and inserted eight hold buffers under a forced margin, and detailed routing
left no violation. It has not yet been run on the lane.

Not run here
------------

Extraction, the ECO, the finishing stage, the views and sign-off of this
lane, and the top on its views. The top was taken through global route on
this lane's tree-stage views with no overflow and +6.5 ps of setup after
repair, and was not routed.
