Clock trees and scan order
==========================

The lane of commit 8ba3138 (RTL before the error flag) was taken through the
clock tree again with the flow of commit 2995827, which balances the gated
branches by level (``-balance_levels``), keeps the nine SRAM clock pins off
the tree and hangs each on the leaf net of its nearest register, and
estimates clock wires on M5. Hold repair still added 11,491 buffers.
Tracing each hold buffer to the pin it feeds showed the cause: 7,188 of the
8,490 buffers named ``hold*`` fed a scan input. The chains were stitched by
position before the tree, so a shift hop often went from a flop on one
gated branch to a flop on a later one.

The fix orders each chain by clock arrival once the tree is built
(``scan_reorder`` in ``flow/lib/scan.tcl``, called from the tree stage's
hook). A chain keeps its flops, visits its leaf clock nets from the latest to
the earliest arrival, and walks each leaf's flops by position, so a hop
never goes to a later clock by more than a leaf's own spread.

.. list-table::
   :header-rows: 1

   * - Figure (lane, after the tree and repair)
     - Position order
     - Arrival order
   * - Hold endpoints before repair
     - 5,942
     - 2,109
   * - Hold buffers inserted
     - 11,491
     - 6,087
   * - Hold buffers on scan inputs (named ``hold*``)
     - 7,188 of 8,490
     - 729 of 1,973
   * - Cells after repair
     - about 90,000
     - 84,391
   * - Setup WNS after repair (ps)
     - +0.29
     - +0.16
   * - SLVT share
     - \-
     - 30.0%

Register clock arrival at the slow corner ran from 375 to 510 ps, with a
mean of 425 ps. By unit the means were 404 ps (splitter) to 460 ps (delta
coder). The worst remaining hold endpoints were SRAM data inputs
(``u_banks/g_bank[3].u_sram_lo/u_macro/wd_in[49]``), which need the 50 ps
of the macro's hold.

Global routing of that database had no overflow (M2 40.2%, M3 30.4%, M4
28.2%, 25.1% in all, 764,725 um of wire) and added 47 repair and 268 hold
buffers. Detailed routing was stopped at 90% of its first iteration with
21,678 violations after 27 minutes, when the RTL changed.

The top's tree
--------------

The first tree of the top failed. It used lane views written from the
placed lane, whose clock pin carried the whole clock net's load (about
6 pF), so the placer's repair buffered the top's clock net as data, and the
lanes' pins came out 4 ns late. Views written from the lane's tree stage
give the pin 9.6 fF and carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of 330 and 470 ps, from which the tree builder
balances the top's registers against the lanes. The top's hook now takes
the placer's buffers off both clock nets before the tree, measures each
lane's register arrival (its pin plus the mean register arrival that the
lane's view records), delays an early lane at its pin, and brings
``ctl_clk``'s registers to the mean arrival of ``core_clk``'s.

Not run here: routing to the end, extraction and sign-off of either level.
