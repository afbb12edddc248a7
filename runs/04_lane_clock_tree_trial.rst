Lane clock tree and global route trial
======================================

The lane of the six-lane placement was taken on through the clock tree and
global routing with the flow of commit 0f90625, which had not run these
stages before, to see what the next stages meet. The tree step starts from
the detailed placement before repair (``3_place``), and its own hook
(``flow/lib/post_cts.tcl``) reads the constraints again against the built
tree and repairs setup and hold. Global routing repairs again.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - WNS (ps)
     - -186.3 (before the hook's repair, as the stage report shows it)
     - -1.1
   * - TNS (ps)
     - -10,229
     - -1.1
   * - Clock skew (ps)
     - 304 setup skew
     - latencies from 211 ps (a packer's clock gate) to 509 ps
   * - Overflow
     - \-
     - 0 on every layer (M2 39.5%, M3 28.9%, M4 27.3% used)
   * - Cells
     - \-
     - 92,131, 12,354 um2 (75,210 placed)
   * - SLVT share
     - \-
     - 27.6%

Report lines::

   cts final report_worst_slack   worst slack max -186.25
   Clock core_clk  484.55 source latency u_scatter/ready_q/CLK ^   304.05 setup skew
   [INFO GRT-0096] Final congestion report: Total 24.08%  0 / 0 / 0
   global route report_worst_slack  worst slack max -1.13

The tree balances the 481 gated branches coarsely, so the latency spread is
about 300 ps, and hold repair then added about 17,000 buffers (placed
75,210 cells, 92,131 after global route). Utilization over the core rises
to (12,354 + 5,969) / 36,661 = 50.0%, under the 53% the outline was
sized for. The count confirms ``LANES`` = 6 (six such lanes and the top's
own cells give about 575,000 cells).

The next runs need a designed tree: the SRAM clock pins on the register
tree, gated branches balanced, a wire model on M5, and the skew brought
down before hold repair. Detailed routing, extraction and the full
sign-off were not run.
