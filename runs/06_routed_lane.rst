Routed lane
===========

The lane of commit 7e54189 (the RTL with the batch error flag) was taken
from synthesis to GDS with the flow of that commit, on 12 threads, and the
finishing stage was run again at commit 76053d7 after density fill was
dropped. Its views for the top were then written from the routed database
with the extracted parasitics, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and hold repair
     - Routed
   * - Standard cells
     - 74,468
     - 83,970
     - 84,267
   * - Cell area (um2)
     - 10,630
     - 11,764
     - 11,790
   * - Flops, clock gates
     - 11,858, 481
     - 11,858, 481
     - 11,858, 481
   * - SLVT share
     - 30.8%
     - 27.6%
     - 26.4% after 1,000 SLVT cells went to LVT
   * - Hold buffers
     - \-
     - 4,658
     - 251 more at global route
   * - Utilization (cells and macros over the core)
     - \-
     - 48.4%
     - 48.4%

Global routing had no overflow (24.7% of the resources used, M2 the
fullest at about 40%). Detailed routing took 95 minutes and 32 GB: 36,382
violations after the first pass, 5,907 after the second, none after the
sixth. The router's own report (``5_route_drc.rpt``) is empty.

The stage hook that trades SLVT cells for LVT (``flow/lib/vt_swap.tcl``)
read extracted parasitics and found every SLVT cell with at least 60 ps of
setup slack. It traded the first step of 1,000 with the worst slack left at
101 ps, which brought the share from 27.6% to 26.4%, under the 28% limit::

   vt_swap: 23230 SLVT of 84267 cells (27.6%), 22752 allowed
   vt_swap: 1000 traded, worst slack 101.1 ps
   vt_swap: 22230 SLVT of 84267 cells (26.4%) after 1000 trades

The mean register clock arrival that the lane's views record is 426.7 ps at
the slow corner and 263.0 ps at the fast one.

Own checks on the routed lane
-----------------------------

``make check-routed-lane`` fails on utilization, 48.4% against 53%
within 1.5 points, and passes the SLVT share. ``make check-sram-lane``
passes: the worst SRAM side is the history macro's read side at 188.0 ps,
and the worst bank side the read side of bank 0 at 239.7 ps, against 60 ps.

Outline at 53%
--------------

The routed lane holds 11,790 um2 of cells and 5,969 um2 of macros, so 53%
needs 33,508 um2 of core. Kept at the top's 1 : 1.80, with the 5 um west,
50 um east, 30 um south and 6 um north strips and 4 um channels, the lane
becomes 327.078 x 105.3 um (6,017 sites by 382 rows, core 324.918 x
103.14 um) and the top 382.078 x 687.8 um. The pin sides stay as they are.
This outline has not been laid out.

Not met
-------

- Eight chains of 11,858 flops: the longest chain holds 1,483 flops
  against 1,000.
- The lane is 84,267 cells against 24,000 planned, and six lanes with the
  top's own cells come to about 530,000 against 210,000.
