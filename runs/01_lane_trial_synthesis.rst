Lane trial synthesis and placement
==================================

The first synthesis of ``rfd_lane`` was made to count cells and to set
``LANES``. Two runs were taken through detailed placement and repair at
1.0 GHz at the slow corner (5% derate, 10% on the SRAM views, 30 ps
uncertainty, scan flops and clock gates in, ideal clocks, placement
parasitics). Both used RTL from the working tree before commit 0172824:
the first an earlier front end, the second the front end of that commit
with an earlier revision of the scatter and banks (five back-end files
differ from the commit). Neither state was committed, so the figures
below are a record of what decided the lane count, not a reproducible
result. The run on committed RTL is in the record on the six-lane outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Plan
   * - Synthesized cells
     - 66,325
     - 75,701
     - 24,000 placed (ceiling 48,000)
   * - Flops
     - 10,222
     - 11,310
     - about 4,500
   * - Clock gates
     - 469
     - 477
     -
   * - Placed cells
     - 63,991
     - 73,002
     - 24,000
   * - Placed WNS, before and after repair
     - -48.3 ps, -2.6 ps
     - -76.8 ps, -0.09 ps
     - within 5% of the period
   * - SLVT share, synthesis and placement
     - 31.3%, 24.9%
     - 33.7%, 26.2%
     - at most 28%

The report lines of the second run's worst path before repair::

   Startpoint: u_scatter/g_stream[7].u_packer/slot0_end ...
   Endpoint: u_banks/g_stream[3].u_pointers/ready_q ...
   189 failing endpoints, all from u_scatter to u_banks, WNS -76.8 ps

The write-ready decision spans the packer's word register, the bank
queue's space and the stream pointers in one cycle, about 20 cells deep,
and one INVx1 drove a long wire into the banks. Repair closed it to one
endpoint at -0.09 ps.

Cause of the size
-----------------

The lane holds about three times the planned logic. By unit the second run
gave the scatter 25,000 cells (eight packers with three 16-byte slots and a
byte rotator each), the banks 15,000 to 18,000 (a five-entry write queue
per bank, 2,720 flops), the header 11,500, the walker 7,600, the delta
coder 5,400, the splitter 1,400 and the ingest buffer 900. The plan's
24,000 cells assumed about 4,500 flops.

Decision
--------

At the second run's counts the design totals 464,731 placed cells at six
lanes, 537,733 at seven and 610,735 at eight (lane placed count times
``LANES`` plus 26,719 of the top's own). Six lanes come nearest the
210,000 of the requirements, so ``LANES`` is 6 (commit 9b47196). The
total is still more than twice the target, and the flop count breaks the
scan limit (see below), so the lane's size stays an open item for the RTL
before freeze.

The lane outline was derived again from the first run: 9,246 um2 of cells
after the scan swap, a quarter more after the tree, repair and routing,
and 5,969 um2 of macros need 32,800 um2 of core at 53%, so the lane became
388.044 x 86.4 um. The outline for six lanes is in the record on the
six-lane outline.

Not met
-------

- Eight chains of 11,310 flops give 1,414 flops a chain against the
  specification's 1,000. The floorplan check fails on it.
- The top at eight lanes, placed with the lane's placed views, missed by
  139 ps after repair on one path, from ``u_control/hold_q[7]`` to lane 7's
  ``ing_hold``, which crossed the lane to the ingest ready register in the
  same cycle. ``ing_hold`` is now registered at the lane's east edge
  (commit f924eaf).
- Clock tree, routing and the IR analysis were not run.
