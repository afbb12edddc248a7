Smaller lane, detailed routing and timing ECO
=============================================

The lane of runs 10 (RTL of commit c0bc032) was taken on from its global
route with ``make final-lane FLOW_THREADS=12``, the flow of commit b88ad7a.
Detailed routing ended clean. The timing ECO then ran on the extracted
parasitics, and its own detailed routing was still in its first pass when
the run had to stop, so this lane has no filled database, GDS, views or
sign-off run yet.

Detailed routing
----------------

The router took 3 h 52 min on 12 threads and 32.0 GB at its peak, and left
no violation after eight passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 37,751
     - 7,993
     - 6,574
     - 357
     - 20
     - 5
     - 5
     - 0

The first three passes took about 45, 55 and 55 minutes. The lane of runs 09
with the same 2.7 um M5 straps took 57 and 73 minutes for its first two
passes on 10 threads and was stopped at 8,046 violations. Wire length is
590,124 um, of which 149,399 um on M2, 185,203 on M3, 156,162 on M4, 30,749
on M5 and 68,610 on M6.

``make cells-lane CELLS_STAGE=5_2_route`` on the routed database::

   cells: 77494 standard cells, 10705 um2, 10086 flops, 470 clock gates, 9 macros
   cells: L   19670 (25.4%)
   cells: R   37886 (48.9%)
   cells: SL  19938 (25.7%)

Timing ECO
----------

The ECO stage (``flow/lib/eco.tcl``, run ahead of the filler cells) read the
SPEF of the routed database into both corners and gave::

   eco: before setup -30.1 ps, hold -3.4 ps

Global routing had estimated +0.03 ps after its repair, so the extracted
wires cost about 30 ps. The worst slews were on the bank select logic
(``u_banks/place7800/A`` at 409.6 ps against 320 ps). The repair then did
this, with slack read on estimated wires for the changed nets:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 34 slew violations, 42 buffers on 34 nets, 8 cells resized
   * - repair_timing -setup
     - 174 endpoints, 33 cells resized (28 by threshold voltage), 3
       buffers, worst slack +5.3 ps
   * - repair_timing -hold
     - 85 endpoints, 79 hold buffers, worst slack +10.0 ps
   * - legalization
     - 166 new or resized cells

Detailed routing of the ECO reran its first pass over the whole lane, in
44 minutes and up to 33 GB, about as long as the first pass of the full
route, and left 5,172 violations for the later passes. An ECO on this lane
therefore costs well over an hour of routing, which the next run has to
plan for.

Views from the routed database
------------------------------

``make abstract-lane ABSTRACT_SOURCE=5_2_route`` wrote the lane's views from
the routed database before the ECO, one corner a session, with its
extracted parasitics. The registers' mean clock arrival is 456.6 ps at the
slow corner, 278.2 ps at the fast one and 342.6 ps at the typical one,
within 4 ps of the tree-stage views of the larger lane (453.1, 277.7 and
340.9 ps). The LEF blocks M1 to M6 and was written once, then left
unchanged by the other two corners. The top was started on these views
(``make grt-top``) and was placed, but had not reached global route when
the run stopped.

Outline at 53%
--------------

The routed lane holds 10,705 um2 of cells and 5,969 um2 of macros, so 53%
needs 31,460 um2 of core (design review R1). Kept at the top's 1 : 1.80
with the same strips and channels, the lane becomes 316.71 x 102.33 um
(5,825 sites by 371 rows, core 314.55 x 100.17 um, 52.9%) and the top
371.71 x 669.98 um. The logic band under the macro row and its keep-out is
then 56.2 um tall, and the 142.1 um macro row still fits. The pin sides
stay as they are. This outline has not been laid out.

Not run
-------

The ECO's routing to the end, filler cells, GDS, the lane's views from the
final database, its sign-off run, ``make check-routed-lane``, ``make check-sram-lane`` and the
top on this lane. The slack after the ECO above is the resizer's estimate,
not an extracted figure.
